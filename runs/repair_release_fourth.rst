Routing repair and release runs, fourth pass
============================================

The hold-stage run (``hold_eco_fourth.rst``) left both revisions failing sign-off on one check, routing, for a single M3 corner-spacing marker. This run repairs it in a new stage after the hold stage and runs ``signoff run --release`` on both revisions. The flow is that of commit ad8b1f4; the stages up to detailed routing are the fourth pass's (``closure_fourth.rst``), unchanged and skipped by their stamps.

The marker
----------

Sign-off's routing check (the router's checker over strips of the die on three grids) found on the hold stage's layout::

   Corner Spacing/M3: scan_en_tree_1_323_net and u_output/g_lane[1].product[18] at 222.435 53.022 um

The router's own count at the end of the hold stage's full route was 0. The two wires lie on neighbouring M3 tracks (x = 222.417 and 222.453 um). The output-stage net goes up to M4 through a via at (222417, 53004), whose M3 box (34 nm tall) ends at y = 53021; the scan-enable net comes up from M2 through a via at (222453, 53037), whose M3 box (28 nm tall) starts at y = 53023. Their corners are 18 nm apart in x and 2 nm in y, against M3's 20 nm corner-to-corner spacing (``LEF58_CORNERSPACING`` in the technology LEF). The router's checker run in a box of a few microns around the spot on the database's own gcell grid (570 nm) finds the same marker, and nothing else in that box.

A local reroute by the router
-----------------------------

A trial session read the hold stage's database, destroyed the wires of the two nets (keeping their guides) and ran ``detailed_route`` with the hold stage's options at 8 threads. It computed pin access for the whole block (6 min 50 s), read every guide, assigned tracks to every net (``Done with 502360 vertical wires``) and stood at 42 GB when it started its first pass, the cost of a full route; it was stopped there. The hold stage's earlier incremental routes had shown the same load (43 to 47 GB). A full route again would repeat the hold stage's route, which is deterministic at 8 threads, and the marker with it.

The routing-repair stage
------------------------

``flow/route_repair.tcl`` (``make route_repair``, between the hold stage and the finish) reads a table of wire ends, ``flow/route_repair.table``, each line ``net layer x y extension``, with the reason for each entry in the table. For each entry it writes the block's DEF, gives the named segment end its new extension in the text (the router's default is half the width, 9 nm on M3), destroys the net's wire and reads the net back from a DEF of the changed nets alone, with the same reader that sign-off uses to restore routed nets. Before the change the router's checker must find a marker naming the net within 2 um of the point (else the entry is stale, FLW-982); after it, in a session of its own on the written database (the checker keeps the design it loaded for its session), it must find none (else FLW-987 and no database). The net's pins must be the same before and after (FLW-986).

The one entry extends the scan-enable net's M3 segment upward from its via by 21 nm below the via's centre, so that its box starts at y = 53016 and runs beside the other net's box for 5 nm at the 18 nm spacing of neighbouring tracks. By the technology LEF's rules the new end lies 18 nm beside the other wire, outside the 12.5 nm side reach of M3's end-of-line spacing and keep-out. The DEF written from the database after the stage differs from the one before it in that segment and in the order in which the net's 33 pins are listed.

The stage's checks were seen to fail, on the hold stage's database:

- with the table's extension set to 9 nm, the router's default (no change): ``[ERROR FLW-0987] markers are left after the repair``, the report listing the same Corner Spacing marker after as before, and no database written;
- with the repaired database as input: ``[ERROR FLW-0982] no marker names scan_en_tree_1_323 within 2 um of (222453, 53037): the repair table is stale``.

The flow run
------------

Commit 70187f5 had changed the hold stage's routing helper (its DRC report went to a file named ``$drc_file``), so ``make route_hold`` ran the stage again: 4.6 minutes of repair in func mode and 85 minutes in the shift session, 73 of them in the full detailed route, peak 47.5 GB at 8 threads, ``Number of violations = 0`` and now an empty DRC report of its own (``build/flow/reports/route_hold_shift_drc.rpt``). The database it wrote is byte for byte the one of the hold-stage run (SHA-256 ``1e8483608cec…``), so the stage repeats exactly at 8 threads. Its figures are unchanged: setup +17.8 ps at 980 ps, -22.2 ps on 17 endpoints at 940 ps, hold +26.9 ps at SS and +5.8 ps at FF.

