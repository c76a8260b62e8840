.. ============================================================================
.. r17_rev2.rst
.. First sign-off of revision 2.0, in a release run of every configuration
.. ============================================================================

=================================================
R17: release run with the first 2.0 sign-off run
=================================================

1 What was run
==============

From a clean checkout of commit 6740c0f at /work/release, beside the
locked limits (copied in with ``rsync -rl --exclude pending``), with an
empty build folder::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

It rebuilt release 1.0 from the sources and signed it off as demod, built
the 1.1 and 1.2 ECOs on it and signed them off with their own checks,
compared the three DEFs with those of R14, and beside that chain built the
revision 2.0 layout from the sources and signed it off with its own
checks. --record wrote the figures of every configuration to
runs/signoff.csv, which is committed with this record. The run was not a
--release run, since revision 2.0 fails.

2 Results
=========

The run took 6,986 s (116 minutes) on 8 threads a layout, with the 2.0
branch beside the 1.0, 1.1 and 1.2 chain. Its verdicts, copied from the
log:

.. code-block:: text

    SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS demod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 0 failed
    SIGNOFF PASS demod_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 0 failed
    flow/final.def: OK
    eco1/flow/final.def: OK
    eco2/flow/final.def: OK
    SIGNOFF FAIL demod_rev2 (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
    own checks: 2 failed

Releases 1.0, 1.1 and 1.2 rebuilt to the DEFs of R14 and signed off again
with the lock compared. --record left their rows of runs/signoff.csv as
they were and added the 15 rows of demod_rev2. The 2.0 DEF equals that of
trial 18 of run R16 (sha256 c9d5031b...).

3 Revision 2.0
==============

Sign-off of demod_rev2 gave SIGNOFF FAIL: 27 checks passed, slack and
electrical failed, and frozen, rebuilt, levels, faults and record had
nothing to judge. The excerpt below is copied from the run's log.

.. code-block:: text

    PASS  bench        19 of 19 items passed
    PASS  crossings    18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  electrical   22 of 28 items passed
          fail slew/hr/ss_100C_1v60: 89 pins over; worst
          clock_fifo_u_stream_fifo_g_entry_1__u_clock_gate_u_cell_leaf_0_split_split2/A
          1.077 ns (at most 0.5)
    FAIL  slack        74 of 81 items passed
          fail setup/hr/ss_100C_1v60: -1.5849 ns (at least 0),
          u_ref_tracker.g_cordic[1].u_cordic.y_q[31]$_DFF_P_/Q to
          u_ref_tracker.g_cordic[1].u_cordic.y_q[47]$_DFF_P_/D; 32 of 16883
          endpoints miss, by 23.18 ns in all
          fail hold/hr/tt_025C_1v80: -0.052889 ns (at least 0),
          u_stream_fifo.entries[606]$_DFF_P_/Q to
          u_stream_fifo.entries[116]$_DFF_P_/SCD; 2 of 16834 endpoints miss
          fail hold/hr/ff_n40C_1v95: -0.04866 ns
    PASS  clocks       33 of 33 items passed
    PASS  power        7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    figures: power_mw=155.87 setup_slack_ns=-1.5849 hold_slack_ns=-0.052889

The power goal of 156 mW is met at 155.874 mW. The mutant draw killed 90%
(control 95%); the survivors are 16 (stream_flush.sv:70), 22
(scan_out_gate.sv:12), 24 (demod.sv:146, the shift enable gate, caught on
the netlist by scan-capture-bad) and 101 (gauge_diff.sv:242), none on a new
gate. Of the own checks, the boundary check, the floorplan check and its
bad case, scan shift and capture with their bad cases, four-state on the
RTL and the routed netlist, the clock switch on the RTL and the bad case
on the netlist passed; the clock-tree report and the clock switch on the
routed netlist failed:

.. code-block:: text

    CLOCKTREE hr    slow insertion.sample         4.115   3.600 FAIL
    CLOCKTREE hr    slow skew.sample              0.791   0.600 FAIL
    CLOCKTREE hr    slow port_latency             1.546   1.500 FAIL
    CLOCKTREE hr    slow mux_high                 5.564   5.500 PASS
    CLOCKTREE hr    slow mux_low                  5.547   5.500 PASS
    CLOCKTREE lr    slow insertion.sample         4.043   3.600 FAIL
    CLOCKTREE shift slow insertion.sample         4.002   3.600 FAIL
    ss seed 1: mux high 5.565 low 5.546 ns, ..., FAIL (model, annotation or timing checks)
    ff seed 8: mux high 5.540 low 5.571 ns, ..., PASS

Seven of the eight seeds at ss fail on timing-check violations: besides
those excused at crossing registers, a setup check at a ref_tracker
CORDIC register (seed 4: x_q[42], short by 147 ps), where sign-off's
setup miss lies. Seed 8 and all eight seeds at ff pass. The misses stand on
signoff/pending. The layout is that of trial 18 of run R16, whose
section 3 gives where its margin was lost.

4 Before and after
==================

The tables below were written by ``make rev2-margins`` in the build folder
of this run, after it (scripts/margins_table.py, with the parsing of failed
clock-switch seeds mended first, and scripts/power_compare.py), and are
copied here as written. The two bad cases of the target failed as
expected.

.. code-block:: text


    ==============================================================  ================================  ================================  ===================  =================
    Figure                                                          1.2                               2.0                               Change               Source
    ==============================================================  ================================  ================================  ===================  =================
    Sign-off verdict                                                PASS                              FAIL                              differs              report
    Setup at ss, flop to flop, hr (ns)                              +0.394                            -1.585                            -1.979 ns            own timing
    Setup at ss, flop to flop, lr (ns)                              +2.114                            +3.158                            +1.044 ns            own timing
    Setup at ss, flop to flop, shift (ns)                           +5.379                            +4.274                            -1.104 ns            own timing
    Setup at ss, input to register, hr (ns)                         +0.992                            +0.916                            -75.7 ps             sign-off timing
    Setup at ss, input to register, lr (ns)                         +0.992                            +0.916                            -75.7 ps             sign-off timing
    Setup at ss, input to register, shift (ns)                      +0.992                            +0.916                            -75.7 ps             sign-off timing
    Hold at ff, hr (ns)                                             +0.063                            -0.049                            -112.0 ps            report
    Hold at ff, lr (ns)                                             +0.063                            -0.049                            -112.0 ps            report
    Hold at ff, shift (ns)                                          +0.063                            -0.049                            -112.0 ps            report
    Recovery at ss, hr (ns)                                         +4.715                            +3.740                            -974.5 ps            report
    Recovery at ss, lr (ns)                                         +9.458                            +8.483                            -974.5 ps            report
    Recovery at ss, shift (ns)                                      +11.639                           +11.797                           +158.0 ps            report
    Removal at ff, hr (ns)                                          +0.169                            +0.176                            +7.9 ps              report
    Removal at ff, lr (ns)                                          +0.169                            +0.176                            +7.9 ps              report
    Local skew, sample, ss, hr (ns)                                 0.555                             0.791                             +236.0 ps            clock-tree report
    Local skew, sample, ss, lr (ns)                                 0.555                             0.791                             +236.0 ps            clock-tree report
    Local skew, sample, ss, shift (ns)                              0.555                             0.791                             +236.0 ps            clock-tree report
    Port register latency, ss, hr (ns)                              1.407                             1.546                             +139.0 ps            clock-tree report
    Port register latency, ss, lr (ns)                              1.425                             1.474                             +49.0 ps             clock-tree report
    Port register latency, ss, shift (ns)                           1.392                             1.432                             +40.0 ps             clock-tree report
    Insertion, sample, ss, hr (ns)                                  3.314                             4.115                             +801.0 ps            clock-tree report
    Insertion, sample, ss, lr (ns)                                  3.331                             4.043                             +712.0 ps            clock-tree report
    Insertion, sample, ss, shift (ns)                               3.299                             4.002                             +703.0 ps            clock-tree report
    Mux high / low, timed, ss, hr (ns)                              5.598 / 5.513                     5.564 / 5.547                     -34.0 ps / +34.0 ps  clock-tree report
    Mux high / low, simulated, ss (ns)                              5.595 / 5.515, 8 of 8 seeds pass  5.564 / 5.546, 1 of 8 seeds pass  -31.0 ps / +31.0 ps  clock-switch test
    Clock-pin slew at tt (ps)                                       133.21                            138.53                            +5.318               report
    Worst slew at ss (ns), pins over                                0.414, 0 over                     1.077, 89 over                    +0.663 / +89         report
    Worst load at ss (fF), pins over                                23.18, 0 over                     22.7, 0 over                      -0.48 / same         report
    Static IR drop, vccd1 (%)                                       0.6287                            0.5858                            -0.04284             report
    Static IR drop, vssd1 (%)                                       0.6425                            0.6044                            -0.03811             report
    DRC markers                                                     0, pass                           0, pass                           same                 report
    LVS                                                             clean                             clean                             same                 report
    Through u_phase_unit.u_vector.valid_q[0], hr / lr / shift (ns)  +9.362 / +14.105 / +37.385        +7.668 / +12.411 / +35.691        -1.694 ns            own timing
    Through u_phase_unit.u_vector.valid_q[2], hr / lr / shift (ns)  +9.222 / +13.965 / +37.245        +8.112 / +12.855 / +36.135        -1.110 ns            own timing
    ==============================================================  ================================  ================================  ===================  =================

    Power at tt under the workload_hr activity (mW), 1.2 against 2.0, as sign-off computed it.

    ==============================  =======  =======  =======  ========
    Row                             1.2      2.0      Change   Relative
    ==============================  =======  =======  =======  ========
    power_mw, total                 173.888  155.874  -18.014  -10.4%
    macro group                     74.798   65.537   -9.260   -12.4%
    of which fixed SRAM figure      46.000   46.000   0.000    +0.0%
    sequential group                40.225   32.139   -8.085   -20.1%
    combinational group             41.482   42.151   0.669    +1.6%
    clock group                     17.383   16.046   -1.337   -7.7%
    P0, from its view               2.482    0.165    -2.317   -93.3%
    P1, from its view               2.483    0.163    -2.320   -93.4%
    P2, from its view               2.482    0.163    -2.319   -93.4%
    P3, from its view               2.482    0.163    -2.319   -93.4%
    unit u_phase_unit, all groups   14.179   2.019    -12.160  -85.8%
    unit u_stream_fifo, all groups  5.519    0.808    -4.711   -85.4%
    unit clock tree, all groups     17.239   15.506   -1.733   -10.1%
    ==============================  =======  =======  =======  ========

    Size figures of the sign-off report.

    ==============  =======  =======  ======  ========
    Figure          1.2      2.0      Change  Relative
    ==============  =======  =======  ======  ========
    synth_cells     48694    48923    +229    +0.5%
    cell_area_um2   621272   617814   -3458   -0.6%
    wire_length_um  2653794  2668662  +14869  +0.6%
    ==============  =======  =======  ======  ========

Power fell by 18.0 mW (10.4%): the P memories' clock pins by 9.3 mW, the
phase unit's and FIFO's registers by 8.1 mW, the clock group by 1.3 mW,
while combinational power rose 0.7 mW with the repair buffers of the
layout. Of the thin margins of 1.2, the mux low phase improved (5.513 to
5.547 ns), and local skew (0.555 to 0.791 ns), port latency (1.425 to
1.546 ns) and hold (+0.063 to -0.049 ns) were given away, through the
gated FIFO leaves and the routed ECO stage (run R16, section 3).
