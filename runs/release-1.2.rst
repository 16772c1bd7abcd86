Release 1.2
===========

Release 1.2 is commit ``d4aee17``: the two revisions of release 1.1 and the
speed grade ``smlc_1500``, the base revision laid out again for ``link_clk``
at 0.6667 ns. The grade is **not signed off**: its bench, coverage, mutant
and gate-level checks stay open on the locked testbench (below), and it is
released from its best routed database with those items in
``signoff/pending``. It has the strict-priority pick only; the starvation
guard of the second revision is not in it.

Make signoff on a clean checkout
--------------------------------

``make signoff THREADS=4`` ran in a fresh clone of ``d4aee17`` beside the
locked limits, with an empty build folder, in 91 min 44 s. It rebuilt the
three levels to GDS, ran the whole sign-off of each, the own checks of each
and the grade's drop-in check. The verdict, item and note lines of its log
are in ``excerpts/make-signoff-d4aee17.txt``, with the worst items of each
level's report. An earlier run of the same commit, whose release runs a
restart of the machine cut off, gave the same verdicts and figures in 94 min
29 s.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - own checks
   * - ``smlc`` (base)
     - SIGNOFF PASS
     - 29 passed, lock and record (25 of 25) among them
     - scan shift, four-state reset, targets (SLVT 5.8% of 73,933 cells),
       equivalence (15 s): PASS
   * - ``smlc_eco`` (second revision)
     - SIGNOFF PASS
     - 30 passed, equiv, frozen and record (26 of 26) among them; ECO
       added 83, removed 11, moved 0 (limit 300)
     - scan shift, four-state reset, targets (SLVT 5.8% of 74,005 cells),
       equivalence of the final and the reference netlist: PASS
   * - ``smlc_1500`` (speed grade)
     - SIGNOFF OPEN (not signed off)
     - 25 passed (slack, clocks, constrained, sdc, ir, power, drc, lvs,
       routing, equiv, rtl and record among them); open: bench, coverage,
       mutants, gatesim, each on a listed item of the locked testbench
     - scan shift, four-state reset, targets (SLVT 7.1% of 75,554 cells),
       equivalence: PASS; drop-in: PASS

Worst items from the reports (``report.json`` of each level)::

   smlc      setup/func/SS +57.1 ps   hold/func/FF +6.9 ps   port skew 9.2 ps   drop VDD 2.95 %   244.6 mW
   smlc_eco  setup/func/SS +56.2 ps   hold/func/FF +8.4 ps   port skew 9.2 ps   drop VDD 2.95 %   244.6 mW
   smlc_1500 setup/func/SS +3.2 ps    hold/func/FF +4.9 ps   port skew 6.4 ps   drop VSS 2.34 %   271.5 mW

The grade's worst setup path is ``axi_wdata[125]`` into the AXI write skid
buffer, and its worst hold path runs from the write packer into a replay
register file's ``wdata_in``, whose hold need comes from the register
file's typical-only view. These are the figures of the run of ``394a05a``
(``make-signoff-1.2.rst``), and the grade's final DEF and netlist have the
same checksums as that run's.

The grade's drop-in check against the base's final layout::

   slow phy mean_ps base 270.59 grade 272.29 difference +1.70 PASS
   slow axi mean_ps base 277.60 grade 275.93 difference -1.67 PASS
   fast phy mean_ps base 161.75 grade 165.44 difference +3.69 PASS
   fast axi mean_ps base 167.14 grade 168.45 difference +1.31 PASS
   reference: die, 798 signal pins, 2 supply pins, 6 keep-out blockages and 38 M9 straps compared
   1794 passed, 0 failed

Checksums
---------

The base's final DEF and netlist from this build keep the sums of release
1.1 (``release-1.1.sha256``), so the options that the stage scripts gained
for the grade leave the released base as it was. ``release-1.2.sha256``
holds the sums of the base's and the grade's final DEF and netlist from this
build, written by ``make release-sums``; CI checks both files on every
landing. The second revision's are ``0a36ecb4…`` (final DEF) and
``a338fbc2…`` (final netlist); CI does not rebuild it.

