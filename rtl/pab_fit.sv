// Delay fit and result beat. Lane records are sorted by polarization, logged
// in the peak log and accumulated as differences from the first record of the
// polarization in the block. After the last record of both polarizations a
// four-stage pipeline scales the sums into intercepts, skew and slopes and
// loads the result register.
module pab_fit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Lane records
  input  logic         lane0_valid,
  input  logic [23:0]  lane0_tag,
  input  logic [15:0]  lane0_delay,
  input  logic [31:0]  lane0_peak,
  input  logic [31:0]  lane0_next,
  input  logic         lane0_flat,
  input  logic         lane1_valid,
  input  logic [23:0]  lane1_tag,
  input  logic [15:0]  lane1_delay,
  input  logic [31:0]  lane1_peak,
  input  logic [31:0]  lane1_next,
  input  logic         lane1_flat,

  input  logic         loss_event,

  // Result beat
  output logic         result_valid,
  output logic [127:0] result_data,
  output logic         result_event,
  output logic         flat_event,

  // APB reads of the peak log
  input  logic         log_req,
  input  logic         log_pol,
  input  logic [7:0]   log_addr,
  output logic         log_done,
  output logic [63:0]  log_rdata
);

  // Tag fields
  localparam int K_LSB = 0;
  localparam int POL = 4;
  localparam int FIRST = 5;
  localparam int LAST = 6;
  localparam int BLOCK_LSB = 7;
  localparam int SET = 23;

  // Records by polarization, index 0 for X and 1 for Y
  logic [1:0]  in_valid;
  logic [23:0] in_tag [2];
  logic [15:0] in_delay [2];
  logic [31:0] in_peak [2];
  logic [31:0] in_next [2];
  logic [1:0]  in_flat;

  logic [1:0][7:0]  log_write_addr;
  logic [1:0][63:0] log_write_data;

  // Record and difference stages
  logic [1:0]  record_valid;
  logic [1:0]  record_first;
  logic [1:0]  record_last;
  logic [3:0]  record_k [2];
  logic [15:0] record_delay [2];
  logic [15:0] reference [2];

  logic [1:0]         diff_valid;
  logic [1:0]         diff_first;
  logic [1:0]         diff_last;
  logic [3:0]         diff_k [2];
  logic signed [15:0] difference [2];

  // Sums
  logic signed [19:0] sum_delay [2];
  logic signed [19:0] sum_signed [2][4];
  logic [1:0]         flat_any;
  logic [1:0]         done;

  // Block header from the first X record
  logic [15:0] header_block;
  logic [3:0]  header_start;
  logic        header_set;

  // Result pipeline
  logic               form_go;
  logic [2:0]         form_valid;
  logic [15:0]        intercept [2];
  logic signed [21:0] part_low [2];
  logic signed [23:0] part_high [2];
  logic signed [23:0] sum_product [2];
  logic [15:0]        skew;
  logic signed [25:0] triple [2];
  logic signed [35:0] scaled [2];
  logic [23:0]        slope [2];
  logic [119:0]       result_fields;
  logic               loss_pending;

  logic enable;
  logic gated_clk;

  // Polarization sort
  for (genvar p = 0; p < 2; p++) begin : g_sort
    logic from_lane0;
    logic from_lane1;

    assign from_lane0 = lane0_valid && lane0_tag[POL] == 1'(p);
    assign from_lane1 = lane1_valid && lane1_tag[POL] == 1'(p);

    assign in_valid[p] = from_lane0 || from_lane1;
    assign in_tag[p] = from_lane0 ? lane0_tag : lane1_tag;
    assign in_delay[p] = from_lane0 ? lane0_delay : lane1_delay;
    assign in_peak[p] = from_lane0 ? lane0_peak : lane1_peak;
    assign in_next[p] = from_lane0 ? lane0_next : lane1_next;
    assign in_flat[p] = from_lane0 ? lane0_flat : lane1_flat;

    // Log entry 16*k + block%16
    assign log_write_addr[p] = {in_tag[p][K_LSB +: 4], in_tag[p][BLOCK_LSB +: 4]};
    assign log_write_data[p] = {in_next[p][31:16], in_peak[p][31:16], 2'b00, in_tag[p][SET], in_flat[p],
                                in_tag[p][BLOCK_LSB +: 12], in_delay[p]};
  end

  pab_peak_log u_peak_log (
    .clk         (clk),
    .rst         (rst),
    .write_valid (in_valid),
    .write_addr  (log_write_addr),
    .write_data  (log_write_data),
    .log_req     (log_req),
    .log_pol     (log_pol),
    .log_addr    (log_addr),
    .log_done    (log_done),
    .log_rdata   (log_rdata)
  );

  // Clock gate
  assign form_go = done == 2'b11;
  assign enable = rst || lane0_valid || lane1_valid || record_valid != 2'b00 || diff_valid != 2'b00 || form_go ||
                  form_valid != 3'b000 || result_valid;

  pab_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Record stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      record_valid <= 2'b00;
    end else begin
      record_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      record_first[p] <= in_tag[p][FIRST];
      record_last[p] <= in_tag[p][LAST];
      record_k[p] <= in_tag[p][K_LSB +: 4];
      record_delay[p] <= in_delay[p];
      if (in_valid[p] && in_tag[p][FIRST]) begin
        reference[p] <= in_delay[p];
      end
      if (in_valid[p]) begin
        flat_any[p] <= in_flat[p] || (flat_any[p] && !in_tag[p][FIRST]);
      end
    end
    if (in_valid[0] && in_tag[0][FIRST]) begin
      header_block <= in_tag[0][BLOCK_LSB +: 16];
      header_start <= in_tag[0][K_LSB +: 4];
      header_set <= in_tag[0][SET];
    end
  end

  // Difference from the reference, wrapped to 16 bits
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diff_valid <= 2'b00;
    end else begin
      diff_valid <= record_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      diff_first[p] <= record_first[p];
      diff_last[p] <= record_last[p];
      diff_k[p] <= record_k[p];
      difference[p] <= record_delay[p] - reference[p];
    end
  end

  // Accumulate. We keep sum_signed[b] = sum of d_k, negated where bit b of k
  // is clear, because x_k = sum of 2^b * (+1 or -1) over the bits of k. Then
  // S_xd = sum of 2^b * sum_signed[b] and no per-record multiply is needed.
  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (diff_valid[p]) begin
        if (diff_first[p]) begin
          sum_delay[p] <= '0;
        end else begin
          sum_delay[p] <= sum_delay[p] + 20'(difference[p]);
        end
        for (int b = 0; b < 4; b++) begin
          if (diff_first[p]) begin
            sum_signed[p][b] <= '0;
          end else if (diff_k[p][b]) begin
            sum_signed[p][b] <= sum_signed[p][b] + 20'(difference[p]);
          end else begin
            sum_signed[p][b] <= sum_signed[p][b] - 20'(difference[p]);
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      done <= 2'b00;
    end else begin
      done <= (done & {2{!form_go}}) | (diff_valid & diff_last);
    end
  end

  // Result pipeline control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      form_valid <= 3'b000;
      result_valid <= 1'b0;
      result_event <= 1'b0;
      flat_event <= 1'b0;
    end else begin
      form_valid <= {form_valid[1:0], form_go};
      result_valid <= form_valid[2];
      result_event <= form_valid[2];
      flat_event <= form_valid[2] && flat_any != 2'b00;
    end
  end

  // Intercepts and partial sums of S_xd. The sums, reference, header and
  // flat flags are read in place, because the next block's first record comes
  // at least 56 cycles after this block's last one.
  always_ff @(posedge gated_clk) begin
    if (form_go) begin
      for (int p = 0; p < 2; p++) begin
        intercept[p] <= reference[p] + sum_delay[p][19:4];
        part_low[p] <= 22'(sum_signed[p][0]) + (22'(sum_signed[p][1]) <<< 1);
        part_high[p] <= (24'(sum_signed[p][2]) <<< 2) + (24'(sum_signed[p][3]) <<< 3);
      end
    end
  end

  // Skew and S_xd
  always_ff @(posedge gated_clk) begin
    if (form_valid[0]) begin
      skew <= intercept[0] - intercept[1];
      for (int p = 0; p < 2; p++) begin
        sum_product[p] <= 24'(part_low[p]) + part_high[p];
      end
    end
  end

  // 3084 = 3 * (1024 + 4), so the slope takes two adds
  always_ff @(posedge gated_clk) begin
    if (form_valid[1]) begin
      for (int p = 0; p < 2; p++) begin
        triple[p] <= 26'(sum_product[p]) + (26'(sum_product[p]) <<< 1);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_slope
    assign scaled[p] = (36'(triple[p]) <<< 10) + (36'(triple[p]) <<< 2);
    assign slope[p] = 24'(scaled[p] >>> 16);
  end

  // Loss since the previous beat, including a loss in the cycle of the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      loss_pending <= 1'b0;
    end else begin
      loss_pending <= (loss_pending || loss_event) && !form_valid[2];
    end
  end

  // Result register, reset so that RESULTn read 0 after a core reset
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_fields <= '0;
    end else if (form_valid[2]) begin
      result_fields <= {loss_pending || loss_event, flat_any[1], flat_any[0], header_set, header_start,
                        header_block, slope[1], slope[0], skew, intercept[1], intercept[0]};
    end
  end

  assign result_data = {8'h00, result_fields};

endmodule
