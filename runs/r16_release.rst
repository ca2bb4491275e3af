R16: release 1.0.1 from one ``make release``
============================================

``make release RUN=R16 THREADS=8`` ran on a clean clone of commit 8db1206,
with an empty build folder, from 23:40 to 00:44. The RTL and the layout
inputs are those of release 1.0 (83e958b). What changed since is the lane's
own bench, which is now its main bench, the top's bench, the records of
``runs/signoff.csv`` that those benches move (R15), the views' check against
flat timing and the documents.

Verdicts
--------

::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: func SS / func FF / shift SS / shift FF  checks passed
   SCAN SHIFT PASS (lane: 4 chains of 2,063; top: 4 chains of 11,477)
   58464 routed signal nets checked, checks passed   (floorplan check, routed top)
   XCHECK PASS: 400 cycles, no unknown control output
   views at SS: checks passed
   views at FF: checks passed
   views against flat timing: checks passed

Both sign-off runs had the release bars, so ``record`` held every main figure
within 2% of ``runs/signoff.csv`` and coverage and mutants counted on each
level's main bench alone. From ``build/views/RELEASE.txt``::

   release record of run R16
   commit 8db120676d4b9526fa78477c79230e9fe99967ea
   fdt_lane: SIGNOFF PASS, release bars yes, sign-off 1.6d
   fdt_top: SIGNOFF PASS, release bars yes, sign-off 1.6d
   sign-off flow with the project's scripts: exit 0
   result: release passes

The 27 views have the same SHA-256 sums as those of R14, except
``fdt_top.gds``. Its 16,381,716 records match R14's one by one, except the
library and structure headers, which hold the date of the merge. The
routed DEF of the top and every stage's figures are the same as in R14.

Figures against R13
-------------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R13 (1.0)
     - R16 (1.0.1)
     - limit
   * - top setup / hold slack, sign-off
     - +33.7 / +7.7 ps
     - +33.7 / +7.7 ps
     - 0 ps
   * - lane setup / hold slack, sign-off
     - +35.2 / +13.0 ps
     - +35.2 / +13.0 ps
     - 0 ps
   * - flat ``func`` SS setup / FF hold
     - +20.9 / +6.5 ps
     - +20.9 / +6.5 ps
     - 0 ps
   * - flat ``shift`` SS setup / FF hold
     - +134.4 / +9.2 ps
     - +134.4 / +9.2 ps
     - 0 ps
   * - flat insertion / skew, SS
     - 520.4 / 35.9 ps
     - 520.4 / 35.9 ps
     - 595 / 100 ps
   * - ``clk_ctl`` insertion, top alone, SS
     - 575.1 ps
     - 575.1 ps
     - 714 ps
   * - top cell area, hold buffers
     - 8,501.9 um2, 3.96%
     - 8,501.9 um2, 3.96%
     - under 10%
   * - lane cell area, utilization, hold buffers
     - 5,561.5 um2, 54.1%, 4.87%
     - 5,561.5 um2, 54.1%, 4.87%
     - 54%, under 10%
   * - SLVT share, lane / top alone
     - 6.1% (R05) / 7.7%
     - 6.1% / 7.7%
     - 32%
   * - static IR drop, top VDD / VSS
     - 1.24 / 1.34%
     - 1.25 / 1.34%
     - 2%
   * - static IR drop, lane
     - 0.146%
     - 0.146%
     - 1%
   * - power, lane (its own workload) / top with lanes
     - 51.43 / 253.82 mW
     - 52.05 / 256.29 mW
     -
   * - lane coverage, lines / branches, main bench
     - 97.96 / 95.71%
     - 99.28 / 97.85%
     - 90%
   * - lane mutants, all / control
     - 26 of 30 / 14 of 20
     - 30 of 30 / 18 of 20
     - 26 / 14
   * - top coverage, lines / branches
     - 98.63 / 96.83%
     - 98.75 / 96.92%
     - 90%
   * - top mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
     - 26 / 14

The lane's power now comes from the lane bench's workload, and each lane
copy counts at the top with that power, which is all of the change in power
and in the top's VDD drop. The mutant survivors are the top's 20 and 27 and
the lane's 93 and 94, each with its reason in ``doc/verification.rst``.

Views against flat timing
-------------------------

``make views-compare`` ran inside the release on this build and gave the
same table as R14 (``doc/integration.rst``): the views are up to 10.1 ps
optimistic on setup at FF and 8.3 ps on hold at SS, where tens of
picoseconds are left, and 1.7 ps on hold at FF on the ``noc_*`` and
``box_*`` outputs, where 6.5 and 13.3 ps are left flat. No port group meets in
the views and misses flat.

What was not run
----------------

The ``stall`` run of the lane's bench has no band cycle check. The top's
timing model was not compared with flat timing at TT, and the views were
not read into any timer other than the router's.

Commit 8db1206 also carries ``tb/lane/fdt_lane_tb.sv.orig``, a copy of the
lane bench from before its input-timing change that no file list or
configuration names. It was removed in the next commit and did not take part
in the run.
