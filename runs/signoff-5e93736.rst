Whole sign-off run after the first fixes
========================================

``make clean``, ``make final image``, ``signoff run signoff/smlc.toml
--record`` and ``make own-checks`` at commit ``5e93736`` (flow at 4 threads).
Verdict: SIGNOFF FAIL with 27 checks passed and one failed, drc, on a single
marker; frozen, antenna, rebuilt, levels, faults and record had nothing to
judge (record was written by this run). The report's lines are in
``excerpts/signoff-5e93736.txt`` and the figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - 805fdb1
     - 5e93736
   * - setup slack, ``func``, SS (ps)
     - +28.1
     - +21.1
   * - worst hold slack (ps)
     - -4.4 (``shift``, FF)
     - +0.7 (``shift``, FF)
   * - hold slack, ``func``, FF (ps)
     - not recorded
     - +10.7
   * - static drop, worst rail
     - 5.55% (VSS)
     - 2.95%
   * - DRC deck markers beyond stock blocks
     - 699
     - 1
   * - placed cells
     - 74,689
     - 74,483
   * - power on the workload (mW)
     - 245.0
     - 245.0

The one marker left is V0.M1.AUX.3 at (208.85, 49.55), in XOR2x2
``_079331_`` at the east edge of the core, in the same place as in the run of
``805fdb1``. Its cause was not traced; it stands in ``signoff/pending``.

The own checks passed: scan shift through all eight chains (2,683 to 2,684
flops on ``link_clk`` and 272 on ``apb_clk``), the four-state reset run,
the targets (SLVT 2.3% of 74,483 cells, 19,056 scan flops), and the
equivalence of ``final.v`` with the RTL in 21 s. The clock-tree figures of
the own targets script come from the tree stage: ``link_clk`` insertion
140 to 319 ps including the register files' clock pins, against sign-off's
28 ps of skew at the registers.

Crossing entries of kind ``other`` (the reset assertion path) are taken by
sign-off on their reason and are not verified by it. Power and drop rest on
the register files' typical Liberty and the 3 mW a macro of the
specification, so both are estimates.
