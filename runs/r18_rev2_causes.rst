.. ============================================================================
.. r18_rev2_causes.rst
.. Causes of the revision 2.0 misses in the R17 layout
.. ============================================================================

=====================================================
R18: causes of the revision 2.0 misses, from R17
=====================================================

1 What was run
==============

Every figure below comes from the revision 2.0 layout of release run R17
(commit 6740c0f, the same DEF as trial 18 of R16) and, for comparison,
the revision 1.2 layout of the same run. Nothing was laid out anew.

* scripts/gated_groups.tcl on R17's routed database, extracted at ss in
  mode hr as the flow extracts it (``GROUPS_STAGE=final``), and on the
  placed tree of R17 (``GROUPS_STAGE=global_route``, placement estimates).
  Its table for the routed layout is runs/r18_gated_groups_r17.txt, a
  generated file.
* ``make clock-path-arcs`` (scripts/clock_path_arcs.tcl) on the final DEFs
  and the sign-off-style slow parasitics of the clock-tree report, 1.2 and
  2.0, in modes hr, lr and shift.
* The ECO stage of R17 run again on R17's routed database with the step
  record that flow/eco.tcl now prints after each step (setup at ss in hr,
  its worst path, hold at both corners, and the largest move of a cell
  placed before the step). The re-run ended at the same figures as R17
  (setup -1.894 ns, total -33.187 ns, hold -0.016 ns at ff).
* report_checks on the hold miss, on the re-run's final database.

2 Gated groups
==============

The table below sums up, by kind and tap, the groups of the gates that
revision 2.0 adds, on the routed layout of R17. Tap is the arrival at the
input of the group's first pad, gate is the gate's own delay under its
load, latest is the latest register clock pin, and natural is the mean
arrival less the pads. The body target that the trim reads on this layout
is 3.636 ns, set by the 1.0 gate of ref_tracker at south_3, so a new gate
has a budget of 3.536 ns.

=================  ========  ======  =====  ===========  ===========  ===========  ===========  ====
Kind               Tap       Groups  Regs   Tap (ns)     Gate (ns)    Latest (ns)  Natural      Over
=================  ========  ======  =====  ===========  ===========  ===========  ===========  ====
FIFO entries       fifo      16      488    1.878-1.881  0.568-1.028  3.724-4.271  2.902-3.603  1
FIFO entries       p_mid     16      470    2.289-2.366  0.605-0.723  3.416-3.865  3.391-3.627  10
FIFO entries       middle_6  16      82     1.951-1.957  0.561-0.644  3.602-3.754  2.876-3.045  0
FIFO entries       vector    8       64     1.874-1.876  0.527-0.587  3.613-3.726  2.786-2.852  0
Vector stages      vector    9       469    1.874-1.876  0.354-0.644  3.607-3.836  2.521-2.989  0
Vector stages      fifo      8       78     1.878-1.880  0.345-0.477  3.621-3.771  2.454-2.760  0
Vector stages      middle_6  6       179    1.954-1.955  0.326-0.531  3.620-3.756  2.521-2.901  0
Vector stages      others    3       29     1.967-2.357  0.325-0.431  3.532-3.643  2.545-3.158  0
Output bank        4 taps    4       69     1.881-2.357  0.436-0.577  3.557-3.691  2.852-3.206  0
History banks      p_mid,    3       75     2.289-2.357  0.390-0.499  3.400-3.682  3.033-3.251  0
                   p_west
P memory port 0    g_chan.,  4       4      2.290-2.371  0.319-0.342  3.389-3.748  2.866-2.958  0
                   p_mid
=================  ========  ======  =====  ===========  ===========  ===========  ===========  ====

Each FIFO entry's 69 registers hang on three or four copies of its gate.
The copies at p_mid hang on the p_block trunk net, which arrives 0.4 ns
after the east_gates net, so ten of them miss the budget with no pad at
all. The copies at tap fifo carry entries spread over up to 487 by 568 um
(0.16 to 0.22 pF), and the gate under that load takes up to 1.03 ns: the
latest register of the layout (4.271 ns, entry 1) sits behind it. The
vector stages, banks and P memory gates are within their budget.

Against revision 1.2 every tap arrives later, by 0.08 ns at south_1 and
0.12 to 0.19 ns at the middle taps (middle_1 1.664 to 1.788 ns). The
cause is shared, and section 3 finds it.

3 Port-register latency
=======================

The latest port register's clock path, arc by arc at ss, is shown below
for 1.2 and 2.0 in mode hr (figures in ns, the distance from driver to
load in um).

