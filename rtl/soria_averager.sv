// Period averager

module soria_averager (
  input  logic         clk,
  input  logic         rst,
  input  logic         avg_valid,
  input  logic [63:0]  avg_data,
  input  logic         tag_record,
  input  logic         tag_first,
  input  logic         tag_last,
  input  logic         tag_accumulate,
  input  logic         tag_set,
  input  logic [8:0]   tag_pair,
  input  logic [8:0]   rotation,
  output logic         mem_set,
  output logic [3:0]   mem_ce,
  output logic [3:0]   mem_we,
  output logic [31:0]  mem_addr,
  output logic [255:0] mem_wdata,
  input  logic [255:0] mem_rdata,
  output logic         record_done
);

  typedef struct packed {
    logic        accumulate;
    logic        last;
    logic        set;
    logic [8:0]  reference_pair;
    logic [8:0]  test_pair;
    logic [63:0] data;
  } entry_t;

  // free-running slot parity: reference bank b reads when parity is b
  logic parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
    end else begin
      parity <= ~parity;
    end
  end

  // arriving word and its test pair under the record's rotation
  logic       arriving;
  logic [8:0] record_rotation;
  logic [8:0] word_rotation;
  entry_t     incoming;

  assign arriving = avg_valid & tag_record;
  assign word_rotation = tag_first ? rotation : record_rotation;

  always_ff @(posedge clk) begin
    if (arriving & tag_first) begin
      record_rotation <= rotation;
    end
  end

  assign incoming.accumulate = tag_accumulate;
  assign incoming.last = tag_last;
  assign incoming.set = tag_set;
  assign incoming.reference_pair = tag_pair;
  assign incoming.test_pair = tag_pair + word_rotation;
  assign incoming.data = avg_data;

  // One-entry buffer for a word that arrives in a write slot of its bank. It
  // issues in the next cycle, and the word arriving then belongs to the other
  // bank, so it always takes the buffer's place.
  logic   buffer_valid;
  entry_t buffer;
  logic   issue_valid;
  entry_t issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
    end else begin
      buffer_valid <= arriving & (tag_pair[0] != parity);
    end
  end

  // Load only a waiting word. Loaded every cycle, the buffer equals the aligner's
  // repeater register, and synthesis merges the two.
  always_ff @(posedge clk) begin
    if (arriving & (tag_pair[0] != parity)) begin
      buffer <= incoming;
    end
  end

  assign issue_valid = buffer_valid | (arriving & (tag_pair[0] == parity));
  assign issue = buffer_valid ? buffer : incoming;

  // read request, skipped in the first period of a record
  logic [3:0] read_ce;

  assign read_ce = {4{issue_valid & issue.accumulate}}
                 & {issue.test_pair[0], ~issue.test_pair[0], issue.reference_pair[0], ~issue.reference_pair[0]};

  // wait for the read data
  logic   read_valid;
  entry_t read_entry;
  logic   data_valid;
  entry_t data_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= issue;
    data_entry <= read_entry;
  end

  // add the samples to the sums read, or to zero in the first period
  logic        select_reference_even;
  logic        select_reference_odd;
  logic        select_test_even;
  logic        select_test_odd;
  logic [63:0] reference_word;
  logic [63:0] test_word;
  logic [31:0] sample [4];
  logic [31:0] previous_sum [4];

  assign select_reference_even = data_entry.accumulate & ~data_entry.reference_pair[0];
  assign select_reference_odd = data_entry.accumulate & data_entry.reference_pair[0];
  assign select_test_even = data_entry.accumulate & ~data_entry.test_pair[0];
  assign select_test_odd = data_entry.accumulate & data_entry.test_pair[0];

  assign reference_word = ({64{select_reference_even}} & mem_rdata[63:0])
                        | ({64{select_reference_odd}} & mem_rdata[127:64]);
  assign test_word = ({64{select_test_even}} & mem_rdata[191:128])
                   | ({64{select_test_odd}} & mem_rdata[255:192]);

  assign previous_sum[0] = reference_word[31:0];
  assign previous_sum[1] = reference_word[63:32];
  assign previous_sum[2] = test_word[31:0];
  assign previous_sum[3] = test_word[63:32];

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign sample[lane] = {{16{data_entry.data[16 * lane + 15]}}, data_entry.data[16 * lane +: 16]};
  end

  // write stage, three cycles after the read
  logic        write_valid;
  logic        write_last;
  logic        write_set;
  logic [8:0]  write_reference_pair;
  logic [8:0]  write_test_pair;
  logic [31:0] write_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_last <= data_entry.last;
    write_set <= data_entry.set;
    write_reference_pair <= data_entry.reference_pair;
    write_test_pair <= data_entry.test_pair;
    for (int lane = 0; lane < 4; lane++) begin
      write_sum[lane] <= previous_sum[lane] + sample[lane];
    end
  end

  logic [3:0] write_ce;

  assign write_ce = {4{write_valid}}
                  & {write_test_pair[0], ~write_test_pair[0], write_reference_pair[0], ~write_reference_pair[0]};

  // request bundle; a read and a write in one cycle always use different banks
  assign mem_ce = read_ce | write_ce;
  assign mem_we = write_ce;
  assign mem_set = write_valid ? write_set : issue.set;

  for (genvar bank = 0; bank < 2; bank++) begin : addresses
    assign mem_addr[8 * bank +: 8] = write_ce[bank] ? write_reference_pair[8:1] : issue.reference_pair[8:1];
    assign mem_addr[8 * bank + 16 +: 8] = write_ce[2 + bank] ? write_test_pair[8:1] : issue.test_pair[8:1];
  end

  assign mem_wdata = {write_sum[3], write_sum[2], write_sum[3], write_sum[2],
                      write_sum[1], write_sum[0], write_sum[1], write_sum[0]};

  assign record_done = write_valid & write_last;

  // slot rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((read_ce & write_ce) == 4'b0);
      assert (!(buffer_valid & arriving & (tag_pair[0] == parity)));
      assert (!((|read_ce) & write_valid & (write_set != issue.set)));
    end
  end

endmodule
