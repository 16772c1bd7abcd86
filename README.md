# Enkianthus-SMLC

Enkianthus-SMLC is one port of the serial memory link of a mobile application
processor. It is an AXI4 slave (128-bit data, 40-bit address, 8-bit ID) that
turns reads and writes into packets for a low-power DRAM buffer die on a
four-lane link, keeps every packet in a replay buffer until the die accepts
it, and returns read data and write responses in AXI order. It runs at
1.35 GHz in ASAP7 with 20 register-file macros and about 74,000 placed cells,
and a speed grade of the base revision runs the same RTL at 1.5 GHz.

![floorplan](runs/floorplan.png)

The floorplan: register-file pairs (pin edge dark) in the north and south
bands with their channels (hatched), the keep-out in the southeast,
standard-cell density in green and the pins of each edge. `make
floorplan-image` draws it from the final DEF; `runs/floorplan.png` is that
picture from the build of release 1.1 (commit `e5f7030`). The routed layout
of the same build is in [runs/layout.png](runs/layout.png).

The block is delivered in two revisions. The base revision picks the next
packet by strict priority of the four class queues. The second revision adds
a starvation guard to the pick (Interface specification, section Second
revision) as a functional ECO on the base revision's routed database: the
change is a patch in [eco/](eco/), and the ECO's scripts are in `flow/eco*`.
[doc/integration.rst](doc/integration.rst) says how to choose one. From
release 1.4 every level also carries a fix of the link's refusal handling,
made after netlist freeze and carried into the released layouts as a
functional ECO (`eco/fix/`, `eco/fix.mk`; section Status).

The speed grade `smlc_1500` lays the base revision's frozen RTL out again for
`link_clk` at 0.6667 ns (`make LEVEL=smlc_1500`; its settings are in
`flow/smlc_1500.mk` and `flow/smlc_1500.tcl`). It is a drop-in for the base:
the same outline, keep-out, signal pins, M9 supply straps and view set, and
the same `link_clk` insertion delay at the port registers within 5 ps. It has
the strict-priority pick only; the starvation guard is not in it. Its routed
layout is in [runs/layout-1500.png](runs/layout-1500.png).

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
link format in [doc/interface.rst](doc/interface.rst), the floorplan, power
grid and clock trees in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration and the hand-off views in [doc/integration.rst](doc/integration.rst).
The design review and what covers each finding are in
[doc/design_review.rst](doc/design_review.rst). The link and the OT pipeline
were model-checked before their RTL; the models and what they found are in
[model/README.rst](model/README.rst).

## Status

**Release 1.4 signs off all three levels.** `make signoff` on a clean
checkout of `7efd4fe` gave SIGNOFF PASS for the base `smlc`, the second
revision `smlc_eco` and the speed grade `smlc_1500`, with `signoff/pending`
empty ([runs/release-1.4.rst](runs/release-1.4.rst)). Release 1.3 had found a
fault of the block: a packet-not-accepted in the flit right after the fifth
copy of the die's link-response was dropped (review row BF-3). A review of
the link logic for events that meet in one cycle found three more cases
([runs/link-review.rst](runs/link-review.rst)); `rtl/` carries the fix of all
four, each with a directed run that fails on release 1.3's RTL
([runs/link-fix.rst](runs/link-fix.rst)).

The layouts of releases 1.1 and 1.2 stay as they were. `make` builds them
from the RTL at netlist freeze, which is `rtl/` with `eco/fix/*.patch` taken
back and held to the frozen RTL's checksums in `eco/fix/frozen_rtl.sha256`,
and their final DEF and netlist keep the checksums of releases 1.1 and 1.2,
which CI checks. `make fix-final` (`eco/fix.mk`) carries the fix into each of
them as a functional ECO with the second revision's scripts: 250 cells added
on the base and 174 on the grade, none moved, macros, grid and clock tree
kept ([runs/fix-eco.rst](runs/fix-eco.rst)). The second revision is laid out
on the fixed base: the guard's patch, found against the frozen layout as in
release 1.2, adds 84 cells and moves none (limit 300).

