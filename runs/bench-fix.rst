Fix of the bench faults, and the directed runs
==============================================

The causes are in the record of the bench faults' cause. This record gives
the change to the bench, the directed run for each fault before and after
it, the runs at four ``apb_clk`` phases, and the gate-level runs of
``link_errors``. The bench of release 1.2 is that of ``13ac4f5``; the mended
bench is that of ``e725c5a``, with ``signoff/pending`` and the documents of
``dd5b6cd``. The RTL, constraints and flow are unchanged.

Changed files of the bench
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change and reason
   * - ``tb/die_model.sv``
     - A packet-not-accepted that the die sends counts for its status
       interval, forced ones included (rule 10: sent while error-stopped, it
       counts in place of the status). While error-stopped, the die sends its
       packet-not-accepted again in place of each status (rule 5). It leaves
       error-stopped when it sends its link-response rather than when the
       link-request arrives (rule 5), so a forced refusal between the two no
       longer outlasts the answer. New directed knobs: ``retry_next``
       (packet-retry for the next packets it receives), and
       ``refuse_after_response`` (a packet-not-accepted in the flit after the
       fifth copy of its next link-response, with the check that the block
       answers it with a link-request whose fifth copy arrives within 32
       cycles). The watch counts retry latencies measured without
       contention.
   * - ``tb/smlc_tb.sv``
     - ``+apb_phase_ns`` delays the first ``apb_clk`` edge (0 keeps the old
       timing). ``registers`` ends with two directed parts, which
       ``+test=status_spacing`` and ``+test=refusal_after_response`` also
       run alone. ``link_errors`` adds six retries of single reads on an idle
       link after its random phase, and asks five latencies without
       contention besides the five in all that it asked before.
   * - ``tb/smlc_tb_pkg.sv``
     - Two counters: refusals the die repeated, and retry latencies
       measured without contention.

What the bench checked stays: no check, bound, run or run length was
removed or shortened. Two things changed in what is counted, and both are
stated here. The die's check "die: own status spacing over 256 flits" keeps
its bound and its place, and now counts a packet-not-accepted as rule 10
does; the die's watch of the block's stream already counted them so. The
bar of five retry latencies in ``link_errors`` can now be met by the
directed retries alone, where it needed five from the random phase before;
the new bar of five without contention is stricter than the old one. The
random phase itself is unchanged.

Directed runs before and after
------------------------------

RTL, ``+verilator+quiet``. "Before" is release 1.2's bench; for
``status_spacing`` it is release 1.2's bench with only the directed task and
its test name added, since the old bench has no such run. The start of
``link_errors`` is the random start of the simulator's seed, brought about on
purpose with ``+verilator+rand+reset+2 +verilator+seed+N``.

