CI time
=======

CI runs on every landing (``.ci/run``, then ``make ci THREADS=4``) and aims
at 30 minutes. Its last landing before this change took 2,398 s and ran no
coverage. The constrained check on the final layout took about 25 minutes of
that run. CI now runs coverage, leaves the constrained check of the extracted
layout to the whole sign-off run, and runs the early sign-off on the routed
DEF as well as on the placed one. Two steps run at once, each held to
``THREADS`` cores (``CI_JOBS``), and each step's wall time and peak memory
are written to ``build/signoff/ci_times.txt``.

Where the constrained check's time went
---------------------------------------

``signoff run signoff/smlc.toml --only constrained`` on the final layout of
the base build took 1,687 s (28 min) with sign-off's default core count and
2.6 GB at most. Its own command lines and logs give the steps:

.. list-table::
   :header-rows: 1

   * - step
     - sessions
     - wall time (s)
   * - layout export
     - 1
     - 15
   * - extraction (one RC set in ASAP7)
     - 1, one thread
     - 45
   * - timing sessions, both modes at SS, TT and FF
     - 6 side by side, one thread each
     - 243 to 251
   * - constraint audit at SS, ``shift``
     - 1, one thread
     - 1,292
   * - constraint audit at SS, ``func``
     - 1, one thread
     - 1,369

The audit is one single-threaded timer session a mode, so more cores do not
shorten it. Its facts file (``audit.tsv``) shows where it spends the time. It traces paths
from and to each port (755 in ``func``, 771 in ``shift``) before and after
the exceptions are applied, then every timed endpoint (44,620). With
propagated clocks and extracted parasitics the ports of ``func`` went by at
about 70 a minute in the last ten minutes of the session. The same audit on
the placed DEF, with ideal clocks and no parasitics, took 138 s.

What CI runs now
----------------

.. list-table::
   :header-rows: 1

   * - step
     - what it runs
     - catches
   * - model
     - pytest on the reference model
     - model regressions
   * - function
     - sign-off's lock, design, bench, coverage and mutants
     - bench failures, coverage under 90%, mutant bars missed
   * - flow
     - ``make final``, synthesis to GDS at full size
     - a stage that stops (the antenna check stops the flow on a violation)
   * - layout
     - sign-off's placement, macros, grid, routing and slack on the final DEF
     - an illegal macro, an unconnected supply, an unrouted net or open,
       a DRC violation of the routed shapes, negative slack in any mode and
       corner
   * - early
     - ``--early`` on the placed DEF (``6_repair.def``)
     - an unconstrained endpoint, a constraint that matches nothing, an
       exception without reason, taps
   * - early-routed
     - ``--early`` on the routed DEF (``final.def``)
     - the same on the last netlist of the flow
   * - floorplan
     - ``make check`` on the placed DEF and the flow's settings
     - pins, keep-out, macros, chains and layers off the floorplan targets
   * - own-checks
     - scan shift, four-state reset, targets, equivalence
     - broken chains, unknown control outputs, scan and SLVT targets,
       a final netlist unlike the RTL

Each sign-off step fails on any item that ``signoff/pending`` does not list.
The routing check runs its own DRC on the routed shapes and traces every net,
so it does not rest on the router's report, which the route stage writes
without stopping the flow.

Why nothing the requirements list is lost
-----------------------------------------

The early run executes the checks lock, sdc, constrained and exceptions in
every mode and corner, with the committed SDC read as in a whole run. On the
placed DEF it passed the same 19 constrained items and 3 exception items as
the whole run of ``5e93736``. The SDC names only ports, clocks and library
cells, so whether a constraint matches anything is settled by the ports and
the netlist's paths. Cells added after placement (the clock trees, hold
buffers, the scan reorder) are covered by the second early run on the routed
DEF. The whole sign-off run (``make signoff``) still runs every check,
constrained among them.

Sign-off's help lists what an early run leaves to a whole run: slack, legal
placement, clock latencies, reference pins and what a port delay counts from.
CI's layout step judges slack and legal placement on the final DEF. The other
three belong to the sdc and clocks checks, which the old CI did not run
either.

Times
-----

The probes ran on the base build, with sign-off held to 4 cores (``-j 4``)
except for the constrained probe, partly beside one another and beside other
runs on the machine, so they are rough. The clean run is ``.ci/run`` on a fresh clone
of commit ``fdb9d42`` with an empty environment, ``build/`` inside the clone,
and two steps at a time.

