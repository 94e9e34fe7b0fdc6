# hic block: flow stages, checks and CI

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/hic/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/hic/base
PLACED = $(FLOW_RESULTS)/3_place.odb
SIGNOFF_CONFIG ?= signoff/hic.toml
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

# flow stages
.PHONY: synth floorplan place cts route final flow clean-flow
synth floorplan place cts route:
	@mkdir -p $(FLOW_WORK)
	$(ORFS) $@

final:
	@mkdir -p $(FLOW_WORK)
	$(ORFS) finish

flow: final

clean-flow:
	rm -rf $(FLOW_WORK)

# synthesis cell count by unit
# Each LANES value is synthesized with its module hierarchy kept, in a work folder of its own.
COUNT_LANES = 1 2 3
COUNT_WORK = $(CURDIR)/build/count

.PHONY: count $(addprefix count-lanes-,$(COUNT_LANES))
count: $(addprefix count-lanes-,$(COUNT_LANES))
	python3 scripts/unit_count.py \
	  $(foreach lanes,$(COUNT_LANES),$(COUNT_WORK)/lanes$(lanes)/reports/ihp-sg13g2/hic/base/synth_stat.json)

$(addprefix count-lanes-,$(COUNT_LANES)): count-lanes-%:
	@mkdir -p $(COUNT_WORK)/lanes$*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(COUNT_WORK)/lanes$* LANES=$* SYNTH_HIERARCHICAL=1 \
	  $(COUNT_WORK)/lanes$*/results/ihp-sg13g2/hic/base/1_2_yosys.v

# checks of the placed design
.PHONY: check-reports check-floorplan check-floorplan-fails timing
check-reports:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_reports.tcl RUN_LOG_NAME_STEM=check_reports \
	  HIC_CHECK_ODB=$(PLACED)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  HIC_CHECK_ODB=$(PLACED)

# The bad case damages a copy of the placed design in the check's own session, and the check must refuse it.
check-floorplan-fails:
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	  HIC_CHECK_ODB=$(PLACED) HIC_CHECK_DAMAGE=$(CURDIR)/tests/cases/floorplan_bad.tcl \
	  MAX_ROUTING_LAYER=TopMetal2; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; \
	else \
	  echo "check_floorplan refused the damaged floorplan, as it must"; \
	fi

timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=placed_timing \
	  HIC_CHECK_ODB=$(PLACED) HIC_TIMING_SDC=$(CURDIR)/constraints/hic_func.sdc \
	  HIC_TIMING_REPORT=$(FLOW_REPORTS)/placed_timing.txt

# placed picture for the documents
.PHONY: image
image:
	@mkdir -p doc/images
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_image.tcl RUN_LOG_NAME_STEM=placed_image \
	  HIC_CHECK_ODB=$(PLACED) HIC_IMAGE=$(CURDIR)/doc/images/hic_placed.png

.PHONY: image-routed
image-routed:
	@mkdir -p doc/images
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/placed_image.tcl RUN_LOG_NAME_STEM=routed_image \
	  HIC_CHECK_ODB=$(FLOW_RESULTS)/6_final.odb HIC_IMAGE=$(CURDIR)/doc/images/hic_routed.png
	convert doc/images/hic_routed.png -colors 64 -strip PNG8:doc/images/hic_routed.png

# sign-off
# The flow runs from whatever is missing in build/flow, so a clean checkout is built from synthesis to GDS.
SIGNOFF_OUT ?= build/signoff/hic-full

.PHONY: signoff
signoff: final
	$(MAKE) --no-print-directory check-floorplan
	signoff run $(SIGNOFF_CONFIG) -j 6 --out $(SIGNOFF_OUT)

# CI: the flow through placement, its reports, the early sign-off and the floorplan check
.PHONY: ci-flow
ci-flow: place
	$(MAKE) --no-print-directory check-reports
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED)
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-fails
