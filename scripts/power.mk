POWER_CHECKS = build/power_checks
TOP_BASE = build/melaka_acq/results/ihp-sg13g2/melaka_acq/base
AVDD_IR_ODB ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(TOP_BASE)/6_final.odb) $(TOP_BASE)/3_place.odb)
AVDD_IR = OMP_NUM_THREADS=4 OPENBLAS_NUM_THREADS=4 openroad -python -exit scripts/avdd_ir.py

# the record run leaves ir_drop_pct out of runs/signoff.csv, so the sign-off folders are read after it
DROP_SHARES_FROM ?= runs/signoff.csv build/signoff/corr_tile build/signoff/melaka_acq

.PHONY: avdd-ir avdd-ir-faults drop-shares drop-shares-faults

avdd-ir:
	$(AVDD_IR) --odb $(AVDD_IR_ODB)

# a thin feed, a cut feed, no feed and no database, each refused for its own reason
avdd-ir-faults:
	rm -rf $(POWER_CHECKS)/avdd && mkdir -p $(POWER_CHECKS)/avdd
	for fault in thin:'FAIL AVDD worst drop' cut:'is not joined to the AVDD block pins' bare:'FAIL AVDD has no wires'; do \
	  name=$${fault%%:*}; \
	  openroad -python -exit scripts/avdd_spoil.py $(AVDD_IR_ODB) $(POWER_CHECKS)/avdd/$$name.odb $$name \
	    >$(POWER_CHECKS)/avdd/$$name.spoil.log || exit 1; \
	  if $(AVDD_IR) --odb $(POWER_CHECKS)/avdd/$$name.odb >$(POWER_CHECKS)/avdd/$$name.log; then \
	    cat $(POWER_CHECKS)/avdd/$$name.log; echo "avdd_ir passed the $$name feed"; exit 1; fi; \
	  grep -q "$${fault#*:}" $(POWER_CHECKS)/avdd/$$name.log || { cat $(POWER_CHECKS)/avdd/$$name.log; exit 1; }; \
	  grep '^FAIL' $(POWER_CHECKS)/avdd/$$name.log; \
	done
	if $(AVDD_IR) --odb $(POWER_CHECKS)/avdd/missing.odb >$(POWER_CHECKS)/avdd/missing.log; then \
	  cat $(POWER_CHECKS)/avdd/missing.log; echo "avdd_ir passed a missing database"; exit 1; fi
	grep 'does not exist' $(POWER_CHECKS)/avdd/missing.log

drop-shares:
	$(PYTHON_EXE) scripts/drop_shares.py $(DROP_SHARES_FROM)

# a clean table first, then one figure over its share, no value column, no top figure,
# and a sign-off folder whose partition figure replaces the table's
DROP_BAD = $(POWER_CHECKS)/drop_shares
drop-shares-faults:
	rm -rf $(DROP_BAD) && mkdir -p $(DROP_BAD)/report
	grep -v ',ir_drop_pct,' runs/signoff.csv >$(DROP_BAD)/clean.csv
	printf 'corr_tile,ir_drop_pct,0.05\nmelaka_acq,ir_drop_pct,1.5\n' >>$(DROP_BAD)/clean.csv
	$(PYTHON_EXE) scripts/drop_shares.py $(DROP_BAD)/clean.csv
	sed 's/^corr_tile,ir_drop_pct,.*/corr_tile,ir_drop_pct,1.2/' $(DROP_BAD)/clean.csv >$(DROP_BAD)/over.csv
	cut -d, -f1,2 $(DROP_BAD)/clean.csv >$(DROP_BAD)/column.csv
	grep -v '^melaka_acq,ir_drop_pct,' $(DROP_BAD)/clean.csv >$(DROP_BAD)/missing.csv
	printf '{"name": "corr_tile", "top": "corr_tile", "figures": {"ir_drop_pct": 1.3}}\n' >$(DROP_BAD)/report/report.json
	for case in over:'FAIL corr_tile' column:'has no column value' missing:'FAIL melaka_acq: no ir_drop_pct'; do \
	  name=$${case%%:*}; \
	  if $(PYTHON_EXE) scripts/drop_shares.py $(DROP_BAD)/$$name.csv >$(DROP_BAD)/$$name.log; then \
	    cat $(DROP_BAD)/$$name.log; echo "drop_shares passed $$name.csv"; exit 1; fi; \
	  grep "$${case#*:}" $(DROP_BAD)/$$name.log || { cat $(DROP_BAD)/$$name.log; exit 1; }; \
	done
	if $(PYTHON_EXE) scripts/drop_shares.py $(DROP_BAD)/clean.csv $(DROP_BAD)/report >$(DROP_BAD)/report.log; then \
	  cat $(DROP_BAD)/report.log; echo "drop_shares passed a sign-off folder over the partition share"; exit 1; fi
	grep 'FAIL corr_tile: ir_drop_pct 1.3' $(DROP_BAD)/report.log
