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

@RESULTS@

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

@MARGINS@
