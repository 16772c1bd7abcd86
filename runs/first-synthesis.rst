First synthesis and the outstanding-table size
==============================================

The outstanding table is planned at 128 entries and may be set anywhere from
48 to 160 after the first synthesis, to come nearest 80,000 placed cells. The
whole RTL was synthesized at the slow corner with LVT and SLVT cells, registers
kept, at 128 and at 160 entries (commit ``83b8625``, flow of that commit).

.. list-table::
   :header-rows: 1

   * - OT_ENTRIES
     - cells
     - logic cells
     - flops
     - area (um2, with macros)
     - cells after placement repair
   * - 128
     - 55,253
     - 55,168
     - 16,681
     - 14,161
     - 59,164
   * - 160
     - 64,682
     - 64,564
     - 19,039
     - 15,519
     - 68,764

Each extra entry costs about 295 cells. Placement repair adds about 6% and the
clock tree with hold repair another 10% or so, so 128 entries would place
about 66,000 cells and 160 about 76,000. The table was set to 160, the top of
the range, which is the nearest to 80,000 and also covers the longest memory
round trip (about 590 ns at one read every five cycles). The larger table
lengthens the entry compares by about 10 ps in the synthesis estimate, and
placed slack stayed positive (+45.6 ps after placement repair at 160, against
+39.1 ps at 128).

The synthesis tool's own estimate reports a worst slack of -450 ps at both
sizes. That estimate uses no placement and is not used for decisions here; the
placed figures come from the flow's timer with the SRAM derate in.
