// soria-mdr tone unit

module soria_tone (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         done,
  input  logic [7:0]   tones,
  input  logic [31:0]  record_number,
  output logic [3:0]   mem_ce,
  output logic [31:0]  mem_addr,
  input  logic [255:0] mem_rdata,
  output logic         tt_ce,
  output logic [7:0]   tt_addr,
  input  logic [63:0]  tt_rdata,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         res_ready
);

  // Reverse the ten bits of a bin
  function automatic logic [9:0] reverse(input logic [9:0] value);
    for (int n = 0; n < 10; n++) begin
      reverse[n] = value[9-n];
    end
  endfunction

  // Pick one lane of one data macro
  function automatic logic [31:0] lane_value(input logic [255:0] words, input logic test,
                                             input logic bank, input logic lane);
    return words[{test, bank, lane, 5'd0} +: 32];
  endfunction

  // Halve with rounding half to even and saturate to 32 bits
  function automatic logic [31:0] halve(input logic [32:0] total);
    logic [32:0] rounded;
    rounded = {total[32], total[32:1]} + {32'd0, total[0] & total[1]};
    if (rounded[32] != rounded[31]) begin
      return {rounded[32], {31{~rounded[32]}}};
    end
    return rounded[31:0];
  endfunction

  // Saturate to 32 bits
  function automatic logic [31:0] saturate(input logic [35:0] value);
    if ((&value[35:31]) | ~(|value[35:31])) begin
      return value[31:0];
    end
    return {value[35], {31{~value[35]}}};
  endfunction

  // Sequence
  // Each tone moves through five slots of four steps. A step is a cycle in
  // which the result buffer has room, and every register below that is not a
  // read capture moves only on a step. Each phase does the same work for
  // every tone. Phase 1 reads the tone table in slot 0 and the spectrum in
  // slot 1, and the four beats leave in phases 0 to 3 of slot 4.
  logic [1:0] phase;
  logic [4:0] slot_valid;
  logic [7:0] fetch_tone;
  logic       held_valid;
  logic       advance;
  logic       slot_step;

  assign advance = (|slot_valid) & ~held_valid;
  assign slot_step = advance & (phase == 2'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (start) begin
      slot_valid <= 5'b00001;
    end else if (advance & (phase == 2'd3)) begin
      slot_valid <= {slot_valid[3:0], slot_valid[0] & (fetch_tone != tones)};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= 2'd1;
      fetch_tone <= '0;
    end else if (advance) begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        fetch_tone <= fetch_tone + 8'd1;
      end
    end
  end

  // Tone table read
  logic       table_issue;
  logic [1:0] table_pending;

  assign table_issue = slot_step & slot_valid[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      tt_ce <= 1'b0;
      tt_addr <= '0;
      table_pending <= '0;
    end else begin
      tt_ce <= table_issue;
      tt_addr <= table_issue ? fetch_tone : 8'd0;
      table_pending <= {table_pending[0], tt_ce};
    end
  end

  // Table entry, kept until the next table read returns
  logic [9:0]  entry_bin;
  logic [31:0] entry_gain;

  always_ff @(posedge clk) begin
    if (table_pending[1]) begin
      entry_bin <= tt_rdata[9:0];
      entry_gain <= tt_rdata[63:32];
    end
  end

  // Spectrum read
  // X[k] and X[-k] lie in different banks unless they share one word, which
  // happens for k = 0, 256, 512 and 768, so one read of each bank does.
  logic       data_issue;
  logic [9:0] location_a;
  logic [9:0] location_b;
  logic [1:0] bank_read;
  logic [1:0][7:0] bank_address;
  logic [1:0] data_pending;
  logic       a_bank;
  logic       a_lane;
  logic       b_bank;
  logic       b_lane;

  assign data_issue = slot_step & slot_valid[1];
  assign location_a = reverse(entry_bin);
  assign location_b = reverse(10'd0 - entry_bin);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_read <= '0;
      bank_address <= '0;
      data_pending <= '0;
    end else begin
      bank_read[0] <= data_issue & ~(location_a[1] & location_b[1]);
      bank_read[1] <= data_issue & (location_a[1] | location_b[1]);
      bank_address[0] <= data_issue ? (location_a[1] ? location_b[9:2] : location_a[9:2]) : 8'd0;
      bank_address[1] <= data_issue ? (location_a[1] ? location_a[9:2] : location_b[9:2]) : 8'd0;
      data_pending <= {data_pending[0], |bank_read};
    end
  end

  always_ff @(posedge clk) begin
    if (data_issue) begin
      a_bank <= location_a[1];
      a_lane <= location_a[0];
      b_bank <= location_b[1];
      b_lane <= location_b[0];
    end
  end

  assign mem_ce = {bank_read, bank_read};
  assign mem_addr = {bank_address, bank_address};

  // Spectrum values, kept until the next spectrum read returns
  logic [31:0] a_re;
  logic [31:0] a_im;
  logic [31:0] b_re;
  logic [31:0] b_im;

  always_ff @(posedge clk) begin
    if (data_pending[1]) begin
      a_re <= lane_value(mem_rdata, 1'b0, a_bank, a_lane);
      a_im <= lane_value(mem_rdata, 1'b1, a_bank, a_lane);
      b_re <= lane_value(mem_rdata, 1'b0, b_bank, b_lane);
      b_im <= lane_value(mem_rdata, 1'b1, b_bank, b_lane);
    end
  end

  // Tone registers, moved in phase 1
  logic [9:0]  tone_bin;
  logic [31:0] tone_gain;
  logic [9:0]  separated_bin;
  logic [31:0] gain;
  logic [32:0] reference_re_sum;
  logic [32:0] reference_im_sum;
  logic [32:0] test_re_sum;
  logic [32:0] test_im_sum;
  logic [9:0]  result_bin;

  always_ff @(posedge clk) begin
    if (slot_step) begin
      tone_bin <= entry_bin;
      tone_gain <= entry_gain;

      separated_bin <= tone_bin;
      gain <= tone_gain;
      reference_re_sum <= {a_re[31], a_re} + {b_re[31], b_re};
      reference_im_sum <= {a_im[31], a_im} - {b_im[31], b_im};
      test_re_sum <= {a_im[31], a_im} + {b_im[31], b_im};
      test_im_sum <= {b_re[31], b_re} - {a_re[31], a_re};

      result_bin <= separated_bin;
    end
  end

  // Separated bins, moved in phase 2
  logic [31:0] reference_re;
  logic [31:0] reference_im;
  logic [31:0] test_re;
  logic [31:0] test_im;
  logic [63:0] result_reference;
  logic [63:0] result_test;

  always_ff @(posedge clk) begin
    if (advance & (phase == 2'd2)) begin
      reference_re <= halve(reference_re_sum);
      reference_im <= halve(reference_im_sum);
      test_re <= halve(test_re_sum);
      test_im <= halve(test_im_sum);

      result_reference <= {reference_im, reference_re};
      result_test <= {test_im, test_re};
    end
  end

  // Gain products
  // One 32 x 16 product per step, in the order Rre*Gre, Rim*Gim, Rim*Gre,
  // Rre*Gim from phase 3. The factors are loaded one step ahead, the first
  // one straight from the rounding, and each product is split into four
  // 16 x 8 products.
  logic [31:0] factor;
  logic [15:0] gain_factor;
  logic [23:0] low_low;
  logic [23:0] low_high;
  logic [23:0] high_low;
  logic [23:0] high_high;
  logic [31:0] low_part;
  logic [31:0] high_part;
  logic [47:0] product;

  always_ff @(posedge clk) begin
    if (advance) begin
      case (phase)
        2'd2: factor <= halve(reference_re_sum);
        2'd1: factor <= reference_re;
        default: factor <= reference_im;
      endcase
      gain_factor <= phase[0] ? gain[31:16] : gain[15:0];

      low_low <= factor[15:0] * gain_factor[7:0];
      low_high <= $signed({1'b0, factor[15:0]}) * $signed(gain_factor[15:8]);
      high_low <= $signed(factor[31:16]) * $signed({1'b0, gain_factor[7:0]});
      high_high <= $signed(factor[31:16]) * $signed(gain_factor[15:8]);

      low_part <= {8'd0, low_low} + {low_high, 8'd0};
      high_part <= {high_high, 8'd0} + {{8{high_low[23]}}, high_low};

      product <= {high_part, 16'd0} + {{16{low_part[31]}}, low_part};
    end
  end

  // Residual
  // The pair sum S keeps bit 13 for the rounding, because
  // (S + 2^13) >> 14 = S[48:14] + S[13], and the subtraction from T takes
  // ~S[13] as its carry in.
  logic        subtract;
  logic [48:0] pair_sum;
  logic [47:0] partial;
  logic [35:0] gain_sum;
  logic [31:0] test_part;
  logic [31:0] residual;
  logic [31:0] residual_re;
  logic [31:0] residual_im;

  assign subtract = phase[1];
  assign pair_sum = {partial[47], partial} + ({product[47], product} ^ {49{subtract}}) + {48'd0, subtract};
  assign test_part = phase[1] ? result_test[63:32] : result_test[31:0];
  assign residual = saturate({{4{test_part[31]}}, test_part} + ~{gain_sum[35], gain_sum[35:1]} + {35'd0, ~gain_sum[0]});

  always_ff @(posedge clk) begin
    if (advance) begin
      if (~phase[0]) begin
        partial <= product;
      end
      if (phase[0]) begin
        gain_sum <= 36'(pair_sum >> 13);
      end
      if (phase == 2'd0) begin
        residual_re <= residual;
      end
      if (phase == 2'd2) begin
        residual_im <= residual;
      end
    end
  end

  // Result beats
  logic [7:0]  beat_tone;
  logic [63:0] beat;

  assign beat_tone = fetch_tone - 8'd4;

  always_comb begin
    case (phase)
      2'd0: beat = {record_number, 14'd0, result_bin, beat_tone};
      2'd1: beat = result_reference;
      2'd2: beat = result_test;
      default: beat = {residual_im, residual_re};
    endcase
  end

  // Result buffer
  // The head is res_data and the second entry takes a beat that arrives
  // while the head is held. Steps stop while the second entry is full, so
  // res_ready reaches registers only.
  logic        push;
  logic        pop;
  logic [63:0] held_beat;

  assign push = advance & slot_valid[4];
  assign pop = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      held_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      res_valid <= held_valid | push | (res_valid & ~pop);
      held_valid <= ~pop & (held_valid | (push & res_valid));
      done <= ~(|slot_valid) & pop & ~held_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop | ~res_valid) begin
      res_data <= held_valid ? held_beat : beat;
    end
    if (~held_valid) begin
      held_beat <= beat;
    end
  end

endmodule
