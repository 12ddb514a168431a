FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
FLOW_PLATFORM = ihp-sg13g2
FLOW_VARIANT = base
FLOW_CORES = 4

# $(1) block
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES)
results = build/$(1)/results/$(FLOW_PLATFORM)/$(1)/$(FLOW_VARIANT)
reports = build/$(1)/reports/$(FLOW_PLATFORM)/$(1)/$(FLOW_VARIANT)
logs = build/$(1)/logs/$(FLOW_PLATFORM)/$(1)/$(FLOW_VARIANT)

# the checks after global placement in one mode; $(1) block, $(2) mode, $(3) log name
ci = $(call orfs,$(1)) run RUN_SCRIPT=flow/lib/ci.tcl RUN_LOG_NAME_STEM=ci_$(3) CI_MODE=$(2) \
  CI_SDC=constraints/$(1)_$(2).sdc CI_DB=$(call results,$(1))/3_3_place_gp.odb

# clock arrival at the registers at each corner, one corner a session; $(1) block, $(2) database,
# $(3) parasitics (placement, global_routing, or a SPEF whose name holds CORNER), $(4) report stem
corners = slow typ fast
arrivals = $(foreach corner,$(corners),rm -f $(call reports,$(1))/$(4)_$(corner).txt && \
  $(call orfs,$(1)) run RUN_SCRIPT=flow/lib/clock_arrivals.tcl RUN_LOG_NAME_STEM=$(4)_$(corner) \
    ARRIVAL_CORNER=$(corner) ARRIVAL_DB=$(2) ARRIVAL_PARASITICS=$(subst CORNER,$(corner),$(3)) \
    ARRIVAL_SDC=constraints/$(1)_$(firstword $($(1)_MODES)).sdc ARRIVAL_SKIP_PORTS="$($(1)_CONTROL_PORTS)" \
    ARRIVAL_OUT=$(call reports,$(1))/$(4)_$(corner).txt && \
  test -s $(call reports,$(1))/$(4)_$(corner).txt &&) true

# the block's timing views and abstract, one corner a session, the abstract last; $(1) block
views = $(foreach corner,$(corners),rm -f $(call results,$(1))/$(1)_$(corner).lib &&) rm -f $(call results,$(1))/$(1).lef && \
  $(foreach corner,$(corners),$(call orfs,$(1)) run RUN_SCRIPT=flow/lib/views.tcl RUN_LOG_NAME_STEM=views_$(corner) \
    VIEW_CORNER=$(corner) VIEW_DB=$(call results,$(1))/6_final.odb VIEW_DIR=$(call results,$(1)) \
    VIEW_SDC=$(or $($(1)_VIEW_SDC),flow/$(1)/flow.sdc) VIEW_LEF=$(if $(filter $(corner),$(lastword $(corners))),1,0) && \
  test -s $(call results,$(1))/$(1)_$(corner).lib &&) test -s $(call results,$(1))/$(1).lef

# $(1) block, $(2) stage, $(3) stage before, $(4) variables.yaml stages, $(5) file the
# stage writes, $(6) further inputs, $(7) command
stage = $(PYTHON_EXE) flow/lib/stamp.py --config flow/$(1)/config.mk --orfs "$(call orfs,$(1))" \
  $(foreach s,$(4),--stage $(s)) $(if $(3),--after build/$(1)/stamps/$(3)) \
  $(foreach f,$(6),--input $(f)) --output $(5) --stamp build/$(1)/stamps/$(2) --run '$(strip $(7))'

# The stages of one block, each redone when the content of its inputs changes.
# $(1) block
define orfs_block
.PHONY: $(1)-synth $(1)-floorplan $(1)-globalplace $(1)-ci $(1)-ci-faults $(1)-place $(1)-place-report
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-abstract $(1)-clean $(1)-cts-arrivals $(1)-final-arrivals

$(1)-synth:
	$(call stage,$(1),synth,,synth,$(call results,$(1))/1_synth.odb,flow/lib/synth_units.py,\
	  $(call orfs,$(1)) clean_synth do-yosys-canonicalize do-yosys do-1_synth && \
	  $(PYTHON_EXE) flow/lib/synth_units.py $(1) $(call reports,$(1))/synth_stat.txt $(call reports,$(1))/synth_units.txt)

