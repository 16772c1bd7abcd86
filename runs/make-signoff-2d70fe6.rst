make signoff on a clean checkout
================================

``make signoff THREADS=4`` ran in a fresh clone of commit ``2d70fe6`` beside
the locked limits, with an empty build folder. It rebuilt both revisions to
GDS, ran the whole sign-off on each and the own checks of each, in 57.5
minutes. The report's lines are in ``excerpts/make-signoff-2d70fe6.txt``.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - checks
     - own checks
   * - ``smlc`` (base)
     - SIGNOFF PASS
     - 29 passed, lock and record among them; frozen, antenna, rebuilt,
       levels and faults had nothing to judge
     - scan shift (8 chains), four-state reset, targets, equivalence: PASS
   * - ``smlc_eco`` (second revision)
     - SIGNOFF OPEN
     - 29 passed, frozen and record among them; equiv open on the tool item
       in ``signoff/pending``; antenna, rebuilt, levels and faults had
       nothing to judge
     - scan shift (chain 2 with 2,689 flops), four-state reset on the
       patched sources, targets, equivalence of the final and of the
       resynthesized netlist with the patched RTL: PASS

The record check compared both revisions' figures with ``signoff.csv``,
written by the runs of ``2fc3416`` and ``aeae1ab``, and found all within
2% (25 and 26 items). Both layouts came out the same as in those runs: the
flow and the ECO repeat exactly at four threads.

The second revision's open item is the one described in
``signoff-eco-aeae1ab.rst``: the command's proof leaves three CRC registers
of ``u_rx``, which the ECO does not touch, undecided between the ECO netlist
and the resynthesized patched netlist. The recipe's last line, "both
revisions passed", meant that no run failed; it now says so.
