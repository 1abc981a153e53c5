// Bus slave and registers testbench

`timescale 1ns/1ps

module soria_ahb_slave_tb;

  localparam int LAGS = 8;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // register offsets
  localparam logic [14:0] ID = 15'h000;
  localparam logic [14:0] CONTROL = 15'h004;
  localparam logic [14:0] STATUS = 15'h008;
  localparam logic [14:0] IRQ_STATUS = 15'h00C;
  localparam logic [14:0] IRQ_ENABLE = 15'h010;
  localparam logic [14:0] RECORD_COUNT = 15'h014;
  localparam logic [14:0] OVERRUN_COUNT = 15'h018;
  localparam logic [14:0] PERIODS = 15'h01C;
  localparam logic [14:0] ROTATION = 15'h020;
  localparam logic [14:0] COEF01 = 15'h024;
  localparam logic [14:0] COEF23 = 15'h028;
  localparam logic [14:0] CORR_WINDOW = 15'h02C;
  localparam logic [14:0] TONES = 15'h030;
  localparam logic [14:0] CORR_PRESET = 15'h034;
  localparam logic [14:0] CORR_PASS = 15'h038;
  localparam logic [14:0] PARAM = 15'h03C;
  localparam logic [14:0] CORR_SUM = 15'h040;
  localparam logic [14:0] LAST_SUM = CORR_SUM + 15'(4 * (LAGS - 1));

  // clocks, asynchronous to each other
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 hclk = ~hclk;
  end

  // resets and their synchronizers, as at the top level
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n_sync;
  logic hresetn_sync;
  logic rst;
  logic hrst;

  soria_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  soria_sync u_hrst_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign rst = ~rst_n_sync;
  assign hrst = ~hresetn_sync;

  // AHB-Lite
  logic        hsel = 1'b0;
  logic [14:0] haddr = '0;
  logic [1:0]  htrans = IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;

  // bridge
  logic        request;
  logic        request_write;
  logic [14:0] request_addr;
  logic [31:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        irq_clk;

  soria_ahb_slave u_slave (
    .hclk           (hclk),
    .hrst           (hrst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .clk            (clk),
    .clk_reset      (rst),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq_clk        (irq_clk),
    .irq            (irq)
  );

  // sequencer and correlator side, driven by the testbench in clk
  logic               run;
  logic               process;
  logic               process_set;
  logic               settings_load = 1'b0;
  logic               proc_load = 1'b0;
  logic [63:0]        coef;
  logic [15:0]        periods;
  logic [8:0]         rotation;
  logic [9:0]         proc_lag;
  logic [4:0]         proc_shift;
  logic [7:0]         proc_tones;
  logic               corr_start;
  logic               corr_start_drive = 1'b0;
  logic               corr_start_hook = 1'b0;
  logic               corr_done;
  logic               corr_done_drive = 1'b0;
  logic               corr_done_hook = 1'b0;
  logic               corr_clear_request;
  logic               corr_preset_request;
  logic [31:0]        corr_preset_value;
  logic [32*LAGS-1:0] corr_sums = '0;
  logic [9:0]         corr_pass_lag = '0;
  logic               averaging = 1'b0;
  logic               avg_set = 1'b0;
  logic               proc_busy = 1'b0;
  logic               proc_set = 1'b0;
  logic [31:0]        record_count = '0;
  logic [31:0]        overrun_count = '0;
  logic               event_record = 1'b0;
  logic               event_overrun = 1'b0;
  logic               event_pass;
  logic               event_pass_drive = 1'b0;
  logic               event_pass_hook = 1'b0;
  logic               event_done = 1'b0;

  assign corr_start = corr_start_drive | corr_start_hook;
  assign corr_done = corr_done_drive | corr_done_hook;
  assign event_pass = event_pass_drive | event_pass_hook;

  // memory side
  logic         data_set;
  logic [3:0]   data_ce;
  logic [3:0]   data_we;
  logic [31:0]  data_addr;
  logic [255:0] data_wdata;
  logic [255:0] data_rdata;
  logic         tt_bus_request;
  logic         tt_bus_write;
  logic [7:0]   tt_bus_addr;
  logic [63:0]  tt_bus_wdata;
  logic         tt_bus_grant;
  logic [63:0]  tt_rdata;
  logic         tw_bus_request;
  logic         tw_bus_write;
  logic [7:0]   tw_bus_addr;
  logic [31:0]  tw_bus_wdata;
  logic         tw_bus_grant;
  logic [31:0]  tw_rdata;

  soria_registers #(
    .LAGS (LAGS)
  ) u_registers (
    .clk                 (clk),
    .rst                 (rst),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .response            (response),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .run                 (run),
    .process             (process),
    .process_set         (process_set),
    .settings_load       (settings_load),
    .proc_load           (proc_load),
    .coef                (coef),
    .periods             (periods),
    .rotation            (rotation),
    .proc_lag            (proc_lag),
    .proc_shift          (proc_shift),
    .proc_tones          (proc_tones),
    .corr_start          (corr_start),
    .corr_clear_request  (corr_clear_request),
    .corr_preset_request (corr_preset_request),
    .corr_preset_value   (corr_preset_value),
    .corr_sums           (corr_sums),
    .corr_pass_lag       (corr_pass_lag),
    .corr_done           (corr_done),
    .averaging           (averaging),
    .avg_set             (avg_set),
    .proc_busy           (proc_busy),
    .proc_set            (proc_set),
    .record_count        (record_count),
    .overrun_count       (overrun_count),
    .event_record        (event_record),
    .event_overrun       (event_overrun),
    .event_pass          (event_pass),
    .event_done          (event_done),
    .irq                 (irq_clk),
    .data_set            (data_set),
    .data_ce             (data_ce),
    .data_we             (data_we),
    .data_addr           (data_addr),
    .data_wdata          (data_wdata),
    .data_rdata          (data_rdata),
    .tt_bus_request      (tt_bus_request),
    .tt_bus_write        (tt_bus_write),
    .tt_bus_addr         (tt_bus_addr),
    .tt_bus_wdata        (tt_bus_wdata),
    .tt_bus_grant        (tt_bus_grant),
    .tt_rdata            (tt_rdata),
    .tw_bus_request      (tw_bus_request),
    .tw_bus_write        (tw_bus_write),
    .tw_bus_addr         (tw_bus_addr),
    .tw_bus_wdata        (tw_bus_wdata),
    .tw_bus_grant        (tw_bus_grant),
    .tw_rdata            (tw_rdata)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string label);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t ns", label, $time);
    end
  endtask

  // memory emulation
  // A request in cycle t is registered at the end of t, the macro clocks it at the end of t+1
  // and its read data is valid in t+2 only. Outside that cycle the read data is garbage.
  logic [63:0] tone_memory [256];
  logic [31:0] twiddle_memory [256];
  logic [63:0] data_memory [2][4][256];
  int          tone_writes = 0;
  int          twiddle_writes = 0;
  int          data_writes = 0;
  logic        block_tone = 1'b0;
  logic        block_twiddle = 1'b0;
  logic        tone_unit_read = 1'b0;
  logic        twiddle_unit_read = 1'b0;
  logic [63:0] garbage = 64'hBADD_0BAD_DEAD_BEEF;

  always @(posedge clk) begin
    tone_unit_read <= block_tone | ($urandom_range(3) == 0);
    twiddle_unit_read <= block_twiddle | ($urandom_range(2) == 0);
    garbage <= {$urandom, $urandom};
  end

  assign tt_bus_grant = tt_bus_request & ~tone_unit_read;
  assign tw_bus_grant = tw_bus_request & ~twiddle_unit_read;

  // tone table port
  logic        tone_port_valid = 1'b0;
  logic        tone_port_write = 1'b0;
  logic [7:0]  tone_port_addr = '0;
  logic [63:0] tone_port_wdata = '0;
  logic        tone_out_valid = 1'b0;
  logic [63:0] tone_out = '0;

  always @(posedge clk) begin
    tone_port_valid <= tt_bus_grant;
    tone_port_write <= tt_bus_write;
    tone_port_addr <= tt_bus_addr;
    tone_port_wdata <= tt_bus_wdata;
    tone_out_valid <= tone_port_valid & ~tone_port_write;
    if (tone_port_valid & tone_port_write) begin
      tone_memory[tone_port_addr] <= tone_port_wdata;
      tone_writes <= tone_writes + 1;
    end
    if (tone_port_valid & ~tone_port_write) begin
      tone_out <= tone_memory[tone_port_addr];
    end
  end

  assign tt_rdata = tone_out_valid ? tone_out : garbage;

  // twiddle table port
  logic        twiddle_port_valid = 1'b0;
  logic        twiddle_port_write = 1'b0;
  logic [7:0]  twiddle_port_addr = '0;
  logic [31:0] twiddle_port_wdata = '0;
  logic        twiddle_out_valid = 1'b0;
  logic [31:0] twiddle_out = '0;

  always @(posedge clk) begin
    twiddle_port_valid <= tw_bus_grant;
    twiddle_port_write <= tw_bus_write;
    twiddle_port_addr <= tw_bus_addr;
    twiddle_port_wdata <= tw_bus_wdata;
    twiddle_out_valid <= twiddle_port_valid & ~twiddle_port_write;
    if (twiddle_port_valid & twiddle_port_write) begin
      twiddle_memory[twiddle_port_addr] <= twiddle_port_wdata;
      twiddle_writes <= twiddle_writes + 1;
    end
    if (twiddle_port_valid & ~twiddle_port_write) begin
      twiddle_out <= twiddle_memory[twiddle_port_addr];
    end
  end

  assign tw_rdata = twiddle_out_valid ? twiddle_out : garbage[31:0];

  // data macros of both sets
  logic         data_port_set = 1'b0;
  logic [3:0]   data_port_ce = '0;
  logic [3:0]   data_port_we = '0;
  logic [31:0]  data_port_addr = '0;
  logic [255:0] data_port_wdata = '0;
  logic [3:0]   data_out_valid = '0;
  logic [63:0]  data_out [4];

  always @(posedge clk) begin
    data_port_set <= data_set;
    data_port_ce <= data_ce;
    data_port_we <= data_we;
    data_port_addr <= data_addr;
    data_port_wdata <= data_wdata;
    data_out_valid <= data_port_ce & ~data_port_we;
    for (int d = 0; d < 4; d++) begin
      if (data_port_ce[d] & data_port_we[d]) begin
        data_memory[data_port_set][d][data_port_addr[8*d +: 8]] <= data_port_wdata[64*d +: 64];
        data_writes <= data_writes + 1;
      end
      if (data_port_ce[d] & ~data_port_we[d]) begin
        data_out[d] <= data_memory[data_port_set][d][data_port_addr[8*d +: 8]];
      end
    end
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      data_rdata[64*d +: 64] = data_out_valid[d] ? data_out[d] : garbage;
    end
  end

  // monitors in clk, sampled in the middle of each cycle
  logic        monitors_on = 1'b0;
  int          request_count = 0;
  int          process_count = 0;
  logic        process_set_seen = 1'b0;
  logic        registers_busy = 1'b0;
  logic        previous_request = 1'b0;
  logic        previous_process = 1'b0;
  logic        held_write = 1'b0;
  logic [14:0] held_addr = '0;
  logic [31:0] held_wdata = '0;

  // Nothing is judged before the resets have acted.
  always @(negedge clk) begin
    if (monitors_on) begin
      if (response) begin
        check(registers_busy, "response only to an outstanding request");
        registers_busy = 1'b0;
      end
      if (request) begin
        check(!registers_busy, "no request while the registers are busy");
        check(!previous_request, "request is a one-cycle pulse");
        request_count++;
        registers_busy = ~rst;
        held_write = request_write;
        held_addr = request_addr;
        held_wdata = request_wdata;
      end else if (registers_busy) begin
        if (request_write != held_write || request_addr != held_addr || request_wdata != held_wdata) begin
          check(1'b0, "request held stable until the response");
        end
      end
      if (rst) begin
        registers_busy = 1'b0;
      end
    end
    previous_request = request;
  end

  always @(negedge clk) begin
    if (monitors_on && process) begin
      check(!previous_process, "process is a one-cycle pulse");
      process_count++;
      process_set_seen = process_set;
    end
    previous_process = process;
  end

  always @(negedge clk) begin
    if (monitors_on) begin
      for (int d = 0; d < 4; d++) begin
        if (!data_ce[d] && data_addr[8*d +: 8] != 8'd0) begin
          check(1'b0, "idle data address is zero");
        end
        if (!data_we[d] && data_wdata[64*d +: 64] != 64'd0) begin
          check(1'b0, "idle data write word is zero");
        end
      end
    end
  end

  // Fire a pulse in the cycle in which a chosen request reaches the registers.
  typedef enum int {
    HOOK_DONE,
    HOOK_START,
    HOOK_EVENT_PASS
  } hook_t;

  logic        hook_armed = 1'b0;
  hook_t       hook_kind = HOOK_DONE;
  logic [14:0] hook_addr = '0;
  logic        hook_fired = 1'b0;

  always @(negedge clk) begin
    corr_done_hook <= 1'b0;
    corr_start_hook <= 1'b0;
    event_pass_hook <= 1'b0;
    if (hook_armed && request && request_addr == hook_addr) begin
      case (hook_kind)
        HOOK_DONE: corr_done_hook <= 1'b1;
        HOOK_START: corr_start_hook <= 1'b1;
        HOOK_EVENT_PASS: event_pass_hook <= 1'b1;
      endcase
      hook_armed <= 1'b0;
      hook_fired <= 1'b1;
    end
  end

  // AHB-Lite protocol checks in hclk
  logic previous_fault = 1'b0;
  int   held_in_reset = 0;

  always @(negedge hclk) begin
    if (monitors_on && previous_fault && hresetn && !hrst) begin
      check(hresp && hreadyout, "second cycle of an ERROR response");
    end
    previous_fault = hresp & ~hreadyout;
    if (hrst && !hreadyout) begin
      held_in_reset++;
    end
  end

  // AHB-Lite master
  // Transfers are pipelined: the next address phase is presented while the previous data
  // phase is waited, as an AHB-Lite master does.
  logic        list_write [16];
  logic [14:0] list_addr [16];
  logic [2:0]  list_size [16];
  logic [31:0] list_wdata [16];
  logic [31:0] list_rdata [16];
  logic        list_error [16];
  logic        list_done [16];
  logic        master_abort = 1'b0;

  task automatic run_list(input int count);
    int next = 0;
    int address_slot = -1;
    int data_slot = -1;
    int cycles = 0;
    logic sampled = 1'b1;
    for (int i = 0; i < count; i++) begin
      list_done[i] = 1'b0;
    end
    forever begin
      @(negedge hclk);
      if (master_abort) begin
        hsel = 1'b0;
        htrans = IDLE;
        break;
      end
      if (sampled) begin
        data_slot = address_slot;
        if (next < count) begin
          address_slot = next;
          next++;
          hsel = 1'b1;
          htrans = NONSEQ;
          haddr = list_addr[address_slot];
          hwrite = list_write[address_slot];
          hsize = list_size[address_slot];
        end else begin
          address_slot = -1;
          hsel = 1'b0;
          htrans = IDLE;
        end
      end
      if (data_slot >= 0) begin
        hwdata = list_wdata[data_slot];
      end
      if (address_slot < 0 && data_slot < 0) begin
        break;
      end
      sampled = hreadyout;
      if (hreadyout && data_slot >= 0) begin
        list_rdata[data_slot] = hrdata;
        list_error[data_slot] = hresp;
        list_done[data_slot] = 1'b1;
      end
      cycles++;
      if (cycles > 2000) begin
        check(1'b0, "master watchdog");
        break;
      end
    end
  endtask

  task automatic bus_access(input logic write, input logic [14:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_data, output logic error);
    list_write[0] = write;
    list_addr[0] = address;
    list_size[0] = size;
    list_wdata[0] = data;
    run_list(1);
    read_data = list_rdata[0];
    error = list_error[0] | ~list_done[0];
  endtask

  task automatic bus_write(input logic [14:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] unused;
    logic error;
    bus_access(1'b1, address, 3'd2, data, unused, error);
    check(error == expect_error, $sformatf("write 0x%04x %s", address, expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic bus_read(input logic [14:0] address, output logic [31:0] data, output logic error);
    bus_access(1'b0, address, 3'd2, 32'd0, data, error);
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] value, input string label);
    logic [31:0] data;
    logic error;
    bus_read(address, data, error);
    check(!error && data == value, $sformatf("%s: read 0x%04x = 0x%08x, expected 0x%08x%s",
                                             label, address, data, value, error ? " (ERROR)" : ""));
  endtask

  task automatic expect_error(input logic write, input logic [14:0] address, input logic [2:0] size,
                              input string label);
    logic [31:0] data;
    logic error;
    bus_access(write, address, size, 32'h0000_0001, data, error);
    check(error, label);
  endtask

  // clk-side drivers
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic pass_done(input logic [32*LAGS-1:0] sums, input logic [9:0] lag);
    @(negedge clk);
    corr_sums = sums;
    corr_pass_lag = lag;
    corr_done_drive = 1'b1;
    @(negedge clk);
    corr_done_drive = 1'b0;
  endtask

  task automatic pass_start(input logic [9:0] lag);
    @(negedge clk);
    corr_start_drive = 1'b1;
    corr_pass_lag = lag;
    @(negedge clk);
    corr_start_drive = 1'b0;
    // the sums are partial while a pass runs
    corr_sums = {LAGS{32'hEEEE_0000}};
  endtask

  function automatic logic [32*LAGS-1:0] pass_sums(input int pass);
    logic [32*LAGS-1:0] sums;
    for (int k = 0; k < LAGS; k++) begin
      sums[32*k +: 32] = 32'(pass * 1000 + k * 7 - 3);
    end
    return sums;
  endfunction

  function automatic logic [31:0] pass_sum(input int pass, input int k);
    logic [32*LAGS-1:0] sums;
    sums = pass_sums(pass);
    return sums[32*k +: 32];
  endfunction

  task automatic expect_copy(input int pass_count, input int pass, input logic [9:0] lag, input string label);
    expect_read(CORR_PASS, {6'd0, lag, 16'(pass_count)}, {label, " CORR_PASS"});
    for (int k = 0; k < LAGS; k++) begin
      expect_read(CORR_SUM + 15'(4 * k), pass_sum(pass, k), $sformatf("%s CORR_SUM[%0d]", label, k));
    end
  endtask

  task automatic wait_clk_reset_end();
    wait (rst_n && !rst);
    clk_cycles(4);
  endtask

  task automatic wait_hclk_reset_end();
    wait (hresetn && !hrst);
    @(negedge hclk);
  endtask

  // tests
  logic [31:0] value;
  logic        error;
  logic [31:0] ignored_data;
  logic        ignored_error;
  int          count_before;
  int          okay_count;
  int          error_count;
  int          reset_value_count;

  task automatic test_reset_values();
    $display("test: reset values");
    clk_cycles(40);
    check(request_count == 0, "no request issued by the resets");
    expect_read(ID, 32'h534D4401, "ID");
    expect_read(CONTROL, 32'd0, "CONTROL");
    expect_read(STATUS, 32'd0, "STATUS");
    expect_read(IRQ_STATUS, 32'd0, "IRQ_STATUS");
    expect_read(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    expect_read(PERIODS, 32'd31, "PERIODS");
    expect_read(ROTATION, 32'd0, "ROTATION");
    expect_read(COEF01, 32'h0000_4000, "COEF01");
    expect_read(COEF23, 32'd0, "COEF23");
    expect_read(CORR_WINDOW, 32'd0, "CORR_WINDOW");
    expect_read(TONES, 32'd255, "TONES");
    expect_read(CORR_PRESET, 32'd0, "CORR_PRESET");
    expect_read(CORR_PASS, 32'd0, "CORR_PASS");
    expect_read(PARAM, 32'(LAGS), "PARAM");
    for (int k = 0; k < LAGS; k++) begin
      expect_read(CORR_SUM + 15'(4 * k), 32'd0, "CORR_SUM");
    end
    check(coef == 64'h4000 && periods == 16'd31 && rotation == 9'd0, "record settings reset");
    check(proc_lag == 10'd0 && proc_shift == 5'd0 && proc_tones == 8'd255, "processing settings reset");
    check(!run && !corr_clear_request && !corr_preset_request && !irq, "control outputs reset");
  endtask

  task automatic test_idle_transfers();
    int requests;
    int waits = 0;
    $display("test: IDLE and BUSY transfers");
    requests = request_count;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = PERIODS;
    hwrite = 1'b1;
    for (int i = 0; i < 6; i++) begin
      htrans = i[0] ? BUSY : IDLE;
      @(negedge hclk);
      if (!hreadyout || hresp) begin
        waits++;
      end
    end
    hsel = 1'b0;
    htrans = IDLE;
    clk_cycles(20);
    check(waits == 0, "IDLE and BUSY answered OKAY without wait states");
    check(request_count == requests, "IDLE and BUSY reach no register");
  endtask

  task automatic test_errors();
    int requests;
    $display("test: ERROR responses");
    requests = request_count;
    expect_error(1'b0, PERIODS, 3'd0, "byte read");
    expect_error(1'b1, PERIODS, 3'd1, "halfword write");
    expect_error(1'b0, PERIODS, 3'd3, "doubleword read");
    expect_error(1'b1, PERIODS + 15'd2, 3'd2, "unaligned write");
    expect_error(1'b0, PERIODS + 15'd1, 3'd2, "unaligned read");
    check(request_count == requests, "size and alignment errors do not cross");
    expect_read(PERIODS, 32'd31, "PERIODS after refused write");
    expect_error(1'b0, 15'h0100, 3'd2, "gap after registers");
    expect_error(1'b1, 15'h07FC, 3'd2, "gap before tone table");
    expect_error(1'b0, 15'h1400, 3'd2, "gap after twiddle table");
    expect_error(1'b1, 15'h2000, 3'd2, "gap at 0x2000");
    expect_error(1'b0, 15'h3FFC, 3'd2, "gap count_before data window");
    expect_read(15'h0080, 32'd0, "unused register reads 0");
    bus_write(15'h0080, 32'hFFFF_FFFF, 1'b0);
    expect_read(15'h0080, 32'd0, "unused register ignores writes");
  endtask

  task automatic test_pipelined();
    $display("test: pipelined transfers");
    list_write[0] = 1'b1; list_addr[0] = ROTATION; list_size[0] = 3'd2; list_wdata[0] = 32'h0000_0123;
    list_write[1] = 1'b0; list_addr[1] = ROTATION; list_size[1] = 3'd2; list_wdata[1] = 32'd0;
    list_write[2] = 1'b0; list_addr[2] = ROTATION; list_size[2] = 3'd0; list_wdata[2] = 32'd0;
    list_write[3] = 1'b0; list_addr[3] = ID;       list_size[3] = 3'd2; list_wdata[3] = 32'd0;
    list_write[4] = 1'b1; list_addr[4] = 15'h2000; list_size[4] = 3'd2; list_wdata[4] = 32'd5;
    list_write[5] = 1'b1; list_addr[5] = ROTATION; list_size[5] = 3'd2; list_wdata[5] = 32'h0000_0044;
    run_list(6);
    check(!list_error[0] && !list_error[1] && list_rdata[1] == 32'h123, "write then read back to back");
    check(list_error[2], "byte read in a pipeline");
    check(!list_error[3] && list_rdata[3] == 32'h534D4401, "read after an ERROR response");
    check(list_error[4], "unmapped write in a pipeline");
    check(!list_error[5], "write after an ERROR response");
    expect_read(ROTATION, 32'h44, "ROTATION after pipeline");
  endtask

  task automatic test_registers();
    $display("test: register access");
    bus_write(PERIODS, 32'hABCD_1234, 1'b0);
    expect_read(PERIODS, 32'h0000_1234, "PERIODS");
    bus_write(ROTATION, 32'hFFFF_FFFF, 1'b0);
    expect_read(ROTATION, 32'h0000_01FF, "ROTATION");
    bus_write(COEF01, 32'h1111_2222, 1'b0);
    expect_read(COEF01, 32'h1111_2222, "COEF01");
    bus_write(COEF23, 32'h3333_4444, 1'b0);
    expect_read(COEF23, 32'h3333_4444, "COEF23");
    bus_write(CORR_WINDOW, 32'hFFFF_FFFF, 1'b0);
    expect_read(CORR_WINDOW, 32'h0018_03FF, "CORR_WINDOW shift above 24 is stored as 24");
    bus_write(CORR_WINDOW, 32'h0017_0155, 1'b0);
    expect_read(CORR_WINDOW, 32'h0017_0155, "CORR_WINDOW");
    bus_write(TONES, 32'h0000_0107, 1'b0);
    expect_read(TONES, 32'h0000_0007, "TONES");
    bus_write(CORR_PRESET, 32'h8765_4321, 1'b0);
    expect_read(CORR_PRESET, 32'h8765_4321, "CORR_PRESET");
    check(corr_preset_value == 32'h8765_4321, "corr_preset_value");
    bus_write(ID, 32'h0, 1'b0);
    expect_read(ID, 32'h534D4401, "ID ignores writes");
    bus_write(PARAM, 32'h0, 1'b0);
    expect_read(PARAM, 32'(LAGS), "PARAM ignores writes");
    bus_write(STATUS, 32'hFFFF_FFFF, 1'b0);
    expect_read(STATUS, 32'd0, "STATUS ignores writes");
    bus_write(CORR_PASS, 32'hFFFF_FFFF, 1'b0);
    bus_write(LAST_SUM, 32'hFFFF_FFFF, 1'b0);
    expect_read(CORR_SUM, 32'd0, "CORR_SUM ignores writes");
    @(negedge clk);
    record_count = 32'hCAFE_0001;
    overrun_count = 32'h0000_0A0B;
    averaging = 1'b1;
    avg_set = 1'b1;
    proc_set = 1'b1;
    expect_read(RECORD_COUNT, 32'hCAFE_0001, "RECORD_COUNT");
    expect_read(OVERRUN_COUNT, 32'h0000_0A0B, "OVERRUN_COUNT");
    expect_read(STATUS, 32'h0000_000D, "STATUS averaging, sets");
    @(negedge clk);
    averaging = 1'b0;
    avg_set = 1'b0;
    proc_set = 1'b0;
    proc_busy = 1'b1;
    expect_read(STATUS, 32'h0000_0002, "STATUS processing busy");
    @(negedge clk);
    proc_busy = 1'b0;
  endtask

  task automatic test_settings();
    $display("test: shadow, record and processing settings");
    check(periods == 16'd31 && coef == 64'h4000 && proc_tones == 8'd255, "shadow writes do not act at once");
    @(negedge clk);
    settings_load = 1'b1;
    @(negedge clk);
    settings_load = 1'b0;
    check(periods == 16'h1234 && rotation == 9'h1FF && coef == 64'h3333_4444_1111_2222,
          "settings_load copies the shadows");
    check(proc_lag == 10'd0 && proc_tones == 8'd255, "processing settings wait for proc_load");
    bus_write(CORR_WINDOW, 32'h0003_0022, 1'b0);
    bus_write(TONES, 32'h0000_0033, 1'b0);
    bus_write(PERIODS, 32'h0000_0055, 1'b0);
    @(negedge clk);
    settings_load = 1'b1;
    proc_load = 1'b1;
    @(negedge clk);
    settings_load = 1'b0;
    proc_load = 1'b0;
    check(proc_lag == 10'h155 && proc_shift == 5'd23 && proc_tones == 8'd7,
          "proc_load with settings_load takes the old record settings");
    check(periods == 16'h55, "record settings load in the same cycle");
    @(negedge clk);
    proc_load = 1'b1;
    @(negedge clk);
    proc_load = 1'b0;
    check(proc_lag == 10'h22 && proc_shift == 5'd3 && proc_tones == 8'h33, "proc_load");

    // apply
    bus_write(ROTATION, 32'h0000_0011, 1'b0);
    bus_write(CONTROL, 32'h0000_0002, 1'b0);
    check(rotation == 9'h11, "APPLY copies the shadows");
    expect_read(CONTROL, 32'd0, "write-1 bits read as 0");
    bus_write(CONTROL, 32'h0000_0001, 1'b0);
    check(run, "RUN set");
    bus_write(ROTATION, 32'h0000_0012, 1'b0);
    bus_write(CONTROL, 32'h0000_0032, 1'b1);
    check(rotation == 9'h11 && run, "APPLY while running changes nothing");
    expect_read(STATUS, 32'd0, "refused APPLY sets no pending clear or preset");
    bus_write(CONTROL, 32'h0000_0011, 1'b0);
    check(corr_clear_request && run, "CORR_CLEAR while running is accepted");
    bus_write(CONTROL, 32'h0000_0000, 1'b0);
    check(!run, "RUN cleared");
    @(negedge clk);
    proc_busy = 1'b1;
    bus_write(CONTROL, 32'h0000_0002, 1'b1);
    check(rotation == 9'h11, "APPLY while processing changes nothing");
    @(negedge clk);
    proc_busy = 1'b0;
    bus_write(CONTROL, 32'h0000_0002, 1'b0);
    check(rotation == 9'h12, "APPLY when idle");
  endtask

  task automatic test_process();
    $display("test: process command");
    count_before = process_count;
    bus_write(CONTROL, 32'h0000_000C, 1'b0);
    clk_cycles(2);
    check(process_count == count_before + 1 && process_set_seen, "PROCESS gives one pulse with SET");
    expect_read(CONTROL, 32'h0000_0008, "CONTROL keeps SET");
    bus_write(CONTROL, 32'h0000_0004, 1'b0);
    clk_cycles(2);
    check(process_count == count_before + 2 && !process_set_seen, "PROCESS with SET clear");
    @(negedge clk);
    proc_busy = 1'b1;
    bus_write(CONTROL, 32'h0000_000C, 1'b1);
    clk_cycles(2);
    check(process_count == count_before + 2, "PROCESS while processing is refused");
    expect_read(CONTROL, 32'd0, "refused PROCESS leaves SET");
    @(negedge clk);
    proc_busy = 1'b0;
    bus_write(CONTROL, 32'h0000_0001, 1'b0);
    bus_write(CONTROL, 32'h0000_0005, 1'b1);
    clk_cycles(2);
    check(process_count == count_before + 2 && run, "PROCESS while running is refused");
    bus_write(CONTROL, 32'h0000_0000, 1'b0);
  endtask

  task automatic test_pending();
    $display("test: pending clear and preset");
    pass_start(10'd0);
    pass_done(pass_sums(0), 10'd0);
    expect_read(STATUS, 32'd0, "nothing pending after a pass");
    bus_write(CONTROL, 32'h0000_0010, 1'b0);
    expect_read(STATUS, 32'h0000_0010, "clear pending");
    check(corr_clear_request && !corr_preset_request, "clear request");
    bus_write(CONTROL, 32'h0000_0020, 1'b0);
    expect_read(STATUS, 32'h0000_0030, "clear and preset pending");
    check(!corr_clear_request && corr_preset_request, "preset wins over clear");
    pass_start(10'd0);
    check(!corr_clear_request && !corr_preset_request, "corr_start takes the requests");
    expect_read(STATUS, 32'd0, "nothing pending after corr_start");
    pass_done(pass_sums(0), 10'd0);

    // a clear written in the start cycle waits for the next pass
    hook_kind = HOOK_START;
    hook_addr = CONTROL;
    hook_fired = 1'b0;
    hook_armed = 1'b1;
    bus_write(CONTROL, 32'h0000_0010, 1'b0);
    check(hook_fired && corr_clear_request, "clear written at corr_start stays pending");
    pass_done(pass_sums(0), 10'd0);
    pass_start(10'd0);
    check(!corr_clear_request, "clear taken by the next pass");
    pass_done(pass_sums(0), 10'd0);
  endtask

  task automatic test_interrupts();
    $display("test: interrupts");
    bus_write(IRQ_STATUS, 32'hF, 1'b0);
    expect_read(IRQ_STATUS, 32'd0, "IRQ_STATUS cleared");
    @(negedge clk);
    event_record = 1'b1;
    @(negedge clk);
    event_record = 1'b0;
    event_overrun = 1'b1;
    @(negedge clk);
    event_overrun = 1'b0;
    expect_read(IRQ_STATUS, 32'h5, "RECORD and OVERRUN");
    check(!irq, "irq stays low without an enable");
    bus_write(IRQ_ENABLE, 32'hFFFF_FFF4, 1'b0);
    expect_read(IRQ_ENABLE, 32'h4, "IRQ_ENABLE");
    repeat (3) @(negedge hclk);
    check(irq, "irq from OVERRUN");
    bus_write(IRQ_STATUS, 32'h4, 1'b0);
    repeat (3) @(negedge hclk);
    check(!irq, "irq clears with its status bit");
    expect_read(IRQ_STATUS, 32'h1, "W1C clears only the written bits");
    bus_write(IRQ_ENABLE, 32'hA, 1'b0);
    @(negedge clk);
    event_done = 1'b1;
    @(negedge clk);
    event_done = 1'b0;
    repeat (3) @(negedge hclk);
    check(irq, "irq from DONE");
    bus_write(IRQ_STATUS, 32'h8, 1'b0);

    // an event in the cycle of its own clear is kept
    hook_kind = HOOK_EVENT_PASS;
    hook_addr = IRQ_STATUS;
    hook_fired = 1'b0;
    hook_armed = 1'b1;
    bus_write(IRQ_STATUS, 32'h2, 1'b0);
    check(hook_fired, "event hook fired");
    expect_read(IRQ_STATUS, 32'h3, "PASS set in the cycle of its clear is kept");
    repeat (3) @(negedge hclk);
    check(irq, "irq from PASS");
    bus_write(IRQ_STATUS, 32'hF, 1'b0);
    bus_write(IRQ_ENABLE, 32'h0, 1'b0);
    repeat (3) @(negedge hclk);
    check(!irq, "irq low at the end");
  endtask

  task automatic test_freeze();
    int passes;
    $display("test: readable copy and freeze");
    bus_read(CORR_PASS, value, error);
    passes = int'(value[15:0]);
    bus_read(LAST_SUM, value, error);

    // copy at the end of a pass
    pass_start(10'd40);
    pass_done(pass_sums(1), 10'd40);
    passes++;
    expect_copy(passes, 1, 10'd40, "pass 1");

    // a pass that ends while frozen appears at the release
    expect_read(CORR_PASS, {6'd0, 10'd40, 16'(passes)}, "freeze");
    expect_read(STATUS, 32'h40, "STATUS frozen");
    pass_start(10'd48);
    pass_done(pass_sums(2), 10'd48);
    for (int k = 0; k < LAGS; k++) begin
      expect_read(CORR_SUM + 15'(4 * k), pass_sum(1, k), "frozen sums");
    end
    expect_read(STATUS, 32'h0, "released");
    passes++;
    expect_copy(passes, 2, 10'd48, "pass 2 at the release");

    // a release during a later pass waits for that pass to end
    expect_read(CORR_PASS, {6'd0, 10'd48, 16'(passes)}, "freeze again");
    pass_start(10'd56);
    pass_done(pass_sums(3), 10'd56);
    pass_start(10'd64);
    expect_read(LAST_SUM, pass_sum(2, LAGS - 1), "release during a pass");
    passes++;
    expect_read(CORR_PASS, {6'd0, 10'd48, 16'(passes - 1)}, "no partial copy during a pass");
    expect_read(LAST_SUM, pass_sum(2, LAGS - 1), "release");
    pass_done(pass_sums(4), 10'd64);
    passes++;
    expect_copy(passes, 4, 10'd64, "pass 4 after the release");

    // freeze in the cycle in which a pass ends
    hook_kind = HOOK_DONE;
    hook_addr = CORR_PASS;
    hook_fired = 1'b0;
    corr_sums = pass_sums(5);
    corr_pass_lag = 10'd72;
    hook_armed = 1'b1;
    expect_read(CORR_PASS, {6'd0, 10'd64, 16'(passes)}, "freeze with corr_done");
    check(hook_fired, "freeze hook fired");
    for (int k = 0; k < LAGS; k++) begin
      expect_read(CORR_SUM + 15'(4 * k), pass_sum(4, k), "frozen at corr_done");
    end
    passes++;
    expect_copy(passes, 5, 10'd72, "pass 5 at the release");

    // release in the cycle in which a pass ends
    expect_read(CORR_PASS, {6'd0, 10'd72, 16'(passes)}, "freeze count_before release with corr_done");
    hook_addr = LAST_SUM;
    hook_fired = 1'b0;
    corr_sums = pass_sums(6);
    corr_pass_lag = 10'd80;
    hook_armed = 1'b1;
    expect_read(LAST_SUM, pass_sum(5, LAGS - 1), "release with corr_done");
    check(hook_fired, "release hook fired");
    passes++;
    expect_copy(passes, 6, 10'd80, "pass 6 copied at the release");

    // the pass count wraps at 16 bits
    @(negedge clk);
    corr_sums = pass_sums(7);
    corr_pass_lag = 10'd88;
    repeat (65536 - passes + 3) begin
      corr_done_drive = 1'b1;
      @(negedge clk);
    end
    corr_done_drive = 1'b0;
    expect_copy(3, 7, 10'd88, "pass count wraps");
  endtask

  task automatic test_tables();
    $display("test: tone and twiddle tables");
    for (int i = 0; i < 256; i++) begin
      tone_memory[i] = {32'(i) * 32'h0101_0101, ~(32'(i) * 32'h0101_0101)};
      twiddle_memory[i] = 32'(i) * 32'h1001_0001;
    end

    // both words of an entry in one memory write
    count_before = tone_writes;
    bus_write(15'h0818, 32'hAAAA_0003, 1'b0);
    check(tone_writes == count_before && tone_memory[3][31:0] == ~(32'h0303_0303), "low word is held");
    expect_read(15'h0818, ~(32'h0303_0303), "low word read returns the memory");
    bus_write(15'h081C, 32'hBBBB_CCCC, 1'b0);
    check(tone_writes == count_before + 1 && tone_memory[3] == 64'hBBBB_CCCC_AAAA_0003, "high word writes the entry");
    expect_read(15'h0818, 32'hAAAA_0003, "tone low word");
    expect_read(15'h081C, 32'hBBBB_CCCC, "tone high word");

    // only a high word: the entry takes the last held low word
    bus_write(15'h0824, 32'h1234_5678, 1'b0);
    check(tone_memory[4] == 64'h1234_5678_AAAA_0003, "high word alone takes the held low word");

    // high then low
    bus_write(15'h0834, 32'h0D0D_0D0D, 1'b0);
    bus_write(15'h0830, 32'h0E0E_0E0E, 1'b0);
    check(tone_memory[6] == 64'h0D0D_0D0D_AAAA_0003, "high then low keeps the old low word");
    bus_write(15'h0834, 32'h0F0F_0F0F, 1'b0);
    check(tone_memory[6] == 64'h0F0F_0F0F_0E0E_0E0E, "the new low word waits for the next high word");
    check(tone_writes == count_before + 4, "one memory write for each high word");

    // the last entry, and a grant that is held off
    block_tone = 1'b1;
    fork
      expect_read(15'h0FFC, 32'hFFFF_FFFF, "tone entry 255 high word");
      begin
        clk_cycles(40);
        check(tt_bus_request, "tone request held until the grant");
        block_tone = 1'b0;
      end
    join

    // twiddle
    count_before = twiddle_writes;
    bus_write(15'h1000, 32'h7FFF_0000, 1'b0);
    bus_write(15'h13FC, 32'h0123_7FFF, 1'b0);
    check(twiddle_writes == count_before + 2 && twiddle_memory[0] == 32'h7FFF_0000 && twiddle_memory[255] == 32'h0123_7FFF,
          "twiddle writes");
    expect_read(15'h1000, 32'h7FFF_0000, "twiddle entry 0");
    expect_read(15'h13FC, 32'h0123_7FFF, "twiddle entry 255");
    for (int i = 0; i < 12; i++) begin
      automatic int entry = $urandom_range(1, 254);
      expect_read(15'h1000 + 15'(4 * entry), twiddle_memory[entry], "twiddle entry");
      entry = $urandom_range(0, 255);
      expect_read(15'h0800 + 15'(8 * entry) + 15'(4 * (i % 2)),
                  (i % 2 == 1) ? tone_memory[entry][63:32] : tone_memory[entry][31:0], "tone entry");
    end
  endtask

  function automatic logic [14:0] sample_address(input int set, input int channel, input int n);
    return 15'h4000 + 15'(set * 'h2000) + 15'(channel * 'h1000) + 15'(4 * n);
  endfunction

  task automatic test_data_window();
    int macro;
    $display("test: data window");
    for (int s = 0; s < 2; s++) begin
      for (int d = 0; d < 4; d++) begin
        for (int a = 0; a < 256; a++) begin
          data_memory[s][d][a] = {$urandom, $urandom};
        end
      end
    end

    // mapping of set, channel and sample to macro, address and lane
    for (int i = 0; i < 24; i++) begin
      automatic int s = $urandom_range(1);
      automatic int c = $urandom_range(1);
      automatic int n = (i < 4) ? (i * 341) : $urandom_range(1023);
      macro = c * 2 + (n / 2) % 2;
      expect_read(sample_address(s, c, n), data_memory[s][macro][n / 4][32 * (n % 2) +: 32],
                  $sformatf("set %0d channel %0d sample %0d", s, c, n));
    end

    // low word held, high word writes both
    count_before = data_writes;
    bus_write(sample_address(1, 0, 6), 32'h6666_6666, 1'b0);
    check(data_writes == count_before, "even sample is held");
    expect_read(sample_address(1, 0, 6), data_memory[1][1][1][31:0], "even sample read returns the memory");
    bus_write(sample_address(1, 0, 7), 32'h7777_7777, 1'b0);
    check(data_writes == count_before + 1 && data_memory[1][1][1] == 64'h7777_7777_6666_6666, "odd sample writes the word");
    expect_read(sample_address(1, 0, 6), 32'h6666_6666, "sample 6");
    expect_read(sample_address(1, 0, 7), 32'h7777_7777, "sample 7");
    bus_write(sample_address(0, 1, 1021), 32'h1021_1021, 1'b0);
    check(data_memory[0][2][255] == 64'h1021_1021_6666_6666, "odd sample alone takes the held even sample");
    bus_write(sample_address(0, 1, 1022), 32'h1022_1022, 1'b0);
    bus_write(sample_address(0, 1, 1023), 32'h1023_1023, 1'b0);
    check(data_memory[0][3][255] == 64'h1023_1023_1022_1022, "last word of the window");
    check(data_writes == count_before + 3, "one memory write for each odd sample");

    // closed while running or processing
    bus_write(CONTROL, 32'h0000_0001, 1'b0);
    count_before = data_writes;
    expect_error(1'b0, sample_address(0, 0, 2), 3'd2, "data read while running");
    expect_error(1'b1, sample_address(0, 0, 3), 3'd2, "data write while running");
    bus_write(CONTROL, 32'h0000_0000, 1'b0);
    @(negedge clk);
    proc_busy = 1'b1;
    expect_error(1'b1, sample_address(0, 0, 2), 3'd2, "data low write while processing");
    expect_error(1'b0, sample_address(1, 1, 5), 3'd2, "data read while processing");
    @(negedge clk);
    proc_busy = 1'b0;
    bus_write(sample_address(1, 1, 9), 32'h9999_9999, 1'b0);
    check(data_writes == count_before + 1 && data_memory[1][2][2] == 64'h9999_9999_1022_1022,
          "refused accesses left the memory and the held word alone");
  endtask

  // clk reset alone
  task automatic restore_settings();
    bus_write(PERIODS, 32'h0000_5A5A, 1'b0);
  endtask

  task automatic test_clk_reset_alone();
    $display("test: clk reset alone");
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(4);
    expect_error(1'b0, ID, 3'd2, "register read while clk is in reset");
    count_before = tone_writes;
    expect_error(1'b1, 15'h0844, 3'd2, "table write while clk is in reset");
    check(tone_writes == count_before, "nothing executed in reset");
    check(!irq && hreadyout, "bus slave keeps working");
    @(negedge clk);
    rst_n = 1'b1;
    wait_clk_reset_end();
    expect_read(PERIODS, 32'd31, "registers cleared by the clk reset");
    // the holding register is cleared as well
    bus_write(15'h0844, 32'h4444_4444, 1'b0);
    check(tone_memory[8] == 64'h4444_4444_0000_0000, "held low word is 0 after the clk reset");
  endtask

  // R4: rst_n falls at every point of a read handshake
  task automatic read_under_clk_reset(input logic [14:0] address, input logic [31:0] expected,
                                      input logic [31:0] reset_value, input real offset);
    logic [31:0] data;
    logic failed_read;
    fork
      bus_read(address, data, failed_read);
      begin
        @(posedge hclk iff (hsel && htrans == NONSEQ && hreadyout));
        #(offset);
        rst_n = 1'b0;
        clk_cycles(5);
        rst_n = 1'b1;
      end
    join
    if (failed_read) begin
      error_count++;
    end else if (data == expected) begin
      okay_count++;
    end else if (data == reset_value) begin
      reset_value_count++;
    end else begin
      check(1'b0, $sformatf("read 0x%04x under clk reset at %.2f ns gave 0x%08x with OKAY", address, offset, data));
    end
    wait_clk_reset_end();
  endtask

  task automatic test_read_sweep();
    $display("test: rst_n falling through a read handshake");
    twiddle_memory[77] = 32'h7777_0077;
    okay_count = 0;
    error_count = 0;
    reset_value_count = 0;
    for (int step = 0; step < 160; step++) begin
      read_under_clk_reset(15'h1000 + 15'(4 * 77), 32'h7777_0077, 32'h7777_0077, step * 0.25);
    end
    $display("  twiddle read: %0d OKAY, %0d ERROR", okay_count, error_count);
    check(okay_count > 0 && error_count > 0, "twiddle sweep crosses both outcomes");
    okay_count = 0;
    error_count = 0;
    reset_value_count = 0;
    for (int step = 0; step < 160; step++) begin
      restore_settings();
      read_under_clk_reset(PERIODS, 32'h0000_5A5A, 32'd31, step * 0.25);
    end
    $display("  register read: %0d OKAY, %0d OKAY after the reset, %0d ERROR", okay_count, reset_value_count, error_count);
    check(okay_count > 0 && error_count > 0, "register sweep crosses both outcomes");
  endtask

  // R4: a short rst_n pulse between transfers executes nothing again
  task automatic test_short_clk_reset();
    int requests;
    $display("test: short rst_n pulse between transfers");
    bus_write(CONTROL, 32'h0000_0001, 1'b0);
    bus_write(15'h0854, 32'h5555_5555, 1'b0);
    count_before = tone_writes;
    requests = request_count;
    for (int i = 0; i < 8; i++) begin
      #(0.3 + i * 0.45);
      rst_n = 1'b0;
      #2.0;
      rst_n = 1'b1;
      wait_clk_reset_end();
    end
    clk_cycles(30);
    check(tone_writes == count_before && request_count == requests, "no request executed again");
    check(!run, "RUN cleared by the pulse");
    expect_read(CONTROL, 32'd0, "CONTROL at its reset value");
  endtask

  // hclk reset alone in mid-transfer
  task automatic test_hclk_reset_sweep();
    logic [31:0] entry;
    int writes;
    int abandoned_written = 0;
    $display("test: hresetn falling through a write handshake");
    for (int step = 0; step < 48; step++) begin
      entry = 32'h1000_0000 + 32'(step);
      bus_write(15'h0860, 32'h0, 1'b0);
      bus_write(15'h0864, 32'h0, 1'b0);
      writes = tone_writes;
      fork
        bus_access(1'b1, 15'h0864, 3'd2, entry, ignored_data, ignored_error);
        begin
          @(posedge hclk iff (hsel && htrans == NONSEQ && hreadyout));
          #(step * 0.5);
          hresetn = 1'b0;
          master_abort = 1'b1;
          hsel = 1'b0;
          htrans = IDLE;
          repeat (4) @(negedge hclk);
          check(hreadyout && !hresp, "hreadyout high and OKAY in the hclk reset");
          repeat (2) @(negedge hclk);
          hresetn = 1'b1;
          master_abort = 1'b0;
        end
      join
      wait_hclk_reset_end();
      clk_cycles(40);
      // The master drops the data phase at the reset, so an abandoned write that still crossed
      // carries either its own data or the word left on hwdata, which is 0 here.
      check(tone_writes - writes <= 1, "an abandoned write executes at most once");
      bus_read(15'h0864, value, error);
      check(!error && (value == 32'h0 || value == entry), "entry after the hclk reset");
      if (value == entry) begin
        abandoned_written++;
      end
      bus_write(15'h0864, entry + 32'h100, 1'b0);
      expect_read(15'h0864, entry + 32'h100, "bridge pairs its toggles after the hclk reset");
    end
    $display("  %0d of 48 abandoned writes landed with their data", abandoned_written);
  endtask

  // hclk reset while the registers wait for a grant
  task automatic test_hclk_reset_abandoned();
    logic [31:0] data;
    logic failed_read;
    int requests;
    $display("test: hclk reset while the registers are busy");
    bus_write(PERIODS, 32'h0000_0E0E, 1'b0);
    block_twiddle = 1'b1;
    fork
      bus_read(15'h1010, ignored_data, ignored_error);
      begin
        wait (tw_bus_request);
        clk_cycles(5);
        hresetn = 1'b0;
        master_abort = 1'b1;
        hsel = 1'b0;
        htrans = IDLE;
        repeat (5) @(negedge hclk);
        hresetn = 1'b1;
        master_abort = 1'b0;
      end
    join
    wait_hclk_reset_end();
    requests = request_count;
    fork
      begin
        repeat (12) @(negedge hclk);
        check(request_count == requests, "new request waits for the abandoned one");
        block_twiddle = 1'b0;
      end
    join_none
    bus_read(PERIODS, data, failed_read);
    check(!failed_read && data == 32'h0000_0E0E, "read after an abandoned request");
    check(request_count == requests + 1, "one new request");
  endtask

  // transfer in the first hclk cycle after hresetn rises
  task automatic test_first_transfer();
    int held;
    $display("test: first transfer after hresetn rises");
    for (int i = 0; i < 4; i++) begin
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (5) @(negedge hclk);
      held = held_in_reset;
      fork
        begin
          @(negedge hclk);
          #(i * 0.5);
          hresetn = 1'b1;
        end
        bus_write(PERIODS, 32'h0000_0100 + 32'(i), 1'b0);
      join
      check(held_in_reset > held, "the transfer waited in reset");
      expect_read(PERIODS, 32'h0000_0100 + 32'(i), "first transfer executed");
    end
    // a refused transfer in the same place
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) @(negedge hclk);
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
      end
      expect_error(1'b0, PERIODS, 3'd1, "first transfer with a bad size");
    join
    expect_read(PERIODS, 32'h0000_0103, "PERIODS after the refused first transfer");
  endtask

  // first access after the clk reset ends
  task automatic test_access_after_clk_reset();
    int executed = 0;
    int refused = 0;
    logic write_error;
    $display("test: first access after the clk reset ends");
    for (int step = 0; step < 24; step++) begin
      @(negedge clk);
      rst_n = 1'b0;
      clk_cycles(5);
      fork
        begin
          #(step * 0.5);
          rst_n = 1'b1;
        end
        bus_access(1'b1, PERIODS, 3'd2, 32'h0000_0200 + 32'(step), ignored_data, write_error);
      join
      wait_clk_reset_end();
      bus_read(PERIODS, value, error);
      if (!write_error) begin
        executed++;
        check(value == 32'h0000_0200 + 32'(step), "an OKAY first access was executed");
      end else begin
        refused++;
        check(value == 32'd31, "a refused first access executed nothing");
      end
      check(!error, "read after the clk reset");
    end
    $display("  %0d executed, %0d refused", executed, refused);
    check(executed > 0 && refused > 0, "both outcomes seen");
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("FAIL watchdog");
    $finish;
  end

  initial begin
    $display("soria_ahb_slave_tb: bus slave and registers, LAGS = %0d", LAGS);
    repeat (8) @(negedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    wait_hclk_reset_end();
    wait_clk_reset_end();
    monitors_on = 1'b1;

    test_reset_values();
    test_idle_transfers();
    test_errors();
    test_pipelined();
    test_registers();
    test_settings();
    test_process();
    test_pending();
    test_interrupts();
    test_freeze();
    test_tables();
    test_data_window();
    test_clk_reset_alone();
    test_read_sweep();
    test_short_clk_reset();
    test_hclk_reset_sweep();
    test_hclk_reset_abandoned();
    test_first_transfer();
    test_access_after_clk_reset();

    clk_cycles(20);
    $display("soria_ahb_slave_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
