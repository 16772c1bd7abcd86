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
[doc/integration.rst](doc/integration.rst) says how to choose one.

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

**No level is signed off in release 1.3.** The bench's die model was mended
to keep the link rules in every state, and with it the bench found a fault
of the block: `smlc` drops a packet-not-accepted that arrives in the flit
right after the fifth copy of a link-response, where rule 5 of the Interface
specification has it answer with a link-request (specification, Known
weaknesses; review row BF-3). The link recovers when the die repeats the
refusal in place of its next status, up to 256 flits later, so the effect is
latency and a double count in `NOT_ACCEPTED`, but run `registers` fails on
it on every level, on the RTL and on both netlists, and the coverage and
mutant checks, which need every run to pass, cannot be measured. The RTL of
the released revisions is not changed for it; a functional change of them
would be a job of its own. Those items are listed in `signoff/pending` for
every level, and every other check passes.

`make signoff` on a clean checkout of `dd5b6cd` rebuilt the three levels to
the final DEF and netlist of release 1.2, byte for byte, and gave SIGNOFF
OPEN for each: the base revision with 25 checks passed, the second revision
with 26, and the speed grade `smlc_1500` with 25, open on bench, coverage,
mutants and gatesim alone, each on the listed items of `registers`; the own
checks passed on each and the grade's drop-in check passed
([runs/release-1.3.rst](runs/release-1.3.rst)). The two bench faults that
kept the grade open in release 1.2 are mended in the bench: the die model's
status spacing at 0.6667 ns (BF-1) and the count of uncontended retries in
`link_errors` from some start states (BF-2); their causes and directed runs
are in [runs/bench-faults-cause.rst](runs/bench-faults-cause.rst) and
[runs/bench-fix.rst](runs/bench-fix.rst).

Every timing, layout, power and equivalence figure below is that of release
1.2 and was repeated by the run of `dd5b6cd`. The base's figures come from
the run of `2fc3416`, which recorded them, and the second revision's from
the run of `348c808`
([runs/excerpts/signoff-eco-record-348c808.txt](runs/excerpts/signoff-eco-record-348c808.txt));
the grade's from the run of `394a05a`
([runs/make-signoff-1.2.rst](runs/make-signoff-1.2.rst)). The RTL is frozen
at `7c22835` with the outline below. The grade is a drop-in: its outline,
pins, keep-out and M9 straps equal the base's, the mean `link_clk` insertion
delay at the PHY and AXI port registers lies within -1.7 to +3.7 ps of the
base's at SS and FF, and its hand-off views match the base's (LEF, pins, pin
order, and the timing models' clock tree paths within 5 ps). How the layout
was closed is in [runs/grade-closure.rst](runs/grade-closure.rst), the
released layout timed at 0.6667 ns before it in
[runs/grade-timed-on-base.rst](runs/grade-timed-on-base.rst), and the grid
below M9 was derived for the grade's current (Floorplan and power grid,
section Speed grade 1.5 GHz).

Until release 1.3 both revisions were signed off: `make signoff` on a clean
checkout of `e5f7030` (release 1.1) and of `d4aee17` (release 1.2) gave
SIGNOFF PASS for the base and the second revision with the bench of those
releases
([runs/make-signoff-1.1.rst](runs/make-signoff-1.1.rst),
[runs/release-1.2.rst](runs/release-1.2.rst)). That bench's die did not
repeat its refusal while error-stopped, so the block's fault stayed hidden.

Sign-off compares the second revision's final netlist with the base's
synthesis netlist carrying the guard's patch, which the equivalence tool
proves equal to the patched RTL before the build keeps it. Against a flat
resynthesis of the patched RTL, the comparison had left three CRC registers
undecided ([runs/eco-reference.rst](runs/eco-reference.rst)). The ECO added
83 cells and moved none, against the limit of 300
([runs/eco-layout.rst](runs/eco-layout.rst)).

Known weaknesses of the design and of the tests are listed in the
specification (section Known weaknesses) and in the review table. Sign-off
takes the reset assertion path of the crossings (an entry of kind `other`)
on its written reason without verifying it. Power and drop rest on the
register files' typical-only Liberty and are estimates. One mutant (M-95 in
the review table) changes no output and survived when mutants were last
judged, with release 1.2's bench; with the mended bench they cannot be
judged while `registers` fails. The worst hold margins
are thin (+6.9, +8.4 and +4.9 ps at FF); the integration notes (section
Hold margins) say where they lie and what a top that times the block flat
should do with a miss.

What sign-off's checks leave out, as its notes in the run of `dd5b6cd` state
([runs/excerpts/make-signoff-dd5b6cd.txt](runs/excerpts/make-signoff-dd5b6cd.txt)),
the same as in the run of `d4aee17`:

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

