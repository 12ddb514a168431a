Melaka-ACQ interface
====================

This document lists what is seen at the ports and registers of the top level ``melaka_acq`` and of
the partition ``corr_tile``. Arithmetic and sequencing rules are in the Melaka-ACQ
specification.

Top-level ports
---------------

All digital pins are on the north edge. ``AVDD``, ``AVSS``, ``VDD`` and ``VSS`` are supply pins of
the layout only.

=====================  ====  =====  ========  ==================================================
port                   dir   width  clock     description
=====================  ====  =====  ========  ==================================================
``clk``                in    1                core clock, 117 MHz; also clocks ``u_adc``
``pclk``               in    1                APB clock, 50 MHz, asynchronous to ``clk``
``rst_n``              in    1      async     core reset, active low
``presetn``            in    1      async     APB reset, active low
``apb_psel``           in    1      ``pclk``  APB select
``apb_penable``        in    1      ``pclk``  APB enable
``apb_pwrite``         in    1      ``pclk``  APB write
``apb_paddr``          in    12     ``pclk``  byte address; bits 1:0 are ignored
``apb_pwdata``         in    32     ``pclk``  write data
``apb_prdata``         out   32     ``pclk``  read data, 0 unless a read completes without error
``apb_pready``         out   1      ``pclk``  access complete
``apb_pslverr``        out   1      ``pclk``  access failed, valid with ``apb_pready``
``res_valid``          out   1      ``clk``   result word offered, from a register
``res_data``           out   64     ``clk``   result word, from a register
``res_ready``          in    1      ``clk``   receiver takes the word at this edge
``irq``                out   1      ``pclk``  level interrupt, from a register
``scan_en``            in    1                shift enable, 0 in ``func``
``scan_mode``          in    1                test mode, 0 in ``func``
``scan_in``            in    9                chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``           out   9                chain outputs
=====================  ====  =====  ========  ==================================================

Results link
~~~~~~~~~~~~

A word is transferred at a ``clk`` edge where ``res_valid`` and ``res_ready`` are both high.
``res_ready`` may change in any cycle, and may be high while ``res_valid`` is low. Once offered, a
word stays on ``res_data`` with ``res_valid`` high until it is transferred or the core is reset.
Words come out once each and in push order. The word format is in the specification (Peak
selection and results).

APB
~~~

APB3 with wait states. Every access, error completions included, takes at least 6 ``pclk`` cycles,
because the request and the acknowledge each pass a two-flop synchronizer, except an access that a
core reset ends after it was passed to the core, which completes with ``apb_pslverr`` high after
at least 4 ``pclk`` cycles. Accesses to addresses that are not in the register map and writes to
read-only registers complete with ``apb_pslverr`` high; an access near a core reset completes as
the meeting-requests table below gives. An access that completes with ``apb_pslverr`` high returns
read data 0 and has no effect. A write takes effect in the core before ``apb_pready`` rises.

Register map
------------

Addresses are byte offsets. Fields not listed read 0 and ignore writes.

=========  ===============  ======  ===================================================================
offset     register         access  fields (reset value)
=========  ===============  ======  ===================================================================
0x000      ``ID``           RO      31:16 0x4D41; 15:8 version (1); 7:0 ``NUM_CORR`` (40)
0x004      ``CTRL``         RW      0 continuous (0); 1 agc_manual (0); 2 req_adapt (1)
0x008      ``CMD``          WO      0 start (arm a capture and sweep); 1 stop (clear continuous); reads 0
0x00C      ``STATUS``       RO      0 busy; 1 capturing: from an accepted start, armed included, until
                                    the capture's last block is stored; 2 sweeping: from the end of the
                                    capture until done, the wait for free result queue entries
                                    included; 8:4 queue entries (0 to 16); 31:20 sweep count
0x010      ``IRQ_STATUS``   RW1C    0 result (level: queue not empty, writes ignored); 1 done (sticky);
                                    2 refused (sticky)
0x014      ``IRQ_ENABLE``   RW      2:0 enables (0)
0x018      ``SWEEP_CFG``    RW      13:0 slots (0x3FFF); 20:16 first bin (0); 28:24 last bin (20);
                                    31:30 nms (3)
