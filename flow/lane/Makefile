# One-lane synthesis and timing at the slow corner

BUILD ?= /var/cache/hic/front/lane
RTL := $(abspath ../../rtl)
TOP ?= hic_lane
SOURCES ?= $(RTL)/hic_lane.sv
CLOCK_GATES ?= 1
PERIOD ?= 10.0

export LANE_BUILD = $(BUILD)
export LANE_TOP = $(TOP)
export LANE_SOURCES = $(SOURCES)
export LANE_CLOCK_GATES = $(CLOCK_GATES)
export LANE_PERIOD = $(PERIOD)

.PHONY: lane synth sta clean

lane: sta

synth: $(BUILD)/$(TOP).v

$(BUILD)/$(TOP).v: $(SOURCES) synth_lane.tcl scan_flop_map.v
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/$(TOP).synth.log -c synth_lane.tcl

sta: $(BUILD)/$(TOP).v sta_lane.tcl
	sta -no_init -exit sta_lane.tcl > $(BUILD)/$(TOP).sta.log
	cat $(BUILD)/$(TOP).wns.txt

clean:
	rm -rf $(BUILD)
