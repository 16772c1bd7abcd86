Interface specification
=======================

``smlc`` is an AXI4 slave with 128-bit data, 40-bit addresses and 8-bit IDs,
a 128-bit link port in each direction towards the PHY, and an APB register
port. The AXI and PHY ports are synchronous to ``link_clk``, and the APB
port and ``irq`` to ``apb_clk``. Every data and control input is captured by
a flop with no logic in front of it, and every output is driven by a flop.
The AXI handshake inputs are the only exception (Enkianthus-SMLC
specification, Port budgets).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 1.35 GHz from the PHY PLL
   * - ``link_rst_n``
     - in
     - 1
     - async
     - reset of the ``link_clk`` domain, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to ``link_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - reset of the ``apb_clk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, where it bypasses the reset synchronizers and
       enables ``scan_out``
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift, and test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - chain
     - chain inputs, chain 7 on ``apb_clk`` and chains 0 to 6 on
       ``link_clk``
   * - ``scan_out``
     - out
     - 8
     - chain
     - chain outputs, 0 while ``test_mode`` is 0

AXI
~~~

Every AXI port is on ``link_clk`` and has the meaning given by AXI4. The AR
channel has the same ports as the AW channel, with ``axi_ar`` in place of
``axi_aw``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``axi_awid``
     - in
     - 8
     - write ID
   * - ``axi_awaddr``
     - in
     - 40
     - byte address of the first beat
   * - ``axi_awlen``
     - in
     - 8
     - beats less one (1 to 256 beats)
   * - ``axi_awsize``
     - in
     - 3
     - bytes per beat, 1 to 16
   * - ``axi_awburst``
     - in
     - 2
     - 01 INCR, 10 WRAP, and 00 FIXED and 11 handled as INCR
   * - ``axi_awqos``
     - in
     - 4
     - bits [3:2] give the class, 3 being the highest
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - AW handshake
   * - ``axi_wdata``
     - in
     - 128
     - write data, byte j on bits [8j+7:8j]
   * - ``axi_wstrb``
     - in
     - 16
     - byte strobes
   * - ``axi_wlast``
     - in
     - 1
     - last beat of the burst
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - W handshake
   * - ``axi_bid``
     - out
     - 8
     - ID of the write response
   * - ``axi_bresp``
     - out
     - 2
     - worst status of the lines of the burst
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - B handshake
   * - ``axi_rid``
     - out
     - 8
     - ID of the read beat
   * - ``axi_rdata``
     - out
     - 128
     - the 16 bytes of the line that hold the beat's address
   * - ``axi_rresp``
     - out
     - 2
     - status of the line that holds the beat
   * - ``axi_rlast``
     - out
     - 1
     - last beat of the burst
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - R handshake

PHY
~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phy_tx_data``
     - out
     - 128
     - outbound flit, one each cycle, lane n on bits [32n+31:32n]
   * - ``phy_rx_data``
     - in
     - 128
     - inbound flit, one each cycle, same lane order
   * - ``phy_pwr_req``
     - out
     - 2
     - requested power state: 00 active, 01 standby, 10 sleep
   * - ``phy_pwr_ack``
     - in
     - 2
     - power state the PHY is in, same code

The PHY may corrupt a flit but must never delete or insert one. After a
lost header a data flit would fall on a packet boundary, and no check can
reject it, because data may hold any valid flit.

APB and interrupt
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - byte address of a 32-bit register
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data
   * - ``apb_pready``
     - out
     - 1
     - end of the access phase
   * - ``apb_pslverr``
     - out
     - 1
     - error, for an unmapped address
   * - ``irq``
     - out
     - 1
     - interrupt, active high, driven by an ``apb_clk`` flop

AXI behaviour
-------------

Bursts
~~~~~~

INCR bursts of 1 to 256 beats, WRAP bursts of 2, 4, 8 and 16 beats, and beat
sizes of 1 to 16 bytes are supported. FIXED and the reserved code 11 are
handled as INCR, so their beats go to consecutive addresses. The master
keeps the AXI4 rules for addresses, sizes and strobes. A size code above 4
is not checked.

A W beat is taken only after the AW of its burst. ``axi_wready`` rises in
the second cycle after the AW handshake at the earliest. Each line request
of a write (below) holds the W path for at least three cycles, so after a
line request of one or two beats ``axi_wready`` can fall for up to four
cycles while beats are owed. Whole-line bursts are taken at one beat a
cycle. The sustained write rate is set by the link, not by this gap.
The burst length is taken from ``axi_awlen``, and ``axi_wlast`` must be set
on the last beat, which only the simulation checks. ``axi_awready`` and
``axi_arready`` fall when the two skid registers of their channel are full.
The number of AWs accepted ahead of their W data is not fixed, and a master
must not depend on it.

