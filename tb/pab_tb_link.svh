// Pilot link driver and capture model

  typedef struct {
    logic [255:0] data;
    logic [4:0]   stream;
    int           content;
    int           index;
    int           send_id;
    int           gap;
  } beat_t;

  beat_t  link_queue[$];
  beat_t  offered;
  beat_t  pending_beat;
  bit     offered_valid = 1'b0;
  bit     pending = 1'b0;
  int     gap_left = 0;
  int     send_count = 0;
  int     send_beats_left[int];
  longint send_done_edge[int];

  // Capture model, restarted by every core reset outside a block
  bit     cap_in_block = 1'b0;
  int     cap_stream = 0;
  int     cap_count = 0;
  int     cap_content = -1;
  int     cap_send_id = -1;
  bit     cap_mixed = 1'b0;
  int     model_loss_beats = 0;
  int     model_loss_blocks = 0;
  longint loss_edges[$];
  longint last_loss_edge = -1000000;

  function automatic beat_t make_beat(int content, int index, int send_id, int gap);
    beat_t b;
    b.data = block_beats[content * 256 + index][255:0];
    b.stream = block_beats[content * 256 + index][260:256];
    b.content = content;
    b.index = index;
    b.send_id = send_id;
    b.gap = gap;
    return b;
  endfunction

  function automatic int random_gap(int gap_mode);
    if (gap_mode == 0)
      return 0;
    if ($urandom_range(7, 0) != 0)
      return 0;
    return $urandom_range(3, 1);
  endfunction

  // Queue one block; an edit drops one beat, repeats it or drops every beat from it on, which breaks the stream order
  function automatic int send_block(int content, int gap_mode, int edit = EDIT_NONE, int edit_index = 0,
                                    int first_gap = 0);
    int id;
    int count;
    beat_t b;
    id = send_count++;
    count = 0;
    for (int i = 0; i < 256; i++) begin
      if (edit == EDIT_LOSE && i == edit_index || edit == EDIT_CUT && i >= edit_index)
        continue;
      b = make_beat(content, i, id, (count == 0) ? first_gap : random_gap(gap_mode));
      link_queue.push_back(b);
      count++;
      if (edit == EDIT_NINTH && i == edit_index) begin
        b.gap = 0;
        link_queue.push_back(b);
        count++;
      end
    end
    send_beats_left[id] = count;
    return id;
  endfunction

  // A beat that belongs to no block
  function automatic int send_stray(int stream, int gap = 0);
    int id;
    beat_t b;
    id = send_count++;
    for (int w = 0; w < 8; w++)
      b.data[32 * w +: 32] = $urandom;
    b.stream = 5'(stream);
    b.content = -1;
    b.index = -1;
    b.send_id = id;
    b.gap = gap;
    link_queue.push_back(b);
    send_beats_left[id] = 1;
    return id;
  endfunction

  function automatic bit link_idle();
    return link_queue.size() == 0 && !pending && !offered_valid;
  endfunction

  // Driver: the demux holds a beat until it is taken and never waits for ready before offering
  always @(posedge core_clk) begin
    if (pilot_valid && pilot_ready) begin
      capture_accept(offered);
      offered_valid = 1'b0;
    end
    if (!offered_valid) begin
      if (!pending && link_queue.size() > 0) begin
        pending_beat = link_queue.pop_front();
        pending = 1'b1;
        gap_left = pending_beat.gap;
      end
      if (pending) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          offered = pending_beat;
          offered_valid = 1'b1;
          pending = 1'b0;
        end
      end
    end
    pilot_valid <= offered_valid;
    if (offered_valid) begin
      pilot_data <= offered.data;
      pilot_stream <= offered.stream;
    end else begin
      pilot_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      pilot_stream <= 5'($urandom);
    end
  end

  function automatic void note_loss(bit whole_block);
    if (whole_block) begin
      if (model_loss_blocks < 65535)
        model_loss_blocks++;
    end else begin
      if (model_loss_beats < 65535)
        model_loss_beats++;
    end
    loss_edges.push_back(core_edges);
    last_loss_edge = core_edges;
    status_loss_model = 1'b1;
  endfunction

  function automatic void capture_accept(beat_t b);
    int  tag;
    bit  same_stream;
    bit  next_stream;
    tag = int'(b.stream);
    if (b.send_id >= 0 && send_beats_left.exists(b.send_id)) begin
      send_beats_left[b.send_id]--;
      if (send_beats_left[b.send_id] == 0)
        send_done_edge[b.send_id] = core_edges;
    end

    if (cap_in_block) begin
      same_stream = cap_count < 8 && tag == cap_stream;
      next_stream = cap_count == 8 && tag == cap_stream + 1;
      if (same_stream || next_stream) begin
        if (next_stream) begin
          cap_stream = tag;
          cap_count = 1;
        end else begin
          cap_count++;
        end
        if (b.content != cap_content || b.send_id != cap_send_id || b.index != cap_stream * 8 + cap_count - 1)
          cap_mixed = 1'b1;
        if (cap_stream == 31 && cap_count == 8) begin
          cap_in_block = 1'b0;
          block_complete();
        end
        return;
      end
      note_loss(1'b1);
      cap_in_block = 1'b0;
    end

    // Outside a block, including the beat that broke one
    if (tag == 0) begin
      cap_in_block = 1'b1;
      cap_stream = 0;
      cap_count = 1;
      cap_content = b.content;
      cap_send_id = b.send_id;
      cap_mixed = b.content < 0 || b.index != 0;
    end else begin
      note_loss(1'b0);
    end
  endfunction

  function automatic void capture_restart();
    cap_in_block = 1'b0;
    cap_stream = 0;
    cap_count = 0;
    cap_content = -1;
    cap_send_id = -1;
    cap_mixed = 1'b0;
    model_loss_beats = 0;
    model_loss_blocks = 0;
    loss_edges.delete();
  endfunction

  task automatic wait_send_accepted(int id, string what);
    longint limit;
    limit = core_edges + 20000;
    while (!send_done_edge.exists(id) && core_edges < limit)
      @(posedge core_clk);
    check(send_done_edge.exists(id), $sformatf("%s: the link did not take every beat within 20000 cycles", what));
  endtask

  // Allow four cycles a beat, so that a stall shows however long the queue
  task automatic wait_link_idle(string what);
    longint limit;
    longint allowed;
    allowed = 20000 + 4 * link_queue.size();
    limit = core_edges + allowed;
    while (!link_idle() && core_edges < limit)
      @(posedge core_clk);
    check(link_idle(), $sformatf("%s: the link still holds %0d beats after %0d cycles, pilot_ready %b",
                                 what, link_queue.size() + int'(pending) + int'(offered_valid), allowed, pilot_ready));
  endtask
