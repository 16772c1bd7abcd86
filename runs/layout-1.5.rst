Release 1.5: every level laid out again
=======================================

The faults mended for release 1.5 change ``link_ctrl``, ``replay``, ``pwr``,
``axi_if``, ``axi_split``, ``tx`` and ``smlc`` (``link-timeouts.rst``,
``replay-limits.rst``, ``axi-power-faults.rst``). Release 1.4 had carried one
link fix into the layouts of release 1.2 as a functional ECO, with 142 repair
buffers on the base for one endpoint, and the second revision on that fixed
base. A second functional ECO on top of the first would have stacked a
third patch on the frozen synthesis, spread over units from the north strip
to the south strip, on a grade with 2.8 ps of setup margin. The levels were
laid out again from ``rtl/`` instead, by the same stage scripts (commit
``88bf375``). The fix ECO's scripts and patch (``eco/fix.mk``, ``eco/fix/``)
stay in the tree outside the build and run at release 1.4 (``001522c``).

Each level went from synthesis to its final database in 3 to 4 minutes at
four threads. WNS and hold below are the flow's own figures on extracted
wires, unless a cell says sign-off.

Trial on release 1.4's RTL
--------------------------

Before the mended RTL was ready, the flow of ``88bf375`` laid out release
1.4's RTL again, to see whether a fresh layout closes.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - WNS (ps)
     - hold (ps)
     - overflow edges
     - note
   * - base
     - 74,284
     - +22.4 (sign-off ``--only slack`` +32.5)
     - +9.3 (sign-off +8.3)
     - 2 (south band, beside a replay register file's edge)
     - router violations 0
   * - grade
     - 77,023
     - +17.4 (sign-off +7.5)
     - +12.2 (sign-off +11.6)
     - 2
     - port registers 22.0 and 19.4 ps early at SS, 13.7 and 12.7 ps at FF
       (drop-in check, limit 5 ps)

Both closed timing, so a new layout run was kept as the way to carry the
mends.

The mended RTL
--------------

On ``807dfa5`` (the three mends merged) the base came out at 74,720 cells,
WNS +23.7 ps, hold +9.6 ps and no overflow before or after the repair on
global routes, with no router violation. The second revision's ECO on it
first stopped in the patch finder's own check ("net eco_net_2 has two
drivers"): two layout nets, a net and the copy that a repair buffer drives,
map to one net of the patched synthesis with the same OR form, and each got
an OR gate driving the same new net. ``flow/eco_patch.py`` now gives the
second such net the first one's gate (``b5f15b7``). The guard's patch is
then 68 gates and 5 registers, 116 cells added and none moved (limit 300),
and its reference netlist was proved equal to the patched RTL in 16 s.

The grade's clock tree
~~~~~~~~~~~~~~~~~~~~~~

The grade's tree builder, at 0.6667 ns, made a ``link_clk`` tree of depth 5
to 6 where the base's has 6 to 8. With the release 1.2 setting (BUFx16f on
the level below the root) the port registers saw the clock early, and the
swap stage can only make the tree faster. ``make port-latency`` (new in
``de8b234``) measures the base's arrival as the swap stage does, and gave
the grade's new targets: PHY 293.0 ps late at SS and 154.3 ps early at FF,
AXI 299.1 and 158.3 ps. Trials on the mended RTL, with the drop-in check's
differences from the base (PHY and AXI at SS, then at FF):

.. list-table::
   :header-rows: 1

   * - tree
     - drop-in (ps)
     - WNS (ps)
     - hold (ps)
     - overflow edges
   * - BUFx16f below the root (release 1.2)
     - -5.4, -9.7; -4.3, -6.9 (fail)
     - +16.1
     - +5.6
     - 0, 1 after the repair
   * - the same, one BUFx16f in series under the root
     - +2.8, -1.6; +5.5, +2.6 (fail)
     - +8.3
     - +9.2
     - 1
   * - the same, two BUFx16f under the root
     - routed 34 ps late at SS; the swap, still aimed at release 1.2's
       targets, left FF 6 ps late
     - +15.2
     - +10.3
     - 1
   * - the base's tree (no BUFx16f level)
     - +2.0, -1.5; -1.4, -3.2
     - +1.5
     - +10.6
     - 1
   * - the base's tree, swap within 10 ps
     - +2.0, -1.5; -1.4, -3.2
     - +8.9
     - +10.1
     - 1

A threshold swap of the tree gains about four times as much at SS as at FF,
and a buffer about 1.7 times, so only the base's own tree lands both
corners. The swap stage now also takes every path within 10 ps of failing
(``swap_setup_margin``): 20 endpoints, 143 cells to SLVT, SLVT 7.4% of
76,401 cells (``e0d6240``). Leaving the M4 or M2 share for the detailed
router at 15% instead of 20% (WNS +5.0 and +5.3 ps), or 100 rounds of
congestion repair, did not remove the overflow.

Overflow left
-------------

In every grade trial on the mended RTL global routing ends with one gcell
edge one track over its capacity::

   violation type: Horizontal congestion
        comment: capacity:22 usage:23 congestion:1
        bbox = (127.6800, 95.7600) - (128.2500, 96.3300) on Layer -

It lies 1 to 4 um below the north band, under the west edge of write-buffer
macro ``u_wbuf.u_ram_b2_hi``, between two macro pairs and outside their pin
channels. The detailed router leaves no violation there. The floorplan
document asks global routing to end with no overflow, so this is an unmet
target of the grade, and no further cause was traced. The base and the
second revision have none.

Not run
-------

No grade variant with a changed floorplan or placement density near the hot
spot was tried. The trial figures above are single runs, and the flow
repeats them byte for byte at four threads.
