Incremental route on the seventh pass: where DRT-1231 comes from
================================================================

The post-route hold stage routes the whole block again from its guides, because the route of the changed nets alone (``ROUTE_AGAIN_WHOLE`` 0 in ``flow/route_again.tcl``) stopped with DRT-1231 on the fourth, fifth and sixth passes. ECO round 2 still uses that incremental route. Two runs of ``flow/route_again.tcl`` with ``ROUTE_AGAIN_WHOLE=0``, each in a session of its own on 8 threads and outside the flow's stages, looked at both questions on the seventh pass's databases. Neither run's output is used by the flow.

Hold stage's database
---------------------

The first run read ``5_4_hold_shift.odb``, the hold stage's database after both modes' repair, with 77 nets without a wire and every other net carrying the detailed-route stage's wires. Pin access gave the same figures as the hold stage's whole route (567 unique instances, 4,405 pins, no pin without an access point). The route stopped in the first optimization pass, 4 minutes in, at 32 GB::

   Completing 20% with 0 violations.
   [ERROR DRT-1231] Pin u_output/g_lane\[0\].buffer\[5\]\[12\]$_DFFE_PP_/SE does not have access point

The pin is the SE pin of an SDFHx1_ASAP7_75t_L at x 243,162 nm. Its shapes span 243,373 to 244,391 nm, with an M2 bar across the cell and M1 ends at both sides, and its preferred access point is on the right M1 end (244,377). The net ``scan_en_tree_1_476`` reaches it from the detailed-route stage on M2 at the left end, in two segments that the router split at 243,390 nm::

   NEW M2 ( 243297 136665 ) ( 243390 * 0 )
   NEW M2 ( 243390 136665 ) ( 243405 * 0 )

243,390 nm is 427 GCells of 570 nm, which is a boundary of the router's workers of seven GCells. When a net already has a wire, the router's worker takes its pins from the wire's shapes in the worker's box, and then keeps only the access points that lie inside that box. The worker left of 243,390 holds the end of the wire and the left end of the pin, but none of the pin's access points, so it stops. A whole route has no wires to start from, and each worker takes its pins from the access points and guides, so it cannot meet this case. The wire was made by the detailed-route stage, not by the hold repair, which is why the named nets were never ones that the repair had touched.

Destroying the named net's wire and routing again was not tried, and the number of such pins was not counted.

ECO revision's database
-----------------------

The second run read ECO round 2's input (round 1's database, every net routed by the hold stage's whole route) with no net left to route, as round 2's routing would see a layout in which it had changed nothing. The router counted 451 markers on that layout, which sign-off's routing check passes, in its first two passes, and stopped in the third::

   [INFO DRT-0199]   Number of violations = 451.
   [INFO DRT-0267] cpu time = 02:14:54, elapsed time = 00:18:12, memory = 41016.39 (MB), peak = 42630.40 (MB)
   [INFO DRT-0199]   Number of violations = 451.
   [INFO DRT-0267] cpu time = 02:25:13, elapsed time = 00:19:29, memory = 41224.00 (MB), peak = 43451.58 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_lane\[1\].u_collector/fifo_data\[3\]\[45\]$_DFFE_PP_/SI does not have access point

The third pass shifts the workers' grid. The stop is of the same kind, on an SI pin whose geometry and wire were not examined. The markers are of the kind that the router's own checker reported on the sixth pass's detailed route (1,220), read back from a written database. Its first pass took 2 h 15 min of CPU time (18 minutes on 8 threads) and peaked at 42.6 GB, against 2 h 59 min (16 minutes on 12 threads) and 41.3 GB for the first pass of the hold stage's whole route.

Findings
--------

- The cause of DRT-1231 in the incremental route is a wire from an earlier route that ends on a pin across a worker boundary from all of that pin's access points. The SE and SI pins of SDFHx1, whose M2 bars span a micrometre, are the cases seen.
- The incremental route saved about a quarter of the first pass's CPU time and no memory, and it cannot be relied on to finish, so the hold stage keeps the whole route.
- ECO round 2's routing, as ``eco/route.tcl`` calls it, stops with DRT-1231 on the seventh pass's ECO database even with nothing to route. If a round 2 is ever needed, its routing has to change first. A whole route from the guides, as in the hold stage, would also route the clock tree's nets again. Neither was done, since round 1 closes 940 ps.
