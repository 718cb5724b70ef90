# Warmouth-DVE: dedup byte-verify engine

`dve` is the dedup byte-verify engine of an all-flash array controller. When a
4 KB chunk's fingerprint hits the dedup index, firmware stages the stored copy
(raw or an LZ4 block), and the engine proves the two chunks byte-identical
before a reference is committed; misses pass straight through. It holds an
in-flight fingerprint table (64 sets by 4 ways in 8 SRAMs) and `LANES` verify
lanes (`dve_lane`, hardened once and placed `LANES` times, two 256x128 SRAMs
each), in ASAP7 at 1.0 GHz. It is built with `LANES` = 3.

![Routed top level in the base outline, release 1.0 (make signoff from an empty build, commit adf4768): the lanes and SRAMs outlined, logic cells in grey, the clock trunk in dark red and the clock leaves in light red](runs/dve-base-routed.png)

**Release 1.0 is commit adf4768.** `make signoff` in a fresh clone of it,
with an empty build folder, rebuilt the lane and both outlines to GDS and
ran the sign-off command at each level and outline and the project's own
checks in **5 h 26 min** on this machine (15 cores, 47 GB), from 2026-12-24
21:15 UTC (`runs/release-summary-ninth-pass.txt`, record
`runs/2026-12-24-ninth-pass.rst`). The figures below come from that run
unless a row says otherwise.

**Signed off:** the lane `dve_lane` (SIGNOFF PASS, 26 passed, and `signoff
run --release`, 27 passed) and the top `dve` in the **base outline**
(SIGNOFF PASS, 28 passed, and `signoff run --release`, 29 passed)
(`runs/dve_lane-signoff-ninth-pass.txt`, `runs/dve_lane-signoff-release.txt`,
`runs/dve-base-signoff-ninth-pass.txt`, `runs/dve-base-signoff-release.txt`).
The locked-limits check (`lock`) does not apply in the clean clone, which
has no locked limits beside it; in the repository it passes at both levels
(`signoff run ... --only lock`, 2026-12-25).

**Not signed off:** the top in the **south outline**: SIGNOFF OPEN, 28
checks pass, setup +33.2 ps at SS, hold +8.1 ps at FF, 159.0 mW
(`runs/dve-south-signoff-ninth-pass.txt`), and the one open check is
`frozen`, a 'tool:' row: the command counts the scan flops and the scan
order, which the outline revision allows, as logic changes.
`checks/frozen_netlist.py` stands in and passes on both outlines. Its
hand-off views are built from that database.

Of the release run's 16 steps, 11 pass; the 5 that fail are the south's
sign-off (`frozen`), the clock tree over both levels in each outline (the
level checks), utilization and the south floorplan's review finding C1,
each listed in `signoff/pending` and below.

## Toward release 1.1 (tenth pass, not released)

Release 1.1 is to recover power and area on the same frozen netlist with a
designed lane clock tree and both levels balanced. It is not released yet;
release 1.0 stays as above, buildable from adf4768. What has landed (record
`runs/2026-12-25-tenth-pass.rst`):

- Release 1.0 measured by level: clock trees, closure cells and power split
  (`make -f checks/checks.mk census`, table `runs/census-release-1.0.txt`).
- Two ways in which one build could differ from the next are closed: the
  lane's three view sessions shared one constraints file while running side
  by side, and the eco stage's standing copy was dated in the past so that
  every later make ran it again. Every stage of the base repeats from the
  same inputs, but the base's global route database of two builds of
  commit 8d4389c differs in 13 bytes (two object ids swapped; the design,
  guides and reports equal); whether that reaches the detailed route is
  open.
- The lane's clock tree is designed from its floorplan (gate and hubs at
  the foot of the band, taps by region, the builder only under the taps),
  and the tree stages balance at SS alone. A review of the change found
  that the balance had read FF's early arrival as SS's, which is what had
  left release 1.0's lanes about 55 ps before the top's registers; its
  findings and fixes are in `doc/design_review.rst` (L1 to L6).
- Hold views at both levels: each level's FF view gives its clock-to-output
  and combinational arcs their earliest arrival, without the 5 fF output
  load that the model maker counted into each arc (`doc/integration.rst`).
- The project's frozen-netlist check also compares the lane's final netlist
  with its synthesized netlist (pin exchanges on symmetric inputs allowed).

