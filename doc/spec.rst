Enkianthus-SMLC specification
=============================

Enkianthus-SMLC (top module ``smlc``) is one port of the serial memory link
of a mobile application processor. The processor has four such ports, and
each drives a low-power DRAM buffer die through its own PHY over a link of
four lanes. The block is an AXI4 slave with 128-bit data, 40-bit addresses
and 8-bit IDs. It turns each read and write into packets on the link, keeps
every packet until the die acknowledges it, and returns read data and write
responses in AXI order. The link carries one 128-bit flit each way in every
cycle of ``link_clk``. A read response is a header and four data flits, so
at full rate the port returns one 64-byte line every five cycles, which is
17.3 GB/s at 1.35 GHz.

The block is one flat level in ASAP7 with 20 SRAM macros and, with the
outstanding table at 160 entries, about 76,000 placed standard cells
(estimate from the first synthesis). The ports, registers, link format and link rules are defined in
the Interface specification. Chip-level requirements are collected in the
Integration notes, and the floorplan, power grid and clock tree are derived
in Floorplan and power grid.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``link_clk``
     - PHY PLL, south edge next to the keep-out
     - 740.7 ps (1.35 GHz)
     - 10 ns
     - AXI, PHY and all core logic
   * - ``apb_clk``
     - fabric, west edge
     - 10 ns (100 MHz)
     - 10 ns
     - register file and ``irq``

The two clocks are asynchronous to each other. The SDC clock names equal the
port names in both modes. Timing is signed off at SS, 0.63 V and 100 C, and
hold also at FF, with 22 ps setup and 8 ps hold uncertainty on both clocks
and 5% OCV on cells and nets. The SRAM Liberty is a typical view only, so the
macros take a 10% derate and timing through an SRAM is an estimate.

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and both clocks run at 10 ns.

``link_rst_n`` and ``apb_rst_n`` are active low. Each is asserted
asynchronously and released through a reset synchronizer (``reset_sync``,
two flops) in its own domain. Inside each domain the synchronizer output is
used as a synchronous reset, because no ASAP7 scan flop has an asynchronous
reset. In ``test_mode`` the synchronizer output follows the reset port
directly.

Each domain can be reset alone while the other keeps running. No APB access
waits on ``link_clk`` logic, so neither reset can hang the other side. Each
side synchronizes the reset state of the other and ignores the crossings
while the other side is in reset. On release, the history flops of the
toggle crossings load their synchronizer outputs, so no false edge appears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Held in reset
     - Keeps running
     - After release
   * - ``link_rst_n`` alone
     - the ``link_clk`` logic, the event bits and the counters
     - the register file, which answers APB accesses with
       ``LINK_STATUS`` reading as in reset
     - the link captures the whole configuration, resets the die's link
       state and comes up, and only then do the AXI readies rise
   * - ``apb_rst_n`` alone
     - the register file and ``irq``
     - AXI traffic and the link, with the configuration last captured
     - the registers hold their reset values, and the link captures the
       whole configuration again

The die is not reset by any port of this block. A link reset discards the
outstanding AXI transactions and the W beats not yet taken, so the AXI
source attached to the port must be reset with ``link_rst_n`` (Integration
notes, Clocks and resets). The outcome of each reset at the ports is given
in the Interface specification, Reset behaviour.

Units
-----

The units are placed along the data flow, from the AXI port on the north
edge to the PHY on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Unit
     - Contents
     - Place
   * - ``axi_if``
     - skid registers on the five channels, AW and AR admission, split of
       each burst into line requests, W beats taken only after their AW
     - north strip
   * - ``ot``
     - outstanding table of ``OT_ENTRIES`` entries in flops (160, range 48
       to 160), same-ID order, the chain result
     - centre
   * - ``wbuf``
     - write buffer, 128 lines of 64 bytes in 8 ``fakeregfile_128x64``
       (macro pair b holds beat b of each line), free-line list
     - north band, west and centre
   * - ``cmdq``
     - four class queues of 64 entries in 4 ``fakeregfile_64x64``, with
       the next two entries of each class in flops
     - north band, east
   * - ``sched``
     - the pick, one cycle
     - between the ``cmdq`` macros
   * - ``packer``
     - header build, write buffer read at one beat a cycle, CRC-16, write
       into the replay buffer
     - centre, on the north-south path
   * - ``replay``
     - replay buffer of 32 slots of 8 flits in 4 ``fakeregfile_128x64``,
       ackID window, send timestamps, timeout, retransmission
     - south band, centre
   * - ``tx``
     - flit multiplexer, control symbols with CRC-5, symbols carried in
       headers, status cadence, PHY output flops
     - south strip
   * - ``rx``
     - PHY input flops, framing, CRC-5 and CRC-16 checks, ackID check,
       dispatch
     - south strip
   * - ``link_ctrl``
     - link initialisation, error recovery, link-request and link-response
     - south strip
   * - ``rob``
     - reorder buffer of 64 lines in 4 ``fakeregfile_128x64``, allocated
       on arrival
     - south band, west
   * - ``resp``
     - release selection with one selector for reads and one for writes, R
       beats from the ROB in INCR or WRAP order, B responses, the R and B
       output registers
     - centre to north
   * - ``pwr``
     - active, standby and sleep on programmable idle counts, exit on any
       AW or AR handshake or other activity
     - south strip
   * - ``regs``, ``cdc``
     - APB register file on ``apb_clk``, toggle handshakes for
       configuration and status
     - west

