BLOCK ?= fdt_lane
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BLOCKS := fdt_lane fdt_top

.DELETE_ON_ERROR:
.PHONY: all lint cases sim sim-lane sim-xcheck synth equiv equiv-layout early gds signoff release views test ci FORCE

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
	python3 model/gen_lane_cases.py --out tests/cases

# SIMULATION
# make sim CASE=NAME [SIM_ARGS="+test=... +seed=..."]
sim:
	@test -n "$(CASE)" || { echo "name a case: make sim CASE=NAME"; exit 1; }
	$(call sim_recipe,tb/fdt_tb.f,fdt_tb,+case=$(CASE) $(SIM_ARGS),build/sim/$(CASE).log)

# The lane's own bench, every run of its design description, or one run:
# make sim-lane [LANE_RUN="+test=NAME +case=lane_NAME"]
lane_runs = $(shell python3 -c 'import json; print("\n".join(json.load(open("designs/fdt_lane.json"))["bench"]["plusargs"]))' | tr ' ' ':')
LANE_PERIOD_NS := 0.84175
empty :=
space := $(empty) $(empty)
sim-lane:
	@mkdir -p build/sim
	@status=0; for run in $(if $(LANE_RUN),$(subst $(space),:,$(LANE_RUN)),$(lane_runs)); do \
	  args=$$(echo $$run | tr ':' ' '); name=$$(echo $$run | sed 's/.*+case=//'); \
	  echo "lane bench: $$args"; \
	  $(call sim_command,tb/lane/fdt_lane_tb.f,fdt_lane_tb,$$args +period_ns=$(LANE_PERIOD_NS)) \
	    > build/sim/$$name.log 2>&1 || status=1; \
	  tail -1 build/sim/$$name.log; grep -q "^BENCH PASS" build/sim/$$name.log || status=1; \
	done; exit $$status

# FOUR-STATE POWER-UP CHECK
# No control output of the top may be unknown after the power-up order.
sim-xcheck:
	$(call sim_recipe,tb/fdt_xcheck.f,fdt_xcheck_tb,,build/sim/xcheck.log)
	@grep -q "XCHECK PASS" build/sim/xcheck.log

# POWER TABLES
# Tables of doc/power.rst from one sign-off run's outputs and the routed
# netlists it judged. R21's were made in its release checkout with
# POWER_TOP_NETLIST=build/eco/fdt_top/6_final/final.v RUN=R21.
.PHONY: power-tables
POWER_SIGNOFF ?= build/signoff
POWER_LANE_NETLIST ?= build/fdt_lane/6_final/final.v
POWER_TOP_NETLIST ?= build/fdt_top/6_final/final.v
power-tables:
	python3 scripts/power_tables.py $(POWER_SIGNOFF) --lane-netlist $(POWER_LANE_NETLIST) \
	  --top-netlist $(POWER_TOP_NETLIST) --run $(RUN) --out doc/power

