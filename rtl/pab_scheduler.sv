// Scheduler. It takes full banks in order and issues their streams as
// frames of 64 cycles, lane 0 first and lane 1 the same sequence eight
// cycles later, starting each block at subcarrier block % 16. After the last
// real frame a flush frame pushes the record out of the lanes if nothing
// waits, and a pending APB pilot access takes the cycle before a frame.
module pab_scheduler #(
  parameter int LANES = 2,
  parameter int TAG_WIDTH = 24
) (
  input  logic                          clk,
  input  logic                          rst,

  // Bank handshake with the capture
  input  logic                          bank_take,
  input  logic                          take_bank,
  input  logic                          bank_done,
  input  logic                          done_bank,
  output logic [1:0]                    bank_free,

  // Register file
  input  logic                          pilot_set,
  output logic                          set_in_use,
  output logic                          busy,
  input  logic [15:0]                   lock_in,
  output logic [15:0]                   lock_out,

  // Pilot memory
  input  logic                          pilot_req,
  output logic                          pilot_slot,
  output logic                          pilot_read_set,

  // Store reads, one per lane
  output logic [LANES-1:0]              read_valid,
  output logic [LANES-1:0]              read_bank,
  output logic [LANES-1:0][4:0]         read_stream,
  output logic [LANES-1:0][5:0]         read_time,

  // Lane inputs, aligned with the bins that the store returns
  output logic [LANES-1:0]              lane_advance,
  output logic [LANES-1:0]              lane_first,
  output logic [LANES-1:0]              lane_real,
  output logic [LANES-1:0][TAG_WIDTH-1:0] lane_tag,
  output logic [4:0]                    symbol_stream
);

  // Bank states
  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;

  // Store and pilot reads take three cycles to reach the lanes
  localparam int READ_LATENCY = 3;
  localparam int LANE1_OFFSET = 8;
  localparam int RELEASE_LANE = LANES - 1;

  logic [1:0][1:0] bank_state;
  logic            next_bank;
  logic [15:0]     next_block;

  logic            block_open;
  logic            block_bank;
  logic            block_set;
  logic [15:0]     block_number;
  logic [3:0]      pair;
  logic            polarization;
  logic            need_flush;
  logic            pilot_busy;

  // Per-lane issue registers
  logic [LANES-1:0]              issue_active;
  logic [LANES-1:0][5:0]         issue_time;
  logic [LANES-1:0]              issue_first;
  logic [LANES-1:0]              frame_real;
  logic [LANES-1:0]              frame_last;
  logic [LANES-1:0]              frame_bank;
  logic [LANES-1:0][4:0]         frame_stream;
  logic [LANES-1:0][TAG_WIDTH-1:0] frame_tag;

  // Frame decision
  logic            frame_end;
  logic            pilot_pending;
  logic            block_waiting;
  logic            hold;
  logic            start_block;
  logic            continue_block;
  logic            start_flush;
  logic            start_real;

  logic [3:0]      new_pair;
  logic            new_polarization;
  logic [15:0]     new_number;
  logic            new_set;
  logic            new_bank;
  logic [3:0]      new_subcarrier;
  logic            new_first;
  logic            new_last_polarization;
  logic            new_last_frame;
  logic [TAG_WIDTH-1:0] new_tag;

  logic [LANES-1:0] lane_load;
  logic            release_bank_now;
  logic            released_bank;

  assign frame_end = !issue_active[0] || (issue_time[0] == 6'd63);
  assign pilot_pending = pilot_req && !pilot_busy;
  assign block_waiting = bank_state[next_bank] == FULL;

  assign hold = frame_end && pilot_pending;
  assign continue_block = frame_end && !pilot_pending && block_open;
  assign start_block = frame_end && !pilot_pending && !block_open && block_waiting;
  assign start_flush = frame_end && !pilot_pending && !block_open && !block_waiting && need_flush;
  assign start_real = start_block || continue_block;

  // Next real frame
  assign new_pair = start_block ? 4'd0 : pair;
  assign new_polarization = start_block ? 1'b0 : polarization;
  assign new_number = start_block ? next_block : block_number;
  assign new_set = start_block ? pilot_set : block_set;
  assign new_bank = start_block ? next_bank : block_bank;
  assign new_subcarrier = new_number[3:0] + new_pair;
  assign new_first = new_pair == 4'd0;
  assign new_last_polarization = new_pair == 4'd15;
  assign new_last_frame = new_last_polarization && ((LANES > 1) || new_polarization);
  assign new_tag = {new_set, new_number, new_last_polarization, new_first, new_polarization, new_subcarrier};

  // Block progress
  always_ff @(posedge clk) begin
    if (rst) begin
      block_open <= 1'b0;
      next_bank <= 1'b0;
      next_block <= 16'd0;
      need_flush <= 1'b0;
      set_in_use <= 1'b0;
    end else begin
      if (start_real) begin
        block_open <= !new_last_frame;
        need_flush <= 1'b1;
      end else if (start_flush) begin
        need_flush <= 1'b0;
      end
      if (start_block) begin
        next_bank <= !next_bank;
        next_block <= next_block + 16'd1;
        set_in_use <= pilot_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      block_bank <= next_bank;
      block_set <= pilot_set;
      block_number <= next_block;
    end
  end

  // At one lane each subcarrier goes X then Y through lane 0
  always_ff @(posedge clk) begin
    if (start_real) begin
      if ((LANES > 1) || new_polarization) begin
        pair <= new_pair + 4'd1;
        polarization <= 1'b0;
      end else begin
        pair <= new_pair;
        polarization <= 1'b1;
      end
    end
  end

  // Pilot memory slot
  // The busy flag holds until the request falls, so a request still high in
  // the cycle after pilot_done never gets a second slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_slot <= 1'b0;
      pilot_busy <= 1'b0;
    end else begin
      pilot_slot <= hold;
      if (hold) begin
        pilot_busy <= 1'b1;
      end else if (!pilot_req) begin
        pilot_busy <= 1'b0;
      end
    end
  end

  // Lane 0 issue
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active[0] <= 1'b0;
    end else if (start_real || start_flush) begin
      issue_active[0] <= 1'b1;
    end else if (frame_end) begin
      issue_active[0] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_real || start_flush) begin
      issue_time[0] <= 6'd0;
    end else begin
      issue_time[0] <= issue_time[0] + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_real) begin
      frame_real[0] <= 1'b1;
      frame_last[0] <= new_last_frame;
      frame_bank[0] <= new_bank;
      frame_stream[0] <= {new_subcarrier, new_polarization};
      frame_tag[0] <= new_tag;
    end else if (start_flush) begin
      frame_real[0] <= 1'b0;
      frame_last[0] <= 1'b0;
    end
  end

  assign issue_first[0] = issue_active[0] && (issue_time[0] == 6'd0);
  assign pilot_read_set = frame_tag[0][TAG_WIDTH-1];

  // Lane 1 issue, lane 0's sequence eight cycles later
  if (LANES > 1) begin : g_lane1_issue
    logic [LANE1_OFFSET-2:0] active_delay;
    logic [LANE1_OFFSET-2:0] first_delay;

    always_ff @(posedge clk) begin
      if (rst) begin
        active_delay <= '0;
        first_delay <= '0;
        issue_active[1] <= 1'b0;
      end else begin
        active_delay <= {active_delay[LANE1_OFFSET-3:0], issue_active[0]};
        first_delay <= {first_delay[LANE1_OFFSET-3:0], issue_first[0]};
        issue_active[1] <= active_delay[LANE1_OFFSET-2];
      end
    end

    // Lane 0 keeps its frame registers for at least 64 cycles, so lane 1 copies them at its own first cycle
    always_ff @(posedge clk) begin
      if (first_delay[LANE1_OFFSET-2]) begin
        issue_time[1] <= 6'd0;
        frame_real[1] <= frame_real[0];
        frame_last[1] <= frame_last[0];
        frame_bank[1] <= frame_bank[0];
        frame_stream[1] <= {frame_stream[0][4:1], 1'b1};
        frame_tag[1] <= {frame_tag[0][TAG_WIDTH-1:5], 1'b1, frame_tag[0][3:0]};
      end else begin
        issue_time[1] <= issue_time[1] + 6'd1;
      end
    end

    assign issue_first[1] = issue_active[1] && (issue_time[1] == 6'd0);
  end

  // Read requests
  assign read_valid = issue_active & frame_real;
  assign read_bank = frame_bank;
  assign read_stream = frame_stream;
  assign read_time = issue_time;

  // Lane inputs, READ_LATENCY cycles behind the issue
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [READ_LATENCY-2:0] active_delay;
    logic [READ_LATENCY-2:0] first_delay;

    always_ff @(posedge clk) begin
      if (rst) begin
        active_delay <= '0;
        first_delay <= '0;
        lane_advance[lane] <= 1'b0;
        lane_first[lane] <= 1'b0;
      end else begin
        active_delay <= {active_delay[READ_LATENCY-3:0], issue_active[lane]};
        first_delay <= {first_delay[READ_LATENCY-3:0], issue_first[lane]};
        lane_advance[lane] <= active_delay[READ_LATENCY-2];
        lane_first[lane] <= first_delay[READ_LATENCY-2];
      end
    end

    assign lane_load[lane] = first_delay[READ_LATENCY-2];

    always_ff @(posedge clk) begin
      if (lane_load[lane]) begin
        lane_real[lane] <= frame_real[lane];
        lane_tag[lane] <= frame_tag[lane];
      end
    end
  end

  // Lane 0's stream picks the symbols from the pilot word
  always_ff @(posedge clk) begin
    if (lane_load[0]) begin
      symbol_stream <= frame_stream[0];
    end
  end

  // Bank release after the last read of the block's last frame
  assign release_bank_now = issue_active[RELEASE_LANE] && frame_real[RELEASE_LANE] && frame_last[RELEASE_LANE] && (issue_time[RELEASE_LANE] == 6'd63);
  assign released_bank = frame_bank[RELEASE_LANE];

  // Bank states
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_state[bank] <= (bank == 0) ? FILLING : FREE;
      end else if (release_bank_now && (released_bank == 1'(bank))) begin
        bank_state[bank] <= FREE;
      end else if (start_block && (next_bank == 1'(bank))) begin
        bank_state[bank] <= IN_USE;
      end else if (bank_done && (done_bank == 1'(bank))) begin
        bank_state[bank] <= FULL;
      end else if (bank_take && (take_bank == 1'(bank))) begin
        bank_state[bank] <= FILLING;
      end
    end

    assign bank_free[bank] = bank_state[bank] == FREE;
  end

  // Busy while a bank is full or in use
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= (bank_state[0][1] || bank_state[1][1]);
    end
  end

  // Lock status passes on to the register file
  assign lock_out = lock_in;

endmodule
