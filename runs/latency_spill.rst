Completion latency of the spill case
====================================

The slice testbench's latency run measured 13 cycles against the 12 allowed
(run on 1a36c95, signoff bench check: "worst completion latency 13 cycles,
above 12"). Seven of twenty cases were a cycle over.

When a completing segment does not start on a 32-byte boundary and the
message ends in the half-cell that the segment's last beat spills into, the
last beat feeds two half-cells. The single write bus takes one a cycle, so
the last half-cell was handed over at t+5 and the piece was enqueued at t+6.

The storage half accepts no read of a queue entry before the cycle after
its ``enq_valid``, and its cell store forwards a write to a read accepted in
the hand-over cycle. The contract between the halves now lets the last
half-cell follow ``enq_valid`` by one cycle, and the framer sees the spill
half-cell's boundaries in the last beat's cycle, taking its cell then (it is
in the other bank group, so both takes fit). An assertion
(``spill_hand_over``) checks the one-cycle rule.

================  ==========================  ======================
RTL               complete_latency_cycles     enqueue after last beat
================  ==========================  ======================
1a36c95           13                          6 (spill), 5
0020759           12                          5
================  ==========================  ======================

The figure is exactly at the limit, so any added cycle on the path from the
seg port to the msg port fails it.
