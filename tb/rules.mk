TILE_TB_BUILD := build/tile_tb
TILE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TILE_KIT_MODELS := $(TILE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(TILE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TILE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(TILE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
TILE_RTL := $(sort $(wildcard rtl/tile/*.v)) rtl/lib/clock_gate.v rtl/lib/sum_sram.v
TILE_TB_FILES := tb/corr_tile_checker.sv tb/corr_tile_tb.sv
TILE_CASES := $(wildcard tests/cases/tile_*/*.hex)
TILE_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 4

# runs of the sign-off bench, as test:seed
TILE_TB_RUNS := smoke:1 workload:2 slots:3 edges:4 backpressure:5 late:6 reset:7 random:8 stall:9
TILE_PARAM_SIZES := 32 44 48 60 64

.PHONY: sim-tile sim-tile-param tile-cases

tile-cases:
	python3 tests/gen_tile_cases.py

$(TILE_TB_BUILD)/bench/Vcorr_tile_tb: $(TILE_RTL) $(TILE_TB_FILES)
	$(TILE_VERILATOR) --top-module corr_tile_tb --Mdir $(TILE_TB_BUILD)/bench \
		$(TILE_KIT_MODELS) $(TILE_RTL) $(TILE_TB_FILES)

sim-tile: $(TILE_TB_BUILD)/bench/Vcorr_tile_tb $(TILE_CASES)
	@failed=0; \
	for run in $(TILE_TB_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(TILE_TB_BUILD)/$$test.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$test +seed=$$seed +period_ns=8.547 > $$log 2>&1; \
	  msec=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-14s %-5s %6d ms  %s\n' $$test $$verdict $$msec "$$(grep -h 'FIGURE\|BENCH FAIL' $$log | head -n 3 | tr '\n' ' ')"; \
	done; \
	exit $$failed

$(TILE_TB_BUILD)/param_%/Vcorr_tile_param_tb: $(TILE_RTL) tb/corr_tile_checker.sv tb/corr_tile_param_tb.sv
	$(TILE_VERILATOR) --top-module corr_tile_param_tb -GNUM_CORR=$* --Mdir $(TILE_TB_BUILD)/param_$* \
		$(TILE_KIT_MODELS) $(TILE_RTL) tb/corr_tile_checker.sv tb/corr_tile_param_tb.sv

sim-tile-param: $(foreach size,$(TILE_PARAM_SIZES),$(TILE_TB_BUILD)/param_$(size)/Vcorr_tile_param_tb) $(TILE_CASES)
	@failed=0; \
	for size in $(TILE_PARAM_SIZES); do \
	  log=$(TILE_TB_BUILD)/param_$$size.log; \
	  $(TILE_TB_BUILD)/param_$$size/Vcorr_tile_param_tb +test=param +seed=$$size +period_ns=8.547 > $$log 2>&1; \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf 'NUM_CORR %-3s %-5s %s\n' $$size $$verdict "$$(grep -h 'job interval\|BENCH FAIL' $$log | tr '\n' ' ')"; \
	done; \
	exit $$failed
