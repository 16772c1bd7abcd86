Design review
=============

The plan was reviewed before design work began, against the requirements
and the plan alone. Each finding below was shown with a failing case, and
the plan was changed to remove it. The covering runs are testbench runs
selected with ``+test=NAME``, the two Murphi models run by ``make model``,
and sign-off.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 16-beat INCR of 16-byte beats, or a 4-beat INCR that starts at
       offset 0x20, spans more than one 64-byte line, but the burst had one
       OT entry, one tag and one line address. Beats past the first line got
       no data or shared a tag.
     - high
     - ``axi_if`` splits every burst into line requests, each with its own
       OT entry and tag and ordered as a same-ID line. Only the last line
       sets ``axi_rlast`` or returns B, with the worst status.
     - ``bursts``, ``backpressure``
   * - DR-2
     - Entry 5 is head and tail of ID 0x21 and retires in the cycle in which
       a new AR of ID 0x21 compares against it. The new entry records 5 as
       its predecessor after the only compare against retiring index 5, so it
       never becomes head and the port hangs.
     - high
     - The four OT bypasses (Enkianthus-SMLC specification, Outstanding
       table).
     - pipeline model, ``order``
   * - DR-3
     - Writes W1 (ID 3, QoS 0) and W2 (ID 3, QoS 12) go to one address.
       Strict priority sends W2 first, so the line keeps W1's data although
       both B responses return in order.
     - high
     - A line whose same-ID predecessor of the same kind is not yet picked
       enters the class queue of that predecessor.
     - ``order``
   * - DR-4
     - With ROB lines reserved at send time, four IDs at a 300 ns round trip
       allow about 64 reads in flight, which gives 6.3 cycles a line against
       the goal of 5.0.
     - medium
     - Read requests carry the chained flag and the predecessor tag, the die
       returns a chained response after its predecessor's, and the ROB is
       allocated on arrival.
     - pipeline model, ``few_ids``, ``workload``, ``backpressure`` (ROB
       full)
   * - DR-5
     - At full read rate every inbound flit belongs to a read response, so
       each status of the die costs a control flit. That gives 5.02 cycles a
       line, and credit refreshed that rarely gives about 8.3.
     - medium
     - Headers carry two symbols, and packet-accepted, packet-retry and
       status carry the buffer count. A status still leaves at least every
       256 flits.
     - ``workload``
   * - DR-6
     - A sustained write stream fills every outbound flit with write headers,
       which have no symbol field, and data. No packet-accepted for the
       die's write responses leaves, and after 31 of them B stops.
     - high
     - The symbol-due gate puts a control flit between packets.
     - ``writes``
   * - DR-7
     - A bit error clears the type bit of a write header. The receiver then
       takes the four data flits as control flits, and a field that passes
       the CRC-5 (1 in 32) forges a packet-accepted that loses a response.
     - high
     - One-flit packets are checked at once, control flits carry a CRC-16,
       and after any CRC failure only control flits that pass it are acted
       on until recovery completes. A ROB line is bound to its tag only when
       the CRC-16 passes.
     - link model, ``link_errors``
   * - DR-8
     - ``link_rst_n`` pulses while reads are at the die. The ackIDs and tags
       of ``smlc`` restart at 0 but the die's do not, so a stale response for
       the old tag 0 completes a new read with wrong data, or the ackIDs
       never meet again.
     - high
     - After a link reset the link sends link-request (reset) and
       synchronizes the ackIDs before any AXI ready rises.
     - ``link_reset``
   * - DR-9
     - After an odd number of configuration writes both toggles are 1.
       ``apb_rst_n`` alone returns the APB toggle to 0, and the link sees a
       false request and loads reset values or not, depending on parity.
     - high
     - Each side synchronizes the other's reset and ignores the crossings
       while it is in reset, the history flops load their synchronizer
       outputs on release, and the link captures the whole configuration
       after either reset.
     - ``link_reset``, ``apb_reset``
   * - DR-10
     - Two CRC errors 5 ``link_clk`` cycles apart flip a pulse toggle twice
       within one ``apb_clk`` period. No error is counted and ``irq`` stays
       low.
     - medium
     - Sticky bits and saturating counters are kept on ``link_clk`` and
       cross as multi-bit status. ``irq`` comes from the synchronized
       sticky bits.
     - ``registers``
   * - DR-11
     - With ``axi_rready`` registered before use, the R output register
       cannot tell at an edge whether its beat was taken. It repeats a beat
       or drops ``axi_rvalid`` every other cycle, which gives 8 cycles a
       line.
     - high
     - The handshake inputs drive the load enables of their skid registers
       through a buffer tree within the 370 ps budget.
     - ``workload``, ``backpressure``, sign-off port timing
   * - DR-12
     - The packer computes the CRC-16 before ``tx`` adds an acknowledgement
       to the header, so every read request that carries one fails its
       CRC-16 at the die.
     - medium
     - The CRC-16 takes the symbol fields as zero, and each symbol keeps its
       own CRC-5.
     - ``link_errors``

