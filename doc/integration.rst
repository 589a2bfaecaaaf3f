Floro-VSU integration notes
===========================

``floro_vsu`` is delivered as a hardened flat block of 255.15 x 184.68 um with 20 SRAM macros inside, one instance per core cluster. Two revisions are handed over, the base revision at 980 ps and the ECO revision at 940 ps. They have the same outline, pins, macros, power grid, clock tree and scan chains, so either can be placed without a floorplan change. The ECO revision comes with the record of its ECO rounds. Ports and their behaviour are specified in *Floro-VSU interface*, and clocks, budgets and floorplan in *Floro-VSU specification*.

The figures below come from the seventh pass of the flow, ``make eco`` and ``make signoff`` from an empty ``build/`` at commit fb8b4c0 (run record *Seventh pass: the hold stage's route in a session of its own*), and from the whole sign-off runs of both revisions, which gave ``SIGNOFF PASS``.

Hand-off views
--------------

``make views`` writes the base revision's views to ``build/flow/views/`` from the final database in ``build/flow/final/``. ``make eco-views`` writes the ECO revision's views to ``build/eco/views/`` from the ECO round's database in ``build/eco/final/``. ``flow/views.tcl`` runs once for each mode and ``flow/views_corner.tcl`` once for each corner.

============ =============================================== =========== =======================================================================================================================
view         files                                           corners     made by
============ =============================================== =========== =======================================================================================================================
GDS          ``floro_vsu.gds``                               none        the final DEF streamed by KLayout with the platform's cell layouts (``make gds``, or ``make eco`` for the ECO revision)
LEF abstract ``floro_vsu.lef``                               none        ``write_abstract_lef -bloat_occupied_layers`` on the final database
Liberty      ``floro_vsu_ss.lib``, ``_tt.lib``, ``_ff.lib``  SS, TT, FF  ``write_timing_model``, in a session of its own for each corner, from the netlist, SPEF and func SDC views
netlist      ``floro_vsu.v``                                 none        ``write_verilog`` in the finish stage or the ECO round, without fillers and tap cells
SPEF         ``floro_vsu.spef``                              one RC set  ``extract_parasitics`` with the platform's ``rcx_patterns.rules`` in the finish stage or the ECO round
SDC          ``floro_vsu_func.sdc``, ``floro_vsu_shift.sdc`` func, shift ``write_sdc`` after the mode's constraints are read with propagated clocks and the SPEF
============ =============================================== =========== =======================================================================================================================

The Liberty corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.

Every view stands alone. No view holds a path of the build machine, and both scripts fail when one does. The SDC views hold only SDC commands and object queries, with every figure resolved, and ``flow/views.tcl`` fails on any other command or on a Tcl variable. Each Liberty session reads the cell libraries of its own corner only, because a model written with several corners loaded takes the slow delays into the fast model and hides hold misses at the top. The session builds the model from the netlist, SPEF and func SDC views themselves, so every run also shows that these three views read with one corner's libraries and no flow script.

The views are read as follows:

- The SDC views refer their port delays to register clock pins inside the block (``-reference_pin``), so they are read with the netlist view and not with a Liberty model.
- The driving cell of every input is BUFx2_ASAP7_75t_R, so the corner's RVT INVBUF library must be read with the SDC.
- The Liberty models are written from the functional constraints without their driving cells, so every input arc starts at the pin and the top adds the delay of its own driver. With the SDC's BUFx2 on the data inputs, the SS model's setup and hold arcs moved by 5 to 34 ps, the hold arcs to the optimistic side. Scan shift is timed at the top with the netlist, the SPEF and the shift SDC. The shift SDC holds the scan enable at 1 on the scan flops' SE pins and leaves the clock gates' test enables to the scan_en port, whose paths it times, because OpenSTA passes no clock edge through a gate whose test enable is held at 1.
- The Liberty models have no supply pins and the netlist has no supply ports. VDD and VSS appear only in the LEF abstract and the GDS.
- APB reads complete in the access cycle, so the models carry combinational arcs from apb_psel, apb_penable, apb_pwrite and apb_paddr to apb_prdata, apb_pready and apb_pslverr. With 4.0 ns outside on each side, such a path has what is left of the 10 ns period.

Clocks and port budgets
-----------------------

clk enters on M4 at the west edge, 4.1 um above the southwest corner, where the cluster's clock spine is tapped beside the DMA. pclk comes from the APB bridge on the north edge and needs no relation to clk. The block's tree is balanced from each clock pin. rst_n and presetn may be driven asynchronously and are synchronized inside the block, and their minimum length is given in *Floro-VSU specification*, section Clocks and resets.

Every input and output delay counts from the clock arrival at one register clock pin inside the block, the register nearest the mean clock arrival of all the block's registers of that clock. The pin is chosen on the final layout when the SDC view is written. The budgets therefore assume that the neighbours' port registers (the sequencer's, the vector unit's, the DMA's and the APB bridge's) are clocked at that mean arrival, counted from the same source as the block's clock pin. The top-level tree must reach them later than the block's clock pin by the block's own mean latency:

===== ======== ======== ========
clock SS       TT       FF
===== ======== ======== ========
clk   309.3 ps 236.7 ps 198.7 ps
pclk  81.8 ps  57.9 ps  45.4 ps
===== ======== ======== ========

These are the means over every register of each clock in ``make clock-report`` on the seventh pass, the same in both revisions and both modes. Sign-off's clock check found the block's port registers within 17.1 ps of their own mean at every corner.

======================================================================== =========== ================ ================
ports                                                                    clock       external maximum external minimum
======================================================================== =========== ================ ================
query_valid, query_data, query_ready                                     clk         330 ps           0
result_ready, result_valid, result_data, result_lane_valid               clk         375 ps           0
axis_tvalid, axis_tlast, axis_tuser, axis_tdest, axis_tdata, axis_tready clk         515 ps           0
apb_* inputs and outputs                                                 pclk        4.0 ns           0
scan_in, scan_out of chains 0 to 14, func mode                           clk         490 ps           0
every data port, shift mode                                              clk or pclk 4.0 ns           0
======================================================================== =========== ================ ================

Chain 15 of the scan ports is timed on pclk, with 5.0 ns in func mode. In func mode each reset is bounded from its pin to the first synchronizer stage by one period of its own clock, with clock latency ignored, and has no hold check.

A neighbour clocked earlier than the mean gives its paths into the block that much more time for setup and that much less for hold, and the reverse holds for its paths from the block. Hold on the inputs is the tight side. Sign-off finds hold met on every input at every corner with the minimum input delay of 0, so a neighbour may be clocked earlier than the mean only by the hold slack that its paths keep.

A top-level analysis that reads the Liberty models gets the block's latency from the models' arcs and needs none of these figures. They are needed to balance the top-level tree and to budget the neighbours against the SDC views.

Pins and supplies
-----------------

================================================= ========================= =====
pins                                              edge                      layer
================================================= ========================= =====
clk, rst_n, test_mode, scan_en, scan_in, scan_out west                      M4
query_*, result_*                                 east                      M4
axis_*, apb_*, pclk, presetn                      north, over the east half M5
VDD                                               46 straps over the block  M9
VSS                                               47 straps over the block  M9
================================================= ========================= =====

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um with a denser M5 mesh over each SRAM, M7 straps every 10.8 um, and M8 and M9 straps of 1.6 um with one strap of each net every 5.4 um. The M9 straps run north to south with VDD and VSS alternating 2.7 um apart. They reach from 1.07 um to 183.61 um and stop short of the outline, so the supply cannot be joined at the block's edges. The abstract blocks every layer from M1 to M9 over the whole outline, so the top level routes nothing across the block and reaches the supply only from the Pad layer, through V9 onto the M9 straps.

The supply enters at bump sites with 16 um pads, on a 50 um pitch for each net. The centres are measured from the block's origin at the southwest corner of the die:

=== ======================== =================== =====
net x of the centres         y of the centres    sites
=== ======================== =================== =====
VDD 25, 75, 125, 175, 225 um 25, 75, 125, 175 um 20
VSS 50, 100, 150, 200 um     50, 100, 150 um     12
=== ======================== =================== =====

Each bump must feed only the M9 straps of its own net under its pad. Sign-off's IR analysis takes exactly these feeds (``signoff/floro_vsu_bumps.toml``, written by ``make bump-sources``), and any other arrangement needs an analysis of its own. On the seventh pass the worst rail's static drop inside the block was 2.09% (13.2 mV, VSS) at SS in the base revision and 2.16% (13.6 mV) in the ECO revision at 940 ps (VDD 1.26% and 1.29%), against the specification's 3% a rail. These figures are estimates, because the SRAM power is modelled and not characterized. The drop above the bump sites belongs to the top level and adds to the block's, so the two levels must share the 3%.

SRAM models
-----------

The 18 fakeram7_256x32 and 2 fakeram_256x64 macros have only a typical Liberty view, which serves SS, TT and FF alike. The constraints derate their cell delays by 10% (0.90 early, 1.10 late) in place of the 5% of the other cells. No port path reaches or leaves an SRAM without a register between, so the port arcs of the Liberty models do not rest on the SRAM models. The block's internal timing does, so the slack of every path that starts or ends at an SRAM is an estimate at every corner. So are the power and IR figures, in which each 256x32 macro is modelled at 1.2 mW and each 256x64 at 2.0 mW.

The macros have a LEF abstract and no layout. The GDS holds empty cells named fakeram7_256x32 and fakeram_256x64, which must be replaced by the memories' own layouts before the chip is streamed out. The inside of every macro is excluded from the block's DRC and LVS.

Not checked
-----------

- LVS at device level. The ASAP7 platform has no LVS rule deck and no CDL netlists of its cells, so the flow's LVS target has nothing to compare against. Sign-off's LVS check traced the metal and vias of the GDS to the cells' pins. On the seventh pass it found no short, no open among 119,617 nets and a label on every one of the 453 ports, with the SRAMs as black boxes and no device extracted.
- Antennas. The ASAP7 technology LEF has no antenna rules, so neither the router nor sign-off checked them, and the abstract carries no antenna data for its pins.
- DRC over the whole die. Sign-off's deck ran on 99 of the die's 494 windows and judges only the rule classes that a stock block does not break. No V1.S.2 marker was found in the seventh pass's windows, whose router kept its vias 23 nm from the cells' own V1 cuts.
- Parasitics by corner. One set of RC rules gives the SPEF, so the slow and fast corners see the same wire delays.
- The Liberty models against flat timing. The models were compared with each other only (every clock-to-output and combinational arc is faster at FF than at SS), since no top level exists to compare them with.
