Interface
=========

``hawaiite_fex`` takes a 14-bit sample on each of its four channels every
cycle, sends hit records on a valid/ready stream, and is configured and read
through an 8-bit register ring. Its ports and registers are described here
in enough detail to verify the block. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be
free. The processing itself (filters, hit finder, separator) is defined bit
for bit in the specification, section Processing.

Ports
-----

All core-side ports are timed against ``clk`` and all ring ports against
``ring_clk``. Each input is captured in a register before it is used, and
each output comes from a register.

=========================  =====  ===========  ===========================================
Port                       Dir    Clock        Function
=========================  =====  ===========  ===========================================
``clk``                    in     .            core clock, 80 MHz (12.5 ns), 100 MHz (10.0 ns) in revision 5
``rst_n``                  in     async        core reset, active low
``adc_ch0_data[13:0]``     in     clk          channel 0 sample, unsigned, one per cycle
``adc_ch1_data[13:0]``     in     clk          channel 1 sample
``adc_ch2_data[13:0]``     in     clk          channel 2 sample
``adc_ch3_data[13:0]``     in     clk          channel 3 sample
``hit_data[63:0]``         out    clk          hit record (section Hit record)
``hit_valid``              out    clk          ``hit_data`` holds a record
``hit_ready``              in     clk          the receiver takes the record
``rev_marker``             in     async        revolution marker of the storage ring
``ring_clk``               in     .            register ring clock, 20 MHz (50 ns)
``ring_rst_n``             in     async        ring reset, active low
``ring_in_data[7:0]``      in     ring_clk     ring byte from the upstream node
``ring_in_frame``          in     ring_clk     ``ring_in_data`` belongs to a frame
``ring_out_data[7:0]``     out    ring_clk     ring byte to the downstream node
``ring_out_frame``         out    ring_clk     ``ring_out_data`` belongs to a frame
``test_mode``              in     static       test mode: raw resets, SRAMs deselected
``scan_en``                in     clk          scan shift enable
``scan_in[7:0]``           in     clk          scan chain inputs
``scan_out[7:0]``          out    clk          scan chain outputs
=========================  =====  ===========  ===========================================

``test_mode`` and ``scan_en`` are held low in normal operation. ``scan_out``
is driven low until the chains are stitched in the layout.

Hit stream
----------

A record is transferred at a rising edge of ``clk`` at which both
``hit_valid`` and ``hit_ready`` are high. Once ``hit_valid`` is high it
stays high, with ``hit_data`` unchanged, until the record is taken. Because
``hit_valid`` does not depend on ``hit_ready`` in the same cycle, the
receiver may hold ``hit_ready`` low for any time. Records then wait in the
output FIFO of the block and, once that fills, later records are dropped and
counted (section Record loss). With ``hit_ready`` low, the block holds 22
records of one channel (its input FIFO of 4, the output FIFO of 16, the skid
buffer and the port register) before it drops one, and once ``hit_ready`` is
high again the waiting records leave at one a cycle. The sample inputs are
never stalled.

Hit record
~~~~~~~~~~

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
63:62      channel    channel number, 0 to 3
61:60      kind       0 single pulse, 1 earlier pulse of a separated pile-up,
                      2 later pulse of a separated pile-up, 3 pile-up that was
                      not separated (separator disabled)
59         lost       a record of this channel was lost since the previous
                      record of this channel entered the hit merge
58:43      amplitude  pulse amplitude in filter counts, unsigned
42:23      integral   pulse integral in filter counts, unsigned, saturated: *I*
                      for kind 0, *I_P* or its share for kinds 1 to 3
                      (specification, sections Hit finder and Separator)
22:0       time       time since the newest revolution marker at or before
                      the pulse, in 1/64 sample, at most 64 x 131,071 + 63
                      (section Revolution marker)
=========  =========  ==========================================================

