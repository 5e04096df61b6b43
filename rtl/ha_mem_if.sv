// ============================================================================
// ha_mem_if.sv  Memory request queue, write drain and read return
// ============================================================================

module ha_mem_if
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_clk,
  input  logic                mem_rst_n,
  input  logic                scan_en,

  // read-miss fast path (E4 register in the tracker)
  input  logic                fast_read_valid,
  input  logic [LINE_W-1:0]   fast_read_line,
  input  logic [PTR_W-1:0]    fast_read_ptr,
  output logic                fast_read_credit,

  // commands from the tracker
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic                cmd_write,
  input  logic [LINE_W-1:0]   cmd_line,
  input  logic [PTR_W-1:0]    cmd_ptr,
  input  logic                cmd_confirm,

  // completions to the tracker
  output logic                rd_done_valid,
  output logic [PTR_W-1:0]    rd_done_ptr,
  output logic                rd_done_error,
  output logic                wr_done_valid,
  output logic [PTR_W-1:0]    wr_done_ptr,
  output logic                wr_done_error,
  output logic                wr_sent_valid,
  output logic [PTR_W-1:0]    wr_sent_ptr,
  output logic                wr_sent_error,

  // data buffer
  output logic                drain_valid,
  input  logic                drain_ready,
  output logic [PTR_W-1:0]    drain_ptr,
  output logic                drain_half,
  input  logic                drain_data_valid,
  input  logic [ROW_W-1:0]    drain_data,
  input  logic [31:0]         drain_strb,
  output logic                fill_valid,
  input  logic                fill_ready,
  output logic [PTR_W-1:0]    fill_ptr,
  output logic                fill_half,
  output logic [ROW_W-1:0]    fill_data,

  // state seen by the core domain
  output logic                mem_abort,
  output logic                discard_busy,

  // memory pins (mem_clk)
  output logic                mc_req_valid,
  input  logic                mc_req_ready,
  output logic [LINE_W-1:0]   mc_req_addr,
  output logic                mc_req_write,
  output logic [PTR_W-1:0]    mc_req_tag,
  output logic                mc_wd_valid,
  input  logic                mc_wd_ready,
  output logic [ROW_W-1:0]    mc_wd_data,
  output logic [31:0]         mc_wd_strb,
  output logic                mc_wd_last,
  input  logic                mc_rd_valid,
  output logic                mc_rd_ready,
  input  logic [ROW_W-1:0]    mc_rd_data,
  input  logic [PTR_W-1:0]    mc_rd_tag,
  input  logic                mc_rd_last,

  // events
  output logic                mem_read_event,
  output logic                mem_write_event
);

  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_W     = $clog2(QUEUE_DEPTH);
  localparam int DRAIN_DEPTH = 8;
  localparam int STAGE_BEATS = 6;

  // ==========================================================================
  // Pointer arithmetic
  // ==========================================================================

  // Staging pointers count 0 to 11, twice round the six beat slots, so a
  // full and an empty staging area differ.
  function automatic logic [3:0] stage_step(input logic [3:0] value, input logic [1:0] step);
    logic [4:0] sum;
    sum = 5'(value) + 5'(step);
    return (sum >= 5'd12) ? 4'(sum - 5'd12) : 4'(sum);
  endfunction

  function automatic logic [3:0] stage_distance(input logic [3:0] ahead, input logic [3:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead + 4'd12 - behind;
  endfunction

  function automatic logic [2:0] stage_slot(input logic [3:0] value);
    return (value >= 4'd6) ? 3'(value - 4'd6) : 3'(value);
  endfunction

  function automatic logic [QUEUE_W:0] queue_step(input logic [QUEUE_W:0] value);
    logic [QUEUE_W:0] next;
    next = value + 1'b1;
    if (value[QUEUE_W-1:0] == QUEUE_W'(QUEUE_DEPTH - 1))
      next = {!value[QUEUE_W], {QUEUE_W{1'b0}}};
    return next;
  endfunction

  // ==========================================================================
  // Fast read (E5)
  // ==========================================================================

  logic              fast_valid_q;
  logic [LINE_W-1:0] fast_line_q;
  logic [PTR_W-1:0]  fast_ptr_q;
  logic              fast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fast_valid_q <= 1'b0;
    else
      fast_valid_q <= fast_read_valid;
  end

  ha_clock_gate u_fast_gate (
    .clk         (clk),
    .enable      (fast_read_valid),
    .test_enable (scan_en),
    .gated_clk   (fast_clk)
  );

  always_ff @(posedge fast_clk) begin
    fast_line_q <= fast_read_line;
    fast_ptr_q  <= fast_read_ptr;
  end

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // The fast path cannot be stalled, so the tracker sends a fast read only
  // with a registered credit. The credit and the command ready both keep room
  // for the fast reads already decided (E4, E5) and one more decided in the
  // current cycle. A read decided without credit goes through cmd instead.
  logic [LINE_W-1:0]  queue_line_q  [QUEUE_DEPTH];
  logic [PTR_W-1:0]   queue_ptr_q   [QUEUE_DEPTH];
  logic               queue_write_q [QUEUE_DEPTH];
  logic [QUEUE_W:0]   queue_head_q;
  logic [QUEUE_W:0]   queue_tail_q;
  logic [QUEUE_W:0]   queue_count;
  logic               queue_empty;
  logic               queue_push;
  logic [LINE_W-1:0]  push_line;
  logic [PTR_W-1:0]   push_ptr;
  logic               push_write;
  logic               cmd_take;

  assign queue_count = (queue_tail_q[QUEUE_W] == queue_head_q[QUEUE_W]) ?
                       {1'b0, queue_tail_q[QUEUE_W-1:0]} - {1'b0, queue_head_q[QUEUE_W-1:0]} :
                       {1'b0, queue_tail_q[QUEUE_W-1:0]} + (QUEUE_W + 1)'(QUEUE_DEPTH) -
                       {1'b0, queue_head_q[QUEUE_W-1:0]};
  assign queue_empty = queue_head_q == queue_tail_q;

  logic [QUEUE_W+1:0] queue_room;
  logic [QUEUE_W+1:0] queue_room_next;
  logic               credit_q;

  assign queue_room      = (QUEUE_W + 2)'(queue_count) + (QUEUE_W + 2)'(fast_read_valid) +
                           (QUEUE_W + 2)'(credit_q);
  assign queue_room_next = (QUEUE_W + 2)'(queue_count) + (QUEUE_W + 2)'(queue_push) +
                           (QUEUE_W + 2)'(fast_read_valid) + (QUEUE_W + 2)'(credit_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= queue_room_next < (QUEUE_W + 2)'(QUEUE_DEPTH);
  end

  assign fast_read_credit = credit_q;

  assign cmd_ready  = rst_n && !fast_valid_q && queue_room < (QUEUE_W + 2)'(QUEUE_DEPTH);
  assign cmd_take   = cmd_valid && cmd_ready;
  assign queue_push = fast_valid_q || cmd_take;
  assign push_line  = fast_valid_q ? fast_line_q : cmd_line;
  assign push_ptr   = fast_valid_q ? fast_ptr_q : cmd_ptr;
  assign push_write = !fast_valid_q && cmd_write;

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clk;

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_tail_q[QUEUE_W-1:0] == QUEUE_W'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [LINE_W-1:0] line_q;
    logic [PTR_W-1:0]  ptr_q;
    logic              write_q;

    always_ff @(posedge slot_clk) begin
      line_q  <= push_line;
      ptr_q   <= push_ptr;
      write_q <= push_write;
    end

    assign queue_line_q[slot]  = line_q;
    assign queue_ptr_q[slot]   = ptr_q;
    assign queue_write_q[slot] = write_q;
  end

  // A fast read that finds the queue empty is offered straight from E5. It
  // is written to the queue as well and leaves it on the same edge. The
  // wide head multiplexer is selected by a one-hot copy of the head, so the
  // binary head drives only the counts and the write bit on its way to the
  // mem_clk registers.
  logic [QUEUE_DEPTH-1:0] queue_head_select_q;
  logic                   head_valid;
  logic [LINE_W-1:0]      head_line;
  logic [PTR_W-1:0]       head_ptr;
  logic                   head_write;
  logic [LINE_W-1:0]      queue_head_line;
  logic [PTR_W-1:0]       queue_head_ptr;

  always_comb begin
    queue_head_line = '0;
    queue_head_ptr  = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (queue_head_select_q[slot]) begin
        queue_head_line = queue_head_line | queue_line_q[slot];
        queue_head_ptr  = queue_head_ptr | queue_ptr_q[slot];
      end
    end
  end

  assign head_valid = !queue_empty || fast_valid_q;
  assign head_line  = queue_empty ? fast_line_q : queue_head_line;
  assign head_ptr   = queue_empty ? fast_ptr_q  : queue_head_ptr;
  assign head_write = !queue_empty && queue_write_q[queue_head_q[QUEUE_W-1:0]];

  // ==========================================================================
  // Memory reset flush
  // ==========================================================================

  // Every request queued while mem_rst_n is low completes with an error.
  // The flush goes on after the reset up to the last of those requests.
  logic [QUEUE_W:0] queue_flush_left_q;
  logic             queue_flushing;
  logic             queue_flush_pop;
  logic             queue_flush_read;
  logic             read_port_free;

  assign queue_flushing   = !mem_rst_n || queue_flush_left_q != 0;
  assign queue_flush_pop  = queue_flushing && !queue_empty &&
                            (head_write || read_port_free);
  assign queue_flush_read = queue_flush_pop && !head_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_flush_left_q <= '0;
    else if (!mem_rst_n)
      queue_flush_left_q <= queue_count + (QUEUE_W + 1)'(queue_push) - (QUEUE_W + 1)'(queue_flush_pop);
    else if (queue_flush_pop)
      queue_flush_left_q <= queue_flush_left_q - 1'b1;
  end

  // ==========================================================================
  // Write drain
  // ==========================================================================

  logic [PTR_W-1:0] drain_queue_q [DRAIN_DEPTH];
  logic             drain_confirm_q [DRAIN_DEPTH];
  logic [3:0]       drain_write_q;
  logic [3:0]       drain_read_q;
  logic [3:0]       drain_flush_left_q;
  logic             drain_queue_valid;
  logic             drain_flushing;
  logic             drain_flush_pop;
  logic             drain_second_q;
  logic             drain_take;
  logic [3:0]       issue_q;
  logic [3:0]       out_q;
  logic [3:0]       land_q;
  logic [3:0]       release_q;
  logic             write_done_q;
  logic [PTR_W-1:0] write_done_ptr_q;
  logic             write_done_confirm_q;
  logic             sent_flush_q;

  assign drain_queue_valid = drain_write_q != drain_read_q;
  assign drain_flushing    = !mem_rst_n || drain_flush_left_q != 0;
  assign drain_flush_pop   = drain_flushing && drain_queue_valid && !write_done_q;

  // a row is read only into a staging slot that is free or on its way out
  assign drain_valid = rst_n && mem_rst_n && !drain_flushing && !sent_flush_q && drain_queue_valid &&
                       stage_distance(issue_q, out_q) < 4'(STAGE_BEATS);
  assign drain_ptr   = drain_queue_q[drain_read_q[2:0]];
  assign drain_half  = drain_second_q;
  assign drain_take  = drain_valid && drain_ready;

  always_ff @(posedge clk) begin
    if (cmd_take && cmd_write) begin
      drain_queue_q[drain_write_q[2:0]]   <= cmd_ptr;
      drain_confirm_q[drain_write_q[2:0]] <= cmd_confirm;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_write_q     <= '0;
      drain_read_q      <= '0;
      drain_flush_left_q <= '0;
      drain_second_q    <= 1'b0;
      write_done_q      <= 1'b0;
    end else begin
      if (cmd_take && cmd_write)
        drain_write_q <= drain_write_q + 4'd1;
      if (!mem_rst_n)
        drain_flush_left_q <= drain_write_q - drain_read_q + 4'(cmd_take && cmd_write) -
                              4'(drain_flush_pop);
      else if (drain_flush_pop)
        drain_flush_left_q <= drain_flush_left_q - 4'd1;
      if (drain_flush_pop || (drain_take && drain_second_q))
        drain_read_q <= drain_read_q + 4'd1;
      if (drain_flush_pop)
        drain_second_q <= 1'b0;
      else if (drain_take)
        drain_second_q <= !drain_second_q;
      write_done_q <= drain_take && drain_second_q;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      write_done_ptr_q     <= drain_ptr;
      write_done_confirm_q <= drain_confirm_q[drain_read_q[2:0]];
    end
  end

  // The issue pointer follows the staging area through both resets: a
  // memory reset empties it, and a core reset drops the beats not released.
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_q <= release_q;
    else if (!mem_rst_n)
      issue_q <= '0;
    else if (drain_take)
      issue_q <= stage_step(issue_q, 2'd1);
  end

  assign wr_done_valid = write_done_q || drain_flush_pop;
  assign wr_done_ptr   = write_done_q ? write_done_ptr_q : drain_ptr;
  assign wr_done_error = !write_done_q;

  // ==========================================================================
  // Write staging (mem_clk)
  // ==========================================================================

  logic [ROW_W-1:0] stage_data_q [STAGE_BEATS];
  logic [31:0]      stage_strb_q [STAGE_BEATS];
  logic             land;

  assign land = mem_rst_n && rst_n && drain_data_valid;

  for (genvar slot = 0; slot < STAGE_BEATS; slot++) begin : g_stage
    logic slot_clk;

    ha_clock_gate u_gate (
      .clk         (mem_clk),
      .enable      (land && stage_slot(land_q) == 3'(slot)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [ROW_W-1:0] data_q;
    logic [31:0]      strb_q;

    always_ff @(posedge slot_clk) begin
      data_q <= drain_data;
      strb_q <= drain_strb;
    end

    assign stage_data_q[slot] = data_q;
    assign stage_strb_q[slot] = strb_q;
  end

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n)
      land_q <= '0;
    else if (!rst_n)
      land_q <= release_q;
    else if (land)
      land_q <= stage_step(land_q, 2'd1);
  end

  // the second beat may land on the edge that offers the request
  logic [3:0] staged;
  logic       pair_ready;

  assign staged     = stage_distance(land_q, release_q);
  assign pair_ready = staged >= 4'd2 || (staged == 4'd1 && land);

  // ==========================================================================
  // Request output register (mem_clk)
  // ==========================================================================

  // MC_REQ_READY reaches only the hold enable of the request group, which
  // includes the queue head and the release pointer.
  logic req_load;
  logic req_valid_q;
  logic head_ok;
  logic req_clk;

  assign req_load = mc_req_ready || !req_valid_q;
  assign head_ok  = head_valid && rst_n && mem_rst_n && !queue_flushing &&
                    (!head_write || pair_ready);

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      req_valid_q <= 1'b0;
      release_q   <= '0;
    end else if (req_load) begin
      req_valid_q <= head_ok;
      release_q   <= stage_step(release_q, {head_ok && head_write, 1'b0});
    end
  end

  ha_clock_gate u_req_gate (
    .clk         (mem_clk),
    .enable      (req_load),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  always_ff @(posedge req_clk) begin
    mc_req_addr  <= head_line;
    mc_req_write <= head_write;
    mc_req_tag   <= head_ptr;
  end

  assign mc_req_valid = req_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q        <= '0;
      queue_head_select_q <= QUEUE_DEPTH'(1);
      queue_tail_q        <= '0;
    end else begin
      if (queue_push)
        queue_tail_q <= queue_step(queue_tail_q);
      if (queue_flush_pop || (req_load && head_ok)) begin
        queue_head_q        <= queue_step(queue_head_q);
        queue_head_select_q <= {queue_head_select_q[QUEUE_DEPTH-2:0], queue_head_select_q[QUEUE_DEPTH-1]};
      end
    end
  end

  // request handshake, seen one cycle later
  logic             req_ready_q;
  logic             req_valid_d;
  logic             req_write_d;
  logic [PTR_W-1:0] req_tag_d;
  logic             req_taken;
  logic             read_taken;

  always_ff @(posedge mem_clk) begin
    req_ready_q <= mc_req_ready;
    req_write_d <= mc_req_write;
    req_tag_d   <= mc_req_tag;
  end

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n)
      req_valid_d <= 1'b0;
    else
      req_valid_d <= req_valid_q;
  end

  assign req_taken       = req_valid_d && req_ready_q;
  assign read_taken      = req_taken && !req_write_d;
  assign mem_read_event  = read_taken;
  assign mem_write_event = req_taken && req_write_d;

  // ==========================================================================
  // Write data output register (mem_clk)
  // ==========================================================================

  // MC_WD_READY reaches only the hold enable of this group and its pointer
  logic       wd_load;
  logic       wd_valid_q;
  logic       wd_sendable;
  logic [2:0] out_slot;
  logic       wd_clk;

  assign wd_load     = mc_wd_ready || !wd_valid_q;
  assign wd_sendable = out_q != release_q;
  assign out_slot    = stage_slot(out_q);

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      wd_valid_q <= 1'b0;
      out_q      <= '0;
    end else if (wd_load) begin
      wd_valid_q <= wd_sendable;
      out_q      <= stage_step(out_q, {1'b0, wd_sendable});
    end
  end

  ha_clock_gate u_wd_gate (
    .clk         (mem_clk),
    .enable      (wd_load),
    .test_enable (scan_en),
    .gated_clk   (wd_clk)
  );

  always_ff @(posedge wd_clk) begin
    mc_wd_data <= stage_data_q[out_slot];
    mc_wd_strb <= stage_strb_q[out_slot];
    mc_wd_last <= out_slot[0];
  end

  assign mc_wd_valid = wd_valid_q;

  // ==========================================================================
  // Write completion at the controller (mem_clk)
  // ==========================================================================

  // Reads and snoops report their memory write as done only once the
  // controller has taken its request and both beats, because a memory reset
  // before then drops the staged rows and their requester must see SLVERR.
  // Every staged write waits here in staging order, and only these report.
  // Their buffer lines stay owned until then, so the tag is unique, which it
  // is not for writes already answered at staging. A core reset drops the
  // writes not yet released and silences the rest.
  localparam int SENT_DEPTH = 8;
  localparam int SENT_W     = $clog2(SENT_DEPTH);

  logic [PTR_W-1:0]      sent_tag_q [SENT_DEPTH];
  logic [SENT_DEPTH-1:0] sent_live_q;
  logic [SENT_W:0]       sent_push_q;
  logic [SENT_W:0]       sent_head_q;
  logic [SENT_W:0]       sent_release_q;
  logic [SENT_W:0]       sent_request_q;
  logic [SENT_W:0]       sent_last_q;
  logic [SENT_W:0]       sent_head_next;
  logic                  sent_flushing;
  logic                  sent_pop;
  logic                  sent_push;
  logic                  wd_ready_q;
  logic                  wd_last_d;
  logic                  last_taken;

  always_ff @(posedge mem_clk) begin
    wd_ready_q <= mc_wd_ready;
  end

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n)
      wd_last_d <= 1'b0;
    else
      wd_last_d <= wd_valid_q && mc_wd_last;
  end

  assign last_taken     = wd_last_d && wd_ready_q;
  assign sent_push      = write_done_q;
  assign sent_flushing  = !mem_rst_n || sent_flush_q;
  assign sent_pop       = sent_head_q != sent_push_q &&
                          (sent_flushing || (sent_request_q != sent_head_q && sent_last_q != sent_head_q));
  assign sent_head_next = sent_head_q + (SENT_W + 1)'(sent_pop);

  always_ff @(posedge mem_clk) begin
    if (sent_push)
      sent_tag_q[sent_push_q[SENT_W-1:0]] <= write_done_ptr_q;
  end

  always_ff @(posedge mem_clk) begin
    if (!rst_n)
      sent_live_q <= '0;
    else if (sent_push)
      sent_live_q[sent_push_q[SENT_W-1:0]] <= write_done_confirm_q;
  end

  always_ff @(posedge mem_clk) begin
    if (!rst_n && !mem_rst_n) begin
      sent_flush_q   <= 1'b0;
      sent_push_q    <= '0;
      sent_head_q    <= '0;
      sent_release_q <= '0;
      sent_request_q <= '0;
      sent_last_q    <= '0;
    end else if (sent_flushing) begin
      sent_flush_q   <= sent_head_next != sent_push_q + (SENT_W + 1)'(sent_push);
      sent_push_q    <= sent_push_q + (SENT_W + 1)'(sent_push);
      sent_head_q    <= sent_head_next;
      sent_release_q <= sent_head_next;
      sent_request_q <= sent_head_next;
      sent_last_q    <= sent_head_next;
    end else if (!rst_n) begin
      sent_push_q    <= sent_release_q;
      sent_head_q    <= sent_head_next;
      sent_request_q <= sent_request_q + (SENT_W + 1)'(mem_write_event);
      sent_last_q    <= sent_last_q + (SENT_W + 1)'(last_taken);
    end else begin
      sent_push_q    <= sent_push_q + (SENT_W + 1)'(sent_push);
      sent_head_q    <= sent_head_next;
      sent_release_q <= sent_release_q + (SENT_W + 1)'(req_load && head_ok && head_write);
      sent_request_q <= sent_request_q + (SENT_W + 1)'(mem_write_event);
      sent_last_q    <= sent_last_q + (SENT_W + 1)'(last_taken);
    end
  end

  always_ff @(posedge mem_clk) begin
    if (!rst_n)
      wr_sent_valid <= 1'b0;
    else
      wr_sent_valid <= sent_pop && sent_live_q[sent_head_q[SENT_W-1:0]];
  end

  always_ff @(posedge mem_clk) begin
    wr_sent_ptr   <= sent_tag_q[sent_head_q[SENT_W-1:0]];
    wr_sent_error <= sent_flushing;
  end

  // ==========================================================================
  // Read data input register and skid buffer (mem_clk)
  // ==========================================================================

  logic             rd_ready_q;
  logic             rd_shown_q;
  logic             rd_pin_valid_q;
  logic [ROW_W-1:0] rd_data_q;
  logic [PTR_W-1:0] rd_tag_q;
  logic             rd_last_q;
  logic             rd_pin_clk;
  logic             rd_in_valid;

  assign mc_rd_ready = rd_ready_q;

  ha_clock_gate u_rd_pin_gate (
    .clk         (mem_clk),
    .enable      (rd_ready_q),
    .test_enable (scan_en),
    .gated_clk   (rd_pin_clk)
  );

  always_ff @(posedge rd_pin_clk) begin
    rd_data_q <= mc_rd_data;
    rd_tag_q  <= mc_rd_tag;
    rd_last_q <= mc_rd_last;
  end

  always_ff @(posedge mem_clk) begin
    rd_pin_valid_q <= mc_rd_valid;
  end

  assign rd_in_valid = rd_pin_valid_q && rd_shown_q;

  logic [ROW_W-1:0] rd_slot_data_q [2];
  logic [PTR_W-1:0] rd_slot_tag_q  [2];
  logic [1:0]       rd_slot_last_q;
  logic [1:0]       rd_slot_valid_q;
  logic             rd_head_q;
  logic             rd_tail_q;
  logic             rd_head_in_slot;
  logic             rd_head_valid;
  logic             rd_head_last;
  logic             rd_pop;
  logic             rd_drop;
  logic [1:0]       rd_count_next;
  logic             discarding_q;

  assign rd_head_in_slot = rd_slot_valid_q[rd_head_q];
  assign rd_head_valid   = rd_head_in_slot || rd_in_valid;
  assign rd_head_last    = rd_head_in_slot ? rd_slot_last_q[rd_head_q] : rd_last_q;
  assign rd_drop         = discarding_q || !rst_n;
  assign rd_pop          = rd_head_valid && (rd_drop || fill_ready);

  assign fill_valid = rd_head_valid && !rd_drop;
  assign fill_ptr   = rd_head_in_slot ? rd_slot_tag_q[rd_head_q] : rd_tag_q;
  assign fill_half  = rd_head_last;
  assign fill_data  = rd_head_in_slot ? rd_slot_data_q[rd_head_q] : rd_data_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_rd_slot
    logic load;
    logic slot_clk;

    assign load = rd_in_valid && rd_tail_q == 1'(slot);

    ha_clock_gate u_gate (
      .clk         (mem_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [ROW_W-1:0] data_q;
    logic [PTR_W-1:0] tag_q;
    logic             last_q;

    always_ff @(posedge slot_clk) begin
      data_q <= rd_data_q;
      tag_q  <= rd_tag_q;
      last_q <= rd_last_q;
    end

    assign rd_slot_data_q[slot] = data_q;
    assign rd_slot_tag_q[slot]  = tag_q;
    assign rd_slot_last_q[slot] = last_q;

    always_ff @(posedge mem_clk) begin
      if (!mem_rst_n)
        rd_slot_valid_q[slot] <= 1'b0;
      else if (load)
        rd_slot_valid_q[slot] <= !(rd_pop && !rd_head_in_slot);
      else if (rd_pop && rd_head_q == 1'(slot))
        rd_slot_valid_q[slot] <= 1'b0;
    end
  end

  assign rd_count_next = 2'(rd_slot_valid_q[0]) + 2'(rd_slot_valid_q[1]) +
                         2'(rd_in_valid) - 2'(rd_pop);

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      rd_ready_q <= 1'b0;
      rd_shown_q <= 1'b0;
      rd_head_q  <= 1'b0;
      rd_tail_q  <= 1'b0;
    end else begin
      rd_ready_q <= rd_count_next + 2'(rd_ready_q) <= 2'd1;
      rd_shown_q <= rd_ready_q;
      if (rd_pop)
        rd_head_q <= !rd_head_q;
      if (rd_in_valid)
        rd_tail_q <= !rd_tail_q;
    end
  end

  // ==========================================================================
  // Read return discard after a core reset (mem_clk)
  // ==========================================================================

  logic [6:0] reads_out_q;

  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n)
      reads_out_q <= '0;
    else
      reads_out_q <= reads_out_q + 7'(read_taken) - 7'(rd_pop && rd_head_last);
  end

  // every read offered or taken before the reset is waited for
  always_ff @(posedge mem_clk) begin
    if (!mem_rst_n)
      discarding_q <= 1'b0;
    else if (!rst_n)
      discarding_q <= 1'b1;
    else if (reads_out_q == 0 && !(req_valid_q && !mc_req_write) && !read_taken)
      discarding_q <= 1'b0;
  end

  assign discard_busy = discarding_q;

  // ==========================================================================
  // Read completions
  // ==========================================================================

  logic              read_done_q;
  logic [PTR_W-1:0]  read_done_ptr_q;
  logic [BUF_LINES-1:0] read_pending_q;
  logic [BUF_LINES-1:0] read_flush_q;
  logic [BUF_LINES-1:0] read_taken_bit;
  logic [BUF_LINES-1:0] read_offered_bit;
  logic [BUF_LINES-1:0] flush_clear_bit;
  logic [PTR_W-1:0]  flush_ptr;
  logic              flush_any;
  logic              flush_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_done_q <= 1'b0;
    else
      read_done_q <= fill_valid && fill_ready && rd_head_last;
  end

  always_ff @(posedge clk) begin
    if (fill_valid && fill_ready)
      read_done_ptr_q <= fill_ptr;
  end

  assign read_taken_bit   = read_taken ? BUF_LINES'(1) << req_tag_d : '0;
  assign read_offered_bit = (req_valid_q && !mc_req_write) ? BUF_LINES'(1) << mc_req_tag : '0;

  // lowest pending tag of a read cut by the memory reset
  always_comb begin
    flush_ptr = '0;
    for (int tag = BUF_LINES - 1; tag >= 0; tag--) begin
      if (read_flush_q[tag])
        flush_ptr = PTR_W'(tag);
    end
  end

  assign flush_any      = read_flush_q != '0;
  assign flush_pulse    = flush_any && !read_done_q;
  assign read_port_free = !read_done_q && !flush_any;

  assign flush_clear_bit = flush_pulse ? BUF_LINES'(1) << flush_ptr : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= '0;
      read_flush_q   <= '0;
    end else if (!mem_rst_n) begin
      read_pending_q <= '0;
      read_flush_q   <= (read_flush_q & ~flush_clear_bit) | read_pending_q | read_taken_bit |
                        read_offered_bit;
    end else begin
      read_pending_q <= (read_pending_q | read_taken_bit) &
                        ~(read_done_q ? BUF_LINES'(1) << read_done_ptr_q : '0);
      read_flush_q   <= read_flush_q & ~flush_clear_bit;
    end
  end

  assign rd_done_valid = read_done_q || flush_pulse || queue_flush_read;
  assign rd_done_ptr   = read_done_q ? read_done_ptr_q : (flush_any ? flush_ptr : head_ptr);
  assign rd_done_error = !read_done_q;

  // ==========================================================================
  // Memory reset seen in the core domain
  // ==========================================================================

  always_ff @(posedge clk) begin
    mem_abort <= !mem_rst_n;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(queue_push && queue_count == (QUEUE_W + 1)'(QUEUE_DEPTH)));
  end

  always_ff @(posedge mem_clk) begin
    if (rst_n && mem_rst_n)
      assert (!(sent_push && sent_push_q - sent_head_q == (SENT_W + 1)'(SENT_DEPTH)));
  end

endmodule
