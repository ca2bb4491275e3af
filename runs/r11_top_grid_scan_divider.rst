R11: top grid, scan order, control clock and ECO pads
=====================================================

The whole sign-off of R09 (layout of fcb8c96) left the top with static
drop over its 2% share, hold misses in ``shift`` on paths from control
registers, and hold buffers over 10% of the cell area. The top rebuilt on
88d0625 still missed shift hold by 13.4 ps on 18 endpoints and the slew
limit on four pins. Four changes were made, each found by reading the
reports of those layouts.

Causes and fixes
----------------

- IR drop. The drop was 22.8 mV at a staging memory with 12 to 15 mV over
  the cells around it, although a bump lay 15 um away, and it grew across
  the top from west to east. The M8 and M9 mesh had straps of 1.6 um every
  25 um per rail, and each memory had M5 straps every 5.4 um. M8 and M9
  carry power only, so their straps now take the kit's widest wire (2 um)
  every 12.5 um, M7 straps are twice as many (10.8 um), and memories get M5
  straps every 2.16 um as in the lane (c7290f7). The bumps keep their 50 um
  grid.
- Hold buffers. In the netlist of 88d0625, 7,679 of the top's 12,900 scan
  inputs had delay cells in front of them (12,617 cells). The chains had
  been ordered by location alone, so neighbours sat on different clock nets
  and leaf buffers. The chains now take a strip's registers clock net by
  clock net and each net's registers in bands of eight rows (258e2c2).
- Control clock. At FF the control registers arrived 94 ps before the core
  registers (229 against 323 ps), but 16 ps after them at SS: the divider
  hung on the clock port ahead of the trunk, with cell pads behind the mux
  to catch up at SS, and the core path is mostly trunk wire, which is not
  faster at FF. Hold repair padded the control-to-core paths by up to
  150 ps, and a trial with the new scan order missed setup by 59.1 ps on
  them (``u_ctl_regs.commit_req`` to ``u_frame_ctl.lane_write_data[3]``,
  seven delay cells in the path). The divider's tap now hangs on the trunk
  beside the register tap (cedc084).
- Shift hold and slew. The ECO gives each pin that misses hold in
  ``shift`` at FF a delay cell of its own where its functional setup slack
  covers it, and the last electrical repair keeps 10% of the slew limit in
  hand (9896484). Flat timing of that layout then missed hold at outputs by
  up to 14.8 ps, since the ports are timed against the mean of every
  register of the block, which lies about 20 ps after that of the top's own
  registers at FF. Outputs now keep a hold margin of 30 ps in both modes
  (09667f7).

Runs
----

All on the synthesized top of 76c2214 and the lane abstract of R07, with
``THREADS=8``. Trial layouts were built in folders of their own
(``build/top_s3``, ``build/top_s5``, ``build/top_s6``); the last became
``build/fdt_top``.

.. list-table:: Flow's own figures, final stage (SS setup, SS and FF hold)
   :header-rows: 1
   :widths: 30 12 10 12 12 12 12

   * - layout
     - WNS (ps)
     - hold (ps)
     - shift hold (ps)
     - cell area (um2)
     - hold buffers (um2)
     - clock skew, flat SS (ps)
   * - R09 (fcb8c96)
     - +1.2
     - +5.3
     - -10.2
     - 9,252
     - 1,026 (11.1%)
     - 52.8
   * - 88d0625, rebuilt
     - +6.5
     - +9.2
     - -8.0
     - 9,385
     - 1,123 (12.0%)
     - 52.5
   * - grid and scan order (trial s3)
     - -59.1
     - +6.3
     - -15.7
     - 8,564
     - 393
     -
   * - and the divider on the trunk, shift pads (9896484)
     - +11.0
     - +10.1
     - +10.1
     - 8,451
     - 302 (3.6%)
     - 64.0
   * - and the output margin (09667f7)
     - +11.0
     - +10.1
     - +10.1
     - 8,454
     - 320 (3.8%)
     - 64.0

