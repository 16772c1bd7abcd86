Recovery with both receivers stopped
====================================

Two faults of release 1.6 are mended here. With nothing outstanding either
way, a hit on a flit in each direction a few cycles apart left both
receivers error-stopped for good, and the retry assertions of ``tx`` stopped
the simulation when a link-response went ahead of a resend that waited
behind a write. This record covers the directed parts that show each fault,
the mend and the runs of the bench before and after. The RTL of this
branch's start is ``ef5b1ab``, and the mend is ``b8ffd77``.

Cause and fix
-------------

``link_ctrl`` left the up state only on a packet timeout or a
packet-not-accepted received. When a flit of ``smlc`` is hit on its way to
the die and the die's refusal of it is hit on its way back, both receivers
stop. Each then repeats its refusal in place of its status and ignores the
other's (Interface specification, Link rules, rule 5), no packet can time
out, and no link-request is sent. ``rx_idle`` stays low, so the port never
asks for standby, and a read issued later completes only after its packet
has timed out. The same holds for a hit on a die flit that reaches
``smlc`` up to 2 cycles before the other flit reaches the die.

``rx`` now reports ``rx_stopped``. In the up state ``link_ctrl`` reloads its
wait from ``TIMEOUT`` while the receiver runs and counts it down while the
receiver is stopped. At expiry it sends link-request (input-status) and
counts a timeout. The die answers in any state and leaves error-stopped. A
link-response taken while the receiver is still stopped raises
``status_request``, so the next control flit carries the packet-not-accepted
in the status slot, the die answers it with its own link-request, and
``smlc`` answers that and leaves error-stopped.

The resend is held back only by a link-request or link-response sequence in
progress (Enkianthus-SMLC specification, Retry path). A link-response owed
when a packet-retry arrives starts at the end of a write whose header left
within three cycles after the retry, ahead of the waiting resend, which
then leaves 13 cycles after the retry. ``resend_bound`` allowed 6 cycles of
age (8 at the pins), and the 3-bit ``resend_age`` wrapped, so
``resend_no_header_between`` took the resend for a header between and
``resend_first_header`` then took a later header for the resend. The mend
makes the age 4 bits wide and saturating, and ``resend_bound`` allows 11
(13 at the pins) once a sequence has started during the watch while data
flits of a write were on ``phy_tx_data``, and 6 (8 at the pins) otherwise.
The netlist does not change.

Bench
-----

No check, bound, run or run length was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change and reason
   * - ``tb/smlc_tb.sv``
     - New directed parts ``both_stopped`` and ``response_behind_write`` at
       the end of ``link_errors``, each runnable alone by ``+test``. A watch
       at the pins records the die's link-request and packet-retry and,
       after the retry, ``smlc``'s write headers, link-response copies and
       resend.
   * - ``tb/die_model.sv``
     - A hit on the flit of ``smlc`` that reaches the die in a given cycle,
       and one on the die's own flit that reaches ``smlc`` in a given cycle
       or a given time after a write header. A packet-retry for the first
       packet after the flit that carries ``smlc``'s next refusal. Counts of
       ``smlc``'s link-responses. The die's retry bound allows 13 cycles,
       without its one-cycle leeway for a symbol slot, when a link-response
       starts at the end of a write that holds the resend back.
   * - ``tb/smlc_tb_pkg.sv``
     - The count of resends measured behind a link-response.

The die model keeps rule 5 while error-stopped. It acts only on link-request
and link-response, repeats its refusal in place of its status, and sends a
link-request of its own only for a packet of its own that times out, of
which these parts have none.

``both_stopped`` runs five cases with ``STANDBY_IDLE`` = 128 and AXI stalls
off. In each, a read completes, and with both windows empty a control flit
of ``smlc`` is hit on its way to the die and a die flit is hit at
``smlc``'s pins offset cycles later. Offset 1 is the die's refusal, run with
``TIMEOUT`` = 302, and offsets -2, 0, 2 and 3 run with ``TIMEOUT`` = 64.
Both sides must leave error-stopped within ``TIMEOUT`` + 64 cycles of the
die flit that stopped ``smlc``. That allowance holds three turns through
``smlc`` from a flit at ``phy_rx_data`` to its answer at ``phy_tx_data``
(at most 12 cycles each, the first with the start of the wait), one turn
through the die and four runs of five copies (57 cycles). ``smlc`` must send
exactly one link-request, counted in ``TIMEOUTS`` only when it followed an
expired wait. ``phy_pwr_req`` must stay 00 until the recovery, the port must
ask for standby ``STANDBY_IDLE`` to ``STANDBY_IDLE`` + 32 cycles after it,
and a read must then complete without a link-request. A case that does not
recover is failed, and the die then sends a link-request so that the
following parts find the link up.

``response_behind_write`` issues eight write lines and 24 read lines at once
and hits a die control flit two cycles after the first write header reaches
the die. It needs the die's link-request in the flit after ``smlc``'s
refusal, a packet-retry for a write packet in the flit after the fifth copy,
a write header at most 3 cycles after the retry, a link-response copy
between the retry and the resend, and the resend at most 13 cycles after the
retry. A probe copy of the bench with both 13-cycle bounds at 12 fails on
the mend, in the die's check and in the part's own (whose message still
names 13)::

  ERROR cycle 431: die: first resent flit (ackID 4) came 13 cycles after packet-retry captured at cycle 418; meanwhile:  418: read header 5 419: read header 6 421:write header 7 426:link-response 427:control 428:control 429:control 430:control
  ERROR cycle 770: resend behind a write and a link-response: resend 13 cycles after the packet-retry, over 13

