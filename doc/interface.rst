Interface of the dedup byte-verify engine
=========================================

The engine (``dve``) proves a written 4 KB chunk byte-identical to a stored
copy before firmware commits a reference to that copy. It sits on one write
path of the array controller, between the fingerprint front end (west) and
the write path (east), with a register port on its own clock (north).

This document gives everything that can be seen at the ports and registers.
It is the reference for the testbench and for the transaction model in
``model/``. Numbers given here are given once; other documents refer to them.

Clocks and resets
-----------------

=============  =====  ==========================================================
Port           Dir    Description
=============  =====  ==========================================================
clk            in     Main clock, 1.0 GHz in functional mode
rst_n          in     Main-domain reset, active low, asynchronous at the pin
reg_clk        in     Register-port clock, 200 MHz, asynchronous to ``clk``
reg_rst_n      in     Register-domain reset, active low, asynchronous at the pin
scan_en        in     Scan shift enable (0 in functional mode)
test_mode      in     Test mode (0 in functional mode)
scan_in[N-1:0] in     Scan chain inputs
scan_out[N-1:0] out   Scan chain outputs
=============  =====  ==========================================================

``N`` is ``TOP_CHAINS + LANES * LANE_CHAINS`` (see the specification).
Every other port is synchronous to ``clk`` except the ``reg_`` port, which is
synchronous to ``reg_clk``. All valid/ready ports follow the AXI4-Stream rule:
a transfer happens in a cycle where both valid and ready are high, and a
source never withdraws valid or changes its payload before the transfer.

Both resets are asynchronous at the pins. Each passes a synchronizer and two
further stages, so that assertion and release both reach the logic on a
clock edge. Assertion takes effect on the second edge of the domain's clock
after the pin falls (the third when the pin falls just before an edge), and
release on the fourth or fifth edge after it rises, because the pin is
asynchronous. The engine must be given at
least 8 cycles of its clock with the reset low.

Ports
-----

