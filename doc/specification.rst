soria-mdr specification
=======================

soria-mdr is the modulated-distortion receiver core of a vector network
analyzer's receiver ASIC. It takes reference and test samples from the
converter interface at 2 GS/s per channel, filters and forwards them to the
trace memory controller, averages each stimulus period into exact sums,
correlates the averaged channels at a window of lags, transforms them, and
streams the reference, test and residual bins of up to 256 tones. It is one
flat hard macro in ASAP7, closed at 1.0 GHz, and the ASIC places two copies.

The ports, registers and result beats are specified in the interface
document. This document gives the data flow, the arithmetic, the record
sequence, the memories, the clocks and resets, and the floorplan. The bit-exact
Python model in ``model/`` follows it, and every number that the testbench
checks is given here once.

This edition describes release 1.1, which adds a saturation status to
release 1.0 and mends the readable copy of the correlator sums, so that a pass
that ends while the copy is frozen appears at the release even when the next
pass has started by then. Nothing else changes. It is built as a functional ECO on the
routed database of release 1.0. The model of release 1.1 is ``model/`` with
the ECO's model patch applied.

Data flow
---------

Every cycle of ``clk`` can bring one sample word with ``adc_valid``: two
reference samples and two test samples, 16-bit two's complement.

.. list-table::
   :header-rows: 1

   * - bits of ``adc_data`` and ``aln_data``
     - sample
   * - 15:0
     - reference sample n
   * - 31:16
     - reference sample n+1
   * - 47:32
     - test sample n
   * - 63:48
     - test sample n+1

The aligner filters the test channel and forwards both channels to the east
edge. The averager adds each 1,024-sample stimulus period (512 valid words)
into one of two memory sets. When a record of P periods is complete the sets
swap, and the processing chain works on the full set while the averager fills
the other one. For each record the chain runs a correlation pass, the
transform and the readout of the tone results.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
   * - aligner
     - ``soria_aligner``
     - clk
   * - averager
     - ``soria_averager``
     - clk
   * - correlator
     - ``soria_correlator``
     - clk, gated
   * - transform
     - ``soria_transform``
     - clk, gated
   * - tone unit
     - ``soria_tone``
     - clk, gated
   * - sequencer
     - ``soria_sequencer``
     - clk
   * - registers
     - ``soria_registers``
     - clk
   * - bus slave
     - ``soria_ahb_slave``
     - hclk and clk
   * - memories
     - ``soria_memory``
     - clk

Aligner
-------

The west-to-east path has exactly seven registers, so ``aln_data`` and
``aln_valid`` in cycle t+7 are the word that was on ``adc_data`` and
``adc_valid`` in cycle t.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - 1
     - ``stage1``
     - input register at the west pins
   * - 2, 3
     - multiplier stages
     - eight 16 x 16 signed products
   * - 4
     - ``stage4``
     - sum of the four products of each output sample
   * - 5
     - ``stage5``
     - rounding and saturation; feeds the averager
   * - 6
     - ``repeat``
     - repeater register in the middle of the die
   * - 7
     - ``out``
     - output register at the east pins

The reference channel passes through the same seven registers unchanged. The
test channel is filtered by a 4-tap FIR with signed coefficients c0 to c3 of
16 bits, 14 of them fractional, so that unity is 0x4000:

.. code-block:: text

   acc  = c0*x[n] + c1*x[n-1] + c2*x[n-2] + c3*x[n-3]
   y[n] = sat16((acc + 2^13) >> 14)          (arithmetic shift: half-up rounding)

sat16 clamps to -32,768 and 32,767. The history x[n-1] to x[n-3] advances only
on words with ``adc_valid`` high, and it is cleared by the clk reset. ``aln_data`` is not defined during the
clk reset and for seven cycles after it. A word
without ``adc_valid`` is still filtered with the current history and appears
on ``aln_data`` with ``aln_valid`` low, so ``aln_data`` is defined in every
cycle. The first output sample of a word (bits 47:32) is
y[n] = f(x[n], x[n-1], x[n-2], x[n-3]) where x[n-1] to x[n-3] come from
earlier valid words, and the second (bits 63:48) uses x[n+1], x[n], x[n-1],
x[n-2].

