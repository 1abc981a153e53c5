// Clock gate and synchronizer unit testbench

`timescale 1ns / 1ps

module soria_clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic d = 1'b0;
  logic q;

  always #0.5 clk = ~clk;

  soria_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  soria_sync u_sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  int gated_edges = 0;
  int errors = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  // count gated edges over eight cycles with the given inputs, changed just after an edge
  task automatic window(logic gate_enable, logic gate_test, int wanted);
    int edges_before;
    enable = gate_enable;
    test_enable = gate_test;
    edges_before = gated_edges;
    repeat (8) @(posedge clk);
    #0.1;
    if (gated_edges - edges_before != wanted) begin
      errors++;
      $display("FAIL: enable %b test %b gave %0d edges, expected %0d", gate_enable, gate_test,
               gated_edges - edges_before, wanted);
    end
  endtask

  initial begin
    @(posedge clk);
    #0.1;
    window(1'b0, 1'b0, 0);
    window(1'b1, 1'b0, 8);
    window(1'b0, 1'b1, 8);
    window(1'b0, 1'b0, 0);

    // an enable that rises while the clock is high waits for the next low phase
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    @(negedge clk);
    #0.1;
    if (gated_clk !== 1'b0) begin
      errors++;
      $display("FAIL: gated clock high after the enable rose in a high phase");
    end
    enable = 1'b0;

    // synchronizer: two cycles from d to q
    @(posedge clk);
    #0.1;
    d = 1'b1;
    @(posedge clk);
    #0.1;
    if (q !== 1'b0) errors++;
    @(posedge clk);
    #0.1;
    if (q !== 1'b1) errors++;

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
