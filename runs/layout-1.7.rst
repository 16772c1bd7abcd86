Release 1.7: every level laid out again
=======================================

The recovery mend of release 1.7 (review row RF-9, run record of the
recovery with both receivers stopped) changes ``rtl/link_ctrl.sv``,
``rtl/rx.sv`` and ``rtl/smlc.sv``, which the base, the second revision and
the speed grade share. As for releases 1.5 and 1.6, the levels were laid out
again from ``rtl/`` by the same stage scripts rather than patched by a
functional ECO, and the second revision's ECO runs on the new base. The
assertion mend of RF-10 is outside synthesis. Each level took 3 to 4 minutes
from synthesis to GDS at four threads. WNS and hold below are the flow's own
figures on extracted wires unless a cell says sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - WNS (ps)
     - hold (ps)
     - overflow edges
     - router violations
   * - base, release 1.6
     - 74,092
     - +7.8 (sign-off +6.0)
     - +9.1 (sign-off +7.6)
     - 0
     - 0
   * - base
     - 75,831
     - +25.4 (sign-off +35.5)
     - +8.1 (sign-off +6.9)
     - 0
     - 0
   * - second revision
     - 75,905
     - +25.4 (sign-off +35.5)
     - +8.1 (sign-off +6.9)
     - 0 (the base's routes)
     - 0
   * - speed grade, release 1.6
     - 77,325
     - +19.9
     - +5.8
     - 1
     - 0
   * - speed grade
     - 76,802
     - +20.4 (sign-off +25.9)
     - +11.2 (sign-off +10.0)
     - 0
     - 0

The new placement of the base left 1,739 more cells than release 1.6's and
3.6% of them SLVT (1.1% before), and won back the setup margin that release
1.6 had lost on the AXI valid inputs. The mend itself adds a wait counter
reload and one term of the status request, a few gates in ``link_ctrl``.
The grade's global routing ends without overflow this time; its edge of
release 1.6 lay at the foot of ``u_wbuf.u_ram_b2_lo``, and the new placement
no longer crowds it. No setting of the flow changed for either.

The guard's patch on the new base
---------------------------------

The patch finder's reference netlist (the base's synthesis netlist with the
guard's patch) was proved equal to the patched RTL in 20 s. The layout patch
is 73 gates and 5 registers: 101 cells added, none moved, none resized, 27
removed (limit 300). The ``[frozen]`` table's except list takes the 27
removed gates of this base in place of the 26 of release 1.6.

The grade's port registers
--------------------------

``make port-latency`` on the new base measured the mean ``link_clk``
arrival at the PHY registers as 297.0 ps late at SS and 153.8 ps early at FF,
and at the AXI registers as 295.2 and 154.6 ps (293.4, 152.6, 297.2 and 156.9
in release 1.6). These are the grade's swap targets now. The grade's routed
tree came within 2.6 ps of them, so the swap stage changed no buffer:

.. list-table::
   :header-rows: 1

   * - measure
     - PHY at SS
     - PHY at FF
     - AXI at SS
     - AXI at FF
   * - swap stage, routed, against its targets
     - -0.2
     - -0.8
     - +2.6
     - +0.4
   * - drop-in check against the base's final layout
     - +0.29
     - -1.00
     - +2.89
     - +0.06

The drop-in figures are those of ``make drop-in LEVEL=smlc_1500`` in the
working build, whose layouts have the release's checksums.

The floorplan check on the grade
--------------------------------

The grade's floorplan check, and with it the drop-in check, first failed::

   FAIL scan chain 3 does not end at scan_out[3] through an AND gate
   FAIL scan_out[3] is not gated by test_mode
   FAIL 2132 scan flops are on no chain, such as ['u_axi_if.alloc_turn$_SDFFE_PP0P_', ...]

The chain was whole. Repair had rebuffered the QN net of
``u_resp.axi_rvalid``, the 553rd flop of chain 3, with an ``INVx2`` and a
``CKINVDCx16``, and the check's trace followed only cells named ``BUF``,
``HB`` or ``INV``. It now follows every cell with one input and one output
(``d74d919``), and passes on every level (1,774 items on the base, 1,794 on
the grade with the drop-in items). With the SI pin after the clock inverter
taken out of a copy of the grade's DEF, it fails with the same three lines.

Not run
-------

No variant of either placement was tried. The base's hold margin is thinner
than release 1.6's (+6.9 against +7.6 ps at FF, on the same kind of path
from the packer's replay write data into a replay register file), and was
left as it is.

A stage's stamp is written before its script runs, so a stage stopped part
way leaves a stamp that names its inputs as current over an older database.
In the working build the grade was stopped once that way; it was then laid
out again from the floorplan with its stamps removed and gave the same
figures. A build that runs to its end, as ``make signoff`` and CI do, is not
affected, and the flow was not changed for it.