A probe copy of the RTL with ``resend_bound``'s 11 at 10 (12 cycles at the
pins) stops ``response_behind_write`` on the mend::

  [319000] %Error: tx.sv:456: Assertion failed in smlc_tb.dut.u_tx.resend_bound: 'assert' failed.

The order checks failed during the set-up of the hit. With the die flit hit
0 or 1 cycles after the write header the retry came later than the flit
after the fifth copy, and with 3 or 4 cycles it named a read.

Directed runs
-------------

Each part alone with Verilator, at 0.7407 and 0.6667 ns alike. Cycles of
recovery count from the die flit that stopped ``smlc`` to the fifth copy of
its last link-response. Resend figures count from the packet-retry on
``phy_rx_data``.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Case
     - ``ef5b1ab``
     - mended
   * - ``both_stopped``, offset 1, ``TIMEOUT`` 302
     - fail: no link-request within 366 cycles, the die error-stopped,
       ``phy_pwr_req`` 00
     - pass: recovered in 347, link-request after 315, ``TIMEOUTS`` up by 1
   * - offsets -2 and 0, ``TIMEOUT`` 64
     - fail: no link-request within 128 cycles, the die error-stopped
     - pass: recovered in 109, link-request after 77, ``TIMEOUTS`` up by 1
   * - offset 2
     - pass: recovered in 90 through the die's refusal
     - pass: recovered in 44, ``TIMEOUTS`` unchanged
   * - offset 3
     - fail: one link-request and the die up, but ``smlc`` still stopped
       after 128 cycles
     - pass: recovered in 43, ``TIMEOUTS`` unchanged
   * - every recovered case
     - standby 128 cycles after the recovery, read done in 81 cycles
     - standby 128 cycles after the recovery, read done in 81 cycles
   * - ``response_behind_write``
     - fail: ``resend_bound`` stops the run at 316 ns
     - pass: write header after 3, link-response after 8, resend after 13

From the ``ef5b1ab`` logs::

  ERROR cycle 1099: both stopped, the die's refusal hit: no recovery within 366 cycles (TIMEOUT 302 + 64) of the flit that stopped smlc: 0 link-requests and 0 link-responses from smlc, the die error-stopped, phy_pwr_req 00
  ERROR cycle 3327: both stopped, the die's flit hit 3 cycles after smlc's: no recovery within 128 cycles (TIMEOUT 64 + 64) of the flit that stopped smlc: 1 link-requests and 0 link-responses from smlc, the die not stopped, phy_pwr_req 00
  [316000] %Error: tx.sv:441: Assertion failed in smlc_tb.dut.u_tx.resend_bound: 'assert' failed.

On ``ef5b1ab`` each case that failed recovered 148 cycles after the die's
link-request (19 cycles at offset 3). In the four-state simulator, where
assertions print, ``response_behind_write`` on ``ef5b1ab`` reports
``resend_bound``, then ``resend_no_header_between`` at the resend and
``resend_first_header`` at the next header, while every data and order
check of the bench passes. From the mended log::

  resend behind a write and a link-response: refusal 412, link-request 413, packet-retry(4) of a write 418, then 418: read 5 419: read 6 421:write 7 426:link-response 427:link-response 428:link-response 429:link-response 430:link-response 431:write 4

Whole runs
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - RTL and bench
     - Pass
     - Fail
   * - ``ef5b1ab`` with the earlier bench, 0.7407 and 0.6667 ns
     - 24 of 24
     - none
   * - ``ef5b1ab`` with the new parts, 0.7407 ns
     - the eleven other runs
     - ``link_errors`` (``both_stopped``, ``response_behind_write``)
   * - mended, 0.7407 and 0.6667 ns
     - 24 of 24
     - none

On the mend ``link_errors`` also passes at both periods with ``apb_clk``
phases of 2.5, 5.0 and 7.5 ns and at 0.7407 ns with seeds 2 to 5, each time
with the same resend order. ``bench-crc-check`` passes at both periods. In
the four-state simulator at 0.7407 ns ``link_errors``, ``both_stopped`` and
``response_behind_write`` fail on ``ef5b1ab`` and pass on the mend. The new
parts lengthen ``link_errors`` from 32,336 to 38,195 cycles at 0.7407 ns and
from 32,353 to 38,571 at 0.6667 ns, most of it in ``both_stopped``. Alone,
``both_stopped`` ends at cycle 5,470 and ``response_behind_write`` at cycle
790.

Failed or not run
-----------------

- The packet-retry case was not run with ``OT_ENTRIES`` 48. The bench
  instantiates ``smlc`` with its default, and no bench target sets the
  parameter.
- Synthesis, gate-level runs, coverage and mutants, layout and sign-off
  were not run for these runs. They are in the record of release 1.7's
  layout round.
- ``response_behind_write`` depends on the timing of ``smlc``'s stream. A
  change that moves the refusal or the write headers makes the part fail
  on its order checks, and the hit must then be set again.
- The die's retry check accepts a write header up to 5 cycles after the
  packet-retry as one that holds the resend back, where the Interface
  specification says 3. It was left as it was.