Each burst is split into line requests, where a line request is a maximal
run of consecutive beats that fall in one 64-byte line. A WRAP burst whose
container is wider than a line and that starts inside a line returns to
that line at its end, so that line is sent as two line requests. Line
requests are not visible at the AXI ports except through order and
response status, but each is a separate packet on the link.

Reads
~~~~~

R beats are returned in burst order at up to one beat a cycle. Each beat's
``axi_rdata`` carries the whole 16-byte chunk of the line that holds the
beat's address, so for a narrow beat the other byte lanes carry the rest of
that chunk. ``axi_rresp`` of each beat is the status the die returned for
its line, so beats of one burst can have different status. ``axi_rlast`` is
set on the last beat of the last line of the burst.

Writes
~~~~~~

The byte mask of a line is the union of the strobes of its beats, each beat
placed at its 16-byte chunk. Strobe bits outside the byte lanes of a beat's
address and size are dropped. The die writes only the bytes whose mask bit is
1, and ``smlc`` sends zero in the other bytes. A line whose mask is all zero
is still sent. One B response is returned for each burst, after all lines of
the burst have their responses from the die, with the worst status of those
lines (DECERR 11 over SLVERR 10 over OKAY 00). The die returns a write
response only after the write is done, so a read issued after B sees the
written data.

Order
~~~~~

- Responses with one ID return in issue order, separately for reads and for
  writes.
- Responses with different IDs can return in any order. R beats of bursts
  with different IDs can interleave at line boundaries, but the beats of one
  line request are never interleaved with another burst.
- Lines with one ID and one kind reach the die in issue order whatever
  their QoS, and the die performs writes to one line in the order it
  accepts them. Writes with one ID to one address therefore take effect in
  issue order.
- Two writes to one address with different IDs take effect in either order.
- A read and a write to one address are not ordered, whatever their IDs,
  because the read and write channels are independent. A master that needs
  the order must wait for the response (B before the read, or the last R
  beat before the write).

Registers
---------

The registers are 32 bits wide on ``apb_clk``. An access has one wait
state, so ``apb_pready`` is 0 in the first cycle of the access phase and 1
in the second. An access to an address not in the table, or with
``apb_paddr[1:0]`` other than 0, completes with ``apb_pslverr`` = 1, and a
read of it returns 0. A write to a read-only register is ignored without
error, a read of ``COUNT_CLEAR`` returns 0, and bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 13 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x534D4C43
     -
   * - 0x004
     - ``VERSION``
     - RO
     - 0x00010000
     -
   * - 0x008
     - ``OT_SIZE``
     - RO
     - 0x000000A0
     - number of OT entries, ``OT_ENTRIES`` (160)
   * - 0x010
     - ``STANDBY_IDLE``
     - RW
     - 0x00000400
     - [15:0] idle cycles before standby, 0 for never
   * - 0x014
     - ``SLEEP_IDLE``
     - RW
     - 0x00004000
     - [15:0] further idle cycles in standby before sleep, 0 for never
   * - 0x018
     - ``TIMEOUT``
     - RW
     - 0x00000800
     - [15:0] packet timeout in ``link_clk`` cycles. A value below 64 reads
       back as written and is used as 64.
   * - 0x020
     - ``LINK_STATUS``
     - RO
     - 0x00000010
     - [1:0] link state (0 reset or initialisation, 1 up, 2 recovery),
       [3:2] power state (0 active, 1 standby, 2 sleep, 3 in transition),
       [4] link domain in reset. Recovery is shown from a
       packet-not-accepted received or a packet timeout until the
       link-response is taken, and not while the receiver of ``smlc`` is
       error-stopped.
   * - 0x024
     - ``EVENTS``
     - W1C
     - 0
     - sticky: [0] inbound CRC error, [1] packet-retry received, [2]
       packet-not-accepted received, [3] timeout, [4] link initialised
   * - 0x028
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enables for the ``EVENTS`` bits
   * - 0x030
     - ``CRC_ERRORS``
     - RO
     - 0
     - [15:0] entries into error-stopped on an inbound CRC-16 failure or a
       type-11 flit, saturating
   * - 0x034
     - ``RETRIES``
     - RO
     - 0
     - [15:0] received flits with a packet-retry that is acted on (link
       rule 8), before the link is up too, saturating
   * - 0x038
     - ``NOT_ACCEPTED``
     - RO
     - 0
     - [15:0] received flits with a packet-not-accepted that is acted on,
       before the link is up too, saturating
   * - 0x03C
     - ``TIMEOUTS``
     - RO
     - 0
     - [15:0] packet timeouts, waits in error-stopped and link-response
       waits that expired (link rule 9),
       saturating
   * - 0x040
     - ``COUNT_CLEAR``
     - WO
     -
     - writing 1 to [0] clears the four counters

