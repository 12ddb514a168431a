HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/handoff-work
HANDOFF_FAULTS = build/handoff-faults
HANDOFF_TILE = $(call results,corr_tile)
HANDOFF_TOP = $(ECO_RESULTS)
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_STAMP = $(HANDOFF_VIEWS)/written
HANDOFF_FAULT ?=

# the final databases that sign-off reads, and the partition's views beside them
HANDOFF_TILE_FILES = $(addprefix $(HANDOFF_TILE)/,6_final.odb 6_final.gds corr_tile.lef \
  $(foreach corner,$(corners),corr_tile_$(corner).lib corr_tile_$(corner).spef))
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/,6_final.odb 6_final.gds)

# $(1) level, $(2) step (layout or a corner), $(3) database, $(4) further variables
handoff_session = $(call orfs,$(1)) WORK_HOME=$(HANDOFF_WORK)/$(1) run RUN_SCRIPT=scripts/handoff.tcl \
  RUN_LOG_NAME_STEM=handoff_$(2) HANDOFF_STEP=$(2) HANDOFF_DB=$(3) HANDOFF_OUT=$(HANDOFF_VIEWS)/$(1) $(4)

# the constraints that a level's timing views are written against, as for the partition's own
handoff_sdc = $(or $($(1)_VIEW_SDC),flow/$(1)/flow.sdc)

handoff_assemble = $(PYTHON_EXE) scripts/handoff.py --tile $(HANDOFF_TILE) --top $(HANDOFF_TOP) \
  --generated $(HANDOFF_VIEWS)

.PHONY: handoff handoff-databases handoff-fault

handoff:
	$(MAKE) --no-print-directory handoff-databases
	$(MAKE) --no-print-directory $(HANDOFF_STAMP)
	$(handoff_assemble) --out $(HANDOFF_DIR) $(if $(HANDOFF_FAULT),--fault $(HANDOFF_FAULT))

# A database is rebuilt only when it is missing; the flow's own stamps decide the rest.
handoff-databases:
	for file in $(HANDOFF_TILE_FILES); do test -s $$file || { $(MAKE) --no-print-directory corr_tile-abstract; break; }; done
	for file in $(HANDOFF_TOP_FILES); do test -s $$file || { $(MAKE) --no-print-directory melaka_acq-signed; break; }; done
	for file in $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES); do test -s $$file || { echo "HANDOFF FAIL $$file is missing"; exit 1; }; done

# The top's timing views are written one corner a session, from the SPEF
# that the layout session extracts.
$(HANDOFF_STAMP): scripts/handoff.tcl flow/lib/rc.tcl $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES) \
    $(call handoff_sdc,melaka_acq) constraints/melaka_acq_func.sdc
	rm -rf $(HANDOFF_VIEWS) && mkdir -p $(HANDOFF_VIEWS)/corr_tile $(HANDOFF_VIEWS)/melaka_acq
	$(call handoff_session,corr_tile,layout,$(HANDOFF_TILE)/6_final.odb,HANDOFF_LEF=0 HANDOFF_EXTRACT=0)
	test -s $(HANDOFF_VIEWS)/corr_tile/corr_tile.v && test -s $(HANDOFF_VIEWS)/corr_tile/corr_tile_lvs.v
	$(call handoff_session,melaka_acq,layout,$(HANDOFF_TOP)/6_final.odb,HANDOFF_LEF=1 HANDOFF_EXTRACT=1)
	test -s $(HANDOFF_VIEWS)/melaka_acq/melaka_acq.v && test -s $(HANDOFF_VIEWS)/melaka_acq/melaka_acq_lvs.v
	$(foreach corner,$(corners),test -s $(HANDOFF_VIEWS)/melaka_acq/melaka_acq_$(corner).spef && \
	  $(call handoff_session,melaka_acq,$(corner),$(HANDOFF_TOP)/6_final.odb,HANDOFF_SDC=$(call handoff_sdc,melaka_acq)) && \
	  test -s $(HANDOFF_VIEWS)/melaka_acq/melaka_acq_$(corner).lib &&) true
	echo "$(HANDOFF_TILE) $(HANDOFF_TOP)" >$@


# One view made empty and one left out: the check must refuse both.
handoff-fault:
	$(MAKE) --no-print-directory handoff-databases
	$(MAKE) --no-print-directory $(HANDOFF_STAMP)
	rm -rf $(HANDOFF_FAULTS)
	for fault in empty missing; do \
	  mkdir -p $(HANDOFF_FAULTS)/$$fault; \
	  if $(handoff_assemble) --out $(HANDOFF_FAULTS)/$$fault/views --link --fault $$fault >$(HANDOFF_FAULTS)/$$fault/check.log 2>&1; then \
	    echo "the hand-off check passed a $$fault view"; exit 1; fi; \
	  grep -q "^HANDOFF FAIL .*$$fault" $(HANDOFF_FAULTS)/$$fault/check.log || { echo "the hand-off check failed for another cause than a $$fault view"; exit 1; }; \
	  echo "the hand-off check caught its $$fault view: $$(grep -m1 "^HANDOFF FAIL .*$$fault" $(HANDOFF_FAULTS)/$$fault/check.log)"; \
	done
