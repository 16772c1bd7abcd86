Speed grade 1.5 GHz: closing the layout
=======================================

The grade (``make LEVEL=smlc_1500``) is the base's frozen RTL laid out again
with ``link_clk`` at 666.7 ps, in ``build/smlc_1500``. Its own settings are
in ``flow/smlc_1500.mk`` and ``flow/smlc_1500.tcl``, and the flow's stage
scripts take them as options that the base leaves empty, so the base still
rebuilds byte for byte (``runs/release-1.1.sha256``). The record before any
layout of the grade is ``grade-timed-on-base.rst``, and the grid's derivation
is in Floorplan and power grid, section Speed grade 1.5 GHz.

Each run below went from synthesis to the final database in 4 to 5 minutes
at four threads. Runs 1 to 6 ran from the working tree between commits
``4b24d87`` and ``6ed5f10``, with the change of each row on top of the one
before; runs 11 and 13 are the builds of the commits named. WNS and TNS are the flow's own figures, on global routes
after detailed routing (route) and on extracted wires (final); the flow's
extraction reads the port paths 2 to 6 ps worse than sign-off's. The port
latency columns are the mean slow-corner late and fast-corner early arrival
of ``link_clk`` at the PHY and AXI port registers against the base's,
measured as the swap stage measures them.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route WNS / TNS (ps)
     - overflow edges
     - final WNS (ps)
     - hold (ps)
     - port latency, PHY and AXI (ps)
     - cause of what failed
   * - 1
     - the base's settings at 666.7 ps
     - -33.2 / -4,685
     - 1
     - -24.6
     - +11.1
     - +8.8 SS, +5.6 FF (PHY, drop-in check)
     - ``axi_rready`` load enables, replay ackid logic (depth 18)
   * - 2
     - M5 straps at 2.7 um; threshold swap stage, first form
     - +2.2 / 0
     - 1
     - -2.9
     - +6.5
     - +6.1 FF (PHY)
     - the swap trimmed the port latency, then timed the ports against a
       mean arrival read before the trim
   * - 3
     - M4 left 15% instead of 20% to the detailed router
     - -30.1 / -1,817
     - 2
     - -23.1
     - +7.9
     - within 5
     - the swap's trunk buffer sped up half the tree, 20 ps of skew between
       the halves
   * - 4
     - setup repair on placement aiming 15 ps past the period
     - (stopped)
     -
     -
     -
     -
     - the repair took the target as out of reach and stopped at -68 ps
   * - 4b
     - margin only on global routes (10 ps); hold repair keeps 10 ps of setup
     - -26.5 / -1,672
     - 2
     - -5.2 (sign-off -11.7, 36 ends)
     - +9.6
     - -2.8 and -5.8 SS, +4.2 and +1.1 FF
     - ``axi_rready`` load enables alone; a threshold swap moves the slow
       corner four times as much as the fast one
   * - 6
     - two top tree levels on BUFx16f; the ``axi_rready`` registers one
       clock buffer later
     - +11.8 / 0
     - 1
     - -0.4 (sign-off +9.8)
     - +10.6 (sign-off +13.8)
     - -3.9, -1.8 SS, +1.6, +2.6 FF (drop-in check)
     - none; one gcell edge over a write-buffer macro's pin edge is one
       track over its adjusted capacity
   * - 11 (20896f6)
     - timing-driven placement
     - +12.4 / 0
     - 0
     - +11.0 (sign-off +11.0)
     - +5.9 (sign-off +1.7)
     - -2.6, -0.5 SS, +2.1, +3.8 FF (drop-in check)
     - sign-off's port skew: the BUFx4 put 39 ``axi_rready`` registers up to
       36.0 ps after the mean, over 5% of the period (33.3 ps)
   * - 13 (f5000c9)
     - the ``axi_rready`` registers' clock buffer a BUFx12
     - +20.5 / 0
     - 0
     - +15.9 (sign-off +17.7)
     - +9.2 (sign-off +6.2)
     - -4.3, -4.2 SS, +2.5, +2.8 FF (drop-in check)
     - none; sign-off OPEN on the locked testbench's fault alone (port skew 28.3 ps)

Run 11 differs from run 6 by timing-driven placement alone. Its repair on
placement ended at +13.3 ps where run 6's ended at -22.2 ps, and global
routing left no edge over capacity. Run 13 is the grade as signed off.

Probes that were not kept: place densities of 0.60 and 0.58 (the placer
raises any target below the cells' own density, and both runs equalled run
2); the root buffer as BUFx16f in the tree builder, alone and with BUFx16f
among the tree's buffers (routed WNS -34.7 and -31.3 ps, and the port
registers 7 to 15 ps early, because the builder drew another tree); 150
passes of congestion repair in global routing, and M6 left whole to the
detailed router (no change, or the hot spot moved).

Port registers and the tree
---------------------------

