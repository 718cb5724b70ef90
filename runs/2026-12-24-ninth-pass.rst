Ninth pass: the whole sign-off from an empty build
==================================================

``make signoff`` in a fresh clone of commit adf4768 with an empty build
folder, started 2026-12-24 21:15:46 UTC, on 15 cores and 47 GB; RTL 79fb8d0
(unchanged). Each figure names the run or log that gave it; logs are in that
clone's ``build/``, which is not committed. ``build/release/summary.txt`` of
that run is copied to ``runs/release-summary-ninth-pass.txt``.

Three changes before the run (adf4768)
--------------------------------------

**The lane's FF view is its hold view.** The eighth pass listed
``lane_view_hold``: the top read hold on paths from a lane 11.3 ps better
against the lane's FF view than flat. The cause: ``write_timing_model``
gives every clock-to-output arc the latest arrival at its output (the model
maker keeps the max of its paths' arrivals, with the SDC's derates set
aside, and a Liberty arc has one table for both checks). In the lane alone
at FF, without derates, ``rd_data[32]`` falls 208.9 ps after the clock edge
on the earliest path and 217.5 ps on the latest: the kit's pins have a
smaller capacitance for the min check than for the max check (the clock
pin's net 9.61 against 10.18 fF, the flop's QN net 2.22 against 3.05 fF), so
every stage is a little faster on the min path. The view's table reads
217.6 ps. ``flow/dve_lane/hold_view.tcl`` now moves the FF view's
clock-to-output tables to the earliest arrival of each edge, 5.8 to 9.2 ps
(139 pins, 278 tables; ``build/dve_lane/reports/handoff_hold_view_ff.txt``).
A trial of ``flat-timing`` at FF on the eighth pass's south database with the
moved view read paths from a lane 3.7 ps better abstract than flat on
average (396 endpoints, largest 6.1 ps), against 11.3 before; the rest is not
explained. The SS and TT views keep the latest arrival, which setup needs.
The top's sign-off times the top by the lane's views as given, so its hold
figure now carries the earlier arrival too.

**Small setup misses go to the patch stage.** The lane's routed database
reads -1.7 ps at SS after extraction. Its repair, and the route of every
net that followed it, took about 45 minutes in the eighth pass. A trial of
the patch stage alone on the eighth pass's routed lane swapped 10 cells to
SLVT, with no wire changed, for +6.5 ps at SS and +13.0 ps hold at FF.
``flow/common/eco.tcl`` now leaves an extracted setup down to -5 ps to the
patch stage.

**Routes on 14 threads.** The sessions under the route lock (route, repair,
patch, full route) take 14 of the 15 cores, without ``nice``. The south's
route from its global route ended its first iteration with the same 16,967
violations on 8 and on 14 threads, in 8 min 50 s against 13 min 33 s, at a
peak of 27.1 GB against 25.6 GB. A trial with ``MALLOC_ARENA_MAX=2`` to
lower the router's memory stalled in its pin access for 8 minutes and was
stopped.

The run
-------

Lane (``build/dve_lane``):

- Synthesis, floorplan, placement, tree and global route from 21:16 to
  21:25; detailed route 21:25 to 21:59, 0 violations, 32.3 min in the
  router, peak 19.7 GB (``route.log``).
- Extraction: setup -1.7 ps at SS, hold +13.0 ps at FF, 0 slew pins; the
  repair stage leaves it to the patch (``eco_repair.log``). Patch: 10 cells
  to SLVT, setup +6.5 ps at SS, hold +13.0 ps (``patch.log``). Final
  database, GDS and views at 22:03 (48 minutes from the empty build).
- Sign-off (``runs/dve_lane-signoff-ninth-pass.txt``): **SIGNOFF PASS, 26
  passed**, setup +6.9 ps at SS, hold +13.0 ps at FF, 31.7 mW, 27,832
  cells; ``lock`` is not applicable in the clone, which has no locked limits
  beside it, and passes in the repository (2 of 2, run of 02:12 with
  ``--only lock``). ``signoff run signoff/dve_lane.toml --release`` on the
  same lane, 01:31 to 01:50: **SIGNOFF PASS, 27 passed**
  (``runs/dve_lane-signoff-release.txt``). Worst paths:
  ``runs/dve_lane-worst-paths-ninth-pass.txt``.

Tops, both outlines side by side, detailed routes one at a time:

=============================  ======================  ======================
Stage                          Base                    South
=============================  ======================  ======================
Tree and its repair            22:03 to 22:06          22:03 to 22:05
Global route, 0 overflow       22:16, +33.2 / +9.6 ps  22:15, +20.0 / +9.1 ps
Detailed route, 0 violations   22:50 to 23:21, 30.0    22:16 to 22:48, 30.5
                               min, peak 30.4 GB       min, peak 30.2 GB
Extraction (setup, hold,       +17.8 ps, -10.9 ps, 99  +29.0 ps, -7.4 ps, 28
slew pins)
Repair                         141 slew and 443 hold   112 slew and 268 hold
                               buffers; 5,842 nets     buffers; 4,917 nets
                               changed                 changed
Route of every net             44,358 nets, 0          43,122 nets, 0
                               violations, 32.7 min,   violations, 28.8 min,
                               peak 31.3 GB            peak 31.1 GB
