R15: the new benches on the R14 database, and their figures recorded
===================================================================

The lane's own bench became the lane's main bench, and the top's bench gained
frames that start behind another, writes during a frame and exact frame
timing. Neither the RTL nor the layout inputs changed, so these runs reused
the R14 build (commit f34f929) with the benches of commit 9afe8af and
renewed the figures that the benches move in ``runs/signoff.csv``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - command, on the R14 build
     - result
   * - ``signoff run signoff/fdt_lane.toml -j 8 --record``
     - ``SIGNOFF PASS fdt_lane: 28 passed``, ``record`` not applicable
   * - ``signoff run signoff/fdt_top.toml --only
       lock,design,bench,gatesim,coverage,mutants -j 4``
     - all six passed
   * - ``signoff run signoff/fdt_top.toml --only lock,power,ir,levels -j 8``
     - all four passed with the new lane report
   * - ``signoff run signoff/fdt_top.toml --only lock,power -j 8 --record``
     - passed, top power renewed

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - R14
     - R15
     - note
   * - lane ``bench_cycles`` (workload run)
     - 88,884
     - 30,613
     - now the lane bench's own workload
   * - lane ``bench_slot_use_pct``
     - 82
     - not measured
     - slot use is measured by the top's workload
   * - lane power, TT
     - 51.43 mW
     - 52.05 mW
     - activity of the lane bench's workload
   * - lane static IR drop
     - 0.146%
     - 0.146%
     -
   * - top power, TT, four lanes included
     - 253.82 mW
     - 256.29 mW
     - each lane counts with its own run's power
   * - top static IR drop, VDD / VSS
     - 1.24 / 1.34%
     - 1.25 / 1.34%
     - from ``--only lock,power,ir,levels`` before the record
   * - lane lines / branches, main bench
     - 97.96 / 95.71%
     - 99.3 / 97.9%
     - 99.28 / 98.16% with the extra bench
   * - lane mutants, all / control
     - 26 of 30 / 14 of 20
     - 30 of 30 / 18 of 20
     - survivors 93, 94
   * - top lines / branches
     - 98.63 / 96.83%
     - 98.75 / 96.92%
     -
   * - top mutants, all / control
     - 27 of 30 / 18 of 20
     - 28 of 30 / 20 of 20
     - survivors 20, 27

A first lane run failed ``gatesim``, ``power`` and ``ir`` on the routed netlist
only::

   fail final/test=workload,case=lane_workload: fails from seed1, seed2, seed3, ones:
     record 0: got c00003b6, want 40004001

The bench changed the lane's inputs at the rising edge. In the routed
netlist the clock reaches the registers through the tree's buffers, and the
simulator let some registers see the new values at that same edge. The bench
now drives every input a quarter period after it changes it, and its reset
checks read the reset as the lane's pin sees it. The same change made the
``reset`` run end at the same cycle in Verilator as in the four-state
simulator (7,328). All ten runs then passed from zeros, ones and random
starts on both netlists.

Each caught and surviving mutant is listed with its change in
``doc/verification.rst``.
