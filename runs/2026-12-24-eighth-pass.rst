Eighth pass: the scan order's crossing rule, the flat view's port budgets, sign-off of both outlines
=====================================================================================================

Runs of 2026-12-24 from 14:43 (times UTC), RTL 79fb8d0 (unchanged), on 15
cores and 47 GB, in the build folder of the seventh pass. Each figure names
the run or log that gave it. Logs are in ``build/``, which is not committed.

Sign-off of the seventh pass's databases
----------------------------------------

The seventh pass's release had judged the tops beside the lane's run, which
empties its folder, so both tops failed ``levels`` (record "Seventh pass").
Run again after the lane's run, from 14:43 (``make -k -j2 signoff-top-base
signoff-top-south``), both failed ``levels`` once more, each on one item
only: "nothing fails under the pending row dve-base:levels: remove the
row" (and the same for dve-south). The rows were removed.

- South (seventh-pass database): 28 passed, ``frozen`` open (its 'tool:'
  row), setup +12.3 ps at SS, hold +5.9 ps at FF, 159.0 mW with the lanes
  counted at their own run (``build/signoff-top-south.log`` of 15:19; the
  seventh pass's 63.8 mW was the top alone, with the lane's report being
  rewritten).
- Base, run again from 15:29 to 16:08 with the rows removed: **SIGNOFF
  PASS, 29 passed**, setup +28.1 ps at SS, hold +4.6 ps at FF, 159.5 mW
  (``runs/dve-base-signoff-seventh-pass.txt``).
- Base, ``signoff run signoff/dve.toml -D outline=base --release`` in its
  own folder, 18:00 to 18:50: **SIGNOFF PASS, 30 passed**
  (``runs/dve-base-signoff-release.txt``).
- Lane: ``signoff run signoff/dve_lane.toml --release`` in its own folder,
  15:48 to 16:08: **SIGNOFF PASS, 28 passed**
  (``runs/dve_lane-signoff-release.txt``).

The frozen check, tried again
-----------------------------

With signoff 1.6d the south's ``frozen`` check reads the same 9,364 logic
changes from ``build/dve/synth.v`` as in the seventh pass. Its output names
five of them. The 12 changes that are not scan flops match by count the 12
top ``scan_out`` buffers, which in ``synth.v`` take the tie-low net
(``_53994_`` and on) and in the final netlist a chain's last flop. The 8
changes against the placed netlist that are not SI rewires match by count
the 8 top chains whose last flop the reorder changed: of the 12 top
``scan_out`` ports, 8 are driven by another flop in the final database than
in ``place.odb`` and 4 by the same. These are matched by count, not traced,
since the command names no more. The row stays a 'tool:' row.

Two changes (6a17a05)
---------------------

**No chain ends on a crossing's first stage.** ``make scan-flush-south``
failed in the seventh pass: chain 11 (reg_clk) ended on
``snapshot[447]_reg``, which captures ``u_cdc_snap.hold[447]_reg`` (clk)
through its enable's mux. The reorder's rule looked only at a flop whose D
comes straight from a flop of another clock (a reset synchronizer's first
stage). ``flow/scan_reorder.tcl`` now takes the rule of the scan flush
check (``tests/scan/chains.py``, ``capture_sources``): a flop is a
crossing's first stage if a flop, SRAM or lane of another clock lies in its
D pin's cone. On the seventh pass's final databases the new rule finds
chain 11's last flop on the south and no chain's last flop on the base, so
the base's order is unchanged by it and its stages from the tree on were
moved forward by date (``make -t``); the south was redone from its tree.

**The flat view's port budgets.** The seventh pass's flat timing missed
hold at FF by -10.4 ps on 74 endpoints (base) and -11.1 ps on 662 (south),
and setup at SS by -6.1 ps on one (base), all on port paths, while the
abstract view passed. The SDC counts every port budget from the register
that ``at_mean_arrival`` picks, nearest the mean clock arrival over the
registers that the session sees. In the flat view the lanes' 11,358
registers join that mean, which moved it from 289.4 ps to 273.2 ps at FF
(base), and every port's delay moved with it. The top's sign-off and its
hand-off views count from the top's own registers, which is the contract
with the chip. ``checks/flat_timing.tcl`` now runs the abstract session
first, records the register that it picked for each clock (base, func FF:
``counts[72]_reg/CLK`` for clk, ``snapshot[240]_reg/CLK`` for reg_clk), and
gives the flat session of the same mode and corner a copy of the SDC that
counts from those registers. A flat session whose SDC calls
``at_mean_arrival`` stops without that record, and stops if the record
names a lane's pin (the timer crashes on a hierarchical reference pin,
signal 11). Three new cases in ``make -f checks/levels.mk levels-cases``:
one passes, two fail on those two inputs.

Base outline's own checks, seventh-pass database (15:30 to 16:12,
``runs/dve-levels-seventh-pass-base.txt``): flat timing passes, setup
+6.3 ps at SS flat (+27.5 abstract), hold +4.3 ps at FF flat (+4.9
abstract), shift mode +524.9 and +4.3 ps; the summed IR drop passes (VDD
1.087%, VSS 1.726%); the clock tree over both levels misses the plan's
targets as before: clk insertion 502.3 ps at SS (mean 442.6), skew 104.5 ps
at SS, 79.4 at TT, 63.2 at FF (review finding F2).

Utilization, judged per outline now (``check-utilization-base`` and
``-south``): the seventh pass's south final database reads 58.5% of its
301.5 x 195.8 um core against 55% within 3 points (the frozen netlist's
cells and SRAMs 51.5%; closure cells in the top 2.7 points, in the three
lanes 4.3).

South outline, eighth pass
--------------------------