A trial `make signoff` on commit 8d4389c (not a clean build) signed off the
lane: **SIGNOFF PASS**, setup +6.9 ps, hold +11.2 ps, 29.19 mW at TT against
31.74 mW, cell area 4,091 um2 against 4,323.8; its tree takes 148.9 to
195.0 ps from its pin at SS (view), against 214 to 265 ps. The top's tree
stage took 2,393 (base) and 1,876 (south) hold buffers against 3,411 and
2,741. Over both levels in the base outline (the clock-tree check on the
trial's final database, `runs/dve-levels-tenth-pass-base-clock.txt`) clk
now reaches its registers in at most 380.5 ps at SS (mean 349.0) against
513.9 ps, with a skew of 63.6 ps at SS, 47.0 at TT and 39.5 at FF against
106.6, 81.5 and 64.9; the lanes and the top's registers are clocked
together. Insertion at SS and skew at SS and TT still miss 300 ps and 40 ps.

In the same trial the base outline passes sign-off (**SIGNOFF PASS**, setup
+29.4 ps, hold +1.1 ps, **151.51 mW** at TT against 159.48) and the south
outline fails it on one slew pin, a patch repeater on an input port's net
(413 ps against 320), besides its frozen tool row (151.11 mW against
159.01). The census of the trial (`runs/census-tenth-pass-trial.txt`)
reads utilization 52.6% (base) and 57.3% (south), within this work's 53.0%
and 58.0%, against 53.7% and 58.5%; the clock network over both levels
falls from 11.5% of the top's power to 7.3%, and hold buffers from 4,563
to 2,834 (base) and 3,822 to 2,390 (south). Flat timing over both levels
passes in the base outline, and the lane boundary budget (review finding
R8) is held there for the first time (the south still prints "over").
In the south outline clk reaches its registers in at most 382.3 ps at SS
(mean 353.1), skew 56.2 ps at SS, 46.0 at TT and 41.0 at FF
(`runs/dve-levels-tenth-pass-south.txt`). These are a trial's figures, not a
release's: release 1.1 needs a clean `make signoff`.

## Targets and results

Each row names the run that gave its figures; each run's record is under
`runs/`. "Release run" is the ninth pass: `make signoff` from an empty build
at commit adf4768 (RTL 79fb8d0), 2026-12-24 21:15 to 2026-12-25 02:42.
Base means the base outline, south the south outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed lane (sign-off extraction) | 0 ps | +6.9 ps | lane sign-off run, release run (`runs/dve_lane-signoff-ninth-pass.txt`) |
| Hold at FF, routed lane | 0 ps | +13.0 ps | lane sign-off run, release run |
| Slew, capacitance, routing, DRC, LVS, equivalence, gate-level simulation, lane | clean | all pass; signals on M2 to M5 only | lane sign-off run and its `--release` run, release run |
| Lane power at TT | | 31.7 mW | lane sign-off run, release run |
| Static IR drop, lane | at most 1% | VDD 0.27%, VSS 0.27% | lane sign-off run, release run |
| Setup at SS and hold at FF, routed top, both modes | 0 ps | base +31.1 ps, +0.9 ps; south +33.2 ps, +8.1 ps | top sign-off runs, release run (`runs/dve-base-signoff-ninth-pass.txt`, `runs/dve-south-signoff-ninth-pass.txt`; worst paths of each mode and corner in `runs/*-worst-paths-ninth-pass.txt`) |
| Slew, capacitance, clock slew, port skew, routing, DRC, LVS, equivalence, gate-level simulation, top | clean | all pass in both outlines | the same runs |
| Top power at TT (three lanes counted at their own run) | | base 159.5 mW, south 159.0 mW | the same runs |
| Static IR drop, top, fed at the package model's bump sites | at most 2% | base VDD 0.82%, VSS 1.46%; south VDD 1.06%, VSS 1.41% | the same runs |
| Flat timing over both levels | 0 ps | base: setup +7.6 ps at SS, hold +0.9 ps at FF; south: setup +7.6 ps, hold +8.1 ps; the worst hold reads the same flat and against the lane's views (listed weakness `lane_view_hold`) | `make -f checks/levels.mk flat-timing`, release run (`runs/dve-levels-ninth-pass-base.txt`, `runs/dve-levels-ninth-pass-south.txt`) |
| Static IR drop, levels summed | at most 3% | base VDD 1.09%, VSS 1.73%; south VDD 1.33%, VSS 1.68% | `ir-total`, release run |
| Clock insertion and skew over both levels | 300 ps, 40 ps at SS | base: insertion 513.9 ps (mean 446.9), skew 106.6 ps at SS, 81.5 at TT, 64.9 at FF; south: insertion 500.3 ps (mean 440.8), skew 102.9 ps at SS, 83.8 at TT, 71.0 at FF | `clock-tree`, release run |
| Lane boundary budget (review finding R8): lane 250 ps, top 650 ps, 100 ps kept | each held | kept 100 ps exceeded (third pass: on 134 of 1,332 paths, largest 111.6 ps); the flat check prints "over" on every pass since | `flat-timing`, third pass and later |
| Throughput, `cycles_per_chunk * min(16, 5*LANES) / 4096` | at most 1 | missed: 1.137 (310.4 cycles a chunk at 3 lanes) on the worked-case stream, the worst of the workload run's six; listed in `signoff/pending` | `tb/run.sh workload`, 9faa5b3 |
| Pass-through latency without contention | at most 4 cycles | 4 | bench misses run |
| Outline, width to height | 1.4:1 | base 302.4 x 216.0 um (1.40); south 302.4 x 196.56 um | floorplan |
| Die area | at most 65,318.5 um2 | base 65,318 um2, south 59,440 um2 | sign-off runs |
| Utilization, base | 50% within 3 points | 53.7% | `check-utilization-base`, release run |
| Utilization, south | 55% within 3 points | 58.5% | `check-utilization-south`, release run |
| West, east and north pins at the same offsets from the north-west corner in both outlines; none on the south edge; west and east in the northern 80% | 0 moved | 1,004 compared, 0 moved | `check-pins` on both final databases, release run |
| SLVT share | at most 25% | top 0.1%, lane 2.3%, total 1.6% (base) | `check-slvt`, release run |
| Scan flush of the final netlists | every chain delivers its pattern, none ends on a crossing's first stage | base and south: 24 chains pass, longest 947 flops; the broken-netlist cases fail as they should | `make scan-flush`, `make scan-flush-south`, `make scan-flush-cases`, release run |
| Final netlist against the frozen netlist (buffering, sizing, Vt, scan only) | no other change | both outlines pass (south: 30,213 cells compared); the lane, compared since the tenth pass, passes on release 1.0's databases (26,314 cells; 3 pin exchanges on symmetric inputs, the scan stitch's tie cell) | `checks/frozen_netlist.py` (`make -f checks/checks.mk check-frozen`), release run |
| Size | about 50,000 placed instances | base 142,257 (top 42,780 and 3 lanes of 33,159) | `check-slvt`'s cell count, release run |
| Cell count (buffers and ties aside) | lane at most 56,000, top at most 64,000 (twice the full-size synthesis) | lane 27,832, top 32,866 (synthesis) | sign-off runs |
| Testbench, 12 runs | all pass | 12 of 12 | `tb/run.sh`, 79fb8d0 |
| Protocol model check (ownership, data, order, deadlock) | no error | both models pass (168 s, 174 s); both fail on 3fb275d | `make model`, c31ab64 |
| Coverage (lines, branches) | 90% | top 99.7%, 99.5% (161eb22); lane 99.5%, 99.3% (3fb275d) | sign-off function runs |
| Mutants (all, control) | 26 of 30, 14 of 20 | top 28 and 19 (3fb275d); lane 26 and 20 (fifth pass); the mutants check passes in each sign-off run above | sign-off function runs and lane sign-off runs |

