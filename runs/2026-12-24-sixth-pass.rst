Sixth pass: a whole build from an empty build folder
=====================================================

Runs of 2026-12-23 23:28 to 2026-12-24 (times UTC), RTL 79fb8d0
(unchanged), on 15 cores and 47 GB. Each figure names the run or log that
gave it. Logs are in ``build/``, which is not committed.

The whole sign-off
------------------

``make signoff`` (``flow/release.sh``, new in cfeaa54) builds the lane and
both outlines from their netlists to GDS with one ``make -k -j3``, runs the
sign-off command at each level and outline with ``--record``, the hand-off
views and routed pictures, and then the own checks on the final databases,
listing each step in ``build/release/summary.txt``. Sessions that run the
detailed router take one lock (``flow/backend.mk``), since a top's route
holds about 28 GB of the machine's 47.

It was started at 23:28 on cfeaa54 with ``build/`` empty.

Lane, rebuilt
-------------

Netlist to final database in 1 h 43 min (23:28 to 01:11): detailed route
42.3 min on 8 threads, peak 17.9 GB, 0 violations
(``build/dve_lane/route.log``); the post-route repair's extraction read
setup -1.7 ps, hold +13.0 ps; its repair changed 1,002 nets and routed
every net again, 0 violations; the patch stage made its SLVT swaps without
a wire change. ``signoff run`` (01:11 to 01:20): SIGNOFF PASS, 27 passed,
setup +6.3 ps at SS, hold +9.9 ps at FF, power 31.8 mW, the same figures
as the fifth pass's run (``runs/dve_lane-signoff-sixth-pass.txt``).

Top, base outline: a clean build's first fault
----------------------------------------------

The tree stage stopped at once: ``flow/dve/cts.tcl`` writes
``reports/scan_reorder.txt``, and in an empty build nothing had made
``build/dve-base/reports`` (the south outline's floorplan stage makes its
own). Earlier passes had the folder from older runs. The stage now makes
it (d012812). The base outline was started again at 02:29 in a make of its
own, and waits for the route lock while the south outline routes.

South outline
-------------

Tree 01:11 to 01:14, global route to 01:22 (0 overflow, setup +30.9 ps,
hold +8.2 ps, 966 hold buffers; ``build/dve-south/grt.log``), detailed
route 01:22 to 02:03 (38.6 min, peak 27.5 GB, 0 violations). These are the
fifth pass's figures again. The repair's extraction read setup +34.4 ps,
hold +6.1 ps and 2 slew pins, as before; its repair changed 4,016 nets.

Routing only the changed nets
-----------------------------

The repair had routed every net again (about 45 minutes at a top) because
routing only the changed nets had stopped with ``DRT-1231`` on the lane.
To shorten the whole build, the top's repair was changed (d012812) to route
only the changed nets, and on ``DRT-1231`` to take off the wires of the
named cell's nets and route again. Two runs showed that this does not
serve:

- the lane, as a probe (``eco_reroute changed``, 4 threads, outside the
  build): 973 nets; ``DRT-1231`` on ``u_parse.window[451]_reg/SI`` in the
  fourth iteration, 25 minutes in; routed again with that cell's 5 nets
  off, the router ended with 139 shorts that 60 iterations did not reduce
  (around x = 54 um and 70 um);
- the south outline, in the build: 3,826 nets; ``DRT-1231`` on
  ``u_fpt.g_way[1].u_way.fp_l2[172]_reg/SI`` (the pin that stopped the
  fifth pass's patch stage), then on ``lane_cpy_data[96]_reg/SI`` and
  ``u_fpt.g_way[1].u_way.fp_l2[75]_reg/SI``. Each attempt met new scan
  inputs, all on nets that hold repair had changed, on cells that it had
  not. The run was stopped at 03:12.

``route_changed_nets`` (``flow/common/route_changed.tcl``, 52a6c65) now
routes every signal net again along its guides after ``DRT-1231``, which is
what the repair did before, and the repair does the same when routing only
the changed nets leaves violations. The south outline's repair was started
again at 03:17 in a make of its own.

Memory of the detailed router
-----------------------------

A top's route holds 24 GB from its first iteration to its end (3.3 GB after
track assignment; south, ``route.log``), and the lane's 10 GB, at 4 threads
as at 8, so two tops cannot route side by side. With ``MALLOC_ARENA_MAX=2``
the lane's route (probe) still held 10.1 GB in its first iteration, so the
memory is the router's own, not the allocator's.

