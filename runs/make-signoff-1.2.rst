Make signoff on a clean checkout, three levels
==============================================

``make signoff THREADS=4 GRADE_SIGNOFF_FLAGS=--record`` ran in a fresh clone
of commit ``394a05a`` beside the locked limits, with an empty build folder.
It rebuilt the base revision, the second revision and the speed grade to GDS,
ran the whole sign-off on each, the own checks of each and the grade's
drop-in check, in 103 minutes. ``--record`` applied to the grade alone,
whose layout had changed since its last record, so that its figures come from
the clean build. The report's lines are in
``excerpts/make-signoff-394a05a.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks
     - own checks
   * - ``smlc`` (base)
     - SIGNOFF PASS
     - 29 passed, lock and record (25 of 25 figures within 2% of the run of
       ``2fc3416``) among them
     - scan shift, four-state reset, targets, equivalence (17 s): PASS
   * - ``smlc_eco`` (second revision)
     - SIGNOFF PASS
     - 30 passed, equiv, frozen and record (26 of 26) among them
     - scan shift, four-state reset, targets, equivalence of the final and
       the reference netlist: PASS
   * - ``smlc_1500`` (speed grade)
     - SIGNOFF FAIL, on one item not yet listed (below)
     - 24 passed (slack, clocks, constrained, sdc, ir, drc, lvs, routing,
       equiv and rtl among them); bench, coverage and mutants open on the
       listed testbench fault; gatesim 21 of 24; record written
     - scan shift, four-state reset, targets (SLVT 7.1% of 75,554 cells),
       equivalence: PASS; drop-in: PASS

The base's final DEF and netlist kept the checksums of release 1.1, so the
options that the stage scripts gained for the grade leave the released
levels as they were. The grade's figures::

   setup/func/SS 0.003233 ns (at least 0), axi_wdata[125] to u_axi_if.u_w_skid.entry_data[0][125]$_DFFE_PP_/D
   hold/func/FF 0.004874 ns (at least 0), u_packer.pack_write_data[91]$_DFF_P_/QN to u_replay.u_ram_k1_hi.g_128x64.u_macro/wdata_in[27]
   port_skew/func/SS/link_clk 0.0064483 ns (at most 0.033335); 0 of 1131 port registers over
   drop/VSS 2.3389 % (at most 3), 16.4 mV at u_cmdq.u_ram_c1.g_64x64.u_macro (204.036, 115.44)
   power 271.5 mW; placed_cells 75554; router_violations 0; drc_violations 0

The grade's drop-in check::

   slow phy mean_ps base 270.59 grade 272.29 difference +1.70 PASS
   slow axi mean_ps base 277.60 grade 275.93 difference -1.67 PASS
   fast phy mean_ps base 161.75 grade 165.44 difference +3.69 PASS
   fast axi mean_ps base 167.14 grade 168.45 difference +1.31 PASS
   reference: die, 798 signal pins, 2 supply pins, 6 keep-out blockages and 38 M9 straps compared
   1794 passed, 0 failed

The grade's gate-level check failed one run that was not listed::

   fail final/test=link_errors: fails from seed2: BENCH FAIL (1 errors), after: phase retries done at cycle 5993

whose log reads ``ERROR cycle 5993: only 4 retry latencies measured`` with
``retry latency: 4 measured, max 8 cycles``. The run asks for five retries
measured without contention, and from the random start state of seed 2 the
final netlist's traffic gave four; seeds 1 and 3 and the all-ones start
pass on the final netlist, and every start passes on the synthesized netlist
and on the RTL. The longest measured latency is the limit's 8 cycles. The
count follows the start state, and the testbench is locked, so the item is
listed in ``signoff/pending`` beside the fault of run ``registers``. The run
of ``f5000c9``'s grade (``grade-closure.rst``) had passed it.

Not run: ``signoff run --release`` on the three levels and ``make handoff``
in this checkout. The grade's hand-off views and their comparison with the
base's were built in the working build of ``88eb01d``, whose grade layout is
this one by the checksums of its final DEF and netlist
(``excerpts/handoff-compare-88eb01d.txt``).