SRAMs, clock gates and synchronizers are instantiated through the wrappers
``sram_2p``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. Each macro has
one read and one write port, both clocked by the unit clock, and a read
returns its data one cycle after the address. A word is never read in the
cycle it is written.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 12 22 8 58

   * - Unit
     - Macro
     - Count
     - Organisation
   * - ``wbuf``
     - ``fakeregfile_128x64``
     - 8
     - pair b (low and high 64 bits) holds beat b of each of the 128 lines
   * - ``cmdq``
     - ``fakeregfile_64x64``
     - 4
     - one per class, 64 entries of 64 bits
   * - ``replay``
     - ``fakeregfile_128x64``
     - 4
     - pair k holds the slots with ackID[4] = k, word address {ackID[3:0],
       flit[2:0]}
   * - ``rob``
     - ``fakeregfile_128x64``
     - 4
     - pair k holds the lines with line[5] = k, word address {line[4:0],
       beat[1:0]}

Outbound path
~~~~~~~~~~~~~

``axi_if`` splits each burst into line requests. A line request is a maximal
run of consecutive beats that fall in one 64-byte line. Each line takes an
OT entry, whose index is its tag. A read line enters its class queue at once.
A write line also takes a write buffer line at split time, and enters its
class queue after its last W beat as two queue entries, the command and then
its byte mask. The class is ``AxQOS[3:2]``, with 3 the top class. A line
whose predecessor of the same ID and kind has not yet been picked enters the
class queue of that predecessor instead of its own, so lines of one ID reach
the die in issue order whatever their QoS.

``axi_wready`` rises only for beats that an accepted AW still owes.
``axi_if`` counts the owed beats (``axi_awlen`` + 1 for each AW handshake,
one less for each W handshake). It sees the AW handshake only through
registers, because nothing but the skid load enables may follow a valid
input, and the Interface specification (Bursts) gives the resulting timing.
The two W skid registers cover the time the first
line takes to allocate. While its two line registers are empty, the write
split offers the line it emits to the allocation in the same cycle, and a
write line allocated while the fill stage is free enters that stage at
once. On an idle port the first line of a burst is therefore allocated in
the second cycle after the AW handshake, and the W skid drains from the
third. ``axi_wready`` assumes a beat in every cycle it is high. A write
line leaves the fill stage at most every third cycle, because its command
and byte mask take two cycles to enter the class queue, so after a line of
one or two beats ``axi_wready`` can fall for up to four cycles while beats
are owed. Lines of whole-line bursts are taken at one beat a cycle.

A line is allocated only while the OT has an entry for its kind, no class
queue holds more than 44 of its 64 entries, and, for a write line, a write
buffer line is free. The class of a line is known only from its chain
result, three cycles after the allocation, so the last 20 entries of each
queue are kept for the lines already allocated, and the limit stops the
allocation of every class (Known weaknesses).

``sched`` picks one class head a cycle. ``packer`` builds the header, reads
the four beats of a write line from the write buffer, computes the CRC-16
over the header and data, and writes the packet into the replay slot whose
number is its ackID. The write buffer line is freed once the packet is in
the replay buffer. ``tx`` sends packets only from the replay buffer, so a
first send and a resend take the same path. A packet leaves the window when
a packet-accepted covering its ackID arrives.

Inbound path
~~~~~~~~~~~~

``rx`` checks each flit. For a read response header it takes a free ROB line
and writes the four data flits into it. When the packet CRC-16 passes, the
ROB line is bound to the tag, the OT entry is marked arrived and ``tx`` is
asked for a packet-accepted. When it fails, the ROB line returns to the free
list and the packet is refused. Control symbols go to ``replay``, which
acts on acceptances, retries and link-responses and keeps the die's buffer
count, the credit on which ``pick_allow`` depends. ``resp`` then selects the
arrived lines for R and B in same-ID order (Outstanding table).

Outstanding table
~~~~~~~~~~~~~~~~~

Each entry holds valid, kind, AXI ID, the beat description (offset, size,
beat count, wrap mask, last line of burst), state, class, a picked flag, the
ROB line, the response status, and a predecessor pointer with head and tail
flags that record same-ID order. Every cycle each entry makes three
compares:

- its {kind, ID} with the line being allocated, to find the tail that the
  new line follows
- its predecessor pointer with the retiring index of its own kind, to become
  head
- its tag with the tag of the arriving response, to become arrived

Each compare is registered before its one-hot result is encoded or fanned
out, and the retiring indices and response tag are registered in copies near
the entries. An allocation in cycle k gives its chain result in cycle k + 3,
and the new entry's predecessor, class, head and tail flags are written at
the same edge, two cycles after its compare. The OT covers the gap with five
bypasses:

1. A tail match is masked with the retiring indices of the last two cycles.
2. A line whose only match is retiring becomes head at once, and its chain
   result reports no predecessor.
3. A line with the same {kind, ID} as the line allocated in the previous
   cycle takes that line as its tail directly.
4. A tail flag clears in the cycle its compare hits.
5. When a line is taken as tail by the next line directly (bypass 3), its
   entry is written with the tail flag clear.

``resp`` has one selector for reads and one for writes. Each picks, among
the entries of its kind that have arrived and are head, one a cycle in
round-robin order. The selection is the retire. ``resp`` copies the line's
description out of the table in the cycle it selects it, the selector
broadcasts the retiring index, the entry is free two cycles later, and its
successor becomes head. Lines of one ID therefore follow each other on R
(or B) without an idle cycle, and a write line waiting for B never holds up
R. The ROB line of a read is freed later (Reorder buffer). ``ot_empty`` can
be 1 while ``resp`` still sends beats, so the power control also waits for
``resp`` to be idle.

