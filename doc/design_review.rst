Design review
=============

The architecture plan was reviewed against the statement of work before any
design work, by readers who had no part in it. They worked concrete cases and
small calculations and ran no flow. Each finding below was checked against
the kit's LEF and Liberty, and the plan was revised before the specification
was written. No requirement was eased.

The last column names the testbench run (``+test=NAME``), flow check or
sign-off run that covers the finding. The state of each is in the README's
table of open items.

Findings
--------

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix                                                  Covered by
=====  ===================================================  ========  ===================================================  =====================================================
R1     One separator slot per channel. Four channels pile   serious   Shared event queue of 16 events, at most 8 cycles    Bench run ``workload``: random pile-up with
       up in one cycle, at 12 cycles an event channel 3                per event at the largest pass count.                 four-channel coincidences, asserts no drop and
       waits to cycle 36 and its next pile-up is dropped.                                                                   prints ``FIGURE channel_hits_per_kcycle``.
       Random pile-up lost about 8% of events (123.7
       hits per 1000 cycles).
R2     Window read on the write port. A 20-sample event     serious   Windows read on port 1, two samples a cycle, four    Bench run ``pileup`` at two passes (exact records);
       copied at one sample a cycle takes 20 cycles                    windows in parallel; windows in the middle row       ``workload`` asserts no event dropped at the full
       against a 12-cycle budget.                                      with a street on each side.                          rate with four-channel coincidences.
R3     Pole-zero zero fixed at z = 1 (p = x - x'). A        serious   p = x - c x', with c a ring field matched to the     Bench runs ``workload`` and ``pileup`` against the
       1000-count pulse every 8 samples settles at 754                 preamplifier's decay.                                reference model, pulses with a long tail at the
       peaks; a baseline ahead of it changes nothing.                                                                       full rate on a nonzero pedestal.
R4     One amplitude from the hit finder. 400 counts then   serious   The hit finder also keeps the first local maximum    Bench run ``pileup``, later pulse larger, against
       1000 counts 3 samples later gives A2 = 300 instead              and its CFD time (A1, t1).                           the reference model.
       of 1000, and t1 on the later pulse's edge.
R5     Macro rows wider than the core (north 2206 um,       serious   Rows computed from the LEF sizes by the floorplan    The floorplan script's fit check (stops on a row
       south 2246 um against 2200); port 0 pins up the                 script, which stops if a row does not fit; 15 um     that does not fit) and the CI floorplan check;
       left edge and port 1 inputs on the back edge                    hard-blocked gaps in edge rows, 60 um (S4) in the    legal macros at placement.
       unreachable when flush.                                         middle row; 10 um die margin for the tie-offs.
R6     West region too small. With 7 taps and the           serious   Narrow edge-row gaps, south pins on the south-west   Per-region density from the placement stage, base
       restorer the channel 3 strip reaches 64% placed                 pocket, pockets of about 0.58 mm2, each region       revision and final drop.
       and 71 to 74% routed.                                           below 55% placed with the restorer counted.
R7     SRAM address and mask pins carry a 0.04 ns           serious   wmask0 tied high, a strong buffer at each address    Sign-off ``electrical`` on the routed layout, with
       transition limit that no cell meets (about 112                  pin, an SDC transition limit those buffers meet,     the pins under ``[[timing.macro_pin]]``; passes in
       pins in every run).                                             the pins listed with the reason.                     run whole3 (worst 0.571 ns against 0.75 ns).
R8     Pole-zero loop margin. Plain carry-save, a 28-bit    serious   Radix-4 Booth recoding of the coefficient when it    The placed timing report of the loop at ss with
       adder and saturation need 10.3 to 11.2 ns against               is written, negation bits folded into p.             OCV, which must show positive slack.
       about 10.8 ns.
R9     A reset of one side clears the handshake's held      serious   Held fields without reset, loaded only when a        Bench runs ``reset_core`` and ``reset_ring``: each
       data. A core reset during a ring read returns 0                 transfer starts, captured once when the              reset alone during a ring read and a ring write.
       with a good status; the mirror case writes zeros.               synchronized request or acknowledge rises.
R10    The ring node's delayed copy of the core reset can   minor     The outcome travels with the acknowledge; the        Bench run ``reset_core``: core resets cutting ring
       miss a short core reset or report a failure for an              core's side of the handshake answers                 accesses at several phases, and the reset release
       access that ran.                                                CORE_IN_RESET while the core is in reset.            swept across a request.
R11    In shift mode ``test_mode`` passes the raw resets    serious   Shift constraints hold ``rst_n`` and ``ring_rst_n``  Sign-off ``crossings`` and ``constrained`` in mode
       to every flop, so the reset scheme fails and                    inactive by case analysis; reset crossings listed    ``shift``; both pass in run whole3.
       recovery paths are unconstrained.                               for each mode.
R12    The restorer's hold-off comes at least 8 cycles      serious   The restorer averages a copy of its input delayed    The final drop's bench, pulses at the full rate
       after a pulse's first samples, so its rise leaks                by the detection latency; room for the delay line    against the reference model.
       into the average (about 6% low).                                kept in the base floorplan.