The coefficients in use change only at a record boundary or through the apply
command (see Settings). The change takes effect from the first word of the new
record onwards, so every aligned sample is computed entirely with either the
old or the new coefficients. The reset values are c0 = 0x4000 and c1 = c2 =
c3 = 0, which forward the test channel unchanged.

Averager
--------

A period is 1,024 samples, that is 512 valid words, and a record is P periods
back to back (P from 1 to 65,536, register PERIODS). Valid word w of a period
(0 to 511) carries reference and test samples 2w and 2w+1.

Sums are exact 32-bit two's complement. The averager adds reference sample n of
each period into reference sum n. The integer delay is applied to the test
channel as a rotation in pairs: test word w of each period is added at pair
index (w + R) mod 512, where R is the rotation (0 to 511, register ROTATION).
Test sum m therefore holds the test samples n with m = (n + 2R) mod 1024. In
the first period of a record the sums are written without reading, so a record
never depends on an earlier one.

.. code-block:: text

   ref_sum[n]                 = sum over periods p of ref[p][n]
   test_sum[(n + 2R) mod 1024] = sum over periods p of test_aligned[p][n]

An odd sample of delay, and the fractional part, are set through the aligner's
coefficients.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - contents
   * - ``set0_ref_even``, ``set0_ref_odd``, ``set0_test_even``, ``set0_test_odd``
     - fakeram_256x64
     - set 0: sums, then spectra
   * - ``set1_ref_even``, ``set1_ref_odd``, ``set1_test_even``, ``set1_test_odd``
     - fakeram_256x64
     - set 1
   * - ``tone_table``
     - fakeram_256x64
     - bin and complex gain of up to 256 tones
   * - ``twiddle_table``
     - fakeram7_256x32
     - quarter-wave cosine and sine

Sample n of a record (0 to 1,023) belongs to pair p = floor(n/2). The pair's
bank is p mod 2 (``even`` or ``odd``), its address is floor(p/2), and the
sample's lane is n mod 2 (bits 31:0 for lane 0, bits 63:32 for lane 1).
Reference values live in the ``ref`` macros and test values in the ``test``
macros at the same bank, address and lane. One complex value of the transform
is one lane of a ``ref`` word (real part) and the same lane of the ``test``
word (imaginary part).

Every data macro is single-port. A unit presents a request in cycle t, the
request is held in a port register beside the macro, the macro clocks it at
the end of cycle t+1, and its read data is valid during cycle t+2 only, when
the unit registers it. A bank reads on requests of one cycle parity and writes
on the other, so every write lands an odd number of cycles after the read that
it completes.

The averager reads a pair in cycle t and writes the new sums in cycle t+3.
Reference bank b reads on cycles of parity b of a free-running parity bit and
writes on the other parity. The test bank that word w uses is (w + R) mod 2,
so with an odd rotation the test banks take the opposite parities. When a gap
in ``adc_valid`` would put a word's read in a write slot of its bank, a
one-entry buffer in front of the averager holds the word for one cycle. The
buffer never holds two words, because consecutive words alternate banks. Reads
are skipped in the first period of a record, so the write slots of the last
words of one record can never meet the reads of the next.

The macros have no write mask, so a 64-bit word is always written whole (see
the interface document for table and data words written over the bus). A macro
read is valid for one cycle only. No unit stalls between a read and the use of
its data: the transform and the tone unit take bus accesses to their tables in
gaps of their own issue, and the tone unit, which can be held by
``res_ready``, keeps the word from its last read of each macro in a second
register.

Record sequence
---------------

Averaging runs while CONTROL.RUN is 1. The sequencer counts valid words at the
aligner's input register (stage 1). The first valid word after RUN is set, and
each valid word after the last word of a record, starts a new record.
RECORD_COUNT rises by one at every record start, and the record number is its
value just before the record's start raises it, so the first record after the
clk reset is number 0. Record k after RUN was set
therefore begins at valid word k x 512 x P counted from the first word after
RUN was set, and the trace controller can place every record boundary on the
aligned stream.

