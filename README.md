# Enkianthus-SMLC

Enkianthus-SMLC is one port of the serial memory link of a mobile application
processor. It is an AXI4 slave (128-bit data, 40-bit address, 8-bit ID) that
turns reads and writes into packets for a low-power DRAM buffer die on a
four-lane link, keeps every packet in a replay buffer until the die accepts
it, and returns read data and write responses in AXI order. It runs at
1.35 GHz in ASAP7 with 20 register-file macros and about 75,000 placed cells,
and a speed grade of the base revision runs the same RTL at 1.5 GHz.

![floorplan](runs/floorplan.png)

The floorplan: register-file pairs (pin edge dark) in the north and south
bands with their channels (hatched), the keep-out in the southeast,
standard-cell density in green and the pins of each edge. `make
floorplan-image` draws it from the final DEF; `runs/floorplan.png` is that
picture from a build of release 1.7 with the release's checksums. The routed
layouts of the clean build of `make signoff` of commit `a3a8a4c` are in [runs/layout.png](runs/layout.png)
and [runs/layout-1500.png](runs/layout-1500.png).

The block is delivered in two revisions. The base revision picks the next
packet by strict priority of the four class queues. The second revision adds
a starvation guard to the pick (Interface specification, section Second
revision) as a functional ECO on the base revision's routed database: the
change is a patch in [eco/](eco/), and the ECO's scripts are in `flow/eco*`.
[doc/integration.rst](doc/integration.rst) says how to choose one.

The speed grade `smlc_1500` lays the base revision's RTL out again for
`link_clk` at 0.6667 ns (`make LEVEL=smlc_1500`; its settings are in
`flow/smlc_1500.mk` and `flow/smlc_1500.tcl`). It is a drop-in for the base:
the same outline, keep-out, signal pins, M9 supply straps and view set, and
the same `link_clk` insertion delay at the port registers within 5 ps. It has
the strict-priority pick only; the starvation guard is not in it.

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
link format in [doc/interface.rst](doc/interface.rst), the floorplan, power
grid and clock trees in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration and the hand-off views in [doc/integration.rst](doc/integration.rst).
The design review and what covers each finding are in
[doc/design_review.rst](doc/design_review.rst). The link and the OT pipeline
were model-checked before their RTL; the models and what they found are in
[model/README.rst](model/README.rst).

## Status

**Release 1.7 signs off all three levels.** `make signoff` of `a3a8a4c` in a
clean clone, with `SIGNOFF_FLAGS=--record`, rebuilt the base `smlc`, the
second revision `smlc_eco` and the speed grade `smlc_1500` and gave each
SIGNOFF PASS in one run, with the own checks and the grade's drop-in check
passing; the release bars (`--release`) then passed on all three (29, 30 and 29 passed)
([runs/release-1.7.rst](runs/release-1.7.rst)). `signoff/pending` lists no
sign-off item; it holds one of the project's own misses on the grade (below).

Release 1.7 mends two faults of release 1.6 (review rows RF-9 and RF-10).
When a corrupted flit each way stopped both receivers while no packet was
outstanding, each side ignored the other's refusal and nothing could time
out, so the link stayed stopped and the port never reached standby. `smlc`
now sends link-request after `TIMEOUT` cycles in error-stopped, and the
link recovers by itself. The simulation assertions on the resend stopped the
bench when a link-response went ahead of a resend that waited behind a
write, an order that the requirement allows; they now bound that order at
13 cycles, which the documents give. The directed parts `both_stopped` and
`response_behind_write` fail on release 1.6's RTL and pass on the mend
([runs/stopped-recovery.rst](runs/stopped-recovery.rst)), and the link
model has the new rule with a configuration that shows the fault without it
([model/README.rst](model/README.rst)).

Every level is laid out again from `rtl/` ([runs/layout-1.7.rst](runs/layout-1.7.rst)),
and the second revision's ECO runs on the new base. The grade's global
routing now ends without overflow, and the floorplan check's scan trace was
mended to follow the clock inverters that repair put on a chain. The
functional ECO that carried release 1.4's link fix into the layouts of
release 1.2 (`eco/fix.mk`, `eco/fix/`) stays in the tree outside the build
and runs at release 1.4 (`001522c`).

What is not met, and the known weaknesses:

- The grade's hand-off views differ from the base's in 6 of 16 clock tree
  tables by more than 5 ps (the largest clock tree path up to 11.7 ps
  shorter at FF). The mean arrival at the port registers, which the drop-in
  check holds to 5 ps, passes (+0.3, +2.9, -1.0 and +0.1 ps).
