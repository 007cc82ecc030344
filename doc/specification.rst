hawaiite-fex specification
==========================

hawaiite-fex is the processing core of a four-channel calorimeter digitizer
in sky130hd. Each channel takes a 14-bit sample of the shaped signal of its
crystal on each cycle of the 80 MHz ADC clock, subtracts a tracked baseline,
removes the preamplifier tail with a pole-zero filter and sharpens the
pulses with a symmetric FIR. A hit finder then forms the amplitude, integral
and constant-fraction time of each pulse. Pulses whose integral is too large
for their amplitude are piled up, and a shared separator splits them into
two pulses as the PANDA calorimeter front end does (Tambave et al., "Pulse
pile-up recovery for the front-end electronics of the PANDA Electromagnetic
Calorimeter", section 3). Each record leaves on a 64-bit valid/ready stream
and is also binned, against the revolution marker of the storage ring, in
the histogram of its channel. Configuration and histogram readout use an
8-bit register ring on a separate 20 MHz clock.

The behaviour at the ports and registers is described in the interface
document.

Throughput
----------

The block takes every sample, because the sample inputs have no handshake.
It sustains one hit per channel every eight cycles with one hit in eight
piled up, in all four channels at once. Pile-ups then reach the separator at
4 x 1/8 x 1/8 = 1/16 per cycle on average, but they bunch, since all four
channels can pile up in one cycle. The separator therefore finishes an event
in at most 8 cycles at its largest pass count, and its shared queue holds 16
events. At the workload rate a queue of 10 already lost no event in a
random-arrival study, with a longest wait of about 75 cycles, far inside the
512 samples of the window buffer.

A full queue or a full output FIFO does not stall the sample path. The
record is dropped, counted and flagged on the next record of the channel.

Processing
----------

Every quantity below is an integer. Samples are numbered by the input sample
they come from: *d[n]*, *y[n]* and *f[n]* are computed from *x[n]* and
earlier samples, and carry the revolution index of *x[n]*. The delay of the
FIR therefore shows in the times, and register latency does not. ``>>`` is
an arithmetic shift right (rounding toward minus infinity), and ``sat_n(v)``
limits *v* to the range of an *n*-bit two's-complement number. The Python
reference model in ``model/`` implements these rules bit for bit.

A channel processes the samples taken while its ``CH_EN`` bit is set. While
it is cleared, the clock of the channel is stopped and the filters hold
their state. Clearing ``CH_EN`` abandons the hit in progress. The record or
event of a hit that starts at *f[n]* is presented in the cycle that follows
the capture of *x[n+23]*, and it is sent only if ``CH_EN`` is still set in
that cycle, that is, if the channel also takes *x[n+24]*. Otherwise the hit
is discarded. ``CH_HIT_COUNT`` counts the hit in the cycle that follows the
capture of *x[n+8]*, again only if ``CH_EN`` is still set in that cycle. A
discarded hit has therefore been counted if the channel took *x[n+9]*. This
keeps the histogram from taking a stopped record again and again, and keeps
a hit from being finished with samples from after the next enable. Setting
``CH_EN`` clears the hit finder and restarts its arming (section Hit
finder).

Baseline tracker
~~~~~~~~~~~~~~~~

The tracker holds the baseline *B* in 1/64 count (20 bits, unsigned, reset
to 0). For each sample *x*::

    e = 64 * x - B
    B = B + (e >> UP_SHIFT)      if e > 0
    B = B + (e >> DOWN_SHIFT)    otherwise
    d = x - (B >> 6)             (15-bit signed)

The update of *B* uses the value before the sample, and *d* uses *B* after
it. Because pulses are positive, the tracker rises slowly (``UP_SHIFT``,
default 8) and falls quickly (``DOWN_SHIFT``, default 2). On a constant
input it settles to a fixed value less than 2^UP_SHIFT / 64 counts below the
input. Its state after a long baseline therefore does not depend on when the
channel was enabled. At a high hit rate the tracker follows the sum of
overlapping preamplifier tails, and at the full rate ``UP_SHIFT`` is set
near its top (15). ``B`` stays in 0 to 64 x 16383.

Baseline restorer
~~~~~~~~~~~~~~~~~

The final revision adds a baseline restorer between the tracker and the
pole-zero filter. It keeps an exponential average *R* of pulse-free values
of *d* and subtracts it, and the pole-zero filter takes the result *z* in
place of *d*. The base revision has no restorer and takes *z* = *d*.

The tracker follows the lower edge of the input. At a high hit rate it
therefore sits below the true baseline by the overlapping tails and by its
settling offset of up to 2^UP_SHIFT / 64 counts. The restorer averages what
is left, without the pulses. Because the hit finder only knows that a pulse
has started several samples after the pulse reached the restorer, the
average takes a copy of *d* delayed by 16 samples. A hit that starts at
*f[n]* (as the hit finder defines it) then keeps *d[n-8]* to
*d[n+HOLDOFF-1]* out of the average, which covers the FIR's delay and the
pulse's rise ahead of the crossing and ``HOLDOFF`` samples of its tail after
it.

*R* is 24 bits, signed, in 1/256 count, and the hold-off count *H* is 11
bits. Both reset to 0, and so does the delay line. For each sample *n*, in
this order::

    u = d[n-16]
    H = HOLDOFF + 8                          if a hit starts at f[n-8], or n < m + 23
    R = R + ((256 * u - R) >> SHIFT)         if ENABLE and H = 0
    R = 0                                    if not ENABLE
    H = H - 1                                if H > 0
    z[n] = sat_15(d[n] - (R >> 8))           if ENABLE
    z[n] = d[n]                              otherwise

``ENABLE``, ``SHIFT`` (0 to 15, default 6) and ``HOLDOFF`` (0 to 1023,
default 32) are fields of ``CH_RESTORE`` and ``CH_RESTORE_HOLD``. *R* stays
within 256 times the range of *d*. On a constant *d* = *b* it settles with
0 <= 256 *b* - *R* < 2^SHIFT, and *z* then settles at 0 or 1, or at up to
2^(SHIFT-8) when ``SHIFT`` is above 8. A hit that starts while the count
still runs reloads it. A hit that the finder does not take because it is not
armed holds nothing off. The condition *n* < *m* + 23, where *m* is the
first sample taken after ``CH_EN`` was last set, is the restart rule below.
It belongs to revision 3, and revision 2 loads the count only for hits.

When ``CH_EN`` is set again, the delay line and the filters still hold the
samples from before the stop. In revision 3 each of the first 23 samples
after ``CH_EN`` is set, *m* to *m* + 22, loads the count as a hit start
does. These are the samples for which the finder's arming count is still
below 16 when the restorer takes them: 7 samples while the pipeline refills
and 16 while the finder arms. The average therefore takes no step from
sample *m* to *m* + 29 + ``HOLDOFF``. Its first step after the restart is at
sample *m* + 30 + ``HOLDOFF``, with *u* = *d[m + 14 + HOLDOFF]*, unless a
found hit reloads the count first. From sample *m* on, no sample taken
before the stop enters the average, for every ``HOLDOFF`` from 0 to 1023.
The step of the last sample before the stop is made in the first cycle
after the restart, because the pipeline still holds it, but it follows the
rules of that sample like every step before *m*.

A hit that starts within the last 8 samples before ``CH_EN`` is cleared is
never found. The finder sees those samples only after the restart, while it
is cleared and not armed, so the hit sends no record and loads no count
after the restart. Its pulse lies before *m*, so the restart rule keeps it
out of the average. A count that a hit before the stop left running is
replaced by the loads at *m* to *m* + 22.

The first ``CH_EN`` set after a reset follows the same rule, because the
reset clears the arming count, the delay line and *R*. Setting ``ENABLE``
while the channel runs is not a restart, and the average starts at the next
sample with no hold-off. With ``ENABLE`` cleared the loads change nothing,
since *R* stays 0.

Revision 2 (release 1.1) loads the count only for hits. After a restart it
takes the 16 samples held in the delay line into the average as soon as *H*
is 0, so the rise of a pulse just before the stop can enter it.

With ``ENABLE`` cleared the restorer changes nothing, and the final revision
gives the same records as the base revision, times included. *R* is cleared
at each sample taken with ``ENABLE`` cleared, and setting ``ENABLE`` after
such a sample starts the average from 0. A write to either register takes
effect at a sample between the arrival of the write at the core and its
answer. Which sample is not fixed. A new ``SHIFT`` or ``HOLDOFF`` leaves *R*
and *H* as they are, and a running count ends at its old length. Like the
filters, the restorer holds its state while ``CH_EN`` is cleared.

The restorer adds no latency. Each cycle given in this document and in the
interface document holds for both revisions, and the times against the
marker are unchanged. The output register of the restorer stands beside that
of the tracker and takes *x* - (*B* >> 6) - (*R* >> 8) directly, from a
separate copy of the input register. *R* and *H* are updated for sample *n*
in a separate stage, one cycle before *z[n]* is registered. In that cycle
the hit start at *f[n-8]* and the delayed sample *d[n-16]* are both ready.
Neither enters the pole-zero recursion, which still starts at its registered
input. We chose this over a plain stage after the tracker, because such a
stage moves the enable boundary above by one sample. A disabled restorer
would then no longer give the outcome of the base revision in all cases.

For example, with ``SHIFT`` = 6 and no pulses, a step of 40 counts in *d*
reaches the average 16 samples later, and *z* is back within 1 count of 0
257 samples after the step (about 16 + 64 x ln 40).

Small ``SHIFT`` values follow the preamplifier tail once the hold-off has
ended, and each change of *R* >> 8 is a step in *z* that the pole-zero
filter turns into a spike. With the workload filters, ``SHIFT`` 2 and
``HOLDOFF`` 16 start false hits after a pulse, and ``SHIFT`` 4 and above
start none. The workload therefore uses 4 to 8.

Pole-zero filter
~~~~~~~~~~~~~~~~

::

    p[n] = z[n] - ((c * z[n-1]) >> 10)            (17-bit signed)
    y[n] = sat_18(((a * y[n-1]) >> 10) + p[n])     (18-bit signed, reset 0)

*c* (``CH_PZ_C``) cancels the decay of the preamplifier and *a*
(``CH_PZ_A``) sets the new pole, both unsigned in 1/1024. Because the
recursion closes in one cycle, *a* is recoded into radix-4 Booth digits when
it is written, and *p* is formed a cycle earlier. The negation bit of each
digit sits in a free low bit of the next partial product. Folding them into
*p* would save nothing and is wrong for one sample after *a* is written.
That error can leave *y* off by one for good, because *y* = -1 is a fixed
point of the recursion. For example, with *c* = 1014 a preamplifier tail
decaying by 0.99 a sample becomes a single-sample step followed by the decay
that *a* sets.

A write of ``CH_PZ_A`` or ``CH_PZ_C`` while the channel is stopped also acts
on the last samples taken before the stop, whose steps the pipeline still
holds. With *L* the last sample taken, a new *a* acts from *y[L-2]* on and a
new *c* from *p[L]* on.

FIR
~~~

The FIR has ``FIR_TAPS`` = *N* taps (3, 5 or 7) and *M* = (*N* + 1) / 2
coefficients *h[0]* to *h[M-1]* (signed 12 bits, 1/1024), the last being the
centre tap. With *g* = sat_16(*y*)::

    f[n] = sat_16(( sum over k < M-1 of h[k] * (g[n-k] + g[n-N+1+k])
                    + h[M-1] * g[n-M+1] ) >> 10)

At the defaults (centre tap 1024, others 0) the FIR passes *g* through,
delayed by *M* - 1 samples.

Hit finder
~~~~~~~~~~

A hit starts at sample *n* when ``f[n] > THRESHOLD``, ``f[n-1] <=
THRESHOLD`` and the finder is armed. It is armed from *f[m + 16]*, *m*
being the first sample taken after ``CH_EN`` is set, and again 8 samples
after each hit starts, and a hit therefore covers the eight samples *n* to
*n+7*. The finder works on the
nine event samples::

    s[i] = f[n - 1 + i]        for i = 0 to 8

and forms:

- the amplitude *A*, the largest of *s[1]* to *s[8]*;
- the integral *I*, the sum of *s[1]* to *s[8]*, limited to 0 to 2^20 - 1;
- the pile-up integral *I_P*, *I* plus *s[9]* to *s[e]*, where *s[8]* to
  *s[e]* are all above ``THRESHOLD``, *e* is at most 16, and the run ends
  before a sample at which a hit starts (*I_P* = *I* when *s[8]* <=
  ``THRESHOLD``);
- the first maximum *A1*, the first *s[i]* (*i* = 1 to 7) with
  *s[i]* > *s[i+1]*, or *A* if there is none;
- the time *t* = CFD(*s*, *A* >> 1) and the first time *t1* = CFD(*s*,
  *A1* >> 1), each 64 if no crossing is found.

The samples after *s[8]* reach the hit finder while it finishes the hit,
one a cycle, and each is compared with ``THRESHOLD`` as it arrives. *I_P*
therefore adds no cycle, and the record or event leaves as for any hit.
Because the run ends before a sample at which a hit starts, no sample counts
in two hits, also when a ``CH_THRESHOLD`` write inside the run raises the
threshold. *I_P* stays below 2^19. For example, two pulses of 4000
counts that rise over 2 samples and fall over 4, 5 samples apart, give
*s[1]* to *s[11]* = 2000, 4000, 3000, 2000, 1000, 2000, 4000, 3000, 2000,
1000 and 0, so *I* = 21000 and *I_P* = 24000.

CFD(*v*, *L*) finds the first *j* from 0 to 7 with *v[j]* < *L* <= *v[j+1]*
and returns 64 *j* + min(63, (64 (*L* - *v[j]*)) div (*v[j+1]* - *v[j]*)),
a time in 1/64 sample counted from *s[0]*. For example with *s[1]* = 200,
*s[2]* = 900 and *L* = 500, *j* = 1 and the time is 64 + 27 = 91.

The hit is a pile-up when 16 *I* > (K + KTOL) *A*, with K and KTOL from
``CH_PILEUP``. This follows the reference's test on the ratio of integral to
amplitude, which for a stable single pulse is the constant *k* = K / 16.

The time of a record counts from the newest revolution marker at or before
the crossing of the pulse. With *r[i]* the revolution index of *s[i]* (the
interface document, section Revolution marker) and *j* = *t* div 64, the
sample just before the crossing, the time is::

    T(t) = 64 * r[j] + (t mod 64)

The hit finder knows *r[0]* and which of *s[1]* to *s[7]* start a revolution
(index 0). *r[j]* is *j* - *m* for the last such sample *m* <= *j*, and
min(131071, *r[0]* + *j*) if there is none. For example, with *r[0]* = 998
and a marker that gives *s[3]* index 0, *t* = 200 gives 8 and *t* = 150 gives
64000 + 22. A single hit leaves as kind 0 with amplitude *A* (negative values as
0), integral *I* and time *t*. A pile-up goes to the separator as an event
when ``SEP_EN`` is set, and otherwise leaves as kind 3 with *A*, *I_P* and
*t*.

Window buffer
~~~~~~~~~~~~~

The filtered samples *f* are written into the 256 x 32 window RAM of the
channel, two to a word (even sample index in bits 15:0), one word every
second sample. The sample index counts modulo 512, so the RAM holds the last
512 samples. An event leaves the hit finder only after all nine of its
samples have been written. The separator reads them within at most about
140 cycles, and no sample is therefore overwritten before it is read.

Template
~~~~~~~~

The template is the shape of a single filtered pulse of amplitude 16384,
sampled every 1/64 sample from one sample before its CFD crossing to seven
after. Point *m* (0 to 511) is the value at 1/64 (*m* - 64) sample after the
crossing. The RAM keeps the points that the separator needs together. Word
``4 * phase + pair`` holds point ``64 * (2 * pair) + phase`` in bits 15:0
and point ``64 * (2 * pair + 1) + phase`` in bits 31:16, for phase 0 to 63
and pair 0 to 3. The value of a pulse of amplitude *A* whose crossing is at
*t* (1/64 sample from *s[0]*) at event sample *i* is then::

    P(A, t, i) = (A * T(64 i + 64 - t)) >> 14,   with T(m) = 0 outside 0 to 511

The ring reads and writes the template on port 0 while ``SEP_EN`` is
cleared. A separator that is still draining its queue takes an event from
the queue in step 7 of its 8-cycle frame, and holds port 0 in that cycle and
in steps 0 to 2 after it, while it reads the event's four words. While the
queue holds events the frames follow each other without a gap. An event is
taken in the cycle after it is presented when it reaches an idle separator,
one that holds no event (``SEP_BUSY`` low), which is the case from 40 cycles
after its last take.
A template access from the ring first asks for the port in the cycle that
starts at the fifth core edge after the one that first samples its request,
and waits *W* cycles for it:

=======================================  ==========
Step of that cycle                       *W*
=======================================  ==========
7, with an event taken                   4
0, 1 or 2 after an event was taken       3, 2 or 1
any other                                0
=======================================  ==========

The port is free again in step 3, so the wait is at most 4 cycles. The
acknowledge of a template read rises 9 + *W* core edges after the edge that
first samples the request, and that of a write 8 + *W* edges after it.

Separator
~~~~~~~~~

An event carries the channel, the window index of *s[0]*, *A*, *A1*, *t1*,
*I_P*, the revolution index of *s[0]* and the samples *s[1]* to *s[7]* that
start a revolution. The separator reads the nine samples *s* back from the
channel's window and computes, with ``Q = (I_P * KINV) >> 12`` (the integral
in units of the amplitude of a single pulse, since KINV = 4096 / *k_P*)::

    pass 1:  A2 = min(65535, max(0, Q - A1))
             r[i] = s[i] - P(A1, t1, i)                for i = 0 to 8
             t2 = CFD(r, A2 >> 1), or t1 if no crossing
    pass 2:  q[i] = s[i] - P(A2, t2, i)                for i = 0 to 8
             A1 = min(65535, max(0, largest q[i]))
             t1 = CFD(q, A1 >> 1), unchanged if no crossing
             A2 = min(65535, max(0, Q - A1))

