r13: first ECO of release 1.1 on release 1.0's database
========================================================

The saturation status of release 1.1 made as a functional ECO on the final
database of run r12 (release 1.0, commit ebb24a3): ``make eco-views
ECO_RELEASE=<r12's build/flow>`` at commit a1e6065, then ``signoff run
signoff/soria_mdr_clip.toml -j 8``, ``make eco-checks``, ``make eco-paths``
and ``make picture`` with the new cells marked. Before the make run, the
edit, place and route steps were run once by hand on the same inputs, and
their two findings were fixed first. The sign-off then failed on 1,189
unrouted nets, which is the third finding below.

The patch's synthesized difference
----------------------------------

The patched RTL resynthesized with the release's settings has 77,392 cells
against the release's 77,378. ``eco/cones.py`` finds nine new registers and
none removed, and copies the fan-in cones of the nine and of the two changed
registers (``irq`` and ``response_rdata[4]``, listed in
``eco/changed_registers``):

.. code-block:: text

   cones: 7285 registers, 9 new, 2 changed
   cones: 1173 gates and 9 registers to copy, 2 registers to rewire
   eco: 7 of 326 release outputs that the new cells read get a buffer
   eco: 404626 fillers removed
   eco: 1189 cells added (9 registers), 2 registers rewired, 38 dead gates removed
   eco: 1189 new cells placed, the farthest 9.4 um from its seed

Most of the 1,173 gates are the two 35-bit sums of the multiplier's flag and
the 36-bit difference of the residual's flag, which the resynthesized netlist
forms beside the existing ones. The goals on the frozen figures in
``signoff/soria_mdr_clip.toml`` are derived from these counts.

Finding 1: new loads on a release output
----------------------------------------

In the hand run the routed and extracted block missed setup at SS by 28.0 ps,
on ``u_memory.proc_set_delay2`` to ``response_rdata[21]``, a path that the
release passed by 6.8 ps (design review E4). The bus read mux's cone of bit 4
put four more pins on the register's output and the net was routed again:

.. list-table::
   :header-rows: 1

   * - ``proc_set_delay2/QN``
     - release (r12)
     - hand run
   * - load
     - 3.5 fF, 3 pins
     - 7.6 fF, 7 pins
   * - delay of the flop and the inverter after it
     - 82.9 + 60.4 ps
     - 103.8 + 72.0 ps
   * - slack to ``response_rdata[21]`` at SS
     - +6.8 ps
     - -28.0 ps

Fix: the edit step times the release database on its own extraction and, for
each release output that the new cells read with under 60 ps of setup slack,
puts one buffer beside the driver for the new loads (7 of 326 outputs). In
r13 the same path has +22.3 ps.

Finding 2: a scan link across clock roots
-----------------------------------------

In the hand run ``run_clipped`` (on ``clk``) was spliced ahead of a transform
flop behind the transform's clock gate, whose clock arrives 29 ps later, and
the scan input missed hold by 11.6 ps at FF. Fix: a new register is spliced
ahead of the nearest chain flop on its own clock root. In r13 FF hold is
+1.4 ps, and the scan shift simulation passes on all nine chains.

Finding 3: the new nets were not routed
---------------------------------------

The route step marks each touched net for the incremental global route by
reconnecting one pin. That works for the release's nets, which have guides,
but the 1,189 nets that the edit step made got no guide, and the detailed
route left them without wires while reporting no violation. The sign-off saw
it:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail SS: 1189 of 90084 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  lvs          6 of 7 items passed
           fail opens: 1189 of 90087 nets open: eco_net_66546 (eco_134530/A on M1 ... does not reach eco_134532/A) ...
   FAIL  routing      5 of 6 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 138 of 7316 registers' next states differ from the RTL: u_ahb_slave.hrdata[0] ...
   SIGNOFF FAIL soria_mdr_clip (not signed off): 25 passed; failed: rtl, routing, lvs, parasitics, record

The ECO's own timing (+0.6 ps setup at SS, +1.4 ps hold at FF after one
threshold-voltage swap) therefore rests on new nets with no wire and is not
a result. Fix (commit 516e77d): each new net is made again with its pins
inside the incremental route's session, and the stage stops if a touched net
has no guide. Tried on r13's placed database, all 1,189 new nets then got
guides. The whole run with the fix is run r14.

The ``rtl`` failure is not explained yet. The equivalence of the final
netlist with the resynthesized one passed, and the registers that differ or
go unmatched (the bus slave's phase, ``hrdata``, ``write_data``, and the
aligner's multiplier stages, 173 of them) are logic that the ECO does not
touch and that matched in r12. It is run again alone on r13's database.

What passed
-----------

Of the sign-off's checks, lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings, frozen, placement, macros, grid, power, ir,
drc, corners, slack, clocks, electrical, sdc, constrained, exceptions and goals
passed. The frozen check passed with the 38 swept gates and the nine new
clock sinks under ``except``. A ``FILLER*`` entry matched no change and
failed, because the check leaves fill out, so it was dropped. Frozen figures:
1,189 cells added, 38 removed, 1 resized, 0 moved, 508 nets rerouted. The
own checks passed on r13's database: latency 7 on 65 pairs, slices worst
0.540 um, SLVT 0 of 89,449 cells, scan shift through nine chains (898, 898,
900, 899, 901, 898, 900, 897 and 94 flops), four-state reset on the patched
RTL and the ECO netlist.

Stage times: edits 19 s, edit 157 s, place 58 s, route 2,870 s (almost all
of it the detailed route's pass over the whole block), close 398 s, finish
214 s, views 288 s. Not run on r13: the view read-back, the ``--record`` and
``--release`` runs.
