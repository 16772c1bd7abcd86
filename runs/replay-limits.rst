Replay limits
=============

Two faults of ``replay`` in release 1.4 sat at the ends of two ranges: a die
that advertises one receive buffer never received a packet, so the port
hung, and with ``TIMEOUT`` at 0xFFFF the packet timeout never fired. Both
break the Interface specification (Link rules, rules 3 and 9). This record
covers the two directed parts that show them (commit ``5ac6909``), the RTL
fixes (``180a8b7``, ``9899be0``, ``5f479ff`` and ``b6655fc``), a check of
every other compare of a 16-bit age or count with a 16-bit register, and
the bench runs before and after.

Pick gate
---------

``pick_allow`` is registered, and ``sched`` registers its pick, so a pick
reaches ``cmd_valid`` one cycle after it is made. The gate opened only when
the packets held in the window and the packer, the command on
``cmd_valid`` and a margin of two fitted within the die's buffer count. The
margin stood for two picks that the count does not see yet: one the open
gate may be making in the current cycle, and the one it allows next. With a
count of 1 the gate could never open.

The first of those picks exists only while ``pick_allow`` is 1, so it is
now counted only then. The gate compares the held count plus two and plus
one with the buffer count, and ``pick_allow`` selects the first when it is
1. By induction on the cycles, the held count plus ``pick_allow`` never
exceeds the buffer count, so a count of n lets at most n packets between
pick and acknowledgement, and any count from 1 lets a packet go. Where the
gate was open it tests what it tested before. A probe that read the
window's counters inside ``replay`` (not part of the bench, which may not
reach into the design) sent twelve one-beat reads at each count:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Die buffers
     - Most packets from pick to acknowledgement
     - Most packets sent and unacknowledged
   * - 1 to 5
     - equal to the count
     - equal to the count

The new assertion ``credit_kept`` holds rule 3 at every packet start: the
newest buffer count (of the link-response taken, else of the last symbol of
the flit that carries one, else the registered count) is above
``next_send`` - ``oldest``, or above zero for a resend after a rewind. With
``credit_now`` changed to ``buffers >= sent_count`` on a copy of the RTL it
fails in two runs in Verilator, and in ``backpressure`` in the four-state
simulator as well::

   [563000] %Error: replay.sv:464: Assertion failed in smlc_tb.dut.u_replay.credit_kept: 'assert' failed.   (backpressure)
   [670000] %Error: replay.sv:464: Assertion failed in smlc_tb.dut.u_replay.credit_kept: 'assert' failed.   (order)

Three equal forms of the gate were mapped alone to the slow LVT cells and
timed from flop outputs, against 280 ps for the margin of two: 307 ps with
``pick_allow`` in the adder, 296 ps with two compares against constants
(the form kept), and 330 ps against the count and the count less one. A SAT
proof on the extracted gate shows them equal. Synthesis of the whole block
can't separate them. For the fixed RTL its slack into ``pick_allow`` was
-25 ps at 0.7407 ns and +42 ps at the shorter 0.6667 ns (+257 ps and
+163 ps at ``ff485e1``), and its worst paths into ``pick_allow`` start at
``oldest[4]``, whose 45 loads are unbuffered at that stage. The released
base layout timed at 0.6667 ns had +54.3 ps on ``cmd_valid_q`` to
``pick_allow``.

The specification's Pick section now states which buffer counts let how
many packets go, and its run table names the two directed parts.

Packet timeout
--------------

The timeout fired on ``watch_age > cfg_timeout`` with a 16-bit age, which
never exceeds 0xFFFF. The age register now holds the age less one and is
compared with ``>=``. For ages up to 65,535 this is the old test, and at
65,536 cycles the held value wraps to 0xFFFF, which meets any ``TIMEOUT``.
The subtraction loses its carry-in, and mapped alone the age takes 354 ps
against 355 ps.

A plain ``>=`` on the old age was tried on a copy of the RTL. It fires at
0xFFFF as well, but at every other value one cycle earlier than before.
Cycles from the die taking the read request to the fifth copy of the
link-request at the die, acceptances withheld:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``TIMEOUT``
     - ``ff485e1``
     - plain ``>=``
     - fixed
   * - 64
     - 73
     - 72
     - 73
   * - 256
     - 265
     - 264
     - 265
   * - 65,534
     - 65,543
     - 65,542
     - 65,543
   * - 65,535
     - none
     - 65,543
     - 65,544

16-bit compares
---------------

