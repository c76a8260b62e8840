.. ============================================================================
.. r01_trial_netlist.rst
.. First synthesis and placement of the full design
.. ============================================================================

========================================
R01 and R02: trial netlist and placement
========================================

1 What was run
==============

The CI sequence (``make ci``) ran on a clean checkout of commit 0c3d966 with
eight threads: the function checks with coverage and mutants, synthesis at
the slow corner, floorplan, taps, grid, scan swap and stitching, global and
detailed placement, equivalence of the placed netlist to the RTL, the
early sign-off on the placed DEF and the floorplan check. The whole
sequence took 5 min 54 s.

2 Cell count and the choice of LANES
====================================

Synthesis of the full RTL gave the counts below (cells from the netlist,
flat, so logic is counted with the unit of the register it feeds).

===================  =========  =========  ======  ==============
Unit                 Cells      Registers  SRAMs   Area (um2)
===================  =========  =========  ======  ==============
combiner             15,687     1,272      0       117,479
phase_unit           10,267     1,054      4       81,423
gauge_diff           9,271      1,277      4       87,758
ref_tracker          7,845      1,671      1       74,527
stream_fifo          2,714      1,268      0       46,973
decimator            1,550      353        0       17,748
input_stage          685        607        0       12,821
ring_node            551        210        0       7,722
other                390        89         0       5,792
total                48,960     7,801      9       452,243
===================  =========  =========  ======  ==============

The Afognak-DEMOD requirements estimate about 38,000 instances. The same synthesis with
``LANES`` = 1 gave 31,800 cells, which is nearer to that estimate than the
48,960 cells of ``LANES`` = 2. One lane, however, halves the throughput to
one sample per cycle, below the two samples per cycle that the
requirements state and the sign-off goals hold (hr_samples_per_cycle and
lr_samples_per_cycle at least 2). ``LANES`` stays at 2. The count is above
the estimate mainly because the combiner's rotation CORDIC (28 bits, 14
steps, two lanes) and the phase CORDIC (34 bits) are larger than the
Afognak-DEMOD architecture (section 4) assumed. No logic was added or removed to move the count.

3 Timing
========

Worst setup slack at the slow corner, with ideal clocks, 5% derate and
uncertainty, scan flops swapped and stitched for placement:

=====  ================  ================  =================================================
Mode   Synthesis (ns)    Placement (ns)    Worst path at placement
=====  ================  ================  =================================================
hr     +1.574            +0.218            u_gauge_diff lane 1 phase difference register
lr     +3.012            +1.868            u_restart_control configuration register
shift  +3.012            +2.404            u_stream_fifo read side output register
=====  ================  ================  =================================================

Every mode is above the target for a trial netlist in the Afognak-DEMOD
specification, section 4 (no worse than 5% of the period, -0.56 ns for
clk_hr), so no RTL change was made for timing. The
hr figure is tight for what the clock tree and wires will add: the gauge
differentiator's phase difference and the reference tracker's vectoring
CORDIC stage (8.9 ns of logic at synthesis) are the first paths to watch.

4 Layout
========

The core is 3,056 x 2,037 um (1.500:1), 44.8% utilized by cells, taps and
macros, with G2 and G3 in the west strip of the P block. The largest
estimate of clock reach at a sample-domain sink is 1.891 ns against the
1.9 ns rule (x + y at most 3,479 um). The eight chains hold 1,245 to 1,246
flops in the sample domain, 100 on clk_sys and 212 on clk_ring.
Placement itself took 17 s.

5 Checks
========

=================================  ======  ========================================
Check                              Result  Figure
=================================  ======  ========================================
bench (12 runs)                    pass    hr and lr 2.0 samples per cycle
coverage                           pass    98.8% lines, 98.1% branches
mutants                            pass    90% of 30, 85% of 20 in control logic
equivalence, placed netlist        pass    scan_en and scan_mode held at 0
early sign-off                     pass    constrained, exceptions, sdc, placement
floorplan check                    pass    and its planted bad case fails
=================================  ======  ========================================

Not run here: clock tree, routing, parasitics, hold, IR drop, DRC and LVS.
