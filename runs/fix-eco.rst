Fix ECO
=======

The link fix (``link-fix.rst``) changes ``link_ctrl`` and ``tx`` after netlist
freeze. The layouts of releases 1.1 and 1.2 are closed, so the fix goes into
each of them the way a late fix goes into a frozen block: as a functional ECO
on the routed database, with macros, supply grid, clock tree and every cell
outside the fix's cone where they are. The figures below are from the build
of commit ``0eb22b9`` (flow extraction, 4 threads), which ``make signoff`` of
``7efd4fe`` rebuilt with the same final DEF and netlist sums; sign-off's
figures (setup +49.8 and +2.8 ps, hold +6.3 and +4.9 ps at FF) are in the
record of release 1.4.

Frozen sources and how the ECO runs
-----------------------------------

``rtl/`` is the RTL of record and carries the fix. The frozen layouts are
built from a copy of it with ``eco/fix/link_recovery.patch`` taken back, held
to the frozen RTL's sums (``eco/fix/frozen_rtl.sha256``), and rebuild the
final DEF and netlist of releases 1.1 and 1.2 byte for byte
(``runs/release-1.1.sha256``, ``runs/release-1.2.sha256``). A copy whose sums
differ stops the build: an added blank line in ``rtl/tx.sv`` without a new
patch made ``sha256sum`` report one mismatch and the make fail.

``make fix-final`` (``eco/fix.mk``) runs the second revision's ECO rules in
``build/LEVEL_fix`` with ``rtl/`` as the new sources and the level's frozen
layout as the base: a synthesis of the fixed RTL, the patch found against the
frozen final netlist (``flow/eco_patch.py``), the patch placed, routed and
repaired on the frozen final database (``flow/eco.tcl``, ``flow/eco_shift.tcl``),
then antenna check, fill and final views. The reference netlist that sign-off
compares the final netlist with is the frozen synthesis netlist with the same
patch, kept only once the equivalence checker proves it equal to the fixed RTL.

The fix changes ``await_response`` only when the 16-bit ``wait_left`` is 1.
Random patterns reach that value so rarely that the patch finder missed the
change in a first run, and the reference proof would have failed on it. The
finder now has an option (``--small-counts``) that adds a quarter of patterns
in which every register vector holds 0 to 3. The fix uses it; the guard does
not need it. New cells and nets of each ECO carry its own prefix (``fix_``,
``eco_``), since the guard's first run on the fixed base met the fix's names.

Patches
-------

.. list-table::
   :header-rows: 1

   * - level
     - changed register inputs
     - gates added
     - gates removed
     - registers added
     - reference proof
   * - ``smlc``
     - 70 (``link_ctrl``: ``state``, ``await_response``,
       ``sequence_request``, ``send_enable``, ``link_up``, ``ev_link_init``;
       ``tx``: 60 bits of ``body``, ``error_pending``, ``symbol_due``)
     - 108 (reference 110)
     - 81
     - 0
     - equivalent, 65 s
   * - ``smlc_1500``
     - 70, the same
     - 113
     - 76
     - 0
     - equivalent, 70 s

Layout
------

.. list-table::
   :header-rows: 1

   * - figure
     - ``smlc`` frozen
     - ``smlc`` fixed
     - ``smlc_1500`` frozen
     - ``smlc_1500`` fixed
   * - setup on the global routes before repair (ps)
     -
     - -171.2
     -
     - -67.0
   * - setup at the final extraction, func, slow (ps)
     - +46.5
     - +43.1
     - +3.2
     - +3.2
   * - hold at the final extraction (ps)
     - +11.1
     - +11.1
     - +9.3
     - +9.3
   * - cells (flow count, no fill or taps)
     - 73,933
     - 74,102
     - 75,554
     - 75,652
   * - SLVT share
     - 5.8%
     - 6.0%
     - 7.1%
     - 7.2%
   * - router violations
     - 0
     - 0
     - 0
     - 0

Against the frozen layout (``reports/eco_counts.txt``):

.. code-block:: text

   smlc_fix       added 250 removed 81 resized 0 moved 0 added_and_moved 250 limit 300 PASS
   smlc_1500_fix  added 174 removed 76 resized 0 moved 0 added_and_moved 174 limit 300 PASS

