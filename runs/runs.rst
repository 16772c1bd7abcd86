Runs
====

Each row is a run of the flow at full size. WNS, TNS and hold are the slow
corner's setup and the fast corner's hold in ps, from the flow's timer unless
the row says sign-off; overflow is global-route overflow in tracks; DRC is the
router's violation count; area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - commit
     - run
     - stage reached
     - cells
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - 83b8625
     - first flow, 128 entries
     - placement repair
     - 59,164
     - +39.1
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - first-synthesis.rst
   * - 83b8625
     - first flow, 128 entries
     - detailed route
     - not recorded
     - +13.7 (global route)
     - 0
     - +4.8
     - 257
     - 1,698
     - not recorded
     - routing-closure.rst
   * - 6a645fb
     - 160 entries, corrected register-file views
     - final and GDS
     - 74,689
     - +24.1 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 12,823
     - routing-closure.rst
   * - 805fdb1
     - first whole sign-off run, clean rebuild
     - sign-off
     - 74,689
     - +28.1 (sign-off)
     - 0
     - -4.4 in shift (sign-off)
     - 0
     - 0 router, 699 deck
     - 12,781
     - signoff-805fdb1.rst
   * - 5e93736
     - whole sign-off run with --record, clean rebuild
     - sign-off
     - 74,483
     - +21.1 (sign-off)
     - 0
     - +0.7 (sign-off, shift at FF)
     - 0
     - 0 router, 1 deck
     - 12,818
     - signoff-5e93736.rst
   * - 630e20e
     - trial layout: keep-out 42.120 um, router from M2 (the route change of ea76955)
     - final and GDS
     - 73,898
     - +37.9 (sign-off)
     - 0
     - -0.4 (sign-off, shift at FF, ``scan_in[6]``)
     - 0
     - 0 router, 0 deck
     - 12,744
     - drc-trace.rst, keepout.rst
   * - ea76955
     - trial layout with the scan input buffers
     - final and GDS
     - 73,933
     - +57.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799
     - keepout.rst
   * - 2fc3416
     - whole sign-off run with --record, clean clone: SIGNOFF PASS
     - sign-off
     - 73,933
     - +57.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799
     - signoff-2fc3416.rst
   * - aeae1ab
     - second revision: ECO on the base layout, whole sign-off run with --record, clean clone
     - sign-off
     - 74,005
     - +56.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,807
     - eco-layout.rst, signoff-eco-aeae1ab.rst
   * - 2d70fe6
     - make signoff on a clean checkout, both revisions: PASS (base), OPEN (second, tool item)
     - sign-off
     - 73,933 and 74,005
     - +57.1 and +56.2 (sign-off)
     - 0
     - +6.9 and +8.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799 and 12,807
     - make-signoff-2d70fe6.rst
   * - 2d70fe6
     - release bars (--release) on both revisions: PASS (base), FAIL (second, on its open tool item)
     - sign-off
     - 73,933 and 74,005
     - +57.1 and +56.2 (sign-off)
     - 0
     - +6.9 and +8.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799 and 12,807
     - release-1.0.rst
   * - 348c808
     - second revision against the reference netlist: --only equiv, rtl, size, frozen, then the whole sign-off run with --record: SIGNOFF PASS
     - sign-off
     - 74,005
     - +56.2 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,807
     - eco-reference.rst
   * - e5f7030
     - make signoff on a clean checkout, both revisions: PASS (base), PASS (second)
     - sign-off
     - 73,933 and 74,005
     - +57.1 and +56.2 (sign-off)
     - 0
     - +6.9 and +8.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799 and 12,807
     - make-signoff-1.1.rst
   * - e5f7030
     - release bars (--release) on both revisions: PASS (base), PASS (second); hand-off views of both
     - sign-off
     - 73,933 and 74,005
     - +57.1 and +56.2 (sign-off)
     - 0
     - +6.9 and +8.4 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799 and 12,807
     - release-1.1.rst, handoff-models.rst

   * - 4b24d87
     - released base layout timed at 0.6667 ns with the speed grade's constraints: sign-off --only slack
     - sign-off
     - 73,933
     - -16.9 (sign-off)
     - -121
     - +6.9 (sign-off)
     - 0
     - 0 router
     - 12,799
     - grade-timed-on-base.rst
   * - 4b24d87 and after (working tree)
     - speed grade run 1: the base's settings at 666.7 ps
     - final
     - 75,117
     - -24.6
     - -1,473
     - +11.1
     - 1 edge
     - 0 router
     - 12,848
     - grade-closure.rst
   * - 4b24d87 and after (working tree)
     - speed grade runs 2 to 6: M5 straps at 2.7 um, swap stage, repair margins, trunk sizing, late clock for axi_rready
     - final
     - 74,893 to 75,338
     - -23.1 to -0.4
     - -1,114 to -0.4
     - +6.5 to +10.6
     - 1 to 2 edges
     - 0 router
     - 12,849 to 12,901
     - grade-closure.rst
   * - 20896f6
     - speed grade with timing-driven placement: whole sign-off run with --record: FAIL (port skew 36.0 ps of 33.3; bench, coverage, mutants, gatesim on the testbench fault)
     - sign-off
     - 75,879
     - +11.0 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,875
     - grade-closure.rst
   * - f5000c9
     - speed grade, axi_rready registers clocked later by a BUFx12: whole sign-off run with --record: OPEN (bench, coverage, mutants, gatesim on the testbench fault)
     - sign-off
     - 75,321
     - +17.7 (sign-off)
     - 0
     - +6.2 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,832
     - grade-closure.rst

   * - f5000c9 (working tree)
     - speed grade runs 14 and 15: no later clock for axi_rready; BUFx16f on the root alone
     - final
     - 75,740 and 75,662
     - +10.2 and +5.7
     - 0
     - +7.3 and +7.7
     - 0
     - 0 router
     - 12,850 and 12,849
     - grade-closure.rst
   * - 88eb01d
     - speed grade run 16: the root kept as the base's BUFx12, BUFx16f on the level below; sign-off --only slack: PASS; hand-off comparison with the base: pass
     - final
     - 75,554
     - +3.2 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0 router
     - 12,848
     - grade-closure.rst
   * - 394a05a
     - make signoff on a clean checkout, three levels: PASS (base), PASS (second), FAIL (speed grade: bench, coverage, mutants and gatesim on the locked testbench, one gatesim run not yet listed)
     - sign-off
     - 73,933, 74,005 and 75,554
     - +57.1, +56.2 and +3.2 (sign-off)
     - 0
     - +6.9, +8.4 and +4.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799, 12,807 and 12,848
     - make-signoff-1.2.rst
   * - d4aee17
     - release 1.2: make signoff on a clean checkout, three levels: PASS (base), PASS (second), OPEN (speed grade, on the listed items of the locked testbench alone); release bars PASS (base), PASS (second), FAIL (speed grade, on the same listed items, since the bars let none stay open); make handoff of the three levels and the grade's comparison with the base: pass
     - sign-off
     - 73,933, 74,005 and 75,554
     - +57.1, +56.2 and +3.2 (sign-off)
     - 0
     - +6.9, +8.4 and +4.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799, 12,807 and 12,848
     - release-1.2.rst
   * - 6537deb
     - cause of the grade's two bench faults, traced on release 1.2's bench: the die model starves its status behind forced flits and does not repeat its refusal while error-stopped (rules 5 and 10); the block drops a refusal right after a link-response (rule 5); link_errors asks five retries of a random phase that gives four from some starts
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-faults-cause.rst
   * - e725c5a
     - mended bench: directed status spacing fails on release 1.2's die at 0.7407 and 0.6667 ns and passes; link_errors from seeds 17 and 48 fails on release 1.2's bench at both and passes; registers fails at both on the block's dropped refusal; 96 phase runs: 88 pass, registers fails at each phase on the same; gate-level link_errors 10 to 17 latencies on every level and start
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - bench-fix.rst
   * - dd5b6cd
     - make signoff on a clean checkout, three levels: OPEN (base, 25 passed), OPEN (second, 26), OPEN (speed grade, 25), each on bench, gatesim, coverage and mutants, on the listed block fault in registers alone; own checks and drop-in pass; final DEF and netlist sums of release 1.2
     - sign-off
     - 73,933, 74,005 and 75,554
     - +57.1, +56.2 and +3.2 (sign-off)
     - 0
     - +6.9, +8.4 and +4.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799, 12,807 and 12,848
     - release-1.3.rst
   * - dd5b6cd
     - release 1.3: release bars FAIL on all three levels (25, 26 and 25 passed), each on bench, gatesim, coverage and mutants on the block's dropped refusal in registers alone; make handoff of the three levels and the grade's comparison with the base: pass
     - sign-off
     - 73,933, 74,005 and 75,554
     - +57.1, +56.2 and +3.2 (sign-off)
     - 0
     - +6.9, +8.4 and +4.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,799, 12,807 and 12,848
     - release-1.3.rst
   * - 9cb8a36
     - RTL fix of the link event review, bench only (Verilator): 106 of 106 runs pass (12 runs, 2 periods, 4 apb_clk phases, and the directed parts alone), 74 on release 1.3's RTL; four-state simulator 96 of 96
     - bench
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - link-fix.rst
   * - 0eb22b9
     - fix ECO on the frozen base: 108 patch gates, 142 repair buffers, 81 gates removed, none moved; reference proved
     - final
     - 74,102
     - +43.1
     - 0
     - +11.1
     - 0
     - 0
     - 12,813
     - fix-eco.rst
   * - 0eb22b9
     - fix ECO on the frozen grade: 113 patch gates, 57 repair buffers, 76 removed, none moved; reference proved
     - final
     - 75,652
     - +3.2
     - 0
     - +9.3
     - 0
     - 0
     - 12,857
     - fix-eco.rst
   * - 2fa2db4
     - second revision on the fixed base, patch found against a synthesis of the fixed RTL with the guard: 74 gates, two copied cones, -618 ps before repair; repair resized 3,117 and moved 168; 392 added and moved, over the limit, stopped
     - route
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - fix-eco.rst
   * - 0eb22b9
     - second revision on the fixed base, patch found against the frozen layout and carried by name: 48 gates, 5 flops, 11 nets, 84 added, none moved
     - final
     - 74,175
     - +43.1
     - 0
     - +11.1
     - 0
     - 0
     - 12,820
     - fix-eco.rst
   * - 7efd4fe
     - release 1.4: make signoff from a clean checkout, SIGNOFF PASS on smlc, smlc_eco and smlc_1500 (30 passed each); own checks undecided on the direct proofs, passed with the two-step proof at 001522c; drop-in pass
     - sign-off
     - 74,102, 74,175 and 75,652
     - +49.8, +49.8 and +2.8 (sign-off)
     - 0
     - +6.3, +5.8 and +4.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,813, 12,821 and 12,857
     - release-1.4.rst
   * - 001522c
     - release 1.4: release bars SIGNOFF PASS on all three levels (30 passed each); make handoff of the three levels and the grade's comparison with the fixed base: pass; CI 1,234 s
     - sign-off
     - 74,102, 74,175 and 75,652
     - +49.8, +49.8 and +2.8 (sign-off)
     - 0
     - +6.3, +5.8 and +4.9 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,813, 12,821 and 12,857
     - release-1.4.rst

   * - 88bf375
     - trial: release 1.4's RTL laid out again, base
     - final
     - 74,284
     - +22.4 (sign-off +32.5)
     - 0
     - +9.3 (sign-off +8.3)
     - 2 edges
     - 0
     - 12,772
     - layout-1.5.rst
   * - 88bf375
     - trial: release 1.4's RTL laid out again, grade; port registers 13 to 22 ps early
     - final
     - 77,023
     - +17.4 (sign-off +7.5)
     - 0
     - +12.2 (sign-off +11.6)
     - 2 edges
     - 0
     - 12,962
     - layout-1.5.rst
   * - 807dfa5
     - the mended RTL, base
     - final
     - 74,720
     - +23.7
     - 0
     - +9.6
     - 0
     - 0
     - 12,843
     - layout-1.5.rst
   * - 807dfa5
     - the mended RTL, grade with the trunk level; port registers 4 to 10 ps early
     - final
     - 76,199
     - +16.1
     - 0
     - +5.6
     - 1 edge after the repair
     - 0
     - 12,955
     - layout-1.5.rst
   * - 807dfa5 (working tree)
     - grade trials: one or two BUFx16f under the root, the base's tree; M4 or M2 at 15%
     - final
     - 76,165 to 76,536
     - +1.5 to +15.2
     - 0
     - +9.2 to +11.2
     - 1 edge
     - 0
     - 12,915 to 12,968
     - layout-1.5.rst
   * - b5f15b7
     - second revision on the new base: 68 gates, 5 flops, 116 added, none moved
     - final
     - 74,815
     - +18.1
     - 0
     - +9.6
     - 0
     - 0
     - 12,853
     - layout-1.5.rst
   * - e0d6240
     - grade with the base's tree and the swap within 10 ps: 143 cells to SLVT; drop-in pass
     - final
     - 76,401
     - +8.9
     - 0
     - +10.1
     - 1 edge
     - 0
     - 12,957
     - layout-1.5.rst
   * - bcfb7b9
     - make signoff from a clean clone, base: SIGNOFF FAIL on record alone (figures of release 1.1), 28 passed; stopped
     - sign-off
     - 74,720
     - +21.8 (sign-off)
     - 0
     - +10.3 (sign-off)
     - 0
     - 0 router, 0 deck
     - 12,843
     - release-1.5.rst
   * - bcfb7b9
     - whole sign-off runs with --record on the layouts of make signoff: SIGNOFF PASS on smlc, smlc_1500 and smlc_eco (28, 28 and 29 passed); own checks and drop-in pass
     - sign-off
     - 74,720, 76,401 and 74,815
     - +21.8, +15.2 and +20.6 (sign-off)
     - 0
     - +10.3, +9.9 and +9.5 (sign-off)
     - 0, 1 edge (grade) and 0
     - 0 router, 0 deck
     - 12,843, 12,957 and 12,853
     - release-1.5.rst
   * - bcfb7b9
     - release bars (--release) with the recorded figures: SIGNOFF PASS on smlc, smlc_eco and smlc_1500 (29, 30 and 29 passed)
     - sign-off
     - the same
     - the same
     - 0
     - the same
     - the same
     - 0 router, 0 deck
     - the same
     - release-1.5.rst
   * - 8c007b3
     - the replay mend laid out again, base
     - final
     - 74,092
     - +7.8 (sign-off ``--only`` +6.0)
     - 0
     - +9.1 (sign-off +7.6)
     - 0
     - 0
     - 12,820
     - layout-1.6.rst
   * - 8c007b3
     - second revision on the new base: reference netlist not proved (inconclusive, the patch dropped a queue bypass); stopped
     - ECO patch
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - layout-1.6.rst
   * - 8c007b3
     - grade on the new base, whole-level swap: drop-in fails (AXI 7.7 ps early at SS)
     - final
     - 77,325
     - +20.8
     - 0
     - +5.7
     - 1 edge
     - 0
     - 13,013
     - layout-1.6.rst
   * - 771829a
     - second revision with the patch finder's equal-vector patterns: 80 gates, 5 flops, 118 added, none moved; reference and final proved
     - final
     - 74,184
     - +13.6 (sign-off ``--only`` +13.2)
     - 0
     - +9.1 (sign-off +7.6)
     - 0
     - 0
     - 12,829
     - layout-1.6.rst
   * - bf9d735
     - grade with the PHY group's own leaves to SLVT: drop-in pass (fast PHY +4.95 ps)
     - final
     - 77,325
     - +19.9
     - 0
     - +5.8
     - 1 edge
     - 0
     - 13,013
     - layout-1.6.rst
   * - 8c0398e
     - make signoff from a clean clone with --record: SIGNOFF PASS on smlc, smlc_eco and smlc_1500 (28, 29 and 28 passed); own checks and drop-in pass
     - sign-off
     - 74,092, 74,184 and 77,325
     - +6.0, +13.2 and +18.3 (sign-off)
     - 0
     - +7.6, +7.6 and +7.5 (sign-off)
     - 0, 0 and 1 edge (grade)
     - 0 router, 0 deck
     - 12,819, 12,828 and 13,013
     - release-1.6.rst
   * - 8c0398e
     - release bars (--release) with the recorded figures: SIGNOFF PASS on smlc, smlc_eco and smlc_1500 (29, 30 and 29 passed)
     - sign-off
     - the same
     - the same
     - 0
     - the same
     - the same
     - 0 router, 0 deck
     - the same
     - release-1.6.rst
   * - a3a8a4c
     - every level laid out again from the recovery mend: working build, flow figures
     - final
     - 75,831, 75,905 and 76,802
     - +25.4, +25.4 and +20.4
     - 0
     - +8.1, +8.1 and +11.2
     - 0, 0 and 0
     - 0
     - 12,953, 12,960 and 12,989
     - layout-1.7.rst
   * - a3a8a4c
     - make signoff from a clean clone with --record: SIGNOFF PASS on smlc, smlc_eco and smlc_1500 (28, 29 and 28 passed); own checks and drop-in pass
     - sign-off
     - 75,831, 75,905 and 76,802
     - +35.5, +35.5 and +25.9 (sign-off)
     - 0
     - +6.9, +6.9 and +10.0 (sign-off)
     - 0, 0 and 0
     - 0 router, 0 deck
     - 12,953, 12,960 and 12,989
     - release-1.7.rst
   * - a3a8a4c
     - release bars (--release) with the recorded figures: SIGNOFF PASS on smlc, smlc_eco and smlc_1500 (29, 30 and 29 passed)
     - sign-off
     - the same
     - the same
     - 0
     - the same
     - the same
     - 0 router, 0 deck
     - the same
     - release-1.7.rst

``layout.png`` and ``layout-1500.png`` are drawn by ``make image``
(``flow/image.tcl``) from the final DEF of the base and of the grade in the
clean ``make signoff`` build of ``a3a8a4c`` (release 1.7), and reduced to 600
pixels wide and 64 colours; ``floorplan.png`` is drawn by ``make
floorplan-image`` from the base's final DEF in the working build, which has
the release's checksum. ``fix-eco-smlc.png``
and ``fix-eco-1500.png`` are the pictures of release 1.4's fix ECO
(``fix-eco.rst``).
