r19: release 1.1's ECO with the copy mend, and the scan-enable check
=====================================================================

The machine was new, so release 1.0 was built again from the sources into an
empty build folder (commit 568c8ba onward, flow at 8 threads), and the ECO of
release 1.1 was then run on its final database with a patch that also mends
the copy of the correlator sums.

The fault
---------

The specification says that a pass that ends while the copy is frozen updates
it at the release. The registers' copy block kept only a ``stale`` flag for
such a pass and loaded the copy from the correlator's live sums at the
release, held off by ``(corr_done | ~passing)`` while a pass ran, because the
live sums are then partial. A release made while the next pass runs therefore
waited for that pass, and the pass that had ended while frozen was never
readable.

The correlator run of the patched bench now plays the failing sequence and
three more copy rules: a release during the next pass (pass A read and
frozen, pass B ends, pass C started, the last sum read about 100 cycles into
C), several passes ending while frozen, a release while processing is idle,
and reads of the frozen copy across a pass end. On the previous patch the run
fails 15 reads, the first of them:

.. code-block:: text

   367866.4 ns: read of 0038 gave 015a000c, expected 02d9000d under mask ffffffff

The mend keeps every pass that ends (sums, count and start lag) in new
``kept_*`` registers, without reset since they are read only once ``stale``
is set. The copy takes the live values at a pass end and the kept ones
otherwise, so ``passing`` goes. The correlator never waits for a release. On
the new patch the twelve bench runs, the witness, the model's tests and the
case check pass, and the signoff command's lock, design, bench, mutants (the
three known survivors) and coverage pass on the patched copy.

ECO changes
-----------

Resynthesis gives 7,502 registers: 227 new (218 ``kept_*`` and the nine of
CLIP), 221 rewired (``stale``, ``copy_pass``, ``copy_lag``, ``copy_sums``,
``irq`` and ``response_rdata[4]``) and one removed (``passing``). Their cones
hold 2,830 cells. Three things were added to the ECO script for this size:

* ``cones.py`` expands bus patterns in ``eco/changed_registers`` and checks
  the removed registers against ``eco/removed_registers``. The edit step
  removes such a register, sweeps its cone, and hands its scan input to the
  load that read its output (here ``hold2123``), so the chain closes over the
  gap.
* Hung on the nearest leaves, the kept registers added up to 35 sinks to a
  leaf of 31 (post-CTS trial). A group of more than eight now gets a copy of
  the leaf's buffer at the group's centre, fed from the leaf buffer's input.
* The copied cones are unsized, and the sweep took away the release's own
  sizing and 45 hold buffers (``hold*`` among the 599 swept gates). The route
  step now sizes and hold-buffers the new cones on placement parasitics with
  every release endpoint left out of the repair, because the estimate reads
  the release's own paths short.

.. code-block:: text

   eco: 7 of 743 release outputs that the new cells read get a buffer
   eco: 2837 cells added (227 registers), 221 registers rewired, 1 registers and 599 dead gates removed
   eco: u_registers.passing$_SDFFE_PN0P_ removed, hold2123 takes its scan input
   eco: eco_clock_2, a copy of clkbuf_leaf_5_clk_regs, clocks 35 new registers
   eco: new cones placed, slow setup WNS -45.8 ps TNS -1.8 ns, hold WNS 42.8 ps
   eco: new cones placed, fast setup WNS 426.6 ps TNS 0.0 ns, hold WNS 1.3 ps
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: new cones repaired, slow setup WNS 14.1 ps TNS 0.0 ns, hold WNS 42.8 ps
   eco: 11127 nets to route again: 4046 connect to new cells or lost a pin, 7081 cross new cells on M1 or M2

Eight leaf-buffer copies were made (14, 28, 35, 20, 22, 21, 14 and 20
registers). The goals of ``signoff/soria_mdr_clip.toml`` were derived from
these counts before the route: at most 3,110 cells added (the 2,830 cone
cells and a tenth), 600 removed, 0 moved, 72 resized, and 13,350 nets
rerouted (11,127 and a fifth).

Scan enable
-----------

