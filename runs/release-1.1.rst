Release 1.1
===========

After ``make signoff`` on a clean checkout of ``e5f7030``
(``make-signoff-1.1.rst``), with ``signoff/pending`` empty, the release bars
were run on both configurations in the same checkout and build, one after
the other: ``signoff run signoff/smlc.toml --release`` and ``signoff run
signoff/smlc_eco.toml --release``. The report lines are in
``excerpts/release-smlc-e5f7030.txt`` and
``excerpts/release-smlc_eco-e5f7030.txt``.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict with ``--release``
     - record
   * - ``smlc`` (base)
     - SIGNOFF PASS, 29 checks passed
     - 25 of 25 figures within 2% of ``signoff.csv``
   * - ``smlc_eco`` (second revision)
     - SIGNOFF PASS, 30 checks passed
     - 26 of 26 figures within 2% of ``signoff.csv``

Both revisions are released as 1.1. The second revision's ECO added 83
cells and moved none, against the limit of 300, and its final netlist is
proved equal to the patched RTL by sign-off's equiv check (against the
reference netlist of ``eco-reference.rst``) and rtl check, and by the
equivalence tool.

``make handoff THREADS=4`` then built every view of both revisions in the
same checkout: GDS, LEF, timing models of function and of scan shift at the
slow and fast corners, netlist, one SPEF for both corners, the SDC of each
mode, the pin order and the scan chains. For each revision the four timing
models matched the flat block on 80 values within 1 ps
(``handoff-models.rst``), and the LEF check found no fault. The two pin
order files are the same, as the second revision's frozen check requires.

What stays open with the release:

- the mutant M-95, which changes no output (Design review, section Mutant
  survivors);
- the crossing entry of kind ``other`` (reset assertion), which sign-off
  takes on its written reason;
- power, drop and the register files' own timing, which rest on their
  typical-only Liberty and are estimates;
- the known weaknesses in the specification (section Known weaknesses) and
  the hand-off views' limits in the integration notes (section Hand-off
  views).
