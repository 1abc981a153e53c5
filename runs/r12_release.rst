r12: release run of release 1.0
===============================

``make signoff`` from a fresh clone of commit ebb24a3 (release 1.0) into an
empty build folder, with the flow at 8 threads: every stage from synthesis,
``signoff run signoff/soria_mdr.toml -j 8`` whole, the placement check, the
project's own checks and the read-back of every hand-off view. ``make
signoff`` exited 0 after 214 minutes (started 04:43, ended 08:18). Then
``signoff run signoff/soria_mdr.toml --release -j 12`` on the same build,
with its own output folder.

Results
-------

The signoff command inside ``make signoff``:

.. code-block:: text

   SIGNOFF PASS soria_mdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/soria_mdr.toml --release -j 12 --out`` a folder of its
own, on the same build (08:20 to 08:40), with every check, and every figure
equal to the first run's but the RTL simulation's time:

.. code-block:: text

   SIGNOFF PASS soria_mdr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its report gives the verdict PASS with the release bars applied and no check
left out or open (``release`` true, ``not_run`` empty). In the project
folder, ``signoff run signoff/soria_mdr.toml --only lock`` passes (2 of 2)
against the locked limits.

The lock check reads not applicable in a clone outside the project folder,
where the locked limits are not beside it; in the project folder ``signoff
run --only lock`` passes, and CI compares them. No project fault is listed,
so ``faults`` has nothing to plant in either run.

Every one of the 97 figures in the sign-off's report equals run r11's except
the RTL simulation's time (3.5 s against 3.8 s). The stages up to the ECO had
the same inputs as in r11. The databases from the floorplan to the clock
tree are byte for byte r11's, and so are the final netlist, the LEF, the
three Liberty views and both SDC views; the SPEF differs only in its
``*DATE`` line. The global-route, ECO and final databases and the GDS are
not byte for byte r11's (16 bytes shorter at global route; the cause was not
looked into), while every slack, overflow and violation count that their
stages log is equal to r11's.

What changed from r11
---------------------

Only the finish step's shift session and the view read-back, both after the
ECO (commit ebb24a3):

- The read-back times each SDC view with the sign-off's reference register
  of that mode and corner in place of its own. Run on r11's database with
  the views of commit e6953bf, it had missed the sign-off's slacks by up to
  3.2 ps in func and 7.5 ps in shift, against its 2 ps: the view's register
  and the sign-off's are different registers near the mean arrival, whose
  arrivals differ by up to 3.5 ps (doc/design_review.rst, C8).
- The shift SDC view and the read-back read the sequential Liberty through
  ``flow/clock_gate_liberty.tcl``, which drops the condition of the ICG
  cells' CLK to GCLK fall arc (ten arcs a file). With the kit's files OpenSTA
  passes no rising edge through a gate that ``scan_en`` holds open, so in
  shift the registers behind the three clock gates had no arrival, the shift
  view's reference register was chosen without them, and the read-back timed
  fewer paths than the sign-off.

Stage times
-----------

Synthesis 140 s, floorplan to detailed placement 535 s, clock tree 819 s,
global route 2,417 s, detailed route 3,509 s (0 violations), ECO 3,087 s,
finish 219 s, views 239 s, placement check 131 s, signoff about 1,500 s,
own checks and read-back about 10 minutes. Global and detailed route took
600 s and 480 s longer than in r11 on the same inputs, with the same
results.

Figures
-------

.. code-block:: text

   figure                                   r11                r12 (release)
   die (um2)                                31,418             31,418
   utilization after routing                58.3%              58.3%
   placed cells                             88,298             88,298
   setup func SS / TT / FF (ps)             +0.8/+200.4/+267.0 +0.8/+200.4/+267.0
   setup shift SS / TT / FF (ps)            +622.2/+719.6/+773.6 +622.2/+719.6/+773.6
   TNS, every mode and corner               0                  0
   hold SS / TT / FF, both modes (ps)       +33.7/+20.9/+5.1   +33.7/+20.9/+5.1
   DRC judged markers / router markers      0 / 0 (69 of 345 windows)  0 / 0 (69 of 345 windows)
   LVS, opens                               pass, none         pass, none
   IR drop VDD / VSS                        1.39% / 1.79%      1.39% (9.7 mV) / 1.79% (12.6 mV)
   power on the workload (mW)               70.5               70.5 (52.6 SRAMs, 3.2 clock, 1.34 leakage)
   clock skew / latency SS / slew TT        77.3 ps/0.276 ns/33.1 ps  77.3 ps/0.276 ns/33.1 ps
   port skew                                15.8 ps            15.8 ps
   SLVT share                               0%                 0%
   mutants caught (all, control)            29/30, 19/20       29/30, 19/20
   bench: set cycles, overruns, latency     7,853, 0, 7        7,853, 0, 7
   gate-level simulation                    24 of 24           24 of 24
   ECO: cells for slew and cap, swaps       13, 15 in 2 rounds 13, 15 in 2 rounds
   latency check, slices worst              7 on 65 pairs, 0.54 um   7 on 65 pairs, 0.54 um
   view read-back                           not run            11 of 11, every slack within 0.0 ps