The scan-order trial went through the clock tree with -178.0 ps (against
-191.6 ps before) and 222 um2 of hold buffers (against 680). The divider
change then took the clock tree stage to -40.2 ps and 150 um2. The ECO of
9896484 padded 154 pins in ``shift``, then 40, then none; that of 09667f7
also 45 outputs in ``func`` and 4 in ``shift``. Global placement ended at
an overflow of 0.0967, global route had none, and the router counted no
violation (it left out two end-of-line keep-outs on M2 between cells,
which sign-off's routing check passes).

Clock closure of 09667f7 (``make clock-closure-top CLOCK_STAGE=6_final``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - insertion, latest sink (limit 595 ps)
     - 540.3 ps
     - 350.8 ps
   * - skew, registers, memories and lanes (limit 100 ps)
     - 64.0 ps
     - 54.1 ps
   * - core and control registers' means
     - 498.2 and 524.1 ps
     - 311.7 and 310.6 ps
   * - lanes against the core mean
     - +24.6 to +28.4 ps
     - +27.4 to +30.4 ps
   * - memories against the core mean
     - -15.8 to +4.4 ps
     - -15.1 to +9.8 ps
   * - ``clk_ctl`` latest sink (limit 714 ps)
     - 549.0 ps
     - 330.3 ps
   * - hold buffers (limit under 10%)
     - 3.78% of the cell area
     -

Flat timing of 09667f7 (``make flat-timing``), setup and hold WNS in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - SS
     - FF
   * - ``func``
     - -8.3 / +21.0
     - +41.8 / +9.1
   * - ``shift``
     - +128.4 / +30.3
     - +274.0 / +2.6

On 9896484, before the output margin, the same script gave hold -1.9 ps in
``func`` (``box_data[3]``) and -14.8 ps in ``shift`` (``ctl_rvalid``) at
FF. The scan shift simulation through the lanes' netlists passes on both
layouts (four chains of 11,477 registers), and so does the top floorplan
check.

Sign-off
--------

On 9896484, ``signoff run signoff/fdt_top.toml -j 4`` passed lock, size,
placement, structure, design, grid, equiv, crossings, coverage, bench,
parasitics, electrical, slack, power, corners, rtl, lvs, macros,
exceptions, constrained, clocks, sdc, routing and ir, apart from the
pending rows of slack, electrical and IR, which no longer had anything to
hold. IR drop was 1.20% on VDD and 1.37% on VSS (8.4 and 9.6 mV). The run
was stopped in its DRC and gate-level steps to judge 09667f7 instead.

On 09667f7, the whole run ``signoff run signoff/fdt_top.toml -j 4`` (3 h 5
min) passed 28 checks, among them slack in both modes at SS, TT and FF
(worst setup +9.1 ps at ``scan_in[1]`` into lane 0, worst hold +5.7 ps),
electrical (worst slew 0.241 ns against 0.32), routing, IR drop (1.20% on
VDD and 1.37% on VSS, at a memory clock buffer), LVS, DRC (0 violations),
gatesim (every run from three random starts and from all ones, on both
netlists), mutants (26 of 30 and 17 of 20) and coverage (98.3% of lines,
96.2% of branches). It ended in ``SIGNOFF FAIL`` on two checks:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail fdt_lane: no run of its own has judged this GDS
    FAIL  record       13 of 17 items passed, 0 s
            fail power_mw: 47.977, recorded as 254.2 (within 5.08)

Both come from the way it was run, not from the layout. The lane's whole
sign-off was started alongside it, to judge the lane on the new bench, and
emptied ``build/signoff/fdt_lane`` while the top's run read it. The top's
power check then found no lane run and left the lanes' 4 x 51.43 mW out
(its note says so), and levels found no lane report. The lane's run ended
in ``SIGNOFF PASS fdt_lane: 28 passed``, and ``--only levels`` on the top
afterwards passed. The other three record misses are the figures of the new
layout against those recorded for R09 (cell area 8,454 against 9,252 um2,
wire 625,510 against 728,903 um, hold slack +5.7 against -17.8 ps), since the
whole run was not given ``--record``.

With the lane's report in place, ``signoff run signoff/fdt_top.toml --only
size,placement,bench,slack,power,routing,ir,levels,record --record -j 6``
on the same layout passed every check it ran: power counted the lanes
(253.7 mW in all), IR drop stayed at 1.20% and 1.37%, levels passed, and
the figures went into ``runs/signoff.csv``. So every check of the sign-off
has passed on 09667f7, but in two runs, and no single run has yet ended in
``SIGNOFF PASS fdt_top``. The next whole run needs the lane's report left
alone while it runs.

A further trial kept the setup and electrical repairs off the delay cells
(``HB*`` on the don't-use list except during hold repair), in a checkout of
its own. It ended at +16.6 ps of setup and +10.2 ps of hold in the flow's
view, with 4.3% of hold buffers, and its flat timing moved the misses
rather than ending them: setup -2.0 ps in ``func`` at SS from
``noc_arready``, and hold -5.6 ps in ``shift`` at FF at ``ctl_rdata[7]``.
Both are port paths, and both come from the same cause as the output
margin above: the top's registers end 25 to 30 ps before the lanes'
registers, so the mean that the ports are timed against moves by about
20 ps between the top's view and the flat one. It was not adopted. Aiming
the top's taps at the lanes' measured arrival, rather than at the lane
pin plus the abstract's latency (242.9 ps, where the flat lane reads about
251 ps), is the next change to try.

Open: the flat setup miss of ``func`` at SS, on the path from
``scan_in[1]`` through lane 0's scan-input hold pads to
``u_lane0/u_band_rx.data_q[119]/SI``. That path captures nothing while
``scan_en`` is 0, and the top alone, timing it by the lane's Liberty, meets
it. A delay cell (``HB1xp67``, 83 ps at SS) stands as a buffer in the top's
part of it, put there by the setup repair, which may take delay cells for
buffers.
