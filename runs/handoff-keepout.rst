PLL keep-out in the hand-off LEF
================================

Cause
-----

Release 1.4's abstract was written with every layer in use obstructed over
the whole die, so M1 to M9 and the four implant layers were also blocked over
the southeast keep-out. The block keeps cells and M1 to M5 out of that
square for the PHY PLL and its clamp, so the obstruction there was not true
of the block. The read-back check required full cover on M1 to M9, which
kept the fault in place. A top could place the PLL only by editing the
abstract by hand, and could then open the M6 and M7 signal wires or the
grid straps that cross the square.

Fix
---

``flow/handoff_lef.tcl`` takes the keep-out from the layout's one hard
placement blockage and walks the final database for metal that overlaps it,
signal wires, vias and the power grid alike. The count for each layer goes
to ``lef_keepout.txt`` in the work folder. The abstract is then written as
before and each obstruction of a layer that was not found in the square is
cut around it. Layers that were found keep their obstruction over the whole
square, because the router places the few signal wires there anew in each
layout. ``flow/handoff.py lef`` takes the square's side from the floorplan
settings and holds the abstract to the report in place of full cover.

Runs
----

The base and the speed grade were laid out from ``rtl/`` at ``88bf375``, and
both copies had their LEF and check rules run alone::

    make build/smlc/handoff/smlc.lef build/smlc/handoff_work/lef_check.txt THREADS=4
    make LEVEL=smlc_1500 build/smlc_1500/handoff/smlc.lef build/smlc_1500/handoff_work/lef_check.txt THREADS=4

The base's report and check::

    keepout 168.264 0.0 210.384 42.12
    M6 signal 18
    M6 supply 80
    M7 signal 18
    M7 supply 104
    M8 supply 72
    M9 supply 40
    build/smlc/handoff/smlc.lef: keep-out 42.120 um square, crossed on ['M6', 'M7', 'M8', 'M9'] in the layout, obstructed on ['M6', 'M7', 'M8', 'M9'] and open on ['LVTN', 'LVTP', 'M1', 'M2', 'M3', 'M4', 'M5', 'SLVTN', 'SLVTP'] in the abstract
    build/smlc/handoff/smlc.lef: pass, 0 faults

Nine signal nets cross the square on the base and five on the grade, each
as one M6 and one M7 segment. The grade's grid shapes are the base's, and the
two abstracts came out byte for byte the same. The obstructions of the
abstract, in part::

    LAYER M5 ;
     RECT 0 0 168.264 140.4 ;
     RECT 168.264 42.12 210.384 140.4 ;
    LAYER M6 ;
     RECT  0 0 210.384 140.4 ;

OpenROAD read the abstract after the kit's technology LEF without a warning,
and only its M6 to M9 obstructions reach over the square.

.. list-table::
   :header-rows: 1

   * - Abstract
     - release 1.4 check
     - new check
   * - release 1.4 (full cover)
     - pass
     - fail, 9 faults (LVTN, LVTP, M1 to M5, SLVTN, SLVTP reach into the
       keep-out)
   * - new, base
     - fail, 5 faults (M1 to M5 don't cover the block)
     - pass
   * - new, grade
     - not run
     - pass
   * - M8 stopped 10 um short of the north edge
     - not run
     - fail, ``obstructions on M8 don't cover the block outside the keep-out``
   * - M3 obstructed over the keep-out
     - not run
     - fail, ``obstructions on M3 reach into the keep-out, where the block has
       nothing on it``
   * - M7 opened over the keep-out
     - not run
     - fail, ``obstructions on M7 don't cover the keep-out, which the block
       crosses on it``
   * - new, base, with a report that puts the M7 signal shapes on M3
     - not run
     - fail, ``the layout has 18 shapes on M3 in the keep-out, which must stay
       open on M1 M2 M3 M4 M5``, and M3 not covered
   * - new, base, without the report
     - not run
     - fail, ``No such file or directory``

The doctored abstracts were copies of the base's with the one change shown,
checked by ``python3 flow/handoff.py lef`` with the same arguments as the
make rule.

The grade's comparison with the base, ``flow/handoff.py compare``, was run
on the two new abstracts and pin orders with its clock tree tables given one
stand-in value on both sides, since no timing models were built. It passed
with 0 differences in the size, 798 signal and 2 supply pins and 798 pin
order rows, and failed with 1 difference when one pin of the grade's copy
was moved by 40 nm. The comparison does not read the obstructions.

Not run
-------

The timing models, ``make handoff`` as a whole and the comparison with real
timing models were not run. No layout of the second revision was built, so
its abstract was not written. No top with a PLL in the keep-out was placed
or routed against the abstract.
