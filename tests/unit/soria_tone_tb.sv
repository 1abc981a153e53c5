// Tone unit testbench

`timescale 1ns/1ps

module soria_tone_tb;

  localparam int MAX_CASES = 16;

  // Clock, gate and reset
  logic clk = 1'b0;
  logic rst;
  logic gate_enable;
  logic gated_clk;

  always #0.5 clk = ~clk;

  ICGx1_ASAP7_75t_R u_gate (
    .GCLK (gated_clk),
    .ENA  (gate_enable | rst),
    .SE   (1'b0),
    .CLK  (clk)
  );

  // Unit
  logic         start;
  logic         done;
  logic [7:0]   tones;
  logic [31:0]  record_number;
  logic [3:0]   mem_ce;
  logic [31:0]  mem_addr;
  logic [255:0] mem_rdata;
  logic         tt_ce;
  logic [7:0]   tt_addr;
  logic [63:0]  tt_rdata;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         res_ready;

  soria_tone dut (
    .clk           (gated_clk),
    .rst           (rst),
    .start         (start),
    .done          (done),
    .tones         (tones),
    .record_number (record_number),
    .mem_ce        (mem_ce),
    .mem_addr      (mem_addr),
    .mem_rdata     (mem_rdata),
    .tt_ce         (tt_ce),
    .tt_addr       (tt_addr),
    .tt_rdata      (tt_rdata),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  // Data macros and tone table
  // A request seen in cycle t returns its word in cycle t+2 only; every other
  // cycle shows random data, as after a bus access or an idle edge.
  logic [63:0] memory [4][256];
  logic [63:0] tone_table [256];
  logic [3:0]  ce_one_back = '0;
  logic [3:0]  ce_two_back = '0;
  logic [31:0] addr_one_back = '0;
  logic [31:0] addr_two_back = '0;
  logic        tt_one_back = 1'b0;
  logic        tt_two_back = 1'b0;
  logic [7:0]  tt_addr_one_back = '0;
  logic [7:0]  tt_addr_two_back = '0;

  always @(negedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (ce_two_back[d]) begin
        mem_rdata[64*d +: 64] = memory[d][addr_two_back[8*d +: 8]];
      end else begin
        mem_rdata[64*d +: 64] = {$urandom, $urandom};
      end
    end
    tt_rdata = tt_two_back ? tone_table[tt_addr_two_back] : {$urandom, $urandom};
    ce_two_back = ce_one_back;
    addr_two_back = addr_one_back;
    ce_one_back = mem_ce;
    addr_one_back = mem_addr;
    tt_two_back = tt_one_back;
    tt_addr_two_back = tt_addr_one_back;
    tt_one_back = tt_ce;
    tt_addr_one_back = tt_addr;
  end

  // Vectors
  logic [63:0] setup [MAX_CASES+1];
  logic [63:0] spectrum [MAX_CASES*1024];
  logic [63:0] entries [MAX_CASES*256];
  logic [63:0] expected [MAX_CASES*1024];

  int  cycle = 0;
  int  errors = 0;
  int  checked = 0;
  bit  busy = 1'b0;
  int  quiet = 0;
  int  beat_base;
  int  beat_count;
  int  accepted;
  int  last_accept;
  int  done_cycle;
  int  table_reads;
  int  data_reads;
  int  ready_mode;
  int  stall_left;
  bit  bus_pending = 1'b0;
  int  bus_wait;
  int  bus_grants = 0;
  bit  was_stalled = 1'b0;
  bit  was_table_read = 1'b0;
  logic [63:0] stalled_beat;

  // Choose res_ready for the current cycle
  function automatic logic ready_choice();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'($urandom_range(1));
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom_range(39) == 0) begin
          stall_left = $urandom_range(60, 1);
        end
        return $urandom_range(9) < 8;
      end
      default: return 1'(cycle % 2);
    endcase
  endfunction

  // Reverse the ten bits of a bin
  function automatic logic [9:0] reverse(input logic [9:0] value);
    for (int n = 0; n < 10; n++) begin
      reverse[n] = value[9-n];
    end
  endfunction

  // Compare a spectrum read with the locations of X[k] and X[-k]
  task automatic check_spectrum_read();
    logic [9:0]  bin;
    logic [9:0]  location_a;
    logic [9:0]  location_b;
    logic [3:0]  ce;
    logic [31:0] addr;
    bin = tone_table[data_reads[7:0]][9:0];
    location_a = reverse(bin);
    location_b = reverse(10'd0 - bin);
    ce = '0;
    addr = '0;
    for (int c = 0; c < 2; c++) begin
      ce[2*c + location_a[1]] = 1'b1;
      ce[2*c + location_b[1]] = 1'b1;
      addr[8*(2*c + location_a[1]) +: 8] = location_a[9:2];
      addr[8*(2*c + location_b[1]) +: 8] = location_b[9:2];
    end
    if (mem_ce != ce || (mem_addr & {{8{ce[3]}}, {8{ce[2]}}, {8{ce[1]}}, {8{ce[0]}}}) != addr) begin
      $display("ERROR cycle %0d: spectrum read ce %b addr %h for bin %0d, expected ce %b addr %h", cycle, mem_ce, mem_addr, bin, ce, addr);
      errors++;
    end
  endtask

  // Advance one cycle, check the outputs and take a beat
  task automatic step();
    @(negedge clk);
    cycle++;
    if (quiet > 0) begin
      quiet--;
      was_stalled = 1'b0;
      res_ready = 1'b0;
    end else begin
      check_cycle();
    end
  endtask

  // Check the outputs of one cycle and take a beat
  task automatic check_cycle();
    if ((^{mem_ce, mem_addr, tt_ce, tt_addr, done, res_valid} === 1'bx) || (res_valid && ^res_data === 1'bx)) begin
      $display("ERROR cycle %0d: unknown output", cycle);
      errors++;
    end

    if (!busy && (mem_ce != 0 || mem_addr != 0 || tt_ce || tt_addr != 0 || done || res_valid)) begin
      $display("ERROR cycle %0d: idle outputs ce %h addr %h tt %b %h done %b valid %b", cycle, mem_ce, mem_addr, tt_ce, tt_addr, done, res_valid);
      errors++;
    end

    // Hold a stalled beat
    if (was_stalled && (!res_valid || res_data != stalled_beat)) begin
      $display("ERROR cycle %0d: stalled beat dropped or changed", cycle);
      errors++;
    end

    // Serve table accesses of the bus between the unit's reads
    if (tt_ce && was_table_read) begin
      $display("ERROR cycle %0d: tone table read in two cycles running", cycle);
      errors++;
    end
    was_table_read = tt_ce;
    if (bus_pending) begin
      if (!tt_ce) begin
        if (bus_wait > 1) begin
          $display("ERROR cycle %0d: bus table access waited %0d cycles", cycle, bus_wait);
          errors++;
        end
        bus_pending = 1'b0;
        bus_grants++;
      end else begin
        bus_wait++;
      end
    end else if ($urandom_range(3) == 0) begin
      bus_pending = 1'b1;
      bus_wait = 0;
    end

    if (busy) begin
      if (tt_ce && tt_addr != 8'(table_reads)) begin
        $display("ERROR cycle %0d: table read of entry %0d, expected %0d", cycle, tt_addr, table_reads);
        errors++;
      end
      table_reads += int'(tt_ce);
      if (mem_ce != 0) begin
        check_spectrum_read();
        data_reads++;
      end
    end

    if (done) begin
      done_cycle = cycle;
      if (!busy || cycle != last_accept + 1 || accepted != beat_count) begin
        $display("ERROR cycle %0d: done after beat %0d of %0d, last taken in cycle %0d", cycle, accepted, beat_count, last_accept);
        errors++;
      end
    end

    res_ready = ready_choice();
    if (res_valid && res_ready) begin
      checked++;
      if (accepted >= beat_count) begin
        $display("ERROR cycle %0d: extra beat %h", cycle, res_data);
        errors++;
      end else if (res_data != expected[beat_base + accepted]) begin
        $display("ERROR cycle %0d: beat %0d is %h, expected %h", cycle, accepted, res_data, expected[beat_base + accepted]);
        errors++;
      end
      accepted++;
      last_accept = cycle;
    end
    was_stalled = res_valid && !res_ready;
    stalled_beat = res_data;
  endtask

  // Load one readout into the macros
  task automatic load(int index);
    for (int n = 0; n < 1024; n++) begin
      int pair;
      pair = n / 2;
      memory[pair % 2][pair / 2][32*(n % 2) +: 32] = spectrum[1024*index + n][31:0];
      memory[2 + pair % 2][pair / 2][32*(n % 2) +: 32] = spectrum[1024*index + n][63:32];
    end
    for (int i = 0; i < 256; i++) begin
      tone_table[i] = entries[256*index + i];
    end
  endtask

  initial begin
    string directory;
    int count;
    int start_cycle;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit";
    end
    $readmemh({directory, "/tone_setup.hex"}, setup);
    $readmemh({directory, "/tone_spectrum.hex"}, spectrum);
    $readmemh({directory, "/tone_table.hex"}, entries);
    $readmemh({directory, "/tone_expected.hex"}, expected);
    count = int'(setup[0]);
    $display("tone unit: %0d readouts from %s", count, directory);

    gate_enable = 1'b0;
    start = 1'b0;
    tones = '0;
    record_number = '0;
    res_ready = 1'b0;
    ready_mode = 0;
    rst = 1'b1;
    quiet = 1;
    repeat (6) step();
    rst = 1'b0;
    step();

    for (int index = 0; index < count; index++) begin
      logic [63:0] entry;
      entry = setup[index + 1];
      load(index);
      tones = entry[39:32];
      record_number = entry[31:0];
      ready_mode = int'(entry[43:40]);
      stall_left = 0;
      beat_base = 1024 * index;
      beat_count = 4 * (int'(entry[39:32]) + 1);

      // Start with the gate open one cycle ahead
      step();
      gate_enable = 1'b1;
      step();
      start = 1'b1;
      busy = 1'b1;
      accepted = 0;
      last_accept = -10;
      done_cycle = 0;
      table_reads = 0;
      data_reads = 0;
      start_cycle = cycle;
      step();
      start = 1'b0;

      if (entry[44]) begin
        repeat (300) step();
        busy = 1'b0;
        rst = 1'b1;
        quiet = 1;
        repeat (4) step();
        rst = 1'b0;
        step();
        gate_enable = 1'b0;
        repeat (4) step();
        $display("readout %0d: reset after 300 cycles with %0d beats taken", index, accepted);
        continue;
      end

      while (done_cycle == 0 && cycle - start_cycle < 40000) begin
        step();
      end

      if (done_cycle == 0 || accepted != beat_count) begin
        $display("ERROR readout %0d: %0d of %0d beats, done in cycle %0d", index, accepted, beat_count, done_cycle);
        errors++;
      end
      if (table_reads != beat_count / 4 || data_reads != beat_count / 4) begin
        $display("ERROR readout %0d: %0d table and %0d spectrum reads", index, table_reads, data_reads);
        errors++;
      end
      if (ready_mode == 0 && done_cycle - start_cycle > beat_count + 20) begin
        $display("ERROR readout %0d: %0d cycles with res_ready high", index, done_cycle - start_cycle);
        errors++;
      end
      $display("readout %0d: %0d tones, ready mode %0d, done after %0d cycles", index, beat_count / 4, ready_mode, done_cycle - start_cycle);
      if (ready_mode == 0 && beat_count == 1024) begin
        $display("FIGURE cycles %0d", done_cycle - start_cycle);
      end

      // Keep the gate open for two cycles after done
      busy = 1'b0;
      step();
      step();
      step();
      gate_enable = 1'b0;
      repeat ($urandom_range(8, 2)) step();
    end

    if (errors == 0 && checked > 0) begin
      $display("tone unit: %0d beats checked, %0d bus table accesses served", checked, bus_grants);
      $display("%0d passed, 0 failed", count);
      $display("BENCH PASS");
    end else begin
      $display("tone unit: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
