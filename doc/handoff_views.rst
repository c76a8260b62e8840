.. ============================================================================
.. handoff_views.rst
.. Hand-off views of demod and their read checks
.. ============================================================================

=====================================
Afognak-DEMOD hand-off views
=====================================

The block ``demod`` goes to the chip as one flat hard macro on sky130hd,
3080.16 um by 2061.76 um, with nine SRAMs inside. ``make handoff`` writes
its views from the routed layout into build/handoff and reads each of them
back once with the tool that the chip team uses for it. A view that fails
its read, or is missing, fails the target. The figures below come from the
layout of run R05.

1 Views
=======

The hand-off folder holds the files below. Sizes are those of the R05
views.

==========================  ========  ==============================================
File                        Size      Content
==========================  ========  ==============================================
demod.gds                   116.5 MB  merged layout, top cell ``demod``
demod.lef                   0.2 MB    abstract with pins, supply straps and
                                      obstructions
demod_without_fill.v        8.6 MB    netlist without fill, decap and tap cells and
                                      without supply pins, for simulation and timing
demod_with_fill_power.v     48.5 MB   netlist with every cell and its supply pins,
                                      for the chip's LVS
demod_slow.spef             76.5 MB   parasitics, maximum RC
demod_fast.spef             72.0 MB   parasitics, minimum RC
demod_typical.spef          74.7 MB   parasitics, nominal RC
demod_MODE_CORNER.lib       0.6 MB    timing view of one mode at one corner, nine
                                      files
demod_hr.sdc                0.11 MB   constraints of mode hr
demod_lr.sdc                0.11 MB   constraints of mode lr
demod_shift.sdc             0.14 MB   constraints of mode shift
read_checks.txt             2.5 kB    verdict of each read (section 6)
==========================  ========  ==============================================

Other rules can add files to the folder through the make variable
``HANDOFF_EXTRA``, which ``handoff`` then depends on.

2 Corners and modes
===================

Each corner is written in a session of its own, because with several
corners loaded the fast view takes slow delays and hides hold misses at the
chip. The corners are those at which the layout was closed.

=========  ==============  ================  ================================
Corner     Cells           SRAMs             Extraction
=========  ==============  ================  ================================
slow       ss_100C_1v60    TT_1p8V_25C       max
fast       ff_n40C_1v95    TT_1p8V_25C       min
typical    tt_025C_1v80    TT_1p8V_25C       nom
=========  ==============  ================  ================================

The SRAMs have a typical view only. The constraints derate them by 10%
at every corner.

A timing view is written for every mode, since the arcs of the three modes
differ. The arcs of the slow views were compared as follows.

=============  ==============================  ==============================
Modes          Arcs of one mode only           Common arcs with other values
=============  ==============================  ==============================
hr, lr         305 each                        6
hr, shift      307 in hr, 317 in shift         5
lr, shift      307 in lr, 317 in shift         5
=============  ==============================  ==============================

The converter, reset and scan pins are timed against clk_hr, clk_lr or
scan_clk according to the mode, so no view can serve two modes. The views
are written from the constraints without their ``set_driving_cell`` lines,
because the chip puts its own drivers on the block's pins.

3 Abstract
==========

Signal pins lie on met3 (224 pins, west and east edges) and met2 (54 pins,
north and south edges), with antenna areas. The supply pins are ``vccd1``
and ``vssd1``, the nets that every cell's VPWR and VGND and the SRAMs'
supply pins join. Each supply pin carries the whole grid above the rails:
the met4 straps (1.6 um wide, 54.28 um pitch) and the met5 straps (1.6 um
wide, 27.2 um pitch), 1518 shapes in all. The layout itself has supply pins
only where the straps meet the die edge. The straps are added to the pins
for the abstract alone, so the chip can connect to the grid anywhere above
the block.

Obstructions cover the whole block on met1 to met4. met5 has no
obstruction, since it holds nothing but the straps, which are pin shapes.

4 Netlists
==========

Both netlists are written from the routed database. The one without fill
leaves out every decap, fill and tap cell and has no supply ports. The one
with fill keeps all 411,666 instances of the layout and connects every
supply pin to ``vccd1`` or ``vssd1``, which are ports of ``demod``.

5 Constraints
=============

The project's constraints source a helper of the sign-off installation
that measures the mean clock arrival of each domain and sets the port
budgets against the register nearest it. The hand-off files are written by
the router from those constraints, read with the built tree on the slow and
fast parasitics of the hand-off. Every port budget then stands as a
``-reference_pin`` on a named register, and every figure is a number. The
writer's header is replaced by the project's banner, so no file holds a
path of the build machine, a ``source`` line or a tool name. Unlike the
timing views, the files keep the ``set_driving_cell`` lines, so that the
block alone times as it was closed.

6 Read checks
=============

Each view is read as the table below gives. A read fails when its tool
does not start, exits non-zero or runs over 15 minutes, when a report line
that it needs is missing, when a figure lies outside its bound, or when the
view gives an error as it is read (for SPEF and SDC, a warning as well).
Every verdict is kept in build/handoff_checks/read_checks.txt, and the copy
in the hand-off folder is made only when all reads passed.

