.. ============================================================================
.. design_review.rst
.. Review findings on the architecture and their cover
.. ============================================================================

=============================
Afognak-DEMOD design review
=============================

1 Findings
==========

The findings below come from the Afognak-DEMOD design review of the
Afognak-DEMOD architecture, made before design work. Each was shown with a
failing case, fixed in the architecture or the design, and is covered by a test or a run. Severity is high
where the block would give wrong data or miss a limit in normal use.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Fix                                 Covered by
======  ========  ==============================================  ==================================  ============================
DR-1    high      N = 2,045, K = 4, traces back to back: the      The read goes first, the write      bench runs pmem and
                  write-back of bin 2,044 (P0, word 511) meets    waits one cycle in a one-entry      workload_hr
                  the read of the next trace's bin 0 on P0 port   buffer, and a read of a bin in
                  0. Also K at half the read-to-write latency,    flight takes Phi from its update
                  and N = 1 back to back.
DR-2    high      D = 16: word k+8 is read at the edge at which   Write-back at most 7 edges after    bench run extremes (D = 16,
                  word k's write-back lands, so every phi is      the read that fed it (3 planned)    17), assertions in
                  undefined. D = 17 fails alike.                                                      ref_tracker
DR-3    medium    N = 16, K = 4, trace start after 40 samples:    Each finished bin is held until     bench run short_traces
                  bin 9 has left without tlast before the start   the next bin or a trace start; bin
                  shows it was the last.                          N-1 leaves at once (R-5)
DR-4    medium    LANES = 1, G = 400: lane 0 has only 256 words,  With one lane, G2 and G3 chain      own simulation lanes1
                  so sample n-400 is overwritten. R0 holds only   behind G0 and G1 on address bit 8,
                  512 one-lane words against D = 1,000.           R0 is written in halves
DR-5    medium    N = 16, K = 4, traces of 100 samples: only 64   The figure is measured on back-to-  bench runs workload_hr and
                  of 100 samples reach bins, and the figure       back traces of exactly N K          workload_lr, sign-off goals
                  reads 1.28.                                     samples, N mod 4 = 1
DR-6    high      sys_rst_n alone with write pointer 20 and read  Each reset reaches the other side   bench runs reset_sample and
                  pointer 17: the read side sends 20 stale beats  through a synchronizer; pointers    reset_sys
                  and the write side never sees full.             are cleared only after both sides
                                                                  stop (R-2)
DR-7    high      rate_sel high from 12 to 20 ns: the hr leg      Every start of a leg raises a       bench run clock_switch, own
                  drops one edge and resumes with no restart,     restart                             clock-switch test on the RTL
                  and the tracker's history shifts for good.                                          and routed netlist (ss, ff)
DR-8    high      dlclkp, or2 and mux2 (0.86 ns), root (0.47 ns)  NAND output stage, port registers   clock-tree script (run R03
                  and one leaf level put the port registers at    one leaf below the first tap, no    onwards)
                  1.7 ns against 1.5; a sink at x + y = 4,000 um  sink beyond x + y = 3,800 um, P
                  arrives at 4.1 ns against 3.6.                  block near the die centre
DR-9    medium    The planned mux cells pass a rising edge in     NAND stage sized for equal rise     mux phases in the clock-tree
                  0.86 ns and a falling one in 1.35 ns, so each   and fall, phases checked at both    report at both corners, clock-
                  low phase of clk_hr is 5.06 ns.                 corners                             switch test on the routed
                                                                                                      netlist (ss, ff)
DR-10   high      The P memories' clock pins span 2.2 mm of       Body balanced to one latency, a     clock-tree script, recovery
                  trunk, and the sample reset's release reaches   ramp from the port registers,       and removal in sign-off
                  both the input stage (1.45 ns) and the FIFO     reset release retimed per region    timing
                  (3.3 ns).
======  ========  ==============================================  ==================================  ============================

2 Second review
===============

A second reading of the architecture against the Afognak-DEMOD
requirements gave the cases below. Each was checked on the design as it
stands.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Fix                                 Covered by
======  ========  ==============================================  ==================================  ============================
R-1     high      rate_sel rises at 0 ns and falls at 22.6 ns.    rate_sel is synchronized once on    own clock-switch test,
                  Synchronized separately in each leg, the lr     clk_hr into one request, frozen     assertion in clock_mux
                  leg captures 1 at 22.2 ns and the hr leg at     until the named leg is on and the
                  23.1 ns, both legs turn on, and the output is   other off
                  low for 0.9 ns.
R-2     high      sample_rst_n falls 0.3 ns before a clk_sys      No pointer is cleared by the other  bench runs reset_sample and
                  edge: the read pointer clears asynchronously    domain's reset. Each reset is       reset_sys, assertions in
                  while the output register loads, so tdata       synchronized across, loads or       stream_fifo
                  mixes entries and tvalid can go metastable.     writes stop, then the pointers
                                                                  clear
R-3     medium    N = 16, the seed trace ends early after bin 9:  A seed count, advanced only by      bench runs backpressure and
                  bins 10 to 15 are later unwrapped against       beats that the FIFO accepts; every  short_traces
                  power-up contents with no seed flag.            bin at or above it is seeded and
                                                                  flagged
R-4     medium    The architecture's trunk figures put G3's       G2 and G3 moved west of the P       floorplan check, clock-tree
                  read side (x = 2,900 um, y = 800 um) at         block; every sample-domain sink     script
                  3.64 ns, over the 3.6 ns insertion limit.       within 0.59 x + 0.48 y of 1.9 ns
R-5     medium    N = 16 with idle time between traces: bin 15    Bin N-1 leaves with tlast as soon   bench run short_traces
                  waits for the next trace start, so a range      as it is complete
                  change in the idle time cuts a complete trace,
                  and a receiver waits for tlast.
======  ========  ==============================================  ==================================  ============================

3 Clock tree review
===================

The clock tree of section 6 of the specification changed in its structure
after the RTL freeze: one leaf level on small free taps, inverter drivers
and repeaters on the long trunk wires, a trim on propagated clock
arrivals, port clock buffers held at their pins, and the shift enable
qualified by scan_mode. The specification was reviewed against the
Afognak-DEMOD requirements alone, with the cases below. Each finding is answered from
the layout of run R05.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Answer                              Covered by
======  ========  ==============================================  ==================================  ============================
C-1     high      Ramp steps of (3.44 - 1.1) / 5 = 0.47 ns plus   The pair that binds is the port     clock-tree report,
                  60 ps of trim tolerance on each neighbour       registers to the first ramp stage,  skew.sample in every mode
                  leave 12 ps for the spread inside the groups    which is not padded. It has two
                  against the 0.6 ns local skew limit.            drivers, each for half the stage,
                                                                  and the port registers sit at
                                                                  1.39 to 1.43 ns. Skew is measured
                                                                  from launch to capture pin, spread
                                                                  included.
C-2     low       The 1.9 ns reach line of section 5.3 puts the   The body target is taken from the   clock-tree report,
                  channel's east end and the middle band's        extracted layout, not the reach     insertion.sample
                  north-east corner at 1.95 to 1.99 ns.           model, and every group is trimmed
                                                                  to it. Insertion is measured on
                                                                  every sink.
C-3     low       Table 6.1 is cited but missing, the reach       Table 6.1 added, with the measured  make trunk-budget
                  model of section 5.3 predates the inverter      stages. The flow stops if a tap
                  drivers, and polarity holds only if no tap      hangs on an inverted trunk net.
                  hangs between a cut inverter and its hub.
C-4     low       The trim's mode, corner, group figure, the      Section 6 states them: the mean of  flow log of the trim rounds
                  delay of an unplaced kind of delay cell and     the propagated arrivals at ss over
                  the action after round five are not given.      all modes, a first guess for a
                                                                  kind not yet placed, and the last
                                                                  round's result stands.
C-5     low       A gated group at x = 2.3 mm, y = 0.7 mm with    Gated groups are measured and       clock-tree report,
                  a gate over 0.37 ns would pass 3.6 ns.          trimmed like the others, gate       insertion.sample
                                                                  included.
C-6     medium    The synthesized netlist would still shift with  Not a fault. The gate is in the     four-state-netlist on the
                  scan_en = 1 and scan_mode = 0.                  RTL, and scan flops exist only      routed netlist
                                                                  after layout inserts them, where
                                                                  their SCE pins take the gate's
                                                                  output.
C-7     low       The shift enable tree is never timed from       scan_en is a static input. Section  interface section 10
                  scan_en to the first shift or capture edge.     10 of the interface now says it
                                                                  changes only with the clocks
                                                                  stopped, a scan_clk period ahead
                                                                  of the next edge.
C-8     low       Read as a global skew, the sample domain spans  The limit is read as local skew,    clock-tree report
                  2.3 ns and fails.                               as in section 6, since the ramp
                                                                  exists to meet it.
C-9     low       If clk_hr stops in mode lr, the mux cannot      Section 3 of the interface now      interface section 3
                  switch back.                                    says that both converter clocks
                                                                  must run while a switch may take
                                                                  place.
======  ========  ==============================================  ==================================  ============================

4 Clock-pin slew review
=======================

The clock leaves were mended after routing to meet the clock-pin slew
limit at tt (specification, section 6). The specification was reviewed
again against the Afognak-DEMOD requirements alone, with the cases below.
Each finding is answered from the layout of run R07.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Answer                              Covered by
======  ========  ==============================================  ==================================  ============================
C-10    high      The mend runs after the tree is balanced, and   The mend is the last step of the    clock-tree report
                  a copied ramp driver makes its far sinks        eco stage, after the trim rounds    skew.sample, sign-off slack
                  earlier. A shift of 40 to 60 ps in one stage    and the routed repair. The clock-   (R07, R08)
                  could push a ramp step past 0.6 ns of local     tree report and sign-off measure
                  skew or cut hold at ff on step and shift        every sink after it. In R07 local
                  paths.                                          skew is 0.555 ns at ss (0.559 in
                                                                  R05) and hold at ff +0.063 ns.
C-11    medium    Cells that must stay put near the SW corner     Only cells with no pin on a clock   clock-tree report mux
                  (mux gates and their buffers, trunk buffers,    net are set free, so registers,     phases, clock-switch-netlist
                  balance pads, hold cells on the converter       tree buffers, pads and mux gates
                  inputs) could move up to 20 um and shorten the  stay, as do the shift enable tree
                  mux low phase.                                  and the port cells. 64 of 481
                                                                  freed cells moved, at most 33.6
                                                                  um. The mux phases stay 5.598 and
                                                                  5.513 ns.
C-12    medium    It is not said whether the signal nets of       The nets of every cell that moved   sign-off routing, drc, lvs
                  moved cells are routed again. If not, the       are routed again with the touched
                  layout has opens; if so, the full port rows     clock nets. Sign-off routing, DRC
                  are routed again unchecked.                     and LVS pass on R07.
C-13    medium    The stage fails only over 0.15 ns on its own    Every net with a register clock     sign-off clocks, eco stage
                  extraction, which read 98% of sign-off, and     pin is judged. A buffer driver is   log
                  some leaf kinds might get no mend.              resized to the next leaf cell or
                                                                  copied, and a net with another
                                                                  driver is reported. In R07 the
                                                                  stage left 0.135 ns at worst and
                                                                  sign-off read 133 ps, 17 ps inside
                                                                  the limit.
C-14    low       A copied driver could be taken for a port       No balancing follows the mend, and  clock-tree report, run
                  cluster or a group of its own by later          the reports judge sinks, not        records
                  balancing or reports, and a rerun could split   groups. The split depends only on
                  differently.                                    placement, which repeats at a
                                                                  fixed thread count (R07 and R08
                                                                  mended the same ten leaves).
C-15    low       A centroid on a macro or its halo could push    The copies are legalized like       clock-tree report, sign-off
                  the copy far away, and no bound is given for    other new cells. The arrival        clocks
                  the arrival difference of the two halves.       difference is not bounded on its
                                                                  own; local skew and slew are
                                                                  measured on every sink after the
                                                                  mend.
======  ========  ==============================================  ==================================  ============================

5 Revision 2.0 review
=====================

The plan of revision 2.0 (Afognak-DEMOD specification, section 11) was
reviewed against the requirements and the revision 1.2 layout before the
first 2.0 layout. The findings and their cover are listed below.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Fix                                 Covered by
======  ========  ==============================================  ==================================  ============================
R2-1    high      The power estimate counted the fixed SRAM       The savings were recomputed from    run R15 (power breakdown of
                  figure (6 mW per 512x32, 4 mW per 256x32, 46    the views' energies and the bench   R14), the power_mw goal of
                  mW in all) as clock power. P0 to P3 cost 9.9    activity, and the phase unit's      signoff/demod_rev2.toml,
                  mW, so gating them and the FIFO alone lands     once-per-bin banks were added.      written before the first 2.0
                  near 160 mW against 156.                        R15 estimates 154.4 mW.             layout
R2-2    medium    The FIFO entries are written on the sample      One gate per entry on the sample    sign-off crossings, the
                  clock. A gate on clk_sys would clock them from  clock, enabled by that entry's      bench runs backpressure and
                  another domain than their data.                 write.                              reset_sys on the 2.0 RTL
                                                                                                      and netlists
R2-3    high      P0 and P2 share tap g_channel, P1 and P3 tap    Gated groups are keyed by the       clock-tree report in every
                  p_mid. Keyed by tap and unit, the second gate   gate's own name, and each is        mode at both corners,
                  overwrites the first, and its SRAM pin arrives  padded to the body latency.         sign-off clocks
                  near 2.5 ns against 3.1 to 3.3 ns at the
                  registers that address it.
R2-4    low       The byte-for-byte rule left out revision 1.2,   The 1.2 DEF joins the rule, and     make release-defs-check in
                  whose ECO script sources the shared flow        make signoff checks all three.      make signoff, with its bad
                  files.                                                                              case
======  ========  ==============================================  ==================================  ============================

The fixes of R2-1, R2-2 and R2-4 are in place and their cover ran in run
R17: the power goal is met at 155.87 mW, sign-off's crossings check and
the 12 bench runs pass on the 2.0 RTL, and the three older layouts rebuilt
to the R14 DEFs. For R2-3 the gated groups are keyed by gate and padded,
and each P memory's clock pin arrives within 0.06 ns of the body target
(3.664 to 3.749 ns against 3.697 ns at ss in the flow's last report of
the layout of run R17), but the
clock-tree report of run R17 fails the sample tree's insertion, local
skew and port latency limits, through the gated FIFO leaves (run R16,
section 3). Revision 2.0 is therefore not signed off.

6 Revision 2.0 closure review
=============================

After the first 2.0 sign-off (run R17) the plan of the closure was
reviewed, and the fault of the plan itself was listed with the findings.
Each is shown with its fix and the run or test that covers it.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Fix                                 Covered by
======  ========  ==============================================  ==================================  ============================
R2-5    high      Gates were held within x + y = 3,000 um but     The FIFO storage, its gates and     gated-group table of runs
                  their registers were not. The FIFO entries      read multiplexer held at tap fifo   R18 and R19; open, since no
                  spread over 1.5 mm and their gate copies on     alone, in one region or in          attempt was routed
                  the p_block net set the body target (3.70 ns),  quarters (flow/rev2_closure*.tcl)
                  insertion 4.115 ns in R17.
R2-6    high      A position line misjudges gated groups, and a   Each new gated group is judged by   make rev2-gated-groups
                  tap on an inverted trunk net stops the flow.    its measured arrival against the    (runs R18 and R19); the
                                                                  body target less 0.1 ns. The tap    flow stopped on a tap on
                                                                  stays on the east_gates net.        east_repeat (run R19)
R2-7    high      A rule on routed splits would fail the 1.0      The clock-slew mend before the      release-defs-check of the
                  rebuild, and R17's 89 slew misses sit on the    trim, its parent nets held to 0.5   next release run; open for
                  nets that feed the mend's copies.               ns at ss, resizes only after the    2.0, since no attempt
                                                                  trim, all keyed on 2.0 settings.    reached the ECO stage
R2-8    high      Setup is lost in the ECO stage, and the         A trim that stops on lost setup, a  the ECO step record of run
                  judging step had no setup figure.               routed repair that keeps cells      R18 (repair round 2: -1.44
                                                                  locked and drops buffers moved      ns); thresholds applied in
                                                                  over 10 um, and setup judged at     run R19; the stage rules
                                                                  global route and extraction.        were not exercised
R2-9    medium    The port-register latency rose 139 ps in hr,    The clock source held at the 1.2    make clock-path-arcs (run
                  mostly on clk_hr's own path.                    sites; the mux output keeps its     R18); clock-tree report of
                                                                  four loads.                         attempt 3 (1.180 ns)
R2-10   medium    Power has 0.13 mW of margin, and the FIFO move  A placement power estimate with at  make place-power (runs R18
                  costs some.                                     least 1 mW of margin.               and R19); attempt 3 predicts
                                                                                                      157.4 mW
======  ========  ==============================================  ==================================  ============================

The review's checks of the crossing bounds, the read-address round trip
and the gate enables were not run again, since no closure layout was
routed. Revision 2.0 stays unsigned (Afognak-DEMOD specification,
section 11).

7 Release 1.2.1 review
======================

The plan of release 1.2.1, a new hand-off of the 1.2 layout with table
views, reset arcs and unit testbenches (Afognak-DEMOD specification,
section 12), was reviewed before any of it was built. Each finding is
shown with its fix and the run or test that covers it.

======  ========  ==============================================  ==================================  ============================
ID      Severity  Failing case                                    Fix                                 Covered by
======  ========  ==============================================  ==================================  ============================
H-1     high      An assertion on inner signals cannot run in     One unit testbench for the module   make unit-benches and
                  sign-off's bench, whose mutant runs ignore      of each of the five changes, run    make unit-benches-bad (run
                  assertions, and in RTL the chain tails are      by the simulator beside sign-off    R20, and CI): every bench
                  tied to 0, so the scan output gate shows        and in CI, passing on the RTL and   passes on the 1.2 RTL and
                  nothing at the ports.                           seen to fail on its change.         stops on its change
H-2     high      A new level whose layout is the R14 DEF,        No new level. demod_eco2 signs      SIGNOFF PASS of demod_eco2
                  frozen against that same DEF, can never pass.   off the layout as it is.            and release-defs-check in
                                                                                                      the release run R21
H-3     high      Under the block's own exceptions the reset      Arcs derived and compared in a      recovery and removal rows
                  ports have no removal path and a recovery       session that drops only the reset   of make handoff-compare,
                  bound that ignores the clock.                   ports' exceptions. The notes tell   and its bad case on views
                                                                  the chip how to treat the pins.     with the writer's arcs
H-4     medium    A single value per check is optimistic at one   Tables over data and clock          make handoff-compare at the
                  end of the transition range, and a compare      transition (and load), written at   four end pairs and the buf_4
                  through one buffer type misses the cross        every pair of points, and a         point (run R20), with its bad
                  corners.                                        compare at the cross corners.       cases
H-5     medium    One SIGNOFF_FLAGS reaches every level, so a     --release reaches demod,            release run R21: SIGNOFF PASS
                  release run gives --release to demod_rev2,      demod_eco1 and demod_eco2 alone,    for the three, OPEN for 2.0;
                  whose pending rows then fail the run.           and 2.0's own checks are judged     it exited 2 on 2.0's two
                                                                  against the pending list.           listed own checks, now open
                                                                                                      by make rev2-own-verdict;
                                                                                                      release run R22: the whole
                                                                                                      target exited 0
======  ========  ==============================================  ==================================  ============================
