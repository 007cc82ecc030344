Register-group gates of the low-power revision
==============================================

The low-power revision gates every register that loads on an enable, with a
gate whose enable is exactly the register's load condition. We tried
synthesis's own clock-gate inference first, with the kit's gate that has a
test enable (``sky130_fd_sc_hd__sdlclkp_4``), at least 8 register bits a
gate and the register bank left out. This record says why it first gated
nothing, what made it work, and how the result was checked before layout.

First synthesis: no gate
------------------------

The first synthesis of the revision's RTL with inference on reported no
gate at all, and only 178 bits whose enable it took for late or untimed
(the synthesis notes are in ``tools/logs/clock_gating.txt``).
The channel alone, synthesized as a top, got 22 gates for 279 bits, so the
RTL's load conditions were found. The difference lies in the core reset.
Every core register's clear comes from ``fex_reset_sync``, whose output is
the synchronized reset in functional mode and the raw ``rst_n`` in test
mode. Synthesis gates a register only where its clear is timed to the clock
or comes straight from a reset port. Trials on copies in the build folder
showed which part of the clear stopped it:

==============================================================  ==============================
Trial                                                           Inferred gates
==============================================================  ==============================
RTL as is, functional constraints                               0
A copy whose reset synchronizer passes the raw reset            592 for 8,171 bits
A copy whose reset synchronizer gives only its flop             584 for 8,075 bits
RTL as is, reset ports and ``test_mode`` timed                  581 for 8,040 bits
The same, with the reset ports' maximum delay kept              0
The same, with the reset ports' hold false path kept            0
The same, ``test_mode`` left untimed                            0
==============================================================  ==============================

The copies of the reset synchronizer were trials only. The test bypass
stays, because scan needs the raw resets (specification, Test).

What was taken
--------------

Synthesis reads ``constraints/func_gating.sdc``, which is the functional
constraints with ``rst_n``, ``ring_rst_n`` and ``test_mode`` given an input
delay on their clocks in place of the reset ports' exceptions. In
functional mode the clears come from the synchronizer's flop, which is
timed, and in test mode ``test_mode`` is static and the tester holds the
raw resets while shifting, so the assumption holds in every mode we use.
Layout and sign-off keep ``constraints/func.sdc``. The gates are therefore
inferred and not written into the RTL: the RTL stays as written, and
synthesis takes each load condition exactly, including the separator's and
the hit finder's separate load steps (review rows L1 and L3).

Synthesis ties each inferred gate's test enable low. The floorplan stage
joins it to ``scan_en`` (``flow/scan_swap.tcl``, which fails on a gate whose
test enable is on anything but a tie cell or ``scan_en``).

Groups of up to 64 bits left the larger groups' flops spread over a street
with deep trees behind their gates, and groups of up to 16 bits gave about
600 gated clock nets, which crowded the routing (runs of the layout record,
Layout of the low-power revision). The revision takes up to 32 bits a gate:

===================================  ===========  ===========  ===========
Synthesis                            Cells        Gates        Gated bits
===================================  ===========  ===========  ===========
Metal revision                       61,682       19           (RTL gates)
Up to 16 bits a gate                 51,242       618          8,040
Up to 64 bits a gate                 50,604       267          8,016
Up to 32 bits a gate (taken)         50,939       358          8,064
===================================  ===========  ===========  ===========

The gate counts include the 19 gates of the RTL and the 18 SRAM port gates
of the wrappers. ``doc/clock_gates.rst`` lists every gate with the
registers behind it, and ``scripts/clock_gate_groups.py`` fails if an
inferred gate drives fewer than 8 flops or if registers that load at
different times share a gate. It was seen to fail on copies of the first
netlist (groups of up to 16 bits) in the build folder: with one
``record_time`` flop moved behind a step-1 gate it reported that
``clockgate$_16`` clocks ``event_marks[0]`` and ``record_time[0]``, which must
not share a gate, and with one ``previous_index`` flop moved off its gate
that ``clockgate$_32`` clocks 7 flops, fewer than 8. The bad copies were not
kept.

Checks before layout
--------------------

- The bench's twelve runs on the revision's RTL passed (``make
  lowpower-bench``), and ``signoff run --only lock,design,bench,mutants,coverage``
  passed the lock, design, bench and coverage checks (run f1: lines 99.1%,
  branches 96.2%).
- ``signoff run --only equiv,rtl,size`` on the first netlist could not run
  equiv and rtl, which read the layout's DEF (error ``files.def``). It
  passed ``size`` at 51,233 cells. Both checks ran in the whole run on the
  routed layout.
- Our own equivalence check proved the placed netlist, with its inferred
  gates, scan flops and test enables on ``scan_en``, equal to the RTL with
  ``scan_en`` held low (``make lowpower-equiv`` on ``place/placed.v``,
  verdict EQUIVALENT).
