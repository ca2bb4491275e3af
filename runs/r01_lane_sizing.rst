R01: lane size against N_WIN
============================

The lane was synthesized at the slow corner (RVT and LVT, 841.75 ps, 25 ps
setup uncertainty, 5% derate) with ``N_WIN`` at 2, 3 and 4, from the same RTL
with only the package constant changed. The specification's estimate for a
lane is 26,000 cells, and ``N_WIN`` is set within 2 to 4 to come nearest to it.

.. list-table::
   :header-rows: 1

   * - ``N_WIN``
     - cells
     - registers
     - area (um2, with the six memories)
     - slack estimate at synthesis
   * - 2
     - 31,497
     - 8,066
     - 13,189
     - +3 ps
   * - 3
     - 38,795
     - 9,619
     - 14,153
     - +2 ps
   * - 4
     - 46,392
     - 11,173
     - 15,154
     - -3 ps

The memories take about 8,820 um2 of each area. Two windows come nearest to
the estimate, so ``N_WIN`` is 2. The cell counts are the synthesized netlist's
and include neither scan nor the buffers that placement and the clock tree
add.

The workload run of the bench then gave ``slot_use_pct`` 68 with three windows
and 71 with two, against the goal of 80. Adjacent windows that die at
different stages cost less with two windows. The rest of the loss is in the
walker's restart between window rows and at band switches, and is the subject
of the next lane change.

Not run: layout of the lanes with two or four windows at this point.
