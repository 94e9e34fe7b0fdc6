# hand-off views and their check
# Each corner is written and checked in an OpenROAD session of its own, so make -j4 runs them side by side.
VIEWS_OUT ?= build/views
VIEWS_THREADS ?= 1
VIEWS_CORNERS = slow typ fast
VIEWS_CORNER_slow = slow_1p08V_125C
VIEWS_CORNER_typ = typ_1p20V_25C
VIEWS_CORNER_fast = fast_1p32V_m40C
VIEWS_NAMES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CORNER_$(corner)))
VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEWS_SOURCE = $(abspath $(FLOW_RESULTS))
VIEWS_PARASITICS = $(abspath $(SIGNOFF_OUT))/parasitics
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(VIEWS_DIR)/work NUM_CORES=$(VIEWS_THREADS) run
views_corner = $(firstword $(subst _, ,$(1)))

VIEWS_LIBERTY = $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/lib/hic_$(name).lib)
VIEWS_SPEF = $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/spef/hic_$(name).spef)
VIEWS_FILES = $(VIEWS_DIR)/hic.gds $(VIEWS_DIR)/hic.lef $(VIEWS_DIR)/hic.v $(VIEWS_DIR)/hic_lvs.v $(VIEWS_LIBERTY) \
  $(VIEWS_SPEF) $(VIEWS_DIR)/sdc/hic_func.sdc $(VIEWS_DIR)/sdc/hic_shift.sdc

.PHONY: views check-views check-views-fails check-views-layout
views: $(VIEWS_FILES)
	@cd $(VIEWS_DIR) && du -h $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_FILES))

# copies
$(VIEWS_DIR)/hic.gds: $(VIEWS_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/hic.v: $(VIEWS_SOURCE)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/spef/hic_%.spef: $(VIEWS_PARASITICS)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# abstract and LVS netlist
$(VIEWS_DIR)/hic.lef $(VIEWS_DIR)/hic_lvs.v &: $(VIEWS_SOURCE)/6_final.odb scripts/views.tcl
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views \
	  HIC_VIEWS_ODB=$< HIC_VIEWS_WORK=$(VIEWS_DIR)/work \
	  HIC_VIEWS_LEF=$(VIEWS_DIR)/hic.lef HIC_VIEWS_LVS_NETLIST=$(VIEWS_DIR)/hic_lvs.v \
	  || { rm -f $(VIEWS_DIR)/hic.lef $(VIEWS_DIR)/hic_lvs.v; exit 1; }

# timing views and clock arrivals, one corner and mode a session
$(VIEWS_DIR)/lib/hic_%.lib $(VIEWS_DIR)/work/arrivals_func_%.txt: $(VIEWS_SOURCE)/6_final.odb \
  $(VIEWS_PARASITICS)/%.spef constraints/hic_func.sdc scripts/views_corner.tcl
	@mkdir -p $(VIEWS_DIR)/lib $(VIEWS_DIR)/work
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/views_corner.tcl RUN_LOG_NAME_STEM=views_func_$* \
	  HIC_VIEWS_ODB=$< HIC_VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef HIC_VIEWS_CORNER=$(call views_corner,$*) \
	  HIC_VIEWS_MODE=func HIC_VIEWS_SDC=$(CURDIR)/constraints/hic_func.sdc HIC_VIEWS_WORK=$(VIEWS_DIR)/work \
	  HIC_VIEWS_LATENCY=$(VIEWS_DIR)/work/arrivals_func_$*.txt HIC_VIEWS_LIBERTY=$(VIEWS_DIR)/lib/hic_$*.lib \
	  || { rm -f $(VIEWS_DIR)/lib/hic_$*.lib $(VIEWS_DIR)/work/arrivals_func_$*.txt; exit 1; }

$(VIEWS_DIR)/work/arrivals_shift_%.txt: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_PARASITICS)/%.spef \
  constraints/hic_shift.sdc scripts/views_corner.tcl
	@mkdir -p $(VIEWS_DIR)/work
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/views_corner.tcl RUN_LOG_NAME_STEM=views_shift_$* \
	  HIC_VIEWS_ODB=$< HIC_VIEWS_SPEF=$(VIEWS_PARASITICS)/$*.spef HIC_VIEWS_CORNER=$(call views_corner,$*) \
	  HIC_VIEWS_MODE=shift HIC_VIEWS_SDC=$(CURDIR)/constraints/hic_shift.sdc HIC_VIEWS_WORK=$(VIEWS_DIR)/work \
	  HIC_VIEWS_LATENCY=$@ || { rm -f $@; exit 1; }

# chip SDCs
VIEWS_ARRIVALS = $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_DIR)/work/arrivals_$(1)_$(VIEWS_CORNER_$(corner)).txt)

$(VIEWS_DIR)/sdc/hic_func.sdc: constraints/hic_func.sdc scripts/views_sdc.tcl \
  $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/work/arrivals_func_$(name).txt)
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@ $(call VIEWS_ARRIVALS,func)

$(VIEWS_DIR)/sdc/hic_shift.sdc: constraints/hic_shift.sdc scripts/views_sdc.tcl \
  $(foreach name,$(VIEWS_NAMES),$(VIEWS_DIR)/work/arrivals_shift_$(name).txt)
	@mkdir -p $(@D)
	tclsh scripts/views_sdc.tcl $< $@ $(call VIEWS_ARRIVALS,shift)

