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

4 Results of R14, the release
=============================

R14 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit dd40679 beside the lock, and took 104 minutes. The
rebuilt databases had these DEF checksums (sha256):

=====================  ================================================================
Layout                 build/.../final.def
=====================  ================================================================
Release 1.0            497c2cbb34f8f825dfe667237f2e682aef70dda130cae1941afb5f78e81eb2a7
Revision 1.1           0a091c04c02c170d9cb77e58c08113ca3feb85c7eada8477680fb87446023e9d
Revision 1.2           b979779e2d6f819c0ee0af5afb605c9d23af25ac01ee448965b9580cd5f2f47a
=====================  ================================================================

The first two equal those of R08 and R10, and the third that of the
working tree's 1.2 layout. The verdict lines, as printed::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults

Record passed in all three, and nothing stood on the pending list.
Frozen passed for 1.2 with 0 cells added, removed, resized or moved and
15 nets rerouted, the bound. The 14 own checks of the 1.2 layout passed:
the boundary check (526 shapes within the clearance, all pin shapes or
supply straps) and its bad case on 1.1, the floorplan check and its bad
case on the routed layout without filler, the clock-tree report in every
mode at both corners and its bad case, scan shift and capture with their
bad cases, four-state on the RTL and the routed netlist, and the clock
switch on the RTL and on the routed netlist at ss and ff with its bad
case. The mutant draw of demod_eco2 caught 27 of 30 and 19 of 20 control
mutants; survivors 14, 21, 24 and 101, the body reset mutant 102 caught.

The table below sets R10's 1.1 figures against R14's 1.2 figures, made by
``make margins-table`` with the 15 nets of the boundary check. No margin of
1.1 is given away. The nets that moved lose up to 40 ps of their own
slack (scan_in[0], which keeps +2.2 ns), and the clock root has no timed
path through it as data.

.. Written by scripts/margins_table.py from the sign-off folder demod_eco1 of R10 and the sign-off folder demod_eco2 of R14; not edited by hand.

