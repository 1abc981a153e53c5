r09: full run to GDS and the whole sign-off
===========================================

Built by ``make views`` at commit dc9134b (grid via pitch 0.114 um, SRAM stacks
four cuts wide), from synthesis, then ``signoff run signoff/soria_mdr.toml -j 12
--record`` whole. Verdict: SIGNOFF FAIL, 22 checks passed; failed routing, ir,
lvs, parasitics, slack, clocks. Every miss is a row in ``signoff/pending``.

.. code-block:: text

   route: 0 routing violations   (four rounds)
   route: detailed route, extracted, slow setup WNS -66.7 ps TNS -0.5 ns, hold WNS 18.9 ps
   route: detailed route, extracted, fast setup WNS 266.0 ps TNS 0.0 ns, hold WNS -3.0 ps
   eco: after threshold-voltage swaps, slow setup WNS 6.1 ps (hold at FF still -3.0 ps, 2 slew pins)
   eco: 28 cells new, resized or moved, 59 nets to route again   (full reroute, 0 markers)
   eco: after the ECO, extracted, slow setup WNS -23.0 ps TNS -0.1 ns, hold WNS 19.7 ps
   eco: after the ECO, extracted, fast setup WNS 265.2 ps TNS 0.0 ns, hold WNS 1.7 ps

Sign-off figures (runs/signoff.csv): die 31,418 um2 (224.208 x 140.130 um),
utilisation 56.0%, 81,700 placed cells; setup func SS -23.0 ps, TT +190.7,
FF +257.0; shift SS +627.3, TT +721.4, FF +774.8; hold func and shift SS
+19.7 ps, TT +14.4, FF +1.7; DRC 0 judged markers (69 of 345 windows);
router markers 0, 2 open nets; IR drop VSS 3.32% (23.3 mV), VDD within 3%;
power 69.9 mW at TT on the workload (macros 52.6 by their Liberty, clock 3.1);
clock slew at TT 69.5 ps on one pin; skew 87.6 ps.

After the run, a threshold-voltage swap step on a copy of this run's ECO
database took setup at SS from -23.0 ps to +5.1 ps (flow/eco.tcl, step swap);
it is committed but not yet run through make and sign-off.
