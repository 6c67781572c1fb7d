// One correlation lane. A frame of 64 bins is derotated by the conjugate
// pilot symbols, transformed by a 64-point radix-2^2 delay-feedback IFFT and
// squared, and the back end finds the peak lag, its parabolic fraction and
// the next-highest magnitude. Every stage holds while its input is not
// valid, so a frame's last lags leave the IFFT only when the next frame
// pushes them out. The frame's tag waits in a two-entry buffer until its
// lag 0 reaches the peak search.
module pab_lane #(
  parameter int TAG_WIDTH = 24
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 in_advance,
  input  logic                 in_first,
  input  logic                 in_real,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_bin,
  input  logic [1:0]           in_symbol,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_delay,
  output logic [31:0]          out_peak,
  output logic [31:0]          out_next,
  output logic                 out_flat
);

  logic                 lane_clk;
  logic                 gate_enable;

  logic                 advance;
  logic [31:0]          bin;
  logic [1:0]           symbol;

  logic                 derotated_valid;
  logic [17:0]          derotated_real;
  logic [17:0]          derotated_imag;
  logic [5:0]           stage_valid;
  logic [17:0]          stage_real [6];
  logic [17:0]          stage_imag [6];
  logic                 first_twiddle_valid;
  logic [17:0]          first_twiddle_real;
  logic [17:0]          first_twiddle_imag;
  logic                 first_twiddle_active;
  logic                 second_twiddle_valid;
  logic [17:0]          second_twiddle_real;
  logic [17:0]          second_twiddle_imag;
  logic                 second_twiddle_active;

  logic                 magnitude_valid;
  logic [31:0]          magnitude;
  logic                 magnitude_active;
  logic                 search_start;
  logic                 search_close;
  logic [5:0]           peak_lag;
  logic [31:0]          peak;
  logic [31:0]          left;
  logic [31:0]          right;
  logic [31:0]          next;
  logic                 search_active;
  logic                 divider_active;

  logic                 frame_start;
  logic [1:0]           waiting_real;
  logic [1:0][TAG_WIDTH-1:0] waiting_tag;
  logic                 write_slot;
  logic                 read_slot;
  logic                 search_real;
  logic [TAG_WIDTH-1:0] search_tag;
  logic                 record_start;

  // Clock gate
  assign gate_enable = rst || in_advance || advance || derotated_valid || (|stage_valid)
                       || first_twiddle_active || second_twiddle_active || magnitude_active
                       || search_active || divider_active;

  pab_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // Input register
  always_ff @(posedge lane_clk) begin
    bin <= in_bin;
    symbol <= in_symbol;
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      advance <= 1'b0;
    end else begin
      advance <= in_advance;
    end
  end

  // Front end
  pab_derotate u_derotate (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (advance),
    .in_bin    (bin),
    .in_symbol (symbol),
    .out_valid (derotated_valid),
    .out_real  (derotated_real),
    .out_imag  (derotated_imag)
  );

  pab_ifft_stage #(.STAGE(0)) u_stage0 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (derotated_valid),
    .in_real   (derotated_real),
    .in_imag   (derotated_imag),
    .out_valid (stage_valid[0]),
    .out_real  (stage_real[0]),
    .out_imag  (stage_imag[0])
  );

  pab_ifft_stage #(.STAGE(1)) u_stage1 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (stage_valid[0]),
    .in_real   (stage_real[0]),
    .in_imag   (stage_imag[0]),
    .out_valid (stage_valid[1]),
    .out_real  (stage_real[1]),
    .out_imag  (stage_imag[1])
  );

  pab_twiddle #(.SET(1)) u_first_twiddle (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (stage_valid[1]),
    .in_real   (stage_real[1]),
    .in_imag   (stage_imag[1]),
    .out_valid (first_twiddle_valid),
    .out_real  (first_twiddle_real),
    .out_imag  (first_twiddle_imag),
    .active    (first_twiddle_active)
  );

  pab_ifft_stage #(.STAGE(2)) u_stage2 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (first_twiddle_valid),
    .in_real   (first_twiddle_real),
    .in_imag   (first_twiddle_imag),
    .out_valid (stage_valid[2]),
    .out_real  (stage_real[2]),
    .out_imag  (stage_imag[2])
  );

  pab_ifft_stage #(.STAGE(3)) u_stage3 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (stage_valid[2]),
    .in_real   (stage_real[2]),
    .in_imag   (stage_imag[2]),
    .out_valid (stage_valid[3]),
    .out_real  (stage_real[3]),
    .out_imag  (stage_imag[3])
  );

  pab_twiddle #(.SET(2)) u_second_twiddle (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (stage_valid[3]),
    .in_real   (stage_real[3]),
    .in_imag   (stage_imag[3]),
    .out_valid (second_twiddle_valid),
    .out_real  (second_twiddle_real),
    .out_imag  (second_twiddle_imag),
    .active    (second_twiddle_active)
  );

  pab_ifft_stage #(.STAGE(4)) u_stage4 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (second_twiddle_valid),
    .in_real   (second_twiddle_real),
    .in_imag   (second_twiddle_imag),
    .out_valid (stage_valid[4]),
    .out_real  (stage_real[4]),
    .out_imag  (stage_imag[4])
  );

  pab_ifft_stage #(.STAGE(5)) u_stage5 (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (stage_valid[4]),
    .in_real   (stage_real[4]),
    .in_imag   (stage_imag[4]),
    .out_valid (stage_valid[5]),
    .out_real  (stage_real[5]),
    .out_imag  (stage_imag[5])
  );

  // Back end
  pab_magnitude u_magnitude (
    .clk           (lane_clk),
    .rst           (rst),
    .in_valid      (stage_valid[5]),
    .in_real       (stage_real[5]),
    .in_imag       (stage_imag[5]),
    .out_valid     (magnitude_valid),
    .out_magnitude (magnitude),
    .active        (magnitude_active)
  );

  pab_peak u_peak (
    .clk          (lane_clk),
    .rst          (rst),
    .in_valid     (magnitude_valid),
    .in_magnitude (magnitude),
    .start        (search_start),
    .close        (search_close),
    .peak_lag     (peak_lag),
    .peak         (peak),
    .left         (left),
    .right        (right),
    .next         (next),
    .active       (search_active)
  );

  pab_divider u_divider (
    .clk      (lane_clk),
    .rst      (rst),
    .start    (record_start),
    .in_lag   (peak_lag),
    .in_peak  (peak),
    .in_left  (left),
    .in_right (right),
    .done     (out_valid),
    .delay    (out_delay),
    .flat     (out_flat),
    .active   (divider_active)
  );

  // Frame tags in flight
  // Lag 0 of a frame reaches the search 78 cycles after its first bin, so at
  // most the frame and its successor are waiting at any time.
  assign frame_start = in_advance && in_first;

  always_ff @(posedge lane_clk) begin
    if (frame_start) begin
      waiting_real[write_slot] <= in_real;
      waiting_tag[write_slot] <= in_tag;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (search_start) begin
      search_tag <= waiting_tag[read_slot];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      search_real <= 1'b0;
    end else begin
      if (frame_start) begin
        write_slot <= !write_slot;
      end
      if (search_start) begin
        read_slot <= !read_slot;
        search_real <= waiting_real[read_slot];
      end
    end
  end

  // Record
  // Flush frames and the partial frame after a reset leave no record.
  assign record_start = search_close && search_real;

  always_ff @(posedge lane_clk) begin
    if (record_start) begin
      out_tag <= search_tag;
      out_peak <= peak;
      out_next <= next;
    end
  end

endmodule
