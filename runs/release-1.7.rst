Release 1.7
===========

Release 1.7 mends two faults of release 1.6: both receivers error-stopped
with nothing outstanding left the link stopped for good (review row RF-9),
and the retry assertions of ``tx`` stopped the simulation on a legal order
in which a link-response goes ahead of a resend that waits behind a write
(RF-10). The mends and their directed parts ``both_stopped`` and
``response_behind_write`` are in ``stopped-recovery.rst``. Every level is
laid out again from ``rtl/`` (``layout-1.7.rst``), and the base ``smlc``,
the second revision ``smlc_eco`` and the speed grade ``smlc_1500`` are
signed off. ``signoff/pending`` holds one of the project's own misses on the
grade (Not met, not run).

Sign-off of a3a8a4c
-------------------

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
``a3a8a4c`` beside the locked limits, with an empty build folder, in 91
minutes. It rebuilt the three levels, whose final DEF and netlist have the
same checksums as the working build (``release-1.7.sha256``), and ran the
whole sign-off of each, writing the figures to ``runs/signoff.csv``, then
the own checks of each and the grade's drop-in check. Every step passed, in
one uninterrupted run. The release bars (``--release``) then ran on the same
layouts with the recorded figures, each with ``-j 6``: the base's beside the
sign-off of the second revision and the grade, and the other two side by
side. All three passed at the first run. The verdict, item and
note lines are in ``excerpts/make-signoff-a3a8a4c.txt`` and
``excerpts/release-a3a8a4c.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - ``make signoff`` with ``--record``
     - ``--release``
     - own checks
   * - ``smlc``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - scan shift, four-state reset, targets (SLVT 3.6% of 75,831 cells,
       19,066 scan flops) and the direct proof of the final netlist against
       the RTL (19 s): PASS
   * - ``smlc_eco``
     - SIGNOFF PASS, 29 passed; frozen passes, ECO 101 added, 0 moved
     - SIGNOFF PASS, 30 passed
     - scan shift (the guard's five flops in chain 3), four-state reset,
       targets (3.7% of 75,905 cells), the reference's proof (19 s) and the
       final netlist against the reference (41 s): PASS
   * - ``smlc_1500``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
     - scan shift, four-state reset, targets (7.4% of 76,802 cells), the
       direct proof (16 s): PASS; drop-in: PASS (insertion delay at the port
       registers +0.29, +2.89, -1.00 and +0.06 ps from the base's, PHY and
       AXI at SS, then at FF; 1,794 floorplan items, 0 differ)

Worst items from the reports::

   smlc      setup/func/SS +35.5 ps   hold/func/FF +6.9 ps    port skew 11.4 ps   drop 2.95 %   245.2 mW
   smlc_eco  setup/func/SS +35.5 ps   hold/func/FF +6.9 ps    port skew 11.4 ps   drop 2.95 %   245.2 mW
   smlc_1500 setup/func/SS +25.9 ps   hold/func/FF +10.0 ps   port skew 10.6 ps   drop 2.34 %   272.8 mW
   coverage  99.2 % lines, 98.4 % branches (the grade 98.4 % and 97.5 %)
   mutants   30 of 30, and 19 of 20 in control logic on each level; the survivor is M-95

Before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (``8c0398e``)
     - release 1.7 (``a3a8a4c``)
   * - setup, base / second / grade
     - +6.0 / +13.2 / +18.3 ps
     - +35.5 / +35.5 / +25.9 ps
   * - hold at FF
     - +7.6 / +7.6 / +7.5 ps
     - +6.9 / +6.9 / +10.0 ps
   * - cells
     - 74,092 / 74,184 / 77,325
     - 75,831 / 75,905 / 76,802
   * - SLVT share
     - 1.1% / 1.2% / 7.2%
     - 3.6% / 3.7% / 7.4%
   * - second revision's ECO
     - 118 added, 0 moved
     - 101 added, 0 moved
   * - grade's global-route overflow
     - 1 edge
     - 0
   * - drop-in, PHY and AXI at SS, then at FF
     - +0.4, +1.8; +4.95, +2.9 ps
     - +0.3, +2.9; -1.0, +0.1 ps
   * - coverage, lines and branches
     - 99.1% and 98.5%
     - 99.2% and 98.4%

The figures move with a new layout of the whole block (``layout-1.7.rst``).
The hold margins are above zero with 8 ps of uncertainty on every level; the
base's is the thinnest so far.

Hand-off and CI
---------------

``make handoff THREADS=4`` in the working checkout, on layouts with the
release's checksums, built the views of the three levels. The LEF read-back
passed on each, and the timing models agreed with the flat block within 1 ps
on 80 arcs each. The grade's comparison with the base failed on 6 of 16
clock tree tables (``excerpts/handoff-a3a8a4c.txt``)::

   smlc_slow        min_clock_tree_path  fall    80.00   240.06   245.90    +5.83     7 FAIL
   smlc_fast        max_clock_tree_path  fall     0.00   205.39   193.65   -11.74     7 FAIL
   smlc_fast        max_clock_tree_path  rise    10.00   196.85   188.92    -7.94     7 FAIL

The scan shift models fail alike. Release 1.6 failed 10 tables by up to
13.1 ps, where the grade's paths were longer than the base's; now the
grade's largest paths at FF are shorter. The swap stage holds only the
ports' mean arrival, not the tree's largest and smallest paths, and no
change was tried for it in this round.

``.ci/run`` from a fresh clone of ``f72c5bf`` (``a3a8a4c`` with the records,
the checksums and the pictures) with an empty ``HOME`` passed in 1,137 s; its
``released`` step matched the six sums of ``release-1.7.sha256``. A first
attempt of the same clone failed because two runs of ``.ci/run`` had been
started in one folder by mistake and met in sign-off's output folders
(``another run is using build/signoff/ci_function``); it was discarded. On
the same RTL ``link_errors`` passes in the four-state simulator at
0.7407 ns.

Not met, not run
----------------

- The grade's hand-off comparison, above.
- The testbench's same-ID read check is ambiguous where two IDs read the
  same lines (``axi-power-faults.rst``); the sign-off runs pass.
- ``make model`` was run once for the new link configurations and stopped
  at ``link_responses`` past its five-minute limit with the first version of
  the model's rule; with the rule as kept, every link configuration was run
  alone with the same script and passed or showed its error, and the
  pipeline configurations passed in that ``make model`` run
  (``model/README.rst``, Runs). The whole target was not run again.
- The packet-retry part was not run with ``OT_ENTRIES`` 48, since the bench
  has no setting for it.
