// soria-mdr correlator

module soria_correlator #(
  parameter int LAGS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  output logic                 done,
  input  logic [9:0]           lag_start,
  input  logic [4:0]           shift,
  input  logic                 clear_request,
  input  logic                 preset_request,
  input  logic [31:0]          preset_value,
  output logic [3:0]           mem_ce,
  output logic [31:0]          mem_addr,
  input  logic [255:0]         mem_rdata,
  output logic [32*LAGS-1:0]   sums,
  output logic [9:0]           pass_lag
);

  // Test pairs held in the window, enough for LAGS + 1 samples from either lane
  localparam int WINDOW = (LAGS + 1) / 2 + 1;

  // Shift right arithmetically and saturate to 8 bits
  function automatic logic [7:0] scale(input logic [31:0] value, input logic [4:0] amount);
    logic [31:0] shifted;
    shifted = $signed(value) >>> amount;
    if ((&shifted[31:7]) | ~(|shifted[31:7])) begin
      return shifted[7:0];
    end
    return {shifted[31], {7{~shifted[31]}}};
  endfunction

  // Add with saturation to 32 bits
  function automatic logic [31:0] accumulate(input logic [31:0] sum, input logic [16:0] addend);
    logic [32:0] total;
    total = {sum[31], sum} + {{16{addend[16]}}, addend};
    if (total[32] != total[31]) begin
      return {total[32], {31{~total[32]}}};
    end
    return total[31:0];
  endfunction

  // Pass settings
  logic       pass_seen;
  logic [4:0] shift_amount;
  logic       keep_sums;

  assign keep_sums = pass_seen & ~clear_request & ~preset_request & (lag_start == pass_lag);

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_seen <= 1'b0;
    end else if (start) begin
      pass_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass_lag <= lag_start;
      shift_amount <= shift;
    end
  end

  // Read issue
  // The reference position starts below zero, so the test window fills first.
  // A pass ends with the position at 512 and the test pair at 0, which leaves
  // both address fields at zero while the unit is idle.
  logic       reading;
  logic [9:0] position;
  logic [8:0] test_pair;
  logic       reference_read;
  logic       last_read;

  assign reference_read = reading & ~position[9];
  assign last_read = reference_read & (position[8:0] == 9'd511);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      position <= '0;
      test_pair <= '0;
    end else if (start) begin
      reading <= 1'b1;
      position <= 10'(1024 - (WINDOW - 1));
      test_pair <= lag_start[9:1];
    end else if (reading) begin
      reading <= ~last_read;
      position <= position + 10'd1;
      test_pair <= last_read ? 9'd0 : test_pair + 9'd1;
    end
  end

  assign mem_ce[0] = reference_read & ~position[0];
  assign mem_ce[1] = reference_read & position[0];
  assign mem_ce[2] = reading & ~test_pair[0];
  assign mem_ce[3] = reading & test_pair[0];
  assign mem_addr = {test_pair[8:1], test_pair[8:1], position[8:1], position[8:1]};

  // Read data capture
  logic [1:0]  reference_bank;
  logic [1:0]  test_bank;
  logic [63:0] reference_word;
  logic [63:0] test_word;

  always_ff @(posedge clk) begin
    reference_bank <= {reference_bank[0], position[0]};
    test_bank <= {test_bank[0], test_pair[0]};
  end

  always_ff @(posedge clk) begin
    reference_word <= reference_bank[1] ? mem_rdata[127:64] : mem_rdata[63:0];
    test_word <= test_bank[1] ? mem_rdata[255:192] : mem_rdata[191:128];
  end

  // Scaled samples and test window
  // Test data arrives in every cycle of the pass, so the window shifts
  // without an enable and holds pairs m + L/2 to m + L/2 + WINDOW - 1 when
  // reference pair m is scaled.
  logic [7:0]                reference_even;
  logic [7:0]                reference_odd;
  logic [2*WINDOW-1:0][7:0]  window;

  always_ff @(posedge clk) begin
    reference_even <= scale(reference_word[31:0], shift_amount);
    reference_odd <= scale(reference_word[63:32], shift_amount);
    window <= {scale(test_word[63:32], shift_amount), scale(test_word[31:0], shift_amount), window[2*WINDOW-1:2]};
  end

  // Products
  logic [LAGS:0][7:0]     aligned;
  logic [LAGS-1:0][15:0]  product_even;
  logic [LAGS-1:0][15:0]  product_odd;

  always_comb begin
    for (int j = 0; j <= LAGS; j++) begin
      aligned[j] = pass_lag[0] ? window[j+1] : window[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++) begin
      product_even[k] <= $signed(reference_even) * $signed(aligned[k]);
      product_odd[k] <= $signed(reference_odd) * $signed(aligned[k+1]);
    end
  end

  // Pair sums
  logic [LAGS-1:0][16:0] pair_sum;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++) begin
      pair_sum[k] <= $signed(product_even[k]) + $signed(product_odd[k]);
    end
  end

  // Stage valids, from the reference read to the accumulate
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      done <= 1'b0;
    end else begin
      valid <= {valid[4:0], reference_read};
      done <= valid[5] & ~valid[4];
    end
  end

  // Sums
  logic [LAGS-1:0][31:0] sum;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++) begin
      if (start) begin
        if (preset_request) begin
          sum[k] <= preset_value;
        end else if (~keep_sums) begin
          sum[k] <= '0;
        end
      end else if (valid[5]) begin
        sum[k] <= accumulate(sum[k], pair_sum[k]);
      end
    end
  end

  assign sums = sum;

endmodule
