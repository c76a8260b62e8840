.. ============================================================================
.. integration.rst
.. Chip integration notes for demod
.. ============================================================================

===============================
Afognak-DEMOD integration notes
===============================

The block ``demod`` is the coherent phase demodulator of a DAS
interrogator. It takes two converter samples per cycle, forms phase and
amplitude per range bin and sends them on a 64-bit AXI4-Stream. It is
delivered as one flat hard macro on sky130hd, 3,080.16 x 2,061.76 um, with
nine SRAMs, 48,640 cells at synthesis and 64,932 cells besides fill, decap
and tap cells in the routed layout, and one supply pair (vccd1, vssd1).
Figures in these notes come from run R08, the release (commit 419fd61),
except those of sections 7 and 8, which come from run R11, and
section 10 lists the items with small margins.

Revision 1.1 is the release 1.0 layout with a functional ECO: DROPPED
saturates at 0xFFFF and ID reads 0xD302 (Afognak-DEMOD interface
specification, sections 6.3 and 8.2). Its pins, outline, clock tree and
scan chains are those of release 1.0. Its clock-tree figures, port
latencies, hold and IR drop equal those given here, and it has 65,028
routed cells and +0.99 ns of flop-to-flop setup in modes lr and shift
(run R09). The hand-off views of section 8 are built for each release
from its own layout, and those of 1.1 were built and read back in run R11.

Revision 1.2 is the 1.1 layout with the wires of 15 nets moved clear of
the die edge, so that no wire or via other than a pin shape lies closer to
the edge than its layer's minimum spacing (0.14 um on met1 and met2,
0.3 um on met3 and met4, 1.6 um on met5). Its netlist, cells, placement,
clock tree, pins and outline are those of 1.1, and its function too (ID
reads 0xD302). The moved nets are the clock root (clock_trunk_root_net,
whose met3 run at x = 136 to 145 um now stands 0.3 um from the south
edge), net12814, scan_in[0] and scan_in[1] along the south edge,
adc_data[8], [16], [18], [70], [71], [73], [78], [110] and [137] at the
west edge, m_axis_tdata[41] at the east edge and ring_out_data[12] at the
north edge. Its release run R14 (commit dd40679) gave SIGNOFF PASS, and
every figure of these notes holds for it to the digits given: hold at ff
+0.063 ns, the sample tree's arrivals within 0.02 ps of 1.1's, IR drop
0.64%. Section 8.5 gives the views of 1.2.

Revision 1.3 is the 1.2 layout with a functional ECO. The converter port
is held from a new leg's first edge, so no word of the new leg reaches the
trace that was open before a switch, and a sample reset turns the running
leg off at a falling edge of its clock, so the mux output cuts no runt,
while a leg whose clock does not run is turned off from the fifth falling
edge of clk_hr in the reset or at its release (Afognak-DEMOD
specification, section 13). Its pins, outline and macros are those of 1.2.
Six scan flops join chain 0, which grows to 1,280 flops, and five
registers join the mux, whose two enable latches take the latch with a
reset. Its sign-off run is R27. The six port registers load the port
registers' clock leaf, so the port registers' clock latency at ss is
1.427, 1.453 and 1.416 ns in modes hr, lr and shift (1.2: 1.407, 1.425 and
1.392 ns) and their clock pins' slew at tt up to 137 ps (1.2: 133 ps). The
sample tree's skew at ss is 0.556 ns and the timed mux phases 5.598 /
5.513 ns.
Sections 2.2, 2.3 and 3 give what changed at the ports and section 10 its
open items. No hand-off views of 1.3 have been built.

1 Pin map
=========

Signal pins are 1.0 um long shapes at the die edge, on met3 (0.3 um wide)
on the west and east edges and on met2 (0.14 um wide) on the south and
north edges. The table below gives each group of pins in order along its edge,
from south to north on the west and east edges and from west to east on the
south and north edges. Positions are along the edge, from the die's lower
left corner, and bits rise in the order shown.

.. Written by scripts/pin_map.py from the layout of run R08; not edited by hand.

=====  ===================  =====  ==================  ==========
Edge   Pins                 Layer  Position (um)       Pitch (um)
=====  ===================  =====  ==================  ==========
west   clk_hr               met3   15.98
west   clk_lr               met3   20.06
west   scan_clk             met3   24.14
west   rate_sel             met3   28.22
west   sample_rst_n         met3   32.30
west   adc_valid            met3   37.74
west   adc_trace_start      met3   39.10
west   adc_data[0:143]      met3   40.46 to 234.94     1.36
south  scan_mode            met2   399.97
south  scan_en              met2   404.57
south  scan_in[0:7]         met2   409.17 to 441.37    4.60
south  scan_out[0:7]        met2   445.97 to 478.17    4.60
east   clk_sys              met3   1360.34
east   sys_rst_n            met3   1363.06
east   m_axis_tready        met3   1365.78
east   m_axis_tvalid        met3   1368.50
east   m_axis_tlast         met3   1371.22
east   m_axis_tuser[0:3]    met3   1373.94 to 1382.10  2.72
east   m_axis_tdata[0:63]   met3   1384.82 to 1556.18  2.72
north  ring_in_valid        met2   2300.23
north  ring_in_data[0:15]   met2   2303.91 to 2359.11  3.68
north  clk_ring             met2   2362.79
north  ring_rst_n           met2   2366.47
north  ring_out_valid       met2   2370.15
north  ring_out_data[0:15]  met2   2373.83 to 2429.03  3.68
=====  ===================  =====  ==================  ==========

Signal pins are in four groups so that each sits next to the logic it
serves: converter inputs and the three sample-domain clocks on the west edge
next to the south-west corner, scan at the south edge next to the scan enable
gate, the stream on the east edge and the register ring on the north edge.
The chip must keep the converter clock and data routes matched, since the
converter inputs are timed against the clock at its pin (section 4).

The supply pins are the ends of the grid's straps where they meet the die
edge, on met4 at the north and south edges and on met5 at the east and west
edges. The chip's ring joins them there, or drops onto the met5 straps from
above. The table below counts the pin shapes.

======  =====  ======
Supply  Layer  Shapes
======  =====  ======
vccd1   met4   224
vccd1   met5   300
vssd1   met4   228
vssd1   met5   300
======  =====  ======

2 Clocks
========

2.1 Clock inputs
----------------

The block has five clock inputs, all asynchronous to one another. Each is
taken as having 50% duty at the pin.

==========  =========  ===========  ======  ===============================
Clock       Frequency  Period (ns)  Edge    Drives
==========  =========  ===========  ======  ===============================
clk_hr      90 MHz     11.111       west    sample domain in mode hr
clk_lr      62.5 MHz   16.000       west    sample domain in mode lr
scan_clk    25 MHz     40.000       west    sample domain in mode shift
clk_sys     75 MHz     13.333       east    stream output side
clk_ring    25 MHz     40.000       north   register ring node
==========  =========  ===========  ======  ===============================

2.2 Clock mux
-------------

The sample domain runs on the output of the block's own glitch-free mux of
clk_hr and clk_lr, with scan_clk on a test leg that ``scan_mode`` selects.
Each functional leg has a two-stage enable synchronizer on its own clock's
falling edge and an enable latch, and the output stage is a NAND stage
sized for equal rise and fall. No generated clock exists at the mux output,
so clk_hr, clk_lr and scan_clk reach the sample-domain registers under
their own names, and a chip-level timing run uses the block's three modes
with the block's own case analysis.

