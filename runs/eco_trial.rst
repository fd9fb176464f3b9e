Incremental routing on the released database
=============================================

The hold ECO of the frozen flow runs inside the routing session, because on run route-d41-e's database a
session of its own had stopped the detailed router with DRT-1010 ("Unsupported non-orthogonal wire") when it
read the routed database back. Release 1.1 is an ECO on release 1.0's routed database, so the first stage of
``make eco`` is a trial that reads that database in a session of its own and routes two nets again
incrementally (``eco/trial_route.tcl``). The trial fails the stage unless the detailed router ends with no
violation and no error.

The start is release 1.0's final database, rebuilt from commit 5a06675 (the frozen flow and RTL of 4a9c829,
``make gds THREADS=10``).

Run eco-trial-a: plain read-back
--------------------------------

``TRIAL_MODE=plain``, 6 threads. The wiring of ``core_rst_n`` (which the patch buffers) and of ``in_merge[0]``
(a net of the merge) was removed, and ``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route`` laid them again. The router read every net of the database without DRT-1010 and converged in
two iterations:

.. code-block:: text

   Nets with a turn onto an extended point: 531
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   Trial nets routed again: 2, left without wiring: 0

Detailed routing took 4 min 23 s (2 min 17 s for the two iterations). The 13 violations of the first iteration
are the router's own, on the new wires, and the second cleared them.

The first line counts the nets whose wire turns onto a point with an extension. A public report on the detailed
router's reader names that pattern as a cause of DRT-1010 on wires that are not diagonal, so the trial counts
them first. Here they gave no error, and the plain read-back is what ``make eco`` uses.

Run eco-trial-b: read-back with those nets laid again
-----------------------------------------------------

``TRIAL_MODE=repair`` also removed the wiring of the 531 nets above. It was started beside eco-trial-a as the
second attempt and stopped once eco-trial-a had passed: after its first iterations it stood at 7 violations
(13, 324, 191, 88, 17, 7, 7). It was not needed and is not used.

The DEF-based scratch session that the closing notes of the sign-off tool describe for held wiring was not tried,
as the first attempt passed.
