Keep-out rounded up, and the scan input hold
============================================

Keep-out
--------

The specification asks for a southeast keep-out square of a fifth of the die
width, 210.384 / 5 = 42.077 um. The floorplan rounded the side to the nearest
site and drew 42.066 um, 11 nm short. It now rounds up to whole sites and
rows (ten sites are two rows), which gives 42.120 um: 780 sites and 156 rows.
The die, the core and the placement density are unchanged.

The floorplan check allowed any side within 60 nm of a fifth of the width,
so it passed the short square. It now fails a side below a fifth of the width
or more than one ten-site step above it. Run on the placed trial layout with a
settings file that gave the old 42.066 um side, it failed::

    FAIL keep-out side 42.066 is not a fifth of the width 210.384 rounded up
    FAIL keep-out side 42.066 is not a fifth of the width 210.384 rounded up
    1771 passed, 2 failed

and with the layout's own settings (42.120 um) it passed, 1773 checks.

Scan input hold
---------------

The trial layout with the new keep-out and the router starting at M2
(``drc-trace.rst``) was timed by ``signoff run --only slack``. One endpoint
failed hold in shift mode at FF::

    fail hold/shift/FF: -0.000437 ns (at least 0), scan_in[6] to u_resp.worst[80][0]$_SDFFE_PP0P_/SI

The first flop of chain 6 is clocked behind the ``u_resp`` clock gate, 22 ps
after the mean arrival at the port registers from which the port's input
delay counts, and the path had only the port's input buffer. The flow's shift
stage had read that path at its 15 ps hold margin with placement parasitics.
The stage now puts two BUFx2 between each scan input's buffer and the first
flop of its chain, after the margin repair. Shift setup has 4 ns of budget
at the port, so the buffers cost nothing that binds.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``--only slack``)
     - keep-out and M2 routing
     - and scan input buffers
   * - setup, ``func``, SS (ps)
     - +37.9
     - +57.1
   * - hold, ``shift``, FF (ps)
     - -0.4 (``scan_in[6]``)
     - +6.9
   * - hold, ``func``, FF (ps)
     - +10.7
     - +6.9 (``phy_pwr_ack[0]``)
   * - placed cells
     - 73,898
     - 73,933
   * - SLVT share of cells
     - 2.3%
     - 5.8%

The worst hold in both modes is now ``phy_pwr_ack[0]`` into
``u_pwr.ack_q[0]`` at +6.9 ps. Setup moved by 19 ps between two layouts that
differ only in 16 buffers at the scan inputs, because the router and the
repairs after it take a different course; neither figure is a margin that a
later change can count on.