The cell count is about twice the plan's estimate at any lane count; the
record `runs/2026-12-22-lane-count.rst` gives the counts and why `LANES` is 3.

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the model
and vectors, the RTL of both levels, the testbench with every review
finding covered by a named run, constraints for both modes, synthesis,
scan, floorplan, power grid, placement, clock tree, routing, post-route
repair as scripted ECO stages, GDS and hand-off views at both levels and in
both outlines; sign-off of the lane and of the base outline; the pin
comparison on both final databases; `doc/integration.rst` for the chip
team; a whole `make signoff` from an empty build (5 h 26 min), which judged
release 1.0.

Open, each with its row in `signoff/pending`:

- `dve-south:frozen` (tool): the south is not signed off while the
  sign-off's frozen logic check counts the scan flop swap and the scan
  reorder as logic changes (9,364 against the synthesized netlist; tried
  again on 2026-12-24 on the eighth pass's database, the same count).
- `floorplan_south`: review finding C1, the meta SRAMs of ways 2 and 3 stand
  more than 50 um from their ways in the south outline.
- `utilization`: base 53.7% against 50% and south 58.5% against 55%, each
  within 3 points asked.
- `clock_tree`: in release 1.0 insertion about 500 to 514 ps and skew about
  103 to 107 ps at SS over both levels, against the plan's 300 ps and 40 ps
  (review finding F2); in the tenth pass's trial 380.5 ps and 63.6 ps
  (base).
- `lane_view_hold` (a weakness, narrowed): `write_timing_model` gives each
  arc the latest arrival and counted the outputs' 5 fF load into it; both
  levels' FF views are now moved to the earliest arrival and written
  without that load (`flow/common/hold_view.tcl`). On release 1.0's
  databases paths from a lane then read 3.5 ps (base) and 2.7 ps (south)
  worse against the views than flat on average, against 2.8 and 3.7 ps
  better before; what remains is listed with its causes.
- `lane_view_setup` (a weakness): at SS the top's setup on paths into a
  lane reads 27.9 ps better against the lane's view than flat on average
  (release 1.0, base); not investigated. The flat check passes setup.
- `lane_boundary_budget`: review finding R8, the kept 100 ps is exceeded.

## RTL freeze and base outline

The RTL was frozen at commit ef8c7fb. Later RTL changes need a reason from a
report, a review or a failing test. One change has been made since, at
commit 3fb275d: the functions of the LZ4 parser and copy engine are declared
automatic. The reason is the synthesis log, in which Yosys reported multiple
conflicting drivers on the functions' variables (`u_parse.slot_of.line`,
`u_copy.mod_small.x` and others, 26 warnings), since a static function called
from clocked and from combinational logic shares one set of variables
between them. The bench and the four-state check pass unchanged; the lane's
synthesis grows from 27,072 to 27,834 cells with the same 3,786 flops (Yosys
statistics of both versions, same script), and the lane's sign-off run passes
equivalence and gate-level simulation.

