Cause of the speed grade's two bench faults
===========================================

Release 1.2 (``d4aee17``) left two runs of the bench failing on the speed
grade ``smlc_1500``: ``registers`` at 0.6667 ns, on the die model's own check
"die: own status spacing over 256 flits", and ``link_errors`` on the grade's
final netlist from the random start of seed 2, on "only 4 retry latencies
measured". This record gives the traces and the cause of each, taken with the
bench of ``13ac4f5`` (the bench of release 1.2, unchanged) before any change
to it. Rules are those of the Interface specification, Link rules.

The traces come from the bench as built by ``make bench-build``, with
``+trace``, and from a scratch copy of the die model that only adds one line
a cycle naming the flit it sends and its own state (symbols, the count of
flits since its last status, receiver state, whether a link-response is
owed, forced flits left). The scratch copy changes nothing the die sends.

``registers`` at 0.6667 ns
--------------------------

The bench's clock process toggles ``link_clk`` every ``period_ns / 2``, which
the timescale (1 ns / 1 ps) rounds to whole picoseconds: at 0.6667 ns the
simulated period is 0.666 ns, and at 0.7407 ns it is 0.740 ns. Fifteen link
cycles are then 9.99 ns against the 10 ns of ``apb_clk``, so the two clocks'
edges slide by 10 ps every ``apb_clk`` cycle and pass a whole link period in
67 ``apb_clk`` cycles. The run does not depend on a near-coincidence of
edges; it depends on the count of link cycles that the APB-timed steps take,
as follows.

Die side (cycle, what the die sends, flits since its last status):

