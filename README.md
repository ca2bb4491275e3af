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

Release 2.1 is commit 608a069: release 2.0 with two reset faults mended. One
`make release RUN=R25 THREADS=8` on a clean clone of it, with an empty build
folder, ended in `SIGNOFF PASS fdt_lane: 29 passed` and `SIGNOFF PASS
fdt_top: 31 passed` with the release bars, every project script passed, and
the views and `build/views/RELEASE.txt` came from that build
(`runs/r25_release.rst`). Its routed layouts are byte for byte those of the
working build R24 (`runs/r24_reset_synchronizers.rst`).

Commits after 608a069 change documents only. The interface and integration
notes now give the least low times of the resets where a port's partner is
reset with the same pin, three edges of the pin's clock, where release 2.1's
notes called a pulse over one edge a complete reset. The RTL, constraints,
scripts and layouts are those of release 2.1.

- Resets act at clock edges. Every reset synchronizer is two plain
  registers, so a reset reaches every register that takes it at the same
  edge, the registers that it does not clear included (a frame's copied
  settings, the cascade write, the NoC master's address and burst count).
  The core sees `rst_ctl_n` through a synchronizer of its own on `clk`,
  held while the control registers' own holds, and the core reset lasts two
  edges longer than its synchronizer, so that it covers the lanes' reset,
  which comes two edges later. Each reset acts two edges after its pin, and
  the interface note gives every edge.
- `FRAME_DONE` and the other interrupt events survive a core reset that
  follows them. The event registers are cleared only by a system reset, and
  an end record that has moved is owed its `FRAME_DONE`.
- A cascade commit that the core takes at the edge before a core reset acts
  gets no answer until it has been written again after the reset.
- The reset pins are bounded only to the synchronizers' first registers
  (`doc/constraints.rst`).
- The bench's `core_reset` and `ctl_reset` runs hold each reset's edges at
  the ports and test the faults, and `make check-reset-edges` fails on any
  reset input of a unit that changes away from a clock edge. Both fail on
  release 2.0.
- The top is laid out afresh. The lane's RTL and scripts are unchanged, and
  its layout is R22's.

| figure | 2.0 (R22) | 2.1 (R24) |
|---|---|---|
| top setup / hold, sign-off | +19.3 / +8.0 ps | +17.1 / +6.7 ps |
| flat hold, `func` FF / `shift` FF | +7.7 / +9.6 ps | +5.0 / +6.7 ps |
| engine workload power | 221.33 mW | 221.12 mW |
| insertion delay SS, skew SS | 551.3, 72.0 ps | 533.9, 73.2 ps |

Release 2.0 took the engine's workload power from 256.26 mW (release 1.2)
to 221.33 mW with a clock gate in each memory wrapper (`doc/power.rst`).
Release 1.2 builds from c0b019f. The metal-only ECO stage (`make eco-all`,
`doc/eco.rst`) starts from release 2.0's routed top, whose sums
`eco/start.sha256` holds, and runs at commit c64cd76. Release 2.1 is a new
layout and needs no ECO, so those targets stay outside the build and CI.

The memories have typical-only views, which the sign-off derates by 10%, so
the figures for paths through the memories, power and IR drop are estimates.

Open weaknesses:

- Release 1.2's metal-only ECO remade every signal mask from M1 to M7, and
  left its patched path from `box_ready` to `box_data[9]` at +15.7 ps of
  the 300 ps budget. Release 2.0 synthesizes that logic afresh (box input
  +81.1 ps flat at SS), but a later metal-only change meets the same router
  limits (`doc/eco.rst`).
- The patch builder finds changed registers and equal nets by random
  simulation (16,384 patterns; 1,024 missed one of the four registers). The
  sign-off's equivalence proof covers the result, so a register that it
  missed would fail there, not pass unnoticed. It builds changes of
  existing registers only: a change that needs a new register, or a
  circuit of more than three spare gates on more than four nets, stops it.
- The bench allows 12 runs, so the `misses` case took the place of `basic`
  in the bus-error run; `basic` still runs in four others.
- Four mutants survive with a written reason and no test
  (`doc/verification.rst`): the top's 21 (a group port's reset, which every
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
- A reset pulse that spans no rising edge of its clock may be missed by its
  synchronizer or taken whole. The interface note forbids it, and no run
  tests it.
- A transfer at the edge at which a reset acts is still taken at the port.
  A control port request or response in flight then is lost, so the control
  port's master must be reset with `rst_ctl_n` (integration notes). The same
  held at the first reset edge of release 2.0.
- Each reset acts two edges after its pin, so a partner reset with the same
  pin needs the pin 0 at three or more edges of its clock, and a system
  reset needs both pins and the NoC's reset 0 together at three or more
  `clk` edges (integration notes). A control port master reset with a
  `rst_ctl_n` pulse of one or two `clk_ctl` edges is not safe: it can have
  a request taken and lost, or be offered a response from before its
  reset. A system reset of one or two edges can leave a burst request for
  the NoC's first edge out of reset, after which the master stops reading.
  A box receiver reset with a one- or two-edge `rst_n` pulse can be offered
  a record from before its reset. No bench run resets a partner with the
  pins at the least low times.
- RTL and netlist simulation show a core register's new value to a `clk_ctl`
  register at the same edge, because `clk_ctl` comes from a register on
  `clk`, where a layout shows it one edge later. The bench's end-of-frame
  control reset cases take their edge count from the RTL, and its check of
  commit answers allows both edges.
- The core's view of a control reset that ends one `clk` edge late shows at
  no port, so no run would catch it.
- The routed wires put the lane clock pins later than the clock stage's
  placement estimate (R16), and the balance does not correct for it.
- Flat timing counts the top's output budgets from the mean of both levels'
  registers, which the lanes pull about 32 ps later at FF than the top's own
  mean. The top's ECO stage pads the data outputs to 40 ps of hold on its
  own timing, so flat hold at FF is +5.0 ps in `func` and +6.7 ps in
  `shift`, on the `box` outputs (R24).
- The smallest margins of R24: sign-off setup +15.8 ps in the lane (R21:
  +35.2) and +17.1 ps in the top, flat setup +10.1 ps and flat hold +4.1 ps
  at SS in `func`, top insertion delay 533.9 ps of 595 ps at SS.
- The top's hold buffers are 3.63% of its cell area and the lane's 5.10%
  (R24). The lane's ECO stage removes hold cells from setup misses and pads
  scan inputs one by one, which the flow had not needed before R22.
- The top's ECO stage route left two M2 end-of-line violations at register
  pins in R22. A scripted step moves each cell at a marker by two sites and
  routes its nets again; three further routes with those nets first had not
  cleared them.
- The power figures rest on the memories' typical-only Liberty, whose clock
  pin energy is the same enabled or not. The lane's own bench, whose run
  gives the lane's `power_mw`, toggles `band_data` at 0.50 per cycle against
  0.06 in the engine's workload, so the lane figure likely overstates the
  lane inside the engine. The enable duty check runs at RTL only.
- The release 1.2 hand-off views count the top's port budgets from a top
  register picked at SS, and are up to 6.5 ps optimistic on hold at FF on
  the `noc_*` and `box_*` outputs against flat timing, which leaves 2.0
  and 4.8 ps there. Rebuilt by `make hand-off` on the same layout, with
  reference latencies from a flat session, they are within 1.1 ps
  (`doc/integration.rst`). The TT model is not compared.
- The spare registers and the control-domain spares are unproven in use.
  Each new top layout places all 282 spares afresh; the worst distance from
  a cell to the nearest spare of each type is 129.0 um (R24).

The RTL is frozen again at commit f6d1f6a, for release 2.1 (before it at
329910b). The lane outline is 125.280 x 220.320 um at 54.02% utilization, and the die 536.112 x 393.120 um with a notch of
214.272 x 136.080 um at the northeast corner.

## Targets and results

Figures are from R24, the working build of release 2.1, unless a cell
names another run.

| target | limit | lane | top | flat, both levels |
|---|---|---|---|---|
| setup, every mode and corner | 0 ps or more | +15.8 ps | +17.1 ps | +10.1 ps func SS, +251.0 ps shift SS |
| hold, every mode and corner | 0 ps or more over 8 ps | +12.6 ps | +6.7 ps (shift FF) | +4.1 ps func SS, +5.0 ps func FF, +6.7 ps shift FF |
| setup and hold uncertainty | 25 ps and 8 ps | in the SDC | in the SDC | in the SDC |
| port budgets (noc 420, box 300, ctl 670 ps) | as given | links 420 ps each side | sdc check passes | lane pins +171.5 ps setup, +116.5 ps hold at SS, +44.1 ps hold at FF; box input +97.4 ps |
| lane utilization | 54% | 54.02% | | |
| channels between lanes | 12 um or less | | 9.936 um | |
| SLVT share of cells | 32% or less | 4.3% | 8.2% | |
| skew, flops and memory clock pins | 100 ps or less | | | 73.2 ps SS, 65.8 ps FF |
| insertion delay, core | 595 ps or less | | | 533.9 ps SS |
| insertion delay, divided clock | 714 ps or less | | | 557.8 ps SS |
| hold buffers | under 10% of cell area | 5.10% | 3.63% | |
| static IR drop | 1% lane, 2% top of 3% | 0.164% (estimate) | 1.22% (estimate) | |
| verdict latency | 12 cycles or less | 11 (lane assertion) | | |
| slot use, workload | 80% or more | | 82% | |
| workload power, `power_mw` | 230.6 mW or less (10% below R21) | 46.90 mW | 221.12 mW (engine) | |
| scan shift, every chain | passes | 4 chains of 2,063 | chains of 11,477 and 11,478 (42 spare registers off them) | |
| DRC, LVS | clean | pass | pass | |
| sign-off verdict, release bars with `record` (R25) | SIGNOFF PASS | PASS (29 checks) | PASS (31 checks) | scripts pass |
| coverage, lines and branches, main bench | 90% | 99.28%, 98.16% | 98.84%, 97.10% | |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 19 | 29, 20 | |
| power mutants caught by `make check-duty` | all | 5 of 5 | | |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, wrappers in `common/` |
| `sim/macros/` | behavioural models of the memory macros |
| `tb/` | self-checking top-level testbench, and the lane's own bench in `tb/lane/` |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | test inputs and expected results written by `model/gen_cases.py` and, for `lane_*`, `model/gen_lane_cases.py` |
| `tests/faults/` | deliberate faults of the RTL that the top's sign-off plants and its bench must catch |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: stage scripts and the setup, floorplan, clock and ECO files of each block |
| `tools/` | tool-specific scripts and make include; `tools/README.rst` names the tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `eco/` | the sums of release 2.0's routed top, from which the metal-only ECO stage starts at c64cd76 |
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
| `make check-duty` | every clock gate's enable duty on the power workloads at RTL against `tests/power/`; `check-duty-mutants` plants the five power mutants |
| `make check-reset-edges` | the top's reset runs with a watch on every reset input of the units that keep registers their reset does not clear, failing on a change away from a clock edge |
| `make power-tables RUN=NAME` | the tables of `doc/power.rst` from a sign-off run's power check |
| `make check-spares BLOCK=fdt_top` | the top's spare cells against their plan and reach, on the routed layout |
| `make eco-all` | at c64cd76, a metal-only change: release 2.0's top rebuilt and checked against its sums, the patched sources, their synthesis, the patch and the rerouted top in `build/eco/fdt_top` |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off and the project's own checks |
| `make release RUN=NAME` | `make signoff` with the release bars, then the views of that build, their checks and `build/views/RELEASE.txt` |

`make test` is the test command. It runs `signoff run --only lock,design,bench`
(with coverage and mutants) on both levels, both benches included, the lane's
bench in the four-state simulator, the model's self-check and the
regeneration of every case, the lane's flow through global placement, which
fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or
an unconnected supply, an equivalence proof of that netlist against the RTL,
`signoff run --early` on every level, and the floorplan and scan check. The
top's function checks also plant the six faults in `tests/faults/`, each of
which must fail the bench, `make check-duty` and `check-duty-mutants` run
the enable duty check and its five power mutants, and `make
check-reset-edges` runs the reset edge check.

Only a run of `signoff` that ends in `SIGNOFF PASS` signs a level off. Items
not yet met are listed in `signoff/pending`.
