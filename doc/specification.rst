.. ============================================================================
.. specification.rst
.. Design specification, floorplan and clocking
.. ============================================================================

==================================
Afognak-DEMOD design specification
==================================

1 Function
==========

Afognak-DEMOD is the coherent phase demodulator of a distributed acoustic
sensing interrogator. It takes two converter samples per cycle, rebuilds
the laser phase from a reference interferometer, differentiates each
receiver polarization over the gauge length, combines the two
polarizations, sums the result into range bins and unwraps each bin's
phase against the previous trace. Phase and amplitude leave on a 64-bit
AXI4-Stream. What is seen at the ports and registers is given in the
Afognak-DEMOD interface specification. This document gives the
architecture, the floorplan and the clocking.

The block is built flat on sky130hd as the single level ``demod``, with
nine SRAMs. The parameter ``LANES`` (1 or 2, default 2) sets the number of
sample lanes. With one lane the block keeps the full ranges of G and D and
runs at half the high-resolution sample rate.

2 Units
=======

The units are listed below in data-flow order. Each accepts one word of
``LANES`` samples every cycle and never stalls.

=====================  ==================================================  ============
Unit                   Function                                            SRAMs
=====================  ==================================================  ============
input_stage            port registers, clock ramp, trace start filter
ref_tracker            CORDIC phase of R, laser phase loop, phasor delay   R0 (512x32)
gauge_diff             z(n) conj z(n-G) for X and Y, phase change          G0 to G3
                                                                           (256x32)
combiner               sum of products, rotation by minus the phase
                       change
decimator              bin sums, trace framing, bin hold
phase_unit             angle and amplitude, unwrap, seed count             P0 to P3
                                                                           (512x32)
stream_fifo            16-entry asynchronous FIFO, AXI4-Stream master,
                       overflow
ring_node              ring frames, registers, configuration transfer
clock_mux              glitch-free mux of clk_hr and clk_lr, test leg
restart_control        restart sequence, configuration fetch
reset_sync             reset synchronizers with scan bypass
=====================  ==================================================  ============

2.1 Reference loop
------------------

The laser phase phi(n) = phi(n-D) + Delta(n) is kept in R0 as a circular
buffer of one word per valid input word, the two lanes' phi in the two
halves. Port 0 writes one word per cycle and port 1 reads one. The
write-back must land at most 7 clock edges after the read that fed it,
because at 8 edges the write of word k and the read of word k+8 meet on
one address in the same cycle when D = 16. With odd D the previous read
word is kept in a register, so one read per cycle serves both lanes. With
one lane R0 is written in 16-bit halves under its write mask, so that 1,000
samples fit in 512 words.

2.2 Gauge memories
------------------

Each sample needs 64 bits of history (X 24, Y 24, phi 16). Lane 0 uses G0
and G1, lane 1 uses G2 and G3, and each memory holds 24 phasor bits and 8
bits of phi. The two pairs are read at their own addresses, so odd G
works. The read of sample n-G is issued one cycle before sample n's word
is written, which allows G up to 512 (256 words per lane) without a read
and a write of one address in one cycle. With one lane, G2 and G3 are
chained behind G0 and G1 on address bit 8.

2.3 Phase memories
------------------

Bin b's running phase is kept in P[b mod 4] at word b/4, so 2,048 bins fit
in four 512-word memories. The P memories use port 0 only, for a read and
a later write-back per bin. Within a trace a memory sees one bin in four,
but at a trace boundary with N mod 4 not 0, for short traces and for K
equal to half the read-to-write latency, a read and a write-back can meet
on one memory in one cycle. The read then goes first, the write waits one
cycle in a one-entry buffer, and a read of a bin whose update is still in
flight takes Phi from that update.

2.4 Restart and seeding
-----------------------

A restart drains the datapath, fetches the configuration from the ring
domain and clears all history. The tracker and the differentiator mask
their history for D and G samples, so output resumes at the first trace
start at least D + G samples after the restart. The seed count advances
only with beats that the FIFO accepts, so a bin that is cut from its first
trace (by an early trace start, overflow or a reset of the stream side)
is seeded and flagged in the trace in which it first reaches the stream.

2.5 Input stage
---------------

The input stage registers the converter word at the port and passes it to
the body through four ramp stages, ramp 0 to ramp 3. The port registers,
each ramp stage and the body lie in clock latency regions of their own
(section 6). A timed path between two registers of the sample domain, for
data, reset recovery and removal or scan shift, joins registers of one
region or of two neighbouring regions only. The regions are listed below,
where ramp_*[k] stands for ramp_valid[k], ramp_start[k] and ramp_data[k].
Each region is reset by a register that sits in it (section 3.4).

======  =========================================================  ==============
Region  Registers                                                  Reset register
======  =========================================================  ==============
port    port_valid, port_start, port_hold, port_data,              u_input_reset
        port_toggle_seen, port_start_hold
ramp0   ramp_*[0], hold_retime[0]                                  u_ramp0_reset
ramp1   ramp_*[1], hold_retime[1], sample_count, start_threshold   u_ramp1_reset
ramp2   ramp_*[2], hold_retime[2], restart_retime[2],              u_ramp2_reset
        threshold_retime[2]
