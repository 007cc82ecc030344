Power and held registers of the metal revision
==============================================

Before any RTL change for lower power we wanted to know where the 151.59 mW
of the metal revision go, and how many of its flops hold their value by
feeding their own output back through a multiplexer. Nothing was run on the
design. Two scripts read what the sign-off run mwhole2 left behind and the
netlists of the metal revision, and every figure below comes from them.

What was read
-------------

- The power check of mwhole2 (``build/signoff/hawaiite_fex_restorer_metal``).
  Its ``power/instances.tsv`` holds internal, switching and leakage power of
  every instance at tt_025C_1v80. The activity of all 308,410 pins comes from
  the window from 445,632 to 559,413 ns of ``+test=workload +restorer=on``,
  simulated without cell delays, so glitches are left out. The power run
  defines no clock and its constraints set only the port loads. The SRAMs
  are read from the kit's Liberty with the read arcs made combinational.
- The routed netlist of that layout (``final/final.v`` of the metal
  revision's build), to tell clock-tree cells and to place unnamed cells in a
  unit.
- The synthesized netlist of the metal revision's RTL (``synth/synth.v``),
  for the flop counts. It is the re-synthesis that serves as the reference of
  the equivalence check. Its flop names match the layout's, but its internal
  net and cell names do not.
- The kit's tt Liberty for the cell functions and the clock-pin energies, and
  the 4 mW per SRAM that sign-off adds to the Liberty power.

The tables were made with::

    python3 scripts/power_by_unit.py build/signoff/hawaiite_fex_restorer_metal \
        --netlist build/hawaiite_fex_restorer_metal/final/final.v
    python3 scripts/recirculating_flops.py build/hawaiite_fex_restorer_metal/synth/synth.v \
        --final build/hawaiite_fex_restorer_metal/final/final.v \
        --activity build/signoff/hawaiite_fex_restorer_metal/activity/activity.tcl --patterns

They take 8 and 10 s.

The total
---------

The instances add up to 115.591 mW. The nine SRAMs at 4 mW each add 36.000
mW, which gives the recorded ``power_mw`` of 151.591 mW exactly. The groups
of ``report.json`` come out the same because our clock tree is the same set
of 1,076 cells that the power check lists as clock:

==============================  =========  ===============
Figure (mW at tt)               Instances  ``report.json``
==============================  =========  ===============
Sequential                      40.120     40.120
Clock tree                      23.788     23.788
Combinational                   18.508     18.508
Standard cells                  82.416
SRAMs, Liberty                  33.175
SRAMs, 4 mW each                36.000
SRAMs                           69.175     69.175
Internal (36 mW not included)   85.798     85.798
Switching                       29.674     29.674
Leakage                         0.119      0.119
Total                           151.591    151.591
==============================  =========  ===============

So the metal revision's 82.4, 33.2 and 36 mW are the standard cells, the
SRAMs' Liberty power and the flat SRAM figure, and nothing is left over.

Power by unit
-------------

A cell whose name carries the RTL hierarchy belongs to that unit. This holds
for every flop, clock gate and SRAM. The rest were named by synthesis or by
the layout tool (``_012345_``, ``rebuffer``, ``load_slew``). Each of those
takes the unit that most of its loads belong to, found in passes from the
named cells backwards (18.34 mW), and failing that the unit of its drivers
(0.03 mW). Each clock-tree cell is shared among the units in proportion to
the clock pins of flops, clock gates and SRAMs that it reaches. The script
prints every channel apart. Below the four channels are added up, and the
channels differ by less than 0.2 mW in each sub-unit, except the cells that
feed the window RAMs (0.16 to 0.91 mW).

=====================================  ==========  ==========  =============  ======
Unit (mW at tt)                        Sequential  Clock tree  Combinational  Total
=====================================  ==========  ==========  =============  ======
Channels, baseline                     1.841       0.818       1.414          4.073
Channels, restorer                     5.289       2.308       0.619          8.215
Channels, pole-zero                    1.886       1.022       1.413          4.324
Channels, FIR                          2.968       1.564       1.564          6.096
Channels, hit finder                   8.377       4.768       4.430          17.574
Channels, window writer                0.170       0.123       0.101          0.393
Channels, histogram                    0.994       0.901       0.577          2.472
Channels, cells at the window RAMs     0.000       0.294       1.749          2.041
Channels, cells at the histogram RAMs  0.000       0.441       0.402          0.842
Channels, revolution index, enables    0.273       0.378       0.022          0.672
Four channels                          21.798      12.617      12.291         46.702
Separator                              10.309      6.276       4.088          20.674
Template RAM cells                     0.000       0.092       0.011          0.102
Hit merge                              7.275       3.701       1.757          12.733
Register bank                          0.446       0.781       0.101          1.329
Ring node                              0.140       0.111       0.014          0.265
Timebase                               0.138       0.151       0.003          0.292
Reset synchronizers                    0.009       0.032       0.000          0.042
Port buffers                           0.000       0.000       0.232          0.232
Reset tree, scan lock-up latches       0.003       0.024       0.000          0.027
Spares                                 0.000       0.000       0.012          0.012
Fill, tap, decap, diodes               0.000       0.000       0.000          0.000
Clock tree, no clock pin reached       0.000       0.005       0.000          0.005
Standard cells                         40.120      23.788      18.508         82.416
=====================================  ==========  ==========  =============  ======

The spare cells that the metal change wired in keep their ``spare_`` names,
so their 0.012 mW stands under spares and not under the restorer.

The clock tree by the gate or port that feeds it:

==================================================  =====  ======
Source                                              Cells  mW
==================================================  =====  ======
Separator gate                                      241    6.221
Hit merge gate                                      121    3.629
Front gates of the four channels                    393    10.392
Free ``clk`` (to the gates and the ungated flops)   161    2.518
Histogram gates                                     57     0.708
Register bank gates                                 60     0.087
``ring_clk``                                        24     0.139
The 19 clock gates themselves                       19     0.096
==================================================  =====  ======

In this window the front gates stay open throughout (their enable is high),
the separator's gate 85% of the time, the hit merge's 82%, the histograms'
45% and the register bank's configuration gates never.

SRAMs by port
-------------

The SRAM Liberty gives internal power on ``clk0`` and ``clk1`` alone, 13.81
pJ per transition for the 2 KB macro and 9.59 pJ for the 1 KB macro. Every
``when`` condition carries the same value. Each port's internal power is
therefore that energy times the toggle rate of its clock pin in the activity
(1.6e8 per second on both pins of every macro). Summed over both pins this
reproduces the internal figure of ``instances.tsv`` to within 1e-9 mW for
every SRAM, so no second timing run was needed. The switching power of a
macro (0.004 mW at most) is split by the toggles of each port's read data.
Leakage and the 4 mW are not split. The selected share is the time that the
port's chip select was low.

==========================  ======  ========  ======  ========  =======  =====
SRAM (mW at tt)             Port 0  Selected  Port 1  Selected  Leakage  Total
==========================  ======  ========  ======  ========  =======  =====
``u_ch0.u_hist_ram``        2.213   24.9%     2.209   0%        0.018    8.441
``u_ch1.u_hist_ram``        2.214   25.1%     2.209   0%        0.018    8.441
``u_ch2.u_hist_ram``        2.214   24.7%     2.209   0%        0.018    8.441
``u_ch3.u_hist_ram``        2.214   25.3%     2.209   0%        0.018    8.441
``u_ch0.u_window_ram``      1.534   50.0%     1.537   6.9%      0.010    7.081
``u_ch1.u_window_ram``      1.534   50.0%     1.536   7.6%      0.010    7.080
``u_ch2.u_window_ram``      1.534   50.0%     1.535   6.4%      0.010    7.079
``u_ch3.u_window_ram``      1.534   50.0%     1.537   7.9%      0.010    7.081
``u_template_ram``          1.541   23.1%     1.541   23.1%     0.010    7.091
All nine                    16.533            16.524            0.118    69.175
==========================  ======  ========  ======  ========  =======  =====

The totals hold the 4 mW of each macro. The method has a limit worth
knowing. The Liberty charges an edge on a deselected port like an access, so
the split follows the clocks and says nothing about reads and writes. How
much a real macro spends on a deselected edge is not known from the kit.

Held registers
--------------

A flop is counted as a mux hold when its next state, written over a cut
through its input cone, equals its own Q for some inputs, never equals the
inverse of Q, and follows some other input where it does not hold. The cut
goes up to three gates above D, with at most 12 inputs. Buffers and
inverters are passed at no cost in one pass and count as a gate in another.
The own Q is recognized directly or through any chain of buffers and
inverters, with its polarity. A flop whose next state is a constant where it
does not hold (a set or clear bit) is counted apart. Counters whose enable
synthesis folded into the increment (``Q ^ (enable & carry)``) are not
counted, because Q reaches D inverted. Synthesis used almost no mux2 cells.
The mux sits in ``a22o`` (4,720 flops), ``o21ai`` (2,623), ``o22ai`` (555),
``nand2`` (192) and a tail of other AOI and OAI cells. Of the 8,762 flops
that synthesis named as enabled, 8,568 are found. Another 246 are found
among the rest, mostly saturating counters and pointers.

=====================================  ==============  =========  ==========  ==========  ========
Unit                                   Flops           Behind a   Mux hold    Other       Set or
                                                       gate                               clear
=====================================  ==============  =========  ==========  ==========  ========
Baseline, each channel                 100             100        0           100         0
Restorer, channels 0 to 3              288 each        288 each   13/12/11/8  275..280    0
Pole-zero, each channel                108             108        0           108         0
FIR, each channel                      191             191        0           191         0
Hit finder, channels 0 to 3            547 each        547 each   327/330/    216..219    1/1/1/0
                                                                  327/331
Window writer, channels 0 to 3         9 each          9 each     6/6/5/6     3..4        0
Histogram, channels 0 to 3             163 each        163 each   146/148/    15..17      0
                                                                  148/148
Revolution index, enable history       18 each         0          6/5/7/6     11..13      0
Separator                              3,640           3,640      3,370       238         32
Hit merge                              2,730           2,730      2,671       26          33
Register bank                          774             671        654         120         0
Ring node                              166             0          93          73          0
Timebase                               37              0          30          7           0
Reset synchronizers                    4               0          0           4           0
Total                                  13,047          12,665     8,814       4,165       68
=====================================  ==============  =========  ==========  ==========  ========

The 13,047 flops match the ``registers`` figure of the sign-off report.
The baseline, pole-zero and FIR flops have no hold path, so they load in
every cycle that their front gate lets through, and so do most of the
restorer's.

Where the power is, and what gates could recover
------------------------------------------------

Almost half of the 151.6 mW is in the SRAMs (69.2 mW), 36 mW of it the flat
figure that no design change moves. Of their 33.2 mW Liberty power, 33.0 mW
is the clock-pin energy of the ports. Of the 82.4 mW of standard cells, the
flops and the clock tree take 63.9 mW. The separator (20.7 mW), the hit
merge (12.7 mW) and the four hit finders (17.6 mW) are the largest units.
For the flops the clock pin is most of the cost. An ``sdfxtp_1`` takes 0.0456
pJ per cycle on its clock pin (0.0398 pJ internal at a 0.1 ns clock
transition, plus its 1.8 fF of load on the tree), or 3.64 uW at 80 MHz. An
``sdfrtp_1`` takes 0.0552 pJ, or 4.41 uW.

The following are estimates from the kit's Liberty at tt and the activity of
mwhole2, not measurements of a changed design.

- **Mux-hold flops.** Their clock pins take 25.3 mW in the window (load on
  the tree included). For 4,946 of them a single net decides the hold, and
  192 such nets serve all of them. By the level of those nets they hold in
  90.2% of their clocked cycles, so 192 clock gates on those nets would save
  13.3 mW on the flops' clock pins. A clock gate costs about 3.1 uW on its
  own clock pin (``sdlclkp``, 0.039 pJ per cycle), or 0.6 mW for 192 gates.
  Taking each unit's share for its other mux-hold flops as well gives about
  22 mW for all 8,814. Their own Q activity alone would allow at most 24.5
  mW.

  ====================================  ========  ======  =========  ====  ======  ========
  Mux-hold flops (mW at tt)             Flops     Clock   One net    Nets  Held    Estimate
                                                  pins    decides
  ====================================  ========  ======  =========  ====  ======  ========
  Separator                             3,370     10.475  1,672      67    91.1%   9.54
  Hit merge                             2,671     7.987   1,583      42    94.5%   7.55
  Hit finders                           1,315     4.814   1,005      48    80.9%   3.89
  Histograms                            590       0.977   500        24    97.8%   0.96
  Register bank                         654       0.396   103        9     99.1%   0.39
  Ring node                             93        0.087   83         2     96.3%   0.08
  Restorers, window writers, others     121       0.518   0          0     -       -
  Total                                 8,814     25.256  4,946      192   90.2%   22.4
  ====================================  ========  ======  =========  ====  ======  ========

  The gates would also stop the leaf buffers below them, which is not
  counted. The multiplexers could go, which is not counted either. The held
  share assumes that a hold and the closing of the unit's own gate are
  independent. Where they coincide the saving is smaller.
- **SRAM ports.** Gating each port's clock while its chip select is high
  would remove 26.6 mW by the Liberty: 8.84 mW on the histogram RAMs' port 1,
  which the workload never selects, 6.63 mW on their port 0, 5.70 and 3.07 mW
  on the window RAMs' ports 1 and 0, and 2.36 mW on the template RAM. This
  counts only because the Liberty charges deselected edges, and it is what
  the sign-off figure would show. On silicon the gain is unknown. The gate
  would add delay and a gate cell on each macro's clock, which the timing of
  the SRAM interface must absorb.
- **The rest.** The pipeline flops behind the front gates load in every
  cycle of this window, because the front gates stay open, so a finer gate
  gains nothing there.

Not done
--------

- No RTL, constraint or layout was changed, and no simulation, timing or
  sign-off run was made.
- The SRAM port split rests on the Liberty model alone. A pin-level power
  report from a second timing run was not made, because the Liberty
  calculation already reproduces the run's internal figure.
- The held shares come from the level of one net per flop in a zero-delay
  run and cover 4,946 of the 8,814 mux-hold flops. The other flops were
  scaled by their unit's share. An enable-cycle count from simulation would
  replace this.
- The split of clock-tree cells by the clock pins they reach, and of unnamed
  cells by their loads, is our choice of attribution. Every group total is
  exact.
