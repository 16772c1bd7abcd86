Integration notes
=================

``smlc`` is delivered as a hard block, placed once for each of the four
serial memory link ports of the processor. It abuts its PHY on the south
edge, faces the fabric on the north edge, and takes APB, reset and test
signals on the west edge. The requirements below apply to each instance.

Clocks and resets
-----------------

``link_clk`` comes from the PHY PLL at 1.35 GHz and enters the south edge
next to the keep-out. ``apb_clk`` comes from the fabric at 100 MHz. The two
are asynchronous, and the crossings between them are synchronized inside the
block, so the chip constraints must declare them as asynchronous clock
groups. In scan shift both run at 10 ns. The port budgets count from the
mean arrival of each clock at the port registers, and the insertion delay is
given in the block's Liberty view.

``link_rst_n`` and ``apb_rst_n`` are active low. Each can be asserted at any
time, since its release is synchronized inside the block. Each must be held
for at least four cycles of its clock, with the clock running, because the
flops inside have synchronous resets. Either can be asserted alone, and the
other domain keeps running.

A link reset discards the outstanding AXI transactions and the W beats not
yet taken. The AXI source attached to the port (the interconnect port that
drives it, and any master with transactions in flight to it) must therefore
be reset together with ``link_rst_n``. Otherwise leftover W beats would
become the data of the next write, and the master would wait for responses
that never come. The buffer die is not reset by any port. The block resets
the die's link state itself after a link reset.

``test_mode`` is static. It is 0 in function and 1 in scan test, and at 1 the
reset synchronizers are bypassed, so the reset ports drive the internal
resets directly.

AXI and PHY
-----------

The port takes a W beat only after the AW of its burst, as AXI4 allows. The
interconnect and masters must therefore never hold back an AW until its W
beats have been taken. R beats of bursts with different IDs can interleave
at 64-byte line boundaries, so the interconnect must accept read
interleaving. The beats of one line are never interleaved.

The PHY must meet the Interface specification (PHY, Power interface). It may
corrupt a flit but never delete or insert one, and it follows the newest
power request. The buffer die must keep the link rules of the Interface
specification, rule 12 included.

Port timing
-----------

Each budget is the share of the period available outside the block, for an
input from the clock edge to the pin, and for an output from the pin to the
next edge. The minimum input delay is 0. The share left inside the block is
derived in the Enkianthus-SMLC specification, Port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``phy_*``
     - ``link_clk``
     - 260 ps
     - 260 ps
   * - ``axi_*``
     - ``link_clk``
     - 370 ps
     - 370 ps
   * - ``apb_*``, ``irq``
     - ``apb_clk``
     - 4 ns
     - 4 ns
   * - every port in scan shift
     - both
     - 4 ns
     - 4 ns

Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs
with a 4 fF load. Every input is captured by a flop and every output comes
from a flop, except that the AXI handshake inputs also drive the load enables
of their skid registers. No port path passes through an SRAM, so the port
timing does not depend on the typical-only SRAM model.

Pins and keep-out
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Edge
     - Ports
     - Pins
   * - north
     - every ``axi_*`` port
     - 434
   * - south, west four fifths
     - ``phy_tx_data``, ``phy_rx_data``, ``phy_pwr_req``, ``phy_pwr_ack``,
       and ``link_clk`` next to the keep-out
     - 261
   * - west
     - ``apb_*``, ``irq``, ``apb_clk``, ``link_rst_n``, ``apb_rst_n``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 103

The exact pin positions and layers are in the LEF view and in the pin order
delivered with it. The PHY lanes follow the bit order of ``phy_tx_data``
and ``phy_rx_data`` (lane n on bits [32n+31:32n]).

The southeast corner of the block is a square keep-out, one fifth of the
block width on a side, reserved for the PHY PLL and its clamp. The block
places no cells in it and routes signals across it only on M6 and M7. Its
size and the layers in use over it are given in Floorplan and power grid
and in the LEF obstructions.

Power
-----

Signals route on M1 to M7. M8 and M9 carry power only, and the M9 straps are
the block's supply pins, ``VDD`` and ``VSS``. The chip grid connects to them
on M9, at the strap pitch given in Floorplan and power grid.

The block is signed off with a static IR drop of at most 3% on each rail,
measured from its M9 supply pins, at the power of the sustained read
workload with 3 mW added for each macro (about 60 mW for the 20 macros).
That 3% is the block's share. The drop of the chip grid up to the supply
pins adds to it, so the chip power plan must keep its own drop within the
rest of the chip's limit.

Scan
----

Every flop except the synchronizer stages is a scan flop, in eight chains.
Chains 0 to 6 are clocked by ``link_clk`` and chain 7 by ``apb_clk``, so no
chain crosses a clock domain. ``scan_in[k]`` and ``scan_out[k]`` are the
ends of chain k. The chains are built from ``SDFH`` flops, whose output is
inverted, so a bit leaves a chain of n flops complemented when n is odd. The
chain lengths are reported with the hand-off views.

In shift, ``test_mode`` and ``scan_en`` are 1 and both clocks run at 10 ns.
``scan_en`` is also the test enable of every clock gate. ``scan_out`` is
gated by ``test_mode`` and is 0 in function. The SRAM contents are not in
any chain.

Hand-off views
--------------

The views below are delivered for the base revision and for the ECO
revision, built from the routed database. At present ``make gds`` builds
the GDS, and the Makefile has no target yet for the other views.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - the full layout, with the standard cells and macros merged
   * - LEF
     - outline, pins, and obstructions, the keep-out included
   * - Liberty
     - timing model at the slow corner (SS, 0.63 V, 100 C) and the fast
       corner
   * - netlist
     - Verilog of the routed design, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed design
   * - SDC
     - constraints for ``func`` and for ``shift``

The pin order and the run records are delivered with the views.
