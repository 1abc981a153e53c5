r04: the real design placed
===========================

The LAGS = 6 netlist with the area script of r03 was taken through the
project's stages to a legal placement: floorplan, scan replacement, power
grid, slice placement, global placement with chain stitching, repair and
detailed placement (``make detail``). The figures are at the slow corner in
mode ``func``, with ideal clocks, 5% derates and 30 ps of setup uncertainty,
on placement parasitics.

.. image:: r04_placed.png
   :width: 600

Macros are blue, the four blocked pin channels orange and the M9 straps
yellow. The aligner's slices stand along the west edge, the repeater column
in the pin channel at x = 131 um and the output registers along the east
edge.

First placement
---------------

The first placement timed ``scan_en`` at 1 GHz, with a 300 ps budget against
``clk``. Repair met 6,730 failing endpoints, almost all scan-enable pins:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS     | StTNS   | ...
     0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -1387.123 | -5595.7 | ... u_tone.low_high\[9\]$_DFFE_PP_/SE
   final|      43 |     351 |       77 |    115 |   1 | +0.2% |   -23.402 | -2138.6 | ... u_tone.low_high\[13\]$_DFFE_PP_/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.

``scan_en`` changes only in test, and the shift mode times it at 200 MHz, so
the functional SDC now holds it at 0 by case analysis. With that, and global
placement driven by routability alone (the timing-driven mode ran
``repair_design`` at each of its steps and took 12 of the 13 minutes), the
same netlist placed as below.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - scan_en timed at 1 GHz
     - scan_en held at 0
   * - setup WNS at SS (ps)
     - -23.2
     - -5.9
   * - setup TNS at SS (ns)
     - -2.06
     - -0.017
   * - hold WNS at FF, ideal clocks (ps)
     - not read
     - -14.3
   * - global placement time (s)
     - 755
     - 65

.. code-block:: text

   utilization   pass  53.97% (cells 9734.2, taps 128.0, macros 6671.3 over 30636.0 um2; target 54% +- 0.5)
   outline       pass  die 224.208 x 140.130 um, 1.600:1, long axis east-west
   scan          pass  7276 SDFH flops on scan_en in 9 stitched chains
   latency: PASS, 65 port pairs have 7 registers from the west pins to the east pins
   slices: PASS, 1192 registers within 2.0 um of their sites, worst 0.540 um
   slvt: PASS, 0 of 78008 standard cells are SLVT (0.00%, limit 32%)

The placed design has 78,008 standard cells (taps, fill and macros not
counted), against the plan's 50,000 (see r01). The chains hold 898 or 897
flops each on ``clk`` and 94 on ``hclk``. The worst remaining setup path is in
the transform's multiplier (``part_sum`` to the high product half, about 26
gate levels); the clock tree stage's repair is expected to take the last
6 ps. Hold is repaired after the tree.

Not run at this stage: extracted parasitics, clock tree, routing.
