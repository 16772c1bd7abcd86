W beats and power exit faults
=============================

Two faults of the release 1.4 RTL broke the Interface specification. On an
idle port ``axi_wready`` fell for two cycles after the first two beats of a
burst, and an exit that met the PHY's acknowledgement of a standby request
made the power state active for one cycle while the PHY reported standby.
This record covers the RTL fixes (commits ``f2111cc`` and ``7b30e65``), the
directed parts that show each fault (``8b05a04``, ``f2eb908`` and
``be76fa7``) and the runs before and after. The RTL before the fixes is that
of ``ff485e1``.

W beats after the AW
--------------------

The first line of a burst reached the fill stage of ``axi_if`` only in the
fifth cycle after the AW handshake. The write split held it in a line
register for a cycle, and the allocation put it in the write slot, from
which the fill stage loaded it a cycle later. The W skid drains only into
the fill stage, so it was full after the beats of cycles 2 and 3, and
``axi_wready`` was low in cycles 4 and 5 with beats owed.

The fix changes when lines move and adds no data register. The write split
(``axi_split`` with ``BYPASS``) offers the line it emits to the allocation in
the same cycle while both of its line registers are empty, and a write line
allocated while the fill stage is free or completing loads that stage at
once. The first line is then allocated in cycle 2 and the skid drains from
cycle 3. The new multiplexers select line descriptions (offset, beats, size,
wrap, line address, write buffer line), and the 128-bit W path is as it was.
The read split is unchanged.

Power exit at the acknowledgement
---------------------------------

``pwr`` left ``WAKING`` for ``ACTIVE`` on ``ack_q`` = 00. When a standby
request was withdrawn in the cycle in which the PHY acted on it, that 00 had
been sampled before the PHY acted, so ``pwr_active`` was 1 for one cycle
while ``ack_q`` was already 01. ``rx`` framed the PHY's data as a flit and
refused it, and ``tx`` chose a control flit without a status, which left
four cycles later while the PHY reported 01. Since ``pwr_active`` was a flop
one cycle behind ``ack_q``, a PHY that left 00 on its own while active also
had its first flit framed.

``pwr_active`` is now the registered active state and ``ack_q`` = 00. The
input flop ``ack_q`` is aligned with those of ``phy_rx_data``, so no cycle
whose ``ack_q`` is not 00 frames a flit, starts a packet or leaves the
status out of a control flit. ``WAKING`` also takes ``ack_q`` = 00 only when
``phy_pwr_req`` was already 00 in the cycle in which it was sampled (flop
``request_settled``), so the power state, ``LINK_STATUS`` and ``pwr_resume``
stay out of active after such a withdrawal. The way out of sleep passes the
same two conditions.

The Interface specification (Power interface) and the specification (Power
states, Outbound path) state the rules. Known weaknesses gains two items.
Lines of one or two beats back to back still drop ``axi_wready``: a probe
with bursts of one and of two beats gave gaps of up to four and two cycles
after the fix, and gaps before it as well. The flits that ``smlc`` chose
before it sees a PHY leave 00 on its own still leave, which is why the
monitor of ``exit_at_acknowledge`` starts in the eighth cycle of the
excursion.

Bench
-----

No check, bound, run or run length was removed or loosened.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Change and reason
   * - ``tb/smlc_tb.sv``
     - ``first_beats`` at the end of ``writes``: one burst of 20 beats and
       four bursts of 4 beats back to back on an idle port, with
       ``axi_wvalid`` high from the AW on, must have their first W beat 2
       cycles after the first AW handshake and no gap. ``exit_at_acknowledge``
       at the end of ``power``: standby requests withdrawn by an AR 10, 11
       and 12 cycles after them and a sleep request withdrawn 11 cycles
       after it, with the PHY 12 cycles behind each request, then a PHY that
       leaves 00 on its own for 20 cycles. A monitor requires a control flit
       with a status on ``phy_tx_data`` while ``phy_pwr_ack`` is not 00 and
       in the first cycle after (from the eighth cycle of the excursion),
       and ``CRC_ERRORS``, ``EVENTS`` [0] and the die's count of
       packet-not-accepted and link-requests from ``smlc`` must not change.
       At least one withdrawal must fall in the cycle of the
       acknowledgement. Both parts also run alone by ``+test``.
   * - ``tb/die_model.sv``
     - random data on ``phy_rx_data`` while the PHY reports a state other
       than 00 (``noise_while_down``), and an excursion out of 00 with no
       request (``excursion_cycles``)

``first_beats`` adds about 210 cycles to ``writes`` (5,185 to 5,393 at
0.7407 ns) and ``exit_at_acknowledge`` about 1,380 to ``power`` (it ends at
cycle 1,485 alone, where power-on and the closing take 108).

Directed runs
-------------