.. list-table::
   :header-rows: 1

   * - step
     - old CI, probes (s)
     - new CI, clean run (s)
   * - model
     - 1.5
     - 1.0
   * - function
     - 485 (with coverage)
     - 373
   * - flow, synthesis to GDS (sum of the stages)
     - 194
     - 172
   * - layout without constrained
     - 741
     - 651
   * - constrained on the extracted layout
     - 1,687
     - not run
   * - early, placed DEF
     - 281
     - 296
   * - early, routed DEF
     - 269 (not in the old CI)
     - 322
   * - floorplan
     - 64
     - 73
   * - own checks
     - 132
     - 101
   * - whole CI
     - 2,398 (last landing, one step at a time)
     - 1,097

The clean run's ``build/signoff/ci_times.txt``::

   model 1.00 s 38092 KB
   function 372.70 s 1061788 KB
   own-checks 101.02 s 1481540 KB
   early 296.18 s 1151028 KB
   layout 651.46 s 6933132 KB
   floorplan 73.02 s 199696 KB
   early-routed 321.53 s 1655496 KB

It ended with ``ci: every step passed``. Coverage reached 97.9% of lines and
97.3% of branches, and the benches caught 30 of 30 mutants and 19 of 20 in
control logic (the survivor is a stuck condition on ``u_packer.write_step[6]``
in ``rtl/packer.sv``). Setup slack was +57 ps (``func``, SS) and hold slack +6.9 ps
(FF), with 0 open nets and 0 routing violations. The longer lane was the
function step, the own checks and both early runs (1,091 s). Two steps at a
time used 5.4 cores on average, and can use 8. With ``CI_JOBS=1`` the steps
add up to about 1,990 s on 4 cores, which was not run as a whole. The largest
step took 6.9 GB. The machine's free memory fell to 9.0 GB while a whole
sign-off run of another build started beside it.

Release 1.1
-----------

``.ci/run`` from a fresh clone of ``c88b863`` with an empty ``HOME`` passed in
1,078 s (17 min 58 s) at ``THREADS=4``, two steps at a time, with the same
steps and about the same times (function 431 s, own checks 107 s, early 233 s,
layout 644 s, floorplan 66 s, early on the routed DEF 297 s). A make signoff
of another checkout had ended before it started, and the hand-off views of
that checkout were built beside it.

Not checked
-----------

The choice rests on sign-off's help and on the passing runs above. No fault
was planted to show the early run failing on an unconstrained endpoint,
because sign-off's checks are not tested by the project. The clone's lock
check had nothing to compare, because no locked copy of the limits lay beside
the clone. It passed in the working checkout.

Speed grade
-----------

