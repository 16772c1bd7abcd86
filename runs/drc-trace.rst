V0.M1.AUX.3 at the east core edge
=================================

The whole sign-off runs of ``805fdb1`` and ``5e93736`` each left one DRC
marker, V0.M1.AUX.3 at (208.85, 49.55). The rule asks that a V0 be exactly
as wide as the M1 shape that covers it, across that shape's length. The
layout of a rebuild of ``143b3d2`` (same flow as ``5e93736``) was read at the
marker with KLayout: the V0 at x 208.836 to 208.854, y 49.536 to 49.554 is
the contact under input B of XOR2x2 ``_079331_`` (net ``_017786_``), whose
pin there is a horizontal M1 stub 18 nm tall. The router had dropped two
VIA12s just above and just below the stub and joined them with a vertical M1
wire (x 208.836 to 208.854, y 49.518 to 49.572) that crosses the V0. M1 then
covers the V0 on all four sides, which the rule forbids.

::

    V0  XOR2x2_ASAP7_75t_L (208.836,49.536;208.854,49.554)
    M1  smlc               (208.836,49.518;208.854,49.572)   router wire across the pin
    M1  VIA_VIA12          (208.836,49.516;208.854,49.538)
    M1  VIA_VIA12          (208.836,49.552;208.854,49.574)

The cause was in the route stage: global routing used M2 to M7 for signals,
but ``detailed_route`` was given M1 as its bottom routing layer, so the
router drew M1 wires between pins. The technology LEF that the router reads
has no rule for the cells' V0 contacts, so any such wire over a contact is
legal to the router and illegal to the deck. The layout of ``143b3d2`` held
32,542 M1 wire segments. The detailed router now starts at M2, as the
platform does, and reaches the M1 pins by VIA12 only.

.. list-table::
   :header-rows: 1

   * - figure
     - bottom layer M1 (``143b3d2`` rebuilt)
     - bottom layer M2 (trial layout)
   * - M1 wire segments in the routed DEF
     - 32,542
     - 0
   * - router violations
     - 0
     - 0
   * - sign-off DRC markers beyond stock blocks
     - 1 (``5e93736``, whole run)
     - 0 (``--only drc``, twice)
   * - global-route overflow
     - 0
     - 0

The trial layout also carried the larger keep-out (``keepout.rst``). The
deck runs on 66 of the die's 330 windows, drawn by the sign-off command, so a
zero from one run covers those windows only; the same marker was found in the
same window in two whole runs, which is why it was traced rather than taken as
chance. No ECO stage was needed, since the fix is in the route stage and the
base layout is rebuilt from it.