When the last word of a record passes stage 1, the sequencer decides:

* If processing is idle, the sets swap. The completed set goes to processing
  with the settings of the record that filled it, the averager takes the other
  set for the next record, and the interrupt event RECORD is raised.
* If processing is still busy, the completed record is discarded, the averager
  restarts on the same set, OVERRUN_COUNT rises by one and the event OVERRUN
  is raised. The averager never stops taking samples.

Processing starts when the last write of the completed record has landed. It
runs the correlation pass (event PASS at its end), the transform and the
readout. It releases the set and raises DONE once the last result beat has
been taken, not when that beat enters the result buffer. After a clk reset the
averager uses set 0.

Clearing RUN stops averaging at once. A record in progress is discarded and
no swap happens. Processing that is already running finishes.

The process command (CONTROL.PROCESS) runs the correlation pass, transform and
readout on the set given by CONTROL.SET, as loaded through the data window,
with the record settings (load them with the apply command first) and the
current RECORD_COUNT in the headers. It is
accepted only while RUN is 0 and processing is idle, as they were before the
CONTROL write. In one write, APPLY acts before PROCESS, so the command uses
the settings that the write applies, and PROCESS takes the SET bit of the same
write. The averager then takes
the other set, so that a record started while the command runs never writes
the set in processing. Words that arrive while RUN is 0 are forwarded by the
aligner and never written into a set.

Settings
--------

The period count, rotation, aligner coefficients, lag window, correlator shift
and tone count are written into shadow registers. They are copied into the
record settings together:

* when RUN goes from 0 to 1,
* when the last word of a record passes stage 1 while RUN stays 1, so that
  the next record starts with them,
* through the apply command (CONTROL.APPLY), which is accepted only while RUN
  is 0 and processing is idle.

At a swap, the lag window, shift and tone count of the completed record are
copied into processing registers in the same cycle, before the record settings
take new values. Processing always works with the settings of the record that
it processes, and a change written during record N acts on record N+1 and its
processing. An apply command written while RUN is 1 or processing is busy
completes with an ERROR response and changes nothing; so do the process
command under the same conditions and a data-window access.

Correlator
----------

The correlator runs one pass per record. It reads the reference and test sums,
shifts each right arithmetically by S bits (0 to 24, register CORR_WINDOW;
a larger value written is stored as 24), and saturates the result to 8 bits:

.. code-block:: text

   r8[n] = sat8(ref_sum[n]  >>> S)
   t8[n] = sat8(test_sum[n] >>> S)

For LAGS adjacent lags from the start lag L (0 to 1,023) it adds two products
into each sum per cycle, in ascending order of the reference pair m = 0 to
511, and saturates the 32-bit sum after each addition:

.. code-block:: text

   C[k] = sat32(C[k] + r8[2m]*t8[(2m + L + k) mod 1024]
                     + r8[2m+1]*t8[(2m + 1 + L + k) mod 1024])

LAGS is a parameter of the design (6 in this implementation, 6 to 12
accepted). A delay search moves L by LAGS from one record to the next. The
sums are kept across records. Before a pass they are:

* set to CORR_PRESET for every k, if a preset was requested since the last
  pass,
* otherwise cleared, if a clear was requested since the last pass or the start
  lag differs from the one of the last pass (or there was no pass since
  reset),
* otherwise kept.

A clear or preset written during a pass therefore applies to the next one, and
each lag window's pass gives that window's sums alone.

At the end of each pass the pass count rises by one (16 bits, wrapping), and
the sums, the pass count and the start lag used are copied into the readable
copy. Reading CORR_PASS freezes the copy, and reading the last sum,
CORR_SUM[LAGS-1], releases it. A pass that ends while the copy is frozen
updates it at the release. A read sequence that starts with CORR_PASS and
ends with the last sum therefore never mixes two passes.

Transform
---------

