.. ============================================================================
.. r16_rev2_layout.rst
.. Trial layouts of revision 2.0
.. ============================================================================

=====================================
R16: trial layouts of revision 2.0
=====================================

1 What was run
==============

R16 is the series of trial layouts that set the revision 2.0 settings
(flow/rev2_settings.tcl) read over the release flow. Each trial ran the
2.0 netlist (eco/rev2_rtl.patch, synthesized by ``make rev2-synth``) in
the working tree with 8 threads, through placement and the clock tree;
trials 10, 11, 12 and 15 went on through global and detailed routing and into the
routed ECO stage. Each was judged by the body target of the clock trim
(the latest register group's arrival without its pads, at ss in mode hr),
which must stay at or below the insertion limit of 3.6 ns, by the
global-route overflow and by the setup and hold slack after the tree.
Revision 1.2 (run R14) has a body target near 3.46 ns on extracted
parasitics and a sign-off insertion delay of 3.314 ns.

2 Trials
========

=====  ===============================================  ============  ==================================
Trial  Change                                           Body target   Finding
                                                        (ns)
=====  ===============================================  ============  ==================================
1      gates on the east trunk net, each gated group    3.844         the tree builder's levels below
       built by the tree builder, FIFO entries free                   the gates are slow; FIFO leaves
                                                                      spread over 1.5 mm
2      FIFO entries in a region inside the P block      5.30          the region lay over macro P1
                                                                      (the P block spans x 700 to
                                                                      2,130 um): the box was wrong
3      one shared tap buffer for the gates, four        5.47          four levels behind a gate are
       tree levels below each                                         1.6 ns
4      tap buffer kept, one level of leaves             3.84          the tap buffer alone costs
                                                                      0.45 ns
5      no tap buffer                                    3.60          the east net's load sets it
6      vector stages held to a tight region with the    n/a           global-route overflow 669%: the
       stage index                                                    stage index fans out to the
                                                                      region's edge
7      FIFO entries held below x + y = 3,000 um         n/a           overflow 204% on the FIFO read
                                                                      multiplexer
8      FIFO entries free, vector region without the     3.70          east net of 36 loads, 0.44 pF
       index
10     gates on a trunk inverter of their own           3.534         hr setup +0.56 ns, hold +0.163
       (east_gates) with taps vector and fifo                         (ss) and +0.093 (ff) ns after the
                                                                      tree; overflow 736 tracks on 618
                                                                      edges, worst 128% at tap p_mid
11     as 10, routed                                    3.598 on      detailed route with no
                                                        extracted     violation; the trim changed 60,
                                                                      then 33 cells a round
12     as 11, rebuilt from a clean build folder         3.598 on      setup -0.863 ns at ss on
                                                        extracted     extracted parasitics before the
                                                                      trim, against +0.627 ns at
                                                                      global route; stopped in the
                                                                      ECO stage
13     vector region moved east of G1 and south of      3.732         overflow 2,534 tracks on 1,695
       the line, bank region moved 70 um west                         edges, setup -0.70 ns at global
                                                                      route; stopped before detailed
                                                                      routing
14     as 12 without the vector region (4 threads,      3.592         overflow 207 tracks on 191
       to global route)                                               edges, setup +0.81 ns at global
                                                                      route
15     as 14, tap vector moved to the middle of the     3.591; 3.549  overflow 171 tracks on 157
       stages, 8 threads, routed                        on extracted  edges, no routing violation,
                                                                      setup +0.042 ns on extracted
                                                                      parasitics before the trim;
                                                                      the clock-slew mend stopped on
                                                                      a second split of one driver,
                                                                      and with that mended, four
                                                                      rounds took the clock pins to
                                                                      0.134 ns at tt; sign-off's RTL
                                                                      check could not read the 2.0
                                                                      RTL (memories with a write
                                                                      clock for each entry or stage)
16     as 15 on the RTL with packed arrays for the      3.573; 3.667  overflow 179 tracks on 154
       FIFO entries, vector stages and stage index      on extracted  edges; after the ECO stage,
                                                                      setup -1.70 ns at ss on the
                                                                      read of P2 into phase_read[2]
                                                                      (6.2 ns through 15 buffers
                                                                      round the channel crossing);
                                                                      power 156.8 mW at tt
17     as 16 without the bank region                    3.617; 3.697  overflow 15 tracks on 15 edges,
                                                        on extracted  setup +0.975 ns at global
                                                                      route and +0.265 ns on
                                                                      extracted parasitics before
                                                                      the trim; the clock-slew mend
                                                                      left 0.20 ns on the clock pin
                                                                      of the history 1 gate, driven
                                                                      by a far balance pad
18     as 17, the mend moving such a pad next to its    3.617; 3.697  clock pins 0.134 ns at tt;
       gate (commit 6740c0f)                            on extracted  setup -0.221 ns at ss after
                                                                      the trim and repair, -1.894 ns
                                                                      (total -33.2 ns) at the end of
                                                                      the ECO stage, on a
                                                                      ref_tracker CORDIC path through
                                                                      two buffered long wires; hold
                                                                      -0.016 ns at ff on FIFO scan
                                                                      paths
19     as 18 with gated leaves of up to 20 registers    3.674; 3.779  overflow 26 tracks on 25 edges;
       (working tree only)                              on extracted  326 clock pins over 0.135 ns
                                                                      before the mend (1,716 in
                                                                      trial 18); setup -1.387 ns at
                                                                      ss at the end of the ECO stage
=====  ===============================================  ============  ==================================

Trial 9 is not listed: its figures were not kept when the machine that
ran it was replaced.

3 Findings
==========

A gate costs the latency of one cell level, and the groups behind it must
still meet the body target. Each level that the tree builder or a shared
tap buffer adds below a gate took the gated groups 0.2 to 0.45 ns past
it, so each gate drives a single level of clkbuf_16 leaves of up to 45
registers (gated_leaf_size) and sits at its tap with no buffer of its own.

The new gates loaded the east trunk net, which then carried 36 loads
(0.44 pF), and every tap on it came 0.12 ns later. A trunk inverter of
their own beside the east one (east_gates), with two taps, vector at
(1,975, 590) and fifo at (2,010, 975), took the body target from 3.70 to
3.53 ns at placement.

Trials 6 to 12 held the vector stages and the phase unit's history and
output banks to placement regions below x + y = 3,000 um. A region
that held the stage index too, or one that held the FIFO entries below
the line, overflowed global routing by 204 to 669%, since their fan-in
and read multiplexers reach the whole block.

The vector region of trials 6 to 12 lay partly over G1 (x 1,383.68 to
1,863.46 um, y 251.9 to 649.4 um), so the stages and their adders packed
into 300 by 270 um at its north-east corner at 70 to 84% of the area
(cell area over bins of 100 um, from the placed DEF). The router took their
wires round the crowd: trial 12 had a stage path of 10.1 ns with a 0.12 pF
wire on one buffer (0.89 ns) and, through pads that legalization had put
65 um from their gates, 0.43 ns of skew between stage gates 4 and 5, so
setup fell from +0.63 ns at global route to -0.86 ns on extracted
parasitics. The trim could not hold the stage groups, which moved by 0.1
to 0.25 ns from round to round as their pads moved. A region moved clear
of G1 (trial 13) drew the stages to its far corner at 63 to 70%, and
overflow rose to 2,534 tracks, with the bank region 70 um west adding
overflow along the whole channel. Without a vector region (trial 14) the
placer spread the stages over x 1,500 to 2,252 um and y 495 to 990 um at
35 to 60%, as elsewhere in the block, and the overflow fell to 207
tracks. Trial 15 is the layout of the revision 2.0 settings. The FIFO entries therefore
stay where placement puts them, east of the P block by the stream read
side, and their leaves reach up to x + y = 3,700 um: the one departure
from the tree rule of the Afognak-DEMOD specification, section 6, which
revision 2.0's section of that specification records.

Global routing of trial 10 left 736 tracks of overflow on 618 edges, against
32 edges in revision 1.2, the worst 128% at tap p_mid, where FIFO leaf
wires and the P block's channel meet. The router closed them with no
violation in trial 11. On extracted parasitics the body target rose to
3.598 ns, set by the FIFO clones at p_mid, 2 ps below the insertion
limit. The trim did not settle in its five rounds (60 and then 33 cells a
round). In trial 15 it set the body target at 3.549 ns, set by the FIFO
clone of entry 2 at p_mid, and changed 81, 40, 32, 28 and 30 cells in its
five rounds, leaving every group within 0.12 ns of its target; the
sign-off run of the layout judges the result.

The ECO stage on the routed layout is where trials 16, 18 and 19 lost
their setup margin. In trial 18, setup at ss was +0.265 ns on extracted
parasitics before the trim, -0.255 ns after its five rounds (92, 51, 39,
35 and 37 cells changed), -0.221 ns after timing repair, and -1.894 ns
(33.2 ns in total) once the routed slew repair and the clock-slew mend had
run. The slew repair put buffers on routed nets in rows that are full,
and legalization moved new cells up to hundreds of um, so that wires such
as those of the failing ref_tracker path run through chains of repair
buffers. The clock-slew mend then split 1,716 clock pins' worth of gated
leaves and the p_block trunk net after the trim had balanced the groups.
With smaller gated leaves (trial 19) the mend had 326 pins to mend, but
the body target rose to 3.78 ns and setup still ended at -1.387 ns.

4 What was not done
===================

No trial moved the FIFO read side or the P block, since the outline, macro
places and pins stay those of revision 1.2. No trial closed timing after
the ECO stage, and none was tried that builds the gated FIFO groups from
tap fifo alone (so that the p_block trunk net carries no FIFO gates),
runs the clock-slew mend before the trim, or bounds how far legalization
may move a repair buffer on the routed layout. These are the next steps;
the layout of trial 18 is the one that the release run R17 signs off.