ramp3   ramp_*[3], hold_retime[3], restart_retime[3],              u_ramp3_reset
        threshold_retime[3]
body    every other register of the sample domain                  u_body_reset
======  =========================================================  ==============

Hold, restart and the sum D + G come from restart_control in the body.
Each passes one register in every region on its way to the register that
uses it, as listed below.

=======  ======================================================  ====================
Signal   Registers, from the body down                           Use
=======  ======================================================  ====================
hold     hold_retime[3] to hold_retime[0], port_hold             blocks port words
restart  restart_retime[3], restart_retime[2]                    clears sample_count
D + G    threshold_retime[3], threshold_retime[2],               trace start filter
         start_threshold
=======  ======================================================  ====================

Hold reaches port_hold five cycles after it leaves the body, so a word is
taken only if hold was 0 four cycles before the cycle in which the word
is presented. A leg start is therefore seen in the port region itself.
port_toggle_seen takes the two start toggles of the clock mux at every
edge, and a toggle that differs from it marks the new leg's first edge.
From that edge port_hold is set, and port_start_hold carries the mark
through the next four edges, until the hold of the restart arrives. The
toggles come from the mux, not from a register of the sample domain, so
the latency regions stay as they are, and the first word of a new leg is
never taken.

The restart of an APPLY starts in the body, so the port still takes the
words of its first four cycles. With the two-register synchronizer of the
APPLY flag and the edge that starts the sequence, the last word taken is
the one presented at the seventh sample edge after the clk_ring edge that
takes the CONTROL write, or the eighth where the flag meets the
synchronizer's setup window (Afognak-DEMOD interface specification,
section 7). These words belong to the epoch before the restart and leave
the input stage within nine cycles, long before the restart's wait of 128
cycles ends.

Restart reaches sample_count two cycles after it leaves the body and hold
reaches the port five cycles after. After a restart pulse in cycle t the
count is 0 from cycle t + 3, and the first word taken is the one presented
in cycle t + 5. The port is thus held for three cycles after the clear,
and the count starts from the first valid word after the restart. The
assertion count_clears_while_held checks that restart_retime[2] is never 1
while port_hold is 0. start_threshold takes a new D + G in cycle t + 3,
before that first word reaches ramp 1.

3 Clocks, modes and resets
==========================

3.1 Clocks
----------

The block has five clock inputs, listed below. The sample domain, which
holds almost all of the logic and all nine SRAMs, is clocked by the output
of the clock mux.

==========  =========  ===========  ===============================  ===============
Clock       Frequency  Period (ns)  Drives                           Enters
==========  =========  ===========  ===============================  ===============
clk_hr      90 MHz     11.111       sample domain in mode hr         west, SW corner
clk_lr      62.5 MHz   16.000       sample domain in mode lr         west, SW corner
scan_clk    25 MHz     40.000       sample domain in mode shift      west, SW corner
clk_sys     75 MHz     13.333       stream output side               east
clk_ring    25 MHz     40.000       register ring node               north
==========  =========  ===========  ===============================  ===============

3.2 Clock mux
-------------

Each functional leg has a two-stage enable synchronizer on the falling
edge of its own clock and an enable latch that is open while its clock is
low. ``rate_sel`` is synchronized once, on clk_hr, into a single request
that drives both legs, and the request is frozen until the named leg is on
and the other is off. Two separate synchronizers of ``rate_sel`` could
otherwise decide differently on a short pulse and turn both legs on. The
output stage is a nand2 for each functional leg and a nand3 that also
takes the scan leg, sized for equal rise and fall. A mux of clock gate, OR
and MUX cells would cut each low phase to about 5.1 ns through unequal
rise and fall, while the NAND stage costs about 0.24 ns and keeps both
phases above 5.5 ns. Every start of a leg toggles a flag that the sample
domain reads at its first edge and turns into a restart.

The sample reset clears only the first stage of each leg synchronizer at
once. The second stage and the leg state follow at the next two falling
edges of the leg's clock, so leg_on, and with it the latch input, changes
only at a falling edge and never late in the low phase, where a change
would cut a runt from the output gate. The running leg thus stops at the
second falling edge after the assertion.

A leg whose clock does not run keeps its state through such a reset, and
an lr leg left on from power-up would hold the hr leg off for good. The
mux therefore also clears the second stage, the leg state and the enable
latch of both legs through u_state_reset, from the fifth falling edge of
clk_hr after the assertion, or from the release if clk_hr has not given
five, until the run synchronizer has seen the release. u_reset_first and
u_reset_second take the reset on clk_hr, and u_reset_delay_0 to
u_reset_delay_2 count three more edges. The fifth edge comes at least 44
ns after the assertion, and a running leg is off 32 ns after it at the
latest (two clk_lr periods), so the clear finds it off, with its latch
holding 0 since the low phase after leg_on fell. The latch has a reset of
its own because a leg whose clock rests high never opens it, and its
enable would keep the output gate open. At the release this holds if
sample_rst_n has been low for at least 40 ns, and for 40 ns after a
converter clock started under it, which the interface specification
requires (section 3). The clear's input reset_fresh rises straight from
sample_rst_n when the reset asserts, ahead of the fall of run, which comes
through the leg reset and the run register, so the clear gives no pulse
then. scan_mode clears the leg state and the five registers at once
through u_test_reset, since test mode is set while the clocks are stopped.

