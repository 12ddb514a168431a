include flow/lib/orfs.mk
include flow/corr_tile/rules.mk
-include flow/melaka_acq/rules.mk
-include tb/rules.mk
-include tb/top_rules.mk
-include scripts/rules.mk

# landing checks: function, flow through global placement, early sign-off, own tests
.PHONY: ci
ci:
	bash scripts/ci.sh
