.. ============================================================================
.. r23_eco3.rst
.. Revision 1.3 functional ECO on the 1.2 layout
.. ============================================================================

==================================
R23 and R24: revision 1.3 ECO
==================================

1 Why
=====

Two faults of revision 1.2 break the interface specification, and the
clock-switch test had been eased so that it passed the first of them.

The clock-switch test had judged each converter word by the hold that
reached its port edge and filed every word under the last restart it had
seen, so it passed a design that takes a new leg's first words into the
trace that was open before the switch. With the rule of the interface
specification, section 7, back in the test (no word presented from a new
leg's first edge until its restart ends may be taken, and the model places
those words after the restart), the 1.2 RTL took such words at 173 of 271
leg starts over seeds 1 to 8, 744 words in all; the 1.0, 1.1 and 2.0 RTL
gave the same counts, and the routed 1.2 netlist at ss, seed 1, 21 of 29.
The cause is the hold lag of the design specification, section 2.5: the
restart control raises hold at the new leg's first edge, but hold passes
hold_retime[3] to hold_retime[0] and port_hold before it blocks the port,
so the words of the new leg's first five edges are taken, and the
decimator clears its bins only at the restart pulse after the wait.

A sample reset cleared u_on of the running leg asynchronously. When that
fell within the enable latch's D-to-Q time before a rising edge, the
output gate passed the start of the high phase and cut it short. The
sweep of tests/own/reset_phase_tb.sv (sample_rst_n falling 0 to 2 ns
before a rising edge of the running clock, 10 ps steps, routed netlist with
routed delays) on the 1.2 layout gave these phases under 5.5 ns, in this
run's bad case (build/eco3/own/reset-phase-netlist-bad/summary.txt)::

    ss hr: shortest high 0.257 ns at offset 1.530 ns, 15 under 5.5 ns
    ss lr: shortest high 0.279 ns at offset 1.740 ns, 10 under 5.5 ns
    ff hr: shortest high 0.077 ns at offset 0.460 ns, 4 under 5.5 ns
    ff lr: shortest high 0.082 ns at offset 0.540 ns, 2 under 5.5 ns

with setup violations at the enable latch u_latch of the running leg in
every one.

2 Mend
======

Both changes are in eco/eco3_rtl.patch (Afognak-DEMOD specification,
sections 2.5, 3.2 and 13). The input stage reads the mux's two start
toggles in the port region: port_toggle_seen takes them at every edge, a
difference marks the new leg's first edge and sets port_hold at once, and
port_start_hold keeps it set for the next four edges, until the restart's
own hold arrives. In the clock mux, the sample reset clears only the first
stage of each leg synchronizer at once; u_sync_second and u_on are
cleared by scan_mode alone, through the new inverter u_test_reset, so the
running leg turns off at the second falling edge of its clock.

The testbench patch eco/eco3_testbench.patch adds four leg starts to the
run clock_switch, each with a bin held and the next bin two samples short,
in both directions and with and without a trace start on the new leg's
first word. ``make eco3-bench`` passed 12 of 12 runs; ``make
eco3-bench-bad`` (the 1.3 testbench on the 1.2 RTL) failed at those four
checks alone, as tests/eco3/eco3_bench_bad.txt expects.

3 Layout trials
===============

