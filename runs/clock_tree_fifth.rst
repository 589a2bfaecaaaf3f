Clock tree, fifth attempt
=========================

The fourth tree routed at 355.4 ps of insertion at SS against the specification's 350 ps. Its record traced the latest sinks through ten stages of 25 to 35 ps and found the stage count on the gated branches to be the limit. This attempt started from the builder's own log and from path traces of trial trees, all built on the detailed-placement database of the current flow (commit a939c25, which rebuilds the same database twice from an empty ``build/``) and measured with estimated parasitics at SS before repair. The trial scripts were scratch files and are not kept.

What the builder does
---------------------

The builder's log showed that it does not treat the clock gates as plain sinks::

   [INFO CTS-0011]  Clock net "clk" for macros has 1124 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 948 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 84.0 um.

The 1,124 gates are macro sinks with an insertion delay and get a tree of their own. The 948 ungated registers get a second tree, which the builder delays at its root with buffers (``delaybuf_0_``, ``clkbuf_regs_0_``) to match the gated registers behind their gates. With the fourth tree's settings the latest sink was an ungated register, delayed by those buffers:

===== ===================== ============ =====
ps    cell                  type         stage
===== ===================== ============ =====
102.1 wire23999             BUFx12f      end of the trunk
130.5 delaybuf_0_           BUFx16f      balance
154.4 clkbuf_regs_0_        BUFx16f      balance
172.6 clkbuf_0_clk_regs     BUFx16f      register tree root
299.1 clkbuf_4_0__f         BUFx16f      four levels
344.9 clkbuf_leaf_114       BUFx12       leaf
379.8 ram_addr[2] of bank 12 SDFHx1      register
===== ===================== ============ =====

The gated registers arrived at up to 376.9 ps, through five binary levels of the gate tree, a leaf of up to four gates within 84 um and the gate.

Trials
------

Figures are register clock pins at SS in ps, estimated before repair; gated and ungated maxima where they decide the row.

========================================================= ================== =============== ===========================================
trial                                                     registers          SRAMs           note
========================================================= ================== =============== ===========================================
fourth tree's settings                                    342.6 to 379.8     337.9 to 347.4  gated up to 376.9, ungated up to 379.8
every gate moved to the level above its leaf (scripted)   331.3 to 508.2     337.9 to 347.4  32 parents took about 35 gates each, 437 ps slew
gate clusters of up to 8                                  341.9 to 379.3     337.2 to 346.7
gate clusters of up to 16 within 60 um                    352.4 to 396.4     354.5 to 364.0  leaf slew 145 ps
buffers at branch points only beyond 20 or 35 um          342.6 to 379.8     337.9 to 347.4  no change
buffers at most every 150 um                              299.4 to 471.6     280.1 to 428.5
buffers at most every 100 um                              324.8 to 374.1     313.4 to 361.1  gated up to 358.5, SRAM buffer slew 197 ps
buffers at most every 85 um                               321.5 to 391.2     328.7 to 377.1
buffers at most every 70 um                               323.6 to 365.7     321.5 to 336.3  gated up to 356.5, ungated up to 365.7
buffers at most every 60 um                               328.0 to 370.5     325.1 to 338.2
70 um, one balance buffer of the register tree removed    313.7 to 356.5     304.5 to 319.3  scripted, gated means 335.2 / ungated 329.0
70 um, gates of at most 8 registers                       312.6 to 357.4     303.6 to 318.5  2,151 gates
70 um, gates of 8, gate clusters within 40 um             312.3 to 353.7     303.3 to 318.2  chosen
70 um, gates of 16, gate clusters within 40 um            298.0 to 366.1     321.8 to 336.7  ungated over-delayed
70 um, gates of 8, clusters of 8 within 50 um             296.0 to 366.2     321.8 to 336.7
80 um, gates of 8                                         325.6 to 386.2     309.7 to 359.6
70 um, gates of 8, clusters 40 um, gate span 30 um        301.2 to 365.7     321.6 to 336.3  gated up to 348.0, ungated over-delayed
========================================================= ================== =============== ===========================================

Moving the gates up a level fails because the builder hangs all gate leaves from 32 nets. Larger gate clusters lengthen the leaf more than they save. The spacing of the tree buffers (``-distance_between_buffers``) is the setting that changes the stage count: at 70 um the levels whose branches are short get no buffer, and the gated paths lose one stage. The register tree's balance buffers then decide the latest sink. Gates of eight registers shorten the gate's own stage and lower the builder's estimate of the gates' insertion delay, so the builder gives the register tree one balance buffer fewer and both trees end together without a scripted change. Limits on the span of a gate's registers shortened the gated paths further (348.0 ps), but the builder then delayed the register tree past them.