The mux output's high and low phases stay at or above 5.5 ns at both
corners. The timed figures are in section 7, and section 2.3 gives the
clock-switch simulation on the routed netlist with routed delays. From
revision 1.3 a sample reset clears only the first stage of each leg
synchronizer at once, and the running leg turns off at the second falling
edge of its clock after the assertion, so the phases keep their length
at any phase of the assertion. From the fifth falling edge of clk_hr in
the reset, and at its release, the mux also clears the state of a leg
whose clock does not run (section 3).

2.3 Range change
----------------

A range change is a change of ``rate_sel`` (0 selects clk_hr, 1 clk_lr),
which is asynchronous and may come at any time. It runs as follows:

1. The board keeps clk_hr and clk_lr running and changes ``rate_sel``. Both
   clocks must run while a switch can take place, because the request is
   synchronized on clk_hr and each leg turns on and off on its own clock.
2. The block synchronizes ``rate_sel`` into one request, turns the active
   leg off, and turns the other leg on only after it has seen the first one
   off. The mux output stays low through the hand-over. A pulse on
   ``rate_sel`` shorter than a switch leaves at most one switch pending.
3. Every start of a leg causes a restart. The restart stops taking
   converter words from the new leg's first edge, closes an open trace on
   the stream with a cut beat (``m_axis_tuser[2]``), loads the K, G and D
   registers of the new rate and clears the history. STATUS.BUSY reads 1
   until it ends. STATUS.RATE and ``m_axis_tuser[3]`` give the rate of the
   loaded configuration, which changes to the new rate as the restart ends.
4. Output resumes with a beat carrying FIRST and SEED at the first trace
   start on a sample n >= D + G after the restart.

In the clock-switch simulation on the RTL (R08 own checks, 8 seeds, 116
switches), the end of the restart was read over the ring 1.8 us after the
switch at the earliest and 2.6 us after it on average.

The same test was run on the routed netlist of R08 with the routed delays
(SDF from extracted parasitics) at ss and ff, 8 seeds each, 20 clock events
a seed under traffic on 16-bin traces. Every run passed: the stream matched
the reference model, output resumed with a FIRST and SEED beat at the next
trace start, and no phase at the mux output was under 5.5 ns. The table
gives the shortest phases over the seeds, at the mux output and at the
clock pin of the latest sample register (``u_phase_unit.u_vector.y_q[1][14]``).

======  ==========  ==========  ==========  ==========  ============  ==========
Corner  Mux high    Mux low     Far high    Far low     Restarts per  Leg starts
        (ns)        (ns)        (ns)        (ns)        seed          per seed
======  ==========  ==========  ==========  ==========  ============  ==========
ss      5.595       5.515       5.614       5.496       19 to 21      29 to 37
ff      5.547       5.563       5.563       5.547       19 to 21      31 to 39
======  ==========  ==========  ==========  ==========  ============  ==========

The shortest phases are those of the steady clk_hr. No switch made a
shorter one. The far register's low phase at ss is measured, not judged.

The test also judges every word taken at the port. No word presented
from a new leg's first edge until its restart ends may be taken, and the
reference model places the words of a new leg after the restart, so the
trace open before the switch must end with its held bin dropped and one
cut beat. Releases 1.0 to 1.2 take such words at 173 of 271 leg starts
over seeds 1 to 8 and fail the test; revision 1.3 takes none (run R27).
The bench of revision 1.3 checks the same rule at four switches with a
bin held and the next bin two samples short, with and without a trace
start on the new leg's first word (demod testbench, section 3.7).

3 Resets
========

The three resets are asynchronous and low active, one per functional
domain. Each is released through a two-flop synchronizer in its domain, so
the chip needs no reset order. The registers need no clock during
assertion. The running mux leg turns off at the second falling edge of its
own clock after sample_rst_n falls. Both legs are then held off from the
fifth falling edge of clk_hr, or from the release where clk_hr has not
given five, until the second falling edge of clk_hr after the release,
also a leg whose clock does not run, whether it rests high or low. clk_lr
may therefore be stopped while ``rate_sel`` stays low. sample_rst_n must
stay asserted for at least 40 ns, and for at least 40 ns after a converter
clock starts under it, so that a running leg is off before the release
turns the legs off at any phase (interface specification, section 3). The
table below gives the effect of each reset alone at the ports.

=============  ========  =====================================================
Reset          Domain    Effect of this reset alone at the ports
=============  ========  =====================================================
sample_rst_n   sample    The sample clock stops at the second falling edge of
                         the running leg's clock, and the converter input is
                         ignored until the restart that follows release ends.
                         An open trace on the stream is closed with a cut
                         beat. A beat presented on m_axis stays presented
                         until it is accepted.
sys_rst_n      clk_sys   m_axis_tvalid falls at once and the held beat is
                         lost. The sample side drops bins until both sides
                         are ready and then writes from the first trace
                         whose bin 0 reaches the FIFO after both sides are
                         ready.
ring_rst_n     clk_ring  Every register returns to its reset value and
                         ring_out_valid is 0. The datapath keeps its running
                         configuration until its next restart.
=============  ========  =====================================================

At power-up the three may be released in any order, and the converter
clocks may start before or after the release. The sample clock runs
only while a converter clock toggles, and stops within two falling edges
of the running leg's clock after ``sample_rst_n`` falls. After
``ring_rst_n`` rises, the first ring word accepted is the one presented at
the third rising edge of clk_ring. After ``sys_rst_n`` rises, the stream
can present a beat from the third rising edge of clk_sys. In scan mode each
synchronizer is bypassed and the domain's reset follows its port.

The release of ``sample_rst_n`` is followed by a restart, whose end is
fixed by the edges of clk_hr and clk_ring at the ports. The rule below is
given for mode hr, with ``rate_sel`` low, ``ring_rst_n`` high and no APPLY
pending, and counts rising edges of clk_hr. After ``sample_rst_n`` rises,
the sample clock starts at the first rising edge of clk_hr after the fifth
falling edge, and the restart requests the configuration at the ninth
rising edge of the sample clock. The rising edges of clk_hr are then
numbered from the third rising edge of clk_ring that follows that ninth
edge, the first after it being edge 1. The restart ignores
the words presented up to edge 136, and the first word taken is the one
presented at edge 137. With a valid word at every edge, the first trace
start taken is the one presented at edge 137 + (D + G) / 2, rounded up,
whose sample is the first at or after D + G (interface specification,
section 4). With D 16 and G 4 this is edge 147.

The rule was measured in RTL simulation of revision 1.1, at 32 releases
spread over 16 phases of clk_ring, with the sample release sequence of the
revision 1.2 testbench (demod testbench, section 3.6), which checks edges
146 and 147. The sequence was first a run of its own, sample_release, and
now opens the run reset_sample. Edge 137 of the first word taken was read
inside the design in a probe run of the same releases. The rule is exact at the ports of the RTL, where
the clocks have no insertion delay. On the layout the sample tree and the
clk_ring tree shift the comparison by the difference of their insertion
delays, and an edge that falls within the setup and hold window of a
synchronizer can be counted either way. The end of the restart then moves
by one clk_ring cycle or one clk_hr cycle. Mode lr was not measured.

4 Port timing
=============

