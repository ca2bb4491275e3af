R12: the lanes' clock latency and the top's clock balance
========================================================

Flat timing of the R11 layout (09667f7) missed setup by 8.3 ps in ``func``
at SS, from ``scan_in[1]`` through lane 0's scan-input hold pads to
``u_lane0/u_band_rx.data_q[119]/SI``, and a trial that kept the setup repair
off delay cells moved the misses to ``noc_arready`` (-2.0 ps) and
``ctl_rdata[7]`` hold in ``shift`` (-5.6 ps). The top alone met all of them.
The common cause was the clock: the top's registers ended 26 to 30 ps before
the lanes' registers.

Diagnosis
---------

``make clock-closure-flat`` on the R11 layout, both levels' routed netlists
with each lane under its own parasitics:

.. list-table:: R11 layout, mean clock arrival (ps)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - sink
     - SS
     - SS vs core
     - FF
     - FF vs core
   * - core registers of the top
     - 498.2
     - 0.0
     - 311.7
     - 0.0
   * - ``u_lane0`` registers
     - 528.5
     - +30.3
     - 341.9
     - +30.2
   * - ``u_lane3`` registers
     - 526.0
     - +27.8
     - 339.8
     - +28.0

The lane pins saw 281 ps at SS with 21.4 ps of slew, and the lanes'
registers sat 247.3 ps after them on average. The top's clock stage had
aimed its registers at 242.9 ps after the lane pins, and four things put
them 30 ps early:

- The stage read the lane model's ``max_clock_tree_path`` at its first
  index, 0 ps of slew. At the pins' slew the same table gives 248.8 ps.
- That table is the latest register without derates. With the late derate
  the latest register is at 258.3 ps, and the mean, which the port budgets
  count from, is 11 ps earlier.
- The registers were aimed at the lanes' target pin arrival, not at the
  pins as padded. At the tree the target was 263.7 ps and the padded pins
  274.6 ps, so the registers were aimed 16 ps early from the start.
- The routed wires put the lane pins 6.5 ps later than the placement
  estimate at the tree, and the registers only 1 ps later.

The sign-off and the port budgets count from the mean clock arrival of all
registers. At the top alone that is the top's own, and in flat timing it
takes in the lanes' 33,000 registers, so the reference moved by 18 ps at
SS and 20.5 ps at FF between the two views. Every input to a top register
lost that much setup in flat timing, and every output that much hold.

Fixes
-----

- The lane's abstract stage writes the mean, earliest and latest register
  arrival against the pin's slew at each corner, late and with the
  constraints' derates, beside the timing views (c8daee6). At SS and
  21.4 ps it gives a mean of 246.1 ps against 247.3 ps flat, and at FF and
  11.8 ps 151.0 against 152.6.
- The top's clock stage aims its registers at the padded lane pins plus
  that mean at their slew (761d5aa). The lane pins hang on long trunk wires,
  whose delay falls less from SS to FF than that of cells, so no one aim
  levels both corners. The registers are aimed 15 ps later at SS, which
  splits the difference.
- The extra 20 ps of hold margin on the outputs, which made up for the
  moved reference, is taken out of the ECO stage (45d473a).
- Paths from the scan inputs are false in ``func``: with ``scan_en`` held at
  0 nothing captures them. The bench drives random scan data in every
  functional run and fails on any cycle with ``scan_en`` or ``test_mode`` at
  1 (378f8e3, c101d59).

Runs
----

Trial top ``build/top_s7`` from the working tree of c101d59, ``THREADS=8``,
with the lane of R07 and its abstract rewritten by the new stage (the
timing models came out byte for byte the same). The top's flow took 5 min
41 s to the final stage.

.. list-table:: Flat clock arrival against the core registers' mean (ps)
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - layout
     - lanes at SS
     - lanes at FF
     - skew SS
     - insertion SS
   * - R11 (09667f7)
     - +27.8 to +31.8
     - +28.0 to +31.3
     - 69.2
     - 545.4
   * - R12 trial
     - -9.5 to -7.8
     - +11.0 to +12.3
     - 35.9
     - 520.4

.. list-table:: Flat timing, worst slack setup / hold (ps)
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - layout
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - R11 (09667f7)
     - -8.3 / +21.0
     - +41.8 / +9.1
     - +128.4 / +30.3
     - +274.0 / +2.6
   * - R12 trial
     - +20.9 / +16.5
     - +42.9 / +6.5
     - +134.4 / +32.3
     - +257.8 / +9.2

The top alone gave +25.9 ps of setup and +10.4 ps of hold, within 5 ps and
4 ps of flat timing. Lane pin by lane pin, the link slacks with the lane read
as its timing model and as its routed netlist (``make lane-links``) differ
by 6.4 ps at most at SS (``u_lane3/band_data*`` hold, 157.1 against
150.7 ps) and 2.9 ps at FF. The lane's timing model therefore carries the
links correctly; only the latency that the top read from it was wrong.

Hold buffers of the top: 319.9 um2 (3.78% of the cell area) on R11 and
336.5 um2 (3.96%) on the trial. The output ports no longer get pads of their
own (45 in ``func`` and 4 in ``shift`` on R11), but the ``shift`` pads rose
from 194 to 363. In ``shift`` the bypass clocks the control registers about
36 ps before the core registers, which now sit later, so more
control-to-core paths need a delay cell. The scan-input hold pads come from
the hold repair itself and were not removed by hand.

Not done: the balance is still set at the placement estimate, so the 6.5 ps
that routing adds at the lane pins is not corrected.
