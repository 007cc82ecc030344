Release 1.2
===========

Release 1.2 is commit ``026c834``. It was rebuilt from a clean clone with an
empty build folder (a link to an empty cache folder), cloned beside the
locked limits so that ``lock`` applies, and judged there on 20 December
2026:

::

    make signoff                                                        (129 minutes)
    signoff run signoff/hawaiite_fex.toml --release -j 8                (34 minutes)
    signoff run signoff/hawaiite_fex_restorer.toml --release -j 8       (48 minutes)
    signoff run signoff/hawaiite_fex_restorer_metal.toml --release -j 6 (36 minutes)

``make signoff`` built the three revisions to GDS and their hand-off views,
the metal revision on the final revision's routed database, ran the own
checks on each layout (four-state on the RTL and the routed netlist, scan
shift, clock skew, idle ratio, utilization, and the spare table with its
negative case) and then each whole sign-off run. Each ``--release`` run
started once the layouts were built, beside one run of ``make signoff``. The
metal revision's started ten minutes before the final revision's pair ended,
to save time, so three whole runs shared the machine for those minutes. Free
memory stayed above 5 GB. The final DEFs
of the clean clone are byte-identical to the layouts of runs whole7, rwhole3
and mwhole2, and the base and final ones to those of release 1.1.

CI passed 25 of 25 steps in 14 min 5 s on a clean clone of ``fc9b6d7``, with
an empty HOME, beside two whole sign-off runs. The release commit differs
from ``fc9b6d7`` only in documents, ``runs/`` and the ``signoff`` target of
the Makefile, none of which CI reads.

A first clean clone, of ``7d2f7f0``, failed
---------------------------------------------

``make signoff`` on a clean clone of ``7d2f7f0`` rebuilt the three layouts
byte-identically and gave SIGNOFF PASS for the base (30 checks) and the
final revision (31), but SIGNOFF FAIL for the metal revision::

    ERROR size         error run: files.synth: there is no file build/hawaiite_fex_restorer_metal/synth/synth.v
    ERROR equiv        error run: files.synth: there is no file build/hawaiite_fex_restorer_metal/synth/synth.v
    ERROR gatesim      error synth/build: files.synth: there is no file ...
    FAIL  record       fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL hawaiite_fex_restorer_metal (not signed off): 27 passed; failed: gatesim, size, equiv, record

The ``signoff`` target built the metal layout but not the synthesis of its
RTL, the reference of its equivalence check, which the working checkout
still held from an earlier ``make metal-synth``. Commit ``026c834`` adds
``metal-synth`` to the target. The ``--release`` runs of the base and the
final revision on that clone had passed (30 and 31 checks). That of the
metal revision was stopped, and all three were run again on the new clone.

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
``--release``, base                    SIGNOFF PASS hawaiite_fex: 30 passed; not applicable:
                                       frozen, rebuilt, levels, faults
``--release``, final revision          SIGNOFF PASS hawaiite_fex_restorer: 31 passed; not
                                       applicable: rebuilt, levels, faults
``--release``, metal revision          SIGNOFF PASS hawaiite_fex_restorer_metal: 31 passed; not
                                       applicable: rebuilt, levels, faults
=====================================  ============================================================

The ``record`` check compared the main figures of each run with
``runs/signoff.csv`` (recorded by whole7, rwhole3 and mwhole2).
``signoff/pending`` is empty.

Figures signed off
------------------

==================================  ================  ================  ================
Figure                              Base              Final revision    Metal revision
==================================  ================  ================  ================
Synthesized cells                   58,471            61,970            61,673 (the new
                                                                        RTL's reference)
Setup, ss (ns), goal +0.20          +0.521            +0.837            +0.419
Recovery, ss (ns)                   +4.016            +3.941            +3.940
Removal, ff (ns)                    +0.385            +0.170            +0.166
Hold, ff (ns)                       +0.094            +0.093            +0.092
Workload power at tt (mW)           143.5             151.6             151.6
Static IR drop VPWR / VGND          0.62% / 0.57%     0.59% / 0.57%     0.59% / 0.57%
DRC markers, antenna nets           0, 0              0, 0              0, 0
Frozen                              not applicable    pins, pin order,  every cell, pins,
                                                      outline           pin order,
                                                                        outline, via4,
                                                                        met5
Spare cells wired                   none              none              20 of 720
Idle ratio (own check)              4.63%             4.52%             4.52%
==================================  ================  ================  ================

What release 1.2 adds to release 1.1 is in the README and in
``runs/metal-revision.rst``.
