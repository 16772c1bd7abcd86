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
specification, rule 12 included. Rule 5's repeat matters: a refusal lost in
a corrupted flit is recovered only when the die sends it again in place of
its next status, and a die that does not repeat its refusal while
error-stopped holds the link until ``TIMEOUT`` expires. The die's
link-response must name the ackID that the die expects when the response
leaves (rule 5). ``TIMEOUT`` should exceed the link's round trip, PHY
latency included. Below it every packet times out, and a recovery can take
the late answer to an earlier link-request and rewind ``smlc`` behind the
die, which costs a further recovery. The link keeps moving, at a lower
rate.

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

Revisions
---------

Two revisions of the block are delivered, ``smlc`` (the base) and
``smlc_eco`` (the second revision). The second adds the starvation guard to
the command scheduler as described in the Enkianthus-SMLC specification,
section Revisions, and its rule is given in the Interface specification,
section Second revision. Both have the same ports, pins, outline,
macros, power grid and keep-out, and fit the same place in the chip.
Their netlists, parasitics and timing models differ. The second revision
is the base's routed layout with the guard carried in as a functional ECO,
so its pins, macros, grid and clock tree are the base's.

The second revision should be chosen where class 3 traffic can keep the
scheduler busy for long stretches, because in the base revision a lower
class then waits for as long as class 3 has lines to pick. The base revision
suits a chip that relies on strict priority. The views of one revision must
not be mixed with those of the other.

Speed grade 1.5 GHz
-------------------

``smlc_1500`` is the base revision laid out again for ``link_clk`` at
0.6667 ns (1.5 GHz), with the same RTL, so it has the strict-priority pick
of the base and no starvation guard. It is a drop-in for ``smlc``: the
outline, the keep-out, every signal pin (side, layer, position and order),
the M9 supply straps and the set of views are the base's, and the mean
``link_clk`` insertion delay at the PHY and at the AXI port registers lies
within 5 ps of the base's at the slow and the fast corner. The top's side
of the 260 ps and 370 ps budgets therefore stays as it is, and the top needs
no retiming of its side of the ports to take either. ``make drop-in
LEVEL=smlc_1500`` checks the layout, and the hand-off comparison checks the
views (Hand-off views). What changes at the top is the clock and the supply
current, which the top's own IR share must allow for.

.. list-table::
   :header-rows: 1

   * - Item
     - ``smlc``
     - ``smlc_1500``
   * - ``link_clk``
     - 0.7407 ns
     - 0.6667 ns
   * - workload power, sign-off estimate
     - 245.2 mW
     - 272.8 mW
   * - supply current at 0.7 V
     - 350 mA
     - 390 mA

The registers keep their reset values, which count ``link_clk`` cycles and
so mean 10% less time in the grade. These values keep the base's times.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
     - Time at 1.35 GHz
     - Value at 1.5 GHz for the same time
   * - ``STANDBY_IDLE``
     - 0x400 (1,024)
     - 758.5 ns
     - 0x472 (1,138), 758.7 ns
   * - ``SLEEP_IDLE``
     - 0x4000 (16,384)
     - 12,136 ns
     - 0x471B (18,203), 12,136 ns
   * - ``TIMEOUT``
     - 0x800 (2,048)
     - 1,517 ns
     - 0x8E3 (2,275), 1,517 ns

Hand-off views
--------------

