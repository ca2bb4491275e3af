R18: release 1.1 from one ``make release``
==========================================

``make release RUN=R18 THREADS=8`` ran on a clean clone of commit 9d658af,
with an empty build folder, from 03:38 to 04:50. Release 1.1 adds the top's
spare cells (R17, ``doc/floorplan_top.rst``) and the lane bench's fixed
``stall`` run to release 1.0.1. The RTL is that of 76c2214.

Verdicts
--------

::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: func SS / func FF / shift SS / shift FF  checks passed
   SCAN SHIFT PASS (lane: 4 chains of 2,063; top: 4 chains of 11,477, 42 spare registers off the chains)
   58995 routed signal nets checked, checks passed   (floorplan check, routed top)
   spares: 282 cells, 44.2 um2, 0.49% of the top's 57275 cells and 0.52% of its 8570.8 um2 of cell area
   checks passed   (spare check, routed top)
   XCHECK PASS: 400 cycles, no unknown control output
   views at SS: checks passed
   views at FF: checks passed
   views against flat timing: checks passed

Both sign-off runs had the release bars, so ``record`` held every main
figure within 2% of ``runs/signoff.csv`` (renewed for the top in R17) and
coverage and mutants counted on each level's main bench alone. From
``build/views/RELEASE.txt``::

   release record of run R18
   commit 9d658affc85dd5f3a1fd69b3d05f484ddc2546c7
   fdt_lane: SIGNOFF PASS, release bars yes, sign-off 1.6d
   fdt_top: SIGNOFF PASS, release bars yes, sign-off 1.6d
   start database of a later change (SHA-256, file; also START.sha256)
     190d158bf677fae8bb07e9153bb187387578feecd97b60f8af459ea5024f3f8f  build/fdt_top/6_final/final.def
     c9ec2f167727b17ecd514df6f26bbdebf295204990f78cf886429dfc76a592ba  build/fdt_top/6_final/final.v
   result: release passes

Start database
--------------

A second build ran from another clean clone of 9d658af with an empty build
folder, while R18 was in its sign-off: ``make BLOCK=fdt_lane THREADS=8
abstract`` and then ``make BLOCK=fdt_top THREADS=8 final``. Its routed top
DEF and netlist have the SHA-256 sums above, and so had the working build
of R17 (commit 4ccda5a, same flow files), whose lane came from R16. The
rebuilt lane's final DEF, netlist and parasitics are the bytes of R16's.

Lane unchanged
--------------

The 12 lane views in ``build/views/MANIFEST.txt`` (LEF, three Liberty
models and latency tables, three SPEF, netlists) have the SHA-256 sums of
R16's. The lane's GDS differs from R16's only in its 334 BGNLIB and BGNSTR
records, which hold the dates, out of 6,394,467 records. The top's
abstract LEF is also unchanged. The top's GDS, netlists, SPEF, timing
models and constraints changed with the spare cells.

Figures against R16
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R16 (1.0.1)
     - R18 (1.1)
     - limit
   * - top setup / hold slack, sign-off
     - +33.7 / +7.7 ps
     - +20.8 / +6.5 ps
     - 0 ps
   * - lane setup / hold slack, sign-off
     - +35.2 / +13.0 ps
     - +35.2 / +13.0 ps
     - 0 ps
   * - flat ``func`` SS setup / FF hold
     - +20.9 / +6.5 ps
     - +13.5 / +2.1 ps
     - 0 ps
   * - flat ``shift`` SS setup / FF hold
     - +134.4 / +9.2 ps
     - +220.0 / +6.2 ps
     - 0 ps
   * - flat insertion / skew, SS
     - 520.4 / 35.9 ps
     - 515.3 / 36.7 ps
     - 595 / 100 ps
   * - flat skew, FF
     - 34.0 ps
     - 42.0 ps
     - 100 ps
   * - top alone, clock stage: insertion / skew, SS
     - 559.3 / 43.2 ps
     - 562.1 / 44.1 ps
     - 595 / 100 ps
   * - ``clk_ctl`` insertion, top alone / flat, SS
     - 575.1 / 545.1 ps
     - 574.5 / 545.5 ps
     - 714 ps
   * - lane link budget used, worst in / out, SS
     - 366.7 / 297.0 ps
     - 353.1 / 328.7 ps
     - 420 ps
   * - top cell area, hold buffers
     - 8,501.9 um2, 3.96%
     - 8,570.8 um2, 4.09%
     - under 10%
   * - lane hold buffers
     - 4.87%
     - 4.87%
     - under 10%
   * - SLVT share, lane / top
     - 6.1% / 7.7%
     - 6.1% / 7.5%
     - 32%
   * - static IR drop, top VDD / VSS
     - 1.25 / 1.34%
     - 1.21 / 1.35%
     - 2%
   * - static IR drop, lane
     - 0.146%
     - 0.146%
     - 1%
   * - power, workload at TT
     - 256.29 mW
     - 256.26 mW
     -
   * - channels between lanes
     - 9.936 um
     - 9.936 um
     - 12 um
   * - coverage, top (lines / branches)
     - 98.75 / 96.92%
     - 98.75 / 96.92%
     - 90%
   * - coverage, lane (lines / branches)
     - 99.28 / 97.85%
     - 99.28 / 97.85%
     - 90%
   * - mutants, top / lane
     - 28 and 20 / 30 and 18
     - 28 and 20 / 30 and 18
     - 26 and 14

The per-lane and per-memory clock-closure record is in
``doc/clock_closure_SS.txt`` and ``doc/clock_closure_FF.txt``, copied from
this build. Every lane placement meets the one latency and link budget
(lanes' registers 244.5 to 245.0 ps after their pins against 243.1 to 243.3
handed over at SS), and the worst link hold is 98.3 ps at SS and 49.4 ps at
FF.

The views against flat timing: the top's timing model is now up to 9.2 ps
optimistic on hold at FF on the ``noc_*`` and ``box_*`` outputs (flat 2.1
and 4.8 ps), against 1.7 ps in R16, and 17.4 ps on setup of the inputs at
FF, where 181.0 ps are left. ``views-compare`` passes, since no view meets
where flat timing misses, and ``doc/integration.rst`` gives the margin that
an SoC timing the model must keep.

Not checked in this run: a late change built from the spares (the next
release makes one), and any use of the spare registers in the scan test.