R13    A marker minimum of 3 core cycles that the           minor     The minimum is the synchronizer's own: each phase    Bench run ``marker``: markers of exactly 14 ns
       requirements do not give.                                       at least 14 ns, stated in the interface document.    high and low at random phase.
R14    IR drop could not be checked without a strap width   minor     met4 straps 1.6 um and met5 straps 3.2 um at about   Sign-off ``ir``, fed at the met5 strap ends: 0.61%
       or pitch.                                                       100 um pitch; about 10 mV of the 54 mV estimated.    on VPWR and 0.56% on VGND in run whole3.
=====  ===================================================  ========  ===================================================  =====================================================

Changes made while writing the specification
--------------------------------------------

These depart from the plan. Each was worked through with the same kind of
case as above.

=====  ===================================================  ===================================================  =====================================================
No.    Case                                                 Change                                               Covered by
=====  ===================================================  ===================================================  =====================================================
S1     The histogram's bypass. Read and write share port    No bypass is built. The second of two hits to one    Bench runs ``histogram`` and ``workload``
       0, so a hit's read always follows the previous       bin reads the count that the first wrote, one        (consecutive hits to one bin against the model's
       hit's write, and no read meets a pending write.      cycle after the write.                               counts).
S2     Template reads. Subtracting a template at nine       The template is stored by phase, two points a word   Bench run ``pileup``; separator throughput at two
       samples for each of three steps needs 15 or more     (4 reads a step), and pass 2 reads on port 1, so     passes.
       reads on one port, past the 8-cycle budget.          each pass has its own port.
S3     The bench cannot predict when a ring write enables   The baseline tracker and the pole-zero filter are    Bench runs against the model, which settles the same
       a channel, so the filters' state at the first        defined to settle to a fixed point on a constant     way.
       pulse would be unknown.                              input.
S4     The plan's unit regions. At the first placement the  No unit is fenced; the middle row stands 27.6 um     Runs plan-regions, floorplan-alternative and
       separator region reached 62% and global routing      below halfway with 60 um gaps, so street 1 is        groute-final: overflow 447 with 20% of the tracks
       overflowed by 25,097 tracks, because the regions     197.6 um high. Judged against the plan's             kept back, every part below 55%; the floorplan
       split units from their registers across the middle   arrangement over two placement seeds.                check's density item.
       row.
S5     The ring's pass-on in two cycles. Telling a          Passing on takes three cycles, so every ring input   Bench run ``template``: pass-on latency and hop
       response from a request with hop count 0 needs       is registered before it is used.                     count of requests and responses for other nodes.
       byte 1, which is not yet registered when byte 0
       must leave.
=====  ===================================================  ===================================================  =====================================================

Second review of the plan
-------------------------

A second reading of the plan against the requirements found four more cases,
worked by hand without a run. Each was then given a directed test or a check
and run on the design as it stood. All four held for the plan. Two also held
for the design and were fixed, one was fixed in the layout, and one was
already handled by the specification.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
V1     A core reset one cycle after the core acknowledged   serious   Already handled. The core's side of the handshake    Bench run ``reset_core``: the reset swept in
       a ring write of ``CTRL``. If the acknowledge is                 (request synchronizer, acknowledge and response)     core-period steps across a write of ``CTRL``, held
       reset, the access hangs for the whole reset and                 has no core reset. It answers CORE_IN_RESET while    long; one answer each, given during the reset, and
       runs again after it, leaving channel 0 enabled.                 the core is in reset and holds a finished            ``CTRL`` at its default after every release.
                                                                       access's acknowledge until the request falls.
V2     ``CH_EN`` cleared while a hit's record is valid.     serious   Fixed. A channel's outputs count only while it       Bench run ``enable``: the disable swept across a
       The stopped front end holds the record, and the                 runs (enabled in this cycle and the last), a         hit from before its start to after its record;
       histogram takes it every cycle. A disable inside a              cleared ``CH_EN`` discards the hit in progress,      at most one record, equal to the model's, and
       pulse leaves a partial integral that is finished                and setting it clears the hit finder, which takes    nothing stale after the enable.
       with unrelated samples after the next enable.                   no hit for 16 new samples.
V3     A marker inside an event. The plan gives no          serious   Fixed. A time already travelled with its sample,     Bench run ``marker`` with markers placed inside
       reference marker for a hit that reaches the                     so a queue wait never changed it. Now each time      events (single hits and both pulses of pile-ups),
       histogram after a new marker, and the later pulse               counts from the newest marker at or before the       against the reference model.
       of a pile-up that straddles a marker needs a                    pulse's crossing, and events carry which samples
       different marker from its earlier pulse.                        start a revolution.