The mutation run's two survivors are the same as in r11: mutant 5 (the
transform's gate enable held at 1) and mutant 106 (the same through the
reset term). The gate witness (``make witness-demo``) fails both.

Own checks
----------

From the log of ``make signoff``:

.. code-block:: text

   check_floorplan: PASS (10 rules)
   latency: PASS, 65 port pairs have 7 registers from the west pins to the east pins
   slices: PASS, 1192 registers within 2.0 um of their sites, worst 0.540 um
   slvt: PASS, 0 of 88298 standard cells are SLVT (0.00%, limit 32%)
   scan: PASS, 9 chains of 7276 flops shift their pattern out after exactly their length (119 s)
   xreset: PASS, no control output unknown after reset in the RTL and build/flow/6_final.v
   views-check: PASS

View read-back
--------------

``make views-check`` (summary in build/readback/summary.txt):

.. code-block:: text

   gds, lef, liberty-slow, liberty-typical, liberty-fast      PASS
   timing-func-slow/typical/fast, timing-shift-slow/typical/fast  PASS
   func slow setup WNS +0.8 ps, sign-off +0.8 ps, difference +0.0 ps
   func slow hold WNS +33.7 ps, sign-off +33.7 ps, difference +0.0 ps
   func typical setup WNS +200.4 ps, sign-off +200.4 ps, difference +0.0 ps
   func typical hold WNS +20.9 ps, sign-off +20.9 ps, difference +0.0 ps
   func fast setup WNS +267.0 ps, sign-off +267.0 ps, difference +0.0 ps
   func fast hold WNS +5.1 ps, sign-off +5.1 ps, difference +0.0 ps
   shift slow setup WNS +622.2 ps, sign-off +622.2 ps, difference +0.0 ps
   shift slow hold WNS +33.7 ps, sign-off +33.7 ps, difference +0.0 ps
   shift typical setup WNS +719.6 ps, sign-off +719.6 ps, difference +0.0 ps
   shift typical hold WNS +20.9 ps, sign-off +20.9 ps, difference +0.0 ps
   shift fast setup WNS +773.6 ps, sign-off +773.6 ps, difference +0.0 ps
   shift fast hold WNS +5.1 ps, sign-off +5.1 ps, difference +0.0 ps

What the views' own reference registers change, against the sign-off's, in
the read-back's logs: for ``clk``, -3.3 ps late and +3.2 ps early at SS in
func, -3.5 and +3.3 in shift, and at most 3.0 ps at TT and 1.6 ps at FF; for
``hclk``, at most 0.1 ps. Port margins of the Liberty views (setup at SS,
hold at FF, before clock uncertainty, no load): samples in +375.7 / +76.4 ps,
aligned out +462.2 / +45.4, results out +253.0 / +60.9, ``res_ready``
+158.1 / +56.2, bus in +1,887.0 / +59.8, bus out +2,002.0 / +62.1. The
integration notes give them with the budgets.

``make views-check-demo`` on the release build breaks six views and passes
only because each read-back fails on its broken view:

.. code-block:: text

   views: FAIL, missing view build/readback/demo/missing_slow.spef
   liberty: FAIL, soria_mdr_slow adc_data[5] has no timing arc
   liberty: FAIL, soria_mdr_fast hclk is no clock pin
   lef: FAIL, port aln_data[5] has no pin
   gds: FAIL, outline differs from the die of 224.208 x 140.130 um
   timing: FAIL, func slow net of u_transform.stage\[3\]$_SDFFE_PP0P_/QN has loads but no parasitics
   demo: every broken view was caught, took 57 s

Layout picture
--------------

``make picture`` on r12's final database gives a picture byte for byte equal
to run r11's, so it is not committed again: runs/r11_units.png and
runs/r11_units_small.png show r12 too.

What was not run or not met
---------------------------

- The correlation aim of 15 ps between the global-route estimate and
  extraction (r11: 33 ps at the worst slack); the flow is r11's.
- Setup margin at SS stays below 1 ps (+0.8 ps), because the ECO stops at
  the first extraction that meets 0.
- One survivor in each mutant set of the sign-off's mutation run, caught
  only by the gate witness, which the mutation run does not use.
- The SRAM figures (paths through them, their power and the drop at their
  pins) rest on typical-only views and the specified power additions.
- Antenna is not checked (no rules in the kit), LVS is by tracing with no
  device extracted, and the DRC deck ran on 69 of 345 windows.
