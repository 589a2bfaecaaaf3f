Seventh pass: the hold stage's route in a session of its own
==============================================================

The seventh pass is ``make eco`` and then ``make signoff`` from an empty ``build/`` on a new machine, at commit fb8b4c0, whose flow is that of commit 4fb7b24. Every stage ran in this pass. It differs from the sixth pass (``status_shift_sixth.rst``) only in the post-route hold stage, in the routing-repair stage and in ECO round 2's routing.

Cause and fix
-------------

On the sixth pass the hold stage's three routes ran in one OpenROAD session. The first stopped on DRT-1231, and the second and third both ended at the same 577 spacing markers between clock nets of the root rule and the rails, whether they routed the changed nets or the whole block. In the router's public source (``TritonRoute::initDesign``), the first ``detailed_route`` of a session reads the block into the router's own design, and a later call in the same session keeps that design and brings it up to date from the database (``drt::io::Parser::updateDesign``, present in the installed binary) instead of reading it again. The markers followed the session and not the nets, so the update appears to miss something that a fresh read gets right. What it misses was not traced.

The stage now routes in a session of its own (``flow/route_again.tcl``), which reads the database from disk, destroys every wire and routes the whole block from its global routes. The incremental route of the changed nets alone is no longer used, because it stopped with DRT-1231 on the fourth, fifth and sixth passes, on scan-flop pins of nets that the repair had not touched. Hold is then checked in shift mode on the routed layout, also in a session of its own. ECO round 2 routes its changed nets the same way, and the routing-repair stage no longer runs the router's checker over the whole block, which reported 1,220 markers on the sixth pass's detailed route, a layout that sign-off's routing check passed.

Stages
------

The stages up to detailed routing gave the sixth pass's figures again. The CI rehearsal (``.ci/run`` on a clone, niced) ran beside the first 35 minutes.

================== =========================== =========================== =========
stage              sixth pass                  seventh pass                seventh, time
================== =========================== =========================== =========
synthesis          102,651 cells               102,651 cells               3 min
detailed placement +40.0 / 0.0 ps              +40.5 / +0.5 ps             19 min from the start
tree stage         +38.0 / -2.0, FF +7.4       +38.0 / -2.0, FF +7.4       25 min
global-route stage +18.0 / -22.0, FF +9.8      +18.0 / -22.0, FF +9.8      43 min
detailed route     +21.8 / -18.2, FF -2.6      +21.8 / -18.2, FF -2.6      66 min
hold stage         failed, 577 markers         +24.2 / -15.8, FF +7.1      77 min
routing repair     stopped, 1,220 markers      table empty, unchanged      3 s
finish             118,755 cells, SLVT 15.5%   118,794 cells, SLVT 15.5%   4 min
ECO round 1        65 swaps, +5.6 at 940       77 swaps, +6.1 at 940       8 min
================== =========================== =========================== =========

Figures are WNS at 980 / 940 ps and hold at FF, from each stage's report (extracted from the detailed route on). The sixth pass's record gives +40.5 / +0.5 ps for the repair stage and +40.0 / 0.0 ps for detailed placement, where this pass's reports give the same two figures the other way round. The sixth pass's reports were not kept. The sixth pass's finish was run by hand on its detailed route.

Hold stage
----------

``build/flow/reports/route_hold.rpt``::

   mode func   hold at FF -2.3 ps (1 endpoint); 32 hold buffers, 4 turned to their row's orientation, none moved;
               +7.0 ps estimated before routing (368 s)
   mode shift  hold at FF -1.1 ps (1 endpoint); 7 hold buffers, none moved; +7.0 ps estimated (246 s)
   routing, whole block
     nets_without_wire 77
     wires_destroyed 119458
     drc_violations 0
     unrouted_nets 0
     peak_memory_mb 44149
     route_runtime_s 3665
   routed layout, shift mode   hold_wns_fast_ps 7.1, hold_failing_endpoints 0
   final layout, func mode     980 ps: wns_ps 24.2, hold_wns_fast_ps 7.1; 940 ps: wns_ps -15.8, 7 endpoints

The route in its own session converged as the detailed-route stage's did::

   detailed-route stage  32,305  4,437  2,766  55  7  7  0
   hold stage            32,680  4,280  2,842  68  2  2  0

The root-rule markers of the sixth pass did not appear. The cause of DRT-1231 in the incremental route is still open, and the whole route costs an hour and 44 GB on 12 threads where an incremental route would cost minutes.

ECO round 1
-----------

Round 1 swapped 77 cells to SLVT (21 of them registers) and moved none, which took 940 ps from -15.8 ps (7 endpoints) to +6.1 ps in the flow's extraction, with hold at FF +2.1 ps in both modes. Round 2 changed nothing, so round 1's layout is the revision's, and its new routing path was not exercised.

Sign-off
--------

``signoff run signoff/floro_vsu.toml -j 6 --record`` and ``signoff run signoff/floro_vsu_eco.toml -j 6 --record`` ran side by side from ``make signoff`` (38 minutes) and ended::

   SIGNOFF PASS floro_vsu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS floro_vsu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================== ======================= ======================= =======================
