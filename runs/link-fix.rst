Link fix
========

Release 1.3 left every level open on one fault of the block (BF-3): a
packet-not-accepted in the flit right after the fifth copy of the die's
link-response was dropped. The link event review of that RTL
(``link-review.rst``) found three more cases of the same class and one that
breaks no rule. This record covers the RTL fix of LE-0 to LE-3 (commit
``9cb8a36``), the directed runs that show each case (commit ``0c1d824``) and
the runs of the bench before and after. How the fix is carried into the
released layouts is in ``fix-eco.rst``.

Fix
---

``link_ctrl``:

- In ``STATE_RECOVER_WAIT`` a refusal in the cycle of ``resync_done`` sends
  the state back to ``STATE_RECOVER_REQUEST`` instead of ``STATE_UP``
  (LE-0).
- In ``STATE_INIT_WAIT`` the same case goes back to ``STATE_INIT_STATUS``,
  so the link-request (input-status) is sent again and the link comes up
  once, on the next link-response, with one ``ev_link_init`` (LE-1).
- ``await_response`` falls in the last cycle of a wait (``wait_left`` = 1
  with the state unchanged), so ``replay`` takes no link-response in the
  cycle in which the wait expires (LE-2). The state encoding and every
  other transition are unchanged.

``tx``: a packet-not-accepted or packet-retry waits while a link-response is
owed or its copies are still to be planned (``error_held``), and the status
slot then carries a plain status instead of the repeated refusal, so the
refusal leaves after the copies (LE-3).

The Interface specification (Link rules, rule 5) now states the three
outcomes, and the specification's Known weaknesses lose BF-3 and gain LE-4
and two observations of the review.

Bench
-----

No check, bound, run or run length was removed or loosened. The changed
files:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change and reason
   * - ``tb/smlc_tb.sv``
     - ``refusal_after_response`` fails unless its refusal left exactly in
       the flit after the fifth copy, once, was answered once within 32
       cycles, and ``smlc`` sent two link-requests in all, so it cannot pass
       without the case. New directed parts ``refusal_after_init`` (LE-1,
       called at the end of ``link_reset``), ``response_at_expiry`` (LE-2)
       and ``error_after_request`` (LE-3), both at the end of
       ``link_errors``, each runnable alone by ``+test``.
   * - ``tb/die_model.sv``
     - Counts of the directed refusal (``directed_refusals_sent``); a held
       link-response (``response_delay``) with the judgement of a recovery
       (no packet while ``smlc`` waits, the resend from the link-response's
       ackID, no link-request without a refusal or timeout within
       ``TIMEOUT`` + 4 cycles after a resend, the outcome and the repeated
       link-requests); headers discarded while error-stopped, to prove a
       resend; a corrupted flit after the die's fifth link-request copy,
       with the order of ``smlc``'s refusal and link-response and the die's
       next link-request within 64 cycles; a count of the die's
       link-requests.
   * - ``tb/smlc_tb_pkg.sv``
     - Outcome codes of a held recovery and ``TIMEOUT_MIN`` (64).

``response_at_expiry`` sets ``TIMEOUT`` to 64, measures the gap between the
fifth copies of two link-requests of ``smlc`` with a link-response held past
the wait (72 cycles), then moves the fifth link-response copy by one cycle
per recovery over 20 offsets and requires both outcomes and a ``TIMEOUTS``
count equal to the repeated link-requests. A link-request later than
``TIMEOUT`` + 4 cycles after a resend is judged only by that count.

Directed runs
-------------

Each part alone, on the RTL of release 1.3 (``dd5b6cd``) and on the fixed
RTL, with Verilator:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Part
     - Release 1.3, 0.7407 and 0.6667 ns
     - Fixed RTL
   * - ``refusal_after_response``
     - fail: no link-request within 32 cycles (cycle 457), answered 0 times
     - pass at both periods: 1 sent, 1 answered, 2 link-requests
   * - ``refusal_after_init``
     - fail: no link-request within 32 cycles (cycles 480 and 481),
       answered 0 times
     - pass at both: 1 sent, 1 answered, 2 link-requests
   * - ``response_at_expiry``
     - fail at offset 58: ``smlc`` resent ackID 1 in cycle 9810 and sent a
       link-request 6 cycles later with no refusal or timeout since;
       ``TIMEOUTS`` up by 9 for 8 repeated link-requests
     - pass at both: offsets 46 to 57 taken, 58 to 65 expired, ``TIMEOUTS``
       up by 9 for 9 repeated link-requests
   * - ``error_after_request``
     - fail: ``smlc``'s refusal 7 cycles after the corrupted flit and before
       its link-response (cycles 481 and 485); no link-request of the die
       within 64 cycles of the link-response
     - pass at both: the refusal in the flit after the link-response, the
       die's link-request 1 cycle after its fifth copy
   * - ``status_spacing``
     - pass
     - pass

The same parts in the four-state simulator
(``make -f tb/bench.mk bench-sim-NAME``): the three new parts fail on the RTL
of release 1.3 with the same messages and pass on the fixed RTL.

Whole runs
----------

The twelve sign-off runs at 0.7407 and 0.6667 ns with ``apb_clk`` phases of
0, 2.5, 5.0 and 7.5 ns (``+apb_phase_ns``), and the five directed parts alone
at both periods, 106 runs in all, with Verilator:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - RTL
     - Pass
     - Fail
   * - release 1.3
     - 74: the nine other runs at every period and phase, and
       ``status_spacing``
     - 32: ``link_reset``, ``link_errors`` and ``registers`` at every period
       and phase (24), each only on its new or directed part, and the four
       parts of LE-0 to LE-3 alone at both periods (8)
   * - fixed
     - 106
     - none

The twelve runs in the four-state simulator at both periods and the same
four ``apb_clk`` phases on the fixed RTL: 96 of 96 pass. ``NOT_ACCEPTED`` reads 4 for the four events 1, 5 and 13
cycles apart in ``registers``. Gate-level runs, coverage and mutants are
sign-off's, in the record of the make signoff of release 1.4.

Link model
----------

The message model already held the case of a refusal right after the
link-response: ``smlc`` leaves the wait on the fifth copy and takes the next
flit's refusal in the up state. A cover now shows it reached (hit 33,744
times in ``link`` and 19,632 in ``link_faults``), and every link
configuration passes with it, the longest in 193 s (Protocol models,
section Runs). The RTL's one-cycle alignment of the end of the wait and the
refusal is beyond a message model.
