Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, from the flow's own reports with ideal clocks before the tree. WNS and TNS are in ps at 980 ps, with the 940 ps figures behind the slash. Hold is not judged before the clock tree; after it the worst hold slack at FF is given. The rows from a clock tree on use propagated clocks, and the detailed-route row uses extracted parasitics.

=================== ========== ============== ========== ======== ====== ======== ===== =========
run                 stage      WNS 980 / 940  TNS 940    fail 940 hold   overflow DRC   cells
=================== ========== ============== ========== ======== ====== ======== ===== =========
first synthesis     synthesis  n/a            n/a        n/a      n/a    n/a      n/a   102,981
trial placement     global pl. n/a / -85.1    -3,859.7   n/r      n/a    n/a      n/a   n/a
trial placement     repair     +37.4 / -2.6   -2.6       n/r      n/a    n/a      n/a   105,422
trial placement     detail pl. +37.2 / -2.8   -6.6       6        n/a    n/a      n/a   n/a
first clock tree    tree       +4.2 / -35.8   -314.4     n/r      -72.1  n/a      n/a   n/a
first clock tree    global rt. -24.6 / -64.6  -6,807.9   n/r      -68.5  0        n/a   n/a
second pass         detail pl. +39.0 / -1.0   -2.1       3        n/a    n/a      n/a   103,761
second clock tree   tree       +28.6 / -11.4  -33.3      14       -13.6  n/a      n/a   n/a
second pass         global rt. +4.8 / -35.2   -323.9     52       +7.8   0        n/a   n/a
second pass         detail rt. +14.7 / -25.3  -49.5      8        +2.0   n/a      0     n/a
first sign-off      signoff    +14.7 / n/a    n/a        n/a      +2.6   n/a      pass  123,343
ECO trial           signoff    n/a / +0.4     n/a        0        +2.6   n/a      n/a   123,343
third pass          repair     +40.1 / +0.1   0.0        0        n/a    n/a      n/a   n/a
third pass          detail pl. +38.8 / -1.2   -2.8       3        n/a    n/a      n/a   n/a
third clock tree    tree       +30.5 / -9.5   -36.7      22       -4.3   n/a      n/a   n/a
third pass          global rt. +2.7 / -37.3   -223.0     35       +5.9   0        n/a   n/a
third pass          detail rt. +22.5 / -17.5  -117.8     21       -0.8   n/a      0     120,442
third sign-off      signoff    +22.5 / n/a    n/a        n/a      -1.2   n/a      1     120,442
third pass ECO      round 1    n/a / -12.7    -15.9      4        -1.5   n/a      n/a   120,442
fourth pass         repair     +40.0 / 0.0    0.0        0        n/a    n/a      n/a   n/a
fourth pass         detail pl. +39.0 / -1.0   -1.0       1        n/a    n/a      n/a   n/a
fourth clock tree   tree       +25.7 / -14.3  -26.2      11       +6.6   n/a      n/a   n/a
fourth pass         global rt. +1.2 / -38.8   -715.3     87       +8.9   0        n/a   n/a
fourth pass         detail rt. +16.8 / -23.2  -138.9     16       -4.0   n/a      0     117,622
fourth sign-off     signoff    n/a / n/a      n/a        n/a      -3.9   n/a      pass  117,622
fourth pass ECO     round 1    n/a / -19.7    -51.5      5        -4.0   n/a      n/a   117,622
fourth pass         hold stage +17.8 / -22.2  -134.8     17       +5.8   n/a      0     117,668
fourth pass ECO     round 1    n/a / +4.2     0.0        0        +2.7   n/a      n/a   117,668
hold-stage sign-off signoff    +17.8 / n/a    n/a        n/a      +6.1   n/a      pass  117,668
hold-stage ECO s-o  signoff    n/a / +4.2     n/a        n/a      +4.0   n/a      pass  117,668
fourth pass         rt. repair +17.8 / -22.2  -134.8     17       +5.8   n/a      0     117,668
release, base       signoff    +17.8 / n/a    n/a        n/a      +6.1   n/a      pass  117,668
release, ECO        signoff    n/a / +4.2     n/a        n/a      +4.0   n/a      pass  117,668
fifth pass          repair     +40.1 / +0.1   0.0        0        n/a    n/a      n/a   n/a
fifth pass          detail pl. +39.0 / -1.0   -2.1       3        n/a    n/a      n/a   n/a
fifth clock tree    tree       +29.6 / -10.4  -39.8      16       +7.1   n/a      n/a   116,997
fifth pass          global rt. +11.9 / -28.1  -373.5     55       +4.2   0        n/a   n/a
fifth pass          detail rt. +12.9 / -27.1  -175.6     20       +1.2   n/a      0     n/a
sixth pass          repair     +40.5 / +0.5   0.0        0        n/a    n/a      n/a   n/a
sixth pass          detail pl. +40.0 / 0.0    0.0        0        n/a    n/a      n/a   n/a
sixth pass          tree       +38.0 / -2.0   -11.2      13       +7.4   n/a      n/a   n/a
sixth pass          global rt. +18.0 / -22.0  -155.1     35       +9.8   0        n/a   n/a
sixth pass          detail rt. +21.8 / -18.2  -58.3      9        -2.6   n/a      0     118,755
sixth pass          hold stage failed         n/a        n/a      n/a    n/a      577   n/a
sixth pass ECO      round 1    n/a / +5.6     0.0        0        -2.3   n/a      n/a   118,755
sixth sign-off      signoff    +21.8 / n/a    n/a        n/a      -2.5   n/a      pass  118,755
sixth ECO sign-off  signoff    n/a / +5.6     n/a        n/a      -2.5   n/a      pass  118,755
seventh pass        repair     +40.0 / 0.0    0.0        0        n/a    n/a      n/a   n/a
seventh pass        detail pl. +40.5 / +0.5   0.0        0        n/a    n/a      n/a   n/a
seventh pass        tree       +38.0 / -2.0   -11.2      13       +7.4   n/a      n/a   n/a
seventh pass        global rt. +18.0 / -22.0  -155.1     35       +9.8   0        n/a   n/a
seventh pass        detail rt. +21.8 / -18.2  -58.3      9        -2.6   n/a      0     n/a
seventh pass        hold stage +24.2 / -15.8  -37.2      7        +7.1   n/a      0     118,794
seventh pass ECO    round 1    n/a / +6.1     0.0        0        +2.1   n/a      n/a   118,794
seventh rel., base  signoff    +24.2 / n/a    n/a        n/a      +4.9   n/a      pass  118,794
seventh rel., ECO   signoff    n/a / +6.1     n/a        n/a      +2.8   n/a      pass  118,794
=================== ========== ============== ========== ======== ====== ======== ===== =========