Both SDCs hold ``scan_en`` constant, so no mode timed its tree. The new own
check ``scripts/check_scan_enable.tcl`` reads a copy of the shift SDC without
the constant, with 2,000 ps outside on both clocks, and times every path from
the pin. On release 1.0's rebuilt final database:

.. code-block:: text

   scan_enable: PASS, setup slack 455.2 ps, arrival 4728.9 ps (2430.3 ps after the port), hold slack -9.3 ps at FF (reported), pins 7276/7276 SDFH SE, 3/3 ICG SE, 9 fakeram_256x64/ce_in, 1 fakeram7_256x32/ce_in

Its demonstration fails on an opened enable pin and on a 1,500 ps period.
Hold is reported and not judged: the shift SDC gives ``scan_en`` no minimum
delay against ``hclk``, and with the check's own 0 ps three bus-slave flops
miss by 9.3 ps at FF.

Release 1.0 rebuilt
-------------------

Stage times: synthesis 124 s, floorplan to detailed placement 324 s, clock
tree 624 s, global route 1,907 s, detailed route 3,589 s (0 violations), swap
rounds 3,273 s, finish 279 s. The finish step logs r12's slacks (setup
+0.8 ps at SS, hold +5.1 ps at FF), and the swap rounds made r12's 13 repair
cells and 15 swaps. Release 1.0's signoff command was not run in r19.

ECO route
---------

Resynthesis 163 s, cone list 22 s, edit 162 s, place 58 s. The route step's
detailed route did not converge. Its first attempt stopped in the third
iteration at a pin without an access point (DRT-1231, the D pin of
``u_transform.bank_address[0][3]``, a release flop whose net crosses new
cells), and the retry routed again from the start:

.. code-block:: text

   violations by iteration, first attempt: 11844 1179 (DRT-1231)
   retry: 12877 2227 1670 1159 1076 1064 1059 1059 1058 1058 1057 ... 1057 (20 iterations)
   eco: detailed route left 1057 violations on 703 signal nets

The 1,057 markers are 461 end-of-line keep-out, 268 shorts, 116 metal
spacing, 105 end-of-line spacing and 53 cut spacing, on M2 (520), M3 (237)
and M4 (185). 70% of them lie in x 20 to 40 um, y 40 to 70 um, where 1,169 of
the 2,845 new cells were placed. The route's round that takes up the 703
nets in violation came back to the same count:

.. code-block:: text

   4683 1687 1526 1183 1136 1067 1058 1057 1057 ... 1057

The run was stopped there, as not converging, so there is no routed
database, no extraction and no sign-off of the ECO, and none of its goals
was judged.

Cause and next change
---------------------

The place step seeds each new cell at the mean of the cells that it
connects to and legalizes it into the nearest free sites. The kept and copy
multiplexers of the 192 sum bits all connect the correlator's sum registers
to the copy registers, so more than a thousand of them land in one region
and take every site that the fillers left there, with pins that M2 can't
reach. The next run must spread the new cells before the route: a cap on the
new cells' density in each region (for example by seeding over the bins
with free sites in order of distance) or an incremental global placement of
the new cells alone. ``make picture`` on the placed ECO database
(``build/eco/flow/14_eco_place.odb``, with ``MARKED=build/eco/flow/eco_added.txt``)
shows the cluster in magenta, west of the middle, between the aligner and the
correlator:

.. image:: r19_eco_place_units_small.png
   :width: 520

Two trials of the place step on the edited database, judged at placement
only, with a scratch copy of ``eco/eco.tcl`` (not committed): OpenROAD's
incremental global placement of the new cells alone, the start cells FIRM,
skips them when they are placed at their seeds (GPL-0156, all instances
placed), and with them unplaced it scatters them over the die, up to 183 um
from their seeds, leaving 121 in the window, at target densities 0.70 and
0.85 alike. Neither is a fix: the next one must keep the cells near their
seeds and only cap the density there.

Not run
-------

The ECO's sign-off, ``--record`` for its new figures, the rtl stand-in, the
own checks, the witness on the gate netlist and the view read-back were not
run on the current patch. Release 1.0's signoff command was not run in r19.
The ``rtl`` check's ``tool:`` row was not tried again, since the current
patch has no final database.