V4     One template read port for the separator. Pass 2     serious   The separator already reads 4 words a pass and       Bench run ``workload`` (two passes, no event
       needs the template at a new shift, and three                    runs pass 2 on port 1 (S2), so both passes fit the   dropped at the full rate with four-channel
       passes on one port take 18 cycles against 8. Port               8-cycle frame. The floorplan part held: port 1's     coincidences); sign-off ``electrical`` on the
       1 faces the north core edge, where no rows are.                 outputs drove 131 fF to a register across the RAM    routed layout.
                                                                       (run whole1). Fixed in the layout: each port's
                                                                       word is captured at its own pins, and the
                                                                       template RAM stands below a strip of rows.
=====  ===================================================  ========  ===================================================  =====================================================

Reading of the signed-off base revision
---------------------------------------

A reading of the base revision as signed off in run whole3, and of the first
build of the final revision, found the cases below. Each was fixed at its
cause or, where no fix exists, kept open with its reason. The base revision
was then signed off again (run whole4).

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
W1     The idle ratio's netlist runs started registers      serious   Every register starts from a defined value and the   ``make idle-ratio``: no net may be unknown in
       unknown. 38,428 of 81,099 nets stayed unknown                   SRAMs take models that hold their read word. No      either window, and the negative case (the old
       through the idle window and about 40,700 for part               net is unknown, and the ratio moved from 4.57% to    recording, 38,428 nets unknown) fails. The
       of the workload window, and their toggles were                  4.54%. Sign-off's power check gives 74.28 mW of      difference to sign-off is traced in
       lost.                                                           standard cells against our 73.36 mW.                 ``runs/idle-ratio.rst``.
W2     Three mutants survived, judged harmless by reading   minor     Two are proved equal to the RTL (the histogram       ``tools/mutant_equiv.py`` (two proofs, two
       only.                                                           gate's test enable, the separator's drop term).      controls); ``pileup`` checks the template wait.
                                                                       The specification now bounds the ring's wait for     Open: the step-bound mutant (its extra core cycle
                                                                       the template (4 core cycles), and ``pileup``         hides inside one ring cycle).
                                                                       checks it at the ring ports.
W3     ``enable`` checked ``CH_HIT_COUNT`` only within      minor     The specification gives the counting cycle (after    Bench run ``enable``: exact count after every
       bounds, and its boundary rested on a pipeline                   the capture of *x[n+8]*, if ``CH_EN`` is still       disable; fails with the count latency at 7 or 9.
       detail that no document gave.                                   set), and the count is checked exactly.
W4     The shift mode's hold exception between ``clk``      serious   The exception names only the functional data pins    Sign-off ``slack`` and ``exceptions`` in shift
       and ``ring_clk`` also covered the scan hops, so a               (D), which carry nothing while ``scan_en`` selects   mode at ss and ff; both hops are timed for hold
       missing lockup latch would have shown in no check.              the scan input.                                      through their latches (+24.45 and +25.80 ns at ff).
W5     The README said that a core-reset check was never    minor     The README and the record now say which check was    ``runs/review-cases.rst``.
       seen to fail, and the record said that it was.                  seen to fail on which copy.
W6     Two IR-drop feed points lay on a met5 piece near     serious   Feed points only where a strap meets the west or     Sign-off ``ir`` and ``grid``, fed at 32 points on
       the north edge that reaches neither die edge,                   east die edge.                                       each net (runs whole4, rwhole1).
       where the chip cannot feed it.
W7     The plan puts the restorer in a stage of its own     serious   The restorer's output register stands beside the     ``make restorer-base-runs`` (every base run on the
       after the tracker. That stage moves the enable                  tracker's and subtracts both baselines at once.      final revision, restorer disabled) and bench run
       boundary by one sample: the ``enable`` run failed               Its average and hold-off are updated a cycle         ``restorer``.
       on such a copy (a hit discarded 24 samples after                earlier, in their own stage, and never enter the
       its start), so a disabled restorer would not give               pole-zero loop. Every cycle in the documents holds
       the base's outcome.                                             for both revisions.
W8     The final revision in the base floorplan, placed     serious   In a frozen floorplan the placer's target density    ``make restorer-check-floorplan`` (each region
       at the base's settings: west strip 57.6% placed,                is the 55% region limit, and its timing-driven       below 55%); global-route overflow in the route
       over the 55% limit, and 16,004 gcell edges                      pass continues from the stitched places. Largest     stage's summary (4,745, routed clean).
       overflowing at route.                                           region 54.2%, routed clean.
=====  ===================================================  ========  ===================================================  =====================================================

Reading of release 1.0
----------------------

A reading of release 1.0 as a block about to be handed to a chip team found
the cases below. Nothing was run for the reading. Each was fixed at its
cause, and both revisions were then signed off again (runs whole6 and
rwhole2).

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
X1     Neither layout holds spare cells, so a change found  serious   60 groups of 12 spare cells (two each of inv_2,      Sign-off runs whole6 and rwhole2 (every check with
       after the base layers are fixed needs new masks for            nand2_2, nor2_2, one mux2_2, a21oi_2, o21ai_2,       the spares in); the document Spare cells (make spares
       every layer.                                                   buf_4 and sdfrtp_1, tied by a conb_1) on a 200 um    checks that both revisions hold the same fixed
                                                                      grid, one within 140 um of every row location,       groups); make check-floorplan (chains without spares,
                                                                      placed and fixed in the floorplan stage, inputs      region densities).
                                                                      tied inactive, outside the scan chains. Largest
                                                                      region of the final revision 54.7% with them.
