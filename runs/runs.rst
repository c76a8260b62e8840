.. ============================================================================
.. runs.rst
.. Table of the decisive runs of demod
.. ============================================================================

=========
Run table
=========

Each run below was made from a clean checkout of the commit given, except
the trial layouts of R05 and the ECO run R09, which were built in the
working tree and are listed in their records. R09 ran on the ECO layout
of the working tree, whose layout inputs equal those of commit 1d6b355.
R11 built the hand-off views of 1.1 and 1.0 from the layouts of R10, in
the working tree at commits 8f4fc8d and d7bd16b. R12 and R13 judged
revision 1.2 layouts of the working tree, at commits 56cd396 and ef6d1e5.
R15 built nothing: it breaks down the power of the R14 sign-off run of
revision 1.2, with the analysis script of the commit that adds its record.
R16 is the series of 2.0 trial layouts in the working tree, at the commits
its record names; its row gives the flow's own figures of trial 18 (commit 6740c0f) at the
end of the ECO stage. Trial 18 and R17 built the same 2.0 DEF (sha256
c9d5031b...). R17 is the release run of commit 6740c0f, with
--record; its row gives revision 2.0, which failed sign-off, and its record
the results of 1.0, 1.1 and 1.2. R20 built and compared the 1.2.1 views in
the working tree, at the commits its record names, on the layout of the
R21 checkout. R21 is the release run of 1.2.1: its first sign-off ran at
commit 0a86a74 and its hand-off, second sign-off and CI at 9e64e6a, which
differ in hand-off, test and make files alone; its row gives revision 1.2.
R22 repeated the release run of 1.2.1 at commit 2c84037, which restores
the testbench notes' table that the 1.1 and 2.0 testbench patches use.
R23 signed off the revision 1.3 layout of the working tree, with the
files of commit 62d79a8, and R24 rebuilt it from a clean clone of commit
a4df194 and signed it off with the release bars.
R25 signed off revision 1.3 with the mux leg state clear in the working
tree, with the layout and sign-off files of commit 3e9d9aa, and R26
rebuilt it from a clean clone of commit 0295caa and signed it off with
the release bars.
R27 signed off revision 1.3 with the mux enable latch clear in the
working tree, with the layout and sign-off files of commit 9191024, and
R28 rebuilt it from a clean clone of commit c995cec and signed it off
with the release bars.
R29 is a whole ``make signoff`` with the release bars from a clean clone
of commit 79b4441, whose 1.3 sign-off target builds the 1.3 synthesis;
its row gives revision 1.3.
The figure given as flop to flop is the worst endpoint once the mux latch
is set aside. In modes lr and shift that is the m_axis_tready input path,
and the worst register-to-register setup there is +2.11 and +5.38 ns
(runs/r09_eco1.rst, section 5).
The ECO routes incrementally, so it has no global-route overflow figure. Setup is the sign-off figure setup_slack at ss in
modes hr, lr and shift. It is 0 in every run because the clock mux's
enable latch borrows time, so the worst flop-to-flop slack is given
after it. Hold is the worst hold slack, at ff. Recovery and removal are
the worst of the two in modes hr and lr. Overflow and DRC count are given
once the stage that produces them is reached.

====  ========  ===========  ===================  ========  ===============  ========  ========  ===============  ======================
Run   Commit    Stage        Setup, ss (ns)       Hold, ff  Recovery /       Overflow  DRC       Area             Record
                             hr / lr / shift      (ns)      removal (ns)
====  ========  ===========  ===================  ========  ===============  ========  ========  ===============  ======================
R01   0c3d966   synthesis    +1.574               n/a       n/a              n/a       n/a       452,243 um2      r01_trial_netlist.rst
R02   0c3d966   placement    +0.218               n/a       n/a              n/a       n/a       core 6.23 mm2,   r01_trial_netlist.rst
                                                                                                 44.8% utilized
R03   db02cf9   signoff      0 / 0 / 0            +0.046    met              14 edges  34 (KL)   core 6.23 mm2,   r03_first_full_pass.rst
                                                                                                 45.9% utilized
R04   6d8cfd2   signoff      0 / 0 / 0            +0.098    met              14 edges  0         core 6.23 mm2,   r04_clean_signoff.rst
                                                                                                 45.9% utilized