Every figure in the table of targets is from the sign-off runs of that
`make signoff` (`7efd4fe`), with the frozen layouts' outline and floorplan
figures from earlier runs where the table says so. The fix costs the base
7.3 ps of setup (+49.8 against +57.1 ps) and 0.6 ps of hold at FF (+6.3
against +6.9 ps), and the grade 0.4 ps of setup (+2.8 against +3.2 ps). The
grade is a drop-in for the base: its outline, pins, keep-out and M9 straps
equal the base's, and its hand-off views match the base's (LEF, pins, pin
order, and the timing models' clock tree paths within 5 ps). How its layout
was closed is in [runs/grade-closure.rst](runs/grade-closure.rst).

Sign-off compares each fixed level's final netlist with its reference: the
frozen synthesis netlist with the fix's patch (for the second revision, the
fixed base's reference with the guard's patch), which the equivalence tool
proves equal to the RTL before the build keeps it. The own checks prove the
final netlist equal to that reference in a second step; in `make signoff` of
`7efd4fe` the direct proof of the final netlist against the RTL ended
undecided on all three levels, and the two-step proof of `4181c64`
passed on the same layouts (release record).

Known weaknesses of the design and of the tests are listed in the
specification (section Known weaknesses) and in the review table; the link
review's fifth case (LE-4, sequences sent while the power state is not
active) breaks no rule and is listed there, not changed. Sign-off takes the
reset assertion path of the crossings (an entry of kind `other`) on its
written reason without verifying it. Power and drop rest on the register
files' typical-only Liberty and are estimates. One mutant (M-95 in the
review table) changes no output and survives on every level. The worst hold
margins are thin (+6.3, +5.8 and +4.9 ps at FF); the integration notes
(section Hold margins) say where they lie and what a top that times the
block flat should do with a miss. Of the fix's 250 added cells on the base,
142 are buffers that the timing repair inserted for one endpoint, so the
second revision differs from release 1.2's base by 334 added cells, the
fix's and the guard's together; the guard alone adds 84 to the fixed base.

What sign-off's checks leave out, as its notes in the run of `7efd4fe` state
([runs/excerpts/make-signoff-7efd4fe.txt](runs/excerpts/make-signoff-7efd4fe.txt)),
the same as in the runs of `dd5b6cd` and `d4aee17`:

- DRC runs the deck on 66 of the die's 330 windows in a run, drawn by the
  sign-off command, and does not judge the markers of the 15 rules (16 on
  the grade) that the kit's stock blocks break too; a zero covers those
  windows only.
- The kit has no LVS deck: the check traces the GDS's metal and vias to the
  cells' pins and extracts no device, and the register files are black boxes
  taken as their LEF pins.
- The equivalence checks compare the function with `scan_en` at 0 and leave
  the scan outputs out; the scan path is run instead by the own scan-shift
  simulation through every chain. Sign-off's rtl check rests 109 of 60,456
  compare points (105 on the grade) on 20,000 random cycles rather
  than a proof; its equiv check notes no such point, and the own
  equivalence check passes only when the equivalence tool ends with a
  proof.
- The crossings check looks at structure only; Gray coding, pulse widths
  and the data's stability across a crossing are left to the testbench.
- The routing check holds nets with a non-default rule (the clock tree's
  nets, built at double spacing) to the LEF's spacing, not to their rule's.
- Power takes its activity from a run without cell delays, so glitch power
  is left out; the drop is static, with ideal supplies at the M9 pins. One
  set of RC rules serves the slow and the fast corner.
- The reset inputs `apb_rst_n` and `link_rst_n` are timed by their
  `set_max_delay` alone, with no port budget, and neither the Liberty nor
  the constraints limit fanout.

## Release 1.4