``ID``, ``VERSION``, ``OT_SIZE``, ``STANDBY_IDLE``, ``SLEEP_IDLE``,
``TIMEOUT`` and ``IRQ_ENABLE`` are held on ``apb_clk`` and reset by
``apb_rst_n``. ``LINK_STATUS``, ``EVENTS`` and the four counters are held on
``link_clk``, reset by ``link_rst_n``, and read through a copy on
``apb_clk``. The reset value of ``LINK_STATUS`` is the value read while the
link domain is in reset.

A configuration write, an ``EVENTS`` clear and a ``COUNT_CLEAR`` reach the
link through a handshake, and the link status returns through another that
repeats continuously. A configuration write takes effect in the link, and a
change in the link becomes visible to reads, within 16 ``apb_clk`` cycles.

Bits cleared in ``EVENTS``, and the counters after ``COUNT_CLEAR``, read 0
from the cycle after the write. The link applies the clear about two
``apb_clk`` cycles after the write. The cleared bits and counters read 0
until two status transfers sent after the clear have arrived, about ten
``apb_clk`` cycles after the write, and then read the values the link holds.
An event in the cycle the clear is applied sets its bit again and is
counted. An event between the write and the applied clear is cleared with
it. An ``EVENTS`` clear leaves the counters alone, so such an event is
still counted there. Events a few cycles apart are each counted.

Link
----

Flits
~~~~~

One 128-bit flit leaves on ``phy_tx_data`` and one arrives on
``phy_rx_data`` in every cycle while the power state is active. Bit 127 is
the most significant, and the CRC-16 is always in bits [15:0]. A side with
no packet flit to send sends a control flit, and the idle flit is a control
flit whose four symbol slots are empty (24 zero bits each). Its value is
0x4000_0000_0000_0000_0000_0000_0000_82D5.

In its control flits ``smlc`` puts a packet-accepted in slot 0, a
packet-retry or packet-not-accepted in slot 1 and a status in slot 2, and
leaves slot 3 empty. In a read request header, symbol A holds the
acceptance, or the retry or not-accepted when no acceptance waits, and
symbol B holds the retry or not-accepted when both wait.

The link layer follows the RapidIO LP-Serial physical layer (sections
RioTransmitter and RioReceiver) in its control symbols, ackID window and
link maintenance, with the formats and rules below.

Outbound flits
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Flit
     - Fields
   * - write request
     - [127] = 1, [126:122] ackID, [121:114] tag, [113:80] line address
       (``addr[39:6]``), [79:16] byte mask (bit i for byte i of the line),
       [15:0] CRC-16, followed by four data flits
   * - read request
     - [127:126] = 00, [125:121] ackID, [120:113] tag, [112:79] line
       address, [78] chained, [77:70] predecessor tag, [69:64] zero, [63:40]
       symbol A, [39:16] symbol B, [15:0] CRC-16
   * - control
     - [127:126] = 01, [125:112] zero, [111:88] symbol 0, [87:64] symbol 1,
       [63:40] symbol 2, [39:16] symbol 3, [15:0] CRC-16
   * - data
     - data flit k (k = 0 to 3) holds bytes 16k to 16k+15 of the line, byte
       j of the flit on bits [8j+7:8j]

Inbound flits
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Flit
     - Fields
   * - read response
     - [127:126] = 00, [125:121] ackID, [120:113] tag, [112:111] status,
       [110:64] zero, [63:40] symbol A, [39:16] symbol B, [15:0] CRC-16,
       followed by four data flits in the outbound data format
   * - write response
     - [127:126] = 10, [125:121] ackID, [120:113] tag, [112:111] status,
       [110:64] zero, [63:40] symbol A, [39:16] symbol B, [15:0] CRC-16
   * - control
     - as outbound
   * - type 11
     - invalid, handled as a CRC failure

