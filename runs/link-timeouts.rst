Link timeouts
=============

Two faults of the link control in release 1.4 are mended here. The waits of
initialisation after a link reset lasted the reset value of ``TIMEOUT`` (2048
cycles) whatever was programmed, and a link-response that arrived after its
wait had expired was dropped, so that with a round trip just above
``TIMEOUT`` the link sent link-request for ever. This record covers the
directed runs that show each fault, the mend, the model and the runs of the
bench before and after. The RTL of this branch's start is ``ff485e1``.

Cause and fix
-------------

``link_ctrl`` loads its wait count from ``cfg_timeout`` at each change of
state. After a link reset ``cfg_timeout`` holds its reset value until
``cdc_config`` has captured the configuration word again, but link-request
(reset) was requested as soon as the power state was active, so the wait for
the die's reset copies and the wait for the link-response were both loaded
before the capture. ``link_ctrl`` now also needs ``cfg_valid``, the existing
flag that the configuration has been captured since the link reset, before
it asks for link-request (reset). The link therefore stays in initialisation
while ``apb_rst_n`` is held, which the Interface specification (Reset
behaviour) and the Known weaknesses now state.

``replay`` took a link-response only while ``await_response`` was high, which
``link_ctrl`` raised in the waits alone and dropped in their last cycle. With
``TIMEOUT`` at 64 and a PHY latency of 29 cycles in each direction, the fifth
copy of each link-response arrived just after the wait had expired, in
``STATE_RECOVER_REQUEST``, and every later one met the same fate. Once the
waits of initialisation use ``TIMEOUT``, the die's reset copies and its
link-response of initialisation miss their waits in the same way.
``link_ctrl`` now raises ``await_response`` in both states of recovery and,
once a wait of initialisation has expired, also in ``STATE_INIT_RESET``.
Late reset copies lead to link-request (input-status), and a late
link-response after an expired wait for it brings the link up.

Link-request copies that have started still leave whole, and the resend must
not go ahead of them. ``replay`` resends at the link-response itself only
when the new ``response_resend`` from ``link_ctrl`` allows it, in
``STATE_RECOVER_WAIT`` before its last cycle. Otherwise it rewinds and the
resend waits for ``send_enable`` behind any copies. ``tx`` reports a finished
link-request only when its kind matches ``sequence_reset``, so link-request
(reset) copies still leaving after late reset copies were taken do not stand
for link-request (input-status).

