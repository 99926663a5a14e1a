Window wait proofs
==================

A fitted window must start within 479 cycles of its slot's first cycle, or
the scheduler expires the slot and the line is answered with ``overrun``.
The plan (Line buffer deadline) argues that no legal traffic gets there,
because at most three windows of other lanes wait ahead of a window. We tried
to prove that with SymbiYosys on the RTL, with the lanes and the back end
replaced by stated assumptions. ``scripts/wait_proof/run.sh`` holds every
case, and the figures below come from commit 3ddc8d9 on this machine.

What was proved
---------------

The back end's busy time does not depend on its data. ``run.sh backend``
compares ``lsp_fit_backend`` with its data inputs free against a 91-step
sequencer (``backend_control.sv``), and ``abc pdr`` proves in about a second
that ``busy`` is high for exactly 91 cycles after a start and ``res_valid``
comes in the 92nd. ``run.sh backend_bad`` makes the same comparison with a
90-step model and ends in a counterexample in 2 s, so the check can fail.
Both run in ``make ci``.

What was not decided
--------------------

``run.sh expire`` builds ``lsp_fit_scheduler``, ``lsp_fit_window``,
``lsp_fit_unpack`` and ``lsp_fit_array`` as in ``lsp_fit``, with the
91-step sequencer in place of the back end (``wait_check.sv``), and asserts
from reset that no slot ever expires. The assumptions are:

.. list-table::
   :header-rows: 1

   * - assumption
     - why it holds
   * - a fit offer never comes into a slot that is waiting
     - a lane offers only with its credit, which a fitted offer gets back at
       its window's start (interface specification, Partition ports, Offer)
   * - 4 to 32 word pairs in every offer
     - the window is ``clamp(WIN_LEN & ~15, 64, WINDOW_LIMIT)`` pixels, 16
       pixels a pair (interface specification, Fit window)
   * - each lane's next fit offer comes at least ``WAIT_SPACING`` cycles
       after its previous window started
     - reasoned, not proved (below)
   * - the back end as the 91-step sequencer
     - proved above
   * - the clock gates as buffers, every register on one clock
     - no register behind a clock gate is in the assertion's cone (read from
       Yosys's list of the registers left after optimization)

Any other input (answers without a fit, results, read data) is free.

.. list-table::
   :header-rows: 1

   * - case
     - engine
     - result
   * - ``expire``, ``WAIT_SPACING`` = 126
     - ``abc pdr``
     - ``TIMEOUT`` after 3,600 s, no verdict
   * - ``expire``, ``WAIT_SPACING`` = 12
     - ``abc pdr``
     - ``TIMEOUT`` after 3,602 s, no verdict
   * - ``bad``: ``WAIT_SPACING`` = 0, every window 32 pairs, no answer
       taken without a fit
     - ``abc bmc3``, depth 500
     - counterexample at step 482 in 3,172 s (``make
       wait-proof-test-expire``)

Other attempts on the same harness also ended without a verdict: the
bound of age 390 (``run.sh bound``, 2,400 s), ``abc`` with ``scorr`` and
``dc2`` ahead of ``pdr`` (undecided at frame 312 after 2,400 s), and a
``bmc3`` search for a wait past age 386 (``run.sh search``, depth 520,
frame 387 after 3,600 s, which proves nothing in any case). So no expiry
proof stands. ``make wait-proof`` ends in ``PROOF FAIL
expire: no verdict`` and is not part of ``make ci``. The two ``expire`` runs
ran side by side on one core each, beside the drc draws of the stamp run.

Where the plan's argument is short
----------------------------------

The scheduler starts a window only when the running window's last read has
been requested. A window therefore waits for the rest of the window that
runs when it arrives, as well as for the windows ahead of it in arrival
order. The ``bad`` case shows this. A lane that offers again at its own
window's start finds the other three lanes' full windows ahead, and waits
128 cycles for its own window and 384 for the others, so the slot expires
at step 482.

The plan's 386 cycles count three windows and leave out the running one.
That is right only while the running window has finished its reads, which
holds when each lane's next fit offer comes at least 126 cycles after its
previous window started (512 - 386, with the same offer delay for both
lines). A held line's window starts up to 115 + 386 = 501 cycles after its
last beat, so the lane's next line can be offered as little as 11 cycles
plus its own offer delay after that start. That line may then wait up to
the rest of the held line's window plus three windows, about 480 to 500
cycles, and an overrun there is not ruled out by the argument. Its reads are
safe in any case, because the line is offered within 24 cycles with the
credit back and an overrun stops the window at 480. The held line itself
keeps its bound of 497 cycles, since it is offered after its spot's earlier
result, more than 126 cycles after its lane's previous window started.
This paragraph is reasoning. No run found such a case, and none was
searched for.

With 4-pair windows the back end (92 cycles a window) is slower than the
reads (16 cycles), so a start can also wait for a free bank. No case was
found where that adds to the wait, but none was searched for either.