X2     The core reset's release was left to the optimizer:  serious   A planned distribution built in the placement        Sign-off slack at ss and ff in runs whole6 and
       one flop through 45 repair buffers to 3,258 reset              stage: the repair buffers taken out, a four-level    rwhole2 (recovery and removal included), the
       pins and the 19 clock-gate enables, 11 ns long. In             tree by recursive bisection for the reset pins and   setup_slack_ns goal, gatesim's reset_core and
       rwhole1 a gate's enable kept 5.6 ps of setup slack             a branch of its own for the logic loads. No RTL      reset_ring runs on the routed netlists, and make
       and a set pin 0.12 ns of recovery slack.                       change and no added cycle. Setup repair now aims     fourstate-netlist.
                                                                      past the 0.20 ns goal, which both configurations
                                                                      carry.
X3     The own checks' extraction, clock-skew timing and    minor     They run in the layout tool. Only the pictures stay  make clock-skew and make idle-ratio with their
       power analysis ran in OpenROAD, though no run                  in OpenROAD, because the layout tool accepts         negative targets; the figures before and after are in
       showed the layout tool failing at them.                        save_image without drawing                           tools/README.rst.
                                                                      (tools/logs/picture.txt).
X4     The reset_core check that a write finished before a  minor     A faulty register bank that runs its last launched   make reset-core-negative, run in CI.
       core reset is not run again after it was never seen            access again after each release (tests/faults).
       to fail on a faulty copy.                                      reset_core fails on it at the CTRL read-back after
                                                                      the swept reset.
=====  ===================================================  ========  ===================================================  =====================================================

Metal revision
--------------

The metal revision makes the restorer's restart rule and ID revision 3 in
spare cells and wiring on release 1.1's routed final revision. The cases
below were found while defining the rule, writing its test and making the
change. Each row names the run or check that covers it.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
M1     The restorer's restart was left open for a hit in    serious   The restart rule (specification, section Baseline    restorer_restart (part of +test=restorer), model
       the last 8 samples before a stop, and after a                  restorer): the first 23 samples after CH_EN is set   tests, make restart-negative, run mwhole2.
       restart its delay line fed 16 samples from before              each load the hold-off count as a hit start, the
       the stop into the average. Release 1.1's RTL fails             samples for which the finder's arming count is
       the new restorer_restart case on a record of                   below 16. Cost per channel: one spare NAND2 and one
       channel 0 at the second stop.                                  inverter, and buffers or inverter pairs that carry
                                                                      the arming count's bit 4, 20 spare cells in all. A
                                                                      single load of HOLDOFF + 8 would not do (row M3),
                                                                      and a load of the larger of HOLDOFF + 8 and 16
                                                                      needs about eleven muxes a channel.
M2     [frozen] layers names the layers the change must     minor     The key names via4 and met5, the grid's layers. The  frozen in the early run m_early1 (failed) and in the
       leave alone. An early run that named li1 and via2              layers that change are listed in the specification   whole run mwhole2.
       to met5 failed: new contacts draw li1 pads, and the            (section Metal revision) and the integration notes.
       old wires of each rerouted net are removed from                Keeping via2 to met4 would need partial routes of
       via2 to met4.                                                  the changed nets.
M3     A hold-off of HOLDOFF + 8 loaded once at the         serious   The 23 loads make the first step after a restart     restorer_restart with HOLDOFF 0 and 7 on two
       restart lets delay-line samples from before the                fall at sample m + 30 + HOLDOFF with u = d[m + 14 +  channels; the model test for HOLDOFF 0, 1, 8, 32 and
       stop into the average when HOLDOFF is below 8.                 HOLDOFF], which was taken after the stop for every   1023.
                                                                      HOLDOFF.
M4     The bench cannot choose the sample at which a CTRL   serious   16 stops with the pulse train's phase stepped by     restorer_restart, seen to fail on a case whose phase
       write stops a channel, so a case could miss some               one line each, classes of records for every effect   does not step.
       offsets of a hit start before the stop.                        line, and a check that fails the run unless every
                                                                      channel covered offsets 1 to 8. The clearing write
                                                                      moves one ring cycle when the measured latency says
                                                                      that covers more offsets.
M5     Every run reads ID first, and the old bench fails    serious   The bench takes revision 2 and 3 as restorer         All 12 runs and the base runs with the restorer
       every run on revision 3 (46580303).                            revisions. The restart run takes revision 2 as       disabled on the metal revision's RTL; make restart-
                                                                      well, so that on release 1.1's RTL it fails on a     negative.
                                                                      record and not on the ID read.
M6     A spare flop clocked from the nearest leaf of the    minor     The change is combinational and uses no spare flop.  The spare table (no flop among the used cells);
       free-running clock would not stop with its channel,            The comment in flow/spares.tcl now says that a       equiv's clocks item in run mwhole2.
       and equivalence would see another clock.                       marked flop stopping the tree builder is untried.
