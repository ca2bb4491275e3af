# TOOL COMMANDS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

LAYOUT_FLAGS = -exit -no_init -no_splash -threads $(THREADS)
SYNTH_EFFORT ?= high
SYNTH_VERSION := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
SIM_SEED ?= 1

# LAYOUT
# At the top the tree builder must not delay a gated tree on its own to spare
# hold cells (its message CTS-0957): that put one gate's registers 107 ps
# late, and the flat skew limit leaves no room for it.
CLOCK_TREE_ARGS_fdt_top := -no_tree_balance
CLOCK_TREE_ARGS = $(CLOCK_TREE_ARGS_$(BLOCK))

# SYNTHESIS
# $(call synth_recipe,BLOCK[,FOLDER,FILES]): netlist, stages for the
# equivalence check, reports. FOLDER and FILES default to the block's own.
define synth_recipe
	@mkdir -p $(or $(2),build/$(1)/1_synth)
	rm -rf $(or $(2),build/$(1)/1_synth)/stages
	BLOCK=$(1) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(or $(2),build/$(1)/1_synth) THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_FILES="$(or $(3),$($(1)_RTL))" SYNTH_SDC=constraints/$(1)_func.sdc \
	LANE_LIBRARY=$(LANE_LIBRARY) \
	$(SYNTH_TOOL) --run-record $(or $(2),build/$(1)/1_synth)/run.json tools/synth.tcl \
	  > $(or $(2),build/$(1)/1_synth)/synth.log 2>&1 || { tail -40 $(or $(2),build/$(1)/1_synth)/synth.log; exit 1; }
	@cat $(or $(2),build/$(1)/1_synth)/summary.txt
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach macro,fakeram7_64x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQUIV_BUDGET_S ?= 3600
LAYOUT_ONLY_CELLS := TAPCELL_ASAP7_75t_R FILLER* DECAP*

# The top's power-up state is reached only through its reset synchronizers,
# and its divided clock counts as a second clock.
EQUIV_RESETS_fdt_top := rst_n rst_ctl_n
EQUIV_CLOCK_RULE_fdt_top := off

# A layout netlist has its scan chains stitched. The check then holds scan_en
# at 0 and leaves the scan outputs out of both designs.
# $(call equiv_recipe,BLOCK,NETLIST,STAGES,FOLDER[,scan])
define equiv_recipe
	@test -f $(2) || { echo "no netlist $(2)"; exit 1; }
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTH_TOOL) ref --top $(1) $(if $(filter fdt_top,$(1)),--blackbox fdt_lane) \
	  $(if $(5),--remove-port scan_out) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) -o $(4)/in/reference.v --findings $(4)/in/findings.txt \
	  $($(1)_RTL) > $(4)/reference.log 2>&1 || { tail -20 $(4)/reference.log; exit 1; }
	$(if $(5),tclsh tools/netlist_drop_port.tcl scan_out $(2) $(4)/in/netlist.v,cp $(2) $(4)/in/netlist.v)
	$(if $(3),cp -r $(3) $(4)/in/stages)
	tclsh tools/eqcheck_job.tcl -top $(1) -clocks clk -reset '$(EQUIV_RESETS_$(1))' \
	  -clock_rule $(or $(EQUIV_CLOCK_RULE_$(1)),on) \
	  -threads $(THREADS) -budget $(EQUIV_BUDGET_S) \
	  $(if $(3),-hints in/stages) $(if $(5),-ignored '$(LAYOUT_ONLY_CELLS)') \
	  -findings $(4)/in/findings.txt $(EQUIV_LIBS) > $(4)/job.yaml
	cd $(4) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  tail -5 equiv.log; echo "equivalence exit $$status"; exit $$status
endef

# SIMULATION
# $(call sim_command,FILELIST,TOP,PLUSARGS): one run in the four-state simulator
sim_command = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(THREADS) $(3)

# $(call sim_recipe,FILELIST,TOP,PLUSARGS,LOG)
define sim_recipe
	@mkdir -p $(dir $(4))
	$(call sim_command,$(1),$(2),$(3)) > $(4) 2>&1; \
	  status=$$?; tail -3 $(4); exit $$status
endef
