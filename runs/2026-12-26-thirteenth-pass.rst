Thirteenth pass: the port step judges hold as sign-off reads it
===============================================================

The twelfth pass's base outline failed sign-off on two input ports: one
(``scan_in[10]``) whose first load is a register with no buffer between, and
one (``scan_in[0]``) whose hold at FF sign-off reads at -0.5 ps where the
flow's own session read +9.7 ps. The patch stage's port step (commit c94cd3b)
buffered both on a copy of that build. This pass changes how the step reads a
port's hold (commit 7b3a632) and builds the lane and both outlines again from
an empty build folder with ``make signoff``. The RTL and the frozen netlists
are those of the twelfth pass (top cd2dd80, lane 3fb275d). Each figure names
the run, database or log that gave it.

The port step
-------------

The constraints time each input port's budget from the clock of a register
at the mean clock arrival. The flow's session and sign-off pick different
registers for that reference, so a port path's hold differs between them by
the difference of the two references' arrivals. Step 4 of
``flow/common/patch.tcl`` now finds the register that its own session uses
(the one nearest the mean arrival at the fast corner), takes how far its
clock arrives after the mean (clamped at 0), and lowers each input port's
hold at FF by that offset for the clock of the port path's start. A port
whose hold so corrected is under ``port_hold_floor`` (5.0 ps) and whose setup
at SS exceeds 100 ps gets a buffer beside its pin, as does a port whose one
load is not a buffer. The stage's ``hold_floor`` (10.0 ps) stays the floor of
the SLVT swaps.

A read-only trial of the step on the twelfth pass's final databases (a
scratch script outside the tree, not kept) gave a base offset of 10.0 ps for
clk (``counts[211]_reg`` at 232.1 ps against a mean of 222.1 ps) and read
``scan_in[0]`` at -0.2 ps, where sign-off had read -0.5 ps; it selected 7
ports. The south's offset was -0.1 ps, clamped to 0, and it selected none.
With the 10 ps floor the step would have taken 48 of the base's ports.

The build
---------

``make signoff`` from commit 7b3a632, from an empty build folder, from
2026-12-26 16:45 UTC. The lane's stages, its sign-off run and its figures
repeat the twelfth pass's: the same 27,832 synthesized cells, the same
figures in ``runs/signoff.csv``, which the run rewrote unchanged. The tops'
stages up to the post-route repair repeat the twelfth pass's figures too.
Stage figures (worst slack in ps at SS / FF, from each stage's log):

=====================  ==========================  ==========================
stage                  dve-base                    dve-south
=====================  ==========================  ==========================
tree repair            2,412 hold buffers          1,698 hold buffers
global route           +25.7 / +9.6, overflow 0,   +31.9 / +9.0, overflow 0,
                       536 hold buffers            291 hold buffers
route                  0 violations                0 violations
eco, extracted         +7.7 / -0.4, 96 slew pins   +43.1 / -1.2, 19 slew pins
eco, after repair      +36.7 / +10.0 (est.),       +43.1 / +10.0 (est.),
                       4,140 nets changed,         4,502 nets changed,
                       0 violations                0 violations
patch, extracted       -0.4 / +9.4, 13 slew pins   +44.1 / +6.2, 0 slew pins
patch, changes         9 repeaters, 4 port         none (clk offset -0.1 ps,
                       buffers, 1 SLVT swap;       clamped to 0)
                       DRT-1231, every net routed
                       again
patch2, extracted      +17.9 / +7.8, 1 slew pin    +44.1 / +6.2, none
patch3, extracted      +13.2 / +8.4, none          +44.1 / +6.2, none
=====================  ==========================  ==========================

(Hold buffers are the ``RSZ-0032`` counts of ``cts_repair.log`` and
``grt.log``.) In the base's first round the
session's clk reference is ``counts[211]_reg`` at 233.3 ps against a mean of
222.6 ps at the fast corner, an offset of 10.7 ps. The step buffered
``s_ack_tag[0]`` (hold 4.2 ps as sign-off would read it, 14.9 ps in the
session), ``s_ack_tag[4]`` (4.8 ps), ``scan_in[0]`` (-0.4 ps, 10.3 ps in the
session, which the step of c94cd3b would have read as above its floor only
by 0.3 ps) and ``scan_in[10]`` (its one load is
``u_omux.data1[101]_reg/SI``). The route of the round's 54 changed nets
stopped with DRT-1231 on ``u_ntc_q.fp_all[322]_reg/SE``, a pin that the
round did not touch, as in both rounds of the twelfth pass, so every signal
net was routed again in a session of its own.

The south's patch rounds change nothing, but each round's session waits for
the detailed-route lock before it starts, so the south's third round waited
for the base's first full route (``build/dve-south/patch3.log`` begins
21:18, the base's full route holds the lock from 21:13).

The base's second round (extraction of the first round's database) read
setup +17.9 ps at SS, hold +7.8 ps at FF and 1 slew pin; with the clk
offset at 10.8 ps it added 1 repeater and buffered ``s_ack_ref[5]`` (hold
4.0 ps as sign-off would read it, 14.8 ps in the session) and
``s_ack_ref[8]`` (4.9 ps, 15.7 ps in the session); 6 cells changed and 10
nets were to be routed again, and their route stopped with DRT-1231 on
``u_ntc_q.fp_all[322]_reg/SE`` once more.

