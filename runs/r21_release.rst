R20 and R21: release 1.2 from ``make release``
==============================================

R20: a clean build that failed two checks
-----------------------------------------

``make release RUN=R20 THREADS=8`` ran on a clean clone of 17df4f5 with an
empty build folder, from 08:59 to 10:33. It rebuilt the lane and the 1.1
top, which matched every sum in ``eco/start.sha256``, and the ECO, whose
routed DEF and netlist are the bytes of R19's (``5c6042c6...``,
``b41cc48c...``). The lane ended in ``SIGNOFF PASS fdt_lane: 29 passed``,
and every project script passed, but the top failed::

   FAIL  levels       0 of 1 items passed, 0 s
        fail fdt_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       16 of 17 items passed, 0 s
        fail power_mw: 48.053, recorded as 256.26 (within 5.13)
   SIGNOFF FAIL fdt_top-eco (not signed off): 30 passed; failed: levels, record

``eco-base`` made ``BLOCK=fdt_lane gds`` after the lane's sign-off, and a
new stream of the GDS has new dates in its headers. The top's ``levels``
then found no lane run on that GDS, and the top's power left the lanes
out (48.1 of 256.3 mW). ``eco-base`` now streams the lane only when its GDS
is missing (c0b019f).

R21: release 1.2
----------------

``make release RUN=R21 THREADS=8`` ran on c0b019f in R20's build folder,
from 10:35 to 11:31. Every layout stage found its inputs unchanged, so the
layouts are R20's clean build. From ``build/views/RELEASE.txt``::

   release record of run R21
   commit c0b019feb211560e0c704948542499c06f4d3ec7
   fdt_lane: SIGNOFF PASS, release bars yes, sign-off 1.6d
   fdt_top-eco: SIGNOFF PASS, release bars yes, sign-off 1.6d
   sign-off flow with the project's scripts: exit 0
   start database of a later change (SHA-256, file; also START.sha256)
     5c6042c63c3bc28295b2d904a59e000ea992d075691d942fb04e25aee15e0f89  build/eco/fdt_top/6_final/final.def
     b41cc48c23442bd8512ef81f93e97b71175cadc6e2f912246ad4c90f7fcf38ac  build/eco/fdt_top/6_final/final.v
   result: release passes

::

   SIGNOFF PASS fdt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fdt_top-eco: 32 passed; not applicable: antenna, rebuilt

The top's figures are R19's: setup +20.8 ps, hold +6.5 ps, 256.26 mW, and
flat timing ``func`` SS +13.5 / +7.5 ps, ``func`` FF +48.1 / +2.0 ps,
``shift`` SS +222.1 / +31.1 ps, ``shift`` FF +264.3 / +6.2 ps (setup /
hold). Scan shift, the floorplan and spare checks on the ECO's layout, the
flat clock closure, the lane links, the power-up check on the patched RTL
and the views' checks passed.

Against the views of R18, the 12 lane views have the same SHA-256, and so
has the top's LEF abstract. The top's GDS, netlists, SPEF, timing models
and written constraints changed.

Not done: a second whole release from an empty build folder at c0b019f.
R20 was that build at 17df4f5, and c0b019f changes only when ``eco-base``
streams the lane.
