Make signoff on a clean checkout, release 1.1
=============================================

``make signoff THREADS=4`` ran in a fresh clone of commit ``e5f7030`` beside
the locked limits, with an empty build folder. It rebuilt both revisions to
GDS, the second revision's reference netlist with its proof among them, ran
the whole sign-off on each and the own checks of each, in 63 minutes. The
report's lines are in ``excerpts/make-signoff-e5f7030.txt``.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - checks
     - own checks
   * - ``smlc`` (base)
     - SIGNOFF PASS
     - 29 passed, lock and record (25 figures) among them; frozen,
       antenna, rebuilt, levels and faults had nothing to judge
     - scan shift (8 chains), four-state reset, targets (SLVT 5.8% of
       73,933 cells, 19,056 scan flops), equivalence: PASS
   * - ``smlc_eco`` (second revision)
     - SIGNOFF PASS
     - 30 passed, equiv (6 of 6 items), frozen and record (26 figures)
       among them; antenna, rebuilt, levels and faults had nothing to judge
     - scan shift (chain 2 with 2,689 flops), four-state reset on the
       patched sources, targets (SLVT 5.8% of 74,005 cells, 19,061 scan
       flops), equivalence of the final and of the reference netlist with
       the patched RTL: PASS

Equiv now compares the second revision's final netlist with
``build/smlc_eco/reference.v``, the base's synthesis netlist with the
guard's patch (``eco-reference.rst``)::

    PASS  equiv        6 of 6 items passed, 251 s
    SIGNOFF PASS smlc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared the base's figures with those of ``2fc3416`` and
the second revision's with those of ``348c808``, and found all within 2%.
Both final DEFs and netlists, both synthesis netlists and the reference
netlist had the same checksums as in the working build of ``348c808``: the
flow and the ECO repeat exactly at four threads.
``signoff/pending`` is empty.
