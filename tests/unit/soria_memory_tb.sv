// Memory unit testbench

`timescale 1ns / 1ps

module soria_memory_tb;

  localparam int RANDOM_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  logic         scan_en;
  logic         avg_set;
  logic [3:0]   avg_ce;
  logic [3:0]   avg_we;
  logic [31:0]  avg_addr;
  logic [255:0] avg_wdata;
  logic [255:0] avg_rdata;
  logic         proc_set;
  logic [3:0]   proc_ce;
  logic [3:0]   proc_we;
  logic [31:0]  proc_addr;
  logic [255:0] proc_wdata;
  logic [255:0] proc_rdata;
  logic         tt_ce;
  logic [7:0]   tt_addr;
  logic [63:0]  tt_rdata;
  logic         tt_bus_request;
  logic         tt_bus_write;
  logic [7:0]   tt_bus_addr;
  logic [63:0]  tt_bus_wdata;
  logic         tt_bus_grant;
  logic         tw_ce;
  logic [7:0]   tw_addr;
  logic [31:0]  tw_rdata;
  logic         tw_bus_request;
  logic         tw_bus_write;
  logic [7:0]   tw_bus_addr;
  logic [31:0]  tw_bus_wdata;
  logic         tw_bus_grant;

  soria_memory dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .avg_set        (avg_set),
    .avg_ce         (avg_ce),
    .avg_we         (avg_we),
    .avg_addr       (avg_addr),
    .avg_wdata      (avg_wdata),
    .avg_rdata      (avg_rdata),
    .proc_set       (proc_set),
    .proc_ce        (proc_ce),
    .proc_we        (proc_we),
    .proc_addr      (proc_addr),
    .proc_wdata     (proc_wdata),
    .proc_rdata     (proc_rdata),
    .tt_ce          (tt_ce),
    .tt_addr        (tt_addr),
    .tt_rdata       (tt_rdata),
    .tt_bus_request (tt_bus_request),
    .tt_bus_write   (tt_bus_write),
    .tt_bus_addr    (tt_bus_addr),
    .tt_bus_wdata   (tt_bus_wdata),
    .tt_bus_grant   (tt_bus_grant),
    .tw_ce          (tw_ce),
    .tw_addr        (tw_addr),
    .tw_rdata       (tw_rdata),
    .tw_bus_request (tw_bus_request),
    .tw_bus_write   (tw_bus_write),
    .tw_bus_addr    (tw_bus_addr),
    .tw_bus_wdata   (tw_bus_wdata),
    .tw_bus_grant   (tw_bus_grant)
  );

  // reference contents
  logic [63:0] data_words [2][4][256];
  logic [63:0] tone_words [256];
  logic [31:0] twiddle_words [256];

  // reads in flight: expected word and whether it is checked, by age
  typedef struct {
    logic [3:0]  avg_check;
    logic [63:0] avg_word [4];
    logic [3:0]  proc_check;
    logic [63:0] proc_word [4];
    logic        tone_check;
    logic [63:0] tone_word;
    logic        twiddle_check;
    logic [31:0] twiddle_word;
  } reads_t;

  reads_t pending [3];
  int errors = 0;
  int reads = 0;
  int writes = 0;
  int grants = 0;
  int blocked = 0;
  logic shifting = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  task automatic idle_inputs();
    avg_ce = '0;
    avg_we = '0;
    proc_ce = '0;
    proc_we = '0;
    tt_ce = 1'b0;
    tt_bus_request = 1'b0;
    tw_ce = 1'b0;
    tw_bus_request = 1'b0;
  endtask

  // Present one side's request and update the reference at once: the macro
  // takes it before any later request. The macro clocks it one cycle later, so
  // shifting means scan_en in that cycle.
  task automatic data_side(input logic set, input logic [3:0] ce, input logic [3:0] we,
                           output logic [31:0] addr, output logic [255:0] wdata,
                           output logic [3:0] check, output logic [63:0] word [4]);
    for (int macro = 0; macro < 4; macro++) begin
      addr[8 * macro +: 8] = 8'($urandom);
      wdata[64 * macro +: 64] = {$urandom, $urandom};
      check[macro] = ce[macro] & ~we[macro] & ~shifting;
      word[macro] = data_words[set][macro][addr[8 * macro +: 8]];
      if (ce[macro] && we[macro] && !shifting) begin
        data_words[set][macro][addr[8 * macro +: 8]] = wdata[64 * macro +: 64];
        writes++;
      end
    end
  endtask

  task automatic step();
    reads_t fresh;

    // data sides on different sets whenever both are active
    avg_set = 1'($urandom);
    proc_set = ~avg_set;
    avg_ce = 4'($urandom);
    avg_we = 4'($urandom);
    proc_ce = 4'($urandom);
    proc_we = 4'($urandom);
    if (avg_ce == 4'h0 || proc_ce == 4'h0) begin
      proc_set = 1'($urandom);
    end
    data_side(avg_set, avg_ce, avg_we, avg_addr, avg_wdata, fresh.avg_check, fresh.avg_word);
    data_side(proc_set, proc_ce, proc_we, proc_addr, proc_wdata, fresh.proc_check, fresh.proc_word);

    // tables: the unit reads, the bus asks
    tt_ce = 1'($urandom);
    tt_addr = 8'($urandom);
    tt_bus_request = 1'($urandom);
    tt_bus_write = 1'($urandom);
    tt_bus_addr = 8'($urandom);
    tt_bus_wdata = {$urandom, $urandom};
    tw_ce = 1'($urandom);
    tw_addr = 8'($urandom);
    tw_bus_request = 1'($urandom);
    tw_bus_write = 1'($urandom);
    tw_bus_addr = 8'($urandom);
    tw_bus_wdata = $urandom;

    fresh.tone_check = 1'b0;
    fresh.twiddle_check = 1'b0;
    if (tt_ce) begin
      fresh.tone_check = ~shifting;
      fresh.tone_word = tone_words[tt_addr];
      if (tt_bus_request) begin
        blocked++;
      end
    end else if (tt_bus_request) begin
      grants++;
      fresh.tone_check = ~tt_bus_write & ~shifting;
      fresh.tone_word = tone_words[tt_bus_addr];
      if (tt_bus_write && !shifting) begin
        tone_words[tt_bus_addr] = tt_bus_wdata;
      end
    end
    if (tw_ce) begin
      fresh.twiddle_check = ~shifting;
      fresh.twiddle_word = twiddle_words[tw_addr];
    end else if (tw_bus_request) begin
      fresh.twiddle_check = ~tw_bus_write & ~shifting;
      fresh.twiddle_word = twiddle_words[tw_bus_addr];
      if (tw_bus_write && !shifting) begin
        twiddle_words[tw_bus_addr] = tw_bus_wdata;
      end
    end
    pending[0] = fresh;

    // grants and the read data of the requests two cycles back
    #0.4;
    if (tt_bus_grant !== (tt_bus_request & ~tt_ce)) fail("tone table grant");
    if (tw_bus_grant !== (tw_bus_request & ~tw_ce)) fail("twiddle table grant");
    for (int macro = 0; macro < 4; macro++) begin
      if (pending[2].avg_check[macro]) begin
        reads++;
        if (avg_rdata[64 * macro +: 64] !== pending[2].avg_word[macro]) begin
          fail($sformatf("averager read of macro %0d: %h, expected %h", macro,
                         avg_rdata[64 * macro +: 64], pending[2].avg_word[macro]));
        end
      end
      if (pending[2].proc_check[macro]) begin
        reads++;
        if (proc_rdata[64 * macro +: 64] !== pending[2].proc_word[macro]) begin
          fail($sformatf("processing read of macro %0d: %h, expected %h", macro,
                         proc_rdata[64 * macro +: 64], pending[2].proc_word[macro]));
        end
      end
    end
    if (pending[2].tone_check && tt_rdata !== pending[2].tone_word) begin
      fail($sformatf("tone table read: %h, expected %h", tt_rdata, pending[2].tone_word));
    end
    if (pending[2].twiddle_check && tw_rdata !== pending[2].twiddle_word) begin
      fail($sformatf("twiddle table read: %h, expected %h", tw_rdata, pending[2].twiddle_word));
    end

    @(posedge clk);
    #0.1;
    pending[2] = pending[1];
    pending[1] = pending[0];
  endtask

  initial begin
    rst = 1'b1;
    scan_en = 1'b0;
    idle_inputs();
    for (int age = 0; age < 3; age++) begin
      pending[age].avg_check = '0;
      pending[age].proc_check = '0;
      pending[age].tone_check = 1'b0;
      pending[age].twiddle_check = 1'b0;
    end
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // fill every word of both sets and both tables
    $display("memory: filling");
    for (int address = 0; address < 256; address++) begin
      for (int set = 0; set < 2; set++) begin
        for (int macro = 0; macro < 4; macro++) begin
          data_words[set][macro][address] = {$urandom, $urandom};
        end
      end
    end

    for (int address = 0; address < 256; address++) begin
      for (int set = 0; set < 2; set++) begin
        avg_set = 1'(set);
        proc_set = ~avg_set;
        avg_ce = 4'hf;
        avg_we = 4'hf;
        proc_ce = 4'h0;
        proc_we = 4'h0;
        tt_ce = 1'b0;
        tw_ce = 1'b0;
        tt_bus_request = 1'b1;
        tt_bus_write = 1'b1;
        tt_bus_addr = 8'(address);
        tt_bus_wdata = {$urandom, $urandom};
        tw_bus_request = 1'b1;
        tw_bus_write = 1'b1;
        tw_bus_addr = 8'(address);
        tw_bus_wdata = $urandom;
        tone_words[address] = tt_bus_wdata;
        twiddle_words[address] = tw_bus_wdata;
        for (int macro = 0; macro < 4; macro++) begin
          avg_addr[8 * macro +: 8] = 8'(address);
          avg_wdata[64 * macro +: 64] = data_words[set][macro][address];
        end
        @(posedge clk);
        #0.1;
      end
    end
    idle_inputs();
    repeat (3) @(posedge clk);
    #0.1;

    // random traffic, with scan shifting in some stretches
    $display("memory: %0d cycles of random traffic", RANDOM_CYCLES);
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      scan_en = (cycle % 2000) >= 1900;
      shifting = ((cycle + 1) % 2000) >= 1900;
      step();
    end
    scan_en = 1'b0;
    idle_inputs();
    repeat (3) @(posedge clk);

    $display("memory: %0d reads checked, %0d writes, %0d bus grants, %0d bus requests held",
             reads, writes, grants, blocked);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("memory: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