The stop
--------

The build ran in turns under the detailed-route lock (``build/
detailed_route.lock``), since each route session holds about 30 GB of the
machine's 47: south route 18:17 to 18:51, base route 18:51 to 19:37, south
post-route repair 19:37 to 20:14, base post-route repair 20:14 to 20:57,
base first patch round 21:04 to 22:01 (its full route from 21:13, 0
violations), the south's third round (no change) 22:01 to 22:05, and the
base's second round from 22:02. At that rate the base's second and third full
routes, its final stages and the two sign-off runs would have ended after
the working session, so the run was stopped at 22:18 (its summary has no
build line). No database of the base's second round was written.

A sign-off run of the south started by hand beside the base's second round
(``signoff run signoff/dve_south.toml -D outline=south -j 3 --record``,
22:07) was stopped at 22:16 by a memory guard, a script outside the tree
that ends the run when the kernel's available memory falls under 2.5 GB,
so that the route session is not the one killed. The south's sign-off run
was then started alone by its make target (``make signoff-top-south``,
22:18).

The base's third round (extraction of the second round's final database)
read setup +13.2 ps at SS, hold +8.4 ps at FF and no slew or capacitance
violation; it added no repeater, buffered ``s_ack_ref[11]`` (hold 4.9 ps as
sign-off would read it, 16.2 ps in the session) and swapped no cell to SLVT;
2 cells changed and 3 nets were to be routed again. Their route stopped with
DRT-1231 on ``u_fpt.g_way[1].u_way.fp_l2[75]_reg/SE``, another pin that the
round did not touch, and every signal net was routed again: 21,577, 3,432,
2,386, 119, 13 and 0 violations after its six iterations, 46 min 32 s, 0
antenna violations (``build/dve-base/patch3_full_route.log``). Over its
three rounds the base gained 10 repeaters, 7 port buffers and 1 SLVT swap.

The stop
--------

The build ran in turns under the detailed-route lock (``build/
detailed_route.lock``), since each route session holds about 30 GB of the
machine's 47: south route 18:17 to 18:51, base route 18:51 to 19:37, south
post-route repair 19:37 to 20:14, base post-route repair 20:14 to 20:57,
base first patch round 21:04 to 22:01 (its full route from 21:13, 0
violations), the south's third round (no change) 22:01 to 22:05, and the
base's second round from 22:02. At that rate the base's second and third full
routes, its final stages and the two sign-off runs would have ended after
the working session, so the run was stopped at 22:18 (its summary has no
build line). No database of the base's second round was written.

A sign-off run of the south started by hand beside the base's second round
(``signoff run signoff/dve_south.toml -D outline=south -j 3 --record``,
22:07) was stopped at 22:16 by a memory guard, a script outside the tree
that ends the run when the kernel's available memory falls under 2.5 GB,
so that the route session is not the one killed. The south's sign-off run
was then started alone by its make target (``make signoff-top-south``,
22:18), and the base's second round was run again alone from 23:05
(``make build/dve-base/patch2.odb``): its route of the changed nets stopped
with DRT-1231 on the same pin, and every net was routed again from 23:18 to
00:01 with 0 violations and 0 antenna violations.

The run resumed
---------------

On 2026-12-27 the checkout was laid anew at ed9dca1 and the build folder
was kept. The inputs of every stage are unchanged in content since 7b3a632
(``git diff 7b3a632 ed9dca1`` touches only documents, run records, a comment
of the Makefile and ``signoff/pending``), but a new checkout dates every
file now, which make would read as newer than each kept output.
Each tracked file's modification time was set to that of its last commit
(by hand, with the commands that ``flow/restore_dates.sh`` now holds), after
which make rebuilt nothing up to the base's third round. ``make signoff`` then ran from 00:57 (``build/release/summary.txt``):
the lane's sign-off run again beside the base's third round (PASS, the same
figures), the third round from 00:57 to 02:04 (its full route from 01:13),
the base's final database, GDS, hand-off views and picture by 02:06, the
sign-off runs of both outlines side by side from 02:06 to 02:56, and the own
checks after them. The build step took 69 min and the sign-off step 49 min.

Sign-off
--------

=====================  ======================  ======================  ======================
                       dve_lane                dve-base                dve-south