Further cases
-------------

A second reading of the fixed plan found six more cases, which were fixed
in the same way.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A copy engine sends writes to this port whose W data comes from its
       own reads through the same port. Writes waiting for data take every
       OT entry, the reads are never admitted, and the copy deadlocks.
     - high
     - Reads and writes may each hold at most ``OT_ENTRIES`` - 1 entries,
       and AR and AW are admitted independently.
     - ``copy``
   * - SR-2
     - The idle count runs while the AXI side is quiet but a response is
       still at the die. The link enters standby, and the response arrives
       with the receiver clock stopped.
     - high
     - Idle cycles count only while everything is empty, and the AXI port
       registers stay clocked in standby and sleep.
     - ``power``
   * - SR-3
     - Two writes of one ID to one line reach the die in order, but the die
       performs them in the other order and the line keeps the older data.
     - high
     - The die performs writes to one line in the order it accepts them
       (link rule 12).
     - ``order``
   * - SR-4
     - Read B is chained to read A (tag 5). A returns, entry 5 retires and
       is reused by read C, which is chained to B. A die that looked up tag
       5 only when returning B would find C, so B and C would wait for each
       other.
     - high
     - The die resolves the predecessor tag when the request arrives (link
       rule 12).
     - pipeline model, ``order``, ``workload``
   * - SR-5
     - A link reset falls while a write burst still has W beats to send.
       The source sends them after the reset, and they become the data of
       the next write.
     - high
     - ``link_rst_n`` must also reset the attached AXI source, which is an
       integration requirement.
     - ``link_reset``
   * - SR-6
     - During error recovery, a data flit of a read response that has the
       form of a link-response with a good CRC-16 is taken as one, and the
       sender resends from a wrong ackID.
     - high
     - link-request and link-response are sent five times and acted on only
       after five identical copies.
     - link model, ``link_errors``

Model counterexamples
---------------------

Each counterexample of the two protocol models (Protocol models, section
Runs) became a rule of the specification. The table names the testbench
case that shows each rule held, or why none can. The ``link_errors`` cases
are directed, and the die model fails the run on the check given.

