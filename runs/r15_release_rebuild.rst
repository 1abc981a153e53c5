r15: release 1.0 rebuilt on a new machine, and release 1.1's ECO with the route retry
=====================================================================================

The build folder of runs r12 to r14 was gone with the machine that held it, so
release 1.0's database had to be built again before any ECO stage could run.
``make signoff`` was started at 19:22 from a fresh clone of commit bba67cc
into an empty build folder, with the flow at 8 threads. Before the ECO stages
began (22:23), the clone was brought to commit d5014e1, which changes only
``eco/eco.tcl`` (the route retry reads the router's pin name from its error as
well as its log). No release stage reads that file, and the release stages
had all run by then, so the release half is the build of bba67cc's sources.

Release 1.0: SIGNOFF PASS again
-------------------------------

.. code-block:: text

   SIGNOFF PASS soria_mdr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check now applies (r12: 28 passed, lock not applicable), since the
locked files now include the released sources; it passed. The placement
check, every own check (latency 7 on 65 port pairs, slices worst 0.540 um,
SLVT 0 of 88,298 cells, scan shift through 9 chains of 7,276 flops, the
four-state reset on RTL and netlist) and the read-back of all eleven views
(``views-check: PASS``) passed. Every sign-off figure equals r12's:

.. code-block:: text

   figure                          r12 (release 1.0)      r15
   setup func SS / TT / FF (ps)    +0.8/+200.4/+267.0     +0.8/+200.4/+267.0
   setup shift SS (ps)             +622.2                 +622.2
   hold FF, func and shift (ps)    +5.1                   +5.1
   IR drop (% of VDD)              1.79                   1.79
   power (mW)                      70.54                  70.54
   placed cells                    88,298                 88,298
   utilization after routing (%)   58.26                  58.26
   router markers, DRC             0, 0                   0, 0

Stage times: synthesis 148 s, floorplan to detailed placement 490 s, clock
tree 731 s, global route 2,149 s, detailed route 3,030 s, ECO swap rounds
3,499 s, finish 338 s, views 500 s, placement check 234 s, read-back 171 s.
The signoff command ran beside the ECO's stages and was paused for about two
minutes (its parent process stopped, its running tools left to finish) while
the ECO's detailed route and the sign-off's routing check together left under
3 GB of the 48 GB free.

ECO of release 1.1: the route
-----------------------------

The edit and place stages gave r13's figures on this database: 1,189 cells
added (9 registers), 7 of 326 release outputs buffered, 38 gates swept, 1,603
nets to route again, and all 1,189 new nets guided.

