.. ============================================================================
.. r22_release.rst
.. Second release run of release 1.2.1
.. ============================================================================

R22: second release run of 1.2.1
================================

1 Why
-----

Run R21 did not show a whole ``make signoff`` that exits 0, and its
hand-off ran at commit 9e64e6a. The documents of 1.2.1 that followed
rewrote the table of section 6 of the testbench notes, which the
testbench patches of release 1.1 and revision 2.0 use as context for
the row they add. The first try of this run, at commit 1b90b69, stopped
there::

    for patch in eco/rtl.patch eco/testbench.patch; do patch ... done
    1 out of 3 hunks FAILED -- saving rejects to file tb/README.rst.rej
    make[1]: *** [eco/eco.mk:37: build/eco1/source/patched] Error 1

demod still gave SIGNOFF PASS (30 passed), but demod_eco1, demod_eco2,
revision 2.0 and release-defs-check could not start, and CI would have
failed at eco-bench. Commit 2c84037 puts the table back as release 1.2
left it and gives the unit testbench of each survivor in a table of its
own, and every chain of patches applies again to a copy of the RTL and
testbench.

2 Runs
------

In a clean clone of 2c84037 beside the locked limits, on a machine that
began with an empty /var/cache, with the build folder under it::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release
    make handoff-compare THREADS=6      (beside the sign-off of demod_eco2)
    make handoff THREADS=8
    make handoff-check-bad THREADS=8

CI (``.ci/run`` with an empty HOME) ran on a separate clean clone of
2c84037, beside the sign-off run.

3 Results
---------

Sign-off::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    flow/final.def: OK
    eco1/flow/final.def: OK
    eco2/flow/final.def: OK
    SIGNOFF OPEN demod_rev2 (not signed off): 28 passed; open: slack, electrical; ...
    own checks: clock-tree-report open, listed as rev2_clock_tree
    own checks: clock-switch-netlist open, listed as rev2_clock_switch
    own checks: 0 failed beyond the pending list

The own checks of 1.1 passed (0 failed), each with its bad case failing
as it must, and the boundary check failed on 1.1 as it must.

The own checks of 1.2 passed (0 failed), the boundary check and its bad
case among them. The whole target exited 0 after 225 minutes (CI ran
beside it for 25 of them): the three released levels with the release
bars, the three DEFs at the R14 sha256, and revision 2.0 open on its
listed rows only. demod_eco2 gave hold +0.063 ns at ff, recovery
+4.715 ns and removal +0.169 ns, as in R14 and R21.

Hand-off compare, on the views that this run built from the eco2 layout
(tables 14 minutes, compare 34 minutes on 6 threads beside sign-off)::

    timing comparison: 1320 checks (330 on reset pins), most optimistic +0.8 ps,
    most pessimistic +3.0 ps, 0 not accepted
    TIMINGCOMPARE PASS

Its table equals runs/r21_timing_compare.rst in every row; only the
header differs. ``make handoff`` then read all 19 views back (19 passed,
0 failed; GDS sha256 286378c1... equal to the file sign-off judged) and
the clock-tree figures lay within 0.7 ps of sign-off's, in 11 minutes.
``make handoff-check-bad`` failed as expected on every case: the GDS,
the LEF without adc_valid, the SDC that sources a file, the tree figure
6 ps off, and the three sets of bad views (router models 296 rows above
flat slack, single point 385, reset checks as written 330 reset rows).

CI passed (exit 0) in 1,497 s (25 minutes) beside the sign-off run, which
used the machine's other cores; R21 measured 787 s on an idle machine.

4 Not done
----------

The views of 1.0, 1.1 and 1.2 were not rebuilt with the table method.
CI was not timed again on an idle machine.