The budgets below are those of the block's constraints, in ns, at every
corner. The converter inputs are timed against the converter clock at its
pin, with no latency, so the chip delivers data within the window after the
clock edge at the block's pin. Every other interface is timed against its
clock as it arrives at the block's port registers (a reference register of
the interface), so the latency in the last column is the delay from the
clock pin to those registers, and the chip adds it to its own clock
latency at the pin.

=================================  =====  ========  =====  =====  ================
Ports                              Mode   Clock     Min    Max    Latency ss / ff
=================================  =====  ========  =====  =====  ================
adc_data, adc_valid,               hr     clk_hr    1.0    4.4    0 (at the pin)
adc_trace_start (input)            lr     clk_lr    1.0    6.4    0 (at the pin)
                                   shift  scan_clk  0.0    20.0   3.08 / 1.18
m_axis_tready (input),             all    clk_sys   0.0    6.0    2.30 / 0.86
m_axis_* (output)
ring_in_* (input),                 all    clk_ring  0.0    20.0   1.41 / 0.54
ring_out_* (output)
scan_in[5:0], scan_en,             hr     clk_hr    0.0    5.556  3.10 / 1.17
scan_mode (input),                 lr     clk_lr    0.0    8.0    3.12 / 1.19
scan_out[5:0] (output)             shift  scan_clk  0.0    20.0   3.08 / 1.18
scan_in[6], scan_out[6]            all    clk_sys   0.0    6.667  2.30 / 0.86
scan_in[7], scan_out[7]            all    clk_ring  0.0    20.0   1.41 / 0.54
=================================  =====  ========  =====  =====  ================