The status is an AXI response code: 00 OKAY, 10 SLVERR or 11 DECERR. The die
does not use 01.

CRC-16
~~~~~~

The CRC-16 is CCITT (CRC-16/CCITT-FALSE): polynomial x\ :sup:`16` +
x\ :sup:`12` + x\ :sup:`5` + 1, seed 0xFFFF, no reflection, no final XOR,
most significant bit first. The packet CRC covers header bits [127:16]
followed by each data flit in order, 112 bits for a one-flit packet and 624
bits for a five-flit packet. In a read request, a read response and a write
response, bits [63:16] (symbols A and B) are taken as zero. A write request
header is taken as sent. The CRC of a control flit covers bits [127:16] as
sent, symbols included.

Control symbols
~~~~~~~~~~~~~~~

A symbol is 24 bits: [23:21] stype0, [20:16] param0, [15:11] param1, [10:8]
stype1, [7:5] cmd and [4:0] CRC-5. The CRC-5 is that of the RapidIO
LP-Serial physical layer (section CRC-5), computed over bits [23:5] by its
parallel equations. These equal a serial CRC with polynomial
x\ :sup:`5` + x\ :sup:`4` + x\ :sup:`2` + 1 and seed 11111, run over bits
[23:5] most significant first and then over one more zero bit, 20 shifts in
all. A run over the 19 bits alone gives other check bits. For bits [23:5]
all zero the CRC-5 is 01110, so an empty slot (24 zero bits) always fails
it.

.. list-table::
   :header-rows: 1

   * - stype0
     - Name
     - param0
     - param1
   * - 000
     - packet-accepted
     - ackID, acknowledging it and every earlier one
     - buffer count
   * - 001
     - packet-retry
     - ackID to resend from
     - buffer count
   * - 010
     - packet-not-accepted
     - expected ackID
     - cause: 1 CRC, 2 ackID, 3 framing
   * - 100
     - status
     - next expected ackID
     - buffer count
   * - 110
     - link-response
     - next expected ackID
     - buffer count

.. list-table::
   :header-rows: 1

   * - stype1
     - cmd
     - Name
   * - 111
     - 000
     - NOP
   * - 100
     - 011
     - link-request (reset)
   * - 100
     - 100
     - link-request (input-status)

A symbol with another stype0 value, or with an stype1 and cmd pair that is
not in the table, is dropped as bad. A symbol always carries an stype0, and a
symbol sent only for its stype1 has stype0 = status. The buffer count is the
number of free receive buffers, limited to 31, and for ``smlc`` it is the
number of free ROB lines. Every symbol with stype0 = status counts for the
status interval.

Link rules
~~~~~~~~~~

Both sides keep rules 1 to 11. Rule 12 applies to the die and rule 13 to
``smlc``.

1. **Window.** ackIDs are 5 bits, and at most 31 packets are sent and not
   acknowledged. ``smlc`` stores packet n in replay slot n.
2. **Acceptance.** A receiver accepts only the packet whose ackID is the one
   it expects and whose CRC-16 passes, and then sends packet-accepted with
   that ackID at the first symbol slot. A sender frees every slot up to and
   including the ackID accepted. ``smlc`` ignores an acceptance that names
   no packet it has sent and not yet seen acknowledged. A packet sent before
   a rewind (rules 4 and 5) counts as sent, and an acceptance of one that
   ``smlc`` has not yet sent again moves its resend to the packet after it.
3. **Credit.** A sender starts a packet only while the buffer count of the
   newest symbol that carries one, less the packets sent and not
   acknowledged, is above zero. After initialisation the count comes from
   the link-response. ``smlc`` counts the packets from its oldest
   unacknowledged one up to its next packet to send, so after a rewind the
   packets sent before it and not yet sent again are not counted.
4. **Retry.** A receiver with no buffer for a packet (``smlc``: no free ROB
   line for a read response) sends packet-retry with its ackID, and then
   discards every packet until that ackID arrives again. While ``smlc``
   waits for it, a read response with another ackID is discarded without
   error whatever its CRC-16, and a write response or control flit that
   fails its CRC-16, or a type-11 flit, is refused as in rule 5. A
   packet-accepted still waiting to be sent is dropped, because
   packet-retry(n) acknowledges every packet before n. A sender that
   receives packet-retry(n) frees the slots before n and resends from n.
   ``smlc`` ignores a packet-retry that names no packet it has sent and not
   yet seen acknowledged, and after a packet-retry with buffer count 0 it
   resends nothing until a symbol brings a count above 0.