M7     The first layouts of the change missed setup by up   serious   Repeaters in hops chosen around the macros, with     runs/metal-revision.rst; slack and electrical in runs
       to 1.39 ns: the arming count's small flop drove 1.1            the middle row's gaps taken as closed, and the ID    m_slack1 and mwhole2.
       to 1.4 mm of met1 and met2, and the register bank's            change entering at the gate's input. The flow's own
       OAI21 drove a spare 110 um away at a slew of 1.5               timing read +0.006 ns, and sign-off +0.42 ns setup
       ns.                                                            and +0.09 ns hold with no limit broken.
=====  ===================================================  ========  ===================================================  =====================================================

Low-power revision
------------------

The low-power revision puts clock gates in front of the register groups and
the SRAM ports of the metal revision's function, with revision 4 in ``ID``
(specification, section Low-power revision). The cases below were found
while the gating was planned and built. Each row names the run or check
that covers it.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
L1     A separator stage gate opened on the stage's own     serious   Each register's gate takes exactly its load          Bench runs ``workload`` and ``pileup`` on revision
       valid misses the edge at which stage 2's copy must             condition. The event copies, which load as the       4's RTL (``make lowpower-bench``) and gatesim on its
       take an event, because only the upstream valid is              frame advances, and the working registers, which     routed netlist in run ``lpwhole1``, records compared
       set then. Opened on the upstream valid, it clocks              load in the frame's steps, form separate groups.     exactly; equiv and rtl in ``lpwhole1``; the pair
       the copied residual on every edge of the frame and             ``scripts/clock_gate_groups.py`` fails on a gate     check of ``scripts/clock_gate_groups.py``.
       overwrites it.                                                 that holds both.
L2     The register bank as a gated group saves nothing,    serious   The register bank stays as it is, and synthesis      Bench run ``template`` (reset values) and the counter
       because its registers already stand behind the                 leaves ``u_regs`` out of the inference. Its RTL      polls of ``workload`` on revision 4 (``make
       RTL's configuration and counter gates. A field gate            gates open in reset.                                 lowpower-bench`` and run ``lpwhole1``), and the
       opened only on its ring write never gives an edge                                                                   four-state check after reset on its RTL and routed
       while the bench holds reset, and the template run                                                                   netlist.
       read 0 or unknown for a field whose reset value is
       0x400.
L3     One gate for a formed hit in each hit finder would   serious   Two groups a channel, each opened by its own load    The records of ``workload`` on revision 4's RTL and
       clock the step-1 and step-8 registers together.                step.                                                routed netlist (run ``lpwhole1``), and the pair check
       Opened at both steps, the event group loads again                                                                   of ``scripts/clock_gate_groups.py`` on its
       at step 8, when the running peak and sum may                                                                        synthesized netlist.
       already belong to the next hit.
L4     Enables taken from registers only are not workable.  serious   Combinational enables are allowed. Each gate's       Run ``lpwhole1``: the worst gate enable at ss has
       Many load conditions are combinational, such as the            enable is timed at its gate pin at ss with OCV       +1.42 ns (a front gate) and the worst inferred one
       separator queue's entry select, decoded from the               against the +0.20 ns setup goal.                     +1.65 ns (record Layout of the low-power revision).
       write pointer and the arriving events, and a
       registered copy would open the gate a cycle late.
L5     The plan says that the window RAMs' write ports      minor     The write ports are gated too, by their select.      The bench runs on revision 4's RTL, the SRAM gates'
       load in every cycle, so a gate there would save                                                                     unit test (``make sram-gate-test``) and run
       nothing. The window writer selects port 0 only in                                                                   ``lpwhole1``.
       every second cycle (its write is bit 0 of the
       window index), 50% of the metal revision's
       workload.
L6     With the reset ports under their exceptions (a       serious   Synthesis reads a copy of the functional             The count of inferred gates that synthesis reports
       maximum delay without clock latency, no hold                   constraints in which both reset ports and            (321 over 8,064 bits,
       check), synthesis inferred no gate, so no group was            ``test_mode`` are timed                              ``tools/logs/clock_gating.txt``), and equiv and rtl
       gated. Every core register is cleared by the reset             (``constraints/func_gating.sdc``). Layout and        in run ``lpwhole1``.
       synchronizer's output, which ``test_mode`` switches            sign-off keep the functional constraints.
       to the raw reset port, and synthesis gates only
       registers whose clear is timed or comes straight
       from a reset port.
=====  ===================================================  ========  ===================================================  =====================================================

Speed grade
-----------

Revision 5 runs revision 4's function with ``clk`` at 10.0 ns (specification,
section Speed grade). Rows F1 to F5 were found in the plan before the work
started, and rows F6 to F9 while it was done. Each row names the run or check
that covers it.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
F1     A register added inside a channel moves the hit      serious   No register was added anywhere. Revision 4's RTL     Records of the workload, histogram, shapes, marker,
       finder's record a sample later, so a ring write                synthesized at 10.0 ns met every loop and span       reset and backpressure runs on revision 5's RTL and
       that clears CH_EN between x[n+24] and x[n+25] would            (+1.0 ns at placement, +0.58 ns after the tree,      routed netlist at 10.0 ns; equiv and rtl in run
       be handled differently, and the restorer would take            record Revision 4 at 10.0 ns), and revision 5 is     ``fwhole2``. The enable and restorer runs fail at
       a pulse sample into its average.                               revision 4's RTL with 5 in ``ID``.                   10.0 ns on their own plan checks (row F6) and pass at
                                                                                                                           12.5 ns on revision 5's RTL.
