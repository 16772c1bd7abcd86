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
before; runs 14 and 15 ran from the working tree on ``f5000c9``; runs 11,
13 and 16 are the builds of the commits named. Run 16 is the grade as it
stands. WNS and TNS are the flow's own figures, on global routes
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
   * - 14
     - no later clock for the ``axi_rready`` registers
     - +10.5 / 0
     - 0
     - +10.2
     - +7.3
     - -6.2 SS (AXI, drop-in check)
     - the two BUFx16f levels alone made the whole tree 4 to 8 ps early
   * - 15
     - BUFx16f on the root alone
     - +12.7 / 0
     - 0
     - +5.7
     - +7.7
     - +2.0, -3.0 SS, +4.3, +0.8 FF (drop-in check)
     - hand-off comparison: the models' clock tree paths up to 19 ps off at
       160 ps input slew, because the root's cell sets how the tree follows
       the input slew
   * - 16 (88eb01d)
     - the root the base's BUFx12, BUFx16f on the level below it
     - +11.9 / 0
     - 0
     - +3.2 (sign-off +3.2)
     - +9.3 (sign-off +4.9)
     - +1.7, -1.7 SS, +3.7, +1.3 FF (drop-in check); no swap needed
     - none; the hand-off comparison passes

Run 11 differs from run 6 by timing-driven placement alone. Its repair on
placement ended at +13.3 ps where run 6's ended at -22.2 ps, and global
routing left no edge over capacity.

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
late. Larger buffers gain at both corners in the ratio of the cell delays.
The root must stay the base's BUFx12: it alone sets how the tree's delay
follows the clock's input slew, which the timing models carry (run 15). So
the grade puts BUFx16f on the level below the root (one buffer that feeds
the whole tree), and the swap stage would move whole levels below the root
to SLVT if the routed tree were still late; in run 16 it was not.

The ``axi_rready`` path is the handshake into the load enables of the R skid
and ``axi_rdata`` registers: about 270 registers along the north edge, from a
pin at its east end, through an input buffer, a NAND and four buffers in
series (230 ps against 275 ps inside the block). Runs 6 to 13 clocked those
registers one buffer later, as useful skew. A BUFx4 there added 31 to 47 ps
and failed sign-off's port skew (run 11), a BUFx12 added 25 to 27 ps and
passed it (run 13), but the later registers moved the whole tree's extremes
away from the base's. With timing-driven placement the path closes without
skew (over 15 ps in hand by the flow's extraction in run 16), so the grade
has none, and the clock tree stage no longer has the option.

Sign-off
--------

The grade as it stands (run 16) was signed off by ``make signoff`` on a
clean checkout of ``394a05a`` (``make-signoff-1.2.rst``): setup +3.2 ps
(``func``, SS, ``axi_wdata[125]`` into the W skid register), hold +4.9 ps
(FF, from ``u_packer.pack_write_data[91]`` to a replay register file's
``wdata_in[27]``), port skew 6.4 ps of the 33.3 ps allowed, a static drop of
2.34% (16.4 mV, ``VSS``, at the east command-queue macros) at 271.5 mW,
75,554 cells and 7.1% SLVT, with no overflow and no router or DRC
violation. The own checks and the drop-in check passed on the same build.
Bench, coverage, mutants and gate-level simulation stay open on the locked
testbench (below).

The earlier whole runs judged runs 11 and 13. That of ``20896f6`` failed
port skew (36.0 ps) with the BUFx4 as the later clock buffer; that of
``f5000c9`` gave SIGNOFF OPEN with setup +17.7 ps, hold +6.2 ps and port skew
28.3 ps. Their check lines are in
``runs/excerpts/signoff-smlc_1500-20896f6.txt`` and
``runs/excerpts/signoff-smlc_1500-f5000c9.txt``.

The pick's worst paths at 0.6667 ns on run 16's layout, by the flow's
extraction, have +76.7 ps (into ``u_sched``, from ``u_replay.pick_allow``)
and +92.3 ps (out of it). That is what the starvation guard's counter can
take in the grade's pick (review finding SG-3).

Hand-off views
--------------

``make handoff-smlc_1500`` writes the grade's views at its period, reads
them back (80 arcs within 1.0 ps, and the LEF check) and compares them with
the base's: LEF size, signal pins, supply pins and pin order must be equal,
and the timing models' ``link_clk`` clock tree path tables within 5 ps. On
the build of ``f5000c9`` (run 13) the comparison failed in 14 table values,
up to -24.1 ps (slow, min rise at 160 ps input slew), because the tree
outside the port registers was faster while the ``axi_rready`` registers
were 26 ps later. On run 15 it failed in 16, up to -19.3 ps at 160 ps input
slew, from the root's cell. On run 16, the grade as it stands, it passed::

   build/smlc_1500/handoff against build/smlc/handoff: pass, 0 differences in the size, 798 signal and 2 supply pins, 798 pin order rows and 16 link_clk tree tables (tolerance 5.0 ps)

Testbench at 0.6667 ns
----------------------

The open checks have one cause but for one run. At the grade's period the
locked testbench's run ``registers`` stops on the die model's check of its
own transmitter::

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
testbench is mended. On run 16's final netlist, gate-level run
``link_errors`` from one random start state also fails, on the number of
uncontended retries it measured (four of the five it asks for), which
``make-signoff-1.2.rst`` describes; it is listed too.

What is weak
------------

- Flat timing of a top may read hold inside a block a few ps worse than the
  block alone, and the grade keeps 4.9 ps at FF.
- The swap stage's level swaps trim the slow corner about four times as much
  as the fast one, so the fast corner rests on the tree's trunk sizing.
- Setup has +3.2 ps (AXI W data inputs) and hold +4.9 ps (FF, the packer
  into a replay register file) at sign-off on run 16: met, with little in
  hand.
- The flow's WNS varied by 30 ps between runs with small changes; the
  settings were judged each by a whole run, not by several seeds.
