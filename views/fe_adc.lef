VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fe_adc
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fe_adc 0 0 ;
  SIZE 360 BY 240 ;
  SYMMETRY X Y R90 ;
  PIN GAIN[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 160.11 239.00 160.37 240.00 ;
    END
  END GAIN[5]
  PIN GAIN[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 162.51 239.00 162.77 240.00 ;
    END
  END GAIN[4]
  PIN GAIN[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 164.91 239.00 165.17 240.00 ;
    END
  END GAIN[3]
  PIN GAIN[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 167.31 239.00 167.57 240.00 ;
    END
  END GAIN[2]
  PIN GAIN[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 169.71 239.00 169.97 240.00 ;
    END
  END GAIN[1]
  PIN GAIN[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 172.11 239.00 172.37 240.00 ;
    END
  END GAIN[0]
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.06 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 174.51 239.00 174.77 240.00 ;
    END
  END CLK
  PIN SMP_VALID
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 176.91 239.00 177.17 240.00 ;
    END
  END SMP_VALID
  PIN SMP_I[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 179.31 239.00 179.57 240.00 ;
    END
  END SMP_I[3]
  PIN SMP_I[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 181.71 239.00 181.97 240.00 ;
    END
  END SMP_I[2]
  PIN SMP_I[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 184.11 239.00 184.37 240.00 ;
    END
  END SMP_I[1]
  PIN SMP_I[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 186.51 239.00 186.77 240.00 ;
    END
  END SMP_I[0]
  PIN SMP_Q[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 188.91 239.00 189.17 240.00 ;
    END
  END SMP_Q[3]
  PIN SMP_Q[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 191.31 239.00 191.57 240.00 ;
    END
  END SMP_Q[2]
  PIN SMP_Q[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 193.71 239.00 193.97 240.00 ;
    END
  END SMP_Q[1]
  PIN SMP_Q[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.5 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 196.11 239.00 196.37 240.00 ;
    END
  END SMP_Q[0]
  # AVDD and AVSS lie on TopMetal2, the only layer the macro leaves free, so the analog
  # feed from the west edge joins them on one layer and never crosses a digital strap.
  # VDD and VSS lie on TopMetal1 under the top's TopMetal2 straps, which drop onto them.
  PIN AVDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.00 60.00 360.00 80.00 ;
    END
  END AVDD
  PIN AVSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 0.00 20.00 360.00 40.00 ;
    END
  END AVSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 300.00 110.00 310.00 236.00 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 330.00 110.00 340.00 236.00 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.00 0.00 360.00 240.00 ;
    LAYER Metal2 ;
      RECT 0.00 0.00 360.00 238.60 ;
    LAYER Metal3 ;
      RECT 0.00 0.00 360.00 240.00 ;
    LAYER Metal4 ;
      RECT 0.00 0.00 360.00 240.00 ;
    LAYER Metal5 ;
      RECT 0.00 0.00 360.00 240.00 ;
    LAYER TopMetal1 ;
      RECT 0.00 0.00 298.00 240.00 ;
      RECT 312.00 0.00 328.00 240.00 ;
      RECT 342.00 0.00 360.00 240.00 ;
      RECT 298.00 0.00 312.00 108.00 ;
      RECT 328.00 0.00 342.00 108.00 ;
      RECT 298.00 238.00 312.00 240.00 ;
      RECT 328.00 238.00 342.00 240.00 ;
  END
END fe_adc

END LIBRARY
