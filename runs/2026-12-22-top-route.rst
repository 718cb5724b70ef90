Top clock tree and routing, base outline, first pass
====================================================

The top (``dve``, three lanes, 35,872 placed cells, 9,103 flops) was taken
from the placed database through the clock tree, global and detailed routing,
fill and the GDS, into ``build/dve-base``. The lanes were timed by the routed
lane's views (one corner a session), and both corners were loaded in every
stage. The eight table SRAMs were taken off the clock before the tree was
built and hung on the nearest leaf of the register tree afterwards. The lanes
stayed on the tree as sinks whose insertion delay, from their views, the tree
builder allows for.

Stage by stage
--------------

=========================  ==========  ==========  =========  ========  ======  =======
Stage                      WNS (ps)    TNS (ps)    Hold (ps)  Overflow  DRC     Cells
=========================  ==========  ==========  =========  ========  ======  =======
Placed (estimate)          +30.7       0           -123.1     .         .       35,872
Clock tree (estimate)      +4.0        0           +6.5       .         .       44,620
Global route (estimate)    -19.9       -27.8       +0.7       0         .       46,644
Routed, sign-off           -31.7       -136.2      -5.7       0         4       46,644
=========================  ==========  ==========  =========  ========  ======  =======

The estimate rows are the flow's own reports with both corners loaded. The
last row is sign-off's, with extracted parasitics: setup at SS and hold at FF
in functional mode, and the router's markers.
Before hold repair at the clock tree stage the worst hold slack was -156.8 ps
(at ``scan_out[11]``), and the cell count grew by 8,748, of which 1,118 are
clock buffers and most of the rest hold buffers. Utilization went from 51.3%
to 52.9%. Global route used at most 28% of any layer, with no overflow.

Clock
-----

Arrival of the rising edge at SS at global route, placement parasitics:

=================================  ===========================
Sinks                              Arrival (ps)
=================================  ===========================
Top registers (9,103)              151 least, 382 at 10%, 421 median, 432 at 90%, 466 most
Lane clock pins                    144, 154, 162
Lane registers (pin plus view)     about 400 to 410 (the lane's own mean is 250)
Meta SRAMs                         437 to 452
Fingerprint SRAMs                  480 to 501
=================================  ===========================

The tree builder did lead the lane pins by the lane's insertion delay: the
lanes' registers arrive within about 20 ps of the top's median. The register
tree is seven levels deep over 5,843 sinks spread across the core, and the
gated branches were balanced by level against it, so the insertion delay over
both levels is about 420 ps at SS, against the target of 300 ps. The
fingerprint SRAMs hang on leaves up to 52 um away and arrive 60 to 80 ps after
the median register.

Sign-off run
------------

``signoff run signoff/dve.toml -D outline=base`` on this database and GDS,
with the routed lane's views:

=====  ======  ==============  =============  ===================
Mode   Corner  Setup (ps)      Hold (ps)      Output setup (ps)
=====  ======  ==============  =============  ===================
func   SS      -31.7           +7.0           +26.3
func   TT      +127.0          +2.4           +127.0
func   FF      +172.3          -5.7           +172.3
shift  SS      +571.8          +7.0           -386.2
shift  TT      +688.3          +2.4           -303.2
shift  FF      +749.5          -5.7           -256.1
=====  ======  ==============  =============  ===================

The setup miss is the table's clock gate enable (``route_set[4]_reg`` to
``u_fpt.u_icg.u_icg/ENA``, 9 endpoints), because the gate sits near the root
and sees the clock about 200 ps before the registers. The hold miss is on 32
scan inputs of the first way's write data, fed from ``scan_in[0]``. The shift
output miss runs from ``rst_n`` to ``s_cpy_tready``, a path that the flow
never times because it holds ``test_mode`` low.

Other figures: mean insertion delay at the top's registers 395.5 ps at SS,
clock skew 100.8 ps, port skew 63.2 ps at FF against 50, clock slew 87.0 ps
at TT against 60, 261 pins over the 320 ps slew limit at SS (worst 570 ps),
4 router markers, DRC 0 outside the rules that stock blocks break (133,657
such markers), static IR drop 3.05% on VDD and 2.56% on VSS against 2.0% with
every M9 pin as a feed point, power 161.5 mW at TT of which 140.8 mW in the
SRAMs and lanes. The verdict line::

    SIGNOFF FAIL dve-base (not signed off): 5 passed; failed: gatesim, size, equiv, rtl, placement, macros, grid, antenna, power, drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals; open: structure, crossings, routing, ir, slack, clocks, electrical, levels, record

As at the lane, every check in the failed list failed only because its
pending row said that no routed top existed yet, and those rows are removed.
The open checks are listed in the pending list with their figures.

Open after this pass
--------------------

- Insertion delay of about 420 ps at SS over both levels, against 300 ps.
  A shallower register tree needs larger leaf clusters and the root nearer
  the table, and the lane's own 250 ps leaves the top only about 50 ps.
- The fingerprint SRAMs want their own leaf buffers rather than the nearest
  existing leaf.
- Four M4 spacing markers remain after 64 router iterations, one at each
  fingerprint way's ``fp_rdata[0]`` pin, whose wire passes 36 nm from the
  meta SRAM's M4 obstruction. Each meta SRAM abuts its way with no gap::

      violation type: Metal Spacing
          srcs: inst:u_fpt.g_way\[0\].u_way.u_meta.u_mem net:u_fpt.g_way\[0\].u_way.fp_rdata\[0\]
          bbox = (73.6300, 166.4640) - (73.6660, 166.5120) on Layer M4

  A gap of a few M4 tracks between each way and its meta SRAM in the
  floorplan should clear them.
- Detailed routing took 80 minutes on 7 threads, 21,210 violations after the
  first pass, 4,026 after the second and 4 from the fifth on.
- The south outline is not built.
