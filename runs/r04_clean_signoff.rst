.. ============================================================================
.. r04_clean_signoff.rst
.. Whole sign-off from a clean checkout after the tree rework
.. ============================================================================

==========================================
R04: sign-off from a clean checkout
==========================================

1 What was run
==============

``make signoff THREADS=8`` ran in a fresh clone of commit 6d8cfd2, with an
empty build folder: synthesis, the flow to GDS, ``signoff run
signoff/demod.toml`` and then every own check. The layout stages took
92 s (tree), 58 s (global route), 27 s (detailed route and antennas), 18 s
(ECO with five trim rounds) and 17 s (fill). The sign-off run took about
34 minutes, most of it DRC. A second build of the same commit gave the
same placement, component for component.

2 Verdict
=========

The run ended SIGNOFF OPEN, with 27 checks passed and two open, both
listed in signoff/pending. Everything that failed in R03 for the clock net
names now passes (gatesim, equiv, rtl, structure, crossings, power, ir,
parasitics), and so do antenna, DRC (0 markers, against 34 npc.2 in R03),
clocks and LVS.

=============  ==================================================================
Check          Figure and cause
=============  ==================================================================
electrical     43 pins over the 0.5 ns slew limit at ss (worst 1.00 ns at
               load_slew29016/A, a buffer that slew repair added in the ECO),
               3 at tt; the risers to the east end (0.75 ns) and the hub, the
               south clock line, the clk_sys and clk_ring port nets (0.69 ns)
               and the ring_in inputs, whose first buffer stands far from
               the pin; nine SCE pins of the stream FIFO;
               three inputs with no buffer at their pins (m_axis_tready,
               rate_sel, sample_rst_n).
record         runs/signoff.csv has no row yet.
=============  ==================================================================

The main figures of the run are given below.

========================================  ===============================
Figure                                    Value
========================================  ===============================
Cells after synthesis                     48,980 (7,979 registers)
Placed cells, utilization                 65,310, 45.9%
Core                                      3,055.8 x 2,037.3 um
Worst setup slack, every mode and corner  0 ns (none negative)
Worst hold slack                          +0.098 ns (ff)
Global-route overflow                     14 tracks on 14 gcell edges
Router violations, DRC markers            0, 0
Static IR drop                            0.63% (11.4 mV)
Power, workload                           174 mW
Clock-pin slew at tt                      148 ps (limit 150)
Port register skew at ss                  0.34 ns (limit 0.5)
========================================  ===============================

3 Clock tree
============

The changes against R03 were driven by the project's clock-tree report:

- Nets of the tree now have names apart from their buffers.
- The balance on placement estimates padded the groups near the root 0.4
  to 0.6 ns late, because estimated trunk wires are slower than routed
  ones. Five rounds after routing now trim every group on extracted
  parasitics (insertion 3.84 to 3.66 ns in mode hr on this machine).
- An ECO slew repair had put a buf_4 on the mux output, 0.39 ns on every
  sample sink, and repair had buffered scan_clk as data, 0.9 ns on the
  shift clock. Clock nets are now held during repair.
- The input stage got a fourth ramp stage and the retiming of reset, hold,
  restart and threshold per latency region (RTL), and the scan chains pass
  through the ramp in step order. Local skew fell from 2.1 ns to 0.65 ns.
- The buffers on the mux output stand beside the output gate, which took
  the low phase from 5.48 to 5.51 ns.

The clock-tree report on the routed layout gave the figures below (ns),
with the limits of the specification.

=====  ======  =========  ==========  ============  ==========  =========
Mode   Corner  Insertion  Local skew  Port          Mux high    Mux low
                          (sample)    registers
=====  ======  =========  ==========  ============  ==========  =========
hr     ss      3.696      0.615       1.262         5.598       5.513
hr     ff      1.391      0.246       0.484         5.552       5.559
lr     ss      3.756      0.615       1.322         8.026       7.974
lr     ff      1.415      0.246       0.509         7.982       8.018
shift  ss      3.698      0.615       1.264         n/a         n/a
shift  ff      1.396      0.246       0.490         n/a         n/a
Limit          3.6        0.6         1.5           5.5         5.5
=====  ======  =========  ==========  ============  ==========  =========

