# Coleraine-FDT

Coleraine-FDT is the face detection and tracking engine of a 4K security-camera
SoC, implemented in the ASAP7 kit at 1,188 MHz. The ISP writes each frame's
luma pyramid to DRAM. The top, `fdt_top`, keeps up to 64 Kalman tracks, reads
bands of each predicted search region over a 128-bit AXI4 port and streams them
to four hardened cascade lanes, `fdt_lane`. Each lane builds the band's
integral image and walks a Haar cascade over two adjacent windows at a time.
Grouped face boxes go to the ISP's exposure statistics over a 64-bit link.

![fdt_top after routing: four lanes along the south edge, the notch at the northeast corner](doc/fdt_top_layout.png)

## Status

Release 1.1 is commit 9d658af. It adds spare cells to the top, so that a
late logic change can be made in the metal layers alone, and keeps the RTL
and the lane of release 1.0.1. One `make release` from a clean checkout of
that commit (R18, `runs/r18_release.rst`) rebuilt both levels to GDS, ran
the sign-off with the release bars at both levels, lane first, and ended in
`SIGNOFF PASS fdt_lane: 29 passed` and `SIGNOFF PASS fdt_top: 30 passed`.
The project's scripts passed in the same run: flat timing at SS and FF in
both modes, the flat clock-closure check, scan shift through every chain at
both levels, the floorplan and spare checks on the routed top and the
four-state power-up check. The hand-off views were written from that build
and checked, and `build/views/RELEASE.txt` names the commit, the run, both
verdicts and the SHA-256 of the routed top's DEF and netlist, the start of
a later metal-only change. A second build from another clean clone of the
same commit gave the same DEF and netlist. `signoff/pending` is empty.

Since release 1.0.1 (8db1206):

- The top holds 282 spare cells in 15 clusters (gates of every common type,
  42 spare registers on the core and control clocks, tie cells), 0.5% of
  its cells and area, so that every cell lies within 129 um of a spare of
  each type (worst 115.6 um on the routed top). The plan, its
  check (`make check-spares`) and a picture are in `doc/floorplan_top.rst`.
- The RTL is unchanged. The lane's layout and views are the same bytes as
  in 1.0.1 but for the dates in the GDS headers. The lane has no spares,
  since its 54% utilization is a target, so a change inside the lane needs
  an all-layer ECO of the lane.
- The lane bench's `stall` run now takes the same cycles in both
  simulators (a race of the reset release against the bench's link
  processes was the cause) and checks every band's cycles against the
  model, which now replays the run's `hit_ready` holds.

The memories have typical-only views, which the sign-off derates by 10%, so
the figures for paths through the memories, power and IR drop are estimates.

Open weaknesses:

- Four mutants survive with a written reason and no test
  (`doc/verification.rst`): the top's 20 (a group port's reset, which every
  legal reset flushes) and 27 (a staging memory enabled in test mode, which
  has no specified function), and the lane's 93 (a spare row register that
  is never read while it differs) and 94 (an integral memory enabled while
  idle, whose extra reads a trace of all ten lane runs shows reaching no
  stage sum). The reason for 93 rests on the RTL and a port comparison.
- The top's workload run holds PERF_CYCLES and PERF_SLOTS to the design's
  own figures, which the model does not predict, and the lane's band timing
  rules were written into the specification from the frozen RTL. Both
  checks catch a change of timing, but neither rests on an independent plan.
- The spare registers are on no scan chain. A change that uses one loses
  scan coverage of its cones unless it also stitches the register in,
  which metal alone can do. The spare set is sized for two changes of the
  size that the floorplan notes state, and a larger change may run out of
  a type near where it is needed.
- The lane's band timing model cannot replay `hit_ready` holds across a
  core reset, so no run combines the two.
- The saturation of a lane word's 4-bit age and of its 30-bit live-slot count
  is not reached by any run.
- A `rst_n` pulse that does not span a rising clock edge can reset the top
  without its lanes. The interface note forbids it, and no run tests it.
- The routed wires put the lane clock pins 6.5 ps later than the clock
  stage's placement estimate (R16), and the balance does not correct for
  it. With the spare registers the top's mean moved 8.7 ps earlier, so the
  lanes' registers now end -1.2 to +4.4 ps from it at SS (R18).
- The spare cells cut the smallest margins: flat hold in `func` at FF is
  +2.1 ps on the `noc_arlen` outputs (R16: +6.5), and flat setup at SS
  +13.5 ps in the MAC's accumulator (R16: +20.9 on `clk_ctl_o`).
- The ECO stage's hold pads on the scan inputs in `shift` grew from 194 to
  363 um2 with the new clock balance (R16). The top's hold buffers are
  4.09% of its cell area (R18).
