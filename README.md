# Warmouth-DVE: dedup byte-verify engine

`dve` is the dedup byte-verify engine of an all-flash array controller. When a
4 KB chunk's fingerprint hits the dedup index, firmware stages the stored copy
(raw or an LZ4 block), and the engine proves the two chunks byte-identical
before a reference is committed; misses pass straight through. It holds an
in-flight fingerprint table (64 sets by 4 ways in 8 SRAMs) and `LANES` verify
lanes (`dve_lane`, hardened once and placed `LANES` times, two 256x128 SRAMs
each), in ASAP7 at 1.0 GHz. It is built with `LANES` = 3.

![Routed top level in the base outline, fifth pass (RTL 79fb8d0): the lanes and SRAMs outlined, logic cells in grey, the clock trunk in dark red and the clock leaves in light red](runs/dve-base-routed.png)

The lane `dve_lane` and the top `dve` in the **base outline are signed
off**: SIGNOFF PASS at both levels, fifth pass, runs of 2026-12-23 (record
`runs/2026-12-23-fifth-pass.rst`). The lane's run passes 27 checks and its
`signoff run --release` 28 (`runs/dve_lane-signoff-fifth-pass.txt`,
`runs/dve_lane-signoff-release.txt`, commit 6b967ec); the top's run in the
base outline passes 29 (`runs/dve-base-signoff-fifth-pass.txt`, flow commit
bfcd7a0, RTL 79fb8d0): setup +13.6 ps at SS, hold +6.3 ps at FF, clock slew,
port skew, DRC, LVS, IR and mutants; its `signoff run --release` passes 30
(`runs/dve-base-signoff-release.txt`).

The seventh pass (record `runs/2026-12-24-seventh-pass.rst`, flow commit
906c5c7, RTL 79fb8d0) rebuilt both outlines from the tree on, on the sixth
pass's empty-build placements, and ran `make signoff`'s sign-off runs and
own checks (`runs/release-summary-seventh-pass.txt`). **Neither outline is
signed off in this pass.** Base outline: 28 checks passed, setup +28.1 ps at
SS, hold +4.6 ps at FF, power 64.2 mW; `levels` failed because the lane's
run of the same release was rewriting its folder (now run in order,
`flow/release.sh`). South outline, for the first time routed to a final
database and GDS: 0 router violations after route and repair, 28 checks
passed, setup +12.3 ps, hold +5.9 ps, power 63.8 mW; `levels` failed as the
base's, and `frozen` is a 'tool:' row (the command counts the scan flops and
the scan order as logic; `checks/frozen_netlist.py` stands in and passes).
The pin comparison passes on both final databases and the hand-off views of
both outlines build. Open from this pass: the south's scan flush (chain 11
ends on a crossing's first stage), flat timing in the flat view, and a whole
`make signoff` in one run within six hours (about seven by stage times).
Every open item is listed in `signoff/pending`. The base's SIGNOFF PASS of
the fifth pass stands on that pass's build.

## Targets and results

