Speed grade 1.5 GHz: the released layout timed at 0.6667 ns
===========================================================

Before any layout of the grade, the released base layout (release 1.1, the
build whose ``final.def`` and ``final.v`` match ``runs/release-1.1.sha256``)
was timed with the grade's constraints, that is ``link_clk`` at 666.7 ps and
every one-period bound derived from it, and nothing else changed. The
record decides what the grade changes.

Runs
----

Sign-off's slack check on the base build with the grade's configuration::

   signoff run signoff/smlc_1500.toml --only slack -D build=build/smlc -j 8 --out build/signoff/grade_on_base

gave, after 285 s::

   FAIL  slack        41 of 42 items passed, 284 s
           fail setup/func/SS: -0.016926 ns (at least 0), axi_wvalid to u_axi_if.u_w_skid.entry_data[0][53]$_DFFE_PP_/D; 13 of 40571 endpoints miss, by 0.121 ns in all
   figures: period_ns=0.6667 setup_slack_ns=-0.016926 hold_slack_ns=0.006929

Hold (+6.9 ps) and shift mode are those of the base, since neither depends
on the functional period. The failing and nearly failing paths were then
sorted by cause on the same layout with the flow's own extraction::

   make path-causes LEVEL=smlc_1500 BUILD_DIR=build/smlc PATH_WINDOW_PS=120

which reports the worst path of every endpoint within 120 ps of failing,
with its depth in cells, its cell and wire delay, and a cause taken from the
path's ends and cells (``flow/path_causes.tcl``). The flow's extraction reads
these paths 5 to 10 ps worse than sign-off's, so it counts 17 failing
endpoints where sign-off counts 13.

Paths by cause
--------------

The wire share is the wire RC delay over the data path's delay; the load that
a wire puts on its driver counts as cell delay.

.. list-table::
   :header-rows: 1

   * - cause
     - failing
     - within 30 ps
     - worst (ps)
     - depth
     - wire share
     - worst path
   * - ``u_axi_if`` write split
     - 2
     - 34
     - -22.7
     - 12 to 21
     - 1 to 5%
     - ``u_aw_skid.read_select`` to ``u_write_split.first_available[5]``, an adder chain
   * - ports
     - 10
     - 371
     - -17.1
     - 2 to 12
     - 2 to 20%
     - ``axi_wvalid`` to ``u_w_skid.entry_data[0][53]``; ``axi_rready`` to the R skid
       registers and ``axi_rdata``
   * - ``u_replay``
     - 4
     - 36
     - -10.9
     - 9 to 20
     - 0 to 4%
     - ``u_rx.link_response_ackid[0]`` to ``u_replay.sent_count[4]``
   * - ``u_wbuf`` free list
     - 1
     - 8
     - -0.7
     - 18 to 19
     - 1%
     - ``u_wbuf.u_free.free_map[4]`` to ``free_map[63]``
   * - CRC
     - 0
     - 27
     - +4.8
     - 7 to 11
     - 1 to 3%
     - ``u_rx.flit[38]`` to ``u_rx.response_crc[5]``
   * - OT match
     - 0
     - 13
     - +23.2
     - 13 to 16
     - 1 to 10%
     - ``u_ot.group[1].write_retire_hit_copy`` to ``u_ot.chain_class[0]``
   * - the pick
     - 0
     - 0
     - +54.3
     - 11
     - 1%
     - ``u_sched.cmd_valid_q`` to ``u_replay.pick_allow``; into the pick +59.4
   * - register file reads
     - 0
     - 0
     - +68.3
     - 7
     -
     - ``u_resp.r_skid_valid`` to the ``ren_in`` pin of a reorder buffer macro
   * - crossings
     - 0
     - 0
     - none within 120 ps
     -
     -
     - the one-period bounds have over 300 ps in hand

The port paths are the AXI handshake inputs, which drive the load enables of
their skid registers through a buffer tree (an intended structure of the
interface). The ``axi_wvalid`` path carries three hold buffers (85 ps) that
the base's hold repair put at the port, so at the grade's period its setup
and hold repairs must share the budget. The internal misses are logic 12 to
21 cells deep with a wire share under 5%, so they are a matter of cell
speed, not of distance: they are within 3% of the period, and SLVT and
repair at the new period reach them. None is in the register files or the
OT, so the macro positions and channels stay those of the base.

Decision
--------

The grade keeps the base's floorplan and macro placement, and changes:
synthesis and every repair at 666.7 ps, with setup margin for the routes;
SLVT where paths need it, by a threshold swap after routing; the clock tree,
held to the base's insertion delay at the port registers; and the grid below
M9 (Floorplan and power grid, section Speed grade 1.5 GHz). No path needs an RTL change.
The pick has 54 ps in hand at 0.6667 ns on this layout, the first figure for
what the starvation guard may add to this grade.
