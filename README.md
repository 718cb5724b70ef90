# Warmouth-DVE: dedup byte-verify engine

`dve` is the dedup byte-verify engine of an all-flash array controller. When a
4 KB chunk's fingerprint hits the dedup index, firmware stages the stored copy
(raw or an LZ4 block), and the engine proves the two chunks byte-identical
before a reference is committed; misses pass straight through. It holds an
in-flight fingerprint table (64 sets by 4 ways in 8 SRAMs) and `LANES` verify
lanes (`dve_lane`, hardened once and placed `LANES` times, two 256x128 SRAMs
each), in ASAP7 at 1.0 GHz. It is built with `LANES` = 3.

![Routed top level in the base outline, thirteenth pass (make signoff, RTL cd2dd80): the lanes and SRAMs outlined, logic cells in grey, the clock trunk in dark red and the clock leaves in light red](runs/dve-base-routed.png)

**Current layout: the thirteenth pass**, `make signoff` from an empty build
folder at commit 7b3a632 (the patch stage's port step reads a port's hold
as sign-off does; RTL cd2dd80, lane RTL 3fb275d). It ran from 2026-12-26
16:45 UTC, was stopped at 22:18 in the base's second patch round, which was
then run alone, and was resumed on 2026-12-27 from the kept build folder at
ed9dca1 (documents and `signoff/pending` only since 7b3a632), from the
base's third patch round to the last own check (record
`runs/2026-12-26-thirteenth-pass.rst`, summary
`runs/release-summary-thirteenth-pass.txt`). Every stage and check of
`make signoff` has run on this pass's databases. Nothing is signed off at
the top: both outlines are SIGNOFF OPEN, the base on the throughput goal
alone.

- **Lane** `dve_lane`: **SIGNOFF PASS**, 27 passed; setup +6.9 ps at SS,
  hold +11.2 ps at FF, 24.98 mW at TT, cell area 4,091 um2, the same as the
  twelfth pass (`runs/dve_lane-signoff-thirteenth-pass.txt`).
- **Base outline**: SIGNOFF OPEN (not signed off), 28 passed; open is the
  throughput goal only. Setup +20.2 ps at SS, hold +5.8 ps at FF, 137.91 mW,
  cell area 6,596.1 um2 (`runs/dve-base-signoff-thirteenth-pass.txt`). The
  twelfth pass's two failures (the port buffer of `scan_in[10]`, hold
  -0.5 ps from `scan_in[0]`) are gone: the patch stage's three rounds
  buffered seven ports in all, these two among them.
- **South outline**: SIGNOFF OPEN (not signed off), 28 passed; open are
  `frozen` (the 'tool:' row, 9,369 changes as before) and the throughput
  goal. Setup +44.1 ps, hold +6.2 ps, 137.42 mW, cell area 6,362.4 um2, the
  same as the twelfth pass (`runs/dve-south-signoff-thirteenth-pass.txt`,
  run by `make signoff-top-south` on the thirteenth pass's database after
  the stop, and again with the same result by the resumed run).
- **Throughput** at three lanes misses its limit on the plan's worked case:
  310.4 cycles a chunk against 273.1 (ratio 1.137), listed in
  `signoff/pending` with its cause.

Release 1.0 (commit adf4768, RTL 79fb8d0) signed off the lane and the base
outline with the RTL before the two mends of the table's acknowledge order
(a76ed0d, cd2dd80); it is not the current design. The
tenth pass (record `runs/2026-12-25-tenth-pass.rst`) designed the lane's
clock tree, balanced both levels at SS and rewrote the hold views; those
flow changes are in this build.

## Targets and results

