R10: shift-mode hold of the control registers, three trials
===========================================================

The layout of R09 (run 10, commit fcb8c96) misses hold in ``shift`` at FF
by up to 17.8 ps at 352 scan inputs, all on paths from control registers,
which the divider's bypass clocks about 100 ps before the core registers in
that mode. Three changes were tried on top of it, each in a build folder of
its own. None is in the flow, which still builds run 10.

.. list-table::
   :header-rows: 1
   :widths: 8 40 12 12 12 16

   * - trial
     - change
     - final WNS (ps)
     - hold (ps)
     - shift hold (ps)
     - hold buffers
   * - run 10
     - (reference)
     - +1.2
     - +5.3
     - -10.2
     - 1,026 um2, 11.1%
   * - C
     - the ECO also repairs hold in ``shift``, and moves a cell off the
       router's markers
     - -267.2
     - +5.2
     - +10.2
     - 1,203 um2, 12.8%
   * - D
     - no gating check on the bypass cell
       (``set_disable_inferred_clock_gating``), bypass padded to the
       functional arrival
     - stopped at the tree
     -
     -
     -
   * - E
     - gating check kept with a hold margin of -100 ps, bypass padded
       (5 pads), ECO as in C
     - -15.6
     - +2.0
     - +10.1
     - 1,124 um2, 12.0%

Figures are the flow's own (SS for setup, SS and FF loaded for hold).

- C. The shift-mode repair put 2,829 delay cells on control-to-core paths,
  and the functional mode, which times the same wires against one core
  cycle, then missed setup by 267 ps. The marker step moved
  ``_71013_`` (an ``OAI31xp67`` mirrored against its neighbour) by two
  sites, and the router then reported no violation.
- D. Without the gating check, the timer placed the control clock about
  half a period late: the control registers read 922 ps in ``func`` against
  505 ps before, the gated registers up to 2,099 ps, and the trial was
  stopped. The early sign-off had accepted the constraint itself.
- E. Five pads brought the control registers to 495 ps in ``shift`` against
  468 ps in ``func`` after the tree. Global route then read 30.4 ps of hold
  misses, and the ECO's repair added 7,456 delay cells, which took setup to
  -15.6 ps and the hold buffers to 12%.

Next: keep the bypass as in E, but balance the functional control tree to
the core target after the pads (468 ps against a core target near 505 ps
after the tree in E), and repair hold
in ``shift`` with the core-to-control crossings only; adopt the marker step
with it.
