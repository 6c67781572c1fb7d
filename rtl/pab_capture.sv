// Pilot link capture. A transferred beat lands in the edge register, which
// also serves as the skid buffer because pilot_ready is the next value of the
// "bank available" flag. The one beat that can slip in after a block
// completes with no bank free waits there until a bank frees. Each beat is
// checked against the block order and written as four column words into the
// bank being filled.
module pab_capture (
  input  logic         clk,
  input  logic         rst_early,
  input  logic         rst,
  input  logic         scan_en,

  // Pilot link
  input  logic         pilot_valid,
  output logic         pilot_ready,
  input  logic [255:0] pilot_data,
  input  logic [4:0]   pilot_stream,

  // Bank handshake with the scheduler
  input  logic [1:0]   bank_free,
  output logic         bank_take,
  output logic         take_bank,
  output logic         bank_done,
  output logic         done_bank,

  // Store write port
  output logic         write_valid,
  output logic         write_bank,
  output logic [7:0]   write_address,
  output logic [255:0] write_data,

  // Loss pulses
  output logic         loss_block,
  output logic         loss_beat,
  output logic         loss_event
);

  logic         transfer;
  logic         gate_enable;
  logic         capture_clk;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [4:0]   beat_stream;

  logic         in_block;
  logic [7:0]   position;
  logic         have_bank;
  logic         fill_bank;

  logic         handle;
  logic         in_order;
  logic         starts_block;
  logic         accept;
  logic         complete;
  logic         other_bank;
  logic         take;
  logic         have_bank_next;

  // Edge register and skid buffer
  assign transfer = pilot_valid && pilot_ready;
  assign gate_enable = transfer || rst;

  pab_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_data <= pilot_data;
    beat_stream <= pilot_stream;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer || (beat_valid && !have_bank);
    end
  end

  // Order check
  // position counts {stream, beat} of the next beat in order, so its stream
  // field is the tag that the next beat must carry. Any tag 0 beat out of
  // order starts a block, the one that breaks a block too, so a block that
  // loses its tail never costs the next one.
  assign handle = beat_valid && have_bank;
  assign in_order = in_block && (beat_stream == position[7:3]);
  assign starts_block = !in_order && (beat_stream == 5'd0);
  assign accept = handle && (in_order || starts_block);
  assign complete = handle && in_order && (position == 8'hFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_block <= 1'b0;
      position <= 8'd0;
    end else if (handle) begin
      if (in_order) begin
        in_block <= !complete;
        position <= position + 8'd1;
      end else if (starts_block) begin
        in_block <= 1'b1;
        position <= 8'd1;
      end else begin
        in_block <= 1'b0;
      end
    end
  end

  // Bank filling
  assign other_bank = !fill_bank;
  assign take = (complete || !have_bank) && bank_free[other_bank];
  assign have_bank_next = (have_bank && !complete) || take;

  always_ff @(posedge clk) begin
    if (rst) begin
      have_bank <= 1'b1;
      fill_bank <= 1'b0;
    end else begin
      have_bank <= have_bank_next;
      if (take) begin
        fill_bank <= other_bank;
      end
    end
  end

  // Ready falls one cycle before the rest of the capture is reset and rises
  // only once rst has gone, so no beat is accepted into logic held in reset.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      pilot_ready <= 1'b0;
    end else begin
      pilot_ready <= have_bank_next;
    end
  end

  // Store write, registered at the macro pins
  assign write_valid = accept;
  assign write_bank = fill_bank;
  assign write_address = in_order ? position : 8'd0;
  assign write_data = beat_data;

  // Bank events
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_take <= 1'b0;
      bank_done <= 1'b0;
    end else begin
      bank_take <= take;
      bank_done <= complete;
    end
  end

  always_ff @(posedge clk) begin
    take_bank <= other_bank;
    done_bank <= fill_bank;
  end

  // Loss pulses
  // A beat that breaks the order costs the block, and it is also counted as
  // a dropped beat unless it starts the next block itself.
  always_ff @(posedge clk) begin
    if (rst) begin
      loss_block <= 1'b0;
      loss_beat <= 1'b0;
      loss_event <= 1'b0;
    end else begin
      loss_block <= handle && in_block && !in_order;
      loss_beat <= handle && !accept;
      loss_event <= handle && !in_order && (in_block || !starts_block);
    end
  end

endmodule
