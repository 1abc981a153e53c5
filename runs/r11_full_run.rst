r11: whole run from a fresh clone with correlated estimates
===========================================================

``make signoff`` from a fresh clone of commit e52354e into an empty build
folder, with the flow at 8 threads: every stage from synthesis, ``signoff
run signoff/soria_mdr.toml -j 8`` whole, the placement check and the
project's own checks. It ended in SIGNOFF PASS, 28 checks passed, with the
die-area goal met, and every own check passed. The lock check reads not
applicable in a clone outside the project folder, where the locked limits
are not beside it; CI compares them. The view read-back (``make
views-check``) was added after this commit and was not run on these views.

What changed from r10, each from a finding on r10 (runs/r11_correlation.rst):

- The wire estimate takes layer values fitted to r10's extraction
  (``flow/layer_rc.tcl``), and the global-route stage keeps no setup margin.
- The ECO closes on extracted parasitics in rounds of swap, apply and
  extract, with no margin.
- ``PYTHON_EXE`` and ``FLOW_HOME`` come from the environment; the gate
  witness, the unit picture and the view read-back do not touch the flow.

Stage times: synthesis 142 s, placement stages 403 s, clock tree 688 s,
global route 1,820 s, detailed route 3,031 s (0 markers after round 6), ECO
2,866 s, finish 167 s, views 237 s, signoff 1,409 s.

ECO
---

The routed block had 4 slew and capacitance violations, so the ECO took the
path of new cells (13 cells, 25 nets routed again, about 30 minutes), which
read -31.8 ps at SS once extracted. Two swap rounds closed it:

.. code-block:: text

   eco: routed, slow setup WNS -45.3 ps TNS -0.3 ns, hold WNS 25.9 ps
   eco: routed, fast setup WNS 276.7 ps TNS 0.0 ns, hold WNS 0.9 ps
   eco: 4 slew and capacitance violations
   eco: after the ECO, extracted, slow setup WNS -31.8 ps TNS -0.1 ns, hold WNS 25.9 ps
   eco: swap pass 4, extracted parasitics, slow setup WNS -2.9 ps TNS -0.0 ns, hold WNS 25.9 ps
   eco: 13 swaps made and extracted
   eco: swap pass 1, extracted parasitics, slow setup WNS 0.8 ps TNS 0.0 ns, hold WNS 25.9 ps
   eco: 2 swaps made and extracted
   eco: extracted, slow setup WNS 0.8 ps TNS 0.0 ns, hold WNS 25.9 ps
   eco: extracted, fast setup WNS 276.7 ps TNS 0.0 ns, hold WNS 5.1 ps
   eco: closed on extracted parasitics

Each resizer pass gained only a few picoseconds, so the first round needed
four passes. The stage stops at the first extraction that meets setup and
hold, so it does not add margin beyond 0.

Figures
-------

.. code-block:: text

   figure                                   r10                r11
   die (um2)                                31,418             31,418
   utilization after routing                57.9%              58.3%
   placed cells                             87,563             88,298
   setup func SS / TT / FF (ps)             +0.6/+203.9/+265.5 +0.8/+200.4/+267.0
   setup shift SS / TT / FF (ps)            +627.5/+723.7/+776.2 +622.2/+719.6/+773.6
   TNS, every mode and corner               0                  0
   hold SS / TT / FF, both modes (ps)       +45.6/+29.3/+6.6   +33.7/+20.9/+5.1
   DRC judged markers / router markers      0 / 0              0 / 0 (69 of 345 windows)
   LVS, opens                               pass, none         pass, none
   IR drop VDD / VSS                        1.41% / 1.82%      1.39% / 1.79% (12.6 mV)
   power on the workload (mW)               70.3               70.5
   clock skew / latency SS / slew TT        67.1 ps/0.273 ns/33.3 ps  77.3 ps/0.276 ns/33.1 ps
   SLVT share                               0%                 0%
   mutants caught (all, control)            29/30, 19/20       29/30, 19/20
   threshold-voltage swaps in the ECO       139                15
   latency check, slices worst              7 on 65 pairs, 0.54 um   7 on 65 pairs, 0.54 um

Both runs leave one survivor in each of the mutation run's sets: mutant 5
(the transform's gate enable held at 1) and mutant 106 (the same through the
reset term). The gate witness (``make witness-demo``) fails both. Earlier
text that gave 28 of 30 for r10 was wrong; its report reads 29 of 30 and 19
of 20.

Worst paths
-----------

``make worst-paths`` on the final database, one corner a session, func mode.
Cell and wire are the data path's delays in ps; the locations are the start
and end cells' centres.

Worst setup endpoints, func, SS