Here *k_P* is the *I_P* / *A* of a single pulse. It equals *k* = K / 16
when a single pulse is at or below ``THRESHOLD`` by *s[8]*, and otherwise
it is read from kind-3 records of single pulses (``SEP_EN`` cleared and
``CH_PILEUP`` 0, so that every hit is a pile-up). A pulse whose tail stays
above ``THRESHOLD`` past *s[8]* has *k_P* > *k*, and a KINV taken from *k*
then puts the difference into *A2*, and through pass 2 into *A1*.

Pass 2 runs when ``SEP_CFG.TWO_PASS`` is set, and the largest pass count is
therefore two. Each event uses one value of each setting: ``TWO_PASS`` as it
stands when the event is taken, ``KINV`` one cycle later and the channel's K
32 cycles later. The earlier pulse leaves as kind 1 with amplitude *A1*,
integral *I1* = min(*I_P*, (*A1* K) >> 4) and time *t1*, and the later one as
kind 2 with *A2*, *I_P* - *I1* and *t2*. Both times are given by *T* as for a
single hit, and a later pulse after a marker counts from that marker.
The event's two records leave the separator within 40 cycles of its take.
Because the products are exact, *r* and *q* need 19 bits. Clearing
``SEP_EN`` stops new events from entering the queue, and the events already
queued are finished and leave as separated records.

