Release 1.1
===========

Release 1.1 is commit ``f50b10f``. It was rebuilt from a clean clone with an
empty build folder (a link to an empty cache folder) and judged there, on
20 December 2026:

::

    make signoff                                                     (76 minutes)
    signoff run signoff/hawaiite_fex.toml --release -j 5             (32 minutes, side by side
    signoff run signoff/hawaiite_fex_restorer.toml --release -j 5     with the run above)
    signoff run signoff/hawaiite_fex_restorer.toml --release -j 4    (42 minutes, again)

``make signoff`` built both revisions to GDS and their hand-off views, ran
the own checks on each layout (four-state on the RTL and the routed
netlist, scan shift, clock skew, idle ratio, utilization, and the spare
table with its negative case) and then each whole sign-off run. The two
``--release`` runs started once both layouts were built. The final DEFs of
the clean clone are byte-identical to the layouts of runs whole6 and rwhole2.

With three whole runs side by side the machine ran out of memory, and the
kernel killed one tile of the final revision's routing-rules check in its
``--release`` run (``openroad exited with -9``), so that run ended in
SIGNOFF FAIL on ``routing``. The same check passed in ``make signoff``'s run
of the same layout. The ``--release`` run of the final revision was then
repeated with four jobs beside the end of ``make signoff``.

The clone stood outside the folder that holds the locked limits, so
``lock`` was not applicable in these runs. ``signoff run --only lock`` on
each configuration passed in the clone once the locked limits were linked
beside it, and ``signoff lock`` passes in the working checkout.

Release 1.1 adds to release 1.0 the spare cells of both revisions, the
planned core reset tree, setup repair to the new goal of +0.20 ns, the own
checks' timing and power in the layout tool, the four-state check on the
routed netlists and the faulty copy on which the ``reset_core`` write check
fails (``runs/spares-reset-tree.rst``, review rows X1 to X4).

Verdicts
--------

=====================================  ====================================================
Run                                    Verdict
=====================================  ====================================================
``make signoff``, base                 SIGNOFF PASS hawaiite_fex: 29 passed; not
                                       applicable: lock, frozen, rebuilt, levels, faults
``make signoff``, final revision       SIGNOFF PASS hawaiite_fex_restorer: 30 passed; not
                                       applicable: lock, rebuilt, levels, faults
``--release``, base                    SIGNOFF PASS hawaiite_fex: 29 passed; not
                                       applicable: lock, frozen, rebuilt, levels, faults
``--release``, final revision, first   SIGNOFF FAIL: ``routing`` (a tile killed for
                                       memory, see above)
``--release``, final revision, again   SIGNOFF PASS hawaiite_fex_restorer: 30 passed; not
                                       applicable: lock, rebuilt, levels, faults
``--only lock``, both                  PASS
Own checks, both layouts               pass (exit 0 of ``make signoff``)
=====================================  ====================================================

The ``record`` check compared the main figures of each run with
``runs/signoff.csv`` (recorded by whole6 and rwhole2) and passed.
``signoff/pending`` is empty.

Figures signed off
------------------

==================================  ================  ================
Figure                              Base              Final revision
==================================  ================  ================
Synthesized cells                   58,471            61,970
Setup, ss (ns), goal +0.20          +0.521            +0.837
Recovery, ss (ns)                   +4.016            +3.941
Removal, ff (ns)                    +0.385            +0.170
Hold, ff (ns)                       +0.094            +0.093
Workload power at tt (mW)           143.5             151.6
Static IR drop VPWR / VGND          0.62% / 0.57%     0.59% / 0.57%
DRC markers, antenna nets           0, 0              0, 0
Sustained workload (hits/kcycle)    132               133
Spare cell groups                   60                60, the same
Idle ratio (own check)              4.63%             4.52%
Scan chains (own check)             1479 to 1480      1630 to 1631
Clock skew clk, ss (own check)      0.488 ns          0.378 ns
Routed utilization (own check)      49.22%            53.06%
==================================  ================  ================

CI (``.ci/run`` with an empty HOME) passed 20 of 20 steps on a clean clone of
the same commit in 9 minutes 42 seconds.

Not covered by the release: the SRAMs are black boxes in DRC and LVS and
have typical timing views only, so power, IR drop and paths through them
are estimates, and DRC did not check density. No metal-only change has yet
been made with the spare cells. The open items are in the README.