Release 1.4 is commit `001522c`: the fix of the link's refusal handling,
carried into the layouts of release 1.2, with **all three levels signed
off** ([runs/release-1.4.rst](runs/release-1.4.rst)). Its checksums are in
`runs/release-1.4.sha256`. `make signoff` ran on `7efd4fe`, whose sources,
constraints and layout scripts are those of `001522c`; the commits between
change the own equivalence check and its use in CI, a hand-off make fix,
documents and records. The commits after `001522c` add records and
documents, and three that make one function serve where the patch finder,
the make files and the two picture scripts repeated code; the patches,
references, frozen sources and pictures of the current build come out byte
for byte the same after them, and CI passed on the last of them
([runs/ci-time.rst](runs/ci-time.rst)).

| level | `make signoff` of `7efd4fe` | release bars | own checks |
|---|---|---|---|
| base `smlc` (fixed) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed (18 min 45 s) | PASS (two-step proof, `001522c`) |
| second revision `smlc_eco` | SIGNOFF PASS, 30 passed; 84 added, 0 moved | SIGNOFF PASS, 30 passed (17 min 58 s) | PASS |
| speed grade `smlc_1500` (fixed) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed (19 min 12 s) | PASS; drop-in PASS |

`make signoff` ended on the own checks' direct proofs of the final netlists
against the RTL, which the equivalence tool left undecided; the two-step
proof of `4181c64` (final netlist against the reference, reference against
the RTL) passed on the same layouts. `make handoff` in the same checkout
built the views of the three levels, and the grade's comparison with the
fixed base passed (16 tree tables within -4.4 to -1.0 ps against 5 ps). CI
from a clean clone of `001522c` passed in 1,234 s
([runs/ci-time.rst](runs/ci-time.rst)).

## Release 1.3

Release 1.3 is commit `dd5b6cd`: the layouts of release 1.2, byte for byte,
with a mended bench, and **no level signed off**
([runs/release-1.3.rst](runs/release-1.3.rst)). What changed is the bench
alone: its die model keeps rules 5 and 10 of the Interface specification in
every state, `registers` gained a directed run of forced refusals from late
in the die's status interval and one of a refusal right after the die's
link-response, `link_errors` measures at least five retry latencies without
contention from any start state, and `+apb_phase_ns` sets the phase of
`apb_clk` against `link_clk`. Every level misses on the same item, the
block's dropped packet-not-accepted (BF-3):

| level | `make signoff` of `dd5b6cd` | release bars | misses |
|---|---|---|---|
| base `smlc` | SIGNOFF OPEN, 25 passed | SIGNOFF FAIL, 25 passed (25 min 47 s) | `registers` on the bench and both netlists; coverage and mutants not measured |
| second revision `smlc_eco` | SIGNOFF OPEN, 26 passed | SIGNOFF FAIL, 26 passed (23 min 55 s) | the same |
| speed grade `smlc_1500` | SIGNOFF OPEN, 25 passed | SIGNOFF FAIL, 25 passed (26 min 1 s) | the same; release 1.2's two bench faults are mended |

The release bars (`signoff run --release`) let no item stay open, so each
level fails them on the same four checks (bench, gatesim, coverage, mutants)
that `make signoff` left open. The own checks passed on every level and the
grade's drop-in check passed. `make handoff` in the same checkout built the
views of the three levels, with timing models within 1 ps of the flat block on
80 arcs each, and the grade's comparison with the base passed (worst -4.39 ps
on 16 tree tables against 5 ps), as in release 1.2. The final DEF and netlist
of the base and the grade keep the sums of releases 1.1 and 1.2, which CI
checks. The commits after `dd5b6cd` add records and documents, and one tidies
the bench's code without changing what any run prints (every run's log the
same at both periods).

## Release 1.2

