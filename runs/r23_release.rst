R23: release 2.0 from ``make release``
======================================

``make release RUN=R23 THREADS=8`` ran on a clean clone of 302229d with an
empty build folder, from 18:12 to 19:29. It synthesized and laid out both
levels from the sources, signed both off with the release bars, ran the
project's scripts and wrote the views. The routed DEFs of the lane and the
top are byte for byte those of the working build R22. From
``build/views/RELEASE.txt``::

   release record of run R23
   commit 302229d7220f28062ca63e40fff8b760c16f6ff4
   fdt_lane: SIGNOFF PASS, release bars yes, sign-off 1.6d
   fdt_top: SIGNOFF PASS, release bars yes, sign-off 1.6d
   sign-off flow with the project's scripts: exit 0
   start database of a later change (SHA-256, file; also START.sha256)
     295319f35694053a521d90b950465889542f5069e67aa9740c26152619d1c7d5  build/fdt_top/6_final/final.def
     89b492740fa53a076b33ec3c56a77a21c26229fc2b8aa1bb0b0bbee954104787  build/fdt_top/6_final/final.v
   result: release passes

::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdt_top: 31 passed; not applicable: frozen, antenna, rebuilt

The ``record`` check of both levels compared the run's figures with
``runs/signoff.csv`` as R22 wrote them, and passed. ``eco/start.sha256`` now
holds the nine sums of the record's start database.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - R21 (release 1.2)
     - R23 (release 2.0)
   * - engine power, ``power_mw``
     - 256.26 mW
     - 221.33 mW
   * - lane power, own bench
     - 52.05 mW
     - 46.90 mW
   * - sign-off setup / hold, lane
     - +35.2 / +13.0 ps
     - +15.8 / +12.6 ps
   * - sign-off setup / hold, top
     - +20.8 / +6.5 ps
     - +19.3 / +8.0 ps
   * - flat ``func`` SS, FF (setup / hold)
     - +13.5 / +7.5, +48.1 / +2.0 ps
     - +9.3 / +6.5, +47.4 / +7.7 ps
   * - flat ``shift`` SS, FF (setup / hold)
     - +222.1 / +31.1, +264.3 / +6.2 ps
     - +232.3 / +34.2, +264.0 / +9.6 ps
   * - core insertion and skew, flat, SS
     - 515.3 / 36.7 ps
     - 551.3 / 72.0 ps
   * - divided clock insertion, flat, SS
     - 545.5 ps
     - 553.9 ps
   * - views against flat timing, largest optimism
     - 6.5 ps (hold, FF)
     - 1.5 ps (hold, FF)

The scan shift of both levels, the floorplan checks, the spare check (282
spares, reach 129.0 um), the lane links, the power-up check and ``make
check-duty`` passed in the same run. Every view changed against release
1.2 (``doc/integration.rst``).

Not done in this run: the TT timing model is not compared with flat timing,
and no second release build was made.
