Review cases on the RTL
=======================

Four cases from a second reading of the plan (doc/design_review.rst, V1 to
V4) were given directed tests, which first ran on the RTL of ``9fd8f75``
with the separator's template capture already split, and then on the RTL of
``ad94170``. Each run is ``scripts/run_bench.sh`` in Verilator, all twelve
runs.

============================  ===============  ==============  ===================================================
Run                           Before           After           What decided it
============================  ===============  ==============  ===================================================
``workload``, ``pileup``,     fail             pass            Times before the first marker: 8,388,607 before,
``histogram``,                                                 64 x 131,071 + (t mod 64) now.
``backpressure`` (2),
``reset_core``,
``reset_ring``
``shapes``, ``marker``        fail             pass            A marker inside an event: 42,694 before, 262 now
                                                               (shapes), 5,010 against 18 (marker).
``enable``                    fail (56)        pass            A discarded hit's record came out after the
                                                               enable, and hits cut during their samples were
                                                               finished with later samples.
``idle``, ``template``        pass             pass
============================  ===============  ==============  ===================================================

The core-reset sweep (V1) passes on both: the reset falls in each core cycle
of a ``CTRL`` write, and the outcome turns from CORE_IN_RESET to DONE
between two neighbouring cycles, each answered during the reset. It was seen
to fail on a copy of the RTL whose responder takes the core reset (30 trials
without an answer during the reset). The separator's rate check (V4) gives 8
cycles an event in 17 bursts of 20 events on both RTLs and fails on a copy
that idles one frame after every 8 events. The workload's own no-drop check
passes on that copy, so the rate check in ``pileup`` is the one that covers
the rate.

The ``enable`` run finds each trial's last sample from the baseline value,
which follows the input exactly with ``DOWN_SHIFT`` 0. In all 64 trials a hit
that starts at *f[n]* was discarded when the channel's last sample was
*x[n+23]* and sent from *x[n+24]* on, which is what the specification now
states. This relies on the baseline register standing one register behind
the input register, which the documents do not state. ``CH_HIT_COUNT`` is
checked only within bounds, because the filter pipeline's depth is not in
the documents either.

Not covered here: the sweep's second check, that a write finished before
the core reset is not run again after it, was not seen to fail on a faulty
copy in this run. Release 1.1 added that faulty copy (a register bank that
runs its last launched access again after each release), and ``make
reset-core-negative`` shows the check failing on it.
The copy above fails the first check (an answer during the reset), and a
copy that delays the answer hangs in an earlier sweep, so neither reaches
the second. The second seed of the marker run gave way to ``enable``,
since sign-off takes twelve runs; the marker run now also plays the new
``revolution`` case.
