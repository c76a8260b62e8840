.. ============================================================================
.. runs.rst
.. Table of the decisive runs of demod
.. ============================================================================

=========
Run table
=========

Each run below was made from a clean checkout of the commit given. WNS and
TNS are setup figures at the slow corner (ss_100C_1v60) in mode hr, with
lr and shift in the run's record. Hold, overflow and DRC count are given
once the stage that produces them is reached.

====  ========  ===========  =========  =========  ========  ========  ========  ===============  =======================
Run   Commit    Stage        WNS (ns)   TNS (ns)   Hold      Overflow  DRC       Area             Record
====  ========  ===========  =========  =========  ========  ========  ========  ===============  =======================
R01   0c3d966   synthesis    +1.574     0          n/a       n/a       n/a       452,243 um2      r01_trial_netlist.rst
R02   0c3d966   placement    +0.218     0          n/a       n/a       n/a       core 6.23 mm2,   r01_trial_netlist.rst
                                                                                 44.8% utilized
R03   db02cf9   signoff      0          0          +0.046    14 edges  34 (KL)   core 6.23 mm2,   r03_first_full_pass.rst
                                                                                 45.9% utilized
R04   6d8cfd2   signoff      0          0          +0.098    14 edges  0         core 6.23 mm2,   r04_clean_signoff.rst
                                                                                 45.9% utilized
====  ========  ===========  =========  =========  ========  ========  ========  ===============  =======================
