Idle ratio from defined register starts
=======================================

The idle ratio check (``make idle-ratio``) simulates the routed netlist of
the whole3 layout at zero delay, records the net activity of two windows of
the bench and feeds it to the power analysis at tt, SRAMs left out and the
clock tree counted. The workload window runs from 420,629 to 534,400 ns of
``+test=workload`` and the idle window (beam off, channels disabled, clocks
running) from 6,529 to 306,525 ns of ``+test=idle``. All runs below used
the layout and bench of ``4f6478d``.

Cause
-----

Whole3 gave 4.57%, but its simulation started all registers unknown. Of the
81,099 nets of the DEF, 38,428 stayed unknown through the whole idle window,
and in the workload window 1,944 stayed unknown throughout and 38,812 for
part of it (7% of the window on average, a median of 0.9%). Counted over all
nets of the activity file, SRAM internals included, these are the 39,420 and
41,668 of the whole3 record. Because the activity file counts only
transitions between 0 and 1, an unknown net and the cells it feeds add
nothing while it is unknown. By the cell that drives them:

=================================  ==================  ====================
Driver                             Idle, throughout    Workload, throughout
                                                       / part
=================================  ==================  ====================
Flops without reset (sdfxtp)       8,046               168 / 7,761
SRAM read ports                    576                 384 / 192
Outputs ``hit_data``               69                  0 / 69
Logic fed by the above             29,737              1,392 / 30,790
=================================  ==================  ====================

No clock gate, lock-up latch or flop with a reset was unknown, and the scan
muxes inside the flops see ``scan_en`` low. The flops are the datapath
registers behind clock gates that stay closed in idle. The SRAM outputs are
unknown because the SRAM model of the kit drives a read port to X 1 ns after
each rising clock edge until the next read lands 3 ns after the falling
edge, and keeps it there on a port that is clocked but not selected.

Fix
---

The power runs now start each flop and latch of the kit cells from a seeded
random value (seed 1, ``POWER_SEED``) and all other registers and memory
words from 0, with the start options of the simulator (``SIM_START`` in
``tools/``). The SRAMs take models of our own (``scripts/sram_activity.v``)
with the kit's pins and timing, whose read ports keep their last word until
the next read. Nothing in the design changed. ``scripts/saif_pins.py`` now
counts the DEF nets that are unknown for any part of a window and fails
above ``UNKNOWN_NET_LIMIT``, which is 0. With defined starts no net is
unknown in either window, and an unknown net hides toggles. It is therefore
a fault to find rather than a margin. The new bad input of ``make
idle-ratio-negative`` records the idle window as before, from unknown
registers on the kit's SRAM models, and fails::

    activity FAIL: 38428 of 81099 nets are unknown in the window, 38428 of
    them throughout (limit 0), such as _000001_, _000002_, _000003_, _000004_

The fixed runs report::

    activity workload: 420629 to 534400 ns, 81099 nets of which 59086 toggle, ...
        0 unknown throughout and 0 for part of the window
    activity idle: 6529 to 306525 ns, 81099 nets of which 512 toggle, ...
        0 unknown throughout and 0 for part of the window
    idle over workload, standard cells: 4.54% (limit 15%)

Figures before and after (mW at tt, standard cells)
---------------------------------------------------

==============================  ==============  ==============  ==============
Figure                          Whole3          Start seed 1    Start seed 2
==============================  ==============  ==============  ==============
Unknown nets, workload          1,944 + 38,812  0               0
Unknown nets, idle              38,428          0               0
Toggling nets, workload         54,751          59,086          58,946
Toggling nets, idle             512             512             512
Workload, sequential            34.691          34.719          34.719
Workload, combinational         15.942          16.373          16.363
Workload, clock tree            22.272          22.272
Workload, standard cells        72.906          73.364          73.354
Idle, standard cells            3.330           3.330           3.330
Idle, clock tree                2.314           2.314           2.314
Idle over workload              4.57%           4.54%           4.54%
==============================  ==============  ==============  ==============

The unknown nets hid 0.46 mW of the workload and nothing of idle. In idle
the unknown registers sit behind closed clock gates. On silicon they
therefore hold whatever value they powered up with, and their fan-out is
static, as the unchanged 512 toggling nets confirm. The ratio stays far
below the specification's 15%.

Sign-off's power check
----------------------

``signoff run signoff/hawaiite_fex.toml --only power --out
build/signoff/power1`` ran the same workload window in Verilator on the
final netlist, from random register and memory starts (seed 1), at
tt_025C_1v80 in the functional mode, with parasitics extracted with the
nominal rules. It annotates all pins (287,656, the clock pins included) and
leaves glitches out::

    PASS  power        4 of 4 items passed, 291 s
        note: activity comes from a run without cell delays, so glitch power is left out
        note: activity is counted from 420629 to 534400 ns of the run's 564638
    figures: power_mw=143.46

Its 143.46 mW are 74.28 mW of standard cells (sequential 34.74,
combinational 17.26, clock 22.27), 33.19 mW from the Liberty of the SRAMs
and 36.00 mW for the nine SRAMs at the specification's 4 mW each, which the
check adds on top of the Liberty figure. Taking 36 mW off the total
therefore leaves 107.5 mW that still hold 33.19 mW of SRAM. On standard
cells alone, the 72.91 mW of whole3 was 1.8% under the sign-off figure, not
a third.

The rest was traced by comparing the power of each instance with
``power/instances.tsv`` from sign-off, through side runs whose models and
scripts stayed outside the project:

===================================================  =========  ========
Workload, standard cells                             mW         Step
===================================================  =========  ========
Whole3                                               72.91
Defined starts, SRAMs holding their read data        73.36      +0.46
Same activity on every pin, as sign-off annotates    73.50      +0.13
SRAM words filled with a pattern instead of 0        73.60      +0.11
SRAM read ports set to a fixed word after each edge  74.37      +0.77
Sign-off                                             74.28      -0.09
===================================================  =========  ========

Two steps need a word. Our power analysis counts the pins of the 576 SRAM
output nets as annotated but computes them with no activity, because the
Liberty of the kit gives those outputs a ``falling_edge`` arc. This leaves
3,154 pins on 1,261 cells without toggles, and the annotation share that
``scripts/idle_ratio.py`` checks does not see it. Sign-off makes those arcs
combinational and defines no clock for its power run. The step is 0.13 mW of
the workload and nothing of idle. The largest step comes from the sign-off
simulation, which turns the unknown read data of the kit model into a word
drawn once at the start. The histogram RAM of channel 1, for example, has
its ``dout0[28]`` make 2,238 transitions in the window and stay high 95.8%
of the time, where our models hold it. Because the Liberty gives one
clock-to-output arc, holding the word is the closer reading, and the lower
workload figure is the safe side for the ratio. With the sign-off figure the
ratio would be 4.48%.

Still left out
--------------

- Glitch power, in both our runs and sign-off's, because both simulate
  without cell delays.
- The activity of the 576 SRAM output nets in our power analysis (0.13 mW
  at the workload). The fix belongs in the power run's script, which this
  change did not touch. Release 1.1 moved the power analysis to the layout
  tool, which counts these nets (tools/README.rst).
- Memory words start at 0, not at random. A filled memory adds 0.11 mW to
  the workload.
- Register starts were tried with two seeds only, and the bench with its
  one seed.
- The whole sign-off run was not repeated. Only its power check ran.