For an input, Min and Max are the input delay (the data changes no earlier
than Min and is stable no later than Max after the clock edge). For an
output, they are the output delay (the receiver's hold and setup). The
latencies are the mean arrival at the reference registers in run R08, from
the sign-off port skew check, whose spread over an interface's registers
stayed at or below 0.17 ns. The converter port registers see the converter
clock 1.407 ns (hr) and 1.425 ns (lr) after the pin at ss, against the
1.5 ns limit, and 0.532 and 0.543 ns at ff. Inputs drive as a buf_4 and
each output sees 0.02 pF in the constraints. ``rate_sel`` and the three
resets are asynchronous.

5 Power
=======

The grid has met1 rails on every row and straps of 1.6 um on met4
(vertical, 54.28 um pitch) and met5 (horizontal, 27.2 um pitch). The SRAMs
have their own rings on met4, which the met5 straps cross. Signals use met1
to met4, so met5 above the block carries only the block's own straps.

The static IR drop of the block alone, fed at its 300 met5 pin shapes on
the east and west edges of each rail, was 0.630% (11.3 mV) on vccd1 and 0.644% (11.6 mV) on vssd1 in run R08,
against the limit of 3% per rail, with 174 mW at tt from the workload_hr
activity. The chip's own grid and ring may therefore drop about 2.3% per
rail before the block's cells see more than 3% in all.

6 Scan
======

The block has eight scan chains, stitched by location. Chains 0 to 5 shift
on scan_clk through the mux's test leg, chain 6 on clk_sys and chain 7 on
clk_ring. The table below gives the chains of run R08.

=====  ========  ======  ==========================================
Chain  Clock     Flops   Ports
=====  ========  ======  ==========================================
0      scan_clk  1,274   scan_in[0], scan_out[0]
1      scan_clk  1,275   scan_in[1], scan_out[1]
2      scan_clk  1,275   scan_in[2], scan_out[2]
3      scan_clk  1,275   scan_in[3], scan_out[3]
4      scan_clk  1,275   scan_in[4], scan_out[4]
5      scan_clk  1,275   scan_in[5], scan_out[5]
6      clk_sys   100     scan_in[6], scan_out[6]
7      clk_ring  212     scan_in[7], scan_out[7]
=====  ========  ======  ==========================================

In revision 1.3 chain 0 has 1,280 flops: the six port registers of
section 2.3 stand between u_input_reset and port_hold.

``scan_mode`` = 1 selects the test leg of the clock mux and bypasses the
reset synchronizers. With ``scan_mode`` = 1, ``scan_en`` = 1 shifts the
chains and ``scan_en`` = 0 captures. ``scan_en`` has no effect while
``scan_mode`` is 0, and every ``scan_out`` bit is then 0. Both are static
inputs: ``scan_en`` changes only while the clocks are stopped, at least one
scan_clk period ahead of the next edge. The clock mux's own flops are not
scanned.

7 Clock tree
============

The clock-tree figures are measured on the hand-off parasitics of each
release by ``make handoff``, which writes them to tree_figures.rst and
tree_figures.csv in the release's hand-off folder. Each corner is timed in
a session of its own with propagated clocks. Insertion delay, mean arrival,
spread and port register latency are taken as sign-off takes them: the
latency of each register's launching clock edge, midway between its early
and late arrival with the derates of the constraints, over the register
clock pins that the clock reaches, SRAM clock pins left out. Spread is the
latest less the earliest of these latencies. Local skew is the worst
arrival difference between the launch and capture pins of a timed path
within one domain, and it is nominal, as are the worst slew on any pin of
the clock network and the phases. Delay cells are the balance pads of the
tree, counted apart from the buffers and inverters. The mux phases are half
the period plus the difference of the fall and rise arrivals at
``u_clock_mux.u_output/Y``, and the far register is the latest register of
the sample domain. The table gives the figures of revision 1.1 from run
R11 (commit 8f4fc8d).

.. Written by make tree-figures from the hand-off of release 1.1 in run R11; not edited by hand.

=====  ========  ============  =========  =========  =======  ======  =====  ========  =====  =========  =====  ===============  ===============
Mode   Clock     Corner        Insertion  Insertion  Mean     Spread  Local  Port      Worst  Buffers    Delay  Mux output       Far register
                               earliest   latest     arrival  (ns)    skew   register  slew   and        cells  high / low       high / low
                               (ns)       (ns)       (ns)             (ns)   latency   (ns)   inverters         (ns)             (ns)
                                                                             (ns)
=====  ========  ============  =========  =========  =======  ======  =====  ========  =====  =========  =====  ===============  ===============
hr     clk_hr    ss_100C_1v60  0.062      3.305      3.095    3.242   0.555  1.398     0.472  483        47     5.598 / 5.513    5.599 / 5.512
hr     clk_hr    ff_n40C_1v95  0.025      1.303      1.173    1.277   0.202  0.529     0.216  483        47     5.550 / 5.561    5.553 / 5.558
hr     clk_hr    tt_025C_1v80  0.036      1.913      1.745    1.877   0.296  0.790     0.299  483        47     5.557 / 5.554    5.547 / 5.564
hr     clk_lr    ss_100C_1v60  0.057      0.471      0.388    0.414   0.397  -         0.104  2          0      -                -
hr     clk_lr    ff_n40C_1v95  0.023      0.175      0.145    0.152   0.144  -         0.045  2          0      -                -
hr     clk_lr    tt_025C_1v80  0.034      0.260      0.215    0.226   0.217  -         0.061  2          0      -                -
hr     clk_sys   ss_100C_1v60  2.175      2.363      2.318    0.188   0.188  -         0.264  30         0      -                -
hr     clk_sys   ff_n40C_1v95  0.825      0.873      0.864    0.048   0.048  -         0.121  30         0      -                -
hr     clk_sys   tt_025C_1v80  1.225      1.309      1.296    0.084   0.084  -         0.165  30         0      -                -
hr     clk_ring  ss_100C_1v60  1.402      1.444      1.423    0.042   0.040  -         0.242  15         0      -                -
hr     clk_ring  ff_n40C_1v95  0.537      0.554      0.545    0.018   0.017  -         0.108  15         0      -                -
hr     clk_ring  tt_025C_1v80  0.789      0.816      0.803    0.027   0.026  -         0.146  15         0      -                -
lr     clk_hr    ss_100C_1v60  0.062      0.544      0.506    0.481   0.463  -         0.151  2          0      -                -
lr     clk_hr    ff_n40C_1v95  0.025      0.202      0.189    0.177   0.169  -         0.068  2          0      -                -
lr     clk_hr    tt_025C_1v80  0.036      0.299      0.279    0.264   0.252  -         0.094  2          0      -                -
lr     clk_lr    ss_100C_1v60  0.057      3.322      3.115    3.265   0.555  1.416     0.472  483        47     8.038 / 7.962    8.040 / 7.960
lr     clk_lr    ff_n40C_1v95  0.023      1.313      1.185    1.290   0.202  0.539     0.216  483        47     7.985 / 8.015    7.988 / 8.012
lr     clk_lr    tt_025C_1v80  0.034      1.926      1.760    1.893   0.296  0.803     0.299  483        47     7.992 / 8.008    7.983 / 8.017
lr     clk_sys   ss_100C_1v60  2.175      2.363      2.318    0.188   0.188  -         0.264  30         0      -                -
lr     clk_sys   ff_n40C_1v95  0.825      0.873      0.864    0.048   0.048  -         0.121  30         0      -                -
lr     clk_sys   tt_025C_1v80  1.225      1.309      1.296    0.084   0.084  -         0.165  30         0      -                -
lr     clk_ring  ss_100C_1v60  1.402      1.444      1.423    0.042   0.040  -         0.242  15         0      -                -
lr     clk_ring  ff_n40C_1v95  0.537      0.554      0.545    0.018   0.017  -         0.108  15         0      -                -
lr     clk_ring  tt_025C_1v80  0.789      0.816      0.803    0.027   0.026  -         0.146  15         0      -                -
shift  scan_clk  ss_100C_1v60  1.350      3.289      3.084    1.938   0.555  1.382     0.472  481        47     20.055 / 19.945  20.057 / 19.943
shift  scan_clk  ff_n40C_1v95  0.513      1.303      1.175    0.790   0.202  0.529     0.216  481        47     19.986 / 20.014  19.990 / 20.010
shift  scan_clk  tt_025C_1v80  0.763      1.909      1.744    1.146   0.296  0.786     0.299  481        47     19.999 / 20.001  19.990 / 20.010
shift  clk_hr    ss_100C_1v60  0.062      0.544      0.506    0.481   0.463  -         0.151  2          0      -                -
shift  clk_hr    ff_n40C_1v95  0.025      0.202      0.189    0.177   0.169  -         0.068  2          0      -                -
shift  clk_hr    tt_025C_1v80  0.036      0.299      0.279    0.264   0.252  -         0.094  2          0      -                -
shift  clk_lr    ss_100C_1v60  0.057      0.471      0.388    0.414   0.397  -         0.104  2          0      -                -
shift  clk_lr    ff_n40C_1v95  0.023      0.175      0.145    0.152   0.144  -         0.045  2          0      -                -
shift  clk_lr    tt_025C_1v80  0.034      0.260      0.215    0.226   0.217  -         0.061  2          0      -                -
shift  clk_sys   ss_100C_1v60  2.175      2.363      2.318    0.188   0.188  -         0.264  30         0      -                -
shift  clk_sys   ff_n40C_1v95  0.825      0.873      0.864    0.048   0.048  -         0.121  30         0      -                -
shift  clk_sys   tt_025C_1v80  1.225      1.309      1.296    0.084   0.084  -         0.165  30         0      -                -
shift  clk_ring  ss_100C_1v60  1.402      1.444      1.423    0.042   0.040  -         0.242  15         0      -                -
shift  clk_ring  ff_n40C_1v95  0.537      0.554      0.545    0.018   0.017  -         0.108  15         0      -                -
shift  clk_ring  tt_025C_1v80  0.789      0.816      0.803    0.027   0.026  -         0.146  15         0      -                -
=====  ========  ============  =========  =========  =======  ======  =====  ========  =====  =========  =====  ===============  ===============

A dash marks a figure that does not apply. Only the clock that runs the
sample domain in a mode reaches the converter port registers and passes the
mux output. The earliest register of clk_hr and clk_lr is the enable latch
of their own mux leg, and outside their own mode each of them clocks only
its leg. The limits are 3.6 ns of insertion, 0.6 ns of local skew, 1.5 ns
of port register latency and 5.5 ns for each mux output phase.

Each figure must equal that of the release's sign-off run within 5 ps, or
``make handoff`` fails. The table below compares the figures of run R11
with those of sign-off run demod_eco1 of run R10, taken from the register
latencies of its timing runs and the mean arrivals of its report. The
largest gap is 0.9 ps. Run R11 also built release 1.0, whose 39 rows came
within 0.9 ps of sign-off run demod.

.. Written by scripts/tree_figures_compare.py from the hand-off of release 1.1 in run R11 and sign-off run demod_eco1 of run R10; not edited by hand.

=====  ========  ============  =============  =============  =============  =============  =============  ========
Mode   Clock     Corner        Earliest       Latest         Mean           Spread         Port register  Largest
                               (ns)           (ns)           (ns)           (ns)           latency (ns)   gap (ps)
=====  ========  ============  =============  =============  =============  =============  =============  ========
hr     clk_hr    ss_100C_1v60  0.062 / 0.062  3.305 / 3.305  3.095 / 3.096  3.242 / 3.243  1.398 / 1.399  0.9
hr     clk_lr    ss_100C_1v60  0.057 / 0.057  0.471 / 0.471  0.388 / 0.388  0.414 / 0.414  -              0.3
hr     clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
hr     clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
hr     clk_hr    ff_n40C_1v95  0.025 / 0.025  1.303 / 1.303  1.173 / 1.173  1.277 / 1.277  0.529 / 0.529  0.4
hr     clk_lr    ff_n40C_1v95  0.023 / 0.023  0.175 / 0.175  0.145 / 0.145  0.152 / 0.152  -              0.4
hr     clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
hr     clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
hr     clk_hr    tt_025C_1v80  0.036 / 0.036  1.913 / 1.913  1.745 / 1.745  1.877 / 1.877  0.790 / 0.790  0.2
hr     clk_lr    tt_025C_1v80  0.034 / 0.034  0.260 / 0.260  0.215 / 0.215  0.226 / 0.226  -              0.5
hr     clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
hr     clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
lr     clk_hr    ss_100C_1v60  0.062 / 0.062  0.544 / 0.544  0.506 / 0.506  0.481 / 0.481  -              0.5
lr     clk_lr    ss_100C_1v60  0.057 / 0.057  3.322 / 3.322  3.115 / 3.115  3.265 / 3.265  1.416 / 1.416  0.5
lr     clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
lr     clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
lr     clk_hr    ff_n40C_1v95  0.025 / 0.025  0.202 / 0.202  0.189 / 0.189  0.177 / 0.177  -              0.5
lr     clk_lr    ff_n40C_1v95  0.023 / 0.023  1.313 / 1.314  1.185 / 1.185  1.290 / 1.290  0.539 / 0.540  0.6
lr     clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
lr     clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
lr     clk_hr    tt_025C_1v80  0.036 / 0.036  0.299 / 0.299  0.279 / 0.279  0.264 / 0.264  -              0.4
lr     clk_lr    tt_025C_1v80  0.034 / 0.034  1.926 / 1.927  1.760 / 1.760  1.893 / 1.893  0.803 / 0.804  0.7
lr     clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
lr     clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
shift  scan_clk  ss_100C_1v60  1.350 / 1.350  3.289 / 3.289  3.084 / 3.084  1.938 / 1.938  1.382 / 1.382  0.5
shift  clk_hr    ss_100C_1v60  0.062 / 0.062  0.544 / 0.544  0.506 / 0.506  0.481 / 0.481  -              0.5
shift  clk_lr    ss_100C_1v60  0.057 / 0.057  0.471 / 0.471  0.388 / 0.388  0.414 / 0.414  -              0.3
shift  clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
shift  clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
shift  scan_clk  ff_n40C_1v95  0.513 / 0.513  1.303 / 1.303  1.175 / 1.175  0.790 / 0.790  0.529 / 0.529  0.5
shift  clk_hr    ff_n40C_1v95  0.025 / 0.025  0.202 / 0.202  0.189 / 0.189  0.177 / 0.177  -              0.5
shift  clk_lr    ff_n40C_1v95  0.023 / 0.023  0.175 / 0.175  0.145 / 0.145  0.152 / 0.152  -              0.4
shift  clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
shift  clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
shift  scan_clk  tt_025C_1v80  0.763 / 0.763  1.909 / 1.909  1.744 / 1.744  1.146 / 1.146  0.786 / 0.786  0.5
shift  clk_hr    tt_025C_1v80  0.036 / 0.036  0.299 / 0.299  0.279 / 0.279  0.264 / 0.264  -              0.4
shift  clk_lr    tt_025C_1v80  0.034 / 0.034  0.260 / 0.260  0.215 / 0.215  0.226 / 0.226  -              0.5
shift  clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
shift  clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
=====  ========  ============  =============  =============  =============  =============  =============  ========

Before run R11 the hand-off parasitics came from the router's own
extraction, which read 8.8% more wire capacitance than sign-off, and the
insertion delay was taken at the late arrival. Run R08 gave 3.407 ns of
insertion and 1.469 ns of port register latency in mode lr at ss on that
basis, against 3.322 and 1.416 ns now.

8 Hand-off views
================

``make handoff`` writes the views of one release from the final files of
that release's layout into build/handoff/RELEASE and reads each back once.
The release is 1.2.1, the newest signed off, unless ``RELEASE`` names 1.0,
1.1, 1.2 or 2.0, and its layout is taken as in the table below. A view that is missing or fails its read
fails the target.

=======  ================  =============================================
Release  Layout            Sign-off run it is compared with
=======  ================  =============================================
1.0      build/flow        demod (signoff/demod.toml)
1.1      build/eco1/flow   demod_eco1 (signoff/demod_eco1.toml)
1.2      build/eco2/flow   demod_eco2 (signoff/demod_eco2.toml)
1.2.1    build/eco2/flow   demod_eco2 (signoff/demod_eco2.toml)
2.0      build/rev2/flow   demod_rev2 (signoff/demod_rev2.toml)
=======  ================  =============================================

The make rules read the layout through its final files alone, by their
content, and never through the rules that build them. The thread count is
part of the synthesis stamp, so a path through those rules would rebuild
the whole layout when the views are built with another thread count than
the layout was. The views of revision 1.1 from run R11 are listed below.

==========================  ========  ==============================================
File                        Size      Content
==========================  ========  ==============================================
demod.gds                   122.5 MB  the layout that sign-off judged, byte for byte
demod.lef                   0.2 MB    abstract: pins, supply straps, obstructions
demod_without_fill.v        9.0 MB    netlist without fill, decap and tap cells and
                                      without supply pins, for simulation and timing
demod_with_fill_power.v     50.8 MB   netlist with every cell and its supply pins,
                                      for the chip's LVS
demod_slow.spef             77.3 MB   parasitics, maximum RC
demod_fast.spef             75.9 MB   parasitics, minimum RC
demod_typical.spef          76.6 MB   parasitics, nominal RC
demod_MODE_CORNER.lib       1.2 MB    timing view of one mode (hr, lr, shift) at one
                                      corner (slow, fast, typical), nine files
demod_hr.sdc                0.1 MB    constraints of mode hr
demod_lr.sdc                0.1 MB    constraints of mode lr
demod_shift.sdc             0.1 MB    constraints of mode shift
tree_figures.rst, .csv      10 kB     clock-tree figures of section 7
tree_compare.rst            5 kB      the same figures against sign-off
read_checks.txt             2.7 kB    verdict of each read
==========================  ========  ==============================================

8.1 Parasitics
--------------

The parasitics are extracted as sign-off extracts them: slow with the
kit's maximum RC rules, fast with the minimum and typical with the nominal
rules, with a resistance per cut of 9.3 ohm (mcon), 4.5 ohm (via), 3.41 ohm
(via2 and via3) and 0.38 ohm (via4). The SPEF of 1.1 in run R11 equals
sign-off's of run R10 net for net, with 478.1 pF of wire capacitance at the
slow corner. The router's own extraction, used up to run R08, read 8.8%
more (tools/README.rst, section 5). The views of release 1.0 therefore
differ from those of R08, in the parasitics and in every view that follows
from them.

The slow corner is ss_100C_1v60, the fast corner ff_n40C_1v95 and the
typical corner tt_025C_1v80. The SRAMs have a typical view only. Each
corner's views are written in a session of its own, because with several
corners loaded a fast view takes slow delays and hides hold misses.

8.2 Timing views
----------------

Each mode has its own timing views, since the converter, reset and scan
pins are timed against clk_hr, clk_lr or scan_clk by mode (in the 1.2.1
views hr and lr each have 308 arcs that the other lacks, and shift 316).
The views carry
nominal delays. The block closed with derates of 5% on cells and nets and
10% on the SRAMs (demod constraints, derates.tcl), and the chip must apply
its own. The views are written without the constraints' drivers, port
budgets and derates, because the chip puts its own drivers on the pins.

From release 1.2.1 every check and delay arc is a table. The timer writes
a timing model of the block netlist on the hand-off parasitics of one
mode and corner at every pair of the data and clock transitions below,
with the transition set on the data pins and on the clock pins apart, and
scripts/liberty_tables.py merges the 49 models into one view. A setup,
hold, recovery or removal arc is indexed by the clock transition
(related_pin_transition) and the data transition
(constrained_pin_transition). A clock-to-output arc is indexed by the
clock transition and the load beyond the pin, and is made of the late and
early arrivals and transitions at the output, which the timer measures at
each clock transition with each load set in a session of its own. The
early times stand in a second timing group with an sdf_cond, so that a
reader takes the early group for hold and the late one for setup. The
model writer gives one table for both and took the late times alone,
which was up to 60 ps optimistic on scan_out hold at tt. The output pins
carry no capacitance of their own, since their tables already hold the
block's wire.

The table below gives the points. The transition ranges hold a buf_16 and
a buf_1 driving any pin of the test top at each corner (0.037 to
1.504 ns at ss, 0.023 to 0.949 ns at tt and 0.018 to 0.715 ns at ff, as
measured by the compare), and a buf_4 falls between two points.

=======  ==============================================  ======================================
Corner   Data and clock transition points (ns)           Output loads (pF)
=======  ==============================================  ======================================
ss       0.02, 0.05, 0.10, 0.20, 0.40, 0.80, 1.60        0.0005, 0.002, 0.005, 0.01, 0.015,
                                                         0.025, 0.05, 0.15, 0.5
tt       0.015, 0.03, 0.06, 0.12, 0.25, 0.50, 1.00       the same
ff       0.01, 0.02, 0.045, 0.09, 0.18, 0.36, 0.75       the same
=======  ==============================================  ======================================

A view's pin stands as a lumped capacitance, so a driver at the chip sees
more load on it than on the block's wire and gives a slightly slower edge
(0.073 against 0.071 ns for a buf_4 on clk_sys at ss). The merge therefore
takes the early output times 2 ps earlier and adds 2 ps to every hold and
removal check. The file's header names the writer and the merge script.
The router's own timing model gives the views their pins, capacitances,
limits and units. Its own tables take no account of the transition set at
the pins and lie 15 to 17 ps off flat timing at ss (demod flow tools,
section 7), so its arcs are not used.

Asynchronous resets. sample_rst_n, sys_rst_n and ring_rst_n end at
asynchronous clears. In hr and lr these are the two-flop synchronizers
and the clock mux legs (clk_hr rising and falling, clk_lr falling for
sample_rst_n), and in shift every sample-domain register, through the
synchronizer's bypass, against scan_clk. The block's constraints cut hold
from these ports and bound them by a maximum delay that ignores clock
latency, since in hr and lr they are asynchronous to every clock. The
views are written with those exceptions alone dropped, so each reset pin
carries recovery and removal arcs to the clock edges that check its
clears, and no setup or hold arc. The model writer turns every check into
setup or hold, and the merge script rewrites the reset pins' checks. The
chip should treat the three pins as asynchronous in hr and lr, where the
block's synchronizers take the release, and time them by the arcs where a
tester drives them in shift.

Comparison with flat timing. ``make handoff-compare`` times every
interface of section 4 and every reset pin against each of its clocks at
a test top, once through the view and once on the block netlist with the
hand-off parasitics, the block's own exceptions but those of the reset
ports, and no derates. Each of five points has a session of its own: the
four pairs of the ends of the transition range, with the data pins (or,
for outputs, the load, 0.0005 or 0.5 pF) and the clock pins taken to
opposite ends, and a buf_4 on every pin with 0.02 pF on every output. The
view's slack may lie at most 1 ps above flat slack at any point, and at
most 20 ps below it (10 ps on a reset pin), and a reset pin must show
recovery and removal checks in both. The compare also fails where a buf_16
or a buf_1 would drive a pin beyond the table points. Rows outside these
bounds fail unless handoff/accepted_gaps.txt lists them with a cause, and
it lists none.

``make handoff-check-bad`` runs the compare on three sets of views that
must fail: the router's own models, as the 1.2 hand-off shipped them (296
rows above flat slack, up to 16.5 ps on the converter hold at ss), the
timer's model written at the single point of no transition (385 rows, up
to 374 ps), and the table views with the reset checks left as setup and
hold (330 reset rows). The results of the release run are in section 8.6.