The grade keeps the base's port timing at the top only if its port
registers see ``link_clk`` as late as the base's do (review finding SG-1).
The grade's tree, estimated after the tree builder, was 3.5 to 7 ps later at
the port registers than the base's, and its routed clock nets added 4 to 6
ps more than the base's, beside M5 straps that are twice as dense. A
threshold swap of a whole tree level moves every register alike, so it
leaves every path's slack as it was, but it gains about four times as much
at the slow corner as at the fast one, which left the fast corner 6 to 8 ps
late. Giving the two top levels (three buffers) the largest buffer right
after the tree is built gains at both corners in the ratio of the cell
delays, and the swap stage then trims the slow corner.

The ``axi_rready`` path is the handshake into the load enables of the R skid
and ``axi_rdata`` registers: about 270 registers along the north edge, from
a pin at its east end, through an input buffer, a NAND and four buffers in
series (230 ps against 275 ps inside the block). Its registers launch only
into each other and onto the R outputs, which have over 150 ps in hand, so
the tree gives them one more buffer (useful skew).

Sign-off
--------

``signoff run signoff/smlc_1500.toml --record`` on the build of ``f5000c9``
took 27 min 37 s and ended::

   SIGNOFF OPEN smlc_1500 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +17.7 ps (``func``, SS, ``axi_arid[1]`` into the AR skid
register), hold +6.2 ps (FF, from ``u_packer.pack_write_data[94]`` to a
replay register file's ``wdata_in[30]``), port skew 28.3 ps of the 33.3 ps
allowed, a static drop of 2.34% (16.4 mV, ``VSS``, at the east command-queue
macros) at 271.7 mW, 75,321 cells and 7.5% SLVT. The check lines are in
``runs/excerpts/signoff-smlc_1500-f5000c9.txt``, and those of the run of
``20896f6``, which failed port skew, in
``runs/excerpts/signoff-smlc_1500-20896f6.txt``. ``make drop-in
LEVEL=smlc_1500`` passed: the floorplan comparison with the base's final
layout (1,794 items) and the mean insertion delays (-4.34 and -4.20 ps at SS,
+2.50 and +2.79 ps at FF for the PHY and AXI port registers). The own checks
passed on the build of ``20896f6`` (scan shift through all eight chains,
four-state reset, targets, equivalence in 28 s).

The pick's worst paths at 0.6667 ns on this layout, by the flow's
extraction, have +78.1 ps (into ``u_sched``, from ``u_replay.pick_allow``)
and +97.8 ps (out of it). That is what the starvation guard's counter can
take in the grade's pick (review finding SG-3).

Hand-off views
--------------

``make handoff-smlc_1500`` on the build of ``f5000c9`` wrote the grade's
views at its period, and its own read-back passed (80 arcs within 1.0 ps, and
the LEF check). The comparison with the base's views found the LEF size, the
798 signal pins, the two supply pins and the pin order equal, and failed on
the timing models' ``link_clk`` clock tree paths in 14 table values::

   smlc_slow        max_clock_tree_path  fall     0.00   323.17   330.83    +7.67     7 FAIL
   smlc_slow        min_clock_tree_path  rise   160.00   233.44   209.37   -24.07     7 FAIL
   smlc_fast        min_clock_tree_path  rise   160.00   140.15   128.71   -11.45     7 FAIL

These are the earliest and the latest register of the whole tree. The
grade's tree outside the port registers is faster than the base's (two trunk
levels on BUFx16f, one level in SLVT), and its ``axi_rready`` registers are
clocked 26 ps later, so the extremes moved while the mean at the port
registers, which sets the port budgets at the top, stayed within -4.3 to +2.8
ps (the drop-in check). The miss is listed in ``signoff/pending`` as
``handoff_compare_smlc_1500``. Keeping the extremes too would need a tree
whose spread, not only whose port registers, follows the base's.

Testbench at 0.6667 ns
----------------------

The four open checks have one cause. At the grade's period the locked
testbench's run ``registers`` stops on the die model's check of its own
transmitter::

   ERROR cycle 9339: die: own status spacing over 256 flits
   ...
   BENCH FAIL (15 errors)

The die model sends no status for more than 256 flits while the block's
link-request of cycle 9213 waits for the die's link-response, which it sends
at cycle 9349. The same run passes at 0.7407, 0.70, 0.68 and 0.66 ns, and
the other eleven runs pass at 0.6667 ns (read_line_cycles 5.00). Coverage
and mutants can't be measured while the run fails, and the gate-level runs
of ``registers`` fail the same way on both netlists. The check judges the
die model, not the block, whose own status cadence the die checks
separately. The testbench is locked, so the fault is listed in
``signoff/pending`` and not mended; the grade is not signed off until the
testbench is mended.

What is weak
------------

- Hold at FF is +6.2 ps at a register file's write data pin. Flat timing of
  a top may read hold inside a block a few ps worse than the block alone.
- The swap stage's level swaps trim the slow corner about four times as much
  as the fast one, so the fast corner rests on the tree's trunk sizing.
- The ``axi_rready`` registers sit 15 to 28 ps after the mean clock arrival
  by design, so a later change to that tree must keep them under 33.3 ps.
- The flow's WNS varied by 30 ps between runs with small changes; the
  settings were judged each by a whole run, not by several seeds.
- The hand-off comparison fails on the models' clock tree extremes (above).
