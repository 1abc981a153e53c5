r01, r02: cell count at the first synthesis and the choice of LAGS
=================================================================

The whole RTL was synthesized in OpenROAD-flow-scripts at the slow corner
(``CORNER = WC``, LVT then RVT then SLVT, empty adder map, ``-noabc``),
first with the planned LAGS = 8 (r01) and then with LAGS = 6 (r02), from
commit 2bda39c. The figures are from Yosys's statistics of ``1_synth``.

.. list-table::
   :header-rows: 1

   * - figure
     - r01, LAGS = 8
     - r02, LAGS = 6
   * - standard cells
     - 71,039
     - 67,816
   * - of which flops
     - 7,454
     - 7,212
   * - standard-cell area (um2)
     - 8,873
     - 8,468
   * - SRAM area (um2)
     - 6,534
     - 6,534

Each lag costs about 1,600 cells and 200 um2. The plan aims at about 50,000
placed cells. Placement adds taps, and repair and the clock tree add buffers,
so the placed count can only be higher than the synthesized one; the
synthesized standard-cell count is therefore the figure compared. Both are
above 50,000, and LAGS = 6, the smallest accepted value, comes nearest. The
design uses LAGS = 6 from here on.

The excess over the plan comes mostly from the multipliers: the aligner's
eight 16 x 16 products (about 12,700 cells), the transform's complex multiply
(about 16,000 with its pipeline) and the tone unit's shared 32 x 16 multiply.
The standard-cell area is 8,468 um2 against the plan's estimate of about
7,000, so the core outline grows accordingly (see the floorplan).
