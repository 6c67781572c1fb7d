// Register file and memory windows in the core clock domain. An APB request
// from the bridge is taken once its synchronized copy is high and the
// request has been seen low since the core reset. The access is decoded from
// core copies of the bridge registers, runs on the registers, the pilot
// memory or a peak log, and is acknowledged until the request falls.
module pab_regs (
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Crossing from the bridge
  input  logic         apb_req,
  input  logic [12:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  input  logic         apb_write,
  input  logic [3:0]   apb_strb,
  input  logic         apb_in_reset,
  output logic         apb_ack,
  output logic [31:0]  apb_rdata,
  output logic         apb_err,
  output logic         core_in_reset,

  // Status sources
  input  logic [15:0]  lock_status,
  input  logic         loss_block,
  input  logic         loss_beat,
  input  logic         result_event,
  input  logic [127:0] result_data,
  input  logic         flat_event,
  input  logic         set_in_use,
  input  logic         busy,

  // Control
  output logic         pilot_set,
  output logic         irq_enable,
  output logic [1:0]   ratio,
  output logic         irq,

  // Pilot memory, held until pilot_done
  output logic         pilot_req,
  output logic         pilot_write,
  output logic [6:0]   pilot_addr,
  output logic [63:0]  pilot_wdata,
  input  logic         pilot_done,
  input  logic [63:0]  pilot_rdata,

  // Peak log, held until log_done
  output logic         log_req,
  output logic         log_pol,
  output logic [7:0]   log_addr,
  input  logic         log_done,
  input  logic [63:0]  log_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5041_4201;
  localparam logic [5:0] SETTLE_CYCLES = 6'd48;

  // Register word offsets
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] STATUS = 8'h02;
  localparam logic [7:0] LOCK = 8'h03;
  localparam logic [7:0] BLOCKS = 8'h04;
  localparam logic [7:0] LOSS = 8'h05;
  localparam logic [7:0] RESULT0 = 8'h08;
  localparam logic [7:0] RESULT1 = 8'h09;
  localparam logic [7:0] RESULT2 = 8'h0A;
  localparam logic [7:0] RESULT3 = 8'h0B;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    PILOT,
    LOG,
    ACK
  } state_t;

  state_t     state;
  logic       req_seen;
  logic       apb_reset_seen;
  logic [5:0] settle;
  logic       armed;
  logic       accept;
  logic       dropped;
  logic       stale;
  logic       finish;
  logic       owed;
  logic       reset_delayed;

  // Core copies of the request
  logic [12:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;
  logic [3:0]  access_strb;

  // Decode
  logic [7:0]  offset;
  logic        high_half;
  logic        in_registers;
  logic        in_pilot;
  logic        in_log;
  logic        known_register;
  logic        error;
  logic [31:0] register_rdata;
  logic [31:0] result_word [4];
  logic        write_ctrl;
  logic        clear_status;

  // Registers
  logic        status_result;
  logic        status_loss;
  logic        status_flat;
  logic [15:0] blocks;
  logic [15:0] lost_blocks;
  logic [15:0] lost_beats;
  logic [31:0] holding;
  logic [31:0] kept;

  pab_sync u_req_sync (
    .clk (clk),
    .d   (apb_req),
    .q   (req_seen)
  );

  pab_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_in_reset),
    .q   (apb_reset_seen)
  );

  // The reset state reaches the bridge a cycle after the reset, behind the
  // acknowledge of a pilot access that completes at the reset's first edge.
  always_ff @(posedge clk) begin
    reset_delayed <= rst;
    core_in_reset <= reset_delayed;
  end

  // Handshake
  assign accept = state == IDLE && armed && settle == SETTLE_CYCLES && req_seen;

  // The bridge drops a request before our acknowledge only when it is reset.
  // Such an access still completes here but is not acknowledged, and it
  // clears the holding and kept halves instead of loading them.
  assign stale = dropped || !req_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_seen) begin
      armed <= 1'b1;
    end
  end

  // The bridge refuses a request that it sent before it saw our reset at
  // most about 46 ns after the reset began. We take no request until
  // SETTLE_CYCLES (43 ns) after the reset ends, so such a request is never
  // performed here.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle <= '0;
    end else if (settle != SETTLE_CYCLES) begin
      settle <= settle + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      dropped <= 1'b0;
    end else if (!req_seen) begin
      dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      access_addr <= apb_addr;
      access_wdata <= apb_wdata;
      access_write <= apb_write;
      access_strb <= apb_strb;
    end
  end

  // Address decode
  assign offset = access_addr[9:2];
  assign high_half = access_addr[2];
  assign in_registers = access_addr[12:10] == 3'b000;
  assign in_pilot = access_addr[12:10] == 3'b001;
  assign in_log = access_addr[12:11] == 2'b01 || access_addr[12:11] == 2'b10;

  for (genvar n = 0; n < 4; n++) begin : g_result_word
    assign result_word[n] = result_data[32*n +: 32];
  end

  always_comb begin
    known_register = 1'b1;
    register_rdata = '0;
    case (offset)
      ID: register_rdata = ID_VALUE;
      CTRL: register_rdata = {26'd0, ratio, 2'b00, irq_enable, pilot_set};
      STATUS: register_rdata = {27'd0, busy, set_in_use, status_flat, status_loss, status_result};
      LOCK: register_rdata = {16'd0, lock_status};
      BLOCKS: register_rdata = {16'd0, blocks};
      LOSS: register_rdata = {lost_beats, lost_blocks};
      RESULT0: register_rdata = result_word[0];
      RESULT1: register_rdata = result_word[1];
      RESULT2: register_rdata = result_word[2];
      RESULT3: register_rdata = result_word[3];
      default: known_register = 1'b0;
    endcase
  end

  assign error = access_addr[1:0] != 2'b00 ||
                 in_registers && !known_register ||
                 in_pilot && access_write && access_strb != 4'b1111 ||
                 in_log && access_write ||
                 !in_registers && !in_pilot && !in_log;

  assign write_ctrl = state == DECODE && !error && in_registers && access_write && offset == CTRL &&
                      access_strb[0];
  assign clear_status = state == DECODE && !error && in_registers && access_write && offset == STATUS &&
                        access_strb[0];

  // Access sequence
  assign finish = state == DECODE && (error || in_registers || access_write != high_half) ||
                  state == PILOT && pilot_done ||
                  state == LOG && log_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      pilot_req <= 1'b0;
      log_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (finish && stale) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACK;
          end else if (in_pilot) begin
            pilot_req <= 1'b1;
            state <= PILOT;
          end else begin
            log_req <= 1'b1;
            state <= LOG;
          end
        end
        PILOT, LOG: begin
          if (finish) begin
            pilot_req <= 1'b0;
            log_req <= 1'b0;
          end
          if (finish && stale) begin
            state <= IDLE;
          end else if (finish) begin
            state <= ACK;
          end
        end
        default: begin
          if (!req_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge is held, through a core reset too, until we see the
  // request low. A pilot access that completes at the reset's first edge has
  // been performed, so it is still acknowledged.
  assign owed = state == PILOT && pilot_done && !stale;

  always_ff @(posedge clk) begin
    if (!req_seen) begin
      apb_ack <= 1'b0;
    end else if (rst ? owed : finish && !stale) begin
      apb_ack <= 1'b1;
    end
  end

  // Memory requests, held by the access registers
  assign pilot_write = access_write;
  assign pilot_addr = access_addr[9:3];
  assign pilot_wdata = {access_wdata, holding};
  assign log_pol = access_addr[12];
  assign log_addr = access_addr[10:3];

  // Read data, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == DECODE && finish) begin
      apb_err <= error;
      if (error || access_write) begin
        apb_rdata <= '0;
      end else if (in_registers) begin
        apb_rdata <= register_rdata;
      end else begin
        apb_rdata <= kept;
      end
    end else if (state == PILOT && pilot_done) begin
      apb_err <= 1'b0;
      apb_rdata <= access_write ? '0 : pilot_rdata[31:0];
    end else if (state == LOG && log_done) begin
      apb_err <= 1'b0;
      apb_rdata <= log_rdata[31:0];
    end
  end

  // Pilot write holding half and kept read half, cleared by an APB reset.
  // The holding half is part of a pending pilot write, so while one is
  // pending the clear waits for that write to complete.
  always_ff @(posedge clk) begin
    if (rst || finish && stale) begin
      holding <= '0;
      kept <= '0;
    end else if (apb_reset_seen) begin
      kept <= '0;
      if (!pilot_req) begin
        holding <= '0;
      end
    end else begin
      if (state == DECODE && !error && in_pilot && access_write && !high_half) begin
        holding <= access_wdata;
      end
      if (state == PILOT && pilot_done && !access_write) begin
        kept <= pilot_rdata[63:32];
      end
      if (state == LOG && log_done) begin
        kept <= log_rdata[63:32];
      end
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (rst) begin
      pilot_set <= 1'b0;
      irq_enable <= 1'b0;
      ratio <= 2'b00;
    end else if (write_ctrl) begin
      pilot_set <= access_wdata[0];
      irq_enable <= access_wdata[1];
      ratio <= access_wdata[5:4];
    end
  end

  // Status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      status_result <= 1'b0;
      status_loss <= 1'b0;
      status_flat <= 1'b0;
    end else begin
      status_result <= result_event || status_result && !(clear_status && access_wdata[0]);
      status_loss <= loss_block || loss_beat || status_loss && !(clear_status && access_wdata[1]);
      status_flat <= flat_event || status_flat && !(clear_status && access_wdata[2]);
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks <= '0;
      lost_blocks <= '0;
      lost_beats <= '0;
    end else begin
      if (result_event) begin
        blocks <= blocks + 16'd1;
      end
      if (loss_block && lost_blocks != 16'hFFFF) begin
        lost_blocks <= lost_blocks + 16'd1;
      end
      if (loss_beat && lost_beats != 16'hFFFF) begin
        lost_beats <= lost_beats + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= status_result && irq_enable;
    end
  end

endmodule
