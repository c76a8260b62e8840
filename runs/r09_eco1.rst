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

5 Not done and noticed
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

6 Floorplan bad case and picture after R10
==========================================

Both were reworked on the R10 layouts, which were not rebuilt. The checks
below ran with THREADS=4, and check-floorplan and check-floorplan-bad with
``-o build/flow/place.def`` as well. The synthesis stamp of R10 holds
THREADS=8, so without it make would have rerun synthesis, and the layout
too had the netlist come out different.

On the routed layout the bad case cut chain 7 at u_busy_sync.stage1, but
scan.tails passed. Going back from the tail's D, the check stopped at the
first cell that was not a buffer. On the placed layout that D is driven by
one buf_2 from u_restart_control.state[3], a register of another domain.
Repair after placement replaced the buffer with an inverter pair
(rebuffer14651, inv_2, then rebuffer14652, inv_6), which the check took
for logic, so the tail passed as an ordinary register. The check now looks
through inverters on the D side as it already did on the Q side. The bad
case is planted in the routed 1.1 layout without filler, the layout that
the check judges, and ``ECO_CHECK_LAYOUT`` names that layout for a later
revision. With the old check, the new bad case stopped with
``eco-check-floorplan-bad: scan.tails not reported``. It now reads::

    FAIL scan.tails: no chain ends on a synchronizer's first stage chain 7
      ends on u_ring_node.u_busy_sync.stage1$_DFF_PP0_

The verdicts before and after the change of the check are listed below.

========================  ==============================  ==============================
Target                    Before                          After
========================  ==============================  ==============================
eco-check-floorplan       all passed                      all passed, same lines
eco-check-floorplan-bad   passed on the release placed    failed as expected on the
                          layout, scan.tails missed on    routed 1.1 layout, 5 rules
                          the routed layout               (the 4 of the case and
                                                          scan.coverage)
check-floorplan           all passed                      all passed, same lines
check-floorplan-bad       failed as expected, 5 rules     the same 5 rules
========================  ==============================  ==============================

The README's picture was drawn in part because the viewer fills every
region over all layers. The reach fence, 77 columns of 20 um between the
reach staircase and the core's top edge, covered the north-east of the
die, and its column edges looked like straps. With the region hidden, and
in a second session with the region removed instead, the two pictures came
out byte-equal and whole. The picture now holds the cells and the met4 and
met5 straps as well, at 2.5 um a pixel, since the viewer draws cells only
where a row spans a pixel.

The sign-off runs and the other own checks were not repeated, since only
the floorplan check, the picture script and make rules changed.
