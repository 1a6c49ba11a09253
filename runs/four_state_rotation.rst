Byte rotation read past its vector
==================================

The four-state run of the slice (``make four-state-slice``) failed on the
RTL of 17d8545: message bytes came out unknown where two writes share a
half-cell, and a segment with a 2^24-byte length prefix raised no protocol
error. The sign-off testbench passed on the same RTL in Verilator.

Cause
-----

The byte rotation before the tracker indexed the beat with
``8*(5'(lane) - seq[4:0])``. The cast covered ``lane`` alone, so the
difference was taken in 32 bits and went negative for every lane below
``seq[4:0]``. The language gives such a read an unknown value (0 in two
states); Verilator happens to cut the index to the vector's width, which
gave the intended rotation, and synthesis warned on the line (SV-276) that
another tool could build any value. Those lanes are the bytes carried into
the next half-cell, so every segment that does not start on a 32-byte
boundary lost its last ``seq[4:0]`` bytes of each beat. Through the length
bytes of one such segment the framer then lost the message chain, which hid
the protocol error.

Evidence: the four-state trace shows lanes 0 to 7 unknown at the rotation
output for a segment at sequence 1000, written under a full mask and
delivered as body bytes 19 to 26. With the rotation synthesized by Yosys
into gates, the slice testbench fails in Verilator too (virus: "body byte 2
is 00, expected fe").

Fix
---

The rotation is now a five-stage logarithmic shifter on ``seq[4:0]``
(0020759). The four-state run passes (861 cycles, 6 segments accepted, 1
dropped, 1 protocol error, 5 pieces), and so do all eleven runs of the
slice testbench, in Verilator and in four states.

Not checked: the other array reads that synthesis flags as possibly past
their end (in the queue and the reader) were read and judged in range for
legal pointers, and none gave an unknown after the fix; they were not traced
further.
