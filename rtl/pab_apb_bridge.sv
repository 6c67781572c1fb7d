// APB4 completer on pclk. Each access is handed to the core registers by a
// four-phase request and acknowledge, with the address, data and control held
// in pclk registers while the request is high. The bridge ends an access with
// pslverr when it sees the core in reset and no acknowledge. pready is
// held low during our own reset, so an access that starts just after presetn
// rises waits for the reset to end instead of completing unperformed.
module pab_apb_bridge (
  input  logic        pclk,
  input  logic        rst,

  // APB4
  input  logic [12:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to the core
  output logic        apb_req,
  output logic [12:0] apb_addr,
  output logic [31:0] apb_wdata,
  output logic        apb_write,
  output logic [3:0]  apb_strb,
  output logic        apb_in_reset,
  input  logic        apb_ack,
  input  logic [31:0] apb_rdata,
  input  logic        apb_err,
  input  logic        core_in_reset
);

  logic       setup;
  logic [1:0] quiet;
  logic       launch;
  logic       launched;
  logic       answer;
  logic       refuse;
  logic       ack_seen;
  logic       core_reset_seen;

  pab_sync u_ack_sync (
    .clk (pclk),
    .d   (apb_ack),
    .q   (ack_seen)
  );

  pab_sync u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  // A transfer is open from its setup phase while pready is low. The
  // requester leaves an open transfer only when it is reset, and may start
  // a new one before our own reset has taken effect. The old request then
  // runs through its handshake unanswered, and the new one waits for it.
  assign setup = psel && !penable;
  assign launch = (setup || !pready && psel && !launched) && !apb_req && !ack_seen && quiet == 2'd3 &&
                  !core_reset_seen;
  assign answer = !pready && psel && !setup && launched && ack_seen;
  assign refuse = core_reset_seen && (setup || !pready && psel);

  always_ff @(posedge pclk) begin
    if (rst) begin
      apb_req <= 1'b0;
    end else if (apb_req && (ack_seen || core_reset_seen)) begin
      apb_req <= 1'b0;
    end else if (launch) begin
      apb_req <= 1'b1;
    end
  end

  // The core may still acknowledge a request that our reset dropped, so
  // after a reset the first request waits until the acknowledge synchronizer
  // has been low for three cycles.
  always_ff @(posedge pclk) begin
    if (rst) begin
      quiet <= 2'd0;
    end else if (ack_seen && quiet != 2'd3) begin
      quiet <= 2'd0;
    end else if (quiet != 2'd3) begin
      quiet <= quiet + 2'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      launched <= 1'b0;
    end else if (answer) begin
      pready <= 1'b1;
      pslverr <= apb_err;
      launched <= 1'b0;
    end else if (refuse) begin
      pready <= 1'b1;
      pslverr <= 1'b1;
      launched <= 1'b0;
    end else if (setup) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      launched <= launch;
    end else if (!pready && !psel) begin
      pready <= 1'b1;
      launched <= 1'b0;
    end else if (!pready) begin
      launched <= launched || launch;
    end else begin
      pslverr <= 1'b0;
    end
  end

  // Held while the request is high
  always_ff @(posedge pclk) begin
    if (launch) begin
      apb_addr <= paddr;
      apb_wdata <= pwdata;
      apb_write <= pwrite;
      apb_strb <= pstrb;
    end
  end

  // Read data are 0 after an error
  always_ff @(posedge pclk) begin
    if (rst) begin
      prdata <= '0;
    end else if (answer) begin
      prdata <= apb_rdata;
    end else if (refuse) begin
      prdata <= '0;
    end
  end

  always_ff @(posedge pclk) begin
    apb_in_reset <= rst;
  end

endmodule
