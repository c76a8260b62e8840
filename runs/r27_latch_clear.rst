.. ============================================================================
.. r27_latch_clear.rst
.. Revision 1.3 with the mux enable latch clear
.. ============================================================================

==============================================
R27 and R28: revision 1.3 with the latch clear
==============================================

1 Why
=====

The leg state clear of runs R25 and R26 reached u_sync_second and u_on of
each mux leg, but not its enable latch u_latch, a dlxtn_1 that is open
only while the leg clock is low. With clk_lr resting high from power-up
and the lr latch at 1, the latch never opened, its gate enable stayed 1,
and u_gate held the lr leg's gated clock at 0, so the output stage held
the sample clock high once the hr leg had started after the release. No
edge reached the sample domain, STATUS read 0x0002 and CONTROL 0x0001
after the APPLY write, and the mux's own assertion that the two gate
enables are never 1 together failed. Releases 1.0 to 1.2 hang in the same
power-up states. The interface specification (section 3) promises that
both legs are held off in a sample reset, also a leg whose clock does not
run, and names no level at which a stopped clock must rest.

An input rule (a stopped clk_lr must rest low) would have mended the
documents alone. It binds the board to a level that nothing else asks
for, so the RTL was changed.

2 Mend
======

eco/eco3_latch_clear.patch, applied after eco/eco3_leg_clear.patch
(Afognak-DEMOD specification, section 3.2), makes u_latch a dlrtn_1 whose
RESET_B is state_rst_n, the clear of u_sync_second and u_on. The clear
asserts at the fifth falling edge of clk_hr in the reset, 44.4 ns after
the assertion at the earliest, and a running leg's u_on falls at its
second falling edge, 32 ns at the latest, after which the latch passes 0
in the same low phase. The clear thus finds a running leg's latch at 0
and cuts no phase. At its release D is 0, so the latch leaves reset with
0 whatever the phase of its clock. The patch adds the latch's model to the
kit cells of the testbench build (tb/kit_cells.v).

The mux power-up test gained the scenario lr_high (testbench notes,
section 8): clk_lr at 1 from power-up, the lr leg's u_sync_second, u_on
and u_latch loaded with 1. On the 1.3 RTL without the patch
(build/eco3/source_latch_kept) it fails on the hang::

    RUN 2501.000 ns: sample reset released, hr_on 0, lr_on 0, lr leg off 51.979 ns after the assertion, latches hr 0 lr 1
    ERROR 2551.975 ns: both gate enables on
    ERROR 23673.300 ns: restart not ended 20.0 us after APPLY: STATUS 0002, CONTROL 0001, 0 sample clock edges, hr_on 1, lr_on 0, 0 words taken, 0 beats

besides the mux's assertion, and ``make eco3-leg-power-up-latch-bad``
passes on that failure alone. With the patch it passes in both builds
and on the routed netlist::

    RUN leg-power-up lr_high: hr leg on 51.975 ns after the release, restart end read 2.480 us after APPLY, 150 words taken, 48 beats in 12 traces, 769 mux phases, shortest high 5.555 low 5.555 ns, 6.8 us
    RUN leg-power-up lr_high: hr leg on 51.975 ns after the release, restart end read 2.480 us after APPLY, 150 words taken, 17 beats in 4 traces, 769 mux phases, shortest high 5.555 low 5.555 ns, 6.8 us
    RUN leg-power-up lr_high: hr leg on 52.975 ns after the release, restart end read 2.480 us after APPLY, 150 words taken, 48 beats in 12 traces, 769 mux phases, shortest high 5.555 low 5.555 ns, 6.8 us

(LANES = 2, LANES = 1, routed netlist). A copy of the routed netlist with
both latches turned back into dlxtn_1 without a reset failed lr_high with
the same hang and passed lr_stopped; that copy is not kept. lr_stopped and
late_clocks give the same lines as in R25.

3 Layout
========

eco/eco3_plan.tcl lists both latches under eco_replaced, and eco/eco3.tcl
replaces such a cell under its own name, keeps its nets, ties RESET_B to
u_clock_mux.state_rst_n and places it at the nearest free sites to its
old ones, since dlrtn_1 is two sites wider than dlxtn_1. Its D, gate and Q
nets are routed again, the gate nets being the clk_hr and clk_lr port
nets. The edit ran in 72 s on 8 threads (build/eco3/flow/eco3_changes.txt)::

    cells added          25
    cells replaced       2
    gates removed        0
    inputs rewired       6
    nets routed          19
    fillers removed      56
    fillers added        35
    start cells moved    2
    nets freed to route  98

The router left no marker but those beside the clearance bands, as
before. Sign-off's frozen check counted 25 cells added, 2 resized, 2 moved
and 49 nets rerouted. The bounds are now 2 moved and 2 resized, for the
latches, and 50 nets, the 44 of the port hold and clear and the latches'
six. The DEF has sha256
570fab25adc33231dad52517e376aab12390ab22747168fb7bcd120c872998f6.

4 Results of R27
================

R27 ran in the working tree, on the layout and sign-off files of commit
9191024::

    make eco3-source eco3-synth THREADS=8; make eco3-layout eco3-gds THREADS=8
    signoff run signoff/demod_eco3.toml -j 8 --record --out /var/cache/so_r27
    make eco3-own-checks THREADS=8
    python3 scripts/margins_table.py (R25 against R27, nets of the edit)

The sign-off run took 33 minutes::

    SIGNOFF PASS demod_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=48592 ... power_mw=173.94 period_ns=11.111 setup_slack_ns=0 hold_slack_ns=0.063369 ...

