Dedup byte-verify engine: specification
=======================================

The dedup byte-verify engine (``dve``) sits on one write path of an
all-flash array controller. When the fingerprint front end reports that the
256-bit fingerprint of an incoming 4 KB chunk hits the dedup index, firmware
stages the stored copy from DRAM, and the engine proves the two chunks
byte-identical before a reference to the stored copy is committed. A chunk
that is not proved identical is stored as unique. The controller carries two
engines, one per write path.

The engine is built in ASAP7 for 1.0 GHz at the slow corner. It holds
``LANES`` verify lanes (``dve_lane``, 4 planned, 3 to 5 accepted), each
hardened once and placed ``LANES`` times, and a top level with the in-flight
fingerprint table, steering, pass-through and output logic. It is built with
``LANES`` = 3, chosen by cell count (section Size and lane count), which gives
14 SRAMs; the planned four lanes give 16. What is seen at the ports and registers is given in
*Interface of the dedup byte-verify engine*; this document gives how it is
built.

Normal operation
----------------

A write arrives as a notice on ``s_ntc_`` and, at least four cycles later,
as a chunk of 256 beats on ``s_chk_`` with the same tag. The notice queue
(``dve_ntc_q``, 4 entries) hands notices in order to the in-flight table
(``dve_fpt``), which looks the fingerprint up and decides the write's route
in one operation:

- A miss whose fingerprint is not in flight gets a table entry and passes
  straight through to ``m_out_``. Its UNIQUE record leaves on ``m_vrd_``.
- A hit whose fingerprint is not in flight gets a table entry and a free
  lane, and a STAGE record asks firmware for the stored copy.
- A write, hit or miss, whose fingerprint is already in flight takes a lane
  and joins the entry's waiter list. It is released at the owner's
  acknowledge against the committed address, which the STAGE record then
  gives.

In a lane, the chunk fills the pending buffer while the copy loads into the
history buffer. An LZ4 copy is decoded in place into the history buffer and
compared with the pending buffer line by line; a raw copy is compared as it
is. The lane's verdict becomes a MATCH or MISMATCH record, and a mismatched
chunk is read out of the pending buffer to ``m_out_``. Firmware commits each
write and acknowledges it on ``s_ack_``, which retires table entries and
releases waiters.

The table rules, the causes of a MISMATCH and the behaviour at every
meeting point are given in *Interface of the dedup byte-verify engine*,
sections Processing a write, Commit acknowledge and waiters, and Meeting on
one resource.

Units
-----

Top level (``dve``)
~~~~~~~~~~~~~~~~~~~

=================  ============================================================
Unit               Function
=================  ============================================================
``dve_ntc_q``      Notice queue, 4 entries. Keeps a notice until its chunk's
                   first beat has been matched, so that the chunk can be
                   compared with the oldest accepted notice.
``dve_fpt``        In-flight table: 64 sets by ``fp[5:0]``, 4 ways. Alone
                   drives the 8 table SRAMs. One operation pipeline for
                   routing, acknowledge, release and retire.
``dve_fpt_way``    One way: a 64x256 fingerprint SRAM and a 64x28 meta SRAM,
                   with the compare of its read data.
``dve_steer``      Chunk routing by tag, per-lane tags, copy routing by
                   ``s_cpy_tid``, drains.
``dve_pass``       Pass-through: three register stages west to east and an
                   east buffer.
``dve_rdchain``    Readout bus past each lane's north edge, a register and a
                   2:1 select per lane, with credits from the output FIFO.
``dve_omux``       East output select; pass-through first.
``dve_ord``        Record order: final records of one fingerprint in arrival
                   order, STAGE records, record queue to ``m_vrd_``.
``dve_ack_in``     Acknowledge intake; issues acknowledge operations into the
                   table pipeline.
``dve_cnt``        Event counters in the main domain.
``dve_regs``       Register block on ``reg_clk``.
``dve_cdc_snap``   Counter snapshot handshake between the two domains.
=================  ============================================================

Wrappers: ``dve_ram_256x128``, ``dve_ram_64x256``, ``dve_ram_64x28`` for the
SRAMs, ``dve_icg`` for clock gates, ``dve_sync2`` and ``dve_rst_sync`` for
synchronizers.

