Whole sign-off run of the base revision: SIGNOFF PASS
=====================================================

A fresh clone of commit ``2fc3416`` was built with ``make final image`` and
judged by ``signoff run signoff/smlc.toml --record``, then ``make
own-checks``, all at 4 threads. Verdict: SIGNOFF PASS, with 27 checks passed.
Lock, frozen, antenna, rebuilt, levels, faults and record had nothing to
judge: the clone had no locked copy beside it (the lock check passes in the
working checkout and in CI), the base revision freezes nothing, the kit has
no antenna rules, no view is committed or hardened, and this run wrote the
record instead of comparing it. The report's lines are in
``excerpts/signoff-2fc3416.txt`` and the figures in ``signoff.csv``.

The run carries the three closure fixes: the keep-out rounded up to
42.120 um (``keepout.rst``), the router starting at M2 (``drc-trace.rst``)
and two buffers at each scan input. It also carries the bench's new checks
and shorter runs (Design review, sections Model counterexamples and Mutant
survivors).

.. list-table::
   :header-rows: 1

   * - figure
     - 5e93736
     - 2fc3416
   * - setup slack, ``func``, SS (ps)
     - +21.1
     - +57.1
   * - worst hold slack (ps)
     - +0.7 (``shift``, FF, ``scan_in[6]``)
     - +6.9 (both modes, FF, ``phy_pwr_ack[0]``)
   * - DRC deck markers beyond stock blocks
     - 1
     - 0
   * - placed cells, SLVT share
     - 74,483, 2.3%
     - 73,933, 5.8%
   * - static drop, worst rail
     - 2.95%
     - 2.95% (20.7 mV)
   * - power on the workload (mW)
     - 245.0
     - 244.6
   * - coverage, lines and branches
     - 98.6%, 97.9%
     - 97.9%, 97.3%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 30 of 30, 19 of 20
   * - bench time, twelve runs (s)
     - 45
     - 25 (sign-off's RTL simulation figure)
   * - clock skew, port skew (ps)
     - 28, 10.5
     - 29.2, 9.2

The die area goal (29,530 to 29,545 um2) passed at 29,538 um2, and
``read_line_cycles`` stayed 5.00. Coverage fell slightly because the shorter
random runs visit fewer rare branches. The mutant left is M-95, which changes
no output (Design review, section Mutant survivors).

The own checks passed on the same build: scan shift through all eight chains
(2,683 to 2,684 flops on ``link_clk`` and 272 on ``apb_clk``, 82 s), the
four-state reset run, the targets (SLVT 5.8% of 73,933 cells, 19,056 scan
flops) and the equivalence of ``final.v`` with the RTL (24 s).

Not checked by this run: the crossing entry of kind ``other`` (reset
assertion) is taken on its written reason; power and drop rest on the
register files' typical-only Liberty and are estimates.
