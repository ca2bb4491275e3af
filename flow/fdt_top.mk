# TOP LEVEL
# The top is placed with the lane's abstract. LANE_ABSTRACT_DIR may point at a
# stand-in with the lane's pins and outline while the lane is not routed.
LANE_ABSTRACT_DIR ?= build/fdt_lane/abstract

# The routed top that the checks below read: the flow's own build, or a
# metal-only ECO's (TOP_BUILD=build/eco/fdt_top)
TOP_BUILD ?= build/fdt_top
LANE_ABSTRACT := $(LANE_ABSTRACT_DIR)/fdt_lane.lef $(foreach corner,SS TT FF,$(LANE_ABSTRACT_DIR)/fdt_lane_$(corner).lib $(LANE_ABSTRACT_DIR)/fdt_lane_$(corner).latency)
export LANE_ABSTRACT_DIR

# A change of the lane's outline, pins or timing views reruns the top from
# its floorplan.
fdt_top_STAGE_INPUTS := $(LANE_ABSTRACT)

# The top's GDS is the assembled block, so the lane's own layout fills its
# four placements.
ifeq ($(BLOCK),fdt_top)
GDS_EXTRA_LEFS := $(LANE_ABSTRACT_DIR)/fdt_lane.lef
GDS_EXTRA_CELLS := build/fdt_lane/6_final/final.gds
endif
fdt_top_FLOORPLAN_CHECK := scripts/check_floorplan_top.tcl

.PHONY: clock-closure-top

# Clock-closure record, one corner a session. The final stage is read with
# its extracted parasitics, earlier stages with estimated ones.
CLOCK_STAGE ?= 4_cts
clock-closure-top:
	@for corner in SS FF; do \
	  spef=$(if $(filter 6_final,$(CLOCK_STAGE)),$(TOP_BUILD)/6_final/final_$$corner.spef,none); \
	  BLOCK=fdt_top BUILD_DIR=$(TOP_BUILD) CORNER=$$corner CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$$spef \
	    $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/clock_closure_top.tcl \
	    > $(TOP_BUILD)/$(CLOCK_STAGE)/clock_closure_$$corner.log 2>&1 || status=1; \
	  sed -n '/^sink/,$$p' $(TOP_BUILD)/$(CLOCK_STAGE)/clock_closure_$$corner.log; \
	done; exit $${status:-0}

# The same record flat, from both levels' routed netlists with each lane
# placement under its own parasitics, against the handed-over lane latency
# and link budgets. make clock-closure-doc copies it into doc/.
.PHONY: clock-closure-flat clock-closure-doc
clock-closure-flat:
	@status=0; for corner in SS FF; do \
	  BLOCK=fdt_top CORNER=$$corner FLAT_TOP_DIR=$(TOP_BUILD)/6_final CLOCK_OUT=$(TOP_BUILD)/clock_closure \
	    $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/clock_closure_flat.tcl \
	    > $(TOP_BUILD)/clock_closure_flat_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Clock closure/,$$p' $(TOP_BUILD)/clock_closure_flat_$$corner.log; \
	done; exit $$status

clock-closure-doc:
	for corner in SS FF; do cp $(TOP_BUILD)/clock_closure/clock_closure_$$corner.rpt doc/clock_closure_$$corner.txt; done

# Link slacks of every lane placement with the lane as its timing model and
# as its routed netlist, which must agree within 10 ps
.PHONY: lane-links
lane-links:
	@mkdir -p $(TOP_BUILD)/lane_links
	@status=0; for corner in SS FF; do for view in model flat; do \
	  BLOCK=fdt_top CORNER=$$corner VIEW=$$view LINKS_TOP_DIR=$(TOP_BUILD)/6_final \
	    LINKS_OUT=$(TOP_BUILD)/lane_links/$${view}_$$corner.txt \
	    $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/lane_links.tcl > $(TOP_BUILD)/lane_links/$${view}_$$corner.log 2>&1 || status=1; \
	done; \
	python3 scripts/lane_links_compare.py --corner $$corner --model $(TOP_BUILD)/lane_links/model_$$corner.txt \
	  --flat $(TOP_BUILD)/lane_links/flat_$$corner.txt || status=1; \
	done; exit $$status

