.. ============================================================================
.. r12_eco2.rst
.. Revision 1.2 metal-only ECO on the 1.1 layout
.. ============================================================================

====================================
R12 to R14: revision 1.2 ECO
====================================

1 What was run
==============

Revision 1.2 keeps every wire and via of the block out of a band along
the die edge as deep as its layer's minimum spacing (Afognak-DEMOD design
specification, section 10). The ECO works on the revision 1.1 database as
make rebuilds it, whose build/eco1/flow/final.def had sha256
0a091c04c02c170d9cb77e58c08113ca3feb85c7eada8477680fb87446023e9d in every
rebuild below, equal to that of R10.

The boundary check of the 1.1 layout was run first and failed, as it
must, and its list of 15 nets was the only input of the ECO beside the
database. The bound of 15 rerouted nets was written into
signoff/demod_eco2.toml after the first trial layout had been built, but
from the count that the check had given before it. The trial layouts of
section 2 were built in the working tree or in scratch folders and judged
by the router's own timing report. R12 and R13 were ``signoff run
signoff/demod_eco2.toml -j 8`` on the working tree's 1.2 layouts, R13 with
``--record``. R14, the release run, was ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean checkout beside the lock.

2 Cause and fix
===============

The boundary check of the 1.1 layout lists 65 shapes of 15 nets inside
the band. The lines below are from build/eco2/boundary/start.txt::

    FAIL   clock_trunk_root_net   met3   south   0.040   0.300   136.090 0.040 144.970 0.640
    FAIL   m_axis_tdata[41]       met1   east    0.070   0.140   3079.770 1264.160 3080.090 1264.420
    FAIL   adc_data[110]          met3   west    0.270   0.300   0.270 182.420 0.650 182.740
    shapes read 2151903, within clearance 591: 2 pin shapes, 524 supply straps, 65 failing on 15 nets

The 15 nets are the clock root and a ramp net (net12814) along the south
edge, scan_in[0] and scan_in[1] there too, nine converter inputs whose via
stacks stand 0.27 um from the west edge, m_axis_tdata[41] at the east
edge and ring_out_data[12] at the north edge. The 524 supply straps are
the met4 and met5 straps, which the abstract lists as pins.

The trials below differ only in how the 15 nets were treated. Each had
828 blockages along the die edges, except across the pins of each layer,
and every other wire fixed. Setup and hold are the router's own figures
at the slow (ss) and fast (ff) corner in mode hr, against +0.165 /
+0.112 / +0.075 ns for the 1.1 layout.

========================  ===================  ===========  ================================
Trial                     Setup, hold ss / ff  Boundary     Note
========================  ===================  ===========  ================================
Wires removed, routed     +0.157 / +0.056 /    pass         clock root on a new path, hold
anew                      +0.075                            at ss 57 ps lower; 6 antenna
                                                            misses before bridges
Wires kept, repaired in   +0.165 / +0.116 /    pass         root's south run became 44 um
place                     +0.073                            of met1; R12 on this layout
Same, root without its    same                 pass         same met1 run
non-default rule
Same, met1 blocked in     +0.165 / +0.111 /    pass         root rerouted further, 4 more
the die margins           +0.074                            jogs
Root's run moved by a     +0.165 / +0.112 /    pass         the 1.2 layout
wire edit, 14 nets        +0.075
repaired in place
========================  ===================  ===========  ================================

R12 judged the layout with the wires kept. It passed every check but
frozen, whose start was then the 1.1 database, which the sign-off tools
cannot read (schema 0.139 against 0.129), and record, which had no row
yet. Its hold at ff was +0.0601 ns against +0.0633 ns in R10, and the
sample tree's mean arrival at the port registers had risen by 1.35 ps at
ss. The cause was the clock root's south run: its met3 at 0.04 um from
the edge was replaced by 44 um of met1, 0.28 um wide, from x = 101 to
145 um.

The clock root is therefore edited by hand. The ECO decodes its wire,
moves the four points of the 8 um run from y = 0.34 to 0.60 um on the
same layer, width and vias, so that its lower edge meets the met3
clearance of 0.3 um, and encodes it again. Decoded and encoded without a
move, the wire gives a DEF byte-equal to that of 1.1. The router then
repairs the other 14 nets in place, and two antenna misses of the moved
wires are cured with metal bridges. The frozen check now starts from the
1.1 DEF.

3 Results of R13
================

R13 passed frozen (8 of 8), goals (8 of 8), DRC, LVS and every timing and
layout check, and failed design only, since the first 1.2 testbench had
13 runs against a limit of 12. Its sample release check was then moved
into an existing run. Against R10's 1.1 figures, hold at ff is +0.063333
against +0.063311 ns, hold at ss in mode hr +0.130085 against +0.130173
ns, the sample tree's mean arrival is 0.02 ps later, and nets_rerouted is
15.
