Release 1.5
===========

Release 1.5 mends seven faults of release 1.4 (review rows RF-1 to RF-7),
lays every level out again from ``rtl/`` (``layout-1.5.rst``) and signs off
the base ``smlc``, the second revision ``smlc_eco`` and the speed grade
``smlc_1500``. The sign-off runs left no item open; ``signoff/pending``
holds two of the project's own misses on the grade (Not met, not run).

Sign-off of bcfb7b9
-------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` ran in a fresh clone of
``bcfb7b9`` beside the locked limits, with an empty build folder. It rebuilt
the three levels and ran the base's whole sign-off, which passed every check
but the record: ``runs/signoff.csv`` still held release 1.1's figures
(``setup_slack_ns`` 0.057075 against 0.02179, ``excepted_endpoints`` 15470
against 15490). The run was stopped there. A second ``make signoff`` with
``SIGNOFF_FLAGS='--release --record'`` rebuilt the same layouts, byte for
byte, and passed the own checks of the three levels and the grade's drop-in
check, but the sign-off command refused the two flags together ("CI and
releases compare figures with the record; write it in a run of your own").
Each level was then run whole with ``--record`` on those layouts, two at a
time with ``-j 7``, and the release bars with the recorded figures. The
verdict, item and note lines are in ``excerpts/make-signoff-bcfb7b9.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - ``--record``
     - ``--release``
     - own checks
   * - ``smlc``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - scan shift, four-state reset, targets (SLVT 4.0% of 74,720 cells)
       and the direct proof of the final netlist against the RTL: PASS
   * - ``smlc_eco``
     - SIGNOFF PASS, 29 passed; frozen 11 of 11, ECO 116 added, 0 moved
     - SIGNOFF PASS, 30 passed
     - scan shift (the guard's five flops in chain 2), four-state reset,
       targets (4.1% of 74,815 cells), the reference's proof and the final
       netlist against the reference: PASS
   * - ``smlc_1500``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - scan shift, four-state reset, targets (7.4% of 76,401 cells), the
       direct proof: PASS; drop-in: PASS (insertion delay at the port
       registers +2.03, -1.54, -1.37 and -3.20 ps from the base's at SS
       and FF; 1,794 floorplan items, 0 differ)

Worst items from the reports::

   smlc      setup/func/SS +21.8 ps   hold/func/FF +10.3 ps   port skew 14.9 ps   drop 2.95 %   245.3 mW
   smlc_eco  setup/func/SS +20.6 ps   hold/func/FF +9.5 ps    port skew 14.8 ps   drop 2.95 %   245.3 mW
   smlc_1500 setup/func/SS +15.2 ps   hold/func/FF +9.9 ps    port skew 16.2 ps   drop 2.34 %   272.2 mW
   coverage  99.1 % lines, 98.5 % branches (the grade 98.3 % and 97.6 %)
   mutants   30 of 30, and 19 of 20 in control logic on each level; the survivor is M-95

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``7efd4fe``)
     - release 1.5 (``bcfb7b9``)
   * - setup, base / second / grade
     - +49.8 / +49.8 / +2.8 ps
     - +21.8 / +20.6 / +15.2 ps
   * - hold at FF
     - +6.3 / +5.8 / +4.9 ps
     - +10.3 / +9.5 / +9.9 ps
   * - cells
     - 74,102 / 74,175 / 75,652
     - 74,720 / 74,815 / 76,401
   * - second revision's ECO
     - 84 added on the fixed base (334 against release 1.2's base)
     - 116 added, 0 moved
   * - coverage, lines and branches
     - 98.0% and 97.4%
     - 99.1% and 98.5%

The base's setup margin comes from a new layout of the whole block; the
cause of the 28 ps it lost against release 1.4 was not traced. The grade
gained from the swap stage's 10 ps margin.

Hand-off and CI
---------------

``make handoff THREADS=2`` in the working checkout, on layouts with the same
checksums, built the views of the three levels. The LEF read-back passed on
each (798 signal pins, the keep-out open on M1 to M5), and the timing models
agreed with the flat block within 1 ps on 80 arcs each. The grade's
comparison with the base failed on two of 16 clock tree tables::

   smlc_slow        max_clock_tree_path  fall     0.00   334.28   328.74    -5.53     8 FAIL
   smlc_shift_slow  max_clock_tree_path  fall     5.00   335.61   330.23    -5.39     8 FAIL

The other 14 lie within 2.5 ps, and the drop-in check's mean arrival at the
port registers within 3.2 ps. No change was tried for it.

``.ci/run`` from a fresh clone of ``5b03a98`` (``bcfb7b9`` with the checksums
and pictures) with an empty ``HOME`` passed in 1,299 s, beside two sign-off
runs; its ``released`` step matched the six sums of ``release-1.5.sha256``.

Not met, not run
----------------

- The grade's global routing ends with one gcell edge one track over
  (``layout-1.5.rst``).
- The grade's hand-off comparison, above.
- ``make signoff`` did not end in one uninterrupted run; its sign-off
  verdicts come from the separate whole runs above on its rebuilt layouts.
- The testbench's same-ID read check is ambiguous where two IDs read the
  same lines (``axi-power-faults.rst``); the sign-off runs pass.
- The link model configurations that do not finish within five minutes are
  left out of ``make model`` (``link-timeouts.rst``).
