Testbench closure of the base revision
======================================

``signoff run signoff/smlc.toml --only bench,mutants`` at commit ``87b853d``
passed the bench check (16 of 16 items, the twelve runs in 41 s) and the
mutant check, with 30 of 30 mutants caught in the first group and 17 of 20
in control logic. Three control mutants survived.

.. code-block:: text

   survivor 90 (control): rtl/regs.sv:112: the value after 'if (!rst_n) begin' inverted, in the logic of u_regs.config_changed
   survivor 93 (control): rtl/cdc_config.sv:62: u_cdc_config.u_sync_apb.data_out[1] stuck at 1 in 'send_pending | link_wanted_sync', in the logic of u_cdc_config.send
   survivor 95 (control): rtl/packer.sv:267: u_packer.write_step[6] stuck at 1 as the condition of 'pack_write_address <= {write_slot[3:0], 3'd0};', in the logic of u_packer.pack_write_address

Survivors 90 and 93 only delay the configuration handshake. With 90 the
word is sent a second time after an APB reset, and with 93 it is sent
without a pause, so a clear waits for the transfer in flight. No run
measured how soon a clear takes effect. ``registers`` now measures it from
forced packet-retry symbols, one a cycle, that the clear leaves counted,
and fails when ``COUNT_CLEAR`` takes effect more than two ``apb_clk`` cycles
(27 ``link_clk`` cycles) after its write ends. It measures three phases with
the link idle and two after an APB reset. Survivor 95 changes the replay
buffer's write address only while the write enable is low, because each
enabled write takes its address from the branch that sets the enable. No
output changes and no test can catch it. The sign-off tool's rule for idle
RAM pins did not set it aside, probably because the register-file macros'
pin names are not among those it knows.

The four link rules without a directed case got one each in
``link_errors``, and the die model got the checks they need. These are a
link-response from ``smlc`` that no link-request asked for, a packet-retry
or packet-not-accepted that should have been dropped when ``smlc`` answered,
a lost packet-not-accepted not repeated within 256 flits, and an unexpected
ackID while a held retry is being ignored. The mapping of every model
counterexample to its case is in the Design review, section Model
counterexamples.

Each survivor and each rule was applied to a copy of the RTL outside the
repository, and the run was repeated on it. Every run passes on the
unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Run
     - Result
   * - survivor 90
     - ``registers``
     - fails, with the clear 39 cycles after its write three ``apb_clk``
       cycles after an APB reset (13 on the unchanged RTL)
   * - survivor 93
     - ``registers``
     - fails, with 39 cycles at phase 2 and after an APB reset (12 and 13
       on the unchanged RTL)
   * - survivor 95
     - none
     - not applied, as it changes no output
   * - ``accept_drop`` without ``start_response`` in ``tx``
     - ``link_errors``
     - fails, with 3 acceptances that name no packet in the die's window
   * - waiting retry or not-accepted kept past ``send_link_response`` in
       ``tx``
     - ``link_errors``
     - fails, with 3 retry or not-accepted symbols two flits before the
       link-response in 16 link-requests
   * - status slot without the repeated not-accepted in ``tx``
     - ``link_errors``
     - fails, as neither lost packet-not-accepted is repeated within 256
       flits
   * - ``send_enable`` taken out of ``retry_take`` and ``retry_go`` in
       ``replay``
     - ``link_errors``
     - fails, as a packet resent during the wait reaches the die as ackID 28
       where 29 was expected
   * - ``send_enable`` taken out of ``retry_take`` alone
     - ``link_errors`` (bench of commit ``7e6e608``)
     - pass, as the die's link-response names the retried ackID

The check on a retry or not-accepted that should have been dropped is
partly a timing check. ``tx`` drops the symbol when it answers, but the
flits chosen in the two cycles before the answer still leave, so a symbol
kept by mistake arrives in the three flits before the link-response copies,
where a die that keeps the rules ignores it. The die model fails such a
symbol only when nothing was corrupted since its link-request.

Bench time
----------

The runs were shortened where the measurement allows, and the directed
cases kept. ``workload`` measures from line 400 to 100 lines before its
end, now over 800 lines, about six round trips at 635 cycles, and still
gives 5.00. ``few_ids`` measures 200 lines for each of its two streams. The
random phases of ``bursts``, ``backpressure``, ``order``, ``writes``,
``link_errors``, ``power`` and ``link_reset`` were cut by a third or more,
the retire cases of ``order`` use a die round trip of 16 to 48 cycles, and
the fixed waits of ``registers`` after forced link events fell from 1,500
to 600 cycles. The table gives the cycles and the wall-clock time of each
run, one at a time, with a load of about 10 from other jobs.

.. list-table::
   :header-rows: 1

   * - run
     - ``link_clk`` cycles before
     - seconds before
     - ``link_clk`` cycles after
     - seconds after
   * - ``workload``
     - 13,591
     - 3.95
     - 7,091
     - 2.04
   * - ``few_ids``
     - 9,448
     - 2.90
     - 6,448
     - 1.58
   * - ``bursts``
     - 10,690
     - 3.30
     - 6,738
     - 1.90
   * - ``backpressure``
     - 22,499
     - 6.90
     - 8,901
     - 2.28
   * - ``order``
     - 18,637
     - 5.53
     - 10,982
     - 3.31
   * - ``writes``
     - 7,761
     - 2.63
     - 5,185
     - 1.22
   * - ``link_errors``
     - 12,283
     - 3.98
     - 13,972
     - 3.79
   * - ``power``
     - 13,985
     - 4.41
     - 7,958
     - 2.17
   * - ``link_reset``
     - 12,173
     - 3.70
     - 10,083
     - 2.17
   * - ``apb_reset``
     - 7,388
     - 2.38
     - 7,388
     - 2.45
   * - ``copy``
     - 5,811
     - 1.86
     - 5,811
     - 1.30
   * - ``registers``
     - 14,607
     - 4.56
     - 15,526
     - 4.06
   * - all twelve
     - 148,873
     - 46.1
     - 106,083
     - 28.3

The cycle counts are exact, and the seconds vary by a third or more with
the other jobs on the machine. Sign-off's own figure for the twelve runs
fell from 41.3 s to 30.6 s at commit ``298eb29`` and 31.3 s at ``7599819``,
both with other jobs running, so the aim of 30 s is met only roughly.

``signoff run signoff/smlc.toml --only bench,coverage,mutants`` at
``7599819`` passed all three checks.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 123 s
   lines pass 97.851 % (at least 90), 1776 of 1815 covered
   branches pass 97.28 % (at least 90), 751 of 772 covered
   mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   mutants control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   figures: bench_read_line_cycles=5 ... bench_write_line_cycles=5.17

The four-state simulator ran all twelve runs of the new bench with ``make
bench-sim-NAME``, and every one passed. ``make bench-crc-check`` passed, so
both CRC checkers of the die model still reject a corrupted CRC. Gate-level
simulation, which repeats the runs on the netlists, was not run.

Open items
----------

- The stale-symbol check is caught by three of the sixteen link-requests in
  its case, and its window of three flits depends on the pipeline of
  ``tx``. A later change to that pipeline must revisit it.
- The pattern *t*, *t* + 1, *t* + 3 of ``ot_plan_previous`` and the three
  back-to-back lines of ``ot_no_tail_clear`` occur in the traffic of
  ``order`` only, and are not counted.
- The case for ``link_no_echo`` does not set the die's expected ackID to 0
  before the reset.
- Survivor 95 stays a survivor of the mutant check, since no test can
  catch it.