.. code-block:: text

   7096-7100  link-response(1), five copies, answering the smlc's link-request of 7092-7096
   7101       packet-not-accepted(1), the fourth forced event of "not-accepted 1, 5 and 13
              cycles apart"; the die's receiver is error-stopped from here on
   8954, 9082 status symbols, 128 flits apart (the die's interval when it has nothing else to send)
   9199-9348  150 forced packet-not-accepted flits, one a cycle ("runs long enough to carry into
              bit 7 of the counters"); the first leaves 117 flits after the status of 9082
   9213       the fifth copy of the smlc's link-request (input-status) arrives; a link-response is owed
   9339-9353  "die: own status spacing over 256 flits", 15 errors
   9349-9353  link-response(1), five copies, after the last forced flit
   9354       the next status symbol, 272 flits after the one of 9082

Block side: packet-not-accepted of 9199 reaches the block, which sends
link-request (input-status) five times (9209 to 9213) and waits, ignoring the
further packet-not-accepted symbols as rule 5 says, and counting each in
``NOT_ACCEPTED`` (the run reads 150). Its own status symbols stay within rule
10: the die's watch of the block's stream saw a status at 9026, the
link-request copies (which count) at 9209 to 9213, and a status at 9406.
After the link-response it returns to the link-up state. Power stays active
throughout. The block keeps every rule in this window.

The die model breaks rule 10 and rule 5:

- Its transmitter serves a forced flit ahead of everything else, its status
  and its owed link-response included. A forced flit carries one symbol in
  slot 0 and leaves slots 1 to 3 empty. So a run of 150 forced flits that
  starts more than 101 flits after the die's last status leaves more than
  256 flits without one, and the link-response waits 136 cycles for the run
  to end (the block's ``TIMEOUT`` is 256 here, so it does not expire).
- Its interval counts only status symbols. Rule 10 counts a
  packet-not-accepted sent while the receiver is error-stopped for the
  interval, in place of the status; the die's counter does not.
- From 7101 on, its receiver is error-stopped, yet it sends status symbols
  (8954, 9082) where rule 5 has it send its packet-not-accepted again in
  place of each status symbol. Its receiver leaves error-stopped on the
  link-request's fifth copy rather than when it sends the link-response, so
  a forced packet-not-accepted between the two leaves it error-stopped after
  the answer it gave.

Why the other periods pass: the same steps put the forced run at another
distance from the die's last status. Only beyond 101 flits does the gap pass
256.

.. list-table::
   :header-rows: 1

   * - period (ns)
     - forced run starts at cycle
     - flits since the die's last status
     - link-response after the smlc's request
   * - 0.7407
     - 8414
     - 69
     - 136 cycles
   * - 0.70
     - 8881
     - 88
     - 136 cycles
   * - 0.68
     - 8951
     - 56
     - 136 cycles
   * - 0.66
     - 9176
     - 27
     - 136 cycles
   * - 0.6667
     - 9199
     - 117
     - 136 cycles

At every period the fourth event of "not-accepted 1, 5 and 13 cycles apart"
leaves in the flit right after the fifth copy of the die's link-response
(6455 and 6460 at 0.7407 ns, 7096 and 7101 at 0.6667 ns), and at every period
the block sends no link-request for it: its next link-request answers the
forced run, some 2,000 cycles later. In the block, ``rx`` registers the fifth
copy's link-response, ``replay`` takes it a cycle later and registers
``resync_done``, while a packet-not-accepted one flit behind it is registered
once, so ``link_ctrl`` sees both in the same cycle, still in the wait for the
link-response, and leaves the wait without acting on the refusal. A
packet-not-accepted that arrives in the flit right after the fifth copy of a
link-response is therefore dropped. Rule 5 has the block ignore refusals only
while it waits for the link-response, and the fifth copy ends that wait, so
the block breaks rule 5 in this one-flit window. A die that keeps rule 5
repeats its packet-not-accepted in place of its next status, and the block
then recovers. Release 1.2's die does not repeat it, so the bench never saw
the effect. A scratch copy of the die that repeats its refusal in place of
each status while error-stopped, counts it for its interval, and leaves
error-stopped when it sends the link-response makes ``registers`` fail at both
0.7407 and 0.6667 ns on ``NOT_ACCEPTED``: it reads 5 for the four forced
events, because the block counted the dropped refusal and then the repeat.

``link_errors`` from a random start
-----------------------------------

The run's "retries" phase lets the die answer 4% of the packets it receives
with packet-retry, over 50 transfers, and the die's watch measures the
latency from each retry to the resent header when nothing was injected since
the retry and no link-request came in between. Only one retry is watched at
a time. The count of measured latencies is therefore a small sample of a
random process: from the same bench, it is 8 from the zero start of the RTL
at both periods, and the bar is five.

A gate-level run from a random start sets every flip-flop and memory bit and
the bench's uninitialised variables before reset, and reseeds the
simulator's own random numbers. The die's random numbers come from the
bench's own generator, whose state starts from a constant, but the random
start moves the cycle at which the link comes up and so which transfers the
die's draws fall on. The RTL shows the same spread: 48 random starts of
the RTL (``+verilator+rand+reset+2 +verilator+seed+N``) at each of 0.7407
and 0.6667 ns gave, among the runs that reached the phase, 4 measured
latencies twice (seeds 17 and 48, at both periods), 8 nineteen times and 11
five times. The other 22 starts stopped before reset had acted, on
assertions of the RTL that random state trips (the sign-off tool starts the
RTL from zeros and only the netlists from random states). The grade's final
netlist from the start of seed 2 (the sign-off tool's command, repeated) gave
4, with the longest latency 8 cycles, within the limit.

Neither side breaks a rule: every measured latency is within the bound of 8
cycles. The fault is the bench's: it asks for five measurements from a
phase that gives five or more only on most starts.

Consequences for the fix
------------------------

- The die model is mended so that its transmitter keeps rules 5 and 10 in
  every state, with its check and the bound of 256 flits unchanged.
- Once the die repeats its refusal as rule 5 says, ``registers`` fails on
  every level on the block's dropped refusal. The RTL is not changed here:
  that case stays failing, as a directed part of ``registers``, and is
  listed for every level.
- ``link_errors`` gets retries of its own, directed at an idle link, so that
  at least five latencies without contention are measured from any start.
