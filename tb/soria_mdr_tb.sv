// soria-mdr top-level testbench

`timescale 1ns/1ps

module soria_mdr_tb;

  localparam int STIMULUS_SIZE = 131072;
  localparam int PROGRAM_SIZE = 32768;
  localparam int RESULT_SIZE = 65536;

  // Stimulus flags
  localparam int FLAG_VALID = 0;
  localparam int FLAG_HOLD = 1;
  localparam int FLAG_SKIP = 2;
  localparam int FLAG_END = 3;
  localparam int FLAG_MARK = 4;
  localparam int FLAG_LAST = 5;

  // Result entry kinds
  localparam logic [7:0] KIND_READOUT = 8'd1;
  localparam logic [7:0] KIND_BEAT = 8'd2;
  localparam logic [7:0] KIND_END = 8'd3;

  // Program operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_NOTE = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_WAIT_EVENT = 8'h04;
  localparam logic [7:0] OP_WAIT_HOLD = 8'h05;
  localparam logic [7:0] OP_RELEASE = 8'h06;
  localparam logic [7:0] OP_WAIT_ENTRY = 8'h07;
  localparam logic [7:0] OP_WAIT_READOUTS = 8'h08;
  localparam logic [7:0] OP_READY = 8'h09;
  localparam logic [7:0] OP_RST_ASSERT = 8'h0A;
  localparam logic [7:0] OP_RST_RELEASE = 8'h0B;
  localparam logic [7:0] OP_HRST_ASSERT = 8'h0C;
  localparam logic [7:0] OP_HRST_RELEASE = 8'h0D;
  localparam logic [7:0] OP_CUT = 8'h0E;
  localparam logic [7:0] OP_WAIT_CLK = 8'h0F;
  localparam logic [7:0] OP_CHECK_IRQ = 8'h10;
  localparam logic [7:0] OP_READ_RESET = 8'h11;
  localparam logic [7:0] OP_RESET_PULSE = 8'h12;
  localparam logic [7:0] OP_LOOP = 8'h13;
  localparam logic [7:0] OP_UNTIL_IRQ = 8'h14;
  localparam logic [7:0] OP_TRANSFER = 8'h15;
  localparam logic [7:0] OP_FIGURES = 8'h16;
  localparam logic [7:0] OP_WAIT_RES_VALID = 8'h17;
  localparam logic [7:0] OP_TIMEOUT = 8'h18;
  localparam logic [7:0] OP_WAIT_HCLK = 8'h19;

  // Bus responses expected by the program
  localparam logic [7:0] EXPECT_OKAY = 8'd0;
  localparam logic [7:0] EXPECT_ERROR = 8'd1;
  localparam logic [7:0] EXPECT_EITHER = 8'd2;
  localparam logic [7:0] EXPECT_AFTER_WRITE = 8'd3;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  localparam logic [14:0] ADDRESS_IRQ_STATUS = 15'h000C;
  localparam logic [14:0] ADDRESS_OVERRUN_COUNT = 15'h0018;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic adc_valid = 1'b0;
  logic [63:0] adc_data = '0;
  logic aln_valid;
  logic [63:0] aln_data;
  logic res_valid;
  logic [63:0] res_data;
  logic res_ready = 1'b0;
  logic hsel = 1'b0;
  logic [14:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  soria_mdr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .adc_valid(adc_valid),
    .adc_data(adc_data),
    .aln_valid(aln_valid),
    .aln_data(aln_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The bench is the only master, so the bus ready is the slave's own
  assign hready = hreadyout;

  // Case files
  logic [135:0] stimulus [0:STIMULUS_SIZE-1];
  logic [111:0] program_memory [0:PROGRAM_SIZE-1];
  logic [135:0] results [0:RESULT_SIZE-1];

  string test_name = "";
  real period_ns = 1.0;
  int errors = 0;
  logic started = 1'b0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Keep hclk off the clk edges with an odd phase
  initial begin
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  task automatic fail(input string message);
    errors++;
    $error("%t: %s", $realtime, message);
  endtask

  // Clk domain state
  longint unsigned cycle = 0;
  int stimulus_index = 0;
  logic holding = 1'b0;
  int holds_reached = 0;
  logic release_request = 1'b0;
  int driven_index [0:15];
  logic driven_check [0:15];
  logic aligned_check = 1'b0;
  int high_cycles = 0;
  int low_cycles = 0;
  int aligned_errors = 0;

  longint unsigned mark_cycle = 0;
  logic [63:0] mark_word = '0;
  logic mark_pending = 1'b0;
  int aligned_latency = -1;

  longint unsigned last_word_cycle [0:255];
  int records_driven = 0;
  longint unsigned set_cycles = 0;

  int result_pointer = 0;
  int readout_beats = 0;
  int readout_beat = 0;
  int readouts_done = 0;
  logic readout_open = 1'b0;
  int beats_total = 0;

  logic [7:0] ready_mode = 8'd0;
  int ready_probability = 256;
  int ready_stretch = 1;
  int ready_left = 0;
  logic ready_level = 1'b1;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic choose_ready();
    case (ready_mode)
      8'd0: return 1'b1;
      8'd1: return 1'b0;
      8'd2: return (next_random() & 32'hFF) < ready_probability;
      8'd3: begin
        if (ready_left == 0) begin
          ready_level = (next_random() & 32'hFF) < ready_probability;
          ready_left = 1 + int'(next_random() % ready_stretch);
        end
        ready_left--;
        return ready_level;
      end
      default: return ~res_ready;
    endcase
  endfunction

  // The aligned check restarts twelve cycles after rst_n is seen high again
  task automatic stop_aligned_check();
    aligned_check = 1'b0;
    high_cycles = 0;
  endtask

  // Compare the aligned stream with the word driven seven cycles earlier
  task automatic check_aligned();
    int slot;
    logic [135:0] entry;
    logic [63:0] expected;
    logic [63:0] alternative;
    if (cycle < 8) return;
    slot = int'((cycle - 7) % 16);
    if (!(driven_check[slot] && aligned_check)) return;
    entry = stimulus[driven_index[slot]];
    expected = {entry[63:32], entry[95:64]};
    alternative = {entry[31:0], entry[95:64]};
    if (aln_valid !== entry[128 + FLAG_VALID] || (aln_data !== expected && aln_data !== alternative)) begin
      aligned_errors++;
      fail($sformatf("aligned word of entry %0d: valid %b data %h, expected valid %b data %h or %h",
                     driven_index[slot], aln_valid, aln_data, entry[128 + FLAG_VALID], expected, alternative));
    end
  endtask

  // Take one result beat and compare it with the next expected one
  task automatic take_beat(input logic [63:0] beat);
    logic [135:0] entry;
    entry = results[result_pointer];
    if (entry[135:128] == KIND_READOUT) begin
      readout_beats = int'(entry[127:64]);
      readout_beat = 0;
      readout_open = 1'b1;
      result_pointer++;
      entry = results[result_pointer];
    end
    if (entry[135:128] != KIND_BEAT) begin
      fail($sformatf("unexpected result beat %h after %0d readouts", beat, readouts_done));
      return;
    end
    if (beat !== entry[127:64] && beat !== entry[63:0])
      fail($sformatf("readout %0d beat %0d is %h, expected %h or %h",
                     readouts_done, readout_beat, beat, entry[127:64], entry[63:0]));
    result_pointer++;
    readout_beat++;
    beats_total++;
    if (readout_beat == readout_beats) begin
      if (readouts_done < records_driven && cycle - last_word_cycle[readouts_done % 256] > set_cycles)
        set_cycles = cycle - last_word_cycle[readouts_done % 256];
      readouts_done++;
      readout_open = 1'b0;
      $display("%t: readout %0d complete, %0d beats", $realtime, readouts_done - 1, readout_beats);
    end
  endtask

  // Drive the next stimulus entry, holding where the case asks to
  task automatic drive_stimulus();
    int slot;
    logic [135:0] entry;
    entry = stimulus[stimulus_index];
    adc_valid = entry[128 + FLAG_VALID];
    adc_data = entry[127:64];
    slot = int'(cycle % 16);
    driven_index[slot] = stimulus_index;
    driven_check[slot] = !entry[128 + FLAG_SKIP] && aligned_check;
    if (entry[128 + FLAG_MARK]) begin
      mark_cycle = cycle;
      mark_word = {entry[63:32], entry[95:64]};
      mark_pending = 1'b1;
    end
    if (entry[128 + FLAG_LAST]) begin
      last_word_cycle[records_driven % 256] = cycle;
      records_driven++;
    end
    if (entry[128 + FLAG_HOLD]) begin
      if (!holding) begin
        holding = 1'b1;
        holds_reached++;
      end else if (release_request && !entry[128 + FLAG_END]) begin
        release_request = 1'b0;
        holding = 1'b0;
        stimulus_index++;
      end
    end else begin
      stimulus_index++;
    end
  endtask

  // Sample the outputs a quarter cycle after each edge, then drive the inputs
  logic reset_acted = 1'b0;

  initial begin
    for (int slot = 0; slot < 16; slot++) begin
      driven_index[slot] = 0;
      driven_check[slot] = 1'b0;
    end
    wait (started);
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      cycle++;

      // Follow the clk reset
      if (rst_n) begin
        low_cycles = 0;
        if (!aligned_check) begin
          high_cycles++;
          if (high_cycles >= 12) aligned_check = 1'b1;
        end
      end else begin
        low_cycles++;
        high_cycles = 0;
        aligned_check = 1'b0;
      end
      if (low_cycles >= 5 && (aln_valid !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("aln_valid %b and res_valid %b in the clk reset", aln_valid, res_valid));

      // Judge the result stream only once the first clk reset has acted, because the
      // registers start in any state
      if (low_cycles >= 5) reset_acted = 1'b1;

      check_aligned();
      check_result_idle();
      if (mark_pending && cycle > mark_cycle && aln_valid && aln_data == mark_word) begin
        aligned_latency = int'(cycle - mark_cycle);
        mark_pending = 1'b0;
      end

      res_ready = choose_ready();
      if (reset_acted && res_valid && res_ready) take_beat(res_data);

      drive_stimulus();
    end
  end

  // Idle result data
  // res_data is a register on the tone unit's gated clock, so with res_valid low it may only
  // move while that gate is open, which is during a clk reset, just after a readout's last
  // beat and before its first. A readout moves res_data 15 to 17 cycles before the first
  // beat, so a move that no beat follows within RESULT_LEAD means the tone clock ran idle.
  localparam longint unsigned RESULT_LEAD = 32;
  localparam longint unsigned RESULT_TAIL = 8;

  logic [63:0] result_seen = '0;
  longint unsigned result_busy_cycle = 0;
  longint unsigned result_move_cycle = 0;
  logic result_moved = 1'b0;
  logic reset_pulsed = 1'b0;

  always @(negedge rst_n) reset_pulsed = 1'b1;

  task automatic check_result_idle();
    if (!reset_acted || !rst_n || reset_pulsed || res_valid) begin
      result_busy_cycle = cycle;
      result_moved = 1'b0;
      reset_pulsed = 1'b0;
    end else if (result_moved) begin
      if (cycle - result_move_cycle > RESULT_LEAD) begin
        fail($sformatf("res_data moved to %h at cycle %0d with res_valid low and no beat within %0d cycles, so the tone clock ran while the unit was idle",
                       res_data, result_move_cycle, RESULT_LEAD));
        result_moved = 1'b0;
        result_busy_cycle = cycle;
      end
    end else if (res_data !== result_seen && cycle - result_busy_cycle > RESULT_TAIL) begin
      result_moved = 1'b1;
      result_move_cycle = cycle;
    end
    result_seen = res_data;
  endtask

  // AHB-Lite master
  logic [31:0] bus_data = '0;
  logic bus_error = 1'b0;
  logic last_write_error = 1'b0;
  int bus_waits = 0;
  int bus_transfers = 0;

  // Drive at the falling edge and sample 1 ns before the rising edge
  task automatic transfer(input logic select, input logic [1:0] trans, input logic write,
                          input logic [2:0] size, input logic [14:0] address, input logic [31:0] data);
    logic error_seen;
    @(negedge hclk);
    hsel = select;
    htrans = trans;
    hwrite = write;
    hsize = size;
    haddr = address;
    #1;
    while (!hreadyout) begin
      @(negedge hclk);
      #1;
    end

    @(negedge hclk);
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    if (write) hwdata = data;
    bus_waits = 0;
    error_seen = 1'b0;
    #1;
    while (!hreadyout) begin
      if (hresp) begin
        if (error_seen) fail($sformatf("ERROR response to %h longer than two cycles", address));
        error_seen = 1'b1;
      end else if (error_seen) begin
        fail($sformatf("ERROR response to %h withdrawn", address));
      end
      bus_waits++;
      @(negedge hclk);
      #1;
    end
    if (hresp && !error_seen) fail($sformatf("ERROR response to %h without its first cycle", address));
    if (error_seen && !hresp) fail($sformatf("ERROR response to %h ended as OKAY", address));
    bus_error = hresp;
    bus_data = hrdata;
    bus_transfers++;
    if (select && trans == HTRANS_NONSEQ && bus_waits == 0)
      fail($sformatf("transfer to %h completed without a wait state", address));
    if (!(select && trans == HTRANS_NONSEQ) && (bus_waits != 0 || hresp))
      fail($sformatf("idle transfer to %h answered with %0d wait states and hresp %b", address, bus_waits, hresp));
  endtask

  task automatic bus_write(input logic [14:0] address, input logic [31:0] data);
    transfer(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, address, data);
  endtask

  task automatic bus_read(input logic [14:0] address);
    transfer(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, address, '0);
  endtask

  function automatic string response_name(input logic error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic logic response_expected(input logic [7:0] mode, input logic error);
    case (mode)
      EXPECT_OKAY, EXPECT_AFTER_WRITE: return !error;
      EXPECT_ERROR: return error;
      default: return 1'b1;
    endcase
  endfunction

  // Clk reset edges a third of a cycle after the clk edge
  task automatic clk_reset(input logic level);
    @(posedge clk);
    #(period_ns / 3.0);
    if (!level) stop_aligned_check();
    rst_n = level;
  endtask

  // Read with the clk reset falling a given time after the address phase
  int sweep_okay = 0;
  int sweep_error = 0;

  task automatic read_with_reset(input logic [14:0] address, input logic [31:0] value, input int delay_ps);
    bus_write(address, value);
    if (bus_error) fail($sformatf("write of %h before the reset sweep answered ERROR", address));
    fork
      bus_read(address);
      begin
        @(negedge hclk);
        @(posedge hclk);
        if (delay_ps > 0) #(delay_ps / 1000.0);
        stop_aligned_check();
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #(period_ns / 3.0);
        rst_n = 1'b1;
      end
    join
    if (bus_error) begin
      sweep_error++;
    end else if (bus_data !== value) begin
      fail($sformatf("read of %h with the clk reset %0d ps after its address phase gave OKAY %h, expected %h or ERROR",
                     address, delay_ps, bus_data, value));
    end else begin
      sweep_okay++;
    end
    repeat (12) @(posedge clk);
  endtask

  // Watchdog
  real watchdog_ns = 2.0e6;
  int step = 0;
  string step_note = "start";

  initial begin
    wait (started);
    #(watchdog_ns);
    fail($sformatf("watchdog after %0.0f ns at program step %0d (%s), stimulus entry %0d, %0d readouts",
                   watchdog_ns, step, step_note, stimulus_index, readouts_done));
    $display("BENCH FAIL");
    $finish;
  end

  // Program
  initial begin
    logic [111:0] command;
    logic [7:0] op;
    logic [7:0] mode;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
    int loop_step;

    for (int index = 0; index < 256; index++) last_word_cycle[index] = 0;
    for (int index = 0; index < STIMULUS_SIZE; index++) stimulus[index] = '0;
    for (int index = 0; index < PROGRAM_SIZE; index++) program_memory[index] = '0;
    for (int index = 0; index < RESULT_SIZE; index++) results[index] = '0;
    results[0][135:128] = KIND_END;
    stimulus[0][128 + FLAG_HOLD] = 1'b1;
    stimulus[0][128 + FLAG_END] = 1'b1;

    $timeformat(-9, 1, " ns", 12);

    // Read the case
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "/stimulus.hex"}, stimulus);
    $readmemh({"tests/cases/", test_name, "/program.hex"}, program_memory);
    $readmemh({"tests/cases/", test_name, "/results.hex"}, results);
    if (program_memory[0][111:104] == OP_TIMEOUT) watchdog_ns = real'(program_memory[0][95:64]) * 1000.0;
    $display("test %s, clk period %0.3f ns, watchdog %0.0f ns", test_name, period_ns, watchdog_ns);

    // Reset both domains
    started = 1'b1;
    repeat (10) @(posedge clk);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    repeat (6) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (20) @(posedge clk);

    loop_step = 0;
    for (step = 0; step < PROGRAM_SIZE; step++) begin
      command = program_memory[step];
      op = command[111:104];
      mode = command[103:96];
      a = command[95:64];
      b = command[63:32];
      c = command[31:0];
      case (op)
        OP_END: break;

        OP_NOTE: begin
          step_note = $sformatf("%s", {a, b, c});
          $display("%t: %s", $realtime, step_note);
        end

        OP_TIMEOUT: ;

        OP_WRITE: begin
          bus_write(a[14:0], b);
          last_write_error = bus_error;
          if (mode == EXPECT_EITHER)
            $display("%t: write %h to %h answered %s", $realtime, b, a[14:0], response_name(bus_error));
          if (!response_expected(mode, bus_error))
            fail($sformatf("write %h to %h answered %s", b, a[14:0], response_name(bus_error)));
        end

        OP_READ: begin
          bus_read(a[14:0]);
          expected = (mode == EXPECT_AFTER_WRITE && last_write_error) ? c : b;
          if (!response_expected(mode, bus_error))
            fail($sformatf("read of %h answered %s", a[14:0], response_name(bus_error)));
          else if (!bus_error && mode == EXPECT_AFTER_WRITE && bus_data !== expected)
            fail($sformatf("read of %h gave %h, expected %h", a[14:0], bus_data, expected));
          else if (!bus_error && mode != EXPECT_AFTER_WRITE && (bus_data & c) !== (b & c))
            fail($sformatf("read of %h gave %h, expected %h under mask %h", a[14:0], bus_data, b, c));
        end

        OP_WAIT_EVENT: begin
          do begin
            bus_read(ADDRESS_IRQ_STATUS);
            if (bus_error) fail("IRQ_STATUS read answered ERROR");
          end while ((bus_data & a) != a);
          if (b != 0) begin
            bus_write(ADDRESS_IRQ_STATUS, b);
            if (bus_error) fail("IRQ_STATUS write answered ERROR");
          end
        end

        OP_WAIT_HOLD: begin
          while (!(holding && holds_reached >= int'(a))) @(posedge clk);
        end

        OP_RELEASE: begin
          if (!holding) fail("release without a hold");
          release_request = 1'b1;
          while (release_request) @(posedge clk);
        end

        OP_WAIT_ENTRY: begin
          while (stimulus_index < int'(a)) @(posedge clk);
        end

        OP_WAIT_READOUTS: begin
          while (readouts_done < int'(a)) @(posedge clk);
        end

        OP_READY: begin
          @(posedge clk);
          ready_mode = mode;
          ready_probability = int'(a);
          ready_stretch = (b == 0) ? 1 : int'(b);
          ready_left = 0;
        end

        OP_RST_ASSERT: clk_reset(1'b0);

        OP_RST_RELEASE: clk_reset(1'b1);

        OP_HRST_ASSERT: begin
          @(negedge hclk);
          hresetn = 1'b0;
          repeat (int'(a)) @(negedge hclk);
          #1;
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("hreadyout %b and hresp %b in the hclk reset", hreadyout, hresp));
        end

        // Release just after an edge so that the next transfer is taken at the first edge
        OP_HRST_RELEASE: begin
          @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end

        OP_CUT: begin
          if (readouts_done == int'(a)) begin
            if (!readout_open && results[result_pointer][135:128] == KIND_READOUT) result_pointer++;
            while (results[result_pointer][135:128] == KIND_BEAT) result_pointer++;
            $display("%t: readout %0d cut after %0d beats", $realtime, readouts_done,
                     readout_open ? readout_beat : 0);
            readouts_done++;
            readout_open = 1'b0;
            readout_beat = 0;
          end else if (readouts_done < int'(a)) begin
            fail($sformatf("cut of readout %0d while readout %0d is due", a, readouts_done));
          end
        end

        OP_WAIT_CLK: repeat (int'(a)) @(posedge clk);

        OP_WAIT_HCLK: repeat (int'(a)) @(posedge hclk);

        OP_CHECK_IRQ: begin
          repeat (12) @(posedge hclk);
          #1;
          if (irq !== a[0]) fail($sformatf("irq is %b, expected %b", irq, a[0]));
        end

        OP_READ_RESET: read_with_reset(a[14:0], b, int'(c));

        OP_RESET_PULSE: begin
          @(negedge hclk);
          #0.4;
          stop_aligned_check();
          rst_n = 1'b0;
          #(real'(a) / 1000.0);
          rst_n = 1'b1;
        end

        OP_LOOP: loop_step = step;

        OP_UNTIL_IRQ: if (irq !== 1'b1) step = loop_step;

        OP_TRANSFER: begin
          transfer(a[24], a[17:16], a[8], a[2:0], b[14:0], c);
          if (!response_expected(mode, bus_error))
            fail($sformatf("transfer (hsel %b, htrans %b, hwrite %b, hsize %0d) to %h answered %s",
                           a[24], a[17:16], a[8], a[2:0], b[14:0], response_name(bus_error)));
        end

        OP_FIGURES: begin
          bus_read(ADDRESS_OVERRUN_COUNT);
          if (bus_error) fail("OVERRUN_COUNT read answered ERROR");
          $display("FIGURE set_cycles %0d", set_cycles);
          $display("FIGURE overruns %0d", bus_data);
          $display("FIGURE aligned_latency %0d", aligned_latency);
          if (bus_data != b) fail($sformatf("OVERRUN_COUNT is %0d, expected %0d", bus_data, b));
        end

        OP_WAIT_RES_VALID: begin
          while (!res_valid) @(posedge clk);
        end

        default: fail($sformatf("unknown program operation %h at step %0d", op, step));
      endcase
    end

    // Every expected readout must have been taken
    repeat (20) @(posedge clk);
    if (mark_pending) fail("the marked word never left aln_data");
    if (aligned_latency >= 0 && aligned_latency != 7)
      fail($sformatf("the marked word took %0d cycles from adc_data to aln_data, expected 7", aligned_latency));
    if (result_moved)
      fail($sformatf("res_data moved to %h at cycle %0d with res_valid low, and no beat followed", res_data, result_move_cycle));
    if (results[result_pointer][135:128] != KIND_END)
      fail($sformatf("%0d readouts taken, more were expected", readouts_done));
    if (sweep_okay + sweep_error > 0)
      $display("reset sweep: %0d reads OKAY, %0d reads ERROR", sweep_okay, sweep_error);
    $display("%0d bus transfers, %0d result beats, %0d readouts, %0d clk cycles",
             bus_transfers, beats_total, readouts_done, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
