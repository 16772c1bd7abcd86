Late rewind
===========

Release 1.5 takes a link-response in recovery whichever of its link-requests
it answers (Interface specification, Link rules, rule 5). With ``TIMEOUT``
below the round trip such a late link-response can rewind ``smlc`` behind the
die, and on the RTL of release 1.5 the port then hangs. This record covers the
directed part that shows the fault, the mend of ``replay`` and the runs of the
bench before and after. The RTL of this branch's start is ``0510005``, and the
mend is ``8c007b3``.

Cause and fix
-------------

With the PHY 30 cycles to the die and 32 back and ``TIMEOUT`` at 64, the first
packet after each resend times out before its acceptance can return. The die's
answer to the link-request copies that had started when the previous
link-response was taken then arrives in the next recovery. It names the
packet the die expected when it left, and ``smlc`` has sent that packet and
several more since, so ``smlc`` rewinds to packets that are still on their way
to the die and that the die takes.

At a rewind ``replay`` loaded ``sent_mask`` with the resent packet alone, so it
forgot the packets sent before the rewind. The die's packet-accepted for them
named no packet in ``sent_mask`` and was ignored, and the resend sent them
again. The die refused the first of them with cause 2, and in the recovery
that followed it answered with the first packet ``smlc`` had not sent before
the rewind. ``replay`` took a link-response only for ``next_send`` or a packet
in ``sent_mask``, so unless the resend had already reached that packet it
refused the answer for ever, sent link-request every 72 cycles, and no packet
left again.

In the mend ``sent_mask`` keeps every packet sent and not acknowledged, also
those sent before a rewind, and the new pointer ``sent_end`` marks the first
packet not yet sent. A link-response is taken when its ackID lies from
``oldest`` up to ``sent_end``. An acceptance of any packet in ``sent_mask`` is
applied, and one at or beyond ``next_send`` moves the resend past the packet
it names. The packet timeout watches only packets sent since the last rewind.

Bench
-----

No check, bound, run or run length was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change and reason
   * - ``tb/smlc_tb.sv``
     - New directed part ``late_rewind`` (end of ``link_errors``, and alone
       by ``+test``). The PHY latency is set per direction
       (``phy_tx_latency``, ``phy_rx_latency``). A watch at the pins numbers
       each packet by its first send and fails a start of a packet more than
       ``ACCEPT_ALLOWANCE`` (7) cycles after the die's acceptance of it, or
       of a later packet, was on ``phy_rx_data``.
   * - ``tb/die_model.sv``
     - A resend of a packet the die has taken, told by the header it took
       with that ackID, is refused with cause 2 and counted while the part
       allows it. The die counts link-requests in a row that it answers with
       one ackID while no packet arrives, and fails the run past a limit.

``late_rewind`` brings the link up at 30 and 32 cycles with ``TIMEOUT`` = 200,
sets ``TIMEOUT`` to 64 and sends 24 two-line bursts over 256 lines and 8 IDs,
one in five a read, at most 8 outstanding. The die answers each request after
10 cycles and its own timeout is 400, and no AXI stall is drawn, so the part
runs alike from every seed. The part needs the bursts done within 2000 cycles
with correct data, at most three link-requests in a row answered alike, no
late start, and at least one resend refused as taken before and one
acceptance ahead of a resend, which show that ``smlc`` was rewound behind the
die. On a probe copy of the bench with the PHY at 10 cycles each way, which
the round trip keeps below ``TIMEOUT``, the part fails on that need::

  ERROR cycle 1831: rewind behind the die: 0 resends refused as taken before and 0 acceptances ahead of the resend, so smlc was never rewound behind the die

The allowance comes from the pipeline. An acceptance is in ``rx``'s input flop
in the cycle it is sampled, in stage 1 the next, and is applied by ``replay``
in the third cycle, where a header chosen in the same cycle still leaves. That
header is on ``phy_tx_data`` 4 cycles later. On the mend the latest start
seen after a covering acceptance is exactly 7 cycles.

Directed runs
-------------

``late_rewind`` alone, Verilator at 0.7407 and 0.6667 ns and the four-state
simulator at 0.7407 ns alike:

.. list-table::
   :header-rows: 1
   :widths: 32 34 34

   * - Figure
     - ``0510005``
     - mended
   * - late starts
     - 24, the first 10 cycles after the acceptance
     - 0, latest 7 cycles
   * - link-responses alike in a row
     - 24 (limit 3)
     - 2
   * - link-requests, ``TIMEOUTS``
     - 30, up by 28
     - 11, up by 8
   * - resends, refused as taken before
     - 34, 2
     - 33, 3
   * - acceptances ahead of a resend
     - 27
     - 27
   * - bursts
     - 1 transfer open after 2000 cycles
     - all done 726 cycles after the first
   * - result
     - fail (3 errors)
     - pass

From the ``0510005`` log at 0.7407 ns::

  ERROR cycle 1653: packet-accepted(18) reached smlc's pins in cycle 1643, and packet 17 started again 10 cycles later
  ERROR cycle 2193: die: link-response(14) to 4 link-requests in a row with no packet from the smlc between them
  ERROR cycle 3400: rewind behind the die: stream of 24 bursts: 1 transfers still outstanding after 1509 cycles

The mended log::

  rewind behind the die: stream from cycle 1399, last response 726 cycles later, 11 link-requests, TIMEOUTS up by 8
  rewind behind the die: 33 resends, 3 refused as taken before, 27 acceptances ahead of the resend, at most 2 link-responses alike in a row
  rewind behind the die: latest start of a packet after an acceptance of it reached the pins 7 cycles (allowance 7), 0 starts later

The die's trace of the ``0510005`` run shows two late rewinds. The die's
link-response(14) to a repeated link-request rewinds ``smlc`` while 14 to 29
are on their way, and the resend of 14 is refused with cause 2. After the
next recovery a second late link-response(30) rewinds it again, and from
then on the die answers every link-request with link-response(14), every 72
cycles.

With the die's own timeout left at 4000 cycles and an answer time of 5 cycles,
a stream of 40 bursts on the mend took 4,610 cycles instead of about 1,200.
The die was error-stopped by a refused resend whenever ``smlc``'s acceptances
of the die's packets arrived, so it dropped them, and its window of 31 stayed
full until its own timeout. The part sets the die's timeout to 400 for that
reason.

Whole runs
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - RTL
     - Pass
     - Fail
   * - ``0510005``, 0.7407 ns
     - the eleven other runs
     - ``link_errors`` (``late_rewind``)
   * - mended, 0.7407 and 0.6667 ns
     - 24 of 24
     - none

``link_errors`` also passes on the mend at both periods from seeds 2, 3 and 4
and with ``apb_clk`` phases of 2.5, 5.0 and 7.5 ns (12 of 12), and passes in
the four-state simulator at 0.7407 ns, where it fails on ``0510005`` with the
same three errors. The new part lengthens ``link_errors`` from 29,439 to 32,336
cycles at 0.7407 ns. Alone, ``late_rewind`` ends at cycle 3,178 (3,565 at
0.6667 ns).

Failed or not run
-----------------

- Synthesis, gate-level runs, coverage and mutants, layout and sign-off were
  not run.
- Of the four-state runs only ``link_errors`` and ``late_rewind`` were run.
