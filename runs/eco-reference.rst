Reference netlist of the second revision
========================================

Sign-off's equiv check proves the final netlist equal to ``files.synth``,
which after a functional change is a synthesis of the changed RTL. Until
commit ``0e5fe51`` that file was a flat synthesis of the patched RTL, and
the check left three registers of ``u_rx`` undecided
(``signoff-eco-aeae1ab.rst``). The ECO does not touch ``u_rx``. Its netlist
keeps the base's CRC-16 gates, while the flat synthesis had built the same
XOR network another way, and a gate-to-gate proof between parity networks of
different shape is a known hard case. Only 18,200 of 45,500 gate outputs of
the flat synthesis had a structural twin in the base layout
(``eco-layout.rst``).

Cause and fix
-------------

The reference is now ``build/smlc_eco/reference.v``, the base revision's
own synthesis netlist (``build/smlc/synth.v``) with the guard's patch
applied. ``flow/eco_patch.py`` finds the patch as it does for the layout, by
simulating the base netlist against the flat synthesis of the patched RTL,
and with ``--netlist`` writes the patched netlist as Verilog, without the
base gates that the patch leaves unloaded. Every gate and register outside
the guard's cone is therefore the base's. Scan, clock tree and layout repair
are not in it, as they are not in the base's synthesis netlist.

The recipe in ``eco/layout.mk`` then proves the file equal to the patched
RTL with the project's equivalence job (``make equiv`` with the patched
sources) and deletes it on any result but a proof. ``make eco-equiv-synth``
runs the same proof again as an own check. ``files.synth`` of
``signoff/smlc_eco.toml`` names the file. The flat synthesis stays only as
the input from which the patch is found.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - built from
   * - ``build/smlc/synth.v`` (base)
     - 64,277
     - base RTL
   * - ``build/smlc_eco/synth.v`` (flat synthesis)
     - 64,195
     - patched RTL
   * - ``build/smlc_eco/reference.v``
     - 64,319
     - base synthesis, plus 48 gates and 5 flops, less 11 gates

The patch against the synthesis netlist has the same size as the one against
the final netlist (653 changed register and port inputs, 11 nets driven
anew, 48 gates and 5 registers added, 11 gates removed). Nine of the
removed gates have the same names as in the layout's patch, and two differ
because the layout renamed them in repair. Building the reference took 27 s
and its proof 20 to 24 s at 4 threads.

Sign-off with the new reference
-------------------------------

``signoff run signoff/smlc_eco.toml --only equiv,rtl,size,frozen,goals
--out build/signoff/smlc_eco_equiv`` on the unchanged ECO layout of
``0e5fe51``, with the new ``files.synth``::

    PASS  size         2 of 2 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 133 s
            note: nothing fails under the pending row smlc_eco:equiv:registers in signoff 1.6d: remove the row if its fault is mended
    PASS  frozen       11 of 11 items passed, 207 s
    PASS  rtl          7 of 7 items passed, 482 s
    ERROR goals        1 of 3 items passed, 0 s
            error bench_read_line_cycles: this run measured no figure bench_read_line_cycles; ...

The registers item now reads "19082 of 19082 registers' next states proved
equal to the synthesised netlist". The goals error is that of a partial run,
in which the checks that measure those figures did not run. The pending row
was removed in ``460d629``, and the whole run is in
``make-signoff-1.1.rst``.

Wrong patch
-----------

To see that the proof refuses a wrong reference, the patch was copied with
the guard's count changed from 16 to 15 (``top_run == 5'd15``), and the
chain was built from it in a scratch folder: patched sources, flat
synthesis, reference netlist (``make eco-reference ECO_DIR=build/eco_wrong
ECO_PATCHES=...``). That reference was then given to the equivalence job
against the correct patched RTL. The job ended after 619 s with exit 2 and
``equiv: FAIL``: the checker found 665 points that differ, named the patch's
own gates (``eco_5``, ``eco_18``, ``eco_20``, ``eco_22``) as suspects, and
gave no proof. It found no counterexample trace in its random runs, since
the two designs part only after 15 grants to class 3 in a row while a lower
class waits. A run with no proof fails the recipe, so the wrong reference
would have been deleted. Nothing of this run is committed.
