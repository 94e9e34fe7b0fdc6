# area trials
# Each patch in runs/area_trials/ holds one candidate change. It is applied to a copy of the committed sources,
# which is synthesized with its module hierarchy kept at LANES = 1, as make count does, and can be run through
# the bench there. The trial named base applies nothing.
AREA_TRIAL_DIR = runs/area_trials
AREA_TRIALS ?= base $(basename $(notdir $(wildcard $(AREA_TRIAL_DIR)/*.patch)))
AREA_WORK = $(CURDIR)/build/area
AREA_STAT = results/ihp-sg13g2/hic/base/synth_stat.json

# The per-trial targets are pattern rules, which make never applies to a .PHONY target.
.PHONY: area-trials
area-trials: $(addprefix area-synth-,$(AREA_TRIALS))
	python3 scripts/unit_count.py $(foreach trial,$(AREA_TRIALS),$(trial)=$(AREA_WORK)/$(trial)/synth/$(subst results,reports,$(AREA_STAT)))

# committed sources with the trial's patch
# Synthesis, bench and placement each take a copy of their own, so that they can run side by side.
area_source = rm -rf $(AREA_WORK)/$(1)/$(2) && mkdir -p $(AREA_WORK)/$(1)/$(2) && \
  git archive --format=tar HEAD | tar -x -C $(AREA_WORK)/$(1)/$(2) && \
  if [ "$(1)" != base ]; then patch -p1 -d $(AREA_WORK)/$(1)/$(2) < $(AREA_TRIAL_DIR)/$(1).patch; fi

area-synth-%:
	$(call area_source,$*,source)
	rm -rf $(AREA_WORK)/$*/synth
	mkdir -p $(AREA_WORK)/$*/synth
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(AREA_WORK)/$*/source/flow/config.mk \
	  WORK_HOME=$(AREA_WORK)/$*/synth LANES=1 SYNTH_HIERARCHICAL=1 \
	  $(AREA_WORK)/$*/synth/results/ihp-sg13g2/hic/base/1_2_yosys.v

# The bench checks every bin and register against the model's vectors, so a trial that passes it is bit-exact
# on those runs.
area-bench-%:
	$(call area_source,$*,bench_source)
	cd $(AREA_WORK)/$*/bench_source && signoff run signoff/hic.toml --only design,bench --out $(AREA_WORK)/$*/bench

# logic cells of the largest units by function
# The split is the flow's synthesis with HIC_SYNTH_FUNCTIONS set. It always runs again in a work folder of its
# own, since the flow's rule for the netlist does not depend on the option. The unit column is read from make
# count at one lane.
FUNCTION_WORK = $(CURDIR)/build/functions
FUNCTION_STAT = $(FUNCTION_WORK)/reports/ihp-sg13g2/hic/base/synth_stat.json

.PHONY: count-functions
count-functions:
	@mkdir -p $(FUNCTION_WORK)
	rm -f $(FUNCTION_WORK)/results/ihp-sg13g2/hic/base/1_2_yosys.v $(FUNCTION_STAT)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(FUNCTION_WORK) LANES=1 SYNTH_HIERARCHICAL=1 HIC_SYNTH_FUNCTIONS=1 \
	  $(FUNCTION_WORK)/results/ihp-sg13g2/hic/base/1_2_yosys.v
	python3 scripts/function_count.py --split $(FUNCTION_STAT) \
	  --units $(COUNT_WORK)/lanes1/reports/ihp-sg13g2/hic/base/synth_stat.json

# A trial's copy through the flow, by default to placement, for its area in release 1.1's outline
AREA_THREADS ?= 8
AREA_STAGE ?= place

area-flow-%:
	$(call area_source,$*,flow_source)
	rm -rf $(AREA_WORK)/$*/flow
	mkdir -p $(AREA_WORK)/$*/flow
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(AREA_WORK)/$*/flow_source/flow/config.mk \
	  WORK_HOME=$(AREA_WORK)/$*/flow NUM_CORES=$(AREA_THREADS) $(AREA_STAGE)
