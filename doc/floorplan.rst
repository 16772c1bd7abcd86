Floorplan and power grid
========================

The block is a 3:2 rectangle whose core, less the keep-out in the southeast
corner, is 63% full of standard cells after scan insertion and macros. The
20 register files stand upright in mirrored pairs along a north band and a
south band, the logic fills the centre between them, and the ports sit on
the edges that face their units. The scripts in ``flow/`` find every macro
and port by name and compute every position from the die, so the floorplan
follows the netlist when the RTL changes. The figures below are those of the
current RTL with ``OT_ENTRIES`` = 128.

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
     - 10,037 um2 (16,661 flops, 16,643 of them scan flops)
   * - macros (16 x 128x64 at 8.36 x 33.6 um, 4 x 64x64 at 8.36 x 28.0 um)
     - 5,431 um2
   * - die
     - 200.502 x 133.920 um
   * - core
     - 198.342 x 131.760 um, 1.08 um inside the die
   * - keep-out
     - 40.122 um square in the southeast corner of the die
   * - core less the keep-out
     - 24,609 um2
   * - utilization at the floorplan
     - 62.9%, the core being rounded up to whole sites and rows

The keep-out holds no rows, so neither cells nor taps are placed there, and a
hard placement blockage covers it as well. Routing obstructions on M1 to M5
cover it, so signals can cross it only on M6 and M7. The power grid's M5
straps stop at its edge, and its M6, M8 and M9 straps cross it.

Macros
------

Each macro has its 210 signal pins on its left edge, on M4, and its supply
pins as M4 stripes across its whole width. A pair puts its left macro in MY
(pins facing east) and its right macro in R0 (pins facing west), so both pin
fields face one channel in which the pair's read and write registers sit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Pairs (left, right)
     - Place
   * - ``wbuf``
     - b0 to b3, lo and hi, one pair for each 128-bit beat
     - north band, west to east, top edge at least 5.4 um below the core
   * - ``cmdq``
     - c0 and c1, then c2 and c3 below them
     - a column at the east edge of the north band, ``sched`` in its channel
   * - ``rob``
     - k0 and k1, lo and hi
     - south band, from the west edge, bottom edge 5.4 um above the core
   * - ``replay``
     - k0 and k1, lo and hi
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

A pair's channel takes the 420 signal pins of its two macros and the buses
of one beat: 128 data and 128 mask bits in, 128 read data bits out, about
390 nets that leave the channel vertically. Of the vertical layers, a third
of M3 (27.8 tracks per um, the rest serves the cells' pins) and 70% of M5
(20.8 per um, less the straps) and M7 (15.6 per um) give 34.8 tracks per um,
so the buses need 11.2 um. The pair's registers (about 400 scan flops and
their logic, 200 um2) take 9.2 um of the 33.6 um high channel at 65%
density. The channel is 14.04 um (260 sites), which covers both and leaves
row pieces of 11.88 um between the halos. Each row piece starts and ends with
a tap cell, so the short rows beside the macros keep their taps. The middle
third of each channel (4.68 um) is a soft placement blockage, which keeps the
global placer's other logic out of the buses' way and leaves 4.68 um on each
side for the registers at the pin edges.

Strips and rows
~~~~~~~~~~~~~~~

The north strip (5.4 um, 20 rows) holds the AXI port and skid registers,
about 700 flops or 250 um2 along 199 um. The south strip holds the PHY
registers, some 520 flops. Rows are cut around every macro and the keep-out
before the taps go in, and a tap cell stands at most 25 um apart along every
row, which meets the kit's 30 um rule with a margin for the row ends.

Pins
----

Pins lie on the die edge, on M5 for the north and south edges and on M4 for
the west edge, spread evenly along their stretch in the order below. Buses
that travel together are interleaved bit by bit.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
   * - south, west of the keep-out
     - 260
     - ``phy_tx_data[i]`` and ``phy_rx_data[i]`` for i = 0 to 127, then
       ``phy_pwr_req`` and ``phy_pwr_ack`` interleaved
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
   * - M8
     - mesh, horizontal
     - 1.6 um
     - 21.6 um
   * - M9
     - mesh, vertical, which forms the block's ``VDD`` and ``VSS`` pins
     - 1.6 um
     - 21.6 um

The macros' M4 supply stripes meet the M5 straps above them through a macro
grid. M5 reaches M8, and M6 reaches M9, by stacked cuts, since M7 carries
signals. The stacked cuts between M6 and M7 are set 78 nm apart and those
between M8 and M9 114 nm apart, because the grid's default cut arrays break
the cut spacing rules there. The platform gives M8 and M9 no resistance, so
the flow sets them to 8.4 and 8.9 mohm per um.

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
   * - M6 strap, between M9 straps
     - 1.32
     - 21.6 um
     - 5.0 mV
   * - cuts (M2 to M5 stacks, M4 to M5 at the macros)
     -
     -
     - about 1.5 mV
   * - total
     -
     -
     - 8.3 mV, 1.2%

The M6 term grows with the square of the mesh pitch: at 32.4 um the total
is 14.7 mV (2.1%) and at 43.2 um 23.5 mV, over the limit. The mesh pitch of
21.6 um keeps the drop at 1.2% and leaves room for a logic power twice the
estimate. The path through M8 and the M5 stacks runs in parallel and is not
counted, so the figures are an upper bound for this load.

Clocks
------

``link_clk`` enters on the south edge beside the keep-out and drives every
link flop, the 20 macros' read and write clock pins and 295 clock gates (one
for each OT entry payload, one for each replay slot timestamp, one for each
datapath unit), 16,419 sinks in all. ``apb_clk`` enters on the west edge and
reaches only the register file and its side of the crossings, 282 sinks, so
its tree stays in the west.

Both trees are built from ``BUFx4``, ``BUFx8`` and ``BUFx12`` (LVT) with a
``BUFx12`` root, clustered sinks and balanced levels. The tree is estimated
with M5's wire values, because the platform's clock default is that of a
thin layer, and is routed on M4 to M7.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency
     - Skew
     - Wire
   * - ``link_clk``
     - 16,419
     - about 1,000
     - 231 to 289 ps
     - 58 ps
     - 47 mm
   * - ``apb_clk``
     - 282
     - 12
     - 98 to 100 ps
     - 2 ps
     - 0.4 mm

After the tree the constraints are read again, so the port delays count from
the mean arrival of the registers' clock pins.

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
placement repair buffers as a tree of about 400 buffers for its 16,643 scan
flops and 295 gates.

Stages
------

``make`` runs the stages below, each from the database of the one before,
and writes them to ``build/smlc/``. ``make check`` holds the placed DEF to
this floorplan (utilization, keep-out, pin sides, macro orientation and
channels, scan chains, layers), and ``make image`` draws the placement.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``synth``
     - synthesis script (see ``tools/``)
     - ``synth.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``, ``flow/pins.tcl``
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
     - ``flow/repair.tcl``
     - ``6_repair.odb``, ``6_repair.def``: port buffers, slew and timing repair
   * - ``cts``
     - ``flow/cts.tcl``
     - ``7_cts.odb``: clock trees, setup and hold repair
   * - ``route``
     - ``flow/route.tcl``
     - ``8_route.odb``, ``8_route.def``: global and detailed routes
