Third pass: RTL 3fb275d, both outlines
======================================

Runs of 2026-12-23 on RTL commit 3fb275d, from an empty build folder:
``make lane-handoff lane-gds`` and ``make top-base-grt top-south-grt``, then
``make signoff-lane``; after the post-route repair's setup margin changed
(flow commit 31c612c), ``make lane-handoff lane-gds`` and ``make signoff-lane``
again; then the base outline's route and later stages, and the south
outline's placement with routability-driven global placement.

What changed since the second pass
----------------------------------

- RTL: the functions of the LZ4 parser and copy engine are automatic
  (commit 3fb275d). Yosys's log of the lane's synthesis had reported
  multiple conflicting drivers on the functions' variables
  (``u_parse.slot_of.line``, ``.sum``, ``.rest``; ``u_copy.mod_small.x``,
  ``.d``), 26 warnings in all, since a static function called from clocked
  and from combinational logic shares its variables between them. With the
  change the log has none. The same synthesis script maps the lane to 27,834
  cells instead of 27,072, with the same 3,786 flops; the cell mix moves
  (OA22x2 +418, OR2x2 +247, AND5x1 +124, AO21x1 -109). The bench (11 of 11)
  and the four-state check pass, and the lane's sign-off run below passes
  its equivalence, RTL and gate-level simulation checks.
- The lane grew, so the base outline that the floorplan script sizes from
  50% utilization at 1.4:1 grew from 299.376 x 213.84 um to 302.4 x 216.0 um
  (65,318.4 um2); the south outline is 302.4 x 196.56 um.
- Clock tree stage: registers more than 25 um from their leaf buffer move to
  the nearest leaf of the same tree and depth (flow commit a0231a4).
- Global route and post-route repair: every net longer than 60 um is
  buffered (flow commit a0231a4).
- Post-route repair: 30 ps of setup in hand instead of 10 (flow commit
  31c612c).

Lane
----

=================================  ============  ============  ==========
Run                                Setup at SS   Hold at FF    Verdict
=================================  ============  ============  ==========
Repair with 10 ps of setup margin  -2.7 ps       pass          FAIL: slack
Repair with 30 ps of setup margin  +6.8 ps       +8.6 ps       OPEN
=================================  ============  ============  ==========

The post-route repair's own extraction read setup +14.9 ps, hold +9.1 ps and
59 slew violations before repair. With a setup margin of 10 ps it repaired
only the slew and hold, estimated +14.9 ps, and routed every net again; the
sign-off run then read -2.7 ps on 2 of 7,849 endpoints
(``u_copy.exec_match_reg`` to ``u_cmp.window_bytes[49]_reg``). With 30 ps the
repair estimated +30.3 ps and sign-off read +6.8 ps. That run
(``make signoff-lane``, recorded in ``signoff.csv``) is OPEN on two items
only: size (27,697 logic cells against at most 25,500) and mutants (25 of
30, 26 needed). Its other figures: 32,969 placed cells, 76.5% of the core,
31.5 mW at TT, die 79.92 x 117.18 um.

Top, base outline: clock tree and global route
----------------------------------------------

The top's tree and global route stages of this pass read the lane's views of
the first lane run above (setup margin 10); the lane's views were written
again by the second, and the top's later stages and its sign-off run read
those. The abstract (LEF) is the same in both (``make lane-handoff`` compares
it with the placed lane's, apart from obstructions).

=====================  =========  =========  =========  ========  ======  =====
Stage                  WNS (ps)   TNS (ps)   Hold (ps)  Overflow  Cells   Util
=====================  =========  =========  =========  ========  ======  =====
Placed                 +2.3       0          -123.1     n/a       35,917  52.4%
Clock tree             +52.1      0          +4.4       n/a       43,054  52.0%
Global route           -6.0       -10.6      -1.5       0         49,805  53.3%
=====================  =========  =========  =========  ========  ======  =====

Figures are the stage reports' (``reports/STAGE_summary.txt``, both corners
loaded, estimated parasitics), whose utilization counts the lanes at their
placed area; the placed row's utilization is ``checks/utilization.tcl``'s on
the placed top with the final lanes.

