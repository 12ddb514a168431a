melaka_acq_MODES = func shift

$(eval $(call orfs_block,melaka_acq))

# the partition's abstract stands in for its layout; a placeholder of its size until that is built
TILE_PLACEHOLDER = build/melaka_acq/tile_placeholder/corr_tile.lef

$(TILE_PLACEHOLDER): flow/melaka_acq/tile_placeholder.py flow/melaka_acq/outline.py flow/corr_tile/config.mk
	$(PYTHON_EXE) flow/melaka_acq/tile_placeholder.py build/melaka_acq/tile_placeholder \
	  $(shell $(PYTHON_EXE) flow/melaka_acq/outline.py build/corr_tile/results/ihp-sg13g2/corr_tile/base/corr_tile.lef tile)

melaka_acq-synth: $(TILE_PLACEHOLDER)

.PHONY: adc-views check-views check-floorplan

adc-views:
	$(PYTHON_EXE) views/fe_adc_lib.py views

# each bad copy breaks one rule of the sheet and must be refused
ADC_BAD = build/melaka_acq/views_bad
check-views:
	$(PYTHON_EXE) scripts/check_adc_views.py
	rm -rf $(ADC_BAD) && mkdir -p $(ADC_BAD)/east $(ADC_BAD)/hold $(ADC_BAD)/minimum
	cp views/fe_adc*.lib $(ADC_BAD)/east/ && cp views/fe_adc*.lib $(ADC_BAD)/hold/ && cp views/fe_adc*.lib $(ADC_BAD)/minimum/
	sed 's/RECT 172.11 239.00 172.37 240.00/RECT 359.00 120.00 360.00 120.26/' views/fe_adc.lef >$(ADC_BAD)/east/fe_adc.lef
	sed 's/hold_rising/hold_falling/' views/fe_adc_slow.lib >$(ADC_BAD)/hold/fe_adc_slow.lib
	sed '/min_delay_flag : true/d' views/fe_adc_fast.lib >$(ADC_BAD)/minimum/fe_adc_fast.lib
	$(PYTHON_EXE) scripts/check_adc_views.py --lef $(ADC_BAD)/east/fe_adc.lef --lib-dir $(ADC_BAD)/east; test $$? = 1
	$(PYTHON_EXE) scripts/check_adc_views.py --lib-dir $(ADC_BAD)/hold; test $$? = 1
	$(PYTHON_EXE) scripts/check_adc_views.py --lib-dir $(ADC_BAD)/minimum; test $$? = 1

# the placed top, then a copy with a cell in the adc keep-out, a turned sample buffer and a pin on the south edge
FLOORPLAN_BAD = build/melaka_acq/floorplan_bad.odb
check-floorplan: melaka_acq-globalplace
	LEVEL=melaka_acq ODB=$(call results,melaka_acq)/3_3_place_gp.odb openroad -exit -no_init scripts/check_floorplan.tcl
	SOURCE=$(call results,melaka_acq)/3_3_place_gp.odb TARGET=$(FLOORPLAN_BAD) openroad -exit -no_init flow/melaka_acq/spoil.tcl
	LEVEL=melaka_acq ODB=$(FLOORPLAN_BAD) openroad -exit -no_init scripts/check_floorplan.tcl >build/melaka_acq/floorplan_bad.log; \
	  test $$? = 1 && grep -q "within 20.0 um of u_adc" build/melaka_acq/floorplan_bad.log && \
	  grep -q "in front of its pins" build/melaka_acq/floorplan_bad.log && grep -q "south edge" build/melaka_acq/floorplan_bad.log
