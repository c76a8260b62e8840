.. ============================================================================
.. r29_whole_signoff.rst
.. Whole make signoff with revision 1.3 in the chain
.. ============================================================================

======================================================
R29: whole make signoff with revision 1.3 in the chain
======================================================

1 Why
=====

From a clean checkout of commit b736985, ``make signoff`` reached the
sign-off run of demod_eco3 with no synthesis netlist of the 1.3 copy, and
its size, equiv and gatesim items failed on files.synth (there is no file
build/eco3/synth/demod.v). The 1.3 layout is an edit of the 1.2 database,
so nothing in the chain of eco3-signoff synthesized the 1.3 copy; runs
R24, R26 and R28 had built eco3-synth by its own command first. Commit
79b4441 makes eco3-synth a prerequisite of eco3-signoff.

2 Run
=====

In a clean clone of commit 79b4441 beside the locked limits, with the
build folder under /var/cache beginning empty::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

CI (``.ci/run`` with an empty HOME) ran on a separate clean clone of the
same commit beside it, in its first 20 minutes.

3 Results
=========

The whole target exited 0 after 219 minutes (20:30 to 00:09 UTC), with
revision 2.0 beside the chain::

    SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS demod_eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS demod_eco3: 31 passed; not applicable: rebuilt, levels, faults
    flow/final.def: OK
    eco1/flow/final.def: OK
    eco2/flow/final.def: OK
    eco3/flow/final.def: OK
    SIGNOFF OPEN demod_rev2 (not signed off): 28 passed; open: slack, electrical; ...

- The 1.3 chain synthesized its copy (48,592 cells, as in R27 and R28)
  before its sign-off run; size (2 of 2), equiv (6 of 6) and gatesim
  (24 of 24) passed there, and every 1.3 figure equalled R27's: hold
  +0.063369 ns at ff, recovery +2.4774 ns at ss (hr latch reset), removal
  +0.1686 ns at ff, power 173.94 mW, 56,237 timed endpoints. Its DEF has the
  sha256 570fab25... of tests/releases/final_def.sha256.
- Each of the four runs took the release bars, and lock and record
  passed in each (record 17 of 17).
- Own checks of 1.3: 20 of 20 passed, 0 failed, each bad case failing as
  it must.
- Own checks of 1.1 and of 1.2: 3 failed each (clock-switch,
  clock-switch-netlist, clock-switch-netlist-bad), all on the pending
  row release_clock_switch, 0 beyond the pending list.
- Revision 2.0: open on slack and electrical, as listed; its own checks
  open only on the rows rev2_clock_tree and rev2_clock_switch.
- CI exited 0 in 20.0 minutes beside the sign-off run.

4 Not run and noticed
=====================

- The hand-off targets were not run; no hand-off views of 1.3 exist.
- CI builds no layout and runs no sign-off, so it cannot see a file that
  a sign-off configuration names and the make chain does not build; no
  check of that kind was added.
- The mutant notes of the 1.1 sign-off name its copied sources by a
  path relative to the sign-off's folder (../../var/cache/...), as
  before.
