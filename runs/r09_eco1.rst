.. ============================================================================
.. r09_eco1.rst
.. Revision 1.1 ECO on the release layout
.. ============================================================================

====================================
R09 and R10: revision 1.1 ECO
====================================

1 What was run
==============

Revision 1.1 makes DROPPED saturate at 0xFFFF and has ID read 0xD302
(Afognak-DEMOD design specification, section 9). The ECO works on the
release 1.0 database as make rebuilds it, whose build/flow/final.def had
sha256 497c2cbb34f8f825dfe667237f2e682aef70dda130cae1941afb5f78e81eb2a7 in
every rebuild below, equal to that of R08.

The trial layouts of section 2 were built in the working tree with
``make eco-layout`` into a folder of their own and judged by the flow's
own timing report and by partial sign-off runs (``--only``). R09 was
``signoff run signoff/demod_eco1.toml -j 8 --record`` on the working
tree's ECO layout (sha256 0a091c04c02c170d9cb77e58c08113ca3feb85c7eada84
77680fb87446023e9d for build/eco1/flow/final.def), with ``make
eco-own-checks THREADS=8`` beside it. The ECO layout was built twice from
the same inputs and came out byte-equal. R10, the release run, was
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout
beside the lock, which rebuilds release 1.0, signs it off, builds the ECO
and signs it off with the own checks of the 1.1 layout.

2 Cause and fix
===============

The cone comparison found 34 changed registers of 10,902 compare points:
dropped_count and dropped_gray (16 bits each) and ring_out_data bits 0
and 1. Random words alone saw 31 of them, since a saturated count needs 16
register bits at 1. The points of the two patched modules are therefore
proved one by one, and the edited netlist is proved at every changed
point before the layout is touched.

The first layouts copied each changed register's cone from the new
synthesis back to the first net the layout already had: 89 cells added
and 85 removed. The copied gates kept the sizes of the new synthesis and
joined signals from the phase unit and the FIFO write side in one
nand4b_1, whose output crossed about 1 mm of the die::

    setup/hr/ss_100C_1v60: -2.365 ns, u_stream_fifo.u_write_side.u_flush.state[0]
      to u_stream_fifo.u_write_side.dropped_count[5]; 31 of 18134 endpoints miss
    slew/hr/ss_100C_1v60: 91 pins over; worst eco1_cell_40/A 5.512 ns (at most 0.5)

The router also moved 38 nets that the edit did not touch, among them
clock_trunk_root_net, to make way for the new pins. The fixes, in the
order they were found:

- A register whose new next state is its old one or its own value, chosen
  by a product of changed registers, keeps its old cone and gets a
  multiplexer at D. All 32 dropped-count registers take this form, with
  one AND tree of the 16 count bits. The copied cone is now only the ID
  read path: 24 cells in, 29 out.
- Each new input takes the nearest buffered copy of its signal, never a
  port's own net ahead of the port buffer.
- New cells go to the sites of removed gates first, and every other net's
  wires are fixed while the changed nets route. A pin with no way in
  under fixed metal moves its cell to the next site (3 cells in R09).
- Slew, load and timing are repaired on the extracted layout, on the nets
  of the edit only. New cells still over a limit take the next drive
  strength, and a start cell's net over its limit hands its new loads to
  a buffer, so that register outputs keep their scan connections.

The table gives the figures before and after.

========================  =====================  ======================
Figure                    First cone copy        R09
========================  =====================  ======================
Cells added / removed     89 / 85                125 / 29
Nets rerouted             339                    276
Nets moved by the router  38                     0
Setup, ss, hr             -2.365 ns              see section 3
Slew over 0.5 ns, ss      91 pins                0
========================  =====================  ======================

3 Results of R09
================

