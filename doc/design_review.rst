Design review
=============

Before design work the plan was reviewed by reviewers who had no part in the
plan and were given only the requirements and the plan. Each finding below came
with a failing case worked through the plan. A second set of cases (S1 to S5)
came later from a reading of the plan and the requirements. Every finding is
covered by a named bench run (``+test=NAME`` in ``designs/dve.json``) or a
flow run; the run's status stands in the README, and an item that does not
pass is listed in ``signoff/pending``.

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
       enters the two-beat output stage only when no pass-through beat waits
       or arrives next cycle, and beats leave the stage in order.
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

Routing room over the lanes and the designed clock trunk
--------------------------------------------------------

The change that gives the top M6 and M7 over the lanes, and the trunk that
replaces the stock clock tree at the top, were reviewed in the same way
before their long runs, from the requirements, the plan, the change and the
databases of the runs before it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With only M6 opened over the lanes, M5 and M7 stay blocked there, and
       they are the only vertical layers. No net can reach an M6 track over
       a lane except through the lane row's west end or a 0.48 um strip at
       the east edge (about 21 derated vertical tracks). Lane 2's chunk data
       pins at x = 235.6 to 247.8 um cannot be reached from an M6 wire over
       lane 1. The south's narrowest cut stays at 1,519 nets against at most
       1,437 usable tracks (1.06).
     - high
     - The lane's abstract drops its M7 block as well: its M7 supply pins
       block their own tracks, and V6 is blocked where its M6 and M7 straps
       cross. The top's power grid keeps its own M7 straps off the lanes.
     - South global route and the cut count on the south's placement
   * - F2
     - The plan's 300 ps insertion and 40 ps skew over both levels. The lane's
       own tree takes 213 to 257 ps at SS (44 ps of spread on its own), and
       its farthest pin lies 214 um from the clock pin, at least 40 ps of
       wire and a buffer away, so no top tree meets either target.
     - high
     - None in the top. Both targets stay listed with their measured figures;
       meeting them needs a shallower lane tree, which the frozen lane does
       not have.
     - ``clock_tree`` row in ``signoff/pending``
   * - F3
     - The root drove the three hubs and a clock gate over about 250 um of
       unbuffered wire: 99 ps of slew at TT at a hub's input, and nothing in
       the flow repairs trunk nets.
     - high
     - A spine buffer at the foot of the gap drives the hubs, and a hub more
       than 70 um from it gets a repeater halfway.
     - Tree stage slew report and sign-off electrical check
   * - F4
     - The pass-through has no spare stage: a beat accepted at edge 0 leaves
       at edge 4, and the last hop (``stage2`` to the output register) is
       237 um in the base and 263 um in the south, about twice the plan's.
     - medium
     - None needed while setup passes; the hop is timed at every corner, and
       the registers may be placed nearer the middle if it fails.
     - Sign-off setup in both outlines
   * - F5
     - The lane's global route had M7 at 10% and M6 at 5% of its use; with
       both taken away 7% of its wire moves to M2 to M5, and its clock moves
       to M4 and M5, which may lengthen its own insertion delay.
     - low
     - Judged at the lane's global route (0 overflow, 54.3% used) and its
       sign-off run.
     - Lane sign-off
   * - F6
     - Leaf clock nets of the channel taps cross the meta SRAMs (34 driver to
       sink connections over 6 um tall macros).
     - low
     - Registers beside the meta SRAMs, under the ways, count as band, so no
       region has registers on both sides of a meta SRAM; the tree stage
       reports every remaining crossing.
     - Tree stage crossing report

Lane clock tree and the balance between the levels
---------------------------------------------------

