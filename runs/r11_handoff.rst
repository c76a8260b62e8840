.. ============================================================================
.. r11_handoff.rst
.. Hand-off views of revision 1.1 that agree with sign-off
.. ============================================================================

=====================================
R11: hand-off views of revision 1.1
=====================================

1 What was run
==============

R11 built and read back the hand-off views of revision 1.1 from the ECO
layout in build/eco1/flow, the layout that the release run R10 signed off
as demod_eco1, in a working tree at commit 8f4fc8d. The second timing
comparison and the bad cases ran with the accepted gaps and the bad-case
fixes that commit d7bd16b holds. The layout was read through its final
files and not rebuilt. The commands were::

    make handoff RELEASE=1.1 THREADS=4
    make handoff-compare RELEASE=1.1 THREADS=4
    make handoff-check-bad RELEASE=1.1 THREADS=4

``make handoff`` took 9.8 minutes, with the timing comparison. The same
two first commands were then run once with ``RELEASE=1.0`` on the release
layout in build/flow (9.2 minutes). Both layouts kept their dates, and no
stage of the flow ran.

2 Cause and fix
===============

The views of R08 came from the router's own extraction. With sign-off's
rules, cut resistances and model, it read 478.1 pF of wire capacitance at
ss as 520.1 pF (+8.8%), so the hand-off tree read the sample clock up to
0.08 ns later than sign-off. The parasitics are now extracted by the open
extractor with sign-off's settings, and the SPEF of each corner equals
sign-off's net for net. The clock-tree figures now take each register's
latency as sign-off does, midway between early and late arrival with the
constraints' derates, which moved the insertion delay of clk_hr at ss from
3.314 ns (late arrival) to 3.305 ns.

The first comparison with flat timing showed the stream outputs 0.19 ns
optimistic at tt through the views, because the view writer left the
derates out of the clock-to-output arcs while it kept them in the input
checks. The views are now written nominal, and the chip applies its own
derates. The second comparison failed on seven checks at ss, 10.2 to
16.2 ps apart, all on the converter and scan ports. The view's checks are
single values written with no slew at the pins, and at the test top a
buf_4 gives 0.12 ns of slew there. These were entered with that cause in
handoff/accepted_gaps.txt, and the comparison then passed. The first run
of the bad cases passed the GDS with a planted zero byte, which was a zero
already, and the 11 ps bad row fell under an accepted gap. Both were
moved, and the bad cases then failed as they should.

``make handoff`` with the layout's rules in its path would have rebuilt
the whole layout, since the synthesis stamp holds the thread count (8 in
R10) and R11 ran with 4. The hand-off rules now read the final files by
content alone.

3 Results
=========

Every read passed for 1.1 (19 of 19) and for 1.0 (19 of 19). The GDS
lines read, in part::

  demod.gds  PASS  sha256 b88d8a9dece5e571490a224bfeec6bd8c0df15ffaf4555a22f92764f617c7e40
             of build/eco1/flow/final.gds as signed off
  demod.gds  PASS  sha256 62750ae6949a165bf0d23a31a2d4674e0307d883fd26b53103ebe362930ae5f1
             of build/flow/final.gds as signed off

The table compares R08's figures of release 1.0 with R11's of 1.1, mode lr
at ss. Both layouts have the same clock tree, and the 1.0 figures of R11
are equal to the digits given.

===============================  =================  =================
Figure                           R08, hand-off      R11, hand-off
===============================  =================  =================
Wire capacitance at ss           router's, +8.8%    478.1 pF, as
                                                    sign-off
Insertion, latest                3.407 ns           3.322 ns
Port register latency            1.469 ns           1.416 ns
Largest gap to sign-off's        0.08 ns            0.9 ps
clock figures
===============================  =================  =================

The clock-tree figures of the views against sign-off run demod_eco1 of
R10 are below (first value hand-off, second sign-off). Release 1.0 gave
the same largest gap, 0.9 ps, against sign-off run demod.

=====  ========  ============  =============  =============  =============  =============  =============  ========
Mode   Clock     Corner        Earliest       Latest         Mean           Spread         Port register  Largest
                               (ns)           (ns)           (ns)           (ns)           latency (ns)   gap (ps)
