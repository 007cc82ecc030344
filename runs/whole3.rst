Whole sign-off runs whole2 and whole3
=====================================

Both ran ``signoff run signoff/hawaiite_fex.toml -j 10 --record`` on the
layout that ``make final views`` built from committed files, after the
back-end fixes of runs/backend-closure.rst and the RTL of ``ad94170``.

whole2 (commit ``b98516d``, stopped)
------------------------------------

The placement check failed after 5.5 minutes, and the run was stopped there
so that the next one would judge the fixed layout::

    FAIL  placement    3 of 4 items passed, 332 s
        fail taps: 3 cells lie on a well with no tap cell (LEF class CORE WELLTAP):
        FILLER_425_3660 at (1693.72, 1166.88), FILLER_425_3668 at (1697.4, 1166.88),
        antload97 at (1698.78, 1166.88)

The cells stood in a 7 um piece of row that the halos of the template RAM
(bottom at 1169.60 um) and histogram RAM 1 (bottom at 1171.26 um) left
between them. The template RAM's new, lower place made its halo start below
that row while RAM 1's did not, and a piece that short gets no tap cell. The
gap blockages beside the template RAM now start at the first row boundary
inside the halos, so the floorplan removes such pieces (``b6b530d``). A first
try that started them at the halo's own edge covered a tap cell of the row
below and stopped detailed placement (DPL-0033); the row boundary fixed that.
``--only placement`` then passed 4 of 4.

whole3 (commit ``b6b530d``)
---------------------------

Verdict: ``SIGNOFF PASS hawaiite_fex: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, in 48 minutes. ``runs/signoff.csv`` holds
the 19 figures that this run wrote with ``--record`` (the command writes the
file; it is not edited by hand). Lines from the report::

    PASS  slack        42 of 42 items passed, 329 s
    PASS  electrical   (worst SRAM pin 22.56 fF of 27.56, worst slew 0.571 ns of 0.75)
    PASS  antenna      0 nets break an antenna rule
    PASS  ir           0.61044 % VPWR, 0.56128 % VGND (at most 3)
    PASS  lvs          11 of 11 items passed, 1628 s
    PASS  drc          0 violations, 236 KLayout rules, 2864 s

==============================  ==============  ==============
Figure                          whole1          whole3
==============================  ==============  ==============
Setup, func, ss (ns)            +0.243          +0.591
Hold, func, ff (ns)             +0.084          +0.031
Setup, shift, ss (ns)           +4.239          +4.192
Antenna nets                    25              0
Capacitance / slew pins over    32 / 2          0 / 0
DRC markers                     26 (npc.2)      0
IR drop VPWR / VGND             0.62% / 0.55%   0.61% / 0.56%
Workload power at tt (mW)       141.3           143.5
Clock skew, clk, ss (ns)        .               0.511
Checks passed                   24              29
==============================  ==============  ==============

The worst setup path is in channel 2's hit finder (the pile-up product), and
the worst hold path at ff has 31 ps to spare. Power and IR drop are
estimates, because the SRAMs have typical views only and are taken at the
specification's 4 mW each; LVS and DRC treat the SRAMs as black boxes, and
the DRC deck's density rules were not run.

Own checks on the same layout (``make fourstate scan-shift clock-skew
idle-ratio check-utilization``, and each ``-negative`` target, which failed
its bad inputs as it should):

==============================  =================================================
Check                           Result
==============================  =================================================
Four-state                      400 passed, 0 failed
Scan shift                      8 chains of 1479 to 1480 flops, each walking one
                                out after exactly its length, 0 bits wrong
Clock skew, clk                 0.555 / 0.329 / 0.157 ns at ss / tt / ff (bound
                                0.625 ns); insertion 3.86 to 4.42 ns at ss
Clock skew, ring_clk            0.058 / 0.040 / 0.034 ns
Idle ratio                      4.57% (idle 3.33 mW, workload 72.91 mW, clock
                                tree included; limit 15%)
Utilization, routed             49.26%
==============================  =================================================

The own skew check counts the SRAM clock pins and reads 0.555 ns at ss where
sign-off's clocks check, on registers, gives 0.511 ns. The earliest and
latest sinks are the clock pins of two window RAMs. Not checked: glitch
power (the activity comes from a zero-delay simulation), and unknown values
in the gate-level simulation, whose toggles are not counted. In the idle
window 39,420 of 82,699 nets stay unknown throughout, most of them behind
clock gates that stay closed, on registers without a reset. In the workload
window 41,668 nets are unknown for part of the time and 2,584 for all of it.
Both bench runs pass on the routed netlist.

Rebuilt from a clean clone
--------------------------

A clean clone of ``b6b530d`` rebuilt ``make final`` in 4 minutes 13 seconds.
Its final DEF and netlist are byte for byte the ones whole3 judged. The GDS
differs in 3,408 bytes, all of them in the time stamps of its library and
structure headers (records BGNLIB and BGNSTR), which the merge writes at
the time of the run.