0x01C      ``CAPTURE_CFG``  RW      1:0 ms (3)
0x020      ``AGC_GAIN``     RW      5:0 manual gain (32); 13:8 current gain code (RO)
0x024      ``AGC_LIMITS``   RW      11:0 low (300); 27:16 high (500)
0x028      ``REQ_THRESH``   RW      15:0 fixed requantizer threshold (64)
0x02C      ``DET_THRESH``   RW      7:0 detection threshold, 4 fractional bits (52)
0x030      ``TIME_REF``     RO      31:0 millisecond count at the start of the last capture
0x034      ``MS_COUNT``     RO      31:0 millisecond count now
=========  ===============  ======  ===================================================================

``irq`` is high while any bit of ``IRQ_STATUS`` is set with its enable set. It is registered on
``pclk``, so it follows the status by the crossing's latency (at most 4 ``pclk`` cycles).

A write of 0 to ``SWEEP_CFG.nms`` or ``CAPTURE_CFG.ms`` stores 1. A ``SWEEP_CFG.last`` below
``first`` or above 20 is stored as written and makes ``CMD.start`` refused. ``SWEEP_CFG`` and
``CAPTURE_CFG`` are read at ``CMD.start``; writes during a capture or sweep take effect at the next
start. All other fields act at once. With ``CTRL.continuous`` set, ``TIME_REF`` takes the next
capture's count at the first millisecond boundary after done, so software reads it in the done
interrupt before then.

Meeting requests
----------------

================================================  ===================================================
case                                              outcome
================================================  ===================================================
APB access that starts near a core reset          one that starts at or after the first ``pclk`` edge
                                                  after ``rst_n`` rises waits for the core and
                                                  completes normally; one that starts while
                                                  ``rst_n`` is low completes with ``apb_pslverr``
                                                  high, or normally if the core leaves reset
                                                  within its first cycles
Core reset while an APB access is in flight       completes with its data if the acknowledge was seen,
                                                  else with ``apb_pslverr`` high
APB reset while a write is in flight              the write is done completely or not at all
W1C write in the cycle that hardware sets a bit   the bit stays set
Push and pop of the result queue in one cycle     both happen; the count is unchanged
Two partitions want one sample buffer             cannot happen: one partition reads per cycle
                                                  (time-division, partition c mod 4 in cycle c)
Several ``pk_valid`` in one cycle                 the lowest partition index is taken; the others
                                                  wait with ``pk_ready`` low
``CMD.start`` during a capture or sweep           refused while a capture is armed or running and
                                                  from the end of a capture until its sweep is done,
                                                  the wait for queue entries included;
                                                  ``IRQ_STATUS.refused`` is set
``CMD.start`` and ``CMD.stop`` in one write       stop clears continuous, start arms one sweep
Register writes during a sweep                    ``SWEEP_CFG`` and ``CAPTURE_CFG`` at the next start;
                                                  others at once
================================================  ===================================================

Partition ports
---------------

The partition's pins are grouped at one end of its inner edge. All are on ``clk``.

=====================  ====  =====  ==================================================================
port                   dir   width  description
=====================  ====  =====  ==================================================================
``clk``                in    1      core clock
``rst_n``              in    1      core reset from the top's synchronizer, active low
``scan_en``            in    1      shift enable
``scan_mode``          in    1      test mode
``scan_in``            in    2      chain inputs
``scan_out``           out   2      chain outputs
``job_valid``          in    1      job offered
``job_ready``          out   1      next-job register free; low in reset
``job_freq``           in    24     carrier increment per sample (two's complement)
``job_tag``            in    9      slot [8:5], Doppler bin [4:0]
``job_nms``            in    2      milliseconds to integrate, 1 to 3 (0 acts as 1)
``smp_req``            out   1      one-cycle read request
``smp_addr``           out   12     slot [11:8], word [7:0] within the slot (0 to 212)
``smp_valid``          in    1      one-cycle read data strobe, in request order
``smp_data``           in    64     read data: 16 nibbles, sample 16w + i in nibble i
``pk_valid``           out   1      peak result offered, from a register
``pk_ready``           in    1      peak result taken at this edge
``pk_tag``             out   9      tag of the job
``pk_value``           out   16     largest sum
``pk_phase``           out   10     its code phase (0 to 1021)
``pk_sum``             out   26     sum of the 1,022 sums
=====================  ====  =====  ==================================================================

A job is transferred at an edge where ``job_valid`` and ``job_ready`` are high, a peak result at an
edge where ``pk_valid`` and ``pk_ready`` are high. ``pk_*`` hold while ``pk_valid`` waits.
