.. ============================================================================
.. r21_release.rst
.. Release run of release 1.2.1
.. ============================================================================

R21: release run of 1.2.1
=========================

1 Runs
------

The run was made in a clean checkout beside the locked limits at
/work/release121, with its build folder under /var/cache. Its first
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran at commit 0a86a74,
which keeps --release off revision 2.0, and took 150 minutes with 2.0
beside. The checkout then took commit 9e64e6a, which adds the table
views, the unit testbenches and the pending-list verdict of 2.0's own
checks and changes no file that the layouts or their sign-off read, and
ran in it::

    make handoff THREADS=8
    make handoff-compare THREADS=8
    make handoff-check-bad THREADS=8
    make signoff THREADS=8 SIGNOFF_FLAGS=--release

CI (``.ci/run`` with an empty HOME, which runs ``make ci``) ran on a
separate clean clone of 9e64e6a.

2 Sign-off
----------

The first sign-off gave::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    flow/final.def: OK
    eco1/flow/final.def: OK
    eco2/flow/final.def: OK
    SIGNOFF OPEN demod_rev2 (not signed off): 28 passed; open: slack, electrical; ...

The release bars now run the record check, which passed for the three
levels. The own checks of 1.1 and 1.2 passed. Revision 2.0's sign-off
run, without --release, was open on its two listed rows, and two of its
own checks failed, the clock-tree report and the clock switch on the
routed netlist, which stand on the pending list as rev2_clock_tree and
rev2_clock_switch. The target counted them as failures and exited 2.
Commit 9e64e6a judges 2.0's own checks against the pending list, and on
this run's summary ``make rev2-own-verdict`` reported both as open and
exited 0. It failed, as it must, on the same summary with the
rev2_clock_switch row taken off the list, on a summary where the listed
clock-tree report passed, and on one without a verdict for a check.

The figures of demod_eco2 equal those of R14 to the digits of the README
targets table: hold +0.063 ns at ff, recovery +4.71 and removal +0.169 ns,
clock-pin slew 133.2 ps at tt, IR drop 0.64%, 15 nets rerouted and no cell
changed, lines and branches 98.9% and 98.2%, and the mutant draw leaves
survivors 14, 21, 24 and 101, which the unit testbenches catch.

The second ``make signoff``, at 9e64e6a, was started after the hand-off
to show the target's exit status with the new verdict. It gave SIGNOFF
PASS for demod again after 58 minutes, but it had not reached demod_eco1
and demod_eco2 when this record was written, so a release run that exits
0 as a whole was not seen.

3 Hand-off
----------

``make handoff`` built the views of 1.2.1 in 24 minutes, and all 19 reads
passed; the router read each timing view back alone with 278 pins, and
the clock-tree figures lay within 0.7 ps of sign-off's. ``make
handoff-compare`` gave::

    timing comparison: 1320 checks (330 on reset pins), most optimistic +0.8 ps,
    most pessimistic +3.0 ps, 0 not accepted
    TIMINGCOMPARE PASS

runs/r21_timing_compare.rst is its table, and section 8.6 of the
integration notes sums it up by mode and corner. ``make handoff-check-bad``
failed as expected on the LEF without adc_valid, the SDC that sources a
file, the changed GDS, the tree figure 6 ps off and a row 2 ps
optimistic, and on the three sets of bad views: the router's own models
(296 rows above flat slack), the timer's model at no transition (385) and
the table views with the reset checks as written (330 reset rows).

4 CI
----

``.ci/run`` passed in 787 s (13.1 minutes). It includes ``make
unit-benches``, in which the four unit testbenches passed on the 1.2 RTL,
and ``make unit-benches-bad``, in which each of the six patched copies was
caught by its testbench's own error on the changed signal.

5 Not done
----------

The views of 1.0, 1.1 and 1.2 were not rebuilt with the table method. The
hand-off GDS differs from R14's in its header date, as every rebuild does,
and its read check holds it to this run's signed-off file.