The transform is an in-place 1,024-point radix-2 FFT, decimation in
frequency, of x[n] = ref_sum[n] + j test_sum[n] with 32-bit parts. It runs ten
stages with spans 512, 256 down to 1, one butterfly per cycle. In the stage of
span h, each butterfly takes a = x[i] and b = x[i+h] for i with (i mod 2h) < h,
and computes

.. code-block:: text

   upper x[i]   = sat32(rhe((a + b) / 2))
   lower x[i+h] = sat32(rhe(((a - b) * W^e) / 2)),   e = (i mod h) * (512 / h)

separately for the real and imaginary parts, where rhe rounds half to even.
W^e = exp(-j 2 pi e / 1024) comes from the twiddle table. For e from 1 to 255
the table entry e holds cos_e in bits 15:0 and sin_e in bits 31:16, both
signed with 15 fractional bits, and

.. code-block:: text

   W^e       = (cos_e - j sin_e) / 2^15           e = 1 .. 255
   W^(e+256) = -j W^e = (-sin_e - j cos_e) / 2^15   e = 1 .. 255

W^0 = 1 and W^256 = -j are applied exactly, without a multiply, and table
entry 0 is not read. With d = a - b, the lower output of a general twiddle is

.. code-block:: text

   real = rhe((d_re*w_re - d_im*w_im) / 2^16)
   imag = rhe((d_re*w_im + d_im*w_re) / 2^16)

with exact products, then saturated to 32 bits. The output is in bit-reversed
order: location n holds X[bitrev10(n)]. The intended table contents are
cos_e = round(32768 cos(2 pi e / 1024)) and sin_e = round(32768 sin(2 pi e /
1024)), both clamped to 32,767, but the transform uses whatever the table
holds.

The transform reads one or two data words per cycle and writes them back in
place. Its reads and writes keep the bank parity rule. A bus access to the
twiddle table while the transform runs is served in a gap of two cycles in the
transform's issue, with the writes in flight completing normally, so later
reads keep their parity.

Tone unit
---------

For tone i from 0 to T-1 (T from 1 to 256, register TONES) the tone unit reads
entry i of the tone table: bin k (10 bits) and complex gain G (two 16-bit
signed parts with 14 fractional bits). It reads a = X[k] and b = X[(1024 - k)
mod 1024] from the transformed set and separates the bins:

.. code-block:: text

   R_re = sat32(rhe((a_re + b_re) / 2))     T_re = sat32(rhe((a_im + b_im) / 2))
   R_im = sat32(rhe((a_im - b_im) / 2))     T_im = sat32(rhe((b_re - a_re) / 2))

and forms the residual with the gain product rounded half-up:

.. code-block:: text

   P_re = (G_re*R_re - G_im*R_im + 2^13) >> 14
   P_im = (G_re*R_im + G_im*R_re + 2^13) >> 14
   E    = sat32(T_re - P_re) + j sat32(T_im - P_im)

It sends four 64-bit beats per tone, in tone order, over ``res_valid`` and
``res_ready``: a header, the reference bin R, the test bin T and the residual
E. The beat layout is in the interface document. A two-entry buffer at the
east edge means that ``res_ready`` only reaches a register. The readout waits
while ``res_ready`` is low and never drops or repeats a beat.

Saturation status
-----------------

Release 1.1 reports whether a processing run saturated one of its results, in
the status bit CLIP (IRQ_STATUS bit 4, described in the interface document).
Two results count, each in its real and its imaginary part:

* the lower output of every butterfly of the transform, in any stage,
* the residual E of every tone that is read out (tones 0 to T-1).

A part counts when sat32 changes it, that is when its value before the
saturation lies outside -2^31 to 2^31 - 1. For a lower output this value is
the rounded result that the Transform section gives, and for the residual it
is T_re - P_re or T_im - P_im. A value that lands exactly on a limit does not
count. For example, a difference of 2^32 - 1 at W^0 halves to 2^31 - 1/2,
which rounds to even at 2^31 and counts, while a difference of 2^32 - 2 gives
2^31 - 1 and does not.