In the example of the section Hit finder, a single pulse ends by *s[6]*, so
*k_P* = *k* = 3 with K = 48, KINV = 1365, *Q* = (24000 x 1365) >> 12 = 7998,
and the separator gives *A1* = 4000 and *A2* = 3998. The
eight-sample *I* would give *Q* = 6998 and *A2* = 2998, because the later
pulse's fall lies beyond *s[8]*.

This is the energy recovery of the reference (*A2* = *I* / *k* - *A1*), with
the earlier pulse removed by its template rather than the trailing-edge
filter, so that the later pulse can be timed on the residual. The reference
sums the whole pile-up waveform above the threshold. The event's integral
therefore runs from *s[1]* to at most *s[16]*, while the two passes and the
times use the nine samples *s[0]* to *s[8]* read from the window.

The precision depends on the pulse shape and on the distance of the two
pulses. Bench run ``pileup`` checks it on 640 pairs of a filtered pulse
that rises linearly over 2 samples and falls linearly over 4, with identity
filters, a template of the same shape, two passes, K = 52 and KTOL = 9 from
the shape's 16 *I* / *A* over the sampling phase, and KINV = 1260. Each
pulse has 1000 to 8000 counts and a random sub-sample phase, and the later
pulse follows by 2 to 7 samples. The true amplitude of a pulse is its
largest sample alone, that is the *A* of a single hit of it. For pairs 3.5
to 6.25 samples apart, every *A1* must lie within 1/16 and every *A2*
within 2/16 of the pair's summed true amplitudes, besides the exact
comparison of every record with the model. The errors below, in percent of
that sum, are the model's on 6,400 pairs drawn the same way. The bench
run's 210 checked pile-ups stay within them (*A1* exact, largest *A2* error
10.1%).

============  =====  ========  ==============  ==============
Distance      Pairs  Pile-ups  *A1* error,     *A2* error,
(samples)                      median / max    median / max
============  =====  ========  ==============  ==============
2 to 3        1,274  1,108     2.3 / 73.2      4.6 / 64.4
3 to 4        1,276  1,132     0.0 / 59.0      3.0 / 54.6
4 to 5        1,291  1,052     0.0 / 0.0       3.0 / 10.0
5 to 6        1,273  690       0.0 / 0.0       3.3 / 10.2
6 to 7        1,286  471       0.0 / 45.7      3.9 / 54.0
3.5 to 6.25   3,468  2,396     0.0 / 0.0       3.1 / 10.3
============  =====  ========  ==============  ==============

Within the checked distances the *A2* error comes from the sampling phase.
A sampled peak of this sharp shape lies up to 17% below the pulse's top, so
16 *I* / *A* of a single pulse spans 48 to 58, and *Q* carries the spread
around K into *A2*. Nearer than 3.5 samples the later pulse's rise often
hides the earlier pulse's first maximum, and *A1* takes the combined peak.
The reference's least distance, the rise time (2 samples here), is
therefore not reached for this shape. Farther than 6.25 samples the later
pulse's crossing can lie beyond *s[8]*, so *t2* falls back to *t1* and pass
2 removes the later pulse at the wrong time. Pairs that the test on the
eight-sample *I* does not find leave as single hits (the column Pile-ups
counts the others), and their share grows with the distance.

Histogram
~~~~~~~~~

Each record of a channel, from its hit finder or from the separator, adds
one to bin min(511, *time* >> ``SHIFT``) of the 512 x 32 histogram of that
channel. A count wraps at 2^32. The update is a read in one cycle and a
write of the incremented count in the next, both on port 0. Because the read
data of the SRAM arrives after the falling edge, the increment and the
write-data setup share the second half of the cycle. The next read of the
port comes after the write. A second hit to the same bin therefore reads the
new count, and two hits to one bin are both in the RAM within four cycles of
the first. A bypass around the RAM is not needed for this, because no read
can meet a pending write on one port. Ring accesses use the cycles in which
no record waits. The histogram of each channel has an input FIFO of 4
records, and a record that finds it full is counted in ``CH_HIST_DROP``.
The 100 MHz grade keeps this timing: its half-cycle path from the read data
to the write-data setup has +0.67 ns at ss (section Speed grade).

Hit merge
~~~~~~~~~

The merge has an input FIFO of 4 records for the hit finder of each channel
and one of 8 for the separator, a round-robin arbiter that moves one record
a cycle into a 16-record output FIFO, and a skid buffer at the port, so that
``hit_ready`` reaches only the output stage and never the FIFOs. In the base,
final and metal revisions it reaches the data inputs of ``hit_valid``,
``skid_valid`` and, through their hold multiplexers, the 64 ``hit_data``
flops. In the low-power revision and its speed grade it reaches
``hit_valid``, ``skid_valid`` and the enables of the two inferred gates of
``hit_data``. At 10.0 ns those paths keep +1.64 ns to the gates and +2.24 ns
to the flops at ss (``make fast-gate-slack``). A record that finds its input FIFO
full is dropped. The merge keeps a lost flag for each channel, sets it on
each drop of a record of that channel (here or at the separator queue) and
copies it into the next record of that channel that enters an input FIFO.

Units
-----

The RTL is SystemVerilog, one module per file in ``rtl/``. Clock gates,
synchronizers and SRAMs sit behind wrappers, so the kit's cells and macros
appear in five small files only.

======================  =====  ========  ===============================================
Module                  Count  Clock     Function
======================  =====  ========  ===============================================
``hawaiite_fex``        1      both      top: units, template RAM, reset synchronizers
``fex_channel``         4      clk       one channel's front end, window and histogram
``fex_baseline``        4      gated     input register and baseline tracker
``fex_restorer``        4      gated     baseline restorer, final revision only
``fex_polezero``        4      gated     pole-zero filter
``fex_fir``             4      gated     symmetric FIR, ``FIR_TAPS`` taps
``fex_hit_finder``      4      gated     hit finder, CFD, pile-up test
``fex_window_writer``   4      gated     window RAM writes
``fex_histogram``       4      gated     histogram update, ring access
``fex_separator``       1      gated     event queue, window reads, two pass units
``fex_hit_merge``       1      gated     merge, output FIFO, skid buffer
``fex_regs``            1      clk       register bank, access engine, handshake
``fex_ring_node``       1      ring_clk  ring frames, handshake
``fex_timebase``        1      clk       marker synchronizer, revolution count
``fex_sram_512x32``     4      clk       sky130_sram_2kbyte_1rw1r_32x512_8 wrapper
``fex_sram_256x32``     5      clk       sky130_sram_1kbyte_1rw1r_32x256_8 wrapper
``fex_clock_gate``      many   clk       sky130_fd_sc_hd__sdlclkp wrapper
``fex_sync``            few    either    two-flop synchronizer, no reset
``fex_reset_sync``      2      either    reset synchronizer with test bypass
======================  =====  ========  ===============================================

