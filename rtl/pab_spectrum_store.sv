// Spectrum store: two banks of four columns, column m holding bins 2m and
// 2m+1 of a stream at address 8s+beat. A macro takes the capture's write when
// its bank is filling, or the read of the lane whose column and bank bit
// select it. Each column's bank mux follows the lane that read it, and each
// lane picks its column and half three cycles after its read request.
module pab_spectrum_store #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Capture writes
  input  logic                   write_valid,
  input  logic                   write_bank,
  input  logic [7:0]             write_address,
  input  logic [255:0]           write_data,

  // Lane reads, bin bitrev6(time) of the stream
  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0]       read_bank,
  input  logic [LANES-1:0][4:0]  read_stream,
  input  logic [LANES-1:0][5:0]  read_time,

  // Bins to the lanes, zero when there was no read
  output logic [LANES-1:0][31:0] lane_bin
);

  localparam int COLUMNS = 4;
  localparam int BANKS = 2;

  logic [LANES-1:0][1:0] read_column;
  logic [LANES-1:0][7:0] read_address;
  logic [LANES-1:0]      read_half;

  logic                  write_enable;
  logic [COLUMNS-1:0]    column_clk;
  logic [COLUMNS-1:0][63:0] column_wdata;
  logic [COLUMNS-1:0]    column_bank_next;
  logic [COLUMNS-1:0][2:0] column_bank;
  logic [COLUMNS-1:0][63:0] column_word;
  logic [COLUMNS-1:0][BANKS-1:0][63:0] read_data;

  logic [2:0][LANES-1:0] lane_valid;
  logic [2:0][LANES-1:0][1:0] lane_column;
  logic [2:0][LANES-1:0] lane_half;

  // Read address of each lane
  // Bin n = bitrev6(t) sits in column {t3, t4}, at address 8s + {t0, t1, t2}, in half t5.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    assign read_column[lane] = {read_time[lane][3], read_time[lane][4]};
    assign read_address[lane] = {read_stream[lane], read_time[lane][0], read_time[lane][1], read_time[lane][2]};
    assign read_half[lane] = read_time[lane][5];
  end

  // Column write data, shared by both banks of a column
  assign write_enable = write_valid || rst;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [LANES-1:0] column_hit;

    pab_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .scan_en   (scan_en),
      .gated_clk (column_clk[column])
    );

    always_ff @(posedge column_clk[column]) begin
      column_wdata[column] <= write_data[64*column +: 64];
    end

    // Bank read by this column's lane
    for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
      assign column_hit[lane] = read_valid[lane] && (read_column[lane] == 2'(column)) && read_bank[lane];
    end

    assign column_bank_next[column] = |column_hit;

    always_ff @(posedge clk) begin
      column_bank[column] <= {column_bank[column][1:0], column_bank_next[column]};
    end

    assign column_word[column] = column_bank[column][2] ? read_data[column][1] : read_data[column][0];

    // Macros of the column
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      logic             write_hit;
      logic [LANES-1:0] lane_hit;
      logic [LANES-1:0][7:0] lane_address;
      logic [7:0]       read_address_or;
      logic             macro_ce;
      logic             macro_we;
      logic [7:0]       macro_addr;
      logic [63:0]      macro_rdata;

      assign write_hit = write_valid && (write_bank == 1'(bank));

      for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        assign lane_hit[lane] = read_valid[lane] && (read_column[lane] == 2'(column)) && (read_bank[lane] == 1'(bank));
        assign lane_address[lane] = lane_hit[lane] ? read_address[lane] : 8'd0;
      end

      // The lanes never read the same column in one cycle, so an OR serves as the mux
      always_comb begin
        read_address_or = 8'd0;
        for (int lane = 0; lane < LANES; lane++) begin
          read_address_or = read_address_or | lane_address[lane];
        end
      end

      // Registers at the macro pins
      always_ff @(posedge clk) begin
        if (rst) begin
          macro_ce <= 1'b0;
          macro_we <= 1'b0;
        end else begin
          macro_ce <= write_hit || (|lane_hit);
          macro_we <= write_hit;
        end
      end

      always_ff @(posedge clk) begin
        macro_addr <= write_hit ? write_address : read_address_or;
      end

      pab_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (macro_ce),
        .we    (macro_we),
        .addr  (macro_addr),
        .wdata (column_wdata[column]),
        .rdata (macro_rdata)
      );

      always_ff @(posedge clk) begin
        read_data[column][bank] <= macro_rdata;
      end
    end
  end

  // Lane select, aligned with the read data registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {lane_valid[1:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_column <= {lane_column[1:0], read_column};
    lane_half <= {lane_half[1:0], read_half};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic [63:0] lane_word;

    assign lane_word = column_word[lane_column[2][lane]];
    assign lane_bin[lane] = !lane_valid[2][lane] ? 32'd0 : (lane_half[2][lane] ? lane_word[63:32] : lane_word[31:0]);
  end

endmodule