A second change was made at commit 79fb8d0. The reason is a failing test:
both Murphi models of the table protocol (`make model`) and the bench case
built from their counterexample (`stale_ack`) showed that an acknowledge owed
from before `rst_n` names only {set, way} and lowered the count of an entry
that a new write had since taken. The table now keeps a bit per tag seen in
a notice since the reset and drops an acknowledge whose tag is unseen; the
interface states that a tag whose acknowledge is owed is not reused. The
bench (12 runs), the four-state check and both models pass; the top's
synthesis gains 256 flops, and the base outline is unchanged. The RTL is
frozen at 79fb8d0; the lane's RTL is unchanged since 3fb275d.

The floorplan script (`flow/dve/floorplan.tcl`) sizes the base outline from
50% utilization at 1.4:1. With the lane of 3fb275d that is 302.4 um wide and
216.0 um high, a die area of 65,318.4 um2 (it was 299.376 x 213.84 um with
the lane of ef8c7fb). The south outline keeps the width and is 196.56 um
high (59,439.7 um2).

## Building and testing

The test command is `make ci`, which `.ci/run` calls: the model's own tests,
the project's checks on their own bad inputs (the level checks' too), the testbench, the four-state
check in Icarus, the flow through placement with the sign-off command's early
runs and the floorplan and scan target check, the scan flush test with its
broken netlists on the placed netlists, and the sign-off function checks
(lock, design, bench, mutants) at both levels. It ends with a line
`N passed, M failed`.

`make` builds the placed top (and the lane first). Stage targets are
`lane-synth`, `lane-floorplan`, `lane-pdn`, `lane-global-place`, `lane-place`,
`lane-views`, then `lane-cts`, `lane-grt`, `lane-route`, `lane-eco` (post-route
repair), `lane-patch` (the patch stage on the repaired database), `lane-final`, `lane-gds`, `lane-handoff`, and the same with `top-`;
`signoff-lane` and `signoff-top` run the sign-off command with `--record`;
`make signoff` builds the lane and both outlines to GDS, runs the sign-off
command at each level and outline, the hand-off views, the pictures and the
own checks on the final databases, and lists each step's result and the wall
time in `build/release/summary.txt` (`flow/release.sh`);
`make model` runs the two Murphi models of the table protocol (outside CI, about six minutes);
`scan-flush` and `scan-flush-cases` shift the final netlists' chains;
`make -f checks/levels.mk flat-timing clock-tree ir-total` runs the checks over
both levels, and `levels-cases` their bad cases; `placed-pictures`,
`lane-picture` and `top-picture` draw the pictures in `runs/`. Databases go to
`build/`, which is not committed.

The top's stages after placement exist for each outline: `top-base-cts`,
`top-base-grt`, `top-base-route`, `top-base-eco`, `top-base-patch` (and a
second round, `build/dve-base/patch2.odb`), `top-base-final`,
`top-base-gds`, `top-base-handoff`, `top-base-picture` and `signoff-top-base`
(the `top-` targets above are these), and the same with `top-south-`, whose
placement is `top-south-place`; the base outline's stages after placement
write to `build/dve-base`, the south outline's all to `build/dve-south`. The
variable `OUTLINE` (base or south) selects the outline in the flow scripts.
`OUTLINE=south openroad -exit flow/dve/congestion_probe.tcl` routes an
outline's tree stage with overflow allowed, and `flow/congestion_map.py`
bins the congestion report that it writes.

Tools: OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 (standard
library only), the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
`lz4` (for two model tests), and the `signoff` command, which is the project's
sign-off. Only SIGNOFF PASS is signed off.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench and SRAM models |
| `model/` | transaction model and LZ4 codec; writes `tests/cases/` |
| `tests/` | vectors, the four-state check, CI script |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement and later stages |
| `checks/` | the project's own measurements (utilization, SLVT, pins, floorplan targets) |
| `designs/`, `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | run table, run records, pictures and report excerpts |
