Seventh pass: the south outline's lane clock pin and the repairs' routes
========================================================================

Runs of 2026-12-24 from 06:26 (times UTC), RTL 79fb8d0 (unchanged), on 15
cores and 47 GB, in the build folder of the sixth pass (its netlists and
placements, from the empty build started at 23:28 on cfeaa54). Each figure
names the run or log that gave it. Logs are in ``build/``, which is not
committed.

Two changes (d9c65d8)
---------------------

**Lane clock pin on the south outline.** The sixth pass's patch stage read
91.7 ps of clock slew at TT on ``g_lane[0].u_lane/clk`` against 60: the
pin hung straight on hub 0's net, 70.8 um from the hub, on a net that also
runs to the channel's south tap, while lanes 1 and 2, whose balance chains
stand beside their pins, read 26.5 ps. ``flow/dve/clock_trunk.tcl`` now
gives a lane pin more than the trunk span (70 um) from its hub a buffer
(BUFx12) beside the pin, as it already gives a far hub or gate a repeater.
In the base outline the lane pins stand 38.3 um or less from their hubs,
so the base's tree is unchanged (``build/dve-base/cts.log`` prints no lane
buffer); on the south outline lane 0's pin gets ``clkbuf_trunk_lane0`` at
(106.3, 119.3) um (``build/dve-south/cts.log``).

**A route of every net in a session of its own.** Both routes of every net
that followed a stopped route in the same session ended with violations
that the router did not clear (sixth pass: 530 after the south's repair, 93
after its patch stage), while every route of every net that was a
session's first detailed route ended with 0. ``route_changed_nets``
(``flow/common/route_changed.tcl``) now writes the database before its
detailed route; if the route of the changed nets stops with ``DRT-1231`` or
ends with violations, that database becomes the input of a new session
(``flow/common/full_route.tcl``), which takes the wires off every signal
net and routes them all, and the first session exits with status 3, which
the stage's make recipe reads (``flow/backend.mk``). The repairs that route
every net from the start (``eco_reroute all``) are unchanged.

The lane's path through these scripts is the same as before (its repair
routes every net from the start; its patch stage changed no wire), so its
databases' dates from the repair on were moved forward by hand
(``make -t``), as in the sixth pass, to keep make from redoing a
signed-off lane.

South outline
-------------

