Runs
====

One row for each run that reached a stage worth recording. Figures are at the
slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's
uncertainty unless the record says otherwise. Each record gives the failing
paths or report lines, the diagnosis and the fix that followed.

.. list-table::
   :header-rows: 1
   :widths: 8 12 18 9 9 9 9 6 12 8

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - R01
     - lane x3
     - synthesis, ``N_WIN`` 2, 3, 4
     - +3, +2, -3 (estimate)
     -
     -
     -
     -
     - 13,189 / 14,153 / 15,154 um2
     - ``r01_lane_sizing.rst``
   * - R02
     - top (RTL)
     - bench, workload
     -
     -
     -
     -
     -
     - slot use 71 to 82
     - ``r02_slot_use.rst``
   * - R03
     - lane
     - GDS and abstract
     - +24.1
     - 0
     - +13.3
     - 0
     - 0
     - 5,515 um2 cells, 52.8%
     - ``r03_lane_first_layout.rst``
   * - R04
     - top (stand-in)
     - detailed route
     - -66.4 (clock tree)
     - -1,051
     - +1.0 (FF)
     - 0.098 (placement)
     - 0
     - 65.9%
     - ``r04_top_trial.rst``
   * - R05
     - lane
     - sign-off
     - +35.2 (sign-off)
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 5,561 um2 cells, 54.1%
     - ``r05_lane_signoff.rst``
   * - R06
     - top
     - assembled GDS
     - -527.6
     - -143,500
     - +10.3
     - 0.0995 (placement)
     - 3
     - 9,945 um2 cells, 69.6%
     - ``r06_top_first_route.rst``
   * - R07
     - lane
     - SIGNOFF PASS
     - +35.2
     - 0
     - +13.0 (FF)
     - 0
     - 0
     - 5,561 um2 cells, 54.1%
     - ``r07_lane_signoff_pass.rst``
   * - R08
     - top
     - sign-off, stopped in DRC
     - +9.8 (flow); sign-off setup met
     - 0
     - -0.5 (sign-off, shift FF)
     - 0.0991 (placement)
     - 3
     - 9,240 um2 cells, 69.2%
     - ``r08_top_clock_and_hold.rst``
   * - R09
     - top
     - sign-off
     - +1.2 (flow)
     - 0
     - see record
     - 0.0991 (placement)
     - 3
     - 9,252 um2 cells, 69.2%
     - ``r09_top_gates_on_routed_wires.rst``
   * - R10
     - top x3
     - GDS (trials C, E), tree (D)
     - -267.2, -15.6
     -
     - +5.2, +2.0 (flow)
     -
     - 0 after the marker step
     - 9,429 / 9,362 um2 cells
     - ``r10_top_shift_hold_trials.rst``
   * - R11
     - top
     - sign-off
     - +11.0 (flow); sign-off setup met
     - 0
     - +10.1 (flow, both modes)
     - 0.0967 (placement)
     - 0
     - 8,454 um2 cells, 68.8%
     - ``r11_top_grid_scan_divider.rst``
   * - R12
     - top (trial)
     - final, flat timing
     - +25.9 (flow); flat +20.9
     - 0
     - +10.4 (flow); flat +6.5
     - 0.0947 (placement)
     - not run
     - 8,502 um2 cells, 68.8%
     - ``r12_lane_latency_balance.rst``
   * - R13
     - both
     - ``make signoff`` from a clean clone, then ``--release``: SIGNOFF PASS at both levels
     - +33.7 (sign-off); flat +20.9
     - 0
     - +7.7 (sign-off); flat +6.5
     - 0.0947 (placement)
     - 0
     - 8,502 um2 top, 5,562 um2 lane
     - ``r13_release_signoff.rst``
   * - R14
     - both
     - ``make release`` from a clean clone: SIGNOFF PASS with the release bars at both levels, views written and checked
     - +33.7 (sign-off); flat +20.9
     - 0
     - +7.7 (sign-off); flat +6.5
     - 0.0947 (placement)
     - 0
     - 8,502 um2 top, 5,562 um2 lane
     - ``r14_release_views.rst``
   * - R15
     - both (R14 build)
     - the new benches: lane sign-off with ``--record``, top function, power and IR checks
     - +35.2 lane (sign-off)
     - 0
     - +13.0 lane (sign-off)
     - unchanged
     - 0
     - unchanged
     - ``r15_bench_record.rst``
   * - R16
     - both
     - ``make release`` from a clean clone: release 1.0.1, SIGNOFF PASS with the release bars at both levels, views checked against flat timing
     - +33.7 (sign-off); flat +20.9
     - 0
     - +7.7 (sign-off); flat +6.5
     - 0.0947 (placement)
     - 0
     - 8,502 um2 top, 5,562 um2 lane
     - ``r16_release.rst``
   * - R17
     - top (R16 lane)
     - spare cells in the top, rebuilt from the floorplan three times: tie cell and net of one name, lane 3 link budget 430.4 of 420 ps, then all checks run pass and ``--record``
     - +20.8 (sign-off); flat +13.5
     - 0
     - +6.5 (sign-off); flat +2.1
     - 0.0947 (placement)
     - 0
     - 8,571 um2 top
     - ``r17_spare_base.rst``
   * - R18
     - both
     - ``make release`` from a clean clone: release 1.1, SIGNOFF PASS with the release bars at both levels, spare check passes, a second clean build gives the same routed top
     - +20.8 (sign-off); flat +13.5
     - 0
     - +6.5 (sign-off); flat +2.1
     - 0.0947 (placement)
     - 0
     - 8,571 um2 top, 5,562 um2 lane
     - ``r18_release.rst``
   * - R19
     - top
     - release 1.2 metal-only ECO on the 1.1 top, 9 spares, 21 nets rerouted; SIGNOFF PASS ``fdt_top-eco`` (31 checks, ``frozen`` holds base layers, placement, clock tree, pins and V7 to M9)
     - +20.8 (sign-off); flat +13.5
     - 0
     - +6.5 (sign-off); flat +2.0
     - -
     - 0
     - 8,571 um2 top
     - ``r19_eco_box_misses.rst``
   * - R20
     - both
     - ``make release`` from a clean clone of 17df4f5: lane PASS, top FAIL on ``levels`` and ``record`` (the lane's GDS streamed again after its run)
     - +20.8 (sign-off)
     - 0
     - +6.5 (sign-off)
     - -
     - 0
     - 8,571 um2 top
     - ``r21_release.rst``
   * - R21
     - both
     - ``make release`` at c0b019f in R20's build: release 1.2, SIGNOFF PASS ``fdt_lane`` (29) and ``fdt_top-eco`` (32)
     - +20.8 (sign-off); flat +13.5
     - 0
     - +6.5 (sign-off); flat +2.0
     - -
     - 0
     - 8,571 um2 top, 5,562 um2 lane
     - ``r21_release.rst``
   * - R22
     - lane
     - gated memories, ECO stage without shared shift-mode hold cells; SIGNOFF PASS ``fdt_lane`` (28 checks), 46.90 mW
     - +15.8 (sign-off)
     - 0
     - +12.6 (sign-off)
     - -
     - 0
     - 5,550 um2
     - ``r22_memory_clock_gates.rst``
   * - R22
     - top
     - gated memories, five layouts: balance and output hold fixed, then the last route violations; fourth layout FAIL on ``routing`` only, 221.33 mW
     - +19.3 (sign-off); flat +9.3
     - 0
     - +8.0 (sign-off); flat +7.7
     - -
     - 5, then 0
     - 8,675 um2
     - ``r22_memory_clock_gates.rst``
   * - R23
     - both
     - ``make release`` from a clean clone of 302229d, empty build: release 2.0, SIGNOFF PASS ``fdt_lane`` (29) and ``fdt_top`` (31), 221.33 mW
     - +19.3 (sign-off); flat +9.3
     - 0
     - +8.0 (sign-off); flat +6.5
     - -
     - 0
     - 8,675 um2 top, 5,550 um2 lane
     - ``r23_release.rst``
   * - R24
     - lane
     - R22's layout rebuilt unchanged; SIGNOFF PASS ``fdt_lane`` (29 checks), the top's bench with synchronizers at clock edges
     - +15.8 (sign-off)
     - 0
     - +12.6 (sign-off)
     - -
     - 0
     - 5,550 um2
     - ``r24_reset_synchronizers.rst``
   * - R24
     - top
     - resets at clock edges, ``FRAME_DONE`` across a core reset; every check but ``record`` passed (wire length and excepted endpoints moved with the change, then recorded), 221.12 mW
     - +17.1 (sign-off); flat +10.1
     - 0
     - +6.7 (sign-off); flat +4.1
     - -
     - 0
     - 8,585 um2
     - ``r24_reset_synchronizers.rst``
   * - R25
     - both
     - ``make release`` from a clean clone of 608a069, empty build: release 2.1, SIGNOFF PASS ``fdt_lane`` (29) and ``fdt_top`` (31), 221.12 mW
     - +17.1 (sign-off); flat +10.1
     - 0
     - +6.7 (sign-off); flat +4.1
     - -
     - 0
     - 8,585 um2 top, 5,550 um2 lane
     - ``r25_release.rst``
