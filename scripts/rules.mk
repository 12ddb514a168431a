CHECK_LEVELS := corr_tile melaka_acq
check_results = build/$(1)/results/ihp-sg13g2/$(1)/base

.PHONY: check-xprop-faults check-scan-faults

# four-state reset check: rtl, then the synthesized netlist (the partition as rtl inside the top);
# XPROP_NETLIST names another netlist, e.g. the final one
define check_level
.PHONY: check-xprop-$(1)-rtl check-xprop-$(1) check-scan-$(1)

check-xprop-$(1)-rtl:
	scripts/check_xprop.sh $(1)

check-xprop-$(1): check-xprop-$(1)-rtl
	scripts/check_xprop.sh $(1) $$(or $$(XPROP_NETLIST),$(call check_results,$(1))/1_2_yosys.v) $$(XPROP_PARTITION_NETLIST)

check-scan-$(1):
	python3 scripts/check_scan.py $(1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level))))

# each check once on a bad input
check-xprop-faults:
	rm -rf build/checks/xprop_bad
	mkdir -p build/checks/xprop_bad
	cp -r designs rtl tb build/checks/xprop_bad/
	patch -s -d build/checks/xprop_bad -p1 <tests/cases/xprop_bad/job_ctrl_next_valid.patch
	cd build/checks/xprop_bad && if $(CURDIR)/scripts/check_xprop.sh corr_tile >check.log; then \
	  cat check.log; echo "check_xprop passed job_ctrl without its next_valid reset"; exit 1; fi
	grep -q '^XPROP FAIL corr_tile: rtl' build/checks/xprop_bad/check.log
	@echo "check_xprop caught job_ctrl without its next_valid reset"
	if scripts/check_xprop.sh corr_tile build/checks/xprop_bad/missing.v >build/checks/xprop_bad/missing.log; then \
	  cat build/checks/xprop_bad/missing.log; echo "check_xprop passed a missing netlist"; exit 1; fi
	grep -q '^XPROP FAIL corr_tile: missing' build/checks/xprop_bad/missing.log
	@echo "check_xprop failed on a missing netlist"

check-scan-faults:
	rm -rf build/checks/scan_bad
	mkdir -p build/checks/scan_bad
	awk '/^chain scan_in\[0\]/ {$$4 = $$4 - 1} {print}' $(subst results,reports,$(call check_results,corr_tile))/scan_chains.txt \
	  >build/checks/scan_bad/short_chains.txt
	if python3 scripts/check_scan.py corr_tile --chains build/checks/scan_bad/short_chains.txt \
	    --work build/checks/scan_bad/report >build/checks/scan_bad/report.log; then \
	  cat build/checks/scan_bad/report.log; echo "check_scan passed a chain report one flop short"; exit 1; fi
	grep '^SCAN FAIL corr_tile' build/checks/scan_bad/report.log
	for fault in cut enable; do \
	  if python3 scripts/check_scan.py corr_tile --fault $$fault --work build/checks/scan_bad/$$fault \
	      >build/checks/scan_bad/$$fault.log; then \
	    cat build/checks/scan_bad/$$fault.log; echo "check_scan passed a chain with its $$fault fault"; exit 1; fi; \
	  grep -q '^SCAN FAIL corr_tile' build/checks/scan_bad/$$fault.log || exit 1; \
	  grep '^fault:\|^SCAN FAIL' build/checks/scan_bad/$$fault.log; \
	done