The lane's designed tree (specification, section Clocks, resets and test),
the removal of the tree builder's root buffer under each tap, the new
balance rule and the alignment of the lanes with the top's registers were
reviewed before their long runs by a reviewer with no part in the change,
given the requirements, the plan, the change, release 1.0's clock figures
over both levels and its census of closure cells (runs/census-release-1.0.txt),
and the databases of the lane's tree stage (commit 251bde4, on release 1.0's
placed lane). Figures were read in sessions with one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The balance and the tree report read a pin's early arrival in a
       session that had SS and FF loaded, so their "SS" midpoint mixed SS's
       late arrival with FF's early one. On ``u_rd.credits[0]_reg/CLK`` SS
       late is 228.4 ps, SS early 197.1 and FF early 118.7; the report's
       173.5 is (228.4 + 118.7) / 2. The lane read 152.6 to 173.6 ps and was
       187.8 to 212.8 ps at SS.
     - high
     - The tree stages load SS alone (``load_backend_stage`` takes its
       corners). The lane's tree stage then reads 180.6 to 203.6 ps at SS,
       spread 23.0 ps (commit 092f1a7).
     - Tree-stage report ``cts_tree.txt`` at both levels; ``clock-tree`` of
       ``checks/levels.mk`` on the final databases
   * - L2
     - The same mix left release 1.0's lanes early: the top's groups were
       balanced on the mixed figure and the lanes on their view's true SS
       midpoint. On release 1.0's top tree stage all groups lie within
       373.4 to 395.4 ps mixed, but at SS the top's groups are at 461.5 to
       485.1 ps and the lanes at 401.2 to 419.4, 42 to 84 ps early (the
       routed release read 55 ps, finding F2). Lane-to-top hold took 242
       hold buffers in the base and 377 in the south.
     - high
     - As L1: both sides are measured at SS alone.
     - ``clock-tree`` of ``checks/levels.mk``; the census's hold buffers
       between levels
   * - L3
     - Every lane port register is on the ungated tap, and the balance made
       it the latest group (199.4 to 212.8 ps at SS, lane mean 197.7), while
       the lane's port budgets count from a gated register. Inputs then took
       800 hold buffers at the tree stage (549 in release 1.0), and input
       setup read -33.1 ps on 38 endpoints (-29.5 on 12).
     - medium
     - The ungated taps aim at the earliest gated tap's mean and never pass
       it. At the tree stage the lane then reads +19.0 ps of setup and takes
       1,102 hold buffers (2,423 in release 1.0).
     - Lane tree-stage report; lane sign-off setup and hold
   * - L4
     - The balance's rounding guard used a step estimated from the group's
       change in arrival, and no round took a buffer out: in a trial at the
       top ``west`` went 11.8 ps past the target, lane 1 8.5 ps, and two
       groups stayed 10 ps early, so group means spanned 21.8 ps of the 40 ps
       skew. Once the target was measured again each round, groups that a
       chain took past it raised it in turn (348 to 417 ps in six rounds).
     - medium
     - Each chain's step is its own measured delay a buffer; a round adds or
       takes out buffers until each group is within half a buffer of its
       target; the target is the latest group without a chain. The trial
       then ends in three rounds at 347 ps, groups 330.4 to 363.9 ps.
     - Tree-stage report at the top
   * - L5
     - The ungated tap covered the band and the channel: its 487 registers
       spanned 0.5 to 78.5 um by 64.9 to 116.5 um, spread 13.4 ps at SS
       against 6.3 to 7.2 for the gated taps, and set the lane's latest
       register.
     - low
     - The ungated registers in the channel keep a tap of their own (a group
       joins another only below 5% of its clock's registers).
     - Lane tree-stage report
   * - L6
     - ``free_point`` could leave a point inside an SRAM that is flush with
       the core's edge: (3.0, 60.0) came back as (1.0, 60.0), inside the
       pending buffer. No trunk cell met it.
     - low
     - A point moves out only across an edge that lies inside the core, and
       the stage stops with an error if there is none.
     - Every tree stage

Cases worked that did not fail: the lane's clock pin load (9.4 to 10.7 fF at
SS against 9.50 in release 1.0) and pin slew (26 to 34 ps at TT, 38.0 at the
gate's clock pin, limit 60); clock OCV (late minus early in the lane 31.8 ps
at SS against 35.9); the SRAM clocks, 20 ps ahead of the lane's mean at SS,
with SRAM input hold +14.6 ps at FF after repair and 42 SRAM hold buffers
(222); scan shift hold after the reorder (53 shift hold buffers against 841
at release 1.0's tree stage); the top's root buffer removal (worst load slew
37.4 ps at TT); clock gate enable setup (+449 ps). The alignment in L2 and
the kept 100 ps of finding R8 with the new skew are estimates from release
1.0's tree stage; the routed run measures them.

Protocol model check
--------------------

The Murphi models of the table's messages and of its pipeline (specification,
section Protocol model check) were run on the frozen RTL before the long runs
of the fourth pass.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An acknowledge owed from before ``rst_n`` names only its set and way.
       The cleared table has given that entry to a new write of the same
       fingerprint, and the stale acknowledge lowers its count from 1 to 0
       and retires it while the new write is in flight. A later write of the
       fingerprint takes a second entry and gets UNIQUE. With a waiter on the
       entry the count would wrap to 255. Found by both Murphi models.
     - high
     - ``dve_fpt`` keeps a bit per tag (``tag_seen``), cleared by ``rst_n``
       and set for the tag of every notice that the table takes. An
       acknowledge whose tag is unseen is dropped and counted, like one that
       names an empty entry. The interface states that a tag whose
       acknowledge is owed is not reused, across a reset too.
     - ``stale_ack``: after ``rst_n`` a miss takes the way that an owed
       acknowledge names, and a second write of its fingerprint follows
       ahead of that acknowledge; ``make model``, both models with stale
       acknowledges and tag reuse
   * - M2
     - Section Table pipeline of the specification listed the pipeline's
       stalls but not the hold of notices at L0 while a UNIQUE record waits
       for the record port, which the RTL has (``ntc_hold`` from the record
       unit). The notice rate and latency worked out from that section
       missed a stall. Found while building the pipeline model.
     - low
     - The section states that no notice is issued while a UNIQUE record
       waits for the record port, because the record unit holds only one.
       No RTL change.
     - ``make model``: the pipeline model, whose only stalls are those of
       section Table pipeline