No other saturation sets CLIP. The upper butterfly output can't saturate,
because it halves the sum of two 32-bit values. In the bin separation, R_im
and T_im reach 2^31 when a halved difference of 2^32 - 1 rounds to even, and
that saturation is not counted. The aligner's output and the correlator's 8-bit
inputs and sums don't count either, and a saturated correlator sum reads as
its limit.

Every processing run counts, whether it was launched at a swap or by the
process command. Its saturations are collected in one register of the
sequencer (``run_clipped``), which runs on the free clock and is cleared when
the run is launched: at a swap when the completed record's last write has
landed, or when a process command is accepted. A unit's flag reaches this
register only together with the valid that writes its result, which is the
transform's write-back to the set and the residual beat entering the result
buffer. A flag left in a register of a gated unit after its clock gate has
closed therefore sets nothing.

CLIP is set from the collecting register in the same cycle as the run's DONE
is set, and it stays set until it is cleared through IRQ_STATUS. CLIP
therefore reports whether any run whose DONE has been signalled since CLIP was
last cleared saturated a result. Writes to IRQ_STATUS never change the
collecting register. A record that is discarded at an overrun or by clearing
RUN is never processed and sets nothing. The clk reset clears the collecting
register, CLIP and IRQ_ENABLE bit 4, so a run that the reset cuts sets
nothing.

Throughput and budgets
----------------------

.. list-table::
   :header-rows: 1

   * - step of one record
     - cycles
   * - correlation pass
     - about 530
   * - transform, 10 stages of 512 butterflies and a drain after each
     - about 5,300
   * - readout, 256 tones of four beats
     - about 1,040
   * - total with ``res_ready`` high
     - about 6,900

The shortest average, 32 periods, takes 16,384 cycles with continuous
``adc_valid``. Processing must release its set within that time, so with 256
tones ``res_ready`` can be low for about 9,000 cycles of each record before an
overrun. Ingress never stalls.

Clocks, resets and modes
------------------------

``clk`` runs at 1.0 GHz and ``hclk`` at 250 MHz, asynchronous to each other.
The only crossings are in the bus slave: a request toggle into clk and an
acknowledge toggle back, each through a two-flop ``soria_sync``, with address,
data and read data held stable while the toggles differ. ``irq`` is built in
clk and reaches the hclk output through a ``soria_sync``. ``hclk`` may stop
while no transfer is in progress. ``irq`` then changes only while ``hclk``
runs.

Each reset input passes through a ``soria_sync``, and every other register is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset.
Both clocks must run while their reset is low, for at least four cycles.
Every clock gate is enabled while the clk reset is asserted, so that gated
registers see the reset.

