Shift-mode timing models, and the derates in every model arc
============================================================

Cause
-----

The hand-off had timing models of functional mode only. Those constraints
hold ``scan_en``, ``test_mode`` and ``scan_in`` at 0, so the models gave the
scan inputs, ``scan_en`` and ``test_mode`` no arcs and left ``scan_out``
constant. A top could not time the chains that cross the block in shift.
Read back with the shift check, the old slow model stopped at once with
``no max path -from scan_in[0]``.

The model writer takes the setup and hold arcs from the derated flat timing,
but writes the clock-to-output arcs and the clock tree paths from delays
without derate. The old check applied the block's derates in the read-back
session, which hid the difference, and the integration notes asked the top
to derate the model's cells. A top that leaves hard blocks out of its derate,
as is usual, saw clock-to-output arcs 5% short late and 5% long early, which
is optimistic for setup and for hold (18 to 23 ps at the slow corner).

Fix
---

``make handoff`` now writes a shift model per corner
(``smlc_shift_slow.lib``, ``smlc_shift_fast.lib``) from a copy of
``constraints/shift.sdc`` without ``set_driving_cell``, one corner per
session, as for the functional models. Each written model is then scaled
by ``flow/handoff.py derate``. The late group of every clock-to-output arc is
multiplied by 1.05 and the early group (the one with an ``sdf_cond``) by
0.95, and the maximum and minimum clock tree paths likewise. The step fails
if the cell and net derates of the constraints differ, if a delay arc lacks
its late or early group, or if the worst path to an output passes a cell with
a derate of its own (the register files). The read-back applies no derate.
The check now also compares both clocks' earliest and latest arrival at the
registers with the models' clock tree paths, and covers the shift ports
``scan_in[0]``, ``scan_in[6]``, ``scan_in[7]``, ``scan_out[0]``,
``scan_out[6]`` and ``scan_out[7]`` with the PHY ports in shift.

``make handoff-smlc THREADS=4`` built the base revision's views and passed
the check::

    build/smlc/handoff/smlc_shift_slow.lib: 327 late and 327 early delay arcs, 4 clock tree paths scaled, 896 checks kept
    shift slow   late       scan_out[6]           476.41    476.75    +0.34 ok
    shift slow   tree_late  link_clk              305.81    305.80    -0.00 ok
    80 arcs, tolerance 1.0 ps, 0 failed

The values below are for the base revision. "Before" is the old model as a
top reads it without a derate of its own. "After" is the new model read in
the same way.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - value (ps)
     - flat block
     - before
     - after
   * - func, slow
     - late clock-to-output, ``phy_tx_data[0]``
     - 410.75
     - 391.34
     - 410.91
   * - func, slow
     - early clock-to-output, ``phy_tx_data[0]``
     - 353.07
     - 371.49
     - 352.91
   * - func, slow
     - latest ``link_clk`` arrival
     - 305.81
     - 291.24
     - 305.80
   * - func, slow
     - earliest ``link_clk`` arrival
     - 203.09
     - 213.78
     - 203.09
   * - func, slow
     - setup need, ``phy_rx_data[0]``
     - -91.36
     - -91.36
     - -91.36
   * - func, fast
     - late clock-to-output, ``axi_rdata[0]``
     - 279.34
     - 266.16
     - 279.47
   * - func, fast
     - early clock-to-output, ``axi_rdata[0]``
     - 244.56
     - 257.31
     - 244.44
   * - shift, slow
     - setup and hold need, ``scan_in[0]``
     - -88.97, 168.51
     - no arc
     - -88.97, 168.51
   * - shift, slow
     - late and early clock-to-output, ``scan_out[0]``
     - 469.59, 405.40
     - constant
     - 469.71, 405.22
   * - shift, fast
     - late and early clock-to-output, ``scan_out[7]``
     - 136.35, 118.92
     - constant
     - 136.40, 118.87

Checks seen to fail
-------------------

With the shift models read back as written, before scaling, 24 of the 80
values failed, every clock-to-output arc and clock tree latency of shift::

    shift slow   late       scan_out[0]           469.59    447.35   -22.24 FAIL
    shift fast   tree_early link_clk              122.97    129.44    +6.47 FAIL
    80 arcs, tolerance 1.0 ps, 24 failed

With a tolerance of 0.3 ps the good models failed on 2 values. The scaling
step failed on a copy of the constraints with a late net derate of 1.04, on
a cell list that named ``fakeregfile_64x64``, and on a model with one early
group removed::

    FAIL: ...: the late derate is {'cell': 1.05, 'net': 1.04}; one factor must serve cells and nets
    FAIL: a path to an output passes fakeregfile_64x64, whose early derate of 0.9 the model can't carry
    FAIL: ...: pin apb_pready: the rising_edge arc from apb_clk comes as ['late', 'late'], not as a late and an early group

Other checks
------------

The slow models were also read by OpenSTA 3.1.0 with the same ports and
delays. It gave the setup and hold needs and clock-to-output values of the
router's timer to 0.01 ps, so it takes the late and early groups as intended. Its
clock latency report showed no internal latency for the model, so the clock
tree paths were not checked in it. In the router's timer, a top with the
block's derates set design-wide and a factor of 1 on the model's cell gave
exactly the values of a top without derate (functional mode, slow corner).

For the second revision the same scripts were first run on its final
database outside the build folder, while its patch step was being changed,
and all 80 values agreed within 0.34 ps. ``make handoff-smlc_eco`` then ran
once the layout was current, and passed with 0 of 80 values failed. Both
revisions' views were built again by ``make handoff`` in the checkout of
release 1.1 (``release-1.1.rst``).

Not checked
-----------

- Table points other than the check's (4 fF, an ideal clock edge) are scaled
  by the same factor without a comparison. The register file test looks at
  the worst path to each output at that load only.
- The minimum periods, pulse widths and pin capacitances, and the APB and
  reset ports.
- ``scan_en`` and ``test_mode`` have no arcs in either mode, so the change
  of ``scan_en`` between shift and capture is not in any model.
