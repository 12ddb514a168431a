FLAT_DIR = build/flat_timing
FLAT_PLATFORM = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
FLAT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_TILE = build/corr_tile/results/ihp-sg13g2/corr_tile/base
# the top after its ECO round once that exists, else the flow's own stages
FLAT_TOP = $(if $(wildcard $(ECO_RESULTS)/6_final.odb),$(ECO_RESULTS),build/melaka_acq/results/ihp-sg13g2/melaka_acq/base)

# The routed top once it exists, the placed one with estimated parasitics until then. Another
# stage's database can be named (FLAT_TOP_DB=.../4_cts.odb); clocks propagate from the clock tree stage on.
FLAT_TOP_DB = $(or $(wildcard $(FLAT_TOP)/6_final.odb),$(FLAT_TOP)/3_place.odb)
FLAT_TOP_SOURCE = $(if $(filter 6_final.odb,$(notdir $(FLAT_TOP_DB))),extract,placement)
FLAT_TOP_FLOW_NETLIST = $(if $(filter extract,$(FLAT_TOP_SOURCE)),$(dir $(FLAT_TOP_DB))6_final.v)
FLAT_CLOCKS = $(if $(filter 4_% 5_% 6_%,$(notdir $(FLAT_TOP_DB))),propagated,ideal)

