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

The lane, `fdt_lane`, is signed off: a whole run of `signoff run
signoff/fdt_lane.toml` on the current files ended in `SIGNOFF PASS fdt_lane:
27 passed`, with the same figures as the first pass
(`runs/r07_lane_signoff_pass.rst`, `runs/signoff.csv`). Its layout rebuilds
bit for bit from the current flow (the same `final.def`). Its memory timing,
power and IR drop rest on the memories' typical-only views with a 10%
derate, so those figures are estimates.

The top, and so the design as a whole, is not signed off. The layout of
`runs/r09_top_gates_on_routed_wires.rst` (commit fcb8c96, the flow as it
stands) meets setup at every corner and mode, the insertion-delay and skew
targets, LVS and the electrical limits, but the whole sign-off run still
fails hold in `shift` mode on 352 scan inputs fed from control registers
(-17.8 ps at FF), static IR drop (3.25% against 2%), gate-level simulation
at the top, and the router's three end-of-line markers, and the hold buffers
take 11.1% of the cell area against under 10%. The top's scan shift
simulation has not been run.

Reading that layout's netlist showed lane 3's scan outputs unconnected: the
top's stitching had cut the lanes' chains off the scan ports. The flow now
continues each chain from lane 3's pin (commit 88d0625). On the top rebuilt
with it, a partial sign-off (slack, electrical, clocks, constraints,
crossings, routing) passes the clock, constraint, crossing and routing
checks and meets setup and functional hold everywhere, but misses hold in
`shift` by 13.4 ps on 18 endpoints and has four pins 11 ps over the slew
limit; its clock closure gives 533.3 ps of
insertion, 52.5 ps of skew and 12.0% of hold buffers at SS. Its whole
sign-off has not been run. Every open item stands in `signoff/pending`
with its figure and cause; the runs named below are recorded in `runs/`.

RTL freeze: the RTL is frozen at commit 76c2214, its last change (the NoC
response rule). The lane outline is 125.280 x 220.320 um (core 124.416 x
218.160 um) at 54.06% utilization, and the die 536.112 x 393.120 um with a
notch of 214.272 x 136.080 um at the northeast corner. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | lane | top | run |
|---|---|---|---|---|
| setup at SS, func | 0 ps or more | +35.2 ps | met at every corner (sign-off) | R07, R09 |
| hold at FF, func | 0 ps or more | +13.0 ps | met at every corner (sign-off) | R07, R09 |
| hold, shift mode | 0 ps or more | met | -17.8 ps at FF, 352 scan inputs | R07, R09 |
| setup and hold uncertainty | 25 ps and 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | R07, R09 |
| port budgets (noc 420, box 300, ctl 670 ps) | as given | lane links 420 ps each side | in the SDC, sdc check passes | R07, R09 |
| lane utilization | 54% | 54.06% | | R07 |
| channels between lanes | 12 um or less | | 9.936 um | floorplan check, CI |
| SLVT share of cells | 32% or less | 6.1% | 6.6% | R05, R09 clock closure |
| skew, flat, flops and memory clock pins | 100 ps or less | 17.3 ps (lane alone) | 52.8 ps at SS, 51.0 ps at FF | R07, R09 |
| insertion delay, core | 595 ps or less | 236 ps mean | 542.8 ps at SS | R07, R09 |
| insertion delay, divided clock | 714 ps or less | | 527.2 ps at SS | R09 |
| hold buffers | under 10% of cell area | 4.9% | 11.1% | R05, R09 |
| static IR drop | 1% lane, 2% top | 0.146% (estimate) | 3.25% VDD, 3.18% VSS (sign-off) | R07, R09 |
| verdict latency | 12 cycles or less | 11 (lane assertion) | | every bench run |
| slot use, workload | 80% or more | | 82% | R02, sign-off bench |
| link hop | one register-to-register hop | lane pins registered | top pins registered | RTL |
| DRC, LVS | clean | clean | LVS and DRC pass (DRC on 432 of 2,160 windows); 3 router markers | R07, R09 |
| mutants caught, general and control | 85% and 70% | 86.7% and 70% | 86.7% and 85% | R07, R09 |
| coverage, lines and branches | 90% | 98.0% and 95.4% | 98.3% and 96.2% | R07, R09 |
| sign-off verdict | SIGNOFF PASS | PASS | not signed off: slack, ir, routing, gatesim open | R07, R09 |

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