F2     The gate enables lose 2.5 ns at 10 ns. The front     serious   Synthesis at 10.0 ns and the layout closed them      ``make fast-gate-slack`` on the routed layout at ss:
       gates' enable crosses the die from the reset                   without copies of the enable registers. The unit     front gates +0.706 ns, other unit gates +0.605 ns,
       synchronizer, and the separator queue's entry gates            gates stay near the root.                            group gates +0.766 ns, port gates +4.09 ns. Slack in
       decode its count.                                                                                                   run ``fwhole2``, idle ratio 6.11% and skew in the own
                                                                                                                           checks.
F3     Prefix adders and enable copies land in the west     serious   Nothing was added to the RTL. The first placement    Placement summaries of ``make fast-measure-place``
       pockets, whose density was near the 55% rule.                  read 49.1% in the north-west pocket and under 50%    and ``make fast-place``, and ``make fast-check-
                                                                      in every region.                                     utilization`` (50.29% routed).
F4     A registered histogram read lets a ring access       serious   The read stays unregistered. The half-cycle read-    The locked histogram and template runs pass at 10.0
       between a hit's read and write count a hit twice or            increment-write kept +1.31 ns at placement and       ns on revision 5's RTL and routed netlist. No grant
       lose a write.                                                  +0.73 ns after the tree, so neither forwarding nor   rule was added, so there is no grant mutant.
                                                                      a ring-grant rule was needed.
F5     A marker minimum of one 10 ns period plus setup and  serious   The minimum stays 14 ns in both grades (interface    The locked marker run and the backpressure run with
       hold would never be simulated, and a revision 5                document, section Revolution marker).                the marker case pass at 10.0 ns.
       part at 80 MHz would miss a 12 ns marker.
F6     The locked bench plans ring accesses by sample line  serious   Fixed for revision 5 in ``eco/fast.patch``, with     Run ``fwhole4``: bench 16 of 16 and gatesim 24 of 24
       for a 12.5 ns core clock. At 10.0 ns an access                 the locked bench and cases unchanged (rows G1 and    at 10.0 ns, coverage 99.1% / 96.2%, mutants 29 and
       spans more samples, and the pileup, enable and                 G2). Found in release 1.4 only after the bench was   19, SIGNOFF PASS (record The bench at 10.0 ns).
       restorer runs stop on their own plan checks.                   locked, because its plans were not run at 10.0 ns
                                                                      first.
F7     The skew check took half a period off every sink     serious   A sink counts as inverted by the inverters on its    ``make clock-skew`` gives the same figures as before
       whose insertion delay was over half the period, a              tree.                                                on the base and low-power layouts, and ``make clock-
       rule meant for inverted sinks. At 10 ns the tree's                                                                  skew-negative`` still fails its bad inputs.
       4 to 5 ns crossed 5 ns, and the late sinks read 5
       ns early.
F8     Routing every signal net again after an ECO round    serious   The speed grade's ECO repairs limits first, then     Run ``fwhole2``: setup +0.228 ns at ss, hold +0.015
       gave new detours each time at 10 ns, and the rounds            timing on the routed design in routed steps, then    ns, no pin over a limit (record Layout of the speed
       went from +0.49 ns to -0.35 and +0.19 ns.                      limits again, and routes detours anew.               grade).
F9     The clock's skew at ss stays over 0.50 ns. Most      serious   Open. Gates at their loads and the larger clock      ``make fast-clock-skew``: 0.779 ns at ss, 0.379 ns at
       registers stand behind two gates, the tree takes               buffers took it from 0.84 to 0.68 ns routed. Seven   tt and 0.240 ns at ff, listed in the README. The
       4.1 to 4.9 ns at ss, and the routed branches come              other tries are in record Layout of the speed        setup and hold checks of run ``fwhole2`` include the
       0.18 ns later than the tree's estimate on average,             grade.                                               skew.
       unevenly.
=====  ===================================================  ========  ===================================================  =====================================================

Speed grade closure
-------------------