5. **Error.** A CRC-16 failure of a packet or a control flit, an ackID other
   than the expected one, or a type-11 flit makes the receiver drop the
   packet, send packet-not-accepted with the expected ackID and a cause, and
   enter error-stopped. A packet-retry still waiting to be sent is dropped.
   An unexpected ackID while the receiver waits after a retry is discarded
   without error. In error-stopped the receiver acts only on link-request
   and link-response (rule 6), and sends its packet-not-accepted again in
   place of each status symbol (rule 10), so that a lost one is repeated. It
   answers link-request (input-status) with link-response (expected ackID,
   buffer count) and leaves error-stopped. A die that is error-stopped too
   ignores that repeat, so when the receiver of ``smlc`` has stayed in
   error-stopped for ``TIMEOUT`` cycles without the die's link-request,
   ``smlc`` sends link-request (input-status) as after a timeout (rule 9).
   When it takes the link-response while its receiver is still
   error-stopped, its next control flit carries the packet-not-accepted in
   place of the status, and the die answers that with its own link-request. A packet-accepted, packet-retry
   or packet-not-accepted still waiting then is dropped, because the
   link-response acknowledges every packet before its ackID, and any of them
   sent after it would name a packet the sender has freed. A sender that
   receives packet-not-accepted sends link-request (input-status), and on
   link-response(n) frees the slots before n and resends from n. While it
   waits for the link-response it sends no packet, acts on packet-accepted,
   and ignores packet-retry and packet-not-accepted. ``smlc`` waits from its
   first link-request until it takes a link-response, also after a wait has
   expired and while the link-request is sent again (rule 9). It takes the
   first link-response whose n lies between its oldest unacknowledged packet
   and the first packet it has not yet sent, whichever of its link-requests
   it answers, and ignores one outside that range. Once the link is up it ignores every
   link-response, so the answer to a link-request sent again after an
   earlier one was answered has no effect. Because such an answer can also
   reach ``smlc`` in a later recovery, the die's link-response must name the
   ackID the die expects when the response leaves, not when the link-request
   arrived. Link-request copies that have started when the link-response is
   taken are all sent before the resend, so the resend takes the 7 cycles of
   Latencies and throughput only for a link-response taken before the last
   cycle of the wait. The wait ends with the fifth copy, so a
   packet-not-accepted in any later flit is answered with a new
   link-request, in initialisation too. A packet-not-accepted or
   packet-retry that ``smlc`` raises after it has answered a link-request
   leaves after the copies of its link-response, where the die acts on it.
   After a link-response with buffer count 0 ``smlc`` resends nothing until
   a symbol brings a count above 0, as after packet-retry (rule 4).
6. **Five copies.** link-request and link-response are each sent in five
   consecutive identical control flits, in symbol slot 0 with the other
   slots empty. The copies of a burst are identical even when the sender's
   expected ackID moves during the burst. A receiver acts, in any state, on
   every fifth consecutive identical copy that passes the CRC-16 and then
   counts from one again, so two bursts back to back are acted on twice.
7. **Framing.** A header without data (read request, write response) is
   checked when it arrives. The four flits after a header with data are data
   flits, whatever they hold.
8. **Symbols.** A control flit is acted on only if its CRC-16 passes, and
   then each of its symbols with a good CRC-5 is acted on in slot order 0 to
   3. The symbols in a header (A, then B) are covered only by their own
   CRC-5. Each one with a good CRC-5 is acted on when the header arrives,
   unless the receiver is in error-stopped or the flit has type 11.
   ``smlc`` acts on them also when the header then fails its CRC-16 or its
   ackID check, and before the link is up.
9. **Timeout.** Each packet has a send time, which every send of it, a
   resend included, sets again. When the oldest unacknowledged
   packet is older than ``TIMEOUT`` cycles, the sender sends link-request
   (input-status) and continues as in rule 5. If no link-response arrives
   within ``TIMEOUT`` cycles, it sends link-request again, and still takes
   a link-response that arrives later (rule 5). Each timeout, each
   ``TIMEOUT`` spent in error-stopped without the die's link-request (rule
   5), and each wait for a link-response or for the die's reset copies
   (rule 11) that expires, is counted.
