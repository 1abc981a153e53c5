r03: the ABC script sets the clock before placement
===================================================

The LAGS = 6 netlist of r02 was timed in OpenSTA at the slow corner with the
``func`` SDC (30 ps uncertainty, 5% derates, ``scan_en`` held at 0), with no
wires. 254 endpoints failed, by up to 153 ps:

.. code-block:: text

   u_averager  48 endpoints  -153 ps   SRAM rd_out -> 32-bit add -> write_sum
   u_transform 66 endpoints   -50 ps   twiddle multiplier partial products
   u_aligner   47 endpoints   -56 ps   stage 2 partial products
   u_tone      83 endpoints   -41 ps   shared multiplier
   u_correlator 6 endpoints   -52 ps   8 x 8 products
   u_sequencer  4 endpoints   -48 ps   32-bit overrun counter

Every unit's worst path arrived at about 1,000 ps, and the averager's path was
a ripple chain of 14 MAJx2 cells behind the SRAM's 240 ps clock-to-output.
ABC's speed script maps for area within the clock period and sees neither the
SRAM delay nor any wire, so it fills each path to the period. A target of
700 ps (``ABC_CLOCK_PERIOD_IN_PS``) changed nothing, because the flow's ABC
scripts have no delay placeholder.

``ABC_AREA = 1`` selects the script that maps with ABC's classic
delay-driven mapper. With it, and nothing else changed:

.. list-table::
   :header-rows: 1

   * - figure
     - speed script (r02)
     - area script (r03)
   * - standard cells
     - 67,816
     - 74,312
   * - standard-cell area (um2)
     - 8,468
     - 8,980
   * - SLVT share of cells
     - 12.4%
     - 27.9%
   * - worst setup slack, no wires (ps)
     - -153
     - +217
   * - failing endpoints
     - 254
     - 0

The SLVT share is close to the limit of 32%, and placement's repair can only
add to it. A third synthesis with the area script and LVT and RVT alone gave
76,772 cells, 9,137 um2, no SLVT and a worst slack of +175 ps without wires.
The flow now uses the area script with LVT and RVT in synthesis, and the
repair stages may use SLVT within the limit.
