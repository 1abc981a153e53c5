// Four-state reset testbench

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_NS = 1.0;
  localparam real HCLK_NS = 4.0;
  localparam real RESET_NS = 64.25;
  localparam real CHECK_FROM_NS = 40.0;
  localparam real CHECK_TO_NS = 160.0;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        adc_valid;
  logic [63:0] adc_data;
  logic        aln_valid;
  logic [63:0] aln_data;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        hsel;
  logic [14:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        irq;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  soria_mdr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .adc_valid (adc_valid),
    .adc_data  (adc_data),
    .aln_valid (aln_valid),
    .aln_data  (aln_data),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  // Hold every input at a known value and both resets low
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    adc_valid = 1'b0;
    adc_data = '0;
    res_ready = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    #(RESET_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    $display("xreset: both resets released at %0.2f ns", $realtime);
  end

  // Sample the outputs between the clock edges
  // Control outputs must be known at every sample. Data outputs are only reported, with the
  // time from which they stay known.
  localparam int CONTROLS = 5;
  localparam int DATA = 3;

  int   unknown_samples [CONTROLS + 1];
  real  first_unknown [CONTROLS + 1];
  real  known_since [DATA];
  logic data_known [DATA];
  int   samples;

  function automatic logic control_unknown(input int index);
    case (index)
      0: return $isunknown(aln_valid);
      1: return $isunknown(res_valid);
      2: return $isunknown(hreadyout);
      3: return $isunknown(hresp);
      4: return $isunknown(irq);
      default: return $isunknown(scan_out);
    endcase
  endfunction

  function automatic logic data_unknown(input int index);
    case (index)
      0: return $isunknown(aln_data);
      1: return $isunknown(res_data);
      default: return $isunknown(hrdata);
    endcase
  endfunction

  function automatic string control_name(input int index);
    case (index)
      0: return "aln_valid";
      1: return "res_valid";
      2: return "hreadyout";
      3: return "hresp";
      4: return "irq";
      default: return "scan_out";
    endcase
  endfunction

  function automatic string data_name(input int index);
    case (index)
      0: return "aln_data";
      1: return "res_data";
      default: return "hrdata";
    endcase
  endfunction

  initial begin
    int failures;

    for (int index = 0; index <= CONTROLS; index++) begin
      unknown_samples[index] = 0;
    end
    for (int index = 0; index < DATA; index++) begin
      data_known[index] = 1'b0;
    end
    samples = 0;

    #(CHECK_FROM_NS + 0.25);
    $display("xreset: sampling from %0.2f ns, %0.0f ns into the reset", $realtime, CHECK_FROM_NS);
    while ($realtime < CHECK_TO_NS) begin
      samples++;
      for (int index = 0; index <= CONTROLS; index++) begin
        if (control_unknown(index)) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
          end
          unknown_samples[index]++;
        end
      end
      for (int index = 0; index < DATA; index++) begin
        if (data_unknown(index)) begin
          data_known[index] = 1'b0;
        end else if (!data_known[index]) begin
          data_known[index] = 1'b1;
          known_since[index] = $realtime;
        end
      end
      #1.0;
    end

    failures = 0;
    for (int index = 0; index <= CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        failures++;
        $display("xreset: FAIL control %-10s unknown in %0d of %0d samples, first at %0.2f ns",
                 control_name(index), unknown_samples[index], samples, first_unknown[index]);
        if (index == CONTROLS) begin
          $display("xreset:      scan_out[8:0] is %b at the end", scan_out);
        end
      end else begin
        $display("xreset: ok   control %-10s known in all %0d samples", control_name(index), samples);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_known[index]) begin
        $display("xreset: note data    %-10s known from %0.2f ns", data_name(index), known_since[index]);
      end else begin
        $display("xreset: note data    %-10s still unknown at %0.2f ns", data_name(index), $realtime);
      end
    end
    if (failures != 0) begin
      $display("xreset: FAIL, %0d control outputs unknown after reset", failures);
    end else begin
      $display("xreset: PASS, every control output known from %0.0f ns into the reset to %0.0f ns",
               CHECK_FROM_NS, CHECK_TO_NS);
    end
    $finish;
  end

endmodule
