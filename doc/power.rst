Where the power goes
====================

The sign-off's power figure ``power_mw`` of a level is the power of its routed
netlist, with the activity of the bench's workload simulated on that netlist,
plus the fixed memory figures of the limits (2.5 mW per 64x256, 2.0 mW per
256x128 and 1.2 mW per 256x64 macro). The top's figure also adds four times
the lane's own ``power_mw``, which comes from the lane's own bench. In R21's
sign-off power check (release 1.2) the lane gave 52.05 mW, the top's own
logic and memories 48.05 mW, and the engine 256.26 mW.

Every table below is from R21's sign-off power check, unless its title says
otherwise. The tables are CSV files in ``doc/power/``, written by

.. code-block:: sh

   make power-tables RUN=R21 POWER_TOP_NETLIST=build/eco/fdt_top/6_final/final.v

in R21's release checkout, which runs ``scripts/power_tables.py`` on the
sign-off outputs in ``build/signoff/`` and on the two routed netlists. The
script finds the top's configuration as ``fdt_top`` or, failing that,
``fdt_top-eco``, so it can be rerun on a later run without change. It stops
on a missing report, pin or memory rather than leave a row out.

The main findings are these:

* Each SRAM macro model charges 1.345 pJ on every edge of its ``clk`` pin,
  enabled or not. That is 3.19 mW per macro, 19.17 mW in each lane and 19.17
  mW in the top, or 95.8 mW of the engine's 256.26 mW.
* The rest of a lane is registers (11.57 mW) and their clock tree (4.18 mW).
  Combinational logic takes 2.01 mW.
* Several memories are enabled in few cycles: the lane's cascade upper bank
  never, the tracker memories in 0.03% of cycles and the staging banks in 37%.

Lane
----

.. csv-table:: Lane power by group, R21
   :file: power/lane_groups.csv
   :header-rows: 1

The groups are built from the per-instance report: clock network cells are
those reached from the ``clk`` port through buffers, inverters and clock
gates, and registers are the sequential cells at the ends of that network.
Their sums reproduce the report's ``clock_power_mw``, ``sequential_power_mw``
and ``combinational_power_mw`` to the last digit shown. The analysed macro
power is almost all internal power at the clock pins.

.. csv-table:: Lane figures of the sign-off report, R21
   :file: power/lane_report.csv
   :header-rows: 1

.. csv-table:: Lane power by unit, R21
   :file: power/lane_units.csv
   :header-rows: 1

Synthesis names most logic cells without their hierarchy. Such a cell is
counted in the unit of the nearest named cell that it feeds, and a cell that
feeds only ports is listed apart. The clock network is a row of its own. The
last column is the part of a unit's power that its macros draw at their clock
pins (energy per edge from the macro's Liberty times the pin's toggle rate).

The lane has one clock. All 8,252 registers, the six macros and 540 clock
network cells are on ``clk``.

.. csv-table:: Lane clock network, R21
   :file: power/lane_domains.csv
   :header-rows: 1

.. csv-table:: Lane clock gates, R21 (registers behind each gate, enable duty of the ENA pin)
   :file: power/lane_gates.csv
   :header-rows: 1

.. csv-table:: Lane memories, R21 (duty of ``ce_in`` against what the RTL needs)
   :file: power/lane_memories.csv
   :header-rows: 1

The integral memories are busy because the walker issues a rectangle in
almost every cycle of a band. The cascade's upper bank holds words 256 to 511,
and the workload's cascade is short enough to fit the lower bank, so the
upper bank is never read.

.. csv-table:: Lane buses, R21 (average toggles per clock cycle per bit)
   :file: power/lane_buses.csv
   :header-rows: 1

The integral and cascade word registers are counted as they stand in R21's
netlist (468 and 125 bits a word). Note that the lane's own bench drives
``band_data`` at 0.50 toggles per cycle, while the top's link registers toggle
at 0.06 in the top's workload, so the lane's input activity in its own run is
higher than in the engine.

Top
---

