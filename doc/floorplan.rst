Floorplan and power grid
========================

The block is a 3:2 rectangle whose core, less the keep-out in the southeast
corner, is 63% full of standard cells after scan insertion and macros. The
20 register files stand upright in mirrored pairs along a north band and a
south band, the logic fills the centre between them, and the ports sit on
the edges that face their units. The scripts in ``flow/`` find every macro
and port by name and compute every position from the die, so the floorplan
follows the netlist when the RTL changes. The figures below are those of the
current RTL with ``OT_ENTRIES`` = 160.

Outline
-------

The floorplan stage sums the standard cell area of the synthesized netlist,
adds the growth of the scan swap (each ``DFFHQNx*`` becomes an ``SDFHx*`` one
row height wider, 0.0729 um2), and solves for the die width W at which

   (cells + macros) / ((W - 2m)(2W/3 - 2m) - (W/5 - m)^2) = 0.63

with the core margin m = 1.08 um. The core is then rounded up to whole sites
(0.054 um) and rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells after scan insertion
     - 11,623 um2 (19,074 flops, 19,056 of them scan flops)
   * - macros (16 x 128x64 at 8.36 x 33.6 um, 4 x 64x64 at 8.36 x 28.0 um)
     - 5,431 um2
   * - die
     - 210.384 x 140.400 um
   * - core
     - 208.224 x 138.240 um, 1.08 um inside the die
   * - keep-out
     - 42.120 um square in the southeast corner of the die, a fifth of the
       die width rounded up to whole sites and rows (780 sites, 156 rows)
   * - core less the keep-out
     - 27,101 um2
   * - utilization at the floorplan
     - 62.9%, the core being rounded up to whole sites and rows

The keep-out holds no rows, so neither cells nor taps are placed there, and a
hard placement blockage covers it as well. Routing obstructions on M1 to M5
cover it, so signals can cross it only on M6 and M7. The power grid's M5
straps stop at its edge, and its M6, M7, M8 and M9 straps cross it.

Macros
------

Each macro has its 210 signal pins on its left edge, on M4, and its supply
pins as M4 stripes across its whole width. A pair puts its left macro in MY
(pins facing east) and its right macro in R0 (pins facing west), so both pin
fields face one channel in which the pair's read and write registers sit.

The layout reads a copy of each register file abstract, written at build time
by ``flow/macro_views.py`` into ``build/smlc/views/``, in which every M4
supply stripe starts at the edge of the M4 obstruction (x = 0.1 um) instead of
24 nm from the pin column, because any wire onto the signal pins beside a
stripe otherwise breaks the end-of-line and wide-metal spacing rules, while
the pins, the size and the obstructions stay as the kit has them.

A pair holds the same half of the data in both its macros, so that a write
bus and the select of the read data stay within one channel.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pairs (left, right)
     - Place
   * - ``wbuf``
     - b0_lo and b1_lo, b2_lo and b3_lo, b0_hi and b1_hi, b2_hi and b3_hi
     - north band, west to east, top edge at least 8.1 um below the core
   * - ``cmdq``
     - c0 and c1, then c2 and c3 below them
     - a column at the east edge of the north band, ``sched`` in its channel
   * - ``rob``
     - k0_lo and k1_lo, k0_hi and k1_hi
     - south band, from the west edge, bottom edge 10.8 um above the core
   * - ``replay``
     - k0_lo and k1_lo, k0_hi and k1_hi
     - south band, east of the ROB, west of the keep-out

The five pair columns of the north band and the four of the south band are
spread evenly over the width that is left after a west strip of 5.4 um for
the APB and sideband logic, with an equal gap after each pair. The south band
stops four halos short of the keep-out. Every macro lies on the site grid in
x and on a multiple of 2.16 um in y, where rows (0.27 um) and M4 tracks
(0.048 um) meet, so that its M4 pins lie on tracks. Macros are fixed and keep
a halo of 1.08 um in which no rows are made.

Channel width
~~~~~~~~~~~~~

