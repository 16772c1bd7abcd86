Layout ECO of the second revision
=================================

The second revision adds the starvation guard to ``sched``: a 5-bit count of
class 3 grants made while a lower class waits (``top_run``), and a guard that
gives the next open slot to the highest waiting lower class at 16. The ECO
carries it into the base revision's routed database with ``make eco-final``
(``eco/layout.mk``), from the patched RTL's synthesis, without a new place and
route. The run below used a copy of the base build of 11:40 (commit
``ea76955``, routed from M2 up) as ``ECO_BASE_DIR``.

How the patch is found
----------------------

A flat synthesis of the patched RTL restructures logic far from the change: 27,300
of its 45,500 gate outputs have no structural twin in the base's netlist. The
patch is therefore found by simulation. ``flow/eco_patch.py`` simulates the
base's final netlist and the new one with the same random values at registers,
macros and ports (3,072 patterns, the new registers drawn in the states that
change the most register inputs), and finds 653 register inputs whose function
changed. The nets where the new count enters the pick are the new netlist's
nets within four gates of ``top_run`` that four or more gates read; the 11 base
nets that equal one of them while ``top_run`` rests take its new value. Each
keeps the base's own logic in front and gains one AND or OR gate with a net of
the guard, so only the guard's cone is copied. The patched base netlist is
simulated again and must match the new netlist at every register input before
the layout stage runs.

The layout stage (``flow/eco.tcl``, ``flow/eco_shift.tcl``) places the new
cells at the mean of their neighbours and legalizes them with every base cell
locked. Each new flop joins the clock leaf of its nearest register on the same
clock in the new netlist, and the chain right behind the nearest scan flop of
that leaf (all five in chain 2). Timing is repaired on the global routes with
the base cells held first, so the repair sizes and buffers only the new logic.
The wires of nets whose pins changed or moved are removed, and the router draws
them again. The base's antenna, fill and final stages and the GDS merge then run
in ``build/smlc_eco``.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (11:40)
     - ECO
   * - cells (flow count, no fill or taps)
     - 73,933
     - 74,005
   * - setup at the final extraction, func, slow (ps)
     - +46.5
     - +46.5
   * - hold at the final extraction, func (ps)
     - +11.1
     - +8.6
   * - sign-off setup, func SS / FF / TT (ps)
     - not run here
     - +56.2 / +173.5 / +134.8
   * - sign-off hold, func and shift, FF / SS / TT (ps)
     - not run here
     - +8.4 / +23.6 / +11.8
   * - sign-off setup, shift, SS (ps)
     - not run here
     - +458.8
   * - router violations
     - 0
     - 0

Against the limit of 300 added or moved cells (``reports/eco_counts.txt``):

.. code-block:: text

   added 83 removed 11 resized 0 moved 0 added_and_moved 83 limit 300 PASS

The 83 are 48 gates and 5 flops of the patch and 30 cells of setup repair. On
the global routes the patched layout missed setup by 203 ps (the guard's cone
placed at its neighbours' mean and sized by synthesis), and the repair with the
base cells held ended at +40.4 ps; hold needed no repair in either mode. The
frozen check counted 149 rerouted nets.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-equiv``, final netlist against the patched RTL
     - PASS, equivalent, 33 s
   * - ``make eco-scan-shift``
     - PASS, chains of 2,683 to 2,689 flops (chain 2 gains five) and 272
   * - sign-off placement, macros, grid, routing, slack
     - PASS
   * - sign-off frozen
     - PASS (11 of 11); the first run failed on the 11 removed gates, which
       ``except`` now lists
   * - sign-off equiv, final netlist against ``build/smlc_eco/synth.v``
     - FAIL: 3 of 19,082 registers undecided

The undecided registers are ``u_rx.response_crc[1]``, ``[5]`` and ``[11]``,
outside the change. The ECO keeps the base's CRC logic, which the base's own
synthesis built, while the patched RTL's synthesis built it another way; the
proof between the two XOR networks did not close. A synthesis that follows the
base synthesis's own choices of operators (see the tool notes) would bring the
two closer, but the patch found on that netlist (121 gates, 53 nets, 179 cells
added in all) could not be proved against the RTL (inconclusive after 630 s),
so it was not kept. The proof against the RTL passes for the layout recorded
here.

Sign-off ran as ``signoff run signoff/smlc_eco.toml -D base=<copy>
--only frozen,equiv,placement,macros,grid,routing,slack --out
build/signoff/smlc_eco_layout`` and ended ``SIGNOFF FAIL`` on equiv alone:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 217 s
   ERROR equiv        5 of 6 items passed, 265 s
           error registers: 3 of 19082 registers' next states are undecided: u_rx.response_crc[11], ...
   PASS  slack        42 of 42 items passed, 290 s
   PASS  routing      6 of 6 items passed, 482 s

The count check was seen to fail on a bad input: with ``ECO_CELL_LIMIT=50``
``make eco-counts`` stops and keeps ``reports/eco_counts_over_limit.txt``.

Not run or open
---------------

* The run is on the copy of the 11:40 base, not on ``build/smlc``, which was
  rebuilt during the day. The ``except`` list of removed gates in
  ``signoff/smlc_eco.toml`` names that base's gates and must follow a rebuilt
  base.
* Sign-off's equiv fails as above and is open.
* Sign-off's goals (the bound on added and moved cells), drc, lvs, antenna,
  electrical, clocks, crossings, rtl, gatesim, power and ir were not run on the
  ECO. Frozen gave the goal's figures: 83 added and 0 moved.
* The base repairs shift hold with 15 ps of margin on the placement estimate.
  The ECO repairs hold on routes only where an end misses, to 5 ps, because the
  router's repair otherwise pads ends that already meet (262 buffers at a worst
  of +5.2 ps). The signed-off shift hold is +8.4 ps.
* The patch rests on simulation: a net is taken from the base where its values
  match on all 3,072 patterns, and only the equivalence proof shows that the
  match holds.