CI now also runs the speed grade's flow to GDS, sign-off's placement, macro,
grid, routing and slack checks on its final DEF, its early check on its
placed and routed DEF, its drop-in check against the base (floorplan, pins,
keep-out and M9 straps, and the port registers' insertion delay), the
equivalence check of its final netlist, and the base's final DEF and
netlist against ``runs/release-1.1.sha256``. Three steps run at a time
(``CI_JOBS=3``, 12 cores at ``THREADS=4``).

``.ci/run`` from a fresh clone of ``d7ffe4e`` with an empty ``HOME`` passed
in 1,471 s (24 min 31 s), with every step passing::

   model 1.12 s 37588 KB
   grade-flow 321.68 s 2179012 KB
   function 407.60 s 1062088 KB
   own-checks 126.67 s 1458012 KB
   early 266.66 s 1151148 KB
   floorplan 66.78 s 204444 KB
   released 0.09 s 3944 KB
   early-routed 310.76 s 1655636 KB
   layout 716.34 s 6933640 KB
   grade-early 266.04 s 1156612 KB
   grade-floorplan 105.24 s 1105452 KB
   grade-equiv 34.48 s 1533416 KB
   grade-early-routed 300.43 s 1658308 KB
   grade-layout 721.38 s 7099612 KB

The steps add up to about 3,600 s. The longest lane was the base's flow,
its layout step and the grade's layout step. The clone's lock check had
nothing to compare, because no locked copy of the limits lay beside it.

Release 1.2
-----------

CI's released step now checks ``runs/release-1.2.sha256`` as well, the base's
and the grade's final DEF and netlist from the build of release 1.2, so it
waits for both flows. A copy of the file with one altered sum made the check
fail on that file before it was committed.

``.ci/run`` from a fresh clone of ``0b02398`` with an empty ``HOME`` passed
in 1,357 s (22 min 37 s), three steps at a time at ``THREADS=4``, with every
step passing and the six sums matching::

   model 1.37 s 37528 KB
   grade-flow 299.69 s 2179428 KB
   function 376.45 s 1062000 KB
   own-checks 137.64 s 1494156 KB
   early 246.55 s 1150924 KB
   floorplan 61.29 s 204728 KB
   released 0.32 s 3948 KB
   early-routed 288.59 s 1655748 KB
   layout 673.14 s 6933844 KB
   grade-early 264.79 s 1157088 KB
   grade-floorplan 86.39 s 1105472 KB
   grade-equiv 32.12 s 1431988 KB
   grade-early-routed 295.51 s 1658184 KB
   grade-layout 662.13 s 7103344 KB

No other run shared the machine. The clone's lock check had nothing to
compare, because no locked copy of the limits lay beside it.

After the released step's two sum files were put in one list, ``.ci/run``
from a fresh clone of ``583727f`` with an empty ``HOME`` passed again in
1,387 s (23 min 7 s), the same six sums matching; its slowest steps were
the grade's layout (681 s) and the base's (667 s). The commit after it
changes two report excerpts only.

Release 1.3
-----------

With the mended bench, run ``registers`` fails on the block's dropped
packet-not-accepted, which ``signoff/pending`` lists, so CI's function step
ends SIGNOFF PARTIAL with bench, coverage and mutants open on that item
alone and passes. ``.ci/run`` from a fresh clone of ``886d7fd`` with an
empty ``HOME`` passed in 1,045 s (17 min 25 s), three steps at a time at
``THREADS=4``, with every step passing and the six sums of releases 1.1 and
1.2 matching::

   model 1.12 s 37672 KB
   function 150.97 s 1059328 KB
   grade-flow 218.24 s 2179640 KB
   own-checks 90.33 s 1498516 KB
   early 179.67 s 1151340 KB
   floorplan 49.10 s 204800 KB
   released 0.31 s 3948 KB
   early-routed 227.74 s 1655704 KB
   grade-early 219.60 s 1156596 KB
   layout 538.96 s 6934464 KB
   grade-floorplan 93.46 s 1105328 KB
   grade-equiv 31.44 s 1430364 KB
   grade-early-routed 233.11 s 1658180 KB
   grade-layout 590.92 s 7103500 KB

The function step took 151 s, where it took 376 s with release 1.2's bench:
the coverage and mutant checks stop at once while a run fails. The flow
steps of this clone took less than those of earlier CI runs on the same
inputs. No other run shared the machine. The clone's lock check had nothing
to compare, because no locked copy of the limits lay beside it.

After a commit that tidies the bench's code with identical run logs,
``.ci/run`` from a fresh clone of ``4ea0656`` with an empty ``HOME`` passed
again in 1,226 s (20 min 26 s), every step passing and the six sums
matching; its function step took 190 s, the base's layout step 569 s and
the grade's 665 s.

Release 1.4 adds the fix's ECO on the base and on the grade and the second
revision's flow on the fixed base to CI, and the checksums of the fixed
levels and the second revision (``release-1.4.sha256``) beside the frozen
layouts'. ``.ci/run`` from a fresh clone of ``001522c`` with an empty
``HOME`` passed in 1,234 s (20 min 34 s), three steps at a time at
``THREADS=4``, with every step passing and the twelve sums matching. It
shared the machine with the last steps of ``make signoff`` and the own checks
of its clean checkout::

   model 0.76 s 37976 KB
   function 347.29 s 1390668 KB
   grade-flow 444.99 s 2179488 KB
   own-checks 189.81 s 1631332 KB
   early 188.04 s 1150856 KB
   floorplan 35.87 s 204820 KB
   early-routed 193.79 s 1655252 KB
   layout 454.41 s 6938572 KB
   eco-flow 204.59 s 1749396 KB
   grade-early 162.98 s 1156108 KB
   grade-floorplan 53.09 s 1106944 KB
   grade-early-routed 196.13 s 1658076 KB
   released 0.62 s 3944 KB
   grade-equiv 74.31 s 1723680 KB
   grade-layout 451.23 s 7107832 KB

The function step now measures coverage and mutants again (347 s), and the
grade's flow step includes its fix (445 s). The clone's lock check had
nothing to compare, because no locked copy of the limits lay beside it.

Three later commits make one function serve where the patch finder, the make
files and the picture scripts repeated code, with the patches, references,
frozen sources and pictures unchanged. ``.ci/run`` from a fresh clone of
``693bac6`` with an empty ``HOME`` then passed in 1,062 s (17 min 42 s), alone
on the machine, every step passing and the twelve sums matching; its
function step took 297 s, the base's layout step 394 s and the grade's 417 s.