.. csv-table:: Top power by group, R21 (the top's own cells, lanes as their run)
   :file: power/top_groups.csv
   :header-rows: 1

.. csv-table:: Top figures of the sign-off report, R21
   :file: power/top_report.csv
   :header-rows: 1

.. csv-table:: Top power by unit, R21
   :file: power/top_units.csv
   :header-rows: 1

The staging banks and the tracker memories account for most of the top's own
power, and nearly all of it is clock-pin power of macros that are seldom
enabled.

The top has two clocks. ``clk_ctl`` is the output of the clock mux
``u_clock_reset.u_clock_mux.u_clock_ao``, and everything found below it is
counted on ``clk_ctl``. The trace from the ``clk`` port stops at that mux.

.. csv-table:: Top power by clock, R21
   :file: power/top_domains.csv
   :header-rows: 1

.. csv-table:: Top clock gates, R21 (registers behind each gate, enable duty of the ENA pin)
   :file: power/top_gates.csv
   :header-rows: 1

The control-register gates (``u_ctl_regs``) are on ``clk_ctl``. Their duty is
the share of time with ENA high, as the power check counts it.

.. csv-table:: Top memories, R21 (duty of ``ce_in`` against what the RTL needs)
   :file: power/top_memories.csv
   :header-rows: 1

.. csv-table:: Top buses, R21 (average toggles per core clock cycle per bit)
   :file: power/top_buses.csv
   :header-rows: 1

The MAC operand registers (``s0_a``, ``s0_b``, ``s0_c``) hardly move, because
the tracker updates few tracks in the workload.

Expected savings of the memory clock gates
------------------------------------------

Every SRAM wrapper now clocks its macro through a clock gate that its enable
opens (``rtl/common/fdt_sram_*.sv``). A gated macro draws its clock-pin power
only in enabled cycles, so we expect each memory to save its clock-pin power
times the share of cycles in which it is not enabled, 3.19 mW x (1 - enable
duty). These are written down before the change is measured.

.. csv-table:: Expected saving per lane memory, from R21's lane run
   :file: power/lane_savings.csv
   :header-rows: 1

.. csv-table:: Expected saving per top memory, from R21's top run
   :file: power/top_savings.csv
   :header-rows: 1

.. csv-table:: Expected savings of the engine, against R21
   :file: power/savings_summary.csv
   :header-rows: 1

We expect 35.3 mW, a 13.8% cut of the engine's workload power, which meets
the release's aim of at least 10%. The estimate leaves these out:

* the new gates' own power. R21's gates draw 0.4 uW to 2 uW each, and the
  engine gains 30 (six per lane, six in the top);
* any change in the clock tree that the new gates bring;
* the data, enable and leakage power of the macros, which the gates don't
  change, and the limits' fixed memory figures, which stay as they are.

The lane part uses the duties of the lane's own bench, because the top's
``power_mw`` adds the lane's own run. In the top's workload the lanes are
idle more often (integral memories enabled in 83% to 86% of cycles, cascade
lower bank in 37% to 38%), so a lane inside the engine would save more than
its own run shows.

Measured savings
----------------

R22 is the first sign-off power check of the gated memories, on the same
workloads and windows as R21. The lane figure is the lane's own run, and the
engine figure the top's ``power_mw``, which adds four lanes.

.. list-table:: Sign-off power by group, mW, R21 against R22
   :header-rows: 1

   * - group
     - lane R21
     - lane R22
     - top's own R21
     - top's own R22
   * - ``power_mw``
     - 52.05
     - 46.90
     - 48.05
     - 33.75
   * - internal
     - 31.54
     - 26.38
     - 32.35
     - 18.03
   * - switching
     - 5.70
     - 5.70
     - 5.04
     - 5.03
   * - leakage
     - 0.81
     - 0.81
     - 0.86
     - 0.88
   * - clock network
     - 4.18
     - 4.31
     - 5.70
     - 5.80
   * - registers
     - 11.57
     - 11.56
     - 11.00
     - 10.99
   * - combinational
     - 2.01
     - 1.96
     - 1.34
     - 1.35
   * - memories, analysed (internal at the clock pins)
     - 19.17
     - 13.97
     - 19.17
     - 4.80
   * - workload energy, nJ
     - 1,349.0
     - 1,215.4
     -
     -

The engine went from 256.26 to 221.33 mW (-34.93 mW, -13.6%) and its
workload energy from 19,186.7 to 16,571.1 nJ (-13.6%), against the 35.3 mW
expected above. A lane saved 5.16 mW (5.22 expected) and the top's own part
14.30 mW (14.41 expected). The new gates and the clock-stage changes around
them cost 0.13 mW of clock network in a lane and 0.10 mW in the top. The
groups add up to ``power_mw`` with the limits' fixed memory figures (14.0 mW
a lane, 9.8 mW in the top), which do not change.

