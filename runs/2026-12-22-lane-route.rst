Lane clock tree and routing, first pass
=======================================

The lane of four scan chains (28,596 placed cells, 3,786 flops) was taken
through the clock tree, global and detailed routing, fill and the GDS with
``make lane-handoff``. Both corners were loaded in every stage, so setup was
repaired at SS and hold at FF. The pending and history buffers were taken off
the clock before the tree was built and hung on the nearest leaf of the gated
tree afterwards.

Stage by stage
--------------

=========================  ==========  ==========  =========  ========  ======  =======
Stage                      WNS (ps)    TNS (ps)    Hold (ps)  Overflow  DRC     Cells
=========================  ==========  ==========  =========  ========  ======  =======
Placed (estimate)          -12.8       -32.9       -9.9       .         .       28,596
Clock tree (estimate)      -6.3        -6.3        +11.2      .         .       31,318
Global route (estimate)    -9.2        -21.4       +10.0      0         .       31,394
Routed, sign-off           -29.1       -645.7      +1.3       0         0       31,394
=========================  ==========  ==========  =========  ========  ======  =======

The first three rows are the flow's own reports (both corners, placement or
global-route parasitics). The last row is sign-off's, with extracted
parasitics: setup at SS and hold at FF in functional mode. Utilization rose from 72.9% to 76.0%, mostly by 1,843 hold
buffers at the clock tree, and SLVT stayed at 1.5% of the cells.

Detailed routing went from 13,460 violations after the first pass to 0 after
the sixth, in about 27 minutes on 8 threads. Antenna check: 0 nets, 0 pins
(the kit has no antenna rules). Global route used 63% of M3 and 52% of M2,
and less than 10% of M6 and M7.

Clock
-----

The tree has 47 leaf buffers on the free registers and 324 behind the lane's
clock gate, BUFx12 at the root and LVT buffers only. Insertion delay at the
registers and buffers, from the routed views:

======  ===========  ===========  ========
Corner  Least (ps)   Most (ps)    Spread
======  ===========  ===========  ========
SS      201.1        269.2        68.1
FF      121.9        162.9        41.0
======  ===========  ===========  ========

The most is at the pending buffer's clock pin. The tree builder puts the free
registers two to three levels deep and the gated ones four to five, and the
estimate at the clock tree stage showed 130 ps between the two groups.

Sign-off run
------------

``signoff run signoff/dve_lane.toml`` on this database and GDS:

=====  ======  ==============  =============
Mode   Corner  Setup (ps)      Hold (ps)
=====  ======  ==============  =============
func   SS      -29.1           +26.4
func   TT      +74.1           +16.7
func   FF      +109.7          +1.3
shift  SS      +2,257.1        +26.4
shift  TT      +2,324.1        +16.7
shift  FF      +2,359.7        +1.3
=====  ======  ==============  =============

Other figures: clock latency 249.8 ps at SS (mean at the registers), clock
skew 34.1 ps, port skew 12.0 ps, clock slew 47.1 ps, router violations 0,
DRC 0 outside the rules that stock blocks break (24,937 such markers on 36 of
96 windows), static IR drop 0.333% against 1.0%, power 31.4 mW at TT of which
17.7 mW in the two buffers. The verdict lines::

    FAIL  size         1 of 2 items passed, 19 s
            fail cells: 26888 cells (at most 25500), buffers and ties aside; 17000 planned
    OPEN  slack        35 of 36 items passed, 713 s
            fail setup/func/SS: -0.029065 ns (at least 0), u_copy.exec_buffer[1]_reg/QN to u_cmp.window_bytes[247]_reg/D; 69 of 7849 endpoints miss, by 0.6457 ns in all
    SIGNOFF FAIL dve_lane (not signed off): 4 passed; failed: gatesim, size, equiv, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions; open: mutants, rtl, structure, slack, electrical, record

Every check in the failed list but size failed only because its pending row
said that no routed lane existed yet. Those rows are removed. What still
fails is in the pending list: size, rtl (register names), structure
(``chk_last`` unread), slack and electrical, with mutants and record as
before.

What the first attempt showed
-----------------------------

The first clock tree stage (on the three-chain lane) repaired 3,610 failing
endpoints at a worst slack of -109 ps, every one a path from ``scan_en``::

    -107.4 scan_en -> u_icg.u_icg/SE stages 3 largest 25.0 at _46409_/Y
     -93.1 scan_en -> u_copy.prep_index[0][8]_reg/SE stages 5 largest 52.0 at place5456/Y

The flow leaves ``scan_en`` free so that the chains are repaired for hold,
and the SDC gives the port 750 ps, so each of its paths had 250 ps to reach
a scan mux. ``scan_en`` holds one value in each mode and sign-off never times
it, so the back-end stages cut its paths. With that, the clock tree stage
found 335 real failing endpoints at -46.9 ps and repaired them to +5.2 ps.

Filler placement first stopped with ``[ERROR DPL-0050] No fillers found for
RVTN``, because repair swaps cells to RVT and SLVT. The fill now takes decap
and filler cells of all three threshold voltages.

Open after this pass
--------------------

- Setup at SS is 29 ps short on 69 endpoints, mostly copy engine to compare
  window (``u_copy.exec_buffer[1]_reg`` to ``u_cmp.window_bytes[247]_reg``).
  Extraction reads about 20 ps worse than the global-route estimate, so the
  next pass repairs with a setup margin of about 25 ps.
- 40 pins (46 at FF) exceed the 320 ps slew limit by up to 56 ps, all fed by
  a few long nets that met the limit at global route. The next pass repairs
  the design with a slew margin.
- The spread between free and gated registers wants balancing before the top
  can lead the lane pins by one insertion delay.