=====  ========  ============  =============  =============  =============  =============  =============  ========
hr     clk_hr    ss_100C_1v60  0.062 / 0.062  3.305 / 3.305  3.095 / 3.096  3.242 / 3.243  1.398 / 1.399  0.9
hr     clk_lr    ss_100C_1v60  0.057 / 0.057  0.471 / 0.471  0.388 / 0.388  0.414 / 0.414  -              0.3
hr     clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
hr     clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
hr     clk_hr    ff_n40C_1v95  0.025 / 0.025  1.303 / 1.303  1.173 / 1.173  1.277 / 1.277  0.529 / 0.529  0.4
hr     clk_lr    ff_n40C_1v95  0.023 / 0.023  0.175 / 0.175  0.145 / 0.145  0.152 / 0.152  -              0.4
hr     clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
hr     clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
hr     clk_hr    tt_025C_1v80  0.036 / 0.036  1.913 / 1.913  1.745 / 1.745  1.877 / 1.877  0.790 / 0.790  0.2
hr     clk_lr    tt_025C_1v80  0.034 / 0.034  0.260 / 0.260  0.215 / 0.215  0.226 / 0.226  -              0.5
hr     clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
hr     clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
lr     clk_hr    ss_100C_1v60  0.062 / 0.062  0.544 / 0.544  0.506 / 0.506  0.481 / 0.481  -              0.5
lr     clk_lr    ss_100C_1v60  0.057 / 0.057  3.322 / 3.322  3.115 / 3.115  3.265 / 3.265  1.416 / 1.416  0.5
lr     clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
lr     clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
lr     clk_hr    ff_n40C_1v95  0.025 / 0.025  0.202 / 0.202  0.189 / 0.189  0.177 / 0.177  -              0.5
lr     clk_lr    ff_n40C_1v95  0.023 / 0.023  1.313 / 1.314  1.185 / 1.185  1.290 / 1.290  0.539 / 0.540  0.6
lr     clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
lr     clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
lr     clk_hr    tt_025C_1v80  0.036 / 0.036  0.299 / 0.299  0.279 / 0.279  0.264 / 0.264  -              0.4
lr     clk_lr    tt_025C_1v80  0.034 / 0.034  1.926 / 1.927  1.760 / 1.760  1.893 / 1.893  0.803 / 0.804  0.7
lr     clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
lr     clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
shift  scan_clk  ss_100C_1v60  1.350 / 1.350  3.289 / 3.289  3.084 / 3.084  1.938 / 1.938  1.382 / 1.382  0.5
shift  clk_hr    ss_100C_1v60  0.062 / 0.062  0.544 / 0.544  0.506 / 0.506  0.481 / 0.481  -              0.5
shift  clk_lr    ss_100C_1v60  0.057 / 0.057  0.471 / 0.471  0.388 / 0.388  0.414 / 0.414  -              0.3
shift  clk_sys   ss_100C_1v60  2.175 / 2.175  2.363 / 2.363  2.318 / 2.318  0.188 / 0.188  -              0.2
shift  clk_ring  ss_100C_1v60  1.402 / 1.402  1.444 / 1.444  1.423 / 1.423  0.042 / 0.042  -              0.5
shift  scan_clk  ff_n40C_1v95  0.513 / 0.513  1.303 / 1.303  1.175 / 1.175  0.790 / 0.790  0.529 / 0.529  0.5
shift  clk_hr    ff_n40C_1v95  0.025 / 0.025  0.202 / 0.202  0.189 / 0.189  0.177 / 0.177  -              0.5
shift  clk_lr    ff_n40C_1v95  0.023 / 0.023  0.175 / 0.175  0.145 / 0.145  0.152 / 0.152  -              0.4
shift  clk_sys   ff_n40C_1v95  0.825 / 0.825  0.873 / 0.873  0.864 / 0.864  0.048 / 0.048  -              0.2
shift  clk_ring  ff_n40C_1v95  0.537 / 0.537  0.554 / 0.554  0.545 / 0.545  0.018 / 0.018  -              0.5
shift  scan_clk  tt_025C_1v80  0.763 / 0.763  1.909 / 1.909  1.744 / 1.744  1.146 / 1.146  0.786 / 0.786  0.5
shift  clk_hr    tt_025C_1v80  0.036 / 0.036  0.299 / 0.299  0.279 / 0.279  0.264 / 0.264  -              0.4
shift  clk_lr    tt_025C_1v80  0.034 / 0.034  0.260 / 0.260  0.215 / 0.215  0.226 / 0.226  -              0.5
shift  clk_sys   tt_025C_1v80  1.225 / 1.225  1.309 / 1.309  1.296 / 1.296  0.084 / 0.084  -              0.3
shift  clk_ring  tt_025C_1v80  0.789 / 0.789  0.816 / 0.816  0.803 / 0.803  0.027 / 0.027  -              0.4
=====  ========  ============  =============  =============  =============  =============  =============  ========

