r14: ECO route with the new nets guided
=======================================

Run r13's new nets were left unrouted because the incremental global route
gave them no guide (runs/r13_eco.rst). Commit 516e77d makes each new net again
with its pins inside the route's own session. ``make eco-views
ECO_RELEASE=<r12's build/flow>`` then reran the edit, place and route stages
on the same inputs as r13.

The global route now guides every touched net, and the detailed route works
on the new nets for the first time:

.. code-block:: text

   eco: 1603 nets to route again
   eco: 1189 new nets made again for the router, 0 touched nets without a guide
   [INFO DRT-0199]   Number of violations = 3801.     (0th iteration)
   [INFO DRT-0199]   Number of violations = 600.      (1st iteration)
   [ERROR DRT-1231] Pin u_transform.difference_re\[21\]$_DFF_P_/SE does not have access point
   flow: eco-route failed

The pin is the scan enable of a start flop, and the router stopped with it in
its second iteration, 34 minutes into the stage. r13 never reached this point,
since its detailed route had no new net to route. (Corrected after run r15:
this record first said that the pin's scan-enable leaf net had gained new
pins from the ECO's flops. It had not: the net, ``net1076``, has 14 pins, none
of them a new cell's, and it kept its release wire, so it was not one of the
nets routed again. runs/r15_release_rebuild.rst gives the check.)

Fix: the route step reads the router's log, takes the wires off the net of
each pin that DRT-1231 names and routes again, at most three times (the same
remedy that the sign-off's closing notes give for this message). The stage
was started again with the fix when the session ended, and its result is not
known. Nothing after the route (the swap rounds, finish, views, sign-off) has
run on a routed ECO database yet.

.. list-table::
   :header-rows: 1

   * - step
     - r13
     - r14
   * - new nets with a guide after the global route
     - 0 of 1,189
     - 1,189 of 1,189
   * - detailed route
     - 0 violations, new nets unrouted
     - stopped in the 2nd iteration (DRT-1231), 600 violations left after the 1st
   * - stage time
     - 2,870 s
     - 2,070 s to the stop