The instance names are fixed, because the floorplan and the constraints find
objects by them: ``u_ch0`` to ``u_ch3`` (with ``u_baseline``, ``u_restorer`` in the
final revision, ``u_polezero``,
``u_fir``, ``u_hit_finder``, ``u_window_writer``, ``u_histogram``,
``u_hist_ram``, ``u_window_ram`` and ``u_front_gate`` inside), ``u_separator``,
``u_hit_merge``, ``u_regs``, ``u_ring_node``, ``u_timebase``,
``u_template_ram``, ``u_core_reset_sync`` and ``u_ring_reset_sync``. Each
SRAM wrapper holds its macro as ``u_sram``, and each clock gate its cell as
``u_cell``.

Size
~~~~

The plan sized the block at about 37,000 cells with five FIR taps, and made
``FIR_TAPS`` the value that sets the size. Full synthesis (``make cells``,
slow corner, registers kept for scan; cells include the nine SRAMs) comes
out far larger:

========  ======  =========  ===========
FIR_TAPS  Cells   Registers  Clock gates
========  ======  =========  ===========
3         59,465  11,911     19
5         62,010  12,227     19
7         64,204  12,543     19
========  ======  =========  ===========

``FIR_TAPS`` is therefore 3, the value nearest the plan, and the block
stands about 61% over its planned size (59,456 cells besides the SRAMs). Because two
taps move only about 2,500 cells, the tap count cannot close the gap. A
synthesis that kept the hierarchy, run on the RTL before the corrections
of commit ``49bf988``, whose flat synthesis gave 57,486 cells, shows where
the cells are (3 taps):

========================  ===========  ===========  =============
Unit                      Cells        Registers    Planned cells
========================  ===========  ===========  =============
``fex_separator``         17,731       3,460        9,500
``fex_hit_merge``         7,804        2,730        2,000
``fex_regs``              3,365        709          3,500
``fex_hit_finder`` (x4)   10,290       2,128        4,800
``fex_fir`` (x4)          5,126        764          9,200 (5 taps)
``fex_polezero`` (x4)     4,496        432          6,400
``fex_baseline`` (x4)     3,724        400          1,200
``fex_histogram`` (x4)    3,639        652          3,600
others                    about 1,000  about 270    2,200
========================  ===========  ===========  =============

The separator holds a 16-event queue (1,181 flops) and five pipeline stages
that each keep an event's nine samples, and its multipliers are 16 x 16. The
buffers of the merge hold 41 records of 64 bits. Flops with an enable pin
are barred in synthesis because their scan versions are slow, and each held
register therefore costs a multiplexer. None of this is padding, and no
function was cut to reach the plan's figure.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``ad94170``, with ``FIR_TAPS`` = 3 and 58,480
cells after synthesis (11,835 registers). The freeze fixes the outline, with
a die of 2397.40 x 1598.48 um, a core of 2377.28 x 1577.60 um at (10.12,
10.88) and the pins and macro places of section Floorplan. The placed
utilization was 43.09% as the floorplan counts it (``make check-floorplan``),
and is 43.36% with the spare cells and the reset tree.
A later RTL change needs a reason from a report, a review or a failing test,
and the final revision must fit this outline and these pins.

The final revision is the frozen RTL with the patch in ``eco/`` applied to a
copy (``make restorer-src``). It synthesizes to 62,709 cells with the
SRAMs (13,183 registers), 5.5% more cells than the base's 59,465, where the
plan expected about 8%. Most of the difference is the restorer's delay line, 840 flops in the
four channels.

Wrappers
~~~~~~~~

``fex_sram_512x32`` and ``fex_sram_256x32`` have the ports ``clk``,
``test_mode``, ``cs0``, ``we0``, ``address0``, ``write_data0[31:0]``,
``read_data0[31:0]``, ``cs1``, ``address1`` and ``read_data1[31:0]``, with
active-high selects. Both macro clocks are ``clk``. ``wmask0`` is tied high,
because each write is a whole word. In test mode both chip selects are held
inactive. Read data is valid after the falling edge of the cycle after the
address was presented and stays until the next rising edge plus the hold
time. A user therefore registers it at that edge or uses it in the half
cycle before it.

``fex_clock_gate`` has ``clk``, ``enable``, ``scan_en`` and ``gated_clk``.
``fex_sync`` has ``clk``, ``data_in`` and ``data_out``, two flops without
reset, which flush within two cycles. ``fex_reset_sync`` has ``clk``,
``rst_n_in``, ``test_mode`` and ``rst_n_out``, asserted asynchronously and
released after two edges, and passes ``rst_n_in`` straight through in test
mode.

Unit interfaces
~~~~~~~~~~~~~~~

Every core unit has ``clk``, ``rst_n`` (the synchronized core reset) and
``scan_en``. A *pulse* is high for one cycle.

``fex_channel`` (parameters ``FIR_TAPS`` and ``CHANNEL``):

===================================  ====  =================================================
Port                                 Dir   Function
===================================  ====  =================================================
``test_mode``                        in    to the SRAM wrappers
``adc_data[13:0]``                   in    the channel's sample port
``rev_start``                        in    the sample captured at this edge has index 0
``enable``                           in    ``CH_EN`` bit
``up_shift[3:0]``, ``down_shift``    in    ``CH_BASELINE``
``pz_a[9:0]``, ``pz_c[9:0]``         in    ``CH_PZ_A``, ``CH_PZ_C``
``fir_coeff[12*M-1:0]``              in    *h[0]* in bits 11:0, *h[1]* above it
``threshold[14:0]``                  in    ``CH_THRESHOLD``
``pileup_k[7:0]``, ``pileup_tol``    in    ``CH_PILEUP``
``sep_enable``                       in    ``SEP_EN``
``hist_shift[3:0]``                  in    ``HIST_CFG.SHIFT``
``hist_read_clear``                  in    ``CTRL.HIST_READ_CLEAR``
``record_valid``, ``record[63:0]``   out   direct record (kind 0 or 3, lost 0)
``event_valid``                      out   pulse: an event for the separator
``event_window_index[8:0]``          out   window index of *s[0]*
``event_amplitude[15:0]``            out   *A*
``event_first_amplitude[15:0]``      out   *A1*
``event_first_time[8:0]``            out   *t1*
``event_integral[19:0]``             out   *I_P*
``event_base_time[16:0]``            out   revolution index of *s[0]*
``event_marks[6:0]``                 out   bit *i*-1 set: *s[i]* has index 0
``window_read_enable``               in    separator read of the window RAM, port 1
``window_read_address[7:0]``         in
``window_read_data[31:0]``           out   valid as for the SRAM wrapper
``sep_record_valid``                 in    separator record, for the histogram
``sep_record[63:0]``                 in    taken when its channel field is ``CHANNEL``
``hist_request``                     in    pulse: ring access to the histogram
``hist_write``                       in
``hist_address[8:0]``                in
``hist_write_data[31:0]``            in
``hist_done``                        out   pulse: access finished
``hist_read_data[31:0]``             out   valid with ``hist_done``
``hit_found``                        out   pulse: a hit started
``hist_dropped``                     out   pulse: the histogram FIFO was full
``baseline_value[13:0]``             out   *B* >> 6
===================================  ====  =================================================

The revolution index is kept inside the channel. ``fex_timebase`` raises
``rev_start`` in the cycle that ends at the edge which captures index 0, and
the channel starts a 17-bit count there, saturating at 131,071 and reset to
131,071. The hit finder uses the count as delayed to the event's sample
*s[0]*, and ``rev_start`` as delayed along the samples for the marks. The
fixed pipeline latency therefore does not show in any time.

``fex_histogram`` (inside the channel): ``test_mode``, ``shift[3:0]``,
``read_clear``, ``direct_valid``, ``direct_time[22:0]``, ``sep_valid``,
``sep_time[22:0]``, the access ports ``request``, ``write``,
``address[8:0]``, ``write_data[31:0]``, ``done``, ``read_data[31:0]``, the
RAM ports ``ram_cs``, ``ram_we``, ``ram_address[8:0]``,
``ram_write_data[31:0]``, ``ram_read_data[31:0]``, and ``dropped``. When both
inputs arrive in one cycle the direct record enters the FIFO first.