For example a single pulse on channel 2 of amplitude 1,000, integral 4,300 and
time 5,000.25 samples is ``0x801F_4008_6604_E210`` (channel 2, kind 0, lost 0,
amplitude 0x03E8, integral 0x010CC, time 320,016).

Record order
~~~~~~~~~~~~

Records of one channel come from two sources. Singles (kind 0) and
unseparated pile-ups (kind 3) come straight from the hit finder of the
channel. Separated pile-ups (kinds 1 and 2) come later, from the shared
separator, always as an earlier record and then its later record. Within
each source the records of a channel leave in the order of their pulses. The
order between the two sources, and between channels, is free.

Record loss
~~~~~~~~~~~

A record is lost when the separator's event queue is full (the pile-up is
dropped whole) or when the hit merge has no room for it. The loss is counted
in ``CH_DROP_COUNT`` of the channel (a dropped pile-up counts two) and sets
the ``lost`` bit of the next record of that channel that enters the hit
merge. Losses do not change other records, and the histogram still counts
each record that the hit finder and separator produced, unless its input is
full (``CH_HIST_DROP``).

Revolution marker
-----------------

``rev_marker`` is asynchronous. Each high and each low phase must last at
least 14 ns, or the marker may be missed. At 80 MHz that is one core period
plus the synchronizer's setup and hold. The 100 MHz grade keeps the same
minimum, so that a board drives one marker for both grades, and a revision 5
part run at 80 MHz still takes it. A rising edge starts a new revolution.

The sample timebase is defined at the sample inputs. Let edge *k* be the
first rising edge of ``clk`` at which the synchronizer samples ``rev_marker``
high after sampling it low at edge *k-1*. The sample captured from
``adc_chN_data`` at edge *k+4* then has revolution index 0, the next has 1,
and so on up to 131,071, where the index stops. After a core reset every
sample has index 131,071 until the first marker. A marker is counted, and
starts a revolution, only when its edge *k* is the edge at which the core
leaves reset or a later one. ``REV_COUNT`` counts the markers.

The time of a record counts from the newest marker at or before the crossing
of the pulse. It is 64 times the revolution index of the sample just before
the crossing, plus the fraction of a sample at the crossing, in 1/64
(specification, section Hit finder). A pulse that crosses after a marker
therefore counts from that marker, even when its event began before it, and
the two pulses of a separated pile-up may count from different markers. The
time travels with the record, and a wait in the separator queue does not
change it.

Register ring
-------------

The register ring is an 8-bit daisy chain on ``ring_clk``. A frame is eight
bytes on eight consecutive cycles with ``ring_in_frame`` high, and frames
are separated by at least one idle cycle. The ring master keeps at most one
request outstanding on the whole ring and waits for its response.

==========  =========================================================
Byte        Request frame
==========  =========================================================
0           hop count
1           command: bit 7 = 0 (request), bit 0 = 1 write, 0 read
2, 3        register address, high byte first
4 to 7      write data, high byte first (ignored for reads)
==========  =========================================================

A request with a hop count other than 0 is passed on with the count lowered
by one. A response (command bit 7 set) is passed on unchanged. Passing on
takes three cycles, and a byte captured at edge *e* appears on ``ring_out``
from edge *e+2*. A request with hop count 0 is taken by this block, and its
response leaves on ``ring_out`` once the access has finished and the pass-on
path has been idle for a cycle.

==========  =========================================================
Byte        Response frame
==========  =========================================================
0           0
1           bit 7 = 1, bits 2:1 outcome, bit 0 copied from the request
2, 3        register address of the request
4 to 7      read data, high byte first (0 for writes and refusals)
==========  =========================================================

=======  ===============  ==================================================
Outcome  Name             Meaning
=======  ===============  ==================================================
0        DONE             the access was made
1        CORE_IN_RESET    the core was in reset, nothing was accessed
2        NO_REGISTER      no register at that address, nothing was accessed
3        REFUSED          template access while the separator is enabled
=======  ===============  ==================================================