.. list-table::
   :header-rows: 1
   :widths: 16 30 8 22 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ``link_window32``
     - With all 32 ackIDs in use, a link-response naming the oldest one is
       read as none arrived, and the die delivers a packet twice.
     - high
     - At most 31 packets are outstanding.
     - ``link_errors``, held acknowledgements: 31 packets wait
       unacknowledged while the die holds its acceptances past ``TIMEOUT``,
       and the die model fails a 32nd and any write that lands twice or not
       at all
   * - ``link_four_copies``
     - Four data flits shaped as link-request copies complete a run.
     - high
     - Five copies.
     - ``link_errors``, lines of link-request copies: four read responses
       whose header becomes a control flit and whose four data flits are one
       link-request (input-status) copy. The die model fails a link-response
       that no link-request of its own asked for.
   * - ``link_plan_stop``
     - After a write header loses its type bit, a data flit shaped as a
       control flit is acted on.
     - high
     - A stopped receiver acts only on runs of five copies.
     - ``link_errors``, inbound errors: four read responses of lines shaped
       as packet-accepted, link-request and link-response flits have their
       type bits corrupted, and every response completes with no unasked
       link-response
   * - ``link_no_echo``
     - After a link reset inside a write packet, the die takes reset copies
       as data and never resets.
     - high
     - The die echoes link-request (reset) and ``smlc`` waits for it.
     - ``link_reset``: a reset after the header and one data flit of a write
       packet, with the third reset copy corrupted. The die's expected ackID
       is not arranged to be 0.
   * - ``link_phy_drop``
     - A dropped header lets a data flit fall on a packet boundary.
     - high
     - The PHY never deletes a flit (Interface specification, PHY).
     - none, as no check can find the fault. The die model's faults replace
       flits and never delete one.
   * - ``link_ack_order``
     - An acceptance sent after a packet-retry or link-response names a
       packet already freed.
     - high
     - A waiting packet-accepted is dropped when packet-retry or
       link-response is sent.
     - ``backpressure`` for the retry, and ``link_errors``, link-requests in
       write bursts, for the link-response. The die model fails an
       acceptance that names no packet in its window.
   * - ``link_stale_retry``
     - A retry raised for a full buffer leaves after the link-response and
       names a freed packet.
     - high
     - Entering error-stopped drops a waiting packet-retry, and answering a
       link-request drops a waiting packet-retry and packet-not-accepted.
     - ``link_errors``, link-requests after corrupted packets. With nothing
       corrupted since its link-request, the die model fails a packet-retry
       or packet-not-accepted in the three flits before the link-response or
       after it.
   * - ``link_no_repeat``
     - A lost packet-not-accepted leaves the receiver stopped, and the link
       moves only by timeouts.
     - medium
     - A receiver in error-stopped repeats packet-not-accepted in place of
       each status symbol.
     - ``link_errors``, lost not-accepted: two packet-not-accepted symbols
       carried in read headers lose their CRC-5, and the die model fails
       the run unless each is repeated within 256 flits.
   * - ``ot_no_retire_mask``
     - A line allocated in the cycle its ID's only line retires, or the
       cycle after, waits for ever (DR-2).
     - high
     - Bypasses 1 and 2.
     - ``order``: 24 ARs in the cycle of the last R beat of their ID and 24
       AWs in the cycle of their ID's B
   * - ``ot_no_previous_line``
     - The second of two same-ID lines allocated back to back becomes head
       early.
     - high
     - Bypass 3.
     - ``order`` (same-ID reads across classes) and ``bursts`` (INCR bursts
       that cross lines)
   * - ``ot_no_tail_clear``, ``ot_plan_previous``
     - Two entries of one ID hold the tail flag.
     - high
     - Bypasses 4 and 5.
     - ``order``, back-to-back same-ID lines over two IDs. The allocation
       pattern of the model (cycles *t*, *t* + 1, *t* + 3) is reached in
       traffic only and is not counted.
   * - ``ot_no_chain``
     - Later reads of one ID fill the ROB and the first is refused for
       ever.
     - high
     - The die's chained-read rule (link rule 12).
     - ``few_ids``: one ID with about 127 reads at the die, which returns
       them in any order the chain allows
   * - ``ot_no_reserve``
     - Writes waiting for data take the whole table.
     - high
     - Reads and writes each hold at most ``OT_ENTRIES`` - 1 entries (SR-1).
     - ``copy``

The rule that a sender waiting for a link-response ignores packet-retry has
no counterexample of its own, since the model fixes that point. Its case is
in ``link_errors``. The die refuses a packet and holds the packet-retry
until ``smlc`` has timed out and sent its link-request, and the die model
then fails any packet that arrives with an ackID other than the expected
one. A retry acted on in the wait is seen only when it starts a resend,
which ``replay`` blocks twice (the retry is not taken, and no resend starts
while the link is not up). Either term alone keeps the case passing,
because the die's link-response names the retried ackID, so the case fails
only when both are removed.

Mutant survivors
----------------

The mutant check of the whole sign-off run left three survivors in control
logic. Each was answered with a test, or shown to change no output.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-90
     - The reset value of ``config_changed`` in ``regs`` inverted. After an
       APB reset the configuration word is sent twice, which delays a
       clear written during the second transfer.
     - low
     - A clear must reach the link within two ``apb_clk`` cycles of its
       write once the link is idle, also after an APB reset.
     - ``registers``, clear latency after an APB reset
   * - M-93
     - ``link_wanted_sync`` stuck at 1 in the send condition of
       ``cdc_config``. The configuration word is sent without a pause, and
       a clear waits for the transfer in flight.
     - low
     - The same bound on the clear latency, measured at three phases of
       ``apb_clk``.
     - ``registers``, clear latency
   * - M-95
     - ``write_step[6]`` stuck at 1 in the last address choice of
       ``packer``. The replay buffer's write address changes while its
       write enable is low.
     - none
     - none. Every write to the replay buffer has its address set by the
       branch that sets its enable, so no output changes.
     - not coverable at the ports

