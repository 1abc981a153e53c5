Runs
====

One line for each run that decided something, newest last. Stage is the last
stage reached. Slack is at the slow corner in mode ``func`` unless the record
says otherwise. A dash means that the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 2bda39c
     - synthesis, LAGS = 8
     - -
     - -
     - -
     - -
     - -
     - 15,407
     - `r01 <r01_synthesis_cell_count.rst>`_
   * - r02
     - 2bda39c
     - synthesis, LAGS = 6
     - -
     - -
     - -
     - -
     - -
     - 15,002
     - `r01 <r01_synthesis_cell_count.rst>`_
   * - r03
     - b10df60
     - synthesis, ABC area script
     - +175
     - 0
     - -
     - -
     - -
     - 15,676
     - `r03 <r03_synthesis_abc_script.rst>`_
   * - r04
     - b9cd16a
     - detailed placement
     - -5.9
     - -0.017
     - -14.3 (FF, ideal clocks)
     - -
     - -
     - 16,534 (cells, taps, macros)
     - `r04 <r04_placement.rst>`_
   * - r05
     - e115eb9
     - global route
     - -5.9
     - -0.0
     - +9.4 (FF)
     - 0
     - -
     - 17,131 (cells and macros)
     - `r05 <r05_clock_tree_global_route.rst>`_
   * - r06
     - 557b67e
     - detailed route, ten rounds (two earlier attempts stopped by out-of-memory kills)
     - -61.5
     - -0.9
     - +2.4 (FF)
     - 0
     - 1,072 router markers
     - 17,131 (cells and macros)
     - `r06 <r06_detailed_route_attempts.rst>`_
   * - r07
     - 557b67e
     - r06's block finished without ECO; layout, timing and deck checks of the sign-off
     - -61.5
     - -0.9
     - +2.4 (FF)
     - -
     - 896 M3 shorts; deck: 23,923 V8.S, 1,412 M7.W.2, 1 M3.W.1 (sampled windows)
     - 31,418 die
     - `r07 <r07_signoff_groups_on_first_routed_block.rst>`_
   * - r08
     - 60d1152
     - detailed route, two-cut grid stacks; stopped before the ECO
     - -47.4
     - -0.4
     - -6.0 (FF)
     - 0
     - 0 router markers
     - 17,137 (cells and macros)
     - `r08 <r08_route_two_cut_stacks.rst>`_
   * - r09
     - dc9134b
     - whole flow to GDS and the views; whole sign-off (SIGNOFF FAIL, 22 passed)
     - -23.0
     - -0.1
     - +1.7 (FF)
     - 0
     - 0 router markers, 0 judged deck markers (69 of 345 windows), 2 open nets
     - 31,418 die, 56.0% utilization
     - `r09 <r09_full_run.rst>`_
   * - r10
     - 57a8124
     - whole flow to GDS and the views, ECO by swaps only; whole sign-off (SIGNOFF PASS, 28 passed)
     - +0.6
     - 0
     - +6.6 (FF)
     - 0
     - 0 router markers, 0 judged deck markers (69 of 345 windows), no open net
     - 31,418 die, 57.9% utilization
     - `r10 <r10_full_run.rst>`_
   * - r11
     - e52354e
     - ``make signoff`` from a fresh clone: layer values fitted to extraction, ECO on extracted parasitics; whole sign-off (SIGNOFF PASS, 28 passed), own checks pass
     - +0.8
     - 0
     - +5.1 (FF)
     - 0
     - 0 router markers, 0 judged deck markers (69 of 345 windows), no open net
     - 31,418 die, 58.3% utilization
     - `r11 <r11_full_run.rst>`_, `correlation <r11_correlation.rst>`_
   * - r12
     - ebb24a3
     - release run of release 1.0: ``make signoff`` from a fresh clone (SIGNOFF PASS, 28 passed, own checks and view read-back pass), then ``signoff run --release`` on the same build
     - +0.8
     - 0
     - +5.1 (FF)
     - 0
     - 0 router markers, 0 judged deck markers (69 of 345 windows), no open net
     - 31,418 die, 58.3% utilization
     - `r12 <r12_release.rst>`_
   * - r13
     - a1e6065
     - release 1.1 ECO on r12's database (``make eco-views``), then ``signoff run signoff/soria_mdr_clip.toml``: SIGNOFF FAIL, the 1,189 new nets unrouted (routing, LVS, parasitics), rtl differs on 138 untouched registers; own checks pass
     - +0.6 (new nets unrouted)
     - 0
     - +1.4 (FF, new nets unrouted)
     - 0
     - 0 router markers; 1,189 open nets
     - 31,418 die, 58.6% utilization, 1,189 cells added, 38 removed
     - `r13 <r13_eco.rst>`_
   * - r14
     - 516e77d
     - ECO route with the new nets guided: stopped in the detailed route (DRT-1231); retry added, not run whole
     - not reached
     -
     -
     - 0
     - 600 router markers after the 1st iteration
     -
     - `r14 <r14_eco_route.rst>`_
   * - r15
     - bba67cc, ECO stages at d5014e1
     - release 1.0 from a fresh clone on a new machine: SIGNOFF PASS (29), figures equal to r12's; then the ECO: detailed route past DRT-1231 by the retry, ended with 570 violations
     - +0.8 (release), -0.8 (ECO after route)
     - 0
     - +5.1 (release), +5.4 (ECO after route)
     - 0
     - 0 (release), 570 router markers (ECO)
     - 31,418 die, 58.3% utilization (release)
     - `r15 <r15_release_rebuild.rst>`_
   * - r16
     - 4e85b7a (sign-off configuration at 0693893)
     - ECO on r15's release database, route step taking up release nets over new cells: routed clean, SIGNOFF FAIL with 27 passed (routing failed only on its stale pending row; rtl and record open)
     - +0.9
     - 0
     - +5.4 (FF)
     - 0
     - 0 router markers, DRC deck passes
     - 31,418 die, 58.6% utilization
     - `r16 <r16_eco_route.rst>`_
   * - r17
     - the commit that adds its record
     - checks only, no build: rtl on r16's ECO database with signoff 1.6d (fails as before), rtl alone on the resynthesized netlist (passes), own netlist comparison (r16's final netlist equal to the post-CTS ECO's and to the resynthesized netlist; a changed gate fails it)
     - -
     - -
     - -
     - -
     - -
     - -
     - `r17 <r17_rtl_check.rst>`_
   * - r18
     - fb41825, ECO stages at 3d5206e
     - ``make signoff`` from a fresh clone: release 1.0 SIGNOFF PASS (29), figures r12's; the ECO routed clean, netlist r16's, SIGNOFF OPEN with 29 passed and rtl open (tool fault); stand-in, own checks, witness and read-back pass
     - +0.8 (release), +0.9 (ECO)
     - 0
     - +5.1 (release), +5.4 (ECO)
     - 0
     - 0 router markers, DRC deck passes
     - 31,418 die, 58.3% (release), 58.6% (ECO) utilization
     - `r18 <r18_release_1_1_candidate.rst>`_
   * - r19
     - 568c8ba to 5c64eac
     - release 1.0 rebuilt to its final database on a new machine (finish step at r12's slacks); the ECO with the copy mend edited, placed and repaired, then stopped in the detailed route at 1,057 violations (the retry round came back to 1,057) in the congested west region of the new cells; no sign-off
     - +0.8 (release); ECO -45.8 to +14.1 on the new cones, placement parasitics
     - 0 (release)
     - +5.1 (release)
     - -
     - 1,057 router markers (ECO)
     - 31,418 die; 2,845 ECO cells placed, 1,169 of them in 20 x 30 um
     - `r19 <r19_eco_copy.rst>`_
   * - r20
     - 7a7d600
     - release 1.1's ECO with the copy mend: new cells spread under a density cap; the route keeping the release's wires stuck at 673 violations and was stopped; every signal net outside the clock tree routed again in detail: 0 violations; SIGNOFF PASS on the ECO's configuration (29 passed, rtl among them; --release passed), own checks, witness and read-back; release 1.0's sign-off of r19's rebuild: SIGNOFF PASS with r12's figures
     - +0.8 (ECO)
     - 0
     - +2.2 (ECO, FF)
     - -
     - 0 router markers, DRC deck passes
     - 31,418 die; 2,857 cells added, 600 removed
     - `r20 <r20_eco_spread.rst>`_
