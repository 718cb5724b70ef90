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

SOUTH_RESULTS