Verify lane (``dve_lane``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ============================================================
Unit               Function
=================  ============================================================
``dve_lane_ctl``   Lane state: idle, fill and load in parallel, decode,
                   compare, verdict, readout of a mismatched chunk.
``dve_lane_fill``  Chunk beats into the pending buffer, 16 bytes a cycle.
``dve_lane_load``  The copy into the history buffer, 16 bytes a cycle, each
                   line written a cycle after its beat. An LZ4 copy of ``len``
                   bytes is placed from byte 4096 - ``len``; a raw copy from
                   byte 0.
``dve_lz4_parse``  Token, literal length, offset and match length from a
                   five-line (80-byte) input window in registers. The window
                   takes lines straight from the load while the copy arrives,
                   and is refilled from the history buffer after it. Bytes are
                   picked with a one-hot ring over the window; a sequence takes
                   two parser cycles.
``dve_lz4_copy``   A four-entry operation queue of literal runs and matches.
                   Each cycle writes one aligned 8-byte group of a 32-byte
                   output window, from at most two operations, and full
                   16-byte lines go to the history buffer.
``dve_lane_cmp``   Each output line against the pending buffer's line.
``dve_lane_rd``    A mismatched chunk from the pending buffer to the readout
                   chain.
=================  ============================================================

Decoding starts with the first loaded line of an LZ4 copy, rather than at the
end of the load as the plan first had it, because the parser can follow the
load as long as it reads only written lines. Compare starts at the end of the
fill.

Every lane port has a flop at the pin. The lane's ports are:

================  ====  ========================================================
Port              Dir   Use
================  ====  ========================================================
rst_in            in    Main reset from the top, synchronous
start_*           in    Start of a write, and whether its copy is checked
                        against its notice (first write that is a hit)
chk_*             in    Chunk beats, one every cycle, never held
cpy_*             in    Copy beats, already matched to the lane's tag
vrd_*             both  Verdict and cause, held until accepted
rd_credit         in    One readout beat per credit
rd_*              out   Readout beats
done              out   The lane has finished its write
scan_*            both  Scan, stitched by the flow
================  ====  ========================================================

In-place decoding
~~~~~~~~~~~~~~~~~

An LZ4 copy of ``len`` bytes occupies bytes 4096 - ``len`` to 4095 of the
history buffer, and its output is written from byte 0 upward. Output can run
ahead of the input that is still unread in memory only by what the parser
already holds in registers. For a 4 KB block this overshoot is at most 48
bytes by LZ4's own in-place margin, so a window of 64 bytes is enough, and
the lane's 80-byte window holds it with whole-line refills. An output line is
written only after its input line has been read into the window. The model measures the
overshoot on every test block and on a worst case built for it. A block that
would overtake its unread input by more than the window is reported as an LZ4
error: a literal run that starts at an output byte 65 or more beyond its input
address, or a match that ends 64 or more beyond the input after its header.
The largest overshoot the model finds is 17 bytes, on a block built for it
(one long match followed by a literal tail of 4,063 bytes).

Match sources
~~~~~~~~~~~~~

Every output byte of a cycle is taken from registers chosen before the cycle,
so no byte waits on another byte of the same cycle:

- Offsets below 8: each of the 8 output lanes has its own registered index
  into the output window. The first two cycles of the match use small residue
  tables. After that each lane copies from a fixed distance back, the
  smallest multiple of the offset that is at least 8. A short-offset match
  never shares a cycle with another operation.
- Offsets 8 to 32: the output window, by the same registered indices.
- Offsets above 32: three two-line source buffers, fetched ahead for the
  first two far matches in the operation queue. A line that its buffer still
  holds is not read again, so far matches that reuse their source lines keep
  8 output bytes a cycle. Before the fill ends a source line comes from the
  history buffer, and only once written. After it, a line comes from
  whichever buffer is free. The two buffers hold the same bytes up to the
  first mismatch, and the first mismatching byte is always decoded from
  correct sources, so the compare still finds it.

Buffer ports
~~~~~~~~~~~~

Each buffer has one port. History buffer, first served first: load, window
refill, output line write, far source, read-back for the compare. Pending
buffer: fill, far source, compare of a held line, read-back. A line written
after the fill waits in a 128-bit hold register until the pending port is
free, so that match sources go first; if the register is full, the line is
compared at once. Lines decoded before the fill ended are read back from both
buffers in cycles when both ports are free.

Table pipeline
--------------

Every table operation enters one pipeline at L0, at most one a cycle:

=====  =====================================================================
Stage  Work
=====  =====================================================================
L0     Operation register, SRAM address
L1     SRAM read of all four ways
L2     Read data captured at the SRAM pins, XOR with the fingerprint and
       first reduction in 16-bit groups
L3     Final reduction, way select, decision
L4     Write slot; blocks a read in the same cycle
=====  =====================================================================

Operations are interlocked rather than forwarded: at most one notice and one
acknowledge are in the pipeline at a time, and never two operations on the
same set, so no operation reads state that an earlier one has yet to write.
This meets the plan's rule that an operation sees the result of every earlier
one, at a rate of one notice about every 5 cycles, far above the one chunk per
256 cycles that ingest allows. The decision is registered at L4. No notice
is issued while a UNIQUE record waits for the record port, because the record
unit holds only one.

The acknowledge intake holds the oldest acknowledge in its main register
until its operation reaches L4, and a second one in its skid register. The
oldest acknowledge issues at L0 ahead of any notice not yet issued. A notice
is not issued while the skid register holds an acknowledge accepted in the
same cycle as the notice or earlier. Each queued notice keeps a bit for
this, set at its acceptance and cleared in the first cycle in which the skid
register is empty, because an acknowledge that the skid register holds after
that cycle came later. A notice reaches L0 one cycle after its acceptance at
the earliest, so it sees every acknowledge accepted in the same cycle as it
or earlier. It does not wait for the skid register's later acknowledges, so
in a burst of acknowledges notices and acknowledges issue alternately.

A hit's chunk goes to a lane whatever the lookup finds, so its first two
beats are taken at once and wait in the chunk registers until the notice is
routed. A miss's route is known 4 cycles after its acceptance when it finds a
free way and a free lane at L2, and the chunk's first beat is then taken
without waiting for L4, so a chunk 4 cycles behind its notice streams without
a bubble. Otherwise the first beat waits for the routed decision.

A notice that needs a lane or a way and cannot have one changes nothing in the
table and is issued again, as a fresh lookup with its allocate or append.

The meta word of an entry holds the owner's tag (8 bits), the state (2 bits:
empty, owned, ownerless), the count of writes not yet acknowledged (8 bits)
and the oldest waiter's lane with a valid bit (4 bits): 22 of 28 bits. Each
lane holds at most one write, so at most ``LANES`` waiters exist. Waiter
membership is held per lane (a waiting flag and the entry), so an owner's
acknowledge releases every waiter of the entry at once, and the oldest
becomes the owner. The record unit keeps an age order over the lanes, so that
released waiters' final records leave in arrival order.

