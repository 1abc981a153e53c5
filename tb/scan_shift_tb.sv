// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 5.0;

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

  // shift clocks, both at 200 MHz and in phase
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  // Give the bit that enters a chain before a shift
  // Each chain gets a marker that holds its number, then 0011 repeated.
  function automatic logic pattern_bit(input int chain, input int shift);
    logic [15:0] marker;
    marker = {8'b1110_1000, 4'(chain), 4'b0101};
    if (shift < 16) begin
      return marker[15 - shift];
    end
    return ((shift - 16) % 4) >= 2;
  endfunction

  int shifts;

  initial begin
    if (!$value$plusargs("shifts=%d", shifts)) begin
      $display("scan: FAIL, no +shifts given");
      $finish;
    end

    // Hold the functional inputs at known values
    rst_n = 1'b1;
    hresetn = 1'b1;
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
    scan_en = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0);
    end
    $display("scan: shift 0 in %b", scan_in);

    // Record each output after its shift and drive the next input bit
    for (int shift = 1; shift <= shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, shift);
      end
      $display("scan: shift %0d in %b out %b", shift, scan_in, scan_out);
    end
    $display("scan: simulation done after %0d shifts", shifts);
    $finish;
  end

endmodule
