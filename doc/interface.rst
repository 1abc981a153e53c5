soria-mdr interface
===================

This document gives what you see at the ports and registers of soria-mdr:
the pins, the result beats, the AHB-Lite address map and registers, and the
outcome wherever two requests can meet on one address or resource. The
arithmetic behind the results is in the specification. It describes release
1.1, which differs from release 1.0 in two points: the saturation status bit
CLIP with its enable, and the copy of the correlator sums. In release 1.0 a
pass that ends while the copy is frozen never appears if the release comes
after the next pass has started.

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - dir
     - width
     - clock
     - description
   * - west
     - ``adc_valid``
     - in
     - 1
     - clk
     - a sample word is present; there is no ready, ingress never stalls
   * - west
     - ``adc_data``
     - in
     - 64
     - clk
     - sample word (layout below)
   * - east
     - ``aln_valid``
     - out
     - 1
     - clk
     - ``adc_valid`` seven cycles later
   * - east
     - ``aln_data``
     - out
     - 64
     - clk
     - aligned sample word, seven cycles after ``adc_data``
   * - east
     - ``res_valid``
     - out
     - 1
     - clk
     - a result beat is present
   * - east
     - ``res_data``
     - out
     - 64
     - clk
     - result beat (layout below)
   * - east
     - ``res_ready``
     - in
     - 1
     - clk
     - the trace controller takes the beat
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1, 1
     -
     - compute clock, 1.0 GHz, and its active-low reset
   * - north
     - ``hclk``, ``hresetn``
     - in
     - 1, 1
     -
     - fabric clock, 250 MHz, and its active-low reset
   * - north
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 15, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - north
     - ``hrdata``, ``hreadyout``, ``hresp``
     - out
     - 32, 1, 1
     - hclk
     - AHB-Lite slave outputs
   * - north
     - ``irq``
     - out
     - 1
     - hclk
     - interrupt, a level, cleared by writing IRQ_STATUS
   * - north
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 9, 9
     - clk, hclk
     - scan; chains 0 to 7 on clk, chain 8 on hclk

Both reset inputs are asynchronous and are synchronized inside. Hold each one
low for at least four cycles of its clock, with the clock running.

Sample word
~~~~~~~~~~~

``adc_data`` and ``aln_data`` carry the same layout. ``aln_data[i]`` leaves
the east edge level with ``adc_data[i]`` on the west edge.

.. list-table::
   :header-rows: 1

   * - bits
     - sample
   * - 15:0
     - reference sample n
   * - 31:16
     - reference sample n+1
   * - 47:32
     - test sample n (filtered on ``aln_data``)
   * - 63:48
     - test sample n+1 (filtered on ``aln_data``)

``aln_data`` is defined in every cycle: a word that entered with
``adc_valid`` low leaves with ``aln_valid`` low, filtered with the current
history. After a clk reset, ``aln_valid`` is low until valid words arrive.

Result beats
~~~~~~~~~~~~

Each tone gives four beats on ``res_data``, in this order. A beat moves when
``res_valid`` and ``res_ready`` are both high. Once ``res_valid`` is high,
``res_valid`` and ``res_data`` hold until the beat is taken. Tones come in
order 0 to T-1.
``res_data`` sits beside ``aln_data`` on the east edge in the same bit order,
but carries these fields, not samples.

.. list-table::
   :header-rows: 1

   * - beat
     - bits 63:32
     - bits 31:0
   * - 0, header
     - record number
     - bits 7:0 tone number, bits 17:8 bin k, bits 31:18 zero
   * - 1, reference bin R
     - imaginary part
     - real part
   * - 2, test bin T
     - imaginary part
     - real part
   * - 3, residual E
     - imaginary part
     - real part

All parts are 32-bit two's complement. The record number is the one of the
record whose spectrum is read out; for a process command it is RECORD_COUNT
at the command.

AHB-Lite
--------

The slave accepts word transfers (``hsize`` = 2) at word-aligned addresses.
Every transfer has at least one wait state, because it is executed in the clk
domain. A transfer completes with ERROR (the usual two-cycle response) when:

* ``hsize`` is not 2, or ``haddr[1:0]`` is not 0,
* the address is in no window of the map,
* it is a data-window access while RUN is 1 or processing is busy,
* it writes CONTROL with APPLY or PROCESS set while RUN is 1 or processing is
  busy (nothing of that write takes effect),
* clk is in reset when the clk half takes the request.