Each entry has two clock gates. One clocks the fields written when the line
is linked (kind, ID, class, predecessor and beat description), and the other
the status and ROB line written when the response arrives. The valid, head,
tail, picked and arrived flags are on the free-running clock.

Reads may hold at most ``OT_ENTRIES`` - 1 entries and writes at most
``OT_ENTRIES`` - 1 entries, and AR and AW are admitted independently. Writes
waiting for W data can therefore never take the whole table, and a read that
produces their data can always be admitted.

Reorder buffer
~~~~~~~~~~~~~~

The ROB has 64 lines for up to ``OT_ENTRIES`` reads in flight, so it is
allocated when a response arrives rather than when the read is sent. A read
request that is not the oldest of its ID carries the chained flag and the tag
of its predecessor, and the die returns a chained response only after the
response of its predecessor (Interface specification, Link rules). Within one
ID the responses therefore arrive in order, and every line in the ROB holds
a response whose predecessors have arrived or retired. Every ROB line can
then drain to R, so a read response refused for a full ROB never waits on a
packet behind it, and the ROB cannot deadlock whatever the number of IDs.

A response writes only a free ROB line. The line is bound to its tag when
the packet CRC-16 passes and returns to the free list when it fails. It is
freed after the SRAM read of the line's last beat. When no line is free for
a read response header, ``rx`` sends packet-retry and the die resends from
that packet.

Pick
~~~~

``sched`` evaluates the four class heads and its gates in one cycle and
registers the pick, so a head picked in one cycle is on ``cmd_valid`` in the
next. The pick goes to the highest class whose head can go (a write needs
both of its entries at the head), while ``pick_allow`` and ``packer_ready``
are both 1. ``pick_allow`` is registered and is 1 only when the link is up,
the power state is active, no symbol is due, and the die's newest buffer
count covers the packets held in the replay window or in the packer, the
command on ``cmd_valid``, the pick that ``pick_allow`` may let through in
the current cycle and the pick it allows next. The pick of the current cycle
is counted only while ``pick_allow`` is 1, because none can be made while
it is 0. ``packer_ready`` in one cycle allows a pick in that cycle, and
``packer`` keeps a queue of two commands for the one that can follow a write
unseen. The second revision adds a starvation guard to this pick, which
gives a lower class a slot after a run of class 3 grants (Interface
specification, Second revision).

A buffer count of 0 stops the pick. A count of n, from 1 to 31, lets at most
n packets be picked and not yet acknowledged, and the credit rule (Interface
specification, Link rules, rule 3) lets all n of them be sent. A die with
one buffer therefore receives one packet at a time, and the next is picked
only once the last is acknowledged. The count is at most 31, so the gate
also keeps the window within 31 packets.

Retry path
~~~~~~~~~~

From packet-retry at ``phy_rx_data`` to the first resent flit at
``phy_tx_data`` the pipeline has six stages. Edge 0 is the edge that
captures the flit carrying the symbol.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Step
   * - 0
     - ``rx`` input flop captures the flit
   * - 1
     - the CRC-16 steps of the flit are registered with the received CRC
       folded in, so the register holds the remainder, and the CRC-5 result
       of each symbol is registered
   * - 2
     - in the cycle before this edge the remainder is checked for zero
       beside the decision on the flit, the packet-retry is decoded, and
       ``replay`` chooses the resend, whose SRAM read address is registered
       at this edge
   * - 3
     - the SRAM reads the header of the retried slot
   * - 4
     - the read data is registered
   * - 5
     - the ``tx`` output flop loads the header, which is on ``phy_tx_data``
       in the following cycle

If the flit carrying packet-retry is on ``phy_rx_data`` in cycle 0, the
resent header is on ``phy_tx_data`` in cycle 6, as measured by the
testbench. The resend goes ahead of every symbol that the symbol-due gate
waits for. Only a link-request or link-response sequence in progress, or a
status that has waited 250 flits, holds it back. A link-response sequence
that starts while the resend waits behind a write (below) therefore goes
first, and its five copies take the resend to at most 13 cycles. A packet-retry whose
buffer count is 0 rewinds the window at once, but nothing is resent until a
symbol brings a count above 0.

In the cycle the resend is chosen, ``tx`` withdraws the packet flits chosen
in the two cycles before, unless they belong to a write whose header is
already on its way to the pins. A withdrawn flit leaves as a control flit
without a status, so the die never sees part of a packet, and the withdrawn
packets are sent again after the rewind. A read header chosen two cycles
before keeps its symbols A and B, in slots 2 and 3. Every other withdrawn
flit leaves as the idle flit, and no waiting symbol is lost. A write whose
header reaches ``phy_tx_data`` at most three cycles after the packet-retry
arrived is completed first, because the die takes the four flits after such
a header as data. That adds up to two cycles, so a resend takes at most 8
cycles, which is the bound of the Interface specification (Latencies and
throughput). A resend after a link-response is decided one stage later and
takes 7 cycles from the flit that completes the link-response.

Link layer
----------

The link layer follows the RapidIO LP-Serial physical layer (sections
RioTransmitter and RioReceiver) in its control symbols, ackID window,
timeouts, link-request and link-response, with the flit formats and rules
given in the Interface specification, Link. Its decisions are listed here
with their reasons, and the link model checks them.

