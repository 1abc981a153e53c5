Integration notes
=================

soria-mdr is delivered as a flat hard macro named ``soria_mdr``. The ASIC
places two copies, one for each port pair. These notes give what you need to
place, connect, time and test it at the chip level. The ports and registers
are specified in the interface document.

Views
-----

``make`` builds every view from the repository. The hand-off views are the
GDS, an abstract LEF, a Liberty view for each corner, the final netlist, the
SPEF of the routed block and the SDC of each mode. Each Liberty view is
written in an OpenROAD session with that corner alone loaded, from an SDC
without driving cells, so that the fast view carries the fast clock-to-output
times.

Placement and pins
------------------

The outline is a rectangle of 1.6 to 1, long axis east-west. The samples
enter on the west edge with bit 0 at the south, and the aligned stream and the
results leave on the east edge in the same order, ``aln_data[i]`` beside
``res_data[i]``. The bus, clocks, resets, interrupt and scan pins are on the
north edge. Place the macro with its west edge facing the converter interface
and its east edge facing the trace memory controller.

Signals use M1 to M7. The supply pins are the vertical M9 straps of VDD and
VSS. Chip-level routing may cross the macro on M8 and M9 only where the chip
grid connects to those straps.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - notes
   * - ``clk``
     - 1.0 GHz
     - compute clock; drives the west and east ports
   * - ``hclk``
     - 250 MHz
     - AHB-Lite fabric clock, asynchronous to ``clk``

Both clocks must run while their reset is low, for at least four cycles of the
clock, because every register is reset synchronously. The two resets can be
asserted and released independently. The macro synchronizes both resets, so
you can drive them from any domain.

Timing budgets
--------------

The port budgets are counted from the mean clock arrival at the macro's
registers. Give the macro at least the following time outside it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the macro
   * - ``adc_valid``, ``adc_data``
     - clk
     - input delay up to 350 ps
   * - ``aln_valid``, ``aln_data``
     - clk
     - output delay up to 400 ps
   * - ``res_valid``, ``res_data``
     - clk
     - output delay up to 500 ps
   * - ``res_ready``
     - clk
     - input delay up to 500 ps
   * - AHB-Lite and ``irq``
     - hclk
     - 1.8 ns in and out

The aligned stream leaves exactly seven ``clk`` cycles after the samples
enter, which the trace controller's timestamping relies on.

Test
----

The macro has full scan with nine chains: chains 0 to 7 on ``clk`` and chain 8
on ``hclk``. Hold ``scan_en`` at 0 in functional mode. In shift mode,
``scan_en`` is 1, both clocks run at up to 200 MHz, every clock gate passes
its clock and the SRAM chip enables are held off, so shifting never writes a
memory. The SRAMs are not in the chains and have no built-in self-test.

Power
-----

The macro has one supply, VDD, and its ground, VSS. For IR analysis the SRAMs
are taken at 2.5 mW for each 256x64 and 1.5 mW for the 256x32. The static
drop inside the macro is held within 3% of the supply; the chip-level grid's
drop comes on top of it, so budget the two together.
