First whole sign-off run
========================

``make signoff`` at commit ``805fdb1`` rebuilt the design from a clean tree
(flow at 4 threads) and ran every check. Verdict: SIGNOFF FAIL, 22 checks
passed; failed structure, crossings, ir, drc, slack, constrained and record.
The report's lines are in ``excerpts/signoff-805fdb1.txt``. Figures: 64,277
synthesized cells, setup slack +28.1 ps, power 245.0 mW on the workload,
read_line_cycles 5.00, write_line_cycles 5.21.

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - fix (commit)
   * - structure
     - 21 unread inputs
     - ``apb_pwdata[31:16]`` (fields are 16 bits or narrower), ``AxQOS[1:0]``
       (the class is ``AxQOS[3:2]``), ``axi_wlast`` (beats are counted from
       AWLEN)
     - listed under ``[[allow]]`` with those reasons (``22bae29``)
   * - crossings
     - 3,935 crossings with no entry
     - no ``[[crossing]]`` entries yet
     - each scheme listed (``22bae29``); the reset assertion path through
       the synchronizer's clear is listed as ``other``, which sign-off takes
       on its reason alone
   * - slack
     - hold in ``shift`` at TT and FF, -4.4 ps, ``scan_in[6]`` into the first
       flop of chain 6
     - the shift stage repaired hold with 5 ps of margin on placement
       estimates, which read the path 10 ps better than extraction
     - margin 15 ps (``834b30c``)
   * - constrained
     - ``apb_rst_n`` and ``link_rst_n`` timed for setup with hold cut
     - in ``shift`` the resets had input delays
     - bounded by ``set_max_delay`` as in ``func`` (``5e93736``)
   * - drc
     - 656 V6 spacing, 42 M7 width, 1 V0.M1.AUX.3
     - the grid's M6-to-M9 stacks: the wide M6-to-M7 cuts stood 34 nm apart,
       and the M7 pads took the 1.6 um width of the M9 straps; the V0 marker
       was not traced
     - M7 straps of 0.544 um and cut pitch 0.34 by 0.08 um (``1fe2c4f``)
   * - ir
     - 4.38% on VDD and 5.55% on VSS against 3%, at ``u_cmdq.u_ram_c3``
       (204.0, 83.0)
     - the east command-queue macro lay 7 to 11 um beyond the last M9 pair
       of a 21.6 um mesh, and the M5-to-M8 stacks had been removed for routing
     - M8 and M9 mesh at 10.8 um from a 5 um offset, with M7 straps under
       every pair (``1fe2c4f``)
   * - record
     - no ``runs/signoff.csv``
     - first run
     - the next whole run is made with ``--record``

A check on the layout with the M7 straps and the cut pitch but the old mesh
(``--only ir,drc,slack,structure,power``) passed structure and slack, left
2 V0.M1.AUX.3 markers among filler cells at (110.56, 48.73) and
(207.58, 47.66), and did not finish its drop analysis before the next
whole run started.
