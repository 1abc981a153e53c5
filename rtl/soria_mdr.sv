// soria-mdr top level

module soria_mdr #(
  parameter int LAGS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        adc_valid,
  input  logic [63:0] adc_data,

  output logic        aln_valid,
  output logic [63:0] aln_data,

  output logic        res_valid,
  output logic [63:0] res_data,
  input  logic        res_ready,

  input  logic        hsel,
  input  logic [14:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // reset synchronizers
  logic rst_n_sync;
  logic hresetn_sync;
  logic rst;
  logic hrst;

  soria_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  soria_sync u_hrst_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  assign rst = ~rst_n_sync;
  assign hrst = ~hresetn_sync;

  // chains are stitched after placement
  assign scan_out = '0;

  // bus slave and bridge
  logic        request;
  logic        request_write;
  logic [14:0] request_addr;
  logic [31:0] request_wdata;
  logic        response;
  logic [31:0] response_rdata;
  logic        response_error;
  logic        irq_clk;

  soria_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hrst           (hrst),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .clk            (clk),
    .clk_reset      (rst),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response       (response),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .irq_clk        (irq_clk),
    .irq            (irq)
  );

  // configuration and status
  logic                 run;
  logic                 process_command;
  logic                 process_set;
  logic                 settings_load;
  logic                 proc_load;
  logic [63:0]          coef;
  logic [15:0]          periods;
  logic [8:0]           rotation;
  logic [9:0]           proc_lag;
  logic [4:0]           proc_shift;
  logic [7:0]           proc_tones;
  logic                 corr_start;
  logic                 corr_done;
  logic                 corr_clear_request;
  logic                 corr_preset_request;
  logic [31:0]          corr_preset_value;
  logic [32*LAGS-1:0]   corr_sums;
  logic [9:0]           corr_pass_lag;
  logic                 averaging;
  logic                 avg_set;
  logic                 proc_busy;
  logic                 proc_set;
  logic [31:0]          record_count;
  logic [31:0]          record_number;
  logic [31:0]          overrun_count;
  logic                 event_record;
  logic                 event_overrun;
  logic                 event_pass;
  logic                 event_done;

  logic                 data_set;
  logic [3:0]           data_ce;
  logic [3:0]           data_we;
  logic [31:0]          data_addr;
  logic [255:0]         data_wdata;

  logic                 tt_bus_request;
  logic                 tt_bus_write;
  logic [7:0]           tt_bus_addr;
  logic [63:0]          tt_bus_wdata;
  logic                 tt_bus_grant;
  logic                 tw_bus_request;
  logic                 tw_bus_write;
  logic [7:0]           tw_bus_addr;
  logic [31:0]          tw_bus_wdata;
  logic                 tw_bus_grant;

  logic [255:0]         proc_rdata;
  logic [63:0]          tt_rdata;
  logic [31:0]          tw_rdata;

  soria_registers #(
    .LAGS (LAGS)
  ) u_registers (
    .clk                 (clk),
    .rst                 (rst),
    .request             (request),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .response            (response),
    .response_rdata      (response_rdata),
    .response_error      (response_error),
    .run                 (run),
    .process_command     (process_command),
    .process_set         (process_set),
    .settings_load       (settings_load),
    .proc_load           (proc_load),
    .coef                (coef),
    .periods             (periods),
    .rotation            (rotation),
    .proc_lag            (proc_lag),
    .proc_shift          (proc_shift),
    .proc_tones          (proc_tones),
    .corr_start          (corr_start),
    .corr_clear_request  (corr_clear_request),
    .corr_preset_request (corr_preset_request),
    .corr_preset_value   (corr_preset_value),
    .corr_sums           (corr_sums),
    .corr_pass_lag       (corr_pass_lag),
    .corr_done           (corr_done),
    .averaging           (averaging),
    .avg_set             (avg_set),
    .proc_busy           (proc_busy),
    .proc_set            (proc_set),
    .record_count        (record_count),
    .overrun_count       (overrun_count),
    .event_record        (event_record),
    .event_overrun       (event_overrun),
    .event_pass          (event_pass),
    .event_done          (event_done),
    .irq                 (irq_clk),
    .data_set            (data_set),
    .data_ce             (data_ce),
    .data_we             (data_we),
    .data_addr           (data_addr),
    .data_wdata          (data_wdata),
    .data_rdata          (proc_rdata),
    .tt_bus_request      (tt_bus_request),
    .tt_bus_write        (tt_bus_write),
    .tt_bus_addr         (tt_bus_addr),
    .tt_bus_wdata        (tt_bus_wdata),
    .tt_bus_grant        (tt_bus_grant),
    .tt_rdata            (tt_rdata),
    .tw_bus_request      (tw_bus_request),
    .tw_bus_write        (tw_bus_write),
    .tw_bus_addr         (tw_bus_addr),
    .tw_bus_wdata        (tw_bus_wdata),
    .tw_bus_grant        (tw_bus_grant),
    .tw_rdata            (tw_rdata)
  );

  // sample path
  logic        in_valid;
  logic        avg_valid;
  logic [63:0] avg_data;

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

  // record control
  logic       tag_record;
  logic       tag_first;
  logic       tag_last;
  logic       tag_accumulate;
  logic       tag_set;
  logic [8:0] tag_pair;
  logic       record_done;
  logic       xform_start;
  logic       xform_done;
  logic       tone_start;
  logic       tone_done;
  logic       corr_enable;
  logic       xform_enable;
  logic       tone_enable;

  soria_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .run            (run),
    .process_command (process_command),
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

  // averager
  logic         avg_mem_set;
  logic [3:0]   avg_ce;
  logic [3:0]   avg_we;
  logic [31:0]  avg_addr;
  logic [255:0] avg_wdata;
  logic [255:0] avg_rdata;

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

  // clock gates; each one is open during the clk reset so that its unit sees the reset
  logic corr_clk;
  logic xform_clk;
  logic tone_clk;

  soria_clock_gate u_corr_gate (
    .clk         (clk),
    .enable      (corr_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (corr_clk)
  );

  soria_clock_gate u_xform_gate (
    .clk         (clk),
    .enable      (xform_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (xform_clk)
  );

  soria_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (tone_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (tone_clk)
  );

  // correlator
  logic [3:0]  corr_ce;
  logic [31:0] corr_addr;

  soria_correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk            (corr_clk),
    .rst            (rst),
    .start          (corr_start),
    .done           (corr_done),
    .lag_start      (proc_lag),
    .shift          (proc_shift),
    .clear_request  (corr_clear_request),
    .preset_request (corr_preset_request),
    .preset_value   (corr_preset_value),
    .mem_ce         (corr_ce),
    .mem_addr       (corr_addr),
    .mem_rdata      (proc_rdata),
    .sums           (corr_sums),
    .pass_lag       (corr_pass_lag)
  );

  // transform
  logic [3:0]   xform_ce;
  logic [3:0]   xform_we;
  logic [31:0]  xform_addr;
  logic [255:0] xform_wdata;
  logic         tw_ce;
  logic [7:0]   tw_addr;

  soria_transform u_transform (
    .clk            (xform_clk),
    .rst            (rst),
    .start          (xform_start),
    .done           (xform_done),
    .mem_ce         (xform_ce),
    .mem_we         (xform_we),
    .mem_addr       (xform_addr),
    .mem_wdata      (xform_wdata),
    .mem_rdata      (proc_rdata),
    .tw_ce          (tw_ce),
    .tw_addr        (tw_addr),
    .tw_rdata       (tw_rdata),
    .tw_bus_request (tw_bus_request)
  );

  // tone unit and result stream
  logic [3:0]  tone_ce;
  logic [31:0] tone_addr;
  logic        tt_ce;
  logic [7:0]  tt_addr;

  soria_tone u_tone (
    .clk           (tone_clk),
    .rst           (rst),
    .start         (tone_start),
    .done          (tone_done),
    .tones         (proc_tones),
    .record_number (record_number),
    .mem_ce        (tone_ce),
    .mem_addr      (tone_addr),
    .mem_rdata     (proc_rdata),
    .tt_ce         (tt_ce),
    .tt_addr       (tt_addr),
    .tt_rdata      (tt_rdata),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  // processing requests; idle units drive zero, and the data window is open only while processing is idle
  logic         mem_proc_set;
  logic [3:0]   mem_proc_ce;
  logic [3:0]   mem_proc_we;
  logic [31:0]  mem_proc_addr;
  logic [255:0] mem_proc_wdata;

  assign mem_proc_set = (|data_ce) ? data_set : proc_set;
  assign mem_proc_ce = corr_ce | xform_ce | tone_ce | data_ce;
  assign mem_proc_we = xform_we | data_we;
  assign mem_proc_addr = corr_addr | xform_addr | tone_addr | data_addr;
  assign mem_proc_wdata = xform_wdata | data_wdata;

  // memories
  soria_memory u_memory (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .avg_set        (avg_mem_set),
    .avg_ce         (avg_ce),
    .avg_we         (avg_we),
    .avg_addr       (avg_addr),
    .avg_wdata      (avg_wdata),
    .avg_rdata      (avg_rdata),
    .proc_set       (mem_proc_set),
    .proc_ce        (mem_proc_ce),
    .proc_we        (mem_proc_we),
    .proc_addr      (mem_proc_addr),
    .proc_wdata     (mem_proc_wdata),
    .proc_rdata     (proc_rdata),
    .tt_ce          (tt_ce),
    .tt_addr        (tt_addr),
    .tt_rdata       (tt_rdata),
    .tt_bus_request (tt_bus_request),
    .tt_bus_write   (tt_bus_write),
    .tt_bus_addr    (tt_bus_addr),
    .tt_bus_wdata   (tt_bus_wdata),
    .tt_bus_grant   (tt_bus_grant),
    .tw_ce          (tw_ce),
    .tw_addr        (tw_addr),
    .tw_rdata       (tw_rdata),
    .tw_bus_request (tw_bus_request),
    .tw_bus_write   (tw_bus_write),
    .tw_bus_addr    (tw_bus_addr),
    .tw_bus_wdata   (tw_bus_wdata),
    .tw_bus_grant   (tw_bus_grant)
  );

endmodule