``make handoff`` builds the views of both revisions and of the speed grade
from their final databases, those of ``smlc`` into ``build/smlc/handoff/``,
those of ``smlc_eco`` into ``build/smlc_eco/handoff/`` and those of
``smlc_1500`` into ``build/smlc_1500/handoff/``. ``make handoff-smlc``,
``make handoff-smlc_eco`` and ``make handoff-smlc_1500`` build one. The
grade's views are written at its period, its SDC files carry that period,
and its views are compared with the base's: the LEF size, signal pins,
supply pins and pin order must be equal, and the ``link_clk`` clock tree
path tables of its four timing models within 5 ps of the base's
(``compare_check.txt`` in ``build/smlc_1500/handoff_work/``). In release
1.7 the comparison fails on 6 of the 16 tables: at the fast corner the
largest clock tree path is 7.9 to 11.7 ps shorter than the base's, and at
the slow corner the smallest falling path is 5.8 ps longer, while the mean
insertion delay at the port registers is within 5 ps (drop-in check). A top that takes the grade should therefore
time its paths into the block with the grade's own timing models, not the
base's. A revision whose final database
does not exist yet makes the target fail. Each view is rebuilt when the
content of what it is made from changes, and the views are never committed.
The run records are delivered with the views.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - File
     - Corner
     - Contents and origin
   * - ``smlc.gds``
     - all
     - the merged layout, a copy of the final stream. The register files
       have no layout in the kit and are empty cells in it.
   * - ``smlc.lef``
     - all
     - abstract written from the final database, with the outline, the
       signal pins on their edges, ``VDD`` and ``VSS`` on the M9 straps, and
       obstructions on every layer in use over the whole outline except the
       keep-out, which is open on M1 to M5 (LEF abstract)
   * - ``smlc_slow.lib``
     - slow (SS, 0.63 V, 100 C)
     - timing model of functional mode, written in a session with only the
       slow libraries, the final database and its parasitics, with the
       block's derates in every arc
   * - ``smlc_fast.lib``
     - fast (FF)
     - the same, in a session of its own with only the fast libraries
   * - ``smlc_shift_slow.lib``
     - slow (SS, 0.63 V, 100 C)
     - timing model of scan shift, written as ``smlc_slow.lib`` is but
       from the ``shift`` constraints
   * - ``smlc_shift_fast.lib``
     - fast (FF)
     - the same, in a session of its own with only the fast libraries
   * - ``smlc.v``
     - all
     - the final netlist without fill and tap cells, scan chains stitched
   * - ``smlc.spef``
     - slow and fast
     - parasitics of the routed design
   * - ``smlc_func.sdc``, ``smlc_shift.sdc``
     - both
     - the block's constraints for ``func`` and ``shift``
   * - ``smlc_pins.csv``
     - all
     - the pin order, written from the final database
   * - ``smlc_scan_chains.txt``
     - all
     - the clock and length of each scan chain, with its first and last flop

The platform's extraction rules hold a single model. Extraction therefore
gives one set of parasitics, which the flow's final timing reads at both
corners, and one SPEF file is delivered for both. The SDC files take the
port budgets from the mean clock arrival through the sign-off command's SDC
helper, and a timer can read them only where that helper is installed.

The pin order file has one row a signal pin, edge by edge.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pin``
     - port name, one bit a row
   * - ``edge``
     - ``north``, ``south`` or ``west``
   * - ``order``
     - position along the edge, counted from 1 at the west end of the north
       and south edges and at the south end of the west edge
   * - ``layer``
     - pin layer
   * - ``x_um``, ``y_um``
     - centre of the pin shape from the die origin, in um

Timing models
~~~~~~~~~~~~~

Each model is written from a copy of its mode's constraints without the
``set_driving_cell`` line, because the model would otherwise add the clock
port's driver to every arc. Its arcs start at the pins, and the top gives
them its own input slews. The cell is ``smlc`` in all four models and the
library takes the file's name (``smlc_slow``, ``smlc_shift_fast``), so a top
reads the pair of models of the mode that it times.

In the functional models ``scan_in``, ``scan_en`` and ``test_mode`` have no
arcs and ``scan_out`` is constant. In the shift models ``test_mode`` and
``scan_en`` are held at 1, as in ``smlc_shift.sdc``, and have no arcs
either. ``scan_in[k]`` has setup and hold arcs and ``scan_out[k]`` has
clock-to-output arcs to the clock of chain k, which is ``link_clk`` for
chains 0 to 6 and ``apb_clk`` for chain 7. The functional ports keep their
arcs in the shift models. Neither model times the change of ``scan_en``
between shift and capture.

Every arc includes the block's derates of 1.05 late and 0.95 early on cells
and nets. The writer gives the setup and hold arcs with the derates applied,
but the clock-to-output arcs and the clock tree paths without them, so the
build scales the written model with ``flow/handoff.py derate`` and notes
this in the first line of the delivered file. Each clock-to-output arc is
written as two timing groups between the same pins, with the early times in
the group that carries an ``sdf_cond``. The delay tables of the late group
are scaled by 1.05 and those of the early group by 0.95. The early group
therefore never exceeds the late one, and a timer that takes the larger
delay for late analysis and the smaller for early analysis gets both right.
``max_clock_tree_path`` is scaled by 1.05 and ``min_clock_tree_path`` by
0.95. Transition tables, pulse widths and the minimum period are kept as
written.