$(1)-floorplan: $(1)-synth
	$(call stage,$(1),floorplan,synth,floorplan,$(call results,$(1))/2_floorplan.odb,,\
	  $(call orfs,$(1)) do-floorplan)

$(1)-globalplace: $(1)-floorplan
	$(call stage,$(1),globalplace,floorplan,place,$(call results,$(1))/3_3_place_gp.odb,,\
	  $(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(1)-ci: $(1)-globalplace
	$(foreach mode,$($(1)_MODES),$(call stage,$(1),ci-$(mode),globalplace,place,$(call logs,$(1))/ci_$(mode).log,\
	  flow/lib/ci.tcl constraints/$(1)_$(mode).sdc,$(call ci,$(1),$(mode),$(mode))) &&) true

$(1)-ci-faults: $(1)-globalplace
	for fault in sdc constrained macros supply grid; do \
	  if $(call ci,$(1),$(firstword $($(1)_MODES)),fault_$$$$fault) CI_FAULT=$$$$fault; then \
	    echo "$(1): the $$$$fault check passed a deliberate fault"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$$$fault" $(call logs,$(1))/ci_fault_$$$$fault.log || exit 1; \
	  echo "$(1): the $$$$fault check caught its deliberate fault"; \
	done

$(1)-place: $(1)-globalplace
	$(call stage,$(1),place,globalplace,place,$(call results,$(1))/3_place.odb,,\
	  $(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(1)-place-report: $(1)-place
	$(call stage,$(1),place-report,place,place,build/$(1)/place.png,\
	  flow/lib/timing_report.tcl flow/lib/image.tcl constraints/$(1)_$(firstword $($(1)_MODES)).sdc,\
	  $(call orfs,$(1)) run RUN_SCRIPT=flow/lib/timing_report.tcl RUN_LOG_NAME_STEM=place_timing \
	    REPORT_DB=$(call results,$(1))/3_place.odb REPORT_SDC=constraints/$(1)_$(firstword $($(1)_MODES)).sdc \
	    REPORT_OUT=build/$(1)/place_timing.rpt && \
	  $(call orfs,$(1)) run RUN_SCRIPT=flow/lib/image.tcl RUN_LOG_NAME_STEM=place_image \
	    IMAGE_DB=$(call results,$(1))/3_place.odb IMAGE_OUT=build/$(1)/place.png)

$(1)-cts: $(1)-place
	$(call stage,$(1),cts,place,cts,$(call results,$(1))/4_cts.odb,,\
	  $(call orfs,$(1)) do-cts)

$(1)-route: $(1)-cts
	$(call stage,$(1),route,cts,grt route,$(call results,$(1))/5_route.odb,,\
	  $(call orfs,$(1)) do-route)

$(1)-final: $(1)-route
	$(call stage,$(1),final,route,final,$(call results,$(1))/6_final.gds,,\
	  $(call orfs,$(1)) do-finish do-gds)

$(1)-abstract: $(1)-final
	$(call stage,$(1),abstract,final,generate_abstract,$(call results,$(1))/$(1).lef,\
	  flow/lib/views.tcl $(or $($(1)_VIEW_SDC),flow/$(1)/flow.sdc),$(call views,$(1)))

$(1)-cts-arrivals: $(1)-cts
	$(call stage,$(1),cts-arrivals,cts,cts,$(call reports,$(1))/arrivals_cts_fast.txt,\
	  flow/lib/clock_arrivals.tcl constraints/$(1)_$(firstword $($(1)_MODES)).sdc,\
	  $(call arrivals,$(1),$(call results,$(1))/4_cts.odb,placement,arrivals_cts))

$(1)-final-arrivals: $(1)-abstract
	$(call stage,$(1),final-arrivals,abstract,final,$(call reports,$(1))/arrivals_final_fast.txt,\
	  flow/lib/clock_arrivals.tcl constraints/$(1)_$(firstword $($(1)_MODES)).sdc,\
	  $(call arrivals,$(1),$(call results,$(1))/6_final.odb,$(call results,$(1))/$(1)_CORNER.spef,arrivals_final))

$(1)-clean:
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/objects build/$(1)/reports build/$(1)/stamps
endef