Closure findings
----------------

A read of the first whole sign-off runs and of the landed layout found the
cases below. Each was fixed at its cause, and none by easing a limit, a
constraint or a test.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CL-1
     - One V0.M1.AUX.3 marker at (208.85, 49.55) in two clean rebuilds: a
       router M1 wire crossed the V0 contact under an XOR2x2 input pin.
     - high
     - The detailed router starts at M2, as global routing does, and
       reaches M1 pins by VIA12 only.
     - sign-off drc (Runs, DRC trace record)
   * - CL-2
     - The keep-out side was rounded to the nearest site, 42.066 um, below a
       fifth of the die width (42.077 um).
     - medium
     - The side is rounded up to 42.120 um (780 sites, 156 rows), and the
       floorplan check fails a side below a fifth of the width.
     - floorplan check, seen to fail on the old side
   * - CL-3
     - Three mutants in control logic survived, and four rules of the link
       model had no directed bench case.
     - medium
     - New checks in ``registers`` and ``link_errors`` (see Mutant
       survivors and Model counterexamples).
     - sign-off mutants, ``registers``, ``link_errors``
   * - CL-4
     - CI took 2,398 s against the 30-minute aim and ran no coverage.
     - medium
     - Coverage joins the function step, steps run two at a time, and the
       early check on the routed DEF stands in for the constrained check,
       which the whole run keeps.
     - CI run record
   * - CL-5
     - The twelve bench runs took 45 s, over the 40 s that sign-off allows.
     - low
     - Shorter random traffic where the measurement window allows.
     - sign-off bench (31 s)
   * - CL-6
     - Hold at the scan inputs missed by 0.4 ps (``scan_in[6]``, shift, FF)
       once the layout changed, since the first flop of a chain sits behind a
       clock gate.
     - medium
     - Two buffers before the first flop of each chain.
     - sign-off slack
   * - CL-7
     - Sign-off's equiv left ``u_rx.response_crc[1]``, ``[5]`` and ``[11]``
       undecided between the second revision's netlist and a flat synthesis
       of the patched RTL, whose CRC-16 XOR network synthesis had built
       another way than the base's.
     - high
     - The reference is the base's synthesis netlist with the guard's
       patch, kept only when the equivalence tool proves it equal to the
       patched RTL. A guard counting to 15 was refused.
     - sign-off equiv of ``smlc_eco`` (Runs, reference netlist record)
   * - CL-8
     - The hand-off timing models gave the scan ports no arcs, and their
       clock-to-output arcs and clock tree paths lacked the 5% derates that
       their setup and hold arcs held, 18 to 23 ps short at the slow corner
       for a top that does not derate the model.
     - medium
     - Shift-mode models at both corners, and every delay arc scaled by the
       derate of the side it serves.
     - hand-off model check, 80 values a revision (Runs, hand-off models
       record)

Second revision
---------------

The starvation guard of the second revision was reviewed against the same
pick, with the cases below. Its rule is in the Interface specification,
section Second revision, and its bench cases are part of the revision's
patch.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ECO-1
     - Class 3 has 40 read lines queued and classes 2, 1 and 0 one line
       each, with the credit holding the pick to about one line a round
       trip. All 40 class 3 lines reach the die before any lower line, so a
       lower class waits for as long as class 3 has lines.
     - medium
     - A 5-bit count of class 3 grants made while a lower class waits. At
       16 the next open slot goes to the highest waiting lower class.
     - ``order`` (three lower classes behind class 3), sched assertions,
       reference model tests
   * - ECO-2
     - A count that a lower grant does not clear gives the lower classes
       every slot after the first guard slot. One that only a lower grant
       clears carries a count from a run in which nothing waited, so a lower
       line that arrives after class 3 ran alone is served early.
     - medium
     - The count is cleared by a lower grant and in every cycle in which no
       lower class waits.
     - ``order`` (lower line after class 3 ran alone), sched assertions
   * - ECO-3
     - A count cleared by closed gates never reaches 16 while the credit or
       the symbol-due gate closes between picks, so the lower line waits
       for all class 3 lines.
     - medium
     - Closed gates hold the count, and the guard never opens a closed
       gate.
     - ``order`` (gate closed in mid-run), sched assertions
   * - ECO-4
     - The base revision's one-cycle-pick assertion expects class 3 at the
       guard slot, so it fails on a correct second revision.
     - low
     - Class 3 leaves the asserted contest while the guard is due.
     - every run, sched assertions