3.3 Timing modes
----------------

No generated clock is created at the mux output, so clk_hr, clk_lr and
scan_clk reach the sample-domain registers under their own names. The
three timing modes are defined by case analysis.

=====  ===============================================  ===================================
Mode   Case analysis                                    Clocks
=====  ===============================================  ===================================
hr     scan_mode 0, scan_en 0, lr leg gate off          clk_hr, clk_lr (leg logic), clk_sys,
                                                        clk_ring
lr     scan_mode 0, scan_en 0, hr leg gate off          clk_lr, clk_hr (leg logic), clk_sys,
                                                        clk_ring
shift  scan_mode 1, scan_en 1                           scan_clk, clk_sys, clk_ring, clk_hr
                                                        and clk_lr (leg logic)
=====  ===============================================  ===================================

3.4 Resets
----------

Each functional domain has its own reset, asserted asynchronously and
released through a two-flop synchronizer in that domain. In scan mode each
synchronizer is bypassed by its reset port.

In the sample domain the release of the synchronizer climbs the clock
ramp through one further register in each latency region (section 2.5),
so that every recovery and removal path joins neighbouring regions. The
chain is listed below. Each further register is a reset_sync with one
stage, bypassed in scan mode like the synchronizers. The edges are rising
edges of the sample clock after sample_rst_n rises. An assertion in demod
checks that each reset of the chain rises only after the one before it
has been released.

==============  ======  ==========================================  =============
Instance        Region  Resets                                      Released at
==============  ======  ==========================================  =============
u_sample_reset  port    u_input_reset                               edge 2
u_input_reset   port    port registers, u_ramp0_reset               edge 3
u_ramp0_reset   ramp0   ramp 0 registers, u_ramp1_reset             edge 4
u_ramp1_reset   ramp1   ramp 1 registers, u_ramp2_reset             edge 5
u_ramp2_reset   ramp2   ramp 2 registers, u_ramp3_reset             edge 6
u_ramp3_reset   ramp3   ramp 3 registers, u_body_reset              edge 7
u_body_reset    body    every other register of the sample domain   edge 8
==============  ======  ==========================================  =============

The port is released first and the body last. Until the body leaves
reset, restart_control holds hold at 1, and each hold_retime register
resets to 1, so no word is taken before the restart that follows release.

Neither side of the stream FIFO is reset by the other side's reset
directly. Each reset is synchronized into the other domain. There the
other side first stops loading its output register (sys side) or writing
(sample side), acknowledges, and only then are the pointers cleared. A
pointer that changes asynchronously could otherwise be sampled as a false
value and present a corrupt beat that looks normal.

4 Timing budget
===============

At the slow corner a stage of the sample domain gets 11.111 ns, less
0.333 ns of uncertainty, 5% derate, setup, clock-to-output and up to
0.6 ns of skew. That leaves about 8.5 ns of logic, which holds two CORDIC
steps of 34 bits, a 12x12 multiplier in two stages or a 32-bit add with
its multiplexers. An SRAM gives read data after the falling edge, so each
read is captured within half a cycle by a register beside its dout pins.
The SRAMs have only a typical timing view, which is derated by 10%.
A trial netlist is taken on to layout when its worst setup slack at the
slow corner, with ideal clocks, is no worse than 5% of the period
(-0.56 ns for clk_hr).

The converter inputs are timed against the clock at its pin. With 1.0 ns
of minimum input delay and 1.1 ns (1.5 ns at most) of clock latency at the
port registers, each input needs 0.2 to 0.6 ns of delay at the slow corner
to hold, and hold is checked at both corners.

5 Floorplan
===========

5.1 Size
--------

The core is sized for 45% utilization, counted as standard cells, taps and
macros over the core area. The macros take 2.186 mm2.

=================================  ======  =============  ===========
Macro                              Count   Size (um)      Area (mm2)
=================================  ======  =============  ===========
sky130_sram_2kbyte_1rw1r_32x512_8  5       683.1 x 416.5  1.423
sky130_sram_1kbyte_1rw1r_32x256_8  4       479.8 x 397.5  0.763
=================================  ======  =============  ===========

With about 0.55 mm2 of standard cells after scan, clock tree and repair,
the core needs 2.74 / 0.45 = 6.1 mm2. At 1.5:1 with the long side
east-west this gives about 3,030 x 2,020 um. The outline is fixed at RTL
freeze from the measured area.

5.2 Regions
-----------

The floorplan regions are listed from south to north. R0 and G0 to G3 use
both ports and need logic on both edges, while P0 to P3 use port 0 only.

=================  ===========  =====================================================
Region             Height (um)  Contents
=================  ===========  =====================================================
south band         250          clock mux and input stage at the SW corner, tracker
                                CORDICs, phasor delay, write side of R0, G0 and G1
