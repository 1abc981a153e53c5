// soria-mdr clock gate witness

`timescale 1ns/1ps

module gate_witness_tb;

  localparam int CORR = 0;
  localparam int XFORM = 1;
  localparam int TONE = 2;
  localparam int UNITS = 3;

  soria_mdr_tb bench ();

  logic [UNITS-1:0] gate_open = '0;
  logic sampled = 1'b0;
  logic reported = 1'b0;
  int enabled_edges [UNITS] = '{0, 0, 0};
  int idle_edges [UNITS] = '{0, 0, 0};
  int idle_cycles [UNITS] = '{0, 0, 0};

  function automatic string unit_name(input int unit);
    case (unit)
      CORR: return "corr";
      XFORM: return "xform";
      default: return "tone";
    endcase
  endfunction

  task automatic report();
    for (int unit = 0; unit < UNITS; unit++)
      $display("WITNESS %s %s edges while enabled %0d, while idle %0d, idle cycles %0d",
               idle_edges[unit] == 0 ? "PASS" : "FAIL", unit_name(unit), enabled_edges[unit], idle_edges[unit],
               idle_cycles[unit]);
    reported = 1'b1;
  endtask

  // Latch the gate enables
  // Sample at the falling edge of clk. Each gate's latch follows its enable while clk is low,
  // and the enable registers and rst move only at the rising edge, so this is the value that
  // the gate holds for the next rising edge.
  always @(negedge bench.clk) begin
    gate_open[CORR] = bench.dut.corr_enable | bench.dut.rst | bench.dut.scan_en;
    gate_open[XFORM] = bench.dut.xform_enable | bench.dut.rst | bench.dut.scan_en;
    gate_open[TONE] = bench.dut.tone_enable | bench.dut.rst | bench.dut.scan_en;
    sampled = 1'b1;
    for (int unit = 0; unit < UNITS; unit++)
      if (gate_open[unit] === 1'b0) idle_cycles[unit]++;
  end

  // Judge one gated edge
  task automatic judge(input int unit);
    if (!sampled) return;
    if (gate_open[unit] !== 1'b0) begin
      enabled_edges[unit]++;
      return;
    end
    idle_edges[unit]++;

    // Report before the $error, because without +verilator+error+limit the $error stops the run
    report();
    $error("%t: %s_clk rose with %s_enable, rst and scan_en low", $realtime, unit_name(unit), unit_name(unit));
    $fatal(1, "WITNESS FAIL: the %s clock gate opened while the unit was idle", unit_name(unit));
  endtask

  always @(posedge bench.dut.corr_clk) judge(CORR);
  always @(posedge bench.dut.xform_clk) judge(XFORM);
  always @(posedge bench.dut.tone_clk) judge(TONE);

  final begin
    if (!reported) report();
  end

endmodule
