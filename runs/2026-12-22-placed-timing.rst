Placed timing at SS
===================

The plan accepts the floorplan and RTL once placed timing at SS is within 5%
of the period (worst setup slack at least -50 ps), with scan flops, clock
gates, 5% OCV and the uncertainty in place. The rows are in the run table.

Lane
----

The first placed lane (f9aae3c) missed by 200 ps::

  -250.5 u_parse.parse_pos[8]_reg/QN -> u_parse.queue_len[1][10]_reg/D stages 30
  u_parse  139 failing endpoints, worst -250.5, 33 stages
  u_copy   596 failing endpoints, worst -216.8, 32 stages

The parser worked its window slot out of its read pointer every cycle (pointer,
slot modulo 5, a 5:1 line select, a byte select, the length decision, and back
into the pointer), and the copy engine worked out each operation's first-cycle
lanes and counts in the cycle that used them. The fixes, in order: the slot
kept in a register beside the pointer, the parser's outputs through a holding
register before the queue, first-cycle figures worked out when an operation
leaves the queue (a7c0e1e, -14.7 ps); then a one-hot ring over the window for
byte selects and hand-written one-hot states, because synthesis had recoded
the state register into a bit with a fanout of about 47 (ab56f25, -10.9 ps).
Later throughput changes moved the figure between -12.8 and +22.2 ps without
new failing paths. At eb322e0 the worst paths are three endpoints in the copy
engine's index update (18 stages)::

  -12.8 u_copy.exec_buffer[0]_reg/QN -> u_copy.exec_index[1][12]_reg/D stages 18

Top
---

The top met the bound from its first placed run at three lanes. One step
went the wrong way: two-entry port stages on ``m_out_`` and ``m_vrd_``
(a0bc38f) made the reset fan-out into the notice entries the worst path
(-56.4 ps), and taking the reset off payload registers that a valid flag
qualifies (bf957ee, about 6,800 loads) cured it. At eb322e0 the worst path is
the reset to ``s_ack_ready`` at +22.8 ps.

Not checked
-----------

Hold is not repaired before the clock tree, and the top's hold figure comes
through the placed lane's views, which carry an unbuffered clock. Only the
functional SDC is reported at placement; shift mode waits for the whole run.