``fex_separator``: ``enable``, ``two_pass``, ``kinv[11:0]``,
``pileup_k[3:0][7:0]`` (each channel's K), the four channels' event ports as
``[3:0]`` arrays of the channel's ``event_*`` outputs, ``window_read_enable[3:0]``,
``window_read_address[3:0][7:0]``, ``window_read_data[3:0][31:0]``, the template
RAM ports ``template_cs0``, ``template_we0``, ``template_address0[7:0]``,
``template_write_data0[31:0]``, ``template_read_data0[31:0]``,
``template_cs1``, ``template_address1[7:0]``, ``template_read_data1[31:0]``,
the ring access ports ``template_request``, ``template_write``,
``template_address[7:0]``, ``template_write_data[31:0]``, ``template_done``,
``template_refused``, ``template_read_data[31:0]``, and the outputs
``record_valid``, ``record[63:0]`` (kind 1 or 2, lost 0), ``event_dropped[3:0]``
(pulses) and ``busy``. Events of one cycle enter the queue in channel order,
and those that find it full are dropped. A take in the same cycle frees its
entry for them. Pass 1 uses template port 0 and
pass 2 port 1, so the two passes work on different events side by side.

``fex_hit_merge``: ``channel_record_valid[3:0]``, ``channel_record[3:0][63:0]``,
``sep_record_valid``, ``sep_record[63:0]``, ``sep_dropped[3:0]``, ``hit_data``,
``hit_valid``, ``hit_ready``, ``record_dropped[3:0]`` (pulses) and ``busy``.

``fex_timebase``: ``rev_marker`` (the raw port), ``rev_start``,
``rev_count[31:0]`` and ``rev_count_clear``.

``fex_ring_node`` (``ring_clk``, ``rst_n`` from the ring's reset
synchronizer): the ring ports, and the handshake ``request``,
``request_write``, ``request_address[15:0]``, ``request_write_data[31:0]``
(held, no reset) towards the core and ``acknowledge``,
``response_outcome[1:0]``, ``response_read_data[31:0]`` (held, no reset) from
it.

``fex_regs``: the other side of the handshake, all configuration outputs
above, the counters' event pulses (``hit_found``, ``hist_dropped``,
``event_dropped``, ``record_dropped``), ``baseline_value`` and the ``busy``
outputs, the channels' histogram access ports as ``[3:0]`` arrays and the
separator's template access port.

Clocks, resets and crossings
----------------------------

``clk`` drives everything but the ring node. ``ring_clk`` and ``rev_marker``
are asynchronous to it, and each crossing goes through ``fex_sync``.

=========================================  ===============================================
Crossing                                   Scheme
=========================================  ===============================================
ring node to core, request                 ``fex_sync``; address, data and direction held
core to ring node, acknowledge             ``fex_sync``; read data and outcome held
``rev_marker``                             ``fex_sync`` and an edge detector
``rst_n``, ``ring_rst_n``                  ``fex_reset_sync`` in each domain
=========================================  ===============================================

The handshake has four phases. The ring node loads the held request fields
and then raises ``request``. The core captures the fields once, in the cycle
in which its synchronized request first rises, makes the access, loads the
held response fields and raises ``acknowledge``. The ring node captures the
response once, when its synchronized acknowledge first rises, and drops
``request``. The core then drops ``acknowledge``. Each side starts a
transfer only when it sees the other side low.

The held fields have no reset and change only when a transfer starts. A
reset of either side therefore cannot change data that the other side is
about to capture. A level handshake is used rather than a toggle, because a
toggle makes a spurious request when one side alone is reset. The core side
of the handshake is not reset by the core reset. It keeps answering while
the core is in reset, with the outcome CORE_IN_RESET, and the ring node does
not rely on a copy of the reset of the other domain. Its flops start unknown
at power-up and settle within three cycles, because the request is low while
the ring is in reset.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized core reset leaves the test-mode mux behind the second stage
of ``u_core_reset_sync`` and reaches 3,258 asynchronous reset and set pins
in the final revision (2,046 in the base) and 19 logic inputs. Most of the
logic inputs
are the ``~rst_n`` terms of the clock gates' enables, which keep each gated
domain clocked while the core is in reset. The release is timed like any
other path. It leaves the second stage at one rising edge and must reach
every reset pin before the next, less the recovery time, and every gate's
enable less the gate's setup time. The clock gates sit near the root of the
clock tree and take the clock about 2 ns before the registers, so their
enables bind.

Left to the optimizer, the release ran from one flop through a chain of 45
repair buffers, 11 ns from its clock edge to the farthest pin, and in the
final revision it kept 5.6 ps of setup slack at a clock gate's enable and
0.12 ns of recovery slack (run rwhole1). We now build the distribution in
the placement stage, after the timing-driven placement and before the first
repair (``flow/reset_tree.tcl``), in the same way for both revisions:

- The repeaters that synthesis and placement put on the release are taken
  out. Each load then hangs on the mux's output or on one inverter of it
  beside the mux, as its polarity needs. In the base revision synthesis
  chose an inverting mux, so the reset pins hang on that inverter.
- The reset pins are split by recursive bisection of their places, each
  time along the longer side at the median, until every group holds at
  most 32 pins. A ``buf_8`` drives each leaf group, and a ``buf_16`` drives
  each group of eight below it. In the final revision that makes 128
  leaves, 16 and 2 buffers above them and one root, four levels from the
  mux to a reset pin. The base has 64 leaves, 8 buffers above them and a
  root.
- The 19 logic inputs get a branch of their own from the mux, with leaves
  of at most four pins, so that the gates' enables never wait behind the
  reset tree.

The optimizer may still size these buffers and add repeaters where a wire
is too long for the slew limit, but it no longer builds the tree. No
register is added, so each domain still leaves reset at the second rising
edge after its reset pin rises, as the interface document gives.

==========================================  ===============  ===============
Path from the release                       Base (whole6)    Final (rwhole2)
==========================================  ===============  ===============
Worst recovery at ss                        +4.016 ns        +3.941 ns
Worst removal at ff                         +0.385 ns        +0.170 ns
Worst setup of a clock gate's enable at ss  +6.21 ns         +5.53 ns
==========================================  ===============  ===============

Recovery and removal are the sign-off runs' figures. The enables' figures
come from the layout flow's own extraction, because the sign-off reports
list only the worst paths, where these no longer are.
The worst setup path of either revision is now an ordinary data path.

Timing budgets
--------------

The slow corner is ss_100C_1v60 with 5% OCV and 375 ps setup uncertainty,
and hold is checked at ff_n40C_1v95 with 50 ps. Of the 12.5 ns period, about
11.3 ns remain for clock-to-output, logic and setup. In the 100 MHz grade
(section Speed grade) 9.625 ns remain after the uncertainty, and 9.425 ns
with the +0.20 ns goal.

- Pole-zero loop: the Booth select, about three carry-save levels, one fast
  adder and the saturation, about 9 ns. The update of the restorer (a
  subtraction, a shift by ``SHIFT`` and an addition) closes in a separate
  cycle and does not enter this loop.
- Histogram: about 5 ns from the read data of the SRAM to its write-data
  setup, and the controller therefore sits at the pins of its macro.
- Samples enter a register directly (6.5 ns left after the 5.6 ns input
  delay). Hit outputs come from registers, and ``hit_ready`` feeds only the
  output stage of the hit merge (section Hit merge).
- Paths between a pocket and the far end of a street (up to 2.5 mm) are
  registered at both ends.

Each clock gets a separate tree after placement, with the architectural
clock gates near its root and the SRAM clock pins balanced with the
registers. The skew between any two sinks of one clock (registers, latches
and SRAM clock pins) must stay within 0.625 ns, 5% of the core period (0.50 ns
in the 100 MHz grade), at ss, tt and ff. That is the share of the period that the placement gate
allows the worst slack, and it keeps the hold repair at ff small. Our check
reports skew and insertion delay per clock and corner (``make clock-skew``).

Test
----

Full scan uses 8 chains in shift mode at 20 MHz, stitched by location after a
first global placement. A chain that changes clock domain gets a lockup latch
(sky130_fd_sc_hd__dlxtn). Core chains are balanced within 5%, and no chain
ends on a synchronizer's first stage. Clock gates take ``scan_en`` on their
test enable. ``test_mode`` selects the raw resets and holds the SRAM chip
selects inactive. The tester holds both resets inactive while shifting.

Floorplan
---------

The macros fill most of the core, so the floorplan is built around them. The
nine SRAMs stand in three rows, and the logic is placed in the two streets
between the rows, in a strip west of the middle row and in two pockets at
the west end beside the sample pins. ``flow/floorplan.tcl`` finds the macros
by their instance names (``u_ch*.u_hist_ram``, ``u_ch*.u_window_ram`` and
``u_template_ram``), computes each place below from the LEF sizes and the
measured cell area, and stops if a row does not fit.

Sizes
~~~~~

We count the utilization as the standard-cell area (taps, scan flops and
clock gates included, fill and decap excluded) over the core area less the
macros, and the outline follows from it. With the scan netlist at 656,586
um2, 7% added for the port buffers and repairs of placement, and 2,091,717
um2 of SRAM, 44% needs a core of about 3.75 mm2. At 3:2 that is a core of
2377.3 x 1577.6 um in a die of 2397.4 x 1598.5 um, with at least 10 um of
margin round the core for the tie-offs of the second SRAM ports. The macros
then cover 56% of the core, and the placement measured 43.1% at the RTL
freeze and 43.36% once the spare cells and the reset tree were added.

=================  ===================================================================
Row                Contents
=================  ===================================================================
north (R0)         histogram RAMs 0 and 1, flush with the north and east core edges,
                   port 0 facing street 1, and the template RAM between them, 21.4 um
                   lower, 25 um from RAM 0 and 15 um from RAM 1
