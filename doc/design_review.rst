Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case worked through the plan. A second set of cases (S1 to S5)
came later from a reading of the plan and the requirements. Every finding is
covered by a named bench run (``+test=NAME`` in ``designs/dve.json``) or a
flow run; the run's status stands in the README and in ``tb/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four waiters of a miss hold every lane. A hit waits for a lane, and its
       copy, already on the copy stream, cannot be accepted. The waiters'
       copies queue behind it, so nothing frees.
     - high
     - Every copy is asked for by a STAGE record. A hit's record leaves only
       when it holds a lane. A copy for a tag that holds no lane is drained
       and counted, so the copy stream never waits.
     - ``waiters``: four waiters of a miss and a queued hit; every record
       comes out
   * - R2
     - The waiter list kept lane numbers of lanes freed at their verdict. A new
       write took such a lane, and the owner's acknowledge then promoted a
       write of another fingerprint.
     - high
     - The list holds only unreleased waiters, which hold their lanes until
       release. The meta word counts the writes not yet acknowledged, and
       the entry retires at zero.
     - ``waiters``: owner acknowledged after its lane is reused
   * - R3
     - Acknowledges wrote the table outside the lookup pipeline. A notice in
       L1 to L3 used stale state and joined a retired entry, and two users
       drove one single-port SRAM in one cycle.
     - high
     - ``dve_fpt`` alone drives the table SRAMs. Every kind of operation
       enters one pipeline, with a write slot and forwarding across kinds.
       Records carry the entry, which comes back with the acknowledge.
     - ``waiters``: acknowledge in the same cycles as a notice of the same
       fingerprint
   * - R4
     - The compare read the pending buffer while the fill wrote it, and the
       decode waited for the fill: 1,095 cycles a chunk, 274 per chunk at
       four lanes against 256.
     - high
     - Decode starts at the end of the load and the compare at the end of the
       fill. Lines decoded during the fill are read back from the history
       buffer.
     - ``workload``: FIGURE cycles_per_chunk
   * - R5
     - The history port budget counted one match read per 16 output bytes.
       An 8-byte match at a random alignment needs about two, which gives
       4.4 bytes a cycle and 302 cycles per chunk.
     - high
     - Once the fill has ended, match sources are read from the pending
       buffer, which holds the same bytes up to the first mismatch. The model
       counts accesses per match, line crossings included.
     - ``workload``, and the model's port-access count
   * - R6
     - The readout chain and the pass-through could not hold. A pass-through
       beat, or one cycle of ``m_out_tready`` low, lost or duplicated beats,
       and a presented readout beat could not be withdrawn.
     - medium
     - Lanes read out against credits from a FIFO at the output. The east
       buffer is sized to the round trip of ``m_out_tready``. A readout beat
       is presented only when no pass-through beat waits or arrives next
       cycle.
     - ``mismatch`` under back-pressure; ``misses`` with readouts competing
   * - R7
     - Choosing ``LANES`` by cell count could give 3, for which 256 cycles per
       chunk is out of reach, or 5, whose lanes are wider than the core.
     - medium
     - The throughput limit scales with the lane count that the capability
       register reports. Five lanes need narrower lanes or another row
       arrangement.
     - ``workload``: FIGURE lanes and cycles_per_chunk; first placed run
   * - R8
     - A lane boundary split of 400 + 600 ps used the whole period. A boundary
       path at its budgets failed by about 95 ps once uncertainty, skew and
       clock OCV were counted.
     - medium
     - The lane has 250 ps and the top 650 ps, and 100 ps is kept. The lane's
       constraints give its ports 750 ps of external delay.
     - Flat timing across both levels at SS and FF (first full pass)
   * - R9
     - The LZ4 block of an incompressible chunk is up to 4,128 bytes, which does
       not fit the 4,096-byte history buffer.
     - medium
     - A stored copy is at most 4096 bytes, and a chunk that does not compress
       is stored raw. A longer or malformed copy gives MISMATCH, with its
       cause counted.
     - ``copy_errors``
   * - R10
     - A waiter released behind a write stored as unique had no format or
       length for its copy, so the lane could not place or decode it.
     - high
     - Every copy carries its format and length in ``s_cpy_tuser``, constant
       through the copy.
     - ``waiters``: waiter behind a UNIQUE owner stored as LZ4
   * - R11
     - Gated registers missed the synchronous reset: a counter with no events
       kept its count, held pass-through beats left after the reset, and
       gates with unknown enables left registers unknown.
     - high
     - Each gate's enable includes the domain's synchronized reset, and the
       registers that form the enables are reset.
     - ``reset_main`` and ``reset_reg``: counters and output stages checked
       after each reset alone
   * - R12
     - Chunks had no tag. After a reset of the main domain alone, the tail of
       an old chunk was paired with a new notice and stored under the wrong
       write.
     - high
     - ``s_chk_tid`` carries the tag. A chunk is matched to a notice by tag,
       and an unmatched chunk is drained and counted.
     - ``reset_main`` with chunks in flight across ``rst_n``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A owns an entry, and B and C wait. A's acknowledge releases both and B
       becomes the owner. B's acknowledge comes first and finds no waiters,
       while C keeps the count at 1. D then joins the list, and since only
       an owner's acknowledge releases waiters, D waits for ever and holds a
       lane.
     - high
     - An owner's acknowledge that finds no waiters leaves the entry
       ownerless. The next acknowledge of an ownerless entry acts as the
       owner's, so C's acknowledge releases D against C's address.
     - ``waiters``: ownerless entry
   * - S2
     - W finds entry E in flight but cannot join the list while every lane is
       busy. The owner's acknowledge then retires E. When a lane frees, W is
       appended to a retired or reused entry and is never released, or is
       verified against another fingerprint's copy.
     - high
     - A notice that needs a lane or a way and cannot have one changes
       nothing in the table and is retried. Each retry is a fresh lookup and
       its allocate or append, as one operation of the table pipeline.
     - ``waiters``: write waiting for a lane while its entry retires
   * - S3
     - B, a miss of the same data as the miss A, waits and is released against
       A's copy, committed as LZ4. The copy's format disagrees with B's own
       notice (lz4 = 0), so B gets a false MISMATCH.
     - high
     - Only a first write that is a hit has its copy checked against its own
       notice. A released waiter's copy is judged by ``s_cpy_tuser`` alone.
     - ``waiters``: released miss with an LZ4 copy
   * - S4
     - After a reset of the main domain alone, the tail of a chunk has no
       routed notice. Waiting for one can hang a source that sends the next
       notice only after the chunk ends; draining whenever no routed notice
       matches discards a chunk whose notice is held by a full set.
     - medium
     - The chunk's tag is compared with the oldest accepted notice whose chunk
       has not started, routed or not. It is held if they agree and drained
       if they differ or no such notice exists.
     - ``reset_main``; ``random`` with full sets
   * - S5
     - ``rst_n`` falls at an arbitrary time. The synchronizer's output, used as
       a synchronous reset and in clock-gate enables, changes at an untimed
       moment, so flops see the reset on different edges or go metastable,
       and a gate can emit a short pulse.
     - medium
     - The synchronizer's output passes through two plain flops before any use,
       so assertion also reaches the logic on a clock edge and every path
       from it is timed.
     - Sign-off crossings check (reset scheme) and setup and hold timing from
       the reset stages; ``reset_main``