- The top's timing model is up to 9.2 ps optimistic on hold at FF on the
  `noc_*` and `box_*` outputs against flat timing, which leaves 2.1 and
  4.8 ps there (`doc/integration.rst`; R16: 1.7 ps).
- No late change has been built from the spares yet, so the spare plan is
  derived and measured, not proven in use.

The RTL is frozen at commit 76c2214. The lane outline is 125.280 x 220.320
um at 54.06% utilization, and the die 536.112 x 393.120 um with a notch of
214.272 x 136.080 um at the northeast corner.

## Targets and results

Figures are from R18 (commit 9d658af) unless a cell names another run.

| target | limit | lane | top | flat, both levels |
|---|---|---|---|---|
| setup, every mode and corner | 0 ps or more | +35.2 ps | +20.8 ps | +13.5 ps func SS, +220.0 ps shift SS |
| hold, every mode and corner | 0 ps or more over 8 ps | +13.0 ps | +6.5 ps (shift FF) | +2.1 ps func FF, +6.2 ps shift FF |
| setup and hold uncertainty | 25 ps and 8 ps | in the SDC | in the SDC | in the SDC |
| port budgets (noc 420, box 300, ctl 670 ps) | as given | links 420 ps each side | sdc check passes | lane links 66.9 ps slack or more |
| lane utilization | 54% | 54.06% | | |
| channels between lanes | 12 um or less | | 9.936 um | |
| SLVT share of cells | 32% or less | 6.1% | 7.5% | |
| skew, flops and memory clock pins | 100 ps or less | | 44.1 ps | 36.7 ps SS, 42.0 ps FF |
| insertion delay, core | 595 ps or less | | 562.1 ps | 515.3 ps SS |
| insertion delay, divided clock | 714 ps or less | | 574.5 ps | 545.5 ps SS |
| hold buffers | under 10% of cell area | 4.87% | 4.09% | |
| static IR drop | 1% lane, 2% top of 3% | 0.146% (estimate) | 1.35% (estimate) | |
| verdict latency | 12 cycles or less | 11 (lane assertion) | | |
| slot use, workload | 80% or more | | 82% | |
| scan shift, every chain | passes | 4 chains of 2,063 | 4 chains of 11,477 (42 spare registers off them) | |
| DRC, LVS | clean | pass | pass | |
| sign-off verdict, release bars with `record` | SIGNOFF PASS | PASS (29 checks) | PASS (30 checks) | scripts pass |
| coverage, lines and branches, main bench | 90% | 99.28%, 97.85% | 98.75%, 96.92% | |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 28, 20 | |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, wrappers in `common/` |
| `sim/macros/` | behavioural models of the memory macros |
| `tb/` | self-checking top-level testbench, and the lane's own bench in `tb/lane/` |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | test inputs and expected results written by `model/gen_cases.py` and, for `lane_*`, `model/gen_lane_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: stage scripts and the setup, floorplan, clock and ECO files of each block |
| `tools/` | tool-specific scripts and make include; `tools/README.rst` names the tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | design descriptions read by the sign-off |
| `doc/` | specification, interface, constraints, floorplan, integration notes, verification and review table |
| `runs/` | table of runs and a record of each run that decided something |

## Building

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, Verilator, Python 3 and the sign-off command `signoff`.
The synthesis, place-and-route, simulation and equivalence tools are listed in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make test` | the CI suite (see below) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make sim CASE=NAME` | one case of the top's bench on the RTL in the four-state simulator |
| `make sim-lane` | every run of the lane's bench in the four-state simulator |
| `make sim-xcheck` | the four-state power-up check of the control outputs |
| `make synth BLOCK=fdt_lane` | synthesis of one level |
| `make route BLOCK=fdt_lane` | the layout flow of one level up to routing |
| `make views` | hand-off views: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make check-spares BLOCK=fdt_top` | the top's spare cells against their plan and reach, on the routed layout |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off and the project's own checks |
| `make release RUN=NAME` | `make signoff` with the release bars, then the views of that build, their checks and `build/views/RELEASE.txt` |

`make test` is the test command. It runs `signoff run --only lock,design,bench`
(with coverage and mutants) on both levels, both benches included, the lane's
bench in the four-state simulator, the model's self-check and the
regeneration of every case, the lane's flow through global placement, which
fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or
an unconnected supply, an equivalence proof of that netlist against the RTL,
`signoff run --early` on every level, and the floorplan and scan check.

Only a run of `signoff` that ends in `SIGNOFF PASS` signs a level off. Items
not yet met are listed in `signoff/pending`.
