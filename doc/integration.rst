Dedup byte-verify engine: integration notes
===========================================

The dedup byte-verify engine (``dve``) is a hard macro for one write path of
the array controller, in ASAP7 at 1.0 GHz. It holds the in-flight fingerprint
table in eight SRAMs and three verify lanes (``dve_lane``, hardened once and
placed three times along its south edge). In the base outline the table's
SRAMs line the north edge; in the south outline its four fingerprint ways
stand as a column along the west edge, with the four meta SRAMs above lane
0's west end.
What is seen at its ports is given in *Interface of the dedup byte-verify
engine*, and how it is built in *Dedup byte-verify engine: specification*.

It is delivered in two outlines built from one frozen netlist. Between them
only buffering, sizing, Vt swaps and the scan order may differ, and each
must be proved equivalent to the frozen RTL.

=======  ==============  ==========  ==============  ===========================
Outline  Die (um)        Area (um2)  Utilization     State (thirteenth pass)
=======  ==============  ==========  ==============  ===========================
base     302.4 x 216.0   65,318.4    50% target,     Not signed off: SIGNOFF
                                     52.7% final     OPEN, 28 passed, the
                                                     throughput goal open
south    302.4 x 196.56  59,439.7    55% target,     Not signed off: SIGNOFF
                                     57.3% final     OPEN, 28 passed, frozen
                                                     check and throughput
                                                     goal open
=======  ==============  ==========  ==============  ===========================

Final utilization is ``make -f checks/checks.mk check-utilization`` on the
thirteenth pass's final databases.

Status
------

The hand-off is the thirteenth pass: ``make signoff`` from an empty build
at commit 7b3a632 (top RTL cd2dd80, lane RTL 3fb275d), stopped in the base
outline's second patch round and resumed from its kept build folder
(record ``runs/2026-12-26-thirteenth-pass.rst``). Every stage and check of
``make signoff`` ran on its databases.

- The lane is signed off: SIGNOFF PASS, 27 passed, setup +6.9 ps at SS,
  hold +11.2 ps at FF, 24.98 mW at TT.
- The base outline is SIGNOFF OPEN with 28 passed: setup +20.2 ps, hold
  +5.8 ps, 137.91 mW. Its one open item is the throughput goal: the
  worked-case stream takes 310.4 cycles a chunk at three lanes where the
  limit is 273.1 (*Dedup byte-verify engine: specification*, section
  Throughput).
- The south outline is SIGNOFF OPEN with 28 passed: setup +44.1 ps, hold
  +6.2 ps, 137.42 mW. Open are the same throughput goal and the ``frozen``
  check, which counts the scan flops and the scan order as logic changes and
  stays open as a 'tool:' row; the project's own frozen netlist check
  (``checks/frozen_netlist.py``) passes in its place on both outlines.

Release 1.0 (commit adf4768) signed off the lane and the base outline, but
its RTL (79fb8d0) predates the two mends of the table's issue order
(a76ed0d and cd2dd80), so it is not the design to integrate.
``signoff/pending`` lists what is open, and the README gives each figure
with its run. Figures below that come from earlier passes say so.

Pins
----

Every signal pin is placed by its offset from the die's north-west corner,
so each west, east and north pin has the same offset in both outlines. The
south edge has no pins. West and east pins must lie within 80% of the south
outline's height of the north edge (0.8 x 196.56 = 157.2 um), which keeps
them on the edge in either outline. ``flow/dve/pins.tcl`` places them and
stops the floorplan when a side runs past that bound.

=====  =====  ====  =================================  =====================
Edge   Layer  Pins  Ports, in order                    Offset from the
                                                       north-west corner (um)