Memories
--------

===============  ================  =====  ===============  ===================
Memory           Macro             Count  Size (um)        Contents
===============  ================  =====  ===============  ===================
Pending buffer   fakeram_256x128   LANES  16.72 x 84.00    The incoming chunk
History buffer   fakeram_256x128   LANES  16.72 x 84.00    The copy, then its
                                                           decoded output
Fingerprint way  fakeram7_64x256   4      33.25 x 46.80    Fingerprints
Meta way         fakeram7_64x28    4      14.63 x 6.00     Entry state
===============  ================  =====  ===============  ===================

All are single port, with read data the cycle after the address. Their views
are typical only, so a 10% derate applies to them in timing. The kit ships no
usable simulation model for the two table macros, so the project keeps
behavioural models of all three under the kit's pin names in ``tb/sram/``.

Throughput
----------

Ingest is bound at 16 bytes a cycle, one chunk per 256 cycles. A lane is busy
for the fill (256 cycles on the pending port), the load (``c``/16 cycles on the
history port for a copy of ``c`` bytes) and the decode and compare that
follow. For the plan's worked case (3 literals and an 8-byte match at an
offset of 64 or more, ``c`` = 2,234 bytes) the plan counted about 600
accesses on each buffer after the fill, which makes a lane busy for about
256 + 600 + 20 = 880 cycles and gives one chunk per 220 cycles at four lanes.
A raw hit takes about 512 cycles. The limit is stated as the ratio of the measured
interval to the required one::

    cycles_per_chunk * min(16, 5 * LANES) / 4096 <= 1

At three lanes the limit is 273.1 cycles a chunk (4096/15).

The workload run of the testbench reads ``LANES`` from the capability
register and sends the streams below one after another, each once the engine
is idle. Every write has a fingerprint of its own. Each notice leads its chunk
by 4 cycles, chunks follow back to back, each copy is sent as soon as its
STAGE record leaves, each acknowledge follows its final record by 8 cycles,
and ``m_out_tready`` and ``m_vrd_ready`` stay high. A stream's interval is the
mean interval between its chunks taken (first beat accepted), from its ninth
chunk to its last. The run prints a line for each stream, and
``FIGURE cycles_per_chunk`` is the largest interval over the streams. Figures
from ``tb/run.sh workload`` at commit 9faa5b3, ``LANES`` = 3:

====================  ======  ====================================  ======  ========  =====
Stream                Writes  Content                               Copy    Interval  Ratio
                                                                    bytes
====================  ======  ====================================  ======  ========  =====
typical               48      LZ4 hits of the model's mix. Each     1,908   269.5     0.987
                              block draws a target compression
                              from 1.5 to 3, a longest literal run
                              from 3 to 22 and a longest match
                              from 12 to 30, and is kept within
                              0.1 of its target. Literal runs are
                              1 byte to the longest, matches 8
                              bytes to the longest, 15% of
                              matches at offsets 1 to 7 and the
                              rest at 8 to 2,048
worked_case           40      LZ4 hits of the plan's worked case:   2,268   310.4     1.137
                              64 literals, then 3 literals and an
                              8-byte match at an offset of 64 to
                              2,048 bytes, then the last literals
worked_case_offset_8  40      The same with offsets of 8 to 2,048   2,268   309.8     1.135
general               40      LZ4 hits with literal runs of 1 to    1,419   260.4     0.954
                              12 bytes and matches of 6 to 40
                              bytes, offsets as in typical
raw_hits              40      Raw hits of random chunks             4,096   256.0     0.938
misses                40      Misses of random chunks               none    256.0     0.938
====================  ======  ====================================  ======  ========  =====

The worked case misses the limit at three lanes, with offsets from 64 and
from 8 alike. A lane takes about 931 cycles from its start to the verdict of
a worked-case write, where three lanes need 819 or fewer. A trace of the
lanes in the same run gives the cause:

- The parser takes two cycles a sequence, because a literal run and a match
  are two operations and one is pushed a cycle. The block's 367 sequences
  (the last without a match) take 733 cycles, where the output at 8 bytes a
  cycle would need 512.
