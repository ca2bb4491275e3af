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
28 passed`, with the same figures as the first pass
(`runs/r07_lane_signoff_pass.rst`, `runs/signoff.csv`). Its layout rebuilds
bit for bit from the current flow (the same `final.def`). Its memory timing,
power and IR drop rest on the memories' typical-only views with a 10%
derate, so those figures are estimates.

The top is built by the flow of commit 09667f7 (`runs/r11_top_grid_scan_divider.rst`):
a denser M7 to M9 grid, scan chains ordered clock net by clock net, the
divider's clock tap on the trunk, and ECO hold pads for single pins in
`shift` and for the outputs. Its whole sign-off run passed
28 checks, among them slack in both modes at every corner, electrical, IR
drop (1.20% on VDD, 1.37% on VSS against 2%), routing, DRC, LVS, gate-level
simulation, mutants and coverage. It failed levels, and left the lanes out
of the power figure, because the lane's sign-off was run alongside it and
emptied the lane's report while the top's run read it, and it failed record
because it was not given `--record` for the new layout's figures. A partial
run afterwards passed power, IR, levels and record (written with
`--record`) on the same layout. No single run has yet ended in
`SIGNOFF PASS fdt_top`, so the top is not signed off.

Flat timing across both levels (`make flat-timing`), which `signoff` does
not run, still misses setup by 8.3 ps in `func` at SS on one scan-input
path into lane 0, which captures nothing while `scan_en` is 0 and which the
top alone meets. It stands in `signoff/pending`, so the design as a whole
is not signed off.

RTL freeze: the RTL is frozen at commit 76c2214, its last change (the NoC
response rule). The lane outline is 125.280 x 220.320 um (core 124.416 x
218.160 um) at 54.06% utilization, and the die 536.112 x 393.120 um with a
notch of 214.272 x 136.080 um at the northeast corner. Later RTL changes
need a reason from a report, a review or a failing test.

## Targets and results

| target | limit | lane | top | run |
|---|---|---|---|---|
| setup at SS, func | 0 ps or more | +35.2 ps | met at every corner (sign-off) | R07, R11 |
| hold at FF, func | 0 ps or more | +13.0 ps | met at every corner (sign-off) | R07, R11 |
| hold, shift mode | 0 ps or more | met | met at every corner (sign-off) | R07, R11 |
| flat timing, both levels, both modes | every target | | setup -8.3 ps in func at SS on one scan-input path; hold and shift met | R11 |
| setup and hold uncertainty | 25 ps and 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | R07, R11 |
| port budgets (noc 420, box 300, ctl 670 ps) | as given | lane links 420 ps each side | in the SDC, sdc check passes | R07, R11 |
| lane utilization | 54% | 54.06% | | R07 |
| channels between lanes | 12 um or less | | 9.936 um | floorplan check, CI |
| SLVT share of cells | 32% or less | 6.1% | 8.9% | R05, R11 clock closure |
| skew, flat, flops and memory clock pins | 100 ps or less | 17.3 ps (lane alone) | 64.0 ps at SS, 54.1 ps at FF | R07, R11 |
| insertion delay, core | 595 ps or less | 236 ps mean | 540.3 ps at SS | R07, R11 |
| insertion delay, divided clock | 714 ps or less | | 549.0 ps at SS | R11 |
| hold buffers | under 10% of cell area | 4.9% | 3.8% | R05, R11 |
| static IR drop | 1% lane, 2% top | 0.146% (estimate) | 1.20% VDD, 1.37% VSS (sign-off, estimate) | R07, R11 |
| verdict latency | 12 cycles or less | 11 (lane assertion) | | every bench run |
| slot use, workload | 80% or more | | 82% | R02, sign-off bench |
| link hop | one register-to-register hop | lane pins registered | top pins registered | RTL |
| scan shift, every chain | passes | 4 chains of 2,063 | 4 chains of 11,477 through the lanes | `make scan-shift`, R11 |
| DRC, LVS | clean | clean | LVS and DRC pass, 0 violations | R07, R11 |
| mutants caught, general and control | 85% and 70% | 86.7% and 70% | 86.7% and 85% | R07, R11 |
| coverage, lines and branches | 90% | 98.0% and 95.4% | 98.3% and 96.2% | R07, R11 |
| sign-off verdict | SIGNOFF PASS | PASS | not signed off: every check passed on 09667f7, over a whole run and a partial one; flat timing open | R07, R11 |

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