The table counts the edges of each reset's own clock from edge 1, the first
edge that samples the pin at its new level. A pin that changes close to an
edge can be sampled one edge later.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` falls
     - The clk reset is asserted after edge 2. From then on the bus slave
       keeps working and answers every transfer that reaches the clk half
       with ERROR until the clk reset has ended. Edge 3 clears the aligner, averager, correlator, transform,
       tone unit, sequencer and registers, and drops ``aln_valid`` and
       ``res_valid``.
   * - ``rst_n`` rises
     - The clk reset ends after edge 2, and a request that reaches the clk
       half then is executed from edge 3.
   * - ``hresetn`` falls
     - The hclk reset is asserted after edge 2 and clears the bus slave, with
       ``hreadyout`` high and ``hresp`` OKAY from edge 3. The bridge's clk
       half follows within two clk cycles. Sampling, averaging and processing
       carry on, and ``irq`` keeps following the interrupt state in clk.
   * - ``hresetn`` rises
     - The hclk reset ends after edge 2. A transfer whose address phase the
       slave took at edge 1 or 2 waits in its data phase until edge 3 and is
       then executed.

The bridge's toggles, its held request and its read data are reset only by
``hresetn``, synchronized in hclk and passed on to clk, so both halves always
reset together and a clk reset never leaves a toggle unpaired. While clk is in
reset, the clk half answers each request with an error flag instead of
executing it, and the transfer completes with ERROR.

The bus slave captures the address phase in registers that are not reset,
because HTRANS is IDLE while the bus is in reset. A transfer captured while
the slave's synchronized reset is still asserted, such as one in the first
cycle after ``hresetn`` rises, is held with ``hreadyout`` low until the reset
has ended and is then executed. ``hreadyout`` is high in reset.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1, both
clocks run at 200 MHz, every clock gate passes its clock and every SRAM has
its chip enable forced low, so that shifting never writes a memory. There are
nine chains: chains 0 to 7 on clk and chain 8 on hclk. The chains never leave
their clock domain, so no lockup latch is needed.

RTL freeze
----------

The RTL was frozen at commit 157427b, after the first layout runs. From then on
an RTL change needs a reason from a report, a review or a failing test, and
coverage runs in CI. The outline was fixed from the frozen netlist: a core of
222.048 x 137.970 um (511 rows of 4,112 sites) inside a die of 224.208 x
140.130 um, that is 31,418 um2, at 53.97% starting utilization.

Floorplan
---------

The level ``soria_mdr`` is implemented flat. The outline is a rectangle of
1.6 to 1, long axis east-west. The starting utilization of 54% is measured on
the first placed database, after scan replacement and taps, as the area of
cells, taps and macros over the core. The core is sized from the synthesized
cell area, plus 0.073 um2 for each flop that scan replacement widens, plus
the taps, plus 6,670 um2 of SRAM, all over 0.54.

.. list-table::
   :header-rows: 1

   * - region
     - place
     - holds
   * - west
     - x from 0 to about 60 um, full height
     - input registers and aligner slices, bit 0 at the south
   * - south row
     - flush with the south core edge, from about x = 62 um
     - set 0 macros, ``tone_table`` at the east end
   * - north row
     - flush with the north core edge, same columns
     - set 1 macros, ``twiddle_table`` at the east end
   * - centre band
     - between the rows
     - averager, correlator, transform, sequencer, registers
   * - east
     - the last 25 to 30 um
     - tone unit, repeater-to-output registers, result buffer

Each fakeram has its pins on its west edge on M4, so the macros stay in R0 or
MY and face each other in pairs across a pin channel of about 12 um:
(``ref_even``, ``ref_odd``) and (``test_even``, ``test_odd``) in each row. The
memory port registers and the averager's slices sit in those channels, level
with the pins that they drive. The aligned stream crosses the rows on M6,
over the macros, which block only M1 to M4. The repeater register column
stands where rows run the full height, in the pin channel nearest the middle
of the aligned stream's run from the west region to the east edge (x = 131 um
on the current outline), and not over a macro.

Signals use M1 to M7, and M8 and M9 carry power. The grid has M1 and M2 rails
under vertical M9 straps, about one pair every 20 um. Because M2 and M8 are
both horizontal, the rails reach the grid through via stacks up to each
crossing M9 strap of the same net, and each SRAM's M4 supply pins are lifted
the same way. Horizontal M8 straps lie only over the SRAMs, where no rail
needs a stack: a full-width M8 strap would block the stacks of the other net
under it. Each SRAM column and each pin channel has its own M9 pair, because
the macros cut the channel rows off from their neighbours. The block's supply
pins are the M9 straps. For IR analysis each 256x64
takes 2.5 mW and the 256x32 1.5 mW, and the static drop must stay within 3%
per rail.

Unit interfaces
---------------

The top level ``soria_mdr`` connects the units as listed here. Data macros are
numbered d = 0 to 3 for ``ref_even``, ``ref_odd``, ``test_even`` and
``test_odd``. A request bundle for the four macros is ``ce[3:0]``,
``we[3:0]``, ``addr[31:0]`` (8 bits per macro, macro d at bits 8d+7:8d) and
``wdata[255:0]`` (64 bits per macro); read data is ``rdata[255:0]`` in the
same order, valid two cycles after the request. A unit that is idle drives an
all-zero bundle, and the processing units' bundles are ORed at the top level.

All units except the bus slave's hclk half run on clk and take ``rst`` (the
synchronized clk reset, active high, synchronous). The gated units take the
output of their clock gate as ``clk``. Their gate is enabled from one cycle
before ``start`` until two cycles after ``done``, and while ``rst`` is high;
a gated unit holds ``done`` and its memory requests at zero when it
is idle.

``soria_aligner``: ``adc_valid``, ``adc_data`` in; ``coef[63:0]`` (c0 at bits
15:0 to c3 at 63:48) in; ``in_valid`` (stage 1) out to the sequencer;
``avg_valid``, ``avg_data[63:0]`` (stage 5) out to the averager;
``aln_valid``, ``aln_data`` out.

``soria_sequencer``: ``in_valid``; ``run``, ``process_command``, ``process_set``
from the registers (the registers load the record settings on
``settings_load`` or a legal apply command themselves); ``periods[15:0]`` (P-1) of the record settings;
out ``settings_load`` (copy shadows into record settings) and ``proc_load``
(copy record settings into processing registers); word tags aligned with
stage 5: ``tag_record`` (the word belongs to a record), ``tag_first``,
``tag_last``, ``tag_pair[8:0]``, ``tag_accumulate``, ``tag_set``; ``record_done`` in from the averager; ``proc_set``,
``proc_busy``, ``averaging``, ``avg_set``; ``corr_start``/``corr_done``,
``xform_start``/``xform_done``, ``tone_start``/``tone_done``,
``corr_enable``, ``xform_enable``, ``tone_enable`` (clock gate enables);
``record_count[31:0]``, ``record_number[31:0]`` (of the set in processing),
``overrun_count[31:0]``; event pulses ``event_record``, ``event_overrun``,
``event_pass``, ``event_done``. Release 1.1 adds ``xform_clip`` and
``tone_clip`` in from the units and ``run_clipped`` (the collecting register)
out to the registers.

``soria_averager``: ``avg_valid``, ``avg_data`` and the tags; ``rotation[8:0]``
of the record settings, latched at the record's first word; the averager's
memory bundle with ``mem_set``; ``record_done`` when the last write of a
record has been issued.

``soria_correlator``: ``start``, ``done``; ``lag_start[9:0]``,
``shift[4:0]``, ``clear_request``, ``preset_request``, ``preset_value[31:0]``
(sampled at ``start``); its read bundle; ``sums[32*LAGS-1:0]`` (lag k at bits
32k+31:32k) and ``pass_lag[9:0]``.

``soria_transform``: ``start``, ``done``; its memory bundle;
``tw_ce``, ``tw_addr[7:0]``, ``tw_rdata[31:0]``; ``tw_bus_request``, which
asks for an issue gap. Release 1.1 adds ``clip``, high with a write request
that carries a saturated lower output.

``soria_tone``: ``start``, ``done``; ``tones[7:0]`` (T-1),
``record_number[31:0]``; its read bundle; ``tt_ce``, ``tt_addr[7:0]``,
``tt_rdata[63:0]``; ``res_valid``, ``res_data``, ``res_ready``. Release 1.1
adds ``clip``, high in the cycle in which a residual beat with a saturated
part enters the result buffer.

``soria_memory``: the averager's bundle with its set; the processing bundle
with ``proc_set``; the bus data-window bundle with its own set; the tone and
twiddle table ports of the units, and the bus table requests with their
grants. A bus table request is granted in a cycle in which the unit does not
read the table, and its read data follows two cycles after the grant.

``soria_registers``: the bridge's clk-side request and response; all
registers; the shadow, record and processing settings with their load pulses;
the correlator's readable copy; the low-word holding registers; the bus
data-window and table bundles; from release 1.1, ``run_clipped`` in from the
sequencer.

``soria_ahb_slave``: the AHB-Lite port on hclk; on clk, ``request``,
``request_write``, ``request_addr[14:0]``, ``request_wdata[31:0]`` and
``response``, ``response_rdata[31:0]``, ``response_error``; ``clk_reset`` (the
synchronized clk reset) to answer with an error while clk is in reset; ``irq``
in from clk and out on hclk.