- The parser waits about 133 cycles more during the load. The load holds the
  history port for the copy's 142 lines, and once the first five lines fill
  the parse window, neither window refills nor output line writes are
  granted until the load ends.
- The compare ends about 20 cycles after the decode.

A second trace of the lanes in the workload run (``tb/run.sh workload`` at
commit 7b3a632, with a probe added to a copy of the lanes' RTL that is not
kept in the tree) shows that neither the history port's order of priority nor
the parser alone can bring the worked case within the limit. Its figures are means over the
stream's writes 9 to 37, in cycles from the lane's start:

============================  ========
Event                         Cycle
============================  ========
Load, first and last line     7, 148
Fill complete                 263
Last operation started        907
Copy engine finished          911
Compare complete              930
Verdict                       931
Next write on the lane        938
============================  ========

A write makes 843 history accesses (load 142, refills 137, line writes 256,
match sources 274, read-back 33) and 742 pending accesses (fill 256,
compare 256, match sources 230).

- The load writes the history buffer in every cycle of the copy, and the
  lane cannot hold the copy stream, so no order of priority can grant a
  refill or a line write during the load.
- The copy engine starts at most one operation a cycle, and only the first
  of the 733 starts before the load ends. The last operation therefore
  starts about 880 cycles after the lane's start at the earliest, which is
  293 cycles a chunk before the last compare and the verdict, whatever the
  parser and the arbitration do.
- The two ports must serve about 1,584 accesses a write. Even with both
  busy in every cycle after the load, the compare would end near cycle 799
  and the next write start near cycle 807, which is 269 cycles a chunk. The
  decoder would have to use 98% of the port cycles after the load, where it
  now uses 83%.

The worked case at three lanes therefore needs a decoder that starts a
literal run and its match in the same cycle, from the parser through the
queue to the copy engine, together with fewer buffer accesses a chunk or a
second history bank. The plan's own estimate of about 880 cycles a write
gives 293 cycles a chunk at three lanes.

The typical stream is bound by the output instead. The run record
Throughput at three lanes (commit c6950a5) found a lane turning its writes
around in about 790 cycles, of which about 125 are the load, about 110 are
lost to the limit of two operations a cycle and about 40 wait for far
sources. The workload run on a copy of the RTL with ``LANES`` = 4 gives 256.0
cycles a chunk on every stream.

Size and lane count
-------------------

The plan estimated 8,500 placed cells per lane and 16,000 for the top, which
with four lanes gives about 50,000. The first synthesis counted 22,233 mapped
cells in the lane and 35,837 in the top (lanes and SRAMs as black boxes).
With these counts three lanes give about 102,000 synthesized cells, four about
125,000 and five about 147,000, so ``LANES`` is 3, the choice nearest 50,000.
The count is still about twice the plan's. No function was added or removed
to move it: the lane's decoder needs its windows, source buffers and byte
selects for 8 output bytes a cycle, and the top's flops (about 9,100) are the
queues, buses, table captures and counter copies of the plan. At three lanes
the engine holds 14 SRAMs: 6 lane buffers and the 8 table ways.
Placed counts stand in the README with the run that gave them.

Clocks, resets and test
-----------------------

``clk`` enters at the centre of the north edge. Its tree is built in two
parts. The trunk is placed by the tree stage's own script: a root buffer
under the pin (moved west into the gap between the pairs, since the pin lies
over way 2), a spine buffer at the foot of that gap, one hub in the band over
each lane (with a repeater halfway where a hub stands more than 70 um from
the spine), and a tap at the centroid of each region's registers. The
regions are those that the SRAMs divide: the west strip, the channel of each
pair of ways, the gap, the strip east of the ways, and the band over each
lane. The tree builder then builds only the tree under each tap, so no trunk
wire crosses an SRAM, and the root buffer that it puts under each tap and
gate is taken out, since it only adds a stage in series. Each clock gate stands at the centroid of its
registers; a gate whose registers lie on both sides of an SRAM (the table
pipeline's gate, with registers in the west strip, both channels and the
band) stands in the band and drives one tap a region. The lanes' clock pins
hang on the hubs. Each tap, gate and lane pin is then delayed by a chain of
buffers to the latest mean register arrival at SS among those that need no
chain, a lane counting the clock tree path of its own SS view. Each table SRAM is clocked through a buffer
beside its pin, fed from the tap of the region it faces, so it is clocked a
little ahead of its registers. Scan chains are reordered by leaf buffer once
the tree is built.

The lane's tree is designed from its floorplan in the same way. Its clock
pin, at the middle of its north edge, drives the lane's clock gate and a
hub buffer for the ungated registers, with no buffer of the lane's own, so
that the top's buffer beside the pin is the root. Gate and hubs stand at the
foot of the band, in the middle of the channel. Each hub drives one tap a
group of about 700 registers: the band is cut by x and the channel by y, so
every tap's tree has the same depth. The builder builds only under the taps,
without a root buffer of its own under each. Each of the two SRAMs' clock
pins hangs on a buffer beside it, fed from the nearest gated tap, so it is
clocked a little ahead of its registers. The gated taps are balanced to the
latest one's mean register arrival at SS, and the ungated taps, which hold
the lane's port registers, to the earliest gated one's, never past it.