Insertion misses by 0.10 to 0.16 ns at ss. The latest group is the P
block's middle tap (p_mid), behind two trunk buffers and the 2.0 mm riser
to the hub, and every other body group is trimmed to it. Local skew
misses by 0.015 ns on two pairs, one inside the ramp and one from the
last ramp stage into the tracker. Every other pair, the reset, hold,
restart and threshold paths included, is within 0.6 ns; the clk_sys,
clk_ring and mux domains are within 0.06, 0.03 and 0.46 ns.

4 Own checks
============

``make signoff`` ran every own check after the command. The table
introduces each with its verdict.

=====================  =======  ==============================================
Check                  Verdict  Figure
=====================  =======  ==============================================
check-floorplan        pass     outline, utilization, macros, reach, scan
check-floorplan-bad    pass     planted defects reported, scan.tails among them
clock-tree-report      fail     insertion 3.76 ns, skew 0.615 ns (section 3)
clock-tree-report-bad  pass     planted defects reported
scan-shift             pass     eight chains of the routed netlist, 1,274 to
                                1,275 flops in the sample chains, 100 and 212
scan-shift-bad         pass     broken link found on chain 3 alone
four-state             pass     no control output unknown after reset (RTL)
four-state-netlist     fail     m_axis_tuser unknown for one clk_sys cycle at
                                11 edges of the routed netlist
clock-switch           pass     8 seeds, 20 switches each, shortest mux phase
                                5.555 ns, model agrees
=====================  =======  ==============================================

The RTL run of the four-state test passes. On the routed netlist,
m_axis_tuser goes unknown for one cycle at a time while the FIFO's
entries still hold unknowns from power-up; whether this is gate-level
pessimism of the output register's select logic or a real dependency on
unwritten entries was not settled in this run.

5 Not run or left open
======================

The density rules of DRC were not checked by the sign-off command. The
lock check found no lock folder beside the clone and compared nothing in
this run. The
electrical misses above are left for the next round: a repeater on the
risers to the hub and the east end met their slew in a trial but put
0.4 ns on the insertion delay, and buffers at every data input put repair
chains on long input nets (62 pins over the limit in a trial), so both
were taken out again. A later trial without the ECO's slew repair, with a
buffer at every bare input and the port clock buffers held, gave 118
pins over the slew limit and 11 SRAM outputs over their capacitance, so
the ECO keeps its repair. Mutants that still survive are listed in the
testbench README, section 6.

6 Sign-off report excerpt
=========================

The verdict lines of the sign-off run, as printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no lock folder, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 121 s
    PASS  bench        19 of 19 items passed, 149 s
    PASS  antenna      1 of 1 items passed, 160 s
    PASS  crossings    18 of 18 items passed, 171 s
    PASS  grid         7 of 7 items passed, 226 s
    PASS  parasitics   3 of 3 items passed, 236 s
    OPEN  electrical   21 of 28 items passed, 251 s
    PASS  slack        81 of 81 items passed, 260 s
    PASS  corners      15 of 15 items passed, 294 s
    PASS  placement    4 of 4 items passed, 303 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  power        7 of 7 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 393 s
    PASS  macros       11 of 11 items passed, 394 s
    PASS  constrained  26 of 26 items passed, 395 s
    PASS  clocks       33 of 33 items passed, 395 s
    PASS  exceptions   3 of 3 items passed, 400 s
    PASS  sdc          33 of 33 items passed, 400 s
    PASS  routing      6 of 6 items passed, 477 s
    PASS  ir           2 of 2 items passed, 494 s
    PASS  rtl          7 of 7 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 570 s
    PASS  lvs          11 of 11 items passed, 1049 s
    PASS  drc          3 of 3 items passed, 2024 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF OPEN demod (not signed off): 27 passed; open: electrical, record; no

The first slew lines of the electrical check at ss, mode hr::

    load_slew29016/A                        0.500000    0.997618   -0.497618 (VIOLATED)
    load_slew29015/X                        0.500000    0.869917   -0.369917 (VIOLATED)
    clock_trunk_east/A                      0.500000    0.749041   -0.249041 (VIOLATED)
    load_slew28902/A                        0.500000    0.735334   -0.235334 (VIOLATED)
    clock_port_clk_ring/A                   0.500000    0.689742   -0.189742 (VIOLATED)
    ANTENNA_12/DIODE                        0.500000    0.689728   -0.189728 (VIOLATED)
    clk_ring                                0.500000    0.688113   -0.188113 (VIOLATED)
    clock_port_clk_sys/A                    0.500000    0.653538   -0.153538 (VIOLATED)