- The tree stage moved 8 registers to a nearer leaf of their own tree (for
  example ``u_ntc_q.fp_all[804]_reg`` from 59.0 to 4.9 um,
  ``u_fpt.g_way[0].u_way.fp_wdata[0]_reg`` from 60.5 to 6.9 um). It left
  two: ``lane_cpy_valid[2]_reg`` (32.5 um) and
  ``u_fpt.g_way[0].u_way.fp_wdata[78]_reg`` (48.8 um), for which no leaf of
  the same tree and depth stood within half the distance.
- The first global route needed 3 extra iterations to clear its overflow.
- The 60 um bound on net length buffered 2,499 nets with 4,117 buffers, and
  the repair warned that a bound under 151 um adds wire delay (RSZ-0065). Setup went to -33.8 ps (21 endpoints,
  ports' paths such as ``s_chk_tready``) and the setup repair brought it to
  +36.4 ps; hold repair added 39 buffers for 1,048 endpoints at up to
  -101.6 ps. After the incremental route and legalisation the stage ended at
  -6.0 ps setup and -1.5 ps hold, which the post-route repair is left to
  take up. The bound costs about 4,100 cells (49,805 against 44,950 in the
  second pass).
- Clock latency at global route (SS, estimated): 213.0 to 616.2 ps, the
  latest at ``u_fpt.g_way[2].u_way.fp_l2[155]_reg``.

A first detailed route of this database was killed by the machine's memory
limit while the lane's second repair routed beside it; it was started again
alone.

Top, base outline: detailed route and post-route repair
-------------------------------------------------------

Detailed route: 23,361 violations after the first pass, 0 after the last,
with 0 antenna violations (``route.log``), in about an hour on 8 threads.

The post-route repair's extraction (``eco_extracted.txt``,
``reports/eco_before_setup.txt``) read setup -47.2 ps at SS
(``u_fpt.g_way[0].u_way.meta[9]_reg`` to ``dec_stage_reg``; then
``u_ntc_q.rt_ptr[1]_reg`` to ``u_fpt.g_way[0].u_way.fp_wdata[45]_reg``,
-13.5 ps), hold +5.1 ps at FF and 9 pins over the slew limit at SS. Eight of
the nine are the inputs of the leaf buffers ``clkbuf_leaf_63`` to ``_83`` of
the tree ``u_fpt.g_way[0].u_way.gclk`` (359.8 to 362.9 ps against 320): their
driver ``clkbuf_4_13__f_u_fpt.g_way[0].u_way.gclk`` stands at
(144.9, 201.4) um, west of way 2's SRAM, and all eight leaves stand east of
it, at x = 182.8 to 201.9 um, so their net crosses the SRAM, where the clock
layers M4 to M7 have only M6 for horizontal wires. The ninth is
``wire17541/A`` (339.5 ps). The repair leaves clock nets alone: it buffered
181 other nets for length and slew, repaired 24 setup endpoints and 138 hold
endpoints, estimated +30.7 ps setup and +10.0 ps hold, and still counted the
9 slew violations.

Top, south outline
------------------

Floorplan: 302.4 x 196.56 um, the lane row flush with the south edge, the
fingerprint row and all pins at their base offsets from the north-west
corner. ``checks/pin_offsets.tcl`` on the two placed databases: 1,004 pins
compared, 0 moved (PASS). ``checks/utilization.tcl`` on the placed south
outline with the final lanes: 57.6% of a 301.5 x 195.8 um core against 55%
(PASS, within 3 points).

The band between the lane row (up to y = 117.45 um) and the meta SRAMs (from
y = 141.0 um) is 23.6 um high, against 35 um in the base.

=============================================  =========  =========  ======  =====
Stage                                          WNS (ps)   Hold (ps)  Cells   Util
=============================================  =========  =========  ======  =====
Placed, base settings                          +42.7      -123.0     35,955  n/a
Clock tree, base settings                      +27.6      +4.3       43,924  57.2%
Placed, routability-driven                     +42.7      -123.5     35,964  55.9%
Clock tree, routability-driven                 +27.6      +8.8       43,947  57.2%
=============================================  =========  =========  ======  =====

