Release 1.5
===========

Release 1.5 is commit ``cc7949b``. It signs off revision 5, the 100 MHz
speed grade, at 10.0 ns, next to the four revisions of release 1.4. It was
rebuilt from a clean clone with an empty build folder (a link to an empty
cache folder), cloned beside the locked limits so that ``lock`` applies, and
judged there on 21 December 2026, starting at 12:03:

::

    make signoff SIGNOFF_FLAGS="--release -j 8"                              (110 minutes, exit 0)

``make signoff`` built the five revisions to GDS and their hand-off views
in 34 minutes (the base, final and metal revisions by 12:14, the low-power
revision by 12:22 and the speed grade by 12:37). It ran the own checks on
each layout, the SRAM gates' unit test and the spare table with its negative
case, and then the five whole sign-off runs, two at a time, each with
``--release`` and 8 jobs, from 12:38.

Layouts
-------

The final DEFs of the clean clone are byte-identical to those of release
1.4, all five of them: the four released revisions' and the speed grade's,
which run ``fwhole4`` judged.

===================================  ================================================================
Revision                             SHA-256 of ``final/final.def``
===================================  ================================================================
base (``hawaiite_fex``)              18839c46d7a5123e53855a6c6b3ec34191aaa9a1e302eea023dcb00ee80d5276
final (``hawaiite_fex_restorer``)    1aac695c112bee800984b15ae2938ece9a11db33600816656ae676fbc5097276
metal                                ed45e4e14197a006cda80acbe4ff1d2e9f298d5756bf7081e96bf1239485a9f7
low-power                            90a102499e914a4593c562fafdd8b97d417252a89616338e075bf94285653a8e
speed grade (``hawaiite_fex_fast``)  45b6500efc9b128bc03f1745a4a5cb535e17278e901c646906c2e5ce350cae60
===================================  ================================================================

Own checks
----------

Every own check passed on every layout but one: the speed grade's clock
skew, 0.779 ns at ss against 0.50 ns, which ``make signoff`` reports and
goes on (an open item, listed in ``signoff/pending`` under the project's own
key). Scan shift passed through 8 chains on each layout, the idle ratio and
utilization on each, four-state on every RTL and routed netlist, the SRAM
gates' unit test, and the spare table found the same 60 groups in all five
layouts and failed its loose and moved cases.

Sign-off runs
-------------

All five passed with ``--release``, the speed grade for the first time:

=============  =======================  ==============  =========  =========  =========
Configuration  Verdict (``--release``)  Run             Setup, ss  Hold, ff   Power
=============  =======================  ==============  =========  =========  =========
base           SIGNOFF PASS, 30 checks  12:38 to 13:05  +0.521 ns  +0.094 ns  143.53 mW
final          SIGNOFF PASS, 31 checks  12:38 to 13:07  +0.837 ns  +0.093 ns  151.58 mW
metal          SIGNOFF PASS, 31 checks  13:05 to 13:32  +0.419 ns  +0.092 ns  151.59 mW
low-power      SIGNOFF PASS, 31 checks  13:07 to 13:31  +0.603 ns  +0.087 ns  98.60 mW
speed grade    SIGNOFF PASS, 31 checks  13:32 to 13:53  +0.228 ns  +0.015 ns  116.46 mW
=============  =======================  ==============  =========  =========  =========

``lock`` and ``record`` passed in every run. The speed grade's run passed
the bench's 16 runs and 24 gate-level runs at 10.0 ns on its own case set,
coverage (99.1% of lines, 96.2% of branches) and mutants (29 of 30, 19 of
20 control), as in run ``fwhole4``, and its ``record`` check passed against
the figures recorded for the same layout. Its only
listed row, the project's own skew check, is not a sign-off check, and no
sign-off check was open. ``make signoff`` ended with exit status 0, after
all five runs.

The four released revisions and the speed grade were not run with
``--record`` again: their layouts are byte-identical to those of
``whole8``, ``rwhole3``, ``mwhole2``, ``lpwhole1`` and ``fwhole2`` (which
``fwhole4`` judged again), and
the release runs' ``record`` check passed against those rows.

CI
--

On a clean clone of ``cc7949b`` with an empty ``HOME`` and an empty build
folder, ``.ci/run`` passed 45 of 45 steps in 16 minutes 43 seconds, while
the release's build and its first sign-off runs shared the machine.