A single factor per side is exact only where every cell and net of an arc
has that derate. The build fails if the constraints give cells and nets
different factors, or if the worst late or early path to any output passes
a cell with a derate of its own. The register files have one (1.10 and
0.90), and since no port path passes through them, every arc carries the
block's derate.

The top must not derate the model again. A design-wide derate at the top is
overridden on the model by a factor of 1 on its cell, for example::

   set_timing_derate -late 1.0 -cell_delay [get_lib_cells smlc_slow/smlc]
   set_timing_derate -early 1.0 -cell_delay [get_lib_cells smlc_slow/smlc]

The top's wires up to the pins are derated by the top as usual. The writer
also leaves out the exceptions between ``link_clk`` and ``apb_clk`` (it
warns that the model may then be too tight), and the reset ports appear as
setup arcs to the clocks rather than as the maximum delays of the block's
constraints.

Each build reads every model back into the timer, in a top that holds only
the model, with the clocks propagated and no derate, and compares it with
the flat block in the same mode at the same corner. Both sides get input and
output delays of 0 on the compared ports, a 4 fF load and no clock
uncertainty. The clock tree latency of each clock is compared as its
earliest and latest arrival at the registers, which for the model is its
clock tree path. The target fails if any compared value differs by more
than 1 ps. The result is ``timing_check.txt`` in the revision's work folder.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup and hold
     - Late and early clock-to-output
   * - ``func``
     - ``phy_rx_data[0]``, ``phy_rx_data[127]``, ``phy_pwr_ack[1]``,
       ``axi_wdata[0]``
     - ``phy_tx_data[0]``, ``phy_tx_data[127]``, ``phy_pwr_req[0]``,
       ``axi_rdata[0]``
   * - ``shift``
     - ``scan_in[0]``, ``scan_in[6]``, ``scan_in[7]``, ``phy_rx_data[0]``
     - ``scan_out[0]``, ``scan_out[6]``, ``scan_out[7]``, ``phy_tx_data[0]``

On both revisions all 80 values agreed within 0.34 ps, and the setup and
hold needs and the clock tree latencies within 0.01 ps. Some of the base
revision's values:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Value
     - Flat block
     - Model
   * - ``func``
     - slow
     - setup need of ``phy_rx_data[0]``
     - -91.36 ps
     - -91.36 ps
   * - ``func``
     - slow
     - late clock-to-output of ``phy_tx_data[0]``
     - 410.75 ps
     - 410.91 ps
   * - ``func``
     - slow
     - early clock-to-output of ``phy_tx_data[0]``
     - 353.07 ps
     - 352.91 ps
   * - ``func``
     - slow
     - latest and earliest ``link_clk`` arrival
     - 305.81, 203.09 ps
     - 305.80, 203.09 ps
   * - ``func``
     - fast
     - late clock-to-output of ``phy_tx_data[0]``
     - 232.32 ps
     - 232.38 ps
   * - ``func``
     - fast
     - early clock-to-output of ``phy_tx_data[0]``
     - 201.97 ps
     - 201.85 ps
   * - ``shift``
     - slow
     - setup and hold need of ``scan_in[0]``
     - -88.97, 168.51 ps
     - -88.97, 168.51 ps
   * - ``shift``
     - slow
     - setup and hold need of ``scan_in[7]``
     - 77.60, -24.48 ps
     - 77.60, -24.48 ps
   * - ``shift``
     - slow
     - late and early clock-to-output of ``scan_out[0]``
     - 469.59, 405.40 ps
     - 469.71, 405.22 ps
   * - ``shift``
     - slow
     - late and early clock-to-output of ``scan_out[7]``
     - 238.50, 202.73 ps
     - 238.77, 202.69 ps
   * - ``shift``
     - fast
     - late and early clock-to-output of ``scan_out[0]``
     - 266.53, 232.61 ps
     - 266.70, 232.54 ps
   * - ``shift``
     - fast
     - setup and hold need of ``scan_in[7]``
     - 34.92, -4.76 ps
     - 34.92, -4.76 ps

The APB ports, the reset ports, the models'
minimum periods, pulse widths and pin capacitances are not compared.