From ``build/smlc_fix/reports/eco_patch_setup.txt`` (before repair), the
repair's log and the final summaries of the frozen and the fixed layout:

.. code-block:: text

       1   12.35  159.59  125.82 1005.04 ^ fix_214/Y (OA332x1_ASAP7_75t_L)
       1   13.54  175.05  116.42 1121.45 ^ fix_204/Y (AO332x1_ASAP7_75t_L)
                  176.21    8.42 1129.87 ^ u_tx.symbol_due$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_L)
                                 -171.24   slack (VIOLATED)
   [INFO RSZ-0040] Inserted 142 buffers.
   build/smlc/reports/final_summary.txt:     cells 73933 slvt_pct 5.8 ... worst_slack_ps 46.5 tns_ps 0.0 worst_hold_ps 11.1
   build/smlc_fix/reports/final_summary.txt: cells 74102 slvt_pct 6.0 ... worst_slack_ps 43.1 tns_ps 0.0 worst_hold_ps 11.1

The worst path on the global routes before repair of ``smlc`` ran from
``u_rx.link_response_ackid[0]`` through 18 gates to ``u_tx.symbol_due``, the
last two of them patch gates of drive 1 (``fix`` cells placed at their
neighbours' mean) with 160 to 175 ps of slew. Sizing took it to -87 ps, and
the buffering pass of the repair then inserted 142 buffers for that one
endpoint and ended at +28 ps. So 142 of the 250 added cells of ``smlc`` are
repair buffers; the grade needed 57 for five endpoints. No frozen cell was
moved or resized, and the clock tree gained no sink.

.. image:: fix-eco-smlc.png

``runs/fix-eco-smlc.png`` (``make fix-image``, ``flow/eco_image.py``): the
added cells of ``smlc`` in orange over the final layout, zoomed to their
largest group along the PHY strip west of the replay buffer, with the whole
block beside it. ``runs/fix-eco-1500.png`` is the grade's.

Second revision on the fixed base
---------------------------------

The guard's patch is found between the frozen layout and a synthesis of the
frozen RTL with the guard, as in release 1.2, and carried by name to the
fixed base (``eco_patch.py --apply-to``). Found against a synthesis of the
fixed RTL with the guard, it had grown to 74 gates and 20 nets, copied the
cones of two queue registers (``u_cmdq.u_class2.head0_data[7]`` and ``[8]``),
missed setup by 618 ps on the global routes, and the repair resized 3,117
cells and moved 168: 392 added and moved, over the limit, so that build was
stopped. The synthesis of the fixed RTL builds the pick's logic another way,
although the fix leaves ``sched`` alone. Carrying the patch checks that every
net it reads is driven, every net it moves has the same loads and every pin
it rewires the same net in the fixed base, and fails otherwise: carried to the
grade's netlist instead, it stopped at the first net it reads
(``net4737``).

.. code-block:: text

   smlc_eco against the fixed base   added 84 removed 11 resized 0 moved 0 added_and_moved 84 limit 300 PASS
   smlc_eco against release 1.2's base  added 334 removed 92 resized 0 moved 0

The 84 are 47 of the guard's gates (the repair removed one), its 5 flops,
30 repair buffers and 2 slew buffers; the 11 removed gates are the ones release 1.2 removed, so the
``except`` list of ``signoff/smlc_eco.toml`` is unchanged. Its reference
netlist, the fixed base's reference with the guard's patch, is proved equal
to the fixed RTL with the guard (71 s). Setup at the final extraction is
+43.1 ps and hold +11.1 ps.

Against release 1.2's frozen base the second revision now differs by 334
added cells, the fix's 250 and the guard's 84. The limit of 300 is the
guard's, counted against the layout it starts from, which is now the fixed
base; the sum is over it because of the fix's 142 repair buffers, and is
reported here, not judged.

Not done
--------

- The fix's repair was not tuned: a placement of the patch's gates nearer
  their loads, or sizing before buffering, would likely save most of the 142
  buffers of ``smlc``.
- The carried guard patch is proved by the equivalence checker, not by the
  finder's own simulation, which runs only on the netlist the patch is found
  against.
