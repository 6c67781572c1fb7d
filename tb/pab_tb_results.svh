// Expected results and the result monitor

  typedef struct {
    int     content;
    int     send_id;
    longint complete_edge;
    longint start_low;
    bit     found_idle;
  } expect_t;

  typedef struct {
    longint from_edge;
    longint to_edge;
    bit     value;
  } set_change_t;

  expect_t      expect_queue[$];
  set_change_t  set_changes[$];
  int           hist_content[$];
  int           hist_set[$];
  longint       result_edges[$];
  logic [127:0] last_result = '0;
  int           results_since_reset = 0;
  int           results_total = 0;
  int           blocks_completed = 0;
  longint       last_start_low = -1000000;
  longint       loss_ref_edge = 0;
  bit           loss_ref_is_reset = 1'b1;
  longint       last_result_edge = -1000000;
  longint       last_flat_edge = -1000000;
  bit           content_check = 1'b1;
  int           ambiguous_sets = 0;
  int           epoch = 0;

  // Figures
  longint latency_max = -1;
  int     latency_blocks = 0;

  // Register models
  logic [7:0] ctrl_model = 8'h00;
  bit         ctrl_known = 1'b1;
  bit         status_result_model = 1'b0;
  bit         status_loss_model = 1'b0;
  bit         status_flat_model = 1'b0;
  bit         status_result_known = 1'b1;
  bit         status_loss_known = 1'b1;
  bit         status_flat_known = 1'b1;
  longint     irq_quiet_from = 0;
  int         send_result_number[int];
  longint     send_result_edge[int];

  // A block starts in the engine no earlier than its completion and one full issue after the previous start
  function automatic void block_complete();
    expect_t e;
    e.content = cap_mixed ? -1 : cap_content;
    e.send_id = cap_send_id;
    e.complete_edge = core_edges;
    e.start_low = core_edges;
    if (last_start_low + ISSUE_CYCLES > e.start_low)
      e.start_low = last_start_low + ISSUE_CYCLES;
    last_start_low = e.start_low;
    e.found_idle = expect_queue.size() == 0;
    expect_queue.push_back(e);
    blocks_completed++;
  endfunction

  // CTRL.pilot_set may change only inside the APB access that wrote it
  function automatic void possible_sets(longint low, longint high, output bit set0, output bit set1);
    bit value;
    value = 1'b0;
    set0 = 1'b0;
    set1 = 1'b0;
    foreach (set_changes[i])
      if (set_changes[i].to_edge < low)
        value = set_changes[i].value;
    if (value)
      set1 = 1'b1;
    else
      set0 = 1'b1;
    foreach (set_changes[i])
      if (set_changes[i].to_edge >= low && set_changes[i].from_edge <= high) begin
        if (set_changes[i].value)
          set1 = 1'b1;
        else
          set0 = 1'b1;
      end
  endfunction

  function automatic bit result_matches(logic [127:0] got, logic [127:0] expected, logic [127:0] mask);
    return ((got ^ expected) & mask) == '0;
  endfunction

  function automatic void take_result(logic [127:0] got);
    expect_t      e;
    longint       rise;
    int           number;
    bit           set0;
    bit           set1;
    bit           loss_expected;
    bit           loss_unsure;
    bit           lower;
    longint       event_edge;
    logic [127:0] mask;
    logic [127:0] want0;
    logic [127:0] want1;
    bit           match0;
    bit           match1;
    int           used_set;
    string        label;

    rise = core_edges - 1;
    if (expect_queue.size() == 0) begin
      check(1'b0, $sformatf("result beat with no block outstanding: %s", result_fields(got)));
      return;
    end
    e = expect_queue.pop_front();
    number = results_since_reset;
    label = $sformatf("result %0d since the core reset (block content %0d)", number, e.content);

    // Pilot set
    possible_sets(e.start_low, rise - ISSUE_CYCLES, set0, set1);
    if (set0 && set1)
      ambiguous_sets++;

    // Loss flag: events well inside the interval count, events near either end may fall on either side
    loss_expected = 1'b0;
    loss_unsure = 1'b0;
    foreach (loss_edges[i]) begin
      event_edge = loss_edges[i];
      lower = loss_ref_is_reset ? event_edge > loss_ref_edge : event_edge > loss_ref_edge + LOSS_WINDOW;
      if (lower && event_edge <= rise - LOSS_WINDOW)
        loss_expected = 1'b1;
      else if ((!loss_ref_is_reset && event_edge >= loss_ref_edge - LOSS_WINDOW && event_edge <= loss_ref_edge + LOSS_WINDOW) ||
               (event_edge > rise - LOSS_WINDOW && event_edge <= rise))
        loss_unsure = 1'b1;
    end
    while (loss_edges.size() > 0 && loss_edges[0] < rise - LOSS_WINDOW)
      void'(loss_edges.pop_front());

    // Compare
    mask = '1;
    if (loss_unsure && !loss_expected)
      mask[119] = 1'b0;
    if (e.content < 0 || !content_check) begin
      mask[95:0] = '0;
      mask[118:117] = '0;
    end
    want0 = expected_result(e.content < 0 ? 0 : e.content, 0, number);
    want1 = expected_result(e.content < 0 ? 0 : e.content, 1, number);
    want0[119] = loss_expected;
    want1[119] = loss_expected;
    match0 = set0 && result_matches(got, want0, mask);
    match1 = set1 && result_matches(got, want1, mask);
    check(match0 || match1,
          $sformatf("%s differs:\n      got      %s\n      expected %s%s", label, result_fields(got),
                    result_fields(set0 ? want0 : want1),
                    (set0 && set1) ? $sformatf("\n      or       %s", result_fields(want1)) : ""));
    check(got[47:32] == 16'(got[15:0] - got[31:16]),
          $sformatf("%s: skew %h is not intercept_x %h minus intercept_y %h", label, got[47:32], got[15:0], got[31:16]));
    used_set = match1 && !match0 ? 1 : (match0 ? 0 : int'(got[116]));

    // Bookkeeping
    hist_content.push_back(e.content);
    hist_set.push_back(used_set);
    result_edges.push_back(rise);
    results_since_reset++;
    results_total++;
    loss_ref_edge = rise;
    loss_ref_is_reset = 1'b0;
    last_result_edge = rise;
    last_result = got;
    status_result_model = 1'b1;
    status_result_known = 1'b1;
    if (got[117] || got[118]) begin
      status_flat_model = 1'b1;
      status_flat_known = 1'b1;
      last_flat_edge = rise;
    end
    irq_quiet_from = core_edges + 4;
    send_result_number[e.send_id] = number;
    send_result_edge[e.send_id] = rise;
    if (e.found_idle) begin
      latency_blocks++;
      if (rise - e.complete_edge > latency_max)
        latency_max = rise - e.complete_edge;
    end
  endfunction

  // Everything the core holds is lost with a core reset
  function automatic void start_epoch();
    expect_queue.delete();
    set_changes.delete();
    hist_content.delete();
    hist_set.delete();
    result_edges.delete();
    results_since_reset = 0;
    last_start_low = -1000000;
    loss_ref_edge = core_edges;
    loss_ref_is_reset = 1'b1;
    capture_restart();
    ctrl_model = 8'h00;
    ctrl_known = 1'b1;
    status_result_model = 1'b0;
    status_loss_model = 1'b0;
    status_flat_model = 1'b0;
    status_result_known = 1'b1;
    status_loss_known = 1'b1;
    status_flat_known = 1'b1;
    last_result = '0;
    epoch++;
  endfunction

  task automatic wait_send_result(int id, string what);
    longint limit;
    limit = core_edges + 20000;
    while (!send_result_edge.exists(id) && core_edges < limit)
      @(posedge core_clk);
    check(send_result_edge.exists(id), $sformatf("%s: no result beat within 20000 cycles", what));
  endtask

  // Wait until the link is empty and every completed block has sent its result
  task automatic wait_results_done(string what);
    longint limit;
    wait_link_idle(what);
    limit = core_edges + RESULT_TIMEOUT;
    while (expect_queue.size() > 0 && core_edges < limit)
      @(posedge core_clk);
    check(expect_queue.size() == 0,
          $sformatf("%s: %0d completed blocks sent no result within %0d cycles", what, expect_queue.size(), RESULT_TIMEOUT));
    expect_queue.delete();
    repeat (20)
      @(posedge core_clk);
  endtask
