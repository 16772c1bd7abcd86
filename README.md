# Enkianthus-SMLC

Enkianthus-SMLC is one port of the serial memory link of a mobile application
processor. It is an AXI4 slave (128-bit data, 40-bit address, 8-bit ID) that
turns reads and writes into packets for a low-power DRAM buffer die on a
four-lane link, keeps every packet in a replay buffer until the die accepts
it, and returns read data and write responses in AXI order. It runs at
1.35 GHz in ASAP7 with 20 register-file macros and about 74,000 placed cells.

![routed layout](runs/layout.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports, registers and
link format in [doc/interface.rst](doc/interface.rst), the floorplan, power
grid and clock trees in [doc/floorplan.rst](doc/floorplan.rst), and chip
integration in [doc/integration.rst](doc/integration.rst). The design review
and what covers each finding are in
[doc/design_review.rst](doc/design_review.rst). The link and the OT pipeline
were model-checked before their RTL; the models and what they found are in
[model/README.rst](model/README.rst).

## Status

The design is **not signed off**. The whole sign-off run of commit
`5e93736` (clean rebuild, `signoff run --record`) passed 27 checks and failed
one, drc, on a single V0.M1.AUX.3 marker at the east edge of the core, which
stands in `signoff/pending` with its cause not yet traced. The project's own
checks passed on the same build. The RTL is frozen at `7c22835` with the
outline below. Commit `6f749e0` only fixes that outline in the flow's
settings (the solved and the fixed core width are equal).

Open: the DRC marker; the functional ECO (starvation guard) and its second
revision; the hand-off views target. Known weaknesses of the design and of
the tests are listed in the specification (section Known weaknesses) and in
the review table. Sign-off takes the reset assertion path of the crossings
(an entry of kind `other`) on its written reason without verifying it. Power
and drop rest on the register files' typical-only Liberty and are estimates.
The bench's twelve runs took 45 s together on a loaded machine, over the
40 s that sign-off suggests.

## Targets

| target | measured | from |
|---|---|---|
| link_clk 1.35 GHz at SS, 0.63 V, 100 C with 5% OCV, 22 ps setup uncertainty | setup slack +21.1 ps (func, SS), +115 to +553 ps in the other mode and corners | sign-off slack, 5e93736 |
| hold at FF (and SS, TT), 8 ps uncertainty | +10.7 ps func FF; +0.7 ps worst (shift, FF) | sign-off slack, 5e93736 |
| apb_clk 100 MHz, asynchronous; scan shift 100 MHz | met in both modes at every corner | sign-off slack, 5e93736 |
| modes func and shift, full scan, clock gating | 19,056 scan flops on 8 chains (only the 14 synchronizer stages and 4 reset-synchronizer flops stay plain); 359 clock gates; shift through every chain passes | targets and scan-shift, 5e93736 |
| PHY 260 ps, AXI 370 ps, APB 4 ns from the mean clock arrival | met; port skew 10.5 ps | sign-off sdc, slack, clocks, 5e93736 |
| SLVT at most 28% of cells | 2.3% of 74,483 cells | own targets check, 5e93736 |
| static IR drop at most 3% per rail, 3 mW per macro | 2.95% (20.7 mV), estimate | sign-off ir, 5e93736 |
| 3:2 outline from 63% of the core less the keep-out | die 210.384 x 140.400 um (29,538 um2); 62.9% at the floorplan, 64.1% placed | floorplan stage and sign-off placement, 5e93736 |
| PHY south (west four fifths), AXI north, APB and sideband west; SE keep-out a fifth of the width, no cells, signals on M6 and M7 only | floorplan check passes (1,772 items) | own floorplan check, 5e93736 |
| signals on M1 to M7, M8 and M9 power only | met | sign-off routing, 5e93736 |
| no global-route overflow in any macro channel; every SRAM pin connected, no violation at macro edges | overflow 0; router violations 0; no opens | flow route stage and sign-off routing, 5e93736 |
| DRC and LVS | LVS passes; DRC 1 marker beyond stock blocks (pending) | sign-off drc, lvs, 5e93736 |
| pick in one cycle | assertion in sched holds in every bench run | bench, 5e93736 |
| retry symbol to first replayed flit at most 8 cycles without contention | 6 cycles pin to pin; 7 to 8 behind a write already sent | bench link_errors (die model's pin check and tx assertions) |
| read_line_cycles at most 5.0 | 5.00 | sign-off goals, 5e93736 |
| OT entries 48 to 160 | 160 (64,277 synthesized cells) | runs/first-synthesis.rst |
| coverage 90% of lines and branches; mutants | 98.6% lines, 97.9% branches; mutants 30 of 30 and 17 of 20 | sign-off coverage, mutants, 5e93736 |
| equivalence of the final netlist with the RTL | proved (sign-off equiv and rtl; own check in 21 s) | sign-off, own equiv, 5e93736 |
| ECO: starvation guard within 300 cells, proved equivalent, signed off | not started | none |

## Building and testing

The project needs the installed synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), which also
says which tool runs each step; OpenROAD, Yosys, Verilator and KLayout; Python
3 with pytest; and the machine's sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS counts as signed off. Rumur
(Debian package `rumur`) runs the models and is installed by `make model`.

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: reference-model tests, sign-off's lock, design, bench and mutant checks, the flow at full size to the final database, sign-off's placement, macro, grid, routing, constraint and slack checks on it, its early check on the placed database, the floorplan check and the own checks |
| `make` | the flow from RTL to the routed database in `build/smlc/` |
| `make final image` | fill, the final database, netlist, DEF, SPEF, GDS and the layout picture |
| `make own-checks` | scan shift through every chain, four-state reset simulation, the targets that sign-off does not measure, and the equivalence check |
| `make signoff` | a clean rebuild, the whole sign-off run, then the own checks |
| `make model` | the Murphi models of the link and of the OT pipeline (outside CI) |
| `make -f tb/bench.mk bench` | the twelve testbench runs in Verilator |

`build/` should be a link to a folder outside the checkout; CI starts with
none. Each stage of the flow reruns only when the content of its inputs
changes. The runs that decided something are recorded in [runs/](runs/),
with their table in [runs/runs.rst](runs/runs.rst).
