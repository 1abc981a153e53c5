r10: full run with the SRAM grid, hold and ECO fixes, and the whole sign-off
============================================================================

Built by ``make views`` from synthesis at commit 57a8124, then ``signoff run
signoff/soria_mdr.toml -j 12 --record`` whole: SIGNOFF PASS, 28 checks passed,
none open, none failed (runs/signoff.csv). Four changes came from the misses
of run r09.

- Grid. A column now spans the macros of both rows and gets an M9 pair for
  every 8 um of its width. In r09 the tone table (16.7 um wide, below the
  8.4 um twiddle table) had one pair over the part that both covered, so its
  stacks stood over its western third only.
- Hold. Routing took 13 ps of FF hold in r09 (-3.0 ps routed against a 10 ps
  margin), which forced the ECO into new cells and a full reroute. The clock
  tree stage now repairs hold to 25 ps on placement parasitics, and the
  global-route stage to 20 ps with the delay cells freed. A first try at
  20 ps on global-route parasitics met 3,936 endpoints and ran 25 minutes
  without ending an iteration, and was stopped. The last slew repair then
  resized some delay cells into buffers (FF hold at the SRAM data pins went
  from +20 to -22 ps), so hold is repaired once more after it. Holding the
  delay cells with ``set_dont_touch`` instead stopped ``repair_design`` with
  RSZ-3006.
- ECO swaps. The first build of this run made its 76 threshold-voltage swaps
  in the resizer's session and wrote that database. Sign-off then found 275
  nets open, every one on a swapped cell, with no router marker:

  .. code-block:: text

     fail opens: 275 of 88199 signal nets open: _041216_ (_106489_/Y on M1 at
     79.720 53.600 um does not reach _128582_/A) ...

  Those nets had lost their routed wire (``getWire`` empty in the ECO
  database, present in ``11_route.odb``). The swaps are now listed in that
  session and made by ``swapMaster`` on the routed database read alone.
  The wires stay.
- Swap margin. The swapped cells' nets are estimated from placement in the
  resizer's session, which read +5.1 ps after the 76 swaps against -11.7 ps
  once extracted on the real wires. The swaps now aim at a 30 ps margin: 139
  swaps, +30.7 ps in the session, +0.6 ps extracted.

.. code-block:: text

   cts: after repair, slow setup WNS -6.6 ps TNS -0.0 ns, hold WNS 39.5 ps
   cts: after repair, fast setup WNS 235.1 ps TNS 0.0 ns, hold WNS 12.4 ps
   route: after repair, slow setup WNS 3.2 ps TNS 0.0 ns, hold WNS 44.8 ps
   route: after repair, fast setup WNS 237.2 ps TNS 0.0 ns, hold WNS 10.9 ps
   route: overflow 0 after repair
   [INFO DRT-0199]   Number of violations = 13922.   (first pass; 0 after round 6, 55 min)
   route: detailed route, extracted, slow setup WNS -50.8 ps TNS -1.0 ns, hold WNS 42.3 ps
   route: detailed route, extracted, fast setup WNS 273.3 ps TNS 0.0 ns, hold WNS 6.6 ps
   eco: after threshold-voltage swaps, slow setup WNS 30.7 ps TNS 0.0 ns, hold WNS 42.3 ps
   eco: 139 swaps made on 11_route.odb, written to 12_eco.odb
   finish: slow setup WNS 0.6 ps TNS 0.0 ns, hold WNS 42.3 ps
   finish: fast setup WNS 273.3 ps TNS 0.0 ns, hold WNS 6.6 ps

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r10
   * - setup func SS (ps)
     - -23.0
     - +0.6
   * - hold func FF (ps)
     - +1.7
     - +6.6
   * - open nets
     - 2
     - 0
   * - IR drop VDD / VSS
     - within 3% / 3.32%
     - 1.41% / 1.82%
   * - clock-pin slew at TT (ps)
     - 69.5
     - 33.3
   * - ECO
     - repair, full reroute (20 min)
     - threshold-voltage swaps only, no routing

The detailed route took 55 minutes against about 25 in r09, with six rounds
instead of four; the added M9 pairs bring more stacks through M3 to M7.

Sign-off figures: die 31,418 um2 (224.208 x 140.130 um), 57.9% utilization,
87,563 placed cells; setup func SS +0.6 ps, TT +203.9, FF +265.5; shift SS
+627.5, TT +723.7, FF +776.2; hold func and shift SS +45.6 ps, TT +29.3,
FF +6.6; DRC 0 judged markers (69 of 345 windows), 0 router markers, no open
net; IR drop VDD 1.41%, VSS 1.82% (12.8 mV); power 70.3 mW on the workload
(SRAMs 52.6, clock 3.2, leakage 1.34); clock skew 67.1 ps, latency 0.273 ns
at SS, worst clock-pin slew 33.3 ps at TT. The project's own checks (``make
checks``) pass on this database: latency 7 on 65 pairs, slices worst 0.54 um,
SLVT 0 of 87,563 cells, scan shift through 9 chains, four-state reset.

Setup at SS passes by 0.6 ps, which leaves no margin; a later run should aim
the swaps higher or repair more at global route.

Layout picture: ``r10_final.png``.
