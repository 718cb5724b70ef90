Throughput at three lanes
=========================

The limit is ``cycles_per_chunk * min(16, 5 * LANES) / 4096 <= 1``, which at
three lanes is 273.1 cycles per chunk. Each figure below is the testbench's
workload run (``+test=workload``, FIGURE cycles_per_chunk) at the commit
named.

==========  =========================================================  ======  ======
Commit      Change                                                     3 lanes  4 lanes
==========  =========================================================  ======  ======
f9aae3c     First lane                                                 369.4   283.0
a7c0e1e     Parser and copy engine retimed for placed slack            410     n/a
c47e2b3     Far-source line used in the cycle its read data arrives    324.5   257.3
ab56f25     Two parser cycles a sequence                               307.6   n/a
eb46665     Four-entry operation queue, prefetch for two far matches   277.4   n/a
85e3959     Decode follows the load from its first line                275.4   256.2
b758bcd     Hold register for lines compared after the fill            270.3   255.9
c6950a5     Lane free again after its MATCH record is granted          269.4   255.9
==========  =========================================================  ======  ======

Cause and fix
-------------

The first lane took about 1,100 cycles a write on the model's workload, while
three lanes need about 800. A trace of the lanes in the workload run showed,
in order of size: far-match sources waiting for their line (about 350 cycles
a write), the decode waiting for the end of the load (about 125), the limit of
two operations a cycle (about 110), and, once the fill had ended, the pending
port busy 94% of the time because inline compares took it in the same cycles
as line writes, so match-source reads waited. Each fix above took one cause
away. The timing retime at a7c0e1e cost throughput at first, and c47e2b3 won
it back.

What is left at c6950a5, per write of about 790 cycles: about 125 cycles of
load, about 110 lost to the two-operation limit, 16 to short-offset matches,
about 38 to far sources and about 8 at the tail.

Open
----

The margin is 1.4% and rests on the model's workload mix. A third operation a
cycle is the next step if the mix changes.