The plan for release 1.5 signs revision 5 off with the bench at 10.0 ns and
makes one attempt at the cause of its skew (specification, section Speed
grade). Rows G1 to G5 were found in that plan before the work started. Each
row names the run or check that covers it.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
G1     The drain check planned in lines. A queue of 16      serious   The drain was computed in ns first: 157 cycles       Run ``fwhole4``: the pileup run and its gate-level
       events drains in about 1.6 us at 12.5 ns and 1.28              after the last event (1,570 ns at 10.0 ns), about    runs pass at 10.0 ns with 17 trials; ``make
       us at 10 ns, while the ``SEP_EN`` write and the                1,380 ns from the fall to the answer, so the fall    drain-timing``; ``make fast-bench-negative`` fails
       template access take the same ns. Starting earlier             must come within about 19 cycles. The bench copy's   the old lead with "only 2 of 17" (record The bench
       lets ``SEP_EN`` fall before the last pile-ups are              lead takes the ratio of the periods (12 lines        at 10.0 ns).
       queued; easy cases drop trials or let it fall                  earlier at 10 ns); 13 of 17 trials meet, the case,
       inside a burst.                                                the trial count and the bar unchanged, the queue's
                                                                      fill unchanged, no fall inside a burst. A lead of
                                                                      20 lines failed the record check and was not used.
G2     Editing ``tb/`` and ``model/`` in place for 10 ns    serious   Every change is in ``eco/fast.patch`` after the      The lock check in every whole run; ``make
       would change the released revisions' sources, may              other patches. Each check was traced first: the      fast-bench-negative`` (six bad inputs, each failing
       shift the earlier patches' hunks, and cannot reach             steering lead, the restorer's send tolerance and     with its own message); CI's comparison of revision
       the restorer's send check. A negative target "the              the drain lead were bench constants, the enable      5's cases with a fresh run of the patched generator.
       12.5 ns set fails" could fail on a correct bench.              offsets and restart lines both. Only the enable
                                                                      and restart cases got a 10.0 ns set, from the
                                                                      generator with the period as a parameter.
