r18: ``make signoff`` from a fresh clone, release 1.0 and release 1.1's ECO
===========================================================================

``make signoff`` was started at 03:00 from a fresh clone of commit fb41825
into an empty build folder (a link to an empty cache folder), with the flow
at 8 threads, on the machine of runs r15 to r17. While release 1.0's layout
stages ran, the clone was brought forward three times (03:58 to 509095e,
05:00 to e56fb2a, 06:25 to 3d5206e). The commits change ``eco/``, the ECO's
configuration (files.odb through a variable), ``signoff/pending`` (rows of
the ECO's configuration only), the ECO configuration's rows of
runs/signoff.csv, the README and ``runs/``. No release stage reads any of
them, and release 1.0's rows in runs/signoff.csv and its configuration are
unchanged; the last pull, during release 1.0's signoff command (06:12 to
06:43), changed only the README. So release 1.0's half is the build of the
frozen sources, and the ECO's half, which began at 06:43, is the build of
3d5206e. This is the first whole run with the stand-in for the rtl check
(``make eco-rtl-standin``) in ``make eco-signoff``.

Release 1.0: SIGNOFF PASS
-------------------------

.. code-block:: text

   SIGNOFF PASS soria_mdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed 18 of 18: every recorded figure equals r12's (setup
+0.79 ps at SS, hold +5.067 ps at FF, 70.542 mW, 77,378 synthesized cells,
wire 564,310 um). The placement check (both modes and the ten floorplan
rules), every own check (latency 7 on 65 port pairs, slices worst 0.540 um,
SLVT 0 of 88,298 cells, scan shift through nine chains of 7,276 flops, the
four-state reset) and the read-back of all eleven views (``views-check:
PASS``) passed.

Stage times: synthesis 145 s, floorplan to detailed placement 381 s, clock
tree 667 s, global route 2,317 s, detailed route 3,802 s (beside r17's
``--record`` sign-off, which the memory guard paused twice for under a
minute), swap rounds 3,494 s, finish 276 s, views 390 s; the signoff command
31 minutes, the placement check 181 s, the read-back 172 s.

Release 1.1's ECO
-----------------

The ECO's stages ran from 06:43 to 07:50: resynthesis 147 s, cone list 19 s,
edit 156 s, place 55 s, route 2,627 s (0 violations, as in r16), swap rounds
459 s (one threshold-voltage swap), finish 267 s, views 292 s. Its final
netlist is byte for byte r16's, its layout picture byte for byte
runs/r16_eco_units_small.png (``make picture DB=build/eco/flow/6_final.odb
SLICES=build/flow/slices.tsv MARKED=build/eco/flow/eco_added.txt``), and
``make eco-paths`` gave r16's tables line for line (new-path and ten-worst
timing and the port margins are in runs/r16_eco_route.rst).

``signoff run signoff/soria_mdr_clip.toml -j 8`` (07:50 to 08:15):

.. code-block:: text

   SIGNOFF OPEN soria_mdr_clip (not signed off): 29 passed; open: rtl;
   not applicable: antenna, rebuilt, levels, faults

Every check passed but rtl, among them lock, bench, coverage, mutants (the
three known survivors), equiv, gatesim, frozen, LVS, parasitics, DRC,
routing, IR drop, slack, goals (9 of 9) and record (18 of 18 against the
figures that r17 recorded from r16). rtl reported the same 138 registers and
82 without a partner as in r13 to r17, under its ``tool:`` row
(runs/r17_rtl_check.rst).

.. code-block:: text

   figure                              release 1.0 (this run)   ECO (this run)
   setup func SS / TT / FF (ps)        +0.8/+200.4/+267.0       +0.9/+199.6/+265.6
   setup shift SS (ps)                 +622.2                   +625.2
   hold FF / TT / SS (ps)              +5.1/+20.9/+33.7         +5.4/+20.6/+36.6
   IR drop VDD / VSS (% of VDD)        1.39/1.79                1.39/1.79
   power (mW)                          70.54                    70.62
   synthesized / placed cells          77,378 / 88,298          77,392 / 89,449
   utilization (%)                     58.26                    58.60
   router markers, DRC                 0, 0                     0, 0
   frozen: added, removed, moved, resized                       1,189, 38, 0, 1
   frozen: nets rerouted                                        5,348 (goal at most 5,400)

The stand-in for rtl (``make eco-rtl-standin``) passed: the signoff
command's rtl check alone on the resynthesized netlist proved ports, 165
outputs, 7,318 registers' next states, clocks and resets and 718 macro inputs
(210 s; with the row now starting with ``tool:``, signoff 1.6d turns the
row's lack of a match into a note), the own comparison proved the final
netlist equal to the resynthesized one in all 7,996 cut outputs, and its
failing run reported the changed gate. Then the own checks on the ECO
database (latency 7 on 65 port pairs, slices worst 0.540 um, SLVT 0 of 89,449
cells, scan shift through nine chains of 7,285 flops: 898, 898, 900, 899,
901, 898, 900, 897 and 94; the four-state reset on the patched RTL and the
ECO netlist), the gate witness on all twelve runs of the patched bench, and
the read-back of the ECO's eleven views against this sign-off all passed.
``make signoff`` exited 0 at 08:34, after 5 hours 33 minutes.

What this run is not
--------------------

Release 1.1 is not signed off: its sign-off ends in SIGNOFF OPEN, not PASS,
on the rtl check's ``tool:`` item, and ``make signoff`` exits 0 because the
signoff command exits 0 on OPEN. ``signoff run signoff/soria_mdr_clip.toml
--release`` was not run, since it admits no open item and rtl is open.
