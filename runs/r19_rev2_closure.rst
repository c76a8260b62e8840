.. ============================================================================
.. r19_rev2_closure.rst
.. Closure attempts of revision 2.0 after the cause record R18
.. ============================================================================

======================================
R19: closure attempts of revision 2.0
======================================

1 What was run
==============

Each attempt was laid out from the 2.0 netlist of R17 (48,932 cells, the
same synthesis result) to global routing with ``make rev2-global-route
THREADS=8`` in one build folder, and judged there as run R18 sets out.
The figures come from the stage logs, ``make rev2-gated-groups`` on the
placed tree, ``make clock-tree-report PARASITICS=placement`` on the
global-route DEF, and ``make place-power`` on the placed tree under the
activity of R17's sign-off run.

Each attempt is a list of settings files over flow/rev2_settings.tcl,
given to the layout targets as REV2_SETTINGS, so that the 2.0 layout of
make signoff and releases 1.0, 1.1 and 1.2 build as before::

    make rev2-global-route THREADS=8 REV2_SETTINGS="flow/rev2_settings.tcl \
      flow/rev2_closure.tcl [flow/rev2_closure_quads.tcl [flow/rev2_closure_leaves.tcl]]"

Attempt 3, built again from the committed files, gave the same global-route
DEF (sha256 fe14f252...), and attempt 1 the same tree (port registers
1.440 ns, body target 3.414 ns at balance). The settings common to every attempt
(flow/rev2_closure.tcl), each at a cause that R18 found, are:

* the clock source (mux gates, mux output buffers and leg clock buffers)
  held at the sites of the 1.2 layout,
* the FIFO gates served from tap fifo alone, with no copy on the p_block
  trunk net,
* the FIFO shift chain ordered entry by entry,
* in the ECO stage, the clock-slew mend on the first extraction with the
  nets feeding its copies held to 0.5 ns at ss, only stronger cells after
  the trim, a trim that stops at a round costing more than 0.02 ns of
  setup, and a routed repair that keeps routed cells locked and takes out
  a repair buffer that legalization moves more than 10 um.

2 Attempts
==========

The three attempts are listed below. Attempt 1 holds the FIFO storage in
one region beside tap fifo (the first site of the plan), attempt 2 holds
each group of four entries in a quarter of that area with its gates amid
their leaves, and attempt 3 adds a single leaf level below the small
groups of the 1.0 gates. The figures are at ss in mode hr on the flow's
placement estimates unless noted.

===========================================  ==========  ==========  ==========  =============
Figure (judging threshold)                   Attempt 1   Attempt 2   Attempt 3   R17 (2.0)
===========================================  ==========  ==========  ==========  =============
Settings files over rev2_settings.tcl        closure     + quads     + leaves    none
Port registers at balance, ns                1.440       1.450       1.461       1.514
Body target at balance (3.45 ns)             3.414       4.038       3.595       3.617
Body target, gated-group table, ns           3.346       3.961       3.633       3.597
New gated groups over their budget (0)       11          0           1           23
Global-route overflow (32 tracks)            840         45          24          15
Setup after global-route repair (+1.0 ns)    +0.817      +0.724      +0.822      +0.975
Predicted sign-off power (155.0 mW)          157.84      158.46      157.38      155.87 signed
===========================================  ==========  ==========  ==========  =============

A first run of attempt 1 with the FIFO in one box of 235 by 370 um (50%
filled) overflowed global routing by 3,500 tracks, all inside the box. In
attempt 1 the stepped region of 148,000 um2 was 30% filled and still
overflowed 840 tracks there, 129% at its worst around the tap, where the
16 gates, their 32 leaf buffers and their pads were legalized up to 166 um
away from the tap into one pile. Every entry's leaves spanned the whole
region (250 by 550 um), since the placer lays each bit's 16 registers by
their read multiplexer, and eight FIFO groups missed their budget by up
to 0.125 ns.

In attempt 2 the quarters routed (45 tracks, 22 of them in the east
quarters and 19 under R0 by the clock source, as in R17) and every new
gated group met its budget, but a 1.0 gate at g_channel got 58 registers
that the tree builder left on the gate alone (0.822 ns under 0.124 pF)
and set the body target at 4.04 ns.

Attempt 3 routed globally with 24 tracks, within 1.2's 32. The clock-tree
report on its global-route DEF (placement parasitics) gave port latency
1.180, 1.161 and 1.136 ns at ss in hr, lr and shift, mux phases of 5.584
and 5.527 ns at ss and 5.543 and 5.568 ns at ff, and insertion 3.233 ns,
but local skew 0.671 ns (a ref_tracker register against the R0 input
pins, before the trim). Its body target was still 3.63 ns: vector stage 6
(84 registers, three leaves over 107 by 533 um, its gate 0.832 ns under
0.126 pF on tap vector at 2.171 ns) and the 1.0 ref_tracker gate at
middle_1, whose 655 registers now spread over 362 by 794 um below the tree
builder's levels (3.620 ns; 547 registers over 364 by 470 um and 3.125 ns
in the 1.0 layout at the same stage). Its repair at global route put 428
hold buffers in and took setup from +1.218 to +0.822 ns, the worst path
then a gauge_diff partial product. The power estimate of its placed tree,
158.75 mW, predicts 157.4 mW at sign-off (attempt 1: 159.21 mW placed,
157.8 mW predicted), with 44.5 mW of combinational
power against 42.8 mW in R17 and 2.1% of the pins without a measured
activity.

The tree stage of attempt 3's placement, run again with a further tap
on the inverted east_repeat net (a settings file of one line), stopped
as it should::

    FLOW ERROR: tap south_fifo hangs on the inverted trunk net of east_repeat

3 Findings
==========

The clock source held at the 1.2 sites mends the port latency (1.44 to
1.46 ns at balance against 1.51 in R17, 1.14 to 1.18 ns in the clock-tree
report). The compact FIFO storage at tap fifo takes its gates off the
p_block trunk net, and in quarters it routes, but it moves the FIFO's
cost elsewhere: longer write and read wires, a longer east_gates net
(the tap arrival at vector rose from about 2.02 to 2.17 ns), and more
combinational power. The body target is not set by the FIFO any more but
by whichever big group the placement spreads most, which moves by up to
0.5 ns from one placement to the next. No attempt met the judging
thresholds, so none went on to detailed routing, and the ECO rules of
flow/rev2_closure.tcl did not run on a routed layout.

The flow code that the attempts brought in (settings read as a list of
files, the ECO stage cut into steps with a step record, the new placement
and tree options) leaves the other layouts as they were. From clean
checkouts of commit 51178de, ``make final`` rebuilt release 1.0, the 1.1
and 1.2 ECO layouts were built on it, and ``make release-defs-check``
gave OK for all three R14 DEFs, and ``make rev2-layout`` rebuilt the 2.0
layout of R17 to the byte (final.def sha256 c9d5031b...).

4 What was not done
===================

No attempt was routed, so the ECO-stage rules (clock-slew mend before the
trim, parent nets at 0.5 ns, trim stop, bounded routed repair) are
written but not exercised. Site two of the plan (east of G1, south of the
middle band, on a new trunk inverter on the east_repeat net) was not laid
out, since the placed power of attempt 3 already exceeded the goal and
its buses would be about 1 mm longer. The copy of each entry's gate per
placement cluster was not tried, since it would add one balanced group,
with its pads, for each cluster.