Redone from its tree stage with the new scan order (``make
build/dve-south/final.gds``), one detailed route at a time.

Tree and global route (14:48 to 15:02): the same tree as in the seventh
pass (``clkbuf_trunk_lane0`` beside lane 0's pin); after the tree's repair
setup +28.7 ps, hold +8.3 ps (2,887 hold buffers); the reorder gives 12
chains, 9,352 flops, leaf hops 4,108 to 469 (``build/dve-south/cts.log``);
global route 0 overflow, setup +31.4 ps, hold +10.0 ps (``grt.log``).

Detailed route: the first try was stopped by the kernel's out-of-memory
killer at 16:06, 16 minutes into its first optimization iteration (25.5 GB
resident), while both tops' sign-off runs and the lane's ``--release`` run
were running beside it. Run again alone from 16:11: 0 violations in
42.4 min, peak 27.5 GB (``route.log``). Nothing heavy runs beside a
detailed route since.

Post-route repair: the extraction read setup +43.0 ps at SS, hold -1.3 ps
at FF and 21 slew pins (``eco_extract.log``); the repair inserted 105
buffers and resized 11 cells for slew and inserted 478 hold buffers, by its
estimate setup +19.6 ps, hold +10.0 ps; 5,154 nets changed and all 42,624
routed nets were routed again: 0 violations in 45.0 min, peak 29.0 GB
(``eco_repair.log``).

Patch stages: the extraction reads setup +25.9 ps at SS, hold +7.5 ps at FF,
0 slew and 0 capacitance violations, so neither round changes anything
(``patch.log``, ``patch2.log``). Final database and GDS at 17:49.

Own checks on the final database (18:00 to 18:20):

- ``make scan-flush-south``: SCAN FLUSH PASS, 24 chains, longest 947 flops,
  1,203 shift cycles; chain 11 (reg_clk, 566 flops) now ends on
  ``u_regs.rdata_q[23]_reg``.
- Flat timing (``runs/dve-levels-eighth-pass-south.txt``): passes; setup
  +6.3 ps at SS flat (+25.9 abstract), hold +0.4 ps at FF flat (+4.6
  abstract), shift +463.8 and +0.4 ps. The worst flat hold path runs from
  lane 0 (``u_rd.out_data[32]_reg``) to ``u_rdchain.chain_data[32]_reg``:
  paths from a lane read 11.3 ps worse flat than abstract on average (397
  endpoints). The lane's FF view has one clock-to-output table for both
  checks; for ``rd_data[32]`` falling it reads 217.6 ps at the smallest
  load, where the flat path takes 198.5 ps from the lane's clock pin to that
  pin. A trial outside the flow (the view script with the SDC's derates
  unset before ``write_timing_model``) wrote the same table, so the
  derates are not the cause; the cause is not found. The lane alone, with
  an ideal clock edge at its pin, times that pin's earliest arrival at
  208.7 ps (rising, 5 fF, early derate), and the top's abstract session
  times the view's arc at 209.5 ps (3.8 fF, derated like a cell; slack
  +12.9 ps on that endpoint against +0.4 flat), so the lane alone and its
  view agree on the rising edge and the flat path is the earlier one. The
  view's cell_fall and cell_rise for that pin are nearly equal (217.645
  and 217.632 ps at the smallest load), while inside the lane the falling
  output is about 7 ps faster than the rising one (INV 9.5 against
  11.6 ps, BUF 16.0 against 19.7 ps, flat and lane-alone paths): the
  larger part of the gap, not proved to be its cause. Listed
  as ``lane_view_hold``.
- Clock tree over both levels: clk insertion 501.1 ps at SS (mean 440.4),
  skew 105.5 ps at SS, 81.3 at TT, 67.3 at FF; reg_clk passes (120.6 ps,
  8.1 ps).
- Utilization 58.5% against 55% within 3 points (fails, as in the seventh
  pass); pin comparison 1,004 pins, 0 moved (passes); SLVT 0.1% top, 2.6%
  lane, 1.8% in all (passes); ``checks/frozen_netlist.py`` passes against
  ``build/dve/synth.v`` (30,213 cells compared).

Sign-off (18:00 to 18:33, ``make signoff-top-south``,
``runs/dve-south-signoff-eighth-pass.txt``): **SIGNOFF OPEN, 29 passed**;
setup +25.9 ps at SS, hold +5.2 ps at FF, 159.0 mW; clocks, electrical,
DRC, LVS, equivalence, rtl and gate-level simulation pass; the one open
check is ``frozen`` (9,364 changes, its 'tool:' row). The summed IR drop
passes: VDD 1.33%, VSS 1.68% (top 1.06% and 1.41%, lane 0.27% each). The
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC)
were built again from the final database, and the routed picture
``runs/dve-south-routed.png`` drawn from it.

Open after this pass
--------------------

Each has its row in ``signoff/pending``: the south's ``frozen`` check
(tool), the south floorplan's review finding C1, utilization in both
outlines (53.6% and 58.5%), the clock targets over both levels (F2), the
lane view's hold (``lane_view_hold``, above), the lane boundary's kept
100 ps (R8), and a whole ``make signoff`` from an empty build within six
hours. On that last: the critical path by this pass's stage times is the
lane from an empty build (1 h 43 min in the sixth pass), the tops' trees
and global routes beside each other (about 15 min), five detailed routes
one at a time (base route 45 min, repair 48, patch 25 when it routes;
south route 42, repair 45), the extractions between them (about 5 min
each), and the tops' sign-off runs beside each other (about 40 min) with
the level checks (about 15 min): about 6 h 50 min. Two detailed routes side
by side do not fit in 47 GB (peak 27.5 to 29.0 GB each; the one try beside
sign-off runs was killed for memory).