.. list-table:: Header bit budget
   :header-rows: 1
   :widths: 20 60 20

   * - Flit
     - Fields
     - Bits used
   * - read request
     - type 2, ackID 5, tag 8, line address 34, chained 1, predecessor
       tag 8, two symbols 48, CRC-16
     - 122 of 128
   * - write request
     - type 1, ackID 5, tag 8, line address 34, byte mask 64, CRC-16
     - 128 of 128
   * - read or write response
     - type 2, ackID 5, tag 8, status 2, two symbols 48, CRC-16
     - 81 of 128
   * - control
     - type 2, four symbols 96, CRC-16
     - 114 of 128

- **Symbols in headers.** At full read rate every inbound flit belongs to a
  read response, so the die's acceptances and status travel in the headers,
  two symbols each. The write request header is full, so its type is one
  bit and it carries no symbol.
- **CRC-16 without the symbols.** The packet CRC-16 of a header with symbol
  fields takes them as zero, because ``tx`` adds the symbols when the header
  leaves, after the packet has been stored. Each symbol is covered by its
  own CRC-5, and a resent header may carry different symbols from its first
  send. A write request header has no symbol fields and is covered as sent,
  so its whole byte mask is protected.
- **Window of 31.** ackIDs are 5 bits, but at most 31 packets are sent and
  unacknowledged. With 32 outstanding, a link-response naming the oldest
  ackID would mean either that none or that all had arrived.
- **Cumulative acceptance.** A packet-accepted acknowledges its ackID and
  every one before it. A lost acceptance is covered by the next one, and
  ``tx`` only ever needs to send the newest.
- **Credit.** A packet may start only while the buffer count of the newest
  symbol carrying one, less the packets sent and not acknowledged, is above
  zero. The count ``smlc`` sends is the number of free ROB lines, limited to
  31.
- **Go-back-N retry.** A receiver without a buffer sends packet-retry and
  discards packets until the retried ackID arrives again. No restart symbol
  is used.
- **Five copies.** link-request and link-response are each sent in five
  consecutive identical control flits and acted on only after five copies
  have arrived. A packet has at most four data flits, so data can never
  forge them, whatever state the receiver is in.
- **Symbol-due gate.** A sustained write stream leaves no room for symbols
  in outbound headers, so ``tx`` puts a control flit between packets when a
  status would otherwise fall due within the next packet, when a
  not-accepted, retry or link-response waits, when four acceptances are
  queued, or when a status is owed because the buffer count has risen from
  0 or the power state has returned to active. ``tx`` counts flits where it
  chooses the next flit, three cycles before the pins. A new packet waits
  for a due status from 245 flits after the last one, and a resend only from
  250, so a status never delays a resend that follows ordinary traffic. At
  most 254 flits pass between status symbols. A control flit carries a
  status whenever 192 flits have passed, except a packet flit withdrawn for
  a resend (Retry path), and a link-response sequence, whose five copies
  carry none, starts only below 245.
- **Link reset.** The die keeps its state across a reset of this block, so
  after ``link_rst_n`` the link resets the die's link state with
  link-request (reset) and synchronizes the ackIDs with link-request
  (input-status) before any AXI ready rises. The die confirms the reset
  with five link-request (reset) copies of its own, and only then is
  link-request (input-status) sent.

Rules found with the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link model and the pipeline model showed the rules below to be needed.
The RTL follows them except where noted.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - RTL
   * - At most 31 packets are outstanding, because a link-response with all
       32 ackIDs in use is ambiguous.
     - followed
   * - A receiver in error-stopped acts only on runs of five identical
       control flits, because data can hold a well-formed control flit.
     - followed
   * - A receiver acts on every fifth identical copy and counts from one
       again after it.
     - followed
   * - A packet-accepted waiting when packet-retry or link-response is sent
       must not follow it.
     - followed. ``tx`` leaves the acceptance out of the flit that carries
       the retry, and drops it when a link-response sequence starts.
   * - Entering error-stopped drops a waiting packet-retry, and answering a
       link-request drops a waiting packet-retry and packet-not-accepted.
     - followed
   * - A receiver in error-stopped repeats packet-not-accepted in place of
       each status symbol.
     - followed. ``tx`` puts it in the status slot, and its link-request
       copies do not restart the status count meanwhile.
   * - A receiver of ``smlc`` that has stayed in error-stopped for
       ``TIMEOUT`` cycles without the die's link-request makes ``smlc`` send
       link-request (input-status), and a link-response taken while it is
       still stopped is followed by its packet-not-accepted. With nothing
       outstanding either way, two corrupted flits otherwise stop both
       receivers for good.
     - followed. ``link_ctrl`` counts the wait while ``rx`` is
       error-stopped and raises a status request with the link-response.
   * - The die answers link-request (reset) with five copies of its own,
       and ``smlc`` waits for them before link-request (input-status).
     - followed. ``rx`` passes the die's copies to ``replay`` as a
       link-response, since they carry the same fields (expected ackID 0,
       buffer count), and ``link_ctrl`` waits for that in a state of its
       own. Copies that arrive again while the link-response is awaited
       are taken for it, which is safe because the die has then reset.
   * - A sender waiting for a link-response sends no packet, acts on
       packet-accepted, and ignores packet-retry and packet-not-accepted.
       The copies of a burst are latched.
     - followed
   * - The PHY never deletes a flit.
     - an integration requirement
   * - The OT needs all four bypasses of the plan, and the previous line's
       entry must be written with its tail flag clear.
     - followed (bypasses 1 to 5)
   * - The die returns a chained read response only after its predecessor's,
       and binds the predecessor tag when the request arrives.
     - link rule 12
   * - Reads and writes each hold at most ``OT_ENTRIES`` - 1 entries.
     - followed