Chosen tree
-----------

``flow/cts.tcl`` splits gates to at most eight registers and builds with ``-distance_between_buffers 70 -macro_clustering_max_diameter 40``. Latest sink of the estimate::

   102.2 wire23999                      BUFx12f   end of the trunk
   132.9 clkbuf_0_clk                   BUFx16f   gate tree root
   167.6 clkbuf_2_2_0_clk               BUFx12
   210.5 clkbuf_4_9_0_clk               BUFx12
   252.3 clkbuf_6_39__f_clk             BUFx16f
   282.0 clkbuf_leaf_372_clk            BUFx12    nine gates
   318.5 g_lane[1].u_offset/_3115__split3 ICGx8DC four registers
   353.7 g_lane[1].u_offset/read_query[2]

The estimate reads 312.3 to 353.7 ps (mean 335.3, six registers over 350 ps), with the SRAMs at 303.3 to 318.2 ps and the gated and ungated means at 335.8 and 327.9 ps. The worst slew on a register or gate clock pin is 50.3 ps, against 61.0 ps with the fourth tree's settings. The estimate-to-routed offset was 23.9 ps on the fourth tree (379.8 ps estimated the same way, 355.9 ps routed) and 32.6 ps on the third (estimated on M5), so the corrected estimate is 353.7 - 23.9 = 329.8 ps, 20 ps under the limit.

Before repair the tree costs setup time on the gates' enables: at 940 ps the estimate failed 431 endpoints (240 of them gate enables) at -123.3 ps, against 228 (73) at -88.1 ps with the fourth tree's settings, because more gates load each enable net and every gate is clocked about 50 ps ahead of its registers.

Tree stage
----------

The tree stage with the fifth tree (``build/flow/reports/cts.rpt``) against the fourth tree's stage on the same flow, as the rebuild from an empty ``build/`` of commit ddfc436 gave it:

=============================== ===================== =====================
figure                          fourth tree (rebuild) fifth tree
=============================== ===================== =====================
setup at 980 / 940 ps           +31.6 / -8.4 ps       +29.6 / -10.4 ps
endpoints failing 940 ps        n/r                   16 (TNS -39.8 ps)
hold at FF                      +6.6 ps               +7.1 ps
SLVT share                      13.5%                 14.5%
latest clock arrival at SS      n/r                   353.8 ps
stage run time                  51 min                26 min
=============================== ===================== =====================

The fifth tree's stage took 32 s to build the tree, 692 s for setup repair and 504 s for hold repair, which inserted 9,680 hold buffers with the 10 ps margin. Before repair it read -123.3 ps at 940 ps on 412 endpoints and -30.1 ps of hold at FF on 1,464.

Routed
------

The clock report (``scripts/clock_report.tcl`` with ``CLOCK_ODB`` and ``CLOCK_SPEF`` set to the detailed-route stage's database and extraction, ``build/flow/reports/clock_report_route.txt``) on the fifth pass's detailed route, before the hold stage::

   func ss clk: 15346 sinks, insertion 277.3 to 340.7 ps (mean 309.9), skew 63.4 ps
     latest sinks
       340.7 g_lane\[0\].u_interp/g_channel\[3\].x0_10\[0\]\[6\]$_DFFE_PP_/CLK
   func tt clk: 15346 sinks, insertion 213.8 to 266.0 ps (mean 237.4), skew 52.2 ps
   func ff clk: 15346 sinks, insertion 180.6 to 227.4 ps (mean 199.6), skew 46.8 ps
   clock report: PASS

========================== ============== ============== ============
corner                     fourth tree    fifth tree     limit
========================== ============== ============== ============
SS insertion               355.4 ps       340.7 ps       350 ps
SS skew                    55.4 ps        63.4 ps        80 ps
TT insertion / skew        276.4 / 46.8   266.0 / 52.2   350 / 80
FF insertion / skew        234.5 / 41.8   227.4 / 46.8   350 / 80
========================== ============== ============== ============

The fourth tree's figures are from release 1.0's final layout. The fifth tree routed 13.0 ps under its estimate (353.7 ps), not the 23.9 ps of the fourth tree, so the offset that the decision to route rested on (CR-1) did not hold for this tree, and the margin is 9.3 ps. The earliest sinks are now the SRAMs (277 to 281 ps), which widens the skew. The worst slew on the tree is 75.4 ps at SS at a leaf buffer's input. The hold stage adds buffers on data nets only and the finish adds fill, so the final layout's figures are expected near these, but the pending row stays until the clock report passes on both final layouts, which were not built in this pass.
