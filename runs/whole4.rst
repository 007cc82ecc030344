Whole sign-off runs whole4 (base) and rwhole1 (final revision)
==============================================================

Both ran on the layouts that ``make final views`` and ``make restorer-final
restorer-views`` built from commit ``b050fd3``, side by side with six jobs
each, with ``--record``::

    signoff run signoff/hawaiite_fex.toml -j 6 --record --out build/signoff/whole4
    signoff run signoff/hawaiite_fex_restorer.toml -j 6 --record --out build/signoff/rwhole1

whole4 re-signs the base revision after the changes in the third table of
the design review (W1 to W6):

- the bench's exact hit count and template wait
- the narrower shift-mode hold exception
- the grid's feed points on the die edges only

The base layout is byte-identical to that of whole3, and its figures barely
move.

Verdicts::

    SIGNOFF PASS hawaiite_fex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hawaiite_fex_restorer: 30 passed; not applicable: rebuilt, levels, faults, record

Lines from the reports::

    whole4   slack  setup/func/ss_100C_1v60  0.59072 ns, u_ch2.u_hit_finder.multiplier[0] to .product[24]
    whole4   ir     drop/VPWR 0.61044 %, drop/VGND 0.56233 % (at most 3)
    rwhole1  slack  setup/func/ss_100C_1v60  0.005591 ns, u_core_reset_sync.reset_stage2 to
                    u_ch1.u_histogram.u_clock_gate.u_cell/GATE
    rwhole1  slack  recovery/func/ss_100C_1v60  0.11942 ns, u_core_reset_sync.reset_stage2 to u_separator.step[2]/SET_B
    rwhole1  frozen pins 0 changes, pin_order 0 changes, outline 0 changes
    rwhole1  ir     drop/VPWR 0.589 %, drop/VGND 0.57067 % (at most 3)

================================  ==============  ==============  ==============
Figure                            whole3 (base)   whole4 (base)   rwhole1 (final)
================================  ==============  ==============  ==============
Synthesized cells                 58,471          58,471          61,970
Setup, func, ss (ns)              +0.591          +0.591          +0.006
Hold, func, ff (ns)               +0.031          +0.031          +0.096
Setup, shift, ss (ns)             +4.192          +4.192          +4.276
Hold, shift, ff (ns)              +0.031          +0.031          +0.096
IR drop VPWR / VGND               0.61% / 0.56%   0.61% / 0.56%   0.59% / 0.57%
Workload power at tt (mW)         143.5           143.5           151.3
Cell area (um2)                   790,636         790,636         852,683
Antenna nets, DRC markers         0, 0            0, 0            0, 0
Coverage lines / branches         99.2% / 96.7%   99.2% / 96.7%   99.1% / 96.2%
Mutants, all / control            28/30, 19/20    28/30, 19/20    28/30, 19/20
Checks passed                     29              29              30
================================  ==============  ==============  ==============

The IR drop of whole4 is fed at the 32 edge points of each net, where whole3
also counted two points on a met5 piece that reaches no edge. The worst VGND
drop rose from 0.56128% to 0.56233%.

The worst setup path of the final revision runs from the release of the core
reset into the enables of the clock gates, with 5.6 ps to spare. The enable
of each gate holds ``~rst_n`` so that the flops behind it take the reset.
The clock gates take the clock about 2 ns before the registers, and the
reset reaches 13,000 flops and 19 gates through one buffer tree. It passes,
but it is the thinnest margin in either revision. The same three mutants
survive in both revisions (W2 in the design review).

Our checks on the same layouts (``make fourstate scan-shift clock-skew
idle-ratio check-utilization`` and the same with ``restorer-``) all pass:

===============================  =======================  =======================
Own check                        Base                     Final revision
===============================  =======================  =======================
Four-state after reset           400 passed, 0 failed     400 passed, 0 failed
Scan shift, 8 chains             1479 to 1480 flops       1630 to 1631 flops
Clock skew clk, ss / tt / ff     0.555 / 0.329 / 0.157    0.479 / 0.276 / 0.149
Idle ratio                       4.54% (3.330 of 73.364)  4.71% (3.823 of 81.172)
Routed utilization               49.26%                   53.00%
===============================  =======================  =======================

The release bars (``--release``) and a rebuild from a clean checkout were
not run here.
