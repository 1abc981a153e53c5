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

Diagnosis so far: the shorts concentrate on M3, the first vertical routing
layer above the cells' pins, and the utilization after the tree and hold
repair is 56%. Their places were not read yet, so whether they gather in the
pin channels beside the SRAMs, over the power grid's via stacks or spread
over the centre band is open. That decides the fix (cell padding or a lower
placement density in the channels, or fewer via stacks under the M9 straps)
and is the next work.
