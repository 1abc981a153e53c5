r06: detailed route, first attempts
===================================

Detailed routing started from the global route of r05 (no overflow, -5.9 ps
at SS after repair), with the router's default of up to 64 repair rounds and
8 threads.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32449.     (first pass, 11 min)
   [INFO DRT-0199]   Number of violations = 9877.      (round 1, 14 min)
   [INFO DRT-0199]   Number of violations = 9700.      (round 2, 11 min)
   [INFO DRT-0199]   Number of violations = 3652.      (round 3, 8 min)
   [INFO DRT-0199]   Number of violations = 2447.      (round 4, 5 min)

After round 3 the markers were almost all shorts on M3:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     M7
   Metal Spacing       12      4      0    299      0      0      0
   Short                0      6      1   3186      0      1      1
   eolKeepOut           0     39      0      8      0      9      0

In round 5 the run was stopped by the kernel's out-of-memory kill, at 26 GB,
while a second router session shared the machine:

.. code-block:: text

   Out of memory: Killed process 8130 (openroad.bin) total-vm:27218184kB, anon-rss:26297356kB

A restart at 12 threads was stopped the same way 13 minutes in. The route
stage now caps the repair at ten rounds, so that its time is bounded, and runs
alone on the machine. Markers left after the tenth round are reported by the
routing and drc checks of the sign-off run.

Third attempt: ten rounds, alone on the machine
-----------------------------------------------

With the cap of ten rounds (commit 557b67e) the route ran alone and ended in
57 minutes, at a peak of 30.2 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32449.     (first pass, 9 min)
   [INFO DRT-0199]   Number of violations = 9877.
   ...
   [INFO DRT-0199]   Number of violations = 1744.      (round 9)
   [INFO DRT-0199]   Number of violations = 1072.      (round 10)

   Viol/Layer          M1     M2     M3     M4
   EOL                  0      0      1      0
   Metal Spacing        0      0    130      0
   Recheck              2     26     14      1
   Short                0      0    896      0
   eolKeepOut           0      0      2      0

   route: detailed route, extracted, slow setup WNS -61.5 ps TNS -0.9 ns, hold WNS 21.4 ps
   route: detailed route, extracted, fast setup WNS 252.1 ps TNS 0.0 ns, hold WNS 2.4 ps

Diagnosis
---------

The router's report (``route_drc.rpt``) was read marker by marker. Every one
of the 896 shorts and 130 spacing markers on M3 is between a signal and VDD or
VSS, and every one lies within 3 um of the centre of an M9 strap pair
(408 within 1 um, 222 within 2 um, 372 within 3 um). The grid's stacks from
the M2 rails to the M9 straps were read from the database: each level filled
the strap, so a stack put a pad 1.578 x 0.028 um on M3 (and 1.5 um wide pads
on M5 and M7) at every rail, every 0.27 um. Under the 26 straps of 1.6 um that
walled off about 19% of the vertical tracks on M3, M5 and M7, and left the
cells under the straps almost no access from M3.

Fix (commit ee55ebb): the stacks are two cuts wide
(``add_pdn_connect -max_columns 2``), which makes the M3 pad 0.1 um wide. The
route that followed is run r08.