West edge, notices (``s_ntc_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  =====================================================
Signal          Dir   Meaning
==============  ====  =====================================================
s_ntc_valid     in    Notice offered
s_ntc_ready     out   Notice accepted
s_ntc_tag[7:0]  in    Write tag, unique among writes in flight
s_ntc_fp[255:0] in    Fingerprint of the chunk
s_ntc_hit       in    1: the dedup index holds this fingerprint
s_ntc_lz4       in    Stored copy format for a hit: 1 LZ4 block, 0 raw
s_ntc_ref[35:0] in    Reference (stored copy address) for a hit
s_ntc_len[12:0] in    Stored copy length in bytes for a hit (1 to 4096)
==============  ====  =====================================================

``s_ntc_lz4``, ``s_ntc_ref`` and ``s_ntc_len`` are ignored for a miss. A write
is in flight from its notice until its acknowledge has been sent, so a tag
whose acknowledge is still owed is not reused, across a reset of the main
domain too. The tag of a write lost at ``rst_n`` is not reused while beats of
its chunk or copy are still to come.
A notice must be accepted at least 4 cycles before the first beat of its
chunk is offered. The notice queue holds 4 notices.

West edge, chunks (``s_chk_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ==================================================
Signal             Dir   Meaning
=================  ====  ==================================================
s_chk_tvalid       in    Beat offered
s_chk_tready       out   Beat accepted
s_chk_tdata[127:0] in    16 chunk bytes, byte 0 in bits 7:0
s_chk_tlast        in    Last beat of the chunk (beat 255)
s_chk_tid[7:0]     in    Tag of the write, equal on every beat of a chunk
=================  ====  ==================================================

A chunk is exactly 4096 bytes in 256 beats, in the order of its notices.

West edge, stored copies (``s_cpy_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ==================================================
Signal             Dir   Meaning
=================  ====  ==================================================
s_cpy_tvalid       in    Beat offered
s_cpy_tready       out   Beat accepted
s_cpy_tdata[127:0] in    16 copy bytes, byte 0 in bits 7:0
s_cpy_tkeep[15:0]  in    Valid bytes; all ones but on the last beat, where
                         the valid bytes are the lowest ones, at least one
s_cpy_tlast        in    Last beat of the copy
s_cpy_tid[7:0]     in    Tag of the write that the copy is for
s_cpy_tuser[13:0]  in    {lz4, len[12:0]}: format and length of the copy,
                         constant through the copy
=================  ====  ==================================================

Firmware sends a copy only in answer to a STAGE record, in the order of the
STAGE records, with the record's tag in ``s_cpy_tid``. The copy stream is
never held for a lane: ``s_cpy_tready`` is low only while the main domain is
in reset or clearing its table, and for at most 2 cycles after a copy's last
beat.

East edge, output stream (``m_out_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ==================================================
Signal             Dir   Meaning
=================  ====  ==================================================
m_out_tvalid       out   Beat offered
m_out_tready       in    Beat accepted
m_out_tdata[127:0] out   16 chunk bytes
m_out_tlast        out   Last beat of the chunk
m_out_tid[7:0]     out   Tag of the write
m_out_tuser        out   0: passed through (UNIQUE), 1: mismatched chunk
=================  ====  ==================================================

Each chunk leaves as 256 beats in order. Beats of a passed-through chunk and
of a mismatched chunk can interleave, and are told apart by ``m_out_tid``.
Two mismatched chunks never interleave.

East edge, verdict records (``m_vrd_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ==================================================
Signal             Dir   Meaning
=================  ====  ==================================================
m_vrd_valid        out   Record offered
m_vrd_ready        in    Record accepted
m_vrd_tag[7:0]     out   Tag of the write
m_vrd_kind[1:0]    out   0 STAGE, 1 MATCH, 2 UNIQUE, 3 MISMATCH
m_vrd_entry[7:0]   out   Table entry of the write: {set[5:0], way[1:0]}
m_vrd_ref[35:0]    out   STAGE: address of the copy to send; MATCH: the
                         reference to commit; UNIQUE, MISMATCH: 0
=================  ====  ==================================================

East edge, commit acknowledge (``s_ack_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ==================================================
Signal             Dir   Meaning
=================  ====  ==================================================
s_ack_valid        in    Acknowledge offered
s_ack_ready        out   Acknowledge accepted
s_ack_tag[7:0]     in    Tag of the acknowledged write
s_ack_entry[7:0]   in    Entry from the write's final record
s_ack_ref[35:0]    in    Address where the write was committed
=================  ====  ==================================================

For a MATCH, ``s_ack_ref`` is the record's reference; for UNIQUE and
MISMATCH it is the new address where the chunk was stored. Every final record
is acknowledged exactly once, after the record, and no other acknowledge is
sent.

North edge, register port (``reg_``, on ``reg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ==================================================
Signal             Dir   Meaning
=================  ====  ==================================================
reg_req            in    Access request, high for one cycle
reg_we             in    1 write, 0 read; valid with ``reg_req``
reg_addr[7:0]      in    Byte address of a 32-bit register; valid with req
reg_wdata[31:0]    in    Write data; valid with ``reg_req``
reg_ack            out   Access done, high for one cycle
reg_rdata[31:0]    out   Read data, valid while ``reg_ack`` is high
=================  ====  ==================================================

``reg_ack`` rises 1 to 3 cycles after ``reg_req``. A new request may be made
in the cycle after ``reg_ack``. Requests made while the register domain is in
reset, or while a previous request is unanswered, are ignored. The register
domain is in reset from the second rising edge of ``reg_clk`` after
``reg_rst_n`` falls (the third when it falls just before an edge) until the
fourth or fifth after it rises. A request
sampled on the first edge after the fall, or on the sixth edge after the rise
or later, is answered. One sampled from the third edge after the fall to the
fourth after the rise is ignored.

Processing a write
------------------

Every write has a notice and a chunk with the same tag. The engine keeps an
in-flight table of fingerprints of 64 sets (set = ``fp[5:0]``) by 4 ways. An
entry holds one fingerprint, its current owner's tag, a waiter list and the
count of its writes that are not yet acknowledged. Notices are routed in the
order in which they were accepted. Routing a notice looks the fingerprint up
and acts on the result in one indivisible table operation:

=========================  =============================================
Result of the lookup       Action
=========================  =============================================
Not in flight, miss        Allocate an entry (owner: this write, count 1).
                           Pass the chunk through. UNIQUE record.
Not in flight, hit         Allocate an entry (owner: this write, count 1).
                           Take a lane. STAGE record with the notice's
                           reference. The copy is checked against the
                           notice's format and length.
In flight, hit or miss     Take a lane, add 1 to the entry's count and join
                           its waiter list. No record until release.
Not in flight, set full    Retry later (the notice waits).
Needs a lane, none free    Retry later (the notice waits).
=========================  =============================================

A waiting notice holds back the notices behind it. A retried notice is
looked up afresh, so a write that waited for a lane or for a free way can
become a first write if the entry retired meanwhile.

A lane is free when it is enabled (register ``LANE_EN``) and holds no write.
Of several free lanes the lowest numbered is taken.

The chunk of a lane-held write is stored in its lane; its copy is stored,
decoded when it is an LZ4 block, and compared byte for byte. The final record
is MATCH with the reference when the copy decodes to exactly the chunk,
otherwise MISMATCH, and the chunk then leaves on ``m_out_`` with
``m_out_tuser`` = 1. A MISMATCH has one of these causes, counted in the first
that applies, in this order:

==========  ===========================================================
Cause       Condition
==========  ===========================================================
FORMAT      A first write's copy, whose ``tuser`` format or length
            differs from its notice
LENGTH      The bytes delivered (beats and ``tkeep`` through ``tlast``)
            differ from ``tuser`` length, the length is 0 or above 4096,
            or a raw copy is not 4096 bytes
LZ4         The LZ4 block is malformed, decodes to other than exactly 4096
            bytes within its length, or does not decode in place (output
            overtaking unread input by more than the 64-byte window)
DATA        The decoded or raw copy differs from the chunk in some byte
==========  ===========================================================

The LZ4 block format is the public one (token, literal length, literals,
little-endian 16-bit offset, match length of at least 4). A match whose
offset is 0 or reaches before byte 0 of the output is malformed.

Commit acknowledge and waiters
------------------------------

Each acknowledge lowers its entry's count by one. The entry retires when the
count reaches zero. An acknowledge that finds its entry empty is dropped and
counted (``ACK_STALE``).

An entry is *owned* while its owner's final record is not yet acknowledged.
The owner's acknowledge releases every write on the waiter list against the
acknowledged address: each released write gets a STAGE record with
``m_vrd_ref`` = ``s_ack_ref``, and leaves the list. The oldest released write
becomes the owner. If the list is empty the entry becomes *ownerless*. While
an entry is ownerless, the next acknowledge of any of its writes acts as an
owner's acknowledge. A released write's copy is judged by its ``tuser``
format and length alone, never against its own notice.

Final records (MATCH, UNIQUE, MISMATCH) of one fingerprint leave in the order
in which their notices were accepted. Records of different fingerprints,
STAGE records against final records, and the STAGE records of one release
among themselves may leave in any order.

Meeting on one resource
-----------------------

==================================  ==========================================
Case                                Outcome
==================================  ==========================================
Two writes, one fingerprint         The second waits behind the first, as
                                    above; verdicts leave in arrival order.
Acknowledge and notice of one       Operations enter the table pipeline one
fingerprint in the same cycle       a cycle, the acknowledge first. The
                                    notice sees the acknowledge's result.
Two fingerprints in one set         Independent. A fifth fingerprint in a
                                    set waits for a way.
One tag on a copy that no lane      The copy is drained through ``tlast``
holds                               and counted (``COPY_DRAIN``).
A chunk whose tag is not that of    The chunk is drained through ``tlast``
the oldest accepted notice, or      and counted (``CHUNK_DRAIN``). It may
with no accepted notice             wait until the oldest notice is routed.
                                    A chunk whose tag matches is held until
                                    its notice is routed. Of a hit's chunk,
                                    the first two beats may be taken before.
Output port, pass-through and a     A mismatched chunk's beat enters the
mismatched chunk                    two-beat output stage only in a cycle
                                    where no pass-through beat waits or
                                    arrives next. Beats leave the stage in
                                    order.
Verdict port, several records       Any order within the rule on final
                                    records; none is lost while
                                    ``m_vrd_ready`` is low.
Lane disabled while busy            It finishes its write and takes no new
                                    one.
All lanes disabled                  Notices that need a lane wait; misses of
                                    fingerprints not in flight still pass.
==================================  ==========================================

A pass-through beat accepted on ``s_chk_`` leaves on ``m_out_`` at most 4
cycles later if ``m_out_tready`` has not been low since the last cycle in
which the engine held no pass-through beat.

Resets
------

============================  =================================================
Event                         Outcome
============================  =================================================
``rst_n`` alone               All main-domain state is cleared: notices,
                              table, lanes, queues, counters. A write is lost
                              when its final record has not arrived, or when
                              its chunk was to leave on ``m_out_`` (UNIQUE or
                              MISMATCH) and has not left in full. Firmware
                              sends lost writes again. The acknowledges of
                              other writes may still be sent. The table is
                              then cleared over 64 cycles; ``s_ntc_ready``,
                              ``s_chk_tready``, ``s_cpy_tready`` and
                              ``s_ack_ready`` stay low until it ends.
                              ``m_out_tvalid`` and ``m_vrd_valid`` are low.
                              Chunk and copy beats that follow are drained,
                              and each cut chunk or copy counts once in
                              ``CHUNK_DRAIN`` or ``COPY_DRAIN``.
                              Acknowledges owed from before the reset are
                              dropped and counted: those that name a cleared
                              entry, and those whose tag no notice has carried
                              since the reset, which may name an entry that a
                              new write has since taken. ``LANE_EN`` is kept.
``reg_rst_n`` alone           ``LANE_EN`` returns to all ones and the
                              register port is idle. Traffic continues; the
                              counters are kept.
First cycle after a reset     A request on any port is handled normally once
ends                          its ready is high, and on the register port
                              once its domain is out of reset (section North
                              edge, register port).
============================  =================================================

Registers
---------

Addresses are byte addresses of 32-bit registers. Unlisted addresses read 0
and ignore writes.

=======  ============  ====  =================================================
Address  Name          Type  Contents
=======  ============  ====  =================================================
0x00     CAP           RO    [7:0] LANES, [15:8] ways (4), [23:16] sets (64)
0x04     LANE_EN       RW    [LANES-1:0] lane enables, reset all ones. Bits
                             above ``LANES``-1 read 0 and ignore writes
0x08     SNAP          RW    Write bit 0 = 1: take a snapshot of the counters.
                             Read bit 0: snapshot in progress
0x40     NOTICES       RO    Notices accepted
0x44     HITS          RO    Notices with ``s_ntc_hit`` = 1, counted at
                             acceptance, like ``NOTICES``
0x48     WAITERS       RO    Writes that joined a waiter list
0x4C     MATCHES       RO    MATCH records
0x50     UNIQUES       RO    UNIQUE records
0x54     MISMATCHES    RO    MISMATCH records
0x58     CAUSE_FORMAT  RO    MISMATCH with cause FORMAT
0x5C     CAUSE_LENGTH  RO    MISMATCH with cause LENGTH
0x60     CAUSE_LZ4     RO    MISMATCH with cause LZ4
0x64     CAUSE_DATA    RO    MISMATCH with cause DATA
0x68     CHUNK_DRAIN   RO    Chunks drained
0x6C     COPY_DRAIN    RO    Copies drained
0x70     ACKS          RO    Acknowledges accepted
0x74     ACK_STALE     RO    Acknowledges dropped
0x78     NO_LANE       RO    Cycles a notice waited for a lane. A notice
                             whose set is full and that also needs a lane,
                             with none free, counts in ``SET_FULL`` alone
0x7C     SET_FULL      RO    Cycles a notice waited for a free way
=======  ============  ====  =================================================

The counters count in the main domain, wrap at 2^32 and are cleared by
``rst_n``. A read returns the value of the last snapshot, and a counter reads
0 until the first snapshot after ``reg_rst_n``. A snapshot is taken
within 16 ``reg_clk`` cycles of the write to ``SNAP``; software polls bit 0
until it reads 0. Writing ``SNAP`` while bit 0 is 1 has no effect. A snapshot
that meets a reset of either domain completes or is abandoned, and bit 0
reads 0 within 16 ``reg_clk`` cycles of the reset ending.

A change to ``LANE_EN`` takes effect at the next routing of a notice,
at most 8 ``clk`` cycles after the write's ``reg_ack``.