G3     Every gate's clock pin at the same depth would make  serious   The tree builder balances at the registers and       Tree-stage and routed skew of each tree, record
       the front ends late against their own groups, and              SRAM pins and leads each gate by its subtree (up to  Layout of the speed grade, section One gate level;
       a root at the die's centre sits on a window RAM.               2.4 ns at ss). The scripted trunks start at the      ``make fast-fold-tree-report``.
                                                                      clock pin and run in the streets and the west
                                                                      strip, one planned across the middle row in the
                                                                      gap between two window RAMs.
G4     The routed spread is not a uniform shift, so a       serious   No tree met about 0.19 ns at the tree stage (best    Runs ``fold-builder``, ``fold-copies``,
       tree's skew plus the mean growth predicts nothing.             0.243 ns). The longest-net estimate, fitted on       ``fold-chain`` and ``fold-hubs`` in the run table;
                                                                      revision 5's layout, missed that layout by 0.28 ns,  ``make fast-fold-clock-skew`` on ``chain``: 0.528 ns
                                                                      so four trees were routed to measure: 0.526 to       at ss. Not taken; the skew stays listed at 0.779 ns.
                                                                      0.722 ns at ss. No clock net was given the wide
                                                                      rule.
G5     Lost common clock path between a unit's registers    serious   Not built as planned: the trunks hang each gate on   The tree report's unit-to-group paths: hold at ff
       and its groups once the groups fold away from the              the nearest point of its own channel, not one        +0.134 ns (data) and +0.104 ns (scan hops) at the
       unit gate, in setup, hold and the scan hops.                   branch per unit, with gates copied per channel       tree stage on ``chain``, the same in both modes.
                                                                      where their registers lie in two. Those paths kept   The fold was not taken, so revision 5's sign-off
                                                                      over +0.10 ns of hold; the folded enables lost       (run ``fwhole4``) keeps its common paths.
                                                                      setup instead, +0.030 ns on the finished ``chain``
                                                                      layout, from the core reset synchronizer.
=====  ===================================================  ========  ===================================================  =====================================================

256-bin derivative
------------------

The plan for release 1.6 adds a derivative with 256 histogram bins, nine
1 kbyte SRAMs and an outline of its own, gives every revision an abstract
that leaves met5 to the chip, and asks for a test of the separator's
step-bound mutant. Rows H1 to H5 were found in that plan before the work
started.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
H1     The outline sized for 44% overall gives streets of   serious   The outline comes from the channels: the middle      Record Layout of the derivative: both floorplans at
       about 175 and 120 um at 61 to 62% placed, below the            row fixes the width, the streets the height. The     placement and global route (largest region 51.4%
       170 and 168 um that already overflowed in the                  first floorplan keeps the base's channels (die       and 50.9%, overflow 1,701 and 1,989 against
       base's floorplan-alternative run.                              3,799,591 um2, 1.513:1). A smaller one with street   revision 4's 2,768); ``make h256-check-floorplan``
                                                                      1 sized for 50% (3,734,382 um2) met the density,     and ``h256-check-utilization``; ``die_area_um2`` in
                                                                      overflow and timing bars, but at 1.539:1 it is       the derivative's sign-off run.
                                                                      outside 3:2, so the first was taken. Utilization
                                                                      is reported as measured (41.97% routed).
H2     Macros found by master: with nine 1 kbyte RAMs the   serious   ``flow/floorplan.tcl`` selects each row by instance  The derivative's floorplan stage; the five released
       floorplan script finds 0, 8 and 1 and stops.                   (``u_ch*.u_hist_ram``, ``u_ch*.u_window_ram``,       revisions' final DEFs rebuilt byte-identical after
                                                                      ``u_template_ram``), and so does the floorplan       the change.
                                                                      check.
H3     The bench instantiates ``hawaiite_fex``, so every    serious   The bench's copy also takes the new module name,     Bench, gate-level and mutant runs of the derivative's
       run of the renamed top fails to elaborate.                     and the constraints and the design description       sign-off run; the own checks' benches take the top
                                                                      take it in the same patch. The four-state and scan   by a define.
                                                                      benches name the top by a define.
H4     Clamp cases that kill no mutant: records before the  serious   On every channel the histogram case holds *x* =      ``make h256-mutants``: the clamp at 511, the
       first marker (*x* >= 512) pass a clamp at 511, and             254, 255, 256, one from 257 to 510 and one of 512    threshold at 256, the clamp value 254 and the
       254 and 255 kill neither a threshold at 256 nor the            or more. The mutant list takes the clamp at 511,     dropped decode each fail the histogram run.
       equivalent *x* > 254.                                          the threshold at 256 and a clamp value of 254, and
                                                                      no equivalent threshold.
H5     An abstract with met5 obstructed only at the         serious   The abstract obstructs li1 to met4 over the outline  ``make check-abstract`` on every revision (own
       straps misses the VGND piece over the template RAM,            and on met5 holds exactly the block's met5 shapes,   checks of each routed layout);
       so a chip route through that gap shorts to it.                 as ``VPWR`` and ``VGND`` pins taken from the routed  ``check-abstract-negative`` fails an abstract
                                                                      database by query (``flow/abstract.tcl``).           without the VGND piece on ``VGND`` alone.
=====  ===================================================  ========  ===================================================  =====================================================

Corrections to the released RTL
-------------------------------

Five faults were found in units that every released revision shares, each
with legal input. They are mended in the base sources and in every patch in
``eco/``, and every revision is laid out again. D1 changes the architecture
of the pile-up recovery.

=====  ===================================================  ========  ===================================================  =====================================================
No.    Failing case                                         Severity  Fix or outcome                                       Covered by
=====  ===================================================  ========  ===================================================  =====================================================
D1     The separator's Q takes the eight-sample I, so a     serious   The event carries I_P, I plus the run of samples     Bench run ``pileup``: 640 pile-up pairs of a known
       later pulse's fall past s[8] is lost. Two pulses of            above ``THRESHOLD`` that goes on from s[8], up to    shape with their true amplitudes; within 3.5 to 6.25
       4000, 5 samples apart (rise 2, fall 4): I = 21000,             s[16], summed in the hit finder's eight finishing    samples each A1 within 1/16 and each A2 within 2/16
       Q = 6998, A2 = 2998.                                           cycles, so no cycle is added. A2 = 3998. Kind-3      of the pair's sum. ``make bench-faults-negative``
                                                                      records carry I_P.                                   fails the run on the eight-sample integral.
D2     A ``CH_THRESHOLD`` write to a running channel        minor     f[n-1] is compared with the threshold of the cycle   Bench run ``enable``, case threshold_write: 16
       judged f[n-1] against the old value and f[n]                   that compares f[n].                                  lowerings under a flat level, no record allowed.
       against the new one: a flat level of 991 under a                                                                    ``make bench-faults-negative``.
       lowering from 2000 to 500 gave a kind-3 record.
D3     A ``CH_PILEUP`` write during a hit's Booth product   minor     The multiplier K + KTOL loads once a hit, at step    Bench run ``enable``, case pileup_write: the pulse
       mixed digits of both values, so a single pulse left            1.                                                   at 109 offsets around the write in every channel.
       as kind 3.                                                                                                          ``make bench-faults-negative``.
D4     A restorer field written while the channel is        minor     The one step made at the first edge after a          Bench run ``restorer``, case restorer_stop: ENABLE,
       stopped ruled the step of the last sample taken                restart takes ENABLE, SHIFT and HOLDOFF as they      SHIFT and HOLDOFF written during a stop, the value
       before the stop: ``CH_RESTORE_VALUE`` read 6921                stood at the last edge before the stop.              read exactly after the restart.
       in place of 0 after ENABLE was set during a stop.                                                                   ``make bench-faults-negative``.
D5     A core reset near a histogram increment cleared      serious   Address, data and the data select of every SRAM      ``make sram-pins`` on every revision's synthesized
       the SRAM's address, data select, select and write              port have no reset; the selects and write enables    netlist; ``make sram-pins-negative`` fails on the
       enable at different times inside the macro's                   clear at a clock edge, so every SRAM input pin       old port flops. Bench run ``reset_core``.
       window, which can write another bin. Not visible               changes only at a clock edge.
       in zero-delay simulation.
=====  ===================================================  ========  ===================================================  =====================================================
