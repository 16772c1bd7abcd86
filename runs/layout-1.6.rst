Release 1.6: every level laid out again
=======================================

The replay mend of release 1.6 (review row RF-8, run record of the rewind
behind the die) changes ``rtl/replay.sv``, which the base, the second
revision and the speed grade share. As for release 1.5, the levels were laid
out again from ``rtl/`` by the same stage scripts rather than patched by a
functional ECO, and the second revision's ECO runs on the new base. Each
level took 3 to 4 minutes from synthesis to GDS at four threads. WNS and hold
below are the flow's own figures on extracted wires unless a cell says
sign-off.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - WNS (ps)
     - hold (ps)
     - overflow edges
     - router violations
   * - base, release 1.5
     - 74,720
     - +23.7 (sign-off +21.8)
     - +9.6 (sign-off +10.3)
     - 0
     - 0
   * - base
     - 74,092
     - +7.8 (sign-off +6.0)
     - +9.1 (sign-off +7.6)
     - 0
     - 0
   * - second revision
     - 74,184
     - +13.6 (sign-off +13.2)
     - +9.1 (sign-off +7.6)
     - 0 (the base's routes)
     - 0
   * - speed grade
     - 77,325
     - +19.9
     - +5.8
     - 1
     - 0

The base's worst paths are the AXI valid inputs into the load enables of
their skid registers (``axi_arvalid`` to ``u_axi_if.u_ar_skid``, ``axi_wvalid``
to ``u_axi_if.u_w_skid``): the input buffer, the enable's buffer tree and four
or five hold buffers in series, which hold repair adds because these inputs
have a minimum input delay of 0. The capturing registers are clocked 32 ps
before the ports' mean arrival at SS (260.6 against 293.0 ps in the flow's
report), which the setup check loses. The replay mend is not on these paths.
The margin fell from +21.8 to +6.0 ps with the new placement and was left as
it is.

The guard's patch on the new base
---------------------------------

The second revision's ECO first stopped at its reference netlist (the base's
synthesis netlist with the guard's patch), which the equivalence checker
neither proved equal to the patched RTL nor refuted after 773 s. Its
diagnosis named the patch's new AND gate on the load select of class 2's
second queue head as the suspect (its lines are in
``tools/excerpts/eco-reference-1.6.txt``).

Compared register by register with the patched synthesis, the reference
differed at the 64 bits of class 2's ``head1_data``. The patch finder had
rebuilt their load select as ``land_valid`` AND (pop OR NOT ``head1_valid``),
where the queue takes ``land_valid`` OR ``bypass``, and ``bypass`` needs the
queue's 7-bit write and read pointers equal. In random patterns two pointers
are almost never equal, so the base's ``land_valid`` net and the OR carried
one value in every pattern and the finder took the first. Every cut it tries
gave the same patch, and its own simulation found no input wrong.

``flow/eco_patch.py`` now adds a segment of patterns in which every vector of
up to 8 bits holds the same value as every other vector of its width, while
wide vectors (data) and single bits stay random, so a queue is empty and its
data still differs. The finder then takes the OR with the bypass. The
reference netlist was proved equal to the patched RTL in 22 s, and the final
netlist equal to the reference in 36 s. The guard's layout patch is 80 gates
and 5 registers, 118 cells added, none moved, 26 removed (limit 300), and the
``[frozen]`` table's except list takes the 26 removed gates of this base.

The grade's port registers
--------------------------

The drop-in check holds the grade's mean ``link_clk`` arrival at the PHY and
AXI port registers within 5 ps of the base's. The grade's tree clocks the
260 PHY registers from 19 leaf buffers on its fifth level, where the base
uses 23 on its sixth, and after routing the PHY group was late while the AXI
group was close (swap stage's measure, ps, against the base's new figures
from ``make port-latency``: PHY 293.4 late and 152.6 early, AXI 297.2 and
156.9):

.. list-table::
   :header-rows: 1

   * - step
     - PHY at SS
     - PHY at FF
     - AXI at SS
     - AXI at FF
     - drop-in check (PHY and AXI at SS, then at FF)
   * - routed
     - +8.4
     - +6.9
     - +3.6
     - +1.8
     - not run
   * - the level below the root to SLVT (release 1.5's swap)
     - -1.6
     - +3.9
     - -6.4
     - -1.2
     - -2.0, -7.7; +4.4, -0.3 (fail)
   * - the PHY group's own 19 leaves to SLVT
     - +0.5
     - +4.6
     - +3.6
     - +1.8
     - +0.4, +1.8; +5.0, +2.9 (pass)

A whole level moves both groups alike, and a threshold swap moves the fast
corner about a quarter as far as the slow one, so no move of every register
lands both groups. The swap stage now first tries SLVT on each group's own
leaf buffers (those that clock none of the other group's registers) and keeps
them only if the largest miss shrinks, then the whole levels as before.
This shifts the PHY registers and their neighbours on the same leaves
against the rest of the block, by 8 ps at SS and 2 ps at FF. The fast PHY
figure passes at 4.95 ps against the 5 ps limit, with no margin left.

Overflow left
-------------

Global routing of the grade again ends with one gcell edge one track over
its capacity, now at another macro corner::

   violation type: Horizontal congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (46.7400, 96.9000) - (47.3100, 97.4700) on Layer -

It lies at the foot of the west edge of write-buffer macro
``u_wbuf.u_ram_b2_lo``, in the 9.8 um gap between the backs of the b1 and
b2 pairs, outside the pin channels; release 1.5's edge lay at the same place
under the east half's ``u_wbuf.u_ram_b2_hi``. The detailed
router leaves no violation there. This stays an unmet target of the grade;
no new attempt was made in this round.

Not run
-------

The handoff views and their comparison were not rebuilt for this layout. No
variant of the base's placement was tried to win back its setup margin.