=======================================  ===========  ===========  =====
Arc                                      1.2          2.0          Rise
=======================================  ===========  ===========  =====
clk_hr pin to hr leg gate (wire)         0.080 (33)   0.134 (118)  0.054
hr leg gate u_gate                       0.105        0.159        0.054
leg gate to output gate (wire)           0.000 (8)    0.001 (57)   0.001
output gate u_output                     0.188        0.209        0.021
root clkbuf_16 and its wire              0.554        0.554        0.000
port leaf and its wire                   0.481        0.489        0.008
Total                                    1.407        1.546        0.139
=======================================  ===========  ===========  =====

The mux output arrives 0.129 ns later in hr, 0.040 ns later in lr
(0.391 to 0.431 ns) and 0.031 ns later in shift (0.359 to 0.390 ns). The
root and the port leaves are as in 1.2. In R17 the hr leg's nand2_4 was
placed at (99.8, 32.6) um, 100 um east of the clock pins (1.2: 25.3, 21.8),
so clk_hr runs 155 um of met2 to met4 to it and its output 56 um back to
the output gate, which is where the 1.2 layout kept the mux. The lr leg's
gate and the test gate moved 34 and 31 um. The routes follow their
bounding boxes (route length over half-perimeter 0.98 to 1.01), so no
blockage by the south-west pins is involved. The shift of the mux output
reaches every tap, which is the later tap arrival of section 2.

4 Hold misses
=============

Both hold misses at ff are shift paths between FIFO entries of different
gates. The worst runs from entries[606] (entry 8, behind its copy at
middle_6, clock at 1.196 ns) to the SCD pin of entries[116] (entry 1,
behind its gate at tap fifo, clock at 1.535 ns). The gate at tap fifo
drives 0.22 pF of leaf wire and takes 0.363 ns at ff, 0.18 ns more than
the copy at middle_6, so the capture clock is 0.34 ns later than the
launch clock and one hold buffer leaves -0.016 ns in the flow (-0.053 ns
at sign-off). The chain was stitched by location, so the shift path joins
two entries wherever their registers lie side by side.

5 Setup at each ECO step
========================

The step record of the re-run gives the figures below (ss, mode hr). The
trim's rounds changed 125, 65, 45, 43 and 38 cells.

=====================  =========  ==========  =======================================  ===================
Step                   Setup      Total       Worst path                               Largest move
=====================  =========  ==========  =======================================  ===================
first extraction       +0.265     0           combiner lane 1 rotate a_q to y_q        none
trim, rounds 0 to 2    +0.264     0           same                                     pads, 14.2 um
trim, rounds 3 and 4   +0.162     0           ref_tracker cordic 0 x_q[55] to y_q[73]  pads, 12.8 um
repair round 0         -0.435     -1.995      ref_tracker cordic 1 y_q[31] to y_q[47]  new cells, 25.0 um
repair round 1         -0.443     -2.065      same                                     _054267_, 70.8 um
repair round 2         -1.882     -32.472     same                                     _049064_, 54.4 um
clock-slew mend 0      -1.894     -33.187     same                                     a pad, 73.1 um
clock-slew mend 1, 2   -1.894     -33.187     same                                     10.6 um
=====================  =========  ==========  =======================================  ===================

The trim costs 0.10 ns. Round 0 of the repair (165 slew buffers, 371
hold buffers, three setup resizes) costs 0.6 ns, most of it on paths that
its own timing repair could not mend on global-route estimates (it read
-0.255 ns). Round 1 set the slew driver _054267_ free, resized it from
o21ai_0 to o21ai_4, and legalization moved it 70.8 um in the full rows
under R0. Round 2 then put 25 buffers on the nets that this stretched, and
setup fell by 1.44 ns: the failing path, whose cells all lie within
70 by 90 um at (130 to 200, 140 to 225) um, runs through two chains of
four to six repair buffers (1.5 and 1.3 ns). The clock-slew mend, which R16
held to be the main cause, costs 0.012 ns of setup but takes hold to
-0.016 ns at ff and splits 66 gated leaves after the trim.

6 Causes
========

* The FIFO entries are spread, so their gates are copied to p_mid, whose
  copies set the body target, and the gates at tap fifo drive long leaf
  wires that set the latest register and the hold miss.
* The clock mux gates were left to placement and lay up to 100 um from the
  clock pins, which put 0.13 ns on every sample clock arrival in hr.
* The routed slew repair frees and resizes locked drivers and legalizes
  them far off, and then buffers the stretched nets.
* The clock-slew mend splits leaves after the trim has balanced them.

Each layout of this revision is judged, before detailed routing, on the
body target (at most 3.45 ns, every new gated group within its budget),
global-route overflow (at most that of 1.2), setup at ss (at least +1.0 ns
at global route and +0.5 ns on the first extraction), port latency (at
most 1.45 ns) and mux phases (at least 5.5 ns) at both corners, and power
at placement (scripts/placement_power.tcl, whose figure for R17's placed
tree is 157.244 mW against sign-off's 155.874 mW, so a placed figure of
156.37 mW predicts 155.0 mW).