10. **Status.** Each side sends a status symbol at least every 256 flits.
    ``smlc`` puts a control flit between packets when 245 flits have passed
    since the last status, when a packet-not-accepted, packet-retry or
    link-response waits, when four or more acceptances are queued (only the
    newest is sent), or when a status is owed because its buffer count has
    risen from 0 or the power state has returned to active. A resend waits
    for a due status only from 250 flits. At most 254 flits pass between
    status symbols on ``phy_tx_data``, counted in flits that the PHY
    carries, so cycles in standby and sleep do not count. A control flit
    from ``smlc`` carries a status whenever 192 flits have passed, and
    always while the power state is not active. The one exception is a
    packet flit withdrawn for a resend, which leaves as a control flit
    without a status (Enkianthus-SMLC specification, Retry path). A
    link-request copy counts as a status, and a link-response copy does not.
    While a receiver is in error-stopped, its side sends packet-not-accepted
    in place of each status symbol, and that symbol counts for the interval.
    ``smlc`` then lets its link-request copies leave the count running, so
    the packet-not-accepted is repeated at least every 254 flits.
11. **Link reset.** While ``link_rst_n`` is asserted ``smlc`` sends idle
    flits. After it, once the PHY reports active and the configuration has
    been captured again (Reset behaviour), ``smlc`` sends link-request
    (reset) five times. The die then drops its replay buffer and its
    responses in flight, sets both its ackIDs to 0, and answers with five
    link-request (reset) copies of its own. Once these have arrived,
    ``smlc`` sends link-request (input-status) five times and waits for
    link-response (0, buffer count). When it arrives the link is up, and
    both directions start at ackID 0. Until then ``smlc`` discards every
    packet it receives and raises no error, and the two flits that follow
    the fifth link-response copy are still discarded without error. It ignores a link-response that
    arrives before the die's reset copies, and link-request (reset) once the
    link is up. If the die's reset copies or the link-response do not
    arrive within ``TIMEOUT`` cycles, ``smlc`` starts again with
    link-request (reset) and counts a timeout. It still takes the copies or
    the link-response that it waited for when they arrive after that, and
    then sends link-request (input-status) or brings the link up, after any
    link-request (reset) copies that have started. The die never starts a
    link reset of its own.
    During initialisation ``smlc`` answers a link-request (input-status)
    from the die with link-response (0, buffer count).
12. **Die.** The die performs writes to one line in the order it accepts
    them. It resolves the predecessor tag of a chained read when the request
    arrives. If a request with that tag is outstanding at the die, the read
    is bound to it, and otherwise it is handled as unchained. It returns a
    chained read response only after the response of its predecessor, and a
    write response only after the write is done. It may reorder everything
    else.
13. **Chaining.** ``smlc`` sets chained = 1 in a read request when another
    read line of the same ID was in the OT, and not yet selected for its R
    beats, when the line was allocated. The predecessor tag is the tag of
    the newest such line.

Latencies and throughput
------------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Cycles of ``link_clk``
   * - flit with packet-retry on ``phy_rx_data`` to the first resent flit
       on ``phy_tx_data``
     - 6, or at most 8 behind a write packet whose header has left. A
       link-response sequence that starts while the resend waits behind
       that write goes first, for at most 13.
   * - flit completing a link-response on ``phy_rx_data`` to the first
       resent flit on ``phy_tx_data``
     - 7 with no write packet in progress
   * - sustained reads, 64-byte lines, ``axi_rready`` held high
     - at most 5.0 a line
   * - AR or AW handshake to its request on ``phy_tx_data``
     - not given
   * - response header on ``phy_rx_data`` to the first R beat or to B
     - not given
   * - AR or AW handshake in standby or sleep to ``phy_pwr_req`` = 00
     - at most 3
   * - ``phy_pwr_ack`` = 00 after standby or sleep to a status symbol on
       ``phy_tx_data``
     - at most 32

A write packet whose header has reached ``phy_tx_data`` within three cycles
after the packet-retry arrived is completed before the resend (Enkianthus-SMLC
specification, Retry path). The packet-retry figures were measured by the
testbench, which checks the bounds of 8 (13 behind a link-response that goes
first), 3 and 32 cycles. Figures marked
not given were not measured, and a testbench must not depend on them.

Power interface
---------------