Enable duty check
-----------------

A clock gate held open changes power and nothing else, so the benches can't
fail on it. ``make check-duty`` runs the power workloads at RTL (the run named
``workload`` in ``designs/fdt_top.json`` and in ``designs/fdt_lane.json``,
with no time window, as the sign-off takes them) with the module
``sim/power/fdt_enable_duty.sv`` bound into every ``fdt_clock_gate``. The
module counts the cycles of the gate's own clock and those with the enable
high, and prints them at the end of the run. ``scripts/check_enable_duty.py``
then compares every gate's duty with ``tests/power/enable_duty.csv`` (top)
and ``tests/power/lane_enable_duty.csv`` (the lane's own bench). It fails on a
gate missing from either side, on a run whose bench did not pass and on a line
it can't read.

The expected tables are generated from the current sources by ``make
check-duty-write``, which also writes the copies shown below. With the same
sources and seed the runs are exactly repeatable. We allow 0.005 absolute
(about 440 of the top run's 88,921 core cycles) so that a small change of
schedule elsewhere does not force new tables. A relative allowance is not
used, because 2% of the integral memories' 0.981 in the lane's own bench would
hide an enable held high there. With 0.005, a gate held open is seen wherever
its expected duty is below 0.995, which holds for all 187 gates of the top
run (the highest is 0.857) and all 9 of the lane run (the highest is 0.981).
The check prints a note for any gate above that.

.. csv-table:: Enable duty of every clock gate on the top's workload at RTL (new RTL with the memory gates)
   :file: power/rtl_enable_duty.csv
   :header-rows: 1

.. csv-table:: Enable duty of every clock gate on the lane's own workload at RTL (new RTL with the memory gates)
   :file: power/rtl_lane_enable_duty.csv
   :header-rows: 1

The gates that R21's netlists already had (145 in the top, 3 in the lane)
show the same duty at RTL as in R21's sign-off power check, to within 0.00001.
The new memory gates in both runs have the duties of the memories' enables
in R21, so the expected savings above hold for the RTL as it now stands.

``make check-duty-mutants`` applies each patch in ``tests/power_mutants/`` to
a copy of ``rtl/`` in ``build/duty/mutants/``, runs both workloads, and fails
unless the check fails at one level at least. Every mutant passes both
benches.

.. list-table:: Mutants of the enable duty check (gates that failed the check)
   :header-rows: 1

   * - mutant
     - top's workload
     - lane's workload
   * - ``sram_64x256_gate_open``
     - 18 (16 integral memories, 2 tracker memories)
     - 4 (integral memories)
   * - ``sram_256x128_gate_open``
     - 8 (both cascade banks of four lanes)
     - 2 (both cascade banks)
   * - ``sram_256x64_gate_open``
     - 4 (staging banks)
     - none (the lane has no 256x64 memory)
   * - ``cascade_word_gate_open``
     - 4 (word gate of each lane)
     - 1
   * - ``tracker_capture_gate_open``
     - 1 (``u_tracker.u_capture_gate``)
     - none (top only)

``make check-duty`` takes about 8 s and ``make check-duty-mutants`` about
40 s with ``THREADS=4``. Neither runs in CI.

Not covered
-----------

* The check sees the enable of each ``fdt_clock_gate`` at RTL. A gate
  bypassed in the netlist, or a macro clock that does not come through a gate,
  is not seen.
* The measured savings rest on the memories' typical-only Liberty, as the
  power figures of every run do.