A CONTROL write is checked against RUN and processing as they were before the
write. In one write, APPLY acts before PROCESS, and PROCESS takes the SET bit
of the same write. IDLE and BUSY transfers are answered with OKAY and no wait
state.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``haddr``
     - contents
   * - 0x0000 to 0x00FF
     - registers; unused addresses read 0 and ignore writes
   * - 0x0800 to 0x0FFF
     - tone table, 256 entries of two words
   * - 0x1000 to 0x13FF
     - twiddle table, 256 words
   * - 0x4000 to 0x7FFF
     - data memories, only while RUN is 0 and processing is idle

Registers
~~~~~~~~~

Shadow registers (S in the table) take effect with the record settings, as the
specification's Settings section states. Reads of a shadow register return
the shadow value. RO registers ignore writes. Bits outside the fields read 0
and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x534D4401
     - identification
   * - 0x004
     - CONTROL
     - RW
     - 0
     - bit 0 RUN, bit 1 APPLY (write 1), bit 2 PROCESS (write 1), bit 3 SET,
       bit 4 CORR_CLEAR (write 1), bit 5 CORR_PRESET (write 1); the write-1
       bits read as 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 averaging, bit 1 processing busy, bit 2 averager's set, bit 3
       the set last given to processing (0 after the clk reset), bit 4 clear
       pending, bit 5 preset pending, bit 6 copy frozen
   * - 0x00C
     - IRQ_STATUS
     - W1C
     - 0
     - bit 0 RECORD, bit 1 PASS, bit 2 OVERRUN, bit 3 DONE, bit 4 CLIP
       (added in release 1.1, reads 0 in release 1.0)
   * - 0x010
     - IRQ_ENABLE
     - RW
     - 0
     - one enable for each IRQ_STATUS bit. Bit 4, the enable of CLIP, is
       added in release 1.1 and reads 0 in release 1.0, where writes to it
       are ignored.
   * - 0x014
     - RECORD_COUNT
     - RO
     - 0
     - records started since the clk reset
   * - 0x018
     - OVERRUN_COUNT
     - RO
     - 0
     - records discarded at an overrun since the clk reset
   * - 0x01C
     - PERIODS
     - S
     - 31
     - bits 15:0 periods per record minus one
   * - 0x020
     - ROTATION
     - S
     - 0
     - bits 8:0 test pair rotation R
   * - 0x024
     - COEF01
     - S
     - 0x00004000
     - bits 15:0 c0, bits 31:16 c1
   * - 0x028
     - COEF23
     - S
     - 0
     - bits 15:0 c2, bits 31:16 c3
   * - 0x02C
     - CORR_WINDOW
     - S
     - 0
     - bits 9:0 start lag L, bits 20:16 shift S (a value above 24 is stored
       as 24)
   * - 0x030
     - TONES
     - S
     - 255
     - bits 7:0 number of tones minus one
   * - 0x034
     - CORR_PRESET
     - RW
     - 0
     - value that a preset loads into every sum
   * - 0x038
     - CORR_PASS
     - RO
     - 0
     - bits 15:0 pass count of the copy, bits 25:16 start lag of the copy;
       a read freezes the copy
   * - 0x03C
     - PARAM
     - RO
     - LAGS
     - bits 3:0 the number of lags
   * - 0x040 + 4k
     - CORR_SUM[k]
     - RO
     - 0
     - sum of lag L+k in the copy, k = 0 to LAGS-1; a read of k = LAGS-1
       releases the copy

``irq`` is high while any IRQ_STATUS bit, CLIP included, is set together
with its IRQ_ENABLE bit. The
events are: RECORD when an average completes and its set goes to processing,
PASS when a correlation pass ends, OVERRUN when a completed record is
discarded, DONE when processing releases its set once the last result beat
has been taken (not when that beat enters the result buffer), and CLIP with
the DONE of a run that saturated a result. The specification's
Saturation status section defines which saturations count. The ID register
is the same in both releases. You can tell them apart by writing 1 to
IRQ_ENABLE bit 4 and reading it back.

Each event sets its IRQ_STATUS bit the number of clk cycles in the table
after its cause, counted from the clk edge that samples the cause to the edge
after which the bit reads 1. The PASS figures grow with LAGS, because the
correlator reads ceil(LAGS/2) test pairs into its window before its first
reference read; the table gives them for every accepted LAGS. After a record's
last word, PASS comes one cycle later when that word waits a cycle in the
averager's one-entry buffer (the specification's Memories section). The
free-running bank parity decides whether it waits, so firmware cannot tell in
advance which of the two figures a record takes.