Every compare in ``rtl/`` of a 16-bit age or count with a 16-bit register
or with its limit was checked. Only the packet timeout had the fault. The
three with a register were also probed at 0xFFFF, the power control on
``ff485e1`` (it is unchanged here) and the link-response wait on the fixed
RTL, whose timeout starts the wait.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - File
     - Compare
     - Verdict
   * - ``replay``
     - ``watch_age`` against ``cfg_timeout``
     - faulty at 0xFFFF, fixed above
   * - ``pwr``
     - ``idle_count >= cfg_standby_idle``
     - sound, since ``idle_count`` saturates at 0xFFFF (standby requested
       65,538 cycles after the last response at 0xFFFF, 1,003 at 1000)
   * - ``pwr``
     - ``idle_count >= cfg_sleep_idle``
     - sound, as above (sleep requested 65,563 cycles after standby at
       0xFFFF, 1,028 at 1000)
   * - ``pwr``
     - ``idle_count != 16'hFFFF`` (saturation)
     - sound
   * - ``link_ctrl``
     - ``wait_left`` loaded from ``cfg_timeout``, expired at 0, last cycle
       at 1
     - sound, since it counts down (with the link-response held, the
       second link-request 65,543 cycles after the first at 0xFFFF, 1,008
       at 1000)
   * - ``link_events``
     - ``base != 16'hFFFF`` for each of the four counters
     - sound (saturation)
   * - ``cdc_config``
     - ``timeout < TIMEOUT_MIN``
     - sound, a constant limit

Bench
-----

``one_buffer`` (end of ``link_reset``) resets the link with a die of one
receive buffer and requires a one-beat read and then four line reads to
complete. The die's own check fails a packet that arrives while its buffer
is taken. ``largest_timeout`` (end of ``registers``) writes ``TIMEOUT``
0xFFFF, withholds the die's acceptances while its statuses go on, and
requires the fifth link-request copy within 32 cycles after the read
request has waited 65,535 cycles, and ``TIMEOUTS`` up by one. Both run
alone by ``+test``. No other check, bound or run was changed.

Each part alone, Verilator::

   ff485e1, 0.7407 ns:
   ERROR cycle 1195: one-beat read with one die buffer: 1 transfers still outstanding after 1000 cycles
   ERROR cycle 3195: one die buffer: 0 read requests reached the die, not 5
   ERROR cycle 66422: TIMEOUT 0xFFFF: no link-request from the smlc within 65735 cycles of the read request
   ERROR cycle 66723: TIMEOUT 0xFFFF: TIMEOUTS up by 0, not 1

   fixed, 0.7407 ns:
   one die buffer: one-beat read done 72 cycles after its AR
   one die buffer: 5 read requests at the die
   TIMEOUT 0xFFFF: fifth link-request copy 65544 cycles after the read request

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Runs
     - ``ff485e1``
     - Fixed
   * - twelve runs, Verilator, 0.7407 and 0.6667 ns
     - 20 pass, ``link_reset`` and ``registers`` fail at both periods, each
       only on its new part
     - 24 pass
   * - the two parts alone, Verilator, 0.7407 and 0.6667 ns
     - 4 fail
     - 4 pass
   * - ``link_reset``, ``registers`` and the two parts alone, four-state
       simulator, 0.7407 ns
     - the two parts alone fail with the same messages
     - 4 pass
   * - ``read_line_cycles`` (workload)
     - 5.00
     - 5.00 at both periods

The two parts lengthen the bench: ``link_reset`` from 11,939 to 12,212
cycles and ``registers`` from 18,101 to 85,337, because the timeout case
needs the full wait of 65,536 cycles. Run one after another in Verilator,
back to back on the same machine, the twelve runs took 24.3 s before and
39.8 s after (``registers`` 3.8 s and 16.5 s), which is at the 40 s that
sign-off allows all bench runs together. Gate-level runs and mutants repeat
``registers`` with that wait. Called only by its ``+test`` name,
``largest_timeout`` would leave ``registers`` as it was, but sign-off would
then no longer run it.

Not run
-------

Layout, sign-off, gate-level runs, coverage and mutants were not run on the
fixed RTL, and synthesis only for the estimates above. The released layouts
are built from ``rtl/`` with the fixes in ``eco/fix`` taken back, and
``replay.sv`` then no longer matches its frozen sum, so ``make synth``
stops at the frozen-source check. This fix needs a patch there before
those layouts can be rebuilt or the fix carried into them. The check's
failure branch runs inside the copy's folder, so it neither prints the log
nor removes the copy, and a second ``make synth`` then synthesizes the
unfrozen copy without a message.
