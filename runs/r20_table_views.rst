.. ============================================================================
.. r20_table_views.rst
.. Table timing views and reset arcs of release 1.2.1
.. ============================================================================

R20: table views of the 1.2 layout
==================================

The views were built and compared in the working tree on the 1.2 layout
of the release checkout (DEF b979779e..., the R14 DEF), at commits fd34be3
to cffe73b, with 6 to 10 sessions side by side. Each step below was taken
on a cause read off the paths, and the last one is the committed method.

1 The router's own model
------------------------

The 1.2 views, written by the router's ``write_timing_model``, already
hold 6 x 6 tables over the pins' transitions. The compare with a buf_4 on
every pin (the R14 method) gave the same seven rows 10 to 16 ps optimistic
at ss as R14. Three more models written in one session, with 0.3 and
0.1 ns set on the data and clock pins, with 0.1 and 0.3 ns, and with a
buf_1 and a buf_16 driver, were equal byte for byte to the first, so the
router's writer cannot be given points. Its table entry at no transition
for the hold of ``adc_data[86]`` is 0.7285 ns, where the timer's flat path
at no transition gives 0.7451 ns; the gap lies in the slew at the clock
mux output (0.190 against 0.227 ns), which shortens the trunk by 17 ps.
The timer's own ``write_timing_model`` takes the transitions set at the
pins, and its values matched flat timing within 0.3 ps at four points::

    transitions (data, clock)   timer's model   flat, same point
    0, 0                        0.74498         0.7451
    0.5, 0                      0.53292         0.5329
    0, 0.5                      0.91623         0.9163
    0.1219, 0.1138              0.73010         0.7304

2 Points, loads and early times
-------------------------------

With the timer's checks at 7 x 7 points, every input interface and every
reset row passed, but the outputs did not (1,320 rows in each attempt):

=====================================================  ===========  ===========  ==============
Attempt                                                Rows failed  Most above   Most below
                                                                    flat (ps)    flat (ps)
=====================================================  ===========  ===========  ==============
Clock-to-output tables as the writer gives them         75           118.2        23.4
Late and early times measured at each load             89           36.3         23.3
Output pins without capacitance                        29           24.5         25.6
Each load set before the first timing update            8            1.7          2.3
Early output times 2 ps earlier, hold 2 ps larger       0            0.8          3.0
=====================================================  ===========  ===========  ==============

The accepted gaps of R14 stood until the last attempt, so the failed rows
above leave out those on the converter and scan_in at ss that they
matched (one row, 1.5 ps above flat, in the fourth attempt).

- The writer sets the output load aside and moves its own driver along
  the driver's load axis, and it gives the late times alone, which serve
  hold too (scan_out hold up to 60 ps optimistic at tt). The tables are
  therefore made of the timer's late and early arrivals and transitions at
  each clock transition and load.
- The router's model gives each output pin the capacitance of the block's
  own wire (0.057 pF on ring_out_data[5]), which the test top added to its
  load a second time.
- A load set on a port after the first timing update is not added to the
  reduced parasitics of the output net but weighed against their total:
  set_load of 0.0005 to 0.02 pF gave 6.7489 ns on m_axis_tdata[22] (net
  0.0257 pF), 0.05 pF replaced the net. Each load, and each point of the
  compare, now has a session of its own.
- The last rows, 1.5 ps above flat on output hold and on scan_in hold at
  ss with a buf_4, come from the lumped pin capacitance of a view: a buf_4
  on clk_sys gives 0.073 ns there and 0.071 ns on the netlist's wire. The
  early output times are taken 2 ps earlier and hold and removal 2 ps
  larger (handoff/table_points.txt).

3 Resets
--------

In a session that drops only the reset ports' cut hold and maximum delay,
the writer gives sample_rst_n arcs to clk_hr (rising and falling) and
clk_lr (falling) in hr and lr and to scan_clk in shift, and sys_rst_n and
ring_rst_n arcs to their own clocks, all as setup and hold. The merge
rewrites them as recovery and removal. At the compare's five points the
330 reset rows lay within 0.8 ps above and 3.0 ps below flat timing.

4 Bad cases
-----------

``make handoff-check-bad`` compared three sets of views on the flat
sessions of the compare, and each failed on its fault:

==========================================  ===================================================
Views                                       Result
==========================================  ===================================================
Router's own models (the 1.2 views)         296 rows above flat slack, 16.5 ps on the converter
                                            hold at ss at the fast end
Timer's model at one point, no transition   385 rows above flat slack, up to 373.5 ps
Table views, reset checks as written        330 reset rows with setup or hold checks
==========================================  ===================================================

Not done: the tables were not tried with fewer points, and no Liberty
reader outside the timer and the router read the views. The router warns
that scan_out has no timing group in hr and lr, where the scan outputs
are held low.
