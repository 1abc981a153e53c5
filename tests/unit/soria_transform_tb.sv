// Transform unit testbench

`timescale 1ns / 1ps

module soria_transform_tb;

  localparam int CASES = 7;
  localparam int BUTTERFLIES = 5120;
  localparam int BUS_WAIT_LIMIT = 4;
  localparam int WATCHDOG = 8000;

  logic         clk = 1'b0;
  logic         gate_enable;
  logic         gate_open;
  logic         dut_clk;
  logic         rst;
  logic         start;
  logic         done;
  logic [3:0]   mem_ce;
  logic [3:0]   mem_we;
  logic [31:0]  mem_addr;
  logic [255:0] mem_wdata;
  logic [255:0] mem_rdata;
  logic         tw_ce;
  logic [7:0]   tw_addr;
  logic [31:0]  tw_rdata;
  logic         tw_bus_request;

  always #0.5 clk = ~clk;

  // clock gate, transparent while clk is low
  always_latch begin
    if (!clk) begin
      gate_open = gate_enable | rst;
    end
  end

  assign dut_clk = clk & gate_open;

  soria_transform dut (
    .clk            (dut_clk),
    .rst            (rst),
    .start          (start),
    .done           (done),
    .mem_ce         (mem_ce),
    .mem_we         (mem_we),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_rdata      (mem_rdata),
    .tw_ce          (tw_ce),
    .tw_addr        (tw_addr),
    .tw_rdata       (tw_rdata),
    .tw_bus_request (tw_bus_request)
  );

  // memory contents
  logic [63:0] macro [4][256];
  logic [31:0] table_memory [256];
  logic [63:0] expect_image [1024];
  logic [63:0] input_image [1024];
  logic [31:0] table_image [256];
  logic [15:0] settings [CASES];

  // requests of the last two cycles; the macros act on a request two cycles later
  logic [3:0]   queue_ce [2];
  logic [3:0]   queue_we [2];
  logic [31:0]  queue_addr [2];
  logic [255:0] queue_wdata [2];
  logic         queue_tw_ce [2];
  logic [7:0]   queue_tw_addr [2];

  // checker state
  longint cycle_count;
  int     errors;
  int     case_errors;
  bit     running;
  int     read_parity [2];
  bit     outstanding [2][256];
  longint read_cycle [2][256];
  int     reads;
  int     writes;
  int     bus_percent;
  bit     bus_pending;
  int     bus_wait;
  int     bus_wait_max;
  int     bus_grants;
  int     table_reads;

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 10) begin
      $display("  error at cycle %0d: %s", cycle_count, message);
    end
  endfunction

  function automatic void clear_checker();
    for (int b = 0; b < 2; b++) begin
      read_parity[b] = -1;
      for (int a = 0; a < 256; a++) begin
        outstanding[b][a] = 1'b0;
      end
    end
    reads = 0;
    writes = 0;
    bus_wait_max = 0;
    bus_grants = 0;
    table_reads = 0;
    for (int k = 0; k < 2; k++) begin
      queue_ce[k] = '0;
      queue_we[k] = '0;
      queue_tw_ce[k] = 1'b0;
    end
  endfunction

  // Check the bank rules on the request of this cycle
  function automatic void check_request();
    for (int b = 0; b < 2; b++) begin
      logic [7:0] address;
      address = mem_addr[8*b +: 8];
      if (mem_ce[b] !== mem_ce[b+2] || mem_we[b] !== mem_we[b+2]) begin
        fail($sformatf("bank %0d: ref and test requests differ", b));
      end
      if (mem_ce[b] && mem_addr[8*b +: 8] !== mem_addr[8*(b+2) +: 8]) begin
        fail($sformatf("bank %0d: ref and test addresses differ", b));
      end
      if (mem_we[b] && !mem_ce[b]) begin
        fail($sformatf("bank %0d: write enable without chip enable", b));
      end
      if (mem_ce[b] && !mem_we[b]) begin
        reads++;
        if (read_parity[b] < 0) begin
          read_parity[b] = int'(cycle_count % 2);
        end else if (read_parity[b] != int'(cycle_count % 2)) begin
          fail($sformatf("bank %0d read on the write parity", b));
        end
        if (outstanding[b][address]) begin
          fail($sformatf("bank %0d word %0d read again before its write", b, address));
        end
        outstanding[b][address] = 1'b1;
        read_cycle[b][address] = cycle_count;
      end
      if (mem_ce[b] && mem_we[b]) begin
        writes++;
        if (read_parity[b] == int'(cycle_count % 2)) begin
          fail($sformatf("bank %0d written on the read parity", b));
        end
        if (!outstanding[b][address]) begin
          fail($sformatf("bank %0d word %0d written without a read", b, address));
        end else if ((cycle_count - read_cycle[b][address]) % 2 != 1) begin
          fail($sformatf("bank %0d word %0d written an even number of cycles after its read", b, address));
        end
        outstanding[b][address] = 1'b0;
      end
    end
    if (tw_ce && tw_addr == 8'd0) begin
      fail("twiddle entry 0 read");
    end
  endfunction

  // Check that an idle unit drives an all-zero bundle
  function automatic void check_idle();
    if (mem_ce !== '0 || mem_we !== '0 || mem_addr !== '0 || mem_wdata !== '0) begin
      fail("memory request while idle");
    end
    if (tw_ce !== 1'b0 || tw_addr !== '0) begin
      fail("twiddle request while idle");
    end
    if (done !== 1'b0) begin
      fail("done while idle");
    end
  endfunction

  // One clock cycle, stepped at the falling edge: sample the request, act on the one of two
  // cycles ago, drive the read data and the bus request for this cycle.
  task automatic step();
    logic grant;
    @(negedge clk);
    cycle_count++;

    // bus request, held until granted
    if (!bus_pending && bus_percent > 0 && $urandom_range(99) < bus_percent) begin
      bus_pending = 1'b1;
      bus_wait = 0;
    end
    tw_bus_request = bus_pending;
    grant = bus_pending & ~tw_ce;
    if (bus_pending) begin
      if (grant) begin
        bus_grants++;
        bus_pending = 1'b0;
      end else begin
        bus_wait++;
        if (bus_wait > bus_wait_max) begin
          bus_wait_max = bus_wait;
        end
        if (bus_wait > BUS_WAIT_LIMIT) begin
          fail("twiddle bus request starved");
        end
      end
    end

    // data macros
    for (int d = 0; d < 4; d++) begin
      logic [7:0] address;
      address = queue_addr[1][8*d +: 8];
      if (queue_ce[1][d] && queue_we[1][d]) begin
        macro[d][address] = queue_wdata[1][64*d +: 64];
        mem_rdata[64*d +: 64] = {$urandom, $urandom};
      end else if (queue_ce[1][d]) begin
        mem_rdata[64*d +: 64] = macro[d][address];
      end else begin
        mem_rdata[64*d +: 64] = {$urandom, $urandom};
      end
    end

    // twiddle table, read by the unit or by the bus
    if (queue_tw_ce[1]) begin
      tw_rdata = table_memory[queue_tw_addr[1]];
    end else begin
      tw_rdata = $urandom;
    end

    if (running) begin
      check_request();
      if (tw_ce) begin
        table_reads++;
      end
    end else if (!rst) begin
      check_idle();
    end

    queue_ce[1] = queue_ce[0];
    queue_we[1] = queue_we[0];
    queue_addr[1] = queue_addr[0];
    queue_wdata[1] = queue_wdata[0];
    queue_tw_ce[1] = queue_tw_ce[0];
    queue_tw_addr[1] = queue_tw_addr[0];
    queue_ce[0] = mem_ce;
    queue_we[0] = mem_we;
    queue_addr[0] = mem_addr;
    queue_wdata[0] = mem_wdata;
    queue_tw_ce[0] = tw_ce | grant;
    queue_tw_addr[0] = tw_ce ? tw_addr : 8'($urandom);
  endtask

  task automatic load_case(int index, string directory);
    $readmemh($sformatf("%s/case%0d_input.hex", directory, index), input_image);
    $readmemh($sformatf("%s/case%0d_expect.hex", directory, index), expect_image);
    $readmemh($sformatf("%s/case%0d_table.hex", directory, index), table_image);
    for (int d = 0; d < 4; d++) begin
      for (int a = 0; a < 256; a++) begin
        macro[d][a] = input_image[256*d + a];
      end
    end
    for (int e = 0; e < 256; e++) begin
      table_memory[e] = table_image[e];
    end
  endtask

  // Open the gate, pulse start, wait for done and close the gate two cycles later
  task automatic run(output longint cycles, input int abort_after);
    longint first;
    gate_enable = 1'b1;
    step();
    start = 1'b1;
    step();
    start = 1'b0;
    first = cycle_count;
    running = 1'b1;
    while (!done) begin
      step();
      if (abort_after > 0 && cycle_count - first == longint'(abort_after)) begin
        rst = 1'b1;
        running = 1'b0;
        repeat (5) step();
        rst = 1'b0;
        gate_enable = 1'b0;
        repeat (3) step();
        check_idle();
        cycles = 0;
        return;
      end
      if (cycle_count - first > WATCHDOG) begin
        fail("no done");
        break;
      end
    end
    cycles = cycle_count - first + 1;
    running = 1'b0;
    repeat (2) step();
    gate_enable = 1'b0;
    repeat (4) step();
  endtask

  int passed;
  int failed;

  initial begin
    string  directory;
    longint cycles;
    int     mismatches;

    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/xform/vectors";
    end
    $readmemh({directory, "/settings.hex"}, settings);

    errors = 0;
    passed = 0;
    failed = 0;
    cycle_count = 0;
    running = 1'b0;
    bus_percent = 0;
    bus_pending = 1'b0;
    tw_bus_request = 1'b0;
    gate_enable = 1'b0;
    start = 1'b0;
    rst = 1'b1;
    clear_checker();
    repeat (6) step();
    rst = 1'b0;
    repeat (4) step();

    for (int index = 0; index < CASES; index++) begin
      case_errors = 0;
      load_case(index, directory);
      clear_checker();
      bus_percent = int'(settings[index][7:0]);

      // a first run cut short by a reset
      if (settings[index][8]) begin
        $display("case %0d: reset after 2000 cycles of a run", index);
        run(cycles, 2000);
        load_case(index, directory);
        clear_checker();
      end

      run(cycles, 0);

      mismatches = 0;
      for (int d = 0; d < 4; d++) begin
        for (int a = 0; a < 256; a++) begin
          if (macro[d][a] !== expect_image[256*d + a]) begin
            mismatches++;
            if (mismatches <= 4) begin
              $display("  macro %0d word %0d: %h, expected %h", d, a, macro[d][a], expect_image[256*d + a]);
            end
          end
        end
      end
      if (mismatches != 0) begin
        fail($sformatf("%0d words differ from the model", mismatches));
      end
      if (reads != BUTTERFLIES || writes != BUTTERFLIES) begin
        fail($sformatf("%0d reads and %0d writes", reads, writes));
      end
      for (int b = 0; b < 2; b++) begin
        for (int a = 0; a < 256; a++) begin
          if (outstanding[b][a]) begin
            fail($sformatf("bank %0d word %0d read but never written", b, a));
          end
        end
      end

      $display("case %0d: %0d cycles from start to done, %0d table reads, %0d bus grants (wait at most %0d), %0d errors",
               index, cycles, table_reads, bus_grants, bus_wait_max, case_errors);
      if (case_errors == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "transform testbench failed");
    end
    $finish;
  end

endmodule
