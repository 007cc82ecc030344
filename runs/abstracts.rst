Abstracts with met5 left to the chip
====================================

Up to release 1.5 every revision's abstract, written by
``write_abstract_lef -bloat_occupied_layers``, obstructed every layer from
li1 to met5 over the whole block, so a chip could not route over it at all.
The abstract now obstructs li1 to met4 over the outline and, on met5, holds
exactly the block's own met5 shapes as the pins ``VPWR`` and ``VGND``.

``flow/abstract.tcl`` reads the final database and sorts every met5 shape
by query to its supply net or to the obstruction: special wiring with the
met5 of its vias, signal wiring, the supply nets' pin shapes, macro pins and
obstructions on met5 moved into place, block obstructions and fill. A shape
inside a larger one of the same net is dropped. It keeps the signal pins,
header and size from ``write_abstract_lef``, adds the origin, and replaces
that output's supply pins and obstructions with its own. The nwell and pwell
obstructions that the old abstract carried are not written.

``scripts/check_abstract.py`` reads each abstract back against the routed
DEF and the GDS's met5, in ten items: the outline, li1 to met4 each closed
over the whole outline, each supply net's met5 equal to its pin, any other
met5 obstructed, and the signal pins as routed. Apart from the origin, the
supply pins and the obstructions, the new abstracts equal release 1.5's.

Runs on copies of release 1.5's final databases, and on the derivative's:

============  ======  ==============================================  ===========
Revision      Items   met5 shapes                                     Negative
============  ======  ==============================================  ===========
base          10/10   16 VPWR, 17 VGND; piece 1134.32 to 1735.92 um   fails VGND
final         10/10   the same                                        fails VGND
metal         10/10   the same                                        fails VGND
low-power     10/10   the same                                        fails VGND
speed grade   10/10   the same                                        fails VGND
derivative    10/10   16 VPWR, 17 VGND; two pieces, see below         fails VGND
============  ======  ==============================================  ===========

The straps are 3.2 um wide, 50 um apart and alternate between the nets, so
the gaps are 46.8 um. The VGND piece over the template RAM lies inside the
last gap and splits it into 36.82 and 6.78 um over its length. The negative
target removes that piece from a good abstract, and the check fails on it
alone::

    the abstract check fails an abstract without the VGND piece, as it should:
    FAIL VGND: the layout's met5 at (1134.32 1574.3 1735.92 1577.5) is missing
    check_abstract: FAIL, 1 of 10 items failed

The derivative's grid has 31 straps and, over its template RAM, a VPWR
piece (y = 1560.7 to 1563.9 um) and a VGND piece (1567.5 to 1570.7 um), both
from x = 1334.32 to 1985.92 um, 3.6 um apart. Its negative fails on the
VGND piece at (1334.32 1567.5 1985.92 1570.7).

Release 1.5's abstract fails two items of the check (no origin, and met5
obstructed over the whole die). Hand-edited abstracts with a shortened
strap, a smaller met3 obstruction, an extra met5 obstruction or a moved
signal pin each failed on their own item, and are not kept as targets. The
released layouts are unchanged, and their other views come from the same
session scripts as before.
