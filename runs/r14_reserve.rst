Reserve progress (R14)
======================

R14 of the design review found that the reserve of ten cells did not
guarantee progress. A resend that needs more cells than the reserve was
dropped for cells every time it came back, and while the grant was held
the in-order data of every other connection was refused. It was high
severity and open at the RTL freeze, and it is the reason for the RTL
change under the freeze.

Cause and fix
-------------

Two faults added up. A granted segment was judged whole: it took the cells
it needed or it was dropped with cause 2, so a segment of more cells than
the reserve could never pass. And a piece's last, partly used cell stayed
lent to the connection after the piece left, so each message through the
reserve kept one reserve cell, and the count of free reserve cells fell
until nothing fitted.

The fix is in the slice ingress (segment engine and descriptor builder),
the reference model and the specification (Slice ingress notes, section
Reserve; Interface, section Free cells):

- An in-order segment that does not fit without the reserve, while the
  grant is free or its own, spends three more cycles in S3. It is cut back
  to its piece end (the prefix end while the prefix is incomplete) and to
  the first cell it needs in a bank group with no free cell. The rest is
  reported as trimmed. Only a segment with nothing left is dropped with
  cause 2.
- Every cell taken on the reserve is marked. The grant ends in the cycle
  after the holder's segment finishes with no marked cell held, or on a
  close or protocol error.
- A piece's last cell is freed with the piece when the in-order point
  reaches the piece boundary and no byte of island 0 lies in that cell.
- A spill slot is held back until its write, so the reserve count cannot
  include a slot that is still being filled.

The first version of the cut took two cycles and placed the slice at
-58.4 ps WNS (run S13, placement only). The cut, the grant's end and the
held spill slot were taken off the working stage's longest paths, with the
cut in three cycles, and the slice closed again (run S14).

Bench
-----

The slice bench's drops run has both cases of the finding, with the bench
resending as the offload engine does after every report, and a third case
for a holder whose sender stops. These runs were built with Verilator 5.046
(``--timing --assert``), outside sign-off. The pre-fix RTL is that of
``1d939b9``, run with the bench of this record's commit.

=====================================  ==========================  ==========================
case                                   RTL of ``1d939b9``          RTL with the fix
=====================================  ==========================  ==========================
case 1: 251 holders, one 1,024-byte    hang: 0 of 251 in order,    251 of 251 in order, 753
resend                                 the resend dropped with     pieces in 10,148 cycles,
                                       cause 2 each time           259 segments trimmed
case 2: ten 45-byte messages through   9 of 10 delivered in 2,000  10 of 10 in 260 cycles,
the reserve                            cycles, the tenth dropped   then the 200 held messages
                                       with cause 2                in 2,276 cycles
holder's sender stops                  grant kept, close releases  grant kept while a marked
                                                                   cell is held, released by
                                                                   the close, piece out in 61
                                                                   cycles
drops run, seed 1                      BENCH FAIL, 4 errors        BENCH PASS, 0 errors
=====================================  ==========================  ==========================

Every run of the slice bench passes with the fix for seeds 1, 2 and 3, and
sign-off's bench check passes 14 of 14 items (record run of this commit).

Message model
-------------

The message-level Murphi model has the new rules, and variants that differ
only in their constants (Protocol model notes, message model). The
full-pool variant holds every unreserved cell at the start, so that only
the reserve is free, and contains both cases. ``make model`` runs the
fixed rules, ``make model-before-r14`` the rules from before the fix, and
the latter passes only if each variant fails on the liveness property
"traffic finishes" and on nothing else (4 threads each):

====================  ===========  ==========  ===============================
variant               states       seconds     result
====================  ===========  ==========  ===============================
base                  1,364,406    341 to 355  no error, every cover reached
full pool             111,280      14 to 15    no error
case 1, new rules     1,464        under 1     no error
case 2, new rules     156,316      15 to 16    no error
case 1, old rules     1            under 1     liveness violated
case 2, old rules     14,315       2 to 3      liveness violated
====================  ===========  ==========  ===============================

In case 1 with the old rules, each connection's resend needs three cells
of a group that has two free, and both are dropped with the report
unchanged for ever. In case 2, two connections take the reserve in turn
and each queues its piece with its last cell of group 1 still lent, until
group 1 is full and the cell that the others need is never free again.

The model leaves out the grant's end on a protocol error, the one-cycle
lag before the grant ends, the three cycles of the cut and the spill
slot's half cell.

Timing and size
---------------

==========================  ================  ================
figure                      S11 (frozen)      S14 (fix)
==========================  ================  ================
synthesized cells           67,766            69,245
placement WNS               see S11 record    -30.9 ps
routed setup / hold         +9.9 / +13.7 ps   +20.8 / +12.4 ps
utilization                 53.1%             53%
router violations           0                 0
==========================  ================  ================

The outline is unchanged, 96.12 by 575.64 um.

Not checked here: the slice's gate-level bench and the whole sign-off run,
which the release record gives.
