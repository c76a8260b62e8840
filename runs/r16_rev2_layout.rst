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
trials 10 and 11 went on through global and detailed routing and into the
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

The vector stages and the phase unit's history and output banks are held
to placement regions below x + y = 3,000 um, beside tap vector. A region
that held the stage index too, or one that held the FIFO entries below
the line, overflowed global routing by 204 to 669%, since their fan-in
and read multiplexers reach the whole block. The FIFO entries therefore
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
round); the sign-off run of the layout decides whether the result holds.

4 What was not done
===================

No trial moved the FIFO read side or the P block, since the outline, macro
places and pins stay those of revision 1.2. The overflow at p_mid was left
to the router, which closed it.