# check of the views
# The parts write their reports and never stop the run. The target fails at the end unless every report ends
# in a pass. The clock tree reports concern the layout alone, so a check of damaged views can share them.
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_CLOCK_TREE ?= $(VIEWS_CHECK)/clock_tree
VIEWS_REPORTS = $(VIEWS_CHECK)/layout.txt $(foreach name,$(VIEWS_NAMES),$(VIEWS_CHECK)/timing_$(name).txt)

check-views: check-views-layout $(addprefix check-views-timing-,$(VIEWS_NAMES))
	@status=0; \
	for report in $(VIEWS_REPORTS); do \
	  if [ ! -s $$report ]; then echo "check_views: no report $$report"; status=1; continue; fi; \
	  tail -n1 $$report; \
	  tail -n1 $$report | grep -q ": PASS, " || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check_views: FAIL"; exit 1; fi; \
	echo "check_views: PASS, layout and $(words $(VIEWS_NAMES)) corners"

check-views-layout:
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/layout.txt
	-$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_views_layout.tcl RUN_LOG_NAME_STEM=check_views_layout \
	  HIC_VIEWS_DIR=$(VIEWS_DIR) HIC_VIEWS_ODB=$(VIEWS_SOURCE)/6_final.odb HIC_VIEWS_REPORT=$(VIEWS_CHECK)/layout.txt \
	  HIC_VIEWS_CORNER_NAMES="$(VIEWS_NAMES)" HIC_VIEWS_GDS_SOURCE=$(VIEWS_SOURCE)/6_final.gds \
	  HIC_VIEWS_NETLIST_SOURCE=$(VIEWS_SOURCE)/6_final.v HIC_VIEWS_PARASITICS=$(VIEWS_PARASITICS)

check-views-timing-%: $(VIEWS_CLOCK_TREE)/%.txt
	@mkdir -p $(VIEWS_CHECK)
	@rm -f $(VIEWS_CHECK)/timing_$*.txt
	-$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/check_views_timing.tcl RUN_LOG_NAME_STEM=check_views_timing_$* \
	  HIC_VIEWS_DIR=$(VIEWS_DIR) HIC_VIEWS_CORNER=$(call views_corner,$*) HIC_VIEWS_CORNER_NAME=$* \
	  HIC_VIEWS_SDC=$(CURDIR)/constraints/hic_func.sdc HIC_VIEWS_CLOCK_REPORT=$< \
	  HIC_VIEWS_REPORT=$(VIEWS_CHECK)/timing_$*.txt

# The clock tree check reads the mode SDC without driver and load, as the views were written.
.PRECIOUS: $(VIEWS_CLOCK_TREE)/%.txt
$(VIEWS_CLOCK_TREE)/%.txt: $(VIEWS_SOURCE)/6_final.odb $(VIEWS_PARASITICS)/%.spef constraints/hic_func.sdc \
  scripts/clock_tree.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/work
	sed -E '/^[[:space:]]*(set_driving_cell|set_load)([[:space:]]|$$)/d' constraints/hic_func.sdc > $(@D)/hic_func_$*.sdc
	@rm -f $@.part
	-$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=views_clock_tree_$* \
	  HIC_CHECK_ODB=$< HIC_CLOCK_SPEF=$(VIEWS_PARASITICS)/$*.spef HIC_CLOCK_CORNER=$(call views_corner,$*) \
	  HIC_CLOCK_MODE=func HIC_CLOCK_SDC=$(@D)/hic_func_$*.sdc HIC_CLOCK_REPORT=$@.part
	@if tail -n1 $@.part 2>/dev/null | grep -q "^clock_tree "; then mv $@.part $@; \
	else echo "clock_tree did not finish at $*"; exit 1; fi

# The bad case moves one pin in a copy of the LEF and scales one clock-to-output arc in a copy of the fast
# Liberty. The check must refuse the copy and name both.
check-views-fails:
	@rm -rf $(VIEWS_DIR)/damaged
	tclsh tests/cases/views_bad.tcl $(VIEWS_DIR) $(VIEWS_DIR)/damaged $(VIEWS_CORNER_fast)
	@if $(MAKE) --no-print-directory check-views VIEWS_OUT=$(VIEWS_DIR)/damaged VIEWS_CLOCK_TREE=$(VIEWS_CLOCK_TREE); then \
	  echo "check_views passed the damaged views"; exit 1; \
	fi; \
	pin=$$(sed -n 's/^pin //p' $(VIEWS_DIR)/damaged/damage.txt); \
	arc=$$(sed -n 's/^arc //p' $(VIEWS_DIR)/damaged/damage.txt); \
	if [ -z "$$pin" ] || [ -z "$$arc" ] || \
	  ! grep -qF "FAIL LEF pin $$pin shapes differ" $(VIEWS_DIR)/damaged/check/layout.txt || \
	  ! grep -qF "FAIL arc $$arc:" $(VIEWS_DIR)/damaged/check/timing_$(VIEWS_CORNER_fast).txt; then \
	  echo "check_views failed on the damaged views without finding the damage"; exit 1; \
	fi; \
	echo "check_views refused the damaged views (pin $$pin moved, arc $$arc scaled), as it must"
