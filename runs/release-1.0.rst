Release 1.0
===========

Release 1.0 is commit ``af59ac3``. It was rebuilt from a clean clone with an
empty build folder (a link to an empty cache folder) and judged there, on
20 December 2026:

::

    make signoff                                                   (59 minutes)
    signoff run signoff/hawaiite_fex.toml --release -j 7           (29 minutes, side by side
    signoff run signoff/hawaiite_fex_restorer.toml --release -j 7   with the run above)

``make signoff`` built both revisions to GDS and their hand-off views, ran
the own checks on each layout and then each whole sign-off run. The final
DEFs it built are byte-identical to the layouts of runs whole4 and rwhole1.

Verdicts
--------

=====================================  ====================================================
Run                                    Verdict
=====================================  ====================================================
``make signoff``, base                 SIGNOFF PASS hawaiite_fex: 30 passed; not
                                       applicable: frozen, rebuilt, levels, faults
``make signoff``, final revision       SIGNOFF PASS hawaiite_fex_restorer: 31 passed; not
                                       applicable: rebuilt, levels, faults
``--release``, base                    SIGNOFF PASS hawaiite_fex: 30 passed
``--release``, final revision          SIGNOFF PASS hawaiite_fex_restorer: 31 passed
Own checks, both layouts               pass (exit 0 of ``make signoff``)
=====================================  ====================================================

The ``record`` check compared 21 figures of each run with
``runs/signoff.csv`` and passed. ``signoff/pending`` is empty.

Figures signed off
------------------

==================================  ================  ================
Figure                              Base              Final revision
==================================  ================  ================
Synthesized cells                   58,471            61,970
Setup, ss (ns)                      +0.591            +0.006
Hold, ff (ns)                       +0.031            +0.096
Workload power at tt (mW)           143.5             151.3
Static IR drop VPWR / VGND          0.61% / 0.56%     0.59% / 0.57%
DRC markers, antenna nets           0, 0              0, 0
Sustained workload (hits/kcycle)    132               133
Idle ratio (own check)              4.54%             4.71%
Scan chains (own check)             1479 to 1480      1630 to 1631
Clock skew clk, ss (own check)      0.555 ns          0.479 ns
Routed utilization (own check)      49.26%            53.00%
==================================  ================  ================

CI (``.ci/run`` with an empty HOME) passed 19 of 19 steps on a clean clone of
the same commit in 8 minutes.

Not covered by the release: the SRAMs are black boxes in DRC and LVS and
have typical timing views only, so power, IR drop and paths through them
are estimates, and DRC did not check density. The open items are in the
README.
