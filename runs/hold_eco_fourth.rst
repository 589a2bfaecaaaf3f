Hold stage and ECO rounds on the fourth pass
============================================

The fourth pass (``closure_fourth.rst``) left the base revision's final layout without the hold stage's buffers, because the stage's incremental routing was stopped. This run completes the hold stage on the fourth pass's detailed-route database (``build/flow/db/5_3_route.odb``, unchanged) and redoes the stages after it (finish, stream-out, pictures), the sign-off run and the ECO rounds. The flow's thread counts are 6, and 8 for detailed routing.

Incremental routing and DRT-1231
--------------------------------

The hold stage repairs on extracted parasitics in func mode (45 buffers, 3 cells moved, hold at FF from -4.0 to +7.1 ps estimated) and then in shift mode (1 buffer), and routes what changed in the shift session. Three incremental detailed routes of its 98 changed nets each stopped with DRT-1231 on a pin of a net that the repair had not touched, a new pin each time::

   [ERROR DRT-1231] Pin g_bank\[0\].u_bank/ret_data\[8\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[1\].u_collector/_25986__split1/SE does not have access point
   [ERROR DRT-1231] Pin u_output/g_lane\[0\].buffer\[14\]\[26\]$_DFFE_PP_/D does not have access point

The first came with the 98 nets alone (fourth pass), the second after the first pin's net had been routed again too, and the third after all 511 scan-enable nets had been routed again, 45 minutes into the run (pin access reported no pin without an access point each time). Each incremental route loaded the whole block: 43 to 47 GB at 8 threads. Routing the nets named so far did not stop the next one, so the stage now destroys every signal and clock wire and routes the whole block from the guides in the database (``flow/incremental_route.tcl``), as the detailed-route stage does. That took 67 minutes of detailed routing and peaked at 47.6 GB, at the machine's limit::

   [INFO DRT-0199]   Number of violations = 30797.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:17:12, elapsed time = 01:06:50, memory = 43637.73 (MB), peak = 47599.91 (MB)

Orientation of the hold buffers
-------------------------------

The first complete run of the stage passed the flow's own checks, but sign-off's grid and LVS checks failed on it::

   fail opens: 2 of 118514 nets open: VDD (hold35945/VDD on M1 at 233.631 31.320 um does not reach port VDD), VSS (...)
   fail shorts: 2 shorts: VDD to VSS, VDD to VSS
   fail connected/VDD: 10 pins and shapes are cut off: g_bank[8].u_bank/hold35958/VDD, u_load/hold35951/VDD, hold35945/VDD, ...

Ten of the 46 hold buffers stood in R0 in flipped (MX) rows. The repair places a new cell in R0, and ``detailed_placement -incremental`` leaves a cell that overlaps nothing where it is, so its rails met the other supply. ``check_placement`` does not check orientation. The stage now gives each new cell its row's orientation after legalizing (``setOrient`` flips the cell about its origin, so it is put back in its row), and the stage ran again.

Hold stage results
------------------

``build/flow/reports/route_hold.rpt`` of the complete run (the stage took 109 minutes, 67 of them in detailed routing)::

   mode func:  hold at FF -4.0 ps on 2 endpoints; 45 hold buffers, 5 turned to their row's orientation, 3 cells moved;
               +7.1 ps at FF estimated before routing
   mode shift: hold at FF +6.9 ps; 1 hold buffer; 118,333 nets routed again, 0 markers, 0 unrouted nets;
               hold at FF +7.1 ps after extraction
   final layout, func mode: setup +17.8 ps at 980 ps, hold +26.9 ps at SS and +5.8 ps at FF, 0 failing endpoints;
               at 940 ps setup -22.2 ps on 17 endpoints

====================== ============ ============ ================== ================= ===============
point                  WNS at 980   WNS at 940   failing at 940     hold WNS (SS/FF)  hold endpoints
====================== ============ ============ ================== ================= ===============
detailed route         +16.8 ps     -23.2 ps     16                 +4.2 / -4.0 ps    2
hold stage             +17.8 ps     -22.2 ps     17                 +26.9 / +5.8 ps   0
====================== ============ ============ ================== ================= ===============

The routed hold at FF (+5.8 ps) came out 1.3 ps under the repair's estimate (+7.1 ps), inside the 7 ps margin. The finish stage, the stream-out and the pictures then ran from the stage's database (``make final``), and the project's checks ran on the final layout:

- clock report: insertion 300.0 to 355.4 ps at SS (skew 55.4 ps), 229.6 to 276.4 ps at TT (46.8 ps), 192.8 to 234.5 ps at FF (41.8 ps); insertion fails at SS alone, at a lane-0 interpolator register (``g_lane[0].u_interp/g_channel[3].x0_10[0][6]``);
- scan shift through all 16 chains: pass, 2,071 bits on the final netlist;
- Vt mix: 15.7% SLVT of 117,668 cells; utilization 53.2% of the core with the macros, 43.8% for the standard cells;
- four-state simulation, tag check and floorplan check: pass;
- ``make views``: the base revision's hand-off views written.

Sign-off
--------

``signoff run signoff/floro_vsu.toml -j 6 --record`` on the final layout (42 minutes, beside the ECO revision's run). A first run, before the hold stage was run again, failed grid and LVS (above). The second, on the layout with the reoriented buffers, passed every check but slack, which failed only on the pending hold row with no miss below it (``nothing fails under the pending row floro_vsu:slack:hold/*/FF: remove the row``); the row was removed and the whole run repeated::

   FAIL  routing      5 of 6 items passed, 2511 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: scan_en_tree_1_323_net and u_output/g_lane[1].product[18] at 222.435 53.022 um
   figures: ... power_mw=137.59 period_ns=0.98 setup_slack_ns=0.01779 hold_slack_ns=0.00613 ...
   SIGNOFF FAIL floro_vsu (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup (+17.8 ps) and hold (+6.1 ps) pass in both modes at SS, TT and FF, as do grid, LVS, DRC, electrical, IR (worst rail 2.04%) and the rest. The one marker is a corner spacing on M3 that the full reroute left and the router's own check did not count; it is listed in ``signoff/pending``. The routing check did not fail on the fourth pass before the hold stage.

ECO rounds
----------

``make eco`` on the final layout. Round 1 (``build/eco/round1/round1.rpt``)::

   before:  WNS -22.2 ps at 940 ps, TNS -134.8 ps, 17 endpoints; hold +26.9 ps at SS, +5.8 ps at FF
   pass 1: 33 endpoints under the margin, 124 cells swapped
   pass 2: 7 endpoints under the margin, 22 cells swapped
   pass 3: 2 endpoints under the margin, 2 cells swapped
   pass 4: 1 endpoints under the margin, 0 cells swapped
   hold: 0 swapped cells restored to LVT
   after, extracted: WNS +4.2 ps, TNS 0.0, 0 endpoints; hold +17.3 ps at SS, +2.7 ps at FF (func), +2.7 ps at FF (shift)
   cells_changed 148 (0.13%, Vt swaps, 53 of them registers), cells_moved 0

Round 1 now takes the launching and capturing registers of a failing path to SLVT too. On the fourth pass's earlier database, where the Vt-swap round had left five endpoints at -19.7 ps with no LVT cell on their paths, swapping only the 14 registers of those paths took the estimate to -12.7 ps on one endpoint; the paths start at frac_x_8 registers clocked 51 ps later than the x_diff registers that capture them (335 against 284 ps), and the clock tree is frozen. Round 2 (``build/eco/round2/round2.rpt``) found no failing endpoint and changed nothing, so the revision's layout is round 1's, streamed again.

Round 2's sizing was tried before, on the fourth pass's earlier database (round 1 without registers, -19.7 ps on 5 endpoints): its greedy passes on the extracted wires kept 15 and then 4 sizes and took the estimate to -15.4 and then -14.5 ps, and the trial was stopped there. It was not legalized, routed or signed off.

======================= =========== =========== ======== ============ ================ ============ ===========
point                   WNS at 940  TNS at 940  failing  hold FF     hold FF (shift)   cells changed cells moved
======================= =========== =========== ======== ============ ================ ============ ===========
base, hold stage        -22.2 ps    -134.8 ps   17       +5.8 ps      +7.1 ps           n/a          n/a
after round 1           +4.2 ps     0.0         0        +2.7 ps      +2.7 ps           148 (0.13%)  0
after round 2           +4.2 ps     0.0         0        +2.7 ps      +2.7 ps           0            0
======================= =========== =========== ======== ============ ================ ============ ===========

``make eco-disturbance``: 148 cells changed (0.13%, limit 3%), none added, removed or moved (limit 1%), PASS.

``signoff run signoff/floro_vsu_eco.toml -j 6 --record``, beside the base run. Its first run passed every check but slack, which failed only on the two pending rows with no miss below them (ECO setup and the base revision's hold); they were removed and the run repeated::

   FAIL  routing      5 of 6 items passed, 2546 s
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: scan_en_tree_1_323_net and u_output/g_lane[1].product[18] at 222.435 53.022 um
   figures: ... power_mw=142.19 period_ns=0.94 setup_slack_ns=0.004237 hold_slack_ns=0.003978 ...
   SIGNOFF FAIL floro_vsu_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record

Setup at 940 ps (+4.2 ps, the flow's own figure too) and hold (+4.0 ps) pass in both modes at every corner; the frozen table (with the 53 registers' SLVT twins), equivalence, the period goal, power at 940 ps and IR (2.11%) pass. The routing marker is the base revision's, unchanged by the round.

Not run or not completed
------------------------

- The stage's own marker count. The router's DRC report of this run went to a file named ``$drc_file`` in the checkout, because ``tee`` ran the router's command without the calling procedure's variables, so the stage read no report; the router's log (``Number of violations = 0``) stands in for it. The command is now passed as a list (commit 70187f5), which has not run yet.
- ``make signoff`` as one target from an empty ``build/``. This run reused the fourth pass's stages up to detailed routing and ran the rest with the Makefile's targets, as listed above.
- ``make eco-round1-equiv``. Round 2 changed nothing, so round 1's netlist is the revision's final netlist, which the whole ECO run proved equal to the synthesized one.
- Round 2's routing (``eco/route.tcl``) has not run on any database, and its sizing has run only as the trial above.
- The release runs (``signoff run --release``) on these layouts.