Each part alone, with Verilator, on the RTL of ``ff485e1`` and on the fixed
RTL. On ``ff485e1`` at 0.7407 ns::

   W beats of one burst of 20: no W beat in cycles 4 to 5 after the first AW, 18 beats owed
   W beats of four bursts back to back: no W beat in cycles 4 to 5 after the first AW, 14 beats owed
   ERROR cycle 556: control flit on phy_tx_data without a status while phy_pwr_ack is 01 (01 the cycle before)
   ERROR cycle 563: die: packet-not-accepted(2) from the smlc has cause 1, which no corrupted flit explains
   standby request withdrawn at 11: request 01 in cycle 538, AR handshake 11 cycles later, phy_pwr_req 00 after 13, phy_pwr_ack took 01 after 13 cycles and 00 after 26, in the cycle of the withdrawal
   ERROR cycle 5282: die: packet-not-accepted(6) from the smlc has cause 1, which no corrupted flit explains
   exit at the acknowledgement: 2 withdrawals in the cycle of the acknowledgement, 372 flits checked for a status, CRC_ERRORS up by 2, 58 packet-not-accepted and 2 link-requests from the smlc

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Part
     - ``ff485e1``, 0.7407 and 0.6667 ns
     - Fixed RTL, both periods
   * - ``first_beats``
     - fail: no W beat 4 and 5 cycles after the AW, for one burst and for
       four
     - pass: first beat after 2 cycles, 0 gaps
   * - ``exit_at_acknowledge``
     - fail: the flit 18 cycles after the request has no status while the
       PHY reports 01, refusals for the framed data after the standby
       withdrawal at 11 and the excursion, ``CRC_ERRORS`` up by 2 (by 1 at
       0.6667 ns), ``EVENTS`` [0] set; the sleep withdrawal passes
     - pass: 2 withdrawals in the cycle of the acknowledgement, 373 and
       418 flits checked, no CRC error or refusal

With the new ``ack_q`` term alone ``exit_at_acknowledge`` passes as well;
with the ``WAKING`` change alone the excursion still gives a refusal. The
bench does not see the one active cycle of the power state on its own.

In the four-state simulator at 0.7407 ns both parts fail on ``ff485e1`` with
the same messages (the first refusal with cause 3) and pass on the fixed
RTL.

Whole runs
----------

The twelve runs and the two parts alone, with Verilator, at 0.7407 and
0.6667 ns:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - RTL
     - Pass
     - Fail
   * - ``ff485e1``
     - 20: the ten other runs at both periods
     - 8: ``writes`` and ``power`` at both periods, each only on its new
       part, and the two parts alone at both periods
   * - fixed
     - 28
     - none

``read_line_cycles`` stays 5.00 in ``workload`` and ``few_ids``.
``write_line_cycles`` in ``writes`` is 5.23 (5.28 at 0.6667 ns) against 5.17
(5.24) before; over seeds 1 to 8 at 0.7407 ns it ranges from 5.15 to 5.28
(mean 5.20) before and from 5.13 to 5.23 (mean 5.19) after, so the sustained
rate is unchanged.

``writes`` and ``power`` in the four-state simulator at 0.7407 ns pass on the
fixed RTL (``write_line_cycles`` 5.17).

The fixed RTL with ``apb_clk`` phases of 2.5, 5.0 and 7.5 ns, the twelve
runs and the two parts at both periods: 83 of 84 pass. ``link_reset`` at
0.7407 ns and 5.0 ns fails in the die's same-ID read check::

   ERROR cycle 6613: die: read of line 22b8656a1 is not the next read line of any ID: ID 08 position 7 (serial 283);

IDs 08 and 4f read the same lines there (from line ``22b865680``), and the
die, which sees tags and no IDs, gave lines of one to the other. A probe
that took each read's tag and ID at its allocation found every read line
accepted by the die in its ID's allocation order. The bench and RTL of
``ff485e1`` fail the same check in 3 of 96 runs of ``link_reset`` (seeds 1
to 24 at the four phases, 0.7407 ns), so the check is ambiguous where two
IDs read the same lines. It is left as it is and listed here as a miss.

With the new tasks compiled in, ``link_reset`` draws another random
stimulus in Verilator although it never calls them: on the RTL of
``ff485e1`` it ends at cycle 16,545 instead of 11,939. The bench's one
generator serves every process, so its draws follow the order in which the
simulator runs them. The other runs without a new part keep their
stimulus.

Synthesis
---------

``make synth`` builds the frozen sources, whose sums a changed ``rtl/``
fails, so the synthesis script was run with the same settings on the file
list of ``rtl/`` of each commit:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - RTL
     - cells at 740.7 ps
     - cells at 666.7 ps
     - flops
   * - ``ff485e1``
     - 64,117 (15,540.4 um2)
     - 64,504 (15,559.7 um2)
     - 19,074
   * - ``f2111cc`` (W beats)
     - 64,504 (15,565.3 um2)
     - 64,667 (15,589.4 um2)
     - 19,074
   * - ``7b30e65`` (both)
     - 64,567 (15,547.6 um2)
     - 64,892 (15,601.6 um2)
     - 19,075

The synthesis rebuilds logic far from a change, and paths of unchanged
modules move by tens of ps between these runs, so the figures bound the
cost only roughly (about 0.3% of the area at 666.7 ps). At 666.7 ps the
estimate's latest register paths have +29.5 ps and more with both fixes
(+9.6 ps before), none through ``axi_if``, ``axi_split`` or ``pwr``.

Not run
-------

Gate-level runs, coverage and mutants are sign-off's and were not run, nor
was any layout stage or the equivalence check. The frozen-source build
(``make synth`` and every layout of releases 1.1 and 1.2) fails on this
``rtl/`` until ``eco/fix`` carries a patch for ``axi_if.sv``,
``axi_split.sv`` and ``pwr.sv``. The model's tests (``tests/``) were not run,
because the machine has no pytest.
