Release 1.3
===========

Release 1.3 is commit ``dd5b6cd``: the layouts of release 1.2 unchanged, and
a mended bench. **No level is signed off.** The bench's die model now keeps
rules 5 and 10 of the Interface specification (Link rules) in every state,
which mends the speed grade's two bench faults of release 1.2 (review rows
BF-1 and BF-2), and with it the bench shows a fault of the block: ``smlc``
drops a packet-not-accepted that arrives in the flit right after the fifth
copy of a link-response (BF-3). Run ``registers`` fails on it on every level,
on the RTL and on both netlists, and the coverage and mutant checks cannot
run while a run fails. The RTL of the released revisions is not changed in
this release, so these items stand in ``signoff/pending`` for every level
and the release goes on with what passes. The causes are in
``bench-faults-cause.rst`` and the fix, its directed runs and the phase runs
in ``bench-fix.rst``.

The commits after ``dd5b6cd`` add the records of the fix and of this release,
the integration notes' paragraph on the die's repeat, and the README; they
change no source, constraint, limit, pending item or layout script. One of
them tidies the bench's code (``force_run`` built on ``force_events_at``, an
unread counter removed, a configuration write through ``write_config``):
the twelve runs and the two directed runs alone, at 0.7407 and 0.6667 ns,
print the same logs before and after it.

Make signoff on a clean checkout
--------------------------------

``make signoff THREADS=4`` ran in a fresh clone of ``dd5b6cd`` beside the
locked limits, with an empty build folder, in 97 min 30 s. It rebuilt the
three levels to GDS, ran the whole sign-off of each, the own checks of each
and the grade's drop-in check. The verdict, item and note lines of its log
are in ``excerpts/make-signoff-dd5b6cd.txt``, with the worst items of each
level's report.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - own checks
   * - ``smlc`` (base)
     - SIGNOFF OPEN (not signed off)
     - 25 passed, lock and record (25 of 25) among them; open: bench (15 of
       16), gatesim (22 of 24), coverage, mutants, each on the listed items
       of ``registers``
     - scan shift, four-state reset, targets (SLVT 5.8% of 73,933 cells),
       equivalence (20 s): PASS
   * - ``smlc_eco`` (second revision)
     - SIGNOFF OPEN (not signed off)
     - 26 passed, equiv, frozen (11 of 11) and record (26 of 26) among
       them; ECO added 83,
       removed 11, moved 0 (limit 300); open: the same four, on the same
       items
     - scan shift, four-state reset, targets (SLVT 5.8% of 74,005 cells),
       equivalence of the final and the reference netlist: PASS
   * - ``smlc_1500`` (speed grade)
     - SIGNOFF OPEN (not signed off)
     - 25 passed (slack, clocks, constrained, sdc, ir, power, drc, lvs,
       routing, equiv, rtl and record (25 of 25) among them); open: the same
       four, on
       the same items
     - scan shift, four-state reset, targets (SLVT 7.1% of 75,554 cells),
       equivalence: PASS; drop-in: PASS

The open items of each level, from its report::

   bench    fail run/test=registers: BENCH FAIL (2 errors)
   gatesim  fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors)
   gatesim  fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors)
   coverage error run: run test=registers of smlc_tb does not pass
   mutants  error run: with no mutant on, run test=registers of smlc_tb does not pass on the RTL as Yosys reads it

The two errors of ``registers`` are those of BF-3: ``NOT_ACCEPTED`` reads 5
for the four events 1, 5 and 13 cycles apart, and the directed refusal after
the link-response gets no link-request within 32 cycles. ``link_errors``
passed on every level, on the RTL (14 latencies, all without contention,
the longest 7 cycles) and on both netlists from all four starts (10 to 17,
all without contention, within 8 cycles).

Worst items from the reports, the same as release 1.2's::

   smlc      setup/func/SS +57.1 ps   hold/func/FF +6.9 ps   port skew 9.2 ps   drop VDD 2.95 %   244.6 mW
   smlc_eco  setup/func/SS +56.2 ps   hold/func/FF +8.4 ps   port skew 9.2 ps   drop VDD 2.95 %   244.6 mW
   smlc_1500 setup/func/SS +3.2 ps    hold/func/FF +4.9 ps   port skew 6.4 ps   drop VSS 2.34 %   271.5 mW