Targets over all levels, measured by the project's own script: insertion
delay at most 300 ps at SS, skew at most 40 ps at SS, TT and FF. The lane's
share is derived from the trunk: the top reaches a lane's pin through its
root, spine, hub and the buffer beside the pin, about 150 ps at SS over up
to 214 um, which leaves about 150 ps for the lane from its pin; and the skew
is split evenly, 20 ps for the spread inside the lane and 20 ps for the
alignment of the lanes with the top's registers and the spread among the
top's taps. The lane's tree as designed does not reach its share: at the
tree stage it takes 180.6 to 203.6 ps at SS from its pin, with the port's
driving cell, a spread of 23.0 ps (commit 092f1a7, release 1.0's placed
lane), since its registers are five stages from the pin (gate, hub, tap and
the builder's two levels). Insertion over both levels therefore stays above
300 ps and is listed as a miss with its measured figure.

``reg_clk`` enters at the north edge next to the register block and clocks
only ``dve_regs`` and its synchronizers.

Crossings:

- Lane enables, register domain to main domain: one ``dve_sync2`` per bit.
  A change takes effect at the next routing.
- Counters: a four-phase request and acknowledge through ``dve_sync2`` in
  each direction. The main domain copies the counters into snapshot registers
  and holds them. The register domain loads its own copy with an enable that
  follows from the synchronized acknowledge.
- Resets: ``dve_rst_sync`` asserts asynchronously and releases synchronously,
  and its output passes two plain flops before any use, so every register
  but the synchronizer stages is a scan flop with a synchronous reset. In
  ``test_mode`` the reset follows its pin.

Scan is full, with mux-D scan flops, chains within one clock domain of at
most about 1,000 flops, stitched by placement at each level. Each lane brings
its own chains to top-level ports. Clock gates (``dve_icg``, with the test
enable from ``scan_en`` or ``test_mode``) sit on each lane, the table
pipeline, the pass-through stages and the counters. Each gate's enable
includes its domain's synchronized reset.

Partitions and budgets
----------------------

``dve_lane`` is hardened once and placed ``LANES`` times. A path across the
lane boundary gets 250 ps inside the lane and 650 ps in the top, and 100 ps is
kept for uncertainty, skew between the levels and clock OCV. The lane's own
constraints therefore give its ports 750 ps of external delay.

Static IR drop is shared out: 1.0% for the lane, fed at its own pins, and
2.0% for the top from the bumps to the lane pins and cells, 3.0% in total.

Vt: LVT for flops, clock buffers and most logic. SLVT only where repair needs
it, at most 25% of the cells at each level and in total.

Floorplan
---------

The base outline is a rectangle of width to height 1.4 to 1, sized at the
first placed run for 50% utilization (all standard cells of all levels and all
SRAMs over the top's core), and fixed at RTL freeze.

- South row: the lanes, east-aligned and flush with the south edge. In each
  lane the pending buffer sits at the west, mirrored so that its pins face
  east, the history buffer at the east with its pins facing west, and the lane
  logic in the channel between them. The lane's pins are on its north edge.
  The lane routes its signals on M2 to M5 only, so that the top can route
  over the lanes on M6 and M7 between the lanes' own straps (below).
- North row: the four fingerprint ways along the north edge in two pairs. Each
  pair faces one channel that holds both ways' comparators, with each meta
  SRAM at its way's end of the channel.
- West strip of about 40 um: notice queue, chunk and copy input registers,
  steering.
- Band between the rows: chunk and copy buses eastward along the lanes' north
  edges with a tap per lane, the readout chain and the pass-through stages.
  Output select and verdict queue at the east edge, register block and
  counters at the north-east.
- Pins: west, from the north, ``s_ntc_``, ``s_chk_``, ``s_cpy_``; east
  ``m_out_``, ``m_vrd_``, ``s_ack_``; north, scan and resets west of centre,
  ``clk`` at the centre, ``reg_clk`` and ``reg_`` east of centre. The south
  edge has no pins. Every west and east pin lies within 0.8 times the south
  outline's height of the north edge, so one pin script, anchored at the
  north-west corner, serves both outlines.

The south outline keeps the width and takes a full-width strip from the south
edge, so that its height is 50/55 of the base and utilization rises to 55%.
Pins keep their offsets from the north-west corner. The netlist is frozen:
only buffering, sizing, Vt swaps and scan reordering may change, proved
equivalent. The lane row stays flush with the south and east edges. The
table SRAMs are arranged differently from the base (below).

Routing room across the die was counted at vertical cut lines: the
horizontal tracks (M2, M4, M6, less power and macro obstructions, derated by
the global route's adjustment of 0.25) against the nets with pins on both
sides. The narrowest cut lies over way 2 (x = 177 um). Over an SRAM only M6
runs horizontally, and the SRAMs' own M6 straps take 57% of it there. With
the lanes blocking every signal layer, the count was:

=========  ============  ==============  =====
Outline    Nets at cut   Tracks at cut   Ratio
=========  ============  ==============  =====
Base       1,533         2,236           0.69
South      1,519         1,416           1.07
=========  ============  ==============  =====

The base routed at 0.69, and the south's first global route ended with
20,953 overflow, all but 196 on the horizontal layers. Only the band's
height separates the two, and no shift of the ways or lanes brings the south
below 0.89. The lane therefore leaves M6 and M7 to the top: its signals stay
on M2 to M5 (its global route had used M6 and M7 for 7% of its wire), its
abstract blocks M6 only under its own straps and V6 at their crossings, and
its M7 supply pins block their own tracks. This gives the top about 1,180
derated M6 tracks over the lanes at every cut over a lane, reached through M7
over the lanes, and the count about 0.6 in the south. One lane serves both
outlines. The top's power grid keeps its M7 straps off the lanes.

With the north row kept, the south still did not route: a ten-round global
route probe of the tree stage ended with 3,107 overflow (M6 1,249, M7 725,
M4 690, M2 422), at the inner ways and their meta SRAMs. Moving the inner
metas to the pair-gap side of their ways moved the overflow with them (3,906,
and 3,770 with channels widened to 34 um). The table's write buses are
shared by all four ways: the fingerprint write data (256 bits, about 540 nets
after buffering) and the meta write data reach every way and meta, so in a
row they cross every cut of the SRAM row, where only M6 runs horizontally,
or drop into the band.

The south outline therefore stands the ways as a column along the west edge:

- Ways 0 to 3 from the north edge down, at x = 4.9 um, mirrored so that their
  pins face east into one channel of about 24 um between the column and lane
  0. The shared write buses run north and south along that channel.
- A gap of 4.5 um between the west edge and the column holds no rows: each
  west pin climbs there from M4 to M6 and crosses the column on M6, the only
  horizontal layer over a way (625 pins, from 1.5 um to about 125 um below
  the north-west corner).
- The meta SRAMs in a column of their own above the west end of lane 0,
  flush with the north edge, facing west across the channel. Lower down they
  would stand on the cluster of lane 0's pins at its north-west corner. Way
  3's meta then stands 140 um from its way (review finding C1, open): beside
  each way in mid-channel they narrowed the channel and a probe ended with
  1,311 overflow, and with the southern two at the channel's south end the
  global route ended with 11 overflow.
- The whole area above the lanes (79 um high) is band.

With the metas in one column at the north edge, the same probe ended with 3
overflow (one net's M7 detour over lane 0), setup +23.8 ps and hold +8.6 ps
at the tree, 56.6% utilization, and a full global route with 0 overflow and
setup +36.1 ps. The tree's
regions follow the column: the channel, split at the lanes' top, and the
band above each lane.

Power grid and IR
-----------------

- Lane: M1 and M2 rails, M5 and M6 straps (also over the SRAMs, whose supply
  pins are on M4), and M7 straps that carry the lane's supply pins.
- Top: M1 and M2 rails, M5 and M6 straps, M7 straps every 5.4 um, and an M8
  and M9 mesh of 1.6 um straps on a 4.8 um pitch, so that each net covers a
  third of both layers. The top's M8 straps land on the lanes' M7 straps. The
  table SRAMs get M5 and M6 straps every 1.35 um over their M4 supply pins.
  Via arrays between M6 and M7 and between M8 and M9 use cut pitches that meet
  the kit's via spacing.
- Package model for IR: VDD and VSS bumps with 16 um pads, each net on a
  50 um pitch in both directions. The map counts from the north-west corner,
  so that it stays over the pins in both outlines: VDD pad centres lie 12.5 um
  plus a multiple of 50 um east of the west edge and below the north edge, VSS
  pad centres 37.5 um plus a multiple of 50 um. The feed points are three
  points along each M9 strap of the pad's net that lies wholly under the pad,
  not every strap. The base outline has 24 pads and 216 feed points per net.
- The mesh was sized with OpenROAD's static solver on the placed SRAMs and
  lanes alone, fed at those points (run record "Top power grid fed at the
  bumps"). The first mesh (M7 every 10.8 um, M8
  every 10.8 um, M9 every 25 um, SRAM straps every 2.7 um) dropped 3.0% even
  when fed along every M9 strap, 21 mV of it at the meta SRAMs. The mesh above
  dropped an estimated 0.94% on VDD and 1.52% on VSS at the bumps.
- Power for IR at TT: 6 mW per 256x128, 5 mW per 64x256 and 1 mW per 64x28
  SRAM (60 mW at 3 lanes, 72 mW at 4), plus the logic from the workload run's activity.

Timing plan
-----------

Placed timing at SS, with scan flops, clock gates, 5% OCV and the uncertainty,
must be within 5% of the period before the floorplan and RTL are accepted.
The paths expected to bind, and the answer planned in the RTL for each:

========================================  ===================================
Path                                      Answer
========================================  ===================================
Short-offset match copy                   Replication pattern registered at
                                          the start of the match
LZ4 parse shifter                         Byte-granular, candidates computed
                                          from the registered window
Table read into the compare               Capture at the SRAM pins, two
                                          reduction stages
Chunk bus to the farthest lane            One registered hop of at most about
                                          250 um
Readout chain and pass-through            A register every 130 um at most
Lane enable and reset fan-out             Registered per lane
========================================  ===================================

Verification
------------

The transaction model in ``model/`` (table, waiters, lanes, record order, with
its own LZ4 block encoder and decoder) writes the testbench's vectors into
``tests/cases/``. The testbench in ``tb/`` is written from the interface
specification; each run is a group of scenarios checked against the model and
against the bench's own scoreboard. The runs are ``workload``, ``misses``,
``waiters``, ``mismatch``, ``raw``, ``copy_errors``, ``backpressure``,
``reset_main``, ``reset_reg``, ``stale_ack``, ``registers`` and ``random``.
After its own traffic, the ``stale_ack`` run plays three cases of the issue
order, each notice and acknowledge on a given clock edge: an acknowledge of
another set first and the case's own acknowledge 1 to 3 cycles later, with a
notice 0 to 2 cycles after it. A waiter must get no record before its
owner's acknowledge, and owed acknowledges from before ``rst_n`` must be
dropped and counted in ``ACK_STALE``. A fourth case offers 60 acknowledges
back to back and has four misses accepted during the burst. Their UNIQUE
records and chunks must not wait for the burst to end, within bounds that the
bench derives from section Table pipeline.
Each review finding is covered by a named run, as the design review table
lists. The workload run prints the figures of section Throughput and does
not fail on them, because sign-off reads a run's figures only when the run
passes and judges the limit there. The raw run ends with lone writes whose
far matches all reuse one pair of source lines, and fails when a verdict comes
later than the load, the decode at two parser cycles a sequence and 8 output
bytes a cycle, a read-back of every line and 16 cycles of register stages
allow.

Protocol model check
--------------------

The table's ownership, waiter and record-order rules are checked in two
Murphi models under ``model/murphi/``. ``make model`` runs them outside CI
with rumur: each model is turned into C, compiled with ``-O2 -mcx16`` and run
on 4 threads with stuck-state detection and a limit of 300 s. A run passes
only when the verifier reports no error. An assertion, an invariant, a stuck
state, a liveness failure, a time-out or a crash fails it, and so fails
``make model``. Idle fields (free lanes, empty entries, empty pipeline stages,
sent records, tags of finished writes) are undefined, so that states
differing only there are one. Tags are a scalarset, so that states differing
only by a renaming of tags are one.

Both models are sized where requests first collide: one set of 2 ways, 2
lanes, writes whose fingerprints and hit flags are drawn at the start, commit
acknowledges in any order, and one ``rst_n`` at any point. The start states
with and without the reset are both explored, so a stall before the reset
is never hidden by the reset that would clear it. Firmware gives each notice
any tag that *Interface of the dedup byte-verify engine*, section West edge
notices, lets it reuse, one used before included, and a write sent again
after ``rst_n`` may take its own lost one. An acknowledge owed from before
``rst_n`` is sent after it like any other. The table keeps one bit per tag,
as ``dve_fpt`` keeps ``tag_seen``: cleared by ``rst_n``, set when the table
takes a notice at L3, and read by every acknowledge.

The message model (``dve_messages.m``) has 4 writes and 4 tags, with
fingerprints drawn up to renaming among three names, and a hit's notice
format raw or LZ4. A notice is routed by one indivisible table operation, as
the interlocks make it in the RTL. STAGE and final records reach firmware in
the order the record unit grants them, copies follow the STAGE records in
order, and an address is modelled by the fingerprint and format of the data
stored there. A message that the receiving state does not expect is an
error: a copy for a lane that did not ask for it, a copy that no lane holds
(except the tail of one from before ``rst_n``), an acknowledge applied to an
entry that its write never joined, and the acknowledge of a write in flight
that finds its entry empty or is dropped as stale.

The pipeline model (``dve_table_pipeline.m``) has 3 writes and 3 tags, of
fingerprints A and B, and steps one clock cycle per rule, following
``dve_fpt``: L0 issue, the read of all ways at L1, the decision at L3 from
the data read, and the write slot at L4. It holds the fingerprint and meta
ways (owner, state, count, waiter head), the seen bits, each lane's waiting
flag and entry, the lane free flags sampled at L2, and the record unit's age
order, arbiter and UNIQUE register. Its only stalls are those of section
Table pipeline. In each cycle the neighbours choose whether a notice is
offered, which acknowledge is offered, one lane event (a verdict, MATCH or
MISMATCH, or the end of a readout) and whether the record port has room. Here
an acknowledge is sent when the intake accepts it, so its tag may be given to
a new notice while the acknowledge still waits in the intake.

==============  ==============================================================
Property        Checked as
==============  ==============================================================
Ownership       At most one entry per fingerprint. An entry's count equals its
                writes not yet acknowledged, and every such write is counted by
                an entry of its own fingerprint. An owned entry's owner is a
                released write of it whose acknowledge is not yet applied. An
                ownerless entry keeps such a write, so a waiter can be released
                (S1).
Data            A lane's copy holds its write's fingerprint. Only a first write
                that is a hit is judged against its own notice, and its copy is
                the one that notice names (S3).
Order           A final record never leaves ahead of an earlier write of its
                fingerprint within one reset epoch.
Deadlock        From every state, a state where every write has its final
                record and acknowledge, every lane is free and every entry
                has retired is reachable (S2, R1, R2); no state is stuck.
Interlock       Pipeline model only: at most one notice and one acknowledge in
                L1 to L4, and the meta word that L4 writes is still the one
                that its operation read.
==============  ==============================================================

Where the RTL and the interface are silent we decided:

- Firmware sends the writes lost at ``rst_n`` (*Interface of the dedup
  byte-verify engine*, section Resets) again in their first order, drops
  copies not yet started and lets a started copy finish, to be drained. An
  acknowledge accepted but not yet applied counts as sent.
- Firmware acknowledges a MISMATCH only after its chunk has left, and stores
  a UNIQUE or MISMATCH chunk in either format.
- A copy of the right data may still give MISMATCH (a damaged copy), so both
  verdicts are drawn.
- ``rst_n`` acts on a clock edge, after its synchronizer. The pipeline model
  clears the table in one cycle rather than 64, since no port is ready during
  the clear.

The models leave out lane enables, the register port, chunk steering and
chunk drains, the pass-through path and ``m_out_``, decoding and the byte
compare, and more than one reset, so a UNIQUE write whose record has arrived
is never lost in them, and an acknowledge owed from two resets back is not
explored. The notice queue is never full at these sizes, and the
acknowledge intake holds 2. The tag pool is as large as the writes, so a
notice always finds a free tag, and the seen bits cover that pool rather than
256 tags. With one set, the pipeline model exercises the interlock's set
compare only in its same-set outcome. No notice issues there while any
acknowledge waits in the intake, so the notices' order bit changes nothing
in it. A waiter joining an ownerless entry (the full S1 case) needs 4
writes of one fingerprint, so only the message model reaches it. The
pipeline model has no data or copies, which the message model covers, and the
message model has no cycles, which the pipeline model covers.

Both models found one fault, which the reset rule of *Interface of the dedup
byte-verify engine*, section Resets, did not then foresee. An acknowledge
owed from before ``rst_n`` names only its entry, which the cleared table may
already have given to a new write. ``dve_fpt`` at 3fb275d dropped it only
when that entry was empty, and otherwise applied it to the new write's
entry. The message model's trace takes six steps: a miss of fingerprint A
gets a UNIQUE record in way 0, ``rst_n`` comes before its acknowledge, a new
write of A takes way 0 as owner, and the old acknowledge then lowers the
count from 1 to 0 and retires the entry while the new write is in flight. In
the pipeline model the old acknowledge is accepted a cycle after the new
notice, waits behind it in the interlock, and retires the entry one cycle
after the notice's write slot. A later write of A then takes a second entry.
The ``stale_ack`` run of the testbench does this, and on 3fb275d it failed
with a UNIQUE record for a write whose fingerprint was in flight.

The fix is in ``dve_fpt`` and in the interface. The table sets a bit of
``tag_seen`` for the tag of every notice that it takes, and clears the
vector at ``rst_n``. An acknowledge whose tag is unseen is stale, like one
that names an empty entry: it is dropped and counted, and writes no meta
word. The interface now states that a write is in flight until its
acknowledge has been sent, so a tag whose acknowledge is owed is not reused
across a reset. Every acknowledge owed from before the reset then has an
unseen tag. Both models carry the same rule, and the ``stale_ack`` run passes
on the fixed RTL.

Results on the RTL of commit 79fb8d0, wall time on 4 threads including the
build of the verifier:

=================  =========  ==========  =====  ========================
Model              States     Rules       Time   Result
=================  =========  ==========  =====  ========================
Messages, no tag   80,304     189,567     1 s    Fails: stale acknowledge
Pipeline, no tag   63,203     5,229,543   13 s   Fails: stale acknowledge
Messages           8,308,682  27,532,216  168 s  No error
Pipeline           196,700    18,898,529  174 s  No error
Bad input          372,572    941,773     5 s    Fails: owner invariant
=================  =========  ==========  =====  ========================

The first two rows drop the tag test from the model's acknowledge, as in the
RTL at 3fb275d, and are not part of ``make model``. The bad input is
``tests/cases/model_ownerless/`` (below). A failing run stops at its first
error, so its state count varies between runs. Two further changes were run
once, outside ``make model``, and failed as expected:

- With the tag test kept but a tag free while its acknowledge is owed, the
  message model applies the stale acknowledge again, so the tag rule of the
  interface is needed.
- An assertion that every notice the table takes has an unseen tag fails in
  both models, so tags are reused within one epoch at these sizes.

``tests/cases/model_ownerless/`` keeps a bad input, the message model without
the ownerless state of S1 (and with stale acknowledges dropped, as it was
first written), which ``make model`` must see fail on the owner invariant.
