// Sample aligner

module soria_aligner (
  input  logic        clk,
  input  logic        rst,
  input  logic        adc_valid,
  input  logic [63:0] adc_data,
  input  logic [63:0] coef,
  output logic        in_valid,
  output logic        avg_valid,
  output logic [63:0] avg_data,
  output logic        aln_valid,
  output logic [63:0] aln_data
);

  // input register at the west pins
  logic        stage1_valid;
  logic [63:0] stage1_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= adc_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_data <= adc_data;
  end

  assign in_valid = stage1_valid;

  // test history x[n-1] to x[n-3], advanced by valid words only
  logic signed [15:0] history1;
  logic signed [15:0] history2;
  logic signed [15:0] history3;

  always_ff @(posedge clk) begin
    if (rst) begin
      history1 <= '0;
      history2 <= '0;
      history3 <= '0;
    end else if (stage1_valid) begin
      history1 <= stage1_data[63:48];
      history2 <= stage1_data[47:32];
      history3 <= history1;
    end
  end

  // tap samples and coefficients, products 0 to 3 for sample n and 4 to 7 for n+1
  logic signed [15:0] tap_sample [8];
  logic signed [15:0] tap_coef [8];

  assign tap_sample[0] = stage1_data[47:32];
  assign tap_sample[1] = history1;
  assign tap_sample[2] = history2;
  assign tap_sample[3] = history3;
  assign tap_sample[4] = stage1_data[63:48];
  assign tap_sample[5] = stage1_data[47:32];
  assign tap_sample[6] = history1;
  assign tap_sample[7] = history2;

  for (genvar tap = 0; tap < 8; tap++) begin : coefficients
    assign tap_coef[tap] = coef[16 * (tap % 4) +: 16];
  end

  // multiplier stage 2: split each sample into a signed upper and an unsigned lower byte
  logic signed [23:0] stage2_upper [8];
  logic signed [23:0] stage2_lower [8];
  logic [31:0]        stage2_reference;
  logic               stage2_valid;

  for (genvar tap = 0; tap < 8; tap++) begin : partial_products
    logic signed [7:0] upper_byte;
    logic signed [8:0] lower_byte;

    assign upper_byte = tap_sample[tap][15:8];
    assign lower_byte = {1'b0, tap_sample[tap][7:0]};

    always_ff @(posedge clk) begin
      stage2_upper[tap] <= tap_coef[tap] * upper_byte;
      stage2_lower[tap] <= tap_coef[tap] * lower_byte;
    end
  end

  always_ff @(posedge clk) begin
    stage2_reference <= stage1_data[31:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  // multiplier stage 3: complete products
  logic signed [31:0] stage3_product [8];
  logic [31:0]        stage3_reference;
  logic               stage3_valid;

  for (genvar tap = 0; tap < 8; tap++) begin : products
    logic signed [31:0] upper_shifted;

    assign upper_shifted = {stage2_upper[tap], 8'd0};

    always_ff @(posedge clk) begin
      stage3_product[tap] <= upper_shifted + 32'(stage2_lower[tap]);
    end
  end

  always_ff @(posedge clk) begin
    stage3_reference <= stage2_reference;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  // stage 4: sum the four products of each output sample; bits 12:0 never reach the rounding
  logic signed [20:0] stage4_sum [2];
  logic [31:0]        stage4_reference;
  logic               stage4_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : sums
    logic signed [33:0] sum;

    assign sum = 34'(stage3_product[4 * lane]) + 34'(stage3_product[4 * lane + 1])
               + 34'(stage3_product[4 * lane + 2]) + 34'(stage3_product[4 * lane + 3]);

    always_ff @(posedge clk) begin
      stage4_sum[lane] <= 21'(sum >>> 13);
    end
  end

  always_ff @(posedge clk) begin
    stage4_reference <= stage3_reference;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  // stage 5: round half up by 14 bits and saturate to 16 bits
  logic [15:0] filtered [2];
  logic [63:0] stage5_data;
  logic        stage5_valid;

  for (genvar lane = 0; lane < 2; lane++) begin : rounding
    logic signed [20:0] rounded;

    assign rounded = (stage4_sum[lane] + 21'sd1) >>> 1;

    assign filtered[lane] = (rounded > 21'sd32767) ? 16'h7fff
                          : (rounded < -21'sd32768) ? 16'h8000
                          : rounded[15:0];
  end

  always_ff @(posedge clk) begin
    stage5_data <= {filtered[1], filtered[0], stage4_reference};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  assign avg_valid = stage5_valid;
  assign avg_data = stage5_data;

  // repeater register in the middle of the die
  logic [63:0] repeat_data;
  logic        repeat_valid;

  always_ff @(posedge clk) begin
    repeat_data <= stage5_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      repeat_valid <= 1'b0;
    end else begin
      repeat_valid <= stage5_valid;
    end
  end

  // output register at the east pins
  logic [63:0] out_data;
  logic        out_valid;

  always_ff @(posedge clk) begin
    out_data <= repeat_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= repeat_valid;
    end
  end

  assign aln_valid = out_valid;
  assign aln_data = out_data;

endmodule
