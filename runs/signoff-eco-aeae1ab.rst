Whole sign-off run of the second revision
=========================================

A fresh clone of commit ``aeae1ab`` was built with ``make final image`` and
``make eco-final eco-image``, judged by ``signoff run signoff/smlc_eco.toml
--record``, then ``make eco-own-checks``, all at 4 threads. Verdict: SIGNOFF
FAIL with 27 checks passed and one failed, equiv, on three undecided
registers. Lock, antenna, rebuilt, levels, faults and record had nothing to
judge, for the reasons given in ``signoff-2fc3416.rst``. The report's lines
are in ``excerpts/signoff-eco-aeae1ab.txt`` and the figures in
``signoff.csv`` under ``smlc_eco``.

The ECO itself is described in ``eco-layout.rst``. On this base it added 83
cells (48 gates and 5 flops of the patch, 30 buffers and resized copies of
setup repair), removed 11 gates of the base's pick logic that the patch left
without loads, and moved and resized none. The frozen check agreed with the
flow's count and found no change in ports, pins, pin order, outline,
placement of the base cells, the clock tree, or M8, V7, M9 and V8. The goal
on added and moved cells passed at 83 of 300. The router rerouted 149 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``2fc3416``)
     - second revision (``aeae1ab``)
   * - setup slack, ``func``, SS (ps)
     - +57.1
     - +56.2
   * - worst hold slack, both modes, FF (ps)
     - +6.9
     - +8.4
   * - placed cells, SLVT share
     - 73,933, 5.8%
     - 74,005, 5.8%
   * - static drop, worst rail
     - 2.95%
     - 2.95% (20.7 mV)
   * - power on the workload (mW)
     - 244.6
     - 244.6
   * - coverage, lines and branches
     - 97.9%, 97.3%
     - 97.9%, 97.3%
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - DRC markers beyond stock blocks, router violations
     - 0, 0
     - 0, 0
   * - cells added and moved, limit 300
     - none
     - 83 and 0

Equiv compares the ECO netlist with ``build/smlc_eco/synth.v``, the
synthesis of the patched RTL, and left three registers undecided::

    ERROR equiv        5 of 6 items passed, 401 s
            error registers: 3 of 19082 registers' next states are undecided:
            u_rx.response_crc[11], u_rx.response_crc[1], u_rx.response_crc[5]

The ECO does not touch ``u_rx``. Its netlist keeps the CRC gates that the
base's synthesis built, while the synthesis of the patched RTL built that
XOR network another way, and the command's proof between the two did not
close. Two more attempts were made with ``--only equiv`` on the same layout:
a configuration with four times the patience left the same three registers,
and a resynthesis that builds each operator as the base's run did (the
synthesis tool's own option for a small change after layout) left five. The
item stands in ``signoff/pending`` as a tool item. The equivalence tool
proves the ECO netlist equal to the patched RTL (``make eco-equiv``, 20 s)
and the resynthesized netlist equal to it as well (``make eco-equiv-synth``,
17 s), which stands in for the comparison that sign-off could not decide.

The own checks passed on the same build: scan shift through all eight chains
(chain 2 gains the five new flops), the four-state reset run on the patched
sources, the targets (SLVT 5.8% of 74,005 cells, 19,061 scan flops, the
clock tree read from the base's reports since it is frozen) and the
equivalence of ``final.v`` with the patched RTL.
