R07: lane sign-off pass
=======================

After the bench fixes of R05 (resets that fall after a short delay at power-up,
port checks judged only after the reset has acted, a box sink that ignores the
core reset), the whole lane sign-off was run again on the layout of R05:
``signoff run signoff/fdt_lane.toml -j 6 --record`` (50 minutes).

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 2440 s
   PASS  drc          3 of 3 items passed, 2555 s
   PASS  mutants      2 of 2 items passed, 2928 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdt_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +35.2 ps
   * - hold slack, FF
     - +13.0 ps
   * - clock latency, mean, SS
     - 236 ps
   * - clock skew
     - 17.3 ps
   * - utilization
     - 54.06%
   * - IR drop
     - 0.146% (limit 1%)
   * - power, workload
     - 51.4 mW
   * - mutants caught
     - 26 of 30 and 14 of 20
   * - coverage
     - 98.0% of lines, 95.4% of branches
   * - DRC, router violations
     - 0, 0

The figures are written to ``runs/signoff.csv``, which later runs are held to.
The memory paths, the power and the IR drop use the memories' typical-only
views with a 10% derate, so they are estimates. The DRC deck ran on a sample
of windows, as the sign-off does for a die of this size. The control draw of
the mutants passed at exactly its bar (70%).
