Design review
=============

The plan was reviewed before the RTL was written, by readers who had only the
requirements and the plan and worked concrete cases through it. A second
reading of the plan added cases S1 to S5. Each row gives the failing case, its
severity, the fix now in the design, and the test or run that covers it. The
status column says what has been run; a test that is written but failing is
listed as a miss in ``signoff/pending``.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The macros have no write mask. Writing a tone's gain at 0x082C after
       its bin at 0x0828 drives all 64 bits and overwrites the bin, so the
       tone is read out at the wrong bin. A data-window write of one sample
       clears its neighbour the same way.
     - serious
     - A low-word write is held in a register, and the high-word write
       commits both halves in one memory cycle. The order and its outcome
       are stated in the interface document.
     - bench run ``tables``: a tone entry written in each order during a
       readout, read back, and its bin checked in the next header; one lane
       of a data word written and the other read.
   * - R2
     - The aligner's coefficients acted at once while the rotation waited for
       the record start, so a delay change split a record between two
       alignments, and moving a unity tap across two register words zeroed
       about 30 aligned samples.
     - serious
     - Every record setting, the coefficients included, goes into shadow
       registers that load together between records, or through the apply
       command while averaging is stopped.
     - bench run ``settings``: rotation and taps changed in mid-record;
       records k and k+1 each match the model at one delay, and every
       aligned sample uses either the old or the new taps.
   * - R3
     - A gated unit whose gate is closed misses the synchronous reset: a
       20-cycle ``rst_n`` pulse leaves the correlator's sums and pass state,
       and random power-up state survives in the transform.
     - serious
     - Every clock gate's enable includes the synchronized clk reset.
     - bench run ``resets`` (reset while the correlator is idle, sums read
       0); signoff's gate-level simulation from random starts; the
       four-state reset simulation.
   * - R4
     - With each bridge half also reset by the other side's reset, a read
       can complete with OKAY and data 0 after a ``rst_n`` fall, and a short
       ``rst_n`` pulse can make the clk half execute the last request again.
     - serious
     - The toggles, held request and read data are reset only by
       ``hresetn``, synchronized in hclk and passed on to clk; while clk is
       in reset the clk half answers each request with an error flag.
     - bench run ``resets``: the fall of ``rst_n`` swept from 0 to 12 ns
       after the acknowledge of a read; a 2 ns ``rst_n`` pulse between
       transfers.
   * - R5
     - Full-scale averages (reference -32,768, test +32,767 over 65,536
       periods) give a residual at bin 0 of 4,294,901,760, which wraps to
       -65,536 in 32 bits.
     - serious
     - The bin separation and the residual saturate to 32 bits, in the RTL
       and in the model.
     - bench run ``transform``: full-scale sums loaded through the data
       window and processed; saturated results expected.
   * - R6
     - M2 and M8 are both horizontal, so via stacks from the rails land only
       under straps of their own net and most rows keep one rail
       unconnected.
     - serious
     - Via stacks from the M2 rails and from the SRAMs' M4 supply pins up to
       each crossing vertical M9 strap of the same net; M8 joins the M9
       straps.
     - ``check_power_grid`` on VDD and VSS after the grid stage; signoff's
       grid and ir checks.
   * - R7
     - With the macros from x = 62 um, the middle of the die lies inside a
       macro in both rows, so most repeater registers would have their slice
       sites over a macro.
     - serious
     - The repeater column stands in the pin-channel column nearest the
       middle, where rows run the full height.
     - the slice distance report at placement; ``check_placement``.
   * - R8
     - A core sized from the synthesized area reads about 56% at first
       placement, because scan replacement and taps add area.
     - minor
     - The 54% is measured on the first placed database, and the core is
       sized from the synthesized area plus those increments.
     - the floorplan check on the placed database.
   * - R9
     - A table access that stalls a unit for a cycle loses the word that a
       macro read in the cycle before, since read data is valid for one
       cycle only.
     - minor
     - The transform and tone unit never stall between a read and its use:
       table accesses are served in gaps of their issue. The tone unit, which
       ``res_ready`` can hold, keeps each macro's last read word in a second
       register.
     - bench run ``tables``: table accesses throughout a transform and a
       readout, results bit-exact.
   * - R10
     - Firmware reads the sums one word at a time and meets the end of a pass
       in about 4% of reads, mixing two passes.
     - minor
     - The sums are copied with a pass count at the end of each pass, and the
       copy is frozen from the read of CORR_PASS to the read of the last sum
       (see S2).
     - bench run ``correlator``: sums read across the end of a pass all come
       from one pass count.
   * - R11
     - The plan stated the sample layout for the result bus too, which
       carries result beats.
     - minor
     - The sample word is stated for ``adc_data`` and ``aln_data`` only, and
       the result beats have their own table in the interface document.
     - the testbench's result checker, written from the interface document.

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - New settings loaded at a record start reached the processing chain
       while it still worked on the previous record: a new shift applied to
       old sums, and a tone count changed in mid-readout after an overrun.
     - serious
     - At a swap the completed record's lag window, shift and tone count are
       copied into processing registers, before the record settings take
       new values. The apply command is refused with ERROR while processing
       runs.
     - bench run ``settings``: period count and shift written during record
       N act on record N+1 and its processing only; a tone count written in
       a readout does not change it.
   * - S2
     - The copy of the sums at the end of a pass only hid a pass in
       progress. A copy landing between two of the eight separate bus reads
       still mixed two passes.
     - minor
     - Reading CORR_PASS freezes the copy and reading the last sum releases
       it; a pass that ends in between updates the copy at the release.
     - bench run ``correlator``: CORR_PASS read, a pass ended, the sums read.
   * - S3
     - A one-cycle stall of the transform for a twiddle-table access moved
       its reads by one cycle, so a read met a write in the same
       single-port macro, or a write landed an even number of cycles after
       its read.
     - serious
     - The transform serves a twiddle-table access in a gap of two cycles in
       its issue, with the writes in flight completing normally, so later
       reads keep their parity.
     - bench run ``tables``: twiddle-table accesses during a transform,
       results bit-exact; the memory's assertion of one access per macro
       per cycle.
   * - S4
     - The first AHB transfer after ``hresetn`` rises met a slave still held
       in its synchronized reset: the address phase was dropped and the data
       phase completed with OKAY.
     - serious
     - The address-phase registers are not reset, and a transfer captured
       during the synchronized reset waits with ``hreadyout`` low until the
       reset ends, then executes.
     - bench run ``resets``: a write in the first hclk cycle after
       ``hresetn`` rises, read back.
   * - S5
     - A new lag window waited for the record start while its clear acted at
       once, so a pass could publish the sum of two windows, or repeat the
       old window under a new pass count.
     - minor
     - The sums are cleared automatically when a pass uses a start lag other
       than the last pass's, and CORR_PASS reports the start lag that the
       pass used.
     - bench run ``correlator``: a new start lag gives that window's sums
       alone, with its lag in CORR_PASS.