The pipeline model retires at most one line a cycle. The RTL has one retire
port for each kind, and an entry compares its predecessor only with the port
of its own kind, so each kind behaves as the model's single port, but a read
and a write retiring in one cycle are outside the model.

Power states
------------

``pwr`` moves the port between active, standby and sleep. The port is idle
only when everything is empty and the link is up. The front end must hold
no AW, AR or W beat in a skid register, no line being split or waiting for
its data, and no command queue entry. The OT must have no valid entry, and
``resp`` no line in its pipeline or its R and B registers. The replay window
must be empty (every packet acknowledged), no acceptance or other symbol
may wait to be sent, and the receiver must be between packets. Idle cycles
are counted only while the port is idle, any cycle that is not idle clears
the count, and so does each change of power state. A response still
outstanding at the die therefore keeps the port active.

After ``STANDBY_IDLE`` idle cycles ``pwr`` requests standby from the PHY, and
once the PHY acknowledges it the clocks of the datapath units stop
(``packer``, ``replay``, ``tx``, ``rx``, ``rob``, ``resp``, and ``cmdq`` with
``sched``). After ``SLEEP_IDLE`` further idle cycles in standby it requests
sleep. Every other unit stays clocked, among them ``axi_if``, ``wbuf``, the
OT, ``link_ctrl``, ``pwr`` and the register file, so an AW or AR is accepted
in any power state. Its handshake, or any of the conditions above ceasing to
hold, returns the request to active and restarts the unit clocks at once,
also before the PHY has acknowledged a standby or sleep request. Allocation
waits until the unit clocks run. The link sends a status symbol and resumes
when the PHY reports active. In active, a PHY that reports another state
stops the traffic until it reports active again, and after a link reset
``pwr`` waits for the PHY to report active before the link starts.

``pwr`` samples ``phy_pwr_ack`` in an input flop that is aligned with the
input flops of ``phy_rx_data``. A cycle in which that flop is not 00 is
never active, so ``rx`` frames no flit, ``replay`` starts no packet and
``tx`` puts a status into the control flit that it chooses. An exit takes
``phy_pwr_ack`` = 00 only from a cycle in which ``phy_pwr_req`` was already
00, because an earlier 00 can still be followed by the PHY acting on the
withdrawn request. The register values and the PHY handshake are given in
the Interface specification (Registers, Power interface).

Test
----

The block has full scan. Every flop except the two stages of each
synchronizer becomes an ASAP7 ``SDFH`` scan flop, and the SRAM contents are
not scanned. ``SDFH`` has only the inverted output, so each stage of a chain
inverts, and a bit leaves a chain of n flops complemented when n is odd.

There are eight chains, stitched by placement. Chains 0 to 6 hold the
``link_clk`` flops and chain 7 holds the ``apb_clk`` flops, so no chain
crosses a clock domain. The RTL ties ``scan_out`` to 0. The flow stitches
the chains and gates each ``scan_out`` bit with ``test_mode``, so the
outputs are 0 in ``func``. Every clock gate has its test enable on
``scan_en``, so all flops are clocked during shift. In ``test_mode`` the reset
synchronizers are bypassed.

Two simulations of the netlist check the test structure. A shift simulation
passes a pattern through each chain, and a four-state simulation shows that
no control output is unknown after reset.

Sizes and margins
-----------------

Area and first outline
~~~~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle with a square keep-out of one fifth of the
width in the southeast corner, sized so that standard cells (after scan
insertion) and macros fill 63% of the core less the keep-out. With height
H, the core less the keep-out is 1.5 H\ :sup:`2` - (0.3 H)\ :sup:`2` =
1.41 H\ :sup:`2`.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Area
   * - 16 ``fakeregfile_128x64`` of 8.36 x 33.6 um
     - 4,494 um\ :sup:`2`
   * - 4 ``fakeregfile_64x64`` of 8.36 x 28.0 um
     - 936 um\ :sup:`2`
   * - 20 macros
     - 5,430 um\ :sup:`2`
   * - about 80,000 cells at about 0.11 um\ :sup:`2`
     - about 8,800 um\ :sup:`2`
   * - macros and cells
     - about 14,230 um\ :sup:`2`
   * - core less keep-out at 63%
     - about 22,590 um\ :sup:`2`
   * - height H = (22,590 / 1.41)\ :sup:`1/2`
     - about 127 um
   * - first outline, width 1.5 x 127 um rounded up
     - about 191 x 127 um, keep-out about 38 um square

At 191 x 127 um the core less the keep-out is about 22,800 um\ :sup:`2`, so
the fill is about 62%. These were estimates until the first synthesis. At
160 OT entries it gave 64,682 cells and 15,519 um\ :sup:`2` with the macros,
and about 76,000 cells are expected after placement repair, the clock tree
and hold repair. The outline is fixed at RTL freeze from the synthesized
netlist, and its figures are given in Floorplan and power grid.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``7c22835``, after the first whole sign-off run
had passed the bench on RTL and netlists, coverage, mutants, equivalence and
the RTL comparison. Its synthesized netlist holds 11,618 um\ :sup:`2` of
standard cells after scan insertion and 5,431 um\ :sup:`2` of macros. The
floorplan stage solves for the 3:2 die whose core, 1.08 um inside it, less
the keep-out square of a fifth of the die width, is 63% full, and rounds the
core up to whole sites and rows. That gives a core of 208.224 x 138.240 um
and a die of 210.384 x 140.400 um (29,538 um\ :sup:`2`) with a keep-out of
42.120 um, and these are now fixed in the flow's settings. Later RTL changes
need a reason from a report, a review or a failing test, named in the commit.