# ENABLE DUTY
# The power workloads of the top and of the lane's own bench at RTL, with a
# counter bound into every clock gate, against the expected duties in
# tests/power/. A gate held open changes power only, which the benches can't see.
# make check-duty | check-duty-write | check-duty-mutants
.PHONY: check-duty check-duty-write check-duty-mutants
DUTY_DIR := build/duty
DUTY_LEVELS := top lane
DUTY_TABLE_top := tests/power/enable_duty.csv
DUTY_TABLE_lane := tests/power/lane_enable_duty.csv
DUTY_DOC_top := doc/power/rtl_enable_duty.csv
DUTY_DOC_lane := doc/power/rtl_lane_enable_duty.csv
DUTY_BENCH_top := tb/fdt_tb.f
DUTY_BENCH_lane := tb/lane/fdt_lane_tb.f
DUTY_TB_top := fdt_tb
DUTY_TB_lane := fdt_lane_tb
workload_run = $(shell python3 -c 'import json; print(next(run for run in json.load(open("designs/$(1).json"))["bench"]["plusargs"] if "+test=workload" in run.split()))')
DUTY_RUN_top = $(call workload_run,fdt_top)
DUTY_RUN_lane = $(call workload_run,fdt_lane) +period_ns=$(LANE_PERIOD_NS)
DUTY_MUTANTS := $(wildcard tests/power_mutants/*.patch)

# $(call duty_run,LEVEL,RTL_FOLDER,FOLDER): the run's log is FOLDER/LEVEL.log.
# The check reads the bench verdict from the log, so the status is not used here.
duty_run = sed "s\#^rtl/\#$(2)/\#" $(DUTY_BENCH_$(1)) > $(3)/$(1)_files.f; \
  echo sim/power/fdt_enable_duty.sv >> $(3)/$(1)_files.f; \
  $(call sim_command,$(3)/$(1)_files.f,$(DUTY_TB_$(1)),$(DUTY_RUN_$(1))) > $(3)/$(1).log 2>&1 || true

check-duty:
	@mkdir -p $(DUTY_DIR)/rtl
	@status=0; for level in $(DUTY_LEVELS); do \
	  case $$level in top) $(call duty_run,top,rtl,$(DUTY_DIR)/rtl);; lane) $(call duty_run,lane,rtl,$(DUTY_DIR)/rtl);; esac; \
	  echo "$$level:"; \
	  python3 scripts/check_enable_duty.py $(DUTY_DIR)/rtl/$$level.log \
	    --expected $$(case $$level in top) echo $(DUTY_TABLE_top);; lane) echo $(DUTY_TABLE_lane);; esac) || status=1; \
	done; exit $$status

check-duty-write:
	@mkdir -p $(DUTY_DIR)/rtl $(dir $(DUTY_TABLE_top))
	$(call duty_run,top,rtl,$(DUTY_DIR)/rtl)
	$(call duty_run,lane,rtl,$(DUTY_DIR)/rtl)
	python3 scripts/check_enable_duty.py $(DUTY_DIR)/rtl/top.log --write --level top \
	  --expected $(DUTY_TABLE_top) --doc-table $(DUTY_DOC_top)
	python3 scripts/check_enable_duty.py $(DUTY_DIR)/rtl/lane.log --write --level lane \
	  --expected $(DUTY_TABLE_lane) --doc-table $(DUTY_DOC_lane)

# Each mutant is applied to a copy of rtl/ and must make the check fail at
# one level at least
check-duty-mutants:
	@test -n "$(DUTY_MUTANTS)" || { echo "no mutants in tests/power_mutants"; exit 1; }
	@status=0; for mutant in $(DUTY_MUTANTS); do \
	  name=$$(basename $$mutant .patch); folder=$(DUTY_DIR)/mutants/$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/rtl; \
	  patch -s -p1 -d $$folder < $$mutant || { echo "$$name: patch does not apply"; status=1; continue; }; \
	  $(call duty_run,top,$$folder/rtl,$$folder); \
	  $(call duty_run,lane,$$folder/rtl,$$folder); \
	  killed=""; \
	  for level in $(DUTY_LEVELS); do \
	    python3 scripts/check_enable_duty.py $$folder/$$level.log > $$folder/$$level.check 2>&1 \
	      --expected $$(case $$level in top) echo $(DUTY_TABLE_top);; lane) echo $(DUTY_TABLE_lane);; esac) \
	      || killed="$$killed $$level ($$(grep -q '^BENCH PASS' $$folder/$$level.log && echo bench passed || echo bench failed), $$(grep -c 'FAIL\|ERROR' $$folder/$$level.check) gates)"; \
	  done; \
	  if [ -z "$$killed" ]; then echo "$$name: SURVIVED"; status=1; else echo "$$name: killed by$$killed"; fi; \
	done; exit $$status

# RESET EDGES
# The reset runs of the top's bench with a watch bound into every unit that
# takes a reset into registers which that reset does not clear, or takes the
# other domain's reset. A watch fails a change of its input away from a
# rising edge of clk, a race that a simulation without delays cannot show at
# the ports. Each watch prints its count of changes, and one that saw none
# fails too, as does a run without BENCH PASS.
# make check-reset-edges [RESET_EDGES_RTL=FOLDER]
.PHONY: check-reset-edges
RESET_EDGES_DIR ?= build/reset_edges
RESET_EDGES_RTL ?= rtl
RESET_EDGES_TESTS := core_reset ctl_reset system_reset window_mask
reset_edges_runs = $(shell python3 -c 'import json, sys; print("\n".join(run for run in json.load(open("designs/fdt_top.json"))["bench"]["plusargs"] if run.split()[0] in ["+test=" + name for name in sys.argv[1:]]))' $(RESET_EDGES_TESTS) | tr ' ' ':')

check-reset-edges:
	@mkdir -p $(RESET_EDGES_DIR)
	@sed "s#^rtl/#$(RESET_EDGES_RTL)/#" tb/fdt_tb.f > $(RESET_EDGES_DIR)/files.f
	@echo sim/reset/fdt_reset_edges.sv >> $(RESET_EDGES_DIR)/files.f
	@test -n "$(strip $(reset_edges_runs))" || { echo "no reset run in designs/fdt_top.json"; exit 1; }
	@status=0; for run in $(reset_edges_runs); do \
	  args=$$(echo $$run | tr ':' ' '); name=$$(echo $$run | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  log=$(RESET_EDGES_DIR)/$$name.log; \
	  $(call sim_command,$(RESET_EDGES_DIR)/files.f,fdt_tb,$$args) > $$log 2>&1; run_status=$$?; \
	  watches=$$(grep -c '^RESET EDGES ' $$log); \
	  off_edge=$$(awk '/^RESET EDGES / { n += $$5 } END { print n + 0 }' $$log); \
	  unchanged=$$(awk '/^RESET EDGES / && $$4 == 0 { n++ } END { print n + 0 }' $$log); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "$$name: $${verdict:-no bench verdict}, $$watches watches, $$off_edge changes off an edge, $$unchanged watches without a change"; \
	  grep '^RESET EDGES .* 0 0$$' $$log | sed 's/^RESET EDGES /  no change: /'; \
	  if [ $$run_status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || [ $$watches -eq 0 ] \
	     || [ $$off_edge -ne 0 ] || [ $$unchanged -ne 0 ]; then status=1; fi; \
	done; exit $$status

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
	$(MAKE) BLOCK=fdt_top clock-closure-top CLOCK_STAGE=6_final || status=1; \
	$(MAKE) BLOCK=fdt_top clock-closure-flat lane-links flat-timing || status=1; \
	$(MAKE) BLOCK=fdt_top scan-shift || status=1; \
	$(MAKE) BLOCK=fdt_top check-floorplan CHECK_STAGE=6_final || status=1; \
	$(MAKE) BLOCK=fdt_top check-spares || status=1; \
	$(MAKE) sim-xcheck || status=1; \
	$(MAKE) check-duty || status=1; \
	$(MAKE) check-reset-edges || status=1; \
	exit $$status

# RELEASE
# One build from a committed checkout: the sign-off flow with the release bars
# at both levels, lane first, then the hand-off views of that same build, their
# check at the top's ports, and the record build/views/RELEASE.txt, which names
# the commit, the run and each level's verdict. RUN names the run. The record
# also gives the sums of the routed top and the lane views it was placed with,
# in the form that eco/start.sha256 takes for the next metal-only change.
RUN ?= unnamed
RELEASE_DIR := build/release
release:
	@git diff --quiet HEAD || { echo "release: the checkout has uncommitted changes"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release; echo $$? > $(RELEASE_DIR)/flow_status; \
	$(MAKE) hand-off || status=1; \
	$(MAKE) --no-print-directory check-views > $(RELEASE_DIR)/check_views.txt 2>&1 || status=1; \
	$(MAKE) --no-print-directory views-compare >> $(RELEASE_DIR)/check_views.txt 2>&1 || status=1; \
	cat $(RELEASE_DIR)/check_views.txt; \
	python3 scripts/release_manifest.py --run $(RUN) --threads $(THREADS) --views $(VIEWS_DIR) \
	  --flow-status $(RELEASE_DIR)/flow_status --check-views $(RELEASE_DIR)/check_views.txt || status=1; \
	exit $$status

# Hand-off views: GDS, LEF, Liberty, netlists, SPEF and SDC of both levels
# The layout tool writes the timing models, constraints and netlists, one
# corner or mode a session. The top's GDS, the lane's abstract and the
# parasitics are copied from the layouts. The model's port budgets count
# from reference latencies that a flat session of both levels gives at each
# corner.
VIEWS_DIR ?= build/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_CHECK_CORNERS ?= SS FF
block_settings = BLOCK=$(1) BUILD_DIR=$(if $(filter fdt_top,$(1)),$(TOP_BUILD),build/$(1)) NETLIST=build/$(1)/1_synth/$(1).v \
  SDC_FILE=constraints/$(1)_func.sdc SHIFT_SDC_FILE=constraints/$(1)_shift.sdc
views_env = $(call block_settings,$(1)) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)

# $(call run_view,BLOCK,LOG,SETTINGS)
define run_view
	@echo "views: $(2)"
	@$(call views_env,$(1)) $(3) $(LAYOUT_TOOL) $(LAYOUT_FLAGS) flow/stages/views.tcl > $(VIEWS_WORK)/$(2).log 2>&1 || \
	  { tail -n 20 $(VIEWS_WORK)/$(2).log; echo "views: $(2) failed, see $(VIEWS_WORK)/$(2).log"; exit 1; }
endef

.PHONY: hand-off check-views views-compare
views:
	$(MAKE) BLOCK=fdt_lane abstract gds
	$(MAKE) BLOCK=fdt_top gds
	$(MAKE) hand-off
	$(MAKE) check-views

hand-off:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	cp $(TOP_BUILD)/6_final/final.gds $(VIEWS_DIR)/fdt_top.gds
	cp $(LANE_ABSTRACT_DIR)/fdt_lane.lef $(foreach corner,SS TT FF,$(LANE_ABSTRACT_DIR)/fdt_lane_$(corner).lib $(LANE_ABSTRACT_DIR)/fdt_lane_$(corner).latency) $(VIEWS_DIR)
	for block in fdt_lane fdt_top; do for corner in SS TT FF; do \
	  folder=$$( [ $$block = fdt_top ] && echo $(TOP_BUILD) || echo build/$$block ); \
	  cp $$folder/6_final/final_$$corner.spef $(VIEWS_DIR)/$${block}_$$corner.spef || exit 1; \
	done; done
	$(call run_view,fdt_lane,netlist_fdt_lane,VIEW=netlist)
	$(call run_view,fdt_top,netlist_fdt_top,VIEW=netlist)
	$(call run_view,fdt_top,sdc_func,VIEW=sdc MODE=func)
	$(call run_view,fdt_top,sdc_shift,VIEW=sdc MODE=shift)
	$(call run_view,fdt_top,reference_SS,VIEW=reference CORNER=SS)
	$(call run_view,fdt_top,reference_TT,VIEW=reference CORNER=TT)
	$(call run_view,fdt_top,reference_FF,VIEW=reference CORNER=FF)
	$(call run_view,fdt_top,model_SS,VIEW=model CORNER=SS)
	$(call run_view,fdt_top,model_TT,VIEW=model CORNER=TT)
	$(call run_view,fdt_top,model_FF,VIEW=model CORNER=FF)
	$(call run_view,fdt_top,readback_func,VIEW=readback MODE=func)
	$(call unmatched_constraints,$(VIEWS_WORK)/readback_func.log)
	$(call run_view,fdt_top,readback_shift,VIEW=readback MODE=shift)
	$(call unmatched_constraints,$(VIEWS_WORK)/readback_shift.log)
	@for mode in func shift; do \
	  written=$$(grep '^views: ' $(VIEWS_WORK)/sdc_$$mode.log); read=$$(grep '^views: ' $(VIEWS_WORK)/readback_$$mode.log); \
	  echo "$$read"; test -n "$$read" && test "$$written" = "$$read" || \
	    { echo "views: the written $$mode constraints time differently when read back"; exit 1; }; \
	done
	cd $(VIEWS_DIR) && for file in *; do \
	  printf '%12s  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file; \
	done > $(abspath $(VIEWS_WORK))/MANIFEST.txt
	mv $(VIEWS_WORK)/MANIFEST.txt $(VIEWS_DIR)/MANIFEST.txt

# The top's abstract, timing model and boundary constraints, timed at the ports
check-views:
	@mkdir -p $(VIEWS_WORK)
	@status=0; for corner in $(VIEWS_CHECK_CORNERS); do \
	  $(call views_env,fdt_top) CORNER=$$corner $(LAYOUT_TOOL) $(LAYOUT_FLAGS) scripts/check_views.tcl \
	    > $(VIEWS_WORK)/check_$$corner.log 2>&1 || status=1; \
	  echo "views at $$corner:"; grep -E '^(group|CHECK FAILED|checks passed|Error)|^[a-z_]+ +(input|output) ' $(VIEWS_WORK)/check_$$corner.log; \
	  if grep -E '^\[WARNING STA-[0-9]+\].*(not found|matches no|no .* matching)' $(VIEWS_WORK)/check_$$corner.log; then \
	    echo "the boundary constraints name objects that the abstract does not have"; status=1; fi; \
	done; exit $$status

# The same port slacks from the views against flat timing of the routed
# levels (make flat-timing), at each corner of the check. Where less than
# VIEWS_NEAR_PS is left flat, a view may be at most VIEWS_TOLERANCE_PS more
# optimistic.
VIEWS_TOLERANCE_PS ?= 2
VIEWS_NEAR_PS ?= 20
views-compare:
	python3 scripts/views_compare.py --views-work $(VIEWS_WORK) --corners $(VIEWS_CHECK_CORNERS) \
	  --flat $(TOP_BUILD)/flat/func --tolerance-ps $(VIEWS_TOLERANCE_PS) --near-ps $(VIEWS_NEAR_PS)

# ECO
# A late change is made in metal only, on the last release's routed top. The
# sources stay as that release left them and rebuild the start database,
# whose sums eco/start.sha256 holds. The change's RTL and tests are
# eco/*.patch, applied to a copy in $(ECO_SRC), which the change's synthesis
# and sign-off read. Without a patch the copy equals the sources.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_BUILD := $(ECO_DIR)/fdt_top
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests designs sim
ECO_DESIGN := $(ECO_SRC)/fdt_top.json
ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN))
.PHONY: eco-all eco-base eco-sources eco-synth eco-patch eco-layout eco-equiv eco-xcheck

# The start database, rebuilt and held to its sums
# The lane's GDS is streamed only if missing: a new stream gets new dates,
# and the lane's sign-off run must have judged the GDS that the top merges.
eco-base:
	$(MAKE) BLOCK=fdt_lane abstract
	test -f build/fdt_lane/6_final/final.gds || $(MAKE) BLOCK=fdt_lane gds
	$(MAKE) BLOCK=fdt_top gds
	@sha256sum --check eco/start.sha256 || \
	  { echo "eco: the rebuilt start database differs from the last release; nothing is changed"; exit 1; }

# The copy is written again only when the sources or the patches change
$(ECO_DIR)/src.stamp: FORCE
	$(call stamp_recipe,$@,$(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES) scripts/eco_design.py,$(ECO_COPIED))

$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 --forward --silent -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design designs/fdt_top.json --copy $(ECO_SRC) --out $(ECO_DESIGN)

eco-sources: $(ECO_DESIGN)

$(ECO_BUILD)/1_synth/inputs.stamp: $(ECO_DESIGN) FORCE
	$(call stamp_recipe,$@,$(ECO_RTL) constraints/fdt_top_func.sdc tools/synth.tcl $(wildcard $(LANE_LIBRARY)),$(SYNTH_EFFORT) $(SYNTH_VERSION) $(PLATFORM_DIR))

$(ECO_BUILD)/1_synth/fdt_top.v: $(ECO_BUILD)/1_synth/inputs.stamp
	$(call synth_recipe,fdt_top,$(ECO_BUILD)/1_synth,$(ECO_RTL))

eco-synth: $(ECO_BUILD)/1_synth/fdt_top.v

# The patch: registers of the new netlist whose next state differs from the
# start's, each rebuilt from spare gates on nets of the start
START_TOP := build/fdt_top/6_final
ECO_LIBERTY = $(sort $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
ECO_OPS := $(ECO_BUILD)/patch/patch.ops
# Outputs that the changed registers feed, timed before and after
ECO_PORTS := box_data[8] box_data[9] box_data[10] box_data[11]
eco-patch: eco-synth
	@mkdir -p $(ECO_BUILD)/patch
	python3 flow/lib/eco_patch.py --new $(ECO_BUILD)/1_synth/fdt_top.v --base $(START_TOP)/final.v \
	  --def $(START_TOP)/final.def --liberty $(ECO_LIBERTY) --spare-prefix $(SPARE_PREFIX) \
	  --hold scan_en=0 test_mode=0 --ops $(ECO_OPS).new --report $(ECO_BUILD)/patch/patch.rpt \
	  > $(ECO_BUILD)/patch/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch/patch.log; exit 1; }
	@if cmp -s $(ECO_OPS).new $(ECO_OPS); then rm -f $(ECO_OPS).new; else mv -f $(ECO_OPS).new $(ECO_OPS); fi
	@sed -n '/^eco:/p;/^register/,$$p' $(ECO_BUILD)/patch/patch.rpt

# The patched top: rerouted, extracted and streamed in its own build folder,
# with the masks that changed against the start
eco-layout: eco-patch
	$(MAKE) BLOCK=fdt_top BUILD_DIR=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/1_synth/fdt_top.v metal-eco \
	  ECO_START_DB=$(START_TOP)/final.odb ECO_START_SPEF=$(START_TOP)/final_SS.spef ECO_OPS=$(ECO_OPS) \
	  ECO_PORTS="$(ECO_PORTS)"
	python3 scripts/eco_masks.py $(START_TOP)/final.def $(ECO_BUILD)/6_final/final.def | tee $(ECO_BUILD)/6_final/masks.txt

eco-all: eco-base eco-layout

# The patched RTL's synthesized netlist proved equal to it
eco-equiv: fdt_top_RTL = $(ECO_RTL)
eco-equiv: eco-synth
	$(call equiv_recipe,fdt_top,$(ECO_BUILD)/1_synth/fdt_top.v,$(ECO_BUILD)/1_synth/stages,$(realpath build)/eco/fdt_top/1_synth/equiv)

# The four-state power-up check on the patched RTL
eco-xcheck: $(ECO_DESIGN)
	cd $(ECO_SRC) && $(call sim_command,tb/fdt_xcheck.f,fdt_xcheck_tb,) > xcheck.log 2>&1; \
	  status=$$?; tail -3 xcheck.log; test $$status -eq 0 && grep -q "XCHECK PASS" xcheck.log

# CONTINUOUS INTEGRATION
# The test command: function checks of both levels with mutants and coverage
# and the top's faults, the model's self-check, the power-up check, the copy
# of the ECO stage, the lane's flow to global placement with its early
# sign-off, floorplan check and equivalence proof, and the top's synthesis
# with its early sign-off and equivalence proof.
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
