// Record sequencer

module soria_sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        run,
  input  logic        process_command,
  input  logic        process_set,
  input  logic [15:0] periods,
  output logic        settings_load,
  output logic        proc_load,
  output logic        tag_record,
  output logic        tag_first,
  output logic        tag_last,
  output logic        tag_accumulate,
  output logic        tag_set,
  output logic [8:0]  tag_pair,
  input  logic        record_done,
  output logic        averaging,
  output logic        avg_set,
  output logic        proc_busy,
  output logic        proc_set,
  output logic        corr_start,
  input  logic        corr_done,
  output logic        xform_start,
  input  logic        xform_done,
  output logic        tone_start,
  input  logic        tone_done,
  output logic        corr_enable,
  output logic        xform_enable,
  output logic        tone_enable,
  output logic [31:0] record_count,
  output logic [31:0] record_number,
  output logic [31:0] overrun_count,
  output logic        event_record,
  output logic        event_overrun,
  output logic        event_pass,
  output logic        event_done
);

  // averaging follows run one cycle late, after the record settings have loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      averaging <= 1'b0;
    end else begin
      averaging <= run;
    end
  end

  // count record words at stage 1
  logic        word;
  logic [8:0]  pair_count;
  logic [15:0] period_count;
  logic        last_period;
  logic        record_end;
  logic        swap;
  logic        overrun;

  assign word = in_valid & run & averaging;
  assign record_end = word & (&pair_count) & last_period;
  assign swap = record_end & ~proc_busy;
  assign overrun = record_end & proc_busy;

  always_ff @(posedge clk) begin
    if (rst | ~run) begin
      pair_count <= '0;
      period_count <= '0;
    end else if (word) begin
      pair_count <= pair_count + 9'd1;
      if (&pair_count) begin
        period_count <= last_period ? 16'd0 : period_count + 16'd1;
      end
    end
  end

  // Compare one cycle late. The period count and the period setting change only at a
  // period boundary, at least 511 words before the flag is used.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_period <= 1'b0;
    end else begin
      last_period <= period_count == periods;
    end
  end

  assign settings_load = (run & ~averaging) | record_end;
  assign proc_load = swap | process_command;

  // word tags, delayed from stage 1 to stage 5
  typedef struct packed {
    logic       first;
    logic       last;
    logic       accumulate;
    logic       set;
    logic [8:0] pair;
  } tags_t;

  logic       word_first;
  tags_t      stage1_tags;
  logic [3:0] record_delay;
  tags_t      tag_delay [4];
  tags_t      stage5_tags;

  assign word_first = (pair_count == 9'd0) & (period_count == 16'd0);

  assign stage1_tags.first = word_first;
  assign stage1_tags.last = record_end;
  assign stage1_tags.accumulate = period_count != 16'd0;
  assign stage1_tags.set = avg_set;
  assign stage1_tags.pair = pair_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_delay <= '0;
    end else begin
      record_delay <= {record_delay[2:0], word};
    end
  end

  always_ff @(posedge clk) begin
    tag_delay[0] <= stage1_tags;
    for (int stage = 1; stage < 4; stage++) begin
      tag_delay[stage] <= tag_delay[stage - 1];
    end
  end

  assign stage5_tags = tag_delay[3];
  assign tag_record = record_delay[3];
  assign tag_first = stage5_tags.first;
  assign tag_last = stage5_tags.last;
  assign tag_accumulate = stage5_tags.accumulate;
  assign tag_set = stage5_tags.set;
  assign tag_pair = stage5_tags.pair;

  // record and overrun counts
  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= '0;
    end else if (word & word_first) begin
      record_count <= record_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_count <= '0;
    end else if (overrun) begin
      overrun_count <= overrun_count + 32'd1;
    end
  end

  // Take the other set at a process command, so that a record started during
  // the command's processing never writes the set being processed.
  always_ff @(posedge clk) begin
    if (rst) begin
      avg_set <= 1'b0;
      proc_set <= 1'b0;
      proc_busy <= 1'b0;
    end else if (swap) begin
      avg_set <= ~avg_set;
      proc_set <= avg_set;
      proc_busy <= 1'b1;
    end else if (process_command) begin
      avg_set <= ~process_set;
      proc_set <= process_set;
      proc_busy <= 1'b1;
    end else if (tone_done) begin
      proc_busy <= 1'b0;
    end
  end

  // the record counted up at the completed record's first word
  always_ff @(posedge clk) begin
    if (swap) begin
      record_number <= record_count - 32'd1;
    end else if (process_command) begin
      record_number <= record_count;
    end
  end

  // wait for the completed record's last write
  logic waiting_record;
  logic launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_record <= 1'b0;
    end else if (swap) begin
      waiting_record <= 1'b1;
    end else if (record_done) begin
      waiting_record <= 1'b0;
    end
  end

  assign launch = (waiting_record & record_done) | process_command;

  // Start each phase two cycles after its trigger. The gate opens one cycle
  // before the start and closes two cycles after the phase's done.
  logic corr_armed;
  logic tone_armed;
  logic tone_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_armed <= 1'b0;
      corr_start <= 1'b0;
      xform_start <= 1'b0;
      tone_armed <= 1'b0;
      tone_start <= 1'b0;
      tone_tail <= 1'b0;
    end else begin
      corr_armed <= launch;
      corr_start <= corr_armed;
      xform_start <= event_pass;
      tone_armed <= xform_done;
      tone_start <= tone_armed;
      tone_tail <= event_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_enable <= 1'b0;
      xform_enable <= 1'b0;
      tone_enable <= 1'b0;
    end else begin
      if (launch) begin
        corr_enable <= 1'b1;
      end else if (xform_start) begin
        corr_enable <= 1'b0;
      end
      if (corr_done) begin
        xform_enable <= 1'b1;
      end else if (tone_start) begin
        xform_enable <= 1'b0;
      end
      if (xform_done) begin
        tone_enable <= 1'b1;
      end else if (tone_tail) begin
        tone_enable <= 1'b0;
      end
    end
  end

  // interrupt events
  always_ff @(posedge clk) begin
    if (rst) begin
      event_record <= 1'b0;
      event_overrun <= 1'b0;
      event_pass <= 1'b0;
      event_done <= 1'b0;
    end else begin
      event_record <= swap;
      event_overrun <= overrun;
      event_pass <= corr_done;
      event_done <= tone_done;
    end
  end

endmodule