Later changes to the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - Full-width horizontal M8 straps, as planned, lie over M2 rails of
       both nets, and block the via stacks of the other net under each
       strap.
     - minor
     - M8 straps only over the SRAMs; vertical M9 pairs about every 20 um,
       with one pair for each SRAM column and each pin channel.
     - ``check_power_grid`` on VDD and VSS after the grid stage, and the CI
       placement check's supply test.
   * - P2
     - The averager's input buffer, loaded in every cycle, held the same
       value as the aligner's repeater register, and synthesis merged them,
       so the seven-register path lost its middle register.
     - serious
     - The buffer loads only a word that waits; the repeater register stays
       in its column.
     - the latency check on the placed database (every adc_data pin has
       exactly 7 registers to its aln_data pin) and the slice check.

Findings on the first signed-off run
------------------------------------

A reading of run r10's results, constraints, flow scripts and run records
found the following. No flow was run for the reading; the last column says
what has been run since.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The global-route estimate read +3.2 ps at SS and extraction -50.8 ps
       on the same block, and the ECO closed the 54 ps by swaps aimed at a
       guessed 30 ps margin, which landed at +0.6 ps.
     - serious
     - The estimate takes layer values fitted to extraction
       (``flow/layer_rc.tcl``, from ``make layer-rc``); the global-route
       stage keeps no margin; the ECO swaps, extracts and times in rounds
       until SS setup and hold are met on extraction.
     - ``make correlate`` on runs r10 and r11 (runs/r11_correlation.rst):
       the estimate went from 73 ps optimistic to 28 ps pessimistic on the
       20 worst endpoints, so the aim of 15 ps is not met yet. Run r11's
       ECO closed on extraction in two rounds at +0.8 ps, equal to the
       signoff command's figure.
   * - C2
     - The worst paths were not on record, so the next fix had no target.
     - minor
     - ``make worst-paths`` lists the ten worst setup endpoints at SS and
       the five worst hold endpoints at FF with units, delays, locations
       and the known risk that each belongs to.
     - ``make worst-paths`` on run r11 (runs/r11_full_run.rst): the
       averager's write-back and the data-window register read lead.
   * - C3
     - Two mutants (the transform's clock-gate enable held at 1) survived,
       since no port shows an open gate.
     - minor
     - The gate witness wraps the bench and fails a gated clock edge while
       its unit is idle; the bench itself still checks only at the ports.
     - ``make bench-witness`` (all twelve runs pass) and ``make
       witness-demo`` (both mutants fail the witness), in CI.
   * - C4
     - The README showed 77,378 synthesized and 87,563 placed cells against
       an estimate of about 50,000 without calling it a miss.
     - minor
     - The row is marked missed, with the multipliers as the cause and the
       breakdown in run r01.
     - README table.
   * - C5
     - The layout picture showed every cell grey, so the data-flow
       floorplan could not be read from it.
     - minor
     - ``make picture`` colours cells by unit and marks the slice
       registers.
     - ``make picture`` on runs r10 and r11 (runs/r11_units.png).
   * - C6
     - ``.ci/run`` named an interpreter under a user's home, and the flow
       fell back to a fixed install path when FLOW_HOME was unset.
     - minor
     - The interpreter comes from PYTHON_EXE, else python3 on PATH; every
       stage and check stops with a message when FLOW_HOME is unset.
     - ``make synth`` and ``make check-slvt`` with FLOW_HOME unset stop
       with the message; run r11 was built from a fresh clone with both
       taken from the environment.
   * - C7
     - The views read back against the signoff command: every Liberty view
       left ``scan_en`` without an arc, and the view SDCs took the port
       delays' reference register before the parasitics were read, which put
       their slacks up to 9.5 ps from the signoff command's.
     - minor
     - The Liberty views are written with ``scan_en`` free, and every view
       SDC is read after the parasitics.
     - ``make views-check`` on run r10's database with the views written
       again: all eleven read-backs pass, slacks within 1.6 ps; ``make
       views-check-demo`` catches six broken views.

Found by the view read-back on run r11
--------------------------------------

``make views-check`` was run on run r11's routed database with the views
written by the finish step of commit e6953bf, before the release run. Its
slacks missed the sign-off's by up to 3.2 ps in the functional mode and 7.5 ps
in the shift mode (more than the 2 ps allowed), and the row says what was
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - C8
     - The SDC views name one reference register for each clock, and the
       sign-off chooses its own at each corner among the thousands of
       registers within 0.1 ps of the mean. The two registers' early
       arrivals differ by up to 3.3 ps, so the read-back's port paths missed
       by that much. In shift, the kit's clock-gate arc condition made
       OpenSTA leave the registers behind the three gates untimed with
       ``scan_en`` at 1, so the shift view's reference register was chosen
       without them and the read-back timed fewer paths than the sign-off.
     - minor
     - The read-back times each SDC view with the sign-off's reference
       register of that mode and corner in its place, and prints what the
       view's own register changes. The shift SDC view and the read-back
       read the sequential Liberty through ``flow/clock_gate_liberty.tcl``,
       which frees that one arc condition. The integration notes give the
       difference (up to 3.5 ps) and the shift-timing trap.
     - ``make views-check`` on run r11's database with the views written
       again: all eleven read-backs equal the sign-off's slacks (0.0 ps);
       ``make views-check-demo`` catches six broken views; the same in the
       release run r12 (runs/r12_release.rst).

What has been run
-----------------

All twelve bench runs pass on the RTL, and in the release run r12
(runs/r12_release.rst) signoff's gate-level simulation of the synthesized
netlist and of the placed netlist (scan stitched, scan_en held at 0), from
three random starts and from all ones, passes 24 of 24. That covers the bench
cases of R1 to R5, R9 to R11 and S1 to S5.

* R3: besides the bench run ``resets``, the gate-level runs from random
  starts pass, and the four-state reset simulation (``make check-xreset``)
  finds no control output unknown after reset in the RTL or in the final
  routed netlist of run r12.
* R6: ``check_power_grid`` passes on VDD and VSS after the grid stage and in
  the CI placement check. On the routed database of run r12, signoff's grid
  check passes (7 of 7) and its static drop is 1.39% on VDD and 1.79% on VSS
  against 3%. In run r09 the tone table's VSS drop was 3.32%, because its
  column had one M9 pair over the part that it shares with the narrower
  twiddle table; each SRAM column now gets a pair for every 8 um of its
  width.
* R7: the slice check puts every one of the 1,192 scripted registers within
  0.54 um of its site after routing (run r12, ``make checks``), against 2 um.
* R8: the placed database reads 53.97% starting utilization against 54%
  (run r04, and again in the placement check of run r12).
* P2: the latency check finds exactly seven registers from every
  ``adc_data`` pin to its ``aln_data`` pin on the placed database (run r04)
  and on the final database (run r12, 65 pairs).
* C8: ``make views-check`` in run r12 passes all eleven read-backs with every
  slack equal to the sign-off's.

Plan of release 1.1
-------------------

Release 1.1 adds the saturation status CLIP as a functional ECO on the routed
database of release 1.0. The rows below are the cases found in its plan, each
with the fix that the plan now takes. The last column names the check that
covers each row and what the ECO's runs showed. Run r20's ECO database, with
the copy mend as well, passes the sign-off of its own configuration
(runs/r20_eco_spread.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - With ``res_ready`` low for about 9,000 cycles, the DONE of record N
       comes about 15,900 cycles after its swap. Record N+1's processing
       starts at 16,384 cycles, and a first-stage butterfly saturates about
       1,200 cycles later. With CLIP set at the saturation, a DONE service
       that reads IRQ_STATUS after that marks record N as clipped and clears
       CLIP, and record N+1 goes out unmarked.
     - serious
     - A run's saturations are collected in an ungated register that is
       cleared when the run is launched, and CLIP is set from it in the same
       cycle as that run's DONE. The specification's Saturation status
       section gives the rule.
     - bench run ``transform`` of release 1.1: a clean run of set 0 ends with
       its DONE unserved, set 1, whose unity butterfly saturates, is
       processed with ``res_ready`` low, and IRQ_STATUS read once
       ``res_valid`` is high must show DONE set and CLIP clear, then CLIP set
       after set 1's DONE. In the reverse order, a clean run after a served
       clipping run must leave CLIP clear. Bench run ``resets``: a record
       launched at a swap after a served clipping run leaves CLIP clear at
       its DONE.
   * - E2
     - The cones copied from the resynthesized netlist hold plain flops,
       which are on no scan chain.
     - serious
     - The ECO script's edit step makes each new register as its scan twin.
       Its place step ties the register's scan enable to the ``scan_en`` net
       of the nearest register on the same clock and splices the register
       into the nearest clk chain, ahead of the chain flop whose scan input
       it takes over.
     - the scan shift simulation through every chain on the ECO's final
       netlist (``make eco-checks``). In r13 it passed on all nine chains,
       four of them longer by two or three flops, as the integration notes'
       Release 1.1 section gives. A first try had spliced ``run_clipped``
       ahead of a flop behind the transform's clock gate and missed hold at
       FF by 11.6 ps on that scan input, so the splice now stays on the
       register's own clock root.
   * - E3
     - A case that expects CLIP would fail the bench of release 1.0, whose
       files are locked with the release.
     - serious
     - The model, case generator and bench changes are patches that ``make
       eco-src`` applies to a copy under build/eco/src, and the cases of
       release 1.1 are committed in tests/cases/release_1_1. The locked files
       stay as released. The patched bench fails a run whose case is missing,
       where the bench of release 1.0 passes an empty program.
     - release 1.0's bench, unchanged, in ``make signoff``. The patched
       bench, which compares CLIP and IRQ_ENABLE bit 4 in every read of
       those registers where the model knows their value, in ``make
       eco-bench`` and in the sign-off's bench and mutation runs on
       ``signoff/soria_mdr_clip.toml``. ``make eco-cases-check`` compares the
       committed cases with the generator's.
   * - E4
     - Setup at SS stands at +0.8 ps on the path from
       ``u_memory.avg_set_delay2`` to ``u_averager.write_sum[2][31]``. The
       ECO route moves neighbouring wires, and that path holds no new cell
       for the repair to size.
     - serious
     - The ECO's closing rounds may swap the threshold voltage of any cell on
       a failing path, keeping its footprint. The swaps are counted as
       ``cells_resized``, which has a goal in the ECO's sign-off
       configuration.
     - the sign-off of ``signoff/soria_mdr_clip.toml``: setup and hold at SS
       and FF on extracted parasitics, and the goal on ``cells_resized``. A
       first try missed setup by 28.0 ps on ``proc_set_delay2`` to
       ``response_rdata[21]``, because the bit-4 read cone's pins and the
       rerouted wire doubled the register's load, so a release output with
       under 60 ps of slack now drives its new loads through a buffer of its
       own (7 of 326). In r16, routed clean, setup at SS is +0.9 ps after one
       threshold-voltage swap, ``response_rdata[21]`` has +24.2 ps, and the
       sign-off's slack and goals checks pass.
   * - E5
     - The final database of release 1.0 is filled, so the new cells have no
       free site.
     - minor
     - The ECO's edit step removes the fillers before placement, and the
       release's finish step fills the block again. The frozen check leaves
       fill out of the placement it compares, so ``[frozen]`` lists only the
       swept gates and the new clock sinks under ``except``; an entry for
       the fillers matched no change and failed.
     - the frozen check of ``signoff/soria_mdr_clip.toml``, which passed in
       r13 (pins, pin order, outline, placement, clock tree). The free sites
       lie under the release's M1 and M2 wires: in r15 the detailed route
       ended with 570 violations, 462 of them between a new net and a
       release net. Routing again every release net with an M1 or M2 guide
       over a new cell cleared them for the CLIP change alone (r16), but
       with the copy mend's 2,837 cells that route stuck at 673 violations
       (r20). The route step now routes every signal net outside the clock
       tree again in detail and stops on any violation left. In r20 the
       route ended with 0 violations and the sign-off's routing, LVS and DRC
       checks passed.
