Integration notes
=================

soria-mdr is delivered as one flat hard macro, ``soria_mdr``, in ASAP7. It
measures 224.208 x 140.130 um, holds ten SRAMs and 88,298 cells in run r12,
and runs ``clk`` at 1.0 GHz and ``hclk`` at 250 MHz. The receiver ASIC
places two instances, one for each port pair. The ports and registers are
specified in doc/interface.rst, and the clocks, resets and modes in the
specification.

Every figure in these notes comes from run r12, the release run of release
1.0 (``make signoff`` from a fresh clone of commit ebb24a3, recorded in
runs/r12_release.rst), and is marked with it.

Views
-----

``make views`` builds every hand-off view from the repository, and nothing
that it builds is committed. Build the views of release 1.0 on its commit,
ebb24a3.

.. list-table::
   :header-rows: 1

   * - view
     - build path
     - contents
   * - layout
     - ``build/flow/6_final.gds``
     - GDS with the top cell ``soria_mdr``
   * - abstract
     - ``build/flow/views/soria_mdr.lef``
     - CLASS BLOCK with the signal pins, the M9 supply straps and the
       obstructions
   * - timing
     - ``build/flow/views/soria_mdr_slow.lib``,
       ``soria_mdr_typical.lib``, ``soria_mdr_fast.lib``
     - timing models at SS (0.63 V, 100 °C), TT (0.70 V, 25 °C) and FF
       (0.77 V, 0 °C)
   * - netlist
     - ``build/flow/6_final.v``
     - without supplies, taps and fillers
   * - netlist with supplies
     - ``build/flow/6_final_pg.v``
     - with ``VDD``, ``VSS`` and the taps, without fillers
   * - parasitics
     - ``build/flow/views/soria_mdr_slow.spef``,
       ``soria_mdr_typical.spef``, ``soria_mdr_fast.spef``
     - the same extraction in all three files
   * - constraints
     - ``build/flow/views/soria_mdr_func.sdc``,
       ``soria_mdr_shift.sdc``
     - the functional and shift modes as OpenROAD writes them

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
that has only its own corner loaded. With several corners loaded, the fast
view would get the slow clock-to-output times. The session reads the
functional SDC without ``set_driving_cell``, which the model would otherwise
count into every arc of the clock pins, and with ``scan_en`` left free, so
that ``scan_en`` has arcs. ASAP7 has one set of extraction rules, so the three
SPEF files are copies of one extraction.

The two SDC views give every port delay against a register clock pin
(``-reference_pin``), so they only apply with the netlist and its SPEF. Use
them to time the block flat at your own corners. The register is the one
whose clock arrives nearest the mean of all the clock's registers at SS and
FF together, chosen when the view is written. The sign-off chooses its own
register at each corner, and of the thousands of registers within 0.1 ps of
the mean it seldom takes the same one. Their arrivals differ by up to 3.5 ps
(run r12), so your port paths in flat timing with the SDC views can read up
to 3.5 ps from the sign-off's figures; the read-back below prints the
difference for each mode, corner and clock.

Time the shift mode with the clock gates' conditional arc freed. The kit's
sequential Liberty gives the ICG cells' CLK to GCLK arc the condition
``(ENA) + (!ENA * SE)``, and OpenSTA then passes no rising edge through a
gate that ``scan_en`` holds open, so every register behind the three clock
gates is left untimed in shift. ``flow/clock_gate_liberty.tcl`` writes a
run-time copy of each sequential file without that one condition (ten arcs a
file), which the shift SDC view and the read-back use. The functional mode
does not need it, since there the enables are free.

