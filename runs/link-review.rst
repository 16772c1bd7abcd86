Link event review
=================

The dropped refusal of release 1.3 (BF-3) is one case of a class: two link
events that reach one state machine in the same cycle, because their paths
through ``rx``, ``replay`` and ``tx`` have different numbers of registers.
Before the RTL was changed, ``link_ctrl``, ``replay``, ``rx`` and ``tx`` of
release 1.3 (commit ``dd5b6cd``) were read for every such pair, apart from
the work on the fix, in about 15 minutes and without simulation. The
pairs were packet-not-accepted, packet-retry, packet-accepted,
link-response, link-request (input-status and reset), packet timeout, wait
expiry, power-state changes, sequence done and status due. Rule numbers are
those of the Interface specification, section Link rules.

Pipeline
--------

Cycle 0 is the flit on ``phy_rx_data``.

.. list-table::
   :header-rows: 1
   :widths: 50 10

   * - Point
     - Cycle
   * - ``rx`` input flop; control flit and symbol CRC checks
     - 1
   * - ``rx`` stage 2: ``symbol_act``, ``fifth_copy``, ``answer_request``,
       ``raise_error``; ``replay`` retry and acceptance decode
     - 2
   * - ``rx`` outputs ``not_accepted_received``, ``link_response_valid``,
       ``send_not_accepted``, ``send_link_response``; ``replay``
       ``response_take``
     - 3
   * - ``replay`` ``resync_done``
     - 4
   * - ``tx``: slot planned in cycle p, symbols picked at p + 2, on
       ``phy_tx_data`` at p + 4
     -

A refusal in flit n + 1 therefore reaches ``link_ctrl`` (cycle 4, one
register after ``rx``) in the same cycle as the ``resync_done`` of a
link-response whose fifth copy was flit n.

Findings
--------

LE-0 (BF-3), refusal after the link-response in recovery. Fifth copy in
flit n, refusal in flit n + 1. ``link_response_valid`` and ``response_take``
at 3, ``resync_done`` and ``not_accepted_received`` together at 4 in
``STATE_RECOVER_WAIT``, state ``STATE_UP`` at 5, no link-request. Rule 5
ends the wait with the fifth copy, so the refusal must be answered.

LE-1, the same in initialisation. The die's link-response (0) in flit n
(with its reset copies seen), a refusal in flit n + 1: ``resync_done`` and
``not_accepted_received`` at 4 in ``STATE_INIT_WAIT``, state ``STATE_UP``
and ``link_up`` at 5, the refusal lost (rules 5, 8 and 11). It can arise
when a control flit of ``smlc`` is corrupted while the die's link-response
leaves. The die stays error-stopped and repeats the refusal within 256
flits, and discards the packets sent meanwhile.

LE-2, link-response in the last cycle of the wait. Fifth copy in flit n,
wait expiring in cycle 3: ``link_response_valid``, ``await_response`` and
``wait_expired`` all high at 3. ``replay`` takes the response
(``response_take``), rewinds, and may choose a resend in that cycle, while
``link_ctrl`` goes to ``STATE_RECOVER_REQUEST`` (``STATE_INIT_RESET`` from
``STATE_INIT_ECHO`` or ``STATE_INIT_WAIT``) and counts a timeout. At 4
``resync_done`` finds the state already left. The resend reaches
``phy_tx_data`` at about 7, a new link-request follows, and from
initialisation the whole reset sequence starts again. Rules 5 and 9 allow
either outcome, not both, and no packet while the sender waits. The window
is exactly one cycle: a copy one cycle earlier is taken, one later is not.

LE-3, refusal of the flit after the die's link-request. The die's fifth
link-request copy in flit n, a flit that fails its check in flit n + 1:
``answer_request`` at 2, ``send_link_response`` at 3, ``raise_error`` at 3,
``send_not_accepted`` at 4. A normal slot planned at 3 is filled at 5 with
the refusal and reaches ``phy_tx_data`` at 7, while the first link-response
copy is planned at 5 and leaves at 9. The die, still waiting for its
link-response, ignores the refusal (rule 5), and ``smlc``'s receiver stays
error-stopped until its repeat in place of a status, 192 to 254 flits later.
Only when a write packet is leaving do the copies take the first control
slots and the order comes out right.

LE-4, sequences while the power state is not active. Outside
``STATE_INIT_RESET``, ``sequence_request`` is not gated by ``pwr_active``,
and ``tx`` starts copies and reports ``sequence_done`` in any power state. A
refusal that reaches ``link_ctrl`` up to three cycles after a standby
request starts a link-request that leaves while the state is not active.
The Interface specification (section Power interface) allows control flits
then, and forbids only packets, so this breaks no rule. Whether a die would
miss the copies depends on its PHY, which the RTL does not show. A miss
would make the wait expire and the link-request be sent again after
``TIMEOUT``.

Checked and found correct
-------------------------

The reading found these pairs correct, or unable to arise from a die that
keeps the rules:

- a refusal in the same control flit as a fifth link-response copy (rule 6
  leaves the other slots of a copy empty; ``rx`` does not check that they
  are)
- a refusal two or more flits after the fifth link-response copy, answered
  in ``STATE_UP``
- a refusal right after the die's reset echo in ``STATE_INIT_ECHO``,
  answered by the link-request (input-status) that follows anyway
- a packet-retry right after the link-response or the echo, in
  initialisation and in recovery (gated by ``send_enable``; no packet of
  ``smlc`` can be outstanding for it)
- packet-accepted against a link-response rewind in either order, and
  against packet-retry in either order or in one flit
- packet-retry then refusal, and refusal then retry, in adjacent flits
- ``retry_take`` and ``response_take`` in one cycle (exclusive)
- a packet timeout with a refusal in one cycle in ``STATE_UP`` (one
  link-request, both counted)
- a packet timeout with ``resync_done`` (cannot meet: the watch needs
  ``send_enable``)
- wait expiry with ``resync_done`` in one cycle (``resync_done`` has
  priority), and wait expiry with ``sequence_done`` (never in one state)
- a second link-response burst right after the first, and a link-request
  (reset) from the die after link-up (both ignored)
- a refusal just before the die's fifth link-request copy, and two
  link-request bursts back to back
- ``answer_request`` with ``raise_error``, ``send_not_accepted`` with
  ``send_retry`` in either order, and a new symbol in the cycle of
  ``consume``
- ``pwr_resume`` with ``status_sent``, and ``status_owed`` with
  ``status_now``
- a refusal on ``phy_rx_data`` after a standby request (ignored while not
  active, as the Interface specification says)

Observations that are not faults, listed in the specification's Known
weaknesses where they matter to a user: a timeout one cycle after a refusal
is acted on but not counted in ``TIMEOUTS``; ``NOT_ACCEPTED`` and
``RETRIES`` count every received symbol with a good CRC-5 while the receiver
runs, the die's repeats included; ``rx`` keeps the record of the die's
reset copies until the next link reset, so after an expired initialisation
wait a link-response before the new reset copies would be taken (not shown
reachable).

Not reached by the reading: packet-retry with buffer count 0 against power
changes and against a link-response while resends are held; the write
withdrawal path (``retry_fast``) against a refusal or link-response in the
same cycles; the power controller's own timing between its idle count, the
PHY acknowledge and an AXI handshake; the status interval under LE-3's
repeat, counted in flits; symbols in the header of a read response that
fails its CRC-16 in the cycle in which ``rx`` changes mode.

LE-0 to LE-3 were fixed in one change and each has a directed run
(record of the link fix). LE-4 is listed, not changed.