Tree and global route (06:26 to 06:38, beside the base's): 77 delay
buffers on 12 groups; after the tree's repair setup +28.7 ps, hold +8.3 ps
(2,887 hold buffers); global route 0 overflow, setup +31.4 ps, hold
+10.0 ps (``build/dve-south/cts_repair.log``, ``grt.log``).

Detailed route (06:38 to 07:25): 0 violations, 40.8 min on 8 threads,
peak 27.9 GB (``build/dve-south/route.log``).

Post-route repair: the extraction read setup +40.5 ps at SS, hold -0.6 ps
at FF (``u_ntc_q.fp_all[673]_reg`` to
``u_fpt.g_way[0].u_way.fp_wdata[161]_reg``) and 17 slew pins, so the
repair ran (``build/dve-south/eco_extract.log``): 99 buffers and 11
resized cells for slew, 490 hold buffers, by its estimate setup +26.1 ps
and hold +10.0 ps; 5,021 nets changed and all 42,629 routed nets were
routed again, the session's first detailed route: 0 violations in 35.7 min,
peak 29.2 GB (``eco_repair.log``). The sixth pass's route of every net
after the same kind of repair, which followed a stopped route in the same
session, had ended with 530.

Patch stage (09:45) on the repaired database: its extraction reads setup
+12.3 ps at SS, hold +8.2 ps at FF, 0 slew pins and no clock pin over 60 ps
at TT, so it changes nothing (``build/dve-south/patch.log``); the second
round reads the same (``patch2.log``). Final database and GDS at 10:17.

Base outline
------------

Tree and global route (06:26 to 06:41): 101 delay buffers on 15 groups,
no lane buffer; after the tree's repair setup +34.1 ps, hold +8.4 ps
(3,111 hold buffers); global route 0 overflow, setup +30.8 ps, hold
+9.8 ps (``build/dve-base/cts_repair.log``, ``grt.log``).

Detailed route (07:26 to 08:27): 0 violations, 45.2 min, peak 28.2 GB
(``build/dve-base/route.log``).

Post-route repair: the extraction read setup +3.4 ps, hold -3.7 ps and 86
slew pins (``eco_extract.log``); the repair made 132 buffers and 22 resized
cells for slew, 283 hold buffers, by its estimate setup +31.3 ps and hold
+10.1 ps, with 12 slew pins left; 5,076 nets changed and all 43,637 routed
again, the session's first detailed route: 0 violations in 48.1 min, peak
28.9 GB (``eco_repair.log``).

Patch stage (09:50 to 10:15): its extraction reads setup +33.4 ps, hold
+7.4 ps and 15 slew pins; 9 repeaters, registers moved next to their clock
buffers, 30 cells added, moved or resized and 62 nets routed again by
themselves: 0 violations in 25.0 min, no ``DRT-1231``
(``build/dve-base/patch.log``). The second round reads setup +34.3 ps,
hold +7.8 ps, 0 slew pins and changes nothing (``patch2.log``). Final
database and GDS at 10:19.

South outline, frozen netlist
-----------------------------

The south's sign-off run (``signoff/dve_south.toml``, ``[frozen]`` start
``build/dve/synth.v``, keep logic) fails ``frozen``: "9364 changes:
ack_entry[0]_reg (its cell or an input differs), ..."
(``build/signoff-top-south.log``). The south's final netlist holds 9,352
scan flops, each a DFFHQN of the synthesized netlist swapped for the SDFH
of the same drive and threshold voltage at the floorplan
(``flow/scan_replace.tcl``), which the configuration declares in its
``[[inserted]]`` table (scan added at layout, compared with scan_en = 0).
Two runs with ``--only frozen``, each in a folder of its own, with the
start moved to narrow the cause:

- start ``build/dve-base/final.v`` (the base outline's final netlist):
  8,918 changes;
- start ``build/dve-south/global_place.v`` (the south's own netlist after
  placement, scan flops stitched, before the tree): 4,103 changes. Between
  that netlist and the final one, traced through buffers, 4,095 scan flops
  take their SI from another register (the chains' reorder after the tree)
  and no other input of any cell changes its source.

So the frozen logic check counts the scan flop swap and the scan order as
logic changes ("only sizes, buffers, inverter pairs, cloned gates and swaps
of like pins may differ", ``signoff help logic``), while the outline
revision allows scan reordering and the configuration declares the scan
flops as inserted at layout; the command cannot serve this design's start
netlist. The 12 and 8 changes beyond the scan flops that the command
counts are not named in its output and were not identified. The item is
pending with a reason starting 'tool:'.

The stand-in is ``checks/frozen_netlist.py`` (``make -f checks/checks.mk
check-frozen``): each non-buffer cell of the synthesized netlist keeps its
name and function (drive and threshold voltage aside, or DFFHQN to SDFH),
each of its inputs keeps its source through buffers and inverter pairs, SE
comes from ``scan_en`` and SI from a scan flop or ``scan_in``, and the only
added cells are buffers, inverters, tap, decap and fill. On the south's
final netlist: 30,213 cells compared, 20,833 kept, 28 resized or swapped
(17 AO21, 4 NAND2, 4 OR2, ...), 9,352 scan flops, added 8,334 buffers, 20
inverters and 10 clock inverters; PASS. On the base's: 21 resized, 9,181
buffers, 41 inverters, 27 clock inverters; PASS. It fails on three bad
cases in ``tests/cases/frozen`` (a rewired D input, an added AND gate, a
renamed flop) and on a missing netlist (``check-cases``). Equivalence with
the synthesized netlist and with the RTL is sign-off's (``equiv``, ``rtl``),
which pass on the south.