The detailed route stopped again in its second iteration with DRT-1231 on
``u_transform.difference_re[21]$_DFF_P_/SE``, as in r14. Read on the placed
database, that pin's net ``net1076`` has 14 pins, none of them a new cell's,
and keeps its release wire: it is not one of the nets the ECO routes again,
which r14's record had wrongly said. No new cell abuts the flop in its row;
the nearest new cell (``eco_118690``, NOR2x1) sits in the row above it. The
router's own pin access had found an access point for every pin
(``#stdCellPinNoAp = 0``). The retry took the wire off ``net1076`` and routed
again; the second run passed its second iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 600.     (1st iteration, first run)
   [ERROR DRT-1231] Pin u_transform.difference_re\[21\]$_DFF_P_/SE does not have access point
   eco: detailed route stopped at u_transform.difference_re\[21\]$_DFF_P_/SE, net net1076 routed again
   [INFO DRT-0199]   Number of violations = 4374.    (0th iteration, second run)
   [INFO DRT-0199]   Number of violations = 1168.    (1st iteration)
   [INFO DRT-0199]   Number of violations = 1118.    (2nd iteration)

The second run then stalled: 590 violations after the 3rd iteration, 571 from
the 4th and 570 from the 14th to the 20th and last, where it stopped. The route
step did not read the router's count, so the stage ended as if routed and the
ECO went on to its swap rounds (stage time 5,376 s; the second detailed route
took 33 minutes, peak 31.0 GB). The router's report
(``reports/eco_drc.rpt``) holds the 570:

.. code-block:: text

   240 Lef58EolKeepOut   204 Short   58 Lef58SpacingEndOfLine
    44 Metal Spacing      23 Lef58CutSpacingTable   1 Cut Short
   by layer: M2 480, M3 42, M4 19, V3 12, V5 11, M1 5, V4 1
   462 name a new net, 108 only release nets

The new cells stand where the release's fillers stood, under release wires on
M1 and M2, and the release nets kept their guides and wires. Of the 219
release signal nets in the report, 163 have an M1 or M2 guide over a new cell,
and only 40 were among the nets routed again. Fix (commit 4e85b7a): the route
step also routes again every release net with an M1 or M2 guide over a new
cell (4,073 more nets on r15's placed database, 5,676 in all; the selection
was run on that database and stops before routing), then reads the router's
report, routes the nets in violation once more, and stops with an error if any
violation is left. The bound on ``nets_rerouted`` follows from those counts.

Timing of r15's ECO after the route (extracted, before the swap rounds): setup
at SS -0.8 ps, hold at FF +5.4 ps in mode func; shift setup +626.9 ps at SS and
hold +5.4 ps at FF. These stand on a database with 570 routing violations.

The ECO's sign-off
------------------

``make signoff`` then ran ``make eco-signoff`` on the ECO's final database
(route with 570 router violations, one threshold-voltage swap in the swap
rounds, fill, GDS and views), with the configuration as it stood at d5014e1:

.. code-block:: text

   SIGNOFF FAIL soria_mdr_clip (not signed off): 24 passed; failed: lvs, parasitics, goals;
   open: rtl, routing, record; not applicable: antenna, rebuilt, levels, faults

- ``lvs`` and ``parasitics`` passed all their own items; they failed only
  because their pending rows (r13's unrouted nets) no longer matched a
  failure, and the rows are removed.
- ``goals``: ``nets_rerouted`` was 1,945 against a bound of 600. The retry
  and the stalled route moved far more release nets than the 414 that the
  step gave the router. The bound now follows from the nets that the new
  route step takes up (``signoff/soria_mdr_clip.toml``).
- ``routing`` did not finish: with the machine's memory nearly spent by the
  sign-off (about 15 GB) beside the next run's detailed route (31 GB), one of
  the check's tile runs was stopped by hand (exit -15), and the kernel's
  out-of-memory killer stopped that detailed route (run r16, started on this
  run's databases with the new route step) in the same minute. The router's own count of 570 violations stands for it.
- ``rtl``: the same 138 registers as in r13.
- ``drc`` passed (the deck found nothing in its windows), as did ``frozen``,
  ``equiv``, ``gatesim``, ``slack``, ``ir`` and the rest.

Sign-off figures of the ECO database, beside release 1.0's (r15's release
half):

.. code-block:: text

   figure                          release 1.0       ECO (r15)
   setup func SS / TT / FF (ps)    +0.8/+200.4/+267.0  +0.1/+200.4/+266.2
   setup shift SS (ps)             +622.2            +622.1
   hold FF (ps)                    +5.1              +5.4
   IR drop (% of VDD)              1.79              1.79
   power (mW)                      70.54             70.62
   placed cells                    88,298            89,449
   utilization (%)                 58.26             58.60
   frozen: cells added, removed, moved, resized    1,189, 38, 0, 1
   frozen: nets rerouted                           1,945

The project's own checks and the read-back passed on the ECO database:
latency 7 on 65 port pairs, slices worst 0.540 um, SLVT 0 of 89,449 cells,
scan shift through nine chains of 7,285 flops (898, 898, 900, 899, 901, 898,
900, 897 and 94, as in r13), the four-state reset on the patched RTL and the
ECO netlist, the gate witness on all twelve runs of the patched bench, and
the read-back of all eleven views (``views-check: PASS``). ``make signoff``
exited 2 at 01:06, after 344 minutes, since the ECO's sign-off failed.

Timing of r15's ECO database
----------------------------

Measured with ``eco/new_paths.tcl`` (the steps of ``make eco-paths``, with the
release and ECO databases of this run) on the ECO's final database after the
swap rounds, which still carries the route's 570 violations, so these figures
are not a sign-off result. Setup at SS on extracted parasitics, slack in ps:

.. code-block:: text

   release's ten worst endpoints               release     ECO
   u_averager.write_sum[2][31]/D                   0.8     0.1
   u_averager.write_sum[2][29]/D                   3.9     3.2
   u_registers.response_rdata[21]/D                6.8    22.8
   u_registers.response_rdata[15]/D                9.6     1.9
   u_registers.response_rdata[0]/D                11.6     5.9
   u_registers.response_rdata[20]/D               11.9     5.9
   u_registers.response_rdata[12]/D               12.0     6.0
   u_memory.port_wdata[1][173]/D                  13.3     7.2
   u_memory.port_wdata[1][181]/D                  13.5     7.1
   u_registers.response_rdata[17]/D               14.3     7.6
   worst path into a new register: u_tone.residual_re_clipped/D, +56.6

Hold at FF: the release's ten worst (the SRAM write data of the test sets,
+5.1 to +9.2) lost nothing (+5.4 to +9.2); the worst new path is +12.7 into
and out of ``u_transform.lower_clipped``. Of the 307 data ports, setup
margins at SS moved by -2.0 to +0.6 ps (worst ``res_data[52]``, 237.1 to
235.1) and hold margins at FF by -1.2 to +1.4 ps (worst ``scan_in[7]``, 63.2
to 62.0). The swap rounds made one threshold-voltage swap.

The rtl check's failure, narrowed
---------------------------------

The ``rtl`` check of r13 (138 untouched registers of the bus slave and the
aligner reported differing from the patched RTL) was run alone on
intermediate databases, ``signoff run --only rtl`` with copies of
``signoff/soria_mdr_clip.toml`` that name another database (the copies are
not kept):

.. list-table::
   :header-rows: 1

   * - netlist compared with the patched RTL
     - rtl
   * - the resynthesized patched netlist (``1_synth.odb`` of the ECO's synthesis)
     - PASS, 282 s
   * - the ECO's edit and place steps run on release 1.0's database after the clock tree (``9_cts.odb``)
     - PASS, 230 s
   * - the same steps on release 1.0's final database (r15's ``14_eco_place.odb``, 7 isolation buffers)
     - FAIL, 138 registers, as r13
   * - the same, with no isolation buffer
     - FAIL, 138 registers
   * - the same, with patience 16 in place of 4
     - FAIL, 138 registers
   * - release 1.0's final database against release 1.0's RTL (r15's release sign-off)
     - PASS

On the failing databases the check pairs ``u_ahb_slave.phase`` as a two-bit
register, leaves the one-hot bits ``phase[2]`` and ``phase[3]`` and 80 aligner
bits without partner, and then reports the bus slave's ``hrdata``,
``hreadyout`` and ``write_data`` and the aligner's multiplier stages as
differing. Written out as Verilog, the two placed ECO netlists (on
``9_cts.odb`` and on the final database) have the same registers, and every
register's data input, every clock gate's enable and every clock pin reaches
the same registers, ports and clock gates in both; the 2,759 nets with
RTL-derived names have drivers of the same kind in both. The failing netlist
differs from the passing one in the gates that release 1.0's route-stage
repairs and swap rounds sized, buffered and added. The cause inside the check
is not found. It stays open in ``signoff/pending``.

Run r16
-------

``make eco-views ECO_RELEASE=<r15's build/flow>`` at commit 4e85b7a, on this
run's release database, in a build folder of its own. The edit and place
stages gave the same counts as above, and the route step took up 5,676 nets
(1,603 that reach a new cell or lost a pin, 4,073 release nets with an M1 or
M2 guide over a new cell), all guided. Its detailed route was killed by the
kernel for memory 29 minutes in (7,334 violations at 20% of the 0th
iteration), beside this run's sign-off. It was started again alone at 01:07;
its result is in its own record when it has one.