R09 gave SIGNOFF PASS for demod_eco1, with 30 checks passed and rebuilt,
levels, faults and record not applicable (record because the run wrote
the figures). The frozen figures and the goals from the cone count::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    cells_added 125 (at most 273), cells_removed 29 (at most 29),
    cells_resized 0 (at most 0), cells_moved 0 (at most 0),
    nets_rerouted 276 (at most 424)

The 125 added cells are 32 hold multiplexers, the AND tree of 5 cells,
24 cells of the ID read path, 60 buffers of repair (load_slew and wire
cells) and 4 buffers that split start nets (eco1_split). Repair and the
last step gave some of the 61 new cells a larger drive than synthesis
had. The 29 removed gates are listed,
each by name, in the [frozen] table of the configuration. Filler is not
counted by the check: the ECO took out 90 filler and decap cells and put
40 in, as build/eco1/flow/eco1_changes.txt lists. No start cell moved,
and no net outside the edit was freed for the router.

==============================  ==================  ==================
Figure                          R08 (release 1.0)   R09 (revision 1.1)
==============================  ==================  ==================
Hold at ff                      +0.063 ns           +0.063 ns
Setup, flop to flop at ss,      +0.39 / +1.00 /     +0.39 / +0.99 /
hr / lr / shift                 +1.00 ns            +0.99 ns
Recovery / removal, hr          +4.71 / +0.168 ns   +4.71 / +0.169 ns
Clock-pin slew at tt            133.21 ps           133.21 ps
Insertion, hr / lr / shift      3.314 / 3.331 /     3.314 / 3.331 /
                                3.299 ns            3.299 ns
Static IR drop, vccd1 / vssd1   0.630 / 0.644%      0.630 / 0.644%
Placed cells                    64,932              65,028
Coverage, lines / branches      98.9 / 98.2%        98.9 / 98.2%
Mutants, all / control          90 / 90%            90 / 90%
DRC, LVS                        0, clean            0, clean
==============================  ==================  ==================

The own checks of the 1.1 layout passed beside R09: the floorplan check
on the layout without filler (utilization 46.0%), the clock-tree report
in every mode at both corners, scan shift and capture through the eight
chains of the ECO netlist with their bad cases, four-state on the patched
RTL and on the ECO netlist, and the clock-switch test on the patched RTL
and on the routed netlist at ss and ff (8 seeds each, shortest mux phase
5.515 ns at ss, as in R08). The floorplan bad case failed in that call
because its planted short chain was not reported on the routed layout.
It now reads the release's placed layout, whose floorplan the ECO keeps,
and fails there as it should.

The patched testbench was run once on release 1.0's RTL, where it must
fail. It failed at the saturation reads and at every ID read, and passed
the exact counts below 0xFFFF::

    ERROR 1510944.900 ns bench: DROPPED reads 0000 after 65536 drops, expected ffff
    ERROR 1525504.900 ns bench: DROPPED reads 0200 after 512 further drops, expected ffff
    ERROR 44943.900 ns ring: word 4cc2 came out as d301, expected d302 under mask ffff
    ERROR 35744.900 ns bench: register 00 reads 0000, expected d302 under mask ffff

The backpressure run now simulates 1,540 us (49.6 us before) and takes
2.6 s in Verilator, and the twelve runs together 4.1 s. The gate-level
runs of sign-off passed within the check's time (gatesim, 24 of 24).

4 Results of R10, the release
=============================

R10 was ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 1d6b355 beside the lock, and took 54 minutes. The
rebuilt release database's build/flow/final.def had sha256
497c2cbb34f8f825dfe667237f2e682aef70dda130cae1941afb5f78e81eb2a7, equal
to R08's, and the ECO's build/eco1/flow/final.def had sha256
0a091c04c02c170d9cb77e58c08113ca3feb85c7eada8477680fb87446023e9d, equal
to R09's. The verdict lines, as printed::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults

Record passed in both (17 of 17 figures each), and nothing stood on the
pending list. The twelve own checks of the 1.1 layout passed, the
floorplan bad case among them on the release's placed layout.

