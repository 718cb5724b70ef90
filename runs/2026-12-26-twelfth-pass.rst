Twelfth pass: notices no longer wait for a burst of acknowledges
================================================================

The eleventh pass's issue order held back every notice while the
acknowledge intake's second (skid) register held an acknowledge. In a
burst of acknowledges that register refills in the cycle after it empties,
so no notice issued until the burst ended. The RTL is mended at commit
cd2dd80, the top is laid out again in both outlines with ``make signoff``,
and each level and outline goes through sign-off again. Each figure names
the run, database or log that gave it.

The mend
--------

Each notice queue entry (``dve_ntc_q``) keeps an order bit, set when the
notice is accepted and cleared in the first cycle in which the skid register
is empty. An acknowledge that the skid register holds after that cycle was
accepted later. The oldest unrouted notice's bit is registered beside its
valid, set and hit, and ``dve_fpt`` holds the notice at L0 only while the
bit and the skid register's valid are both set. The acknowledge in the main
register still issues ahead of a notice that is ready in the same cycle, so
in a burst notices and acknowledges issue alternately (specification,
section Table pipeline). The top's synthesis grows from 32,863 to 32,944
cells and from 9,356 to 9,361 flops (``build/dve/synth_stat.txt`` of both
builds). The lane's netlist is unchanged.

The ``stale_ack`` run's fourth case passes 60 misses through with their
acknowledges held, then offers the 60 acknowledges back to back and has four
misses of new fingerprints accepted in consecutive cycles 26 cycles into the
burst. Notice k (from 0) must get its UNIQUE record within 5 (3 + k) + 2
cycles of its acceptance, and each of the four chunks may see
``s_chk_tready`` low for at most 10 cycles. The case fails if the burst ends
before the last bound runs out.

=====================  ==============================  ===========  ======================
RTL                    notice to UNIQUE (cycles)       chunk stall  ``stale_ack``
=====================  ==============================  ===========  ======================
cbd36c3 (before)       277, 282, 287, 292              270          fails, 5 errors, all in
                                                                    case 4
cd2dd80 (mended)       12, 17, 22, 27                  5            passes
d5e429e (before the    7, 12, 17, 22                   0            case 4 passes, cases 1
eleventh pass)                                                      to 3 fail
=====================  ==============================  ===========  ======================

(``tb/run.sh stale_ack`` at 39f72e9 with each RTL; d5e429e's case 4 figures
with ``+max_errors=1000``, since the run otherwise stops inside case 1.)
Three hand mutants of the mend were run through the whole bench on copies of
the RTL outside the tree. The order bit never cleared is caught by case 4
only, with a narrow margin (its second notice lands exactly on its bound,
the third and fourth exceed theirs by 5 and 10 cycles). The bit never set,
and the bit read from the current entry instead of the next one, are caught
by cases 1 to 3. The top's sign-off function checks (lock, design, bench,
coverage, mutants) pass on the mend (``signoff run signoff/dve.toml -j 2
--only lock,design,bench,coverage,mutants`` at 9621196): 28 of 30 mutants
caught, with the same three survivors as before, each with its reason in
``signoff/pending``. The workload figures are unchanged (worst stream 310.4
cycles a chunk, typical 269.5).

The build
---------