- One mutant (M-95 in the review table) changes no output and survives on
  every level.
- The testbench's die checks same-ID read order by tags, and where two IDs
  read the same lines it can take one ID's line for the other's: `link_reset`
  fails that check at some `apb_clk` phases and seeds (3 of 96 on release
  1.4's RTL and bench). The runs that sign-off and CI make pass. It is
  listed in the record of the W beat and power exit faults, not mended.
- The second part of the power-exit mend of release 1.5 (an exit ignores an
  acknowledgement sampled before the withdrawal) is not caught by the bench
  alone, since the one-cycle blip it removes shows only in `LINK_STATUS` and
  `pwr_resume`.
- After a late rewind `smlc` can still send a packet again before the die's
  acceptance of it arrives; the die refuses it, which costs one more
  recovery (specification, Known weaknesses).
- The directed part `response_behind_write` depends on the timing of the
  outbound stream; a change there makes it fail on its order checks, and its
  hit must then be set again. The die's retry check takes a write header up
  to 5 cycles after the packet-retry as one that holds the resend back,
  where the Interface specification says 3.
- A stage of the flow writes its stamp before its script runs, so a stage
  stopped part way leaves a stamp over an older database; a build that runs
  to its end is not affected ([runs/layout-1.7.rst](runs/layout-1.7.rst)).
- Known weaknesses of the design are listed in the specification (section
  Known weaknesses) and in the review table; the link review's LE-4
  (sequences sent while the power state is not active) breaks no rule and is
  listed, not changed. Sign-off takes the reset assertion path of the
  crossings (an entry of kind `other`) on its written reason without
  verifying it. Power and drop rest on the register files' typical-only
  Liberty and are estimates. The worst hold margins are +6.9, +6.9 and +10.0 ps at FF;
  the integration notes (section Hold margins) say where they lie.

What sign-off's checks leave out, as its notes in the run of `a3a8a4c` state
([runs/excerpts/make-signoff-a3a8a4c.txt](runs/excerpts/make-signoff-a3a8a4c.txt)):

- DRC runs the deck on 66 of the die's 330 windows in a run, drawn by the
  sign-off command, and does not judge the markers of the 14 rules (16 on
  the grade) that the kit's stock blocks break too; a zero covers those
  windows only.
- The kit has no LVS deck: the check traces the GDS's metal and vias to the
  cells' pins and extracts no device, and the register files are black boxes
  taken as their LEF pins.
- The equivalence checks compare the function with `scan_en` at 0 and leave
  the scan outputs out; the scan path is run instead by the own scan-shift
  simulation through every chain. Sign-off's rtl check rests 107 of 60,486
  compare points (107 of 60,501 on the second revision, 102 of 60,486 on the
  grade) on 20,000 random cycles rather than a proof; the own equivalence
  check passes only when the equivalence tool ends with a proof.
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

## Release 1.7

Release 1.7 is the commit that adds these records on top of `a3a8a4c`: the
recovery and assertion mends, every level laid out again, and **all three
levels signed off**. Its checksums are in `runs/release-1.7.sha256`, which CI
holds the rebuilt levels to.

| level | `make signoff` with `--record` | release bars (`--release`) | own checks in `make signoff` |
|---|---|---|---|
| base `smlc` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | PASS (direct proof of the final netlist, 19 s) |
| second revision `smlc_eco` | SIGNOFF PASS, 29 passed; 101 added, 0 moved | SIGNOFF PASS, 30 passed | PASS |
| speed grade `smlc_1500` | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed | PASS; drop-in PASS |

`make handoff` built the views of the three levels on layouts with the
release's checksums: the LEF read-back passed on each, and the timing models
agreed with the flat block within 1 ps on 80 arcs each. The grade's
comparison with the base failed on 6 of its 16 clock tree tables
(integration notes, Hand-off views;
[runs/excerpts/handoff-a3a8a4c.txt](runs/excerpts/handoff-a3a8a4c.txt)).

## Earlier releases

Each release is rebuilt from its own commit, and its record gives its runs.

- Release 1.6 (`8c0398e`, [runs/release-1.6.rst](runs/release-1.6.rst)):
  the replay mend of RF-8, every level laid out again from the RTL; SIGNOFF
  PASS on all three levels.

- Release 1.5 (`bcfb7b9`, [runs/release-1.5.rst](runs/release-1.5.rst)):
  seven faults of release 1.4 mended, every level laid out again from the
  RTL; SIGNOFF PASS on all three levels.
- Release 1.4 (`001522c`, [runs/release-1.4.rst](runs/release-1.4.rst)):
  the link event review's fix carried into the layouts of release 1.2 as a
  functional ECO (250 cells added on the base, 174 on the grade), the second
  revision on the fixed base; SIGNOFF PASS on all three levels.
- Release 1.3 (`dd5b6cd`, [runs/release-1.3.rst](runs/release-1.3.rst)):
  the layouts of release 1.2 with a mended bench, which found the dropped
  packet-not-accepted BF-3; no level signed off.
- Release 1.2 (`d4aee17`, [runs/release-1.2.rst](runs/release-1.2.rst)):
  the two revisions signed off again and the speed grade added, the grade
  not signed off on the locked testbench's items.
- Release 1.1 (`e5f7030`, [runs/release-1.1.rst](runs/release-1.1.rst)):
  both revisions signed off, with the hand-off views.
- Release 1.0 (`2d70fe6`, [runs/release-1.0.rst](runs/release-1.0.rst)):
  the base revision signed off alone.

## Targets

Figures from the whole sign-off runs with `--record` of `make signoff` in a
clean checkout of `a3a8a4c` (release 1.7,
[runs/release-1.7.rst](runs/release-1.7.rst)), and from the own checks and
drop-in check of that `make signoff`, unless a cell names another commit.
Closed: every sign-off check on every level. Open: the grade's hand-off
comparison, listed in `signoff/pending` under a key of the project's own.

| target | base revision | second revision | speed grade smlc_1500 |
|---|---|---|---|
| link_clk 1.35 GHz (the speed grade 1.5 GHz) at SS, 0.63 V, 100 C with 5% OCV, 22 ps setup uncertainty | setup +35.5 ps (func, SS); +129 to +586 ps in the other modes and corners | setup +35.5 ps (func, SS); +129 to +586 ps in the other modes and corners | 1.5 GHz: setup +25.9 ps (func, SS); +86 to +515 ps in the other modes and corners |
| hold at FF (and SS, TT), 8 ps uncertainty | +6.9 ps worst, func and shift at FF | +6.9 ps worst, func and shift at FF | +10.0 ps worst, func and shift at FF |
| apb_clk 100 MHz, asynchronous; scan shift 100 MHz | met in both modes at every corner | met in both modes at every corner | met in both modes at every corner |
| modes func and shift, full scan, clock gating | 19,066 scan flops on 8 chains, shift through every chain passes | 19,071 scan flops on 8 chains (the guard's five in chain 3), shift passes | 19,066 scan flops on 8 chains, shift passes |
| PHY 260 ps, AXI 370 ps, APB 4 ns from the mean clock arrival | met; port skew 11.4 ps | met; port skew 11.4 ps | met; port skew 10.6 ps; insertion delay at the port registers within 5 ps of the base's (+0.3 and +2.9 ps at the PHY and AXI registers at SS, -1.0 and +0.1 ps at FF) |
| SLVT at most 28% of cells | 3.6% of 75,831 cells | 3.7% of 75,905 cells | 7.4% of 76,802 cells |
| static IR drop at most 3% per rail, 3 mW per macro (the speed grade 3.33 mW) | 2.95% (20.6 mV) at 245.2 mW, estimate | 2.95% (20.6 mV) at 245.2 mW, estimate | 2.34% (16.4 mV) at 272.8 mW, estimate |
| 3:2 outline from 63% of the core less the keep-out, fixed at RTL freeze | die 210.384 x 140.400 um (29,538 um2, goal 29,530 to 29,545); 64.5% placed | the base's outline, frozen | the base's outline; drop-in check |
| PHY south (west four fifths), AXI north, APB and sideband west; SE keep-out a fifth of the width, no cells, signals on M6 and M7 only | keep-out 42.120 um; floorplan check passes (`make check`) | the base's pins and keep-out, frozen | the base's pins, keep-out and M9 straps, compared item by item (1,794 items) |
| signals on M1 to M7, M8 and M9 power only | met; no signal wire on M1 | met; no signal wire on M1 | met; no signal wire on M1 |
| no global-route overflow in any macro channel; every SRAM pin connected, no violation at macro edges | no overflow; router violations 0; no opens | the base's routes; router violations 0; no opens | no overflow; router violations 0; no opens |
| DRC and LVS | both pass, 0 markers beyond stock blocks, the deck on 66 of 330 windows a run; LVS traces metal to the cells' pins, no device extraction | both pass, 0 markers beyond stock blocks | both pass, 0 markers beyond stock blocks |
| pick in one cycle | assertion in sched holds in every bench run | assertion in sched, with the guard's two assertions, holds in every bench run | same RTL |
| retry symbol to first replayed flit at most 8 cycles without contention | bench link_errors measures the latencies without contention, and 13 cycles where a link-response sequence goes first (`response_behind_write`); gate-level runs from four starts pass | the same | the same at 0.6667 ns |
| read_line_cycles at most 5.0 | 5.00 | 5.00 | 5.00 at 0.6667 ns |
| OT entries 48 to 160 | 160 (65,092 cells in synthesis) | 160 | 160 |
| coverage 90% of lines and branches; mutants | 99.2% lines, 98.4% branches (the grade, at its period: 98.4% and 97.5%); mutants 30 of 30 and 19 of 20 in control logic (M-95 survives) | 99.2% and 98.4%; the same mutants | the same |
| equivalence of the final netlist with the RTL | sign-off equiv and rtl pass (107 of 60,486 points on random cycles, not proved); the own check proves the final netlist equal to the RTL | sign-off equiv against the reference netlist and rtl pass (107 of 60,501 points on random cycles); reference proved equal to the patched RTL, final proved equal to the reference | as the base; rtl 102 of 60,486 points on random cycles |
| ECO: at most 300 cells added or moved; macros, grid and clock tree frozen; new flops on existing clock leaves and scan chains | | the guard: 73 gates and 5 flops, 101 cells added, 0 moved, 0 resized, 27 removed; frozen check passes (ports, pins, pin order, outline, placement, clock tree, M8 and M9) | |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step; OpenROAD, Yosys, Verilator and KLayout; Python
3 with pytest; and the machine's sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. Rumur
(Debian package `rumur`) runs the models and is installed by `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`, three steps at a time (`CI_JOBS`), each on `THREADS` cores: reference-model tests, sign-off's lock, design, bench, coverage and mutant checks, the flow at full size to GDS for the base, the speed grade and the second revision, sign-off's placement, macro, grid, routing and slack checks on the final DEF of the base and the grade, its early check on their placed and routed DEFs, the floorplan check, the own checks, the grade's drop-in and equivalence checks, and the final DEF and netlist of the three levels against the checksums of release 1.7 (`runs/release-1.7.sha256`); step times in `build/signoff/ci_times.txt` |
| `make` | the flow from the RTL to the routed database in `build/smlc/` |
| `make final image` | fill, the final database, netlist, DEF, SPEF, GDS and the layout picture |
| `make final LEVEL=smlc_1500` | the same for the speed grade, in `build/smlc_1500/`, with the threshold swap stage after fill |
| `make port-latency` | the base's mean `link_clk` arrival at the PHY and AXI port registers as the grade's swap stage measures it, which gives the grade's targets |
| `make drop-in LEVEL=smlc_1500` | the grade's floorplan, pins, keep-out and M9 straps against the base's final layout, and its insertion delay at the port registers within 5 ps of the base's at SS and FF |
| `make path-causes`, `make grid-study` | the worst path of each endpoint near failing, sorted by cause; the static drop of the placed grid with a sign-off power report, and candidate strap pitches |
| `make own-checks` | scan shift through every chain, four-state reset simulation, the targets that sign-off does not measure, and the equivalence check of the final netlist |
| `make signoff` | a clean rebuild of the base, the second revision and the grade to GDS, the whole sign-off run of each, then the own checks of each and the grade's drop-in check; `SIGNOFF_FLAGS=--release` applies the release bars in the same runs |
| `make model` | the Murphi models of the link and of the OT pipeline (outside CI) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator |
| `make eco-final` | the second revision: its patched sources, synthesis, the ECO on the base's routed database, fill and GDS in `build/smlc_eco/`, and the reference netlist for sign-off, kept once it is proved equal to the patched RTL |
| `make eco-bench` | the twelve testbench runs on the second revision's sources |
| `make handoff` | the hand-off views of both revisions and of the speed grade (GDS, LEF, Liberty timing models of function and of scan shift at the slow and fast corners, netlist, SPEF, SDC, pin order) with the model and LEF read-back, and the grade's views compared with the base's; `make handoff-smlc` builds the base alone |
| `make floorplan-image` | the floorplan picture |

`build/` should be a link to a folder outside the checkout; CI starts with
none. A clean CI run of `f72c5bf`, whose flow and checks are those of
`a3a8a4c` with the checksums of release 1.7, took 1,137 s with `THREADS=4`,
three steps at a time, and every step passed. The constrained check of the extracted layout runs only in
`make signoff`. Each stage of the flow reruns only when the content of its
inputs changes. The runs that decided something are recorded in
[runs/](runs/), with their table in [runs/runs.rst](runs/runs.rst).