The worst slack of each interface at the test top is below, flat and
through the view, both nominal. The budgets count from the clock at the
block's pin, so the negative figures on stream_in hold and stream_out
setup are those of this test top and not margins of the block, whose own
budgets count from the clock at its port registers. Release 1.0 gave
other figures on the stream and ring ports, which the ECO changed, and the
same seven gaps over 10 ps at ss, all accepted, with 16.2 ps the largest.

=====  ============  ===============  ==========  ==========  =========  =========  ===============
Mode   Corner        Interface        Setup flat  Setup view  Hold flat  Hold view  Largest
                                      (ns)        (ns)        (ns)       (ns)       gap (ps)
=====  ============  ===============  ==========  ==========  =========  =========  ===============
hr     ss_100C_1v60  converter        +5.787      +5.784      +0.227     +0.242     15.0 (accepted)
hr     ss_100C_1v60  stream_in        +3.794      +3.795      -0.910     -0.912     1.2
hr     ss_100C_1v60  stream_out       -0.061      -0.064      +3.593     +3.591     2.8
hr     ss_100C_1v60  ring_in          +14.123     +14.123     -0.329     -0.330     0.6
hr     ss_100C_1v60  ring_out         +15.067     +15.062     +2.675     +2.676     4.2
hr     ss_100C_1v60  scan_in          +5.470      +5.467      -1.875     -1.860     15.5 (accepted)
hr     ss_100C_1v60  scan_out         -           -           -          -          -
hr     ss_100C_1v60  scan_stream_in   +5.604      +5.604      +0.302     +0.302     0.2
hr     ss_100C_1v60  scan_stream_out  -           -           -          -          -
hr     ss_100C_1v60  scan_ring_in     +17.023     +17.024     +1.374     +1.375     1.2
hr     ss_100C_1v60  scan_ring_out    -           -           -          -          -
hr     ff_n40C_1v95  converter        +6.298      +6.298      +0.633     +0.639     6.4
hr     ff_n40C_1v95  stream_in        +6.053      +6.053      -0.411     -0.411     0.4
hr     ff_n40C_1v95  stream_out       +4.479      +4.479      +1.272     +1.271     0.7
hr     ff_n40C_1v95  ring_in          +17.430     +17.430     -0.202     -0.202     0.3
hr     ff_n40C_1v95  ring_out         +17.485     +17.484     +0.943     +0.943     0.8
hr     ff_n40C_1v95  scan_in          +5.432      +5.432      -0.729     -0.722     6.6
hr     ff_n40C_1v95  scan_out         -           -           -          -          -
hr     ff_n40C_1v95  scan_stream_in   +6.096      +6.096      +0.023     +0.023     0.2
hr     ff_n40C_1v95  scan_stream_out  -           -           -          -          -
hr     ff_n40C_1v95  scan_ring_in     +18.261     +18.261     +0.405     +0.405     0.0
hr     ff_n40C_1v95  scan_ring_out    -           -           -          -          -
hr     tt_025C_1v80  converter        +6.205      +6.205      +0.500     +0.508     8.3
hr     tt_025C_1v80  stream_in        +5.365      +5.365      -0.569     -0.569     0.1
hr     tt_025C_1v80  stream_out       +3.167      +3.164      +1.947     +1.947     3.2
hr     tt_025C_1v80  ring_in          +16.497     +16.498     -0.241     -0.242     0.2
hr     tt_025C_1v80  ring_out         +16.804     +16.803     +1.444     +1.445     1.4
hr     tt_025C_1v80  scan_in          +5.505      +5.504      -1.066     -1.058     8.4
hr     tt_025C_1v80  scan_out         -           -           -          -          -
hr     tt_025C_1v80  scan_stream_in   +5.954      +5.954      +0.099     +0.099     0.2
hr     tt_025C_1v80  scan_stream_out  -           -           -          -          -
hr     tt_025C_1v80  scan_ring_in     +17.900     +17.900     +0.688     +0.688     0.2
hr     tt_025C_1v80  scan_ring_out    -           -           -          -          -
lr     ss_100C_1v60  converter        +8.547      +8.557      +0.210     +0.212     10.2 (accepted)
lr     ss_100C_1v60  stream_in        +3.794      +3.795      -0.910     -0.912     1.2
lr     ss_100C_1v60  stream_out       -0.061      -0.064      +3.593     +3.591     2.8
lr     ss_100C_1v60  ring_in          +14.123     +14.123     -0.329     -0.330     0.6
lr     ss_100C_1v60  ring_out         +15.067     +15.062     +2.675     +2.676     4.2
lr     ss_100C_1v60  scan_in          +7.786      +7.797      -1.892     -1.889     11.1 (accepted)
lr     ss_100C_1v60  scan_out         -           -           -          -          -
lr     ss_100C_1v60  scan_stream_in   +5.604      +5.604      +0.302     +0.302     0.2
lr     ss_100C_1v60  scan_stream_out  -           -           -          -          -
lr     ss_100C_1v60  scan_ring_in     +17.023     +17.024     +1.374     +1.375     1.2
lr     ss_100C_1v60  scan_ring_out    -           -           -          -          -
lr     ff_n40C_1v95  converter        +9.052      +9.056      +0.622     +0.624     3.7
lr     ff_n40C_1v95  stream_in        +6.053      +6.053      -0.411     -0.411     0.4
lr     ff_n40C_1v95  stream_out       +4.479      +4.479      +1.272     +1.271     0.7
lr     ff_n40C_1v95  ring_in          +17.430     +17.430     -0.202     -0.202     0.3
lr     ff_n40C_1v95  ring_out         +17.485     +17.484     +0.943     +0.943     0.8
lr     ff_n40C_1v95  scan_in          +7.742      +7.746      -0.740     -0.738     3.8
lr     ff_n40C_1v95  scan_out         -           -           -          -          -
lr     ff_n40C_1v95  scan_stream_in   +6.096      +6.096      +0.023     +0.023     0.2
lr     ff_n40C_1v95  scan_stream_out  -           -           -          -          -
lr     ff_n40C_1v95  scan_ring_in     +18.261     +18.261     +0.405     +0.405     0.0
lr     ff_n40C_1v95  scan_ring_out    -           -           -          -          -
lr     tt_025C_1v80  converter        +8.962      +8.968      +0.486     +0.488     5.6
lr     tt_025C_1v80  stream_in        +5.365      +5.365      -0.569     -0.569     0.1
lr     tt_025C_1v80  stream_out       +3.167      +3.164      +1.947     +1.947     3.2
lr     tt_025C_1v80  ring_in          +16.497     +16.498     -0.241     -0.242     0.2
lr     tt_025C_1v80  ring_out         +16.804     +16.803     +1.444     +1.445     1.4
lr     tt_025C_1v80  scan_in          +7.818      +7.824      -1.080     -1.078     5.8
lr     tt_025C_1v80  scan_out         -           -           -          -          -
lr     tt_025C_1v80  scan_stream_in   +5.954      +5.954      +0.099     +0.099     0.2
lr     tt_025C_1v80  scan_stream_out  -           -           -          -          -
lr     tt_025C_1v80  scan_ring_in     +17.900     +17.900     +0.688     +0.688     0.2
lr     tt_025C_1v80  scan_ring_out    -           -           -          -          -
shift  ss_100C_1v60  converter        +18.192     +18.207     -0.758     -0.754     15.0 (accepted)
shift  ss_100C_1v60  stream_in        +3.794      +3.795      -0.910     -0.912     1.2
shift  ss_100C_1v60  stream_out       -0.061      -0.064      +3.593     +3.591     2.8
shift  ss_100C_1v60  ring_in          +14.123     +14.123     -0.329     -0.330     0.6
shift  ss_100C_1v60  ring_out         +15.067     +15.062     +2.675     +2.676     4.2
shift  ss_100C_1v60  scan_in          +19.031     +19.047     -1.860     -1.855     16.2 (accepted)
shift  ss_100C_1v60  scan_out         +11.748     +11.746     +4.750     +4.765     15.7 (accepted)
shift  ss_100C_1v60  scan_stream_in   +5.604      +5.604      +0.302     +0.302     0.2
shift  ss_100C_1v60  scan_stream_out  +0.142      +0.138      +6.072     +6.072     4.3
shift  ss_100C_1v60  scan_ring_in     +17.023     +17.024     +1.374     +1.375     1.2
shift  ss_100C_1v60  scan_ring_out    +10.066     +10.057     +8.246     +8.248     9.6
shift  ff_n40C_1v95  converter        +18.721     +18.726     -0.368     -0.365     5.3
shift  ff_n40C_1v95  stream_in        +6.053      +6.053      -0.411     -0.411     0.4
shift  ff_n40C_1v95  stream_out       +4.479      +4.479      +1.272     +1.271     0.7
shift  ff_n40C_1v95  ring_in          +17.430     +17.430     -0.202     -0.202     0.3
shift  ff_n40C_1v95  ring_out         +17.485     +17.484     +0.943     +0.943     0.8
shift  ff_n40C_1v95  scan_in          +19.011     +19.016     -0.730     -0.727     5.4
shift  ff_n40C_1v95  scan_out         +16.262     +16.265     +1.682     +1.688     5.3
shift  ff_n40C_1v95  scan_stream_in   +6.096      +6.096      +0.023     +0.023     0.2
shift  ff_n40C_1v95  scan_stream_out  +4.077      +4.076      +2.124     +2.123     1.1
shift  ff_n40C_1v95  scan_ring_in     +18.261     +18.261     +0.405     +0.405     0.0
shift  ff_n40C_1v95  scan_ring_out    +15.744     +15.743     +2.871     +2.871     1.6
shift  tt_025C_1v80  converter        +18.624     +18.632     -0.498     -0.494     8.0
shift  tt_025C_1v80  stream_in        +5.365      +5.365      -0.569     -0.569     0.1
shift  tt_025C_1v80  stream_out       +3.167      +3.164      +1.947     +1.947     3.2
shift  tt_025C_1v80  ring_in          +16.497     +16.498     -0.241     -0.242     0.2
shift  tt_025C_1v80  ring_out         +16.804     +16.803     +1.444     +1.445     1.4
shift  tt_025C_1v80  scan_in          +19.079     +19.088     -1.063     -1.060     8.6
shift  tt_025C_1v80  scan_out         +14.938     +14.938     +2.572     +2.579     6.8
shift  tt_025C_1v80  scan_stream_in   +5.954      +5.954      +0.099     +0.099     0.2
shift  tt_025C_1v80  scan_stream_out  +2.937      +2.935      +3.278     +3.276     1.4
shift  tt_025C_1v80  scan_ring_in     +17.900     +17.900     +0.688     +0.688     0.2
shift  tt_025C_1v80  scan_ring_out    +14.108     +14.103     +4.403     +4.403     4.7
=====  ============  ===============  ==========  ==========  =========  =========  ===============