figure             sixth pass, base        seventh pass, base      seventh pass, ECO
================== ======================= ======================= =======================
period             980 ps                  980 ps                  940 ps
setup slack        +21.8 ps                +24.2 ps                +6.1 ps
hold slack         -2.5 ps (FF)            +4.9 ps                 +2.8 ps
IR drop, worst     n/r                     2.09% (VSS, 13.2 mV)    2.16% (VSS, 13.6 mV)
power              146.1 mW                146.1 mW                151.0 mW
routing check      pass                    pass                    pass
================== ======================= ======================= =======================

Both runs' figures are in ``runs/signoff.csv``. The routing check again noted ``nets with a non-default rule were held to the LEF's spacing, not to that rule's``, so the root rule's double spacing is checked only by the router's own count, which was 0 in both routes of this pass.

Project's checks and views
--------------------------

After the sign-off runs, ``make signoff`` ran the project's checks and views (36 minutes) and ended without an error:

================================ ==========================================================================
check                            result
================================ ==========================================================================
clock report, base and ECO       pass in both, SS 284.4 to 332.9 ps (skew 48.5), TT 216.5 to 256.8 (40.3), FF 181.3 to 218.1 (36.8), every register clocked in both modes
four-state reset simulation      pass, 1,987 clk and 193 pclk cycles
tag check                        pass, 6 runs, widest candidate span 6 beats
floorplan check                  pass, 46.4% at the floorplan, 16 chains of 1,021 to 1,022 flops and 17
constraints check                both modes read cleanly before and after the tree
scan shift simulation            pass, 2,071 bits through all 16 chains of the final base netlist
Vt mix                           15.5% SLVT (base), 15.6% (ECO)
utilization                      55.0% of the core, 46.0% of the standard-cell area, in both revisions
ECO disturbance                  77 cells changed (0.06%), none moved
ECO round 1 equivalence          pass (``--only equiv``)
views                            both revisions written, Liberty at SS, TT and FF each in a session of its own
================================ ==========================================================================

The clock report gives the same figures to 0.1 ps in both revisions, so round 1's register swaps did not move the tree's arrivals. Its worst clock-tree slew is 82.6 ps at SS, at the input of the SRAM clock buffer ``clkbuf_sram_17``, where the constraints set no limit.

Release runs
------------

In a later session, on the same ``build/`` of this pass, ``signoff run signoff/floro_vsu.toml -j 6 --release`` and ``signoff run signoff/floro_vsu_eco.toml -j 6 --release`` ran side by side (40 minutes, each with its own ``--out``) and ended::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS floro_vsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS floro_vsu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures are those of the ``--record`` runs above (setup +24.2 and +6.1 ps, hold +4.9 and +2.8 ps, power 146.07 and 150.98 mW), and the record check found all 20 of each revision's recorded figures within its bounds.

Liberty views written again
---------------------------

The Liberty models had been written with the func SDC's driving cell (BUFx2_ASAP7_75t_R) on every data input, the clock ports excepted. ``write_timing_model`` adds that driver's delay to the model's input arcs, while a top level times its own driver into the port, so the delay counts twice. ``flow/views_corner.tcl`` now drops every driving cell, and ``make views eco-views`` wrote both revisions' views again. The arcs at the first table point moved as follows (old minus new, base revision, ps):

====== =================== ==================== =======================
corner setup, 216 arcs     hold, 214 arcs       combinational, 56 arcs
====== =================== ==================== =======================
SS     +5.4 to +34.2       -33.7 to -4.7        +12.4 to +24.7
TT     +3.4 to +20.3       -20.0 to -2.9        +8.1 to +14.9
FF     +2.3 to +12.7       -12.6 to -2.0        +5.8 to +9.7
====== =================== ==================== =======================

The old hold arcs were optimistic by these amounts, which a top level checking hold at FF would have taken from the block. The clock-to-output arcs (154) and the clock-tree arcs did not change. No top level exists to compare the new models with flat timing.

Hold stage run again
--------------------

The head comment of ``flow/route_again.tcl`` said that the router reloads only deleted instances for a later route in a session. It now says that the router brings the design of its first route up to date from the database, as the installed router does. The script is an input of the hold stage and of ECO round 2's routing stage, so ``make eco`` ran both again on the same ``build/`` (79 minutes). The hold stage took 73 minutes (route 60 minutes, peak 44.1 GB on 12 threads) and wrote a database byte for byte equal to the first run's:

============================== ================== ==================
file                           first run          second run
============================== ================== ==================
``5_4_hold_func.odb``          99f842fb769ba431   99f842fb769ba431
``5_4_hold_shift.odb``         ce0a0b365be17254   ce0a0b365be17254
``5_4_hold.odb``               7ef22c111b3d61cd   7ef22c111b3d61cd
``5_4_hold.spef``              differs in the ``*DATE`` line only
============================== ================== ==================

(first 16 hex digits of SHA-256). Every later stage of the base revision was then up to date. ECO round 2's routing stage found round 2 unchanged and copied round 1's files again, so the ECO revision's database, DEF, netlist and SPEF are equal to the first run's, and its GDS differs only in the structures' time stamps (716 bytes). The sign-off runs above therefore stand for the layouts that the current scripts build.

Not run in this pass: ECO round 2's routing, since round 1 left no endpoint failing.