8.3 Abstract, constraints and GDS
---------------------------------

The abstract has the signal pins of section 1 with their antenna areas.
Each supply pin carries the grid above the rails, the met4 and met5 straps
(1,518 shapes in all), so the chip can join the grid anywhere above the
block. Obstructions cover the block on met1 to met4, and met5 holds only
the straps.

The constraints of each mode are written out by the router from the
project's constraints with the built tree and the hand-off parasitics, so
every port budget stands as a ``-reference_pin`` on a named register with
every figure resolved. The files hold no ``source`` line, no path of the
build machine and no tool header. They keep the ``set_driving_cell`` lines
and the derates, so the block alone times as it was closed.

The hand-off GDS is a copy of the release's final.gds, the file that the
sign-off configuration names as files.gds. Its read check fails unless its
sha256 equals both that file's and the one that the sign-off run recorded
for it (b88d8a9d...f617c7e40 for 1.1).

8.4 Read checks
---------------

The table below gives the reads and their results for 1.1 in run R11. The
tools are listed in tools/README.rst.

=======================  ============================================  ===========================================
View                     Check                                         Result in R11, release 1.1
=======================  ============================================  ===========================================
GDS                      sha256 equal to the signed-off GDS, one top   pass, 3,080.160 x 2,061.760 um, 9 SRAMs,
                         cell, box equal to the LEF SIZE, every        220 kit masters
                         master of the layout present