A pair's channel takes the 420 signal pins of its two macros. Their write
data (64 bits), byte masks (8 nets), addresses and enables are shared by the
two macros, and their read data (128 bits) leave for the unit, so about 220
nets leave the channel vertically. Of the vertical layers, a third of M3
(27.8 tracks per um, the rest serves the cells' pins) and 70% of M5 (20.8 per
um, less the straps) and M7 (15.6 per um) give 34.8 tracks per um, so these
nets need 6.3 um. The pair's registers (about 400 scan flops and their logic,
200 um2) take 9.2 um of the 33.6 um high channel at 65% density. The channel
is 14.04 um (260 sites), which covers both and leaves row pieces of 11.88 um
between the halos. Each row piece starts and ends with a tap cell, so the
short rows beside the macros keep their taps. The middle third of each
channel (4.68 um) is a soft placement blockage, which keeps the global
placer's other logic out of the buses' way and leaves 4.68 um on each side
for the registers at the pin edges.

Over a macro, M6 is the one horizontal layer, since the macro obstructs M1 to
M4, and it also carries the grid's M6 straps. A net whose macro pins face two
or more channels (the write buffer's write data, masks and addresses, and the
addresses of the other units) therefore gets one buffer at the mouth of each
channel on its driver's side, placed after global placement and kept by the
later repairs. The shared bus then runs along the strip and down each
channel instead of straight over the macros at its pin rows. The current
netlist has 202 such nets and 436 such buffers.

Strips and rows
~~~~~~~~~~~~~~~

The north strip (8.1 um, 30 rows) holds the AXI port and skid registers,
about 700 flops or 250 um2 along 199 um, and the write buffer's channel
feeds. The south strip (10.8 um, 40 rows) holds the PHY registers, some 520
flops, and carries the PHY wires that run along the edge to the reorder and
replay channels on M2, M4 and M6. At 5.4 um both strips overflowed in global
routing. Rows are cut around every macro and the keep-out before the taps go
in, and a tap cell stands at most 25 um apart along every row, which meets
the kit's 30 um rule with a margin for the row ends.

Pins
----

Pins lie on the die edge, on M5 for the north and south edges and on M4 for
the west edge, spread evenly along their stretch in the order below. Buses
that travel together are interleaved bit by bit. On the south edge each
direction of the link lies under the unit that serves it, because the keep-out
leaves four fifths of the edge for 260 pins (0.63 um each) and lanes spread
over the whole stretch sent their wires along the strip to units at its
other end.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - south, under the reorder buffer
     - 128
     - ``phy_rx_data`` in bit order from the west edge of the core to the
       seam between the reorder and replay buffers
   * - south, at the seam
     - 4
     - ``phy_pwr_ack`` and ``phy_pwr_req`` interleaved
   * - south, under the replay buffer
     - 128
     - ``phy_tx_data`` in bit order from the seam to two halos west of the
       keep-out
   * - south, beside the keep-out
     - 1
     - ``link_clk``, 1 to 2 halos west of the keep-out
   * - north
     - 434
     - ``axi_wdata`` and ``axi_rdata`` interleaved, ``axi_wstrb``, W and R
       control, ``axi_rid`` and ``axi_bid`` interleaved, B control, the AW and
       AR fields interleaved field by field, then the valids and readies
   * - west
     - 103
     - ``scan_in`` and ``scan_out`` interleaved, ``scan_en``, ``test_mode``,
       the resets and ``apb_clk`` at the south end, then the APB control,
       ``irq``, ``apb_paddr``, and ``apb_pwdata`` and ``apb_prdata``
       interleaved

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch (each net)
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
   * - M5
     - straps, vertical, also across every macro
     - 0.12 um
     - 5.4 um
   * - M6
     - straps, horizontal, also across every macro
     - 0.288 um
     - 5.4 um
   * - M7
     - straps, vertical, under the M9 straps
     - 0.544 um
     - 10.8 um
   * - M8
     - mesh, horizontal
     - 1.6 um
     - 10.8 um
   * - M9
     - mesh, vertical, which forms the block's ``VDD`` and ``VSS`` pins
     - 1.6 um
     - 10.8 um

