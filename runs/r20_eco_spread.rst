r20: release 1.1's ECO with the new cells spread and the signal nets routed again
==================================================================================

Run r19 left the ECO of the current patch unrouted: its 2,837 new cells were
seeded at the mean of their connections and legalized into the nearest free
sites, and the detailed route stopped at 1,057 violations where 1,169 of them
crowded. Run r20 starts from the same release 1.0 database (built in r19) and
the same edit, and changes the place and route steps of ``eco/eco.tcl``.

Placement under a density cap
-----------------------------

The place step now spreads the seeds before legalization. The core is cut
into 5 um bins, each with room for cells up to a cap on its row area less the
release's own cells. A new cell takes the bin of its seed while it has room,
and otherwise the nearest bin that has, at the point nearest its seed. The
seeds are then taken again from the spread locations, and the cells spread
again, three rounds in all. The release's placement lies at 46% on average
and at most 85% in a bin. Placement trials on the edit database:

.. list-table::
   :header-rows: 1

   * - place step
     - farthest from seed, last round
     - farthest legalization move
     - densest bin with new cells
     - leaf-buffer copies
   * - r19, no cap
     - -
     - -
     - 97% (51% release, 47% new)
     - 8
   * - cap 0.70
     - 12.1 um
     - 6.9 um
     - 87%
     - 10
   * - cap 0.60 (kept)
     - 24.1 um
     - 6.0 um
     - 80%
     - 10

The longer nets cost setup in the new cones on placement parasitics, which
the cone repair then met with 171 resizes (115 up, 56 to a faster Vt) and
10 hold buffers:

.. code-block:: text

   eco: new cones placed, slow setup WNS -237.6 ps TNS -35.7 ns, hold WNS 38.2 ps
   eco: new cones repaired, slow setup WNS 38.8 ps TNS 0.0 ns, hold WNS 65.4 ps
   eco: new cones repaired, fast setup WNS 424.3 ps TNS 0.0 ns, hold WNS 5.8 ps

Incremental route (stopped)
---------------------------

The first route kept r19's scheme: 12,536 nets routed again (4,068 that reach
a new cell or lost a pin, and 8,468 release nets with an M1 or M2 guide over
a new cell), every other wire kept.

.. code-block:: text

   violations by iteration: 12463 829 (DRT-1231 at u_transform.bank_address[0][3]/D, as in r19)
   retry: 13136 1505 1135 691 675 673 673 ... 673 (20 iterations)
   eco: detailed route left 673 violations on 502 signal nets

Every marker involves a net that was routed again, most of them release nets
of the crossing kind, and 282 of the 673 lie more than 5 um from any new
cell. From the seventh iteration on, each iteration took no CPU time: the
router took up none of the markers. r19's round on the nets in violation had
come back to its own count, so this run's round was stopped in its first
iteration.

The release's route, from the same guides with nothing kept, ended clean. The
route step now gives new guides only to the 4,068 nets that reach a new cell
or lost a pin, and then takes up the wires of every signal net outside the
clock tree, so that the detailed router routes the block as the release's
route did. The clock tree keeps its wires, except on the nets that reach new
registers.

Full detailed route
-------------------

Edit 144 s, place 68 s, route 3,946 s (the detailed route 56 minutes, peak
30.5 GB), swap rounds 335 s, finish 250 s, views 280 s.

.. code-block:: text

   eco: 4068 nets to route again globally: they connect to new cells or lost a pin
   eco: 90863 nets to route in detail
   violations by iteration: 16320 1554 798 21 1 1 0
   eco: detailed route left 0 violations on 0 signal nets
   eco: routed, extracted, slow setup WNS -5.5 ps TNS -0.0 ns, hold WNS 21.5 ps
   eco: routed, extracted, fast setup WNS 275.7 ps TNS 0.0 ns, hold WNS 2.2 ps
   eco: 3 threshold-voltage swaps listed in .../12_eco_swaps.tsv
   eco: extracted, slow setup WNS 0.8 ps TNS 0.0 ns, hold WNS 21.5 ps

The release's own detailed route went 14376 1697 1219 41 2 2 ... 0 from the
same guides. The router had no pin without an access point this time, since
every pin's net was routed again.

Sign-off
--------