Each row names the run that gave its figures; each run's record is under
`runs/`. "Thirteenth pass" is `make signoff` from an empty build at
7b3a632, stopped on 2026-12-26 and resumed on 2026-12-27 from its kept build
folder (record `runs/2026-12-26-thirteenth-pass.rst`); its lane and south
figures repeat those of the twelfth pass (`make signoff` at cd2dd80, whose
databases are no longer on the machine). Base means the base outline, south
the south outline.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, routed lane (sign-off extraction) | 0 ps | +6.9 ps | lane sign-off runs, twelfth and thirteenth passes (`runs/dve_lane-signoff-thirteenth-pass.txt`) |
| Hold at FF, routed lane | 0 ps | +11.2 ps | the same runs |
| Slew, capacitance, routing, DRC, LVS, equivalence, gate-level simulation, lane | clean | all pass; signals on M2 to M5 only | the same runs |
| Lane power at TT | | 24.98 mW (activity of the six-stream workload run) | the same runs |
| Static IR drop, lane | at most 1% | passes | the same runs |
| Setup at SS and hold at FF, routed top, both modes | 0 ps | base +20.2 ps, +5.8 ps; south +44.1 ps, +6.2 ps | top sign-off runs, thirteenth pass (`runs/dve-base-signoff-thirteenth-pass.txt`, `runs/dve-south-signoff-thirteenth-pass.txt`) |
| Slew, capacitance, clock slew, port skew, routing, DRC, LVS, equivalence, gate-level simulation, top | clean | all pass in both outlines | the same runs |
| Top power at TT (three lanes counted at their own run) | | base 137.91 mW, south 137.42 mW (six-stream workload activity) | the same runs |
| Static IR drop, top, fed at the package model's bump sites | at most 2% | passes in both outlines | the same runs |
| Flat timing over both levels | 0 ps | base: setup +6.9 ps at SS, hold +5.7 ps at FF; south: setup +6.9 ps, hold +6.2 ps | `make -f checks/levels.mk flat-timing`, thirteenth pass (`runs/dve-levels-thirteenth-pass-base.txt`, `runs/dve-levels-thirteenth-pass-south.txt`) |
| Static IR drop, levels summed | at most 3% | base VDD 1.06%, VSS 1.39%; south VDD 1.10%, VSS 1.65% | `ir-total`, thirteenth pass |
| Clock insertion and skew over both levels | 300 ps, 40 ps at SS | missed on clk. clk: base insertion 396.1 ps (mean 361.6), skew 71.7 ps at SS, 61.6 at TT, 54.6 at FF; south 391.3 ps (mean 361.3), skew 56.0, 51.9 and 49.4 ps. reg_clk: base skew 32.1, 31.1 and 29.8 ps, south 7.4, 6.8 and 7.3 ps (met) | `clock-tree`, thirteenth pass |
| Lane boundary budget (review finding R8): lane 250 ps, top 650 ps, 100 ps kept | each held | within in both outlines | `flat-timing`, thirteenth pass |
| Throughput, `cycles_per_chunk * min(16, 5*LANES) / 4096` | at most 1 | missed: 1.137 (310.4 cycles a chunk at 3 lanes) on the worked-case stream, the worst of the workload run's six; listed in `signoff/pending` | `tb/run.sh workload`, 9faa5b3 |
| Pass-through latency without contention | at most 4 cycles | 4 | bench misses run |
| Outline, width to height | 1.4:1 | base 302.4 x 216.0 um (1.40); south 302.4 x 196.56 um | floorplan |
| Die area | at most 65,318.5 um2 | base 65,318 um2, south 59,440 um2 | sign-off runs |
| Utilization, base | 50% within 3 points | 52.7% | `check-utilization`, thirteenth pass |
| Utilization, south | 55% within 3 points | 57.3% | `check-utilization`, thirteenth pass |
| West, east and north pins at the same offsets from the north-west corner in both outlines; none on the south edge; west and east in the northern 80% | 0 moved | 1,004 compared, 0 moved | `check-pins` on both final databases, thirteenth pass |
| SLVT share | at most 25% | top 0.2%, lane 2.1%, total 1.5% (base; south 0.1%, 2.1%, 1.5%) | `check-slvt`, thirteenth pass |
| Scan flush of the final netlists | every chain delivers its pattern, none ends on a crossing's first stage | base and south: 24 chains pass, longest 947 flops; the broken-netlist cases fail as they should | `tests/scan/run.sh` on the final netlists (the recipes of `scan-flush`, `scan-flush-south`, `scan-flush-cases`), thirteenth pass |
| Final netlist against the frozen netlist (buffering, sizing, Vt, scan only) | no other change | lane (26,314 cells) and both outlines (30,265 cells each) pass | `checks/frozen_netlist.py` (`make -f checks/checks.mk check-frozen`), thirteenth pass |
| Size | about 50,000 placed instances | base 134,778 (top 41,370 and 3 lanes of 31,136); south 133,247 | `check-slvt`'s cell count, thirteenth pass |
| Cell count (buffers and ties aside) | planned lane 56,000, top 64,000; the size check allows at most 84,000 and 96,000 | lane 27,697, top 32,697 (with buffers and ties 27,832 and 32,933 synthesized cells) | sign-off `size` check, thirteenth pass |
| Testbench, 12 runs | all pass | 12 of 12 | `tb/run.sh`, 1222b4a; the sign-off bench check of each run above |
| Protocol model check (ownership, data, order, deadlock) | no error | both models pass (168 s, 174 s); both fail on 3fb275d | `make model`, c31ab64 |
| Coverage (lines, branches) | 90% | top 99.7%, 99.5%; lane 99.5%, 99.3% | sign-off `coverage` check, thirteenth pass (uncovered: two case arms of `dve_lane_rd` and one branch of `dve_lz4_copy` in both, and a branch of `dve_rst_sync` at the top) |
| Planted faults: each of the three mends of the table's acknowledge order undone (`tests/cases/faults/`) | each fails the bench's `stale_ack` run | 3 of 3 caught | sign-off `faults` check, `--only faults` on the base at 1a60d0a with the entries then uncommitted (`runs/dve-faults-thirteenth-pass.txt`); a step of CI of its own since |
| Mutants (all, control) | 26 of 30, 14 of 20 | top 28 and 19; lane 26 and 20 | sign-off `mutants` check, thirteenth pass; the survivors and their reasons are the rows `lane_start_path` and `lane_mutant_survivors` of `signoff/pending` |

