.. ============================================================================
.. r03_first_full_pass.rst
.. First routed layout and whole sign-off run
.. ============================================================================

=============================
R03: first full sign-off pass
=============================

1 What was run
==============

The flow ran from synthesis to GDS on commit db02cf9 (``make final gds``,
eight threads): clock trees with a placed trunk, repair in all three
modes at both corners, global and detailed routing on met1 to met4, an
ECO round, fill and the GDS merge. The stages after placement took
93 s (tree), 23 s (global route), 16 s (detailed route), 18 s (ECO) and
6 s (fill). ``signoff run signoff/demod.toml`` then ran every check once.

2 Verdict
=========

The run ended SIGNOFF FAIL with 17 checks passed. Setup and hold slack
pass in every mode at every corner (worst setup 0 ns, worst hold
+0.046 ns), as do routing (no marker), LVS, placement, grid, macros,
corners, sdc, constrained, exceptions, bench, coverage, mutants and goals.
The misses are listed in signoff/pending:

=============  ==================================================================
Check          Figure and cause
=============  ==================================================================
gatesim,       The final netlist cannot be read: the tree's nets take the names
equiv, rtl,    of their buffers (clock_leg_clk_hr is both a cell and a net), which
structure,     the netlist reader refuses. The same 57 clock nets get no
crossings,     parasitics. Fix: name the trunk and leaf nets apart from their
power, ir,     buffers in the tree script.
parasitics
antenna        16 nets on met4 over the ratio (worst 5,288 against 3,130).
drc            34 npc.2 markers, from tie cells placed beside gates in the ECO.
clocks         port register skew 1.50 ns at ss against 0.50 (registers at 1.04
               ns, mean 2.54 ns).
electrical     183 pins over 0.5 ns of slew at ss, 7 SRAM outputs over their
               capacitance limit.
=============  ==================================================================

3 Clock tree figures
====================

The project's clock-tree report on the routed DEF gave, at ss and ff:
sample-domain insertion 3.21 and 1.17 ns (limit 3.6), port register
latency 1.06 and 0.41 ns (limit 1.5), mux output phases 5.58 and 5.53 ns
high and low in mode hr at ss (limit 5.5), and local skew in the sample
domain 1.96 and 0.70 ns (limit 0.6). The skew comes from paths that jump
the input stage's ramp: a scan link from the port registers into the
tracker and the sample reset synchronizer into the input stage's retiming
register, which breaks the rule that no reset path spans the ramp.

Not run: the scan shift and four-state simulations on the routed netlist,
which wait for the netlist to be readable, and density rules.