``make signoff`` from commit cd2dd80, from 2026-12-26 06:10 UTC. The lane's
stages were taken from the eleventh pass's build folder, since no input of
them changed in content: every tracked file's date was set back and the three
changed RTL files touched, so make ran the top's synthesis and every top
stage after it in both outlines, and the sign-off run of every level. The
lane's patch stage reads ``flow/common/patch.tcl`` and
``flow/common/full_route.tcl``, which changed since the eleventh pass only in
what a third patch round uses. Before the sign-off runs began the checkout
moved to 227c6bb, which changes the bench, the documents and the README
only; the lane's sign-off run had read the tree at cd2dd80.
Stage figures (worst slack in ps at SS / FF, from each stage's log):

=====================  ==========================  ==========================
stage                  dve-base                    dve-south
=====================  ==========================  ==========================
tree repair            +46.0 / +7.9,               +24.6 / +9.0,
                       2,412 hold buffers          1,698 hold buffers
global route           +25.7 / +9.6, overflow 0    +31.9 / +9.0, overflow 0
route                  0 violations                0 violations
eco, extracted         +7.7 / -0.4, 96 slew pins   +43.1 / -1.2, 19 slew pins
eco, after repair      +36.7 / +10.0 (est.),       +43.1 / +10.0 (est.),
                       4,140 nets changed,         4,502 nets changed,
                       0 violations                0 violations
patch, extracted       -0.4 / +9.4, 13 slew pins   +44.1 / +6.2, 0 slew pins
patch, changes         9 repeaters, 1 SLVT swap;   none
                       DRT-1231, every net routed
                       again, 0 violations
patch2, extracted      +23.5 / +8.7, 1 slew pin    +44.1 / +6.2, none
patch2, changes        1 repeater; DRT-1231 on     none
                       the same pin, every net
                       routed again
patch3, extracted      +18.1 / +6.5, 0 slew pins;  none
                       no change
=====================  ==========================  ==========================

Both rounds' routes of their changed nets stopped with DRT-1231 on
``u_ntc_q.fp_all[322]_reg/SE``, a pin that neither round touched.

Sign-off
--------

=====================  ======================  ======================  ======================
                       dve_lane                dve-base                dve-south
=====================  ======================  ======================  ======================
verdict                **SIGNOFF PASS**, 27    SIGNOFF FAIL, 26        SIGNOFF OPEN, 28
                       passed                  passed; slack and       passed; frozen (tool)
                                               electrical fail, goals  and goals open
                                               open
setup at SS            +6.9 ps                 +18.1 ps                +44.1 ps
hold at FF             +11.2 ps                -0.5 ps                 +6.2 ps
power at TT            24.98 mW                137.91 mW               137.42 mW
cell area              4,091 um2               6,595.6 um2             6,362.4 um2
=====================  ======================  ======================  ======================

(``runs/dve_lane-signoff-twelfth-pass.txt``,
``runs/dve-base-signoff-twelfth-pass.txt``,
``runs/dve-south-signoff-twelfth-pass.txt``.) The lane's figures repeat the
eleventh pass's, from the same database. The goals check is open in both
outlines on ``chunk_interval_ratio`` (1.1367), the pending row of the
throughput miss. The south's frozen check counts 9,369 changes against the
synthesized netlist, 5 more than before, which are the 5 flops that cd2dd80
adds (the 'tool:' row).

The base fails on two input ports::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[10]
    fail hold/func/FF: -0.000483 ns (at least 0), scan_in[0] to
      u_ntc_q.fp_all[58]_reg/SI; 1 of 20831 endpoints miss

The top's scan chains are stitched from their ports after global placement,
after ``buffer_ports``, so the first register of each of the top's own 12
chains takes its port directly (``build/dve/place.odb``). In the eleventh
pass the tree's hold repair had put a buffer after each of the 12 ports; in
this pass it put none after ``scan_in[10]``. The hold miss is on a port
path that the flow's own session reads at +9.7 ps: the constraints time the
port budgets from the clock of a register at the mean clock arrival, and
that register differs between the flow's session
(``u_rdchain.g_slot[2].beat[132]_reg``) and sign-off's
(``u_ntc_q.fp_all[688]_reg``, whose clock arrives about 33 ps before the
capturing register's at FF).

The patch stage gains a step for both (step 4 of ``flow/common/patch.tcl``,
commit c94cd3b, enabled at the top by ``port_buffer_cell`` in
``flow/dve/patch.tcl``): a BUFx2 beside the pin of each input port whose one
load is not a buffer, and of each port whose hold at FF is under the stage's
hold floor (10 ps) where its setup slack exceeds 100 ps. On the base's final
database it selects exactly ``scan_in[10]`` and ``scan_in[0]``; ``scan_en``
and ``test_mode``, whose port nets also meet registers, have four and six
loads and are held constant at sign-off.

Own checks
----------

The own-check steps of the run, on the final databases before the port step
(``runs/release-summary-twelfth-pass.txt``, ``runs/dve-levels-twelfth-pass-base.txt``
and ``-south.txt``):

=====================================  =====================================  =====================================
check                                  base                                   south
=====================================  =====================================  =====================================
scan flush, frozen netlist             pass (24 chains, 30,265 cells)         pass (24 chains, 30,265 cells)
flat timing, setup at SS / hold at FF  +6.9 / -0.5 ps, fails (``scan_in[0]``  +6.9 / +6.2 ps, pass
                                       as sign-off reads it)
lane boundary budget (R8)              within                                 within
clk over both levels at SS             394.3 ps (mean 360.8), skew 70.6 ps    391.3 ps (mean 361.3), skew 56.0 ps
clk skew at TT / FF                    60.8 / 54.3 ps                         51.9 / 49.4 ps
reg_clk skew at SS / TT / FF           30.8 / 29.7 / 28.6 ps                  7.4 / 6.8 / 7.3 ps
IR drop summed, VDD / VSS              1.06% / 1.39%                          1.10% / 1.65%
utilization                            52.7%, pass                            57.3%, pass
pins, SLVT                             pass                                   pass
floorplan targets                      pass                                   fails (review finding C1)
=====================================  =====================================  =====================================

The clock tree misses its insertion and skew targets on clk in both
outlines; reg_clk now meets them in the base too. The lane boundary budget
is held in both outlines, so its pending row is gone.

The run's own scan flush and frozen steps did not run as steps of it. By
the time they began, commit c94cd3b had changed ``flow/common/patch.tcl``
in the checkout, so make took the lane's and the base's patch stages as out
of date and began to build them again, with the port step, from the first
round. The run was stopped at 12:53. Its scan flush, broken-netlist and
frozen checks were then run by their own commands (the targets' recipes) on
the final netlists of the run, and all pass: the lane against its synthesis
(26,314 cells) and both outlines against the top's (30,265 cells each).

The port step on the base
-------------------------

The port step was run as a third patch round on a copy of the build folder
(commit c94cd3b): the round's extraction of the second round's database,
then its patch session. It put ``patch_port_buffer_1`` on ``scan_in[0]``
(hold 9.8 ps at FF in the session) and ``patch_port_buffer_2`` on
``scan_in[10]``, with estimated setup +18.1 ps and hold +6.5 ps at FF and no
slew pin; 4 cells changed and 9 nets were to be routed again. Their route
stopped with DRT-1231 on ``u_ntc_q.fp_all[322]_reg/SE`` once more, so every
net was to be routed again in a session of its own. That session ended with
exit status 137 (killed) while the stopped run's patch sessions (above) held
about 27 GB beside it, and was started again at 12:53.
