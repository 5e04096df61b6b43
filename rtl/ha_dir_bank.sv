// ============================================================================
// ha_dir_bank.sv  Directory bank lookup, update and victim choice
// ============================================================================

module ha_dir_bank
  import ha_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // lookup from the tracker (E1 register) and its result (E3 register)
  input  lookup_t         lookup,
  output logic            bank_ready,
  output lookup_result_t  result,

  // eviction slot
  output victim_t         victim,
  input  logic            victim_taken,
  input  logic            evict_done,

  // status
  output logic            clear_busy,
  output logic            parity_error
);

  localparam logic [DIR_ENTRY_W-1:0] UNKNOWN_CODE = 32'hC000_0000;

  // ==========================================================================
  // Directory clear after reset
  // ==========================================================================

  // The count starts at all ones so that the pending row is loaded with
  // zeros one cycle before the first clear write.
  logic       clearing;
  logic [8:0] clear_count;
  logic       clear_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= '1;
    end else if (clearing) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'd255)
        clearing <= 1'b0;
    end
  end

  assign clear_write = clearing & ~clear_count[8];
  assign clear_busy  = clearing;

  // ==========================================================================
  // Macro port
  // ==========================================================================

  logic                read;
  logic                write;
  logic                pend_dirty;
  logic [SET_W-1:0]    pend_set;
  logic [ROW_W-1:0]    pend_row;
  logic [SET_W-1:0]    ram_address;
  logic [ROW_W-1:0]    macro_row;

  // a read always wins the port, the pending write waits for a free edge
  assign read  = lookup.valid & (lookup.bank == BANK[1:0]);
  assign write = clear_write | (pend_dirty & ~read);

  always_comb begin
    if (read)
      ram_address = lookup.set;
    else if (clearing)
      ram_address = clear_count[7:0];
    else
      ram_address = pend_set;
  end

  ha_dir_ram u_ram_lo (
    .clk        (clk),
    .enable     (read | write),
    .write      (write),
    .address    (ram_address),
    .write_data (pend_row[127:0]),
    .read_data  (macro_row[127:0])
  );

  ha_dir_ram u_ram_hi (
    .clk        (clk),
    .enable     (read | write),
    .write      (write),
    .address    (ram_address),
    .write_data (pend_row[255:128]),
    .read_data  (macro_row[255:128])
  );

  // ==========================================================================
  // Lookup admission
  // ==========================================================================

  // bank_ready is registered, so a lookup may already be chosen in the cycle
  // it is computed. That possible lookup is counted like a real one, which
  // keeps every four-cycle window at two lookups at most.
  // The bank also closes while the parity backlog could not take eight
  // failed ways from each of the lookups that may still come, so that no
  // failed way goes uncounted.
  logic read_last;
  logic parity_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last  <= 1'b0;
      bank_ready <= 1'b0;
    end else begin
      read_last  <= read;
      bank_ready <= ~clearing & parity_room &
                    ~((read_last & read) | (read_last & bank_ready) | (read & bank_ready));
    end
  end

  // ==========================================================================
  // E2 stage register
  // ==========================================================================

  logic               s2_valid;
  logic [SET_W-1:0]   s2_set;
  logic [TAG_W-1:0]   s2_tag;
  logic [ENTRY_W-1:0] s2_entry;
  op_e                s2_op;
  logic               s2_agent;
  logic [WAYS-1:0]    s2_use_pending;
  logic               commit;
  logic               stage_clk;

  ha_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= read;
  end

  always_ff @(posedge stage_clk) begin
    s2_set   <= lookup.set;
    s2_tag   <= lookup.tag;
    s2_entry <= lookup.entry;
    s2_op    <= lookup.op;
    s2_agent <= lookup.agent;
  end

  // The bypass select is settled here, against the row that the compare
  // stage commits now or else the pending-write register, so the compare
  // cycle only muxes. One copy per way drives that way's multiplexer. A
  // pending row already written is not bypassed, so a macro bit error is
  // seen by the next lookup of the set.
  for (genvar w = 0; w < WAYS; w++) begin : g_bypass
    (* keep *)
    always_ff @(posedge stage_clk) begin
      s2_use_pending[w] <= commit ? s2_valid & (s2_set == lookup.set) :
                                    pend_dirty & (pend_set == lookup.set);
    end
  end

  // ==========================================================================
  // Compare and modify (E2 to E3)
  // ==========================================================================

  logic [ROW_W-1:0]       row_in;
  dir_entry_t [WAYS-1:0]  way;
  logic [WAYS-1:0]        failed;
  logic [WAYS-1:0]        unknown;
  logic [WAYS-1:0]        free;
  logic [WAYS-1:0]        eligible;
  logic [WAYS-1:0]        tag_hit;

  // Each way is decoded from the macro row and from the pending row side by
  // side, and the bypass select picks the decoded result, so the select
  // drives the last multiplexer of the way's decode rather than the first
  // (run int-1: the select's fanout and the parity tree behind it were
  // the slowest path of the bank). The result is that of decoding the
  // selected row.
  dir_entry_t [WAYS-1:0]  macro_way;
  dir_entry_t [WAYS-1:0]  pend_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      macro_way[w] = macro_row[DIR_ENTRY_W*w +: DIR_ENTRY_W];
      pend_way[w]  = pend_row[DIR_ENTRY_W*w +: DIR_ENTRY_W];
      row_in[DIR_ENTRY_W*w +: DIR_ENTRY_W] = s2_use_pending[w] ? pend_way[w] : macro_way[w];
      way[w]      = row_in[DIR_ENTRY_W*w +: DIR_ENTRY_W];
      failed[w]   = s2_use_pending[w] ? ~entry_parity_ok(pend_way[w]) : ~entry_parity_ok(macro_way[w]);
      unknown[w]  = s2_use_pending[w] ? entry_unknown(pend_way[w])    : entry_unknown(macro_way[w]);
      free[w]     = s2_use_pending[w] ? entry_free(pend_way[w])       : entry_free(macro_way[w]);
      eligible[w] = ~failed[w] & ~unknown[w];
      tag_hit[w]  = ~failed[w] &
                    (s2_use_pending[w] ? (pend_way[w].present_cl | pend_way[w].present_fb) & (pend_way[w].tag == s2_tag)
                                       : (macro_way[w].present_cl | macro_way[w].present_fb) & (macro_way[w].tag == s2_tag));
    end
  end


  // hit way and its state
  logic            hit;
  logic [WAYS-1:0] hit_way;
  dir_state_t      hit_state;

  always_comb begin
    hit_way   = '0;
    hit_state = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (tag_hit[w]) begin
        hit_way    = '0;
        hit_way[w] = 1'b1;
        hit_state  = {way[w].unique_bit, way[w].present_fb, way[w].present_cl};
      end
    end
  end

  assign hit = |tag_hit;

  // protocol table
  logic        forced;
  dir_action_t action;

  assign forced = |failed | |unknown;
  assign action = dir_action(s2_op, s2_agent, hit, forced, hit_state);

  // free way, lowest first
  logic            free_any;
  logic [WAYS-1:0] free_way;

  always_comb begin
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free[w]) begin
        free_way    = '0;
        free_way[w] = 1'b1;
      end
    end
  end

  assign free_any = |free;

  // victim way, first eligible at or after the round-robin pointer
  logic [WAY_W-1:0] victim_pointer;
  logic             victim_any;
  logic [WAY_W-1:0] victim_index;
  logic [WAYS-1:0]  victim_way;

  always_comb begin
    logic [WAY_W-1:0] candidate;
    logic             found;
    found        = 1'b0;
    victim_index = '0;
    for (int step = 0; step < WAYS; step++) begin
      candidate = victim_pointer + WAY_W'(step);
      if (!found && eligible[candidate]) begin
        found        = 1'b1;
        victim_index = candidate;
      end
    end
    victim_way               = '0;
    victim_way[victim_index] = 1'b1;
  end

  assign victim_any = |eligible;

  // eviction slot check
  logic             slot_busy;
  logic [TAG_W-1:0] slot_tag;
  logic [SET_W-1:0] slot_set;
  dir_state_t       slot_state;
  logic             slot_match;
  logic             need_victim;
  logic             replay;
  logic             take_victim;

  // A set whose eight ways have all failed or are unknown has no victim. The
  // line is then left out of the directory, which is safe because every
  // later lookup in that set is forced and snoops both agents.
  assign slot_match  = slot_busy & (slot_tag == s2_tag) & (slot_set == s2_set);
  assign need_victim = action.needs_way & ~free_any & victim_any;
  assign replay      = slot_match | (need_victim & slot_busy);
  assign commit      = s2_valid & ~replay;
  assign take_victim = commit & need_victim;

  // new row
  logic [WAYS-1:0]        take;
  logic [WAYS-1:0]        keep;
  logic [WAYS-1:0]        mark;
  dir_entry_t             new_entry;
  logic [ROW_W-1:0]       row_out;

  always_comb begin
    if (hit)
      take = hit_way;
    else if (!action.needs_way)
      take = '0;
    else if (free_any)
      take = free_way;
    else if (victim_any)
      take = victim_way;
    else
      take = '0;
  end

  assign new_entry = make_entry(s2_tag, action.next_state);

  // Every select is low with no lookup in the stage, so the row is all zero
  // while the directory is cleared.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      keep[w] = s2_valid & ~take[w] & ~failed[w];
      mark[w] = s2_valid & failed[w];
      row_out[DIR_ENTRY_W*w +: DIR_ENTRY_W] = ({DIR_ENTRY_W{keep[w]}} & way[w])
                                            | ({DIR_ENTRY_W{take[w] & s2_valid}} & new_entry)
                                            | ({DIR_ENTRY_W{mark[w]}} & UNKNOWN_CODE);
    end
  end

  // ==========================================================================
  // Pending-write register (E3)
  // ==========================================================================

  // The gate opens for every lookup in the compare stage, committed or
  // replayed, so that the compare result stays off its enable. A replayed
  // lookup loads a row that is never written: the bank pacing leaves no
  // dirty pending row with a lookup in both stages, and a pending row left
  // from before is written in the same cycle.
  logic pend_open;
  logic pend_clk;

  assign pend_open = s2_valid | clearing;

  ha_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pend_open),
    .test_enable (scan_en),
    .gated_clk   (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_row <= row_out;
    pend_set <= s2_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_dirty <= 1'b0;
    end else begin
      if (commit) begin
        pend_dirty <= 1'b1;
      end else if (write) begin
        pend_dirty <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lookup result (E3)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      result.valid <= 1'b0;
    else
      result.valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    result.entry  <= s2_entry;
    result.replay <= replay;
    result.victim <= slot_match;
    result.hit    <= hit;
    result.forced <= forced;
    result.state  <= hit_state;
  end

  // ==========================================================================
  // Eviction slot
  // ==========================================================================

  logic slot_clk;

  ha_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (take_victim),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_tag              <= way[victim_index].tag;
    slot_set              <= s2_set;
    slot_state.unique_bit <= way[victim_index].unique_bit;
    slot_state.present_fb <= way[victim_index].present_fb;
    slot_state.present_cl <= way[victim_index].present_cl;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy      <= 1'b0;
      victim.valid   <= 1'b0;
      victim_pointer <= '0;
    end else begin
      if (take_victim) begin
        slot_busy      <= 1'b1;
        victim.valid   <= 1'b1;
        victim_pointer <= victim_index + WAY_W'(1);
      end else begin
        if (evict_done)
          slot_busy <= 1'b0;
        if (victim_taken)
          victim.valid <= 1'b0;
      end
    end
  end

  assign victim.line  = {slot_tag, slot_set, BANK[1:0]};
  assign victim.state = slot_state;

  // ==========================================================================
  // Parity events
  // ==========================================================================

  // Each failed way gives one parity_error pulse. Several failed ways of one
  // lookup are queued and pulsed on consecutive cycles.
  logic [3:0] failed_count;
  logic [3:0] parity_add;
  logic [4:0] parity_backlog;
  logic [5:0] backlog_sum;

  always_comb begin
    failed_count = '0;
    for (int w = 0; w < WAYS; w++)
      failed_count = failed_count + 4'(failed[w]);
  end

  assign backlog_sum = 6'(parity_backlog) - 6'(parity_backlog != '0) + 6'(parity_add);
  assign parity_room = 6'(parity_backlog) + 6'(parity_add) <= 6'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_add     <= '0;
      parity_backlog <= '0;
      parity_error   <= 1'b0;
    end else begin
      parity_add     <= commit ? failed_count : 4'd0;
      parity_backlog <= backlog_sum[5] ? 5'd31 : backlog_sum[4:0];
      parity_error   <= parity_backlog != '0;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // no lookup during the clear, no pending write overwritten before it is
  // written
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && clearing));
      assert (!(commit && pend_dirty && read));
      assert (backlog_sum <= 6'd31);
    end
  end

`ifndef SYNTHESIS
  // pending gate open for every commit, and no dirty row lost to a replay
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(commit || clearing) || pend_open);
      assert (!(s2_valid && !commit && pend_dirty && read));
    end
  end
`endif

endmodule
