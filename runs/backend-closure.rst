Back-end closure after whole1
=============================

The first whole sign-off run (runs/whole1.rst) left four classes of miss:
the template RAM's second-port outputs over their capacitance limit, 25
antenna nets, 26 npc.2 markers and 2 slews. The fixes were judged on copies
of the flow (runs 1 and 2 below), each built by ``make final`` from the RTL
of ``ad94170`` and checked with ``signoff run ... --only
slack,electrical,antenna`` on the copy, and ``--only drc`` once on run 2.

Causes
------

- **Template port 1.** Its read data leaves on the RAM's top edge, which
  stood flush with the core edge, and one register captured both ports, so
  the outputs drove up to 680 um (131.4 fF against 27.56 fF). The RTL now
  captures each port at its own pins, and the RAM stands 21.4 um lower under
  six rows of cells.
- **npc.2.** All 26 markers of whole1 were found on ``and2_0`` cells, none
  on the tie cells that were first suspected. ``and2_0`` keeps its implant
  0.16 um inside its cell edge, which breaks the 0.27 um spacing to a
  neighbour whose implant reaches the edge, decap cells included, so
  padding cannot help. A small script that finds such abutments in the DEF
  counted exactly 26 on whole1's layout; it was not committed.
- **Antennas.** The router's own check counted the diode's listed gate area
  as a gate, so it saw none of the 25 nets. Read without that area, it
  reported exactly sign-off's 25 nets on whole1's layout, and one round of
  ``repair_antennas -iterations 5 -ratio_margin 30`` with a detailed route
  took them to 0.
- **Slews.** Repair after the tree worked to a margin of 30%. At 50% no pin
  is over, at the cost of 10,205 repair buffers against 3,698.

Runs
----

=====================================  =============  ===================  ===================
Figure                                 old flow       run 1 (gaps 15/15)   run 2 (gaps 25/15)
=====================================  =============  ===================  ===================
Global-route overflow at placement     not run        375                  203
Route-stage overflow                   2,522          2,748                647
Router DRC and antennas                0 / 0          0 / 0                0 / 0
Flow's setup at ss / hold at ff (ns)   0.121 / 0.101  0.957 / 0.097        0.420 / 0.065
Capacitance pins over                  32             0                    0
Cell area after routing (um2)          779,480        814,845              810,466
Sign-off slack, setup / hold (ns)      .              +1.260 / +0.074      +0.622 / +0.049
Sign-off electrical, antenna           .              pass, 0 nets         pass, 0 nets
Sign-off drc                           .              .                    pass (2,683 s)
=====================================  =============  ===================  ===================

In run 1 both gaps beside the template RAM were 15 um, and the west one,
which the read data crosses, was over by one track on each of its 30 gcell
edges. At 25 um it has none. The worst template read pin is now 15.5 fF at
sign-off; 22 of the 32 capture registers sit in the strip and the others in
street 1, behind buffers at the pins.

Not checked here: the ECO round's antenna loop never had an antenna to
repair, so it has not yet run in a real build.
