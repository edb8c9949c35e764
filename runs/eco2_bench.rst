=============================================
Run 40: CREDIT_LIMIT per link period, bench
=============================================

ECO 2 changes CREDIT_LIMIT[v] so that it shows only limits of the current link period. In each
period the register reads 0 until the transmitter is UP in it and an FCT of that period for channel
v has been stored, and from then on the last such limit. No FCT of an earlier period shows, a limit
that arrives before UP shows from UP on, and a core reset keeps the register. Run 31 found that
release 1.4's RTL shows FCTs of the old period once the FCT FIFO opens after a lane reset
(its record, section 3). The bench patch ``eco/eco2/02_credit_limit_bench.patch``
now judges this rule on every read of the register, and this run shows it on release 1.4's RTL,
on the patched RTL and on four mutants of the fix.

1 The check
===========

The far end logs every FCT as it goes on the lane, with the count of its own entries into RESET
(its period), and logs every UP of the block and every leave of UP from the block's words on the
lane. A fall of ``rst_sftx_n`` or ``rst_sfrx_n`` outside test mode also logs a leave. A read is
answered with the register as it stood at some clk_core edge of the read, and the register follows
these logs with a lag, so a read passes when its value is one that the logs allow anywhere from 10
clk_core cycles before its address phase to 2 cycles after its data phase. Within an UP the values
allowed are the limits of the FCTs of the far-end period that the block went UP with, back to the
last one that cannot have been lost, and 0 while none can be counted as stored. Outside UP the
only value is 0.

The bounds are derived from the Specification. An FCT reaches the register at most 9 cycles after
the receive pins (section 6.4), and the pins half a cycle after the far end drives it. The transmit
state crosses in the held-data handshake of section 7.2. It takes a change at its next sample, at
most one round of two synchronizers and a register each way (10 cycles with phase) later, and
delivers it 4 cycles after that sample, 14 cycles in all. The lane shows the same change about 5
cycles after it is made, so the register follows the lane from 1 cycle before to 9 cycles after.
The late bound of 10 cycles is the FCT's and the early bound of 2 cycles covers the one cycle. A
probe copy of the bench, one revision before the patch as committed, found for each read the
least bounds that pass it. Over the twelve runs on the patched RTL no read needed more than 1
cycle before its address phase, and none needed any time after its data phase.

An FCT can be lost where the receive side may be closed, from 12 cycles before a lane reset pin
falls or the recovered clock stops until 290 clk_sfrx edges after the pins rise or the clock
returns (the FCT FIFO opens after edge 280 of a lane reset, the SPB Interface, section 9.3, and
about edge 264 after a loss, the Specification, section 4.4). Such an FCT may be missing from the
register, and any other FCT must show.

A loss of signal does not start a link period in the design. Section 4.4 of the Specification
keeps the receiver's credit state across a loss, and the transmitter stays UP. The reads after a
loss are therefore judged with the period going on, and the register must keep its limit or show a
newer one of the same period.

2 Reads added
=============

The reads are spread over every channel in turn, one read each 225 to 250 ns, so each channel is
read about every 1.4 us. The table lists where the runs read CREDIT_LIMIT. All earlier reads of
the register go through the same check.

===========  ==================================================================================
Run          Reads
===========  ==================================================================================
reset_sftx   15 us from the opening of the receive side after each of the two lane resets in
             traffic; in each of the four one-cycle resets after the drain, from the opening
             through the handshake and 1.5 us of UP, then one read per channel with its first
             FCT, then 2 us
reset_sfrx   15 us after each of the two receive resets and after each of the three losses of
             signal, and through the handshake in the one-cycle pulses
protocol     through every recovery, after both resets of the far end included, and 1 us in
             each trial of the new period while the block waits for the echo
clock_stops  through the traffic check after each clk_sftx stop trial, the far-end reset and
             new far period trials included
reset_core   CREDIT_LIMIT[2], held at zero credit, before the reset during a table read and at
             the first read that the core answers after it, which must read the same
===========  ==================================================================================

In the four one-cycle resets of reset_sftx the far end sends one FCT of the old period on each
channel once the FCT FIFO is open, 8 above its own limit so that it differs from the window of
the new period, and then holds its FCTs until the block is UP. Each channel then gets its first
FCT of the period during a read of its own register. The reads are 1.6 us apart, which keeps the
phase of hclk to clk_core, and each FCT goes on the lane one clk_sfrx cycle later against its read
than the one before, so that the six reads meet six successive clk_core edges and one of them
meets the edge at which the new limit replaces the old one.

3 Results
=========

``make eco-bench ECO_NAME=eco2`` with both patches passed 12 of 12 runs. The tb patch alone on
release 1.4's RTL, in a scratch ECO folder holding only that patch, failed three runs:

.. code-block:: text

   FAIL  +test=reset_sftx ... BENCH FAIL 121 errors, first: transmit lane reset 0: CREDIT_LIMIT[1] reads 5, the link period allows 0
   FAIL  +test=clock_stops    BENCH FAIL 3 errors, first: far-end reset 9 cycles before the stop: CREDIT_LIMIT[0] reads 12, ...
   FAIL  +test=protocol       BENCH FAIL 66 errors, first: CE-10 only_echo_completes: CREDIT_LIMIT[0] reads 4, ...
   bench: 9 passed, 3 failed

The first error came at 39,595.4 ns, 1.2 us before the far end fenced at 40,771.3 ns, with the
block's transmitter not yet UP. The other nine runs passed on release 1.4's RTL. The receive reset
does not show the fault, because the receiver then waits for the first LRST and drops the FCTs of
the old period.