5 Paths of the ECO
==================

The setup paths of both R10 layouts were timed again at ss by ``make
eco-paths`` (scripts/eco_paths.tcl) on sign-off's netlists and
parasitics, with clocks propagated and the constraints of each mode. The
worst slack of every mode and the worst slack of every register endpoint
equal sign-off's to 0.1 ps on both layouts. The table below gives the
worst paths through the ECO's 125 added cells, into its 34 changed
registers, and from register to register, in ns.

=====  ===================================  ==================  ==================================
Mode   Worst through the added cells, 1.1   Into the changed    Register to register, 1.0 / 1.1
                                            registers, 1.0 /
                                            1.1
=====  ===================================  ==================  ==================================
hr     +2.317, write_count[0] to            +3.600 / +2.317     +0.394 / +0.394, cfg_g[0] to
       dropped_gray[2]                                          partial_low[2][17]
lr     +7.060, the same path                +8.343 / +7.060     +2.115 / +2.114,
                                                                u_lr_leg.u_toggle to cfg_k[7]
shift  +12.276, ring_in_data[1] to k_lr[3]  +16.000 / +15.803   +5.379 / +5.379, read_pointer[4]
                                                                to m_axis_tdata[28]
=====  ===================================  ==================  ==================================

The multiplexers of the saturating count take 1.28 ns from the dropped
count's cone, and the path keeps 2.3 ns at ss in mode hr.

The figure that the records give as flop-to-flop setup in modes lr and
shift (+1.00 ns in R08, +0.99 ns in R09 and R10) is not a register path.
It is the worst endpoint once the mux latch is set aside:
``m_axis_tready`` to ``u_stream_fifo.u_read_side.m_axis_tdata[28]``, on
the clk_sys budget of 6.0 ns, at +0.9993 ns in 1.0 and +0.9921 ns in 1.1.
None of its 54 pins, on the data path or the capture clock, lies on a cell
or net that the ECO added, removed or rerouted. Of its 7.2 ps, 7.1 ps come
from the input budget, which counts from the stream register nearest the
mean clk_sys arrival. That mean rose by 14.9 ps, because the clk_sys tree
net ``clknet_1_1_0_clock_port_clk_sys_net``, which the ECO did not touch,
gained 3.8 fF of coupling (36.41 to 40.23 fF) to ECO wires, the rerouted
``u_ring_node.d_lr[1]`` (2.70 fF) and three new nets among them, and its
buffer clkbuf_1_1_0 became 13.3 ps slower. The data path lost 0.5 ps and
the capture clock gained 0.4 ps. The ECO therefore moved this figure by
coupling onto a clock net alone (scripts/spef_coupling.py on the two
sign-off SPEFs). The true register-to-register figures of the table did
not move by more than 1 ps.

6 Not done and noticed
======================

- The first trial layout ran before any bound stood in the configuration.
  Each later plan's bounds were written from its cone count before its
  sign-off run, and those of R09 come from the final plan.
- No hand-off view has been written from the 1.1 layout. ``make handoff``
  writes those of release 1.0.
- The failing run of the patched testbench on release 1.0's RTL was made
  once by hand on a patched copy, and no make target repeats it.
- The mutant draw of the patched sources left five survivors, none in the
  changed logic: the read side's flush state (stream_flush.sv, line 70),
  the scan output gate's scan_mode, scan_en at the enable gate, the reset
  of gauge_diff's partial_valid, and scan_mode held at 1 in the body
  reset synchronizer (reset_sync.sv, line 49). The testbench README lists
  the first four as changes that no port shows. The last has no better
  test yet and stands as a miss.
- The floorplan check's bad case is not seen to fail on a routed layout,
  since its planted short chain was not reported there.
- The flow's own extraction reads slew higher than sign-off does: it saw
  0.63 ns on a dropped-count register output where sign-off saw 0.59 ns,
  and the split of start nets was added for it.