Port budgets
~~~~~~~~~~~~

Each port budget is the share of the period taken outside the block. The
rest, less the setup uncertainty, is left for the path from the pin to the
first flop or from the last flop to the pin. Budgets count from the mean
clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - Uncertainty
     - Outside the block
     - Inside the block
   * - ``phy_*``
     - 740.7 ps
     - 22 ps
     - 260 ps
     - 458.7 ps
   * - ``axi_*``
     - 740.7 ps
     - 22 ps
     - 370 ps
     - 348.7 ps
   * - ``phy_*``, speed grade
     - 666.7 ps
     - 22 ps
     - 260 ps
     - 384.7 ps
   * - ``axi_*``, speed grade
     - 666.7 ps
     - 22 ps
     - 370 ps
     - 274.7 ps
   * - ``apb_*``, ``irq``
     - 10 ns
     - 22 ps
     - 4 ns
     - 5,978 ps
   * - every port in ``shift``
     - 10 ns
     - 22 ps
     - 4 ns
     - 5,978 ps

Every data and control input meets a flop with no logic in front, and every
output comes from a flop. The one exception is the handshake inputs
(``axi_*valid``, ``axi_rready``, ``axi_bready``), which drive the load
enables of their skid registers through a buffer tree, gated by the
registered ready. An AXI source advances on the edge of the handshake, so
without it the R register could not tell whether its beat was taken and
would lose half the read rate. These paths are held to the same 348.7 ps.

Outstanding table depth
~~~~~~~~~~~~~~~~~~~~~~~

At full rate one read line is issued every 5 cycles of 740.7 ps, which is
3.70 ns. An entry is held from the split of its line until ``resp`` selects
it, which is before its R beats, so the table covers at least a round trip
of ``OT_ENTRIES`` x 3.70 ns at full rate.

.. list-table::
   :header-rows: 1

   * - ``OT_ENTRIES``
     - Round trip covered at full read rate
   * - 48 (least)
     - about 178 ns
   * - 128 (planned)
     - about 474 ns
   * - 160 (chosen, most)
     - about 593 ns

The first synthesis set ``OT_ENTRIES`` to 160, the value that comes nearest
80,000 placed cells (run record, First synthesis and the outstanding-table
size). Reads can hold at most 159 entries, so a pure read load is covered up
to a round trip of about 589 ns.

Replay window and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With reads alone, one read request leaves every 5 cycles, paced by the
responses, and with writes alone one five-flit packet leaves every 5 cycles.
A window of 31 packets then keeps full rate while the acknowledgement round
trip, PHY and die included, is below 31 x 5 = 155 cycles (about 115 ns). An
even mix of reads and writes fills both directions with two packets every 6
cycles, and the bound falls to 31 x 3 = 93 cycles (about 69 ns). The same
bounds apply to the die's window for responses.

The ROB holds 64 lines. A line arrives at most every 5 cycles and drains in 4
R beats, so it stays nearly empty while ``axi_rready`` is high. With R
stalled, 64 lines absorb 64 x 5 = 320 cycles (about 237 ns) of full-rate
responses. The buffer count that ``smlc`` sends is the number of free ROB
lines, so the credit then stops the die, and a read response is refused for
a full ROB only when the die sends beyond its credit.

Floorplan and clocking
----------------------

The floorplan follows the data flow. The AXI flops form a north strip, and
the write buffer pairs form a band below it, one pair for each 128-bit beat,
with the command queues and ``sched`` to the east. The PHY flops form a south
strip along four fifths of the south edge, with the replay buffer pairs
above it, west of the keep-out, and the ROB in the southwest. The OT and
``resp`` fill the centre, and ``packer`` lies on the north-south path
between the write buffer and the replay buffer. Macros stand upright in
mirrored pairs whose pin edges face a shared channel. Signals route on M1 to
M7, and M8 and M9 carry power only. Signal wires cross the keep-out only on
M6 and M7.

``link_clk`` enters next to the keep-out and has one balanced tree for flops
and SRAM clock pins. Clock gates sit behind ``clock_gate`` (an ASAP7 ICG with
its test enable on ``scan_en``). There are two gates for each OT entry
(link-time fields and arrival fields), one for each replay slot timestamp,
and one for each of the seven unit clocks that stop in standby and sleep,
359 gates at 160 entries. Port flops are kept near the mean arrival of
the tree. Macro placement, channels, pins, the power grid and the clock tree
are derived in Floorplan and power grid.

Verification
------------

Two Murphi models, run by ``make model`` outside CI, check the protocol.
The link model covers the window, acceptance, retry, not-accepted, timeout,
link-request and link-response, with corrupted and lost flits, at a 2-bit
ackID. The pipeline model follows the OT and ROB cycle by cycle with their
tables, same-ID order, chained responses and the bypasses, at four entries,
two IDs and two ROB lines. Both check order, data and deadlock, and each
rule they found is listed in Rules found with the models. A Python
reference model, with tests of its own, gives the CRC-16 and CRC-5, the
flit encoding and the split of bursts into line requests.