A frame that ends before its eighth byte is dropped by the node that it
addresses, and a node passes on what has arrived of a frame for another
node. A request with hop count 0 that arrives while the previous one is still
being served is dropped without a response. When ``ring_out`` is idle both
outputs are low.

A ring access crosses into the core by a four-phase handshake, and takes
about 1.5 us from the last request byte to the first response byte. The core
serves it between its other work, and a histogram access therefore waits for
a cycle in which the histogram has no hit to count. Most of that time is the
ring's. The core's part is counted in core cycles, so it is shorter in the
100 MHz grade:

============================================  ===========  ==============  =============
Core's part of an access                      Core cycles  80 MHz          100 MHz
============================================  ===========  ==============  =============
request synchronized                          2            25 ns           20 ns
register access, then to the acknowledge      3            37.5 ns         30 ns
NO_REGISTER or REFUSED, to the acknowledge    3            37.5 ns         30 ns
CORE_IN_RESET, to the acknowledge             2            25 ns           20 ns
histogram or template access, nothing waits   7 or 8       87.5 or 100 ns  70 or 80 ns
template access, *W* cycles for port 0        7+W or 8+W   up to 150 ns    up to 120 ns
request low to acknowledge low                3            37.5 ns         30 ns
============================================  ===========  ==============  =============

The cycle counts were measured in simulation on revision 5's RTL, in the
workload and template runs at both periods (``make ring-core-cycles``). A histogram access that meets
records waits until the histogram has none. A template access that meets a
separator still draining its queue waits *W* of 0 to 4 cycles for the
template RAM, by the step of the separator's frame (specification, section
Template), and the pileup run checks the ring cycle of every such answer.
On the ring side, the request reaches the core's synchronizer at the third
ring edge after the one that captures the last request byte, and the first
response byte leaves at the third ring edge after the one that first samples
the acknowledge, when ``ring_out`` is idle.

Register map
------------

Addresses count 32-bit registers. Unused bits read 0 and writes to them are
ignored. Writes to read-only registers are ignored and answered DONE, except
for the counters, which a write clears. An event that meets the write that
clears its counter is counted once, before the clear or after it. All fields
reset to the default shown on a core reset.

Global registers
~~~~~~~~~~~~~~~~

=======  ================  ====  =========================================================
Address  Name              Type  Fields (default)
=======  ================  ====  =========================================================
0x0000   ID                RO    31:16 0x4658, 11:8 FIR_TAPS, 7:0 revision (0x01 to 0x06)
0x0001   CTRL              RW    3:0 CH_EN (0), 4 SEP_EN (0), 5 HIST_READ_CLEAR (0)
0x0002   SEP_CFG           RW    0 TWO_PASS (1)
0x0003   SEP_KINV          RW    11:0 KINV (0x400), 4096/k_P, with k_P the I_P/A of a
                                 single pulse: K/16 when the pulse is at or below
                                 THRESHOLD by s[8], else read from kind-3 records of
                                 single pulses (specification, section Separator)
0x0004   HIST_CFG          RW    3:0 SHIFT (6)
0x0005   REV_COUNT         RO    31:0 markers since reset, write clears
0x0006   STATUS            RO    0 SEP_BUSY, the separator holds an event (queued or in
                                 its stages); 1 MERGE_BUSY, the hit merge holds a record
                                 (in a FIFO, the skid buffer or the port)
=======  ================  ====  =========================================================

Channel registers
~~~~~~~~~~~~~~~~~

Channel *N* has its registers at ``0x0100 + 0x40 * N`` plus the offset below.

