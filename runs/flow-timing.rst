Flow timing against sign-off
============================

The layout flow times each routed revision in its final stage on its own
extraction, setup at ss and hold at ff, with the functional constraints.
Sign-off extracts the same layout again and times it in OpenROAD, one corner
to a session. On the final revision the flow read +0.529 ns of setup where
sign-off (run rwhole3) read +0.837 ns, and on the metal revision +0.006 ns
where sign-off (run mwhole2) read +0.419 ns. This record finds where the
difference comes from and proposes a setting for the next revision.

How the paths were timed
------------------------

Each routed layout was timed four ways:

- **flow**: the layout tool with ``flow/setup.tcl`` and
  ``flow/backend_common.tcl`` on ``final.odb`` and the flow's ``ss.spef``
  and ``ff.spef``. It gives the flow's own figures again (0.5285 and 0.1014
  ns on the final revision, 0.0063 and 0.1015 ns on the metal revision).
- **flow on sign-off's parasitics**: the same, reading the SPEF files of the
  sign-off run.
- **sign-off**: OpenROAD on the sign-off run's layout and SPEF, with
  ``constraints/func.sdc`` read as sign-off reads it (parasitics before and
  after the constraints, clocks propagated, on-chip variation, one corner to
  a session). It gives sign-off's figures to the last digit (0.837229,
  0.092772, 0.419467 and 0.091913 ns).
- **sign-off on the flow's parasitics**: the same, reading the flow's SPEF.

The scripts are scratch files in ``build/timing_compare`` (``reference.tcl``
for OpenROAD, ``flow_retime.tcl`` and ``endpoint_slacks.tcl`` for the layout
tool), run on 4 threads. The tables come from ``scripts/compare_paths.py``:
``path`` compares one path stage by stage, ``ends`` compares every endpoint
with sign-off's own slack list. All runs read the layouts and SPEF files of
the final revision as built at 13:29 and of the metal revision as built at
18:10.

Worst paths
-----------

The worst paths of both tools, each timed by both:

=============  ==========  ===========================================  ==========  ==========
Check          Worst of    Path                                         Flow (ns)   Sign-off
=============  ==========  ===========================================  ==========  ==========
Final, setup   both        ``u_ch3.u_baseline.rising`` to                0.5285      0.8372
                           ``u_ch3.u_baseline.raised[18]``
Final, hold    flow        ``u_ch1.u_hit_finder.start_line[0]`` to       0.1014      0.1075
                           ``u_ch3.u_hit_finder.whole[1][2]``
Final, hold    sign-off    ``u_ch3.u_fir.taps[1][4]`` to                 0.1098      0.0928
                           ``u_ch1.u_fir.sum_rows[2][6]``
Metal, setup   flow        channel 0, ``arm_count[4]`` to                0.0063      0.5064
                           ``u_restorer.average[23]``
Metal, setup   sign-off    channel 2, the same                          0.1281      0.4195
Metal, hold    flow        as on the final revision                     0.1015      0.1074
Metal, hold    sign-off    ``u_regs.gen_channel[0].hit_count[4]`` to     0.1335      0.0919
                           ``u_ch1.u_hit_finder.multiplier[3]``
=============  ==========  ===========================================  ==========  ==========

The flow reads setup 0.29 to 0.50 ns worse than sign-off, and on sign-off's
worst hold paths it reads 17 and 42 ps better. Its worst hold of the whole
design is only 9 ps better than sign-off's because another path is worst.

Stage by stage
--------------

