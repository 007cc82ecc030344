The bench at 10.0 ns
====================

The bench steers each planned ring access to a sample line, and its cases and
some of its constants count lines for a 12.5 ns core clock, where one ring
cycle of 50 ns is 4 lines. At 10.0 ns a ring cycle is 5 lines, while a ring
access takes the same time in ns. Three runs then stopped on their own plan
checks, on every revision's RTL (record Layout of the speed grade):

- pileup: ``only 2 of 17 template accesses met a draining separator``;
- enable: ``the sweep does not pin the last sample the hit count needs``
  (not counted up to -1, first counted 11);
- restorer: ``write of CH_RESTORE of channel 0 sent at line 610, planned for
  600``.

Each check was traced before anything was changed, with the bench on revision
5's RTL and a probe bound into the separator (``make drain-timing``,
``tests/probes/separator_drain.sv``). Every change is in ``eco/fast.patch``, so
the bench and cases of the other revisions stay as they are. The bars and the
trial counts stay too: 17 drain trials and at least half met, both boundaries
of the enable sweep pinned from both sides, and every restorer write sent
within two ring cycles of its line.

Causes and fixes
----------------

==================  =========================================  ===============================================
Check               Cause                                      Fix in revision 5's copy
==================  =========================================  ===============================================
drain (pileup run)  Bench constant. The SEP_EN write leaves    The write leaves ``WRITE_LANDING * (lines a
                    at the last round's first line. It lands   ring cycle - 4)`` lines earlier, 12 lines at
                    about 12 ring cycles later, which at 10    10 ns and none at 12.5 ns, so SEP_EN falls on
                    ns is 12 lines more, so SEP_EN fell 18 to  the same core cycle as planned.
                    36 cycles after the last event instead of
                    7 to 26.
enable              Both. The steering adds 4 lines to reach   The steering adds the lines of one ring cycle
                    the ring edge after the request and        and starts from a lead of 10 ring cycles. The
                    starts from a lead of 40 lines, so stops   patched generator gives revision 5 the offsets
                    landed 2 to 4 samples late. And a stop     10 to 5 around x[n+9] (for 14, 9, 8, 7, 2, -4),
                    lands anywhere in one ring cycle of lines  so that every landing in a ring cycle has a stop
                    after its plan, while the case has three   on each side. The offsets around x[n+24] (26 to
                    offsets (9, 8, 7) across x[n+9], which     20) already cover 5 lines.
                    pin it for 2 of 5 landings at 10 ns.
restorer writes     Bench constant. A write waits for the      Sent within two ring cycles, in lines at the
                    ring edge at or after its line and leaves  run's period (under 10.001 lines at 10 ns).
                    at the next, so up to two ring cycles
                    late, which the bench allowed as 8 lines.
restart trials      Both. The choice between the next and the  Those counts are in ring cycles. The patched
(restorer run)      second ring edge (4 and 8 lines), and the  generator scales the stop (700 lines) and the
                    send tolerances (12 and 8 lines), count    held span after the restart (480 lines) by the
                    4 lines a ring cycle. The case's stop      lines in a ring cycle, to 875 and 600 lines.
                    holds five reads and its held span four,
                    about 100 and 80 ring cycles, which do
                    not fit in the same lines at 10 ns
                    (``CTRL set sent at line 1389, planned
                    for 1364``, then ``read up to line 2179,
                    the averages are held to 2147``).
==================  =========================================  ===============================================

The generator takes the core period from the design description (or
``--period-ns``). At 12.5 ns it gives exactly the committed cases, and at 10.0
ns only the enable and restart cases change. Revision 5's copy holds that case
set, which CI compares with a fresh run of the patched generator.

One more constant counts 4 lines a ring cycle and was not changed: the core
reset sweep across a write (``reset_core`` run) steps the reset from 24 cycles
to 4 times the access's latency. At 10.0 ns it still sees both outcomes (42
trials, last DONE at 130.0 ns, first CORE_IN_RESET at 132.0 ns), so its check
holds as it stands.

The drain at 10.0 ns
--------------------

The drain check wants the template access answered while separated records are
still leaving, after SEP_EN has fallen behind the last queued event. The
figures below are from ``make drain-timing`` and the probe runs, in core cycles
from the last event that entered the queue:

========================================  ===============  ===============  ===============
Figure                                    12.5 ns          10.0 ns, lead 0  10.0 ns, lead 12
========================================  ===============  ===============  ===============
last separated record at the separator    157 (1,962 ns)   157 (1,570 ns)   157 (1,570 ns)
SEP_EN falls                              7 to 26          18 to 36         8 to 22
SEP_EN write, first byte to the fall      not read         595 to 635 ns    595 to 635 ns
template access done after the fall       102 to 106       122 to 123       122 to 123
accesses answered while records leave     17 of 17         2 of 17          13 of 17
========================================  ===============  ===============  ===============

