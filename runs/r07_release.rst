.. ============================================================================
.. r07_release.rst
.. Clock-pin slew closure and release 1.0
.. ============================================================================

======================================
R07 and R08: closure and release 1.0
======================================

1 What was run
==============

R07 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 2304541 beside the locked limits. It rebuilt the layout
from the sources, ran the whole sign-off, wrote runs/signoff.csv and ran
every own check of that commit. It took 44 minutes.

R08, the release run, was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 419fd61, which
adds R07's figures and the own checks of the timed clock-switch test.
``make handoff THREADS=8`` and ``make handoff-check-bad`` followed in the
same checkout. Section 4 gives its results.

2 Cause and fix
===============

R05 failed one sign-off check, clocks: 33 register clock pins over the
0.15 ns slew limit at tt, 170 ps at worst, under one tap leaf
(clock_tap_middle_3_leaf_0, whose cluster took two sinks 200 um from the
rest) and one port leaf (clock_port_leaf_6, 150.3 ps). Three layouts that
clustered the leaves otherwise (R05i to R06) each moved a miss elsewhere,
so the tree builder was left as it was.

The eco stage now ends with a mend at tt on its own extraction
(specification, section 6). Every net with a register clock pin over
0.135 ns gets a larger driver, or a copy of its clkbuf_16 driver for the
far half of its sinks. The flow's extraction read the two R05 misses at
98% and 105% of the sign-off figures, hence the target below the limit.
In R07 ten leaves were mended::

    clock slew before: 7989 register clock pins, worst 0.1677 ns at
      u_restart_control.cfg_d[0]$_DFFE_PP0P_/CLK, 214 over 0.135 ns, 80 over 0.150 ns
    clock slew: clock_port_leaf_6 from sky130_fd_sc_hd__clkbuf_8 to sky130_fd_sc_hd__clkbuf_16
    clock slew: clock_tap_middle_3_leaf_0_split takes 13 of 25 sinks of
      clock_tap_middle_3_leaf_0_net at (877.9, 876.6) um
    clock slew: 64 of 481 freed cells moved, the farthest by 33.6 um
    clock slew after: 7989 register clock pins, worst 0.1350 ns at
      u_combiner.g_lane[1].u_rotate.x_q[0][9]$_DFF_P_/CLK, 0 over 0.135 ns, 0 over 0.150 ns

The stage was seen to fail on R05's eco database with the target raised so
that nothing was mended (80 pins over 0.15 ns by the flow's figures).

3 Results of R07
================

R07 gave SIGNOFF PASS, with 29 checks passed and frozen, rebuilt, levels,
faults and record not applicable (record because the run wrote the
figures). Every own check passed. The table compares it with R05.

==============================  ==================  ==================
Figure                          R05                 R07
==============================  ==================  ==================
Verdict                         SIGNOFF FAIL        SIGNOFF PASS
Clock-pin slew at tt            170.25 ps, 33 over  133.21 ps, 0 over
Hold at ff                      +0.084 ns           +0.063 ns
Hold at ss, hr / lr / shift     n/a                 +0.130 / +0.112 /
                                                    +0.435 ns
Setup, flop to flop at ss, hr   +0.41 ns            +0.39 ns
Recovery at ss, hr              +4.68 ns            +4.71 ns
Local skew, sample, ss / ff     0.559 / 0.200 ns    0.555 / 0.202 ns
Port latency, hr / lr / shift   1.408 / 1.425 /     1.407 / 1.425 /
                                1.393 ns            1.392 ns
Insertion, hr / lr / shift      3.314 / 3.331 /     3.314 / 3.331 /
                                3.299 ns            3.299 ns
Mux phases, ss, hr              5.598 / 5.513 ns    5.598 / 5.513 ns
Placed cells                    64,926              64,932
Global route overflow           32 edges            32 edges
DRC, LVS                        0, clean            0, clean
==============================  ==================  ==================

Hold at ff fell by 21 ps, since the clock root carries about 0.03 pF more
(four larger port leaves and a longer route along the south margin), and
the port registers and ramps arrive about 45 ps later at ss. The worst
hold path is now port_data[86] to ramp_data[0][86]. The router warned
(DRT-9970) that the clock root runs met3 within 0.02 um of the south die
edge near x = 119 to 136 um; DRC passes.

R05's figures moved by more than 2%, so R07 wrote runs/signoff.csv anew.

4 Results of R08, the release
=============================

R08 gave SIGNOFF PASS with the release bars. Every check that applies
passed, record among them (its 17 figures equal those of R07, whose layout
was the same to the byte), and nothing stood on the pending list. The
verdict lines, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        19 of 19 items passed, 40 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  crossings    18 of 18 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  antenna      1 of 1 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 264 s
    PASS  electrical   28 of 28 items passed, 266 s
    PASS  slack        81 of 81 items passed, 270 s
    PASS  corners      15 of 15 items passed, 306 s
    PASS  placement    4 of 4 items passed, 343 s
    PASS  gatesim      24 of 24 items passed, 406 s
    PASS  macros       11 of 11 items passed, 408 s
    PASS  clocks       33 of 33 items passed, 489 s
    PASS  constrained  26 of 26 items passed, 489 s
    PASS  exceptions   3 of 3 items passed, 494 s
    PASS  sdc          33 of 33 items passed, 494 s
    PASS  power        7 of 7 items passed, 495 s
    PASS  routing      6 of 6 items passed, 507 s
    PASS  mutants      2 of 2 items passed, 634 s
    PASS  rtl          7 of 7 items passed, 656 s
    PASS  ir           2 of 2 items passed, 669 s
    PASS  lvs          11 of 11 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1883 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks that ``make signoff`` runs after the command all passed:
check-floorplan and its bad case, the clock-tree report and its bad case,
the tree-figures bad case, scan shift with its two bad cases, four-state
on the RTL and on the routed netlist, the clock-switch test on the RTL, and
the clock-switch test on the routed netlist at ss and ff with its bad case.
The make target took 62 minutes on 8 threads.

The clock-switch test on the routed netlist ran 8 seeds at each corner, 20
clock events a seed. The shortest phases over the seeds are below (ns),
with the clock pin of ``u_phase_unit.u_vector.y_q[1][14]`` as the far
register. Every per-seed line was equal to that of the R05 layout in the
testbench README, section 7.4.

======  ========  =======  ========  =======  ============  ===========
Corner  Mux high  Mux low  Far high  Far low  Seeds passed  Leg starts
======  ========  =======  ========  =======  ============  ===========
ss      5.595     5.515    5.614     5.496    8 of 8        29 to 37
ff      5.547     5.563    5.563     5.547    8 of 8        31 to 39
======  ========  =======  ========  =======  ============  ===========

``make handoff`` then built every view in 6.5 minutes, and all 19 reads
passed (integration notes, section 8). ``make handoff-check-bad`` failed
the planted SDC and LEF as it should. The clock-tree table of the hand-off
came from the router's extraction, which reads the sample tree up to
0.08 ns slower than the sign-off extraction (3.407 against 3.331 ns of
insertion and 1.469 against 1.425 ns of port register latency in mode lr
at ss). Both stay inside their limits. The integration notes give both.

5 Not run
=========

- The hand-off GDS had no DRC or LVS of its own beyond the sign-off run,
  which read the same layout stream.
- The timing views were read at a test top only, not compared with flat
  timing of the block inside a chip.
- The clock-switch test on the routed netlist ran at ss and ff, not at tt.
- The layout picture was drawn from R08's build folder after the run, by
  ``make final-image IMAGE_RESOLUTION=3.75``.
