// Twiddle multiplier unit testbench

`timescale 1ns / 1ps

module soria_twiddle_multiplier_tb;

  localparam int VECTORS = 200000;
  localparam int LATENCY = 4;

  logic               clk = 1'b0;
  logic               unity;
  logic signed [32:0] difference_re;
  logic signed [32:0] difference_im;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;

  always #0.5 clk = ~clk;

  soria_twiddle_multiplier dut (
    .clk           (clk),
    .unity         (unity),
    .difference_re (difference_re),
    .difference_im (difference_im),
    .cosine        (cosine),
    .sine          (sine),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  // Round half to even after a right shift, then saturate to 32 bits
  function automatic longint rhe_saturate(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    if (quotient > 64'sd2147483647) begin
      return 64'sd2147483647;
    end
    if (quotient < -64'sd2147483648) begin
      return -64'sd2147483648;
    end
    return quotient;
  endfunction

  function automatic logic signed [32:0] difference_value();
    case ($urandom_range(9))
      0: return 33'sh0_ffff_ffff;
      1: return -33'sh0_ffff_ffff;
      2: return 33'sd0;
      3: return 33'(signed'($urandom_range(65535)) - 32768);
      default: return 33'(longint'(signed'($urandom)) + longint'(signed'($urandom)));
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_value();
    case ($urandom_range(7))
      0: return -16'sd32768;
      1: return 16'sd32767;
      2: return 16'sd0;
      default: return 16'($urandom);
    endcase
  endfunction

  longint expect_re [$];
  longint expect_im [$];
  int     errors;
  int     checked;

  initial begin
    errors = 0;
    checked = 0;
    for (int n = 0; n < VECTORS + LATENCY; n++) begin
      @(negedge clk);

      // compare the result of the inputs of LATENCY cycles ago
      if (n >= LATENCY) begin
        longint want_re;
        longint want_im;
        want_re = expect_re.pop_front();
        want_im = expect_im.pop_front();
        checked++;
        if (longint'(product_re) != want_re || longint'(product_im) != want_im) begin
          errors++;
          if (errors <= 10) begin
            $display("vector %0d: %0d %0d, expected %0d %0d", n - LATENCY, product_re, product_im, want_re, want_im);
          end
        end
      end

      unity = ($urandom_range(7) == 0);
      difference_re = difference_value();
      difference_im = difference_value();
      cosine = twiddle_value();
      sine = twiddle_value();
      if (unity) begin
        expect_re.push_back(rhe_saturate(longint'(difference_re), 1));
        expect_im.push_back(rhe_saturate(longint'(difference_im), 1));
      end else begin
        expect_re.push_back(rhe_saturate(longint'(difference_re) * cosine + longint'(difference_im) * sine, 16));
        expect_im.push_back(rhe_saturate(longint'(difference_im) * cosine - longint'(difference_re) * sine, 16));
      end
      if (n % 50000 == 0) begin
        $display("%0d vectors", n);
      end
    end
    $display("%0d passed, %0d failed", checked - errors, errors);
    if (errors != 0) begin
      $fatal(1, "twiddle multiplier testbench failed");
    end
    $finish;
  end

endmodule