The self-checking testbench drives AXI and APB, models the die as the link
partner (with reordering, errors and power states), and checks each response
against a memory model. The die keeps the link rules itself, and its own
checks judge its stream as well as that of ``smlc``. Each run is selected
with ``+test=NAME``; ``+apb_phase_ns`` delays the first ``apb_clk`` edge
against ``link_clk`` (0 by default).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - Scope
   * - ``workload``
     - sustained reads over 64 IDs at a die round trip of 405 to 635 cycles,
       ``axi_rready`` held high, status spacing checked. It prints ``FIGURE
       read_line_cycles``, which sign-off holds to at most 5.0, and gives
       the activity for power.
   * - ``few_ids``
     - sustained reads with one ID and with four IDs at a round trip of 635
       cycles (470 ns)
   * - ``bursts``
     - INCR of 1 to 256 beats, FIXED, WRAP of 2 to 16 beats, narrow sizes
       and starts that cross lines, reads and writes, with and without
       stalls
   * - ``backpressure``
     - the same traffic with long stalls on ``axi_rready`` and
       ``axi_bready``, gaps in the valid inputs, and a die that sends read
       responses beyond its credit, so that ``smlc`` refuses them with
       packet-retry for a full ROB
   * - ``order``
     - same-ID reads and writes to one address across classes, AR in the
       cycle of the last R beat of its ID, AW in the cycle of the B of its
       ID, back-to-back same-ID lines
   * - ``writes``
     - sustained full-line writes, with status spacing checked and the
       acknowledgement latency held to 300 cycles; then whole-line bursts
       on an idle port, one of 20 beats and four of 4 beats back to back,
       whose W beats must be taken in every cycle from the second after the
       first AW handshake (``first_beats``)
   * - ``link_errors``
     - retries from the die, errors injected in every header field (the
       type bit included), in control and data flits and in data shaped
       like control flits, lost symbols and packets, acknowledgements held
       past ``TIMEOUT``, resent headers with new symbols, and the retry
       latency checked against 8 cycles (13 when a link-response starts at
       the end of a write that holds the resend back), at least five times
       without contention (six of them from retries of single reads on an idle
       link); then the die's link-response held so that its fifth copy
       lands on each of 20 cycles around the end of the wait
       (``response_at_expiry``), and a corrupted flit right after the
       fifth copy of the die's link-request, whose packet-not-accepted must
       follow the link-response (``error_after_request``), and a PHY
       latency of 29 cycles each way with ``TIMEOUT`` 64, so that the die's
       link-response arrives after the wait has expired and must still be
       taken, in recovery and in initialisation (``late_response``), and a
       PHY latency of 30 cycles to the die and 32 back with ``TIMEOUT`` 64
       under 24 two-line bursts, so that late link-responses rewind
       ``smlc`` behind packets the die has taken. The bursts must end
       within 2000 cycles, the die must not answer four link-requests in a
       row with one ackID while no packet arrives, and no packet may start
       at ``smlc``'s pins more than 7 cycles after the die's acceptance of
       it or of a later packet reached them (``late_rewind``). Then both
       receivers are stopped with nothing outstanding: a flit of ``smlc`` is
       hit on its way to the die, and a flit of the die is hit at
       ``smlc``'s pins 2 cycles before it, in the same cycle, or 1 (the
       die's refusal), 2 or 3 cycles after it, with ``TIMEOUT`` 302 for the
       refusal and 64 for the others. Both sides must leave error-stopped
       within ``TIMEOUT`` + 64 cycles of the flit that stopped ``smlc``,
       with one link-request from ``smlc``, counted in ``TIMEOUTS`` only
       after an expired wait, and the port must ask for standby after
       ``STANDBY_IDLE`` cycles and complete a read with no link-request
       (``both_stopped``). Last, the die answers a refusal with link-request
       (input-status) and then a packet-retry for a write packet, while the
       next write header leaves 3 cycles after the retry, so that the
       link-response copies go ahead of the resend, which must leave at most
       13 cycles after the retry (``response_behind_write``)
   * - ``power``
     - an idle count shorter than the round trip with a read outstanding,
       standby and sleep, exit on an AR in sleep and an AW in standby,
       transitions disabled; then, with random data on ``phy_rx_data``
       while the PHY reports another state, standby and sleep requests
       withdrawn as the PHY acts on them and a PHY that leaves 00 on its
       own for 20 cycles, with no flit taken from ``phy_rx_data`` and a
       status in every flit while the PHY is not at 00 and in the first
       after it (``exit_at_acknowledge``)
   * - ``link_reset``
     - link resets in mid-traffic with the configuration toggles at 0 and
       at 1, ``LINK_STATUS`` during the reset, an access in the first cycle
       after it that reuses tag 0; then a packet-not-accepted in the flit
       after the fifth copy of the die's link-response during
       initialisation, answered within 32 cycles (``refusal_after_init``),
       ``TIMEOUT`` 200 with the die ignoring the first link-request (reset)
       or (input-status) after a link reset, which must be sent again after
       200 cycles (``init_timeout``), and a die with one receive buffer from initialisation on, which must
       receive and answer a one-beat read and four line reads
       (``one_buffer``)
   * - ``apb_reset``
     - APB resets in mid-traffic with the toggles at 0 and at 1, an access
       in the first cycle after each, an APB reset during a link reset
   * - ``copy``
     - two 256-beat writes whose data comes from reads through the port
   * - ``registers``
     - reset values, access types, unmapped addresses, events 1, 5 and 13
       cycles apart with counters and ``irq``, clears; then 150 forced
       packet-not-accepted flits from 110 flits into the die's status
       interval, and a packet-not-accepted in the flit after the fifth copy
       of the die's link-response, which ``smlc`` must answer with a
       link-request within 32 cycles, exactly once, and ``TIMEOUT`` at
       0xFFFF with the die's acceptances withheld, whose link-request must
       reach the die within 32 cycles after the read request has waited
       65,535 cycles, counted once in ``TIMEOUTS`` (``status_spacing``,
       ``refusal_after_response`` and ``largest_timeout`` run these three
       parts alone)

