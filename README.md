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

Release 1.2 is commit c0b019f. It puts the track's miss count into
bits 11:8 of the face-box record, so that the exposure statistics can tell
a matched box from a predicted one, and builds that change as a metal-only
ECO of the release 1.1 top (`doc/eco.rst`). One `make release` from a clean
checkout (R20, at 17df4f5, `runs/r21_release.rst`) rebuilt the lane and
the 1.1 top from their sources, found them equal to the 1.1 sums in
`eco/start.sha256`, applied the ECO and ran the sign-off with the release
bars at both levels. R20 failed the top's `levels` and `record` checks
because the ECO streamed the lane's GDS again after the lane's run. With
that fixed, `make release` at c0b019f in the same build folder (R21) found
every layout stage unchanged and ended in `SIGNOFF PASS fdt_lane: 29
passed` and `SIGNOFF PASS fdt_top-eco: 32 passed`. The project's scripts passed on the
ECO's layout in the same run, and the hand-off views and
`build/views/RELEASE.txt` were written from that build. `signoff/pending`
is empty.

Release 1.2 builds from its own commit, with `make release` in a checkout
of c0b019f. Main holds its function in the sources: the tracker's RTL, the
model, the `misses` case and the regenerated cases were changed as the patch
had them, and the patch is gone, so main synthesizes and lays out the 1.2
function directly. The six faults of the miss count are faults of the top's
own sign-off (`tests/faults/`), and the ECO stage stays for the next late
change (`doc/eco.rst`). The figures below are those of release 1.2. No
sign-off run of main since then is recorded.

Release 1.2 against release 1.1 (9d658af), as built at c0b019f:

- At the ports only bits 11:8 of a box record change: the miss count after
  the frame's update, 0 when a detection matched or opened the track. The
  end record and every other port are as before (`doc/interface.rst`,
  `doc/integration.rst`).
- The 1.1 RTL and scripts are frozen and still build the 1.1 top. The RTL
  line, the model, the new `misses` case and the cases written again are
  `eco/box_miss_count.patch`, which make applies to a copy in
  `build/eco/src`. With the new cases the bench fails on the 1.1 RTL at the
  box records and passes on the patched RTL. Six mutants of the changed
  line each fail the bench, as faults of the ECO's sign-off.
- `make eco-all` synthesizes the patched copy, finds the four registers
  whose next state changed (`u_tracker.box_data[11:8]`), rebuilds each from
  spare gates near it and reroutes the touched nets on the routed 1.1
  database. The patch took 9 of the 282 spares, all from the cluster beside
  the box registers, and rerouted 21 nets. The sign-off's `[frozen]` check
  finds no cell added, removed, moved or resized and no change to the base
  layers, placement, clock tree, ports, pins, outline or the layers V7 to
  M9. The masks M1 to M7 and V1 to V6 change.
- Sign-off slack is unchanged (setup +20.8 ps, hold +6.5 ps). The lane is
  untouched, and its abstract and timing views are held to their 1.1 sums
  before the ECO starts.

The memories have typical-only views, which the sign-off derates by 10%, so
the figures for paths through the memories, power and IR drop are estimates.

Open weaknesses:

- The ECO remakes every signal mask from M1 to M7. The capture registers'
  nets run 86 um to the spare cluster, and the router draws their new
  branches on M5 to M7; an incremental route on the routed top takes no
  layer limit per net, and a scratch route of the patch alone still redrew
  two nets whose old wires reach M5 and M6 (`doc/eco.rst`).
- The patched path from `box_ready` to `box_data[9]` leaves +15.7 ps of the
  box link's 300 ps input budget in flat timing at SS, where release 1.1
  had +96.4 ps: it runs through the old data gate, an OAI32 of the weakest
  drive, which now drives the patch 12 um away.
- The patch builder finds changed registers and equal nets by random
  simulation (16,384 patterns; 1,024 missed one of the four registers). The
  sign-off's equivalence proof covers the result, so a register that it
  missed would fail there, not pass unnoticed. It builds changes of
  existing registers only: a change that needs a new register, or a
  circuit of more than three spare gates on more than four nets, stops it.
- The bench allows 12 runs, so the `misses` case took the place of `basic`
  in the bus-error run; `basic` still runs in four others.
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
- The release 1.2 hand-off views count the top's port budgets from a top
  register picked at SS, and are up to 6.5 ps optimistic on hold at FF on
  the `noc_*` and `box_*` outputs against flat timing, which leaves 2.0
  and 4.8 ps there. Rebuilt by `make hand-off` on the same layout, with
  reference latencies from a flat session, they are within 1.1 ps
  (`doc/integration.rst`). The TT model is not compared.
- Release 1.2 used 9 spare gates and no spare register, so the spare
  registers and the control-domain spares are still unproven in use. The
  box cluster now has no NOR2, AO22, INV, OAI21 or OAI22 left, and a second
  change near the box link would take them from clusters farther away.

The RTL is frozen at commit 76c2214. The lane outline is 125.280 x 220.320
um at 54.06% utilization, and the die 536.112 x 393.120 um with a notch of
214.272 x 136.080 um at the northeast corner.

## Targets and results

Figures are from R21 (commit c0b019f) unless a cell names another run.

| target | limit | lane | top | flat, both levels |
|---|---|---|---|---|
| setup, every mode and corner | 0 ps or more | +35.2 ps | +20.8 ps | +13.5 ps func SS, +222.1 ps shift SS |
| hold, every mode and corner | 0 ps or more over 8 ps | +13.0 ps | +6.5 ps (shift FF) | +2.0 ps func FF, +6.2 ps shift FF |
| setup and hold uncertainty | 25 ps and 8 ps | in the SDC | in the SDC | in the SDC |
| port budgets (noc 420, box 300, ctl 670 ps) | as given | links 420 ps each side | sdc check passes | lane links 66.9 ps slack or more; `box_ready` +15.7 ps |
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
| sign-off verdict, release bars with `record` | SIGNOFF PASS | PASS (29 checks) | PASS (32 checks, `fdt_top-eco`) | scripts pass |
| coverage, lines and branches, main bench | 90% | 99.28%, 97.85% | 98.84%, 97.09% | |
| mutants caught, all and control | 26 of 30, 14 of 20 | 30, 18 | 28, 20 | |
| metal-only ECO: cells added, removed, moved, resized | 0 | | 0, 0, 0, 0 (9 spares used, 21 nets) | |
| ECO masks kept: base layers, V7 to M9 | unchanged | | unchanged (`frozen` passes) | |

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
| `eco/` | the sums of the start database for the next metal-only change, and that change's patches when there is one |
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
| `make eco-all` | a metal-only change: the last release's top rebuilt and checked against its sums, the patched sources, their synthesis, the patch and the rerouted top in `build/eco/fdt_top` |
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
which must fail the bench, and `make eco-sources` writes the ECO stage's
copy of the sources.

Only a run of `signoff` that ends in `SIGNOFF PASS` signs a level off. Items
not yet met are listed in `signoff/pending`.