Patch                          +32.5 / +0.4 ps, 9      +33.2 / +4.9 ps, no
                               slew pins: 6 repeaters  change; second round
                               (15 cells, 25 nets);    no change
                               their route stopped
                               with DRT-1231 on
                               ``snapshot[210]_reg/SE``
                               after 16 min, and every
                               net was routed again:
                               44,923 nets, 0
                               violations, 31.3 min
Second patch round             +31.1 / +0.9 ps, no     (above)
                               change
Final database and GDS         01:26                   00:50
=============================  ======================  ======================

Slack pairs are setup at SS and hold at FF, as each stage estimates them;
logs ``cts_repair.log``, ``grt.log``, ``route.log``, ``eco_repair.log``,
``patch.log``, ``patch_full_route.log``, ``patch2.log`` in each outline's
folder. The build step of ``make signoff`` passed in 251 minutes.

Sign-off of the tops (01:27 to 02:06, side by side):

- Base (``runs/dve-base-signoff-ninth-pass.txt``): **SIGNOFF PASS, 28
  passed**, setup +31.1 ps at SS, hold +0.9 ps at FF
  (``lane_cpy_data[20]_reg`` to ``u_fpt.g_way[0].u_way.fp_wdata[216]_reg``),
  159.5 mW; ``lock`` as for the lane.
- South (``runs/dve-south-signoff-ninth-pass.txt``): **SIGNOFF OPEN, 28
  passed**, setup +33.2 ps, hold +8.1 ps, 159.0 mW; the one open check is
  ``frozen`` (9,364 changes, its 'tool:' row), so the release script counts
  the south's sign-off step as failed.
- Worst paths of each mode and corner: ``runs/dve-base-worst-paths-ninth-pass.txt``,
  ``runs/dve-south-worst-paths-ninth-pass.txt``.

Own checks on the final databases
---------------------------------

From 02:06 to 02:42 (``build/release/*.log`` of the run):

- Flat timing over both levels passes in both outlines
  (``runs/dve-levels-ninth-pass-base.txt``, ``-south.txt``): base setup
  +7.6 ps at SS flat (+31.1 against the views), hold +0.9 ps at FF flat and
  against the views; south setup +7.6 ps (+33.2), hold +8.1 ps both ways;
  shift mode +512.0 / +0.9 ps (base) and +458.5 / +8.2 ps (south). Paths
  from a lane read 2.8 ps (base, 390 endpoints, largest 5.7 ps) and 3.7 ps
  (south, 394 endpoints, largest 6.1 ps) better against the views than flat
  on average, from the sessions' endpoint tables. The lane boundary budget
  prints "over" in both (R8).
- Summed IR drop passes: base VDD 1.087%, VSS 1.726%; south VDD 1.326%,
  VSS 1.677%.
- Clock tree over both levels misses the plan's targets, as before (F2):
  base clk insertion 513.9 ps at SS (mean 446.9), skew 106.6 ps at SS, 81.5
  at TT, 64.9 at FF; south 500.3 ps (mean 440.8), skew 102.9, 83.8 and
  71.0 ps; reg_clk passes in both.
- Utilization fails in both, as before: base 53.7% against 50%, south
  58.5% against 55% (within 3 points asked).
- SLVT share passes (top 0.1%, lane 2.3%, 1.6% in all, base); the pin
  comparison passes (1,004 pins, 0 moved); the base floorplan check passes
  and the south's fails on review finding C1 (meta SRAMs of ways 2 and 3);
  the scan flush passes on both final netlists (24 chains, longest 947
  flops) and its broken-netlist cases fail as they should; the frozen
  netlist check passes (30,213 cells compared).

Wall time and result
--------------------

``build/release/summary.txt``: **5 h 26 min**, 11 steps passed and 5
failed. The failed steps are the south's sign-off (``frozen``), the level
checks of each outline (the clock tree, F2), utilization, and the south
floorplan (C1), each with its row in ``signoff/pending``. The critical path
was the lane (48 min from the empty build, against 1 h 43 min in the sixth
pass, with no route of every net after its repair), the tops' trees and
global routes (13 min), six router sessions one at a time from 22:16 to
01:26 (3 h 10 min: both routes, both repairs, and the base's patch with its
stopped route of the changed nets and its route of every net), the tops'
sign-off runs side by side (38 min) and the own checks (36 min). The router sessions peaked at
30.2 to 31.9 GB, so two of them still do not fit side by side in 47 GB.

Beside the run, ``signoff run --release`` on the lane (01:31 to 01:50) and
on the base outline (02:09 to 02:36) passed: 27 and 29 checks
(``runs/dve_lane-signoff-release.txt``, ``runs/dve-base-signoff-release.txt``).

Release 1.0 is commit adf4768, the commit that this run judged. The
``whole_build`` row is removed from ``signoff/pending``. The south outline
is not signed off while its ``frozen`` row (tool) stays open; its hand-off
views are built from this run's final database.

``make ci`` in a fresh clone of commit ee972f4 with an empty
build folder and an empty HOME, 2026-12-25 02:54 to 03:14: 13 passed, 0
failed. (A first try with the whole environment cleared failed 8 steps on
``FLOW_HOME``, which the machine's environment sets; ``.ci/run`` neither
sets nor clears it, so that try judged the cleared environment, not the
commit.)
