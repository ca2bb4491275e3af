# Coleraine-FDT

Coleraine-FDT is the face detection and tracking engine of a 4K security-camera
SoC, implemented in the ASAP7 kit at 1,188 MHz. The ISP writes each frame's
luma pyramid to DRAM. The top, `fdt_top`, keeps up to 64 Kalman tracks, reads
bands of each predicted search region over a 128-bit AXI4 port and streams them
to four hardened cascade lanes, `fdt_lane`. Each lane builds the band's
integral image and walks a Haar cascade over two adjacent windows at a time.
Grouped face boxes go to the ISP's exposure statistics over a 64-bit link.

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

RESULTS_TABLE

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
| `make sim` | every bench run on the RTL |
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
