The separator's step-bound mutant
=================================

The mutant ``step <= 3'd3`` in place of ``step <= 3'd2`` in the separator's
port-0 grant (``rtl/fex_separator.sv``) survived every revision's mutant run
up to release 1.5 (mutant 27 of the draw). It keeps template port 0 one core
cycle longer after the separator takes an event, and the existing drain test
could not see that cycle.

Analysis
--------

From the RTL: the core first samples a ring request at edge *c1*, and the
access first asks for port 0 in the cycle after edge *c1* + 5. A separator
that is still draining its queue takes an event in step 7 of its frame and
holds port 0 in that cycle and in steps 0 to 2 after it, so the access waits
*W* cycles:

========================  ================  ===========
Step at the first try     *W*, the design   *W*, mutant
========================  ================  ===========
7, an event taken         4                 5
0, 1, 2 after a take      3, 2, 1           4, 3, 2
3 after a take            0                 1
any other                 0                 0
========================  ================  ===========

A read is acknowledged at *c1* + 9 + *W* and a write at *c1* + 8 + *W*. The
ring period is 4 core periods at 12.5 ns and 5 at 10.0 ns, so the ring cycle
of an answer depends only on *W*. At 12.5 ns a read answers one ring cycle
later when *W* >= 3 and a write when *W* = 4, so the mutant shows in a read
at step 1 or a write at step 0. At 10.0 ns a read moves when *W* >= 1 and a
write when *W* >= 2, so it shows in a read at step 3 or a write at step 2.
The drain test had tried only steps 0, 1, 4 and 5 and accepted an answer
zero or one ring cycle later than idle, so it could not tell.

Test
----

The pileup run now ends with a sweep (``sweep_template_wait`` in the bench):
it replays the drain case and makes one template access per burst, 17 in
all, reads and writes in turn. The write that clears ``SEP_EN`` is placed so
that it falls 0 to 7 cycles after the burst's last events reach the queue,
and the ring clock is slipped once before it by a quarter, half or three
quarters of a core cycle. Each answer's ring cycle is computed from the
clock edges and the rule above and must match exactly. The run also fails
if no read or no write landed where one more cycle of wait would move the
answer, so a sweep that misses the steps that matter cannot pass. The
specification (section Template) and the interface document (ring access
table) state the wait.

Results
-------

- The twelve runs pass on every revision: base, final, metal and low-power
  at 12.5 ns, the speed grade at 10.0 ns, and the derivative. The pileup
  run grows from 117,576 to 136,207 cycles (``bench_max_cycles``);
  ``bench_cycles`` of the workload is unchanged.
- ``make step-bound-test-negative`` (in CI) runs the pileup run on copies
  with the mutant, and each fails on the sweep::

    pileup fails the base copy, as it should:
    BENCH FAIL at 1150059.618 ns: template write of 0x20e5 in step 0 after an event was taken (port 0 wait 3) answered after 18 ring cycles, expected 17
    pileup fails the fast copy, as it should:
    BENCH FAIL at 1037645.231 ns: template write of 0x20e1 in step 2 after an event was taken (port 0 wait 1) answered after 17 ring cycles, expected 16

- Sign-off's mutant runs (``--only mutants``, this session) on the released
  revisions' sources with the new bench:

  ============  ==========  ========  ======================================
  Revision      All         Control   Survivors
  ============  ==========  ========  ======================================
  base          29 of 30    19 of 20  27 caught by ``pileup``; 12 and 100
  final         29 of 30    19 of 20  the same two
  metal         29 of 30    19 of 20  the same two
  low-power     30 of 30    19 of 20  100
  speed grade   30 of 30    19 of 20  100
  ============  ==========  ========  ======================================

  Survivor 12 is the histogram clock gate's test enable stuck high and 100
  a drop term in the separator's clock enable, both proved equal to the RTL
  (``tools/mutant_equiv.py``). Those runs were made with ``--record`` as
  planned, but sign-off's record check writes no figure for mutants alone
  ("the checks that ran gave no figure"), so ``runs/signoff.csv`` did not
  change and the figures stand here.

At 10.0 ns the sweep reaches the separator's first stage on two trials only,
because the template access comes 120 cycles after ``SEP_EN`` falls. Both
are trials that catch the mutant, and seeds 1 to 7 passed on the design and
failed on the mutant, but the margin rests on the drain case's queue
reaching 15 events. A case with a deeper queue of its own would give more.