======  =================  ====  =========================================================
Offset  Name               Type  Fields (default)
======  =================  ====  =========================================================
0x00    CH_BASELINE        RW    3:0 UP_SHIFT (8), 11:8 DOWN_SHIFT (2)
0x01    CH_PZ_A            RW    9:0 pole coefficient a, unsigned, 1/1024 (0)
0x02    CH_PZ_C            RW    9:0 zero coefficient c, unsigned, 1/1024 (0)
0x03    CH_FIR_H0          RW    11:0 outer tap, signed, 1/1024 (0)
0x04    CH_FIR_H1          RW    11:0 next tap (0), the centre tap when FIR_TAPS is 3
0x05    CH_FIR_H2          RW    11:0 next tap (0), the centre tap when FIR_TAPS is 5
0x06    CH_FIR_H3          RW    11:0 centre tap when FIR_TAPS is 7
0x07    CH_THRESHOLD       RW    14:0 hit threshold, unsigned (0x7FFF)
0x08    CH_PILEUP          RW    7:0 K, 15:8 KTOL, both 1/16 (K 0x40, KTOL 0x08)
0x09    CH_BASELINE_VALUE  RO    13:0 tracked baseline, whole counts
0x0A    CH_HIT_COUNT       RO    31:0 hits found, pile-ups included, write clears
0x0B    CH_DROP_COUNT      RO    15:0 records lost, saturating, write clears
0x0C    CH_HIST_DROP       RO    15:0 records the histogram missed, saturating, write clears
0x10    CH_RESTORE         RW    0 ENABLE (0), 7:4 SHIFT (6); final revision only
0x11    CH_RESTORE_HOLD    RW    9:0 HOLDOFF, samples (32); final revision only
0x12    CH_RESTORE_VALUE   RO    15:0 R >> 8, the subtracted baseline, signed; final revision only
======  =================  ====  =========================================================

While a channel runs, a write to its registers at offsets 0x00 to 0x08 acts
from one sample on, taken between 8 core cycles before the write reaches the
core and 16 after. Which sample is not fixed. Each hit start is decided with
one ``CH_THRESHOLD``, and each pile-up test with one value of ``CH_PILEUP``.

The FIR has (FIR_TAPS + 1) / 2 coefficient registers starting at ``CH_FIR_H0``,
and the last of them is the centre tap, whose default is 0x400 (unity). With
3 taps ``CH_FIR_H2`` and ``CH_FIR_H3`` answer NO_REGISTER, and with 5 taps
``CH_FIR_H3`` does. Offsets 0x10 to 0x17 belong to the baseline
restorer (specification, section Baseline restorer). In the base revision all
eight answer NO_REGISTER, and in the final, metal and low-power revisions
0x13 to 0x17 do. The revisions differ at the ports in nothing and in the register map only
in these offsets, the revision in ``ID`` and the histograms of the 256-bin
derivative (section Histograms). ``ID`` reads 0x01 in the base
revision, 0x02 in the final revision, 0x03 in the metal revision, 0x04
in the low-power revision, 0x05 in its 100 MHz grade and 0x06 in the 256-bin
derivative. Software tells them apart by that field alone. The low-power
revision and its 100 MHz grade behave exactly as the metal revision at every
port and register, counted in core cycles, and the 256-bin derivative behaves
as the low-power revision but for its histograms.

Histograms
~~~~~~~~~~

Bin *b* (0 to 511) of the histogram of channel *N* is at ``0x1000 + 0x200 *
N + b``. A read returns the count of the bin. With ``CTRL.HIST_READ_CLEAR``
set, the read also clears the bin in the same slot, which avoids losing a
hit between the read and the clear. A write sets the bin to the written
value. The bin of a record is its time shifted right by ``HIST_CFG.SHIFT``,
limited to 511. A record counted while ``HIST_CFG.SHIFT`` changes goes to its
bin under the old or the new ``SHIFT``, once.

When a ring access and a hit meet on one bin, the two are served one after
the other in some order, and the order is free. A read returns the count
with or without that hit. A read that clears either returns the hit in its
count or leaves it in the bin. A write either replaces the count including
the hit or is followed by the increment for the hit. No hit is counted twice
or lost.

In the 256-bin derivative each histogram has bins 0 to 255 at the same
addresses, and the bin of a record is limited to 255. The upper half of each
channel's 0x200 addresses, *b* = 256 to 511, holds no bin. An access there is
answered from the address decode, without a histogram cycle, so it waits for
no hit:

=======================================  ===========  =========  ============
Access at ``0x1000 + 0x200 * N + b``     Outcome      Read data  Bins changed
=======================================  ===========  =========  ============
read                                     NO_REGISTER  0          none
read with ``CTRL.HIST_READ_CLEAR`` set   NO_REGISTER  0          none
write                                    NO_REGISTER  0          none
=======================================  ===========  =========  ============

Channel enable
~~~~~~~~~~~~~~

A ``CTRL`` write changes ``CH_EN`` at the first core edge after its
acknowledge rises. A channel that it stops takes its last sample at that
edge, and one that it starts takes its first sample at the next. A hit whose
record or event is not presented while the bit is still set is discarded, and
the histogram and the hit stream do not see it, although ``CH_HIT_COUNT`` may
have counted it (specification, section Processing, gives both cycles). A
record that has left is delivered as usual. While a channel is stopped,
``CH_BASELINE_VALUE`` and ``CH_RESTORE_VALUE`` show *B* and *R* before the
step of the last sample taken, which the pipeline still holds. A write that
sets the bit again starts the channel with a cleared hit finder, which takes
no hit in its first 16 samples (specification, section Processing). Nothing
that the hit finder held is therefore completed or sent afterwards, and
events that the channel presented before the stop are separated and sent as
usual. A hit that starts in the last 8 samples before the stop is never
found, so it sends no record and is not counted after the restart.

With the restorer enabled, the metal and low-power revisions keep every
sample taken before the stop out of the restorer's average. The first 23 samples after
the write that sets the bit each load the hold-off count as a hit would. The
average therefore takes no step from the first sample after the restart
until sample 31 + ``HOLDOFF`` at the earliest (counting the first sample as
1), and then follows the baseline that the new samples show. This holds for every
``HOLDOFF`` and for the first write that sets the bit after a reset. The
final revision takes the samples held in the restorer's delay line into the
average as soon as its count has run out (specification, section Baseline
restorer).

Template table
~~~~~~~~~~~~~~

The pulse template of the separator has 512 signed 16-bit points, stored two
to a word at ``0x2000`` to ``0x20FF`` (specification, section Template). It
is read and written through the ring only while ``CTRL.SEP_EN`` is 0. An
access while the separator is enabled is answered REFUSED and changes
nothing. While the separator still drains its queue after ``SEP_EN`` is
cleared, an access waits up to 4 core cycles (50 ns at 80 MHz, 40 ns at
100 MHz) for the template RAM.
Its response then leaves at most one ring cycle later than with the
separator idle. Pass 2 reads the RAM's second port without waiting, and the
SRAM macro does not define a word that its second port reads in the cycle in
which its first port writes that word. A template word that an event in the
separator may read must therefore be written while ``STATUS.SEP_BUSY`` is 0.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. A domain leaves reset at the second rising
edge of its clock after the reset pin rises, and its ports accept transfers
from the next edge on. With ``test_mode`` high the raw reset pins reach the
flops directly.

``rst_n`` alone resets the core. All registers return to their defaults,
which disables the channels and the separator. Records in flight are lost and
``hit_valid`` is low from the assertion on. Samples are ignored. The SRAM
contents (histograms, windows and template) are kept. The SRAMs power up with
arbitrary contents, so the histograms and the template must be written before
they are used. The ring keeps running, and a request that reaches the core
while it is in reset is answered CORE_IN_RESET. An access that the core had
started when the reset came is also answered CORE_IN_RESET, and a write that
it made may or may not have reached an SRAM.

``ring_rst_n`` alone resets the ring node. ``ring_out`` goes idle at once and
a frame that was being received or sent is dropped. An access already handed
to the core completes there, and its response is lost. The core is not
affected.

After either reset the handshake between the two domains starts clean. Each
side waits until it sees the other side idle before it starts a transfer. A
response from before the reset is therefore not taken as the answer to a new
request.