LEF                      read with the kit's technology LEF, supply    pass, 278 signal pins, 1,518 supply
                         shapes on met4 and met5, obstructions on      shapes
                         met1 to met4 only
Liberty (9 views)        linked under a test top with the LEF, a       pass, setup -0.015 ns (hr and lr, tt) and
                         setup and a hold path through the pins with   +5.485 ns (shift, ss), hold +0.378 ns
                         zero budgets outside                          at least
Netlists                 linked against the kit's and SRAMs' views,    pass, 65,037 and 411,697 instances, the
                         no unresolved cell                            second equal to the layout
SPEF (3 corners)         read onto the netlist without warnings,       pass, 67,282 nets
                         every loaded driver annotated
SDC (3 modes)            read alone from an empty folder, endpoints    pass, 19,008 endpoints in hr and lr and
                         and worst slack per path group equal to the   18,996 in shift, within 0.1 ps
                         project's constraints
=======================  ============================================  ===========================================

The negative setup figure at the test top with zero budgets lies on
``sample_rst_n`` (section 8.2). ``make handoff-check-bad`` runs the reads
on an SDC with a ``source`` line, a LEF without the pin ``adc_valid`` and a
GDS with one byte changed, the tree comparison on a figure 6 ps off and
the timing comparison on a gap of 11 ps that is not accepted, and each must
fail. The hand-off GDS has no DRC or LVS of its own beyond the sign-off run
that judged the same file.

The views of a release are rebuilt, once its layout exists, with::

    make handoff RELEASE=1.1
    make handoff-compare RELEASE=1.1
    make handoff-check-bad RELEASE=1.1

8.5 Views of revision 1.2
-------------------------

The views of 1.2 were built by ``make handoff`` from a clean checkout of
commit dd40679 after the release run R14, and read back: all 19 reads
passed, and the GDS is the signed-off file (sha256 b842c17a...7129dc0bd9).
Its abstract differs from those of 1.0 and 1.1 in one respect: the
obstructions of met1 to met4 stop at each layer's minimum spacing from
the die edge (0.14 um on met1 and met2, 0.3 um on met3 and met4), since
no wire or via of the block lies in that band. The pins and the supply
straps reach the edge as before.

The table below compares the clock-tree figures of the 1.2 hand-off with
those of sign-off run demod_eco2 of R14, hand-off value first.