middle (R0)        the four window RAMs, 60 um apart, ending at the east edge; port 1
                   (separator reads) faces street 1 and port 0 (writes) street 2
south (MX)         histogram RAMs 2 and 3, flush with the south and east edges,
                   mirrored so that port 0 faces street 2
=================  ===================================================================

Street 1 is 197.6 um and street 2 147.6 um high. The middle row stands
27.6 um below halfway, so that street 1 has room for the separator and the
window reads it gathers. The west strip beside the middle row is 218.2 um
wide, the north-west pocket 491.3 um and the south-west pocket 996.1 um.

The second port of the template RAM, which pass 2 of the separator reads,
has its read data on the top edge of the RAM. Six rows of cells (16.3 um)
above the RAM hold the registers that capture it, and the read data then
runs down the 25 um gap west of the RAM to street 1. Flush with the core
edge, that port drove 131 fF to a register across the RAM (run whole1). The
gaps in the edge rows are blocked for cells but open for routes, and each
macro has a 4 um halo. The 60 um gaps of the middle row and the west strip
carry all routes between the streets. The top edge of each SRAM lies 0.8 um
above a multiple of 6.9 um, where the SRAM rows of the kit route clean.

The pins are on met2 and met3: the 56 sample pins on the west edge in
channel order from north to south, the 66 pins of the hit stream on the
east edge at the street ends, and the 41 ring, clock, reset, marker and scan
pins on the south edge below the south-west pocket.

Placement
~~~~~~~~~

No unit is fenced. The regions of the plan for the units kept all other
cells out of their areas. The units were therefore stretched along the
streets and split from their registers, and the first global route
overflowed by 25,097 tracks (run plan-regions). Without regions the placer
keeps the front ends and the register bank by their pins and the separator
along street 1. The placer aims at a local density of 0.60 and, like the
global router, keeps 20% of the tracks on met1 to met4 back for detailed
routing. Each part of the floorplan must stay below 55% placed density, with
room kept for the final revision's restorer (about 8% more logic). The
chosen floorplan was judged against the plan's at global route over two
placement seeds (run floorplan-alternative).

Spare cells
~~~~~~~~~~~

Spare cells let a small change found after the base layers are fixed be
made in the metal and via layers alone. The changes we expect are a term
added to or taken from an enable or a select, an inverted condition, a flag
delayed by a cycle, or a buffer on a long net. Each group therefore holds
two each of ``inv_2``, ``nand2_2`` and ``nor2_2``, which together make any
two-input function or its inverse, one ``mux2_2`` for a select, one
``a21oi_2`` and one ``o21ai_2`` for a gated term, one ``buf_4`` and one
``sdfrtp_1``, the resettable scan flop that the design's registers become.
A ``conb_1`` ties the group's inputs. The twelve cells take 38.2 um of one
row, about 104 um2.

The groups stand on a square grid of 200 um. A grid point with a row within
100 um takes a group at the nearest row location, and any row location that
is then more than 150 um from every group takes a group of its own. A cell
that a change needs is thus at most 150 um from a group in a straight line,
about 200 um along the tracks. In the frozen outline this gives 60 groups,
59 on the grid and one added, and the farthest row location is 140 um from
a group.

=======================  ======
Part of the floorplan    Groups
=======================  ======
street 1                 23
street 2                 12
south-west pocket        10
north-west pocket        6
west strip               3
middle-row gaps          3
template strip           2
edge-row gaps            1
=======================  ======

The 720 cells take 6,231 um2, 0.7% of the cell area, and the utilization
and every part's density count them. With them and the reset tree the base
revision places at 43.36% and the final revision at 46.92%, whose densest
part, the north-west pocket, stands at 54.7%.

``flow/spares.tcl`` places the groups in the floorplan stage, after the taps
and before any other cell, on free sites next to each group's point, and
fixes them. Every spare input is tied inactive. The flop's ``RESET_B`` goes
to the tie cell's high output, and every other input, the flop's clock
included, to its low output, so the flop never toggles. The outputs stay
open. The tie cell stands between the group's two inverters with one free
site on each side, because ``conb_1`` breaks the kit's npc.2 spacing beside
some cells. The gates and tie cells are marked so that the optimizer
neither sizes, moves nor removes them. The flop is fixed but not marked,
because the layout tool's notes say that the clock tree builder stops on a
flop marked that way. We have not tried it. Spares are
found by their name prefix ``spare_`` (``spare_g07_nand2_2_1`` is the
second NAND of group 7). The scan stitch and our chain check pass over
them, so they stand outside the chains. The document Spare cells, which
``make spares`` writes, lists each group with its place, and every revision
holds the same groups in the same places.

Metal revision
~~~~~~~~~~~~~~

The metal revision has the final revision's function with the restorer's
restart rule (section Baseline restorer) and revision 3 in ``ID``. In each
channel the restorer takes the hit finder's hit or the inverse of bit 4 of
its arming count, which is 1 exactly when the count has reached 16. Its
sources are the final revision's copy with ``eco/restart.patch`` applied,
and it is synthesized and laid out anew in the base revision's floorplan,
as the final revision is.

Low-power revision
~~~~~~~~~~~~~~~~~~

The low-power revision has the metal revision's function and reads 4 in the
revision field of ``ID``. It is the final revision's RTL with the restart
patch and ``eco/lowpower.patch`` applied to a copy (``make lowpower-src``),
synthesized anew and laid out in the final revision's outline, with the same
pins and macro places. It saves power in two ways. Synthesis puts a clock
gate in front of each group of registers that load together, and each SRAM
port's clock runs only in the cycles in which the port is selected. The
processing, every cycle of this document and the register map are those of
the metal revision.

The revision synthesizes to 52,019 cells with the SRAMs against 62,357 for
the metal revision's RTL, with the same 13,183 registers. The difference is mostly
the hold multiplexers that the gates replace.

Register groups
^^^^^^^^^^^^^^^

In the earlier revisions a register that keeps its value takes its own
output back through a multiplexer, because flops with an enable pin are
barred (section Size). In this revision synthesis reads the load condition
of each register as the RTL writes it, and gives each condition that 8 or
more register bits share a ``sky130_fd_sc_hd__sdlclkp_4`` of its own in
place of the multiplexers. The gate's enable is exactly that condition. No
multiplexer is therefore left behind a gate, and registers that load at
different times never share one. In the hit finder, for example, the
registers that step 1 loads and those that step 8 loads stand behind
separate gates, although both belong to one hit. A group of more than 32
bits is split into gates of up to 32 flops that share one enable net. Each
group gate takes the gated clock of its unit, below the unit's own gate,
except those of the channels' revolution index and the timebase's marker
count, which run on the free clock.

Groups of fewer than 8 bits keep their multiplexers. A gate's clock pin
takes about as much energy in a cycle as a flop's (table below), and its
output more when it opens, so a small group that loads often gains nothing.
Synthesis reports 324 gates over 8,152 bits, and no gate for 283 bits in
small sets and for 34 bits whose enable comes late or is untimed. Those bits
include the hit finder's arming count, hit position and quotient bits, the
separator's stage flags and the hit merge's pointers and counts. Synthesis
also gated the restorer's average in channels 1 and 3, but not in
channels 0 and 2.

The register bank keeps the gates of its RTL, and synthesis leaves
``u_regs`` out of the inference. Its configuration and counter registers
already stand behind those gates, which open only on a ring write, on a
counter event or in reset. In the metal revision's workload its
configuration gates never opened, and the clock tree behind all of its
gates took 0.087 mW (record Power and held registers of the metal revision,
section Power by unit). A gate that opened only on a field's ring write
would also give no edge while the reset is held. In simulation, where the
reset is low from time zero and never falls, such a field then reads
unknown after reset.

Synthesis gates a register only where the register's clear is timed or comes
straight from a reset port. Every core register is cleared by the output of
``u_core_reset_sync``, whose multiplexer passes the raw ``rst_n`` in test
mode. The functional constraints leave that path untimed, because ``rst_n``
and ``ring_rst_n`` carry only a maximum delay without clock latency and no
hold check, and ``test_mode`` has no input delay. With them synthesis
inferred no gate at all. Synthesis therefore reads
``constraints/func_gating.sdc``, a copy of the functional constraints in
which both reset ports and ``test_mode`` have an input delay of 1 ns on
their clocks. These timings serve synthesis alone. ``test_mode`` is static,
and the tester holds the resets while shifting. Layout and sign-off keep the
functional constraints. A trial on a copy of the RTL
without the test-mode bypass gave 584 gates over 8,075 bits. That copy is
not used, because scan needs the bypass (section Test).

An enable may be combinational. The hit finder's step 1 reaches its gates
straight from the step register, while the separator's queue decodes the
entry to write from its write pointer and the arriving events. Each gate's
enable is timed at its ``GATE`` pin at ss with OCV like any other path, and
must meet the revision's setup goal of +0.20 ns. The gates take the clock
ahead of the registers they feed, so an enable has less time than a data
path between the same registers.

