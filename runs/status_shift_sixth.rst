Sixth pass: status crossing and shift constraints
=================================================

The sixth pass is ``make signoff`` from an empty ``build/`` on the flow of the fifth pass with three changes: the status crossing in ``vsu_cdc``, the shift-mode constraints, and the clock report on the ECO revision. It was started at commit 01b3a98. The stages from the hold stage on read the scripts of commit 10d872f, which added check_setup to the shift sessions and the second clock report, before those stages began; every stage input that an earlier stage reads is unchanged since 01b3a98.

Status crossing
---------------

STATUS read 0xE (core in reset, configured, QUERY mode) for one pclk cycle after a core reset began. ``core_status`` took bit 3 straight from the core-reset synchronizer, while the status register was cleared by the same synchronizer's output one pclk edge later. Bits 0 to 2 are now masked by bit 3. In the same reset the clk side cleared ``ack_data`` in the cycle in which it dropped ack, while the pclk side could still capture it on the old acknowledge for up to two pclk edges. ``ack_data`` now has no reset and changes only in the cycle after a capture, while ack is low.

The testbench's resets run reads STATUS back to back across a 40 ns core reset in 16 trials, which step the fall by 4.055 clk cycles and alternate the pclk cycle in which the reads start. On the previous ``vsu_cdc`` (commit 01b3a98's parent) 6 of the 16 trials fail, five with 0xE and one with a status of 0 before bit 3 rose (the cleared ``ack_data`` captured on the old acknowledge)::

    BENCH FAIL resets cycle 68678 at 67304.907 ns: STATUS read 2, 31.1 ns after the fall, gave 0000000e, bits 0 to 2 must read 0 while bit 3 reads 1 (rst_n fell at 67264.907 ns, 8.894 ns after pclk and 0.157 ns after clk)

On the current RTL the run passes, and so do the other six runs. The sign-off command's function checks on the current RTL (``--only lock,design,bench,coverage,mutants``) passed: bench 11 of 11, coverage 3 of 3, mutants 2 of 2. ``make four-state`` and ``make tag-check`` pass.

Shift constraints
-----------------

The shift SDC held the ``scan_en`` port at 1, which reaches the test enable of every ICGx8DC gate, and OpenSTA passes no rising edge through a gate whose test enable is held at 1. Every register behind a gate was unclocked in the shift sessions of the hold stage, the ECO reports and the shift SDC view. The SDC now holds the scan enable at 1 on the scan flops' SE pins only and times the ``scan_en`` port's paths to the gates' test enables with the tester's 4.0 ns. The hold stage, the ECO reports and the views now run check_setup after reading each mode's constraints and fail on any finding, and ``make constraints-check`` (in CI and ``make signoff``) checks both modes on the placed scan netlist, since the floorplan stage's check runs before scan.

check_sdc in shift mode on the sixth pass's scan-swap database (``3_scan.odb``):

============================== =========================================================
constraints                    check_setup
============================== =========================================================
previous shift SDC             fails: ``Warning: There are 21888 unconstrained endpoints.``
current shift SDC              clean before and after the tree flag
============================== =========================================================

On the detailed-placement database both modes are clean.

Stages
------

================== ======================= ====================== =====================
stage              fifth pass              sixth pass             sixth, time
================== ======================= ====================== =====================
synthesis          102,653 cells           102,651 cells          3 min
repair, 980 / 940  +40.1 / +0.1            +40.5 / +0.5           with placement
detailed placement +39.0 / -1.0, 3 failing +40.0 / 0.0, 0 failing 18 min from the start
tree stage         +29.6 / -10.4, FF +7.1  +38.0 / -2.0, FF +7.4  22.5 min
tree stage SLVT    14.5%                   14.2%
global-route stage +11.9 / -28.1, FF +4.2  +18.0 / -22.0, FF +9.8 35 min
detailed route     +12.9 / -27.1, FF +1.2  +21.8 / -18.2, FF -2.6 58 min
================== ======================= ====================== =====================


The global-route stage's steps: pin access 291 s, global route 19 s, setup repair 1,148 s, hold repair 418 s, incremental route 12 s, 0 overflow.

The detailed-route row is extracted, at 980 / 940 ps. The stage's route ended with no marker after 32,305 markers in its first pass, with a peak of 44.5 GB on 12 threads, and read hold at FF -2.6 ps on one endpoint.

Post-route hold stage
---------------------

