// Memories and their ports

module soria_memory (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         avg_set,
  input  logic [3:0]   avg_ce,
  input  logic [3:0]   avg_we,
  input  logic [31:0]  avg_addr,
  input  logic [255:0] avg_wdata,
  output logic [255:0] avg_rdata,
  input  logic         proc_set,
  input  logic [3:0]   proc_ce,
  input  logic [3:0]   proc_we,
  input  logic [31:0]  proc_addr,
  input  logic [255:0] proc_wdata,
  output logic [255:0] proc_rdata,
  input  logic         tt_ce,
  input  logic [7:0]   tt_addr,
  output logic [63:0]  tt_rdata,
  input  logic         tt_bus_request,
  input  logic         tt_bus_write,
  input  logic [7:0]   tt_bus_addr,
  input  logic [63:0]  tt_bus_wdata,
  output logic         tt_bus_grant,
  input  logic         tw_ce,
  input  logic [7:0]   tw_addr,
  output logic [31:0]  tw_rdata,
  input  logic         tw_bus_request,
  input  logic         tw_bus_write,
  input  logic [7:0]   tw_bus_addr,
  input  logic [31:0]  tw_bus_wdata,
  output logic         tw_bus_grant
);

  // data port registers, indexed by set and by macro (ref_even, ref_odd, test_even, test_odd)
  logic        port_ce [2][4];
  logic        port_we [2][4];
  logic [7:0]  port_addr [2][4];
  logic [63:0] port_wdata [2][4];
  logic [63:0] port_rdata [2][4];

  for (genvar set = 0; set < 2; set++) begin : sets
    for (genvar macro = 0; macro < 4; macro++) begin : macros
      logic averager_hit;
      logic processing_hit;

      assign averager_hit = avg_ce[macro] & (avg_set == set);
      assign processing_hit = proc_ce[macro] & (proc_set == set);

      always_ff @(posedge clk) begin
        if (rst) begin
          port_ce[set][macro] <= 1'b0;
          port_we[set][macro] <= 1'b0;
        end else begin
          port_ce[set][macro] <= averager_hit | processing_hit;
          port_we[set][macro] <= averager_hit ? avg_we[macro] : processing_hit & proc_we[macro];
        end
      end

      always_ff @(posedge clk) begin
        port_addr[set][macro] <= averager_hit ? avg_addr[8 * macro +: 8] : proc_addr[8 * macro +: 8];
        port_wdata[set][macro] <= averager_hit ? avg_wdata[64 * macro +: 64] : proc_wdata[64 * macro +: 64];
      end
    end
  end

  // data macros
  soria_sram_256x64 set0_ref_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[0][0]),
    .we      (port_we[0][0]),
    .addr    (port_addr[0][0]),
    .wdata   (port_wdata[0][0]),
    .rdata   (port_rdata[0][0])
  );

  soria_sram_256x64 set0_ref_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[0][1]),
    .we      (port_we[0][1]),
    .addr    (port_addr[0][1]),
    .wdata   (port_wdata[0][1]),
    .rdata   (port_rdata[0][1])
  );

  soria_sram_256x64 set0_test_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[0][2]),
    .we      (port_we[0][2]),
    .addr    (port_addr[0][2]),
    .wdata   (port_wdata[0][2]),
    .rdata   (port_rdata[0][2])
  );

  soria_sram_256x64 set0_test_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[0][3]),
    .we      (port_we[0][3]),
    .addr    (port_addr[0][3]),
    .wdata   (port_wdata[0][3]),
    .rdata   (port_rdata[0][3])
  );

  soria_sram_256x64 set1_ref_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[1][0]),
    .we      (port_we[1][0]),
    .addr    (port_addr[1][0]),
    .wdata   (port_wdata[1][0]),
    .rdata   (port_rdata[1][0])
  );

  soria_sram_256x64 set1_ref_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[1][1]),
    .we      (port_we[1][1]),
    .addr    (port_addr[1][1]),
    .wdata   (port_wdata[1][1]),
    .rdata   (port_rdata[1][1])
  );

  soria_sram_256x64 set1_test_even (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[1][2]),
    .we      (port_we[1][2]),
    .addr    (port_addr[1][2]),
    .wdata   (port_wdata[1][2]),
    .rdata   (port_rdata[1][2])
  );

  soria_sram_256x64 set1_test_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (port_ce[1][3]),
    .we      (port_we[1][3]),
    .addr    (port_addr[1][3]),
    .wdata   (port_wdata[1][3]),
    .rdata   (port_rdata[1][3])
  );

  // return read data from the set that each side named two cycles earlier
  logic avg_set_delay1;
  logic avg_set_delay2;
  logic proc_set_delay1;
  logic proc_set_delay2;

  always_ff @(posedge clk) begin
    avg_set_delay1 <= avg_set;
    avg_set_delay2 <= avg_set_delay1;
    proc_set_delay1 <= proc_set;
    proc_set_delay2 <= proc_set_delay1;
  end

  for (genvar macro = 0; macro < 4; macro++) begin : read_data
    assign avg_rdata[64 * macro +: 64] = avg_set_delay2 ? port_rdata[1][macro] : port_rdata[0][macro];
    assign proc_rdata[64 * macro +: 64] = proc_set_delay2 ? port_rdata[1][macro] : port_rdata[0][macro];
  end

  // tone table: the bus takes cycles in which the tone unit does not read
  logic        tone_ce;
  logic        tone_we;
  logic [7:0]  tone_addr;
  logic [63:0] tone_wdata;

  assign tt_bus_grant = tt_bus_request & ~tt_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_ce <= 1'b0;
      tone_we <= 1'b0;
    end else begin
      tone_ce <= tt_ce | tt_bus_grant;
      tone_we <= tt_bus_grant & tt_bus_write;
    end
  end

  always_ff @(posedge clk) begin
    tone_addr <= tt_ce ? tt_addr : tt_bus_addr;
    tone_wdata <= tt_bus_wdata;
  end

  soria_sram_256x64 tone_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tone_ce),
    .we      (tone_we),
    .addr    (tone_addr),
    .wdata   (tone_wdata),
    .rdata   (tt_rdata)
  );

  // twiddle table: the same for the transform
  logic        twiddle_ce;
  logic        twiddle_we;
  logic [7:0]  twiddle_addr;
  logic [31:0] twiddle_wdata;

  assign tw_bus_grant = tw_bus_request & ~tw_ce;

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_ce <= 1'b0;
      twiddle_we <= 1'b0;
    end else begin
      twiddle_ce <= tw_ce | tw_bus_grant;
      twiddle_we <= tw_bus_grant & tw_bus_write;
    end
  end

  always_ff @(posedge clk) begin
    twiddle_addr <= tw_ce ? tw_addr : tw_bus_addr;
    twiddle_wdata <= tw_bus_wdata;
  end

  soria_sram_256x32 twiddle_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (twiddle_ce),
    .we      (twiddle_we),
    .addr    (twiddle_addr),
    .wdata   (twiddle_wdata),
    .rdata   (tw_rdata)
  );

  // the averager and processing never share a set
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!((|avg_ce) & (|proc_ce) & (avg_set == proc_set)));
    end
  end

endmodule