The edit is written by hand in eco/eco3_plan.tcl, since it adds registers,
and eco/eco3.tcl applies it to the 1.2 database as make rebuilds it (DEF
sha256 b979779e..., equal to R14's). The trials ran in the working tree
and were judged by the router's own reports and the own floorplan check;
their figures were not kept beyond what is given here.

- The first layout used plain reset flops for the six registers. Its timed
  reset sweep gave no phase under 5.5 ns (shortest high 5.547 ns at ff in
  mode hr, shortest low 5.515 ns at ss in mode hr), but the floorplan
  check failed on scan coverage: every flop of the block is on a chain. The
  six became scan flops on port_hold's clock leaf and scan enable, chained
  between u_input_reset and port_hold, and chain 0 grew to 1,280 flops.
- Placed at the median of their nets, the shift register went far east of
  the port, towards the start toggles' readers, and some new cells had no
  way into a pin. The plan now anchors the registers beside port_hold and
  at the free sites west of SRAM R0, and u_test_reset beside u_leg_reset.
- With the clearance bands of revision 1.2 standing, the router cured no
  antenna miss, since it rests while their markers stand. The bands are
  taken out for each antenna round and put back after it.
- Rows that a macro splits had kept only one segment, so some free sites
  were never offered. Every segment of a row is now kept.
- The placement of a new cell weighs a run of sites through filler 5 um
  of distance above an empty run (filler_penalty in eco/eco3.tcl), since
  the edit removes no gate and the empty sites of the 1.2 layout lie at
  row ends beside macros and under supply wires.
- The first sign-off of the final plan failed parasitics (13 nets with
  partial parasitics), power and IR drop, since the new registers' names
  had unescaped brackets, which the netlist and the parasitics read
  differently. The plan now escapes them, as every register of the 1.2
  database is named, and the frozen exceptions name them the same way.

4 Results
=========

R23 ran in the working tree, on a machine that began with an empty
cache, with the layout, RTL, test and sign-off files of commit 62d79a8
and the unit testbenches of commit 29186cd::

    make gds THREADS=8; make eco2-layout THREADS=8
    make eco3-source eco3-synth THREADS=8; make eco3-layout eco3-gds THREADS=8
    signoff run signoff/demod_eco3.toml -j 7 --release --out build/signoff/demod_eco3
    make eco3-own-checks THREADS=8
    make eco3-bench eco3-bench-bad unit-benches unit-benches-bad
    signoff run signoff/demod_eco3.toml -j 7 --record --out build/signoff/demod_eco3
    make margins-table (both sides the 1.3 run, for the own timing)

The 1.0, 1.1 and 1.2 DEFs had the R14 sha256. The 1.3 DEF had sha256
c3f958e2ebbad830b6d90781959cafa0da31d3d43eafed46eccf7d7a2be08d9a.
CI (``.ci/run`` with an empty HOME) passed on a clean clone of 29186cd in
14.3 minutes.

The ECO, from build/eco3/flow/eco3_changes.txt and the flow's log: 12
cells of the plan and 3 repair buffers added (eco3_split_1 to 3), 0 gates
removed, 6 inputs rewired, 10 nets routed, 37 fillers out and 28 in, 0
start cells moved, 0 slew and 0 load violations, 734 router markers all
beside the clearance blockages.

The run with the release bars passed every check but record, which had
no row for demod_eco3 yet::

    SIGNOFF FAIL demod_eco3 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The run with ``--record`` on the same layout wrote the 15 figures to
runs/signoff.csv::

    SIGNOFF PASS demod_eco3: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... synth_cells=49026 ... power_mw=173.92 period_ns=11.111 setup_slack_ns=0 hold_slack_ns=0.06337 ...

Frozen passed with 15 cells added, 0 moved, resized or removed and 25 nets
rerouted (10 changed, 15 added), against bounds of 34 and 44. Against the
1.2 figures of R14 and R21: hold at ff +0.06337 ns (1.2: +0.063333),
recovery +4.7145 ns and removal +0.1686 ns (the same), clock-pin slew at
tt 138.25 ps at u_input_stage.port_start_hold[2] (1.2: 133.21), IR drop
0.6425% (the same), power 173.92 mW (1.2: 173.89), DRC 0 and LVS clean.
The own timing gives register-to-register setup at ss of +0.394, +2.002
and +5.307 ns in modes hr, lr and shift (1.2: +0.394, +2.114, +5.379); the
worst paths in lr and shift now run through the start toggles _000579_
and _000578_, which also feed the port registers.

The own checks of 1.3 all passed (build/eco3/own/summary.txt, 16 of 16),
each bad case failing as it must. The clock-switch test took no word of a
new leg at any leg start: 0 of 271 over seeds 1 to 8 on the RTL, 0 of 264
at ff and 0 of 275 at ss on the routed netlist, with mux phases of 5.595 /
5.515 ns at ss and 5.547 / 5.563 ns at ff. The timed reset sweep on the
1.3 layout::

    ss hr: shortest high 5.595 ns, shortest low 5.515 ns, 68467 phases, 0 under 5.5 ns
    ss lr: shortest high 8.038 ns, shortest low 7.962 ns, 66941 phases, 0 under 5.5 ns
    ff hr: shortest high 5.547 ns, shortest low 5.563 ns, 68467 phases, 0 under 5.5 ns
    ff lr: shortest high 7.984 ns, shortest low 8.016 ns, 66918 phases, 0 under 5.5 ns

and no timing-check violation at the clock mux or the FIFO write pointer
and count. Setup violations after the assertion, which the sweep counts
but does not judge, lie at the start-toggle readers (the restart control's
toggle_seen and state[3], the port registers) and ramp_start[0] at both
corners, and at ff in mode hr also at the SRAMs, ref_tracker's
previous_high registers and six clock-gate latches of u_gauge_diff and
u_ref_tracker (integration notes, section 10).

Sign-off's mutant draw of 1.3 left survivors 14, 21, 24, 101 and 103.
103 (u_stream_fifo.u_write_side.ready without reset) was new; a unit
testbench of the stream write side now catches it (testbench notes,
section 6), and ``make unit-benches-bad`` caught all six planted changes.

5 Release run R24
=================

R24 rebuilt 1.3 from a clean clone of commit a4df194 beside the locked
limits, on a build folder under /var/cache that began empty::

    make gds THREADS=8; make eco2-layout THREADS=8
    make eco3-source eco3-synth THREADS=8; make eco3-layout eco3-gds THREADS=8
    make eco3-signoff THREADS=8 SIGNOFF_FLAGS=--release
    make release-defs-check
    make eco3-own-checks THREADS=8

``make eco3-signoff`` alone on an empty build folder stops at the 1.1
edit, which reads the release layout that only ``make gds`` builds, so
the layouts were built first, as ``make signoff`` does. The four DEFs
equalled those of tests/releases/final_def.sha256 (1.0, 1.1 and 1.2 at
R14's, 1.3 at R23's)::

    SIGNOFF PASS demod_eco3: 31 passed; not applicable: rebuilt, levels, faults

Lock and record passed (17 of 17 figures within 2% of runs/signoff.csv),
and every figure of the report equalled R23's. The mutant draw left the
same survivors, 14, 21, 24, 101 and 103.

A first try ran in a clone that did not stand beside the locked limits,
so its lock check read N/A, and it was stopped, but the own checks that
``make eco3-signoff`` starts in the background went on. They shared the
build folder with those of R24, so both wrote the same run folders and
one reported clock-switch-netlist failing on the model at ff, seeds 7 and
8. That result is not counted. ``make eco3-own-checks`` then ran alone on
an emptied folder and passed 16 of 16 in 19.4 minutes, with each bad case
failing as it must; the clock-switch figures at both corners and the
reset sweep's phases equalled R23's.
