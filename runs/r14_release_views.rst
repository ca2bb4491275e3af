R14: ``make release`` signs off both levels and writes the views from that build
==============================================================================

``make release RUN=R14 THREADS=8`` ran on a clean clone of commit f34f929,
which added the target, with an empty build folder, from 20:42 to 21:57. It
ran the sign-off flow of ``make signoff`` with ``signoff run --release`` at
both levels, lane first, then wrote the hand-off views from the same build,
checked them at the top's ports and wrote ``build/views/RELEASE.txt``. The
RTL, the benches and the layout inputs are those of release 1.0 (83e958b),
so this run asks whether the layout rebuilds with the same figures and
whether the views can come from the database that was signed off.

Verdicts
--------

::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   flat timing: func SS / func FF / shift SS / shift FF  checks passed
   SCAN SHIFT PASS (lane: 4 chains of 2,063; top: 4 chains of 11,477)
   58464 routed signal nets checked, checks passed   (floorplan check, routed top)
   XCHECK PASS: 400 cycles, no unknown control output

From ``build/views/RELEASE.txt``::

   release record of run R14
   commit f34f929609304e3aefeb7a26cfc47b6eaefadad7
   fdt_lane: SIGNOFF PASS, release bars yes, sign-off 1.6d
   fdt_top: SIGNOFF PASS, release bars yes, sign-off 1.6d
   sign-off flow with the project's scripts: exit 0
   views at SS: ... checks passed
   views at FF: ... checks passed
   result: release passes

The release bars include the ``record`` check, which held every main figure
of both levels within 2% of ``runs/signoff.csv`` from R13. 27 views are
listed with their sizes and SHA-256 sums.

Figures against R13
-------------------

Every figure that R13 recorded came out the same, so the layout rebuilt
unchanged from the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - R13
     - R14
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
   * - flat insertion / skew, SS
     - 520.4 / 35.9 ps
     - 520.4 / 35.9 ps
     - 595 / 100 ps
   * - top cell area, hold buffers
     - 8,501.9 um2, 3.96%
     - 8,501.9 um2, 3.96%
     - under 10%
   * - lane cell area, utilization, hold buffers
     - 5,561.5 um2, 54.1%, 4.87%
     - 5,561.5 um2, 54.1%, 4.87%
     - 54%, under 10%
   * - lane SLVT share
     - not quoted
     - 2,344 of 38,591 cells, 6.1%
     - 32%
   * - top SLVT share (top alone)
     - 7.7%
     - 7.7%
     - 32%
   * - static IR drop, top VDD / VSS
     - 1.24 / 1.34%
     - 1.24 / 1.34%
     - 2%
   * - static IR drop, lane
     - 0.146%
     - 0.146%
     - 1%
   * - power of the workload, top with lanes, TT
     - 253.82 mW
     - 253.82 mW
     -

The lane's SLVT share comes from ``scripts/check_lane.tcl`` in this run. The
R13 record did not quote it, and the README took it from R05.

Views against flat timing
-------------------------

``make views-compare`` did not exist at f34f929. It was run afterwards on this
run's build, with ``scripts/flat_timing.tcl`` of 11c8f0e, which adds the port
groups to the flat report, and the views' check logs of this run. Worst slack
of each port group in ``func``, views then flat, in ps:

::

   func SS       setup views  flat   diff    hold views  flat   diff
   noc in             43.5   47.8   -4.3         48.9   40.6   +8.3
   noc out            85.2   90.9   -5.7         31.2   49.2  -18.0
   box in             58.4   62.7   -4.3         94.6   86.3   +8.3
   box out           223.6  229.7   -6.1         41.1   59.1  -18.0
   control in        409.7  409.8   -0.1         78.3   77.6   +0.7
   control out       522.2  562.3  -40.1        122.9  162.4  -39.5
   func FF
   noc in            204.5  194.4  +10.1         20.8   28.8   -8.0
   noc out           225.9  242.5  -16.6          8.2    6.5   +1.7
   box in            275.0  265.0  +10.0         30.0   38.1   -8.1
   box out           364.9  381.6  -16.7         15.0   13.3   +1.7
   control in        703.6  700.6   +3.0         25.0   28.6   -3.6
   control out       752.3  778.2  -25.9         58.7   78.1  -19.4
   views against flat timing: checks passed

The views are up to 10.1 ps optimistic on setup and 8.3 ps on hold, each
where tens of picoseconds are left, and 1.7 ps on hold at FF on the outputs,
where 6.5 ps are left. No port group meets in the views and misses flat.
``doc/integration.rst`` gives the table to the SoC. The check was seen to fail
once, on a flat report in which the ``noc`` inputs' setup slack was made
negative.

What was not run
----------------

The benches were those of release 1.0, so the mutant survivors of R13 remain
in this run (top 0, 20, 27, 95 and 98, and the lane's own draw). The views
were compared with flat timing only after the run, as described above.
