Release 1.0
===========

After ``make signoff`` on a clean checkout of ``2d70fe6``
(``make-signoff-2d70fe6.rst``), the release bars were run on both
configurations in the same checkout and build, one after the other:
``signoff run signoff/smlc.toml --release`` and ``signoff run
signoff/smlc_eco.toml --release``. The report lines are in
``excerpts/release-smlc-2d70fe6.txt`` and
``excerpts/release-smlc_eco-2d70fe6.txt``.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict with ``--release``
     - what failed
   * - ``smlc`` (base)
     - SIGNOFF PASS, 29 checks passed
     - nothing
   * - ``smlc_eco`` (second revision)
     - SIGNOFF FAIL, 29 checks passed
     - equiv, on its pending tool item, which the release bars do not let
       stand open

The base revision is released as 1.0. The second revision is delivered with
the same release, not signed off: every check but equiv passes, and equiv
leaves three CRC registers of ``u_rx``, which the ECO does not touch,
undecided between the ECO netlist and the resynthesized patched netlist
(``signoff-eco-aeae1ab.rst``). The equivalence tool proves both netlists
equal to the patched RTL. Three attempts were made on it (the default
resynthesis, four times the patience, and a resynthesis that builds each
operator as the base's run did), and none closed it.

``make handoff THREADS=4`` then built every view of both revisions in the
same checkout (GDS, LEF, Liberty at the slow and fast corners, netlist, one
SPEF for both corners, the SDC of each mode, the pin order and the scan
chains). For each revision the timing models matched the flat block on 32
arcs within 1 ps, and the LEF check found no fault. The two pin order files
are the same, as the frozen check of the second revision requires.

What stays open with the release:

- the second revision's equiv item, as above;
- the mutant M-95, which changes no output (Design review, section Mutant
  survivors);
- the crossing entry of kind ``other`` (reset assertion), which sign-off
  takes on its written reason;
- power, drop and the register files' own timing, which rest on their
  typical-only Liberty and are estimates;
- the known weaknesses in the specification (section Known weaknesses) and
  the hand-off views' limits in the integration notes (section Hand-off
  views).