.. Written by scripts/tree_figures_compare.py from the hand-off of release 1.2 and sign-off run demod_eco2 of run R14; not edited by hand.

=====  ========  ============  =============  =============  =============  =============  =============  ========
Mode   Clock     Corner        Earliest       Latest         Mean           Spread         Port register  Largest
                               (ns)           (ns)           (ns)           (ns)           latency (ns)   gap (ps)
=====  ========  ============  =============  =============  =============  =============  =============  ========
hr     clk_hr    ss_100C_1v60  0.062 / 0.062  3.305 / 3.305  3.095 / 3.096  3.242 / 3.243  1.399 / 1.399  0.6
hr     clk_lr    ss_100C_1v60  0.057 / 0.057  0.471 / 0.471  0.388 / 0.388  0.414 / 0.414  -              0.3
hr     clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
hr     clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
hr     clk_hr    ff_n40C_1v95  0.025 / 0.025  1.303 / 1.303  1.173 / 1.173  1.277 / 1.277  0.529 / 0.529  0.4
hr     clk_lr    ff_n40C_1v95  0.023 / 0.023  0.175 / 0.175  0.145 / 0.145  0.152 / 0.152  -              0.4
hr     clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
hr     clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
hr     clk_hr    tt_025C_1v80  0.036 / 0.036  1.913 / 1.913  1.745 / 1.745  1.877 / 1.877  0.790 / 0.790  0.2
hr     clk_lr    tt_025C_1v80  0.034 / 0.034  0.260 / 0.260  0.215 / 0.215  0.226 / 0.226  -              0.5
hr     clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
hr     clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
lr     clk_hr    ss_100C_1v60  0.062 / 0.062  0.544 / 0.544  0.506 / 0.506  0.481 / 0.481  -              0.5
lr     clk_lr    ss_100C_1v60  0.057 / 0.057  3.322 / 3.322  3.115 / 3.115  3.265 / 3.265  1.416 / 1.416  0.5
lr     clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
lr     clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
lr     clk_hr    ff_n40C_1v95  0.025 / 0.025  0.202 / 0.202  0.189 / 0.189  0.177 / 0.177  -              0.5
lr     clk_lr    ff_n40C_1v95  0.023 / 0.023  1.313 / 1.314  1.185 / 1.185  1.290 / 1.290  0.539 / 0.540  0.6
lr     clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
lr     clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
lr     clk_hr    tt_025C_1v80  0.036 / 0.036  0.299 / 0.299  0.279 / 0.279  0.264 / 0.264  -              0.4
lr     clk_lr    tt_025C_1v80  0.034 / 0.034  1.926 / 1.927  1.760 / 1.760  1.893 / 1.893  0.803 / 0.804  0.7
lr     clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
lr     clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
shift  scan_clk  ss_100C_1v60  1.350 / 1.350  3.289 / 3.289  3.084 / 3.084  1.938 / 1.938  1.383 / 1.383  0.5
shift  clk_hr    ss_100C_1v60  0.062 / 0.062  0.544 / 0.544  0.506 / 0.506  0.481 / 0.481  -              0.5
shift  clk_lr    ss_100C_1v60  0.057 / 0.057  0.471 / 0.471  0.388 / 0.388  0.414 / 0.414  -              0.3
shift  clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
shift  clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
shift  scan_clk  ff_n40C_1v95  0.514 / 0.514  1.303 / 1.303  1.175 / 1.175  0.790 / 0.790  0.529 / 0.529  0.5
shift  clk_hr    ff_n40C_1v95  0.025 / 0.025  0.202 / 0.202  0.189 / 0.189  0.177 / 0.177  -              0.5
shift  clk_lr    ff_n40C_1v95  0.023 / 0.023  0.175 / 0.175  0.145 / 0.145  0.152 / 0.152  -              0.4
shift  clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
shift  clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
shift  scan_clk  tt_025C_1v80  0.764 / 0.764  1.909 / 1.909  1.744 / 1.744  1.146 / 1.146  0.786 / 0.786  0.5
shift  clk_hr    tt_025C_1v80  0.036 / 0.036  0.299 / 0.299  0.279 / 0.279  0.264 / 0.264  -              0.4
shift  clk_lr    tt_025C_1v80  0.034 / 0.034  0.260 / 0.260  0.215 / 0.215  0.226 / 0.226  -              0.5
shift  clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
shift  clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
=====  ========  ============  =============  =============  =============  =============  =============  ========

The 1.2 views were compared with flat timing at a buf_4 alone in R14. Seven
rows at ss were then 10 to 16 ps optimistic and were accepted with their
cause (runs/r12_eco2.rst). Those views are replaced by the table views of
release 1.2.1 (section 8.6).

8.6 Views of release 1.2.1
--------------------------

Release 1.2.1 gives new views of the 1.2 layout, whose DEF is still
the R14 DEF, with the table views and reset arcs of section 8.2. They were
built by ``make handoff`` in the release run R21, in a clean checkout
beside the lock at commit 9e64e6a, from the layout that the run's
``make signoff`` had rebuilt to the R14 DEF and signed off as demod_eco2.
All 19 reads passed (the router
read every timing view back with 278 pins), and the clock-tree figures
lay within 0.7 ps of sign-off's. The GDS is a copy of that run's final.gds
and its read check holds it to the sha256 that sign-off recorded.

The table below sums up ``make handoff-compare`` of R21 for each mode and
corner: the rows timed on both sides (interfaces times checks times five
points, and the reset pins against each of their clocks) and how far the
view lay above (optimistic) and below (pessimistic) flat slack at the
worst row. Of the 1,320 rows, 180 have no timed path on either side, such
as the scan outputs outside shift. No row lies outside its bounds and none
is accepted. The full table is runs/r21_timing_compare.rst.

=====  ============  ==========  ==========  ===========  ======  ==========  ===========
Mode   Corner        Interface   Most        Most         Reset   Most        Most
                     rows        optimistic  pessimistic  rows    optimistic  pessimistic
                                 (ps)        (ps)                 (ps)        (ps)
=====  ============  ==========  ==========  ===========  ======  ==========  ===========
hr     ss_100C_1v60  80          +0.5        2.6          40      +0.1        3.0
hr     ff_n40C_1v95  80          +0.0        2.3          40      +0.8        2.3
hr     tt_025C_1v80  80          +0.1        2.2          40      +0.6        2.6
lr     ss_100C_1v60  80          +0.5        2.5          40      +0.1        2.4
lr     ff_n40C_1v95  80          +0.1        2.3          40      +0.8        2.7
lr     tt_025C_1v80  80          +0.1        2.2          40      +0.6        2.6
shift  ss_100C_1v60  110         +0.5        2.5          30      +0.7        2.1
shift  ff_n40C_1v95  110         +0.0        2.3          30      +0.3        2.3
shift  tt_025C_1v80  110         +0.1        2.2          30      +0.1        2.1
=====  ============  ==========  ==========  ===========  ======  ==========  ===========

``make handoff-check-bad`` of R21 failed as it must on each bad case: the
reads on the changed LEF, SDC and GDS, the tree figure 6 ps off, a row
2 ps optimistic, and the three sets of bad views of section 8.2.

9 Configuration
===============

The node address on the register ring is 1. Configuration writes take
effect at the next restart, which the host requests by writing
CONTROL.APPLY or which a range change starts. Out of range values are
clamped as they are written, and a read returns what is held.

