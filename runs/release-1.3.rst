Release 1.3
===========

Release 1.3 is commit ``fb230a2``. It adds the low-power revision to the
three revisions of release 1.2. It was rebuilt from a clean clone with an
empty build folder (a link to an empty cache folder), cloned beside the
locked limits so that ``lock`` applies, and judged there on 21 December
2026:

::

    make signoff SIGNOFF_FLAGS="--release -j 8"                              (105 minutes)
    signoff run signoff/hawaiite_fex.toml --release -j 8                      (25 minutes)
    signoff run signoff/hawaiite_fex_restorer.toml --release -j 8             (28 minutes)
    signoff run signoff/hawaiite_fex_restorer_metal.toml --release -j 8       (29 minutes)
    signoff run signoff/hawaiite_fex_lowpower.toml --release -j 8             (27 minutes)

``make signoff`` built the four revisions to GDS and their hand-off views
(the metal revision on the final revision's routed database, the low-power
revision anew in the base floorplan) in 38 minutes. It ran the own checks on
each layout (four-state on the RTL and the routed netlist, scan shift,
clock skew, idle ratio and utilization), the SRAM gates' unit test and the
spare table with its negative case, and then the four whole sign-off runs,
two at a time, each with ``--release`` and 8 jobs. Every run was therefore
a release run, held to the release bars with nothing open. The base and
final revisions' runs took 37 and 39 minutes side by side, and the metal and
low-power revisions' about 29 minutes after them.

After ``make signoff``, each configuration's ``signoff run --release -j 8``
was started again on its own in the clone, two at a time, with a folder of
its own. That pass failed when the machine's disk filled: the base's and the
final revision's runs ended in ERROR on ``power`` and ``ir`` (``ar: ...
No space left on device`` while the activity bench was built), and the
metal and low-power revisions' runs in ERROR on ``design``, ``bench`` and
``coverage`` at their start. Nothing of the project caused it: scratch
builds of earlier trials and two older clones had filled the cache. They
were removed (76 GB free) and the pass was started again at 03:37. It
passed on all four configurations, two at a time, as the table below shows.

The final DEFs of the clean clone are byte-identical to those of the
working checkout: the base, final and metal layouts to those of release
1.2 (runs whole7, rwhole3 and mwhole2), and the low-power layout to that of
run lpwhole1. The released revisions' layouts therefore did not move with
the flow's changes for the low-power revision, which they do not read.

Verdicts
--------

=====================================  ============================================================
Run                                    Verdict
=====================================  ============================================================
``make signoff``, base                 SIGNOFF PASS hawaiite_fex: 30 passed; not applicable:
                                       frozen, rebuilt, levels, faults
``make signoff``, final revision       SIGNOFF PASS hawaiite_fex_restorer: 31 passed; not
                                       applicable: rebuilt, levels, faults
``make signoff``, metal revision       SIGNOFF PASS hawaiite_fex_restorer_metal: 31 passed; not
                                       applicable: rebuilt, levels, faults
``make signoff``, low-power revision   SIGNOFF PASS hawaiite_fex_lowpower: 31 passed; not
                                       applicable: rebuilt, levels, faults
``--release``, base                    SIGNOFF PASS hawaiite_fex: 30 passed; not applicable:
                                       frozen, rebuilt, levels, faults
``--release``, final revision          SIGNOFF PASS hawaiite_fex_restorer: 31 passed; not
                                       applicable: rebuilt, levels, faults
``--release``, metal revision          SIGNOFF PASS hawaiite_fex_restorer_metal: 31 passed; not
                                       applicable: rebuilt, levels, faults
``--release``, low-power revision      SIGNOFF PASS hawaiite_fex_lowpower: 31 passed; not
                                       applicable: rebuilt, levels, faults
=====================================  ============================================================

The ``record`` check compared the main figures of each run with
``runs/signoff.csv`` (recorded by whole7, rwhole3, mwhole2 and lpwhole1;
the base's run whole8 of this release recorded the same figures again).
``lock`` passed in all four. ``signoff/pending`` is empty.

Figures signed off
------------------

==================================  ================  ================  ================  ================
Figure                              Base              Final revision    Metal revision    Low-power
==================================  ================  ================  ================  ================
Synthesized cells                   58,471            61,970            61,673            50,930 (bound
                                                                                          58,000)
Setup, ss (ns), goal +0.20          +0.521            +0.837            +0.419            +0.603
Recovery, ss (ns)                   +3.962            +3.941            +3.940            +3.634
Removal, ff (ns)                    +0.385            +0.169            +0.166            +0.292
Hold, ff (ns)                       +0.094            +0.093            +0.092            +0.087
Workload power at tt (mW)           143.5             151.6             151.6             98.6 (bound 130)
Static IR drop VPWR / VGND          0.62% / 0.57%     0.59% / 0.57%     0.59% / 0.57%     0.38% / 0.38%
DRC markers, antenna nets           0, 0              0, 0              0, 0              0, 0
Frozen                              not applicable    pins, pin order,  every cell,       pins, pin order,
                                                      outline           pins, pin order,  outline
                                                                        outline, via4,
                                                                        met5
Idle ratio (own check)              4.63%             4.52%             4.52%             6.15%
==================================  ================  ================  ================  ================

CI passed 35 of 35 steps in 16 min 13 s on a clean clone of ``0b6e25c``,
with an empty HOME, beside the whole run lpwhole1. The release commit
differs from ``0b6e25c`` in the make target of the low-power revision's
picture, in ``runs/`` and in ``doc/``, none of which changes a step that CI
runs.

What release 1.3 adds to release 1.2 is in the README and in
``runs/lowpower-measure.rst``, ``runs/flow-timing.rst``,
``runs/lowpower-gating.rst`` and ``runs/lowpower-layout.rst``.
