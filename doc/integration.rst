.. ============================================================================
.. integration.rst
.. Notes for chip integration of demod
.. ============================================================================

===============================
Afognak-DEMOD integration notes
===============================

1 Views
=======

The block is delivered as one flat hard macro. ``make handoff`` builds the
views below from a clean checkout.

=================  =====================================================
View               Content
=================  =====================================================
GDS                layout with the nine SRAMs merged
LEF                abstract with pins on met2 to met4 and supply pins on
                   met5
Liberty            timing views at ss_100C_1v60, tt_025C_1v80 and
                   ff_n40C_1v95, one corner per session
Verilog            final netlist, scan chains included
SPEF               extracted parasitics at each corner
SDC                one constraint set per mode (hr, lr, shift)
=================  =====================================================

2 Clocks
========

clk_hr, clk_lr and scan_clk enter on the west edge near the south-west
corner and must be driven from there. They are taken as having 50% duty.
The block builds its own glitch-free mux, so the chip supplies both
converter clocks free-running and switches ``rate_sel`` at any time. A
switch costs a restart (about 2 us) and the open trace is closed with a
cut beat. clk_sys enters on the east edge and clk_ring on the north edge.
All five clocks are asynchronous to one another.

No generated clock exists at the mux output. A chip-level timing run uses
the block's three modes as they stand, with the block's own case analysis.

3 Resets
========

The three resets are asynchronous and low active, and each may be
asserted alone. Each is released through the block's own synchronizer.
The block needs no reset order at power-up, but the sample clock only
runs while ``sample_rst_n`` is high and a converter clock toggles.

4 Configuration
===============

The node address on the register ring is set by the parameter ``NODE``
(default 1) of ``ring_node``. Configuration writes take effect at the
next restart, which the host requests by writing CONTROL.APPLY. Out of
range values are clamped as they are written, and a read returns what is
held.

5 Power and test
================

Supply pins on met5 lie along all four edges for the chip's ring to
reach. The static IR-drop limit of 3% is the block's share. The drop of
the chip's own grid comes on top of it and must be budgeted there.

``scan_mode`` and ``scan_en`` are static inputs on the south edge. With
``scan_mode`` = 0 every ``scan_out`` bit is 0. Chains 0 to 5 shift on
scan_clk, chain 6 on clk_sys and chain 7 on clk_ring.
