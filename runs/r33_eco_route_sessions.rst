Run 33: the ECO's route in a new session after each stop
=========================================================

What was run
------------

``make eco NUM_CORES=8`` on a copy of run 30's build (commit be237ef with
``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_retry.tcl`` and the
Makefile of commit 79fab4b), so that only the eco stage ran again, on run
30's routed database and run 30's repair changes (8,748 commands). Beside
run 32's global route.

Why
---

Run 30's ECO route stopped twice on a pin without an access point
(DRT-1231). Each time the ECO removed that net's wire and called the
detailed router again in the same session. The second attempt began its
iteration 0 at 5,798 violations, the count at which the first had stopped,
and the third began at 6,469, the second's count at its stop. The third then
read 6,469 from iteration 4 to its last, iteration 64, and its report held
6,469 markers (3,109 shorts among them), while sign-off's routing check read
1 violation and LVS passed on the result. The router keeps the markers of a
stopped route, so the later attempts in one session count markers that no
longer stand and run to the iteration bound.

Now a stop writes the database with that net's wire removed
(``5_3_eco_retry.odb``), and the eco stage's recipe routes it in a new
OpenROAD session (``flow/eco_retry.tcl``), up to eight sessions in all.

Result
------

.. list-table::
   :header-rows: 1

   * - Session
     - Start, end
     - Stopped on
     - Router's count by iteration
   * - 1 (``eco.tcl``)
     - 02:19, 02:41
     - ``u_core1_port.main_request[40]/SI``
     - 5,798 at 80% of iteration 0
   * - 2 (``eco_retry.tcl``)
     - 02:41, 03:14
     - ``u_core3_port.rsp_data[32]/SI``
     - 7,493, 805, then the stop in iteration 2
   * - 3 (``eco_retry.tcl``)
     - 03:14, 03:55
     - none
     - 7,494, 808, 550, 16, 4, 4, 0

The stops fell on the same two pins as in run 30, at 8 threads as at 14.
Each later session began its iteration 0 at zero violations, and the last
one ended at 0 after iteration 6 and wrote ``5_route.odb`` with fill cells.
The stage took 96 minutes at 8 threads, against 75 at 14 threads in run 30;
the finish and sign-off were not run on this result.

Decision
--------

The ECO's route runs again in a new session after each stop (commit
79fab4b). The stops themselves remain: the two SI pins belong to untouched
flops 1.35 um and 4.86 um from the nearest changed cell, so removing the
wires of the changed cells' neighbours ahead of the route would not have
caught them, and that was not written.
