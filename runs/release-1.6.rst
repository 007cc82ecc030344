Release 1.6
===========

Release 1.6 is commit ``9d2adb9``. It adds the 256-bin derivative,
``hawaiite_fex_h256``, to the five revisions of release 1.5, gives every
revision an abstract that leaves met5 to the chip between the block's own
met5 shapes, and adds the pileup run's template wait sweep, which catches
the separator's step-bound mutant. It was rebuilt from a clean clone with an
empty build folder (a link to an empty cache folder), cloned beside the
locked limits so that ``lock`` applies, and judged there on 21 December
2026, starting at 19:22:

::

    make signoff SIGNOFF_FLAGS="--release -j 8"                              (269 minutes, exit 2)

``make signoff`` built the six layouts to GDS and their hand-off views and
ran the own checks on each in 128 minutes, while two CI runs shared the
machine from 19:23 to 20:10. The whole sign-off runs, two at a time, each with ``--release`` and
8 jobs, started at 21:30.

Layouts
-------

The final DEFs of the clean clone are byte-identical to those of release
1.5, all five of them, and the derivative's to that of run ``h256whole2``.
Only the abstracts of the released revisions change.

===================================  ================================================================
Revision                             SHA-256 of ``final/final.def``
===================================  ================================================================
base (``hawaiite_fex``)              18839c46d7a5123e53855a6c6b3ec34191aaa9a1e302eea023dcb00ee80d5276
final (``hawaiite_fex_restorer``)    1aac695c112bee800984b15ae2938ece9a11db33600816656ae676fbc5097276
metal                                ed45e4e14197a006cda80acbe4ff1d2e9f298d5756bf7081e96bf1239485a9f7
low-power                            90a102499e914a4593c562fafdd8b97d417252a89616338e075bf94285653a8e
speed grade (``hawaiite_fex_fast``)  45b6500efc9b128bc03f1745a4a5cb535e17278e901c646906c2e5ce350cae60
derivative (``hawaiite_fex_h256``)   7f371f5ef202f4fc2d81c756348ba9e45af4f56b612b792ccce8ad4490d0bd37
===================================  ================================================================

Own checks
----------

Every own check passed on every layout but one: the speed grade's clock
skew, 0.779 ns at ss against 0.50 ns, which ``make signoff`` reports and
goes on (an open item, listed in ``signoff/pending`` under the project's own
key). Four-state passed on every RTL and routed netlist (400 checks each)
and scan shift through 8 chains on each layout.

==============  ==================  ===========  ==================  ==============
Revision        Scan chains         Idle ratio   Utilization routed  Abstract
==============  ==================  ===========  ==================  ==============
base            1479 to 1480 flops  4.63%        49.22%              10 of 10 items
final           1630 to 1631 flops  4.52%        53.06%              10 of 10 items
metal           1630 to 1631 flops  4.52%        53.06%              10 of 10 items
low-power       1630 to 1631 flops  6.15%        50.07%              10 of 10 items
speed grade     1630 to 1631 flops  6.11%        50.29%              10 of 10 items
derivative      1629 to 1630 flops  6.90%        41.97%              10 of 10 items
==============  ==================  ===========  ==================  ==============

The derivative's own IR drop check read 0.47% on VPWR and 0.46% on VGND,
91.2 mW in all, as in ``runs/h256-layout.rst``, and failed with every SRAM
at a thousand times its power. The abstract check failed an abstract
without the VGND piece, and the spare table found the same 60 groups in
the five layouts that share the base floorplan and failed its loose and
moved cases.

Sign-off runs
-------------

=============  =======================  ==============  =========  =========  =========
Configuration  Verdict (``--release``)  Run             Setup, ss  Hold, ff   Power
=============  =======================  ==============  =========  =========  =========
base           SIGNOFF PASS, 30 checks  21:30 to 22:15  +0.521 ns  +0.094 ns  143.53 mW
final          SIGNOFF PASS, 31 checks  21:30 to 22:19  +0.837 ns  +0.093 ns  151.58 mW
metal          SIGNOFF PASS, 31 checks  22:15 to 23:05  +0.419 ns  +0.092 ns  151.59 mW
low-power      SIGNOFF PASS, 31 checks  22:19 to 23:04  +0.603 ns  +0.087 ns  98.60 mW
speed grade    SIGNOFF PASS, 31 checks  23:04 to 23:49  +0.228 ns  +0.015 ns  116.46 mW
derivative     SIGNOFF FAIL, 27 passed  23:05 to 23:51  +0.267 ns  +0.080 ns  none
=============  =======================  ==============  =========  =========  =========

``lock`` passed in every run, and ``record`` in every run of the five
released revisions. Mutants were 29 of 30 in the base, final and metal
runs and 30 of 30 in the low-power and speed-grade runs, with 19 of 20 in
control logic, the figures recorded with ``--only mutants --record`` when
the template wait sweep joined the bench.

The derivative's run passed 27 checks, ``record`` among them against the
figures of ``h256whole2``, and failed ``power``, ``ir`` and ``goals``:

.. code-block:: text

    ERROR power        0 of 1 items passed, 1542 s
            error run: power.macro_mw: sky130_sram_2kbyte_1rw1r_32x512_8 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 1542 s
    ERROR goals        5 of 6 items passed, 0 s
            error power_mw: this run measured no figure power_mw; ...
    SIGNOFF FAIL hawaiite_fex_h256 (not signed off): 27 passed; failed: power, ir, goals; not applicable: frozen, rebuilt, levels, faults

These are the three items listed in ``signoff/pending`` with reasons that
start ``tool:``, which ``--release`` does not accept as open. Sign-off stops
on the 2 kbyte SRAM's power entry, which the derivative's locked limits
carry from the base revision's, before it computes power or IR drop
(``runs/h256-layout.rst``). Its setup (+0.267 ns), hold (+0.080 ns), bench
and gate-level runs, coverage, mutants (30 of 30, 19 of 20), DRC, LVS and
antennas passed, as in ``h256whole2``. That run's failure is the only reason
``make signoff`` ended with exit status 2. The derivative is therefore not
signed off, and the five released revisions are.

CI
--

CI now runs the revisions' checks side by side. On a clean clone of
``3ce177b`` (the release commit with that change to ``scripts/ci.sh``)
with an empty ``HOME`` and an empty build folder, ``.ci/run`` passed 56 of
56 steps in 20 minutes 33 seconds, while the release's build shared the
machine. The derivative's bench ran on its own case set there, with its
new checks and mutants on their bad inputs. The first try of that change
failed four ``cases`` steps, because the patched copies' regenerated cases
went to one shared folder, and the second gave each copy its own folder.
Before that, a CI run of the old, sequential form on a clean clone of
``c603c50`` was stopped after 40 minutes in the speed grade's steps, every
step until then passing, to try the side-by-side form.