``make views-check`` reads every view back. KLayout checks the GDS outline,
OpenROAD the LEF pins against the RTL and netlist ports, and OpenSTA each
Liberty view's pins and arcs. The netlist is timed with each SPEF and SDC at
every mode and corner, with the sign-off's reference register of that mode and
corner put in place of the view's, and its WNS must be within 2 ps of the
sign-off's. The summary goes to ``build/readback/summary.txt``, with a log for
each read-back beside it. In run r12 all eleven read-backs pass, and every
setup and hold WNS read back equals the sign-off's (difference 0.0 ps).
``make views-check-demo`` breaks six views (a missing SPEF, a LEF pin, a
Liberty arc, a clock attribute, the GDS outline, one net's parasitics) and
passes only when each is caught.

Outline and pins
----------------

The outline is a rectangle of 224.208 x 140.130 um with its long axis
east-west. The samples enter on the west edge, and the aligned stream and the
results leave on the east edge. The bus, clocks, resets, interrupt and scan
pins are on the north edge, and the south edge has none. Every pin shape is
0.24 um deep from the edge and 0.024 um wide. The positions below are pin
centres in the macro's own coordinates, taken from the LEF of run r12.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins in order
     - position (um)
     - pitch (um)
   * - west
     - M4
     - ``adc_data[0]`` to ``adc_data[63]``, then ``adc_valid``, from south
       to north
     - y = 4.524 to 133.548
     - 2.016
   * - east
     - M4
     - ``aln_data[i]``, then ``res_data[i]`` for i = 0 to 63, then
       ``aln_valid``, ``res_valid``, ``res_ready``, from south to north
     - y = 4.524 to 135.564
     - 1.008
   * - north
     - M5
     - ``hclk``, ``hresetn``, ``hsel``, ``htrans[0:1]``, ``hwrite``,
       ``hsize[0:2]``, ``hready``, ``haddr[0:14]``, ``hwdata[0:31]``,
       ``hrdata[0:31]``, ``hreadyout``, ``hresp``, ``irq``, ``scan_en``,
       ``scan_in[0:8]``, ``scan_out[0:8]``, from west to east
     - x = 2.076 to 54.876
     - 0.480
   * - north
     - M5
     - ``clk``, ``rst_n``
     - x = 130.236 and 132.252
     -
   * - south
     -
     - none
     -
     -

``aln_data[i]`` sits at the same height as ``adc_data[i]``, and ``aln_valid``
at the height of ``adc_valid``. ``res_data[i]`` lies 1.008 um north of
``aln_data[i]``. The LEF obstructs M1 to M9 over the whole outline, so your
signal routing must go around the macro. Only the supply straps can be
reached over it.

Placing two instances
---------------------

Place each instance with its west edge facing the converter interface and its
east edge facing the trace memory controller. Only the N and FS orientations
keep that.

.. list-table::
   :header-rows: 1

   * - orientation
     - west and east pins
     - north pins
     - bit order on west and east
     - M9 straps
   * - N
     - west and east
     - north edge
     - bit 0 at the south
     - as in the LEF
   * - FS (mirrored about the x axis)
     - west and east
     - south edge, same x
     - bit 0 at the north, y becomes 140.130 - y
     - same x
   * - FN (mirrored about the y axis)
     - swapped
     - north edge, x becomes 224.208 - x
     - bit 0 at the south
     - moved
   * - S
     - swapped
     - south edge
     - bit 0 at the north
     - moved

Place both instances in N, one above the other with the same x origin. Both
port pairs then see the same pin order, and the M9 straps of the two
instances line up, so one set of top-level straps can run over both. Leave a
channel above each instance for its north pins. If you want the bus, clocks,
resets and scan of both instances in one shared channel, place the upper
instance in FS so that the two north edges face each other. Both ``clk`` pins
are then at x = 130.236 um on either side of that channel. The upper
instance's samples and results then run with bit 0 at the north, and your
routing to the converter interface and the trace controller must follow
that. Don't use FN or S. The abstract declares no SYMMETRY, so give the
orientation explicitly when you place the macro.

Supply
------

The macro has one supply, ``VDD`` at 0.7 V nominal, and its ground ``VSS``.
Their pins are vertical M9 straps, 18 for each net. Every strap is 1.6 um
wide and runs the full height from y = 0 to 140.130 um. Each ``VSS`` strap
lies 3.6 um west of a ``VDD`` strap, so they form 18 pairs. The pairs are
20 um apart over the west region, 8.4 to 10.2 um apart over the SRAM columns
and 12.9 to 17.5 um apart in the east, as the strap table below gives.

.. list-table:: M9 straps, x in um, from the LEF of run r12
   :header-rows: 1

   * - pair
     - ``VSS``
     - ``VDD``
   * - 0
     - 5.280 to 6.880
     - 8.880 to 10.480
   * - 1
     - 25.280 to 26.880
     - 28.880 to 30.480
   * - 2
     - 45.280 to 46.880
     - 48.880 to 50.480
   * - 3
     - 63.852 to 65.452
     - 67.452 to 69.052
   * - 4
     - 72.212 to 73.812
     - 75.812 to 77.412
   * - 5
     - 82.396 to 83.996
     - 85.996 to 87.596
   * - 6
     - 92.580 to 94.180
     - 96.180 to 97.780
   * - 7
     - 100.940 to 102.540
     - 104.540 to 106.140
   * - 8
     - 109.320 to 110.920
     - 112.920 to 114.520
   * - 9
     - 117.680 to 119.280
     - 121.280 to 122.880
   * - 10
     - 127.864 to 129.464
     - 131.464 to 133.064
   * - 11
     - 138.048 to 139.648
     - 141.648 to 143.248
   * - 12
     - 146.408 to 148.008
     - 150.008 to 151.608
   * - 13
     - 154.788 to 156.388
     - 158.388 to 159.988
   * - 14
     - 163.148 to 164.748
     - 166.748 to 168.348
   * - 15
     - 176.061 to 177.661
     - 179.661 to 181.261
   * - 16
     - 193.528 to 195.128
     - 197.128 to 198.728
   * - 17
     - 210.995 to 212.595
     - 214.595 to 216.195

Your grid must connect to every one of the 36 straps. The platform's
technology LEF has no metal above M9 other than its Pad layer, which is
reached through V9. You can therefore connect on M9, with straps of your own
that lie exactly over the macro's straps and continue past its north and
south edges, or from above, through V9 from your own bump or redistribution
scheme as your kit allows. The LEF obstructs M9 everywhere else over the
outline.

The sign-off computes the static drop of each rail with every strap held at
the ideal supply over its whole length, and with the workload's power at TT
(70.5 mW for one instance in run r12). The worst point of both rails lies at
a clock buffer of the register tree near x = 60.5 um, y = 116.5 um, between
strap pairs 2 and 3, west of the SRAM columns. The drop in your grid comes on
top of the macro's, and the two together must stay within 3% of the supply
on each rail. Your grid may therefore drop at most the following at the
macro's straps, including any drop along a strap that you feed only at its
ends.

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the macro, run r12
     - limit of the sum
     - left for your grid, run r12
   * - ``VDD``
     - 1.39% (9.7 mV)
     - 3% (21 mV)
     - 1.61% (11.3 mV)
   * - ``VSS``
     - 1.79% (12.6 mV)
     - 3% (21 mV)
     - 1.21% (8.4 mV)

One instance draws 70.5 mW on the workload in run r12, about 101 mA at
0.7 V, so the two instances take about 141 mW. Of each instance's power,
52.6 mW is the SRAMs', 3.2 mW the clock's and 1.34 mW leakage. The SRAMs have
no power data beyond their Liberty, so the sign-off adds the specified
figure of 2.5 mW for each ``fakeram_256x64`` and 1.5 mW for the
``fakeram7_256x32`` to the Liberty power. That gives about 5.37 mW for each
256x64 and 4.33 mW for the 256x32 in run r12. The switching activity comes
from a simulation without cell delays, so glitch power is left out. Repeat
the drop analysis with the real SRAMs' power once you have it.

Clocks and resets
-----------------

``clk`` and ``hclk`` are asynchronous to each other. Both enter on the north
edge on M5, ``hclk`` at x = 2.076 um and ``clk`` at x = 130.236 um. ``clk``
reaches 7,182 flops and the ten SRAMs, and ``hclk`` 94 flops.

.. list-table::
   :header-rows: 1

   * - figure, run r12
     - ``clk``
     - ``hclk``
   * - frequency
     - 1.0 GHz
     - 250 MHz
   * - insertion delay, mean register arrival at SS / TT / FF (ps)
     - 275.6 / 211.6 / 175.3
     - 68.1 / 51.9 / 42.7
   * - clock tree path in the slow Liberty view (ps)
     - 223.7 to 318.4
     - 56.2 to 62.3
   * - clock tree path in the fast Liberty view (ps)
     - 143.3 to 215.6
     - 36.7 to 41.5
   * - pin capacitance at SS / TT / FF (fF)
     - 17.2 / 17.6 / 18.2
     - 6.5 / 6.7 / 7.0

The sign-off of run r12 reports a clock skew of 77.3 ps, the largest spread
of register arrivals of any clock at any corner, and a worst clock-pin slew
of 33.1 ps at TT. The Liberty views carry each clock's tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, so your clock tree
tool can see the insertion delay.

``rst_n`` and ``hresetn`` are active-low and asynchronous. Each one passes
through a two-flop synchronizer in its own clock (``u_rst_sync`` in ``clk``,
``u_hrst_sync`` in ``hclk``), and every other register is reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Both
the assertion and the release pass through the synchronizer, so hold each
reset low for at least four cycles of its clock, with the clock running. You
can drive the resets from any domain and in any order.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low alone
     - Clears the aligner, averager, correlator, transform, tone unit,
       sequencer and registers, and drops ``aln_valid`` and ``res_valid``.
       The bus slave keeps working and answers every transfer with ERROR
       until the clk reset has ended.
   * - ``hresetn`` low alone
     - Clears the bus slave and both halves of its bridge. Sampling,
       averaging and processing carry on, and ``irq`` keeps following the
       interrupt state in clk.

A transfer that arrives just after the clk reset ends is either executed or
answered with ERROR, never lost. The interface document gives the exact
cases.

Scan
----

Every flop is a scan flop, and each instance has nine chains of its own. The
chains never leave their clock domain, so they need no lockup latch. The
ASAP7 scan flop has only an inverted output, so every flop takes the inverse
of the one before it, and a chain with an odd number of flops gives its data
out inverted. Each chain ends on a flop that the reset clears, so
``scan_out`` is defined after reset in functional mode.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, run r12
     - ``scan_out`` after the chain's length in shifts
   * - 0, 1, 2, 4, 5, 6
     - ``clk``
     - 898 each
     - ``scan_in`` as shifted in
   * - 3, 7
     - ``clk``
     - 897 each
     - ``scan_in`` inverted
   * - 8
     - ``hclk``
     - 94
     - ``scan_in`` as shifted in

In shift mode ``scan_en`` is 1 and both clocks run at up to 200 MHz, with
2,000 ps outside the macro on every other port in either direction, as the
shift SDC gives. Every clock gate then passes its clock, and every SRAM has its
chip enable forced low, so shifting never writes a memory. In run r12 shift
passes setup by 622.2 ps at SS and hold by 5.1 ps at FF. The SRAMs are not in
the chains, and the macro has no memory built-in self-test. The views cover
the functional and shift modes only.

Hold ``scan_en`` at 0 in functional mode and set it to 0 by case analysis in
your functional timing, as the functional SDC does. In the Liberty views it
is left free and has a setup time of 2,068 ps to ``clk`` at SS in run r12,
because it reaches every flop and clock gate.

Both SDCs hold ``scan_en`` constant, so neither times its tree. The project's
scan-enable check (``make check-scan-enable``) times it in the shift mode with
the constant lifted and 2,000 ps outside the macro on both clocks. On release
1.0's final database (rebuilt in run r19) ``scan_en`` reaches all 7,276
scan-enable pins, the three clock-gate enables and the ten SRAM chip enables
within 2,430 ps of the pin at SS, which passes setup by 455.2 ps at 200 MHz.
Hold is reported but not judged, because the shift SDC gives ``scan_en`` no
minimum delay against ``hclk``. Changed 0 ps after an ``hclk`` edge, it
misses hold at FF by 9.3 ps at three bus-slave flops, so change ``scan_en``
at least 10 ps after the ``hclk`` edge.

Port timing
-----------

The specification budgets the time outside the macro for each port group, and
the functional SDC gives these budgets as input and output delays with a
minimum of 0. Every port delay counts from the mean clock arrival at the
macro's registers. The SDC takes that arrival from the register whose clock
arrives closest to the mean (``at_mean_arrival``). In run r12 at SS the
functional SDC view's register sees ``clk`` at 275.6 ps, the mean, and
``hclk`` at 68.1 ps, the mean as well (the clock arrival of a register being
the middle of its early and late arrival). An input budget of 350 ps thus means that the data
must be at the pin no later than 350 ps after the clock edge reaches the
macro's registers, not its ``clk`` pin. Your clock tree must deliver the
clock to the macro's clock pins one insertion delay ahead of your own flops
that exchange data with it (275.6 ps for ``clk`` at SS in run r12), so that
both see the edge at the same time. The insertion delay changes with the
corner, as the clock table gives, and the budgets hold at each corner against
that corner's arrival.

The table gives the budgets and the margin that the macro leaves beyond each
budget. The margins are read from the Liberty views by ``make views-check``,
counted from the middle of each view's clock tree path, before clock
uncertainty (30 ps setup and 8 ps hold in the SDC), and with no load on the
outputs. The output arcs are tables of load, so your own load will take part
of the output margins.

.. list-table::
   :header-rows: 1

   * - port group
     - clock
     - budget outside (ps)
     - setup margin at SS, run r12 (ps)
     - hold margin at FF, run r12 (ps)
   * - samples in (``adc_valid``, ``adc_data``)
     - ``clk``
     - 350
     - +375.7
     - +76.4
   * - aligned out (``aln_valid``, ``aln_data``)
     - ``clk``
     - 400
     - +462.2
     - +45.4
   * - results out (``res_valid``, ``res_data``)
     - ``clk``
     - 500
     - +253.0
     - +60.9
   * - ``res_ready`` in
     - ``clk``
     - 500
     - +158.1
     - +56.2
   * - bus in (``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hwdata``, ``hready``)
     - ``hclk``
     - 1,800
     - +1,887.0
     - +59.8
   * - bus out (``hrdata``, ``hreadyout``, ``hresp``, ``irq``)
     - ``hclk``
     - 1,800
     - +2,002.0
     - +62.1
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 500
     - no figure
     - no figure
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 1,800
     - no figure
     - no figure
   * - ``rst_n``, ``hresetn``
     - none
     - asynchronous
     - no figure
     - no figure

The margins at SS are the smallest for setup and those at FF the smallest for
hold. The aligned stream leaves exactly seven ``clk`` cycles after the
samples enter, which the trace controller's timestamping relies on.

The block was signed off with each clock pin driven by a BUFx8_ASAP7_75t_L,
every other input by a BUFx2_ASAP7_75t_L and 4 fF on every output. Each reset
is bounded inside the macro to 1 ns from its pin to the first synchronizer
stage and needs no timing outside.

No port's path starts or ends at an SRAM, so the margins above do not rest on
the SRAM views. The figures that do are the block's own ones on paths into
or out of the SRAMs. The worst of them is the hold slack of +5.1 ps at FF in
run r12, which ends at the write data pin ``wd_in[54]`` of ``set1_test_odd``. Those figures are
estimates until the real SRAM views are in.

Release 1.1
-----------

Release 1.1 adds one interrupt source, mends the copy of the correlator
sums, and changes no port, pin, macro or clock. It is made as an ECO on
release 1.0's database, and its ECO database of run r20 is signed off on its
own configuration (the README gives the status of the release). The figures
below are of run r20.

* ``irq`` gains a fifth source. IRQ_STATUS bit 4 (CLIP) with IRQ_ENABLE bit 4
  joins the OR of the enabled status bits, in the same register ``irq`` that
  reaches the hclk pin through its synchronizer. A firmware that leaves
  IRQ_ENABLE bit 4 at 0, its reset value, sees the interrupt behave as in
  release 1.0.
* 227 flops are added and one is removed. Each new flop is spliced into the
  clk chain of its own clock root, ahead of the nearest chain flop, and the
  chain closes over the removed one, so chain lengths and the inversion at
  ``scan_out`` change:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, run r20
     - ``scan_out`` after the chain's length in shifts
   * - 0, 1
     - ``clk``
     - 940 and 1,038
     - ``scan_in`` as shifted in
   * - 2
     - ``clk``
     - 935
     - ``scan_in`` inverted
   * - 3, 5, 6
     - ``clk``
     - 899 each
     - ``scan_in`` inverted
   * - 4
     - ``clk``
     - 900
     - ``scan_in`` as shifted in
   * - 7
     - ``clk``
     - 898
     - ``scan_in`` as shifted in
   * - 8
     - ``hclk``
     - 94
     - ``scan_in`` as shifted in

* Hold at FF passes by 2.2 ps, against 5.1 ps in release 1.0. The worst
  path runs from a new register (``u_registers.kept_sums[36]``) to the scan
  input of the next flop on its chain. If you time the macro flat at the
  top, check these scan-input paths first.
* The scan-enable check on the ECO database finds ``scan_en`` at all 7,502
  scan-enable pins, the three clock-gate enables and the ten SRAM chip
  enables within 2,428 ps of the pin at SS, which passes setup by 455.9 ps
  at 200 MHz. Changed 0 ps after an ``hclk`` edge, it misses hold at FF by
  9.2 ps at the bus-slave flops, as in release 1.0.
* Port margins move by up to 21 ps, because the ECO routes the signal nets
  again. ``make eco-paths`` timed every data port on both databases of run
  r20: setup margins at SS moved by -21.4 to +17.0 ps (the largest loss on
  ``haddr[4]``, 1,946.5 to 1,925.1 ps) and hold margins at FF by -6.2 to
  +8.9 ps (``res_data[44]``, 80.0 to 73.8 ps). The smallest hold margins at
  a port are those of ``scan_in[6]`` (13.8 ps) and ``res_ready`` (16.3 ps).

What the views leave out
------------------------

* The SRAMs have typical timing only, and it serves all three corners. The
  SDCs derate them by 10% instead of the 5% of the other cells.
* The SRAMs have no layout. The ``fakeram_256x64`` and ``fakeram7_256x32``
  cells in the GDS are empty, so you must merge the real SRAM layouts into
  them. DRC and LVS took them as their LEF pins.
* The SRAMs' power is their Liberty's plus the specified figure for each
  macro, so the power and the drop are estimates.
* The Liberty views are timing models from ``write_timing_model``. They
  give ``VDD`` and ``VSS`` as plain input pins, not as supply pins.
* ``htrans[0]`` has no arc in the Liberty views, because it reaches no cell.
  The slave tells transfers from idle and busy cycles by ``htrans[1]``
  alone.
* One extraction serves all three corners, so the wire RC doesn't change
  with the corner.
* Each SDC view names one reference register for each clock, chosen at SS and
  FF together, where the sign-off chooses one at each corner. Port paths
  timed with the views can read up to 3.5 ps from the sign-off's (run r12).
* With the kit's sequential Liberty, OpenSTA leaves the registers behind the
  three clock gates untimed in the shift mode; read those files through
  ``flow/clock_gate_liberty.tcl`` for shift timing.
* The GDS labels each signal pin on its layer (40/2 for M4, 50/2 for M5) and
  each supply once, on its westmost strap (90/2). The other straps of a net
  are connected to it only inside the macro.
* The ASAP7 technology LEF has no antenna rules, and the macro's LEF gives
  no antenna data, so antenna is unchecked.
* ASAP7 has no LVS deck. LVS was done by tracing the GDS's metal and vias to
  the cells' pins, with no device extracted.
* The DRC deck ran on 69 of the die's 345 windows in run r12 and found no
  judged marker there.
