Pending-store overflow assertion in the bench build
===================================================

Each bank controller asserts ``overflow_check``: a write never finds its
pending store full (Storage half of the slice, Checks in the RTL). The
result of R15 in the design review recorded it as not enabled in the bench
build that sign-off runs, and so never seen to hold. We checked whether
that build evaluates it, and made it fail once on purpose.

What the build does
-------------------

Sign-off builds the slice bench with Verilator 5.046, ``--timing`` and
no ``--assert`` option, from the same RTL files as the design. Verilator
evaluates concurrent assertions without that option. A four-line module
with a property that fails after reset stopped with ``Assertion failed``
when built with the same options, so nothing has to be added to the RTL,
the bench or the build to turn the check on.

Broken copy
-----------

We exported commit ``1d939b9`` into a scratch folder and removed the
writer's stall in that copy of ``rsm_cell_store``, so that a write may be
handed over while a bank's three entries are in use:

.. code-block:: systemverilog

   -      wr_ready <= &room_next;
   +      wr_ready <= 1'b1;

Then ``signoff run signoff/rsm_slice.toml --only design,bench`` (4
threads) ran on the copy. Three runs fail on the assertion, and the other
eight pass:

::

   FAIL  bench        11 of 14 items passed, 242 s
     fail run/test=virus: %Error: rsm_bank_ctrl.sv:266: Assertion failed in
       rsm_slice_tb.dut.u_storage.u_cell_store.g_bank[6].u_bank_ctrl.overflow_check: 'assert' failed.
     fail run/test=reset: ... g_bank[1].u_bank_ctrl.overflow_check: 'assert' failed.
     fail run/test=review: ... g_bank[2].u_bank_ctrl.overflow_check: 'assert' failed.

In the review run the assertion fires at 4,125 ns on bank 2, while the
queue of the one-bank merge case fills with small writes to that bank, the
pattern that R15 describes.

Results
-------

=====================  ==============================  ===============================
RTL                    bench check                     ``overflow_check``
=====================  ==============================  ===============================
``1d939b9``            pass, 14 of 14 items            held in all eleven runs
writer stall removed   fail, 11 of 14 items            failed in virus, reset, review
=====================  ==============================  ===============================

The eleven runs of the clean check took 3.1 s together (0.04 to 0.56 s
each). The build takes about four minutes of the check's time in both.

The assertion therefore holds in every sign-off bench run of the committed
RTL, and R15's result can say so. It is a simulation check over the bench's
traffic, not a proof that the store never overflows. ``single_entry_check``
and the other assertions in the RTL are built the same way, but were not
made to fail here.
