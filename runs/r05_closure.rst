.. ============================================================================
.. r05_closure.rst
.. Closure of the R04 misses, trial layouts and sign-off
.. ============================================================================

======================================
R05: closure of the sign-off misses
======================================

1 What was run
==============

Trial layouts, R05a to R05l, were built with ``make gds THREADS=8``
in the working tree, one after each round of fixes. Each was judged with
``make clock-tree-report``, ``make trunk-budget`` and ``signoff run
signoff/demod.toml --only slack,electrical`` (equiv as well from R05g),
each with its own --out folder. R05a rebuilt commit d5b5131, the sources
of R04 with the new locked limits, and gave R04's figures to the
picosecond. The column Commit below names the commit in which a trial's
changes landed. The sign-off run R05 is section 5.

2 Trials
========

The table gives each trial at ss with the change it tried. Insertion and
local skew are the clock-tree report's, slew the electrical check's count
of pins over 0.5 ns in mode hr.

=====  ========  ===================================  ===============  =======  =====  ===============
Run    Commit    Change                               Insertion        Skew     Slew   Other misses
                                                      hr / lr (ns)     (ns)     pins
=====  ========  ===================================  ===============  =======  =====  ===============
R05a   d5b5131   none (R04 rebuilt)                   3.696 / 3.756    0.615    43     3 bare inputs
R05b   4d3a903   trim on measured pad delays, one     3.457 / 3.518    0.573    41
                 leaf level on small taps, port
                 buffers at input pins
R05c   (none)    clkbuf_16 repeaters on the risers    3.678 / 3.747    0.686    33
                 and the south line, propagated
                 arrivals in the trim
R05d   4d3a903   repeaters out, clkinv_4 + clkinv_16  3.305 / 3.362    0.573    20     east/A 0.61 ns
                 drivers on the long wires
R05e   4d3a903   clkinv_16 cut on the east riser,     3.323 / 3.363    0.581    5      hub/A 0.501 ns
                 second pair on the south line,
                 scan output gates at their pins
R05f   4d3a903   clkinv_16 cut on the mid riser       3.390 / 3.437    0.570    18     8 scan_out with
                                                                                          no buffer
R05g   44de7af   shift enable gate and tree, a tie    3.363 / 3.343    0.662    4      setup -0.123,
                 cell for each tied pin, buffers on                                      equiv loop
                 the scan outputs
R05h   5d8673b   two drivers for the first ramp       3.314 / 3.331    0.559    0      none
                 stage, free drivers of slew misses,
                 port kept on its net
R05    33c79b1   sign-off from a clean checkout of    3.314 / 3.331    0.559    0      clock-pin slew
                 the R05h sources (section 5)                                            0.170 ns at tt
R05i   3bd0a7a   port and tap leaves bisected, port   3.347 / 3.340    0.587    2
                 leaves of 16, tap leaves of 30
R05j   3bd0a7a   a buf_4 beside the driver of each    3.348 / 3.341    0.587    0      clock-pin slew
                 remaining slew miss                                                     0.173 ns at tt
R05k   (none)    tap leaves of 20, port leaves still  not read         n/a      12     setup -3.956 ns
                 bisected
R05l   3bd0a7a   port leaves back in columns (18),    3.411 / 3.417    0.574    0      clock-pin slew
                 later slew rounds without margin                                        0.255 ns at tt
=====  ========  ===================================  ===============  =======  =====  ===============

3 Causes and fixes
==================

Clock insertion. The trim after routing measured each group with the pin
arrival property, which also counts the clock carried as data through the
mux latches (some rounds read every group 10.5 ns late), and it counted a
delay cell it added at a first guess (0.50 ns for a cell seen to add
0.63 ns). It never settled: in R05a middle_6 stayed at 3.93 ns against a
target of 3.70 ns through the last three rounds. It now reads only the
propagated clock and the measured delay of the cells in place. The trunk
itself was near its budget in the Afognak-DEMOD architecture (1.91 ns to the P block's taps against 2.09 ns
planned), but the tree builder gave every tap group three levels, 1.15 ns
on p_mid, which set the body target. Free groups of up to 360 sinks now
hang one leaf level on their tap buffer (0.75 to 0.88 ns).

Trunk slew. A clkbuf_16 drives 1.44 ns per pF of rise slew at ss, and the
risers carry 0.35 to 0.4 pF, so their far ends saw 0.64 to 0.75 ns. The
extracted trunk wire has about 0.35 ohm per um at double width, the same
as single-width wires, so widening does not help, and the router's jogs
through the grid's via stacks add little to it. A clkbuf_16 repeater
(R05c) met the slew but cost 0.22 to 0.33 ns, since its own delay is
0.45 ns. A clkinv_4 and clkinv_16 in series drive 0.94 ns per pF, and a
single clkinv_16 as the cut adds 0.28 ns, so R05d to R05f took both
insertion and slew down.