Speed grade
-----------

The plan for the 1.5 GHz speed grade of the base revision (``smlc_1500``)
was reviewed against the whole design, with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The grade builds its own clock tree, so the insertion delay at the
       port registers moves. The block's share of each port budget is spent,
       so 20 ps later outputs reach the PHY 20 ps late on the top's fixed
       260 ps, and 20 ps earlier takes 20 ps off the inputs and off hold at
       FF. A comparison of the LEF alone misses it.
     - high
     - The mean ``link_clk`` insertion delay at the PHY and AXI port
       registers stays within 5 ps of the base's at SS and FF; the hand-off
       comparison holds the timing models' clock latencies to the base's.
     - ``make drop-in`` on the grade's layout (Runs, speed grade closing
       record), the hand-off comparison; both again in the release 1.2
       record
   * - SG-2
     - The released grid drops 20.7 of 21 mV, and 11% more current gives
       23 mV. The M9 straps are the supply pins, which a drop-in freezes,
       and M5 and M6 straps take tracks in the channels that the 128-bit
       buses cross. The top's IR also changes with the grade's current.
     - medium
     - M9 frozen and compared; the grid below it derived with the tracks it
       leaves (Floorplan and power grid, section Speed grade 1.5 GHz); the
       grade's current in the integration notes.
     - sign-off ir and routing on the grade, the floorplan comparison,
       the hand-off comparison; all again in the release 1.2 record
   * - SG-3
     - The customer has not approved the starvation guard, and its counter
       would sit in the one-cycle pick with 74 ps less period.
     - medium
     - The grade is the strict-priority pick only; the guard revision of
       the grade is a job of its own; the grade's records give the pick's
       worst slack.
     - the pick's slack in the speed grade's records (+54 ps on the
       released layout at 0.6667 ns, +77 ps on the grade's layout)
   * - SG-4
     - Selecting the period in one place would edit the released scripts
       and constraints, where the one-period bound of 740.7 ps was typed:
       either the released files change, or the grade inherits a bound 74
       ps looser than its period, and a changed base moves the ECO's count
       and proof.
     - medium
     - The constraints take the period, and every one-period bound, from
       the level; released scripts change only where the rebuilt levels keep
       the newest release's checksums of their final DEF and netlist, or
       where a release lays every level out again.
     - the checksum step of CI (``runs/release-1.5.sha256`` for the three
       levels); sign-off's sdc and exceptions checks on the grade, in the
       release 1.2 record

Bench faults
------------

Release 1.2 left the speed grade with two runs failing on the bench alone.
Their traces and causes are in the run record of the bench faults' cause;
the directed runs and their results before and after the fix are in the
record of the bench fix.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - BF-1
     - In ``registers`` at 0.6667 ns a run of 150 forced packet-not-accepted
       flits starts 117 flits after the die's last status. The die's
       transmitter serves forced flits ahead of its status and its owed
       link-response, and counts only status symbols for its interval, so
       272 flits pass without one and the die fails its own check. At the
       other periods the run starts 27 to 88 flits after a status. The die
       also sent status symbols while error-stopped, where rule 5 has it
       repeat its packet-not-accepted.
     - medium (bench)
     - The die counts a packet-not-accepted for its interval (rule 10),
       repeats it in place of each status while error-stopped, and leaves
       error-stopped when it sends the link-response (rule 5). The check and
       its bound of 256 flits are unchanged.
     - ``registers`` (directed part: 150 forced refusals from 110 flits
       into the interval; ``+test=status_spacing`` alone), every run
   * - BF-2
     - ``link_errors`` asks five retry latencies from a random phase that
       measures four from some start states (the grade's final netlist from
       seed 2; the RTL from seeds 17 and 48 at both periods).
     - low (bench)
     - Six retries of single reads on an idle link follow the random phase,
       and the run asks five latencies without contention as well as five
       in all. The bound of 8 cycles is unchanged.
     - ``link_errors`` on the RTL and, by sign-off's gate-level check, on
       both netlists of every level from four starts
   * - BF-3
     - A packet-not-accepted in the flit right after the fifth copy of a
       link-response is dropped by ``smlc``: the wait ends in the same cycle
       in which the refusal is seen. Rule 5 ends the wait with the fifth
       copy. Once the die repeats its refusal as rule 5 says (BF-1),
       ``registers`` reads ``NOT_ACCEPTED`` = 5 for four events at every
       period, since the fourth event always leaves right after the die's
       link-response.
     - low (latency: the die's repeat or the next timeout recovers the
       link, within 256 flits)
     - fixed in release 1.4 (Link event review, LE-0): the refusal that
       meets the end of the wait is answered with a new link-request
     - ``registers`` (directed part: a refusal in the flit after the fifth
       copy, sent and answered exactly once within 32 cycles;
       ``+test=refusal_after_response`` alone)

Link event review
-----------------

Before the fix of BF-3, ``link_ctrl``, ``replay``, ``rx`` and ``tx`` were
read, apart from the work on the fix, for every pair of link events
that can reach one state machine in one cycle (packet-not-accepted,
packet-retry, packet-accepted, link-response, link-request, packet timeout,
wait expiry, power-state change, sequence done), with a cycle trace of each.
About 25 pairs were found correct or unable to arise. Four cases were found,
besides BF-3 itself (LE-0 here). Each fixed case has a directed run that
fails on the RTL of release 1.3 and passes on the fixed RTL (record of the
link fix). What the reading did not reach is listed there too.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LE-0
     - BF-3: in recovery, a packet-not-accepted in the flit after the fifth
       copy of the die's link-response reaches ``link_ctrl`` in the cycle of
       ``resync_done``, which takes one more register, and the state goes
       up without a new link-request.
     - low (latency)
     - In the wait, ``resync_done`` with a refusal goes back to the
       link-request.
     - ``registers`` (``refusal_after_response``)
   * - LE-1
     - The same in initialisation: a refusal right after the die's
       link-response (0) meets ``resync_done`` in ``INIT_WAIT``, and the
       link comes up without answering it (rules 5, 8 and 11).
     - low (latency: the die's repeat within 256 flits)
     - ``INIT_WAIT`` with ``resync_done`` and a refusal sends the
       link-request (input-status) again and waits, so the link comes up
       once, on the second link-response.
     - ``link_reset`` (``refusal_after_init``)
   * - LE-2
     - A link-response whose fifth copy arrives in the last cycle of the
       wait is taken by ``replay``, which rewinds and may resend a packet,
       while ``link_ctrl`` counts the wait as expired in the same cycle,
       sends a new link-request and counts a timeout (rules 5 and 9).
     - low (one extra recovery round)
     - ``replay`` takes no response in the last cycle of the wait
       (``await_response`` falls a cycle early), so either the response
       is taken or the wait expires.
     - ``link_errors`` (``response_at_expiry``: 20 held responses around
       the end of the wait, both outcomes required)
   * - LE-3
     - A flit that fails its check right after the die's fifth link-request
       copy raises a packet-not-accepted that ``tx`` sends up to two flits
       before its link-response copies. The die still waits for the
       link-response and ignores it, and ``smlc`` stays error-stopped until
       its repeat in place of a status, up to 254 flits later (rules 5 and
       8).
     - low (latency)
     - ``tx`` holds a refusal or retry while a link-response is owed or its
       copies are still to be planned, so it leaves after them.
     - ``link_errors`` (``error_after_request``)
   * - LE-4
     - Link-request and link-response copies leave, and the sequence is
       counted as sent, while the power state is not active. A refusal
       that arrives around a standby request starts one.
     - not a fault of the specification
     - none: the Interface specification allows control flits while the
       power state is not active; a die that ignored them would make the
       wait expire and the link-request be sent again (Known weaknesses)
     - no run; the testbench's die takes every flit

Release 1.4 faults
------------------

A reading of release 1.4 against the Interface specification and the
requirements found seven faults, each with its failing input. They were
mended in the RTL, the flow or the hand-off script for release 1.5, and
every level was laid out again (run record of the layout of release 1.5).
Each RTL fault has a directed part that fails on release 1.4's RTL and
passes on the mended one (run records of the link timeouts, the replay
limits and the W beat and power exit faults).

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - After a link reset the waits of initialisation are loaded before the
       configuration is captured again, so each lasts 2,048 cycles whatever
       ``TIMEOUT`` holds (rules 11 and Reset behaviour).
     - low (latency)
     - Initialisation starts once the configuration has been captured
       again.
     - ``link_reset`` (``init_timeout``)
   * - RF-2
     - A die that advertises one receive buffer never receives a packet,
       because the pick gate kept a margin of two (rule 3).
     - high (hang)
     - The margin counts a pick that the open gate may be making only while
       the gate is open; an assertion holds rule 3 at every packet start.
     - ``link_reset`` (``one_buffer``); assertion ``credit_kept``
   * - RF-3
     - ``axi_wready`` falls for two cycles after the first two beats of a
       burst, because the skid drains only once the first line is in the
       fill stage (Bursts).
     - low (latency)
     - The first line of a write burst is allocated in the second cycle
       after the AW.
     - ``writes`` (``first_beats``)
   * - RF-4
     - An exit that meets the PHY's standby acknowledgement makes the power
       state active for one cycle while the PHY reports 01; a flit is framed
       from noise and refused, and a control flit leaves without a status
       (Power interface).
     - medium (false error, recovery)
     - No active cycle while the sampled ``phy_pwr_ack`` is not 00, and an
       exit ignores an acknowledgement from before the withdrawal.
     - ``power`` (``exit_at_acknowledge``)
   * - RF-5
     - With ``TIMEOUT`` at 0xFFFF the packet timeout never fires, since a
       16-bit age never exceeds it (rule 9).
     - medium (no recovery)
     - The age is held one short and compared with >=; every other compare
       of a 16-bit age or count with a register was checked.
     - ``registers`` (``largest_timeout``)
   * - RF-6
     - A link-response that arrives after the wait expired and before the
       next wait is dropped, so with a round trip just over ``TIMEOUT`` the
       link never recovers (rules 5 and 9).
     - high (livelock)
     - ``smlc`` takes a link-response through expired waits and repeated
       link-requests, and the resend waits behind link-request copies that
       have started.
     - ``link_errors`` (``late_response``, ``response_at_expiry``)
   * - RF-7
     - The hand-off LEF obstructs the PLL keep-out on every layer, where
       the block leaves M1 to M5 free (Requirement 4).
     - medium (integration)
     - The abstract is opened over the keep-out on the layers that nothing
       of the block crosses there, and the read-back check holds that.
     - ``make handoff`` (``lef_check.txt``), run record of the keep-out in
       the hand-off LEF

Release 1.5 faults
------------------

A fault of release 1.5 with its failing input, mended in the RTL for
release 1.6, after which every level was laid out again (run record of the
layout of release 1.6). Its directed part fails on release 1.5's RTL and
passes on the mended one (run record of the rewind behind the die).

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-8
     - With ``TIMEOUT`` 64 and the PHY 30 and 32 cycles each way, a late
       link-response rewinds ``smlc`` behind packets that still reach the
       die. ``smlc`` drops their acceptances and refuses for ever the die's
       link-response naming the first packet it had not sent, so the port
       hangs (rules 2 and 5).
     - high (hang)
     - Packets sent before a rewind stay in the sent set; a link-response
       is taken up to the first packet not yet sent, and an acceptance
       ahead of the resend moves it on.
     - ``link_errors`` (``late_rewind``)

Release 1.6 faults
------------------

Two faults of release 1.6 with their failing inputs, mended in the RTL.
Each directed part fails on release 1.6's RTL and passes on the mended one
(run record of the recovery with both receivers stopped).

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-9
     - A flit of ``smlc`` hit on its way to the die, and the die's refusal
       of it hit on its way back, stop both receivers while no packet is
       outstanding, as does a hit on a die flit that reaches ``smlc`` up to
       2 cycles before the other reaches the die. Each side ignores the
       other's repeated refusal, nothing times out, and no link-request is
       sent, so the port never reaches standby and the next access waits
       for a packet timeout (rules 5 and 9).
     - medium (no recovery, power)
     - A receiver stopped for ``TIMEOUT`` cycles makes ``smlc`` send
       link-request (input-status), counted as a timeout, and a
       link-response taken while it is still stopped is followed by its
       refusal in the next control flit.
     - ``link_errors`` (``both_stopped``)
   * - RF-10
     - A link-response sequence that starts while a resend waits behind a
       write packet goes first, so the resend leaves 13 cycles after the
       packet-retry. The retry assertions of ``tx`` stop the simulation on
       this legal order, and the 3-bit age wraps.
     - low (false assertion, no netlist change)
     - The assertions allow the five copies of a sequence that starts
       while the resend waits, and the age no longer wraps.
     - ``link_errors`` (``response_behind_write``)

Runs
----

All twelve testbench runs pass on the RTL at commit ``5e93736``, in the
whole sign-off run of that commit, whose bench check passed all sixteen of its
items and whose gate-level check passed the same runs on the synthesized and
the final netlist from four starts each. The die model checks the chained
flag and predecessor tag of every read against the AXI ID order (link rule
13). A pass means that every check of the run held. Sign-off's goals check
holds the ``workload`` figure to 5.0 (measured 5.00), which covers DR-4 and
DR-5 for throughput as well. The port timing named for DR-11 passed at every
corner in that run (setup +21.1 ps in ``func`` at the slow corner, port skew
10.5 ps).

The closure cases of the last three sections were added later. With them,
the twelve runs pass at commit ``7599819`` in sign-off's bench check (16 of
16 items), the coverage check (97.9% of lines and 97.3% of branches) and the
mutant check, which caught 30 of 30 mutants and 19 of 20 in control logic.
The one left is M-95. The four-state simulator passes the same runs. Gate-level
simulation was not repeated with the new bench.

With the link fix and its directed parts (release 1.4), the twelve runs pass
in the whole sign-off run of every level of ``make signoff`` at commit
``7efd4fe``: bench 16 of 16, gate-level simulation of the reference and the
final netlist from four starts each (24 of 24), coverage 98.0% of lines and
97.4% of branches, and mutants 30 of 30 and 19 of 20 in control logic, M-95
again the one left.

With the directed parts of RF-1 to RF-6 (release 1.5), the twelve runs pass
in the whole sign-off runs of every level on the layouts that ``make
signoff`` of ``bcfb7b9`` rebuilt: bench 16 of 16, gate-level simulation 24
of 24, coverage 99.1% of lines and 98.5% of branches (98.3% and 97.6% on the
grade at its period), and mutants 30 of 30 and 19 of 20, M-95 again the one
left.

With the directed part of RF-8 (release 1.6), the twelve runs pass in the
whole sign-off run of every level of ``make signoff`` at commit ``8c0398e``:
bench 16 of 16, gate-level simulation 24 of 24, coverage 99.1% of lines and
98.5% of branches (98.3% and 97.6% on the grade at its period), and mutants 30 of
30 and 19 of 20, M-95 again the one left.

With the directed parts of RF-9 and RF-10 (release 1.7), the twelve runs
pass in the whole sign-off run of every level of ``make signoff`` at commit
``a3a8a4c``: bench 16 of 16, gate-level simulation 24 of 24, coverage 99.2%
of lines and 98.4% of branches (98.4% and 97.5% on the grade at its period),
and mutants 30 of 30 and 19 of 20, M-95 again the one left.

The two Murphi models are run by ``make model`` outside CI. Their last
results (every configuration passes, and each counterexample configuration
shows the error it exists to show) are in Protocol models, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Covers
     - Result
   * - link model
     - DR-7, SR-6
     - pass
   * - pipeline model
     - DR-2, DR-4, SR-4
     - pass
   * - ``workload``
     - DR-4, DR-5, DR-11, SR-4
     - pass
   * - ``few_ids``
     - DR-4
     - pass
   * - ``bursts``
     - DR-1
     - pass
   * - ``backpressure``
     - DR-1, DR-4 (reads refused for a full ROB), DR-11
     - pass
   * - ``order``
     - DR-2, DR-3, SR-3, SR-4
     - pass
   * - ``writes``
     - DR-6, RF-3
     - pass
   * - ``link_errors``
     - DR-7, DR-12, SR-6, LE-2, LE-3, RF-6, RF-9, RF-10, the link model's
       counterexamples and the waiting sender's retry rule (Model
       counterexamples)
     - pass
   * - ``power``
     - SR-2, RF-4
     - pass
   * - ``link_reset``
     - DR-8, DR-9, SR-5, LE-1, RF-1, RF-2
     - pass
   * - ``apb_reset``
     - DR-9
     - pass
   * - ``copy``
     - SR-1
     - pass
   * - ``registers``
     - DR-10 (``RETRIES`` and ``NOT_ACCEPTED`` counted exactly,
       ``CRC_ERRORS`` only required to be nonzero), M-90, M-93, BF-1, BF-3,
       RF-5
     - pass on the fixed RTL (release 1.4); it failed on BF-3 from the
       mended die (BF-1) until the fix
   * - sign-off port timing
     - DR-11
     - pass