.. list-table::
   :header-rows: 1
   :widths: 30 12 29 29

   * - Run
     - period (ns)
     - before
     - after
   * - ``status_spacing`` (150 forced refusals from 110 flits into the
       die's interval; BF-1)
     - 0.7407
     - FAIL: 11 errors "die: own status spacing over 256 flits", from cycle
       873
     - PASS
   * - ``status_spacing``
     - 0.6667
     - FAIL: 11 errors, the same, from cycle 1039
     - PASS
   * - ``link_errors`` from the random start of seed 17 (BF-2)
     - 0.7407
     - FAIL: "only 4 retry latencies measured"
     - PASS: 10 measured, all without contention, longest 8 cycles
   * - ``link_errors`` from seed 17
     - 0.6667
     - FAIL: the same
     - PASS: the same
   * - ``link_errors`` from seed 48
     - 0.7407 and 0.6667
     - FAIL at both: 4 measured
     - PASS at both: 10 measured
   * - ``refusal_after_response`` (BF-3), alone and as a part of
       ``registers``
     - 0.7407 and 0.6667
     - no such case; release 1.2's die sends no refusal after its
       link-response on purpose
     - FAIL at both, alone (cycles 457 and 458) and in ``registers``: "die:
       no link-request from the smlc within 32 cycles of a
       packet-not-accepted sent in the flit after the fifth copy of the
       die's link-response"; it stays failing (RTL unchanged)

Signal trace of BF-3 (``registers`` at 0.7407 ns, a scratch copy of the
bench that prints the block's ``link_ctrl`` and ``rx`` signals; cycles of the
bench; the block's registered signals follow the die flit that causes them
by four cycles):

.. code-block:: text

   6455-6459  die sends link-response(1), five copies; 6460 die sends packet-not-accepted(1)
   6463  rx link_response_valid=1 (the fifth copy); link_ctrl state RECOVER_WAIT, await_response=1
   6464  resync_done=1 and not_accepted_received=1 in the same cycle, state RECOVER_WAIT
   6465  state UP; the refusal is not acted on, no link-request follows
   6589  the die's refusal again, in place of its status; the block's link-request copies 6599-6603

All twelve runs on the RTL
--------------------------

Every run at 0.7407 and 0.6667 ns with the mended bench: eleven pass at both
periods. ``registers`` fails at both with two errors: ``NOT_ACCEPTED``
reads 5 where the four events 1, 5 and 13 cycles apart ask 4 (cycle 7088 at
0.7407 ns, 7725 at 0.6667 ns), and the directed refusal after the
link-response is not answered. Both are BF-3. The directed part of BF-1
passes inside ``registers`` at both periods. ``link_errors`` measures 14
latencies from the zero start at both periods, all without contention,
the longest 7 cycles.

From 48 random starts at each period, ``link_errors`` on the RTL measured 10
(2 starts), 14 (19) and 17 (5), every one without contention, and none
failed; the other 22 starts stopped on RTL assertions before reset had
acted, as with release 1.2's bench (cause record).

The four-state simulator (``make bench-sim``, outside CI, at 0.7407 ns)
gives the same: eleven runs pass and ``registers`` fails on the same two
errors of BF-3 (cycles 6980 and 17004); ``link_errors`` measured 16
latencies, all without contention, the longest 7 cycles.

Phases of ``apb_clk``
---------------------

Run outside CI: the twelve runs at 0.7407 and 0.6667 ns, each with
``+apb_phase_ns`` 0, 2.5, 5.0 and 7.5 (0, 3.75, 7.5 and 11.25 link cycles
at 0.6667 ns), 96 runs on the RTL.

.. list-table::
   :header-rows: 1

   * - period (ns)
     - phase (ns)
     - passed
     - failed
   * - 0.7407
     - 0, 2.5, 5.0, 7.5
     - 11 at each phase
     - ``registers`` at each phase, on BF-3 alone (the same two errors)
   * - 0.6667
     - 0, 2.5, 5.0, 7.5
     - 11 at each phase
     - ``registers`` at each phase, on BF-3 alone

No other failure came up, so nothing else was traced.

Gate-level runs
---------------

``signoff run --only design,bench,gatesim`` on each level with the mended
bench (outside the whole sign-off run), at the levels' periods: the bench
check passed 15 of 16 items and the gate-level check 22 of 24 on each of
``smlc``, ``smlc_eco`` and ``smlc_1500``; the items not passing are
``registers`` on the RTL and on both netlists from all four starts, all
listed. ``link_errors`` passed on both netlists of every level from all four
starts, measuring between 10 and 17 latencies, all without contention: the
grade's final netlist from seed 2, which measured 4 in release 1.2, measured
10.

Coverage and mutants
--------------------

The sign-off tool measures coverage and judges mutants only when every run
passes, so with ``registers`` failing on BF-3 neither can be measured on any
level with this bench. Each is listed as pending for every level. They were
last measured with release 1.1's bench on the base: 97.9% of lines and
97.3% of branches, and 30 of 30 and 19 of 20 mutants caught (M-95 left).
Whether the mended bench keeps those figures is not known.