macro row M        417          R0, then G0 and G1 eastward, 60 um apart, port 0
                                facing south, port 1 north
middle band        333          read sides, multipliers, combiner, decimator, phase
                                CORDIC
P block            934          west strip (x below 700 um): G2 and G3 with their
                                logic; x from about 700 to 2,130 um: P0 to P3 as two
                                columns of two, the lower pair mirrored so that port 0
                                of all four faces a shared 100 um channel with the
                                unwrap logic and the FIFO write side
north margin       86           ties for the unused P ports
=================  ===========  =====================================================

East of the P block lie the stream's sys side by its pins on the east
edge, the ring node by its pins on the north edge, and white space.

5.3 Clock reach
---------------

A clock trunk of clkbuf_16 about every millimetre costs about 0.59 ns per
mm on met3 (east-west) and 0.48 ns per mm on met4 (north-south) at the
slow corner. The mux, the root and the leaf level add 0.24 + 0.5 + 0.8 =
1.54 ns. Under the 3.6 ns insertion limit a sink may therefore lie at
most 0.59 x + 0.48 y = 2.06 ns away (x, y in mm from the SW corner). The
floorplan keeps every sample-domain sink within 1.9 ns, which leaves
0.16 ns for detours. G2 and G3 were moved from the east end of row M
(x = 2,900 um, y = 800 um gives 2.10 ns and an arrival of 3.64 ns) into the
west strip of the P block, where they are at most 0.59 x 0.7 + 0.48 x 1.9 =
1.33 ns away. The middle band's logic is kept west of the line
0.59 x + 0.48 y = 1.9 ns (x below 2.5 mm at its south edge), and the P
memories' port 0 clock pins face the channel near its west end. The body
target becomes about 3.4 ns.

6 Clock tree
============

The sample tree is designed. A trunk runs from the mux along the south
and middle bands. A free tap group of up to 360 sinks gets one leaf level
of clkbuf_16 on its tap buffer, and the tree builder makes the leaf levels
below the other taps and below the clock gates. The body of the sample domain, with every SRAM clock pin, the P
block and the phase unit, is balanced to one target latency. The converter
port registers hang one leaf level below the first tap, at about 1.1 ns.
The ramp of four pipeline stages in the input stage climbs from them to
the body in five steps, each under the local skew limit below. Clock gates
sit at trunk taps and drive whole leaf groups, because a gated leaf adds
0.45 to 0.7 ns. Units beyond x + y = 3,000 um use load enables instead.
clk_sys and clk_ring have small trees rooted at their own edges.

The local skew (between launch and capture of each timed path in a
domain) is held to 0.6 ns. The insertion delay (the latest arrival at any
sink, SRAM clock pins included) is held to 3.6 ns, and the converter port
registers to 1.5 ns.

The trunk buffers and taps are placed by script at fixed points. The four
buffers on the mux output are stacked in the rows beside the output gate
and kept there, since the length of that net shortens the low phase. The
port registers are drawn into a strip along the converter pins and hang
in compact clusters of up to 20 on leaf buffers of the root, smaller than
those of the ramp, so that the port registers arrive a little later and
the first ramp step stays narrow. Each ramp stage has a driver amid its
own leaves on the root net, and the clock mux legs' flops hang on a small
buffer and a driver on their clock pins, so that the port nets carry
little more than the mux gates. clk_sys and clk_ring are buffered at
their pins before their trees are built, and these buffers are held at the
pins inside the fence of the sys and ring registers.

The trunk wires of the mid and east risers and of the south line are 1.3
to 3 mm long. On the extracted layout such a wire has about 0.35 ohm and
0.13 fF per um, whatever its width, and a clkbuf_16 on 0.35 to 0.4 pF of
it leaves 0.6 to 0.75 ns of slew. These wires are therefore driven by a
clkinv_4 and a clkinv_16 in series, which drive about 1.5 times as hard as
a clkbuf_16. The mid and east risers are each cut in two by a clkinv_16,
and the hub and east buffers are clkinv_16 that invert back, so that every
tap sees the clock as the mux gives it. A clkbuf_16 repeater would add
about 0.45 ns, its own delay, where the inverter adds about 0.28 ns. The
south line has a second pair of inverters for its two eastern taps. No tap
hangs between a cut inverter and the buffer that inverts back, and the
flow stops if a tap would hang on an inverted trunk net. Table 6.1 gives
the trunk as extracted in run R05, in mode hr at ss without derates
(``make trunk-budget`` after ``make clock-tree-report``).

==================  ==================  ========  ========  =========  ===========
Trunk net           Driver              Load      Stage     Slew at    Arrival at
                                        (pF)      (ns)      far end    far end
                                                            (ns)       (ns)
