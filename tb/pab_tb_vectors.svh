// Expected vectors from the reference model

  localparam int VECTOR_BLOCKS = 17;

  logic [263:0] block_beats  [0:VECTOR_BLOCKS * 256 - 1];
  logic [63:0]  pilot_words  [0:127];
  logic [127:0] result_lines [0:VECTOR_BLOCKS * 32 - 1];
  logic [63:0]  record_lines [0:VECTOR_BLOCKS * 64 - 1];

  // Every file must hold the whole table, so a short or reordered file fails here
  task automatic load_vectors();
    int bad;
    foreach (block_beats[i])
      block_beats[i] = '1;
    foreach (result_lines[i])
      result_lines[i] = '1;
    foreach (record_lines[i])
      record_lines[i] = '1;
    $readmemh("tests/cases/blocks.hex", block_beats);
    $readmemh("tests/cases/pilot.hex", pilot_words);
    $readmemh("tests/cases/results.hex", result_lines);
    $readmemh("tests/cases/records.hex", record_lines);

    bad = 0;
    foreach (block_beats[i])
      if (block_beats[i][263:256] != 8'((i % 256) / 8))
        bad++;
    check(bad == 0, $sformatf("blocks.hex: %0d beats do not carry stream (line %% 256) / 8", bad));

    bad = 0;
    foreach (result_lines[i])
      if (result_lines[i][115:112] != 4'(i % 16) || result_lines[i][116] != 1'((i / 16) % 2) ||
          result_lines[i][111:96] != 16'd0 || result_lines[i][119] != 1'b0 || result_lines[i][127:120] != 8'd0)
        bad++;
    check(bad == 0, $sformatf("results.hex: %0d lines disagree with their start, set, block or loss fields", bad));

    bad = 0;
    foreach (record_lines[i])
      if (record_lines[i][27:16] != 12'd0 || record_lines[i][29] != 1'((i / 32) % 2) || record_lines[i][31:30] != 2'd0)
        bad++;
    check(bad == 0, $sformatf("records.hex: %0d lines disagree with their block or set fields", bad));
  endtask

  function automatic logic [127:0] expected_result(int content, int set, int number);
    logic [127:0] line;
    line = result_lines[(content * 2 + set) * 16 + number % 16];
    line[111:96] = 16'(number);
    return line;
  endfunction

  function automatic logic [63:0] expected_record(int content, int set, int stream, int number);
    logic [63:0] line;
    line = record_lines[(content * 2 + set) * 32 + stream];
    line[27:16] = 12'(number);
    return line;
  endfunction

  function automatic logic signed [15:0] record_delay(int content, int set, int stream);
    return record_lines[(content * 2 + set) * 32 + stream][15:0];
  endfunction

  function automatic string result_fields(logic [127:0] v);
    return $sformatf("intercept_x %h intercept_y %h skew %h slope_x %h slope_y %h block %0d start %0d set %0d flat %b%b loss %b top %h",
                     v[15:0], v[31:16], v[47:32], v[71:48], v[95:72], v[111:96], v[115:112], v[116], v[118], v[117],
                     v[119], v[127:120]);
  endfunction

  function automatic string record_fields(logic [63:0] v);
    return $sformatf("delay %h block %0d flat %b set %b top %b peak %h next %h",
                     v[15:0], v[27:16], v[28], v[29], v[31:30], v[47:32], v[63:48]);
  endfunction