Release 1.2 is commit `d4aee17`: the two revisions of release 1.1, signed
off again, and the speed grade `smlc_1500`, released **not signed off**
([runs/release-1.2.rst](runs/release-1.2.rst)). The grade has the
strict-priority pick only; the starvation guard is not in it, and the pick's
paths keep +76.7 ps at 0.6667 ns on its layout (the flow's extraction, run
of `88eb01d`, the same layout), which bounds what a guard could take there
later. `make signoff` on a clean checkout of `d4aee17` gave
SIGNOFF PASS for the base and the second revision and left the grade open on
the locked testbench's listed items alone; the release bars (`signoff run
--release`) then gave SIGNOFF PASS for the base (29 checks) and the second
revision (30 checks), and SIGNOFF FAIL for the grade on the same items
(bench, coverage, mutants, gatesim), since the bars let no item stay open
in `signoff/pending`. `make handoff` in the same checkout built the views of
the three levels; the grade's timing models are at its period, and its
comparison with the base's passed.

The grade as a drop-in for the base, from that build:

| item | base `smlc` | grade `smlc_1500` | difference |
|---|---|---|---|
| outline, keep-out, 798 signal and 2 supply pins, 38 M9 straps | | | 1,794 items compared, 0 differ |
| mean `link_clk` insertion delay at the PHY port registers, SS | 270.59 ps | 272.29 ps | +1.70 ps |
| the same at the AXI port registers, SS | 277.60 ps | 275.93 ps | -1.67 ps |
| the same at the PHY port registers, FF | 161.75 ps | 165.44 ps | +3.69 ps |
| the same at the AXI port registers, FF | 167.14 ps | 168.45 ps | +1.31 ps |
| timing models' `link_clk` tree paths, 16 tables | | | -4.39 to -1.03 ps (limit 5 ps) |
| LEF size, pins and pin order | | | 0 differences |
| workload power, estimate | 244.6 mW | 271.5 mW | 349 mA and 388 mA at 0.7 V |

The integration notes give the register values that keep the base's times
at the grade's clock (section Speed grade 1.5 GHz). The base's final DEF and
netlist kept the checksums of release 1.1, and `runs/release-1.2.sha256`
holds those of the base and of the grade, both checked in CI. The commits
after `d4aee17` add the records of the release and that CI step, and change
no source, constraint or layout script of any level. What stays open is
listed in the release record: the grade's items, the mutant M-95, the
reset-assertion crossing taken on its reason, the estimates that rest on the
register files' typical-only Liberty, the thin hold margins, and what
sign-off's notes say its checks leave out.

## Release 1.1

Release 1.1 is commit `e5f7030`. Both revisions passed `make signoff` on a
clean checkout and the release bars (`signoff run --release`: SIGNOFF PASS
on each), and `make handoff` built the views of both in the same checkout
([runs/release-1.1.rst](runs/release-1.1.rst)). The second revision's ECO
added 83 cells and moved none (limit 300), and its final netlist is proved
equal to the patched RTL by sign-off's equiv and rtl checks and by the
equivalence tool. The hand-off now has timing models of scan shift as well as
of function, with the block's derates in every arc. What stays open: the
mutant M-95, which changes no output; the reset-assertion crossing taken on
its reason; the estimates that rest on the register files' typical-only
Liberty; and the known weaknesses in the specification and the hand-off
views' limits in the integration notes.

Release 1.0 (commit `2d70fe6`) signed off the base revision alone
([runs/release-1.0.rst](runs/release-1.0.rst)).

## Targets

Figures from the sign-off runs of `make signoff` on a clean checkout of
`7efd4fe` (release 1.4) unless a cell names another commit.

| target | base revision | second revision | speed grade smlc_1500 |
|---|---|---|---|
| link_clk 1.35 GHz (the speed grade 1.5 GHz) at SS, 0.63 V, 100 C with 5% OCV, 22 ps setup uncertainty | setup +49.8 ps (func, SS); +135 to +574 ps in the other modes and corners | setup +49.8 ps (func, SS); +134 to +574 ps in the other modes and corners | 1.5 GHz: setup +2.8 ps (func, SS); +82 to +512 ps in the other modes and corners |
| hold at FF (and SS, TT), 8 ps uncertainty | +6.3 ps worst, func and shift at FF | +5.8 ps worst, func and shift at FF | +4.9 ps worst, func and shift at FF |
| apb_clk 100 MHz, asynchronous; scan shift 100 MHz | met in both modes at every corner | met in both modes at every corner | met in both modes at every corner |
| modes func and shift, full scan, clock gating | 19,056 scan flops on 8 chains, shift through every chain passes | 19,061 scan flops on 8 chains (the guard's five in chain 2), shift passes | 19,056 scan flops on 8 chains, shift passes |
| PHY 260 ps, AXI 370 ps, APB 4 ns from the mean clock arrival | met; port skew 9.2 ps | met; port skew 9.1 ps | met; port skew 7.0 ps; insertion delay at the port registers within 5 ps of the base's (drop-in check) |
| SLVT at most 28% of cells | 6.0% of 74,102 cells | 6.0% of 74,175 cells | 7.2% of 75,652 cells |
| static IR drop at most 3% per rail, 3 mW per macro (the speed grade 3.33 mW) | 2.95% (20.7 mV), estimate | 2.95% (20.7 mV), estimate | 2.34% (16.4 mV) at 271.5 mW, estimate |
| 3:2 outline from 63% of the core less the keep-out, fixed at RTL freeze | die 210.384 x 140.400 um (29,538 um2, goal 29,530 to 29,545); 64.1% placed | the base's outline, frozen | the base's outline; drop-in check |
| PHY south (west four fifths), AXI north, APB and sideband west; SE keep-out a fifth of the width, no cells, signals on M6 and M7 only | keep-out 42.120 um; floorplan check passes, 1,773 items (2fc3416); frozen by the fix (sign-off frozen check) | the base's pins and keep-out, frozen | the base's pins, keep-out and M9 straps, compared item by item |
| signals on M1 to M7, M8 and M9 power only | met; no signal wire on M1 | met; no signal wire on M1 | met; no signal wire on M1 |
| no global-route overflow in any macro channel; every SRAM pin connected, no violation at macro edges | router violations 0; no opens | router violations 0; no opens | router violations 0; no opens |
| DRC and LVS | both pass, 0 markers beyond stock blocks, the deck on 66 of 330 windows a run; LVS traces metal to the cells' pins, no device extraction | both pass, 0 markers beyond stock blocks | both pass, 0 markers beyond stock blocks |
| pick in one cycle | assertion in sched holds in every bench run | assertion in sched, with the guard's two assertions, holds in every bench run | same RTL |
| retry symbol to first replayed flit at most 8 cycles without contention | bench link_errors: 14 latencies without contention, longest 7 cycles; gate-level runs from four starts pass | the same | the same at 0.6667 ns |
| read_line_cycles at most 5.0 | 5.00 | 5.00 | 5.00 at 0.6667 ns |
| OT entries 48 to 160 | 160 (64,297 cells at netlist freeze) | 160 | 160 |
| coverage 90% of lines and branches; mutants | 98.0% lines, 97.4% branches; mutants 30 of 30 and 19 of 20 (M-95 survives) | 98.0% lines, 97.4% branches; 30 of 30 and 19 of 20 (M-95) | 98.0% lines, 97.4% branches; 30 of 30 and 19 of 20 (M-95) |
| equivalence of the final netlist with the RTL | sign-off equiv against the reference: pass; reference proved equal to the RTL, final proved equal to the reference (own checks, 4181c64); sign-off rtl passes with 109 of 60,456 points on random cycles, not proved | the same; rtl 109 of 60,471 points on random cycles | the same; rtl 105 of 60,456 points on random cycles |
| ECO: at most 300 cells added or moved; macros, grid and clock tree frozen; new flops on existing clock leaves and scan chains | the fix: 250 added, 0 moved, 0 resized, 81 removed against the frozen layout; frozen check passes | the guard on the fixed base: 84 added, 0 moved, 0 resized, 11 removed (334 added against release 1.2's base, with the fix); frozen check passes (ports, pins, pin order, outline, placement, clock tree, M8 and M9) | the fix: 174 added, 0 moved, 76 removed; frozen check passes |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step; OpenROAD, Yosys, Verilator and KLayout; Python
3 with pytest; and the machine's sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. Rumur
(Debian package `rumur`) runs the models and is installed by `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`, three steps at a time (`CI_JOBS`), each on `THREADS` cores: reference-model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow at full size to GDS for the frozen base and the frozen speed grade with the fix carried into each, and the second revision on the fixed base, sign-off's placement, macro, grid, routing and slack checks on each fixed final DEF, its early check on each placed and each fixed routed DEF, the floorplan check, the own checks, the grade's drop-in check and equivalence check, and the frozen final DEF and netlist of the base and of the grade against the checksums of releases 1.1 and 1.2, and the fixed ones and the second revision's against those of release 1.4; step times in `build/signoff/ci_times.txt` |
| `make` | the flow from the RTL at netlist freeze to the routed database in `build/smlc/` |
| `make final image` | fill, the final database, netlist, DEF, SPEF, GDS and the layout picture of the frozen layout |
| `make fix-final fix-image` | the fix carried into the frozen layout as a functional ECO, in `build/smlc_fix/`, with the reference netlist for sign-off, the final views and pictures of the layout and of the changed area |
| `make final LEVEL=smlc_1500`, `make fix-final LEVEL=smlc_1500` | the same for the speed grade, in `build/smlc_1500/` with the threshold swap stage after fill, and in `build/smlc_1500_fix/` |
| `make drop-in LEVEL=smlc_1500` | the grade's floorplan, pins, keep-out and M9 straps against the base's final layout, and its insertion delay at the port registers within 5 ps of the base's at SS and FF |
| `make path-causes`, `make grid-study` | the worst path of each endpoint near failing, sorted by cause; the static drop of the placed grid with a sign-off power report, and candidate strap pitches |
| `make fix-own-checks` | on the fixed level: scan shift through every chain, four-state reset simulation, the targets that sign-off does not measure, and the equivalence checks of the final and of the reference netlist |
| `make signoff` | a clean rebuild of the frozen base and grade, the fix on each and the second revision on the fixed base, to GDS, the whole sign-off run of each, then the own checks of each and the grade's drop-in check |
| `make model` | the Murphi models of the link and of the OT pipeline (outside CI) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator |
| `make eco-final` | the second revision: its patched sources, synthesis, the ECO on the fixed base's routed database, fill and GDS in `build/smlc_eco/`, and the reference netlist for sign-off, kept once it is proved equal to the patched RTL |
| `make eco-bench` | the twelve testbench runs on the second revision's sources |
| `make handoff` | the hand-off views of both revisions and of the speed grade (GDS, LEF, Liberty timing models of function and of scan shift at the slow and fast corners, netlist, SPEF, SDC, pin order) with the model and LEF read-back, and the grade's views compared with the base's; `make handoff-smlc` builds the base alone |
| `make floorplan-image` | the floorplan picture |

`build/` should be a link to a folder outside the checkout; CI starts with
none. A clean CI run of `001522c`, with the fix on both frozen layouts, the
second revision's flow and the checksums of releases 1.1, 1.2 and 1.4, took
1,234 s with `THREADS=4`, three steps at a time
([runs/ci-time.rst](runs/ci-time.rst)). The constrained check of the
extracted layout runs only in `make signoff`. Each stage of the flow reruns only when the content of its inputs
changes. The runs that decided something are recorded in [runs/](runs/),
with their table in [runs/runs.rst](runs/runs.rst).