``make final`` then ran the routing-repair stage (23 s)::

   before scan_en_tree_1_323: 1 markers {{Corner Spacing} M3 {net:u_output/g_lane\[1\].product\[18\] net:scan_en_tree_1_323}}
   extended scan_en_tree_1_323 M3 (222453, 53037) to 21: NEW M3 ( 222453 53037 21 ) ( * 53415 )
   after scan_en_tree_1_323: 0 markers

and the finish (``finish.rpt``: setup +17.8 ps at 980 ps, hold +26.9 / +5.8 ps at SS / FF, 117,668 cells, 15.7% SLVT), the stream-out and the pictures. ``make eco`` ran the ECO rounds on the new final database with the same result as before: round 1 148 swaps (53 registers), +4.2 ps at 940 ps, hold at FF +2.7 ps in both modes, 0 moved; round 2 changed nothing. The project's checks on the final layouts:

- clock report: insertion 300.0 to 355.4 ps at SS (skew 55.4 ps), 229.6 to 276.4 ps at TT (46.8 ps), 192.8 to 234.5 ps at FF (41.8 ps); insertion fails at SS alone, at ``g_lane[0].u_interp/g_channel[3].x0_10[0][6]``;
- scan shift through all 16 chains: pass, 2,071 bits; four-state simulation, tag check and floorplan check: pass;
- utilization 53.2% of the core with the macros, 43.8% for the standard cells; ``make eco-disturbance``: 148 changed (0.13%), none moved, pass;
- ``make views`` and ``make eco-views``: both revisions' hand-off views written again.

Release runs
------------

``signoff run signoff/floro_vsu_eco.toml -j 6 --release`` on the ECO revision's final layout (42 minutes, beside the base revision's run)::

   PASS  routing      6 of 6 items passed, 2230 s
   figures: ... power_mw=142.19 period_ns=0.94 setup_slack_ns=0.004237 hold_slack_ns=0.003978 ...
   SIGNOFF PASS floro_vsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup at 940 ps (+4.2 ps) and hold (+4.0 ps) pass in both modes at SS, TT and FF; the frozen table, equivalence (15,349 registers and 167 outputs), the period goal, power at 940 ps (142.2 mW), IR (2.11% on VSS, 1.28% on VDD), DRC, LVS, electrical and the record (20 figures within 2% of ``runs/signoff.csv``) pass.

``signoff run signoff/floro_vsu.toml -j 6 --release`` on the base revision's final layout. Its first run had started before the routing rows were taken out of ``signoff/pending``, so it read them, and the routing check failed on the row alone, with the rule itself clean::

   FAIL  routing      6 of 7 items passed, 2246 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row floro_vsu:routing:rules/Corner_Spacing/M3: remove the row
   SIGNOFF FAIL floro_vsu (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults

The second run, with the rows removed (commit b124655)::

   PASS  routing      6 of 6 items passed, 2084 s   (0 violations, 0 of 118512 signal nets open, 0 shorts)
   figures: ... power_mw=137.59 period_ns=0.98 setup_slack_ns=0.01779 hold_slack_ns=0.00613 ...
   SIGNOFF PASS floro_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup at 980 ps (+17.8 ps) and hold (+6.1 ps) pass in both modes at SS, TT and FF; IR 2.04% on VSS and 1.24% on VDD, power 137.6 mW, DRC, LVS, grid, electrical and the record pass. Both runs found every recorded figure within 2% of ``runs/signoff.csv``, which the hold-stage run wrote, so the file was not written again (a release run may not record). ``make eco-round1-equiv`` (the sign-off command's equivalence check on round 1's netlist) passed too.

``.ci/run`` ran in a clean clone of commit ad8b1f4 with an empty HOME, beside the second base run, and passed in 19 minutes (``flow and placed checks: exit 0, function checks: exit 0``); the commits after it change records, documents, a picture and ``signoff/pending`` only.

Both revisions are signed off. Release 1.0 is commit b124655.

Not run or not completed
------------------------

- ``make signoff`` as one target from an empty ``build/``. The flow from synthesis takes about 5.5 hours here and the two sign-off runs about 45 minutes more; this run reused the fourth pass's stages up to detailed routing.
- The clock insertion delay at SS stays over its limit (355.4 ps against 350 ps) after four trees; it is the project's own check, listed in ``signoff/pending``.
