.. ============================================================================
.. r25_leg_clear.rst
.. Revision 1.3 with the mux leg state clear
.. ============================================================================

==============================================
R25 and R26: revision 1.3 with leg state clear
==============================================

1 Why
=====

The revision 1.3 layout of runs R23 and R24 cleared u_sync_second and u_on
of a mux leg only through two falling edges of that leg's clock, so that
a running leg turned off without a runt. A leg whose clock does not run
kept its power-up state through every sample reset. With clk_lr held low
from power-up and rate_sel at 0, which the interface specification
allows, an lr leg whose u_on came up at 1 held hr_enable at 0, the sample
clock never started, and the restart after release never ended (STATUS
0x0002, CONTROL 0x0001 after the APPLY write). Releases 1.0 to 1.2 clear
the leg state at once and start in every power-up state. The same cause
lets both legs leave a reset on where the converter clocks start only
after the release.

Two mends were open: an input rule (both converter clocks give two
falling edges under sample_rst_n, and clk_lr stops only after that), or a
clear that also reaches a leg whose clock does not run. The rule would
bind the board to run a clock that its mode does not use, so the RTL was
changed.

2 Mend
======

eco/eco3_leg_clear.patch, applied after eco/eco3_rtl.patch (Afognak-DEMOD
specification, section 3.2). The mux takes the leg reset on clk_hr in a
two-flop synchronizer (u_reset_first, u_reset_second) and three further
falling-edge stages (u_reset_delay_0 to 2). u_state_reset clears
u_sync_second and u_on of both legs from the fifth falling edge of clk_hr
after the assertion, or from the release if that edge has not come,
until the run synchronizer has seen the release::

    leg_clear   = !run & !(!sample_rst_n & reset_delayed_n[2])
    state_rst_n = !scan_mode & !leg_clear

The fifth edge comes at least 44.4 ns after the assertion (four clk_hr
periods), and a running leg is off at its second falling edge, 32 ns
after the assertion at the latest (two clk_lr periods), so the clear
finds a running leg off and the 1.3 behaviour at a running leg stays. At
the release the same holds if sample_rst_n was low for at least 40 ns,
and for 40 ns after a converter clock started under it, which the
interface specification, section 3, now requires. When the reset asserts,
reset_fresh rises straight from the buffered port, while run falls only
through u_leg_reset, the leg reset's buffer and the run register's reset
to Q, so leg_clear gives no pulse. The release of the clear follows run on
clk_hr; at the lr leg it is asynchronous, with u_sync_first holding 0, so
u_sync_second and u_on leave reset with 0 at D and Q.

The new test tests/own/leg_power_up_tb.sv (testbench notes, section 8)
fails on the 1.3 RTL without the patch, on the hang alone::

    RUN 2501.000 ns: sample reset released, hr_on 0, lr_on 1, lr leg off not yet
    ERROR 23673.300 ns: restart not ended 20.0 us after APPLY: STATUS 0002, CONTROL 0001, 0 sample clock edges, hr_on 0, lr_on 1, 0 words taken, 0 beats
    leg-power-up-bad: failed on the hang as expected in 0.1 s

and passes with it, in both builds and on the routed netlist::

    RUN leg-power-up lr_stopped: hr leg on 51.975 ns after the release, restart end read 2.480 us after APPLY, 150 words taken, 48 beats in 12 traces, 768 mux phases, shortest high 5.555 low 5.555 ns, 6.8 us
    RUN leg-power-up lr_stopped: hr leg on 51.975 ns after the release, restart end read 2.480 us after APPLY, 150 words taken, 17 beats in 4 traces, 768 mux phases, shortest high 5.555 low 5.555 ns, 6.8 us
    RUN leg-power-up late_clocks: hr leg on 549.999 ns after the release, restart end read 2.480 us after APPLY, 287 words taken, 117 beats in 29 traces, 1010 mux phases, shortest high 5.555 low 5.555 ns, 6.7 us
    RUN leg-power-up lr_stopped: hr leg on 52.975 ns after the release, restart end read 2.480 us after APPLY, 150 words taken, 48 beats in 12 traces, 768 mux phases, shortest high 5.555 low 5.555 ns, 6.8 us

(LANES = 2, LANES = 1, clocks after the release, routed netlist). The lr
leg turned off 52.0 ns after the assertion on the RTL and 54.0 ns on the
netlist. A copy of the routed netlist with the four reset pins moved back
to u_test_reset failed with the same ERROR line; that copy is not kept.
``make eco3-bench`` passed 12 of 12 runs and ``make eco3-bench-bad``
failed at the four leg starts of clock_switch alone, as before.

3 Layout
========

eco/eco3_plan.tcl adds the five registers beside u_run_second and the
three gates beside u_leg_reset, on clock_leg_clk_hr_drive_net, the clk_hr
net of the mux registers, and moves the four reset pins from
u_clock_mux.test_rst_n to state_rst_n. The plan has 20 new cells and
changes the pins of 33 nets. eco/eco3.tcl applied it to the 1.2 database
in 113 s on 8 threads (build/eco3/flow/eco3_changes.txt)::

    cells added          25
    gates removed        0
    inputs rewired       6
    nets routed          13
    fillers removed      55
    fillers added        36
    start cells moved    0
    nets freed to route  99

