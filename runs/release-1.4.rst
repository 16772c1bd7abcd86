Release 1.4
===========

Release 1.4 signs off the base ``smlc``, the second revision ``smlc_eco``
and the speed grade ``smlc_1500`` with the link fix of the link event review
(``link-review.rst``, ``link-fix.rst``) carried into the layouts of release
1.2 as a functional ECO (``fix-eco.rst``). ``signoff/pending`` is empty.

Make signoff on a clean checkout
--------------------------------

``make signoff THREADS=4`` ran in a fresh clone of ``7efd4fe`` beside the
locked limits, with an empty build folder, in 141 min 12 s. It rebuilt
the frozen base and grade to GDS, the fix on each and the second revision on
the fixed base, ran the whole sign-off of each fixed level and of the second
revision, the own checks of each and the grade's drop-in check. The verdict,
item and note lines of its log are in ``excerpts/make-signoff-7efd4fe.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - own checks in the run
   * - ``smlc`` (``build/smlc_fix``)
     - SIGNOFF PASS
     - 30 passed, 4 not applicable (antenna, rebuilt, levels, faults);
       frozen 11 of 11 against the frozen layout, 81 removed gates allowed
     - scan shift, four-state reset, targets (SLVT 6.0% of 74,102 cells)
       and the reference's proof: PASS; the direct proof of the final
       netlist against the RTL: undecided (exit 2 after 823 s)
   * - ``smlc_eco``
     - SIGNOFF PASS
     - 30 passed, the same 4 not applicable; ECO 84 added, 0 moved
       (limit 300)
     - scan shift (chain 2 with the five new flops), four-state reset,
       targets (6.0% of 74,175 cells), the reference's proof: PASS; the
       direct proof: undecided (exit 2 after 591 s)
   * - ``smlc_1500`` (``build/smlc_1500_fix``)
     - SIGNOFF PASS
     - 30 passed, the same 4 not applicable
     - scan shift, four-state reset, targets (7.2% of 75,652 cells), the reference's proof: PASS; the direct proof: undecided (exit 2 after 668 s); drop-in: PASS (insertion delay at the port registers +1.76, -1.65, +3.71 and +1.32 ps from the fixed base's at SS and FF; 1,794 floorplan items, 0 differ)

The final DEF and netlist of the frozen base and grade from this build keep
the sums of releases 1.1 and 1.2, and those of the fixed levels and of the
second revision are ``release-1.4.sha256``, which CI checks beside them.

Worst items from the reports::

   smlc      setup/func/SS +49.8 ps   hold/func/FF +6.3 ps   port skew 9.2 ps   drop 2.95 %   244.7 mW
   smlc_eco  setup/func/SS +49.8 ps   hold/func/FF +5.8 ps   port skew 9.1 ps   drop 2.95 %   244.7 mW
   smlc_1500 setup/func/SS +2.8 ps    hold/func/FF +4.9 ps   port skew 7.0 ps   drop 2.34 %   271.5 mW
   coverage  98.0 % lines, 97.4 % branches on each level (release 1.2: 97.9 % and 97.3 %)
   mutants   30 of 30, and 19 of 20 in control logic on each level; the survivor is M-95

Before and after:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (``dd5b6cd``)
     - release 1.4 (``7efd4fe``)
   * - verdicts
     - SIGNOFF OPEN on all three, open on bench, gatesim, coverage and
       mutants on ``registers``
     - SIGNOFF PASS on all three
   * - setup, func, SS (base, second revision, grade)
     - +57.1, +56.2, +3.2 ps
     - +49.8, +49.8, +2.8 ps
   * - hold at FF
     - +6.9, +8.4, +4.9 ps
     - +6.3, +5.8, +4.9 ps
   * - cells (base, second revision, grade)
     - 73,933, 74,005, 75,554
     - 74,102, 74,175, 75,652
   * - coverage, lines and branches
     - not measured (release 1.2's bench: 97.9%, 97.3%)
     - 98.0%, 97.4%
   * - ``signoff/pending``
     - 15 items
     - empty

Own checks after the two-step proof
-----------------------------------

The own equivalence check of a fixed level proved its final netlist directly
against the RTL, with hints from a synthesis of that RTL. The fixed final
netlists come from the frozen synthesis with the fix's patch, which the hints
do not fit, and the proofs ended undecided. Commit ``4181c64`` proves the
final netlist against the reference netlist instead, which the build proves
equal to the RTL (``tools/README.rst``, section Equivalence). In the same
checkout, after ``git pull`` to ``001522c`` (which changes no source, limit or
layout script), the own checks of the three levels ran again on the layouts
of that ``make signoff``:

.. list-table::
   :header-rows: 1

   * - level
     - own checks (``excerpts/own-checks-001522c.txt``)
   * - ``smlc``
     - PASS: scan shift, four-state reset, targets, reference equal to the
       RTL (55 s), final equal to the reference (29 s)
   * - ``smlc_eco``
     - PASS: the same; final equal to the reference (35 s)
   * - ``smlc_1500``
     - PASS: the same; final equal to the reference (42 s)

``make signoff`` itself therefore ended ``signoff: FAIL: own-checks
eco-own-checks smlc_1500-own-checks``, on the direct proofs alone; every
sign-off verdict and the drop-in check passed. A second whole ``make
signoff`` with the two-step proof was not run in this release.

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` in the same checkout at
``001522c``, one level at a time, after ``make signoff`` and the own checks.
The bars let no item stay open, and ``signoff/pending`` is empty. The
verdict, item and note lines are in ``excerpts/release-LEVEL-001522c.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - time
   * - ``smlc``
     - SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels,
       faults
     - 18 min 45 s
   * - ``smlc_eco``
     - SIGNOFF PASS: 30 passed, the same 4 not applicable
     - 17 min 58 s
   * - ``smlc_1500``
     - SIGNOFF PASS: 30 passed, the same 4 not applicable
     - 19 min 12 s

Hand-off
--------

``make handoff THREADS=2`` in the same checkout at ``001522c`` built the
views of the three levels from ``build/smlc_fix``, ``build/smlc_eco`` and
``build/smlc_1500_fix`` in 3 min 34 s (``excerpts/handoff-001522c.txt``): each
level's timing models agree with the flat block on 80 arcs within 1 ps, each
LEF reads back with 0 faults, and the grade's views match the fixed base's
(size, 798 signal and 2 supply pins, pin order, and 16 ``link_clk`` tree
tables within -4.4 to -1.0 ps against 5 ps).

Not done or open
----------------

- M-95 survives, as in every release: it changes no output.
- The reset assertion crossing is taken on its written reason.
- Power and drop rest on the register files' typical-only Liberty.
- The hold margins are thin (+6.3, +5.8 and +4.9 ps at FF). The port path
  of the base and the second revision lost 0.6 and 2.6 ps against release
  1.2 although the fix leaves its cells alone; the cause was not traced.
- LE-4 of the link review is listed, not changed.
- The fix's repair inserted 142 buffers on the base for one endpoint; the
  second revision now differs from release 1.2's base by 334 added cells.