==================  ==================  ========  ========  =========  ===========
root                clkbuf_16           0.232     0.543     0.365      0.917
riser_west          clkbuf_16           0.233     0.557     0.378      0.931
west                clkbuf_16           0.225     0.593     0.355      1.525
g_strip             clkbuf_16           0.160     0.523     0.271      2.044
riser_mid           clkinv_4+clkinv_16  0.253     0.510     0.293      0.885
mid_repeat          clkinv_16           0.217     0.337     0.278      1.223
hub                 clkinv_16           0.176     0.282     0.210      1.505
p_block             clkbuf_16           0.214     0.514     0.343      2.018
riser_east          clkinv_4+clkinv_16  0.280     0.558     0.364      0.933
east_repeat         clkinv_16           0.222     0.372     0.306      1.305
east                clkinv_16           0.204     0.319     0.244      1.624
south               clkinv_4+clkinv_16  0.263     0.612     0.319      1.520
south_east          clkinv_4+clkinv_16  0.152     0.479     0.183      2.000
==================  ==================  ========  ========  =========  ===========

Against the budget of section 5.3 the mux gives its output at 0.374 ns
(0.24 planned), and the trunk reaches the P block taps at 2.02 ns and the
east taps at 1.62 ns. Below the taps, the tree builder's levels take 1.05
to 1.48 ns with the clock gate where there is one, against 0.8 ns planned,
and a direct leaf level under a small tap 0.75 to 0.88 ns. The latest sink
arrives at 3.30 to 3.33 ns in the three modes, 0.27 ns inside the limit.

The tree is balanced twice. After the leaf levels are built, each group
(a tap with its gate, or a ramp stage) is padded with delay cells to its
target on estimated wires: the latest body group sets the body target and
the ramp stages divide the way from the port registers to it. Estimated
wires make the long trunk wires too slow, so after detailed routing five
further rounds measure every group on extracted parasitics and take out
or add delay cells to bring each within 60 ps of its target, and the
changed nets are routed again. The body target is then the latest arrival
of any body group without its delay cells. Each group is measured by the
mean arrival of the propagated clock at its sinks, at ss over all three
modes, since the clock also reaches them as data through the mux latches.
Each delay cell counts with the mean delay that the cells of its kind
already placed show, and with a first guess where none is placed. A group
still outside 60 ps after the fifth round stays as it is, and the
clock-tree report judges the result.

