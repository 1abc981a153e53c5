// Registers and bus decode

module soria_registers #(
  parameter int LAGS = 6
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 request,
  input  logic                 request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [14:0]          request_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          request_wdata,
  output logic                 response,
  output logic [31:0]          response_rdata,
  output logic                 response_error,

  output logic                 run,
  output logic                 process_command,
  output logic                 process_set,
  input  logic                 settings_load,
  input  logic                 proc_load,
  output logic [63:0]          coef,
  output logic [15:0]          periods,
  output logic [8:0]           rotation,
  output logic [9:0]           proc_lag,
  output logic [4:0]           proc_shift,
  output logic [7:0]           proc_tones,

  input  logic                 corr_start,
  output logic                 corr_clear_request,
  output logic                 corr_preset_request,
  output logic [31:0]          corr_preset_value,
  input  logic [32*LAGS-1:0]   corr_sums,
  input  logic [9:0]           corr_pass_lag,
  input  logic                 corr_done,

  input  logic                 averaging,
  input  logic                 avg_set,
  input  logic                 proc_busy,
  input  logic                 proc_set,
  input  logic [31:0]          record_count,
  input  logic [31:0]          overrun_count,
  input  logic                 event_record,
  input  logic                 event_overrun,
  input  logic                 event_pass,
  input  logic                 event_done,
  output logic                 irq,

  output logic                 data_set,
  output logic [3:0]           data_ce,
  output logic [3:0]           data_we,
  output logic [31:0]          data_addr,
  output logic [255:0]         data_wdata,
  input  logic [255:0]         data_rdata,

  output logic                 tt_bus_request,
  output logic                 tt_bus_write,
  output logic [7:0]           tt_bus_addr,
  output logic [63:0]          tt_bus_wdata,
  input  logic                 tt_bus_grant,
  input  logic [63:0]          tt_rdata,

  output logic                 tw_bus_request,
  output logic                 tw_bus_write,
  output logic [7:0]           tw_bus_addr,
  output logic [31:0]          tw_bus_wdata,
  input  logic                 tw_bus_grant,
  input  logic [31:0]          tw_rdata
);

  localparam logic [31:0] IDENTITY = 32'h534D4401;
  localparam logic [5:0] LAST_SUM = 6'(16 + LAGS - 1);

  // decode the request
  logic [5:0] offset;
  logic       in_registers;
  logic       in_tones;
  logic       in_twiddle;
  logic       in_data;
  logic       high_word;
  logic       closed;
  logic       command;
  logic       refused;
  logic       accepted;
  logic       register_write;
  logic       register_read;
  logic       hold_low;
  logic       tone_access;
  logic       twiddle_access;
  logic       data_access;

  assign offset = request_addr[7:2];
  assign in_registers = (request_addr[14:8] == 7'd0);
  assign in_tones = (request_addr[14:11] == 4'b0001);
  assign in_twiddle = (request_addr[14:10] == 5'b00100);
  assign in_data = request_addr[14];
  assign high_word = request_addr[2];
  assign closed = run | proc_busy;
  assign command = request_wdata[1] | request_wdata[2];

  assign refused = ~(in_registers | in_tones | in_twiddle | in_data)
                 | (in_data & closed)
                 | (in_registers & request_write & (offset == 6'd1) & command & closed);

  assign accepted = request & ~refused;
  assign register_write = accepted & in_registers & request_write;
  assign register_read = accepted & in_registers & ~request_write;
  assign hold_low = accepted & request_write & ~high_word & (in_tones | in_data);
  assign tone_access = accepted & in_tones & ~hold_low;
  assign twiddle_access = accepted & in_twiddle;
  assign data_access = accepted & in_data & ~hold_low;

  // find the control write
  logic control_write;
  logic apply;

  assign control_write = register_write & (offset == 6'd1);
  assign apply = control_write & request_wdata[1];

  // write the control bits
  logic control_set;
  logic clear_pending;
  logic preset_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
      control_set <= 1'b0;
      process_command <= 1'b0;
    end else begin
      if (control_write) begin
        run <= request_wdata[0];
        control_set <= request_wdata[3];
      end
      process_command <= control_write & request_wdata[2];
    end
  end

  assign process_set = control_set;

  // keep the correlator requests until corr_start
  // A request written in the start cycle is set after the old one is taken, so it waits for
  // the next pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_pending <= 1'b0;
      preset_pending <= 1'b0;
    end else begin
      if (corr_start) begin
        clear_pending <= 1'b0;
        preset_pending <= 1'b0;
      end
      if (control_write & request_wdata[4]) begin
        clear_pending <= 1'b1;
      end
      if (control_write & request_wdata[5]) begin
        preset_pending <= 1'b1;
      end
    end
  end

  assign corr_clear_request = clear_pending & ~preset_pending;
  assign corr_preset_request = preset_pending;

  // write the shadow settings
  logic [15:0] shadow_periods;
  logic [8:0]  shadow_rotation;
  logic [63:0] shadow_coef;
  logic [9:0]  shadow_lag;
  logic [4:0]  shadow_shift;
  logic [7:0]  shadow_tones;

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_periods <= 16'd31;
      shadow_rotation <= 9'd0;
      shadow_coef <= 64'h0000_0000_0000_4000;
      shadow_lag <= 10'd0;
      shadow_shift <= 5'd0;
      shadow_tones <= 8'd255;
      corr_preset_value <= 32'd0;
    end else if (register_write) begin
      case (offset)
        6'd7: shadow_periods <= request_wdata[15:0];
        6'd8: shadow_rotation <= request_wdata[8:0];
        6'd9: shadow_coef[31:0] <= request_wdata;
        6'd10: shadow_coef[63:32] <= request_wdata;
        6'd11: begin
          shadow_lag <= request_wdata[9:0];
          shadow_shift <= (request_wdata[20:16] > 5'd24) ? 5'd24 : request_wdata[20:16];
        end
        6'd12: shadow_tones <= request_wdata[7:0];
        6'd13: corr_preset_value <= request_wdata;
        default: ;
      endcase
    end
  end

  // load the record settings
  logic [9:0] record_lag;
  logic [4:0] record_shift;
  logic [7:0] record_tones;

  always_ff @(posedge clk) begin
    if (rst) begin
      periods <= 16'd31;
      rotation <= 9'd0;
      coef <= 64'h0000_0000_0000_4000;
      record_lag <= 10'd0;
      record_shift <= 5'd0;
      record_tones <= 8'd255;
    end else if (settings_load | apply) begin
      periods <= shadow_periods;
      rotation <= shadow_rotation;
      coef <= shadow_coef;
      record_lag <= shadow_lag;
      record_shift <= shadow_shift;
      record_tones <= shadow_tones;
    end
  end

  // load the processing settings; with both loads in one cycle they take the old record settings
  always_ff @(posedge clk) begin
    if (rst) begin
      proc_lag <= 10'd0;
      proc_shift <= 5'd0;
      proc_tones <= 8'd255;
    end else if (proc_load) begin
      proc_lag <= record_lag;
      proc_shift <= record_shift;
      proc_tones <= record_tones;
    end
  end

  // collect the interrupt events
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_clear;

  assign irq_clear = (register_write & (offset == 6'd3)) ? request_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {event_done, event_overrun, event_pass, event_record};
      if (register_write & (offset == 6'd4)) begin
        irq_enable <= request_wdata[3:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // copy the correlator sums for reading
  // A pass that ends while the copy is frozen leaves it stale until the release. If the next
  // pass is already running at the release, the copy waits for that pass to end, because the
  // correlator's sums are partial during a pass.
  logic                freeze;
  logic                release_copy;
  logic                frozen;
  logic                stale;
  logic                passing;
  logic                copy;
  logic [15:0]         pass_count;
  logic [15:0]         pass_next;
  logic [15:0]         copy_pass;
  logic [9:0]          copy_lag;
  logic [32*LAGS-1:0]  copy_sums;

  assign freeze = register_read & (offset == 6'd14);
  assign release_copy = register_read & (offset == LAST_SUM);
  assign pass_next = pass_count + {15'd0, corr_done};
  assign copy = (corr_done | stale) & ((~frozen & ~freeze) | release_copy) & (corr_done | ~passing);

  always_ff @(posedge clk) begin
    if (rst) begin
      frozen <= 1'b0;
      stale <= 1'b0;
      passing <= 1'b0;
      pass_count <= 16'd0;
    end else begin
      if (freeze) begin
        frozen <= 1'b1;
      end else if (release_copy) begin
        frozen <= 1'b0;
      end
      stale <= (stale | corr_done) & ~copy;
      if (corr_start) begin
        passing <= 1'b1;
      end else if (corr_done) begin
        passing <= 1'b0;
      end
      pass_count <= pass_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pass <= 16'd0;
      copy_lag <= 10'd0;
      copy_sums <= '0;
    end else if (copy) begin
      copy_pass <= pass_next;
      copy_lag <= corr_pass_lag;
      copy_sums <= corr_sums;
    end
  end

  // select the register read value
  logic [31:0] register_value;

  always_comb begin
    case (offset)
      6'd0: register_value = IDENTITY;
      6'd1: register_value = {28'd0, control_set, 2'd0, run};
      6'd2: register_value = {25'd0, frozen, preset_pending, clear_pending, proc_set, avg_set, proc_busy, averaging};
      6'd3: register_value = {28'd0, irq_status};
      6'd4: register_value = {28'd0, irq_enable};
      6'd5: register_value = record_count;
      6'd6: register_value = overrun_count;
      6'd7: register_value = {16'd0, shadow_periods};
      6'd8: register_value = {23'd0, shadow_rotation};
      6'd9: register_value = shadow_coef[31:0];
      6'd10: register_value = shadow_coef[63:32];
      6'd11: register_value = {11'd0, shadow_shift, 6'd0, shadow_lag};
      6'd12: register_value = {24'd0, shadow_tones};
      6'd13: register_value = corr_preset_value;
      6'd14: register_value = {6'd0, copy_lag, copy_pass};
      6'd15: register_value = 32'(LAGS);
      default: register_value = 32'd0;
    endcase
    for (int k = 0; k < LAGS; k++) begin
      if (offset == 6'(16 + k)) begin
        register_value = copy_sums[32*k +: 32];
      end
    end
  end

  // hold the low words
  logic [31:0] tone_low;
  logic [31:0] data_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_low <= 32'd0;
      data_low <= 32'd0;
    end else if (hold_low) begin
      if (in_tones) begin
        tone_low <= request_wdata;
      end else begin
        data_low <= request_wdata;
      end
    end
  end

  // request the tables until granted
  logic tone_grant;
  logic twiddle_grant;

  assign tone_grant = tt_bus_request & tt_bus_grant;
  assign twiddle_grant = tw_bus_request & tw_bus_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      tt_bus_request <= 1'b0;
      tw_bus_request <= 1'b0;
    end else begin
      if (tone_access) begin
        tt_bus_request <= 1'b1;
      end else if (tt_bus_grant) begin
        tt_bus_request <= 1'b0;
      end
      if (twiddle_access) begin
        tw_bus_request <= 1'b1;
      end else if (tw_bus_grant) begin
        tw_bus_request <= 1'b0;
      end
    end
  end

  assign tt_bus_write = request_write;
  assign tt_bus_addr = request_addr[10:3];
  assign tt_bus_wdata = {request_wdata, tone_low};
  assign tw_bus_write = request_write;
  assign tw_bus_addr = request_addr[9:2];
  assign tw_bus_wdata = request_wdata;

  // address the data window
  // Sample n is at address bits 11:2. Its macro is channel * 2 + bank, with the bank at
  // address bit 3, its memory address is n / 4 and its lane is address bit 2.
  logic [1:0] data_macro;

  assign data_set = request_addr[13];
  assign data_macro = {request_addr[12], request_addr[3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      data_ce <= 4'd0;
      data_we <= 4'd0;
    end else begin
      data_ce <= data_access ? (4'd1 << data_macro) : 4'd0;
      data_we <= (data_access & request_write) ? (4'd1 << data_macro) : 4'd0;
    end
  end

  // drive zero to every macro that is not accessed, because the top level ORs the bundles
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      data_addr[8*d +: 8] = request_addr[11:4] & {8{data_ce[d]}};
      data_wdata[64*d +: 64] = {request_wdata, data_low} & {64{data_we[d]}};
    end
  end

  // wait two cycles for the memory read data
  logic       read_presented;
  logic [1:0] fetch;
  logic [31:0] memory_value;

  assign read_presented = ~request_write & (tone_grant | twiddle_grant | (|data_ce));

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch <= 2'd0;
    end else begin
      fetch <= {fetch[0], read_presented};
    end
  end

  always_comb begin
    if (in_tones) begin
      memory_value = high_word ? tt_rdata[63:32] : tt_rdata[31:0];
    end else if (in_twiddle) begin
      memory_value = tw_rdata;
    end else begin
      memory_value = data_rdata[64*data_macro + 32*high_word +: 32];
    end
  end

  // respond
  always_ff @(posedge clk) begin
    if (rst) begin
      response <= 1'b0;
    end else begin
      response <= (request & (refused | in_registers | hold_low | (data_access & request_write)))
                | (request_write & (tone_grant | twiddle_grant))
                | fetch[1];
    end
  end

  always_ff @(posedge clk) begin
    response_error <= request & refused;
    if (fetch[1]) begin
      response_rdata <= memory_value;
    end else if (request) begin
      response_rdata <= register_value;
    end
  end

endmodule