The macros' M4 supply stripes meet the M5 straps above them through a macro
grid. M6 joins M7, M7 joins M8 and M8 joins M9 where they cross. M7 has
straps of its own because it may be at most 0.544 um wide, while a stack
from M6 to M9 drew M7 pads as wide as the M9 strap. M5 has no cuts to M8,
because each such stack blocks M6 for the height of the M8 strap, which left
the rows over the register files under every M8 strap with almost no M6
track. The wide cuts between M6 and M7 are set 0.34 um apart along their
length and 0.08 um across, and those between M8 and M9 114 nm apart, because
the grid's default cut arrays break the cut spacing rules there. The mesh
starts 5 um from the core edge, so a pair of M9 straps lies within about
6 um of each side. The platform
gives M8 and M9 no resistance, so the flow sets them to 8.4 and 8.9 mohm per
um.

Strap pitch
~~~~~~~~~~~

The static drop is held to 3% of 0.7 V (21 mV) on each rail. The load is
the register files at 3 mW each and the logic at 150 mW. The logic figure is
the router's estimate at 10% input activity after placement (133 mW) plus an
allowance for the clock tree, which is pessimistic next to the sustained
read workload but not yet measured against it. Over the core less the
keep-out that gives 12.2 uA per um2 on average and 15.3 uA per um2 under a
macro. The M9 straps are the pins, so the drop is that of the path from M9
down to the cells, each segment taken as a strap fed at both ends, with the
drop J x pitch x span^2 x r / 8 (r from the platform's resistance per um at
minimum width, scaled to the strap width).

.. list-table::
   :header-rows: 1

   * - Segment
     - r (ohm per um)
     - Fed every
     - Drop
   * - M1 and M2 rails, between M5 straps
     - 27.9
     - 5.4 um
     - 0.6 mV
   * - M5 strap over a macro, between M6 straps
     - 3.86
     - 5.4 um
     - 1.2 mV
   * - M6 strap, between M7 straps
     - 1.32
     - 10.8 um
     - 1.3 mV
   * - cuts (M2 to M5 stacks, M4 to M5 at the macros)
     -
     -
     - about 1.5 mV
   * - total
     -
     -
     - 4.6 mV, 0.7%

The M6 term grows with the square of its feed spacing: at the first mesh of
21.6 um it was 5.0 mV and the total 8.3 mV (1.2%). But sign-off's drop analysis of that grid
(commit ``805fdb1``) read 4.4% on ``VDD`` and 5.6% on ``VSS``, at the east
command-queue macro, which lay 7 to 11 um beyond the last M9 pair. The
estimate left out that edge strip and counted only 3 mW a macro, whereas the
measured workload power was 245 mW, 208 mW of it in the register files by
their Liberty. The estimate is therefore a lower bound. At 10.8 um, with M7 straps under
every pair, sign-off read 2.95% (20.7 mV) on the worst rail
(commit ``5e93736``). That figure rests on the register files' typical view
and is an estimate.

Speed grade 1.5 GHz
~~~~~~~~~~~~~~~~~~~

The grade (level ``smlc_1500``) keeps the M9 straps, which are the block's
supply pins, and the M8 mesh under them, and changes the grid below. Its
register files are taken at 3.33 mW each in the IR limits, and at equal
activity its logic draws 1.5 / 1.35 = 1.11 times the base's current. On
the base's grid the worst rail would then drop about 20.66 x 1.11 = 23.0 mV
against 21 mV, so the grid from the M9 straps down to the worst node needs at
least 1 - 21 / 23.0 = 9% less resistance.

Where the resistance lies was measured on the base's placed layout with
``make grid-study`` (``flow/grid_study.tcl``): static drop on ``VDD`` with
the instance power of the base's sign-off workload scaled by 1.111, fed over
the whole M9 straps, with sign-off's resistance per square and per cut. Each
group of layers is made ideal in turn, and the drop falls by that group's
share. The model reads 18.8 mV where sign-off would read 23.0 mV, so only
its ratios are used. The worst node is the east column of command-queue
macros, as in sign-off's analysis.

