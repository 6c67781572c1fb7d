// Pilot acquisition bank
module pab #(
  parameter int LANES = 2
) (
  // Core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Pilot capture link
  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [255:0] pilot_data,
  input  logic [4:0]   pilot_stream,

  // Equalizer lock
  input  logic [15:0]  lock_status,

  // Results
  output logic         result_valid,
  output logic [127:0] result_data,
  output logic         irq,

  // Pass-through bus
  input  logic [511:0] pass_in,
  output logic [511:0] pass_out,

  // APB4
  input  logic         pclk,
  input  logic         presetn,
  input  logic [12:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  input  logic [3:0]   pstrb,
  input  logic [2:0]   pprot,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  localparam int TAG_WIDTH = 24;

  // Resets
  logic core_rst_early;
  logic core_rst;
  logic apb_rst;

  // Capture
  logic         bank_take;
  logic         take_bank;
  logic         bank_done;
  logic         done_bank;
  logic [1:0]   bank_free;
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         loss_block;
  logic         loss_beat;
  logic         loss_event;

  // Scheduler
  logic                            set_in_use;
  logic                            busy;
  logic [15:0]                     lock_north;
  logic [15:0]                     lock_south;
  logic                            pilot_slot;
  logic                            pilot_read_set;
  logic [LANES-1:0]                read_valid;
  logic [LANES-1:0]                read_bank;
  logic [LANES-1:0][4:0]           read_stream;
  logic [LANES-1:0][5:0]           read_time;
  logic [LANES-1:0]                lane_advance;
  logic [LANES-1:0]                lane_first;
  logic [LANES-1:0]                lane_real;
  logic [LANES-1:0][TAG_WIDTH-1:0] lane_tag;
  logic [4:0]                      symbol_stream;
  logic [LANES-1:0][31:0]          lane_bin;
  logic [LANES-1:0][1:0]           lane_symbol;

  // Engine records
  logic [LANES-1:0]                record_valid;
  logic [LANES-1:0][TAG_WIDTH-1:0] record_tag;
  logic [LANES-1:0][15:0]          record_delay;
  logic [LANES-1:0][31:0]          record_peak;
  logic [LANES-1:0][31:0]          record_next;
  logic [LANES-1:0]                record_flat;
  logic                            lane1_valid;
  logic [TAG_WIDTH-1:0]            lane1_tag;
  logic [15:0]                     lane1_delay;
  logic [31:0]                     lane1_peak;
  logic [31:0]                     lane1_next;
  logic                            lane1_flat;

  // Fit and registers
  logic         result_event;
  logic         flat_event;
  logic         log_req;
  logic         log_pol;
  logic [7:0]   log_addr;
  logic         log_done;
  logic [63:0]  log_rdata;
  logic         pilot_set;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         irq_enable;
  logic [1:0]   ratio;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         pilot_req;
  logic         pilot_write;
  logic [6:0]   pilot_addr;
  logic [63:0]  pilot_wdata;
  logic         pilot_done;
  logic [63:0]  pilot_rdata;

  // APB crossing
  logic         apb_req;
  logic [12:0]  apb_addr;
  logic [31:0]  apb_wdata;
  logic         apb_write;
  logic [3:0]   apb_strb;
  logic         apb_in_reset;
  logic         apb_ack;
  logic [31:0]  apb_rdata;
  logic         apb_err;
  logic         core_in_reset;

  // Scan chains are stitched after placement
  assign scan_out = 10'd0;

  // Resets
  pab_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  pab_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_early (),
    .rst       (apb_rst)
  );

  // Pass-through bus
  pab_pass_through u_pass_through (
    .clk      (core_clk),
    .pass_in  (pass_in),
    .pass_out (pass_out)
  );

  // Lock status, north edge
  always_ff @(posedge core_clk) begin
    lock_north <= lock_status;
  end

  // Capture and store
  pab_capture u_capture (
    .clk           (core_clk),
    .rst_early     (core_rst_early),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .pilot_valid   (pilot_valid),
    .pilot_ready   (pilot_ready),
    .pilot_data    (pilot_data),
    .pilot_stream  (pilot_stream),
    .bank_free     (bank_free),
    .bank_take     (bank_take),
    .take_bank     (take_bank),
    .bank_done     (bank_done),
    .done_bank     (done_bank),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .loss_block    (loss_block),
    .loss_beat     (loss_beat),
    .loss_event    (loss_event)
  );

  pab_spectrum_store #(
    .LANES (LANES)
  ) u_store (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_stream   (read_stream),
    .read_time     (read_time),
    .lane_bin      (lane_bin)
  );

  // Scheduler and pilot reference
  pab_scheduler #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_scheduler (
    .clk            (core_clk),
    .rst            (core_rst),
    .bank_take      (bank_take),
    .take_bank      (take_bank),
    .bank_done      (bank_done),
    .done_bank      (done_bank),
    .bank_free      (bank_free),
    .pilot_set      (pilot_set),
    .set_in_use     (set_in_use),
    .busy           (busy),
    .lock_in        (lock_north),
    .lock_out       (lock_south),
    .pilot_req      (pilot_req),
    .pilot_slot     (pilot_slot),
    .pilot_read_set (pilot_read_set),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_stream    (read_stream),
    .read_time      (read_time),
    .lane_advance   (lane_advance),
    .lane_first     (lane_first),
    .lane_real      (lane_real),
    .lane_tag       (lane_tag),
    .symbol_stream  (symbol_stream)
  );

  pab_pilot_ref #(
    .LANES (LANES)
  ) u_pilot_ref (
    .clk         (core_clk),
    .rst         (core_rst),
    .read_valid  (read_valid[0]),
    .read_set    (pilot_read_set),
    .read_time   (read_time[0]),
    .symbol_stream (symbol_stream),
    .slot        (pilot_slot),
    .pilot_write (pilot_write),
    .pilot_addr  (pilot_addr),
    .pilot_wdata (pilot_wdata),
    .pilot_done  (pilot_done),
    .pilot_rdata (pilot_rdata),
    .lane_symbol (lane_symbol)
  );

  // Lanes
  pab_engine #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_engine (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .advance      (lane_advance),
    .first        (lane_first),
    .real_frame   (lane_real),
    .tag          (lane_tag),
    .bin          (lane_bin),
    .symbol       (lane_symbol),
    .record_valid (record_valid),
    .record_tag   (record_tag),
    .record_delay (record_delay),
    .record_peak  (record_peak),
    .record_next  (record_next),
    .record_flat  (record_flat)
  );

  // At one lane the fit sees no lane 1 records
  if (LANES > 1) begin : g_lane1
    assign lane1_valid = record_valid[1];
    assign lane1_tag = record_tag[1];
    assign lane1_delay = record_delay[1];
    assign lane1_peak = record_peak[1];
    assign lane1_next = record_next[1];
    assign lane1_flat = record_flat[1];
  end else begin : g_no_lane1
    assign lane1_valid = 1'b0;
    assign lane1_tag = '0;
    assign lane1_delay = 16'd0;
    assign lane1_peak = 32'd0;
    assign lane1_next = 32'd0;
    assign lane1_flat = 1'b0;
  end

  // Fit and peak log
  pab_fit u_fit (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .lane0_valid  (record_valid[0]),
    .lane0_tag    (record_tag[0]),
    .lane0_delay  (record_delay[0]),
    .lane0_peak   (record_peak[0]),
    .lane0_next   (record_next[0]),
    .lane0_flat   (record_flat[0]),
    .lane1_valid  (lane1_valid),
    .lane1_tag    (lane1_tag),
    .lane1_delay  (lane1_delay),
    .lane1_peak   (lane1_peak),
    .lane1_next   (lane1_next),
    .lane1_flat   (lane1_flat),
    .loss_event   (loss_event),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_event (result_event),
    .flat_event   (flat_event),
    .log_req      (log_req),
    .log_pol      (log_pol),
    .log_addr     (log_addr),
    .log_done     (log_done),
    .log_rdata    (log_rdata)
  );

  // Registers
  pab_regs u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .apb_req       (apb_req),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_write     (apb_write),
    .apb_strb      (apb_strb),
    .apb_in_reset  (apb_in_reset),
    .apb_ack       (apb_ack),
    .apb_rdata     (apb_rdata),
    .apb_err       (apb_err),
    .core_in_reset (core_in_reset),
    .lock_status   (lock_south),
    .loss_block    (loss_block),
    .loss_beat     (loss_beat),
    .result_event  (result_event),
    .result_data   (result_data),
    .flat_event    (flat_event),
    .set_in_use    (set_in_use),
    .busy          (busy),
    .pilot_set     (pilot_set),
    .irq_enable    (irq_enable),
    .ratio         (ratio),
    .irq           (irq),
    .pilot_req     (pilot_req),
    .pilot_write   (pilot_write),
    .pilot_addr    (pilot_addr),
    .pilot_wdata   (pilot_wdata),
    .pilot_done    (pilot_done),
    .pilot_rdata   (pilot_rdata),
    .log_req       (log_req),
    .log_pol       (log_pol),
    .log_addr      (log_addr),
    .log_done      (log_done),
    .log_rdata     (log_rdata)
  );

  // APB bridge
  pab_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .rst           (apb_rst),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .pstrb         (pstrb),
    .pprot         (pprot),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .apb_req       (apb_req),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_write     (apb_write),
    .apb_strb      (apb_strb),
    .apb_in_reset  (apb_in_reset),
    .apb_ack       (apb_ack),
    .apb_rdata     (apb_rdata),
    .apb_err       (apb_err),
    .core_in_reset (core_in_reset)
  );

endmodule
