Metal revision: the restart rule in spare cells
===============================================

The metal revision adds the restorer's restart rule and ``ID`` revision 3 to
the final revision of release 1.1, in spare cells and wiring alone
(specification, sections Baseline restorer and Metal revision). This record
covers the bench runs that show the rule, the attempts at the layout, and
the sign-off runs of the result.

Bench: failing first, then passing
----------------------------------

The new case ``restorer_restart`` was generated from the model and run on
release 1.1's final RTL with the new bench before any RTL was changed. It
failed on a record, not on the ``ID`` read::

    FAIL test=restorer_restart  BENCH FAIL at 141995.181 ns: channel 0, stop of trial 1: 0 pairs of
    classes match the 78 records delivered since the last stop. Nearest, effect lines 1364 to 1368 of
    the setting write: record 12 is 0008a0013a816461 (... amp 276 ...), expected 000aa002d1815659 (...)

On the RTL with the restart patch it passed (5,846 checks, 0.6 s). It now
runs at the end of ``+test=restorer``, because the specification's bench
takes at most 12 runs. All 12 runs of the metal revision's design pass
(``make metal-bench``), and so do the base revision's runs with the
restorer disabled (``make metal-base-runs``).

``make restart-negative`` runs the case on release 1.1's RTL and on three
copies of the new RTL with one fault each in the changed logic
(``tests/faults/restart_*.patch``). Every run fails on a record, as it must:

==================================  ========================================================
Copy                                First failure
==================================  ========================================================
release 1.1                         channel 0, stop of trial 1, record 12
arming term dropped                 channel 0, stop of trial 1, record 12
accumulate gated by the hit alone   channel 0, stop of trial 5 (the first offset-8 stop
                                    with ``HOLDOFF`` 0)
arming from bit 3 of the count      channel 0, record 0, before the first stop
==================================  ========================================================

The bench was also seen to fail on edited copies of the case: a train whose
phase does not step (the offset coverage check), a held or stopped
``CH_RESTORE_VALUE`` one count off, and a hit count one off.

Layout attempts
---------------

Every attempt starts from release 1.1's routed final revision and changes
only wiring. The slack is the layout flow's own, at ss on its extraction,
which read +0.529 ns on the start layout where sign-off reads +0.837 ns.

======  ==============================================================  ==========  ===========  ========
Try     Plan                                                            Layers      Setup (ns)   Slew,
                                                                                                 load
======  ==============================================================  ==========  ===========  ========
1       NAND2 beside the restorer's loads, arming count wired straight  met1-met2   -1.387       29, 5
2       buffer hops of up to 400 um by straight-line distance           met1-met2   -0.604       15, 2
3       inverted hit taken beside the gate, hops up to 500 um           met1-met2   -0.473       9, 1
4       the same                                                        met1-met3   -0.248       14, 1
5       ``ID`` change at the gate's input, inverter pairs as repeaters  met1-met3   -0.202       2, 0
6       the same                                                        met1-met4   -0.205       5, 0
7       hops by wire length around the macros, nearest group first      met1-met3   -0.371       5, 0
8       cheapest chain of groups, first hop up to 160 um                met1-met2   +0.126       5, 0
9       first hop up to 130 um, middle-row gaps closed                  met1-met2   +0.006       0, 0
======  ==============================================================  ==========  ===========  ========

Try 1 showed the cause. The arming count's bit lies in the hit finder, up to
1.3 mm from the restorer's loads, and its flop is an ``sdfrtp_1``. Driving
1.4 mm of met1 and met2 it took 3.1 ns with a slew of 3.6 ns. The register
bank's OAI21 (an ``o21ai_0``) drove a spare 110 um away at a slew of 1.5 ns.

- **Tries 2 and 3:** buffers cut the arming wire into hops. Tapping the
  inverted hit on a far net of the tree loaded a weak repeater, so a spare
  inverter beside the gate now takes the net that fed the moved loads.
- **Try 4:** met3 did not shorten the detours much. Its first run failed: the
  router cured an antenna by adding a cell, which the DEF reader then could
  not find. The route now cures antennas with metal alone.
- **Try 5:** the ``ID`` change moved to the OAI21's B1 input, which removed
  that slew.