.. list-table::
   :header-rows: 1

   * - event
     - cause
     - clk cycles
   * - RECORD, OVERRUN
     - the record's last word on ``adc_data``
     - 2
   * - PASS
     - the completed record's last word on ``adc_data``
     - 530 + ceil(LAGS/2), or 531 + ceil(LAGS/2) when the last word waits a
       cycle in the averager's one-entry buffer: 533 or 534 at LAGS = 6, 534
       or 535 at LAGS = 7 and 8, 535 or 536 at LAGS = 9 and 10, 536 or 537 at
       LAGS = 11 and 12
   * - PASS
     - the CONTROL write with PROCESS, at the clk edge that executes it
     - 523 + ceil(LAGS/2): 526 at LAGS = 6, 527 at LAGS = 7 and 8, 528 at
       LAGS = 9 and 10, 529 at LAGS = 11 and 12
   * - DONE, CLIP
     - the last result beat taken
     - 2

CONTROL.CORR_CLEAR and CONTROL.CORR_PRESET set a pending request that the
next correlation pass takes before it starts (STATUS bits 4 and 5). If both
are pending, the preset wins.

Serving DONE and CLIP
~~~~~~~~~~~~~~~~~~~~~

A run's CLIP is set in the same cycle as its DONE, so serve the two together.
In the DONE service, read IRQ_STATUS, take CLIP as the saturation status of
the runs whose DONE the read shows, and then write back to IRQ_STATUS the DONE
and CLIP bits that the read showed set. Writing back only those bits keeps a
DONE or CLIP that was still clear at the read. If you serve every DONE before
the next run's DONE, CLIP describes the one run that the service handles. A
run that has already started when you serve the DONE before it shows its
saturations only with its own DONE, so they are never reported against the
run that you serve.

Tables and data window
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - window
     - address of entry or sample
     - word
   * - tone table
     - 0x0800 + 8i, low word
     - bits 9:0 bin k of tone i, bits 31:10 stored and ignored
   * - tone table
     - 0x0804 + 8i, high word
     - bits 15:0 gain real part, bits 31:16 gain imaginary part
   * - twiddle table
     - 0x1000 + 4e
     - bits 15:0 cos_e, bits 31:16 sin_e
   * - data
     - 0x4000 + 0x2000 s + 0x1000 c + 4n
     - sum or spectrum value n (0 to 1,023) of channel c (0 reference or
       real part, 1 test or imaginary part) in set s

Data sample n is lane n mod 2 of its 64-bit memory word, so an even n is a
low word and the odd n+1 is the high word of the same memory word. The
memories have no write mask, so a 64-bit word is always written whole:

* A write of a low word (tone-table bin, even data sample) is held in a
  holding register and does not reach the memory.
* A write of a high word writes the high word together with the held low word
  in one memory cycle.

Write the low word first and the high word second, as the table gives them.
The tone table and the data window have one holding register each. If you
write only a high word, the entry takes whatever low word was last written to
that window (0 after the clk reset). A read returns the memory's contents,
never the holding register.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a tone-table entry is written during a readout
     - The entry changes in one memory cycle, when its high word is written,
       so the tone unit sees either the old or the new entry, never a mix.
       Which one it sees is free: a tone already read out keeps the old
       entry in this record.
   * - a table access meets a read by the transform or the tone unit
     - The bus waits for a cycle in which the unit does not read the table.
       The transform leaves a gap of two cycles in its issue for it, and the
       tone unit reads its table once per tone, so the wait is a few cycles.
       Results are unchanged.
   * - the low and high words of an entry are written in either order
     - Low then high: the entry holds both. High then low: the entry holds
       the new high word and the previously held low word, and the new low
       word waits in the holding register.
   * - CORR_PASS and the sums are read while a pass ends
     - The copy stays frozen from the CORR_PASS read until the read of the
       last sum, and the ended pass appears at the release.
   * - a clear or preset is written during a pass
     - It applies before the next pass.
   * - an IRQ_STATUS bit is set by its event in the clk cycle of a write of
       1 to that bit
     - The bit stays set, because the event wins over the clear. A DONE with
       CLIP in the cycle of a write of 1 to bit 4 leaves CLIP set.
   * - a setting is written during a record
     - It takes effect for the next record and for that record's processing.
   * - any access while clk is in reset
     - ERROR; nothing is executed.
   * - the first access after the clk reset ends
     - It is executed if the clk half has left reset when the request
       arrives, two to three clk cycles after the synchronized reset ends;
       otherwise it completes with ERROR. It is never lost or reported as
       OKAY without being executed.
   * - an access during the hclk reset
     - Not possible: ``htrans`` is IDLE while the bus is in reset.
       ``hreadyout`` is high and ``hresp`` OKAY.
   * - a transfer is in progress when ``hresetn`` falls
     - It may or may not be executed, and its response is lost.
   * - the first access after the hclk reset ends
     - The address phase is captured even while the synchronized reset is
       still asserted, the data phase waits with ``hreadyout`` low until the
       slave leaves reset, and the transfer is then executed normally.
   * - a data-window access while averaging or processing runs
     - ERROR; nothing is executed.