=====================  ======================  ======================  ======================
verdict                **SIGNOFF PASS**, 27    SIGNOFF OPEN, 28        SIGNOFF OPEN, 28
                       passed                  passed; goals open      passed; frozen (tool)
                                                                       and goals open
setup at SS            +6.9 ps                 +20.2 ps                +44.1 ps
hold at FF             +11.2 ps                +5.8 ps                 +6.2 ps
power at TT            24.98 mW                137.91 mW               137.42 mW
cell area              4,091 um2               6,596.1 um2             6,362.4 um2
=====================  ======================  ======================  ======================

(``runs/dve_lane-signoff-thirteenth-pass.txt``, the lane's run within
``make signoff`` on 2026-12-26, and ``runs/dve-south-signoff-thirteenth-pass.txt``,
run by ``make signoff-top-south`` after the stop; ``runs/dve-base-signoff-thirteenth-pass.txt``,
the base's run within the resumed ``make signoff``.) The lane's run was
repeated in the resumed run and the south's too, each with the same checks
passed and the same figures, in the same rows of ``runs/signoff.csv``; the
south's frozen check, the 'tool:' row, counted 9,369 changes once more.

In the base the electrical check passes (``scan_in[10]``, which failed it
in the twelfth pass, is among the seven buffered ports), and so does the
slack check: hold
+5.8 ps at FF where the twelfth pass read -0.5 ps from ``scan_in[0]``, and
setup +20.2 ps at SS. The base's only open item is the goals check's
``chunk_interval_ratio`` (1.1367), the pending row of the throughput miss,
as in the south. The mutants check passes with three survivors, each of them
a survivor of earlier top runs with its reason in the row
``lane_start_path``. The base's routed picture (``runs/dve-base-routed.png``)
is drawn again from this database.

Own checks
----------

Run on the final databases: on the south by their own commands after the
stop on 2026-12-26, on the base by the resumed ``make signoff``, which ran
the south's again with the same output (``runs/dve-levels-thirteenth-pass-base.txt``,
``runs/dve-levels-thirteenth-pass-south.txt`` for the first four rows):

=====================================  ========================  ========================
check                                  base                      south
=====================================  ========================  ========================
flat timing, setup at SS / hold at FF  +6.9 / +5.7 ps, pass;     +6.9 / +6.2 ps, pass;
                                       lane boundary budget      lane boundary budget
                                       (R8) within               (R8) within
clk over both levels at SS             396.1 ps (mean 361.6),    391.3 ps (mean 361.3),
                                       skew 71.7 ps, fails; at   skew 56.0 ps, fails; at
                                       TT / FF 61.6 / 54.6 ps    TT / FF 51.9 / 49.4 ps
reg_clk skew at SS / TT / FF           32.1 / 31.1 / 29.8 ps,    7.4 / 6.8 / 7.3 ps, pass
                                       pass
IR drop summed, VDD / VSS              1.06% / 1.39%, pass       1.10% / 1.65%, pass
utilization                            52.7%, pass               57.3%, pass
floorplan targets                      pass                      fails (review finding C1)
scan flush                             pass, 24 chains, longest  pass, 24 chains, longest
                                       947 flops                 947 flops
SLVT share (top, lane, total)          0.2%, 2.1%, 1.5%, pass    0.1%, 2.1%, 1.5%, pass
frozen netlist                         pass, 30,265 cells        pass, 30,265 cells
(``check-frozen``)                     (lane 26,314)             (lane 26,314)
pins against the other outline         1,004 compared, 0         the same comparison
                                       moved, pass
scan flush's broken-netlist cases      each case fails as it     not run (the cases
(``make scan-flush-cases``)            should (SCAN EXPECT-FAIL  are drawn from the
                                       PASS)                     base's netlist)
=====================================  ========================  ========================

``build/release/summary.txt`` of the resumed run is kept as
``runs/release-summary-thirteenth-pass.txt``: 11 steps passed and 5 failed.
The five are the two tops' sign-off steps (SIGNOFF OPEN is not a pass), the
two levels steps (clock tree) and the south's floorplan targets, each an
item of ``signoff/pending``.

What is open after this pass
----------------------------

Every stage and check of ``make signoff`` has now run on this pass's
databases. Open are the throughput goal (both outlines), the south's frozen
check (its 'tool:' row), the clock tree's clk targets over both levels and
the south's floorplan target C1, each with its row in ``signoff/pending``.
The run took 5 h 32 min before its stop and 2 h 42 min after it, with the
base's second patch round run alone in between (56 min), so a whole
``make signoff`` from an empty build folder still does not fit in one
working session.

The base's placed count is 134,778 instances (top 41,370 and three lanes
of 31,136), 7 more than the twelfth pass's (``check-slvt``'s cell count).
