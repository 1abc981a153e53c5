// Aligner unit testbench

`timescale 1ns / 1ps

module soria_aligner_tb;

  localparam int CYCLES = 8000;

  logic        clk = 1'b0;
  logic        rst;
  logic        adc_valid;
  logic [63:0] adc_data;
  logic [63:0] coef;
  logic        in_valid;
  logic        avg_valid;
  logic [63:0] avg_data;
  logic        aln_valid;
  logic [63:0] aln_data;

  soria_aligner dut (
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

  always #0.5 clk = ~clk;

  logic [3:0]  control [CYCLES];
  logic [63:0] data [CYCLES];
  logic [63:0] coefs [CYCLES];
  logic [63:0] expected [CYCLES];

  int errors = 0;
  int checked = 0;

  // Reset at cycle c clears the valid of every word that is in the path at its edge
  function automatic logic expected_valid(int cycle, int depth);
    if (!control[cycle][0]) begin
      return 1'b0;
    end
    for (int later = cycle; later < cycle + depth; later++) begin
      if (control[later][1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic defined(int cycle);
    for (int later = cycle; later < cycle + 8; later++) begin
      if (control[later][1]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check(string name, logic actual, logic wanted, logic [63:0] actual_data,
                       logic [63:0] wanted_data, logic compare_data, int cycle);
    if (actual !== wanted || (compare_data && actual_data !== wanted_data)) begin
      errors++;
      if (errors < 10) begin
        $display("FAIL %s of input cycle %0d: valid %b data %h, expected %b %h",
                 name, cycle, actual, actual_data, wanted, wanted_data);
      end
    end
  endtask

  initial begin
    $readmemh("aligner_control.hex", control);
    $readmemh("aligner_data.hex", data);
    $readmemh("aligner_coef.hex", coefs);
    $readmemh("aligner_expected.hex", expected);

    // initial reset
    rst = 1'b1;
    adc_valid = 1'b0;
    adc_data = '0;
    coef = 64'h4000;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // Drive input cycle c before its edge; stage 1 holds it during c+1, when the
    // coefficients must be the ones listed for it.
    $display("aligner: %0d cycles", CYCLES);
    for (int cycle = 0; cycle < CYCLES + 8; cycle++) begin
      if (cycle < CYCLES) begin
        adc_valid = control[cycle][0];
        adc_data = data[cycle];
        rst = control[cycle][1];
      end else begin
        adc_valid = 1'b0;
        rst = 1'b0;
      end
      if (cycle > 0 && cycle <= CYCLES) begin
        coef = coefs[cycle - 1];
      end
      #0.4;

      // stage 1, stage 5 and the east pins
      if (cycle >= 1 && cycle <= CYCLES) begin
        check("in_valid", in_valid, expected_valid(cycle - 1, 1), '0, '0, 1'b0, cycle - 1);
      end
      if (cycle >= 5 && cycle < CYCLES + 5) begin
        check("avg", avg_valid, expected_valid(cycle - 5, 5), avg_data, expected[cycle - 5],
              defined(cycle - 5), cycle - 5);
      end
      if (cycle >= 7 && cycle < CYCLES + 7) begin
        check("aln", aln_valid, expected_valid(cycle - 7, 7), aln_data, expected[cycle - 7],
              defined(cycle - 7), cycle - 7);
        checked++;
      end
      @(posedge clk);
      #0.1;
    end

    $display("aligner: %0d outputs checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