Global route did not converge in either placement. With the base settings it
ran 50 extra iterations, then gave up the clock nets' non-default rules one
net at a time with 50 more after each, and was stopped after 70 minutes.
Routability-driven global placement lowered the placer's own congestion
estimate from 1.52 to 1.12 (weighted) but could not reach its target, and its
global route was stopped after 33 extra iterations.

The congestion probe (``flow/dve/congestion_probe.tcl``: the clock nets'
rules cleared, overflow allowed, 10 extra iterations) on the clock tree
stage of the routability-driven placement ended with 20,953 overflow in
its layer table, all but 196 on the horizontal layers (M2 2,732, M4 8,266,
M6 9,759); the entries of its congestion report sum to 16,141 horizontal and
98 vertical.
``flow/congestion_map.py`` bins its report: the overflow lies in two
columns, x = 90 to 130 um and x = 140 to 180 um, from y = 100 um to the
north edge, which are the two inner fingerprint ways (x = 97.7 to 130.9 and
146.9 to 180.2 um), the band beneath them and the lanes' north edge
(``dve-south-grt-overflow.txt``). Over the SRAMs only M6 carries horizontal
wires. The report's entries name 89,850 nets in all, most of them nets that
the repair named (``netN``, 60,624); of the nets that keep their RTL names the
fingerprint write data (``u_fpt.g_way[*].u_way.fp_wdata``) is named most
often (5,348), then the readout chain's feed data (1,863) and the meta SRAMs'
read data (999). The outer
ways and the pair gap between the inner ones have no overflow. In the base
outline the band carries that traffic beneath the SRAM row.

A probe with M5 to M7 at an adjustment of 0.15 and none on M6 over the SRAM
row left 14,365 overflow: the settings do not close the gap. The south
outline needs a floorplan change that gives the middle of the die more
horizontal room or less horizontal traffic, for example the write data's
register between the inner ways, or the meta SRAMs out of the band. It has
not been made.

Top, base outline: sign-off
---------------------------

The repair routed every net again with 0 router and 0 antenna violations.
``make signoff-top-base``: 25 checks passed, among them size (31,659 logic cells against 48,000), DRC,
LVS, equivalence, gate-level simulation, RTL, coverage, mutants, power
(163.2 mW at TT, the lanes at their own run) and IR drop at the bump sites
(VDD 0.82%, VSS 1.45%). Setup +5.4 ps at SS (``u_ntc_q.rt_ptr[1]_reg`` to
``u_fpt.g_way[0].u_way.fp_wdata[37]_reg``) and hold +8.3 ps at FF, both
modes (``dve-base-worst-paths-third-pass.txt``). Open:

- electrical: 10 pins over the 320 ps slew limit at SS, 9 at TT and FF;
  8 are the leaf buffers of the clock net described above (worst 363.6 ps
  at SS).
- clocks: port skew 141.4 ps at SS against 50 (``fp_l2[238]`` of way 2,
  under one of those leaves, 545.5 ps against a mean of 404.1), 133.5 at TT,
  129.4 at FF; clock slew 71.9 ps at TT against 60 at
  ``u_fpt.s4_set[1]_reg``, which stands 24.6 um from its leaf, just inside
  the 25 um at which the tree stage moves a register.
- levels: the lane's run is open.

That run's verdict was FAIL on one item: the second pass's pending row for
slack, under which nothing failed any more. With the row removed, the same
command run again on the same database (``--out build/signoff-rerun``,
``-j 8``) gave SIGNOFF OPEN: 26 passed; open: clocks, electrical, levels,
with the same figures; ``dve-base-signoff-third-pass.txt`` is that run.

Level checks (``dve-levels-third-pass.txt``): flat timing passes in both
modes (setup +4.9 ps at SS, hold +6.3 ps at FF); the lane boundary's kept
100 ps is exceeded on 134 of 1,332 paths (largest 111.6 ps), the lane's
250 ps and the top's 650 ps hold (185.3 and 617.5 ps); clk insertion 545.6 ps
at SS and skew 173.3 ps against 300 and 40; summed IR drop VDD 1.09%, VSS
1.71% against 3%; utilization 54.8% of the base core, more than 3 points from
50%; SLVT 1.6% in total; ``make scan-flush`` passes (24 chains, longest 947
flops).