Both sessions read their constraints cleanly (check_setup found nothing in func or shift mode). The func session added 32 hold buffers and took hold at FF from -2.3 to +7.0 ps in its estimate. The shift session, now with every gated register clocked, found one endpoint failing hold at FF (-1.1 ps) and added 7 buffers. No earlier cell moved. The routing of the 77 changed nets then failed three times::

   route 1  [ERROR DRT-1231] Pin u_output/g_lane\[0\].buffer\[5\]\[12\]$_DFFE_PP_/SE does not have access point
   route 2  (that pin's net rerouted) markers 628, 577, then
            [ERROR DRT-1231] Pin g_lane\[1\].u_collector/fifo_data\[3\]\[45\]$_DFFE_PP_/SI does not have access point
            [ERROR DRT-1231] Pin g_lane\[0\].u_collector/entry_frac_y\[32\]$_DFFE_PP_/SI does not have access point
   route 3  (every wire destroyed) markers 33,257, 4,857, 3,419, 645, then 577 in every pass up to the 30th
   [ERROR FLW-0963] the router left 577 markers, see build/flow/reports/route_hold_shift_drc.rpt

The stage took 1 hour 54 minutes and failed. Neither SI flop has a new cell beside it in the func session's database (every cell within 0.2 um was listed). Of the 577 markers, 576 are M1 and M2 spacing and one is a short, and all but about 20 involve one of the 79 clock nets that carry the root rule (``clock_root``, double spacing), almost all against VDD or VSS::

   196  clock net and VSS       180  clock net and VDD       136  clock net alone

The gap of such a marker is one minimum spacing (18 nm on M1) next to a rail, so the rule's double spacing is what fails. The routes in the same session left exactly 577 markers whether the changed nets or every net was routed, while the detailed-route stage routed the same nets, with the same rules and guides (compared on both databases), to no marker. So the markers come from the session rather than the nets, and the cause is not yet known. The layout was finished from the detailed-route database instead, without the stage's hold buffers, and its hold miss is listed in ``signoff/pending``.

Routing repair check
--------------------

The routing-repair stage's whole-block check (``drt::check_drc``) was run on the detailed-route database, whose route the router counted clean. It reported 1,220 markers and stopped the stage (FLW-0988)::

   531 Lef58EolKeepOut M2     248 Lef58EolKeepOut M3     191 metal spacing      80 corner spacing
    38 Lef58EolKeepOut M4      34 Lef58SpacingEndOfLine M2 ...

This is the check's first run on a whole route. Sign-off's routing check reads the same layout (below), and until the two are compared the stage's check is not trusted, so the finish was run on the detailed-route database by hand with the Makefile's command. The stage took 5 minutes and 45 GB.

Finish, clock report and ECO round 1
------------------------------------

The finish ran on the detailed-route database (4 minutes): 118,755 cells, SLVT 15.5%, +21.8 / -18.2 ps at 980 / 940 ps, hold at FF -2.6 ps at 980 ps on one endpoint, the address of ``g_bank[0].u_bank/u_voxel_ram/u_ram`` from ``ram_addr[3]``. ``make vt-mix`` (15.5%), ``make utilization`` (55.0% of the core, 45.9% of the standard-cell area) and ``make scan-sim`` (2,071 bits through all 16 chains) pass on it.

The clock report on the base revision's layout passes at every corner. In shift mode every one of the 15,346 clk sinks now has a clock arrival in OpenSTA without any case being lifted:

======= =========================== ========
corner  clk insertion               skew
======= =========================== ========
SS      285.5 to 333.8 ps           48.4 ps
TT      217.5 to 258.5 ps           41.0 ps
FF      182.3 to 219.0 ps           36.8 ps
======= =========================== ========

ECO round 1 swapped 65 cells to SLVT (22 of them registers) and moved none, which took 940 ps from -18.2 ps (9 endpoints) to +5.6 ps in the flow's extraction. Hold at FF stays at -2.3 ps at 940 ps on the same SRAM address, in both modes, and both modes' constraints read cleanly (check_setup). The round's report is ``build/eco/round1/round1.rpt``.

Sign-off
--------

``signoff run signoff/floro_vsu.toml -j 6 --record`` on the base revision's layout (40 minutes, beside the ECO revision's run) ended::

   SIGNOFF FAIL floro_vsu (not signed off): 26 passed; failed: crossings; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- crossings: the status crossing's entry named ``u_cdc.core_status`` as its destination. Since the mask, that is a gate's output and no longer the register's name, so the crossing ``u_cdc.ack_data`` to ``u_cdc.status_data`` was unlisted. The entry now names ``u_cdc.status_data``, and ``--only crossings`` then passed on both revisions (8 of 8).
- slack (open, listed in ``signoff/pending``): hold at FF -2.5 ps on one endpoint, ``query_data[50]`` to ``u_query_in/query[52]``, in func mode (1 of 33,735 endpoints) and in shift mode (1 of 35,886 endpoints, every gated register now timed). Setup passes at 980 ps.
- routing passed (6 of 6): ``note: nets with a non-default rule were held to the LEF's spacing, not to that rule's``. Sign-off's routing check runs the same checker in four strips, on a grid of 17 um tiles and again on 21.3 um tiles. The strips reported 198 and 54 markers of the same kinds as the routing-repair stage's whole-block check (``Lef58EolKeepOut``, end-of-line, metal and corner spacing, minimum width), and its list of markers that stand (``violations.txt``) is empty, so the checker's markers there depend on its tile grid. So the repair stage's single whole-block check over-reports on this layout, and the 577 markers that stopped the hold stage are of the root rule's double spacing, which sign-off does not apply.
- clocks (16 of 16), including the port registers' window, electrical, drc, lvs, grid, ir, power, equiv, gatesim, bench, coverage and mutants passed.

``signoff run signoff/floro_vsu_eco.toml -j 6 --record`` on the ECO revision's layout (37 minutes) ended::

   SIGNOFF FAIL floro_vsu_eco (not signed off): 27 passed; failed: crossings; open: slack; not applicable: antenna, rebuilt, levels, faults, record

with the same crossing entry failing, the same hold miss open, setup +5.6 ps at 940 ps, power 151.0 mW (146.1 mW for the base revision at 980 ps), and the frozen table, the period goal, routing, clocks and IR passing. Both runs' figures are in ``runs/signoff.csv``. The clock report on the ECO revision's layout (``build/eco/clock_report.txt``) gives the base revision's figures to 0.1 ps at every corner and passes. ``make eco-disturbance``: 65 cells changed (0.05%), none moved, pass. The views of both revisions were written with the Makefile's commands; each mode's constraints read cleanly in check_setup there, and the shift SDC view holds the 15,337 scan flops' SE pins and test_mode at 1.

Not run in this pass: the routing-repair stage to its end (stopped by its check), the hold stage's buffers in the final layout, ``make eco-round1-equiv`` (the ECO sign-off run's equivalence check passed), and a whole sign-off run after the crossing entry was corrected.