==================  ===================  =================================================
View                Tool                 Check
==================  ===================  =================================================
GDS                 KLayout              one top cell ``demod``, bounding box equal to the
                                         LEF SIZE, both SRAM masters placed, every master
                                         of the layout present
LEF                 OpenROAD             read with the kit's technology LEF, supply pins
                                         with shapes on met4 and met5, obstructions on
                                         met1 to met4 only, pins equal to the timing
                                         view's
Liberty             OpenROAD             the block linked under a test top with the LEF,
                                         each port timed against the clock of its own
                                         arcs with zero budgets outside, and both a
                                         setup and a hold path through the block pins
Netlists            OpenROAD             linked against the kit's and the SRAMs' LEF and
                                         Liberty with no unresolved cell, fill and tap
                                         cells and supply ports as named, the netlist
                                         with fill equal in instances to the layout
SPEF                OpenSTA              read onto the netlist without warnings, every
                                         driver with a load annotated
SDC                 OpenROAD             no ``source`` line, path or tool header, then
                                         read alone from an empty folder on the
                                         netlist and the slow and fast parasitics, and
                                         compared with the project's constraints read
                                         the same way: equal endpoint counts, and the
                                         worst slack of each path group within 1 ps
==================  ===================  =================================================

The test top's figures in the Liberty rows are those of zero port budgets
at the chip, not a chip result. In the SDC rows the router and the timer
each choose their own register nearest the mean clock arrival, and their
choices lay at most 0.2 ps apart.

The results of the run on the R05 layout are given below, as written to
read_checks.txt.

========================  =======  ====================================================
View                      Verdict  Figure
========================  =======  ====================================================
demod.gds                 PASS     box 3080.160 x 2061.760 um, 9 SRAMs, all 215 kit
                                   masters present
demod.lef                 PASS     278 signal pins, 1518 supply shapes on met4 and
                                   met5, obstructions on met1 to met4
demod_hr_slow.lib         PASS     setup -0.088 ns, hold +0.967 ns at the test top
demod_hr_fast.lib         PASS     setup -0.038 ns, hold +0.326 ns
demod_hr_typical.lib      PASS     setup -0.062 ns, hold +0.507 ns
demod_lr_slow.lib         PASS     setup -0.088 ns, hold +0.967 ns
demod_lr_fast.lib         PASS     setup -0.038 ns, hold +0.326 ns
demod_lr_typical.lib      PASS     setup -0.062 ns, hold +0.507 ns
demod_shift_slow.lib      PASS     setup +5.462 ns, hold +0.967 ns
demod_shift_fast.lib      PASS     setup +5.581 ns, hold +0.326 ns
demod_shift_typical.lib   PASS     setup +5.560 ns, hold +0.507 ns
demod_without_fill.v      PASS     64,935 instances, all resolved and timed
demod_with_fill_power.v   PASS     411,666 instances, equal to the layout, 346,731 fill
                                   and tap
demod_slow.spef           PASS     67,180 nets, every loaded driver annotated
demod_fast.spef           PASS     67,180 nets, every loaded driver annotated
demod_typical.spef        PASS     67,180 nets, every loaded driver annotated
demod_hr.sdc              PASS     19,008 endpoints, 0 unconstrained, 7 groups within
                                   0.1 ps
demod_lr.sdc              PASS     19,008 endpoints, 0 unconstrained, 7 groups within
                                   0.1 ps
demod_shift.sdc           PASS     18,996 endpoints, 0 unconstrained, 6 groups within
                                   0.2 ps
========================  =======  ====================================================

The negative setup figures of modes hr and lr lie on ``sample_rst_n``.
The project bounds this reset by one clock period from the port, with clock
latency ignored and no hold check. The timing view does not carry that
bound and gives the pin a setup arc to the falling edge of the sample
clock instead, which misses by up to 0.088 ns with no budget outside. The
chip must time ``sample_rst_n`` as an asynchronous input, as the
Afognak-DEMOD interface specification (section 1) gives it.

``make handoff-check-bad`` runs the same checks on a copy of demod_hr.sdc
with a ``source`` line of the build machine added, and on a copy of the
LEF without the pin ``adc_valid``. Both reads must fail, and on R05 they
did.

7 Limits
========

The points below were not checked by the hand-off run.

- The GDS is the one of the layout flow, with no DRC or LVS of its own.
  make merged it again from the R05 DEF, since the merge script is newer
  than the GDS in the build folder. A second merge was equal to it in
  every shape.
- The 502 drivers that load nothing (unused SRAM outputs and carry
  outputs, tie cell outputs) have no parasitics and are not counted as
  faults.
- The timing views are read at a test top only, not compared with flat
  timing of the block in a chip. Some path exceptions of the constraints
  are not in the views (section 6).
- The antenna values of the abstract's pins were read but not judged.
