// ============================================================================
// ha_tracker.sv  Transaction tracker with line-address hazard check
// ============================================================================

module ha_tracker
  import ha_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // request chosen by the intake
  input  logic                    alloc_valid,
  input  logic                    alloc_victim,
  input  logic                    alloc_agent,
  input  port_req_t               alloc_req,
  input  dir_state_t              alloc_victim_state,
  input  logic                    alloc_wake,
  input  logic [ENTRY_W-1:0]      alloc_wake_entry,
  input  port_req_t [SOURCES-1:0] source_req,
  input  logic [SOURCES-1:0]      alloc_source,
  output logic [PTR_W-1:0]        alloc_swap_ptr,

  // admission state (registered)
  output logic                    can_alloc_read,
  output logic [1:0]              can_alloc_write,
  output logic                    can_alloc_victim,
  output logic [ENTRY_W:0]        free_count,
  output logic [ENTRY_W:0]        used_count,

  // woken waiters and replays
  output logic                    wake_valid,
  input  logic                    wake_ready,
  output logic [ENTRY_W-1:0]      wake_entry,
  output logic [LINE_W-1:0]       wake_line,

  // directory banks
  output lookup_t                 lookup,
  input  lookup_result_t [BANKS-1:0] lookup_result,
  input  victim_t [BANKS-1:0]     victim,
  output logic [BANKS-1:0]        evict_done,

  // memory interface
  output logic                    fast_read_valid,
  output logic [LINE_W-1:0]       fast_read_line,
  output logic [PTR_W-1:0]        fast_read_ptr,
  input  logic                    fast_read_credit,
  output logic                    mem_cmd_valid,
  input  logic                    mem_cmd_ready,
  output logic                    mem_cmd_write,
  output logic [LINE_W-1:0]       mem_cmd_line,
  output logic [PTR_W-1:0]        mem_cmd_ptr,
  output logic                    mem_cmd_confirm,
  input  logic                    rd_done_valid,
  input  logic [PTR_W-1:0]        rd_done_ptr,
  input  logic                    rd_done_error,
  input  logic                    wr_done_valid,
  input  logic [PTR_W-1:0]        wr_done_ptr,
  input  logic                    wr_done_error,
  input  logic                    wr_sent_valid,
  input  logic [PTR_W-1:0]        wr_sent_ptr,
  input  logic                    wr_sent_error,

  // snoop unit
  output logic                    snoop_cmd_valid,
  input  logic                    snoop_cmd_ready,
  output logic [ENTRY_W-1:0]      snoop_cmd_entry,
  output logic [LINE_W-1:0]       snoop_cmd_line,
  output logic [1:0]              snoop_cmd_agents,
  output logic [3:0]              snoop_cmd_type,
  output logic [PTR_W-1:0]        snoop_cmd_ptr,
  input  logic                    snoop_done_valid,
  input  logic [ENTRY_W-1:0]      snoop_done_entry,
  input  logic [1:0]              snoop_done_agents,
  input  logic [4:0]              snoop_done_resp_cl,
  input  logic [4:0]              snoop_done_resp_fb,
  input  logic [1:0]              snoop_resp_wait,

  // write absorption and W completion, per port
  input  port_req_t [1:0]         cl_aw_skid,
  input  port_req_t [1:0]         fb_aw_skid,
  output logic                    cl_absorb_valid,
  output logic                    cl_absorb_slot,
  output logic                    fb_absorb_valid,
  output logic                    fb_absorb_slot,
  input  logic                    cl_w_done_valid,
  input  logic [PTR_W-1:0]        cl_w_done_ptr,
  input  logic                    fb_w_done_valid,
  input  logic [PTR_W-1:0]        fb_w_done_ptr,
  output logic                    line_clear_valid,
  output logic [PTR_W-1:0]        line_clear_ptr,

  // responses to the cluster port
  output logic                    cl_r_cmd_valid,
  input  logic                    cl_r_cmd_ready,
  output logic [ENTRY_W-1:0]      cl_r_cmd_entry,
  output logic [PTR_W-1:0]        cl_r_cmd_ptr,
  output logic [ID_W-1:0]         cl_r_cmd_id,
  output logic [3:0]              cl_r_cmd_resp,
  output logic [7:0]              cl_r_cmd_len,
  output logic [1:0]              cl_r_cmd_first_beat,
  output logic                    cl_r_cmd_has_data,
  input  logic                    cl_rack_valid,
  input  logic [ENTRY_W-1:0]      cl_rack_entry,
  output logic                    cl_b_cmd_valid,
  input  logic                    cl_b_cmd_ready,
  output logic [ENTRY_W-1:0]      cl_b_cmd_entry,
  output logic [ID_W-1:0]         cl_b_cmd_id,
  output logic [1:0]              cl_b_cmd_resp,
  input  logic                    cl_wack_valid,
  input  logic [ENTRY_W-1:0]      cl_wack_entry,

  // responses to the fabric port
  output logic                    fb_r_cmd_valid,
  input  logic                    fb_r_cmd_ready,
  output logic [ENTRY_W-1:0]      fb_r_cmd_entry,
  output logic [PTR_W-1:0]        fb_r_cmd_ptr,
  output logic [ID_W-1:0]         fb_r_cmd_id,
  output logic [3:0]              fb_r_cmd_resp,
  output logic [7:0]              fb_r_cmd_len,
  output logic [1:0]              fb_r_cmd_first_beat,
  output logic                    fb_r_cmd_has_data,
  input  logic                    fb_rack_valid,
  input  logic [ENTRY_W-1:0]      fb_rack_entry,
  output logic                    fb_b_cmd_valid,
  input  logic                    fb_b_cmd_ready,
  output logic [ENTRY_W-1:0]      fb_b_cmd_entry,
  output logic [ID_W-1:0]         fb_b_cmd_id,
  output logic [1:0]              fb_b_cmd_resp,
  input  logic                    fb_wack_valid,
  input  logic [ENTRY_W-1:0]      fb_wack_entry,

  // memory reset abort (core domain view)
  input  logic                    mem_abort,

  // events
  output logic                    eviction_event,
  output logic                    write_cut_event,
  output logic                    cl_slverr_event,
  output logic                    fb_slverr_event
);

  // ==========================================================================
  // Entry pools and states
  // ==========================================================================

  localparam int GENERAL    = ENTRIES - EVICT_RESERVE - 2 * AW_RESERVE;
  localparam int RESERVE_CL = GENERAL;
  localparam int RESERVE_FB = GENERAL + 1;
  localparam int EVICT_BASE = GENERAL + 2;

  // Buffer lines below EVICT_BASE + 4 can hold W data: the lines of the
  // entries that take writes and the four AW slot lines. Eviction entries
  // never swap, so they keep the lines above, which need no strobe store.

  typedef logic [ENTRIES-1:0] vector_t;

  typedef enum logic [3:0] {
    S_FREE,
    S_CHAIN,
    S_WAKE,
    S_WAKE_OUT,
    S_LOOKUP,
    S_REPLAY,
    S_EVICT_WAIT,
    S_SNOOP,
    S_SNOOP_WAIT,
    S_SEARCH,
    S_SEARCH_OUT,
    S_MEMORY,
    S_RESPOND,
    S_ACK,
    S_DONE
  } entry_state_e;

  function automatic vector_t lowest(input vector_t request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [ENTRY_W-1:0] encode(input vector_t onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (onehot[i])
        index = index | ENTRY_W'(i);
    return index;
  endfunction

  function automatic vector_t decode(input logic [ENTRY_W-1:0] index);
    vector_t onehot;
    for (int i = 0; i < ENTRIES; i++)
      onehot[i] = (index == ENTRY_W'(i));
    return onehot;
  endfunction

  // round-robin: first request above the last grant, else the lowest
  function automatic vector_t round_robin(input vector_t request, input logic [ENTRY_W-1:0] last);
    vector_t upper;
    for (int i = 0; i < ENTRIES; i++)
      upper[i] = request[i] && (ENTRY_W'(i) > last);
    return (|upper) ? lowest(upper) : lowest(request);
  endfunction

  function automatic logic needs_data(input op_e op);
    return (op == OP_READ_ONCE) || (op == OP_READ_SHARED) || (op == OP_READ_UNIQUE);
  endfunction

  function automatic logic write_back(input op_e op);
    return (op == OP_WRITE_BACK) || (op == OP_WRITE_CLEAN);
  endfunction

  // ==========================================================================
  // Entry view
  // ==========================================================================

  entry_state_e [ENTRIES-1:0]    state;
  logic [ENTRIES-1:0][LINE_W-1:0] line;
  op_e [ENTRIES-1:0]              op;
  logic [ENTRIES-1:0]             agent;
  logic [ENTRIES-1:0][ID_W-1:0]   id;
  logic [ENTRIES-1:0][7:0]        len;
  logic [ENTRIES-1:0][1:0]        first_beat;
  logic [ENTRIES-1:0][PTR_W-1:0]  ptr;
  logic [ENTRIES-1:0][PTR_W-1:0]  data_ptr;
  logic [ENTRIES-1:0][ENTRY_W-1:0] successor;
  logic [ENTRIES-1:0][1:0]        snoop_agents;
  logic [ENTRIES-1:0][1:0]        search_mask;
  vector_t                        valid;
  vector_t                        tail;
  vector_t                        has_successor;
  vector_t                        decided;
  vector_t                        absorbed;
  vector_t                        data_wait;
  vector_t                        order_wait;
  vector_t                        handed;
  vector_t                        plain;
  vector_t                        memory_busy;
  vector_t                        pending_write_data;
  vector_t                        pending_read;
  vector_t                        pending_write_own;
  vector_t                        write_cut;
  vector_t                        error;
  vector_t                        shared;

  // ==========================================================================
  // Hazard check and allocation (E1)
  // ==========================================================================

  logic                search_valid;
  logic [ENTRY_W-1:0]  search_entry;
  logic [LINE_W-1:0]   search_line;
  logic [1:0]          search_agents;

  vector_t             retire_pick;
  logic                retire_fire;

  // Every requester's line is compared with every entry ahead of the grant,
  // so the grant selects a finished match vector. Eviction entries are never
  // tails or decided, so they need no comparator.
  vector_t [SOURCES-1:0] source_match;
  vector_t [SOURCES-1:0] source_tail;
  logic [SOURCES-1:0]    source_wait;
  logic [SOURCES-1:0]    source_bad;
  logic [SOURCES-1:0]    source_write;
  logic [SOURCES-1:0]    source_general;
  logic [SOURCES-1:0]    source_issue;
  entry_state_e [SOURCES-1:0] source_state;

  // The lowest free entry of each pool is kept in a one-hot register, found
  // a cycle ahead for both outcomes of the grant. The grant then only selects
  // between two finished vectors, and each entry enable is a single AND.
  vector_t             free_entries;
  vector_t             general_pick;
  vector_t             evict_pick;
  vector_t             reserve_cl_pick;
  vector_t             reserve_fb_pick;
  vector_t             general_mask;
  vector_t             evict_mask;

  always_comb begin
    general_mask = '0;
    evict_mask   = '0;
    for (int i = 0; i < GENERAL; i++)
      general_mask[i] = 1'b1;
    for (int i = EVICT_BASE; i < ENTRIES; i++)
      evict_mask[i] = 1'b1;
    reserve_cl_pick = '0;
    reserve_fb_pick = '0;
    reserve_cl_pick[RESERVE_CL] = 1'b1;
    reserve_fb_pick[RESERVE_FB] = 1'b1;
  end

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      for (int i = 0; i < ENTRIES; i++)
        source_match[k][i] = (i < EVICT_BASE) && valid[i] && (line[i] == source_req[k].line);
      source_bad[k]   = (k != SOURCE_EVICT) &&
                        ((source_req[k].op == OP_BAD_READ) || (source_req[k].op == OP_BAD_WRITE));
      source_write[k] = (k == SOURCE_CL_AW) || (k == SOURCE_FB_AW);
      // a tail retiring in this cycle wakes the new entry at once
      source_tail[k]  = (k == SOURCE_EVICT) ? '0 : source_match[k] & tail & ~retire_pick;
      source_wait[k]  = |source_tail[k];
      source_issue[k] = (k != SOURCE_EVICT) && !source_bad[k] && !source_wait[k];
      if (k == SOURCE_EVICT)
        source_state[k] = S_EVICT_WAIT;
      else if (source_bad[k])
        source_state[k] = S_RESPOND;
      else if (source_wait[k])
        source_state[k] = S_CHAIN;
      else
        source_state[k] = S_LOOKUP;
    end

    source_general               = '1;
    source_general[SOURCE_EVICT] = 1'b0;
    source_general[SOURCE_CL_AW] = !free_entries[RESERVE_CL];
    source_general[SOURCE_FB_AW] = !free_entries[RESERVE_FB];
  end

  logic                alloc_new;
  logic                alloc_write;
  logic                alloc_bad;
  logic                alloc_ordered;
  logic                general_alloc;
  logic                lookup_issue;
  logic                chain_wait;
  vector_t             alloc_pick;
  vector_t             alloc_enable;
  logic [ENTRY_W-1:0]  alloc_index;
  entry_state_e        alloc_state;
  vector_t             chain_join;
  vector_t             blocker;
  logic [PTR_W-1:0]    general_ptr;
  logic [PTR_W-1:0]    evict_ptr;

  // one-hot AND-OR select by the grant
  logic reserve_cl_alloc;
  logic reserve_fb_alloc;

  assign general_alloc    = |(alloc_source & source_general);
  assign reserve_cl_alloc = alloc_source[SOURCE_CL_AW] && free_entries[RESERVE_CL];
  assign reserve_fb_alloc = alloc_source[SOURCE_FB_AW] && free_entries[RESERVE_FB];

  always_comb begin
    alloc_pick  = (general_alloc ? general_pick : '0) |
                  (alloc_source[SOURCE_EVICT] ? evict_pick : '0) |
                  (reserve_cl_alloc ? reserve_cl_pick : '0) |
                  (reserve_fb_alloc ? reserve_fb_pick : '0);
    alloc_index = (general_alloc ? encode(general_pick) : '0) |
                  (alloc_source[SOURCE_EVICT] ? encode(evict_pick) : '0) |
                  (reserve_cl_alloc ? ENTRY_W'(RESERVE_CL) : '0) |
                  (reserve_fb_alloc ? ENTRY_W'(RESERVE_FB) : '0);
    alloc_state = S_FREE;
    chain_join  = '0;
    for (int k = 0; k < SOURCES; k++) begin
      if (alloc_source[k]) begin
        alloc_state = entry_state_e'(alloc_state | source_state[k]);
        if (!source_bad[k])
          chain_join = chain_join | source_tail[k];
      end
    end
    alloc_enable = alloc_pick;
  end

  // a joining request is never an eviction
  logic [ENTRY_W-1:0] join_index;

  assign join_index = reserve_cl_alloc ? ENTRY_W'(RESERVE_CL) :
                      reserve_fb_alloc ? ENTRY_W'(RESERVE_FB) : encode(general_pick);

  assign alloc_new     = |alloc_source;
  assign alloc_write   = |(alloc_source & source_write);
  assign alloc_bad     = |(alloc_source & source_bad);
  assign alloc_ordered = !alloc_source[SOURCE_EVICT] && !alloc_bad;
  assign lookup_issue  = |(alloc_source & source_issue);
  assign chain_wait    = |(alloc_source & source_wait);
  assign blocker       = source_match[SOURCE_EVICT] & decided & ~retire_pick;

  always_comb begin
    general_ptr = '0;
    evict_ptr   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (general_pick[i])
        general_ptr = general_ptr | ptr[i];
      if (evict_pick[i])
        evict_ptr = evict_ptr | ptr[i];
    end
  end

  // free vector and next picks
  vector_t free_entries_next;
  vector_t general_kept;
  vector_t general_taken;
  vector_t evict_kept;
  vector_t evict_taken;

  assign free_entries_next = (free_entries & ~alloc_enable) | retire_pick;
  assign general_kept      = (free_entries | retire_pick) & general_mask;
  assign general_taken     = ((free_entries & ~general_pick) | retire_pick) & general_mask;
  assign evict_kept        = (free_entries | retire_pick) & evict_mask;
  assign evict_taken       = ((free_entries & ~evict_pick) | retire_pick) & evict_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_entries <= '1;
      general_pick <= vector_t'(1);
      evict_pick   <= vector_t'(1) << EVICT_BASE;
    end else begin
      free_entries <= free_entries_next;
      general_pick <= general_alloc ? lowest(general_taken) : lowest(general_kept);
      evict_pick   <= alloc_source[SOURCE_EVICT] ? lowest(evict_taken) : lowest(evict_kept);
    end
  end

  // The request fields of the next entry of each pool take the chosen
  // request in every cycle. Free entries hold no fields, so the gate can open
  // from registers alone and its enable stays off the grant.
  vector_t field_open;

  assign field_open = general_pick | evict_pick | (free_entries & (reserve_cl_pick | reserve_fb_pick));

  // a write takes the slot's line and hands back its entry's old one
  always_comb begin
    if (alloc_agent)
      alloc_swap_ptr = free_entries[RESERVE_FB] ? ptr[RESERVE_FB] : general_ptr;
    else
      alloc_swap_ptr = free_entries[RESERVE_CL] ? ptr[RESERVE_CL] : general_ptr;
  end

  // ==========================================================================
  // Lookup register and result pipeline
  // ==========================================================================

  logic                wake_out_valid;
  logic [ENTRY_W-1:0]  wake_out_entry;
  logic [LINE_W-1:0]   wake_out_line;
  op_e                 wake_out_op;
  logic                wake_out_agent;
  logic [PTR_W-1:0]    wake_out_ptr;
  logic                wake_out_plain;
  logic                wake_fire;

  op_e                 lookup_op;
  logic                lookup_plain;
  logic [LINE_W-1:0]   lookup_line;
  logic [PTR_W-1:0]    lookup_ptr;
  logic                stage2_valid;
  logic [ENTRY_W-1:0]  stage2_entry;
  logic [LINE_W-1:0]   stage2_line;
  logic [PTR_W-1:0]    stage2_ptr;
  op_e                 stage2_op;
  logic                stage2_agent;
  logic                stage2_plain;
  logic                stage3_valid;
  logic [ENTRY_W-1:0]  stage3_entry;
  logic [LINE_W-1:0]   stage3_line;
  logic [PTR_W-1:0]    stage3_ptr;
  op_e                 stage3_op;
  logic                stage3_agent;
  logic                stage3_plain;

  assign wake_fire = wake_out_valid && wake_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup.valid <= 1'b0;
    else
      lookup.valid <= lookup_issue || (alloc_valid && alloc_wake);
  end

  // A WriteUnique that keeps the directory shows the bank a ReadOnce
  always_ff @(posedge clk) begin
    if (alloc_wake) begin
      lookup.entry <= alloc_wake_entry;
      lookup.op    <= wake_out_plain ? OP_READ_ONCE : wake_out_op;
      lookup_op    <= wake_out_op;
      lookup_plain <= wake_out_plain;
      lookup.agent <= wake_out_agent;
      lookup_line  <= wake_out_line;
      lookup_ptr   <= wake_out_ptr;
    end else begin
      lookup.entry <= alloc_index;
      lookup.op    <= alloc_req.op;
      lookup_op    <= alloc_req.op;
      lookup_plain <= 1'b0;
      lookup.agent <= alloc_agent;
      lookup_line  <= alloc_req.line;
      lookup_ptr   <= alloc_write ? alloc_req.ptr : general_ptr;
    end
  end

  assign lookup.bank = lookup_line[1:0];
  assign lookup.set  = lookup_line[SET_W+1:2];
  assign lookup.tag  = lookup_line[LINE_W-1:SET_W+2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= lookup.valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_entry <= lookup.entry;
    stage2_line  <= lookup_line;
    stage2_ptr   <= lookup_ptr;
    stage2_op    <= lookup_op;
    stage2_agent <= lookup.agent;
    stage2_plain <= lookup_plain;
    stage3_entry <= stage2_entry;
    stage3_line  <= stage2_line;
    stage3_ptr   <= stage2_ptr;
    stage3_op    <= stage2_op;
    stage3_agent <= stage2_agent;
    stage3_plain <= stage2_plain;
  end

  // ==========================================================================
  // Decision (E3 result, E4 register)
  // ==========================================================================

  lookup_result_t      result;
  dir_action_t         action;
  logic                snoop_needed;
  logic                victim_pass;
  entry_state_e        decide_state;
  logic                decide_write;
  logic                decide_fast;
  vector_t             result_hit;

  always_comb begin
    result = '0;
    for (int b = 0; b < BANKS; b++)
      if (lookup_result[b].valid)
        result = result | lookup_result[b];
  end

  // a WriteUnique that goes ahead of its line's eviction decides on the victim's entry
  assign action       = dir_action(stage3_op, stage3_agent, result.hit || victim_pass, result.forced,
                                   victim_pass ? victim[stage3_line[1:0]].state : result.state);
  assign snoop_needed = action.snoop_cl || action.snoop_fb;
  assign result_hit   = result.valid ? decode(result.entry) : '0;

  always_comb begin
    decide_write = 1'b0;
    decide_fast  = 1'b0;
    case (stage3_op)
      OP_WRITE_UNIQUE: begin
        decide_state = snoop_needed ? S_SNOOP : S_MEMORY;
        decide_write = 1'b1;
      end
      OP_WRITE_BACK,
      OP_WRITE_CLEAN: begin
        decide_state = action.memory_write ? S_MEMORY : S_RESPOND;
        decide_write = action.memory_write;
      end
      OP_EVICT:
        decide_state = S_RESPOND;
      default: begin
        if (snoop_needed)
          decide_state = S_SNOOP;
        else if (action.memory_read) begin
          decide_state = S_MEMORY;
          decide_fast  = 1'b1;
        end else
          decide_state = S_RESPOND;
      end
    endcase
  end

  // read-miss fast path to the memory interface, while it has a credit
  logic fast_issue;
  logic fast_defer;

  assign fast_issue = decide_fast && fast_read_credit;
  assign fast_defer = decide_fast && !fast_read_credit;

  always_ff @(posedge clk) begin
    if (!rst_n)
      fast_read_valid <= 1'b0;
    else
      fast_read_valid <= result.valid && !result.replay && fast_issue;
  end

  always_ff @(posedge clk) begin
    fast_read_line <= stage3_line;
    fast_read_ptr  <= stage3_ptr;
  end

  // ==========================================================================
  // Eviction slots
  // ==========================================================================

  logic [BANKS-1:0] slot_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_free[b] = !victim[b].valid;
      for (int i = EVICT_BASE; i < ENTRIES; i++)
        if (valid[i] && (line[i][1:0] == 2'(b)))
          slot_free[b] = 1'b0;
    end
  end

  // ==========================================================================
  // W completion events
  // ==========================================================================

  // A write's W data completes as a w_done pulse once it has left the AW
  // skid, otherwise as its slot's wdone. Both are merged into one event per
  // port, the slot form delayed a cycle, so that an absorbing entry needs a
  // single compare. Completions of one port are at least two cycles apart.
  port_req_t [1:0][1:0]   skid;
  logic [1:0]             w_done_valid;
  logic [1:0][PTR_W-1:0]  w_done_ptr;
  logic [1:0][1:0]        skid_done;
  logic [1:0][1:0]        skid_done_seen;
  logic [1:0][1:0]        skid_pending;
  logic [1:0][1:0][PTR_W-1:0] skid_pending_ptr;
  logic [1:0]             pop_pending;
  logic [1:0][PTR_W-1:0]  pop_pending_ptr;
  logic [1:0]             event_valid;
  logic [1:0][PTR_W-1:0]  event_ptr;
  logic [1:0][1:0]        skid_emit;
  logic [1:0]             pop_emit;

  localparam int AW_SOURCE [2] = '{SOURCE_CL_AW, SOURCE_FB_AW};

  assign skid[AGENT_CL]         = cl_aw_skid;
  assign skid[AGENT_FB]         = fb_aw_skid;
  assign w_done_valid[AGENT_CL] = cl_w_done_valid;
  assign w_done_valid[AGENT_FB] = fb_w_done_valid;
  assign w_done_ptr[AGENT_CL]   = cl_w_done_ptr;
  assign w_done_ptr[AGENT_FB]   = fb_w_done_ptr;

  // AW stops once both skid slots are taken
  logic [1:0] skid_full;

  always_ff @(posedge clk)
    for (int a = 0; a < 2; a++)
      skid_full[a] <= skid[a][0].valid && skid[a][1].valid;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < 2; s++)
        skid_done[a][s] = skid[a][s].valid && skid[a][s].wdone;
      skid_emit[a]   = 2'b00;
      pop_emit[a]    = 1'b0;
      event_valid[a] = 1'b1;
      event_ptr[a]   = w_done_ptr[a];
      if (!w_done_valid[a]) begin
        if (skid_pending[a][0]) begin
          skid_emit[a][0] = 1'b1;
          event_ptr[a]    = skid_pending_ptr[a][0];
        end else if (skid_pending[a][1]) begin
          skid_emit[a][1] = 1'b1;
          event_ptr[a]    = skid_pending_ptr[a][1];
        end else if (pop_pending[a]) begin
          pop_emit[a]     = 1'b1;
          event_ptr[a]    = pop_pending_ptr[a];
        end else
          event_valid[a]  = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_done_seen <= '0;
      skid_pending   <= '0;
      pop_pending    <= '0;
    end else begin
      skid_done_seen <= skid_done;
      for (int a = 0; a < 2; a++) begin
        for (int s = 0; s < 2; s++) begin
          if (skid_done[a][s] && !skid_done_seen[a][s]) begin
            skid_pending[a][s]     <= 1'b1;
            skid_pending_ptr[a][s] <= skid[a][s].ptr;
          end else if (skid_emit[a][s])
            skid_pending[a][s] <= 1'b0;
        end
        // a write complete in its own pop cycle shows only in its request
        if (alloc_source[AW_SOURCE[a]] && source_req[AW_SOURCE[a]].wdone) begin
          pop_pending[a]     <= 1'b1;
          pop_pending_ptr[a] <= source_req[AW_SOURCE[a]].ptr;
        end else if (pop_emit[a])
          pop_pending[a] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Snoop completion and absorption search
  // ==========================================================================

  vector_t         snoop_done_hit;
  logic            snoop_data;
  logic            snoop_dirty;
  logic            snoop_error;
  logic [1:0]      snoop_clean;
  logic [1:0][4:0] snoop_resp;

  assign snoop_resp[AGENT_CL] = snoop_done_resp_cl;
  assign snoop_resp[AGENT_FB] = snoop_done_resp_fb;
  assign snoop_done_hit       = snoop_done_valid ? decode(snoop_done_entry) : '0;

  always_comb begin
    snoop_data  = 1'b0;
    snoop_dirty = 1'b0;
    snoop_error = 1'b0;
    snoop_clean = 2'b00;
    for (int a = 0; a < 2; a++) begin
      if (snoop_done_agents[a]) begin
        snoop_data  = snoop_data  | snoop_resp[a][CR_DATA_TRANSFER];
        snoop_dirty = snoop_dirty | (snoop_resp[a][CR_DATA_TRANSFER] & snoop_resp[a][CR_PASS_DIRTY]);
        snoop_error = snoop_error | snoop_resp[a][CR_ERROR];
        snoop_clean[a] = !(snoop_resp[a][CR_DATA_TRANSFER] && snoop_resp[a][CR_PASS_DIRTY]);
      end
    end
  end

  // The search has comparators of its own and takes two cycles. The first
  // compares the snooped line with every entry and with the AW skid slots,
  // the second picks the write and updates both sides. Admission is closed
  // from the cycle that loads the search to the end of the second, so no
  // entry is allocated and no skid slot is popped while it runs.
  vector_t             holder_candidate;
  vector_t             holder_match;
  vector_t             holder_pick;
  logic                holder_in_tracker;
  logic [1:0][1:0]     skid_candidate;
  logic [1:0][1:0]     skid_match;
  logic                search_apply;
  logic                search_busy;
  logic                found;
  logic [PTR_W-1:0]    found_ptr;
  logic                found_agent;
  logic                found_wait;
  vector_t             search_hit;
  vector_t             absorb_entry;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      holder_candidate[i] = (i < EVICT_BASE) && search_valid && valid[i] && (line[i] == search_line) &&
                            write_back(op[i]) && !absorbed[i] && !handed[i] && search_agents[agent[i]];
    for (int a = 0; a < 2; a++)
      for (int s = 0; s < 2; s++)
        skid_candidate[a][s] = search_valid && search_agents[a] && skid[a][s].valid &&
                               write_back(skid[a][s].op) && !skid[a][s].absorbed &&
                               (skid[a][s].line == search_line);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_apply <= 1'b0;
      holder_match <= '0;
      skid_match   <= '0;
    end else begin
      search_apply <= search_valid;
      holder_match <= holder_candidate;
      skid_match   <= skid_candidate;
    end
  end

  // a copyback that went past its eviction in the first cycle is left out
  assign holder_pick       = lowest(holder_match & ~handed);
  assign holder_in_tracker = |(holder_match & ~handed);

  always_comb begin
    logic [PTR_W-1:0] pick_ptr;
    logic             pick_agent;
    logic             pick_wait;
    found            = 1'b1;
    pick_ptr         = '0;
    pick_agent       = 1'b0;
    pick_wait        = 1'b0;
    cl_absorb_valid  = 1'b0;
    cl_absorb_slot   = 1'b0;
    fb_absorb_valid  = 1'b0;
    fb_absorb_slot   = 1'b0;
    if (holder_in_tracker) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (holder_pick[i]) begin
          pick_ptr   = pick_ptr | ptr[i];
          pick_agent = pick_agent | agent[i];
          pick_wait  = pick_wait | data_wait[i];
        end
      end
    end else if (|skid_match[AGENT_CL]) begin
      cl_absorb_valid = 1'b1;
      cl_absorb_slot  = !skid_match[AGENT_CL][0];
      pick_agent      = AGENT_CL[0];
      pick_ptr        = skid[AGENT_CL][cl_absorb_slot].ptr;
      pick_wait       = !skid[AGENT_CL][cl_absorb_slot].wdone;
    end else if (|skid_match[AGENT_FB]) begin
      fb_absorb_valid = 1'b1;
      fb_absorb_slot  = !skid_match[AGENT_FB][0];
      pick_agent      = AGENT_FB[0];
      pick_ptr        = skid[AGENT_FB][fb_absorb_slot].ptr;
      pick_wait       = !skid[AGENT_FB][fb_absorb_slot].wdone;
    end else
      found = 1'b0;
    found_ptr   = pick_ptr;
    found_agent = pick_agent;
    found_wait  = pick_wait && !(event_valid[pick_agent] && (event_ptr[pick_agent] == pick_ptr));
  end

  assign search_hit   = search_apply ? decode(search_entry) : '0;
  assign absorb_entry = holder_pick;

  // ==========================================================================
  // Writes past an eviction
  // ==========================================================================

  // A copyback whose lookup finds its line in the bank's eviction slot goes
  // ahead of the eviction while the eviction's snoop has not left. Where the
  // eviction has no entry yet, or a search is picking a write in that
  // cycle, it looks up again at once. It writes memory where its agent was
  // present in the victim or it overtook a request, and a WriteBack or
  // Evict takes its agent out of the eviction's snoops. Waiting for the
  // eviction instead would hold the entry while the eviction's snoop of the
  // same agent waits behind a snoop answer that the agent holds for a write
  // further back on AW. A WriteUnique goes ahead likewise, snoops the other
  // agent where the victim's entry has it, and takes that agent out of the
  // eviction's snoops. One that went ahead of a request that sets that
  // agent's presence leaves it in, because the request can still give the
  // agent the line. A WriteUnique in its agent's reserved entry also goes
  // ahead of an eviction whose snoop of that agent alone has been issued
  // and is not yet answered, while both of the agent's AW skid slots are
  // taken, since the agent may hold that answer itself. Until then it looks
  // up again rather than waiting for the eviction to finish.
  logic [1:0]   victim_bank;
  logic         victim_match;
  logic         victim_copyback;
  logic         victim_write;
  logic         victim_live;
  logic         victim_present;
  logic         victim_wait;
  logic         victim_open;
  logic         victim_held;
  logic         victim_hold;
  logic         victim_reserve;
  logic [1:0]   victim_clear;
  vector_t      victim_clear_hit;

  assign victim_bank     = stage3_line[1:0];
  assign victim_match    = result.valid && result.victim;
  assign victim_copyback = write_back(stage3_op) || (stage3_op == OP_EVICT);
  assign victim_write    = stage3_op == OP_WRITE_UNIQUE;
  assign victim_live     = victim_match && (victim_copyback || victim_write);
  assign victim_reserve  = stage3_entry == (stage3_agent ? ENTRY_W'(RESERVE_FB) : ENTRY_W'(RESERVE_CL));
  assign victim_hold     = victim_write && victim_reserve && victim_held && snoop_resp_wait[stage3_agent];
  assign victim_pass     = victim_live && (victim_open || (victim_hold && skid_full[stage3_agent])) &&
                           !search_apply;
  assign victim_wait     = victim_live && !victim_pass &&
                           (victim[victim_bank].valid || search_apply || victim_leaving || victim_hold);
  assign victim_present  = stage3_agent ? victim[victim_bank].state.present_fb :
                                          victim[victim_bank].state.present_cl;
  assign victim_clear    = !victim_pass                   ? 2'b00 :
                           victim_write                   ? (stage3_plain ? 2'b00 : stage3_agent ? 2'b01 : 2'b10) :
                           (stage3_op != OP_WRITE_CLEAN)  ? (stage3_agent ? 2'b10 : 2'b01) : 2'b00;

  // An eviction whose snoop may be picked in this cycle is left alone.
  logic    victim_leaving;
  logic    snoop_out_valid;
  vector_t snoop_ready;

  always_comb begin
    victim_clear_hit = '0;
    victim_open      = 1'b0;
    victim_held      = 1'b0;
    victim_leaving   = 1'b0;
    for (int i = EVICT_BASE; i < ENTRIES; i++) begin
      victim_clear_hit[i] = valid[i] && (line[i][1:0] == victim_bank);
      victim_open         = victim_open || (victim_clear_hit[i] &&
                                            ((state[i] == S_EVICT_WAIT) ||
                                             (state[i] == S_SNOOP && !snoop_ready[i])));
      victim_leaving      = victim_leaving || (victim_clear_hit[i] && snoop_ready[i]);
      victim_held         = victim_held || (victim_clear_hit[i] && (state[i] == S_SNOOP_WAIT) &&
                                            (snoop_agents[i] == (stage3_agent ? 2'b10 : 2'b01)));
    end
  end

  // ==========================================================================
  // Write overtaking
  // ==========================================================================

  // A write chained anywhere behind a request whose snoop of the write's
  // agent waits for that agent's snoop port overtakes the request, read or
  // write. The agent may hold the snoop on the port for a write further
  // back on its AW channel, and that write can need the first write's
  // entry. The write leaves the chain and goes ahead, and the request's
  // snoop, memory access and response wait until it has retired, so the
  // request is served as if it came second. One write at a time goes ahead
  // of a request. A WriteUnique in its agent's reserved entry also goes
  // ahead of a request whose snoop of that agent has been issued and is not
  // yet answered, while both of the agent's AW skid slots are taken, since
  // the agent may hold that answer for a write further back on AW. A scan
  // register picks one waiting request a cycle, and the next cycle checks
  // its successor. Where the successor is a request that waits in the
  // chain, the scan stays and the check walks one link a cycle. The cycle
  // after a match applies the overtaking with admission closed, so that no
  // request joins the chain while it is spliced.
  logic [1:0]         snoop_port_busy;
  logic [1:0]         snoop_claimed;
  vector_t            overtake_target;
  vector_t            overtake_scan_q;
  logic [ENTRY_W-1:0] overtake_last;
  vector_t            overtake_scan_next;
  logic               overtake_go;
  logic               overtake_valid_q;
  logic               overtake_match;
  vector_t            overtake_copyback_q;
  logic               overtake_apply;
  logic [ENTRY_W-1:0] overtake_copyback;
  vector_t            overtake_copyback_hit;
  vector_t            overtake_ahead_hit;
  logic               overtake_keep;
  logic               overtake_sets;
  vector_t            sets_presence;
  logic [ENTRY_W-1:0] overtake_ahead;
  logic [ENTRY_W-1:0] overtake_successor;
  logic               overtake_has_successor;
  logic               overtake_tail;
  vector_t            overtake_chained;
  logic               overtake_walk_q;
  logic [ENTRY_W-1:0] overtake_prev_q;
  vector_t            overtake_prev;
  vector_t            overtake_next;
  logic               overtake_linked;
  logic               overtake_step;
  vector_t            overtake_link_hit;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      overtake_target[i]  = (i < EVICT_BASE) && ((state[i] == S_SNOOP) || (state[i] == S_SNOOP_WAIT)) &&
                            has_successor[i] && !order_wait[i] &&
                            (snoop_agents[i] == 2'b01 || snoop_agents[i] == 2'b10);
      overtake_chained[i] = (state[i] == S_CHAIN) && has_successor[i];
    end
    overtake_scan_next = round_robin(overtake_target, overtake_last);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overtake_scan_q <= '0;
      overtake_last   <= '0;
      overtake_walk_q <= 1'b0;
    end else begin
      if (!overtake_step && !overtake_go) begin
        overtake_scan_q <= overtake_scan_next;
        if (|overtake_target)
          overtake_last <= encode(overtake_scan_next);
      end
      overtake_walk_q <= overtake_step || (overtake_go && overtake_walk_q);
    end
  end

  always_ff @(posedge clk)
    if (overtake_step)
      overtake_prev_q <= overtake_copyback;

  // A write that waits in the request's chain: the request's snoop goes
  // to the write's agent, and that agent's port is taken.
  function automatic logic overtake_ready(input vector_t ahead, input vector_t copyback);
    logic [1:0] ahead_agents;
    logic       ahead_issued;
    logic       ready;
    ahead_agents = '0;
    ahead_issued = 1'b0;
    ready        = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (ahead[i]) begin
        ahead_agents = ahead_agents | snoop_agents[i];
        ahead_issued = ahead_issued | (state[i] == S_SNOOP_WAIT);
      end
    end
    for (int i = 0; i < EVICT_BASE; i++)
      if (copyback[i])
        ready = (state[i] == S_CHAIN) && op_is_write(op[i]) && ahead_agents[agent[i]] &&
                snoop_claimed[agent[i]] &&
                (!ahead_issued || ((op[i] == OP_WRITE_UNIQUE) && (i == RESERVE_CL || i == RESERVE_FB) &&
                                   snoop_resp_wait[agent[i]] && skid_full[agent[i]]));
    return |(ahead & overtake_target) && ready;
  endfunction

  // check: the successor of the scanned request or of the walked link
  always_comb begin
    overtake_prev     = overtake_walk_q ? decode(overtake_prev_q) : overtake_scan_q;
    overtake_copyback = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (overtake_prev[i])
        overtake_copyback = overtake_copyback | successor[i];
    overtake_next   = decode(overtake_copyback);
    overtake_linked = !overtake_walk_q || |(overtake_prev & overtake_chained);
    overtake_match  = overtake_ready(overtake_scan_q, overtake_next) && overtake_linked;
    overtake_go     = overtake_match && !search_busy && !overtake_valid_q;
    overtake_step   = !overtake_go && !overtake_valid_q && |(overtake_scan_q & overtake_target) &&
                      overtake_linked && |(overtake_next & overtake_chained);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      overtake_valid_q <= 1'b0;
    else
      overtake_valid_q <= overtake_go;
  end

  always_ff @(posedge clk)
    if (overtake_go)
      overtake_copyback_q <= overtake_next;

  // Where the request's lookup set its own agent's presence bit, that
  // update also stands for the order in which a WriteUnique comes first,
  // and the WriteUnique leaves the directory as it is. Otherwise the
  // WriteUnique makes its own update.
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      sets_presence[i] = !op_is_write(op[i]) && (op[i] != OP_READ_ONCE);

  // Apply: the scan and the walk hold their registers over the match, and
  // the write is registered. The same check is made again, and the write's
  // chain fields go to the link ahead of it.
  always_comb begin
    overtake_apply         = overtake_valid_q && overtake_ready(overtake_scan_q, overtake_copyback_q) &&
                             overtake_linked;
    overtake_keep          = 1'b0;
    overtake_ahead         = encode(overtake_scan_q);
    overtake_sets          = |(overtake_scan_q & sets_presence);
    overtake_successor     = '0;
    overtake_has_successor = 1'b0;
    overtake_tail          = 1'b0;
    for (int i = 0; i < EVICT_BASE; i++) begin
      if (overtake_copyback_q[i]) begin
        overtake_keep          = (op[i] != OP_WRITE_BACK) && (op[i] != OP_EVICT);
        overtake_successor     = successor[i];
        overtake_has_successor = has_successor[i];
        overtake_tail          = tail[i];
      end
    end
    overtake_copyback_hit = overtake_apply ? overtake_copyback_q : '0;
    overtake_ahead_hit    = overtake_apply ? overtake_scan_q : '0;
    overtake_link_hit     = overtake_apply ? overtake_prev : '0;
  end

  // ==========================================================================
  // Memory completions and acknowledges
  // ==========================================================================

  vector_t ack_hit;

  always_comb begin
    ack_hit = '0;
    if (cl_rack_valid)
      ack_hit = ack_hit | decode(cl_rack_entry);
    if (fb_rack_valid)
      ack_hit = ack_hit | decode(fb_rack_entry);
    if (cl_wack_valid)
      ack_hit = ack_hit | decode(cl_wack_entry);
    if (fb_wack_valid)
      ack_hit = ack_hit | decode(fb_wack_entry);
  end

  // ==========================================================================
  // Line port: wake, snoop, memory and search commands
  // ==========================================================================

  logic                memory_out_valid;
  logic                wake_open;
  logic                snoop_open;
  logic                memory_open;
  vector_t             line_request;
  vector_t             line_pick;
  logic                line_fire;
  logic [ENTRY_W-1:0]  line_last;
  logic [ENTRY_W-1:0]  line_index;
  entry_state_e        line_state;
  logic [LINE_W-1:0]   line_line;
  logic [PTR_W-1:0]    line_ptr;
  logic [PTR_W-1:0]    line_data_ptr;
  op_e                 line_op;
  logic                line_agent;
  logic [1:0]          line_snoop_agents;
  logic [1:0]          line_search_mask;
  logic                line_write_data;
  logic                line_read;
  logic                line_plain;

  assign wake_open   = !wake_out_valid;
  assign snoop_open  = !snoop_out_valid || snoop_cmd_ready;
  assign memory_open = !memory_out_valid || mem_cmd_ready;

  // The snoop unit holds one command per port. A command enters the output
  // register only while every port that it names is unclaimed, so it never
  // waits there behind a port held by a slow snoop response, where it would
  // hold every other command back. An agent may hold a response until a
  // write further back on its AW channel is accepted.
  always_ff @(posedge clk) begin
    if (!rst_n)
      snoop_port_busy <= 2'b00;
    else
      snoop_port_busy <= (snoop_port_busy & ~(snoop_done_valid ? snoop_done_agents : 2'b00)) |
                         ((snoop_cmd_valid && snoop_cmd_ready) ? snoop_cmd_agents : 2'b00);
  end

  assign snoop_claimed = snoop_port_busy | (snoop_out_valid ? snoop_cmd_agents : 2'b00);

  // snoop commands ready to leave, from registers alone
  logic    snoop_gate_open;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      snoop_ready[i] = (state[i] == S_SNOOP) && !data_wait[i] && !order_wait[i] &&
                       !(|(snoop_agents[i] & snoop_claimed));
  end

  assign snoop_gate_open = snoop_open && |snoop_ready;

  // The wake and search gates open for any entry in their state while their
  // output register is free, a superset of the loads that the line pick
  // makes, so that the round robin stays off their enables (run int-1: the
  // pick's state reached the search gate 131 ps late after the tree). A
  // register loaded without its valid is read by no one: wake_out_* is read
  // only with wake_out_valid, when the wake gate is shut, and search_* only
  // with search_valid, when the search gate is shut, and in the cycle after
  // it, whose edge is the first that can load them again.
  logic any_wake;
  logic any_search;
  logic wake_gate_open;
  logic search_gate_open;

  always_comb begin
    any_wake   = 1'b0;
    any_search = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      any_wake   = any_wake   | (state[i] == S_WAKE);
      any_search = any_search | (state[i] == S_SEARCH);
    end
  end

  assign wake_gate_open   = wake_open && any_wake;
  assign search_gate_open = !search_valid && any_search;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      case (state[i])
        S_WAKE:   line_request[i] = wake_open;
        S_SNOOP:  line_request[i] = snoop_open && snoop_ready[i];
        S_SEARCH: line_request[i] = !search_valid;
        S_MEMORY: line_request[i] = memory_open && !memory_busy[i] && !data_wait[i] && !order_wait[i] &&
                                    (pending_write_data[i] || pending_read[i] ||
                                     (pending_write_own[i] && !absorbed[i]));
        default:  line_request[i] = 1'b0;
      endcase
    end
    line_pick  = round_robin(line_request, line_last);
    line_fire  = |line_request;
    line_index = encode(line_pick);
  end

  always_comb begin
    line_state        = S_FREE;
    line_line         = '0;
    line_ptr          = '0;
    line_data_ptr     = '0;
    line_op           = OP_READ_ONCE;
    line_agent        = 1'b0;
    line_snoop_agents = '0;
    line_search_mask  = '0;
    line_write_data   = 1'b0;
    line_read         = 1'b0;
    line_plain        = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (line_pick[i]) begin
        line_state        = entry_state_e'(line_state | state[i]);
        line_line         = line_line | line[i];
        line_ptr          = line_ptr | ptr[i];
        line_data_ptr     = line_data_ptr | data_ptr[i];
        line_op           = op_e'(line_op | op[i]);
        line_agent        = line_agent | agent[i];
        line_snoop_agents = line_snoop_agents | snoop_agents[i];
        line_search_mask  = line_search_mask | search_mask[i];
        line_write_data   = line_write_data | pending_write_data[i];
        line_read         = line_read | pending_read[i];
        line_plain        = line_plain | plain[i];
      end
    end
  end

  logic load_wake;
  logic load_snoop;
  logic load_memory;
  logic load_search;

  assign load_wake   = line_fire && (line_state == S_WAKE);
  assign load_snoop  = line_fire && (line_state == S_SNOOP);
  assign load_memory = line_fire && (line_state == S_MEMORY);
  assign load_search = line_fire && (line_state == S_SEARCH);
  assign search_busy = load_search || search_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_last        <= '0;
      wake_out_valid   <= 1'b0;
      snoop_out_valid  <= 1'b0;
      memory_out_valid <= 1'b0;
      search_valid     <= 1'b0;
    end else begin
      if (line_fire)
        line_last <= line_index;
      if (load_wake)
        wake_out_valid <= 1'b1;
      else if (wake_fire)
        wake_out_valid <= 1'b0;
      if (load_snoop)
        snoop_out_valid <= 1'b1;
      else if (snoop_cmd_ready)
        snoop_out_valid <= 1'b0;
      if (load_memory)
        memory_out_valid <= 1'b1;
      else if (mem_cmd_ready)
        memory_out_valid <= 1'b0;
      search_valid <= load_search;
    end
  end

  logic wake_clk;
  logic snoop_clk;
  logic memory_clk;
  logic search_clk;

  ha_clock_gate u_wake_gate (
    .clk         (clk),
    .enable      (wake_gate_open),
    .test_enable (scan_en),
    .gated_clk   (wake_clk)
  );

  // opens for any waiting snoop command, so the memory queue's ready that
  // the line pick depends on stays off the enable
  ha_clock_gate u_snoop_gate (
    .clk         (clk),
    .enable      (snoop_gate_open),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  ha_clock_gate u_memory_gate (
    .clk         (clk),
    .enable      (load_memory),
    .test_enable (scan_en),
    .gated_clk   (memory_clk)
  );

  ha_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (search_gate_open),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge wake_clk) begin
    wake_out_entry <= line_index;
    wake_out_line  <= line_line;
    wake_out_op    <= line_op;
    wake_out_agent <= line_agent;
    wake_out_ptr   <= line_ptr;
    wake_out_plain <= line_plain;
  end

  always_ff @(posedge snoop_clk) begin
    snoop_cmd_entry  <= line_index;
    snoop_cmd_line   <= line_line;
    snoop_cmd_type   <= (line_op == OP_READ_ONCE)   ? AC_READ_ONCE   :
                        (line_op == OP_READ_SHARED) ? AC_READ_SHARED : AC_CLEAN_INVALID;
    snoop_cmd_ptr    <= line_ptr;
    snoop_cmd_agents <= line_snoop_agents;
  end

  always_ff @(posedge memory_clk) begin
    mem_cmd_write <= line_write_data || !line_read;
    mem_cmd_line  <= line_line;
    mem_cmd_ptr   <= line_write_data ? line_data_ptr : line_ptr;
    mem_cmd_confirm <= line_write_data && !op_is_write(line_op) && (line_op != OP_VICTIM);
  end

  always_ff @(posedge search_clk) begin
    search_entry  <= line_index;
    search_line   <= line_line;
    search_agents <= line_search_mask;
  end

  assign wake_valid      = wake_out_valid;
  assign wake_entry      = wake_out_entry;
  assign wake_line       = wake_out_line;
  assign snoop_cmd_valid = snoop_out_valid;
  assign mem_cmd_valid   = memory_out_valid;

  // ==========================================================================
  // Response port: R and B commands of both ports
  // ==========================================================================

  logic [1:0]          r_out_valid;
  logic [1:0]          b_out_valid;
  logic [1:0]          r_ready;
  logic [1:0]          b_ready;
  logic [1:0]          r_open;
  logic [1:0]          b_open;
  vector_t             response_request;
  vector_t             response_pick;
  logic                response_fire;
  logic [ENTRY_W-1:0]  response_last;
  logic [ENTRY_W-1:0]  response_index;
  op_e                 response_op;
  logic                response_agent;
  logic [ID_W-1:0]     response_id;
  logic [7:0]          response_len;
  logic [1:0]          response_first_beat;
  logic [PTR_W-1:0]    response_ptr;
  logic                response_error;
  logic                response_shared;
  logic                response_write;
  logic [1:0]          load_r;
  logic [1:0]          load_b;

  assign r_ready[AGENT_CL] = cl_r_cmd_ready;
  assign r_ready[AGENT_FB] = fb_r_cmd_ready;
  assign b_ready[AGENT_CL] = cl_b_cmd_ready;
  assign b_ready[AGENT_FB] = fb_b_cmd_ready;
  assign r_open            = ~r_out_valid | r_ready;
  assign b_open            = ~b_out_valid | b_ready;

  // read responses waiting for each port, from registers alone
  logic [1:0][ENTRIES-1:0] read_waiting;
  logic [1:0]              r_gate_open;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int i = 0; i < ENTRIES; i++)
        read_waiting[a][i] = (state[i] == S_RESPOND) && !op_is_write(op[i]) && (agent[i] == 1'(a));
      r_gate_open[a] = r_open[a] && |read_waiting[a];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (op_is_write(op[i]))
        response_request[i] = (state[i] == S_RESPOND) && !data_wait[i] && !order_wait[i] && b_open[agent[i]];
      else
        response_request[i] = read_waiting[agent[i]][i] && !order_wait[i] && r_open[agent[i]];
    end
    response_pick  = round_robin(response_request, response_last);
    response_fire  = |response_request;
    response_index = encode(response_pick);
  end

  always_comb begin
    response_op         = OP_READ_ONCE;
    response_agent      = 1'b0;
    response_id         = '0;
    response_len        = '0;
    response_first_beat = '0;
    response_ptr        = '0;
    response_error      = 1'b0;
    response_shared     = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (response_pick[i]) begin
        response_op         = op_e'(response_op | op[i]);
        response_agent      = response_agent | agent[i];
        response_id         = response_id | id[i];
        response_len        = response_len | len[i];
        response_first_beat = response_first_beat | first_beat[i];
        response_ptr        = response_ptr | data_ptr[i];
        response_error      = response_error | error[i];
        response_shared     = response_shared | shared[i];
      end
    end
    response_write = op_is_write(response_op);
    for (int a = 0; a < 2; a++) begin
      load_r[a] = response_fire && !response_write && (response_agent == 1'(a));
      load_b[a] = response_fire && response_write && (response_agent == 1'(a));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_last <= '0;
      r_out_valid   <= '0;
      b_out_valid   <= '0;
    end else begin
      if (response_fire)
        response_last <= response_index;
      for (int a = 0; a < 2; a++) begin
        if (load_r[a])
          r_out_valid[a] <= 1'b1;
        else if (r_ready[a])
          r_out_valid[a] <= 1'b0;
        if (load_b[a])
          b_out_valid[a] <= 1'b1;
        else if (b_ready[a])
          b_out_valid[a] <= 1'b0;
      end
    end
  end

  logic [ENTRY_W-1:0] r_entry;
  logic [PTR_W-1:0]   r_ptr;
  logic [ID_W-1:0]    r_id;
  logic [3:0]         r_resp;
  logic [7:0]         r_len;
  logic [1:0]         r_first_beat;
  logic               r_has_data;
  logic [ENTRY_W-1:0] b_entry;
  logic [ID_W-1:0]    b_id;
  logic [1:0]         b_resp;

  assign r_entry      = response_index;
  assign r_ptr        = response_ptr;
  assign r_id         = response_id;
  assign r_resp       = {response_shared && !response_error, 1'b0,
                         response_error ? RESP_SLVERR : RESP_OKAY};
  assign r_len        = (response_op == OP_CLEAN_UNIQUE) ? 8'd0 : response_len;
  assign r_first_beat = response_first_beat;
  assign r_has_data   = (response_op != OP_CLEAN_UNIQUE) && (response_op != OP_BAD_READ);
  assign b_entry      = response_index;
  assign b_id         = response_id;
  assign b_resp       = response_error ? RESP_SLVERR : RESP_OKAY;

  logic [1:0] r_clk;

  for (genvar a = 0; a < 2; a++) begin : g_response_gate
    ha_clock_gate u_r_gate (
      .clk         (clk),
      .enable      (r_gate_open[a]),
      .test_enable (scan_en),
      .gated_clk   (r_clk[a])
    );
  end

  always_ff @(posedge r_clk[AGENT_CL]) begin
    cl_r_cmd_entry      <= r_entry;
    cl_r_cmd_ptr        <= r_ptr;
    cl_r_cmd_id         <= r_id;
    cl_r_cmd_resp       <= r_resp;
    cl_r_cmd_len        <= r_len;
    cl_r_cmd_first_beat <= r_first_beat;
    cl_r_cmd_has_data   <= r_has_data;
  end

  always_ff @(posedge r_clk[AGENT_FB]) begin
    fb_r_cmd_entry      <= r_entry;
    fb_r_cmd_ptr        <= r_ptr;
    fb_r_cmd_id         <= r_id;
    fb_r_cmd_resp       <= r_resp;
    fb_r_cmd_len        <= r_len;
    fb_r_cmd_first_beat <= r_first_beat;
    fb_r_cmd_has_data   <= r_has_data;
  end

  // fewer than sixteen flops each, plain enables
  always_ff @(posedge clk) begin
    if (load_b[AGENT_CL]) begin
      cl_b_cmd_entry <= b_entry;
      cl_b_cmd_id    <= b_id;
      cl_b_cmd_resp  <= b_resp;
    end
    if (load_b[AGENT_FB]) begin
      fb_b_cmd_entry <= b_entry;
      fb_b_cmd_id    <= b_id;
      fb_b_cmd_resp  <= b_resp;
    end
  end

  assign cl_r_cmd_valid = r_out_valid[AGENT_CL];
  assign fb_r_cmd_valid = r_out_valid[AGENT_FB];
  assign cl_b_cmd_valid = b_out_valid[AGENT_CL];
  assign fb_b_cmd_valid = b_out_valid[AGENT_FB];

  // ==========================================================================
  // Retirement
  // ==========================================================================

  vector_t             done_request;
  logic [ENTRY_W-1:0]  retire_last;
  logic [ENTRY_W-1:0]  retire_index;
  logic [ENTRY_W-1:0]  retire_successor;
  logic                retire_has_successor;
  logic                retire_release;
  vector_t             retire_next;
  logic                retire_evict;
  logic [1:0]          retire_bank;
  logic                retire_general;
  vector_t             successor_wake;
  vector_t             order_release;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      done_request[i] = (state[i] == S_DONE);
    retire_pick  = round_robin(done_request, retire_last);
    retire_fire  = |done_request;
    retire_index = encode(retire_pick);
  end

  always_comb begin
    retire_successor     = '0;
    retire_has_successor = 1'b0;
    retire_release       = 1'b0;
    retire_evict         = 1'b0;
    retire_bank          = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (retire_pick[i]) begin
        retire_successor     = retire_successor | successor[i];
        retire_has_successor = retire_has_successor | has_successor[i];
        retire_release       = retire_release | (handed[i] && !tail[i] && !has_successor[i] && (i < EVICT_BASE));
        retire_evict         = retire_evict | (i >= EVICT_BASE);
        retire_bank          = retire_bank | line[i][1:0];
      end
    end
    retire_general = retire_fire && (retire_index < ENTRY_W'(GENERAL));
    // A write that went ahead has left its chain and keeps the index of the
    // request that it overtook, which waits for its retirement.
    retire_next    = retire_fire ? decode(retire_successor) : '0;
    successor_wake = retire_has_successor ? retire_next : '0;
    order_release  = retire_release ? retire_next : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_last <= '0;
      evict_done  <= '0;
    end else begin
      if (retire_fire)
        retire_last <= retire_index;
      for (int b = 0; b < BANKS; b++)
        evict_done[b] <= retire_fire && retire_evict && (retire_bank == 2'(b));
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

    entry_state_e        state_q;
    logic [LINE_W-1:0]   line_q;
    op_e                 op_q;
    logic                agent_q;
    logic [ID_W-1:0]     id_q;
    logic [7:0]          len_q;
    logic [1:0]          first_beat_q;
    logic [PTR_W-1:0]    ptr_q;
    logic [PTR_W-1:0]    data_ptr_q;
    logic                data_agent_q;
    logic [ENTRY_W-1:0]  successor_q;
    logic                handed_q;
    logic                plain_q;
    logic [1:0]          evict_agents;
    logic                order_wait_q;
    logic [1:0]          snoop_agents_q;
    logic [1:0]          search_mask_q;
    logic                tail_q;
    logic                has_successor_q;
    logic                decided_q;
    logic                absorbed_q;
    logic                data_wait_q;
    logic                memory_busy_q;
    logic                memory_write_q;
    logic                memory_data_q;
    logic                write_data_q;
    logic                read_q;
    logic                write_own_q;
    logic                error_q;
    logic                shared_q;
    logic                snoop_data_q;
    logic                snoop_dirty_q;
    logic                blocked;
    logic                evict;
    logic                event_match;
    logic                memory_done;
    logic                memory_error;
    logic                write_confirm;
    logic [PTR_W-1:0]    write_ptr;
    logic                staged_match;
    logic                cut_match;
    logic                sent_match;
    logic                field_clk;

    // only the eviction entries take victims
    assign evict        = (i >= EVICT_BASE);
    assign evict_agents = snoop_agents_q & ~(victim_clear_hit[i] ? victim_clear : 2'b00);
    assign event_match  = event_valid[data_agent_q] && (event_ptr[data_agent_q] == data_ptr_q);
    // A read's or a snoop's write of line data completes only when the
    // controller has it, so that a memory reset before then is reported.
    assign write_confirm = !evict && !op_is_write(op_q);
    assign write_ptr     = memory_data_q ? data_ptr_q : ptr_q;
    assign staged_match  = wr_done_valid && (wr_done_ptr == write_ptr);
    assign cut_match     = staged_match && wr_done_error;
    assign sent_match    = wr_sent_valid && (wr_sent_ptr == write_ptr);
    assign memory_done   = memory_busy_q &&
                           ((rd_done_valid && !memory_write_q && (rd_done_ptr == ptr_q)) ||
                            (memory_write_q && (write_confirm ? (cut_match || sent_match) : staged_match)));
    assign memory_error  = !memory_write_q ? rd_done_error :
                           write_confirm   ? (cut_match || wr_sent_error) : wr_done_error;
    assign write_cut[i]  = memory_busy_q && memory_write_q && write_confirm && sent_match && wr_sent_error;

    // request fields, written at allocation
    ha_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (field_open[i]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      line_q       <= alloc_req.line;
      op_q         <= (i >= EVICT_BASE) ? OP_VICTIM : alloc_req.op;
      agent_q      <= alloc_agent;
      id_q         <= alloc_req.id;
      len_q        <= alloc_req.len;
      first_beat_q <= alloc_req.first_beat;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q         <= S_FREE;
        ptr_q           <= PTR_W'(i < EVICT_BASE ? i : i + 4);
        tail_q          <= 1'b0;
        has_successor_q <= 1'b0;
        decided_q       <= 1'b0;
        absorbed_q      <= 1'b0;
        data_wait_q     <= 1'b0;
        memory_busy_q   <= 1'b0;
        write_data_q    <= 1'b0;
        read_q          <= 1'b0;
        write_own_q     <= 1'b0;
      end else if (alloc_enable[i]) begin
        state_q         <= alloc_state;
        tail_q          <= alloc_ordered;
        has_successor_q <= 1'b0;
        decided_q       <= 1'b0;
        absorbed_q      <= alloc_write && alloc_req.absorbed;
        handed_q        <= 1'b0;
        plain_q         <= 1'b0;
        order_wait_q    <= 1'b0;
        data_wait_q     <= alloc_write && !alloc_req.wdone;
        memory_busy_q   <= 1'b0;
        write_data_q    <= 1'b0;
        read_q          <= 1'b0;
        write_own_q     <= 1'b0;
        error_q         <= alloc_bad;
        shared_q        <= 1'b0;
        snoop_data_q    <= 1'b0;
        snoop_dirty_q   <= 1'b0;
        snoop_agents_q  <= evict ? {alloc_victim_state.present_fb, alloc_victim_state.present_cl} : 2'b00;
        data_agent_q    <= alloc_agent;
        if (alloc_write) begin
          ptr_q      <= alloc_req.ptr;
          data_ptr_q <= alloc_req.ptr;
        end else
          data_ptr_q <= ptr_q;
      end else begin
        if (data_wait_q && event_match)
          data_wait_q <= 1'b0;

        case (state_q)
          S_CHAIN:
            if (successor_wake[i])
              state_q <= S_WAKE;
          S_WAKE:
            if (line_pick[i])
              state_q <= S_WAKE_OUT;
          S_WAKE_OUT:
            if (wake_fire)
              state_q <= S_LOOKUP;
          S_LOOKUP:
            if (result_hit[i]) begin
              if (victim_pass && victim_copyback) begin
                state_q     <= (write_back(op_q) && (handed_q || victim_present)) ? S_MEMORY : S_RESPOND;
                write_own_q <= write_back(op_q) && (handed_q || victim_present);
                handed_q    <= 1'b1;
              end else if (victim_wait)
                state_q <= S_WAKE;
              else if (result.replay && !victim_pass)
                state_q <= S_REPLAY;
              else begin
                state_q        <= decide_state;
                decided_q      <= 1'b1;
                write_own_q    <= decide_write;
                memory_busy_q  <= fast_issue;
                read_q         <= fast_defer;
                memory_write_q <= 1'b0;
                shared_q       <= action.is_shared;
                snoop_agents_q <= {action.snoop_fb, action.snoop_cl};
                // a copyback that overtook a request of its line writes its
                // data even where that request has cleared its presence bit
                if (handed_q && write_back(op_q)) begin
                  state_q     <= S_MEMORY;
                  write_own_q <= 1'b1;
                end
              end
            end
          S_REPLAY:
            if (slot_free[line_q[1:0]])
              state_q <= S_WAKE;
          S_EVICT_WAIT:
            if (!blocked)
              state_q <= (|evict_agents) ? S_SNOOP : S_MEMORY;
          S_SNOOP:
            if (line_pick[i])
              state_q <= S_SNOOP_WAIT;
            else if (evict && !(|evict_agents))
              state_q <= S_MEMORY;
          S_SNOOP_WAIT:
            if (snoop_done_hit[i]) begin
              state_q       <= S_SEARCH;
              // a write that went ahead after the snoop left makes the
              // answer's clean data stale, so the line is read again
              snoop_data_q  <= snoop_data && !(order_wait_q && !snoop_dirty);
              snoop_dirty_q <= snoop_dirty;
              search_mask_q <= snoop_clean & snoop_done_agents;
              if (!evict)
                error_q <= error_q | snoop_error;
            end
          S_SEARCH:
            if (line_pick[i])
              state_q <= S_SEARCH_OUT;
          S_SEARCH_OUT:
            if (search_hit[i]) begin
              state_q      <= S_MEMORY;
              write_data_q <= found || (snoop_dirty_q && (op_q != OP_WRITE_UNIQUE));
              read_q       <= needs_data(op_q) && !snoop_data_q && !found;
              write_own_q  <= (op_q == OP_WRITE_UNIQUE);
              if (found) begin
                data_ptr_q   <= found_ptr;
                data_agent_q <= found_agent;
                data_wait_q  <= found_wait;
              end
            end
          S_MEMORY:
            if (line_pick[i]) begin
              memory_busy_q <= 1'b1;
              if (write_data_q) begin
                write_data_q   <= 1'b0;
                memory_write_q <= 1'b1;
                memory_data_q  <= 1'b1;
              end else if (read_q) begin
                read_q         <= 1'b0;
                memory_write_q <= 1'b0;
              end else begin
                write_own_q    <= 1'b0;
                memory_write_q <= 1'b1;
                memory_data_q  <= 1'b0;
              end
            end else if (memory_done) begin
              memory_busy_q <= 1'b0;
              if (!evict)
                error_q <= error_q | memory_error;
            end else if (!memory_busy_q && !write_data_q && !read_q && !(write_own_q && !absorbed_q)) begin
              state_q     <= evict ? S_DONE : S_RESPOND;
              write_own_q <= 1'b0;
            end
          S_RESPOND:
            if (response_pick[i])
              state_q <= S_ACK;
          S_ACK:
            if (ack_hit[i])
              state_q <= S_DONE;
          S_DONE:
            if (retire_pick[i]) begin
              state_q         <= S_FREE;
              tail_q          <= 1'b0;
              has_successor_q <= 1'b0;
            end
          default: begin
          end
        endcase

        if (chain_join[i]) begin
          tail_q          <= 1'b0;
          has_successor_q <= 1'b1;
          successor_q     <= join_index;
        end

        if (absorb_entry[i])
          absorbed_q <= 1'b1;

        if ((i >= EVICT_BASE) && ((state_q == S_EVICT_WAIT) || (state_q == S_SNOOP && !line_pick[i])))
          snoop_agents_q <= evict_agents;

        if (order_release[i])
          order_wait_q <= 1'b0;

        if (overtake_copyback_hit[i]) begin
          state_q         <= S_WAKE;
          handed_q        <= 1'b1;
          tail_q          <= 1'b0;
          has_successor_q <= 1'b0;
          successor_q     <= overtake_ahead;
          plain_q         <= (op_q == OP_WRITE_UNIQUE) && overtake_sets;
        end

        if (overtake_link_hit[i]) begin
          tail_q          <= overtake_tail;
          has_successor_q <= overtake_has_successor;
          successor_q     <= overtake_successor;
        end

        // After a WriteBack or an Evict the agent keeps no copy, so the
        // request no longer snoops it and takes the line from memory.
        if (overtake_ahead_hit[i]) begin
          order_wait_q    <= 1'b1;
          if (!overtake_keep) begin
            state_q        <= S_SEARCH;
            snoop_agents_q <= 2'b00;
            search_mask_q  <= 2'b00;
            snoop_data_q   <= 1'b0;
            snoop_dirty_q  <= 1'b0;
            shared_q       <= 1'b0;
          end
        end

      end
    end

    // An eviction waits for the decided entries of its line to retire. The
    // vector is kept and cleared bit by bit, so no OR tree sits in the
    // allocation cycle.
    if (i >= EVICT_BASE) begin : g_blocker
      vector_t blocker_q;

      always_ff @(posedge clk) begin
        if (!rst_n)
          blocker_q <= '0;
        else if (alloc_enable[i])
          blocker_q <= blocker;
        else
          blocker_q <= blocker_q & ~retire_pick;
      end

      assign blocked = |blocker_q;
    end else begin : g_no_blocker
      assign blocked = 1'b0;
    end

    assign state[i]              = state_q;
    assign valid[i]              = !free_entries[i];
    assign line[i]               = line_q;
    assign op[i]                 = op_q;
    assign agent[i]              = agent_q;
    assign id[i]                 = id_q;
    assign len[i]                = len_q;
    assign first_beat[i]         = first_beat_q;
    assign ptr[i]                = ptr_q;
    assign data_ptr[i]           = data_ptr_q;
    assign successor[i]          = successor_q;
    assign snoop_agents[i]       = snoop_agents_q;
    assign search_mask[i]        = search_mask_q;
    assign tail[i]               = tail_q;
    assign has_successor[i]      = has_successor_q;
    assign decided[i]            = decided_q;
    assign absorbed[i]           = absorbed_q;
    assign data_wait[i]          = data_wait_q;
    assign order_wait[i]         = order_wait_q;
    assign handed[i]             = handed_q;
    assign plain[i]              = plain_q;
    assign memory_busy[i]        = memory_busy_q;
    assign pending_write_data[i] = write_data_q;
    assign pending_read[i]       = read_q;
    assign pending_write_own[i]  = write_own_q;
    assign error[i]              = error_q;
    assign shared[i]             = shared_q;
  end

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [ENTRY_W:0] free_next;
  logic [ENTRY_W:0] free_kept;
  logic [ENTRY_W:0] free_taken;
  logic [ENTRY_W:0] used_kept;
  logic [ENTRY_W:0] used_taken;
  vector_t          valid_next;
  logic             reserve_open_cl;
  logic             reserve_open_fb;
  logic             evict_open;

  // Both outcomes of the allocation are summed from registers, and the
  // grant only selects one.
  assign free_kept  = free_count + (ENTRY_W+1)'(retire_general);
  assign free_taken = free_kept - (ENTRY_W+1)'(1);
  assign free_next  = general_alloc ? free_taken : free_kept;
  assign used_kept  = used_count - (ENTRY_W+1)'(retire_fire);
  assign used_taken = used_kept + (ENTRY_W+1)'(1);
  assign valid_next = ~free_entries_next;

  always_comb begin
    reserve_open_cl = !valid_next[RESERVE_CL];
    reserve_open_fb = !valid_next[RESERVE_FB];
    evict_open      = 1'b0;
    for (int i = EVICT_BASE; i < ENTRIES; i++)
      evict_open = evict_open | !valid_next[i];
  end

  // every admission closes while an absorption search or an overtaking runs
  logic admission_open;

  assign admission_open = !search_busy && !overtake_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count       <= (ENTRY_W+1)'(GENERAL);
      used_count       <= '0;
      can_alloc_read   <= 1'b0;
      can_alloc_write  <= 2'b00;
      can_alloc_victim <= 1'b0;
    end else begin
      free_count                <= free_next;
      used_count                <= alloc_new ? used_taken : used_kept;
      can_alloc_read            <= admission_open && (general_alloc ? free_taken != '0 : free_kept != '0);
      can_alloc_write[AGENT_CL] <= admission_open && ((general_alloc ? free_taken != '0 : free_kept != '0) ||
                                                      reserve_open_cl);
      can_alloc_write[AGENT_FB] <= admission_open && ((general_alloc ? free_taken != '0 : free_kept != '0) ||
                                                      reserve_open_fb);
      can_alloc_victim          <= admission_open && evict_open;
    end
  end

  // ==========================================================================
  // Buffer line clears and events
  // ==========================================================================

  logic [1:0] r_fire;
  logic [1:0] b_fire;

  assign write_cut_event = |write_cut;

  assign r_fire = r_out_valid & r_ready;
  assign b_fire = b_out_valid & b_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_clear_valid <= 1'b0;
      eviction_event   <= 1'b0;
      cl_slverr_event  <= 1'b0;
      fb_slverr_event  <= 1'b0;
    end else begin
      line_clear_valid <= alloc_new && !alloc_write;
      eviction_event   <= alloc_new && alloc_victim;
      cl_slverr_event  <= (r_fire[AGENT_CL] && (cl_r_cmd_resp[1:0] == RESP_SLVERR)) ||
                          (b_fire[AGENT_CL] && (cl_b_cmd_resp == RESP_SLVERR));
      fb_slverr_event  <= (r_fire[AGENT_FB] && (fb_r_cmd_resp[1:0] == RESP_SLVERR)) ||
                          (b_fire[AGENT_FB] && (fb_b_cmd_resp == RESP_SLVERR));
    end
  end

  always_ff @(posedge clk)
    line_clear_ptr <= alloc_victim ? evict_ptr : general_ptr;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(alloc_new && !alloc_wake && !(|alloc_pick)));
      assert (!((search_valid || search_apply) && alloc_new));
      assert (!(result.valid && (!stage3_valid || (result.entry != stage3_entry))));
      assert (!(alloc_wake && (!wake_out_valid || (alloc_wake_entry != wake_out_entry))));
      assert ((chain_join & (chain_join - 1'b1)) == '0);
    end
  end

`ifndef SYNTHESIS
  // Every clock gate is open whenever its enable before the register-driven
  // form would be, and the registered picks follow the lowest-free rule.
  vector_t state_free;
  vector_t lowest_enable;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      state_free[i] = (state[i] == S_FREE);
    lowest_enable = (general_alloc ? lowest(state_free & general_mask) : '0) |
                    (alloc_source[SOURCE_EVICT] ? lowest(state_free & evict_mask) : '0) |
                    (reserve_cl_alloc ? reserve_cl_pick : '0) |
                    (reserve_fb_alloc ? reserve_fb_pick : '0);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (free_entries == state_free);
      assert (alloc_enable == lowest_enable);
      assert ((lowest_enable & ~field_open) == '0);
      assert (!load_snoop || snoop_gate_open);
      assert (!load_wake || wake_gate_open);
      assert (!load_search || search_gate_open);
      assert (!load_r[AGENT_CL] || r_gate_open[AGENT_CL]);
      assert (!load_r[AGENT_FB] || r_gate_open[AGENT_FB]);
    end
  end
`endif

endmodule
