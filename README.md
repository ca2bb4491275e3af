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

Release 1.0 is commit 83e958b. One `make signoff` run from a clean checkout
of that commit (R13, `runs/r13_release_signoff.rst`) rebuilt both levels to
GDS and ended in `SIGNOFF PASS fdt_lane: 28 passed` and `SIGNOFF PASS
fdt_top: 29 passed`, and the project's scripts passed in the same run: flat
timing at SS and FF in both modes, the flat clock-closure check, scan shift
through every chain at both levels, the floorplan check on the routed top and
the four-state power-up check. `signoff run signoff/NAME.toml --release` on
that build then passed at both levels (29 and 30 checks). `signoff/pending`
is empty. `runs/signoff.csv` holds the run's figures.

The memories have typical-only views, which the sign-off derates by 10%, so
the figures for paths through the memories, power and IR drop are estimates.

Open weaknesses:

- Five of the top's mutants survive (0, 20, 27, 95 and 98 in R13). The
  white-box checkers of `make sim` catch 0 (the staging round-robin's second
  turn) and 27 (the staging memory enable in test mode), but the sign-off
  bench does not bind them. 20 (a group port's reset), 95 (a lane's cascade
  write valid) and 98 (the frame controller's start margin) have no test
  that reaches them.
- The lane's guard that the first word of a row issues in full needs a band
  with mask 0, which the top never sends. There is no lane-level bench, so
  the guard is not exercised.
- The routed wires put the lane clock pins 6.5 ps later than the clock
  stage's placement estimate. The balance does not correct for it, so the
  lanes' registers end 7.8 to 9.5 ps before the top's mean at SS.
- The ECO stage's hold pads on the scan inputs in `shift` grew from 194 to
  363 um2 with the new clock balance. The top's hold buffers are 3.96% of
  its cell area.
- The hand-off views of `doc/integration.rst` were written from a trial
  build of the same layout inputs, not from the R13 database.

The RTL is frozen at commit 76c2214. The lane outline is 125.280 x 220.320
um at 54.06% utilization, and the die 536.112 x 393.120 um with a notch of
214.272 x 136.080 um at the northeast corner.

## Targets and results

Figures are from R13 (commit 83e958b) unless the run column says otherwise.

| target | limit | lane | top | flat, both levels |
|---|---|---|---|---|
| setup, every mode and corner | 0 ps or more | +35.2 ps | +33.7 ps | +20.9 ps func SS, +134.4 ps shift SS |
| hold, every mode and corner | 0 ps or more over 8 ps | +13.0 ps | +7.7 ps (shift FF) | +6.5 ps func FF, +9.2 ps shift FF |
| setup and hold uncertainty | 25 ps and 8 ps | in the SDC | in the SDC | in the SDC |
| port budgets (noc 420, box 300, ctl 670 ps) | as given | links 420 ps each side | sdc check passes | lane links 53.3 ps slack or more |
| lane utilization | 54% | 54.06% | | |
| channels between lanes | 12 um or less | | 9.936 um | |
| SLVT share of cells | 32% or less | 6.1% (R05) | 7.7% | |
| skew, flops and memory clock pins | 100 ps or less | | 43.2 ps | 35.9 ps SS, 34.0 ps FF |
| insertion delay, core | 595 ps or less | | 559.3 ps | 520.4 ps SS |
| insertion delay, divided clock | 714 ps or less | | 575.1 ps | 545.1 ps SS |
| hold buffers | under 10% of cell area | 4.87% | 3.96% | |
| static IR drop | 1% lane, 2% top of 3% | 0.146% (estimate) | 1.34% (estimate) | |
| verdict latency | 12 cycles or less | 11 (lane assertion) | | |
| slot use, workload | 80% or more | | 82% | |
| scan shift, every chain | passes | 4 chains of 2,063 | 4 chains of 11,477 | |
| DRC, LVS | clean | pass | pass | |
| sign-off verdict | SIGNOFF PASS | PASS (28, release 29) | PASS (29, release 30) | scripts pass |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `lane/`, `top/`, wrappers in `common/` |
| `sim/macros/` | behavioural models of the memory macros |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the test-case generator |
| `tests/cases/` | test inputs and expected results written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library: stage scripts and the setup, floorplan, clock and ECO files of each block |
| `tools/` | tool-specific scripts and make include; `tools/README.rst` names the tools |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `designs/` | design descriptions read by the sign-off |
| `doc/` | specification, interface, constraints, floorplan, integration notes and review table |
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
| `make sim CASE=NAME` | one case of the bench on the RTL in the four-state simulator |
| `make sim-xcheck` | the four-state power-up check of the control outputs |
| `make synth BLOCK=fdt_lane` | synthesis of one level |
| `make route BLOCK=fdt_lane` | the layout flow of one level up to routing |
| `make views` | hand-off views: GDS, LEF, Liberty, netlists, SPEF, SDC |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off and the project's own checks |

`make test` is the test command. It runs `signoff run --only lock,design,bench`
(with mutants) on both levels, the lane's flow through global placement, which
fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or
an unconnected supply, an equivalence proof of that netlist against the RTL,
`signoff run --early` on every level, and the floorplan and scan check.

Only a run of `signoff` that ends in `SIGNOFF PASS` signs a level off. Items
not yet met are listed in `signoff/pending`.