10 Open items
=============

Run R08, the release, gave SIGNOFF PASS with the release bars, and no
item stands on the sign-off's pending list. The items below passed with a
small margin, or were seen and left as they are. Each figure is from run
R08 unless another run is named.

==============================  ===============================================
Item                            Figure and note
==============================  ===============================================
Mux output low phase            5.513 ns at ss in mode hr (limit 5.5 ns), and
                                5.515 ns in the clock-switch simulation on the
                                routed netlist. The far sample register sees
                                5.496 ns, which is measured, not judged.
Local skew, sample domain       0.555 ns at ss (limit 0.6 ns), between the port
                                registers and the first ramp stage.
Port register latency           1.416 ns at ss in mode lr (limit 1.5 ns,
                                section 7), now the same on the hand-off
                                parasitics as at sign-off (run R11).
Hold at ff                      +0.063 ns, port_data[86] to ramp_data[0][86].
Routing in the south-west       Global route reached 115 to 118% of capacity
corner                          there in run R05. Further repair near the
                                converter pins moves slew and setup misses.
Clock root at the die edge      In 1.0 and 1.1, met3 of the clock root lies
                                0.04 um from the south die edge near x = 136
                                to 145 um, and 14 more nets come within their
                                layer's spacing of an edge. Revision 1.2
                                moves them clear (run R14), and its boundary
                                check passes.
Reset pins in the timing        From release 1.2.1 the views carry recovery
views                           and removal arcs for the three reset pins
                                (section 8.2). Before, sample_rst_n had a
                                setup arc alone.
Margin of the timing views      The views of 1.2.1 take early output times
                                2 ps earlier and hold and removal 2 ps larger,
                                for the lumped pin capacitance (section 8.2).
                                Without it, a buf_4 row at ss lay 1.5 ps above
                                flat slack.
Derates of the timing views     The views are nominal, and the chip applies
                                the block's 5% (10% on SRAMs) itself.
Timed clock-switch runs         Timing checks run on every cell, and a
                                violation is reported, not turned into an
                                unknown value. Violations on 60 listed
                                synchronizer and mux registers are allowed,
                                and those before the testbench's checks start
                                (about 1.2 us) are counted but not judged.
Mutant of the shift enable      A mutant on the shift enable gate survives the
gate                            RTL testbench and is caught on the netlist by
                                scan-capture-bad.
Edges after a sample reset      From revision 1.3 the mux output gives up to
                                two whole cycles after sample_rst_n falls. The
                                timed reset sweep of run R25 found setup
                                violations there at the start-toggle readers
                                (the restart control and the port registers)
                                and at ramp_start[0], which the reset clears,
                                and at ff in mode hr also at the SRAMs, at
                                ref_tracker's previous_high registers and at
                                six clock-gate latches of u_gauge_diff and
                                u_ref_tracker, in the datapath whose contents
                                the restart after release discards; none at
                                the mux or the FIFO write pointer and count.
                                What a gated clock gives after such a latch
                                violation, and a pointer step whose reset
                                reaches the pointer with one of those edges,
                                were not examined.
Legs at power-up                A leg keeps its power-up state until the first
                                sample reset, and in that reset until its own
                                second falling edge or the fifth falling edge
                                of clk_hr. Where both legs come up on with
                                their clocks running, the mux output can carry
                                edges of both legs in that time, before the
                                sample domain has left its first reset. The
                                mux RTL asserts that the legs are never on
                                together, and the power-up test holds that
                                assertion off until the reset.
Sample reset length             The leg state clear of revision 1.3 finds a
                                running leg off only if sample_rst_n has been
                                low for 40 ns, and for 40 ns after a
                                converter clock started under it (section 3).
                                A shorter reset is outside the rules. It can
                                turn a running leg off at its release at any
                                phase, and was not simulated.
APPLY words                     The restart of an APPLY still takes the words
                                of its first four cycles, up to the seventh
                                or eighth sample edge after the CONTROL write
                                (interface specification, section 7).
==============================  ===============================================


11 Revision 2.0
===============

Revision 2.0 (Afognak-DEMOD specification, section 11) keeps the ports,
registers, pins, outline, supplies and scan chains of revision 1.2, and
ID reads 0xD302. It is not signed off: the figures below are those of its
first sign-off run and own checks in the release run R17 (commit 6740c0f),
and the chip cannot take it yet for the misses listed in section 11.4.

11.1 Power
----------

At tt under the workload_hr activity, sign-off gives the groups below.
46 mW of the macro group is the specification's fixed SRAM figure, which
no change removes.

=============  ===============  ===============  ========
Group          1.2, R14 (mW)    2.0, R17 (mW)    Change
=============  ===============  ===============  ========
macro          74.798           65.537           -9.261
sequential     40.225           32.139           -8.086
combinational  41.482           42.151           +0.669
clock          17.383           16.046           -1.337
total          173.888          155.874          -18.014
=============  ===============  ===============  ========

The total is 10.4% below revision 1.2, within the goal of 156 mW. The
static IR drop is 0.60% (10.9 mV), against 0.64% in revision 1.2, so the
chip's own grid keeps its 2.3% per rail.

11.2 Clock gates
----------------

33 sdlclkp_4 gates, each with its test enable on the gated shift enable
of section 6, so that every gated register shifts on every scan clock
edge: the two of revision 1.2, one on port 0 of each P memory, one for
each of the 16 stream FIFO entries, one for each of the 8 vector stages of
the phase unit, and one each for the phase unit's output and two history
banks. The chip sees no change at the ports: the gates open in the cycles
that load their registers, and the read capture of each P memory stays on
the free clock.

11.3 Clock tree
---------------

The own clock-tree report of run R17 at ss gives an insertion delay of
the sample tree of 4.115, 4.043 and 4.002 ns in modes hr, lr and shift,
a local skew of 0.791 ns (FIFO write side to the gated FIFO entries) and
a port register latency of 1.546 ns in mode hr (1.474 ns in lr, 1.432 ns
in shift), all over the limits of section 7, against 3.314 ns, 0.555 ns
and 1.425 ns in revision 1.2. The mux output phases are 5.564 and 5.547 ns
at ss in mode hr, and the worst clock-pin slew at tt is 138.5 ps. At ff
every figure is within its limit (insertion 1.500 ns, skew 0.272 ns,
port latency 0.572 ns in mode hr).

11.4 Open items of revision 2.0
-------------------------------

========================  ================================================
Item                      Figure and note
========================  ================================================
Setup at ss               -1.585 ns in mode hr, 32 endpoints (23.2 ns in
                          all), worst on a ref_tracker CORDIC path through
                          two buffered long wires; the routed ECO stage
                          takes it from +0.265 ns before the clock trim
                          (run R16, section 3)
Hold at tt and ff         -0.053 ns at tt and -0.049 ns at ff on two scan
                          paths between FIFO entries
Slew at ss                89 inputs of split FIFO leaf buffers over 0.5 ns,
                          worst 1.077 ns
Sample clock tree         insertion, local skew and port latency over their
                          limits (section 11.3)
Clock switch on the       7 of 8 seeds at ss fail on setup checks at
routed netlist            ref_tracker CORDIC registers; all 8 at ff pass
Hand-off views            not built for 2.0 (make handoff RELEASE=2.0)
========================  ================================================