# one Liberty set a corner; the kit's SRAM views are at -55 C, its cells at -40 C
flat_libs = $(FLAT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(1).lib \
  $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(2).lib \
  $(FLAT_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib views/fe_adc_$(3).lib
FLAT_LIBS_slow = $(call flat_libs,slow_1p08V_125C,slow_1p08V_125C,slow)
FLAT_LIBS_fast = $(call flat_libs,fast_1p32V_m40C,fast_1p32V_m55C,fast)

# netlist and parasitics of one level; $(1) database, $(2) extract or placement, $(3) output stem,
# $(4) the flow's netlist to compare
flat_parasitics = FLAT_DB=$(1) FLAT_SOURCE=$(2) FLAT_STEM=$(3) FLAT_FLOW_NETLIST=$(4) \
  FLAT_LIBS="$(FLAT_LIBS_slow)" FLAT_TECH_LEF=$(FLAT_PLATFORM)/lef/sg13g2_tech.lef \
  FLAT_RULES=$(FLAT_PLATFORM)/rcx_patterns.rules FLAT_SETRC=$(FLAT_PLATFORM)/setRC.tcl \
  timeout 1800 openroad -exit -no_init -threads 4 scripts/flat_timing_parasitics.tcl >$(3)_parasitics.log 2>&1

# one mode and corner; $(1) output folder, $(2) mode, $(3) corner, then overrides
flat_sta = FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(1)/$(2)_$(3) FLAT_LIBS="$(FLAT_LIBS_$(3))" \
  FLAT_SDC=constraints/melaka_acq_$(2).sdc FLAT_TOP_SOURCE=$(FLAT_TOP_SOURCE) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TOP_DB=$(FLAT_TOP_DB) \
  FLAT_TOP_NETLIST=$(FLAT_DIR)/parasitics/melaka_acq.v FLAT_TOP_SPEF=$(FLAT_DIR)/parasitics/melaka_acq_$(3).spef \
  FLAT_TILE_DB=$(FLAT_TILE)/6_final.odb FLAT_TILE_NETLIST=$(FLAT_DIR)/parasitics/corr_tile.v \
  FLAT_TILE_SPEF=$(FLAT_DIR)/parasitics/corr_tile_$(3).spef $(4) \
  timeout 1800 sta -no_init -exit scripts/flat_timing.tcl >$(1)/$(2)_$(3).log 2>&1; \
  grep -h '^FLAT' $(1)/$(2)_$(3).log || echo "FLAT FAIL $(2) $(3): the session stopped, see $(1)/$(2)_$(3).log"

FLAT_PARASITICS_LOGS = $(FLAT_DIR)/parasitics/corr_tile_parasitics.log $(FLAT_DIR)/parasitics/melaka_acq_parasitics.log

.PHONY: flat-timing-parasitics flat-timing flat-timing-faults

flat-timing-parasitics:
	rm -rf $(FLAT_DIR)/parasitics && mkdir -p $(FLAT_DIR)/parasitics
	$(call flat_parasitics,$(FLAT_TILE)/6_final.odb,extract,$(FLAT_DIR)/parasitics/corr_tile,$(FLAT_TILE)/6_final.v); \
	  grep -h '^FLAT\|^netlist' $(FLAT_DIR)/parasitics/corr_tile_parasitics.log; true
	$(call flat_parasitics,$(FLAT_TOP_DB),$(FLAT_TOP_SOURCE),$(FLAT_DIR)/parasitics/melaka_acq,$(FLAT_TOP_FLOW_NETLIST)); \
	  grep -h '^FLAT\|^netlist' $(FLAT_DIR)/parasitics/melaka_acq_parasitics.log; true

# Every session runs whatever failed before it, so that the summary sees all of them.
flat-timing: flat-timing-parasitics
	rm -rf $(FLAT_DIR)/run && mkdir -p $(FLAT_DIR)/run
	$(call flat_sta,$(FLAT_DIR)/run,func,slow)
	$(call flat_sta,$(FLAT_DIR)/run,func,fast)
	$(call flat_sta,$(FLAT_DIR)/run,shift,slow)
	$(call flat_sta,$(FLAT_DIR)/run,shift,fast)
	$(PYTHON_EXE) scripts/flat_timing_summary.py --dir $(FLAT_DIR)/run --parasitics $(FLAT_PARASITICS_LOGS)

# A clock tightened to 6 ns fails the sample bus, a partition SPEF that is not there fails
# as a missing input, and one without its first 200 nets fails the annotation count.
FLAT_FAULTS = $(FLAT_DIR)/faults
flat-timing-faults: flat-timing-parasitics
	rm -rf $(FLAT_FAULTS) && mkdir -p $(FLAT_FAULTS)/period $(FLAT_FAULTS)/spef $(FLAT_FAULTS)/nets
	sed 's/-name clk -period 8.547/-name clk -period 6.0/' constraints/melaka_acq_func.sdc >$(FLAT_FAULTS)/period/func.sdc
	grep -q 'period 6.0' $(FLAT_FAULTS)/period/func.sdc
	awk '/^\*D_NET/ {net++} net >= 1 && net <= 200 {next} {print}' \
	  $(FLAT_DIR)/parasitics/corr_tile_slow.spef >$(FLAT_FAULTS)/nets/corr_tile_slow.spef
	$(call flat_sta,$(FLAT_FAULTS)/period,func,slow,FLAT_SDC=$(FLAT_FAULTS)/period/func.sdc)
	$(call flat_sta,$(FLAT_FAULTS)/spef,func,slow,FLAT_TILE_SPEF=$(FLAT_FAULTS)/spef/corr_tile_slow.spef)
	$(call flat_sta,$(FLAT_FAULTS)/nets,func,slow,FLAT_TILE_SPEF=$(FLAT_FAULTS)/nets/corr_tile_slow.spef)
	for fault in period:'setup at u_adc/SMP_' spef:'missing input' nets:'loaded nets without parasitics'; do \
	  name=$${fault%%:*}; marker=$${fault#*:}; \
	  if $(PYTHON_EXE) scripts/flat_timing_summary.py --dir $(FLAT_FAULTS)/$$name --modes func --corners slow \
	      >$(FLAT_FAULTS)/$$name/summary.log; then \
	    echo "flat timing passed its $$name fault"; exit 1; fi; \
	  grep -q "^FLAT FAIL" $(FLAT_FAULTS)/$$name/summary.log || exit 1; \
	  grep -q "^FAIL.*$$marker" $(FLAT_FAULTS)/$$name/summary.log || { echo "flat timing failed its $$name fault for another cause"; exit 1; }; \
	  echo "flat timing caught its $$name fault: $$(grep -m1 "^FAIL.*$$marker" $(FLAT_FAULTS)/$$name/summary.log)"; \
	done
