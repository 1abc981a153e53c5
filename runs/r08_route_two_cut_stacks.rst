r08: detailed route with two-cut grid stacks
============================================

Commit 60d1152: the grid's M2-to-M9 stacks two cuts wide (cut pitch still
0.078 um), each SRAM clock pin on a tree buffer of its own, and global-route
repair with a slew and capacitance margin of 20% and a setup margin of 25 ps.
Rebuilt by ``make views`` from synthesis, 8 threads. The run was stopped in
its ECO stage once r07's layout checks had shown the V8 spacing and M7 width
errors of the grid, which needed the grid stage again (run r09).

.. code-block:: text

   cts: after repair, slow setup WNS -0.3 ps TNS -0.0 ns, hold WNS 15.3 ps
   cts: after repair, fast setup WNS 224.4 ps TNS 0.0 ns, hold WNS 3.8 ps
   route: global route, slow setup WNS -118.1 ps TNS -11.2 ns, hold WNS 20.5 ps
   route: after repair, slow setup WNS 2.7 ps TNS 0.0 ns, hold WNS 14.7 ps
   route: after repair, fast setup WNS 225.9 ps TNS 0.0 ns, hold WNS 0.2 ps
   route: overflow 0 after repair

   [INFO DRT-0199]   Number of violations = 12887.     (first pass, 5.6 min)
   [INFO DRT-0199]   Number of violations = 1312.
   [INFO DRT-0199]   Number of violations = 780.
   [INFO DRT-0199]   Number of violations = 29.
   [INFO DRT-0199]   Number of violations = 0.         (round 4)
   [INFO DRT-0267] cpu time = 02:42:48, elapsed time = 00:15:43, memory = 23202.33 (MB), peak = 27340.43 (MB)
   route: 0 routing violations
   route: detailed route, extracted, slow setup WNS -47.4 ps TNS -0.4 ns, hold WNS 10.2 ps
   route: detailed route, extracted, fast setup WNS 252.3 ps TNS 0.0 ns, hold WNS -6.0 ps

Against r06 (full-width stacks): 12,887 markers after the first pass instead
of 32,449, none after round 4 instead of 1,072 after round 10, and 16 minutes
of detailed routing instead of 58. Slew violations at SS after routing fell
from 160 pins to 2 (worst 331.9 ps against 320).

Left for the ECO: setup at SS on the register-read paths from the memory's
processing registers to ``u_registers.response_rdata`` (-47.4 ps), and hold at
FF into the SRAM write-data pins (-6.0 ps, ``u_memory.set1_test_even.u_macro/
wd_in[28]``): the SRAM clock pin now sits one buffer below the net that feeds
the leaf of its port registers, 32 ps later than those registers, against the
macro's 50 ps hold time.