A third probe on the lane cleared every pin's preferred access points and
every master's pin access (``clearPrefAccessPoints``, ``clearPinAccess``)
before routing only the changed nets: the router's counts were the same
(5,617, 803, 567, 139 violations in iterations 0 to 3) and it stopped with
``DRT-1231`` on ``u_parse.window[451]_reg/SI`` in iteration 4 again. So the
post-route repair routes every net again at both levels (``eco_reroute
all``, 2edfcca), as in the passes that signed the lane and the base off.

South outline, post-route repair
--------------------------------

The repair started again at 03:17 (routing only the changed nets first):
``DRT-1231`` on ``u_fpt.g_way[1].u_way.fp_l2[172]_reg/SI`` after about 12
minutes, then every net routed again in the same session (41.5 min, peak
29.2 GB). That route ended with 530 violations (173 shorts, 140 metal
spacing, 120 end-of-line keep-out, 59 cut spacing, 29 end-of-line spacing,
9 others), unchanged over its last 60 iterations, most of them at x = 40 to
59 um, along the pin edge of the fingerprint ways' column, where the
repair's hold buffers for the SRAM inputs stand. The repair had been run
only for 2 slew pins (setup +34.4 ps, hold +6.1 ps), and its hold margin of
10 ps is what changed 4,016 nets. The database is kept as
``build/dve-south/eco_full_reroute_530.odb``.

The repair now leaves up to 20 slew or capacitance pins to the patch stage
when setup and hold are met (``flow/common/eco.tcl``). The lane (setup
-1.7 ps) and the base outline (162 slew pins) are repaired as before. The
south outline's repair stage then keeps its routed database, as the fifth
pass's hand-made step did, and the patch stage mends the 2 slew pins.

The session also ended with ``Ambiguous command name "r"`` after its
database was written: the level's script ``flow/dve/eco.tcl`` had been
edited while the session ran it, and OpenROAD reads its script as it goes.
No script is edited under a running session now.

South outline, patch stage
--------------------------

From 04:40 on the routed database (the repair kept it): 2 repeaters for the
2 slew pins (``net8559``, 144.1 um from its driver, and
``lane_cpy_data[82]``, 75.0 um), the trunk's hub 0 sized from BUFx16f to
BUFx24, no SLVT swap, 6 cells changed and 465 nets to route again; by its
estimate setup +34.2 ps at SS and hold +4.0 ps at FF
(``build/dve-south/patch.log``). The clock pin still over the limit at TT
after sizing is lane 0's: ``g_lane[0].u_lane/clk`` reads 91.7 ps against
60, where lanes 1 and 2 read 26.5 ps. It hangs on hub 0's net (hub 0 at
(76.0, 157.0) um, the lane's pin at (106.7, 117.3) um, with two channel
taps to the west, the band's tap and the table gate's repeater), and a
lane's pin cannot be moved next to its buffer as a register's is, so the
stage's second remedy does not reach it. The tree's structure has to give
the lane pin its own buffer; that is open.

The incremental route of the 465 nets stopped with ``DRT-1231`` on
``u_fpt.g_way[1].u_way.fp_l2[172]_reg/SI`` in its second iteration, as in
the fifth pass, and ``route_changed_nets`` routed every net again from
05:10.

That route of every net ended at 05:54 after 46.5 minutes (peak 29.9 GB)
with 93 violations, unchanged over its last 25 iterations
(``build/dve-south/reports/patch_drc.rpt``: 64 metal spacing, 18 shorts,
11 others), many of them between clock nets of the ways' channel
(``clknet_clkbuf_tap_channel_south``, ``..._channel_north`` and their
``u_fpt`` taps) and the VDD and VSS rails, at x = 30 to 100 um. The first
route of the same placement, from global route, had ended with 0. Both
routes of every net that followed a stopped route in the same session
(repair: 530, patch: 93) ended with violations that the router did not
clear; whether the stopped route leaves state behind, or the session's
own settings differ from the route stage's (the clock nets' rule, the
layer settings), is not yet known. The south's patch round 2 was stopped
at 06:08 to end the session between runs.

Whole-build time
----------------

From this pass's stage times: lane 1 h 43 min to its final database; the
tops' trees and global routes about 11 minutes, beside each other; then
the detailed-route sessions one at a time: south route 39 min, south patch
about 60 min (with the route of every net), base route about 60 min, base
repair about 55 min and patch about 20 min (fifth pass's times); then the
last sign-off run about 40 min and the own checks about 20 min. That is
about seven hours, against the six that the release asks for.

Build dates
-----------

The repair's and the patch stage's scripts were changed while the build
ran (d012812 to 48da02a); the lane's path through them stayed the same (it
routes every net again after its repair, and its patch made no wire
change), so the lane's database dates from the repair on were moved
forward by hand each time, to keep make from redoing a signed-off lane.
A later build from committed files redoes them.