====================================  ============================================  =========================  =====  =====  =====  ==================  ========================================
start                                 end                                           units                      slack  cell   wire   from, to (um)       known risk
====================================  ============================================  =========================  =====  =====  =====  ==================  ========================================
``u_memory.avg_set_delay2$_DFF_P_``   ``u_averager.write_sum[2][31]$_DFF_P_``       memory ports to averager   +0.8   838.5  51.5   98, 50 to 131, 29   averager's write-back after an SRAM read
``u_memory.avg_set_delay2$_DFF_P_``   ``u_averager.write_sum[2][29]$_DFF_P_``       memory ports to averager   +3.9   837.9  51.4   98, 50 to 131, 28   averager's write-back after an SRAM read
``u_memory.proc_set_delay2$_DFF_P_``  ``u_registers.response_rdata[21]$_DFFE_PP_``  memory ports to registers  +6.8   804.4  80.7   105, 62 to 49, 49   none of the four
``u_memory.proc_set_delay2$_DFF_P_``  ``u_registers.response_rdata[15]$_DFFE_PP_``  memory ports to registers  +9.6   837.4  56.4   105, 62 to 47, 47   none of the four
``u_memory.proc_set_delay2$_DFF_P_``  ``u_registers.response_rdata[0]$_DFFE_PP_``   memory ports to registers  +11.6  828.8  54.6   105, 62 to 52, 47   none of the four
``u_memory.proc_set_delay2$_DFF_P_``  ``u_registers.response_rdata[20]$_DFFE_PP_``  memory ports to registers  +11.9  786.3  102.4  105, 62 to 42, 47   none of the four
``u_memory.proc_set_delay2$_DFF_P_``  ``u_registers.response_rdata[12]$_DFFE_PP_``  memory ports to registers  +12.0  804.9  79.5   105, 62 to 52, 48   none of the four
``u_averager.write_set$_DFF_P_``      ``u_memory.port_wdata[1][173]$_DFF_P_``       averager to memory ports   +13.3  864.1  31.7   69, 65 to 128, 129  averager's write-back after an SRAM read
``u_averager.write_set$_DFF_P_``      ``u_memory.port_wdata[1][181]$_DFF_P_``       averager to memory ports   +13.5  863.5  31.9   69, 65 to 128, 131  averager's write-back after an SRAM read
``u_memory.proc_set_delay2$_DFF_P_``  ``u_registers.response_rdata[17]$_DFFE_PP_``  memory ports to registers  +14.3  839.3  42.7   105, 62 to 46, 47   none of the four
====================================  ============================================  =========================  =====  =====  =====  ==================  ========================================

Worst hold endpoints, func, FF

======================================  ==================================  ============================  =====  ====  ====  ===================  ================
start                                   end                                 units                         slack  cell  wire  from, to (um)        known risk
======================================  ==================================  ============================  =====  ====  ====  ===================  ================
``u_memory.port_wdata[1][54]$_DFF_P_``  ``u_memory.set1_test_odd.u_macro``  memory ports to memory ports  +5.1   75.8  4.5   83, 132 to 146, 118  none of the four
``u_memory.port_wdata[1][36]$_DFF_P_``  ``u_memory.set1_test_odd.u_macro``  memory ports to memory ports  +6.2   77.6  4.5   83, 126 to 146, 118  none of the four
``u_memory.port_wdata[1][28]$_DFF_P_``  ``u_memory.set1_test_odd.u_macro``  memory ports to memory ports  +6.3   76.8  5.0   83, 124 to 146, 118  none of the four
``u_memory.port_wdata[1][42]$_DFF_P_``  ``u_memory.set1_test_odd.u_macro``  memory ports to memory ports  +6.5   77.9  4.3   83, 128 to 146, 118  none of the four
``u_memory.port_wdata[1][34]$_DFF_P_``  ``u_memory.set1_test_odd.u_macro``  memory ports to memory ports  +7.6   78.1  5.1   83, 126 to 146, 118  none of the four
======================================  ==================================  ============================  =====  ====  ====  ===================  ================

The setup list holds two of the known risks and one path that the
specification does not name. The averager's write-back after an SRAM read
(``avg_set_delay2`` selects the set whose read data the averager adds, and
``write_sum`` takes the sum) runs from the memory ports in the middle of the
die to the averager's adders near the tone table, about 60 um. The register
read of the data window (``proc_set_delay2`` to ``response_rdata``) crosses
from the memory ports at x = 105 um to the register block at the west edge,
about 70 um with a 64-to-32 selection on the way. The averager's write into
the memory port registers (``write_set`` to ``port_wdata``) is the third.
None of the aligned stream, the correlator's accumulate or the transform's
butterfly is among the ten. What would be tried next, in this order: the
final setup repair inside an incremental route at global route (runs/
r11_correlation.rst), a region that keeps the register block's read
registers next to the memory ports, and the averager's write-back cells
placed between the memory ports and the averager.

The five worst hold endpoints are the write data of ``set1_test_odd``, from
the memory port registers, where the hold buffers end; their margin rests on
the SRAM's typical-only view and is an estimate.

Layout picture: ``r11_units.png`` (cells by unit, slice registers in black),
made by ``make picture``.

What was not run or not met: the view read-back on these views (the views of
this commit leave ``scan_en`` without an arc and read the port delays'
reference register before the parasitics; both are fixed at commit ea35572
and read back on r10's database); the correlation aim of 15 ps; setup margin
at SS stays below 1 ps, because the ECO stops at the first extraction that
meets 0.