# Flat timing across both levels, from each level's routed netlist and
# parasitics, one mode and corner a session
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
.PHONY: flat-timing
flat-timing:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode $$corner"; \
	  BLOCK=fdt_top MODE=$$mode CORNER=$$corner FLAT_TOP_DIR=$(TOP_BUILD)/6_final FLAT_OUT=$(TOP_BUILD)/flat \
	    $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/flat_timing.tcl \
	    > $(TOP_BUILD)/flat_$${mode}_$${corner}.log 2>&1 || status=1; \
	  grep -E "^(whole|u_lane|port |CHECK FAILED|checks passed|Error)" $(TOP_BUILD)/flat_$${mode}_$${corner}.log; \
	done; done; exit $$status

# SPARE CELLS
# The spare cells' names begin with SPARE_PREFIX (flow/fdt_top/setup.tcl).
SPARE_PREFIX := spare_

# The reach of each spare type within a quarter period at the slow corner
.PHONY: spare-reach check-spares
spare-reach:
	@mkdir -p build/fdt_top/spare_reach
	BLOCK=fdt_top $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/spare_reach.tcl > build/fdt_top/spare_reach/spare_reach.log 2>&1 || \
	  { tail -n 20 build/fdt_top/spare_reach/spare_reach.log; exit 1; }
	@sed -n '/^spare reach:/,$$p' build/fdt_top/spare_reach/spare_reach.log

# Spare cells against their plan, and their reach, on a stage's layout.
# SPARE_DROP=CLUSTER deletes that cluster first, which must fail, and
# SPARE_USED=EDITS leaves out the spares that an ECO's edit list took.
SPARE_STAGE ?= 6_final
check-spares:
	@test -f $(TOP_BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).def || { echo "no layout at $(TOP_BUILD)/$(SPARE_STAGE)"; exit 1; }
	@BLOCK=fdt_top CHECK_DEF=$(TOP_BUILD)/$(SPARE_STAGE)/$(SPARE_STAGE).def $(if $(SPARE_DROP),SPARE_DROP=$(SPARE_DROP)) \
	  $(if $(SPARE_USED),SPARE_USED=$(SPARE_USED)) \
	  $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/check_spares.tcl > $(TOP_BUILD)/$(SPARE_STAGE)/spares$(if $(SPARE_DROP),_without_$(SPARE_DROP)).log 2>&1; \
	  status=$$?; grep -E '^(spares:|type |reach |[A-Za-z0-9_]+ +[0-9]|CHECK FAILED|checks passed|Error)' \
	  $(TOP_BUILD)/$(SPARE_STAGE)/spares$(if $(SPARE_DROP),_without_$(SPARE_DROP)).log; exit $$status

# The top's layout with its spare cells drawn large, for the floorplan notes
# (make spare-picture writes doc/fdt_top_spares.png)
.PHONY: spare-picture
spare-picture:
	klayout -zz -rd def_file=$(TOP_BUILD)/6_final/6_final.def \
	  -rd lefs="$(filter-out %tech_1x_201209.lef,$(GDS_LEFS))" -rd prefix=$(SPARE_PREFIX) \
	  -rd out=doc/fdt_top_spares.png -r flow/lib/spare_picture.py

# The routed top for the README (make layout-picture writes doc/fdt_top_layout.png)
.PHONY: layout-picture
layout-picture:
	BLOCK=fdt_top PICTURE_DEF=$(TOP_BUILD)/6_final/6_final.def PICTURE_FILE=$(abspath doc/fdt_top_layout.png) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init scripts/layout_picture.tcl