The worst setup path of the final revision, flow minus sign-off (a positive
figure in the last column helps the flow's slack):

================================  ==========  ==========  ===============
Stage                             Flow (ns)   Sign-off    Effect on slack
================================  ==========  ==========  ===============
Launch clock                      4.8010      4.9877      +186.7 ps
Clock to Q (``sdfrtp_1``)         0.7457      0.7417      -4.0 ps
Data cells                        10.0713     9.7727      -298.6 ps
Data wires                        0.0164      0.0166      +0.2 ps
Capture clock                     4.3097      4.4832      -173.5 ps
Clock uncertainty                 0.375       0.375       0
Reconvergence pessimism credit    0.3835      0.4007      -17.2 ps
Library setup time                0.6553      0.6531      -2.2 ps
Slack                             0.5285      0.8372      -308.7 ps
================================  ==========  ==========  ===============

Every data cell is slower in the flow because it drives more load (the
``inv_4`` after the launch flop 68.0 fF against 65.3, the full adder
``_094648_`` 12.2 against 11.1). The clock tree is faster, because its
trunk drives less (``clkbuf_2_0_0_clk`` 141.5 fF against 166.8, 474 ps
against 514). The rest agrees. Both tools scale a shared clock cell by
0.9048 from launch to capture, which is the 1.05 and 0.95 derates, and both
charge 0.375 ns of uncertainty. Timed by the flow on sign-off's parasitics,
every row is within 2.6 ps of sign-off's.

The metal revision's two setup paths and the hold paths break down the same
way, again as the effect of each part on the flow's slack in ps:

==============================  ========  ==========  ========  ==========  ======
Path                            Launch    Q and       Capture   Pessimism   Slack
                                clock     data        clock     credit
==============================  ========  ==========  ========  ==========  ======
Metal setup, channel 0          +192.0    -487.0      -189.3    -15.7       -500.0
Metal setup, channel 2          +181.5    -292.2      -166.3    -14.1       -291.3
Final hold, sign-off's worst    -86.4     +4.3        +105.2    -6.8        +17.0
Metal hold, sign-off's worst    -64.2     +4.1        +106.9    -5.9        +41.5
==============================  ========  ==========  ========  ==========  ======

On channel 0 the arming flop's ``Q`` takes 1.067 ns against 1.019, and the
four spare ``buf_4`` hops each drive 7 to 18% more. On the hold paths the
capture branch runs through a different clock gate and its own trunk, which
the flow makes up to 107 ps earlier, so hold looks better.

The SRAM arcs agree. Both tools use the typical Liberty, derated by 1.10
late and 0.90 early (the flow reads its run-time copy without the 0.04 ns
pin limit). The read from ``u_ch1.u_hist_ram`` takes 452.262 ps from
``clk0`` to ``dout0[0]`` in both, with the same 0.103 ns setup at
``din0[25]``.

Cause
-----

The gap is the extraction. Timed in OpenROAD on the flow's SPEF files, the
layouts read what the flow reads. Timed by the flow on sign-off's SPEF
files, they read what sign-off reads:

======================  =======  ========  ===========  ===================
Worst figure            Flow     Sign-off  Extraction   Timer and settings
======================  =======  ========  ===========  ===================
Final, setup at ss      0.5285   0.8372    -306.1 ps    -2.6 ps
Final, hold at ff       0.1014   0.0928    +8.6 ps      +0.1 ps
Metal, setup at ss      0.0063   0.4195    -413.4 ps    -1.5 ps
Metal, hold at ff       0.1015   0.0919    +9.6 ps      0.0 ps
======================  =======  ========  ===========  ===================

The last column compares the two timers on sign-off's parasitics. On the
flow's they differ by 0 to 2.6 ps.

Both extractions use the kit's calibrated rules (max at ss, min at ff) and
the same via resistances (9.3, 4.5, 3.41, 3.41 and 0.38 ohm a cut), on the
same routes, and still the two extractors disagree. At ss the layout
tool's finds 876.0 pF of total capacitance against 812.6 pF
(+7.8%) and 3.1% less resistance. Short nets gain most (in the median +45% at 0.5 fF,
+21% at 2 fF, +2% at 32 fF, nothing above 100 fF). A fit over the signal
nets (as in the record Wire estimates fitted to extraction) gives met1 8.5%
more, met3 6% and met4 11% less, and 0.34 fF a via against 0.20. The 54
nets of the clock trunk under the tree's wider spacing rule get 10.8% less
(14.7% less at ff). So data runs slower and the clock trunk faster in the
flow. The options of ``extract_parasitics`` that set coupling threshold,
resistor merging, coupling reach and context depth to OpenROAD's values
changed no capacitance, and the layout tool's older extraction engines
still gave +0.679 ns of setup and +0.099 ns of hold.

OpenROAD's ``extract_parasitics`` run on the flow's own ``final.def`` with
the flow's LEFs, through ``scripts/extract_corner.tcl`` as it stands, gives
sign-off's SPEF value for value (only the order of couplings differs),
about 45 s a corner on 4 threads.

A second difference lies at the ports and is not on the worst paths. The
port budgets count from the register nearest the mean clock arrival, which
the constraints pick when they are read (sign-off help, section timing).
The flow reads them before any wire, on two corners at once, and took
``u_separator.product2_first_amplitude[10]``, whose slow arrival lies 67 ps
before that of sign-off's ``u_hit_merge.channel_entry[115]``. Input paths
therefore read up to 180 ps better in the flow, about 68 ps of it from the
register and the rest from the faster clock. Output paths read up to 0.50 ns
worse at ss and 0.13 ns worse at ff, because the layout tool times an output
budget from the register's early arrival with the pessimism credit and
sign-off from its late arrival. The worst input path has 3.33 ns of setup
slack at sign-off and the worst output 3.05 ns.

The setting taken
-----------------

The low-power revision extracts with OpenROAD in every stage after routing
and reads the constraints again once the parasitics are in, as sign-off
does. The setting is in ``flow/settings_lowpower.tcl``, which
``flow/backend_common.tcl`` reads last when ``REVISION_SETTINGS`` names it,
so its ``extract_corners`` replaces the stock one. It runs
``scripts/extract_corner.tcl`` in OpenROAD for each corner, on 4 threads,
and reads the SPEF files after the constraints. Every stage that extracts
(route, ECO and finish) calls it, so repair and reports aim at sign-off's
own parasitics. The released revisions neither set the variable nor read
the file, and they rebuild byte-identically.

The wire estimates before routing were fitted to the layout tool's
extraction (``scripts/fit_layer_rc.py`` on this layout gives met1 to met4
2.33, 1.88, 2.19 and 1.76e-4 pF/um on it at ss, near the values in
``flow/backend_settings.tcl``). The same settings file therefore sets
``layer_rc`` fitted to OpenROAD's extraction, with the resistances
unchanged:

==========  ==============  ==============
Layer       ss pF/um        ff pF/um
==========  ==============  ==============
met1        2.134e-4        1.796e-4
met2        1.913e-4        1.548e-4
met3        2.313e-4        1.900e-4
met4        1.962e-4        1.646e-4
==========  ==============  ==============

These come from ``scripts/fit_layer_rc.py`` on the final revision's DEF and
the sign-off run's SPEF files (34,244 nets, within 12% and 11%). They make
met3 and met4, the clock's layers, 7 to 16% heavier than before, so the tree
is built on a load nearer the one it will see.

The correction below was first shown with a scratch copy of the procedure,
run on the two released layouts by a script that does what
``flow/finish.tcl`` does from ``extract_corners`` on and then lists every
endpoint. The wire estimates were not changed there.

Before and after
----------------

Worst slack in ns, flow before and after the setting, against sign-off:

==================  =============  ============  ============
Figure              Flow before    Flow after    Sign-off
==================  =============  ============  ============
Final, setup ss     0.5285         0.8346        0.8372
Final, hold ff      0.1014         0.09287       0.09277
Metal, setup ss     0.0063         0.4180        0.4195
Metal, hold ff      0.1015         0.09194       0.09191
==================  =============  ============  ============

After the setting the flow finds sign-off's worst paths on both layouts,
and its worst setup reads 2.6 and 1.5 ps below sign-off's. Over every
endpoint (about 29,800 setup and 29,800 hold ends on each layout):

========================================  ==================  ==================
Flow minus sign-off                       Before              After
========================================  ==================  ==================
Final, setup: range                       -503 to +180 ps     -383 to +3.2 ps
Final, setup: ends better by over 0.5 ps  1,337               668
Final, hold: range                        -129 to +74 ps      -137 to +3.6 ps
Final, hold: ends better by over 0.5 ps   27,924              58
Metal, setup: range                       -507 to +183 ps     -387 to +4.2 ps
Metal, setup: ends better by over 0.5 ps  1,347               846
Metal, hold: range                        -128 to +74 ps      -135 to +3.6 ps
Metal, hold: ends better by over 0.5 ps   27,912              57
========================================  ==================  ==================

What is left comes from the two timers, not from the parasitics or the
constraints. The largest are 3.6 ps of hold at the SRAM chip selects
(0.82 ns of slack), where the layout tool carries a slower falling slew
out of a ``nand3_1``, and 4.2 ps of setup on scan inputs of the metal
revision, whose port budgets count from another register than sign-off's
at ss. On the worst hold paths the flow reads 0.09 and 0.03 ps better,
below the 1 ps that either tool prints. The far negative ends are the
output ports (above), which the flow still times 0.38 ns too tight at ss.

Not checked
-----------

- On the two released layouts the setting ran only through the final
  stage's timing. The low-power revision is the first routed and repaired
  with it (record Layout of the low-power revision).
- If the flow must never read better than sign-off, its hold repair needs
  a margin of 5 ps over the timers' residue. The ECO round now repairs
  hold to 0, and that was not changed or tried.
- The tt corner and the shift mode were not compared.
- ``final.sdc`` is written before extraction, so it keeps the register
  that the constraints took before the wires.
- The refitted wire estimates were not tried in placement or in the tree
  builder.
- Why the layout tool's extractor reads more on short nets and vias and
  less on the widely spaced trunk was not traced further than the fit by
  layer and the options above.