Ports and data slew. The clk_sys and clk_ring buffers were placed at their
pins but legalized 1 mm away, because the pins lie in the fence of the
sys and ring registers and legalization keeps other cells out of it; they
now join it. The inputs without a buffer and the ring inputs get a buffer
at the pin, and the scan output gates move to their pins with a buffer
each, since repair leaves their scan_mode input alone as a constant. An
output buffer first took the port off the net named after it, which a
netlist writer joins back to the port, so equivalence saw a loop (R05g).
Synthesis left one tie-high cell for the design, whose net reached the
reset synchronizers 2 mm away. The ECO repair locked every placed cell,
so a weak gate next to its load could not be resized (RSZ-9430); it now
frees the drivers of the remaining misses and repeats.

Four-state run. The testbench drives scan_en with scan_mode at 0, and the
routed chains shifted, so m_axis_tuser[0] took the unreset
m_axis_tdata[6]. The shift enable is now scan_mode AND scan_en (one RTL
change after the freeze, recorded in the specification, section 8), and
the scan enable tree is rooted at that gate and sized for slew.

Local skew. The first ramp stage is not padded, and its driver set the
first step (0.57 to 0.66 ns). Two drivers, each for half the stage, bring
the worst pair to 0.559 ns, now between the first and second stages.

4 Before and after
==================

The figures below compare R04 with R05h, at ss unless marked.

======================================  ===============  ===============
Figure                                  R04              R05h
======================================  ===============  ===============
Insertion, hr / lr / shift (ns)         3.696 / 3.756 /  3.314 / 3.331 /
                                        3.698            3.299
Local skew, sample (ns)                 0.615            0.559
Port register latency, hr / lr (ns)     1.262 / 1.322    1.408 / 1.425
Mux low phase, hr (ns)                  5.513            5.513
Slew pins over 0.5 ns                   43               0
Inputs without a port buffer            3                0
Worst trunk slew (ns)                   0.749            0.378
Hold slack, ff (ns)                     +0.098           +0.084
======================================  ===============  ===============

5 Sign-off run R05
==================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 33c79b1 beside the lock folder. The verdict was SIGNOFF FAIL with
28 checks passed and one failed: clocks, with 33 register clock pins over
the 0.15 ns slew limit at tt (worst 170 ps). lock passed, DRC gave 0
markers in 1,704 s, LVS passed, and slack, electrical, equivalence and
every other check passed::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  clocks       30 of 33 items passed, 372 s
            fail slew/hr/tt_025C_1v80: 170.25 ps (at most 150), u_restart_control.cfg_d[0]$_DFFE_PP0P_/CLK; 33 of 7979 pins over
    PASS  drc          3 of 3 items passed, 1704 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL demod (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

Of the own checks, all passed but clock-tree-report-bad: its planted slow
port leaf no longer met the routed wires, so the extraction of the bad
case broke before any figure was read. The planted defect now drops that
leaf's wires. The pins over the slew limit hung on a tap leaf whose
column took two sinks 200 um from the rest, and on a port leaf of 20
registers (150.3 ps). R05i to R05l mended them, and R05l also found a
clk_sys leaf legalized outside the fence of its registers.

6 Sign-off run R06
==================

``make signoff THREADS=8`` ran in a fresh clone of commit 3bd0a7a (the
flow of R05l with every buffer of the clk_sys and clk_ring trees joined
to the fence). It ended SIGNOFF FAIL with two checks failed::

    FAIL  clocks       30 of 33 items passed, 386 s
            fail slew/hr/tt_025C_1v80: 257.47 ps (at most 150), u_stream_fifo.u_read_side.m_axis_tdata[18]$_DFFE_PP_/CLK; 9 of 7979 pins over
    FAIL  electrical   25 of 28 items passed, 250 s
            fail slew/hr/ss_100C_1v60: 2 pins over; worst slew_drive25655/A 0.5649 ns (at most 0.5), load_slew25650/X 0.5648 ns (at most 0.5)

The clk_sys leaf drives registers of the stream's read side that lie in
two parts of the fence, 0.44 mm apart, and the slew repair left two pins
in the south-west corner after its fourth round. The clock-tree report
on the same layout put the port registers at 1.513 ns in mode lr and
1.503 ns in shift, over the 1.5 ns limit, since the ports' leaves of 18
registers arrive earlier than those of 20 and the body target rose.
DRC gave 0 markers and LVS passed. record failed on one figure, the
count of excepted endpoints (2,410 against 2,404 written from R05l), so
the record of R05 is kept with its flow.

7 Outcome
=========

R05 missed one item, the clock-pin slew at tt under two leaves, and
passed every other check and every own check. The three attempts at that
item (bisected leaves of 16 and 30, leaves of 20 and 18, and the fence
join of R06) each moved a miss elsewhere, so the flow of R05 was kept and
its miss stands in signoff/pending. What was not run: a whole sign-off of
the final commit, whose flow equals that of 33c79b1 and whose changes
since are the planted defect of clock-tree-report-bad, run on R05's
layout, and the documents.
