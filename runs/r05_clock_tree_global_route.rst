r05: clock tree and global route
================================

From the placed database of the frozen RTL (run r04, with each scan chain
ending on a reset flop), ``make groute`` built the clock tree and routed
globally in ``build/flow``. Figures are on estimated parasitics, with the
propagated clock and the SDC read again after the tree.

Clock tree
----------

The SRAM clock pins were taken off the tree builder's macro tree and hung on
the register tree, each within 3.7 um of a flop on its leaf net:

.. code-block:: text

   cts: u_memory.set0_ref_even.u_macro clock on clknet_leaf_117_clk_regs, 2.5 um from its nearest flop
   cts: u_memory.twiddle_table.u_macro clock on clknet_leaf_88_clk_regs, 2.8 um from its nearest flop
   [INFO RSZ-0032] Inserted 1763 hold buffers.
   cts: after repair, slow setup WNS 5.8 ps TNS 0.0 ns, hold WNS 16.0 ps
   cts: after repair, fast setup WNS 229.9 ps TNS 0.0 ns, hold WNS 3.4 ps

The largest insertion delay of ``clk`` is 317 ps, at the reset synchronizer,
and the smallest is the clock gates' input at about 104 ps, ahead of their
gated branches. The hold buffers sit mostly at the SRAM inputs, whose
Liberty asks 50 ps of hold, and on the scan paths of the shift mode.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3685057        996087           27.03%             0 /  0 /  0
   route: global route, slow setup WNS -180.4 ps TNS -6.1 ns, hold WNS 7.4 ps
   route: global route, fast setup WNS 236.6 ps TNS 0.0 ns, hold WNS -6.6 ps
   route: after repair, slow setup WNS -5.9 ps TNS -0.0 ns, hold WNS 29.8 ps
   route: after repair, fast setup WNS 236.6 ps TNS 0.0 ns, hold WNS 9.4 ps

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route, before repair
     - global route, after repair
   * - setup WNS at SS (ps)
     - +5.8
     - -180.4
     - -5.9
   * - setup TNS at SS (ns)
     - 0.0
     - -6.1
     - -0.0
   * - hold WNS at FF (ps)
     - +3.4
     - -6.6
     - +9.4
   * - overflow
     - -
     - 0
     - 0

The global route's wires cost up to 186 ps on the longest paths (the
transform's multiplier, the tone unit's result register behind ``res_ready``)
before repair took back all but 6 ps. Detailed routing started with no
overflow. The own checks on the tree's database pass: latency 7 on every
bit, slices within 0.54 um, 0% SLVT of 80,811 cells.
