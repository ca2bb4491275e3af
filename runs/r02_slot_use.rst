R02: slot use of the workload
=============================

The workload run of the bench (``+test=workload +case=workload``, fixed NoC
latency of 12 cycles, no back-pressure) measured ``slot_use_pct`` 71 with two
windows, against the goal of at least 80. A scratch probe in a copy of the lane
counted every lane cycle by what it did, and its live-slot count matched
``PERF_SLOTS`` exactly.

Cause
-----

- After the sequencer held every window of a row dead, the walker still
  issued the rest of the current word and the word in flight, and then
  fetched word 0 again: 8.8% of lane cycles issued for dead windows only, and
  2.0% were restart bubbles.
- The builder could run only 8 rows ahead of the window row, also across a
  band boundary, so the next band's first 24 rows were written only after the
  current band ended, and the walker waited for them.
- Row writes and corner reads took cycles inside the rows.

Fix
---

- The walker drops the rest of a row once every window is dead and fetches
  word 0 of the next row in the same cycle.
- Row writes and corner reads go into the empty cycles at a row start.
- The builder's bound is the memory (``R < w + 60``), and the square-sum queue
  alone keeps the square sums within 8 window rows. The normalizer unit holds
  two results.

The verdict bound, the normalizer row tag and the new grant rules are lane
assertions, active in every run.

Result
------

.. list-table::
   :header-rows: 1

   * - share of lane cycles (four lanes)
     - before
     - after
   * - issue with a live window
     - 75.0%
     - 85.8%
   * - issue with dead windows only
     - 8.8%
     - 0
   * - row writes and corner reads
     - 7.7%
     - 8.9%, mostly in row-start cycles
   * - restart bubbles
     - 2.0%
     - 1.1%
   * - waiting for the normalizer, builder or band link
     - 3.9%
     - 1.5%
   * - idle without a band
     - 2.5%
     - 2.8%

The sign-off's own bench run then gave ``bench_slot_use_pct`` 82 and
``bench_cycles`` 89,058 (``signoff run signoff/fdt_top.toml --only bench``,
13 of 13 items passed). Synthesis still meets 841.75 ps on its layout estimate
with 1 ps to spare, at 30,800 cells.

Open: the word-0 grant rule (a stage that ends on word 0) is exercised only by
a scratch case, and the "first word issues in full" guard needs a band with a
window mask of 0, which the top never sends.