.. list-table::
   :header-rows: 1

   * - Made ideal
     - Worst drop
     - Share
   * - nothing (base grid)
     - 18.82 mV
     -
   * - M5 straps and V5
     - 8.45 mV
     - 55%
   * - M6 straps and V6
     - 11.66 mV
     - 38%
   * - all cuts
     - 13.86 mV
     - 26%
   * - macro M4 stripes and V4
     - 15.18 mV
     - 19%
   * - M7 straps and V7
     - 17.20 mV
     - 9%
   * - M8 and V8
     - 18.67 mV
     - 1%
   * - M1 and M2 rails
     - 18.81 mV
     - 0%

The drop is that of the M5 and M6 straps that carry each register file's
current out of its M4 stripes, so the candidates halve the pitch of one of
them, or add M7 straps between the M9 pairs.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Worst drop
     - Less than the base grid
     - Tracks taken in a pin channel
   * - M5 straps every 2.7 um
     - 11.24 mV
     - 40%
     - 42 of 292 M5 tracks (21 now)
   * - M6 straps every 2.7 um
     - 10.89 mV
     - 42%
     - 150 of 525 M6 tracks (75 now), also over every macro
   * - M7 straps every 5.4 um
     - 15.83 mV
     - 16%
     - about 50 of 219 M7 tracks (25 now)

A pair of M5 straps (0.12 um each, 0.072 um apart) takes about 8 tracks of
0.048 um with its spacing, and a pair of M6 straps (0.288 um, 0.096 um apart)
about 12 tracks of 0.064 um. The grade takes M5 straps every 2.7 um for each
net. A 14.04 um pin channel then keeps 250 of its 292 M5 tracks, against the
channel's 220 or so vertical nets that also have a third of M3 and most of
M7, while M6, the one horizontal layer over the macros, keeps all of its
tracks. Halving the M6 pitch gives the same drop but takes twice as many
tracks from that layer, and M7 straps give too little. M6 stays at 5.4 um, M7
at 10.8 um under the M9 straps, and M8 and M9 as the base's. The M2 to M5
stacks land on every M5 strap, so the rows get twice as many; the router
left no violation at them. Sign-off's drop on the grade is in the targets
table of the README.

Routing
-------

Signals route on M2 to M7, with M1 for pin access, and the clock trunks on
M4 to M7. Global routing leaves a share of each layer to the detailed
router. The platform leaves 25% of every layer. The flow leaves less,
because the grid's shapes are counted as blockages already, and least on M6
and M7, which carry no cell pins.

.. list-table::
   :header-rows: 1

   * - Layers
     - Left to the detailed router
   * - M2, M3, M4
     - 20%
   * - M5
     - 15%
   * - M6, M7
     - 10%

Global routing must end with no overflow, before and after the repair that
follows it, and detailed routing with no violation.

Clocks
------

``link_clk`` enters on the south edge beside the keep-out and drives every
link flop, the 20 macros' read and write clock pins and 359 clock gates (one
for each OT entry payload, one for each replay slot timestamp, one for each
datapath unit), 18,832 sinks in all. ``apb_clk`` enters on the west edge and
reaches only the register file and its side of the crossings, 282 sinks, so
its tree stays in the west.

Both trees are built from ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT) with a
``BUFx12`` root, clustered sinks and balanced levels. The tree is estimated
with M5's wire values, because the platform's clock default is that of a
thin layer, and its trunks are routed on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency
     - Skew
     - Wire
   * - ``link_clk``
     - 18,832
     - 1,714
     - 252 to 305 ps
     - 53 ps
     - 67 mm
   * - ``apb_clk``
     - 282
     - 12
     - 97 to 100 ps
     - 3 ps
     - 0.4 mm

After the tree the constraints are read again, so the port delays count from
the mean arrival of the registers' clock pins. Hold is then repaired at both
corners with 5 ps in hand, on placement estimates after the tree, again in
scan shift mode, and on global routes before detailed routing. Most of the hold cells go on the
input ports, whose minimum delay is zero at the mean clock arrival, so that a
port register clocked later than the mean needs the difference in delay.