Seven new cells were placed again for pin access around the mux, where
the clock root and the leg cells fill the rows. The router left 5
markers, and the 99 nets near them were freed for the next round. Repair
added load_slew26757 and load_slew26758 besides the three splits of the
port hold, and gave u_reset_fresh a larger drive (and2b_4). Sign-off's
frozen check counted 25 cells added and 43 nets rerouted (18 changed, 25
added), against bounds of 34 and 44. The DEF has sha256
bc24ff34630dc05a8e323e33e93a8ae0a1b08bbff857a8509add916c61a41f0e.

4 Results of R25
================

R25 ran in the working tree, on the layout and sign-off files of commit
3e9d9aa::

    make eco3-source eco3-synth THREADS=4; make eco3-gds THREADS=8
    signoff run signoff/demod_eco3.toml -j 7 --record --out build/signoff/demod_eco3
    make eco3-own-checks THREADS=8
    make eco3-bench eco3-bench-bad; make eco3-leg-power-up eco3-leg-power-up-bad
    make leg-power-up-netlist (1.3 netlist)
    make margins-table (both sides the R25 run, for the own timing)

The sign-off run took 28.6 minutes::

    SIGNOFF PASS demod_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=48832 ... power_mw=173.94 period_ns=11.111 setup_slack_ns=0 hold_slack_ns=0.06337 ...

Crossings passed 19 of 19 with the new entry for the clear's path into the
lr leg. The mutant draw left survivors 14, 21, 24, 101 and 103, as in R23,
each caught by a unit testbench (testbench notes, section 6). The own
checks passed 16 of 16 in 17.8 minutes before the three power-up checks
were added to the list; those passed on their own as above. Against the
first 1.3 layout (R23):

===================================  ========================  ========================
Figure                               R23, 1.3 without clear    R25, 1.3
===================================  ========================  ========================
Cells at synthesis                   49,026                    48,832
ECO cells added, nets rerouted       15, 25                    25, 43
Hold at ff                           +0.063 ns                 +0.063 ns
Recovery / removal                   +4.715 / +0.169 ns        +4.715 / +0.169 ns
Flop-to-flop setup, hr / lr / shift  +0.394 / +2.002 / +5.307  +0.394 / +2.019 / +5.280
Insertion, hr / lr / shift           3.314 / 3.331 / 3.299     3.315 / 3.332 / 3.299
Port register latency                1.433 / 1.450 / 1.418     1.432 / 1.449 / 1.416
Clock-pin slew at tt                 138.25 ps                 137.12 ps
Power, workload_hr                   173.92 mW                 173.94 mW
Static IR drop                       0.6425%                   0.6425%
Mux phases, timed, ss hr             5.597 / 5.514 ns          5.597 / 5.514 ns
Clock switch, routed, new-leg words  0 of 539                  0 of 539
Reset sweep, shortest phase          5.515 ns                  5.515 ns
Start with clk_lr stopped            hangs                     restart ends
===================================  ========================  ========================

The reset sweep on the R25 layout::

    ss hr: shortest high 5.595 ns at offset 0.000 ns, shortest low 5.515 ns at offset 1.320 ns, 68467 phases, 0 under 5.5 ns
    ss lr: shortest high 8.036 ns at offset 0.940 ns, shortest low 7.964 ns at offset 1.900 ns, 66947 phases, 0 under 5.5 ns
    ff hr: shortest high 5.548 ns at offset 0.150 ns, shortest low 5.562 ns at offset 0.650 ns, 68467 phases, 0 under 5.5 ns
    ff lr: shortest high 7.985 ns at offset 0.460 ns, shortest low 8.015 ns at offset 0.010 ns, 66918 phases, 0 under 5.5 ns

with no timing-check violation at the mux or the FIFO write pointer, and
the unjudged setup violations after the assertion at the same registers as
in R23 (integration notes, section 10).

5 Release run R26
=================

R26 rebuilt 1.3 from a clean clone of commit 0295caa beside the locked
limits, on a build folder under /var/cache that began empty::

    make gds THREADS=8; make eco2-layout THREADS=8
    make eco3-source eco3-synth THREADS=8; make eco3-layout eco3-gds THREADS=8
    make eco3-signoff THREADS=8 SIGNOFF_FLAGS=--release
    make release-defs-check

The layouts took 12.7 minutes and the sign-off run with the 19 own checks
beside it 42.9 minutes in all. The four DEFs equalled those of
tests/releases/final_def.sha256 (1.0, 1.1 and 1.2 at R14's, 1.3 at
R25's)::

    SIGNOFF PASS demod_eco3: 31 passed; not applicable: rebuilt, levels, faults

Lock and record passed (17 of 17 figures within 2% of runs/signoff.csv),
and every figure of the report equalled R25's. The mutant draw left the
same survivors. The own checks passed 19 of 19, each bad case failing as
it must, and the clock-switch figures at both corners and the reset
sweep's phases equalled R25's.

6 Not run and noticed
=====================

- A sample reset shorter than 40 ns, which the interface specification
  now rules out, was not simulated; the clear at its release can cut a
  phase of a leg that is still on.
- Before the first sample reset, and in it until a leg's second falling
  edge or the fifth of clk_hr, a leg keeps its power-up state, so both
  legs can be on together while their clocks run. The power-up test
  holds the mux's assertions off until the reset.
- The bad case of the power-up test runs on the RTL. A netlist without
  the clear exists only at commit c3759f9, and its run was made once on
  a hand-edited copy.
- The frozen bounds of 34 cells and 44 nets were set from the port hold
  alone and were kept; the ECO uses 25 and 43 of them.
- No hand-off views of 1.3 were built, and a whole ``make signoff`` with
  1.3 in the chain was not run.
