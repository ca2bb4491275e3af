BLOCK ?= fdt_lane
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BLOCKS := fdt_lane fdt_top

.DELETE_ON_ERROR:
.PHONY: all lint cases sim sim-xcheck synth equiv equiv-layout early gds signoff views test ci FORCE

all: synth

FORCE:

include tools/tools.mk

# SOURCES
# The file lists are the design descriptions' own, so synthesis, the checks
# and the sign-off read the same RTL.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
fdt_lane_RTL ?= $(call design_files,fdt_lane)
fdt_top_RTL ?= $(call design_files,fdt_top)
LANE_LIBRARY := build/fdt_lane/abstract/fdt_lane_SS.lib

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on a change of content and never on a touched date.
# $(call stamp_recipe,STAMP,FILES,WORDS)
define stamp_recipe
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# LINT
# Warnings are printed and errors stop. The kit cells that the RTL places come
# from the platform's models.
KIT_MODELS := $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)
LINT = verilator --lint-only -Wall -Wno-fatal -Wno-DECLFILENAME $(KIT_MODELS) sim/macros/*.sv
lint:
	$(LINT) --top-module fdt_lane $(fdt_lane_RTL)
	$(LINT) --top-module fdt_top $(fdt_top_RTL)

# TEST CASES
cases:
	python3 model/gen_cases.py --out tests/cases

# SIMULATION
# make sim CASE=NAME [SIM_ARGS="+test=... +seed=..."]
sim:
	@test -n "$(CASE)" || { echo "name a case: make sim CASE=NAME"; exit 1; }
	$(call sim_recipe,tb/fdt_tb.f,fdt_tb,+case=$(CASE) $(SIM_ARGS),build/sim/$(CASE).log)

# FOUR-STATE POWER-UP CHECK
# No control output of the top may be unknown after the power-up order.
sim-xcheck:
	$(call sim_recipe,tb/fdt_xcheck.f,fdt_xcheck_tb,,build/sim/xcheck.log)
	@grep -q "XCHECK PASS" build/sim/xcheck.log

# SYNTHESIS
define synth_rules
build/$(1)/1_synth/inputs.stamp: FORCE
	$$(call stamp_recipe,$$@,$$($(1)_RTL) constraints/$(1)_func.sdc tools/synth.tcl $$(wildcard $$(if $$(filter fdt_top,$(1)),$$(LANE_LIBRARY))),$$(SYNTH_EFFORT) $$(SYNTH_VERSION) $$(PLATFORM_DIR))

build/$(1)/1_synth/$(1).v: build/$(1)/1_synth/inputs.stamp
	$$(call synth_recipe,$(1))

.PHONY: synth-$(1) equiv-$(1)
synth-$(1): build/$(1)/1_synth/$(1).v

equiv-$(1): build/$(1)/1_synth/$(1).v
	$$(call equiv_recipe,$(1),build/$(1)/1_synth/$(1).v,build/$(1)/1_synth/stages,$$(realpath build)/$(1)/1_synth/equiv)
endef
$(foreach block,$(BLOCKS),$(eval $(call synth_rules,$(block))))

synth: synth-$(BLOCK)
equiv: equiv-$(BLOCK)

# The same check on a layout netlist, after the scan swap and stitching
EQUIV_STAGE ?= 3_place
EQUIV_NETLIST ?= build/$(BLOCK)/$(EQUIV_STAGE)/$(EQUIV_STAGE).v
equiv-layout:
	$(call equiv_recipe,$(BLOCK),$(EQUIV_NETLIST),,$(realpath build)/$(BLOCK)/$(EQUIV_STAGE)/equiv,scan)

# LAYOUT
# The stage rules (floorplan, place, cts, route, eco, final, abstract) come
# from the layout flow, which runs its stage scripts with $(LAYOUT_TOOL).
include flow/flow.mk

floorplan ci-place: synth-$(BLOCK)
gds: final

# SIGN-OFF
EARLY_INPUT ?= build/$(BLOCK)/1_synth/$(BLOCK).v
EARLY_OUT ?= build/signoff/$(BLOCK).early
early: $(EARLY_INPUT)
	signoff run signoff/$(BLOCK).toml --early $(EARLY_INPUT) --out $(EARLY_OUT)

# The lane is signed off first, because the top reads its views and its run.
# Every step runs, and the target fails at the end if any step failed.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) BLOCK=fdt_lane abstract gds || status=1; \
	signoff run signoff/fdt_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) BLOCK=fdt_lane check-lane scan-shift || status=1; \
	$(MAKE) BLOCK=fdt_top gds || status=1; \
	signoff run signoff/fdt_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) BLOCK=fdt_top clock-closure-top clock-closure-flat flat-timing || status=1; \
	$(MAKE) BLOCK=fdt_top scan-shift || status=1; \
	$(MAKE) BLOCK=fdt_top check-floorplan CHECK_STAGE=6_final || status=1; \
	$(MAKE) sim-xcheck || status=1; \
	exit $$status

# Hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
views:
	$(MAKE) BLOCK=fdt_lane abstract gds
	$(MAKE) BLOCK=fdt_top gds

# CONTINUOUS INTEGRATION
# The test command: function checks of both levels with mutants and coverage,
# the model's self-check, the power-up check, the lane's flow to global
# placement with its early sign-off, floorplan check and equivalence proof,
# and the top's synthesis with its early sign-off and equivalence proof.
test:
	scripts/run_ci.sh

ci:
	signoff run signoff/fdt_lane.toml --only lock,design,bench
	signoff run signoff/fdt_top.toml --only lock,design,bench
	$(MAKE) BLOCK=fdt_lane ci-place
	$(MAKE) BLOCK=fdt_lane early EARLY_INPUT=build/fdt_lane/ci_place/ci_place.def
	$(MAKE) BLOCK=fdt_top early
	$(MAKE) BLOCK=fdt_lane equiv-layout EQUIV_STAGE=ci_place
	$(MAKE) BLOCK=fdt_top equiv