The grade's drop-in check against the base's final layout passed as in
release 1.2 (+1.70, -1.67, +3.69 and +1.31 ps; 1,794 items, 0 differ).

Checksums
---------

The final DEF and netlist of the base and of the grade from this build have
the sums in ``release-1.1.sha256`` and ``release-1.2.sha256``, which CI
checks on every landing; the second revision's are those of release 1.2
(``0a36ecb4…`` and ``a338fbc2…``).

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` in the same checkout, one level
at a time, after ``make signoff``. The bars let no item stay open in
``signoff/pending``, so each level fails on the same four checks, and on
nothing else. The verdict, item and note lines are in
``excerpts/release-LEVEL-dd5b6cd.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``smlc``
     - SIGNOFF FAIL: 25 passed; failed: bench (15 of 16), gatesim (22 of
       24); error: coverage, mutants, each on ``registers`` (BF-3)
     - 25 min 47 s
   * - ``smlc_eco``
     - SIGNOFF FAIL: 26 passed; the same four, on the same run
     - 23 min 55 s
   * - ``smlc_1500``
     - SIGNOFF FAIL: 25 passed; the same four, on the same run
     - 26 min 1 s

Hand-off
--------

``make handoff THREADS=4`` in the same checkout, after the release runs, in 2
min 26 s (``excerpts/handoff-dd5b6cd.txt``): each level's four timing models
(function and scan shift, slow and fast, each written in a session with one
corner) agree with the flat block within 1 ps on 80 arcs, the LEF read-back
passes with 0 faults, the grade's models and SDC are at 666.7 ps, and the
grade's views compare with the base's with 0 differences in size, 798
signal and 2 supply pins and pin order, and 16 ``link_clk`` tree tables
within 5 ps (worst -4.39 ps). The same as release 1.2.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2 (``d4aee17``)
     - release 1.3 (``dd5b6cd``)
   * - ``smlc`` whole sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF OPEN, 25 passed; bench, gatesim, coverage, mutants open on
       BF-3
   * - ``smlc_eco`` whole sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN, 26 passed; the same four open on BF-3
   * - ``smlc_1500`` whole sign-off
     - SIGNOFF OPEN, 25 passed; bench, gatesim, coverage, mutants open on
       the die model's status spacing (BF-1) and on ``link_errors`` from seed
       2 (BF-2)
     - SIGNOFF OPEN, 25 passed; the same four open, on BF-3 alone
   * - ``registers``, RTL, every level
     - pass at 0.7407 ns; fails at 0.6667 ns, 15 errors of the die's own
       status spacing
     - fails at both, 2 errors (BF-3); the die's status spacing holds, also
       in the directed part from 110 flits into its interval
   * - ``link_errors``, grade's final netlist, seed 2
     - fails: 4 latencies measured
     - passes: 10 measured, all without contention
   * - ``link_errors``, fewest latencies over both netlists of every level and
       four starts
     - 4
     - 10
   * - coverage, mutants (base)
     - 97.9% lines, 97.3% branches; 30 of 30 and 19 of 20 (release 1.1's
       run of ``2fc3416``, repeated in release 1.2)
     - not measured: ``registers`` fails
   * - release bars
     - PASS (base, second revision), FAIL (grade)
     - FAIL on all three, on BF-3 alone
   * - final DEF and netlist, base and grade
     - release 1.2's sums
     - the same sums
   * - timing, layout, power, drop-in figures
     - as above
     - the same

What stays open
---------------

- BF-3, the block's dropped refusal, on every level: ``registers`` on the
  RTL and both netlists, and the coverage and mutant checks that it stops.
  Mending it is a change of the RTL of every released revision.
- Coverage and mutants with the mended bench are not known on any level.
- The mutant M-95 (changes no output; last judged with release 1.2's
  bench), the reset-assertion crossing taken on its reason, the estimates
  that rest on the register files' typical-only Liberty, the thin hold
  margins (+6.9, +8.4 and +4.9 ps at FF), and what sign-off's notes say its
  checks leave out (README, Status).