The computation made before choosing the case:

- The queue holds up to 15 of its 16 events after the last round (the
  generator's queue study), and the separator finishes one every 8 cycles with two
  passes, the largest pass count. The drain after the last event is therefore
  157 cycles, 1,570 ns at 10.0 ns against 1,962 ns at 12.5 ns.
- From SEP_EN's fall to the template access's answer on ``ring_out`` takes
  about 1,380 ns at both periods: the write's response, the template access's
  request, up to 4 cycles for the port, and the answer's start. The answer
  comes 15 to 19 cycles after the access is done at 10.0 ns.
- So SEP_EN must fall within about 190 ns, 17 to 19 cycles, after the last
  event at 10.0 ns, against about 58 cycles at 12.5 ns. With the lead of 12
  lines the falls come 8 to 22 cycles after it, over the 17-line sweep of the
  trials, and 13 trials meet. No fall comes before the last event.
- A longer lead shows the limit: with 20 lines the last trial's SEP_EN fell
  before its last round was queued, and the record check failed (``separator
  burst at cycle 93992: 32 records, expected 40``). With 16 and 18 lines, 16
  and 17 of 17 met.
- One more event in the queue would add 8 cycles. It was not needed, so the
  drain case is the same at both periods.

Negative targets
----------------

``make fast-bench-negative`` (in CI) runs each changed check at 10.0 ns on its
bad input, from ``tests/faults/fast_bench.tsv``: revision 5's bench copy with
a constant as planned for 12.5 ns (a fault patch), or the case set planned for
12.5 ns (the low-power revision's copy). Each must fail with its own message.

==================  ========  ===================================================================
Bad input           Run       Message
==================  ========  ===================================================================
drain lead 0        pileup    ``only 2 of 17 template accesses met a draining separator``
enable, 4 lines     enable    ``enable: the sweep does not pin the last sample the hit count needs``
restorer send < 8   restorer  ``write of CH_RESTORE of channel 0 sent at line 610, planned for 600``
restart, 4 lines    restorer  ``trial 1: CTRL set sent at line 3414, planned for 3406``
12.5 ns cases       enable    ``enable: the sweep does not pin the last sample the hit count needs``
12.5 ns cases       restorer  ``trial 0: CTRL set sent at line 1389, planned for 1364``
==================  ========  ===================================================================

Results
-------

On revision 5's RTL at ``+period_ns=10.0`` (commit 59e2252): ``make
fast-bench`` passed all twelve runs, the enable sweep read "not counted 8,
first counted 9" and "discarded 23, first kept 24", and ``make
fast-base-runs`` passed the twelve runs with the restorer disabled. The model's
tests passed in revision 5's copy (171), and the patched generator reproduced
its cases.

Sign-off on the current layout
------------------------------

Run ``fwhole4`` (``signoff run signoff/hawaiite_fex_fast.toml -j 6 --record``,
27 minutes, on commit 59e2252 with the bench rows taken out of
``signoff/pending``) judged revision 5's layout of release 1.4 unchanged and
gave **SIGNOFF PASS**, 30 checks passed:

==========================  =====================================================
Check                       fwhole4
==========================  =====================================================
bench                       16 of 16 runs at 10.0 ns (twelve and the four extra)
gatesim                     24 of 24 (synthesized and routed netlists)
coverage                    99.1% of lines, 96.2% of branches
mutants                     29 of 30, 19 of 20 control (revision 4: 29 and 19)
setup / hold                +0.228 / +0.015 ns
power                       116.46 mW
IR drop, DRC, LVS, frozen   pass
==========================  =====================================================

The two survivors are those of revision 4: the separator's step bound
(``step <= 3'd2``), which no test catches (README, open items), and
``|event_dropped`` stuck at 0 in the separator's clock enable, which
``tools/mutant_equiv.py`` proves equal to the RTL. The figures
in ``runs/signoff.csv`` are those of ``fwhole2``, since the layout is the same.

::

  PASS  bench        16 of 16 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 363 s
  PASS  gatesim      24 of 24 items passed, 1452 s
  PASS  mutants      2 of 2 items passed, 1592 s
  SIGNOFF PASS hawaiite_fex_fast: 30 passed; not applicable: rebuilt, levels, faults, record

The own skew check still reads 0.779 ns at ss on this layout. The attempt
with one gate level that followed did not bring a routed tree under the
bound and was not taken (record Layout of the speed grade, section One gate
level), so its row stays in ``signoff/pending``.