Sign-off holds every register clock pin to 0.15 ns of slew at tt. As the
last step of the eco stage, after the trim rounds and the routed repair,
the flow times tt on its own extraction and mends every net with a
register clock pin over 0.135 ns, since its extraction read the misses at
98% to 105% of the sign-off figures. A buffer driver smaller than
clkbuf_16 (the port leaves' clkbuf_8) takes the next size. A clkbuf_16
gets a copy on the same parent net, which takes the half of the
sinks farther from the driver (split along the longer side of their box)
and sits at their centroid, so that the latency of those sinks stays close
to that of the others. The port rows are full, so logic cells within
20 um and two rows of a new or resized driver are free to move while it
is legalized. Cells with a pin on a clock net, the shift enable tree and
the port cells stay in place. The touched clock nets and the nets of every
cell that moved are routed again, and the stage fails if a register clock
pin stays over 0.15 ns. A net with another kind of driver is reported and
left as it is. In run R07 ten leaves were mended (four resized, six
copied), the worst register clock pin at tt fell from 170 ps (run R05) to
133 ps at sign-off, and the port registers' latency moved by 1 ps.

The scan chains of the sample domain pass through the input ramp in step
order before they enter the body, so that no shift path spans more than
one step.

7 Power and test
================

The grid is on met4 (vertical) and met5 (horizontal), with rails on met1.
Its supply pins lie along all four die edges. Static IR drop is held to
3% per rail with 6 mW per 512x32 and 4 mW per 256x32 SRAM. Signals route
on met1 to met4.

Scan uses eight chains: six in the sample domain, one in the sys domain
and one in the ring domain. No chain crosses a domain or ends on a
synchronizer's first stage. In mode shift the sample domain shifts on
scan_clk through the mux's test leg, while the sys and ring chains shift on
their own clocks. The clock mux's own flops are not scanned.

The shift enable is scan_mode AND scan_en, formed by one kit and2_4
(``u_scan_enable_gate``) next to the scan pins, so scan_en has no effect
while scan_mode is 0. It drives the SCE pin of every scan flop and the test
enable of every clock gate (the kit's sdlclkp cell). Layout builds its
buffer tree from the gate's output, and repair leaves the tree alone, so
the tree is sized for slew where it is built. A leaf buf_8 drives at most
16 SCE pins of 3.2 to 4.0 fF within a 200 um box. A load more than 350 um
from its buf_16 is reached through a chain of repeaters, which passes a
macro on its flank. Leaves and trunk stay near 0.3 ns of slew at ss,
against the 0.5 ns limit.

8 Design status
===============

The RTL is frozen at commit 904b119, which holds the four-stage input
ramp and the reset, hold, restart and threshold retiming per latency
region. A later change to the RTL needs a reason from a report, a review
finding or a failing test, and is recorded with it.

One change has been made since. The shift enable of section 7 replaced the
scan_en port at the clock gates and, in layout, at the SCE pins. The
four-state run on the routed netlist had failed, because scan_en = 1 with
scan_mode = 0 shifted the chains and m_axis_tuser[0] took an unknown bit,
while the Afognak-DEMOD interface specification (section 10) lets the
chains shift only with scan_mode = 1.

Release 1.0 is tagged v1.0. Its layout is that of run R08 (commit
419fd61), which gave SIGNOFF PASS with the release bars in modes hr, lr
and shift at both corners, with every own check passed. The flow differs
from that of the earlier layouts by the clock-pin slew mend of section 6,
and the RTL by the shift enable above only. The Afognak-DEMOD integration
notes give the pin map, port budgets, clock-tree figures, hand-off views
and the items with small margins.

Revision 1.1 changes two registers of the ring node as a functional ECO on
the release 1.0 layout. DROPPED saturates at 0xFFFF until sample reset,
and ID reads 0xD302 (Afognak-DEMOD interface specification, sections 6.3
and 8.2). The release RTL and scripts are unchanged, so that the build
still makes the release 1.0 layout, and section 9 describes the ECO.

Revision 1.2 is a metal-only ECO on the revision 1.1 layout, described in
section 10. It moves the wires of 15 nets clear of the die edge and changes
no cell, so the function is that of revision 1.1 and ID still reads
0xD302. Its testbench adds exact checks of the first clock edge after the
ring and sample resets are released (Afognak-DEMOD integration notes,
section 3). The build still makes the release 1.0 and revision 1.1
layouts byte for byte.

Revision 1.3 is a functional ECO on the revision 1.2 layout, described in
section 13. It holds the converter port from a new leg's first edge and
turns a leg off at a sample reset only at a falling edge of its clock.
ID still reads 0xD302. The build still makes the 1.0, 1.1 and 1.2 layouts
byte for byte.

9 Revision 1.1 ECO
==================

The RTL and testbench changes of revision 1.1 are patches that the build
applies to a copy of the sources. The copy is synthesized with the release
script, and its netlist is compared with the netlist of the release layout
register by register. The next state of each register, macro input and
output port is simulated on random words with several biases, and the
points of the two patched modules are also proved one by one with an SMT
solver. Of 10,902 points, 34 differ: dropped_count and dropped_gray (16
bits each) and ring_out_data bits 0 and 1.

The edit is kept small in two ways, and every changed point is proved
equal to the new synthesis after the edit:

- A register whose new next state is its old one or its own value, chosen
  by a product of changed registers, keeps its old cone and gets a
  multiplexer at D. All 32 dropped-count registers are of this kind, and
  share one AND tree of their 16 count bits (0xFFFF).
- Elsewhere the cone of the new synthesis is copied, from the register
  back to the first net that the layout already has. An old gate that only
  changed points read may take new inputs in place of a copy, and old gates
  that nothing reads any more are removed. The ID read path of bits 0 and
  1 takes 24 cells of this kind and frees 29.

New cells go to the nearest free sites beside the nets that they join,
the sites of removed gates first, and filler is taken out where a cell
needs room. Every start cell is locked, and every wire of a net that keeps
its pins is fixed while the changed nets are routed, so that the router
moves no other net. A new pin with no way in under fixed metal sends its
cell to the next site. Slew, load and timing are then repaired on the
extracted layout, on the nets that new cells drive and on the nets that
gained a pin, with start cells and all other nets held. A start cell's net
over its limit keeps its own loads and hands the new ones to a buffer.

The bounds of the ECO follow from the cone count: 61 new cells, 29
removed gates and 212 nets whose pins change. Repair may buffer each of
those nets once, which adds a cell and a net, so at most 273 cells are
added and 424 nets rerouted, and no start cell may move or change size.


10 Revision 1.2 ECO
===================

Revision 1.2 changes wires only. Its function, netlist and placement are
those of revision 1.1, and ID still reads 0xD302. The change keeps every
wire and via of the block out of a band along the die edge, as deep as the
minimum spacing of its layer in the technology LEF (0.14 um on met1 and
met2, 0.3 um on met3 and met4, 1.6 um on met5), so that a neighbour that
abuts the block keeps its spacing. Pin shapes of the abstract stand in the
band by nature: the signal pins, and the met4 and met5 supply straps that
the abstract lists as pins.

The boundary check reads a routed DEF, lists every wire and via shape
inside the band by net, layer and position, and fails on any that is not
a pin shape or a supply strap. On the revision 1.1 layout it finds 65
shapes of 15 nets: the clock root and a ramp net along the south edge,
two scan inputs, nine converter inputs whose via stacks stand 0.27 um
from the west edge, a stream output at the east edge and a ring output at
the north edge.

The ECO reads the revision 1.1 database and blocks each routing layer
along the four die edges, as deep as its spacing, except across the pins
on that layer. The 15 nets keep their wires, and every other wire is
fixed, so the router moves only the shapes in the band and the wires
that join them. With their wires taken out, the clock root was routed
with a new topology and the slow-corner hold at the converter port
registers fell by 57 ps, so that way was not taken. Antenna misses of the
moved wires are cured with metal bridges, since a metal-only change adds
no diode. The blockages are then removed, so that the DEF differs from
that of revision 1.1 in the 15 nets alone. No cell is added, removed,
resized or moved, and fill stays as it is.

11 Revision 2.0
===============

Revision 2.0 is a new layout of the revision 1.2 function. Ports,
registers, ID (0xD302), testbench, constraints, outline, macro places,
pins, grid and scan plan are those of revision 1.2. It gates the sample
clock of the units that load rarely, to cut the power at tt under the
workload_hr activity by at least 10%, from 173.9 mW (revision 1.2, run
R14) to 156 mW or less, with every target of this specification still met
in all three modes at both corners.

11.1 Clock gates
----------------

The power breakdown of revision 1.2 (run R15) showed where the sample clock
is spent without a load. The SRAM views charge every rising edge of a
clocked port alike, and P0 to P3 clock port 0 at every edge (2.46 mW each)
while each is selected in 5.8% of the cycles at K = 16. The 1,104 stream
FIFO entry flops load in 0.7% of the cycles each. The phase unit's
vectoring CORDIC loads all its data stages at every edge, though a bin
enters it in 11.6% of the cycles, and its index, history and output banks
load as rarely. The RTL patch of revision 2.0 adds the gates below, each
the clock_gate wrapper (sdlclkp_4) with its test enable on the shift
enable of section 7.

The gates and their enables are listed in the table below.

====================================  =====  =======================================  ==========
Gate                                  Count  Enable                                   Registers
====================================  =====  =======================================  ==========
u_phase_unit.g_bank[b]                4      P memory b selected (read, deferred      SRAM clk0
                                             write or output write)
u_stream_fifo.g_entry[e]              16     write of entry e                         69 each
u_phase_unit.u_vector.g_stage_clock   8      valid bit of the stage before            86 to 97
u_phase_unit.u_output_clock_gate      1      vector output valid                      output bank
u_phase_unit.u_history1_clock_gate    1      output register valid                    history 1
u_phase_unit.u_history2_clock_gate    1      history 1 valid                          history 2
====================================  =====  =======================================  ==========

The read capture register beside each P memory's dout stays on the free
clock, and so do every register with a reset and the valid bits. A gated
P memory holds dout while it is not clocked, as it does while not
selected. The vector stages and the bin source registers hold their value
in cycles without a bin, where revision 1.2 loaded data that no later
stage used. Nothing a port shows changes, and the revision 1.2 testbench
passes unchanged on the 2.0 RTL. The netlist is proved equal to the 2.0
RTL, gates included.

11.2 Clock tree
---------------

Every new gate sits at a trunk tap within x + y = 3,000 um and drives one
level of clkbuf_16 leaves of up to 45 registers, as a small free group does
(section 6). Each gated group is keyed by its gate's own name and padded
to the body latency, so that two gates of one unit at one tap (P0 and P2
at g_channel, P1 and P3 at p_mid) are balanced apart. A gate that serves
registers near two taps is copied to the second, as the gates of release
1.0 are.

The new gates hang on a trunk inverter of their own (east_gates) beside the
east one, with two taps of their own: vector, at the middle of the vector
stages (2,040, 740 um), and fifo, at the P block's south-east corner
(2,010, 975 um). With the gates on the east net it carried 36 loads and
every tap there came 0.12 ns later. No gated register is held to a
placement region: the vector stages, the phase unit's banks and the FIFO
entries stay where the placer puts them, as in revision 1.2, and a gate
is copied to each tap within the line that serves some of its registers.
Regions tried for the vector stages and the banks crowded the area east of
G1 and the P block's channel, where global routing overflowed and routed
paths missed setup by up to 1.7 ns (run R16). The FIFO entries lie east
of the P block and in its channel, up to x + y = 3,700 um, and the vector
stages up to about x + y = 3,140 um. With the registers at the P block's
south-east corner and beyond the line served from taps fifo and p_mid,
they are the gated registers beyond the line of section 6; every gate sits
at a tap within it. Their latency is measured with the rest by the
clock-tree report.

11.3 Layout
-----------

The flow of release 1.0 lays out revision 2.0 with settings of its own
read over the release ones: the outline of release 1.0 (core 3,059.92 x
2,040.00 um), the gate taps and regions above, and routing blockages along
the die edges as deep as each layer's minimum spacing, open across the
pins and by one spacing beside them. The blockages are taken out before
fill, so the DEF holds none, and the boundary check of section 10 passes
on the layout with no wire edited by hand. Release 1.0 and revisions 1.1
and 1.2 rebuild byte for byte with the flow of revision 2.0.

11.4 Status
-----------

Revision 2.0 is not signed off. In its first sign-off run (run R17) the
power at tt under the workload_hr activity is 155.87 mW, within the goal
of 156 mW, and the function, equivalence, RTL, crossings, coverage,
mutants, power, IR drop, DRC and LVS checks pass. Timing does not: setup
misses by 1.585 ns at ss in mode hr, hold by 0.053 ns on two FIFO scan
paths, 89 clock buffer inputs exceed the 0.5 ns slew limit at ss, and the
sample tree's insertion delay (4.115 ns), local skew (0.791 ns) and port
register latency (1.546 ns) exceed the limits of section 6. The misses
stand on the sign-off's pending list with their causes, and the trial
layouts are recorded in run R16.

The causes (run R18) are the routed slew repair, which freed, resized and
moved a driver 71 um in full rows and then buffered the stretched nets,
the spread FIFO entries with gate copies on the p_block trunk net, and
the clock mux gates, which placement left up to 100 um from the clock
pins. Three closure attempts (run R19) held the clock source at the sites
of revision 1.2, which took the port register latency to about 1.18 ns
on placement parasitics, and the FIFO storage beside tap fifo, which
took its gates off the p_block net. None met the thresholds set for
detailed routing: a body target of 3.45 ns, global-route overflow within
that of revision 1.2, setup of +1.0 ns at global route and 1 mW of power
margin at placement. Their settings are kept as layers over those of
revision 2.0 and are not part of the 2.0 layout that the sign-off builds.

12 Release 1.2.1
================

Release 1.2.1 hands off revision 1.2 again. Its layout, netlist,
RTL, testbench, constraints and sign-off are those of 1.2: the DEF is the
R14 DEF, rebuilt to the byte, and demod_eco2 signs it off. What changes is
what the chip receives with the block and the tests beside sign-off.

Every check and delay arc of the timing views is a table. The input
checks are indexed by the data and the clock transition at the pins, the
clock-to-output arcs by the clock transition and the output load, with
seven points on each transition axis. The timer writes a model of the
block at every pair of points, and a script merges the models into one
view of each mode and corner. A single value cannot serve both ends of
the range, since the input setup grows with the data transition and
falls with the clock transition, and hold the other way.

The three reset pins end at asynchronous clears. Each view carries them as
recovery and removal arcs to the clock edges at which those clears are
checked in its mode, and has no setup or hold arc for them. The values
come from the block's constraints with the reset ports' exceptions alone
dropped, since those exceptions hide the checks.

Five changes that no port of the block shows, four survivors of the 1.2
mutant draw and the bypassed stream reset synchronizer, are each caught
by a unit testbench of the module they lie in (testbench notes, section
6). The integration notes (section 8) give the views, their ranges and
their comparison with flat timing.

13 Revision 1.3 ECO
===================

Revision 1.3 mends three faults of revision 1.2. At a leg start the port
took the words of the new leg's first five edges into the trace that was
open before the switch, since hold reaches the port five cycles after it
leaves the body. A sample reset that fell late in the low phase of the
running clock cleared the leg state within the enable latch's D-to-Q time
before a rising edge, and the output gate cut a high phase of 0.08 to 0.4
ns. A leg whose clock did not run kept its power-up state through a sample
reset, so an lr leg that came up on with clk_lr stopped, high or low, held
the hr leg off and the restart after the release never ended. Section 2.5
gives the port hold of a leg start and section 3.2 the leg reset and the
leg state clear.

The RTL and testbench changes are patches applied to a copy of the sources
after those of revision 1.1. The edit of the 1.2 netlist is written by
hand, since it adds registers, and is proved equal to the revision 1.3 RTL
at sign-off. It adds six port registers and five gates, takes port_hold's
D from the new OR gate, and adds the leg state clear of section 3.2: the
inverter u_test_reset, five mux registers on clk_hr and three gates, with
the reset pins of u_sync_second and u_on in both legs moved to
u_state_reset. The enable latch of each leg (dlxtn_1) is replaced by the
latch with a reset (dlrtn_1) under the same name, whose reset pin joins
u_state_reset. The six port registers are scan flops on port_hold's clock
leaf (clock_port_leaf_3) and scan enable, and join its chain between
u_input_reset and port_hold, so chain 0 grows to 1,280 flops. The five mux
registers stay out of the chains, as every mux register does, and load the
clk_hr net of the mux (clock_leg_clk_hr_drive).

=====================  =====================================================
Cells                  Place
=====================  =====================================================
port registers and     filler sites west of the SRAM R0 and just north of
their gates            port_hold (x = 10 to 26 um, y = 236 to 256 um), since
                       the port registers fill every row from x = 10 to
                       210 um around it
u_test_reset and the   beside u_leg_reset
clear's gates
clear's registers      beside u_run_second
enable latches         the nearest free sites to their old ones, since the
                       latch with a reset is two sites wider
=====================  =====================================================

The edit runs as that of revision 1.1 (section 9), with the clearance
bands of revision 1.2 (section 10) in place while it routes, so that no
new wire comes near the die edge. The bands are taken out while antenna
misses are cured, because the router cures nothing while their markers
stand, and for good at the end. New cells take filler sites near their
place before empty sites, which in the 1.2 layout lie at row ends beside
macros and under supply wires. The bounds of the ECO are those of the port
hold alone, 12 new cells and 22 nets whose pins change, each of which
repair may buffer once: at most 34 cells added and 44 nets rerouted, and
six more nets for the two latches, whose D, gate and Q nets are routed
again. They stand for the whole plan, which adds 20 cells, replaces two
and changes the pins of 39 nets. Only the two latches may move or change,
no start cell may go, and the eleven new registers and the two latches are
the only change to the clock tree.