The ``[frozen]`` exceptions were written again from the edit and place steps
(ten leaf-buffer copies instead of eight), and the goal on rerouted nets was
set from the new route step: every signal net outside the clock tree, 90,863
in this run, with room for the swap rounds (at most 91,000).
``signoff run signoff/soria_mdr_clip.toml -j 8 --record`` (05:02 to 05:35):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 429 s
           note: placement: frozen.except allows 600 changes
           note: clock_tree: frozen.except allows 238 changes
   PASS  rtl          6 of 6 items passed, 1631 s
           note: nothing fails under the pending row soria_mdr_clip:rtl in signoff 1.6d: remove the row if its fault is mended
   PASS  goals        9 of 9 items passed, 0 s
   figures: ... synth_cells=78245 ... power_mw=71.057 period_ns=1 setup_slack_ns=0.00084 hold_slack_ns=0.002201 ...
   SIGNOFF PASS soria_mdr_clip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``rtl`` check, whose ``tool:`` row had stood since run r17, passes on
this database, so the row was removed and ``signoff/pending`` is gone. Goals:
2,857 cells added (at most 3,110), 600 removed (600), 0 moved, 1 resized
(72) and 69,388 nets rerouted (91,000), so the command counts 69,388 of the
90,863 nets that the route step took up as changed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r12)
     - CLIP alone (r16)
     - r20
   * - setup at SS, ps
     - +0.8
     - +0.9
     - +0.8
   * - hold at FF, ps
     - +5.1
     - +5.4
     - +2.2 (``kept_sums[36]`` to a scan input)
   * - shift setup at SS, ps
     - +622.2
     - +625.2
     - +618.1
   * - IR drop VDD / VSS
     - 1.39% / 1.79%
     - 1.39% / 1.79%
     - 1.56% / 1.79%
   * - power on the workload, mW
     - 70.5
     - 70.6
     - 71.1
   * - placed cells
     - 88,298
     - 89,449
     - 90,555

The own checks on the ECO database (``make eco-checks``) passed: latency 7
on 65 port pairs, slices worst 0.540 um, SLVT 0 of 90,555 cells, scan shift
through nine chains of 7,502 flops (940, 1,038, 935, 899, 900, 899, 899, 898
and 94), the four-state reset on the RTL and the netlist, and the
scan-enable check:

.. code-block:: text

   scan_enable: PASS, setup slack 455.9 ps, arrival 4731.0 ps (2428.4 ps after the port), hold slack -9.2 ps at FF (reported), pins 7502/7502 SDFH SE, 3/3 ICG SE, 9 fakeram_256x64/ce_in, 1 fakeram7_256x32/ce_in

``make eco-frozen-check`` passed (837 names), the witness passed on all
twelve runs of the patched bench, and ``make eco-views-check`` passed
(all eleven views; the worst setup and hold slack of each mode and corner equal to the sign-off's). ``signoff run signoff/soria_mdr_clip.toml --release`` (05:37 to 06:07)
then passed, its record check passing 18 of 18 items against the figures
just recorded:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS soria_mdr_clip: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco-paths`` first read the SDC before the parasitics, so its port
delays referred to a register chosen on unextracted clock arrivals, and it
gave ``scan_in[6]`` a hold margin of -2.2 ps at FF where the sign-off gives
+13.8 ps. ``eco/new_paths.tcl`` now reads the SDC again after the
parasitics, and its port margins then equal the sign-off's (``scan_in[6]``
13.8 ps, ``res_ready`` 16.3 ps). Against release 1.0, setup margins at SS
moved by -21.4 to +17.0 ps (``haddr[4]``, 1,946.5 to 1,925.1 ps) and hold
margins at FF by -6.2 to +8.9 ps (``res_data[44]``, 80.0 to 73.8 ps), since
the signal nets were routed again.

Release 1.0 and what was not run
--------------------------------

Release 1.0's signoff command ran on the database rebuilt in r19
(``signoff run signoff/soria_mdr.toml -j 6``, 05:50 to 06:25) and passed,
with every recorded figure equal to r12's:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS soria_mdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0's own checks and view read-back were not run on that database,
and r20 is not one ``make signoff`` from a fresh clone. The hold margin of
2.2 ps at FF is a pass with less room than release 1.0's 5.1 ps.

The layout picture of the final ECO database is
runs/r20_eco_units_small.png (new cells in magenta).