Design review findings are mapped to these runs in the Design review, which
also gives their results. Sign-off covers timing in both modes, the port
budgets, the power grid and the layout checks.

Known weaknesses
----------------

The design as built has the weaknesses below.

- Allocation of every class stops while any class queue holds more than 44
  entries. A low class that strict priority starves can therefore fill its
  queue and hold up new lines of the higher classes until it drains. In
  the base revision class 0 waits for as long as higher classes have lines
  to pick. The starvation guard of the ECO revision bounds that wait only
  while classes 1 and 2 have no line waiting.
- A PHY that leaves 00 on its own while active is seen one cycle later.
  The flits chosen until then still leave in the next four cycles, and so
  does the rest of a write packet under way, so they can be packet flits,
  or control flits without a status, while the PHY reports another state.
  A read response under way keeps taking ``phy_rx_data`` as its data flits
  and is refused for its CRC-16.
- AR and AW are each admitted in order, so a burst waiting for an OT entry,
  a write buffer line or queue room holds up the bursts behind it on its
  channel.
- Initialisation after a link reset waits for the configuration to be
  captured again, which needs ``apb_clk`` running and ``apb_rst_n``
  released. While the APB domain is held in reset the link does not come
  up.
- ``CRC_ERRORS`` counts entries into error-stopped, not corrupted flits, so
  a burst of errors counts once.
- A single packet-accepted can wait until the next status falls due (about
  250 flits) while packets fill every outbound flit, since only four
  queued acceptances force a control flit.
- Link-request and link-response copies leave, and ``link_ctrl`` counts a
  sequence as sent, also while the power state is not active. The
  Interface specification allows control flits then, so this breaks no
  rule, but a die that ignores its input until its PHY is active again
  would miss the copies, and the link would wait ``TIMEOUT`` cycles before
  it sends the link-request again. No run shows such a loss, because the
  testbench's die takes every flit.
- A refusal and a packet timeout one cycle apart give one link-request, and
  the timeout that comes second is not counted in ``TIMEOUTS``. In the same
  cycle both are counted.
- ``smlc`` cannot tell which of its link-requests a link-response answers.
  After a wait has expired with the answer on its way, a later answer or a
  symbol the die raised before it can reach ``smlc`` after it has moved on.
  Its window check ignores one that names a packet already freed, but
  after 31 further packets such an ackID would lie in the window again.
  Safety therefore rests on these symbols arriving within a few flits, and
  on the die naming in its link-response the ackID it expects when the
  response leaves (Interface specification, rule 5). A late answer taken in
  a later recovery can rewind ``smlc`` behind the die while the packets it
  sent after the earlier answer are still on their way. The die takes them
  and ``smlc`` frees them on their acceptances, but the first of them that
  ``smlc`` sends again before its acceptance arrives is refused as an
  unexpected ackID, which costs one more recovery.
- With ``TIMEOUT`` below the round trip of the PHY and the die, every
  packet times out before its acceptance arrives. The late link-response is
  taken, so the link keeps moving, but each such packet costs a recovery
  with a repeated link-request, and ``TIMEOUTS`` counts two timeouts. A
  late answer can also rewind ``smlc`` behind the die, as above. A receiver
  of ``smlc`` that stops also sends its own link-request before the die's
  can arrive, which costs another recovery and another count. The link model
  lets that link-request go only with no answer on its way, so it does not
  cover this case.
- In the second revision the guard changes the order only while the gates
  slow the pick. At the full pick rate class 3 cannot refill the head of its
  queue fast enough for more than about three grants in a row, so lower
  classes already get slots, and the count rarely reaches 16.

Revisions
---------

Two revisions are delivered. The second adds a starvation guard to ``sched``
as an ECO after netlist freeze, and its rule is given in the Interface
specification, Second revision. The change is kept as a patch on the RTL of
the base revision. The guard adds a 5-bit counter and about 60 gates among
the command queue macros. Macros, power grid and clock tree stay as frozen,
at most 300 cells are added or moved, and the new flops join existing clock
leaves and scan chains. The ECO revision is proved equivalent to the
changed RTL by the equivalence tool and is judged by sign-off against the
same limits. Sign-off compares its netlist with the base revision's
reference netlist carrying the same patch, which the equivalence tool
proves equal to the changed RTL.

Every level is laid out from the RTL of record, and the second revision's
ECO runs on the base revision's routed database. The layouts of earlier
releases, and the functional ECO that carried the link fix of release 1.4
into the layouts of release 1.2 (``eco/fix.mk``, ``eco/fix/``), are rebuilt
at their release commits.

A speed grade of the base revision, ``smlc_1500``, runs the same RTL with
``link_clk`` at 0.6667 ns (1.5 GHz) under the same limits otherwise, and is
laid out again as a drop-in for the base: outline, keep-out, signal pins,
M9 supply straps and the ``link_clk`` insertion delay at the port registers
are the base's (Integration notes, Speed grade 1.5 GHz). Its latencies in
cycles are those of the base. The register values count ``link_clk``
cycles, so their reset values mean 10% less time in the grade. It has the
strict-priority pick only.
