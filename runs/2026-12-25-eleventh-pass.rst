Eleventh pass: the table's issue order mended, laid out again
=============================================================

Three failing cases showed that a notice could enter the table ahead of an
acknowledge accepted in the same cycle or earlier. The RTL is mended at
commit a76ed0d, the block is built again from an empty build folder with
``make signoff``, and each level and outline goes through sign-off again.
The same pass adds the plan's worked case to the workload run, which now
shows the throughput limit missed at three lanes. Each figure names the run,
database or log that gave it.

The issue order
---------------

The acknowledge intake (``dve_ack_in``) holds the oldest acknowledge in its
main register until its operation reaches L4 and a second one in its skid
register, which the table (``dve_fpt``) did not see. While the first was in
flight on another set, the table issued the oldest notice at L0. A notice
accepted in the same cycle as the second acknowledge, or after it, then
entered the table first, joined or allocated an entry, and marked its tag
as seen at L3, so that the waiting acknowledge was then taken as current.
Three cases came of it:

- A notice of the owner's fingerprint joined the old owner's waiter list
  and was released by the owner's acknowledge, ahead of the new owner.
- An acknowledge owed from before ``rst_n``, followed one cycle later by a
  notice under the same tag, retired the live entry of a later write.
- Two such owed acknowledges brought an entry's count to zero with two
  writes in flight; the second never got its record and held its lane.

The intake now reports a second acknowledge (``ack_behind``), and no
notice issues at L0 while it is set. The oldest acknowledge already issued
ahead of any notice, and a notice reaches L0 one cycle after its acceptance
at the earliest, so a notice now sees every acknowledge accepted in the same
cycle as it or earlier (specification, section Table pipeline).

The cases play inside the ``stale_ack`` run after its own traffic, each
notice and acknowledge on a given clock edge: case 1 at six spacings (the
case's acknowledge 1 to 3 cycles after one on another set, the notice 0 to
2 cycles after it, at most 3 in all), cases 2 and 3 at three each (a tag
goes to a notice from the cycle after its acknowledge). Sign-off allows
twelve bench runs, so the cases joined an existing run.

=================================  ===================================  =============
RTL                                ``stale_ack`` run                    other runs
=================================  ===================================  =============
d5e429e (before the mend)          fails at every one of the 12 points  11 pass
                                   (33 failures with
                                   ``+max_errors=2000``)
a76ed0d (mended)                   passes                               11 pass
=================================  ===================================  =============

First failures on d5e429e::

    case 1, d = 1, e = 0: record of kind 0 for tag 0 (write 27) before the
      acknowledge of tag 2 (write 26), which it waits behind (clk edge 7819)
    case 2, d = 2, e = 1, after the owed acknowledge: counter ACK_STALE
      reads 0, expected 1 (clk edge 21788)
    case 3, d = 2, e = 1, after both owed acknowledges: counter ACK_STALE
      reads 0, expected 2 (clk edge 29491)
    case 3, d = 2, e = 1: write 67 (tag 3) has no final record 2000 cycles
      on (clk edge 31490)

With spacings of 4 cycles the old RTL gave the right order in all three
cases (a copy of the bench outside the tree, points (4,0), (3,1), (2,2),
(1,3) and (5,0)); those points are not in the run, since they cannot fail.
The workload's typical stream reads 269.4 cycles a chunk before and after
the mend. The top's sign-off function checks (lock, design, bench,
coverage, mutants) pass on the mended RTL (``signoff run signoff/dve.toml
-j 2 --only lock,design,bench,coverage,mutants`` at commit 1222b4a), with
three survivors among the mutants.

Throughput
----------

The workload run now sends six streams and prints the largest interval as
``FIGURE cycles_per_chunk`` (specification, section Throughput, defines
them). ``tb/run.sh workload`` at 9faa5b3, ``LANES`` = 3:

====================  ========  =====
Stream                Interval  Ratio
====================  ========  =====
typical               269.5     0.987
worked_case           310.4     1.137
worked_case_offset_8  309.8     1.135
general               260.4     0.954
raw_hits              256.0     0.938
misses                256.0     0.938
====================  ========  =====