=====  =====  ====  =================================  =====================
West   M4     317   ``s_ntc_``                         1.524 to 62.196
West   M4     139   ``s_chk_``                         64.212 to 90.708
West   M4     169   ``s_cpy_``                         92.724 to 124.980
East   M4     140   ``m_out_``                         1.524 to 28.212
East   M4     56    ``m_vrd_``                         30.228 to 40.788
East   M4     54    ``s_ack_``                         42.804 to 52.980
North  M5     52    ``reg_rst_n``, ``rst_n``,          144.300 to 149.196
                    ``scan_en``, ``scan_in``,
                    ``scan_out``, ``test_mode``
North  M5     1     ``clk``                            151.212
North  M5     76    ``reg_clk``, then the ``reg_``     153.228 to 160.428
                    port
=====  =====  ====  =================================  =====================

Offsets are pin centres, counted south on the west and east edges and east
on the north edge. Within a group the pins are in dictionary order. West and
east pins are four M4 tracks (0.192 um) apart with 2.016 um between groups,
and north pins two M5 tracks (0.096 um) apart.

``checks/pin_order.tcl`` writes each outline's pin-order file (edge, order,
name, layer, offsets) from its final database. ``make -f checks/checks.mk
check-pins`` writes both into ``build/checks/`` and compares them, failing on
a moved pin, a south-edge pin, or a west or east pin beyond the 80% bound.
The outlines' files are ``runs/dve-base-pin-order.txt`` and
``runs/dve-south-pin-order.txt``, written from the thirteenth pass's final
databases (the base's is unchanged since the third pass). On those
databases 1,004 pins were compared and none had moved.

Clocks
------

=========  ==========  ========  =========  ====================================
Clock      Functional  Shift     Pin (um)   Domain
=========  ==========  ========  =========  ====================================
clk        1.0 GHz     100 MHz   151.212    All main-domain logic and the lanes
reg_clk    200 MHz     100 MHz   153.228    ``dve_regs`` and its synchronizers
=========  ==========  ========  =========  ====================================

The two clocks are asynchronous in both modes. Every path between them ends
on a ``dve_sync2`` or on a word held stable by a handshake, and is bounded
to 1 ns inside the block, so the chip needs no relation between them. Timing
uses 30 ps of setup and 8 ps of hold uncertainty and 5% OCV.

``clk`` enters at the centre of the north edge, over way 2. The tree stage
places the trunk itself (base outline): a root buffer in the gap between the pairs of ways,
a spine buffer at the foot of the gap, a hub over each lane (with a repeater
halfway when it stands over 70 um from the spine), and a tap at the register
centroid of each region that the SRAMs divide. The tree builder works only
under the taps, so no trunk wire crosses an SRAM. Taps, clock gates and lane
clock pins are then delayed to the latest mean register arrival at SS. In
the south outline the same script finds the ways in a column and makes its
regions the channel beside the column, split at the lanes' top, and the band
above each lane; a clock gate more than 70 um from the trunk gets a repeater
halfway.

The targets over both levels are 300 ps of insertion and 40 ps of skew at
SS. clk misses both: the lane's designed tree takes 148.9 to 195.0 ps from
its pin at SS (five stages from pin to register), and the top reaches the
lanes' pins in about 130 to 170 ps. Both stay listed as misses. reg_clk
meets both.

=======================  =====  ==================  ==================
Figure at SS             Limit  Base                South
=======================  =====  ==================  ==================
clk insertion, largest   300    396.1 (mean 361.6)  391.3 (mean 361.3)
clk skew, both levels    40     71.7                56.0
reg_clk insertion        300    160.2 (mean 139.0)  120.8 (mean 117.0)
reg_clk skew             40     32.1                7.4
Port register skew       50     passes              passes
=======================  =====  ==================  ==================

Figures are in ps, from the thirteenth pass's level checks
(``runs/dve-levels-thirteenth-pass-base.txt``,
``runs/dve-levels-thirteenth-pass-south.txt``, which also give TT and FF)
and, for port skew, its sign-off runs, whose port skew check passes at SS,
TT and FF.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pins.
Each passes ``dve_rst_sync`` and two plain flops, so assertion and release
both reach the logic on an edge of their own clock. *Interface of the dedup
byte-verify engine*, section Clocks and resets, gives the edges. Hold each
reset low for at least 8 cycles of its clock. The SDC bounds ``rst_n`` to
1 ns and ``reg_rst_n`` to 5 ns from the pin, without a hold check.

========================  ====================================================
Event                     Outcome
========================  ====================================================
``rst_n`` alone           Main-domain state is cleared, and the writes that
                          *Interface of the dedup byte-verify engine*,
                          section Resets, names are lost. The table is then
                          cleared over 64 cycles, during which
                          ``s_ntc_ready``, ``s_chk_tready``, ``s_cpy_tready``
                          and ``s_ack_ready`` stay low.
                          ``m_out_tvalid`` and ``m_vrd_valid`` are low, and
                          chunk and copy beats that follow are drained.
                          ``LANE_EN`` is kept.
Acknowledges owed from    Dropped and counted in ``ACK_STALE``: those that
before ``rst_n``          name a cleared entry, and those whose tag no notice
                          has carried since the reset.
``reg_rst_n`` alone       ``LANE_EN`` returns to all ones and the register
                          port is idle. Traffic continues and the counters
                          are kept.
First cycle after either  A request is handled once its ready is high, and
                          on the register port once its domain is out of
                          reset (*Interface of the dedup byte-verify
                          engine*, section North edge, register port).
========================  ====================================================

Firmware resends lost writes, and reuses tags only as the interface's
section West edge notices allows, across a reset of the main domain too.

Modes and scan
--------------

Functional mode holds ``scan_en`` and ``test_mode`` at 0. Scan shift holds
both at 1 and runs every clock at 100 MHz from the tester. In shift every
clock gate is open, and both resets bypass their synchronizers and follow
their pins, which the tester holds high. Only these two modes are
constrained and signed off. Scan is full, with mux-D flops stitched after
global placement, one clock domain a chain, and reordered by leaf buffer
once the tree is built. Each flop shifts through its QN output, so a chain
of an odd number of flops inverts the data.

================  ========  =======  ===============
Ports             Chains    Clock    Flops per chain
================  ========  =======  ===============
scan_*[0:10]      top       clk      799 or 800
scan_*[11]        top       reg_clk  566
scan_*[12:23]     4 a lane  clk      946 or 947
================  ========  =======  ===============

That makes 24 chains (``TOP_CHAINS`` = 12, ``LANE_CHAINS`` = 4), and lane k
has ports 12+4k to 15+4k. Lengths are from the stitch reports of global
placement at RTL cd2dd80, thirteenth pass (``build/dve/scan_chains.txt``,
``build/dve_lane/scan_chains.txt``), which list each chain's flops in order.
The order within a chain is set again once the tree is built, by clock
leaf, so the final netlists' chains hold the same flops in another order;
the final netlist (``dve.v`` of the hand-off) is the reference for
patterns. No chain ends on the first stage of a crossing (a flop with a
flop, SRAM or lane of the other clock in its data cone), so the last shift
into ``scan_out`` never samples a crossing. ``make scan-flush`` shifted all
24 chains of the third pass's final netlists, the longest of 947 flops, in
1,203 shift cycles (``runs/dve-levels-third-pass.txt``), and the
thirteenth pass's final netlists of both outlines the same
(``runs/release-summary-thirteenth-pass.txt``).

Port budgets
------------

Each budget is the delay outside the block, 0 as ``-min`` and the figure
below as ``-max``, and holds in both directions of an interface (a ready
output gets its interface's budget). The SDC counts it from the mean clock
arrival at the top's own registers (``at_mean_arrival``), through a
reference pin at every corner once the tree is built, and from the ideal
clock before. The lanes' registers are not in that mean: the top's
sign-off and its Liberty views see each lane through its own view, and the
project's flat timing over both levels counts the port budgets from the
register that the abstract view picks (at FF in the eighth pass's base
outline ``counts[72]_reg`` for clk, ``snapshot[240]_reg`` for reg_clk), since with
the lanes' registers in it the mean lies about 16 ps earlier.
Sign-off holds the SDC to the port table in ``signoff/dve.limits.toml``.
Every input is driven by a BUFx4_ASAP7_75t_L and every output sees 5 fF.

=================================  =======  ==========  =======
Ports                              Clock    Functional  Shift
=================================  =======  ==========  =======
``s_chk_``, ``s_cpy_``             clk      400 ps      2.5 ns
``s_ntc_``                         clk      450 ps      2.5 ns
``s_ack_``                         clk      500 ps      2.5 ns
``m_out_``, ``m_vrd_``             clk      400 ps      2.5 ns
``reg_``                           reg_clk  2.5 ns      2.5 ns
``scan_*`` but ``[11]``            clk      500 ps      2.5 ns
``scan_in[11]``, ``scan_out[11]``  reg_clk  500 ps      2.5 ns
=================================  =======  ==========  =======

The scan ports carry nothing in functional mode and get half a period
there. Registers on port paths must be clocked within 50 ps of their mean
(the third pass missed it with 141.4 ps at SS; the designed trunk of the
fourth pass and later passes it, see Clocks).

Power
-----

VDD and VSS are the block's M9 straps, 1.6 um wide on a 4.8 um pitch for
each net, running north to south over the core, so each net covers a third
of M8 and of M9. The top's M8 straps land on the lanes' M7 straps, and the
top's own M7 straps repeat every 5.4 um off the lanes. Signals use M2 to
M7.

The package model has 16 um pads on a 50 um pitch for each net, counted
from the north-west corner. VDD pad centres lie 12.5 um plus a multiple of
50 um east of the west edge and south of the north edge, VSS pad centres
37.5 um plus a multiple of 50 um. A pad feeds three points along each M9
strap of its net wholly under it. ``flow/dve/bumps.tcl`` writes these from
each outline's grid into ``signoff/dve_bumps_base.toml`` and
``signoff/dve_bumps_south.toml``, each with 24 pads and 216 points a net.

Static IR drop is shared between the levels, since their drops add.

=================================  =====  ===============  ===============
Level                              Share  VDD              VSS
=================================  =====  ===============  ===============
Lane, at its own pins              1.0%   0.248%           0.244%
Top, bumps to lane pins and cells  2.0%   base 0.812%,     base 1.149%,
                                          south 0.855%     south 1.402%
Sum                                3.0%   base 1.060%,     base 1.393%,
                                          south 1.103%     south 1.647%
=================================  =====  ===============  ===============

The lane's and the top's drops are those of the thirteenth pass's sign-off
runs, summed by ``ir-total`` (``runs/dve-levels-thirteenth-pass-base.txt``,
``runs/dve-levels-thirteenth-pass-south.txt``). Power at TT is 24.98 mW a
lane and 137.91 mW (base) or 137.42 mW (south) for the top, with the lanes
counted at their own run.

Hardened lane
-------------

``dve_lane`` is 79.92 x 117.18 um, with every pin on its north edge on M5.
Its signals route on M2 to M5 and its clock on M4 and M5. Its abstract blocks
M6 only under its own straps and V6 where its M6 and M7 straps cross, and
has no M7 block, since its M7 supply pins block their own tracks. The top
therefore routes over the lanes on M6 and M7.

The top is placed with the placed lane's abstract, and ``make lane-handoff``
fails unless the routed lane's abstract has the same size and pins. Its
Liberty views are written one corner a session (SS with the abstract, then
TT and FF), because with several corners loaded every view gets the slow
corner's clock-to-output, which hides hold at the top. Their constraints put
no driving cell on the clock.

The FF views are the hold views at both levels: hold is timed against the
FF view, and setup against the SS view. ``write_timing_model`` gives every
arc the latest arrival at its output, so ``flow/common/hold_view.tcl``
rewrites each level's FF view. Every clock-to-output table, and each of the
top's combinational tables, is moved to the earliest arrival, rise and fall
apart, read without derates as the model maker reads its own. A
clock-to-output arc is read on the paths that its clock launches, and a
combinational arc on the paths from its input alone. The transition tables
and the input pins' setup and hold checks are left as written, and setup at
FF reads the moved arcs early. Each arc's shift is listed in the level's
``reports/handoff_hold_view_ff.txt``.

The FF views are also written without the 5 fF that the constraints put on
every output. The model maker indexes each table by the output net's own
load (1.82 fF on the lane's ``rd_data[115]``) but reads the arrival with the
5 fF still on it, so each arc of the release 1.0 FF views gave the delay
into its net plus 5 fF. The SS and TT views keep the load, since at SS the
clock pin's ideal edge makes the arcs early by more than the load makes
them late.

=====================  ========  =======================  ======================
FF view arcs           Count     Moved to the earliest    Load left out
=====================  ========  =======================  ======================
Lane, clock to output  139 pins  -9.2 to -5.8 (-8.4)      -8.1 to -6.4 (-6.9)
Top, clock to output   255 pins  -150.1 to -3.2 (-74.0)   -18.2 to -6.0 (-7.3)
Top, combinational     8 arcs    -31.9 to -16.3 (-23.7)   -8.4 to -7.0 (-7.5)
=====================  ========  =======================  ======================

Figures are in ps over both edges, the mean in parentheses, from release
1.0's final databases (``make signoff`` at commit adf4768, base outline)
with each FF view written again by this flow. The load column is an arc's
value at its pin's own capacitance without the 5 fF less with it.

In the lane the earliest arrival is 5.8 to 9.2 ps sooner because the kit's
pins have a smaller capacitance for the min check than for the max check.
In the top it is far sooner where logic after the registers merges several
of them. ``m_out_`` and ``m_vrd_`` leave two-entry output buffers through a
select, whose register starts the latest path and the data registers the
earliest (``m_out_tdata[5]``: 380.2 ps against 483.0 ps). Each ready
output's latest path starts at the main reset synchronizer and its earliest
at its own ready register (``s_ack_ready``: 391.0 ps against 537.0 ps). The
combinational arcs run from ``rst_n`` and ``test_mode`` to the four ready
outputs through the reset synchronizer's bypass, which scan shift uses. The
SDC drops hold checks from ``rst_n``, and with that exception the timer
keeps no earliest arrival from it, so the exception is unset for the
reading: the chip times hold through the arc itself.

Flat timing over both levels (``make -f checks/levels.mk flat-timing``, func
mode at FF, on release 1.0's databases) shows what the lane's FF view still
misses. With the release 1.0 view, hold on paths from a lane read 2.8 ps
(base, 393 endpoints, at most 5.7 ps) and 3.7 ps (south, 395, at most
6.1 ps) better against the view than flat. In the base outline those paths
arrived 2.9 ps later on average against the view. The 5 fF made the lane's
arc 6.3 ps late, and the view's clock pin, which has an ideal edge where the
top delivers 21 to 28 ps, made it 4.6 ps early. The other 1.2 ps lie at the
top's clock driver, which sees the view's clock pin as one lumped
capacitance (0.5 ps), and along the lane's output nets, where flat timing
leaves out the coupling capacitance on the lane's port nodes (0.19 fF an
output on average, at most 1.43 fF).

With the FF view written without the 5 fF, these paths read worse against
the view than flat, by 3.5 ps on average in the base outline (0.3 to
10.4 ps) and 2.7 ps in the south (up to 11.1 ps, and 0.04 ps better on one
endpoint). The worst hold against the views is then +0.9 ps in the base
outline and +6.0 ps in the south, against +0.9 ps and +8.1 ps flat. Release
1.0's own FF views predate both changes: the top's gives the latest
arrival, and both carry the 5 fF.

A path across the lane's edge gets 250 ps in the lane and 650 ps in the
top, and 100 ps is kept between them. In the thirteenth pass every one of
the 1,332 paths holds all three: the largest are 200.5 ps in the lane,
584.2 ps in the top and 92.1 ps of the kept 100 ps in the base outline, and
195.6, 590.9 and 95.4 ps in the south (``flat-timing``, func at SS, the
reports under ``build/levels-base`` and ``build/levels-south``). With its
signals on M2 to M5 the lane is signed off (thirteenth pass,
``runs/dve_lane-signoff-thirteenth-pass.txt``): setup +6.9 ps at SS, hold
+11.2 ps at FF, 24.98 mW at TT, static IR drop 0.248% (VDD).

Typical-only SRAM views
-----------------------

The kit's SRAM macros (``fakeram_256x128`` in the lanes,
``fakeram7_64x256`` and ``fakeram7_64x28`` in the table) come with typical
Liberty only. Their cell delays get a 10% derate each way at every corner,
and these figures are estimates:

- Setup at SS and hold at FF on every path that starts or ends at an SRAM,
  and the hand-off timing models at SS and FF where they rest on them.
- The SRAMs' power, taken as 6 mW per 256x128, 5 mW per 64x256 and 1 mW per
  64x28, and so the power and every IR drop figure above.

Rebuilding and sign-off
-----------------------

``make`` builds the placed top and the lane before it.
``make lane-handoff`` writes the lane's Liberty at SS, TT and FF and its
abstract into ``build/dve_lane/handoff/`` and builds its GDS, beside its
``final.v`` and ``final.spef``. ``make top-base-handoff`` writes
``build/dve-base/handoff/``: ``dve_ss.lib``, ``dve_tt.lib``,
``dve_ff.lib``, ``dve.lef``, ``dve.v``, ``dve.spef``, ``dve.gds`` with the
lanes' layout, ``dve_func.sdc``, ``dve_shift.sdc``, and the lane's
``dve_lane.v`` and ``dve_lane.spef`` for flat timing.
``make top-south-handoff`` writes the same into ``build/dve-south/handoff/``,
and ``top-handoff`` is the base outline's. The top's Liberty views, like the
lane's, are written one corner a session, with both modes in one model. The
kit's extraction rules have one RC set, so one SPEF serves SS, TT and FF, as
it does in sign-off.

``make signoff`` runs all of it from the netlists on: the lane and both
outlines to GDS, the sign-off command at each level and outline with
``--record``, the hand-off views, the routed pictures and the project's own
checks on the final databases; ``build/release/summary.txt`` lists each step
with its result and the wall time. Detailed routes run one at a time, since
a top's route holds up to about 30 GB. From an empty build folder the whole
run takes longer than eight hours on 15 cores (thirteenth pass). After a
new checkout beside a kept build folder, ``flow/restore_dates.sh`` dates
each tracked file at its last commit, so that make rebuilds only the
stages whose inputs changed.

Sign-off is run from the repository's root:

- ``signoff run signoff/dve.toml -D outline=base``
- ``signoff run signoff/dve_south.toml -D outline=south``, whose frozen
  table holds the south outline to the base outline's netlist
- ``signoff run signoff/dve_lane.toml``

``make signoff-lane``, ``signoff-top-base`` and ``signoff-top-south`` run
the same with ``--record``. Only SIGNOFF PASS is signed off. The project's
own checks are these:

- ``make -f checks/checks.mk check-floorplan check-utilization check-slvt
  check-pins``, and ``check-cases`` for their bad inputs
- ``make -f checks/levels.mk flat-timing clock-tree ir-total``, and
  ``levels-cases``
- ``make scan-flush``, and ``scan-flush-cases`` for its broken netlists
- ``make model`` for the table protocol's Murphi models
- ``make ci`` for everything that runs on each landing