Release bars
------------

``signoff run signoff/LEVEL.toml --release --out build/signoff/release_LEVEL``
ran on each level in the same checkout and build, one after the other. The
lines are in ``excerpts/release-LEVEL-d4aee17.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict with ``--release``
     - time
   * - ``smlc`` (base)
     - SIGNOFF PASS, 29 checks passed, record 25 of 25
     - 27 min 27 s
   * - ``smlc_eco`` (second revision)
     - SIGNOFF PASS, 30 checks passed, frozen 11 of 11, record 26 of 26
     - 25 min 27 s
   * - ``smlc_1500`` (speed grade)
     - SIGNOFF FAIL (not signed off): 25 passed; failed: bench, coverage,
       mutants, gatesim, on the items that ``signoff/pending`` lists, since
       the release bars let no item stay open
     - 29 min 3 s

Hand-off views
--------------

``make handoff THREADS=4`` then built the views of the three levels in the
same checkout in 3 min 53 s: GDS, LEF, timing models of function and of scan
shift at the slow and fast corners, netlist, SPEF, the SDC of each mode, the
pin order and the scan chains. For each level the four timing models matched
the flat block on 80 arcs within 1 ps, and the LEF check found no fault. The
grade's views were built at its period (its delivered function SDC sets
``link_period`` to 666.7 ps, the base's to 740.7), and their comparison with
the base's passed: the same size, 798 signal and 2 supply pins, 798 pin order
rows, and the 16 ``link_clk`` clock tree tables of the models within 5 ps
(the largest difference -4.39 ps, the grade earlier). The lines are in
``excerpts/handoff-d4aee17.txt``.

The speed grade's open items
----------------------------

Each stands in ``signoff/pending`` with its reason; the testbench is locked
for this job, so none is mended:

- ``bench:run/test=registers``: the die model fails its own check "die: own
  status spacing over 256 flits" in run ``registers`` at 0.6667 ns (cycles
  9339 to 9353, 15 errors). It sends no status for over 256 flits while the
  block's link-request of cycle 9213 waits for the link-response that the
  die model sends at cycle 9349. The check judges the die model's own
  transmitter, and the same run passes at 0.7407, 0.70, 0.68 and 0.66 ns.
- ``gatesim:synth/test=registers`` and ``gatesim:final/test=registers``: the
  same fault on the synthesized and the final netlist.
- ``coverage:run`` and ``mutants:run``: both need run ``registers`` to pass,
  so neither can be measured at 0.6667 ns. The RTL and the bench are the
  base's, whose coverage (97.9% lines, 97.3% branches) and mutants are
  judged in CI at 0.7407 ns.
- ``gatesim:final/test=link_errors``: the run asks for at least five retry
  latencies measured without contention; from the random start state of
  seed 2 the grade's final netlist gave four (the longest 8 cycles, within
  the limit), while seeds 1 and 3, the all-ones start, the RTL and the
  synthesized netlist pass.

The pick's worst slack on the grade's layout is +76.7 ps at 0.6667 ns by the
flow's extraction (``grade-closure.rst``): that is what a starvation guard
could take in the grade's pick later.

What stays open
---------------

- the speed grade's items above, and with them the grade's sign-off;
- the mutant M-95, which changes no output (Design review, section Mutant
  survivors);
- the crossing entry of kind ``other`` (reset assertion), which sign-off
  takes on its written reason without verifying it;
- power, drop and the register files' own timing, which rest on their
  typical-only Liberty and are estimates;
- the thin hold margins (+6.9, +8.4 and +4.9 ps at FF), which the
  integration notes (section Hold margins) describe for a top;
- what sign-off's notes say its checks leave out (DRC on 66 of 330 windows a
  run, LVS without device extraction, the rtl check's points on random
  cycles, static drop with ideal supplies), listed in the README;
- the known weaknesses in the specification (section Known weaknesses) and
  the hand-off views' limits in the integration notes (section Hand-off
  views).
