// Transform

module soria_transform (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         done,
  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [31:0]  mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata,
  output logic         tw_ce,
  output logic [7:0]   tw_addr,
  input  logic [31:0]  tw_rdata,
  input  logic         tw_bus_request
);

  // Each stage issues 128 groups of four slots, one read per cycle. Slot j reads bank
  // j mod 2, so bank 0 reads on even cycles and bank 1 on odd ones, and the slot's word is
  // written back in place eleven cycles after its read. Every pause in the issue is even:
  // two cycles for a twiddle bus access and twelve to drain a stage.
  localparam logic [3:0] LAST_STAGE = 4'd9;
  localparam logic [3:0] DRAIN = 4'd12;

  // issue slots and count the stages
  logic       active;
  logic [3:0] stage;
  logic [8:0] count;
  logic [3:0] hold;
  logic       issue_open;
  logic       gap;
  logic       issue;
  logic       stage_end;

  // A bus request that finds tw_ce high at the end of a group gets a gap in which tw_ce is
  // low. Gaps never fall inside a group, because the datapath taps below are fixed in time.
  assign issue_open = active & (hold == 4'd0);
  assign gap = issue_open & (count[1:0] == 2'd0) & tw_bus_request & tw_ce;
  assign issue = issue_open & ~gap;

  // A gap never comes before the first group of a stage, where tw_ce is still low, so a
  // hold that ends with the count at 0 is the end of a drain.
  assign stage_end = active & (hold == 4'd1) & (count == 9'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      stage <= 4'd0;
      count <= 9'd0;
      hold <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= stage_end & (stage == LAST_STAGE);

      if (start) begin
        active <= 1'b1;
        stage <= 4'd0;
      end else if (stage_end) begin
        if (stage == LAST_STAGE) begin
          active <= 1'b0;
        end else begin
          stage <= stage + 4'd1;
        end
      end

      if (issue) begin
        count <= count + 9'd1;
      end

      if (gap) begin
        hold <= 4'd1;
      end else if (issue && count == 9'd511) begin
        hold <= DRAIN;
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end
    end
  end

  // place the slot words
  // For spans of 4 and more, slots 0 and 1 read words a and slots 2 and 3 words a + span/4
  // of the same banks. Spans 2 and 1 read consecutive words.
  logic       span_wide;
  logic       span_two;
  logic [2:0] position;

  assign span_wide = stage < 4'd8;
  assign span_two = stage == 4'd8;
  assign position = span_wide ? 3'(4'd7 - stage) : 3'd0;

  function automatic logic [7:0] word_address(
    input logic [6:0] group,
    input logic       second,
    input logic [2:0] insert
  );
    logic [7:0] at;
    logic [7:0] below;
    at = 8'd1 << insert;
    below = at - 8'd1;
    word_address = ({1'b0, group} & below) | ({group, 1'b0} & ~(below | at)) | (second ? at : 8'd0);
  endfunction

  // find the twiddle of the next issue
  // e = (butterfly << stage) mod 512. Entries 1 to 255 serve e and e + 256, and e = 0 or
  // 256 is applied without the table.
  logic [8:0] exponent;
  logic       unity;
  logic [7:0] read_address;

  assign exponent = 9'(count << stage);
  assign unity = exponent[7:0] == 8'd0;
  assign read_address = word_address(count[8:2], count[1], position);

  // carry the tags behind each issue
  logic        issue_valid;
  logic [1:0]  issue_slot;
  logic        issue_rotate;
  logic        issue_unity;
  logic [10:1] line_valid;
  logic [1:0]  line_slot [1:4];
  logic [5:1]  line_rotate;
  logic [6:1]  line_unity;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      line_valid <= '0;
    end else begin
      issue_valid <= issue;
      line_valid <= {line_valid[9:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= count[1:0];
    issue_rotate <= exponent[8];
    issue_unity <= unity;
    line_slot[1] <= issue_slot;
    for (int k = 2; k <= 4; k++) begin
      line_slot[k] <= line_slot[k-1];
    end
    line_rotate <= {line_rotate[4:1], issue_rotate};
    line_unity <= {line_unity[5:1], issue_unity};
  end

  // shift the read words
  // A word is {lane 1, lane 0} and a lane {imaginary, real}. Word k of the line was read
  // k + 3 cycles ago. Only lane 1 of the fifth word is used.
  logic         arriving_bank;
  logic [63:0]  ref_word;
  logic [63:0]  test_word;
  logic [127:0] word_line [4];
  logic [63:0]  word_last;

  assign arriving_bank = line_slot[2][0];
  assign ref_word = arriving_bank ? mem_rdata[127:64] : mem_rdata[63:0];
  assign test_word = arriving_bank ? mem_rdata[255:192] : mem_rdata[191:128];

  always_ff @(posedge clk) begin
    word_line[0] <= {test_word[63:32], ref_word[63:32], test_word[31:0], ref_word[31:0]};
    for (int k = 1; k < 4; k++) begin
      word_line[k] <= word_line[k-1];
    end
    word_last <= word_line[3][127:64];
  end

  // delay the twiddle to the multiplier
  logic [31:0] twiddle_line [4];

  always_ff @(posedge clk) begin
    twiddle_line[0] <= tw_rdata;
    for (int k = 1; k < 4; k++) begin
      twiddle_line[k] <= twiddle_line[k-1];
    end
  end

  // select the butterfly operands
  // Butterfly j of a group runs five cycles after slot j was read. Spans of 4 and more pair
  // slot j/2 with slot j/2 + 2, span 2 pairs slots 0 and 1 then 2 and 3, and span 1 pairs
  // the two lanes of one word. The selects are decoded a cycle early.
  logic [1:0]  next_butterfly;
  logic [1:0]  select_a;
  logic [1:0]  select_b;
  logic [63:0] operand_a;
  logic [63:0] operand_b;

  assign next_butterfly = line_slot[4];

  always_ff @(posedge clk) begin
    if (span_wide) begin
      select_a <= next_butterfly;
      select_b <= next_butterfly;
    end else if (span_two) begin
      select_a <= {1'b0, next_butterfly[0]};
      select_b <= {1'b1, next_butterfly[0]};
    end else begin
      select_a <= 2'd0;
      select_b <= 2'd3;
    end
  end

  always_comb begin
    case (select_a)
      2'd0: operand_a = word_line[2][63:0];
      2'd1: operand_a = word_line[3][127:64];
      2'd2: operand_a = word_line[3][63:0];
      default: operand_a = word_last;
    endcase

    case (select_b)
      2'd0: operand_b = word_line[0][63:0];
      2'd1: operand_b = word_line[1][127:64];
      2'd2: operand_b = word_line[1][63:0];
      default: operand_b = word_line[2][127:64];
    endcase
  end

  // round the upper output
  // rhe((a + b) / 2) is (a + b + 1) >> 1 when the sum ends in binary 11, and it always fits
  // 32 bits, so it needs no saturation.
  function automatic logic [31:0] upper_half(input logic [31:0] a, input logic [31:0] b);
    logic [1:0]  low;
    logic        round;
    logic [33:0] total;
    low = a[1:0] + b[1:0];
    round = low[0] & low[1];
    total = {a[31], a, round} + {b[31], b, round};
    upper_half = 32'(total >> 2);
  endfunction

  // form the lower difference
  // For e of 256 and more the difference is turned by -j before the multiply, which leaves
  // the table's first quarter to serve both quarters.
  logic                rotate;
  logic signed [31:0]  minuend_re;
  logic signed [31:0]  subtrahend_re;
  logic signed [31:0]  minuend_im;
  logic signed [31:0]  subtrahend_im;
  logic signed [32:0]  difference_re;
  logic signed [32:0]  difference_im;
  logic [63:0]         upper_line [5];

  assign rotate = line_rotate[5];
  assign minuend_re = rotate ? operand_a[63:32] : operand_a[31:0];
  assign subtrahend_re = rotate ? operand_b[63:32] : operand_b[31:0];
  assign minuend_im = rotate ? operand_b[31:0] : operand_a[63:32];
  assign subtrahend_im = rotate ? operand_a[31:0] : operand_b[63:32];

  always_ff @(posedge clk) begin
    upper_line[0] <= {upper_half(operand_a[63:32], operand_b[63:32]),
                      upper_half(operand_a[31:0], operand_b[31:0])};
    for (int k = 1; k < 5; k++) begin
      upper_line[k] <= upper_line[k-1];
    end
    difference_re <= 33'(minuend_re) - 33'(subtrahend_re);
    difference_im <= 33'(minuend_im) - 33'(subtrahend_im);
  end

  // multiply by the twiddle
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic [63:0]        lower_line [3];

  soria_twiddle_multiplier u_multiplier (
    .clk           (clk),
    .unity         (line_unity[6]),
    .difference_re (difference_re),
    .difference_im (difference_im),
    .cosine        (twiddle_line[3][15:0]),
    .sine          (twiddle_line[3][31:16]),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  assign lower_line[0] = {product_im, product_re};

  always_ff @(posedge clk) begin
    lower_line[1] <= lower_line[0];
    lower_line[2] <= lower_line[1];
  end

  // assemble the write-back
  // The write of slot x is prepared ten cycles after its read, from the upper values of
  // butterflies 4 + x - k in upper_line[k] and the lower values of butterflies x - k in
  // lower_line[k]. Spans of 4 and more write the two upper words and then the two lower
  // words, span 2 alternates upper and lower words, and span 1 puts the upper value in
  // lane 0 and the lower in lane 1.
  logic        write;
  logic [8:0]  write_count;
  logic [1:0]  write_slot;
  logic [7:0]  write_address;
  logic [1:0]  select_low;
  logic [1:0]  select_high;
  logic [63:0] lane_low;
  logic [63:0] lane_high;

  assign write = line_valid[10];
  assign write_slot = write_count[1:0];
  assign write_address = word_address(write_count[8:2], write_slot[1], position);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 9'd0;
    end else if (write) begin
      write_count <= write_count + 9'd1;
    end
  end

  always_comb begin
    if (span_wide) begin
      select_low = write_slot;
      select_high = write_slot;
    end else if (span_two) begin
      select_low = {write_slot[0], write_slot[0]};
      select_high = {write_slot[0], write_slot[0]};
    end else begin
      select_low = 2'd0;
      select_high = 2'd3;
    end

    case (select_low)
      2'd0: lane_low = upper_line[4];
      2'd1: lane_low = upper_line[3];
      2'd2: lane_low = lower_line[2];
      default: lane_low = lower_line[1];
    endcase

    case (select_high)
      2'd0: lane_high = upper_line[3];
      2'd1: lane_high = upper_line[2];
      2'd2: lane_high = lower_line[1];
      default: lane_high = lower_line[0];
    endcase
  end

  // register the requests
  // The registers go to zero when there is no access, so the unit leaves an all-zero
  // bundle behind when its clock stops.
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_address [2];
  logic [127:0] write_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= 2'b00;
      bank_we <= 2'b00;
      tw_ce <= 1'b0;
    end else begin
      bank_ce[0] <= (issue & ~count[0]) | (write & ~write_slot[0]);
      bank_ce[1] <= (issue & count[0]) | (write & write_slot[0]);
      bank_we[0] <= write & ~write_slot[0];
      bank_we[1] <= write & write_slot[0];
      tw_ce <= issue & ~unity;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (issue && count[0] == 1'(b)) begin
        bank_address[b] <= read_address;
      end else if (write && write_slot[0] == 1'(b)) begin
        bank_address[b] <= write_address;
      end else begin
        bank_address[b] <= 8'd0;
      end
    end
    tw_addr <= issue ? exponent[7:0] : 8'd0;
    write_word <= write ? {lane_high[63:32], lane_low[63:32], lane_high[31:0], lane_low[31:0]} : 128'd0;
  end

  assign mem_ce = {bank_ce, bank_ce};
  assign mem_we = {bank_we, bank_we};
  assign mem_addr = {bank_address[1], bank_address[0], bank_address[1], bank_address[0]};
  assign mem_wdata = {write_word[127:64], write_word[127:64], write_word[63:0], write_word[63:0]};

endmodule
