// Twiddle multiplier

module soria_twiddle_multiplier (
  input  logic               clk,
  input  logic               unity,
  input  logic signed [32:0] difference_re,
  input  logic signed [32:0] difference_im,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [31:0] product_re,
  output logic signed [31:0] product_im
);

  // The output, four cycles after the inputs, is sat32(rhe(d (cosine - j sine) / 2^16)),
  // or sat32(rhe(d / 2)) with unity. For d = x + jy three exact products are enough:
  //   shared = cosine (x + y), first = x (cosine + sine), second = y (cosine - sine)
  //   real = shared - second = x cosine + y sine
  //   imag = shared - first  = y cosine - x sine
  // Each multiplicand is cut into bytes 0 to 2, unsigned, and a signed top slice from bit 24.

  // pre-add the operands
  logic signed [32:0] part_re;
  logic signed [32:0] part_im;
  logic signed [33:0] part_sum;
  logic signed [15:0] twiddle_cos;
  logic signed [16:0] twiddle_sum;
  logic signed [16:0] twiddle_difference;
  logic               unity_held;

  always_ff @(posedge clk) begin
    part_re <= difference_re;
    part_im <= difference_im;
    part_sum <= 34'(difference_re) + 34'(difference_im);
    twiddle_cos <= cosine;
    twiddle_sum <= 17'(cosine) + 17'(sine);
    twiddle_difference <= 17'(cosine) - 17'(sine);
    unity_held <= unity;
  end

  // multiply the slices
  // Unity takes each slice times 2^15 in place of its product, so that real = x 2^15 and
  // imag = y 2^15.
  logic signed [8:0]  byte_sum [3];
  logic signed [8:0]  byte_re [3];
  logic signed [8:0]  byte_im [3];
  logic signed [9:0]  top_sum;
  logic signed [8:0]  top_re;
  logic signed [8:0]  top_im;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      byte_sum[k] = {1'b0, part_sum[8*k +: 8]};
      byte_re[k] = {1'b0, part_re[8*k +: 8]};
      byte_im[k] = {1'b0, part_im[8*k +: 8]};
    end
    top_sum = part_sum[33:24];
    top_re = part_re[32:24];
    top_im = part_im[32:24];
  end

  logic signed [23:0] shared [3];
  logic signed [24:0] first [3];
  logic signed [24:0] second [3];
  logic signed [25:0] shared_top;
  logic signed [25:0] first_top;
  logic signed [25:0] second_top;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      shared[k] <= unity_held ? 24'(byte_sum[k] <<< 15) : 24'(byte_sum[k] * twiddle_cos);
      first[k] <= unity_held ? 25'(byte_re[k] <<< 15) : 25'(byte_re[k] * twiddle_sum);
      second[k] <= unity_held ? 25'(byte_im[k] <<< 15) : 25'(byte_im[k] * twiddle_difference);
    end
    shared_top <= unity_held ? 26'(top_sum <<< 15) : 26'(top_sum * twiddle_cos);
    first_top <= unity_held ? 26'(top_re <<< 15) : 26'(top_re * twiddle_sum);
    second_top <= unity_held ? 26'(top_im <<< 15) : 26'(top_im * twiddle_difference);
  end

  // sum the low and high halves
  // Slices 0 and 1 go into the low half and slices 2 and 3 into the high half, which
  // weighs 2^16.
  logic signed [25:0] real_slice [3];
  logic signed [25:0] imag_slice [3];
  logic signed [26:0] real_top;
  logic signed [26:0] imag_top;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      real_slice[k] = 26'(shared[k]) - 26'(second[k]);
      imag_slice[k] = 26'(shared[k]) - 26'(first[k]);
    end
    real_top = 27'(shared_top) - 27'(second_top);
    imag_top = 27'(shared_top) - 27'(first_top);
  end

  logic signed [33:0] real_low;
  logic signed [33:0] imag_low;
  logic signed [34:0] real_high;
  logic signed [34:0] imag_high;

  always_ff @(posedge clk) begin
    real_low <= 34'(real_slice[0]) + (34'(real_slice[1]) <<< 8);
    imag_low <= 34'(imag_slice[0]) + (34'(imag_slice[1]) <<< 8);
    real_high <= 35'(real_slice[2]) + (35'(real_top) <<< 8);
    imag_high <= 35'(imag_slice[2]) + (35'(imag_top) <<< 8);
  end

  // round half to even and saturate
  function automatic logic signed [31:0] round_saturate(
    input logic signed [33:0] low,
    input logic signed [34:0] high
  );
    logic               quotient_odd;
    logic               round_up;
    logic signed [34:0] total;
    quotient_odd = low[16] ^ high[0];
    round_up = low[15] & ((|low[14:0]) | quotient_odd);
    total = 35'($signed(low[33:16])) + high + 35'(round_up);
    if (total[34:31] == 4'b0000 || total[34:31] == 4'b1111) begin
      round_saturate = total[31:0];
    end else if (total[34]) begin
      round_saturate = 32'sh8000_0000;
    end else begin
      round_saturate = 32'sh7fff_ffff;
    end
  endfunction

  always_ff @(posedge clk) begin
    product_re <= round_saturate(real_low, real_high);
    product_im <= round_saturate(imag_low, imag_high);
  end

endmodule
