r07: sign-off groups and ECO trials on the first routed block
=============================================================

The routed block of r06 (1,072 router markers, full-width grid stacks) was
taken through the finish stage as it was (fill, GDS, netlist, SPEF, abstract,
Liberty views), without an ECO, in a folder of its own, and the layout,
timing and decks groups of the sign-off were run on it
(``signoff run ... -D layout=build/r06x --only placement,macros,grid,routing,
antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals``). The function and logic groups were not run in
this trial. The verdict was FAIL; the lines that decided the next run:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: VDD to VSS to _000344_ to _000604_
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 160 pins over; worst _124932_/A 0.4271 ns (at most 0.32), hold2579/Y 0.4259 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.06152 ns (at least 0), u_memory.proc_set_delay2$_DFF_P_/QN to u_registers.response_rdata[12]$_DFFE_PP_/D; 31 of 15263 endpoints miss, by 0.8619 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 77.154 ps (at most 60), u_memory.port_ce[0][1]$_DFF_P_/CLK; 57 of 7276 pins over
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 6 items passed
           fail rule/M3.W.1: 1 of 'Min. width of M3 : 18nm' at (191.57, 45.88) in soria_mdr
           fail rule/M7.W.2: 1412 of 'Max. horizontal width of M7 : 640nm' at (97.56, 46.98) ...
           fail rule/V8.S.1-2: 23923 of 'Min. spacing between V8 : 57.nm' at (97.44, 51.30) ...
   FAIL  routing      4 of 9 items passed
           fail rules/Short/M3: 896 ...
   figures: die_area_um2=31418 core_area_um2=30636 cell_area_um2=10332 power_mw=69.936 setup_slack_ns=-0.06152 hold_slack_ns=0.002431

Sign-off's setup and hold slack equal the flow's own figures after extraction
(-61.5 ps at SS, +2.4 ps at FF). The goals group failed here only because the
bench did not run in this trial.

Diagnosis and fixes
-------------------

- Routing and LVS: the M3 shorts of r06, cured in the grid (two-cut stacks).
- V8 spacing: the technology LEF gives V8 cuts of 40 nm at 57 nm spacing, so
  the stacks' cut pitch of 0.078 um breaks it wherever the stack passes V8.
  Both grids now use a cut pitch of 0.114 um (commit dc9134b), so that where a
  stack meets an M8 strap of its own net the two arrays share their V8 places.
- M7 width: the SRAM stacks still filled the strap, with M7 pads 1.5 um wide;
  they are now four cuts wide (0.374 um pads).
- Clock slew at TT: the leaf that took two SRAM clock pins (clknet_leaf_117)
  reached 77 ps. Each SRAM clock pin now gets a buffer of its own on the net
  that feeds its nearest leaf (commit ee55ebb).
- Slew at SS: global-route repair now keeps a slew and capacitance margin of
  20%, and runs again after the hold buffers.

ECO trials on the same block
----------------------------

- Threshold-voltage swaps alone (``repair_timing -setup -sequence vt_swap``,
  after ``grt::have_routes``, with the extracted SPEF read again) took setup
  at SS from -61.5 ps to +5.0 ps with 65 swaps and no change to any wire.
  Without ``grt::have_routes`` the first swap crashed in the global router's
  callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``).
- ``repair_design`` after the swaps stopped with RSZ-0074 (a tree from global
  routes found 4 of 5 pins) until the parasitics source was set to placement
  again; then it inserted 47 buffers on 51 nets, setup repair 4 more, and hold
  repair 28 hold buffers, with 242 nets to route again.
- Routing those nets in a fresh session: ``global_route`` gave every net new
  guides and ``detailed_route`` started a full route (337,886 vertical wires in
  track assignment, 22 GB at 20% of its first pass). It was stopped, since a
  second router then shared the machine with the main run.

The ECO stage (commit 5bed755) therefore swaps threshold voltages first and
writes the database without routing when swaps mend everything; otherwise
it takes the repair-and-route path, which costs a full route.
