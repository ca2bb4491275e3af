# LAYOUT STAGES
# Any router that takes OpenROAD's command line serves as LAYOUT_TOOL.
BLOCK ?= fdt_lane
THREADS ?= 8
LAYOUT_TOOL ?= openroad
LAYOUT_FLAGS ?= -exit -no_init -threads $(THREADS)
PICTURE_TOOL ?= openroad

# The folder and inputs follow BLOCK unless given on the command line. They
# are exported to the tools, and a make for the other level run from a
# recipe would otherwise take this level's from its environment.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := build/$(BLOCK)
endif
ifneq ($(origin NETLIST),command line)
NETLIST := build/$(BLOCK)/1_synth/$(BLOCK).v
endif
ifneq ($(origin SDC_FILE),command line)
SDC_FILE := constraints/$(BLOCK)_func.sdc
endif
ifneq ($(origin SHIFT_SDC_FILE),command line)
SHIFT_SDC_FILE := constraints/$(BLOCK)_shift.sdc
endif

# The top's own procedures are no input of the lane, and the hand-off
# procedures none of the layout.
FLOW_LIBRARY := $(filter-out flow/lib/views.tcl,$(sort $(wildcard flow/lib/*.tcl)))
ifneq ($(BLOCK),fdt_top)
FLOW_LIBRARY := $(filter-out flow/lib/top_%.tcl,$(FLOW_LIBRARY))
endif
BLOCK_FILES := $(sort $(wildcard flow/$(BLOCK)/*.tcl))

-include flow/fdt_top.mk
STAGE_INPUTS := $($(BLOCK)_STAGE_INPUTS)

export BLOCK BUILD_DIR NETLIST SDC_FILE SHIFT_SDC_FILE THREADS

# A stage runs again only when the content of its inputs, the flow library,
# the block's files or the tool settings change. Dates are not looked at.
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@stamp=$(BUILD_DIR)/$(1)/inputs.sha256; \
	inputs=$$( { sha256sum $(2) $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_LIBRARY) $(BLOCK_FILES) $(STAGE_INPUTS) | cut -d' ' -f1; \
	  echo "$(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(NETLIST) $(SDC_FILE) $(SHIFT_SDC_FILE) $(3)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$inputs" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -rf $(BUILD_DIR)/$(1); mkdir -p $(BUILD_DIR)/$(1); \
	  echo "$(1): running"; \
	  if ! $(3) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) flow/stages/$(4).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD_DIR)/$(1)/$(1).log; echo "$(1): failed, see $(BUILD_DIR)/$(1)/$(1).log"; exit 1; \
	  fi; \
	  echo $$inputs > $$stamp; \
	fi
endef

# Constraints that name nothing show up only as warnings while the SDC is read
define unmatched_constraints
	@if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches no|no .* matching)' $(1); then \
	  echo "constraints name objects that do not exist"; exit 1; fi
endef

.PHONY: floorplan place cts route balance eco final gds abstract ci-place check-floorplan check-lane \
  scan-shift picture

floorplan:
	$(call run_stage,2_floorplan,$(NETLIST) flow/stages/2_floorplan.tcl,,2_floorplan)
	$(call unmatched_constraints,$(BUILD_DIR)/2_floorplan/2_floorplan.log)

place: floorplan
	$(call run_stage,3_place,$(BUILD_DIR)/2_floorplan/2_floorplan.odb flow/stages/3_place.tcl,,3_place)

cts: place
	$(call run_stage,4_cts,$(BUILD_DIR)/3_place/3_place.odb flow/stages/4_cts.tcl,$(if $(CLOCK_TREE_ARGS),CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)"),4_cts)

route: cts
	$(call run_stage,5_route,$(BUILD_DIR)/4_cts/4_cts.odb flow/stages/5_route.tcl,,5_route)

# A block may level its clock tree once more on the routed wires, in a stage
# of its own (flow/BLOCK/balance.tcl) that the ECO then starts from.
ECO_FROM := $(if $(wildcard flow/$(BLOCK)/balance.tcl),5_balance,5_route)

balance: route
	$(call run_stage,5_balance,$(BUILD_DIR)/5_route/5_route.odb flow/stages/5_balance.tcl,,5_balance)

eco: $(if $(filter 5_balance,$(ECO_FROM)),balance,route)
	$(call run_stage,5_eco,$(BUILD_DIR)/$(ECO_FROM)/$(ECO_FROM).odb flow/stages/5_eco.tcl,$(if $(filter-out 5_route,$(ECO_FROM)),ECO_FROM=$(ECO_FROM)),5_eco)

final: eco
	$(call run_stage,6_final,$(BUILD_DIR)/5_eco/5_eco.odb flow/stages/6_final.tcl,,6_final)

# Cell layouts merged into the routed DEF by KLayout, with the kit's layer map
KIT := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_64x256.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef $(GDS_EXTRA_LEFS)
GDS_CELLS := $(foreach flavor,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(GDS_EXTRA_CELLS)
define stream_gds
	klayout -zz -rd lyt=$(KIT)/KLayout/asap7.lyt -rd def_file=$(BUILD_DIR)/6_final/final.def \
	  -rd lefs="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" -rd out=$(BUILD_DIR)/6_final/final.gds \
	  -r flow/lib/stream_gds.py
endef
gds: final
	$(stream_gds)

# A metal-only ECO on the routed database ECO_START_DB, from the patch
# builder's edit list ECO_OPS. It takes the place of the ECO stage, and the
# final stage and the GDS follow as for any layout.
.PHONY: metal-eco
metal-eco:
	@test -f "$(ECO_START_DB)" && test -f "$(ECO_OPS)" || { echo "metal-eco: give ECO_START_DB and ECO_OPS"; exit 1; }
	$(call run_stage,5_eco,$(ECO_START_DB) $(ECO_START_SPEF) $(ECO_OPS) flow/stages/5_metal_eco.tcl,ECO_START_DB=$(ECO_START_DB) ECO_START_SPEF=$(ECO_START_SPEF) ECO_OPS=$(ECO_OPS) ECO_PORTS="$(ECO_PORTS)",5_metal_eco)
	$(call run_stage,6_final,$(BUILD_DIR)/5_eco/5_eco.odb flow/stages/6_final.tcl,,6_final)
	$(stream_gds)

# One session a corner, so that each view keeps its own clock-to-output
abstract: final
	$(call run_stage,abstract_SS,$(BUILD_DIR)/6_final/6_final.odb flow/stages/abstract.tcl,CORNER=SS,abstract)
	$(call run_stage,abstract_TT,$(BUILD_DIR)/6_final/6_final.odb flow/stages/abstract.tcl,CORNER=TT,abstract)
	$(call run_stage,abstract_FF,$(BUILD_DIR)/6_final/6_final.odb flow/stages/abstract.tcl,CORNER=FF,abstract)

# Floorplan and scan targets held against a stage's DEF; a block may name its own check
FLOORPLAN_CHECK ?= $(or $($(BLOCK)_FLOORPLAN_CHECK),scripts/check_floorplan.tcl)
define check_floorplan
	CHECK_DEF=$(BUILD_DIR)/$(1)/$(1).def $(LAYOUT_TOOL) $(LAYOUT_FLAGS) $(FLOORPLAN_CHECK)
endef

# Synthesis output to global placement, failing on constraint, macro or supply faults
ci-place: floorplan
	$(call run_stage,ci_place,$(BUILD_DIR)/2_floorplan/2_floorplan.odb flow/stages/3_place.tcl,CI_ONLY=1,3_place)
	$(call unmatched_constraints,$(BUILD_DIR)/ci_place/ci_place.log)
	$(call check_floorplan,ci_place)

# On a clean build folder the check places the design first
CHECK_STAGE ?= ci_place
check-floorplan: $(if $(filter ci_place,$(CHECK_STAGE)),ci-place)
	$(call check_floorplan,$(CHECK_STAGE))

# Lane targets that sign-off does not measure, on the finished layout
LANE_CHECK_STAGE ?= 6_final
check-lane:
	@test -f $(BUILD_DIR)/$(LANE_CHECK_STAGE)/$(LANE_CHECK_STAGE).def || \
	  { echo "no layout at $(BUILD_DIR)/$(LANE_CHECK_STAGE)"; exit 1; }
	CHECK_DEF=$(BUILD_DIR)/$(LANE_CHECK_STAGE)/$(LANE_CHECK_STAGE).def $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/check_lane.tcl
	$(call check_floorplan,$(LANE_CHECK_STAGE))

# Scan shift through every chain of the routed netlist, on the kit's cell
# models without timing. SCAN_SWAP=1 exchanges two scan inputs in a copy of
# the netlist, which must fail. At the top the chains run through the lanes'
# routed netlist too.
SCAN_NETLIST ?= $(BUILD_DIR)/6_final/final.v
SCAN_DIR ?= $(BUILD_DIR)/scan_shift$(if $(SCAN_SWAP),_broken)
SCAN_PLACE_LOG ?= $(BUILD_DIR)/3_place/3_place.log
SCAN_LANE_DIR ?= build/fdt_lane
ifeq ($(BLOCK),fdt_top)
SCAN_BENCH := scripts/scan_shift_top.sv
SCAN_BLOCK_FILES := $(SCAN_LANE_DIR)/6_final/final.v $(SCAN_LANE_DIR)/3_place/3_place.log
SCAN_BLOCK_ARGS := --block-netlist $(SCAN_LANE_DIR)/6_final/final.v --block-place-log $(SCAN_LANE_DIR)/3_place/3_place.log \
  --spare-prefix $(SPARE_PREFIX)
else
SCAN_BENCH := scripts/scan_shift.sv
endif
scan-shift:
	@for file in $(SCAN_NETLIST) $(SCAN_BLOCK_FILES); do \
	  test -f $$file || { echo "no file $$file"; exit 1; }; done
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --place-log $(SCAN_PLACE_LOG) \
	  --models $(KIT)/verilog/stdcell --macros $(wildcard sim/macros/*.sv) --bench $(SCAN_BENCH) \
	  $(SCAN_BLOCK_ARGS) --out $(SCAN_DIR) $(if $(SCAN_SWAP),--swap)
	$(call sim_recipe,$(SCAN_DIR)/files.f,$(basename $(notdir $(SCAN_BENCH)))_tb,$$(cat $(SCAN_DIR)/plusargs) +nospecify,$(SCAN_DIR)/scan_shift.log)
	@grep -q "SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log

PICTURE_STAGE ?= 3_place
picture:
	PICTURE_DEF=$(BUILD_DIR)/$(PICTURE_STAGE)/$(PICTURE_STAGE).def \
	PICTURE_FILE=$(abspath $(BUILD_DIR)/$(PICTURE_STAGE)/$(BLOCK).png) \
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init flow/lib/picture.tcl
