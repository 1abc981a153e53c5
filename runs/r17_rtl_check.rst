r17: the rtl check on release 1.1's ECO database
================================================

A run of checks, with no build: the signoff command's ``rtl`` check on r16's
final ECO database with signoff 1.6d, the same check alone on the
resynthesized netlist, and the project's new netlist comparison
(``eco/compare_netlists.py``) between r16's final netlist, the resynthesized
netlist and the netlist of the same ECO made on release 1.0's post-CTS
database. Commit: the one that adds this record. Release 1.0's database is
r15's, r16's ECO build is the one recorded in runs/r16_eco_route.rst.

The check on the final database
-------------------------------

``signoff run signoff/soria_mdr_clip.toml --only rtl -j 4 -D release=<r15's
build/flow>``, signoff 1.6d, 516 s:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 516 s
         fail registers: 138 of 7316 registers' next states differ from the RTL: u_ahb_slave.hrdata[0], ...
         note: 82 registers of the final netlist have no partner: u_ahb_slave.phase[2],
               u_ahb_slave.phase[3], u_aligner.stage2_lower[0][24], ...

The result is the one of runs r13, r15 and r16. The check's list of points
that are not proved (its points.txt) holds 83 registers reported differing,
55 unmatched, 24 undecided (the aligner's ``stage4_sum[1]`` and three bits of
``stage2_lower``) and the 82 without a partner. All are in the bus slave and
the aligner, which the patch does not change.

The check reads the RTL three ways and writes each reading's script. The
netlist's registers (7,285 scan flops and 3 clock gates) have the bus slave's
phase one-hot in four registers, as synthesis recoded it. Reading the
patched RTL with the check's optimising script gives 7,318 registers with
``u_ahb_slave.phase[0]`` to ``[3]``; that is the count of every passing run
below. The failing comparison has 7,316 registers and no ``phase[2]`` or
``phase[3]``: it is made against a reading that keeps the two-bit phase of
the source. The 138 differing registers are the bus slave's, whose next
state reads the phase, and the aligner's stages after the 82 registers
without a partner.

Two netlists, one function
--------------------------

``eco/compare_netlists.py`` cuts both netlists at their registers, clock
gates and macros, pairs the cuts by instance name, builds the miter of the
two with the cells' Liberty functions in Yosys and proves it with ABC
(scan_en held at 0, scan_out aside).

.. list-table::
   :header-rows: 1

   * - gold
     - gate
     - compared
     - result
   * - the ECO made on release 1.0's post-CTS database (``9_cts.odb``), placed
     - r16's final ECO netlist
     - 7,285 next states, 3 clock-gate enables, 708 macro input bits and 2,959
       nets that keep an RTL name (``--named-nets``), 10,955 outputs
     - equal (miter unsatisfiable)
   * - the resynthesized patched netlist (``files.synth``)
     - r16's final ECO netlist
     - 7,996 outputs (next states, enables, macro inputs)
     - equal
   * - the same, with one gate of the final netlist changed (``--mutate``:
       ``_074654_`` AND2x2 to OR2x2)
     - 
     - 7,996 outputs
     - differ (miter satisfiable): the comparison fails as it must

The netlist on the post-CTS database was made with the edit and place steps
of ``eco/eco.tcl`` and the edit list of r16, started from r15's
``9_cts.odb``; that database has no parasitics, so the copy of the script
used for it read none (the one change). The signoff command's ``rtl`` check
passed on it alone (7,318 registers), and on the resynthesized netlist's
database (``-D final=<1_synth.odb>``: ports, outputs, 7,318 registers, their
clocks and resets and 718 macro inputs proved, 262 s; its only failing item
is the pending row for the final database, which matches nothing there).

``eco/rtl_synth_result.py``, which reads that run's report for ``make
eco-rtl-synth``, passes on it and fails on the final database's report (its
registers item), and on a missing report.

The same check therefore passes one netlist and fails another whose every
register, clock-gate enable, macro input and RTL-named net has the same
function: its verdict on the final database follows the gate structure that
release 1.0's post-CTS repairs left, not the function. The item stays open
with a reason that starts with ``tool:`` (``signoff/pending``), and ``make
eco-rtl-standin`` stands in for it in ``make eco-signoff``: the check alone
on the resynthesized netlist, the own comparison of the final netlist with
the resynthesized one, and the comparison's failing run on a changed gate.
The signoff command's own ``equiv`` check, which passed in r16, proves the
same equality as the second row.

The figures recorded
---------------------

``signoff run signoff/soria_mdr_clip.toml --record -j 6 -D release=<r15's
build/flow>`` on r16's database wrote the ECO configuration's 16 figures to
runs/signoff.csv (setup +0.866 ps at SS, hold +5.443 ps at FF, 70.618 mW,
wire 573,848 um, 77,392 synthesized cells, 30,900 timed endpoints):

.. code-block:: text

   SIGNOFF FAIL soria_mdr_clip (not signed off): 28 passed; failed: record; open: rtl;
   not applicable: antenna, rebuilt, levels, faults

record failed only on its pending row, which nothing matched once the
figures were written; the row is removed. Every other check passed as in
r16, and rtl stayed open.

Not done: the check's internals were not read, so which of its readings it
reports, and why, is inferred from the register counts above and not seen.