South outline: fingerprint ways in a column
-------------------------------------------

The south outline stands the fingerprint ways as a column along the west
edge (specification, section Floorplan). Before its long runs the change was
reviewed from the requirements, the plan, the change and the databases of
its tree stage (first arrangement: meta SRAMs in a column of their own at
the north edge above lane 0). Figures marked as read come from those
databases; the estimate in C1 is reasoning on them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Way 3's meta SRAM stood at y = 165.5 um and its fingerprint SRAM at
       y = 2.3 um. The table's decision path from ``meta[9]`` of way 3 went
       down to way 3's compare logic and back up: 296 um of a 379 um path in
       one cycle. Its slack at the tree stage at SS read +23.8 ps, against
       +83.9 ps for the same endpoint (``tag_seen[238]``) in the base; the
       base lost 39.6 ps from tree to sign-off, which here would give about
       -15.8 ps.
     - medium
     - Open. Two placements nearer the ways did not route: beside each way
       in mid-channel, a ten-round probe ended with 1,311 overflow (1,091
       vertical) at the two middle metas, which narrowed the channel's
       traffic to 7 um; with the metas of ways 2 and 3 at the channel's
       south end, the global route ended with 11 overflow after 50 extra
       rounds. The metas stay in one column at the north edge, where the
       global route ends with 0 overflow and setup +36.1 ps after its
       repair; sign-off's setup at SS judges the path. The floorplan check
       holds each meta within 50 um of its way and fails on ways 2 and 3
       (a listed miss).
     - South tree and global route stages' worst paths; south sign-off
       setup at SS
   * - C2
     - In the column, a clock gate whose registers lie in several regions
       stands at their centroid. The table pipeline's gate stood 72.5 um
       from hub 0 on an unbuffered wire, and its clock pin read 77.3 ps of
       slew at TT (base 35.1 ps) against the 60 ps limit. The repeater rule
       covered hubs only.
     - medium
     - A gate more than 70 um from the trunk gets a repeater halfway, as a
       hub does (``flow/dve/clock_trunk.tcl``). In the base every gate is
       within 36.8 um, so the base tree is unchanged. The patch stage sizes
       up a clock buffer whose pins read over 60 ps at TT.
     - Tree stage log; sign-off clocks check in the south outline
   * - C3
     - The floorplan check held the ways in facing pairs and utilization at
       50%; on the south's placed database it failed on 9 items, and CI ran
       it on the base only, so nothing held the south floorplan.
     - medium
     - The check takes the outline (``OUTLINE``): in the south, every way
       west of the lanes facing east, every meta SRAM east of the column
       within 50 um of its own way and facing west, utilization 55% within
       3 points. On the south's placed database it fails on the metas of
       ways 2 and 3 (C1).
       ``make -f checks/checks.mk check-floorplan-south`` runs it on the
       south's placed database.
     - Check cases: a column case that passes, one with the metas at the
       north edge and the row arrangement, which fail
   * - C4
     - The plan and the specification stated that in the south the north
       row and the west strip stay; the change edited only scripts.
     - low
     - Section Floorplan of the specification describes the column and its
       reason (probe figures). The departure from the plan stands with that
       reason.
     - Review of the specification against the floorplan script
   * - C5
     - With no west strip, the first pass-through hop crosses the column:
       pin to ``pass_data`` at most 95.2 um, of which 38.2 um over SRAM, where
       no buffer stands; later hops at most 185.2 and 222.4 um against the
       plan's one register every 130 um. Slack at the tree stage read at
       least +129.7 ps at every pass-through register.
     - low
     - None while setup passes; the 4-cycle bound is set by the frozen
       register count, not by placement.
     - South sign-off setup

The review also read, and found no fault in: 1,662 of 1,934 M6 tracks over
the column clear of the ways' straps within the west pins' span, against 625
pins, and 80 of 96 M5 tracks free in the 4.5 um gap; all 1,004 pins at their
base offsets, none on the south edge, the farthest west pin 125.0 um below
the north edge against 157.3 um; 0 tree connections over an SRAM; a VDD pad
centred over each way and 54 to 70 vias a net between M6 and M9 over each
way. The static drop with the ways at 5 mW each was not computed by the
review; sign-off's IR check computes it.
