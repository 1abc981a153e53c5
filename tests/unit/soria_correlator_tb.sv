// Correlator unit testbench

`timescale 1ns/1ps

module soria_correlator_tb;

  parameter int LAGS = 8;
  localparam int WINDOW = (LAGS + 1) / 2 + 1;
  localparam int LATENCY = 518 + WINDOW;
  localparam int MAX_PASSES = 64;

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
  logic                 start;
  logic                 done;
  logic [9:0]           lag_start;
  logic [4:0]           shift;
  logic                 clear_request;
  logic                 preset_request;
  logic [31:0]          preset_value;
  logic [3:0]           mem_ce;
  logic [31:0]          mem_addr;
  logic [255:0]         mem_rdata;
  logic [32*LAGS-1:0]   sums;
  logic [9:0]           pass_lag;

  soria_correlator #(
    .LAGS (LAGS)
  ) dut (
    .clk            (gated_clk),
    .rst            (rst),
    .start          (start),
    .done           (done),
    .lag_start      (lag_start),
    .shift          (shift),
    .clear_request  (clear_request),
    .preset_request (preset_request),
    .preset_value   (preset_value),
    .mem_ce         (mem_ce),
    .mem_addr       (mem_addr),
    .mem_rdata      (mem_rdata),
    .sums           (sums),
    .pass_lag       (pass_lag)
  );

  // Data macros
  // A request seen in cycle t returns its word in cycle t+2 only; every other
  // cycle shows random data on that macro's lanes.
  logic [63:0] memory [4][256];
  logic [3:0]  ce_one_back = '0;
  logic [3:0]  ce_two_back = '0;
  logic [31:0] addr_one_back = '0;
  logic [31:0] addr_two_back = '0;

  always @(negedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (ce_two_back[d]) begin
        mem_rdata[64*d +: 64] = memory[d][addr_two_back[8*d +: 8]];
      end else begin
        mem_rdata[64*d +: 64] = {$urandom, $urandom};
      end
    end
    ce_two_back = ce_one_back;
    addr_two_back = addr_one_back;
    ce_one_back = mem_ce;
    addr_one_back = mem_addr;
  end

  // Vectors
  logic [79:0] setup [MAX_PASSES+1];
  logic [31:0] reference [MAX_PASSES*1024];
  logic [31:0] test [MAX_PASSES*1024];
  logic [31:0] expected [MAX_PASSES*LAGS];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  bit busy = 1'b0;
  int quiet = 0;
  int reference_reads;
  int test_reads;

  // Advance one cycle and check the idle outputs
  task automatic step();
    @(negedge clk);
    cycle++;
    if (quiet == 0 && ^{mem_ce, mem_addr, done} === 1'bx) begin
      $display("ERROR cycle %0d: unknown output", cycle);
      errors++;
    end
    if (quiet > 0) begin
      quiet--;
    end else if (!busy && (mem_ce != 0 || mem_addr != 0 || done)) begin
      $display("ERROR cycle %0d: idle outputs ce %h addr %h done %b", cycle, mem_ce, mem_addr, done);
      errors++;
    end
    if (busy) begin
      if (mem_ce[0] && mem_ce[1]) begin
        $display("ERROR cycle %0d: both reference banks read", cycle);
        errors++;
      end
      reference_reads += int'(mem_ce[0]) + int'(mem_ce[1]);
      test_reads += int'(mem_ce[2]) + int'(mem_ce[3]);
    end
  endtask

  // Reset for four cycles
  task automatic pulse_reset();
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    quiet = 1;
    step();
  endtask

  // Load one pass into the macros
  task automatic load(int pass);
    for (int n = 0; n < 1024; n++) begin
      int pair;
      pair = n / 2;
      memory[pair % 2][pair / 2][32*(n % 2) +: 32] = reference[1024*pass + n];
      memory[2 + pair % 2][pair / 2][32*(n % 2) +: 32] = test[1024*pass + n];
    end
  endtask

  initial begin
    string directory;
    int passes;
    int start_cycle;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit";
    end
    $readmemh({directory, "/correlator_setup.hex"}, setup);
    $readmemh({directory, "/correlator_reference.hex"}, reference);
    $readmemh({directory, "/correlator_test.hex"}, test);
    $readmemh({directory, "/correlator_expected.hex"}, expected);
    passes = int'(setup[0]);
    $display("correlator: %0d lags, %0d passes from %s", LAGS, passes, directory);

    gate_enable = 1'b0;
    start = 1'b0;
    lag_start = '0;
    shift = '0;
    clear_request = 1'b0;
    preset_request = 1'b0;
    preset_value = '0;
    quiet = 8;
    pulse_reset();

    for (int pass = 0; pass < passes; pass++) begin
      logic [79:0] entry;
      entry = setup[pass + 1];
      if (entry[64]) begin
        pulse_reset();
        repeat (3) step();
      end
      load(pass);

      // Start with the gate open one cycle ahead; the controls are levels
      step();
      gate_enable = 1'b1;
      lag_start = entry[41:32];
      shift = entry[52:48];
      clear_request = entry[56];
      preset_request = entry[60];
      preset_value = entry[31:0];
      step();
      start = 1'b1;
      busy = 1'b1;
      reference_reads = 0;
      test_reads = 0;
      start_cycle = cycle;
      step();
      start = 1'b0;
      clear_request = $urandom_range(1);
      preset_request = $urandom_range(1);
      preset_value = $urandom;

      if (entry[68]) begin
        repeat (200) step();
        busy = 1'b0;
        rst = 1'b1;
        quiet = 1;
        repeat (4) step();
        rst = 1'b0;
        quiet = 1;
        step();
        gate_enable = 1'b0;
        repeat (4) step();
        $display("pass %0d: reset after 200 cycles", pass);
        continue;
      end

      while (!done && cycle - start_cycle < 2 * LATENCY) begin
        step();
      end

      // Compare the sums in the done cycle
      if (cycle - start_cycle != LATENCY) begin
        $display("ERROR pass %0d: done after %0d cycles, expected %0d", pass, cycle - start_cycle, LATENCY);
        errors++;
      end
      if (reference_reads != 512 || test_reads != 512 + WINDOW - 1) begin
        $display("ERROR pass %0d: %0d reference and %0d test reads", pass, reference_reads, test_reads);
        errors++;
      end
      if (pass_lag != entry[41:32]) begin
        $display("ERROR pass %0d: pass_lag %0d", pass, pass_lag);
        errors++;
      end
      for (int k = 0; k < LAGS; k++) begin
        checked++;
        if (^sums[32*k +: 32] === 1'bx || sums[32*k +: 32] != expected[LAGS*pass + k]) begin
          $display("ERROR pass %0d lag %0d: sum %h, expected %h", pass, k, sums[32*k +: 32], expected[LAGS*pass + k]);
          errors++;
        end
      end
      $display("pass %0d: lag %0d shift %0d clear %b preset %b, done after %0d cycles, sum[0] %h", pass, entry[41:32], entry[52:48], entry[56], entry[60], cycle - start_cycle, sums[31:0]);

      // Keep the gate open for two cycles after done
      busy = 1'b0;
      step();
      step();
      step();
      gate_enable = 1'b0;
      repeat ($urandom_range(8, 2)) step();
    end

    if (errors == 0 && checked > 0) begin
      $display("correlator: %0d sums checked", checked);
      $display("%0d passed, 0 failed", passes);
      $display("BENCH PASS");
    end else begin
      $display("correlator: %0d errors", errors);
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
