TOP_TB_BUILD := build/top_tb
TOP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TOP_KIT_MODELS := $(TOP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(TOP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(TOP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(TOP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(TOP_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# the macro's simulation model takes the place of its port-only stub
TOP_DESIGN ?= designs/melaka_acq.json
TOP_RTL := $(filter-out rtl/adc/fe_adc.v,$(shell python3 flow/lib/design_files.py $(TOP_DESIGN))) \
	tb/models/fe_adc_model.v
TOP_TB_FILES := tb/melaka_acq_tb.sv
TOP_CASES := $(wildcard tests/cases/top_*/*.hex) tests/cases/scene_a/adc.hex

# INTERNAL_CHECKS adds the bench's monitors inside the design. Sign-off builds the bench without
# them, because it also runs the bench on netlists.
TOP_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DINTERNAL_CHECKS \
	--timescale 1ns/1ps -j 4 \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
TOP_TB_BIN := $(TOP_TB_BUILD)/bench/Vmelaka_acq_tb

.PHONY: top-cases sim-top sim-top-faults sweep

top-cases:
	python3 tests/gen_top_cases.py

$(TOP_TB_BIN): $(TOP_RTL) $(TOP_TB_FILES)
	mkdir -p $(TOP_TB_BUILD)
	$(TOP_VERILATOR) --top-module melaka_acq_tb --Mdir $(TOP_TB_BUILD)/bench \
		$(TOP_KIT_MODELS) $(TOP_RTL) $(TOP_TB_FILES)

# every run that sign-off makes, one after the other, with its time against the 40 s budget
sim-top: $(TOP_TB_BIN) $(TOP_CASES)
	@python3 -c 'import json; print("\n".join(json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]))' \
		> $(TOP_TB_BUILD)/plusargs.txt
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | cut -d' ' -f1 | sed 's/^+test=//'); \
	  log=$(TOP_TB_BUILD)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(TOP_TB_BIN) $$args +period_ns=8.547 > $$log 2>&1 < /dev/null; \
	  msec=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  total=$$(( total + msec )); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf '%-10s %-5s %6d ms  %s\n' $$name $$verdict $$msec "$$(grep -h 'FIGURE\|BENCH FAIL\|Error' $$log | head -n 4 | tr '\n' ' ')"; \
	done < $(TOP_TB_BUILD)/plusargs.txt; \
	echo "all runs $$total ms"; \
	exit $$failed

# each bad input must be refused: a changed expected word, a moved satellite and limits the loop check does not expect
sim-top-faults: $(TOP_TB_BIN) $(TOP_CASES)
	rm -rf $(TOP_TB_BUILD)/faults && mkdir -p $(TOP_TB_BUILD)/faults
	cp -r tests/cases/top_slots $(TOP_TB_BUILD)/faults/
	awk '!/^\/\// && !done { digit = index("0123456789abcdef", substr($$0, 9, 1)) % 16; \
		$$0 = substr($$0, 1, 8) sprintf("%x", digit) substr($$0, 10); done = 1 } { print }' \
		tests/cases/top_slots/expected.hex > $(TOP_TB_BUILD)/faults/top_slots/expected.hex
	awk '!/^\/\// && ++line == 36 { digit = (index("0123456789abcdef", substr($$0, 8, 1)) + 4) % 16; \
		$$0 = substr($$0, 1, 7) sprintf("%x", digit) } { print }' \
		tests/cases/top_slots/plan.hex > $(TOP_TB_BUILD)/faults/top_slots/plan.hex
	! cmp -s tests/cases/top_slots/expected.hex $(TOP_TB_BUILD)/faults/top_slots/expected.hex
	! cmp -s tests/cases/top_slots/plan.hex $(TOP_TB_BUILD)/faults/top_slots/plan.hex
	$(TOP_TB_BIN) +test=slots +cases=$(TOP_TB_BUILD)/faults +period_ns=8.547 > $(TOP_TB_BUILD)/faults/word.log 2>&1 < /dev/null || true
	grep -q 'BENCH FAIL.*result word 0 ' $(TOP_TB_BUILD)/faults/word.log
	grep -q 'BENCH FAIL.*slot 11 misses its satellite' $(TOP_TB_BUILD)/faults/word.log
	$(TOP_TB_BIN) +test=workload +agc_edge=12 +agc_high=400 +period_ns=8.547 > $(TOP_TB_BUILD)/faults/gain.log 2>&1 < /dev/null || true
	grep -q 'fe_adc: gain code' $(TOP_TB_BUILD)/faults/gain.log
	! grep -v '^- ' $(TOP_TB_BUILD)/faults/gain.log | tail -n 1 | grep -qx 'BENCH PASS'
	$(TOP_TB_BIN) +test=workload +agc_edge=12 +sbuf_read_fault +period_ns=8.547 > $(TOP_TB_BUILD)/faults/sbuf.log 2>&1 < /dev/null || true
	grep -q 'BENCH FAIL.*read select and capture write select meet on sample buffer ports 0000001' $(TOP_TB_BUILD)/faults/sbuf.log
	! grep -v '^- ' $(TOP_TB_BUILD)/faults/sbuf.log | tail -n 1 | grep -qx 'BENCH PASS'

# capture and the whole sweep of scene_a (294 jobs, about 105 s), kept out of make ci and sign-off's runs
# for its length
sweep: $(TOP_TB_BIN) tests/cases/scene_a/adc.hex tests/cases/scene_a/expected.hex
	@start=$$(date +%s); \
	$(TOP_TB_BIN) +test=sweep +period_ns=8.547 > $(TOP_TB_BUILD)/sweep.log 2>&1 < /dev/null; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h 'first job\|FIGURE\|BENCH FAIL\|Error' $(TOP_TB_BUILD)/sweep.log | head -n 20; \
	echo "sweep run $$seconds s, log $(TOP_TB_BUILD)/sweep.log"; \
	grep -v '^- ' $(TOP_TB_BUILD)/sweep.log | tail -n 1 | grep -qx 'BENCH PASS' && \
	grep -q '^FIGURE sweep_cycles [0-9]' $(TOP_TB_BUILD)/sweep.log

# capture_ctrl with ms_index out of its reset is proved to give the same outputs as the unit itself.
# The fault copy also loses the clearing by arm, so its proof must find a counterexample.
FORMAL_BUILD := build/formal
CAPTURE_CLEARS_proof := reset
CAPTURE_CLEARS_fault := reset arm

.PHONY: formal-capture formal-capture-faults

$(FORMAL_BUILD)/%/capture_ctrl_unreset.v: rtl/top/capture_ctrl.v
	mkdir -p $(@D)
	awk -v drop="$(CAPTURE_CLEARS_$*)" 'BEGIN { split(drop, names, " "); for (n in names) dropped[names[n]] = 1 } \
		/^module capture_ctrl / { sub(/capture_ctrl/, "capture_ctrl_unreset") } \
		/if \(!rst_n\)/ { branch = "reset" } /else if \(arm\)/ { branch = "arm" } /else if \(block_end\)/ { branch = "" } \
		/ms_index <= 2.d0;/ && (branch in dropped) { removed++; next } { print } \
		END { if (removed != length(names)) exit 1 }' $< > $@.tmp
	grep -q '^module capture_ctrl_unreset ' $@.tmp
	mv $@.tmp $@

formal-capture: $(FORMAL_BUILD)/proof/capture_ctrl_unreset.v tb/formal/capture_ms_index.sv tb/formal/capture_ms_index.sby
	sby -f -d $(FORMAL_BUILD)/capture_ms_index_proof tb/formal/capture_ms_index.sby proof
	grep -q '^PASS ' $(FORMAL_BUILD)/capture_ms_index_proof/status

formal-capture-faults: $(FORMAL_BUILD)/fault/capture_ctrl_unreset.v tb/formal/capture_ms_index.sv tb/formal/capture_ms_index.sby
	! sby -f -d $(FORMAL_BUILD)/capture_ms_index_fault tb/formal/capture_ms_index.sby fault
	grep -q '^FAIL ' $(FORMAL_BUILD)/capture_ms_index_fault/status
