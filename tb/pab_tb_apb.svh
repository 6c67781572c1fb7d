// APB requester and the register models it keeps up to date

  typedef struct {
    logic [31:0] rdata;
    bit          err;
    bit          aborted;
    int          waited;
    longint      start_edge;
    longint      end_edge;
    longint      start_pclk;
  } apb_result_t;

  bit     apb_busy = 1'b0;
  bit     apb_abort = 1'b0;
  bit     apb_ctrl_write_open = 1'b0;
  logic [31:0] pilot_hold_model = '0;

  function automatic logic [12:0] pilot_addr(int word, int half);
    return 13'h400 + 13'(word * 8 + half * 4);
  endfunction

  function automatic logic [12:0] log_addr(int polarization, int entry, int half);
    return (polarization != 0 ? 13'h1000 : 13'h0800) + 13'(entry * 8 + half * 4);
  endfunction

  function automatic bit changes_irq(logic [12:0] addr);
    return addr == ADDR_CTRL || addr == ADDR_STATUS;
  endfunction

  // One requester process serves every access, so that the protocol code exists once in the
  // compiled bench; the tasks below only post a request and wait for it.
  localparam int MODE_RAW        = 0;
  localparam int MODE_READ       = 1;
  localparam int MODE_EXPECT     = 2;
  localparam int MODE_WRITE      = 3;
  localparam int MODE_ERROR_READ = 4;
  localparam int MODE_ERROR_ZERO = 5;

  typedef struct {
    int          mode;
    bit          write;
    logic [12:0] addr;
    logic [31:0] wdata;
    logic [3:0]  strb;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          expect_err;
    string       what;
  } apb_request_t;

  apb_request_t apb_request;
  apb_result_t  apb_response;
  int           apb_posted = 0;
  int           apb_served = 0;

  task automatic apb_run(apb_request_t q, output apb_result_t r);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    apb_request = q;
    apb_posted++;
    wait (apb_served == apb_posted);
    r = apb_response;
    apb_busy = 1'b0;
  endtask

  initial begin
    forever begin
      wait (apb_posted != apb_served);
      apb_transfer(apb_request, apb_response);
      apb_judge(apb_request, apb_response);
      apb_served = apb_posted;
    end
  end

  // Setup phase from the next pclk edge, access phase until pready. Inputs change 100 ps after
  // an edge because Verilator runs a non-blocking assignment in an initial block as a blocking one.
  // A presetn pulse ends the transfer, as the requester is reset with the bridge.
  task automatic apb_transfer(apb_request_t q, output apb_result_t r);
    r.rdata = '0;
    r.err = 1'b0;
    r.aborted = 1'b0;
    r.waited = 0;
    @(posedge pclk);
    apb_abort = 1'b0;
    r.start_edge = core_edges;
    r.start_pclk = pclk_edges;
    if (q.write && changes_irq(q.addr))
      apb_ctrl_write_open = 1'b1;
    #0.1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = q.write;
    paddr = q.addr;
    pwdata = q.write ? q.wdata : 32'($urandom);
    pstrb = q.write ? q.strb : 4'h0;
    pprot = 3'($urandom);
    @(posedge pclk);
    if (apb_abort || !presetn) begin
      r.aborted = 1'b1;
    end else begin
      #0.1;
      penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_abort || !presetn) begin
          r.aborted = 1'b1;
          break;
        end
        if (pready) begin
          r.rdata = prdata;
          r.err = pslverr;
          break;
        end
        r.waited++;
        if (r.waited >= APB_TIMEOUT) begin
          check(1'b0, $sformatf("APB %s at %h hangs: no pready for %0d pclk cycles", pick(q.write, "write", "read"), q.addr, r.waited));
          r.aborted = 1'b1;
          break;
        end
      end
    end
    r.end_edge = core_edges;
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
    paddr = 13'($urandom);
    pwdata = 32'($urandom);
    if (!r.aborted && !r.err && q.write)
      model_write(q.addr, q.wdata, q.strb, r);
    if (r.aborted && q.write && changes_irq(q.addr)) begin
      ctrl_known = 1'b0;
      status_result_known = 1'b0;
      status_loss_known = 1'b0;
      status_flat_known = 1'b0;
    end
    if (q.write && changes_irq(q.addr)) begin
      apb_ctrl_write_open = 1'b0;
      irq_quiet_from = core_edges + 6;
    end
  endtask

  function automatic void apb_judge(apb_request_t q, apb_result_t r);
    string ending;
    ending = $sformatf("pslverr %b%s", r.err, pick(r.aborted, " (aborted)", ""));
    case (q.mode)
      MODE_READ:
        check(!r.aborted && !r.err, $sformatf("%s: read of %h ended with %s", q.what, q.addr, ending));
      MODE_EXPECT: begin
        check(!r.aborted && !r.err, $sformatf("%s: read of %h ended with %s", q.what, q.addr, ending));
        check(((r.rdata ^ q.expected) & q.mask) == '0,
              $sformatf("%s: read %h from %h, expected %h (mask %h)", q.what, r.rdata, q.addr, q.expected, q.mask));
      end
      MODE_WRITE:
        check(!r.aborted && r.err == q.expect_err,
              $sformatf("%s: write of %h to %h with pstrb %b ended with %s, expected pslverr %b", q.what, q.wdata, q.addr,
                        q.strb, ending, q.expect_err));
      MODE_ERROR_READ:
        check(!r.aborted && r.err, $sformatf("%s: read of %h ended with %s, expected pslverr", q.what, q.addr, ending));
      MODE_ERROR_ZERO:
        check(!r.aborted && r.err && r.rdata == 32'h0,
              $sformatf("%s: read of %h gave %s and data %h, expected pslverr with data 0", q.what, q.addr, ending, r.rdata));
      default: ;
    endcase
  endfunction

  function automatic apb_request_t apb_make(int mode, bit write, logic [12:0] addr, logic [31:0] wdata, logic [3:0] strb,
                                            logic [31:0] expected, logic [31:0] mask, bit expect_err, string what);
    apb_request_t q;
    q.mode = mode;
    q.write = write;
    q.addr = addr;
    q.wdata = wdata;
    q.strb = strb;
    q.expected = expected;
    q.mask = mask;
    q.expect_err = expect_err;
    q.what = what;
    return q;
  endfunction

  task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output apb_result_t r);
    apb_run(apb_make(MODE_RAW, write, addr, wdata, strb, 32'h0, 32'h0, 1'b0, ""), r);
  endtask

  // A register write lands somewhere between the setup edge and pready
  function automatic void model_write(logic [12:0] addr, logic [31:0] data, logic [3:0] strb, apb_result_t r);
    set_change_t change;
    if (addr == ADDR_CTRL && strb[0]) begin
      ctrl_model = data[7:0] & 8'h33;
      ctrl_known = 1'b1;
      change.from_edge = r.start_edge;
      change.to_edge = r.end_edge;
      change.value = data[0];
      set_changes.push_back(change);
    end
    if (addr == ADDR_STATUS && strb[0]) begin
      if (data[0]) begin
        status_result_known = last_result_edge < r.start_edge - 4;
        status_result_model = 1'b0;
      end
      if (data[1]) begin
        status_loss_known = last_loss_edge < r.start_edge - 8;
        status_loss_model = 1'b0;
      end
      if (data[2]) begin
        status_flat_known = last_flat_edge < r.start_edge - 4;
        status_flat_model = 1'b0;
      end
    end
    if (addr >= 13'h400 && addr < 13'h800 && strb == 4'hF) begin
      if (addr[2])
        pilot_write_model(int'(addr[9:3]), {data, pilot_hold_model});
      else
        pilot_hold_model = data;
    end
  endfunction

  // Pilot memory as written by this run
  logic [63:0] pilot_model [0:127] = '{default: '0};
  bit          pilot_model_known [0:127] = '{default: 1'b0};

  function automatic void pilot_write_model(int word, logic [63:0] value);
    pilot_model[word] = value;
    pilot_model_known[word] = 1'b1;
  endfunction

  // Tasks that check as they go
  task automatic reg_write(logic [12:0] addr, logic [31:0] data, logic [3:0] strb, bit expect_err, string what);
    apb_result_t r;
    apb_run(apb_make(MODE_WRITE, 1'b1, addr, data, strb, 32'h0, 32'h0, expect_err, what), r);
  endtask

  task automatic reg_read(logic [12:0] addr, output logic [31:0] data, input string what);
    apb_result_t r;
    apb_run(apb_make(MODE_READ, 1'b0, addr, 32'h0, 4'h0, 32'h0, 32'h0, 1'b0, what), r);
    data = r.rdata;
  endtask

  task automatic expect_read(logic [12:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    apb_result_t r;
    apb_run(apb_make(MODE_EXPECT, 1'b0, addr, 32'h0, 4'h0, expected, mask, 1'b0, what), r);
  endtask

  task automatic expect_error_read(logic [12:0] addr, string what);
    apb_result_t r;
    apb_run(apb_make(MODE_ERROR_READ, 1'b0, addr, 32'h0, 4'h0, 32'h0, 32'h0, 1'b1, what), r);
  endtask

  task automatic expect_error_read_zero(logic [12:0] addr, string what);
    apb_result_t r;
    apb_run(apb_make(MODE_ERROR_ZERO, 1'b0, addr, 32'h0, 4'h0, 32'h0, 32'h0, 1'b1, what), r);
  endtask

  task automatic write_pilot_word(int word, logic [63:0] value, string what, output int waited);
    apb_result_t r;
    apb_access(1'b1, pilot_addr(word, 0), value[31:0], 4'hF, r);
    check(!r.aborted && !r.err, $sformatf("%s: low-half write of pilot word %0d failed", what, word));
    waited = r.waited;
    apb_access(1'b1, pilot_addr(word, 1), value[63:32], 4'hF, r);
    check(!r.aborted && !r.err, $sformatf("%s: high-half write of pilot word %0d failed", what, word));
    if (r.waited > waited)
      waited = r.waited;
  endtask

  task automatic read_pilot_word(int word, output logic [63:0] value, output int waited, input string what);
    apb_result_t r;
    apb_access(1'b0, pilot_addr(word, 0), 32'h0, 4'h0, r);
    check(!r.aborted && !r.err, $sformatf("%s: low-half read of pilot word %0d failed", what, word));
    value[31:0] = r.rdata;
    waited = r.waited;
    apb_access(1'b0, pilot_addr(word, 1), 32'h0, 4'h0, r);
    check(!r.aborted && !r.err, $sformatf("%s: high-half read of pilot word %0d failed", what, word));
    value[63:32] = r.rdata;
    if (r.waited > waited)
      waited = r.waited;
  endtask

  task automatic read_log_record(int polarization, int entry, output logic [63:0] value, input string what);
    logic [31:0] data;
    reg_read(log_addr(polarization, entry, 0), data, what);
    value[31:0] = data;
    reg_read(log_addr(polarization, entry, 1), data, what);
    value[63:32] = data;
  endtask

  int pilot_idle_wait_max = 0;

  task automatic load_pilot_words(int first, int last);
    int waited;
    for (int w = first; w <= last; w++) begin
      write_pilot_word(w, pilot_words[w], "pilot load", waited);
      if (waited > pilot_idle_wait_max)
        pilot_idle_wait_max = waited;
    end
  endtask

  task automatic load_pilot_set(int set);
    load_pilot_words(64 * set, 64 * set + 63);
  endtask

  // STATUS bits 0 to 2 from the models, bits 3 and 4 from the caller
  task automatic expect_status(bit set_in_use, bit busy, bit check_engine, string what);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = {27'h0, busy, set_in_use, status_flat_model, status_loss_model, status_result_model};
    mask = {27'h7FF_FFFF, check_engine, check_engine, status_flat_known, status_loss_known, status_result_known};
    expect_read(ADDR_STATUS, expected, mask, what);
  endtask

  task automatic expect_loss_counts(string what);
    expect_read(ADDR_LOSS, {16'(model_loss_beats), 16'(model_loss_blocks)}, 32'hFFFF_FFFF,
                $sformatf("%s: LOSS (model: %0d beats, %0d blocks)", what, model_loss_beats, model_loss_blocks));
  endtask

  task automatic expect_result_registers(string what);
    for (int n = 0; n < 4; n++)
      expect_read(ADDR_RESULT0 + 13'(4 * n), last_result[32 * n +: 32], 32'hFFFF_FFFF, $sformatf("%s: RESULT%0d", what, n));
  endtask

  task automatic sync_ctrl_model(string what);
    logic [31:0] data;
    reg_read(ADDR_CTRL, data, what);
    ctrl_model = data[7:0];
    ctrl_known = 1'b1;
  endtask

  task automatic check_block_records(int number, int first_k, int count, string what);
    logic [63:0] got;
    logic [63:0] want;
    int          k;
    for (int i = 0; i < count; i++) begin
      k = (first_k + i) % 16;
      for (int p = 0; p < 2; p++) begin
        read_log_record(p, 16 * k + number % 16, got, what);
        want = expected_record(hist_content[number], hist_set[number], 2 * k + p, number);
        check(got == want || hist_content[number] < 0,
              $sformatf("%s: peak log %s entry %0d (block %0d, subcarrier %0d)\n      got      %s\n      expected %s",
                        what, pick(p != 0, "Y", "X"), 16 * k + number % 16, number, k, record_fields(got), record_fields(want)));
      end
    end
  endtask