Cell counts exclude tap cells. A count of failing endpoints marked n/r was not recorded by that run. The second pass is the committed flow from synthesis, rebuilt at commit 20007da; its detailed-placement row comes from ``build/flow/reports/detail_place.rpt``. The sign-off rows come from the ``signoff`` command itself, with its own extraction: the first on the second pass's final layout, the ECO trial on a Vt-swap round of that layout run with the ECO configuration (timing, frozen and equivalence only). The third pass starts again at the grid (doubled M8 and M9 straps), so it was placed again, and its repair stage adds the scan-enable tree. The records of these runs are in ``first_synthesis.rst``, ``trial_placement.rst``, ``clock_tree_trial.rst``, ``clock_tree_second.rst``, ``routing_first.rst``, ``signoff_first.rst``, ``clock_tree_third.rst``, ``routing_third.rst``, ``clock_tree_fourth.rst``, ``closure_fourth.rst``, ``hold_eco_fourth.rst``, ``repair_release_fourth.rst``, ``clock_tree_fifth.rst``, ``rebuild_fifth.rst``, ``status_shift_sixth.rst`` and ``hold_route_seventh.rst``. The hold-stage row is the fourth pass's layout after the post-route hold stage, and the ECO row below it is round 1 on that layout, with the registers of failing paths swapped to SLVT too. The fourth pass's hold column after detailed routing is read at 940 ps after the parasitics, as sign-off reads it. In sign-off rows the DRC column counts markers from the deck's sampled windows. The routing-repair row is the final layout after the repair stage, from ``finish.rpt``; its DRC column counts the router's checker's markers around the repaired wire. The release rows are ``signoff run --release`` on that layout and on its ECO revision. The fifth pass is the flow of this repository rebuilt from an empty ``build/`` with the fifth clock tree; its tree-stage cell count is read from the stage's database. The sixth pass is ``make signoff`` from an empty ``build/`` with the current status crossing and shift constraints (``status_shift_sixth.rst``); its hold stage failed with 577 markers left by its routes, and its detailed-route row is also the layout that was finished by hand, whose cell count is the finish stage's. Its ECO row is read at 940 ps, with the hold at FF that the base layout carries. The seventh pass is ``make eco`` and ``make signoff`` from an empty ``build/`` on a new machine, with the hold stage's route in a session of its own (``hold_route_seventh.rst``). Its hold-stage row is the final base layout, from ``route_hold.rpt``, and its ECO row is round 1 at 940 ps. Its release rows are ``signoff run --release`` on the final layouts of both revisions, run in a later session on the same ``build/``. ``incremental_route_probe.rst`` records two runs of the incremental route outside the flow, on the seventh pass's hold-stage and ECO databases, which found the cause of DRT-1231.