- **Try 6:** met4 gave nothing over met3.
- **Try 7:** the straight-line hops routed up to 1.5 mm for 400 um, because the
  way ran across a macro or through the middle row's gaps. Estimating
  lengths on a grid around the macros and taking the nearest group first
  gave six hops for channel 3.
- **Try 8:** the cheapest chain (each hop's wire, a square term and a
  buffer's delay) closed timing on met1 and met2. That try met1-met3 and
  met1-met4 gave +0.131 and +0.119 ns, so two layers suffice. The arming
  flop of channel 0 still drove 151 um at a slew of 0.83 ns.
- **Try 9:** the first hop was held to 130 um, and the middle row's gaps were
  taken as closed, since they have no tracks to spare. This is the layout
  that was signed off.

A branch of try 9 with hops up to 500 um took a way through a middle-row
gap, which routed 1.5 mm and missed by 0.54 ns. That led to closing the gaps.

``make metal-picture`` draws the changed nets over the layout
(``doc/images/metal_change_small.png``, which the README showed up to commit
``e0d6c15``). The arming
flags run up the west strip from the south-west pocket and street 2.

The worst paths through the moved pins, on the flow's extraction:

========================================  ============  ============
Through the moved pins                    Start         Metal
========================================  ============  ============
Setup at ss, restorer (worst channel)     +1.191 (ch1)  +0.006 (ch0)
Setup at ss, ``response_read_data[0]``    +4.914        +4.139
Hold at ff, restorer (worst)              +0.644        +0.777
Hold at ff, ``response_read_data[0]``     +0.300        +0.443
========================================  ============  ============

The worst setup paths now start at the arming count's flop. In channel 0 it
drives a buffer at 116 um, then four hops along street 2, the west strip and
street 1 to the NAND2 beside the restorer. The reports are
``eco/start_moved_*.rpt`` and ``eco/final_moved_*.rpt`` in the metal
revision's build folder. The layout flow's slack of the whole design is
+0.006 ns at ss and +0.101 ns at ff, with no slew, load or fanout limit
broken.

Sign-off of the change
----------------------

Run m_early1 (``--only equiv,rtl,frozen`` on the changed layout) passed
equiv and rtl. frozen passed ``base_layers``, ``pins``, ``pin_order`` and
``outline`` (0 changes each) and failed the layers that the configuration
then named as kept::

    fail layer/li1: 32 changes: _006953_ (L1M1_PR new at 906.43 1092.25), ...
    fail layer/via2: 6 changes: _006953_ (M2M3_PR gone from 868.71 1086.43), ...
    fail layer/via3: 3 changes: _036465_ (M3M4_PR gone from 828.865 1075.36), ...

New contacts draw pads on li1, and each rerouted net loses its old wires on
every layer. The key now names via4 and met5, which stay unchanged. Run
m_slack1 (``--only slack,electrical``) read +0.419 ns setup at ss and +0.092
ns hold at ff, and passed every limit.

Run mwhole1 was the first whole run. It failed ``design`` alone, on 13
bench runs where the specification allows 12, so the restart run moved
into ``+test=restorer``. Its other checks passed, ``frozen`` included, with
cells added, removed, resized and moved all 0 and 42 nets rerouted.

Run mwhole2, with ``--record`` on the layout of try 9 and the bench with
the restart case inside ``+test=restorer``, gave SIGNOFF PASS with 30
checks passed::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed      (base_layers, pins, pin_order, outline, via4, met5: 0 changes)
    PASS  slack        42 of 42 items passed    (setup +0.419 ns at ss, hold +0.092 ns at ff)
    PASS  gatesim      24 of 24 items passed    (the restart case on the routed netlist included)
    PASS  drc, lvs, antenna, ir (0.59% / 0.57%)
    SIGNOFF PASS hawaiite_fex_restorer_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path at sign-off is channel 2's, from its arming count
through an inverter pair and the NAND2 to the restorer's average. The own
checks pass on the metal revision's layout: four-state on the RTL and the
routed netlist, scan shift through the final revision's chains (1630 to
1631 flops), clock skew (0.378, 0.183 and 0.107 ns at ss, tt and ff), the
idle ratio (4.52%, 3.719 of 82.249 mW) and utilization (53.06% routed).
