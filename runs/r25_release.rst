R25: release 2.1
================

``make release RUN=R25 THREADS=8`` ran on a clean clone of 608a069 with an
empty build folder, from 06:19 to 07:46 UTC. It rebuilt both levels from the
committed files, ran the sign-off with the release bars at both levels, the
project's scripts, the hand-off views and their checks.

::

   fdt_lane: SIGNOFF PASS, release bars yes, sign-off 1.6d
   fdt_top: SIGNOFF PASS, release bars yes, sign-off 1.6d
   sign-off flow with the project's scripts: exit 0
   result: release passes

``SIGNOFF PASS fdt_lane: 29 passed`` and ``SIGNOFF PASS fdt_top: 31
passed``, with ``record`` passing against the figures of R22 and of the
re-recorded top figures of R24. Every script of ``make signoff`` passed:
clock closure of the top, flat clock closure, lane links (largest
difference of the model from flat timing 7.8 ps), flat timing in both modes
at SS and FF, scan shift at both levels, the floorplan and spare checks, the
four-state power-up check, the enable duty check (187 top and 9 lane gates)
and the reset edge check (four runs, 23 watches, no change off an edge).
The top's gate-level simulation ran the whole bench of 8b88456, the reset
cases included, on the synthesized and routed netlists from three random
starts and from all ones (24 of 24).

The routed DEFs of both levels are byte for byte those of the working build
R24. The lane's abstract and timing views are byte for byte release 2.0's,
whose sums ``eco/start.sha256`` holds. The top's start sums for a later
metal-only change are in ``build/views/START.sha256`` of this run::

   ce1a10abb040be741ee1d6e52290d6f42e34ca5fd9edb941b0706850467892bb  build/fdt_top/6_final/final.def
   10a6ba2305a7f054874c5457df3508a34df5b02aa552a0fa0fcec11c9861ec8b  build/fdt_top/6_final/final.v

Views
-----

``check-views`` timed the top's model at its ports and passed. Against
flat timing (``views-compare``, 2 ps allowed where flat slack is under
20 ps) the largest optimism was 2.3 ps at SS, where flat slack is over
20 ps, and 0.1 ps at FF. The smallest view slack is hold on the ``box``
outputs at FF, +5.1 ps (flat +5.0 ps). The views' own timing was setup
+18.4 ps and hold +4.1 ps in ``func``, and +259.4 and +30.7 ps in
``shift``.

Not run: the TT model against flat timing, and release 1.2's or 2.0's ECO
stage, which runs at c64cd76.