``phy_pwr_req`` and ``phy_pwr_ack`` use one code: 00 active, 01 standby, 10
sleep. The port is idle as defined in the Enkianthus-SMLC specification,
Power states.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Step
     - ``phy_pwr_req``
     - Condition and effect
   * - active
     - 00
     - normal traffic
   * - standby request
     - 01
     - after ``STANDBY_IDLE`` consecutive idle cycles
   * - standby
     - 01
     - entered at ``phy_pwr_ack`` = 01, when the datapath clocks stop and
       ``phy_tx_data`` holds its last flit
   * - sleep request
     - 10
     - after ``SLEEP_IDLE`` further idle cycles in standby, until
       ``phy_pwr_ack`` = 10
   * - exit
     - 00
     - an AW or AR handshake, or the port ceasing to be idle, in any of the
       states above, also before the PHY has acknowledged the last request.
       Until the PHY reports 00 every control flit carries a status
       symbol, so the first flit after ``phy_pwr_ack`` = 00 has one.

While the power state is not active (from a standby request until the PHY
reports 00 again), ``phy_rx_data`` is ignored and no packet is sent. The
same holds after a link reset until the PHY reports 00. A PHY that reports
a state other than 00 while active stops the link as well, and
``phy_rx_data`` is ignored from the cycle in which it does, but the flits
that ``smlc`` chose before still leave (Enkianthus-SMLC specification,
Known weaknesses). The PHY must follow the newest request from the first
clock edge at which it sees it, which can be before the previous one is
acknowledged. An exit ends on ``phy_pwr_ack`` = 00 only in a cycle in which
``phy_pwr_req`` is already 00.
A register value of 0 disables its step. The die sends no packet while
``phy_pwr_ack`` is not 00. ``LINK_STATUS`` [3:2] reads 3 while the PHY has
not yet reached the requested state.

Reset behaviour
---------------

A reset must be held for at least four cycles of its clock, with the clock
running, because the flops have synchronous resets. The outputs show their
reset values by the second rising edge of their clock after the reset is
asserted. The one exception is ``phy_tx_data`` after a link reset asserted
in standby or sleep, which shows the idle flit by the third edge, because
the stopped datapath clocks restart only at the second.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During reset
     - After release
   * - ``link_rst_n``
     - AXI readies and valids 0, ``phy_tx_data`` idle flits,
       ``phy_pwr_req`` = 00. APB answers, ``LINK_STATUS`` reads 0x10,
       ``EVENTS`` and the counters read 0.
     - AXI readies and valids stay 0 until the link is up (rule 11), then
       ``EVENTS`` [4] is set. The configuration registers are captured
       again, and initialisation waits for that capture, so the link stays
       in initialisation while ``apb_rst_n`` is held.
   * - ``apb_rst_n``
     - ``apb_pready`` 0, ``irq`` 0. AXI and the link keep running with the
       configuration last captured.
     - Registers at their reset values, and the link captures the whole
       configuration. ``EVENTS`` and the counters read 0 until the first
       status transfer, and then read the values the link holds.

A link reset shorter than about one ``apb_clk`` cycle may not show in
``LINK_STATUS``, and ``EVENTS`` and the counters may then read their values
from before the reset until a status transfer sent after it has arrived. An
``EVENTS`` clear or ``COUNT_CLEAR`` whose write completes less than two
``apb_clk`` cycles before ``apb_rst_n`` is asserted may be lost.

A transfer is never accepted while the logic behind its port is in reset.
The internal reset is released two cycles after the port. An APB access that
starts in the first cycle after ``apb_rst_n`` rises completes after the
internal release, and may then have more than one wait state. An AW, W or
AR held valid in the first cycle after ``link_rst_n`` rises is taken once
the link is up.

A link reset discards the outstanding AXI transactions, the W beats not yet
taken and the responses not yet returned. The AXI source attached to the
port must therefore be reset together with ``link_rst_n``, or leftover W
beats would become the data of the next write.

Interrupt
---------

``irq`` is a level output on ``apb_clk``, equal to the OR of ``EVENTS`` AND
``IRQ_ENABLE``. It falls within two ``apb_clk`` cycles after the access
that clears the last enabled bit.

Shared resources and limits
---------------------------

