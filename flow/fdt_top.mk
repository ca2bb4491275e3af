# TOP LEVEL
# The top is placed with the lane's abstract. LANE_ABSTRACT_DIR may point at a
# stand-in with the lane's pins and outline while the lane is not routed.
LANE_ABSTRACT_DIR ?= build/fdt_lane/abstract
LANE_ABSTRACT := $(LANE_ABSTRACT_DIR)/fdt_lane.lef $(foreach corner,SS TT FF,$(LANE_ABSTRACT_DIR)/fdt_lane_$(corner).lib)
export LANE_ABSTRACT_DIR

# A change of the lane's outline, pins or timing views reruns the top from
# its floorplan.
fdt_top_STAGE_INPUTS := $(LANE_ABSTRACT)
fdt_top_FLOORPLAN_CHECK := scripts/check_floorplan_top.tcl

.PHONY: clock-closure-top

# Clock-closure record, one corner a session
CLOCK_STAGE ?= 4_cts
clock-closure-top:
	BLOCK=fdt_top CORNER=SS CLOCK_STAGE=$(CLOCK_STAGE) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/clock_closure_top.tcl
	BLOCK=fdt_top CORNER=FF CLOCK_STAGE=$(CLOCK_STAGE) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/clock_closure_top.tcl
