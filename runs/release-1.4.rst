Release 1.4
===========

Release 1.4 is commit ``37e5e9b``. It adds revision 5, the 100 MHz speed
grade of the low-power revision, to the four revisions of release 1.3. It
was rebuilt from a clean clone with an empty build folder (a link to an
empty cache folder), cloned beside the locked limits so that ``lock``
applies, and judged there on 21 December 2026, starting at 07:37:

::

    make signoff SIGNOFF_FLAGS="--release -j 8"                              (115 minutes, exit 2)

``make signoff`` built the five revisions to GDS and their hand-off views
in 36 minutes (the base, final and metal revisions by 07:50, the low-power
revision by 07:59 and the speed grade by 08:13). It ran the own checks on
each layout, the SRAM gates' unit test and the spare table with its negative
case, and then the five whole sign-off runs, two at a time, each with
``--release`` and 8 jobs. ``make`` goes on past a failed run (``-k``), so
every run was made.

Layouts
-------

The final DEFs of the clean clone are byte-identical to those of the
working checkout: the base, final, metal and low-power revisions' to those
of release 1.3, and the speed grade's to the one that runs ``fwhole2`` and
``fwhole3`` judged.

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
goes on (an open item). Scan shift passed through 8 chains on each layout,
the idle ratio and utilization on each, four-state on every RTL and routed
netlist, the SRAM gates' unit test, and the spare table found the same 60
groups in all five layouts and failed its loose and moved cases.

Sign-off runs
-------------

The four revisions of release 1.3 passed with ``--release``, and the speed
grade failed on its listed items, which a release run does not accept as
open:

=============  =======================  ==============  =========  =========  =========
Configuration  Verdict (``--release``)  Run             Setup, ss  Hold, ff   Power
=============  =======================  ==============  =========  =========  =========
base           SIGNOFF PASS, 30 checks  08:16 to 08:41  +0.521 ns  +0.094 ns  143.53 mW
final          SIGNOFF PASS, 31 checks  08:16 to 08:45  +0.837 ns  +0.093 ns  151.58 mW
metal          SIGNOFF PASS, 31 checks  08:41 to 09:09  +0.419 ns  +0.092 ns  151.59 mW
low-power      SIGNOFF PASS, 31 checks  08:45 to 09:11  +0.603 ns  +0.087 ns  98.60 mW
speed grade    SIGNOFF FAIL, 27 passed  09:09 to 09:32  +0.228 ns  +0.015 ns  116.46 mW
=============  =======================  ==============  =========  =========  =========

The speed grade's run failed ``bench``, ``coverage``, ``mutants`` and
``gatesim``, and ``lock`` and ``record`` passed in every run. The four failed
checks are exactly the speed grade's rows in ``signoff/pending``: three bench runs and
their gate-level runs, which the locked bench cannot run at 10.0 ns on any
revision's RTL, and the coverage and mutant checks, which need those runs.
Every other check passed with the figures of runs ``fwhole2`` and
``fwhole3``, where the same items were open and the verdict SIGNOFF OPEN.
``make signoff`` therefore ended with exit status 2, after all five runs.

The speed grade's whole runs with ``--record`` are ``fwhole2`` and
``fwhole3`` in the working checkout. The four released revisions were not
run with ``--record`` again: their layouts are byte-identical to those of
``whole8``, ``rwhole3``, ``mwhole2`` and ``lpwhole1``, and the release
runs' ``record`` check passed against those rows.

CI
--

On a clean clone of ``3bf14e9`` with an empty ``HOME`` and an empty build
folder, ``.ci/run`` passed 44 of 44 steps in 23 minutes 40 seconds, while
two of the release's sign-off runs shared the machine. A first CI run, on
``d560167``, failed one step of 44: sign-off refused the project's own row
for the skew check under the configuration's name (``SIGNOFF ERROR`` in the
speed grade's function step). The row was moved under a key of the
project's own in ``3bf14e9``.

Later commits
-------------

Commits after ``37e5e9b`` change documents, the README, ``runs/`` and
``tools/README.rst``, and besides: the picture target of the speed grade
(``make fast-picture``), the CI steps of the speed grade, and a row of the
project's own in ``signoff/pending`` for the skew check. None of them
changes a source, a constraint, a flow script, a layout or a sign-off
configuration.