Synthesis ties the test enable ``SCE`` of each gate it infers low. The
layout flow joins it to ``scan_en`` when it swaps the flops for scan flops
(``flow/scan_swap.tcl``), so every inferred gate opens in shift mode as the
gates of the RTL do. The swap stops if an inferred gate's test enable is on
anything but the tie cell's low output or ``scan_en``.

The units and their group gates are below. The document Clock gates lists
every gate with the registers behind it. ``scripts/clock_gate_groups.py``
writes it from the synthesized netlist and fails if an inferred gate holds
fewer than 8 flops, or if one gate clocks two register lists that must stay
apart: the hit finder's step-1 and step-8 groups, the separator's event
copies and its working registers, the hit merge's port register and skid
buffer, and the histogram's ring request and hold register.

==================  =====  =====  ===========================================================
Unit                Gates  Flops  Enables
==================  =====  =====  ===========================================================
Hit finder (4)      68     1,400  Step 1 loads the event group (amplitude, first maximum,
                                  integral, base time, window index and marks) with the
                                  divisor of *t*, step 2 the divisor of *t1*, and step 8 the
                                  record group (time, pile-up flag and *t1*). A hit's start
                                  loads its start index and window. The peak, the sum and the
                                  first maximum load while the hit is collected, the
                                  remainders in step 1 or 2 and in steps 3 to 8, and the
                                  pile-up product in steps 2 to 6, its multiplier in step 1
                                  and the pile-up integral in steps 1 to 8. The sample's revolution
                                  index counts until it saturates, and the restart index
                                  loads when ``CH_EN`` is set.
Histogram (4)       28     572    Each FIFO entry loads when a record is written to it, and
                                  the RAM address when a record is taken or a ring access is
                                  granted. A ring request loads its address and direction,
                                  and the hold register loads on a request and at the capture
                                  of the read data.
Restorer (2)        2      48     The average, in channels 1 and 3, which loads when it
                                  accumulates and while the restorer is disabled.
Channel (4)         4      68     The revolution index, which counts until it saturates and
                                  restarts at a marker, on the free clock.
Timebase            1      32     The marker count, at a marker or a clear, on the free
                                  clock.
Separator           136    3,367  Each queue entry loads when an event is written to it.
                                  Each stage copies the event of the stage before when the
                                  frame advances, one group a stage. The
                                  working registers load in the steps that the RTL gives them,
                                  such as the samples in steps 1 to 5, each template slot in
                                  the step that forms its product and the record in steps 5
                                  and 6.
Hit merge           85     2,665  Each entry of the channel, separator and output FIFOs loads
                                  when a record is written to it. The port
                                  register loads when the port takes a record, the skid
                                  buffer when a record leaves the output FIFO while the port
                                  holds one, and the arbiter's priority and the output write
                                  pointer on each move.
All                 324    8,152
==================  =====  =====  ===========================================================

SRAM ports
^^^^^^^^^^

Each SRAM wrapper gates the clock of each macro port with that port's
select (``u_port0_gate`` and ``u_port1_gate``, each a ``fex_clock_gate`` on
the free clock), so the port sees an edge only in the cycles in which it is
selected. The kit's Liberty charges a deselected edge like an access, and
33.0 mW of the macros' 33.2 mW of Liberty power in the metal revision's
workload were on their clock pins (record Power and held registers of the
metal revision, section SRAMs by port). In test mode the selects are held
inactive as before, and ``scan_en`` opens the gates while shifting. Each
gate stands between the clock tree and its macro's clock pin, and the tree
balances it against the ungated leaves (integration notes, section Clocks
and resets).

The selected shares below are those of the metal revision's workload
window in that record. This revision has the same function, so we expect
the same shares, but they are an estimate until its own run measures them.
The savings are the record's estimate by the Liberty. They show in the
sign-off figure because the Liberty charges deselected edges, and how much a
real macro spends on such an edge is not known from the kit.

==================  ====  ==========================================  ==============  ===============
RAM                 Port  Select                                      Selected        Saving (mW,
                                                                      (estimate)      estimate)
==================  ====  ==========================================  ==============  ===============
Histogram (4)       0     the histogram's RAM select (read or write)  24.7 to 25.3%   6.63
Histogram (4)       1     tied inactive, the port is not used         never           8.84
Window (4)          0     the window writer's write, every second     50.0%           3.07
                          sample while ``CH_EN`` is set
Window (4)          1     the separator's window read of the channel  6.4 to 7.9%     5.70
Template            0     the separator's port 0 select (pass 1 and   23.1%           1.18
                          ring accesses)
Template            1     the separator's port 1 select (pass 2)      23.1%           1.18
All nine                                                                              26.6
==================  ====  ==========================================  ==============  ===============

The window writer selects port 0 only in every second cycle, because it
writes two samples a word. The plan took these ports to load in every
cycle, and they are gated like the others.

Estimated saving
^^^^^^^^^^^^^^^^

The estimate was made on the revision's first synthesis, whose groups held
at most 16 bits (581 gates, 577 of them counted below). The revision as
built holds up to 32 bits a gate and has 324 gates, so the gates' own
clock pins take less than counted here. The measured figure follows the
estimate.

The estimate below takes the clock-pin energy of each cell from the kit's
Liberty (``sky130_fd_sc_hd__tt_025C_1v80``) at a clock transition of 0.12
ns, as the internal energy of a rising and a falling edge plus the pin's
capacitance charged at 1.8 V. The flops are counted as the scan flops that
the layout makes of them.

==========================  =============  =============  ==============  ==============
Cell                        Internal (pJ)  Pin (fF)       Per cycle (pJ)  At 80 MHz (uW)
==========================  =============  =============  ==============  ==============
``sdfxtp_1`` clock pin      0.0398         1.78           0.0456          3.65
``sdfrtp_1`` clock pin      0.0473         2.44           0.0552          4.42
``sdlclkp_4`` clock pin     0.0273         4.28           0.0412          3.30
``sdlclkp_4`` output, open  0.053          16 to 52 load  0.053           4.2
==========================  =============  =============  ==============  ==============

Before, every flop of a group takes each edge that its unit's gate lets
through. After, the group gate's clock pin takes those edges, while the
flops and the gate's output take only the edges in which the group loads.
The share of cycles that each unit's gate is open comes from the metal
revision's workload (front gates always, separator 85%, hit merge 82%,
histograms 45%, in the record's section Power by unit). The share in which a
group loads follows from its enable in the RTL at the workload's rates, 133
hits per channel in 1000 cycles and 0.058 separator events a cycle, the
latter from the template ports' selected share. The leaf buffers of the
clock tree and the multiplexers that synthesis removed are not counted.
Every figure in this table is an estimate.

In the table, the groups that load once a hit are those of steps 1, 2 and
8, of the hit's start and of the first maximum. Those that load while the
hit is collected are the peak, the sum, the remainders and the pile-up
product.

=========================================  =====  =====  ===========  ======  ======  ======
Register groups (mW at tt, estimate)       Flops  Gates  Loads        Before  After   Saving
=========================================  =====  =====  ===========  ======  ======  ======
Hit finders, once a hit                    784    60     13%          2.86    0.61    2.25
Hit finders, while collecting              368    28     40 to 100%   1.34    1.23    0.11
Hit finders, sample and restart index      136    16     100% and 0%  0.51    0.35    0.16
Channels, revolution index                 68     8      100%         0.26    0.32    -0.06
Timebase, marker count                     32     2      about 0%     0.14    0.01    0.13
Histograms                                 572    48     0 to 15%     0.95    0.15    0.80
Separator, queue entries                   1,280  80     0.4%         3.97    0.24    3.73
Separator, stage copies                    959    62     5.8%         2.98    0.39    2.58
Separator, working registers               1,128  104    0 to 35%     3.50    0.89    2.61
Hit merge, FIFO entries                    2,528  160    1.5 to 3.7%  7.56    0.72    6.84
Hit merge, port register and skid buffer   137    9      59% and 0%   0.41    0.20    0.22
Restorers, average (channels 1 and 2)      48     4      not known
All but the restorers                      7,992  577                 24.48   5.11    19.37
=========================================  =====  =====  ===========  ======  ======  ======

The group gates should thus save about 19 mW of standard-cell power, most
of it in the FIFO and queue entries, which load rarely. Groups that load in
nearly every cycle, such as the revolution index, cost a little. The SRAM
port gates add about 26.5 mW, their own clock pins and outputs taken off
the 26.6 mW above. Together the estimate would bring the metal revision's
151.6 mW to about 106 mW.

The revision's whole sign-off run (``lpwhole1``) measured 98.6 mW: 56.0 mW
of standard cells against the metal revision's 82.4 mW, and 6.6 mW of the
SRAMs' Liberty power against 33.2 mW (record Layout of the low-power
revision). The SRAM ports saved what the estimate gave. The standard cells
saved 26.4 mW against the estimated 19.4 mW, because the multiplexers that
the gates replace no longer switch and the gated registers' outputs and
the logic behind them move less. Setup at ss is +0.603 ns against the goal
of +0.20 ns, and the worst gate enable has +1.42 ns.

