r16: release 1.1's ECO routed clean
===================================

``make eco-views ECO_RELEASE=<r15's build/flow>`` at commit 4e85b7a, on the
release 1.0 database that run r15 built, in a build folder of its own and
alone on the machine (its first start, beside r15's sign-off, was killed for
memory; runs/r15_release_rebuild.rst). The synthesis, cone list, edit and
place stages were up to date from that first start; the route and every
stage after it ran here. Then, by hand: ``signoff run
signoff/soria_mdr_clip.toml -j 12 -D release=<r15's build/flow>`` (the
sign-off of commit 0693893's configuration, with release 1.0's database from
r15), ``make eco-checks``, ``make eco-paths`` and ``make picture`` with the
new cells marked.

.. image:: r16_eco_units_small.png
   :width: 520

Cells by unit, release 1.1's 1,189 new cells in magenta (``make picture
MARKED=build/eco/flow/eco_added.txt`` on r16's final ECO database). They sit
by the bus slave's register read mux (west, middle), the transform's
multiplier and write-back (north-east) and the tone unit's residual (east).

The route
---------

The route step took up 5,676 nets: 1,603 that reach a new cell or lost a pin
to a swept gate, and 4,073 release nets with an M1 or M2 guide over a new
cell. All got a guide. The detailed route converged in eight iterations and
30 minutes (peak 31.2 GB), with no DRT-1231 stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7334.   (0th iteration)
   ... 419, 256, 4, 2, 1, 1, 0
   eco: detailed route left 0 violations on 0 signal nets
   eco: routed, extracted, slow setup WNS -1.0 ps TNS -0.0 ns, hold WNS 25.8 ps
   eco: routed, extracted, fast setup WNS 275.8 ps TNS 0.0 ns, hold WNS 5.4 ps

r15's route, which left the release wires over the new cells in place, had
stalled at 570 violations after 20 iterations. The swap rounds then made one
threshold-voltage swap and closed at +0.9 ps setup at SS and +5.4 ps hold at
FF on extracted parasitics. Stage times: route 2,412 s, close 482 s, finish
303 s.

The ECO's sign-off
------------------

.. code-block:: text

   SIGNOFF FAIL soria_mdr_clip (not signed off): 27 passed; failed: routing; open: rtl, record;
   not applicable: antenna, rebuilt, levels, faults

- ``routing`` passed all six of its own items (0 router violations); it
  failed only on its pending row, which no longer matched a failure and is
  removed.
- ``rtl``: the same 138 untouched registers as in r13 and r15 (open).
- ``record``: no row for the ECO configuration in runs/signoff.csv, since no
  run has passed whole (open). ``--record`` and ``--release`` were not run.
- Every other check passed, among them lock, bench, coverage, mutants,
  equiv, gatesim, frozen, LVS, parasitics, DRC, IR drop, slack and goals.

.. code-block:: text

   figure                          release 1.0 (r15)     ECO (r16)
   setup func SS / TT / FF (ps)    +0.8/+200.4/+267.0    +0.9/+199.6/+265.6
   setup shift SS (ps)             +622.2                +625.2
   hold FF (ps)                    +5.1                  +5.4
   IR drop (% of VDD)              1.79                  1.79
   power (mW)                      70.54                 70.62
   placed cells                    88,298                89,449
   utilization (%)                 58.26                 58.60
   frozen: cells added, removed, moved, resized          1,189, 38, 0, 1
   frozen: nets rerouted                                 5,348 (goal at most 5,400)

Own checks on the ECO database (``make eco-checks``): latency 7 on 65 port
pairs, slices worst 0.540 um, SLVT 0 of 89,449 cells, scan shift through
nine chains of 7,285 flops (898, 898, 900, 899, 901, 898, 900, 897, 94), and
the four-state reset on the patched RTL and the ECO netlist, all PASS. The
gate witness passed all twelve runs of the patched bench
(``make eco-bench-witness``). The read-back of the
ECO's eleven views against this sign-off passed (``make eco-views-check``:
``views-check: PASS``).

Timing of the new paths and of the release's ten worst
------------------------------------------------------

``make eco-paths``, slack in ps, release 1.0 against the ECO. Setup at SS:

.. code-block:: text

   release's ten worst endpoints               release     ECO
   u_averager.write_sum[2][31]/D                   0.8     2.1
   u_averager.write_sum[2][29]/D                   3.9     5.7
   u_registers.response_rdata[21]/D                6.8    24.2
   u_registers.response_rdata[15]/D                9.6     0.9
   u_registers.response_rdata[0]/D                11.6     4.0
   u_registers.response_rdata[20]/D               11.9     6.1
   u_registers.response_rdata[12]/D               12.0     5.3
   u_memory.port_wdata[1][173]/D                  13.3     3.6
   u_memory.port_wdata[1][181]/D                  13.5     4.3
   u_registers.response_rdata[17]/D               14.3     7.6
   new registers, worst paths in: u_tone.residual_re_clipped/D +65.0,
   u_transform.u_multiplier.clipped/D +71.6, u_tone.residual_im_clipped/D +73.7

Hold at FF: the release's ten worst (SRAM write data, +5.1 to +9.2) read +5.4
to +9.8; the worst new path is +12.1 into and out of
``u_transform.lower_clipped``. Of the 307 data ports, setup margins at SS
moved by -3.7 to +0.8 ps (the largest loss on ``aln_data[52]``, 426.2 to
422.5) and hold margins at FF by -0.6 to +1.8 ps (``aln_data[6]``, 25.9 to
25.3). The bus read paths lost up to 8.7 ps (``response_rdata[15]``) to the
bit-4 read cone's wiring and still pass.