Where requests meet on one resource, the outcome is as follows. No request
is ever dropped or answered with an error because a resource is full.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - same ID, same kind
     - responses in issue order, and writes to one address take effect in
       issue order
   * - one address, different IDs, or a read and a write
     - order free, and the master must wait for the response
   * - OT full for reads (``OT_ENTRIES`` - 1 read lines, or no free entry)
     - the AR split waits, and ``axi_arready`` falls once both AR skid
       registers are full. Writes continue while an entry is free for them.
   * - OT full for writes
     - the same on AW, and reads continue. A copy whose writes wait for
       data from its own reads therefore progresses.
   * - write buffer full (128 lines)
     - the AW split waits until a packet has taken a line's data into the
       replay buffer. Reads are not affected.
   * - a class queue above 44 of its 64 entries (two for each write line)
     - the allocation of lines of every class waits until that queue is
       back at 44, and AW and AR admission stall behind the waiting lines.
       No queue overflows.
   * - ROB full
     - only when the die sends beyond its credit. The read response is
       refused with packet-retry and resent by the die, so only latency
       grows.
   * - replay window full (31 packets) or credit at zero
     - no new packet starts until an acceptance or a buffer count allows
       it, and control flits continue. AXI admission continues until the OT
       or a queue is full.
   * - ``axi_rready`` or ``axi_bready`` held low
     - responses wait in the ROB and the OT, the credit falls with the free
       ROB lines, and admission stops when the OT is full. While the ROB is
       full the die sends no packet, so write responses not yet received
       wait on B until R beats are taken.
   * - AW or AR in standby, in sleep or in a transition
     - accepted, and the handshake starts the return to active
   * - APB access during a link reset
     - answered, with the link status read as in reset
   * - reset of one domain alone
     - the other domain keeps running (Reset behaviour)

Link errors
-----------

The link recovers from errors by itself. An AXI transaction sees only
added latency, and the status the die returns for its line. If the die stops
answering, transactions stay outstanding until a link reset.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Error
     - Action of ``smlc``
     - Counted in
   * - inbound CRC-16 failure or type-11 flit
     - packet-not-accepted (cause 1 or 3), repeated in place of each status
       symbol, error-stopped until the die's link-request. After ``TIMEOUT``
       cycles without one, link-request (input-status) (rule 5).
     - ``CRC_ERRORS`` (once for each entry into error-stopped),
       ``EVENTS`` [0]. The expiry after ``TIMEOUT`` cycles in
       ``TIMEOUTS``, ``EVENTS`` [3].
   * - inbound unexpected ackID
     - packet-not-accepted (cause 2), error-stopped. The ackID of a read
       response is checked when its header arrives, so this holds even when
       its CRC-16 would also fail.
     - none
   * - symbol with a bad CRC-5, a reserved stype0, or an stype1 and cmd
       pair not in the table
     - the symbol is dropped
     - none
   * - packet-retry received
     - resend from the named ackID (Latencies and throughput)
     - ``RETRIES``, ``EVENTS`` [1]
   * - packet-not-accepted received
     - link-request (input-status), resend from the ackID of the
       link-response
     - ``NOT_ACCEPTED``, ``EVENTS`` [2]
   * - timeout
     - as for packet-not-accepted, repeated after each further timeout
     - ``TIMEOUTS``, ``EVENTS`` [3]

Second revision
---------------

The second revision adds a starvation guard to the pick among the four
class queues. Its ports, registers, link format and latencies are those of
the base revision, and the rest of this document holds for both revisions.

In the base revision a line of class 0, 1 or 2 waits for as long as class 3
has a line that can go. In the second revision, after 16 consecutive grants
to class 3 while a lower class waits, the next grant goes to the highest
waiting lower class. A class waits while the head of its queue can go, which
for a write means that both of its queue entries (the command and the byte
mask) have reached the head.

The pick has gates that close it for every class at once: the replay window
and the credit, the symbol-due gate, and the packer's ready. The guard counts
class 3 grants in a 5-bit counter that is reset by ``link_rst_n`` and
changes in each cycle as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cycle
     - Count
   * - no lower class waits, whether class 3 is granted, nothing is
       granted or the gates are closed
     - cleared
   * - a lower class is granted, by the guard or because class 3 cannot go
     - cleared
   * - class 3 is granted while a lower class waits
     - plus 1
   * - the gates are closed while a lower class waits
     - held

At a count of 16 with a lower class waiting, class 3 is left out of the pick
until a lower class has been granted, so the count never exceeds 16. The
guard never opens a closed gate. Its slot is the first cycle after the 16th
grant in which the gates are open, so a status or acknowledgement that the
symbol-due gate waits for delays it as it delays any pick, and the count
survives the wait.

While the head of one lower class can go in every cycle, the lower class
therefore gets at least one grant in every 17 while the gates are open.
Lines of one ID and kind share one class queue, so the guard never changes
their order on the link. The guard serves only the highest waiting lower
class. While class 2 also has lines waiting, every guard slot goes to class
2, and classes 1 and 0 wait for as long as classes 3 and 2 have lines, as in
the base revision.