Each row names the run that gave its figures; each run's record is under
`runs/`. The third pass is RTL 3fb275d (`runs/2026-12-23-third-pass.rst`),
the second RTL ef8c7fb.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, placed (plan's acceptance bound) | at least -50 ps | lane -0.9 ps, top +2.3 ps (base), +42.7 ps (south) | placed, third pass, 3fb275d |
| Setup at SS, routed lane (sign-off extraction) | 0 ps | +6.3 ps (after 6 SLVT swaps of the patch stage) | lane sign-off run, fifth pass (`runs/dve_lane-signoff-fifth-pass.txt`); the same from an empty build, sixth pass (`runs/dve_lane-signoff-sixth-pass.txt`) |
| Hold at FF, routed lane | 0 ps | +9.9 ps | lane sign-off run, fifth pass |
| Slew, capacitance, routing, DRC, LVS, equivalence, gate-level simulation, lane | clean | all pass; signals on M2 to M5 only (0 um on M6 and M7) | lane sign-off run, fifth pass |
| Lane power at TT | | 31.8 mW | lane sign-off run, fifth pass |
| Static IR drop, lane | at most 1% | 0.27% (1.89 mV) | lane sign-off run, fourth pass (the fifth pass changed no wire) |
| Setup at SS and hold at FF, routed top, base outline | 0 ps | setup +13.6 ps, hold +6.3 ps, both modes | top sign-off run, fifth pass (`runs/dve-base-signoff-fifth-pass.txt`) |
| Slew, capacitance, clock slew, port skew, routing, DRC, LVS, equivalence, gate-level simulation, top | clean | all pass | top sign-off run, fifth pass |
| Top power at TT (three lanes counted at their own run) | | 159.5 mW | top sign-off run, fifth pass |
| Flat timing over both levels | 0 ps | setup +6.3 ps at SS; hold -9.1 ps at FF on 71 top input-port paths in the flat view (+6.5 ps with the lane abstracted) | `make -f checks/levels.mk flat-timing`, fifth pass |
| Lane boundary budget (review finding R8): lane 250 ps, top 650 ps, 100 ps kept | each held | lane 185.3 ps, top 617.5 ps; kept 100 ps exceeded on 134 of 1,332 paths (largest 111.6 ps) | `flat-timing`, third pass |
| Clock insertion and skew over both levels | 300 ps, 40 ps at SS | insertion 501.1 ps (mean 442.0), skew 104.8 ps at SS | `make -f checks/levels.mk clock-tree`, fifth pass |
| Throughput, `cycles_per_chunk * min(16, 5*LANES) / 4096` | at most 1 | 0.986 (269.4 cycles at 3 lanes) | bench workload run, eb322e0 |
| Pass-through latency without contention | at most 4 cycles | 4 | bench misses run |
| Outline, width to height | 1.4:1 | 302.4 x 216.0 um (1.40); south 302.4 x 196.56 um | floorplan, third pass, 3fb275d |
| Utilization at the base outline | 50% | 53.7% final (over by 0.7 points beyond the check's 3; the frozen netlist 46.9%) | `checks/utilization.tcl`, fifth pass |
| Utilization at the south outline | 55% | 56.7% at global route (column floorplan) | south global route stage report, fifth pass |
| Pins at the same offsets from the north-west corner in both outlines | 0 moved | 1,004 compared, 0 moved | `checks/pin_offsets.tcl` on the placed databases, third pass |
| West and east pins in the northern 80% of the south outline | at most 155.5 um from north | west 125.0 um, east 53.0 um | floorplan |
| SLVT share | at most 25% | top 0.1%, lane 2.6%, total 1.8% | `checks/slvt_share.tcl`, final, fifth pass |
| Static IR drop, top, fed at the package model's bump sites | at most 2% | VDD 0.82%, VSS 1.46% | top sign-off run, fifth pass |
| Static IR drop, levels summed | at most 3% | VDD 1.09%, VSS 1.73% | `make -f checks/levels.mk ir-total`, fifth pass |
| Signal layers | M1 to M7 | M2 to M7 set in the flow | floorplan |
| Size | about 50,000 placed instances | 124,945 (top 35,917 and 3 lanes of 29,676) | placed, third pass, 3fb275d |
| Cell count (buffers and ties aside) | lane at most 56,000, top at most 64,000 (twice the full-size synthesis) | lane 27,697 (fifth pass); top 31,659 (third pass) | sign-off runs |
| Testbench, 12 runs | all pass | 12 of 12 (`stale_ack` fails on 3fb275d) | `tb/run.sh`, 79fb8d0 |
| Protocol model check (ownership, data, order, deadlock) | no error | both models pass (168 s, 174 s); both fail on 3fb275d | `make model`, c31ab64 |
| Coverage (lines, branches) | 90% | top 99.7%, 99.5% (161eb22); lane 99.5%, 99.3% (3fb275d) | sign-off function runs, 161eb22; lane sign-off run, third pass |
| Mutants (all, control) | 26 of 30, 14 of 20 | top 28 and 19 (3fb275d); lane 26 and 20 (fifth pass; `raw` times four writes against the decode rate) | sign-off function runs and lane sign-off runs |

The cell count is about twice the plan's estimate at any lane count; the
record `runs/2026-12-22-lane-count.rst` gives the counts and why `LANES` is 3.
The throughput limit at three lanes is one chunk per 273.1 cycles.

## What is closed and what is open

Closed at placement: the specification, interface and review table in `doc/`,
the model and vectors, the RTL of both levels, the testbench with every review
finding covered by a named run, constraints for both modes, synthesis, scan,
floorplan, power grid and placement at both levels, and placed timing within
the plan's bound.

Closed at the lane in the third pass (lane sign-off run, RTL 3fb275d):
clock tree, routing, post-route repair, GDS, hand-off views (LEF, Liberty for
SS, TT and FF each written in a session of its own from constraints without a
driving cell on the clock), and every sign-off check but size and mutants.

Closed at the top in the second pass (top sign-off run, outline base, RTL
ef8c7fb, flow 30dc938; record `runs/dve-base-signoff-second-pass.txt`): clock
tree (its cause and fix in `runs/2026-12-22-top-clock-tree.rst`), global
route without overflow, detailed route and post-route repair with 0 router
and 0 antenna violations, GDS, hand-off views, and the sign-off checks of
size, crossings, routing, DRC, LVS, equivalence, gate-level simulation,
coverage, mutants, power, IR drop at the bump sites, port skew and setup.
Flat timing over both levels passed in both modes, the summed IR drop was
within 3%, and the scan chains of the final netlists flushed (`make
scan-flush`: 24 chains, longest 947 flops). The worst paths of each mode and
corner are in `runs/dve-base-worst-paths-second-pass.txt`, the level checks'
output in `runs/dve-levels-second-pass.txt`.

Closed at the top in the third pass (outline base, RTL 3fb275d; record
`runs/2026-12-23-third-pass.rst`): clock tree, global route without overflow,
detailed route and post-route repair with 0 router and 0 antenna violations,
GDS, hand-off views, setup (+5.4 ps at SS) and hold (+8.3 ps at FF) in both
modes at sign-off, and the sign-off checks of size, structure, placement,
grid, crossings, coverage, equivalence, RTL and gate-level simulation,
parasitics, corners, macros, power, IR drop at the bump sites, constraints,
exceptions, SDC, routing, DRC, LVS and mutants. The summed IR drop is
within 3% (VDD 1.09%, VSS 1.71%). Flat timing over both levels
passes in both modes, and the scan chains of the final netlists flush (`make
scan-flush`: 24 chains, longest 947 flops). The worst paths of each mode and
corner are in `runs/dve-base-worst-paths-third-pass.txt`, the level checks'
output in `runs/dve-levels-third-pass.txt`.

Closed at the top in the base outline in the fifth pass: SIGNOFF PASS, 29
passed (`runs/dve-base-signoff-fifth-pass.txt`), after the patch stage's two
rounds on the repaired database; the summed IR drop passes (VDD 1.09%, VSS
1.73%), the scan chains of the final netlists flush (24 chains, longest 947
flops), and the worst paths of each mode and corner are in
`runs/dve-base-worst-paths-fifth-pass.txt`, the level checks' output in
`runs/dve-levels-fifth-pass.txt`.

Closed at the lane in the fifth pass (`runs/2026-12-23-fifth-pass.rst`):
SIGNOFF PASS (27 passed) and `signoff run --release` (28 passed) on the
routed lane with signals on M2 to M5 and the patch stage's 6 SLVT swaps;
setup +6.3 ps at SS, hold +9.9 ps at FF, mutants 26 of 30.

Open, each with its row in `signoff/pending`:

- Own checks on the base: flat timing over both levels reads hold -9.1 ps
  on 71 top input-port paths in the flat view only (its port-budget
  reference is 16.5 ps earlier than the abstract view's and sign-off's,
  where the same paths pass at +6.5 and +6.3 ps); the clock tree over both
  levels misses the plan's 300 ps and 40 ps (501.1 ps, 104.8 ps at SS).
- The south outline: the column floorplan is detail-routed with 0
  violations (extraction: setup +34.4 ps, hold +6.1 ps, 2 slew pins), but
  the patch stage's incremental route stopped with DRT-1231 on a net it had
  not touched, so no final database or sign-off run exists; review finding C1 (way 3's meta SRAM 140 um from its
  way) stays open, and the floorplan check's south rule fails on it.
- The plan's clock targets over both levels (300 ps, 40 ps), which review
  finding F2 shows cannot be met with the lane as hardened (its own tree
  takes 214 to 265 ps), and the lane boundary's kept 100 ps.
- Utilization at the final base database: 53.7% against 50% within 3
  points (fifth pass), of which the closure cells add 6.7 points.
- A clean `make signoff` from an empty build and release 1.0 have not been
  run.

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
