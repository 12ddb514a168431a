include flow/lib/orfs.mk
include flow/corr_tile/rules.mk
-include flow/melaka_acq/rules.mk