Synthesis of the RTL of record (the frozen-source step given this branch's
RTL and its own checksums, ``build/synth_mend`` and ``build/synth_base``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ff485e1``
     - mended
   * - cells
     - 64,117
     - 64,391
   * - flops
     - 19,074
     - 19,078
   * - area (um2)
     - 15,540.4
     - 15,553.5
   * - worst slack, ideal clocks (ps)
     - -450.0
     - -450.0

The four new flops are ``restarted``, ``response_expired`` and
``response_resend`` in ``link_ctrl`` and ``sequence_is_reset`` in ``tx``.
Each new input of a flop is a few gates of registered signals.

Bench
-----

No check, bound, run or run length was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change and reason
   * - ``tb/smlc_tb.sv``
     - New directed parts ``init_timeout`` (end of ``link_reset``) and
       ``late_response`` (end of ``link_errors``), each runnable alone by
       ``+test``. A PHY latency line in each direction (``phy_latency``, 0 by
       default), changed only inside a link reset of 40 cycles.
       ``response_at_expiry`` now fails on a dropped link-response and needs
       both taken outcomes.
   * - ``tb/die_model.sv``
     - The fifth copy of each link-request of ``smlc``, and the die can leave
       the next link-request of either kind unanswered. The judgement of a
       recovery lets ``smlc`` resend after any link-response of the
       recovery, and tells taken, taken after a repeated link-request, and
       dropped (a resend 8 cycles or more behind a later link-response).
   * - ``tb/smlc_tb_pkg.sv``
     - The outcome codes of a held recovery.

``init_timeout`` writes ``TIMEOUT`` = 200, resets the link for 8 cycles and
needs link-request (reset) again within 16 cycles after ``TIMEOUT`` from the
fifth copy of the unanswered sequence, first with the die ignoring the
link-request (input-status), then the link-request (reset).
``late_response`` brings the link up at a latency of 29 with ``TIMEOUT`` =
200, sets ``TIMEOUT`` to 64 and sends a read whose acceptance the die
withholds. It needs at most two link-requests within 600 cycles, a
``TIMEOUTS`` count equal to them, a second read that completes, and the link
up after a further link reset.

Directed runs
-------------

Each part alone with Verilator, at 0.7407 and 0.6667 ns alike:

.. list-table::
   :header-rows: 1
   :widths: 20 48 32

   * - Part
     - ``ff485e1``
     - mended
   * - ``init_timeout``
     - fail: link-request (reset) again 2056 cycles after the unanswered
       sequence, in both cases
     - pass: 208 cycles in both cases
   * - ``late_response``
     - fail: 9 link-requests in 600 cycles, each counted, the second read
       never leaves, ``LINK_STATUS`` reads recovery; after the link reset 31
       link-request (reset) sequences (34 at 0.6667 ns) and no link
     - pass: 2 link-requests, ``TIMEOUTS`` up by 2, the link up after 2
       link-request (reset) sequences
   * - ``response_at_expiry``
     - fail: offsets 46 to 57 taken, 58 to 65 dropped
     - pass: 46 to 57 taken, 58 to 65 taken behind a repeated link-request,
       9 repeated and ``TIMEOUTS`` up by 9

From the ``ff485e1`` logs::

  ERROR cycle 2758: unanswered link-request (input-status): link-request (reset) again 2056 cycles after its fifth copy, not within 16 cycles after TIMEOUT (200)
  ERROR cycle 2034: late answers: 9 link-requests in 600 cycles, so the first link-response was not taken
  ERROR cycle 10448: link-response at offset 58: dropped, and the resend followed a later link-response

With the first commit of the mend alone, at 0.7407 ns, ``late_response``
still fails on the 9 link-requests, and after its link reset the link is not
initialised within 2000 cycles. In the four-state simulator at 0.7407 ns the
three parts fail on ``ff485e1`` and pass on the mended RTL. There
``late_response`` on ``ff485e1`` fails on ``LINK_STATUS`` only, since its
first recovery ends after 2 link-requests and the endless recovery starts
with the second read.

Two probes on copies of the mended RTL show that each part of the mend is
needed:

- With the resend at the link-response allowed in every state of recovery,
  ``response_at_expiry`` fails at offsets 58 and 59. The resend leaves ahead
  of link-request copies that start a cycle later, and the die sees a
  link-request 6 cycles after the resend.
- Without the kind check in ``tx``, ``late_response`` fails. ``smlc`` comes
  up after late reset copies without sending link-request (input-status),
  AXI ready rises before the die has answered, and the die never answers.

Whole runs
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - RTL
     - Pass
     - Fail
   * - ``ff485e1``, 0.7407 ns
     - the ten other runs
     - ``link_reset`` (``init_timeout``), ``link_errors``
       (``response_at_expiry``, ``late_response``)
   * - mended, 0.7407 and 0.6667 ns
     - 24 of 24
     - none

``link_reset``, ``link_errors``, ``apb_reset`` and ``registers`` also pass at
both periods with ``apb_clk`` phases of 2.5, 5.0 and 7.5 ns (24 of 24), and
``link_reset`` and ``link_errors`` pass in the four-state simulator at
0.7407 ns. The new parts lengthen ``link_reset`` from 11,939 to 14,988 cycles
and ``link_errors`` from 25,925 to 31,647 cycles at 0.7407 ns. Alone,
``init_timeout`` ends at cycle 2,058 and ``late_response`` at cycle 3,698.

Link model
----------

The model took a link-response in its wait at any time, but its timeouts
never fired while an answer was in flight, so no answer was ever late. Its
side of ``smlc`` now follows the mend, and new constants let a timeout fire
with the answer on its way (Protocol models, Link model). ``make model``
passes every configuration, the link runs in 17 minutes. ``link_late`` (one
late timeout, no retry) passes in 170 s with the new covers hit, and two new
counterexamples show the old rule's livelock (``link_slow_dropped``,
liveness fails) and the need for the die to name in its link-response the
ackID it expects when the response leaves (``link_late_latched``), which
rule 5 now requires.

Failed or not run
-----------------

- The frozen-source step of the layout flow (``make synth`` and every
  stage after it) stops on this branch: ``eco/fix/link_recovery.patch`` no
  longer takes back cleanly from the changed ``link_ctrl.sv``, and the
  frozen RTL's checksums cannot be reached without a fix patch for this
  mend. The released layouts do not carry the mend.
- Gate-level runs, coverage and mutants, layout and sign-off were not run.
- ``link_late`` with a retry and the slow-answer runs that should pass do
  not end within five minutes and are not part of ``make model``. An
  earlier form of the slow runs, with early packet timeouts without limit,
  found a stale packet-retry naming a freed packet that lay in ``smlc``'s
  2-bit window again after it wrapped (Known weaknesses).