The table gives the reads judged in each run on the patched RTL and the clk_core cycles of each
run, before the patch and with it.

===========  ============  ==================  ==================
Run          Reads judged  Cycles, 01 only     Cycles, 01 and 02
===========  ============  ==================  ==================
workload                6              16,101              16,101
fct                    54              32,741              32,741
stress                  0              32,345              32,345
reset_core              8              13,482              13,496
reset_sftx            372              12,398              16,082
reset_sfrx            473              31,011              30,980
reset_spw               6              17,853              17,853
reset_hclk              6               6,783               6,783
packets                 0              52,132              52,132
link_errors             6              16,611              16,611
clock_stops           422              45,652              45,197
protocol              643              38,427              38,414
total               1,996             315,536             318,735
===========  ============  ==================  ==================

4 Bench time
============

Sign-off's bench was run on the ECO 2 design with a scratch copy of ``signoff/spb.toml`` whose
design description is ``eco/eco2/design.json`` (``signoff run ... --only bench -j 2``). It
passed 19 of 19 items in 1,144 s including the build, and its twelve Verilator runs took 37.4 s
of wall time in sum (``rtl_simulation_s`` 37.41), against the limit of 40 s. The table gives the
runs, and reset_sftx took 2.13 s for 217 us of simulated time, where run 31 gave 1.40 s for
170 us.

===========  ========  ===========  ========
Run          Time (s)  Run          Time (s)
===========  ========  ===========  ========
workload     2.05      reset_spw    1.76
fct          2.89      reset_hclk   0.92
stress       4.02      packets      5.61
reset_core   1.52      link_errors  2.22
reset_sftx   2.13      clock_stops  6.23
reset_sfrx   4.00      protocol     4.10
===========  ========  ===========  ========

The simulator of ``make bench`` took 29.7 and 54.5 s for the twelve runs with
``01_credit_limit.patch`` alone and 35.3 and 42.3 s with both patches, on a loaded machine, so
only the cycle counts of section 3 compare the two. The patch adds 1.0 % of clk_core cycles in all, all but a few of them in reset_sftx.

5 Mutants
=========

Each mutant was a patch applied after ``01_credit_limit.patch`` in a scratch ECO folder, and
changes only the value that CREDIT_LIMIT shows. The credit check keeps its own flag. Every mutant
was killed, and the table names the runs that failed and the first message of each.

====  ===============================  ==============  ==========================================
No.   Register shows                   Failed runs     First message
====  ===============================  ==============  ==========================================
a     ``limit``, as in release 1.4     reset_sftx,     transmit lane reset 0: CREDIT_LIMIT[1]
                                       clock_stops,    reads 5, the link period allows 0
                                       protocol
b     ``limit_next`` while seen and    reset_sftx,     transmit lane reset 0: CREDIT_LIMIT[2]
      link up, no fence comparison     protocol        reads 8, the link period allows 0 or 4
c     ``limit_next`` while seen and    clock_stops,    new period 0 cycles before a stop:
      the fence matches, no link up    protocol        CREDIT_LIMIT[1] reads 5 (protocol)
d     the registered ``limit`` with    reset_sftx      first FCTs after link reset 0:
      the next-edge flag                               CREDIT_LIMIT[1] reads 21, the link period
                                                       allows 4 or 0
====  ===============================  ==============  ==========================================

Mutant c first survived every run but clock_stops, where one read after a far-end reset during a
stop caught it. It shows the old limit only while the block waits in RESET after the far end
started a new period, which lasted less than one read per channel in the other runs. The reads in
the protocol trials of a new period while the block waits for the echo (1 us with the far end's
LRSTs lost) now kill it with 64 errors. Mutant d shows the old limit for one clk_core cycle, at the
first FCT of the period, and only the held first FCTs reach it. Each of the four resets kills it
once:

.. code-block:: text

   first FCTs after link reset 0: FCT ns after the address phase and value read, -25.7:4 -13.1:21 -0.6:0 12.0:0 24.5:0 37.1:0
   first FCTs after link reset 1: FCT ns after the address phase and value read, -23.6:4 -11.1:12 1.5:0 14.0:0 26.6:0 39.1:0
   first FCTs after link reset 2: FCT ns after the address phase and value read, -21.0:4 -8.4:4 4.1:12 16.7:0 29.2:0 41.8:0
   first FCTs after link reset 3: FCT ns after the address phase and value read, -30.5:4 -18.0:4 -5.4:12 19.9:0 32.5:0 45.0:0

The patched RTL reads 4 or 0 in the same trials.

6 Model and cases
=================

The reference model does not model CREDIT_LIMIT. Its counter slots in ``tests/cases/*/counters.hex``
hold the packet, frame and receive counters only, and ``make cases`` compares no credit limit.
The link model of section 5.6 of the Specification models credit and fences but not the register.
No third patch was made.

7 Not covered
=============

- The bounds of the lag were derived. The probe that found every read within 1 cycle of its
  address phase ran on a copy one revision earlier and is not part of the bench.
- The far end's FCTs of a period and the block's UP are paired by the far end's period at the time
  of UP. A block UP taken on a fence of the period before, right after the far end changed period,
  was not seen in these runs and is not judged apart.
- Mutant d is caught only by the held first FCTs of reset_sftx, one read per reset. Its window is
  one clk_core cycle, so the sweep relies on the 1.6 us spacing that keeps hclk and clk_core in
  phase.
- Sign-off's bench ran from a scratch configuration, since ``signoff/spb_eco2.toml`` is not
  written, and its time leaves 2.6 s of the 40 s limit. Sign-off's mutant, gate and coverage checks
  were not run on the ECO 2 design.
- The mutants were run in the simulator of ``make bench`` only.