The cell count is about twice the plan's estimate at any lane count; the
record `runs/2026-12-22-lane-count.rst` gives the counts and why `LANES` is 3.

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the model
and vectors, the RTL of both levels with the table's issue order mended,
the testbench with every review finding and the three issue-order cases
covered by named runs, constraints for both modes, synthesis, scan,
floorplan, power grid, placement, clock tree, routing, post-route repair as
scripted ECO stages, GDS and hand-off views at both levels and in both
outlines; sign-off of the lane; in both outlines every sign-off check but
the throughput goal passes (in the south the frozen check stands open as a
'tool:' row, with the project's own check passing in its place);
`doc/integration.rst` for the chip team.

Open, each with its row in `signoff/pending` where sign-off judges it:

- `dve-*:goals:chunk_interval_ratio`: throughput at three lanes, 1.137 on
  the plan's worked case (310.4 cycles a chunk against 273.1); the parser
  takes two cycles a sequence and waits while the load holds the history
  port. Meeting it needs an RTL change in the lane.
- `dve-south:frozen` (tool): the sign-off's frozen logic check counts the
  scan flop swap and the scan reorder as logic changes (9,369 against the
  synthesized netlist in the twelfth and thirteenth passes). `checks/frozen_netlist.py`
  stands in. The base's configuration freezes nothing, so its run does not
  hold this item.
- `clock_tree`: clk over both levels 396.1 ps (base) and 391.3 ps (south)
  at SS with skew 71.7 and 56.0 ps (thirteenth pass), against 300 ps and 40 ps; reg_clk meets
  both targets in both outlines.
- `floorplan_south`: review finding C1, the meta SRAMs of ways 2 and 3 stand
  more than 50 um from their ways in the south outline.
- A whole `make signoff` from an empty build folder takes longer than a
  working session: the thirteenth pass ran 5 h 32 min before its stop in the
  base's second patch round, 56 min for that round alone and 2 h 42 min
  after it. The detailed routes of both outlines take
  turns under one lock (each holds about 30 GB), the base's patch rounds
  each route every net again after DRT-1231 on a pin that they do not
  touch, and the south's patch rounds, which change nothing, wait for
  that lock too.
- `lane_view_hold`, `lane_view_setup` (weaknesses of the lane's timing
  views), `lane_start_path` (the lane's late decode start is always 0, so
  its cells serve no function; three mutants of the top's sign-off run
  survive, each with its reason) and `lane_mutant_survivors` (the four
  survivors of the lane's sign-off mutants check, which passes at 26 of 30,
  each with its reason).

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

A third change was made at commit a76ed0d, for three failing cases: a
notice could enter the table ahead of an acknowledge that waited in the
intake's second register, so that a notice joined the old owner's waiter
list, or an acknowledge owed from before `rst_n` was taken as current and
retired a live entry or stranded a waiter. The intake now reports a second
acknowledge, and the table issues no notice while one waits
(specification, section Table pipeline). The `stale_ack` run plays the
three cases and fails at each of its 12 points on the RTL before the change
(record `runs/2026-12-25-eleventh-pass.rst`).

A fourth change was made at commit cd2dd80, for a failing case of the third:
in a burst of acknowledges the intake's second register refills in the cycle
after it empties, so no notice issued until the burst ended (277 cycles for
a burst of 60). Each notice queue entry now keeps an order bit, set at its
acceptance and cleared in the first cycle in which that register is empty,
and a notice waits for the register only while its bit is set. A notice so
waits for every acknowledge accepted in the same cycle as it or earlier, and
not for a burst of later ones (specification, section Table pipeline). The
`stale_ack` run's fourth case times four notices accepted during a burst of
60 acknowledges. On the RTL before the change their UNIQUE records leave 277
to 292 cycles after acceptance against bounds of 17 to 32, and on the mend
12 to 27 (`tb/run.sh` at 39f72e9, on its own RTL and on that of cbd36c3). The top's netlist is frozen again at
cd2dd80 and laid out anew in both outlines; the lane's netlist is unchanged.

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
(lock, design, bench, coverage, mutants) at both levels, and then the
sign-off's planted faults at the top. It ends with a line
`N passed, M failed`.

`make` builds the placed top (and the lane first). Stage targets are
`lane-synth`, `lane-floorplan`, `lane-pdn`, `lane-global-place`, `lane-place`,
`lane-views`, then `lane-cts`, `lane-grt`, `lane-route`, `lane-eco` (post-route
repair), `lane-patch` (the patch stage on the repaired database), `lane-final`, `lane-gds`, `lane-handoff`, and the same with `top-`;
`signoff-lane` and `signoff-top` run the sign-off command with `--record`;
`make signoff` builds the lane and both outlines to GDS, runs the sign-off
command at each level and outline, the hand-off views, the pictures and the
own checks on the final databases, and lists each step's result and the wall
time in `build/release/summary.txt` (`flow/release.sh`); after a new
checkout beside a kept build folder, `flow/restore_dates.sh` dates each
tracked file at its last commit, so that make rebuilds only the stages
whose inputs were committed after their outputs were written;
`make model` runs the two Murphi models of the table protocol (outside CI, about six minutes);
`scan-flush` and `scan-flush-cases` shift the final netlists' chains;
`make -f checks/levels.mk flat-timing clock-tree ir-total` runs the checks over
both levels, and `levels-cases` their bad cases; `placed-pictures`,
`lane-picture` and `top-picture` draw the pictures in `runs/`. Databases go to
`build/`, which is not committed.

The top's stages after placement exist for each outline: `top-base-cts`,
`top-base-grt`, `top-base-route`, `top-base-eco`, `top-base-patch` (and a
second and a third round, `build/dve-base/patch2.odb` and `patch3.odb`), `top-base-final`,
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