==================================================  ================================  ================================  ==============================  =================
Figure                                              R10, 1.1                          R14, 1.2                          Change                          Source
==================================================  ================================  ================================  ==============================  =================
Sign-off verdict                                    PASS                              PASS                              same                            report
Setup at ss, flop to flop, hr (ns)                  +0.394                            +0.394                            same                            own timing
Setup at ss, flop to flop, lr (ns)                  +2.114                            +2.114                            same                            own timing
Setup at ss, flop to flop, shift (ns)               +5.379                            +5.379                            same                            own timing
Setup at ss, input to register, hr (ns)             +0.992                            +0.992                            same                            sign-off timing
Setup at ss, input to register, lr (ns)             +0.992                            +0.992                            same                            sign-off timing
Setup at ss, input to register, shift (ns)          +0.992                            +0.992                            same                            sign-off timing
Hold at ff, hr (ns)                                 +0.063                            +0.063                            +0.0 ps                         report
Hold at ff, lr (ns)                                 +0.063                            +0.063                            +0.0 ps                         report
Hold at ff, shift (ns)                              +0.063                            +0.063                            +0.0 ps                         report
Recovery at ss, hr (ns)                             +4.715                            +4.715                            same                            report
Recovery at ss, lr (ns)                             +9.458                            +9.458                            same                            report
Recovery at ss, shift (ns)                          +11.639                           +11.639                           same                            report
Removal at ff, hr (ns)                              +0.169                            +0.169                            same                            report
Removal at ff, lr (ns)                              +0.169                            +0.169                            same                            report
Local skew, sample, ss, hr (ns)                     0.555                             0.555                             same                            clock-tree report
Local skew, sample, ss, lr (ns)                     0.555                             0.555                             same                            clock-tree report
Local skew, sample, ss, shift (ns)                  0.555                             0.555                             same                            clock-tree report
Port register latency, ss, hr (ns)                  1.407                             1.407                             same                            clock-tree report
Port register latency, ss, lr (ns)                  1.425                             1.425                             same                            clock-tree report
Port register latency, ss, shift (ns)               1.392                             1.392                             same                            clock-tree report
Insertion, sample, ss, hr (ns)                      3.314                             3.314                             same                            clock-tree report
Insertion, sample, ss, lr (ns)                      3.331                             3.331                             same                            clock-tree report
Insertion, sample, ss, shift (ns)                   3.299                             3.299                             same                            clock-tree report
Mux high / low, timed, ss, hr (ns)                  5.598 / 5.513                     5.598 / 5.513                     same                            clock-tree report
Mux high / low, simulated, ss (ns)                  5.595 / 5.515, 8 of 8 seeds pass  5.595 / 5.515, 8 of 8 seeds pass  same                            clock-switch test
Clock-pin slew at tt (ps)                           133.21                            133.21                            same                            report
Worst slew at ss (ns), pins over                    0.414, 0 over                     0.414, 0 over                     same                            report
Worst load at ss (fF), pins over                    23.18, 0 over                     23.18, 0 over                     same                            report
Static IR drop, vccd1 (%)                           0.6301                            0.6287                            -0.00139                        report
Static IR drop, vssd1 (%)                           0.6439                            0.6425                            -0.00139                        report
DRC markers                                         0, pass                           0, pass                           same                            report
LVS                                                 clean                             clean                             same                            report
Through adc_data[110], hr / lr / shift (ns)         +6.261 / +9.020 / +15.417         +6.260 / +9.019 / +15.416         -1.0 ps / -0.9 ps / -1.0 ps     own timing
Through adc_data[137], hr / lr / shift (ns)         +5.994 / +8.753 / +15.150         +5.992 / +8.752 / +15.148         -1.4 ps                         own timing
Through adc_data[16], hr / lr / shift (ns)          +6.218 / +8.978 / +15.374         +6.218 / +8.977 / +15.373         -0.6 ps / -0.7 ps / -0.6 ps     own timing
Through adc_data[18], hr / lr / shift (ns)          +6.015 / +8.774 / +15.170         +6.015 / +8.774 / +15.170         same                            own timing
Through adc_data[70], hr / lr / shift (ns)          +5.986 / +8.745 / +15.142         +5.981 / +8.741 / +15.137         -4.4 ps                         own timing
Through adc_data[71], hr / lr / shift (ns)          +6.022 / +8.781 / +15.178         +6.017 / +8.777 / +15.173         -4.8 ps                         own timing
Through adc_data[73], hr / lr / shift (ns)          +6.236 / +8.995 / +15.391         +6.235 / +8.994 / +15.391         -0.6 ps                         own timing
Through adc_data[78], hr / lr / shift (ns)          +6.263 / +9.022 / +15.418         +6.261 / +9.021 / +15.417         -1.1 ps                         own timing
Through adc_data[8], hr / lr / shift (ns)           +6.249 / +9.008 / +15.405         +6.250 / +9.009 / +15.406         +1.0 ps / +0.9 ps / +1.0 ps     own timing
Through clock_trunk_root_net, hr / lr / shift (ns)  untimed / untimed / untimed       untimed / untimed / untimed       same                            own timing
Through m_axis_tdata[41], hr / lr / shift (ns)      +5.114 / +5.114 / +5.114          +5.112 / +5.112 / +5.112          -2.2 ps                         own timing
Through net12814, hr / lr / shift (ns)              +9.232 / +13.976 / +37.256        +9.230 / +13.973 / +37.253        -2.2 ps / -2.3 ps / -2.3 ps     own timing
Through ring_out_data[12], hr / lr / shift (ns)     +17.403 / +17.403 / +17.403       +17.402 / +17.402 / +17.402       -0.8 ps                         own timing
Through scan_in[0], hr / lr / shift (ns)            +2.276 / +4.573 / +15.854         +2.236 / +4.533 / +15.814         -39.8 ps / -39.7 ps / -39.8 ps  own timing
Through scan_in[1], hr / lr / shift (ns)            +3.307 / +5.604 / +16.885         +3.303 / +5.600 / +16.881         -4.4 ps / -4.3 ps / -4.3 ps     own timing
==================================================  ================================  ================================  ==============================  =================

``make handoff`` (9.7 minutes), ``make handoff-compare`` and ``make
handoff-check-bad`` then ran in the same checkout. All 19 reads of the
1.2 views passed, the tree figures equal sign-off's within 5 ps, the
timing views agree with flat timing within 10 ps but for the seven
accepted gaps at ss (largest 16.0 ps), and every bad case failed as
expected (integration notes, section 8.5).

5 Not done and noticed
======================

- The bound of 15 rerouted nets was written into the configuration after
  the first trial layout, from the boundary check's count made before it.
- The clock root's south run is moved by a scripted wire edit, not by the
  router, and the router's markers beside the edge blockages (734, none
  elsewhere) are counted and set aside by the script.
- The flow's router extraction and sign-off differ (section 8.1 of the
  integration notes), so the trial figures of section 2 are the router's.
- The stream reset's bypass and four other mutants survive, as the
  testbench README lists. The sample release check is exact at the ports
  of the RTL only.
- The hand-off views of 1.0 and 1.1 were not rebuilt after R14; those of
  R11 stand for them. The GDS of a rebuild differs in its header date, so
  the hand-off GDS is always a copy of the signed-off file.
- The tag v1.2 is on a commit that differs from dd40679 in documents, the
  picture and two make includes for reports (eco-paths, margins-table),
  which build nothing of the layout.