The worst recovery slack is now the latch's own reset, from u_run_second
on a falling edge of clk_hr to the closing edge of the hr latch, half a
cycle later::

    recovery/hr/ss_100C_1v60 : 2.4774 ns (at least 0), u_clock_mux.u_run_second/Q to u_clock_mux.u_hr_leg.u_latch/RESET_B

The lr latch's reset comes from the clk_hr side and is listed as a
crossing with u_sync_second and u_on. The margins table of R25 against
R27 (scripts/margins_table.py, nets of the R25 edit) shows the same paths
through the clear at the latch reset::

    Recovery at ss, hr (ns)                        +4.715                    +2.477                  -2.238 ns
    Through u_clock_mux.leg_clear, hr / lr / shift (ns)  +9.058 / +9.058 / +38.959  +2.477 / +2.477 / +38.959
    Setup at ss, flop to flop, lr (ns)             +2.019                    +2.013                  -6.4 ps

Listed with the nets of the latches (clk_hr, clk_lr, the D and Q nets and
state_rst_n), the table's timer did not end a search through them in 17
minutes, since paths through a latch's D, reset or Q run on into the clock
network. Those nets were left out, and their checks are sign-off's
(recovery and removal at the latches, the gating checks at u_gate). The mutant draw left survivors 14,
21, 24, 101 and 103, as in R25. The own checks passed 20 of 20 in about
25 minutes, each bad case failing as it must. Against R25:

===================================  ========================  ========================
Figure                               R25, 1.3 with leg clear   R27, 1.3 with latch clear
===================================  ========================  ========================
Cells at synthesis                   48,832                    48,592
ECO cells added, resized, moved      25, 0, 0                  25, 2, 2
Nets rerouted                        43                        49
Hold at ff                           +0.063 ns                 +0.063 ns
Recovery / removal                   +4.715 / +0.169 ns        +2.477 / +0.169 ns
Gating check at u_gate, hr, ss/ff    +3.006 / +0.118 ns        +2.904 / +0.124 ns
Flop-to-flop setup, hr / lr / shift  +0.394 / +2.019 / +5.280  +0.394 / +2.013 / +5.281
Insertion, hr / lr / shift           3.315 / 3.332 / 3.299     3.309 / 3.335 / 3.298
Port register latency                1.432 / 1.449 / 1.416     1.427 / 1.453 / 1.416
Clock-pin slew at tt                 137.12 ps                 137.12 ps
Power, workload_hr                   173.94 mW                 173.94 mW
Static IR drop                       0.6425%                   0.6425%
Mux phases, timed, ss hr             5.597 / 5.514 ns          5.598 / 5.513 ns
Clock switch, routed, new-leg words  0 of 539                  0 of 542
Reset sweep, shortest phase          5.515 ns                  5.512 ns
Start with clk_lr resting high       hangs                     restart ends
===================================  ========================  ========================

The reset sweep on the R27 layout::

    ss hr: shortest high 5.598 ns at offset 0.070 ns, shortest low 5.512 ns at offset 0.310 ns, 68467 phases, 0 under 5.5 ns
    ss lr: shortest high 8.037 ns at offset 1.900 ns, shortest low 7.963 ns at offset 0.220 ns, 66947 phases, 0 under 5.5 ns
    ff hr: shortest high 5.548 ns at offset 0.150 ns, shortest low 5.562 ns at offset 0.650 ns, 68467 phases, 0 under 5.5 ns
    ff lr: shortest high 7.983 ns at offset 0.220 ns, shortest low 8.017 ns at offset 0.460 ns, 66918 phases, 0 under 5.5 ns

with no timing-check violation at either latch, and the violations at
other mux registers only on the crossing list, as in R25. The clock
switch on the routed netlist passed 16 of 16 seeds, with mux phases of
5.598 / 5.512 ns at ss and 5.548 / 5.562 ns at ff.

5 Release run R28
=================

R28 rebuilt 1.3 from a clean clone of commit c995cec beside the locked
limits, on a build folder under /var/cache that began empty::

    make gds THREADS=8; make eco2-layout THREADS=8
    make eco3-source eco3-synth THREADS=8; make eco3-layout eco3-gds THREADS=8
    make eco3-signoff THREADS=8 SIGNOFF_FLAGS=--release
    make release-defs-check

The layouts took 13.5 minutes and the sign-off run with the 20 own checks
beside it 33.4 minutes, 46.9 minutes in all. The four DEFs equalled those
of tests/releases/final_def.sha256 (1.0, 1.1 and 1.2 at R14's, 1.3 at
R27's)::

    SIGNOFF PASS demod_eco3: 31 passed; not applicable: rebuilt, levels, faults

Lock and record passed (17 of 17 figures within 2% of runs/signoff.csv),
and every figure of the report equalled R27's but the bench's run time.
The mutant draw left the same survivors. The own checks passed 20 of 20,
each bad case failing as it must, and the clock-switch and reset-sweep
summary lines equalled R27's.

6 Not run and noticed
=====================

- The latch clear relies on the sample reset lasting 40 ns, as the clear
  of u_on did. A shorter reset, outside the interface rules, was not
  simulated.
- The power-up test loads the latches with their gate forced low for
  1.3 ns after power-up, so clk_lr rests high from 1.5 ns on. Its runs
  carry no delays, and a clear arriving at other phases of a running
  clk_lr is covered only by the timed reset sweep, which keeps its
  releases 1.5 ns clear of clock edges.
- The gate-enable check of the power-up test runs only in lr_high.
- Before the first sample reset a leg keeps its power-up state, latch
  included, so both legs can be on together while their clocks run
  (integration notes, section 10).
- Synthesis gives 48,592 cells for the new RTL against 48,832 before, a
  change of one cell in the RTL; not traced. The synthesis of the 1.1
  copy was started once by mistake with 4 threads and stopped; rerun with
  8, it gave the same netlist to the byte.