| target | base revision (not signed off in release 1.3) | second revision (not signed off in release 1.3) | speed grade smlc_1500 (not signed off) |
|---|---|---|---|
| link_clk 1.35 GHz (the speed grade 1.5 GHz) at SS, 0.63 V, 100 C with 5% OCV, 22 ps setup uncertainty | setup +57.1 ps (func, SS); +137 to +574 ps in the other modes and corners (2fc3416) | setup +56.2 ps (func, SS); +135 to +574 ps in the other modes and corners (348c808) | 1.5 GHz: setup +3.2 ps (func, SS); +82 to +512 ps in the other modes and corners (394a05a) |
| hold at FF (and SS, TT), 8 ps uncertainty | +6.9 ps worst, func and shift at FF (2fc3416) | +8.4 ps worst, func and shift at FF (348c808) | +4.9 ps worst, func and shift at FF (394a05a) |
| apb_clk 100 MHz, asynchronous; scan shift 100 MHz | met in both modes at every corner (2fc3416) | met in both modes at every corner (348c808) | met in both modes at every corner (394a05a) |
| modes func and shift, full scan, clock gating | 19,056 scan flops on 8 chains, shift through every chain passes (2fc3416) | 19,061 scan flops on 8 chains (the five new flops in chain 2), shift through every chain passes (e5f7030) | 19,056 scan flops on 8 chains, shift through every chain passes (394a05a) |
| PHY 260 ps, AXI 370 ps, APB 4 ns from the mean clock arrival | met; port skew 9.2 ps (2fc3416) | met; port skew 9.2 ps (348c808) | met; port skew 6.4 ps (394a05a); mean insertion delay at the port registers +1.7 and -1.7 ps at SS, +3.7 and +1.3 ps at FF from the base's (drop-in check, 394a05a) |
| SLVT at most 28% of cells | 5.8% of 73,933 cells (2fc3416) | 5.8% of 74,005 cells (e5f7030) | 7.1% of 75,554 cells (394a05a) |
| static IR drop at most 3% per rail, 3 mW per macro (the speed grade 3.33 mW) | 2.95% (20.7 mV), estimate (2fc3416) | 2.95% (20.7 mV), estimate (348c808) | 2.34% (16.4 mV) at 3.33 mW per macro and 271.5 mW, estimate (394a05a) |
| 3:2 outline from 63% of the core less the keep-out, fixed at RTL freeze | die 210.384 x 140.400 um (29,538 um2, goal 29,530 to 29,545); 64.0% placed (2fc3416) | the base's outline, frozen (348c808) | the base's outline; drop-in check passes (394a05a) |
| PHY south (west four fifths), AXI north, APB and sideband west; SE keep-out a fifth of the width, no cells, signals on M6 and M7 only | keep-out 42.120 um; floorplan check passes, 1,773 items (2fc3416) | the base's pins and keep-out, frozen (348c808) | the base's pins, keep-out and M9 straps, compared item by item, 1,794 items (394a05a) |
| signals on M1 to M7, M8 and M9 power only | met; no signal wire on M1 (2fc3416) | met; no signal wire on M1 (348c808) | met; no signal wire on M1 (394a05a) |
| no global-route overflow in any macro channel; every SRAM pin connected, no violation at macro edges | overflow 0; router violations 0; no opens (2fc3416) | router violations 0; no opens (348c808) | overflow 0; router violations 0; no opens (394a05a) |
| DRC and LVS | both pass, 0 markers beyond stock blocks, the deck on 66 of 330 windows a run; LVS traces metal to the cells' pins, no device extraction (2fc3416) | both pass, 0 markers beyond stock blocks (348c808) | both pass, 0 markers beyond stock blocks (394a05a) |
| pick in one cycle | assertion in sched holds in every bench run (2fc3416) | assertion in sched, with the guard's own two assertions, holds in every bench run (348c808) | same RTL; the pick's paths keep +77 ps at 0.6667 ns (88eb01d) |
| retry symbol to first replayed flit at most 8 cycles without contention | 6 cycles pin to pin; 7 to 8 behind a write already sent; bench link_errors measured 14 latencies without contention, longest 7 cycles, and the gate-level runs 10 to 17 from every start, all within 8 (dd5b6cd) | same RTL path; the same in the gate-level runs (dd5b6cd) | same RTL path; 10 to 17 latencies without contention on both netlists from every start, within 8; the grade's final netlist from seed 2, which measured four in release 1.2, measured 10 (dd5b6cd) |
| read_line_cycles at most 5.0 | 5.00 (2fc3416) | 5.00 (348c808) | 5.00 at 0.6667 ns (394a05a) |
| OT entries 48 to 160 | 160 (64,297 synthesized cells, d4aee17) | 160 | 160 |
| coverage 90% of lines and branches; mutants | not measured with the mended bench: run registers fails on the block's dropped refusal (BF-3, signoff/pending, dd5b6cd); with release 1.2's bench 97.9% lines, 97.3% branches, mutants 30 of 30 and 19 of 20 (2fc3416) | not measured with the mended bench (BF-3, dd5b6cd); with release 1.2's bench 97.9% lines, 97.3% branches, mutants 30 of 30 and 19 of 20 (348c808) | not measured: run registers fails on BF-3 (dd5b6cd), as it stopped on the die model's fault in release 1.2 |
| equivalence of the final netlist with the RTL | proved (sign-off equiv; own check in 24 s) (2fc3416); sign-off rtl passes with 109 of 60,456 points on random cycles, not proved (d4aee17) | proved against the patched RTL (sign-off equiv, 19,082 of 19,082 registers) (348c808); own checks of the final and the reference netlist pass (e5f7030); sign-off rtl passes with 109 of 60,471 points on random cycles, not proved (d4aee17) | proved (sign-off equiv; own check, 394a05a); sign-off rtl passes with 105 of 60,456 points on random cycles, not proved (d4aee17) |
| ECO: at most 300 cells added or moved; macros, grid and clock tree frozen; new flops on existing clock leaves and scan chains | none (base) | 83 added, 0 moved, 0 resized, 11 removed; frozen check passes (ports, pins, pin order, outline, placement, clock tree, M8 and M9) (348c808) | none (base revision, strict-priority pick) |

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
none. A clean CI run of `4ea0656`, with the speed grade's steps and the
checksums of releases 1.1 and 1.2, took 1,226 s with `THREADS=4`, three steps
at a time, its function step ending open on the listed `registers` item alone
([runs/ci-time.rst](runs/ci-time.rst)). The constrained check of the
extracted layout runs only in `make signoff`. Each stage of the flow reruns only when the content of its inputs
changes. The runs that decided something are recorded in [runs/](runs/),
with their table in [runs/runs.rst](runs/runs.rst).