R05   33c79b1   signoff      0 / 0 / 0; flop to   +0.084    +4.68 / +0.168   32 edges  0         core 6.24 mm2,   r05_closure.rst
                             flop +0.41 / +1.00                                                  46.0% utilized
                             / +1.00
R06   3bd0a7a   signoff      0 / 0 / 0; flop to   +0.100    +3.60 / +0.133   58 edges  0         core 6.24 mm2,   r05_closure.rst
                             flop +0.30 / +1.17                                                  46.0% utilized
                             / +1.17
R07   2304541   signoff      0 / 0 / 0; flop to   +0.063    +4.71 / +0.168   32 edges  0         core 6.24 mm2,   r07_release.rst
                             flop +0.39 / +1.00                                                  46.0% utilized
                             / +1.00
R08   419fd61   release      0 / 0 / 0; flop to   +0.063    +4.71 / +0.168   32 edges  0         core 6.24 mm2,   r07_release.rst
                             flop +0.39 / +1.00                                                  46.0% utilized
                             / +1.00
R09   1d6b355   ECO signoff  0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r09_eco1.rst
                             flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R10   1d6b355   ECO release  0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r09_eco1.rst
                             flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R11   8f4fc8d   hand-off     n/a                  n/a       n/a              n/a       n/a       n/a              r11_handoff.rst
R12   56cd396   ECO signoff  0 / 0 / 0; flop to   +0.060    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r12_eco2.rst
                             flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R13   ef6d1e5   ECO signoff  0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r12_eco2.rst
                             flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R14   dd40679   ECO release  0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r12_eco2.rst
                             flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R15   R14       power        n/a                  n/a       n/a              n/a       n/a       n/a              r15_power.rst
                analysis
R16   6740c0f   2.0 trial    -1.894 / n/a / n/a   -0.016    n/a              15 edges  n/a       core 6.24 mm2    r16_rev2_layout.rst
                layouts      (flow, trial 18)     (flow)
R17   6740c0f   release,     -1.585 / 0 / 0       -0.049    +3.74 / +0.176   15 edges  0         core 6.24 mm2,   r17_rev2.rst
                2.0 signoff                                                                      46.0% utilized
R18   R17       2.0 causes   -1.894 / n/a / n/a   -0.016    n/a              n/a       n/a       n/a              r18_rev2_causes.rst
                             (ECO re-run)         (flow)
R19   51178de   2.0 closure  +0.82 at global      n/a       n/a              24        n/a       core 6.24 mm2    r19_rev2_closure.rst
                attempts     route (attempt 3)              tracks
R20   cffe73b   1.2.1 views  n/a                  n/a       n/a              n/a       n/a       n/a              r20_table_views.rst
R21   9e64e6a   release      0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r21_release.rst
                1.2.1        flop as R14 (same                                                   46.0% utilized
                             DEF)
R22   2c84037   release      0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r22_release.rst
                1.2.1 again  flop as R14 (same                                                   46.0% utilized
                             DEF)
R23   62d79a8   1.3 ECO      0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r23_eco3.rst
                signoff      flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R24   a4df194   1.3 release  0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r23_eco3.rst
                             flop as R23 (same                                                   46.0% utilized
                             DEF)
R25   3e9d9aa   1.3 leg      0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r25_leg_clear.rst
                clear        flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R26   0295caa   1.3 release  0 / 0 / 0; flop to   +0.063    +4.71 / +0.169   n/a       0         core 6.24 mm2,   r25_leg_clear.rst
                             flop as R25 (same                                                   46.0% utilized
                             DEF)
R27   9191024   1.3 latch    0 / 0 / 0; flop to   +0.063    +2.48 / +0.169   n/a       0         core 6.24 mm2,   r27_latch_clear.rst
                clear        flop +0.39 / +0.99                                                  46.0% utilized
                             / +0.99
R28   c995cec   1.3 release  0 / 0 / 0; flop to   +0.063    +2.48 / +0.169   n/a       0         core 6.24 mm2,   r27_latch_clear.rst
                             flop as R27 (same                                                   46.0% utilized
                             DEF)
R29   79b4441   whole        0 / 0 / 0; flop to   +0.063    +2.48 / +0.169   n/a       0         core 6.24 mm2,   r29_whole_signoff.rst
                signoff      flop as R27 (same                                                   46.0% utilized
                             DEF)
====  ========  ===========  ===================  ========  ===============  ========  ========  ===============  ======================
