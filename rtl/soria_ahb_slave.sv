// AHB-Lite slave and clock bridge

module soria_ahb_slave (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        hsel,
  input  logic [14:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        clk,
  input  logic        clk_reset,
  output logic        request,
  output logic        request_write,
  output logic [14:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  input  logic        irq_clk,
  output logic        irq
);

  typedef enum logic [1:0] {
    READY,
    SEND,
    WAIT,
    FAULT
  } phase_t;

  // hclk half
  phase_t      phase;
  phase_t      next_phase;
  logic        start;
  logic [1:0]  started;
  logic        address_write;
  logic [12:0] address_word;
  logic        address_legal;
  logic [31:0] write_data;
  logic        request_toggle;
  logic        ack_synced;
  logic        answered;

  // clk half
  logic        request_synced;
  logic        bridge_reset;
  logic        ack_toggle;
  logic        busy;
  logic        outstanding;
  logic        pending;
  logic        issue;
  logic        refuse;
  logic        finish;
  logic        answer_error;
  logic [31:0] answer_data;
  logic [12:0] request_word;

  // capture the address phase
  // These registers have no reset, because the first transfer after hresetn rises arrives while
  // hrst is still high.
  assign start = hready & hsel & htrans[1] & hreadyout;

  always_ff @(posedge hclk) begin
    if (start) begin
      address_write <= hwrite;
      address_word <= haddr[14:2];
      address_legal <= (hsize == 3'd2) & (haddr[1:0] == 2'd0);
    end
  end

  // remember the last two starts
  always_ff @(posedge hclk) begin
    started <= {started[0], start};
  end

  // step through the transfer
  // In reset, a transfer stays in SEND only if it started in one of the last two cycles. The
  // synchronized reset falls at most two cycles after such a start, and a random power-up state
  // is cleared instead of being executed as a transfer.
  assign answered = (ack_synced == request_toggle);

  always_comb begin
    next_phase = phase;
    case (phase)
      READY: begin
        if (start) begin
          next_phase = SEND;
        end
      end
      SEND: begin
        if (address_legal) begin
          next_phase = WAIT;
        end else begin
          next_phase = FAULT;
        end
      end
      WAIT: begin
        if (answered & answer_error) begin
          next_phase = FAULT;
        end else if (answered) begin
          next_phase = READY;
        end
      end
      FAULT: begin
        next_phase = READY;
      end
    endcase
    if (hrst) begin
      if (start | ((phase == SEND) & (|started))) begin
        next_phase = SEND;
      end else begin
        next_phase = READY;
      end
    end
  end

  always_ff @(posedge hclk) begin
    phase <= next_phase;
    hreadyout <= (next_phase == READY);
    hresp <= ~hrst & ((next_phase == FAULT) | (phase == FAULT));
  end

  // toggle the request and take the write data
  always_ff @(posedge hclk) begin
    if (hrst) begin
      request_toggle <= 1'b0;
    end else if ((phase == SEND) & address_legal) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge hclk) begin
    if (phase == SEND) begin
      write_data <= hwdata;
    end
  end

  // take the read data with the answer
  always_ff @(posedge hclk) begin
    if ((phase == WAIT) & answered) begin
      hrdata <= answer_data;
    end
  end

  // synchronize the toggles, the bridge reset and the interrupt
  soria_sync u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synced)
  );

  soria_sync u_reset_sync (
    .clk (clk),
    .d   (hrst),
    .q   (bridge_reset)
  );

  soria_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  soria_sync u_irq_sync (
    .clk (hclk),
    .d   (irq_clk),
    .q   (irq)
  );

  // pass requests to the registers
  // outstanding follows the registers and is not cleared by the bridge reset. A request
  // abandoned by an hclk reset keeps it set until its response, so that a new request never
  // meets a response that is still on its way.
  assign pending = (request_synced != ack_toggle) & ~outstanding & ~bridge_reset;
  assign issue = pending & ~clk_reset;
  assign refuse = pending & clk_reset;
  assign finish = busy & (response | clk_reset);

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      ack_toggle <= 1'b0;
      busy <= 1'b0;
    end else begin
      if (refuse | finish) begin
        ack_toggle <= ~ack_toggle;
      end
      if (issue) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clk_reset | response) begin
      outstanding <= 1'b0;
    end else if (issue) begin
      outstanding <= 1'b1;
    end
  end

  // issue the request
  always_ff @(posedge clk) begin
    request <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_write <= address_write;
      request_word <= address_word;
      request_wdata <= write_data;
    end
  end

  assign request_addr = {request_word, 2'b00};

  // hold the answer for the hclk half; a request that meets the clk reset gets an error
  always_ff @(posedge clk) begin
    if (refuse | finish) begin
      answer_error <= ~response | response_error;
    end
    if (busy & response) begin
      answer_data <= response_rdata;
    end
  end

endmodule