In the flat block 673 drivers have no parasitics. Each is the carry output
(``CON``) of a full adder, which has no load and is on no timed path.

LEF abstract
~~~~~~~~~~~~

Outside the keep-out, every layer that the block uses (M1 to M9 and the
threshold implant layers) is obstructed over the whole outline, and the top
connects to the pins only. Over the keep-out, a layer is obstructed on the
whole square if the block's metal crosses the square on that layer, and is
open otherwise. The layers are found in the final database when the abstract
is written, from the signal wires and the power grid, vias included. A layer
is blocked on the whole square rather than around each wire, because the
router places the few signal wires that cross the square anew in every
layout, and the abstract should not change with them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Crossing the keep-out
     - Over the keep-out
   * - M1 to M5, implant layers
     - nothing
     - open
   * - M6, M7
     - signal wires, grid straps
     - obstructed
   * - M8
     - grid straps
     - obstructed
   * - M9
     - grid straps, which are the ``VDD`` and ``VSS`` pins
     - obstructed

The PLL and its clamp can therefore be placed in the square and wired on M1
to M5. Since M6 to M9 are obstructed over all of it, every wire to the PLL,
its supply included, must enter the square on M1 to M5 across its south or
east edge, which lie on the block's outline. Cut layers carry no
obstructions anywhere, since a via needs metal on a layer beside it.

Each build reads the LEF back. Every signal pin must be a single shape on
the die edge that the floorplan assigns to its port, on M5 at the north and
south edges and on M4 at the west edge, at the position and layer of the pin
order file. ``VDD`` and ``VSS`` must be M9 pins. The obstructions on M1 to M9
must cover the outline outside the keep-out. Over the keep-out, every layer
that the final database has metal on must be obstructed on the whole square,
no other layer may be obstructed there, and the database must have no metal
on M1 to M5 there. The square's side comes from the floorplan settings and
its position from the layout's placement blockage, and the two must agree.
The result is ``lef_check.txt`` in the revision's work folder, beside
``lef_keepout.txt`` with the shapes of each layer found in the square.

.. list-table::
   :header-rows: 1

   * - Shapes in the keep-out
     - ``smlc``
     - ``smlc_1500``
   * - M6, signal wires and grid
     - 18 and 80
     - 10 and 80
   * - M7, signal wires and grid
     - 18 and 104
     - 10 and 104
   * - M8, grid
     - 72
     - 72
   * - M9, grid
     - 40
     - 40

Both abstracts passed, with 798 signal pins each (434 north, 261 south, 103
west), and they are the same file. The grade's comparison with the base
leaves the obstructions out. The abstract has no antenna values on its pins,
so the top's antenna check does not see the gates behind them.

Hold margins
~~~~~~~~~~~~

Sign-off times each level alone, at FF with 8 ps of hold uncertainty. The
worst hold slacks are thin:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst hold at FF
     - Path
   * - ``smlc``
     - +6.9 ps
     - inside the block, from the packer's replay write data register
       ``pack_write_data[74]`` to a replay register file's ``wdata_in`` pin,
       whose hold need comes from the typical-only view
   * - ``smlc_eco``
     - +6.9 ps
     - the same path as the base's
   * - ``smlc_1500``
     - +10.0 ps
     - inside the block, from ``pack_write_data[9]`` to the ``wdata_in``
       pin of another replay register file

The figures are those of the whole sign-off runs on the clean checkout of
``a3a8a4c`` (release 1.7); the port paths have more.

A top that reads the block as its timing model sees the port arcs and none of
the paths inside. A top that times the block flat from the delivered netlist
and SPEF reads the inside paths with its own clock arrivals and parasitic
reading, and a difference of a few picoseconds there can turn these margins
negative. Such a flat run is not part of this project's checks; a top that
makes one should take its hold misses inside the block back to the block, not
mend them with its own buffers.

Register file views
-------------------

The kit gives the register files a typical Liberty view only. The same view
is read at the slow and the fast corner, with 10% added to its delays either
way. The following therefore rest on it and are estimates:

- the register files' own timing at both corners, that is the paths into
  and out of them inside the block, in the layout and in the models' minimum
  period
- the block's power
- the static IR drop, which adds 3 mW for each register file

The port arcs of the models do not pass through a register file.