Scan
----

Every flop but the 14 synchronizer stages becomes an ``SDFHx*`` after the
floorplan. A first stage is a flop whose input cone starts only at registers
of the other clock or at the asynchronous ports, and a second stage is a flop
fed by a first stage alone. ``SDFH`` has only a QN output, so each chain
inverts at every flop. After a first global placement the scan flops are
stitched into eight chains by location: the link_clk flops are cut into seven
bands of equal count from south to north, each chain running east along the
lower half of its band and back west along the upper half, and chain 7 takes
the apb_clk flops alone. So no chain crosses a clock domain, and every chain
starts and ends near the west edge. Each chain's last QN drives
``scan_out[i]`` through an AND with ``test_mode``, which replaces the tie of
the RTL, and a buffer. The clock gates' test enable is ``scan_en``, which the
placement repair buffers as a tree for its 19,056 scan flops and 359 gates.

Once the clock tree is built, each chain is put in order again: its flops
keep their chain, the flops of one clock driver (a leaf buffer or a clock
gate) follow each other, and the drivers follow in the order of the placed
chain. A shift path between two flops on different branches of the tree
sees their skew, up to 55 ps, against a clock-to-QN of about 30 ps at the
fast corner, so a chain in placement order alone needed hold cells at many
of its flops. In driver order a chain passes such skew only where it moves
on to the next driver, about 2,200 places in all.

Stages
------

``make`` runs the stages below, each from the database of the one before,
and writes them to ``build/smlc/``. Each stage has a stamp in
``build/smlc/stamps/`` that holds a checksum of the files it reads, by
content, and of the settings it is given. A stamp is rewritten only when that
sum changes, so a stage runs again when what it reads changes, and a fresh
checkout, whose files all have new dates, reruns nothing. ``make check``
holds the placed DEF to this floorplan (utilization, keep-out, pin sides,
macro orientation and channels, scan chains, layers), and ``make image``
draws the placement and the routed block.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``synth``
     - synthesis script (see ``tools/``)
     - ``synth.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pins.tcl``, ``flow/macro_views.py``
     - ``2_floorplan.odb``: outline, macros, keep-out, rows, taps, pins
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``3_pdn.odb``: power grid
   * - ``scan``
     - ``flow/scan.tcl``
     - ``4_scan.odb``: scan flops
   * - ``place``
     - ``flow/place.tcl``, ``flow/stitch.tcl``
     - ``5_place.odb``: placement and scan chains
   * - ``repair``
     - ``flow/repair.tcl``, ``flow/channel_feeds.tcl``
     - ``6_repair.odb``, ``6_repair.def``: port buffers, channel feeds, slew
       and timing repair
   * - ``cts``
     - ``flow/cts.tcl``, ``flow/scan_order.tcl``
     - ``7_cts.odb``: clock trees, chains in clock order, setup and hold
       repair
   * - ``shift``
     - ``flow/shift.tcl``
     - ``7_shift.odb``: hold repair in scan shift mode, which alone times
       the scan inputs
   * - ``route``
     - ``flow/route.tcl``
     - ``8_route.odb``, ``8_route.def``: global routes, repair, detailed
       routes; ``reports/route_summary.txt`` counts the overflowing edges
       and the router's violations
   * - ``antenna``
     - ``flow/antenna.tcl``
     - ``reports/antenna.txt``; the kit has no antenna rules, so the check
       finds nothing, and a violation stops the flow
   * - ``fill``
     - ``flow/fill.tcl``
     - ``9_fill.odb``: filler cells (no decaps, which can break spacing to
       the wires)
   * - ``final``
     - ``flow/final.tcl``, ``flow/gds.py``
     - ``final.odb``, ``final.def``, ``final.v``, and ``final.gds`` merged
       by KLayout from the cells' layouts with the platform's layer map; the
       register files have no layout and stay empty cells; timing on
       extracted wires in ``reports/final_*``