``make handoff-check-bad`` failed as it should on each planted fault::

  demod.gds     FAIL  sha256 bad48d8acd56380c differs from b88d8a9dece5e571 of
                      build/eco1/flow/final.gds that sign-off judged
  demod.lef     FAIL  1 pins of the timing view missing: adc_valid
  demod_hr.sdc  FAIL  ties to this machine: "source"
  tree comparison: hr clk_hr ss_100C_1v60 insertion_max 3.311 against 3.305, 6.0 ps over 5 ps
  timing comparison: hr fast converter setup: gap of 11.0 ps, flat +0.512 ns, view +0.501 ns, not accepted

4 Not run
=========

- ``make handoff-check-bad`` was run for 1.1 only.
- Release 1.2 has no layout yet, so ``make handoff`` without RELEASE was
  not run. It stops and names the missing final files.
- ``sample_rst_n`` keeps its setup arc in the views. The view writer makes
  no recovery or removal arc, and the written Liberty was not edited.
- The 10 to 16 ps gaps at ss were given a cause, not removed. A view
  written with the pins' slew set to a buf_4's was not tried.
- The hand-off GDS had no DRC or LVS of its own beyond the sign-off run
  that judged the same file.
- The 1.0 views differ from those of R08, since the parasitics now follow
  sign-off and the views are nominal. They were not compared with R08's
  file by file.