Speed grade
~~~~~~~~~~~

Revision 5 is the low-power revision at 100 MHz, for a 100 MSPS ADC with
the same interface. It has revision 4's function and clock gates and reads 5
in the revision field of ``ID``. It is the final revision's sources with the
restart, low-power and ``eco/fast.patch`` patches applied to a copy (``make
fast-src``), synthesized at 10.0 ns with revision 4's gating options and laid
out anew in the base revision's outline, pins, macro places, grid, spare
groups and reset tree plan. Every cycle of this document holds for it. A
latency in ns is 0.8 times revision 4's, since no register was added.

Its constraints (``constraints/func_fast.sdc``) are the functional
constraints with ``clk`` at 10.0 ns and the two crossing bounds, which are one
core period, at 10.0 ns. The port budgets keep their figures in ns (samples
5.6, hit stream and ready 5.0, ring 20), because the ADC's output delay and
the board's flight times do not shrink with the clock, and ``ring_clk`` and
scan shift stay at 20 MHz. Synthesis reads ``constraints/func_gating_fast.sdc``
for the same reason as in revision 4.

Synthesis at 10.0 ns closed what the plan expected to restructure. The
tracker's update became a carry-lookahead chain after one full adder, and at
placement every loop and fixed span kept at least +1.0 ns with ideal
clocks (record Revision 4 at 10.0 ns). No prefix adder, histogram read
register or enable copy was therefore written, and the histogram keeps its
half-cycle read-increment-write and its timing (section Histogram). The
netlist has 54,211 cells, 3,300 more than revision 4's, mostly faster
adders and buffers.

The layout places every inferred gate at the centre of its registers and
each SRAM port's gate at its macro's clock pin before the tree is built, and
builds the tree from ``clkbuf_8`` and ``clkbuf_16`` alone. Its ECO repairs
the limits, then timing on the routed design in small routed steps, then
the limits again, routes detours anew and repairs timing once more in
small steps (record Layout of the speed grade). The table's figures are
those of the layouts rebuilt after the RTL corrections, from their whole
sign-off runs and the own checks (record Corrections to the released RTL).

==========================================  ===============================  ===============================
Figure                                      Revision 4 at 12.5 ns            Revision 5 at 10.0 ns
==========================================  ===============================  ===============================
setup at ss, goal +0.20 ns                  +0.428 ns                        +0.261 ns
hold at ff                                  +0.056 ns                        +0.026 ns
worst gate enable at ss                     +1.386 ns                        +0.259 ns
workload power at tt, bound 130 mW          98.8 mW                          117.0 mW
clock skew at ss / tt / ff, own check       0.778 / 0.417 / 0.273 ns         0.892 / 0.476 / 0.300 ns
idle over workload, standard cells          6.12%                            6.34%
utilization, routed                         50.53%                           51.49%
sustained hits per channel per 1000 cycles  133                              133
==========================================  ===============================  ===============================

The bench and its cases plan ring accesses in sample lines. Revision 5's
copy of the bench counts those plans in ring cycles at its own period, and
its enable and restart cases come from the generator with the core period
as a parameter, so every bench, gate-level, coverage and mutant run of
revision 5 runs at 10.0 ns on its own case set, with revision 4's bars (run
``fwhole4``, record The bench at 10.0 ns).

The clock's skew at ss misses its bound of 0.50 ns, 5% of the period, while
tt and ff meet it. Most registers stand behind two gates, so the tree takes
4.1 to 4.9 ns at ss, and its routed branches come later than the tree's
estimate by unequal amounts (review row F9). Sign-off's setup and hold
checks include that skew. A netlist step that folds every group gate behind
a unit gate into one gate on the unit's clock, with four trees built on it,
was tried and not taken: the best routed tree came to 0.528 ns at ss with
1.5 ns more insertion delay, and its folded enables lost the setup goal
(record Layout of the speed grade, section One gate level; review rows G3
to G5).

256-bin derivative
~~~~~~~~~~~~~~~~~~

The 256-bin derivative has the low-power revision's function and clock gates
with 256 bins in each histogram, so each histogram is a 256 x 32 SRAM
(``fex_sram_256x32``) and the block holds nine SRAMs of one kind. It reads 6
in the revision field of ``ID``. Its top module is ``hawaiite_fex_h256``,
with the ports of ``hawaiite_fex``, and its sources are the final revision's
with the restart, low-power and ``eco/h256.patch`` patches applied to a copy
(``make h256-src``).

A record adds one to bin min(255, *time* >> ``SHIFT``) of its channel, on an
8-bit address, and the update and its timing are those of section
Histogram. The channels keep their stride of 0x200 addresses, so bin *b* of
channel *N* stays at ``0x1000 + 0x200 * N + b`` and the upper half of each
stride holds no bin. A read, a read that clears and a write at *b* = 256 to
511 are answered NO_REGISTER with read data 0 by the address decode. They
reach no SRAM and change no bin (interface document, section Histograms).

With *x* = *time* >> ``SHIFT``, a case whose records all have small *x*, or
very large ones, cannot tell the limit of 255 from a wrong one. The base
revision's limit of 511 kept on the 8-bit address counts a record at
256 <= *x* <= 510 in bin *x* - 256 and one at *x* >= 512 in bin 255. A limit
that starts above 256 counts *x* = 256 in bin 0, and a limit value of 254
moves the clamped records one bin down. A record at *x* = 300, for example,
belongs in bin 255 and lands in bin 44 with the old limit. The derivative's
histogram case therefore holds, on each channel, records at *x* = 254, 255
and 256, one between 257 and 510 and one at 512 or more, and the two records
of a separated pile-up, which reach bin 255 within four cycles. At ``SHIFT``
8 a bin spans four samples, so the records at 254, 255 and 256 are singles
placed in three long revolutions after the periodic ones. The last of these
revolutions goes on with a train of hits at the finder's full rate, and all
of its records land in bin 255. While the train runs, the bench reads bin
255 of each channel, reads it with ``HIST_READ_CLEAR`` set and writes it.
Earlier in the case it makes the same three accesses at bins 256 and 511 of
each channel while hits are counted. Those must answer NO_REGISTER with data
0 and leave the listed bins at their counts. The bench takes the bin count
from the revision in ``ID``, and all runs of revision 4 pass on the
derivative with this case set.

The derivative keeps the three rows, the pin sides and the pins' order on
every edge, but its outline is sized from its logic channels and not from an
overall utilization. The middle row's four windows, their 60 um gaps and the
west strip fix the width, as in the base: 4 x (479.78 + 60) + 218.2 um gives
a core 2377.28 um wide. The streets fix the height. Revision 4's placement
held about 205,000 um2 of cells in street 1 and 154,000 um2 in street 2. At
no more than 50% placed these need rows of about 173 and 130 um, or 181 and
138 um with the halos, and streets of 170 and 168 um already overflowed by
8,239 to 11,232 tracks in the base's floorplan-alternative run. The
derivative therefore keeps the base's channels: street 2 147.6 um, and
street 1 195.9 um under the template RAM, which still stands 21.6 um below
the core's top edge for the rows that capture its second port. With every
RAM 397.5 um high, the histograms of the edge rows are 19 um lower than the
base's, so street 1 is 216.6 um at the histograms. On the SRAM grid this
gives a die of 2397.40 x 1584.88 um (3,799,591 um2, 1.513:1), 0.85% under
the base's, with the north-west pocket 897.9 um and the south-west pocket
1402.7 um wide. The outline's settings are in ``flow/outline_h256.tcl``. A
smaller outline with street 1 sized for 50% of the derivative's own cells
there (168.3 um under the template) placed and routed as well, but its die
of 1.539:1 is outside the 3:2 outline, so it was not taken (layout record
of the derivative). 44% is the base's utilization, not a target of the
derivative, whose utilization is reported as measured.

Power grid
~~~~~~~~~~

The grid has met1 rails under the cell rows, met4 vertical straps 1.6 um
wide at a 100 um pitch over the logic, and met5 horizontal straps 3.2 um
wide at a 100 um pitch over the whole die. The SRAMs' supply rings on met4
are joined to the met5 straps. The grid of the chip feeds the block at both
ends of each met5 strap on the west and east edges, 32 points on each of
VPWR and VGND, and the IR-drop check is fed there. A short VGND piece of
met5 over the template RAM reaches neither edge and is fed through the grid
below it.

Power
-----

Clock gates sit near the root of each gated domain: one for each channel's
front end (its enable), each histogram (busy), the separator (busy), the hit
merge (not empty) and each register group (write). In idle (beam off,
channels disabled, clocks running) only the timebase, the synchronizers, the
handshake and the ring node run. The idle standard-cell power, clock tree
included, must be at most 15% of the sustained workload's.
