// Averager, sequencer and memory unit testbench

`timescale 1ns / 1ps

module soria_averager_tb;

  localparam int MAX_CYCLES = 32768;
  localparam int MAX_RECORDS = 16;
  localparam int MAX_LOADS = 16;
  localparam int SLOW_RECORD = 2;
  localparam int SLOW_TONE_CYCLES = 1200;
  localparam int COMMAND_TONE_CYCLES = 300;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  // stimulus and expected sums from the model
  logic [3:0]  control [MAX_CYCLES];
  logic [63:0] data [MAX_CYCLES];
  logic [95:0] settings [MAX_LOADS];
  logic [63:0] expected [MAX_RECORDS * 1024];
  logic [3:0]  complete [MAX_RECORDS];
  logic [31:0] length [4];

  // units under test
  logic         adc_valid;
  logic [63:0]  adc_data;
  logic [63:0]  coef;
  logic         in_valid;
  logic         avg_valid;
  logic [63:0]  avg_data;
  logic         aln_valid;
  logic [63:0]  aln_data;
  logic         run;
  logic         process;
  logic         process_set;
  logic [15:0]  periods;
  logic [8:0]   rotation;
  logic         settings_load;
  logic         proc_load;
  logic         tag_record;
  logic         tag_first;
  logic         tag_last;
  logic         tag_accumulate;
  logic         tag_set;
  logic [8:0]   tag_pair;
  logic         record_done;
  logic         averaging;
  logic         avg_set;
  logic         proc_busy;
  logic         proc_set;
  logic         corr_start;
  logic         corr_done;
  logic         xform_start;
  logic         xform_done;
  logic         tone_start;
  logic         tone_done;
  logic         corr_enable;
  logic         xform_enable;
  logic         tone_enable;
  logic [31:0]  record_count;
  logic [31:0]  record_number;
  logic [31:0]  overrun_count;
  logic         event_record;
  logic         event_overrun;
  logic         event_pass;
  logic         event_done;
  logic         avg_mem_set;
  logic [3:0]   avg_ce;
  logic [3:0]   avg_we;
  logic [31:0]  avg_addr;
  logic [255:0] avg_wdata;
  logic [255:0] avg_rdata;
  logic [3:0]   proc_ce;
  logic [31:0]  proc_addr;
  logic [255:0] proc_rdata;
  logic [63:0]  tt_rdata;
  logic         tt_bus_grant;
  logic [31:0]  tw_rdata;
  logic         tw_bus_grant;

  soria_aligner u_aligner (
    .clk       (clk),
    .rst       (rst),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .coef      (coef),
    .in_valid  (in_valid),
    .avg_valid (avg_valid),
    .avg_data  (avg_data),
    .aln_valid (aln_valid),
    .aln_data  (aln_data)
  );

  soria_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .run            (run),
    .process        (process),
    .process_set    (process_set),
    .periods        (periods),
    .settings_load  (settings_load),
    .proc_load      (proc_load),
    .tag_record     (tag_record),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_accumulate (tag_accumulate),
    .tag_set        (tag_set),
    .tag_pair       (tag_pair),
    .record_done    (record_done),
    .averaging      (averaging),
    .avg_set        (avg_set),
    .proc_busy      (proc_busy),
    .proc_set       (proc_set),
    .corr_start     (corr_start),
    .corr_done      (corr_done),
    .xform_start    (xform_start),
    .xform_done     (xform_done),
    .tone_start     (tone_start),
    .tone_done      (tone_done),
    .corr_enable    (corr_enable),
    .xform_enable   (xform_enable),
    .tone_enable    (tone_enable),
    .record_count   (record_count),
    .record_number  (record_number),
    .overrun_count  (overrun_count),
    .event_record   (event_record),
    .event_overrun  (event_overrun),
    .event_pass     (event_pass),
    .event_done     (event_done)
  );

  soria_averager u_averager (
    .clk            (clk),
    .rst            (rst),
    .avg_valid      (avg_valid),
    .avg_data       (avg_data),
    .tag_record     (tag_record),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .tag_accumulate (tag_accumulate),
    .tag_set        (tag_set),
    .tag_pair       (tag_pair),
    .rotation       (rotation),
    .mem_set        (avg_mem_set),
    .mem_ce         (avg_ce),
    .mem_we         (avg_we),
    .mem_addr       (avg_addr),
    .mem_wdata      (avg_wdata),
    .mem_rdata      (avg_rdata),
    .record_done    (record_done)
  );

  soria_memory u_memory (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (1'b0),
    .avg_set        (avg_mem_set),
    .avg_ce         (avg_ce),
    .avg_we         (avg_we),
    .avg_addr       (avg_addr),
    .avg_wdata      (avg_wdata),
    .avg_rdata      (avg_rdata),
    .proc_set       (proc_set),
    .proc_ce        (proc_ce),
    .proc_we        (4'b0),
    .proc_addr      (proc_addr),
    .proc_wdata     (256'b0),
    .proc_rdata     (proc_rdata),
    .tt_ce          (1'b0),
    .tt_addr        (8'd0),
    .tt_rdata       (tt_rdata),
    .tt_bus_request (1'b0),
    .tt_bus_write   (1'b0),
    .tt_bus_addr    (8'd0),
    .tt_bus_wdata   (64'd0),
    .tt_bus_grant   (tt_bus_grant),
    .tw_ce          (1'b0),
    .tw_addr        (8'd0),
    .tw_rdata       (tw_rdata),
    .tw_bus_request (1'b0),
    .tw_bus_write   (1'b0),
    .tw_bus_addr    (8'd0),
    .tw_bus_wdata   (32'd0),
    .tw_bus_grant   (tw_bus_grant)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL at %0t: %s", $time, message);
    end
  endtask

  // record settings, loaded in order as the registers would
  int   loads = 0;
  logic run_column;

  always @(posedge clk) begin
    if (rst) begin
      periods <= 16'd31;
      rotation <= '0;
      coef <= 64'h4000;
      run <= 1'b0;
    end else begin
      run <= run_column;
      if (settings_load) begin
        periods <= settings[loads][15:0];
        rotation <= settings[loads][24:16];
        coef <= settings[loads][95:32];
        loads <= loads + 1;
      end
    end
  end

  // processing units: read the whole set back as the correlator would, then short phases
  typedef enum logic [2:0] {IDLE, CORR, XFORM_WAIT, XFORM, TONE_WAIT, TONE} phase_t;

  phase_t      phase;
  int          counter;
  int          tone_cycles;
  int          checked_record;
  logic        from_command;
  logic [31:0] command_count;
  int          set_record [2];
  int          swaps = 0;
  int          commands = 0;
  int          words_checked = 0;

  assign proc_ce = (phase == CORR && counter < 256) ? 4'hf : 4'h0;
  assign proc_addr = {4{counter[7:0]}};

  always @(posedge clk) begin
    corr_done <= 1'b0;
    xform_done <= 1'b0;
    tone_done <= 1'b0;
    if (rst) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (corr_start) begin
            phase <= CORR;
            counter <= 0;
            from_command <= 1'b0;
            if (from_command) begin
              checked_record <= set_record[proc_set];
              if (record_number != command_count) begin
                fail($sformatf("record number %0d at a command, RECORD_COUNT was %0d",
                               record_number, command_count));
              end
              tone_cycles <= COMMAND_TONE_CYCLES;
            end else begin
              checked_record <= record_number;
              set_record[proc_set] <= record_number;
              swaps <= swaps + 1;
              if (complete[record_number] != 4'd1) begin
                fail($sformatf("set of incomplete record %0d went to processing", record_number));
              end
              tone_cycles <= (record_number == SLOW_RECORD) ? SLOW_TONE_CYCLES : 10;
            end
          end
        end
        CORR: begin
          counter <= counter + 1;
          if (counter >= 2) begin
            for (int macro = 0; macro < 4; macro++) begin
              if (proc_rdata[64 * macro +: 64] !== expected[checked_record * 1024 + macro * 256 + counter - 2]) begin
                fail($sformatf("record %0d macro %0d address %0d: %h, expected %h", checked_record,
                               macro, counter - 2, proc_rdata[64 * macro +: 64],
                               expected[checked_record * 1024 + macro * 256 + counter - 2]));
              end
            end
            words_checked <= words_checked + 4;
          end
          if (counter == 257) begin
            corr_done <= 1'b1;
            phase <= XFORM_WAIT;
          end
        end
        XFORM_WAIT: begin
          counter <= 0;
          if (xform_start) begin
            phase <= XFORM;
          end
        end
        XFORM: begin
          counter <= counter + 1;
          if (counter == 12) begin
            xform_done <= 1'b1;
            phase <= TONE_WAIT;
          end
        end
        TONE_WAIT: begin
          counter <= 0;
          if (tone_start) begin
            phase <= TONE;
          end
        end
        default: begin
          counter <= counter + 1;
          if (counter == tone_cycles) begin
            tone_done <= 1'b1;
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Gates open from one cycle before start to two cycles after done
  int corr_after_done = 99;
  int xform_after_done = 99;
  int tone_after_done = 99;
  logic corr_enable_before;
  logic xform_enable_before;
  logic tone_enable_before;

  always @(posedge clk) begin
    corr_enable_before <= corr_enable;
    xform_enable_before <= xform_enable;
    tone_enable_before <= tone_enable;
    corr_after_done <= corr_done ? 1 : corr_after_done + 1;
    xform_after_done <= xform_done ? 1 : xform_after_done + 1;
    tone_after_done <= tone_done ? 1 : tone_after_done + 1;
    if (!rst) begin
      if (corr_start && !(corr_enable && corr_enable_before)) fail("correlator gate closed at start");
      if (xform_start && !(xform_enable && xform_enable_before)) fail("transform gate closed at start");
      if (tone_start && !(tone_enable && tone_enable_before)) fail("tone gate closed at start");
      if (phase == CORR && !corr_enable) fail("correlator gate closed while running");
      if (phase == XFORM && !xform_enable) fail("transform gate closed while running");
      if (phase == TONE && !tone_enable) fail("tone gate closed while running");
      if (corr_after_done <= 2 && !corr_enable) fail("correlator gate closed early");
      if (xform_after_done <= 2 && !xform_enable) fail("transform gate closed early");
      if (tone_after_done <= 2 && !tone_enable) fail("tone gate closed early");
      if (corr_after_done == 3 && corr_enable) fail("correlator gate left open");
      if (xform_after_done == 3 && xform_enable) fail("transform gate left open");
      if (tone_after_done == 3 && tone_enable) fail("tone gate left open");
    end
  end

  // events and the averager's silence while RUN is 0
  int event_records = 0;
  int event_overruns = 0;
  int event_passes = 0;
  int event_dones = 0;
  int stopped_cycles = 0;

  always @(posedge clk) begin
    if (!rst) begin
      event_records <= event_records + int'(event_record);
      event_overruns <= event_overruns + int'(event_overrun);
      event_passes <= event_passes + int'(event_pass);
      event_dones <= event_dones + int'(event_done);
      stopped_cycles <= run ? 0 : stopped_cycles + 1;
      if (stopped_cycles > 12 && avg_ce != 4'h0) begin
        fail("averager accesses memory while RUN is 0");
      end
      if (event_record && !proc_busy) fail("RECORD event without processing");
    end
  end

  initial begin
    $readmemh("averager_control.hex", control);
    $readmemh("averager_data.hex", data);
    $readmemh("averager_settings.hex", settings);
    $readmemh("averager_expected.hex", expected);
    $readmemh("averager_complete.hex", complete);
    $readmemh("averager_length.hex", length);

    rst = 1'b1;
    adc_valid = 1'b0;
    adc_data = '0;
    run_column = 1'b0;
    process = 1'b0;
    process_set = 1'b0;
    from_command = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    if (avg_set !== 1'b0) fail("averager set after reset is not 0");

    $display("averager: %0d stimulus cycles", length[0]);
    for (int cycle = 0; cycle < int'(length[0]); cycle++) begin
      if (control[cycle][2]) begin
        // process command once processing is idle
        adc_valid = 1'b0;
        run_column = 1'b0;
        while (proc_busy) begin
          @(posedge clk);
          #0.1;
        end
        repeat (3) @(posedge clk);
        #0.1;
        process = 1'b1;
        process_set = control[cycle][3];
        from_command = 1'b1;
        command_count = record_count;
        commands++;
        #0.4;
        if (!proc_load || settings_load) fail("process command without its load");
        @(posedge clk);
        #0.1;
        process = 1'b0;
        if (avg_set !== ~process_set || proc_set !== process_set || !proc_busy) begin
          fail("sets after a process command");
        end
        $display("averager: process command on set %0d", process_set);
        continue;
      end
      adc_valid = control[cycle][0];
      run_column = control[cycle][1];
      adc_data = data[cycle];
      @(posedge clk);
      #0.1;
    end

    adc_valid = 1'b0;
    run_column = 1'b0;
    repeat (400) @(posedge clk);
    wait (!proc_busy);
    repeat (10) @(posedge clk);

    $display("averager: %0d records started, %0d swaps checked, %0d commands, %0d memory words checked",
             record_count, swaps, commands, words_checked);
    $display("averager: events record %0d overrun %0d pass %0d done %0d, overrun count %0d",
             event_records, event_overruns, event_passes, event_dones, overrun_count);
    // the slow processing of one record makes exactly one overrun
    if (record_count != length[1]) fail("record count");
    if (overrun_count != 1 || event_overruns != 1) fail("overrun count");
    if (swaps != int'(length[2]) - 1 || event_records != swaps) fail("swaps");
    if (event_passes != swaps + commands || event_dones != event_passes) fail("pass and done events");
    if (loads != int'(length[3])) fail($sformatf("%0d settings loads", loads));
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("averager: %0d errors", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $display("averager: watchdog expired");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