The plan's worked case misses the limit of 273.1 cycles a chunk. A lane
takes about 931 cycles from its start to the verdict of a worked-case
write, where three lanes need 819 or fewer: the parser takes two cycles a
sequence (733 cycles for the block's 367 sequences) and waits about 133
more while the load holds the history port. The miss is the pending row
``dve-*:goals:chunk_interval_ratio``; the RTL is not changed for it in this
pass. Power at sign-off comes from this run's activity, so the power
figures below are not comparable with earlier passes.

The build
---------

``make signoff`` in a worktree of commit a76ed0d with an empty build folder,
from 2026-12-25 22:53 UTC. The first step (the lane and both outlines to
GDS, hand-off views and pictures, the lane's sign-off run) passed in 293 min.
Before the lane's sign-off run began, the worktree's checkout moved to
1222b4a (by way of 66d72ea), which changes the bench, the documents, ``signoff/pending`` and a
comment in ``constraints/dve_func.sdc``; that file's date was kept, so that
no stage ran again for it, and no stage reads its comments. The sign-off
runs read the bench of 1222b4a. Stage figures (worst slack in ps, from each
stage's log):

=====================  ====================  ====================  ====================
stage                  dve_lane              dve-base              dve-south
=====================  ====================  ====================  ====================
tree repair            +19.0 / +14.4,        +53.3 / +6.7,         +23.6 / +8.4,
                       1,102 hold buffers    2,247 hold buffers    1,849 hold buffers
global route           +16.6 / +14.2, 8      +31.1 / +9.8, 599     +31.3 / +9.2, 342
eco, extracted         -11.9 / +10.0,        +8.0 / -2.2,          +16.1 / -1.6,
                       1 slew pin            127 slew pins         9 slew pins
eco, after repair      +30.1 / +10.0 (est.), +30.6 / +10.0 (est.), +41.3 / +10.0 (est.),
                       1,186 nets changed,   3,789 nets changed,   4,752 nets changed,
                       routed with 0         routed with 0         routed with 0
                       violations            violations            violations
patch, extracted       -15.7 / +11.2, 0      +10.7 / +7.6, 24      +40.2 / +2.0, 0
                       slew pins             slew pins             slew pins
patch, changes         SLVT swaps only,      46 cells; DRT-1231,   none
                       +6.9 / +11.2
                                             every net routed
                                             again, 0 violations
patch2, changes                              1 repeater; DRT-1231  none
                                             on another pin, every
                                             net routed again
=====================  ====================  ====================  ====================

The lane's sign-off figures repeat the tenth pass trial's exactly (setup
+6.9 ps, hold +11.2 ps, cell area 4,091 um2), from the same netlist in
another build; its power, 24.98 mW against 29.19, comes from the new
workload run's activity.

Sign-off
--------

=====================  ======================  ======================  ======================
                       dve_lane                dve-base                dve-south
=====================  ======================  ======================  ======================
verdict                **SIGNOFF PASS**, 26    SIGNOFF FAIL, 26        SIGNOFF OPEN, 27
                       passed                  passed; electrical      passed; frozen (tool)
                                               fails, goals open       and goals open
setup at SS            +6.9 ps                 +29.4 ps                +40.2 ps
hold at FF             +11.2 ps                +2.9 ps                 +6.2 ps
power at TT            24.98 mW                137.77 mW               137.49 mW
cell area              4,091 um2               6,585.5 um2             6,370.3 um2
=====================  ======================  ======================  ======================

(``runs/dve_lane-signoff-eleventh-pass.txt``,
``runs/dve-base-signoff-eleventh-pass.txt``,
``runs/dve-south-signoff-eleventh-pass.txt``.) The goals check is open in
both outlines on ``chunk_interval_ratio`` (1.1367), the pending row of the
throughput miss.

The base's electrical check fails on two pins of one net::

    fail slew/func/SS: 2 pins over; worst _45853_/A 0.348 ns (at most 0.32),
      _45406_/A 0.3458 ns (at most 0.32)

The net (``net13812``) is driven by a BUFx16f at x = 76.6 um and has two
loads near it and two XOR2x2 inputs about 120 um east. The patch stage's
second round extracted the first round's wires and read no slew pin on it;
its route of its own six changed nets then stopped with DRT-1231 on
``u_fpt.g_way[3].u_way.fp_l2[87]_reg/SE``, a pin that the round did not
touch, so every signal net was routed again, and nothing extracted the
result before the final stage. The same had happened to the south in the
tenth pass's trial (one slew pin on a repeater of ``s_chk_tdata[42]``).
The flow now runs a third patch round (``patch3`` in ``flow/backend.mk``;
``PATCH_ROUND`` counts the rounds in ``flow/common/patch.tcl``), whose
extraction reads the second round's final wires. On this build it reads two
slew pins in the base and puts one repeater on ``net13812`` (at 136.6,
173.9 um, for the two far loads; estimated setup +29.4 ps, hold +1.8 ps at
FF), and finds nothing to change in the south.

The third round was run on a copy of this build's folder from the
repository's checkout, with every tracked file's date set back to the
build's checkout date, so that make ran only the new stage and the stages
after it. ``flow/common/patch.tcl`` and ``flow/common/full_route.tcl``, which
the lane's patch stage also reads, changed only in what a third round uses,
so the lane's stages were not run again. Its first session was stopped by the kernel's out-of-memory
killer at 30.9 GB while both outlines' sign-off runs held their DRC
sessions; it was run again once they had ended.

The third round's route of its six changed nets ended with 0 violations
(no DRT-1231 this time). The base's sign-off run on the result
(``runs/dve-base-signoff-eleventh-pass-patch3.txt``, commit 5125de6):

=====================  ==========================  ==========================
dve-base               second round (make signoff)  third round
=====================  ==========================  ==========================
verdict                SIGNOFF FAIL, 26 passed;    SIGNOFF OPEN, 28 passed;
                       electrical fails, goals     goals open
                       open
setup at SS            +29.4 ps                    +29.3 ps
hold at FF             +2.9 ps                     +3.1 ps
power at TT            137.77 mW                   137.77 mW
cell area              6,585.5 um2                 6,585.6 um2
=====================  ==========================  ==========================

The base's hand-off views, GDS and picture were written again from the
third round's database. The south's third round changed nothing, so its
sign-off run on the second round's database stands. The own checks below
ran on the second round's databases.

Own checks
----------

The own-check steps of the run, on the second patch round's final
databases (``runs/release-summary-eleventh-pass.txt``; the whole run took
6 h 01 min, 10 steps passed and 6 failed):

=====================================  =====================================  =====================================
check                                  base                                   south
=====================================  =====================================  =====================================
flat timing, setup at SS / hold at FF  +6.9 / +3.0 ps, pass                   +6.9 / +6.2 ps, pass
lane boundary budget (R8)              within                                 over
clk over both levels at SS             377.8 ps (mean 344.7), skew 60.1 ps    382.0 ps (mean 349.5), skew 65.7 ps
clk skew at TT / FF                    46.3 / 44.4 ps                         58.4 / 56.0 ps
reg_clk skew at SS / TT / FF           48.2 / 45.2 / 43.1 ps (missed)         10.4 / 8.9 / 8.4 ps
IR drop summed, VDD / VSS              1.06% / 1.39%                          1.10% / 1.65%
utilization                            52.6%, pass                            57.3%, pass
pins, SLVT, scan flush, frozen         pass                                   pass
floorplan targets                      pass                                   fails (review finding C1)
=====================================  =====================================  =====================================

The levels steps fail on the clock tree's targets alone
(``runs/dve-levels-eleventh-pass-base.txt`` and ``-south.txt``). In the
base reg_clk's skew now misses 40 ps, where the ninth and tenth passes met
it; its cause is not yet read. Utilization passes in both outlines, so its
pending row is gone.
