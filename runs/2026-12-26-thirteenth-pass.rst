Thirteenth pass: the port step judges hold as sign-off reads it
==============================================================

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
patch2, extracted      see below                   +44.1 / +6.2, none
patch3, extracted      see below                   +44.1 / +6.2, none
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

Sign-off
--------

=====================  ======================  ======================  ======================
                       dve_lane                dve-base                dve-south
=====================  ======================  ======================  ======================
verdict                **SIGNOFF PASS**, 27    not run (the build was  SIGNOFF OPEN, 28
                       passed                  stopped in its second   passed; frozen (tool)
                                               patch round)            and goals open
setup at SS            +6.9 ps                                         +44.1 ps
hold at FF             +11.2 ps                                        +6.2 ps
power at TT            24.98 mW                                        137.42 mW
cell area              4,091 um2                                       6,362.4 um2
=====================  ======================  ======================  ======================

(``runs/dve_lane-signoff-thirteenth-pass.txt``, the lane's run within
``make signoff``, and ``runs/dve-south-signoff-thirteenth-pass.txt``, run by
``make signoff-top-south`` after the stop.) Both repeat the twelfth pass's
figures, and both rewrote their rows of ``runs/signoff.csv`` unchanged; the
routed pictures of the lane and the south, drawn again by the run, are
byte for byte the committed ones. The south's frozen check, the 'tool:'
row, was run again and counts the same 9,369 changes. The goals check is
open in the south on ``chunk_interval_ratio`` (1.1367), the pending row of
the throughput miss.

Own checks on the south
-----------------------

Run by their own commands on the south's final databases after the stop
(``runs/dve-levels-thirteenth-pass-south.txt`` for the first three rows):

=====================================  =====================================
check                                  south
=====================================  =====================================
flat timing, setup at SS / hold at FF  +6.9 / +6.2 ps, pass; lane boundary
                                       budget (R8) within
clk over both levels at SS             391.3 ps (mean 361.3), skew 56.0 ps,
                                       fails; at TT / FF 51.9 / 49.4 ps
reg_clk skew at SS / TT / FF           7.4 / 6.8 / 7.3 ps, pass
IR drop summed, VDD / VSS              1.10% / 1.65%, pass
utilization                            57.3%, pass
floorplan targets                      fails (review finding C1)
scan flush (``make scan-flush-south``)  pass, 24 chains, longest 947 flops
frozen netlist (``checks/              pass: lane 26,314 cells, south
frozen_netlist.py``)                   30,265 cells
=====================================  =====================================

Each figure is the twelfth pass's. The checks' output apart from their
command lines is line for line that of the twelfth pass.

What is not run
---------------

The base's third patch round, its final database, GDS, hand-off views and
sign-off run; the own checks on the base (flat timing, clock tree, summed
IR, utilization, floorplan targets, scan flush and its broken-netlist
cases, frozen netlist), and those that read both outlines (pins, SLVT
share). None of them has a figure from this pass. The base's second round
was started again alone at 23:05 (``make build/dve-base/patch2.odb``); its
route of the changed nets stopped with DRT-1231 on the same pin, and every
net was routed again from 23:18 to 00:01 with 0 violations and 0 antenna
violations (``build/dve-base/patch2.odb``). The third round was not started.
