// ============================================================================
// ha_tb_tests.svh  Test programs of the rosefinch_ha testbench
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  function automatic ha_txn send_held(input int agent, input op_t op, input line_t line, input int id);
    ha_txn txn;
    txn           = request(agent, op, line, id);
    txn.keep_wait = 1'b1;
    case (op)
      OP_WRITE_BACK, OP_EVICT: caches[agent].drop(line);
      OP_WRITE_CLEAN:          caches[agent].set(line, caches[agent].get(line) == ST_SD ? ST_SC : ST_UC,
                                                caches[agent].data[line]);
      default: ;
    endcase
    issue(txn);
    return txn;
  endfunction

  // releases a held request between edges, so the agent drives it at the next edge
  task automatic unhold(input ha_txn txn);
    @(negedge clk);
    txn.keep_wait = 1'b0;
  endtask

  task automatic release_pair(input ha_txn first, input ha_txn second, input int distance);
    @(negedge clk);
    first.keep_wait = 1'b0;
    if (distance == 0) begin
      second.keep_wait = 1'b0;
    end else begin
      repeat (distance) @(negedge clk);
      second.keep_wait = 1'b0;
    end
  endtask

  task automatic run_generators(input int count, input int pct);
    generate_pct[CL] = pct;
    generate_pct[FB] = pct;
    generate_on[CL]  = 1'b1;
    generate_on[FB]  = 1'b1;
    clocks(count);
    generate_on[CL]  = 1'b0;
    generate_on[FB]  = 1'b0;
  endtask

  // memory is the only copy again once the agents hold nothing dirty
  function automatic void resync_all();
    foreach (pool[i]) begin
      line_t line;
      bit    dirty;
      line  = pool[i];
      dirty = 1'b0;
      for (int a = 0; a < 2; a++) begin
        if (caches[a].dirty(line)) begin
          store(line, caches[a].data[line]);
          dirty = 1'b1;
        end
      end
      if (!dirty) begin
        resync(line);
        for (int a = 0; a < 2; a++)
          if (caches[a].get(line) != ST_I && caches[a].data[line] !== golden_of(line))
            caches[a].drop(line);
      end
    end
  endfunction

  // Reads whose RACK the bench holds keep count entries of the general pool
  // busy. The tracker chooses which entries they take, so a sweep over count
  // covers every fill level of the pool rather than a given entry.
  int reserves_held;

  task automatic hold_entries(input int agent, input int count, ref ha_txn held [$]);
    logic [31:0] status;
    int          free;
    held.delete();
    for (int i = 0; i < count; i++) begin
      ha_txn txn;
      txn          = send(agent, OP_READ_ONCE, make_line(i % 4, 8'hC8 + i / 4, 70 + agent), 200 + i);
      txn.hold_ack = 1'b1;
      held.push_back(txn);
    end
    foreach (held[i])
      wait_txn(held[i], 3000);

    // a held write may sit in its port's reserve or in the general pool
    reg_read(REG_TRACKER_STATUS, status);
    free = int'(status[23:16]);
    if (int'(status[7:0]) != count + reserves_held || free > GENERAL_FREE - count ||
        free < GENERAL_FREE - count - reserves_held)
      tb_error($sformatf("TRACKER_STATUS %h with %0d reads and %0d writes held, expected %0d entries in use",
                         status, count, reserves_held, count + reserves_held));
  endtask

  task automatic release_entries(ref ha_txn held [$]);
    @(negedge clk);
    foreach (held[i])
      held[i].hold_ack = 1'b0;
    held.delete();
  endtask

  // a finished write whose WACK the bench holds keeps one entry open to its port's writes
  task automatic hold_reserve(input int agent, output ha_txn txn);
    txn          = send(agent, OP_WRITE_NO_SNOOP, make_line(agent, 8'hCE, 90 + agent), 250);
    txn.hold_ack = 1'b1;
    wait_txn(txn, 3000);
    reserves_held++;
  endtask

  task automatic release_reserve(input ha_txn txn);
    @(negedge clk);
    txn.hold_ack = 1'b0;
    reserves_held--;
  endtask

  function automatic line_t fresh_line(input int bank, input int index);
    return make_line(bank, 8'hF0 + (index % 16), 100 + index / 16);
  endfunction

  int fresh_count;

  // ==========================================================================
  // workload: read burst, then a writeback stream from both ports
  // ==========================================================================

  task automatic test_workload();
    localparam int LINES = 160;
    ha_txn       burst [$];
    ha_txn       txn;
    logic [31:0] status;
    int          free;
    int          count;
    real         rate;
    real         gbps;
    longint      first_beat;
    line_data_t  value;

    quiet_channels();
    u_mem.latency_min = 8;
    u_mem.latency_max = 8;
    cfg_gap_pct       = 0;
    cfg_ready_pct     = 100;

    // read burst over the four banks, inside the free entries
    reg_read(REG_TRACKER_STATUS, status);
    free  = int'(status[23:16]);
    count = free > 26 ? 24 : free - 2;
    for (int i = 0; i < count; i++)
      burst.push_back(send_held(CL, OP_READ_SHARED, make_line(i % 4, 8'hC0 + i / 4, 7), i));
    @(negedge clk);
    foreach (burst[i])
      burst[i].keep_wait = 1'b0;
    foreach (burst[i])
      wait_txn(burst[i], 4000);
    rate = real'(count) / real'(burst[count-1].t_accept - burst[0].t_accept + 1);
    $display("FIGURE req_per_cycle %0.3f", rate);
    wait_idle(5000);

    // lines made present in both agents
    for (int i = 0; i < LINES; i++) begin
      void'(send(CL, OP_READ_UNIQUE, make_line(i % 4, i / 4, 1), i));
      void'(send(FB, OP_READ_UNIQUE, make_line(i % 4, i / 4, 2), i));
    end
    wait_idle(20000);
    for (int i = 0; i < LINES; i++) begin
      for (int a = 0; a < 2; a++) begin
        line_t line;
        line  = make_line(i % 4, i / 4, a + 1);
        value = rnd_line();
        caches[a].set(line, ST_UD, value);
        store(line, value);
      end
    end

    // writeback stream at full rate
    first_beat = u_mem.wd_beats;
    u_mem.window_start_beat = first_beat + 64;
    u_mem.window_end_beat   = first_beat + 4 * LINES - 64;
    for (int i = 0; i < LINES; i++) begin
      void'(send(CL, OP_WRITE_BACK, make_line(i % 4, i / 4, 1), i));
      void'(send(FB, OP_WRITE_BACK, make_line(i % 4, i / 4, 2), i));
    end
    wait_idle(20000);
    if (u_mem.wd_beats - first_beat != 4 * LINES)
      tb_error($sformatf("writeback stream wrote %0d memory beats, expected %0d", u_mem.wd_beats - first_beat,
                         4 * LINES));
    gbps = real'(u_mem.window_end_beat - u_mem.window_start_beat) * 32.0 /
           (u_mem.window_end_time - u_mem.window_start_time);
    $display("FIGURE mem_gbps %0.2f", gbps);

    check_end(1'b1);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // random: both agents, random channels, optional eviction set
  // ==========================================================================

  task automatic test_random();
    logic [31:0] status;
    int          hot_bank;
    random_channels();
    for (int i = 0; i < 36; i++)
      pool_add(make_line(range(0, 3), range(0, 15), range(1, 4)));
    if (seed % 2 == 0) begin
      hot_bank = range(0, 3);
      for (int t = 1; t <= 11; t++)
        pool_add(make_line(hot_bank, 8'hA5, 40 + t));
      evictions_allowed = 1'b1;
    end
    for (int a = 0; a < 2; a++) begin
      max_outstanding[a] = range(4, 14);
      bad_pct[a]         = 1;
      store_pct[a]       = 4;
    end
    for (int phase = 0; phase < 40; phase++) begin
      random_channels();
      run_generators(800, range(10, 60));
      if (phase % 4 == 3) begin
        reg_read(REG_TRACKER_STATUS, status);
        tb_note($sformatf("tracker status %h", status));
      end
    end
    wait_idle(20000);
    check_clean_copies("end of the random run");
    check_end(1'b1);
  endtask

  // ==========================================================================
  // order: three requests to one line, one allocated as the head retires
  // ==========================================================================

  task automatic test_order();
    ha_txn head;
    ha_txn second;
    ha_txn third;
    ha_txn fourth;
    line_t line;
    quiet_channels();
    aw_id_back_to_back();
    for (int offset = -4; offset <= 5; offset++) begin
      line = make_line((offset + 4) % 4, 8'h30 + offset + 4, 9);
      make_present(CL, line, 1'b1, 5);

      // head: a WriteBack whose WACK the bench holds
      head          = send(CL, OP_WRITE_BACK, line, 5);
      head.hold_ack = 1'b1;
      second        = send_held(FB, OP_READ_SHARED, line, 5);
      third         = send_held(FB, OP_READ_NO_SNOOP, line, 5);
      third.burst     = 2'b10;
      third.addr[5:4] = 2'd2;
      wait_txn(head, 2000);
      clocks(4);

      // WACK leaves at the next edge; the next request is timed around it
      if (offset < 0) begin
        unhold(second);
        repeat (-offset) @(negedge clk);
        head.hold_ack = 1'b0;
      end else begin
        @(negedge clk);
        head.hold_ack = 1'b0;
        repeat (offset) @(negedge clk);
        second.keep_wait = 1'b0;
      end
      third.keep_wait = 1'b0;
      while (line_busy(CL, line))
        @(negedge clk);
      fourth = send(CL, OP_READ_ONCE, line, 5);
      wait_txn(second, 3000);
      wait_txn(third, 3000);
      wait_txn(fourth, 3000);
      if (third.t_done < second.t_done)
        tb_error($sformatf("ID 5 on the fabric port: ReadNoSnoop answered snoops_before the older ReadShared"));
      wait_idle(3000);
    end
    shared_cases();
    id_order_deep();
    aw_id_order_deep();
    ar_id_full_case();
    aw_pass_same_line_case();
    aw_reserve_hang_case(CL);
    aw_reserve_hang_case(FB);
    aw_write_hang_case();
    absorbed_overtake_hang_case();
    write_overtake_hang_cases();
    two_writes_ahead_cases();
    copyback_behind_two_case();
    write_behind_held_snoop_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // ID order with most of the AR ID table busy
  // ==========================================================================

  // Reads stuck behind a held fabric snoop keep count IDs busy. A second read
  // with the last of those IDs must stay behind the first.
  task automatic id_order_deep();
    ha_txn stuck [$];
    ha_txn again;
    line_t lines [$];
    for (int i = 0; i < 17; i++) begin
      lines.push_back(make_line(i % 4, 8'h88 + i / 4, 31));
      make_present(FB, lines[i], 1'b0, 1);
    end
    for (int count = 13; count <= 17; count++) begin
      for (int delay = 0; delay < 2; delay++) begin
        u_fb.cr_hold = 1'b1;
        stuck.delete();
        for (int i = 0; i < count; i++)
          stuck.push_back(send(CL, OP_READ_ONCE, lines[i], 100 + i));
        while (!stuck[count-1].accepted)
          @(negedge clk);
        clocks(4 + delay);
        again = send(CL, OP_READ_ONCE, make_line(count % 4, 8'h8D, 40 + 2 * count + delay), 100 + count - 1);
        clocks(80);
        if (again.done)
          tb_error($sformatf("%s answered while an older read with its ID waits for a snoop (%0d IDs busy)",
                             again.describe(), count));
        u_fb.cr_hold = 1'b0;
        foreach (stuck[i])
          wait_txn(stuck[i], 3000);
        wait_txn(again, 3000);
        if (again.t_done < stuck[count-1].t_done)
          tb_error($sformatf("%s answered ahead of the older read with its ID", again.describe()));
        wait_idle(3000);
      end
    end
  endtask

  // ==========================================================================
  // AW ID repeated back to back on both ports
  // ==========================================================================

  // The second write is accepted on the pins in the cycle the intake takes
  // the first from the AW input register, so the second's ID check must
  // count an ID that enters the table on the same edge. The first write
  // waits for a snoop that the other agent holds, and no B of their ID may
  // come before the snoop response, in either line choice. The agent
  // matches a B to the oldest write of its ID, so an early B of the second
  // write shows as the first being done.
  task automatic aw_id_back_to_back();
    ha_txn first;
    ha_txn second;
    line_t line;
    line_t second_line;
    int    other;
    int    snoops_before;
    quiet_channels();
    for (int agent = CL; agent <= FB; agent++) begin
      other = 1 - agent;
      for (int same_line = 0; same_line < 2; same_line++) begin
        line        = make_line(2 * agent + same_line, 8'h3C, 1);
        second_line = same_line ? line : make_line(2 * agent + same_line, 8'h3D, 1);
        make_present(other, line, 1'b0, 3);
        if (other == CL)
          u_cl.cr_hold = 1'b1;
        else
          u_fb.cr_hold = 1'b1;
        snoops_before = other == CL ? u_cl.ac_accepted : u_fb.ac_accepted;

        first  = send(agent, OP_WRITE_UNIQUE, line, 11);
        second = send(agent, OP_WRITE_NO_SNOOP, second_line, 11);
        wait_snoop(other, snoops_before, 500);
        clocks(40);
        if (first.done || second.done)
          tb_error($sformatf("%s ID 11: B while the older write with that ID waits for a snoop of line %h",
                             agent_name(agent), line));

        u_cl.cr_hold = 1'b0;
        u_fb.cr_hold = 1'b0;
        wait_txn(first, 3000);
        wait_txn(second, 3000);
        if (first.done && second.done && second.t_done <= first.t_done)
          tb_error($sformatf("%s answered at cycle %0d, not after %s at cycle %0d", second.describe(),
                             second.t_done, first.describe(), first.t_done));
        wait_idle(3000);
        if (same_line && dram_value(line) !== second.wdata)
          tb_error($sformatf("line %h: memory %h..., expected the data of %s", line, dram_value(line) >> 384,
                             second.describe()));
      end
    end
  endtask

  // ==========================================================================
  // AW ID table filled entry by entry on both ports
  // ==========================================================================

  task automatic hold_snoops(input int agent, input bit value);
    if (agent == CL)
      u_cl.cr_hold = value;
    else
      u_fb.cr_hold = value;
  endtask

  // lets the agent answer the snoop at the head of its queue, and no other
  task automatic answer_one_snoop(input int agent);
    int count;
    @(negedge clk);
    hold_snoops(agent, 1'b0);
    count = 0;
    while (!(agent == CL ? u_cl.snoop_decided : u_fb.snoop_decided) && count < 500) begin
      @(negedge clk);
      count++;
    end
    hold_snoops(agent, 1'b1);
    if (count >= 500)
      tb_error($sformatf("%s has no snoop to answer", agent_name(agent)));
  endtask

  // WriteUniques of distinct IDs wait for snoops that the other agent holds
  // and take the port's AW ID entries in order. The table has one entry for
  // each tracker entry open to the port's writes (the general pool and the
  // port's reserved entry), so the last write fills it. A WriteNoSnoop that
  // repeats the first one's ID follows it at once and waits in a skid slot
  // while the later writes pass it. The snoops are then answered one at a
  // time in AC order, and before each answer a WriteNoSnoop repeats the ID
  // of the write that waits for it, which holds the lowest busy entry. Its
  // B must not come before that answer. The agent matches a B to the oldest
  // write of its ID, so an early B shows as the older write being done.
  task automatic aw_id_order_deep();
    localparam int IDS = GENERAL_FREE + 1;
    ha_txn stuck [$];
    ha_txn reads [$];
    ha_txn again;
    line_t lines [$];
    int    other;
    quiet_channels();
    for (int agent = CL; agent <= FB; agent++) begin
      other = 1 - agent;
      lines.delete();
      reads.delete();
      stuck.delete();
      for (int i = 0; i < IDS; i++) begin
        lines.push_back(make_line(i % 4, 8'h90 + i / 4, 32 + agent));
        reads.push_back(send(other, OP_READ_UNIQUE, lines[i], 60 + i));
      end
      foreach (reads[i])
        wait_txn(reads[i], 3000);
      wait_idle(3000);

      // fill
      hold_snoops(other, 1'b1);
      stuck.push_back(send(agent, OP_WRITE_UNIQUE, lines[0], 40));
      again = send(agent, OP_WRITE_NO_SNOOP, make_line(0, 8'h95, 32 + agent), 40);
      for (int i = 1; i < IDS; i++)
        stuck.push_back(send(agent, OP_WRITE_UNIQUE, lines[i], 40 + i));
      while (!stuck[IDS-1].accepted)
        @(negedge clk);

      // one entry per answer
      for (int k = 0; k < IDS; k++) begin
        if (k > 0) begin
          again = send(agent, OP_WRITE_NO_SNOOP, make_line(k % 4, 8'h95 + k / 4, 32 + agent), 40 + k);
          while (!again.accepted)
            @(negedge clk);
        end
        clocks(30);
        for (int i = k; i < IDS; i++)
          if (stuck[i].done)
            tb_error($sformatf("%s: B of ID %0d while %s waits for a snoop of line %h (%0d AW IDs busy)",
                               agent_name(agent), 40 + i, stuck[i].describe(), lines[i], IDS - k));
        answer_one_snoop(other);
        wait_txn(stuck[k], 2000);
        wait_txn(again, 2000);
        if (again.done && again.t_done <= stuck[k].t_done)
          tb_error($sformatf("%s answered at cycle %0d, not after %s at cycle %0d", again.describe(),
                             again.t_done, stuck[k].describe(), stuck[k].t_done));
      end
      hold_snoops(other, 1'b0);
      wait_idle(3000);
    end
  endtask

  // ==========================================================================
  // AR ID table at the cluster's read limit
  // ==========================================================================

  // Cluster reads of distinct IDs wait for snoops that the fabric holds.
  // They are as many as the cluster may keep in the general pool in
  // revision B, which leaves four entries to the fabric and to writes, so
  // there the last read takes the highest AR ID entry that the cluster
  // reaches. A read that repeats the last ID follows at once. The snoops are
  // then answered one at a time, so the pool has room for the repeat long
  // before the older read of its ID is answered, and until that answer the
  // repeat must neither reach memory nor be answered. The agent matches an
  // R to the oldest read of its ID, so an early R shows as the older read
  // being done. The last read is sent on an even and then on an odd cycle,
  // so that it enters the table on both phases of any two-cycle pattern.
  task automatic ar_id_full_case();
    localparam int READS = GENERAL_FREE - 4;
    ha_txn stuck [$];
    ha_txn again;
    line_t lines [$];
    line_t again_line;
    int    snoops_before;
    quiet_channels();
    for (int i = 0; i < READS; i++) begin
      lines.push_back(make_line(i % 4, 8'hB4 + i / 4, 36));
      make_present(FB, lines[i], 1'b0, 1);
    end

    for (int phase = 0; phase < 2; phase++) begin
      hold_snoops(FB, 1'b1);
      stuck.delete();
      snoops_before = u_fb.ac_accepted;
      for (int i = 0; i < READS - 1; i++)
        stuck.push_back(send(CL, OP_READ_ONCE, lines[i], 120 + i));
      while (!stuck[READS-2].accepted)
        @(negedge clk);
      clocks(10);

      // last read and its repeat
      while (cycle % 2 != phase)
        @(negedge clk);
      stuck.push_back(send(CL, OP_READ_ONCE, lines[READS-1], 120 + READS - 1));
      again_line = make_line(2 * phase, 8'hB8, 36);
      again      = send(CL, OP_READ_ONCE, again_line, 120 + READS - 1);
      wait_snoop(FB, snoops_before, 500);

      // one answer at a time, in AC order
      for (int k = 0; k < READS; k++) begin
        clocks(30);
        if (dram_reads.exists(again_line))
          tb_error($sformatf("%s read from memory while %s waits for a snoop (%0d of %0d reads open)",
                             again.describe(), stuck[READS-1].describe(), READS - k, READS));
        for (int i = k; i < READS; i++)
          if (stuck[i].done)
            tb_error($sformatf("%s answered before its snoop (%0d of %0d reads open)", stuck[i].describe(),
                               READS - k, READS));
        answer_one_snoop(FB);
        wait_txn(stuck[k], 2000);
      end
      wait_txn(again, 3000);
      if (again.done && again.t_done <= stuck[READS-1].t_done)
        tb_error($sformatf("%s answered at cycle %0d, not after %s at cycle %0d", again.describe(), again.t_done,
                           stuck[READS-1].describe(), stuck[READS-1].t_done));
      hold_snoops(FB, 1'b0);
      wait_idle(3000);
    end
  endtask

  task automatic test_ar_id_full();
    ar_id_full_case();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // Shared lines: every answer to a ReadShared snoop, then the lines' later use
  // ==========================================================================

  task automatic expect_memory(input ha_txn txn, input int reads, input int writes, input int reads_before,
                               input int writes_before);
    wait_idle(3000);
    if (u_mem.read_count - reads_before != reads || u_mem.write_count - writes_before != writes)
      tb_error($sformatf("%s: %0d memory reads and %0d writes, expected %0d and %0d", txn.describe(),
                         u_mem.read_count - reads_before, u_mem.write_count - writes_before, reads, writes));
  endtask

  task automatic shared_cases();
    ha_txn txn;
    line_t line;
    op_t   op;
    int    reads_before;
    int    writes_before;
    for (int answer = ANSWER_KEEP; answer <= ANSWER_NO_DATA; answer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        op   = kind == 0 ? OP_READ_SHARED : (kind == 1 ? OP_READ_CLEAN : OP_READ_NOT_SHARED_DIRTY);
        line = make_line((answer + kind) % 4, 8'hD0 + 3 * answer + kind, 11);

        // dirty in the cluster, read shared by the fabric
        make_present(CL, line, 1'b1, 1);
        snoop_answer[CL] = answer;
        reads_before  = u_mem.read_count;
        writes_before = u_mem.write_count;
        txn = send(FB, op, line, 2);
        wait_txn(txn, 2000);
        snoop_answer[CL] = ANSWER_RANDOM;
        if (txn.snoops_rs != 1 || txn.snoops() != 1 || !txn.rresp[3])
          tb_error($sformatf("%s: %0d ReadShared snoops of %0d, IsShared %b, expected one and 1", txn.describe(),
                             txn.snoops_rs, txn.snoops(), txn.rresp[3]));
        expect_memory(txn, 0, answer == ANSWER_KEEP ? 0 : 1, reads_before, writes_before);

        // ReadOnce of the shared line from the fabric, after a silent drop
        caches[FB].drop(line);
        snoop_answer[CL] = kind == 1 ? ANSWER_PASS : ANSWER_KEEP;
        reads_before  = u_mem.read_count;
        writes_before = u_mem.write_count;
        txn = send(FB, kind == 2 ? OP_READ_NO_SNOOP : OP_READ_ONCE, line, 3);
        wait_txn(txn, 2000);
        snoop_answer[CL] = ANSWER_RANDOM;
        if (txn.snoops_ro != 1 || txn.snoops() != 1 || txn.rresp[3])
          tb_error($sformatf("%s: %0d ReadOnce snoops, IsShared %b, expected one and 0", txn.describe(),
                             txn.snoops_ro, txn.rresp[3]));
        expect_memory(txn, txn.snoop_data ? 0 : 1, txn.snoop_pass_dirty ? 1 : 0, reads_before, writes_before);

        // shared again, then the fabric takes it unique and writes it
        txn = send(FB, OP_READ_SHARED, line, 4);
        wait_txn(txn, 2000);
        if (!txn.rresp[3])
          tb_error($sformatf("%s: IsShared clear with the cluster present", txn.describe()));
        wait_idle(2000);
        txn = send(FB, kind == 0 ? OP_CLEAN_UNIQUE : (kind == 1 ? OP_MAKE_UNIQUE : OP_READ_UNIQUE), line, 5);
        wait_txn(txn, 2000);
        if (txn.snoops_ci != 1)
          tb_error($sformatf("%s: %0d CleanInvalid snoops of the cluster, expected one", txn.describe(),
                             txn.snoops_ci));
        wait_idle(2000);
        if (caches[FB].get(line) == ST_UC || caches[FB].get(line) == ST_UD) begin
          line_data_t value;
          value = rnd_line();
          caches[FB].set(line, ST_UD, value);
          store(line, value);
        end

        // the cluster reads it back shared: the fabric's answer decides memory
        snoop_answer[FB] = (answer + kind) % 3;
        txn = send(CL, OP_READ_SHARED, line, 6);
        wait_txn(txn, 2000);
        snoop_answer[FB] = ANSWER_RANDOM;
        wait_idle(2000);

        // a WriteBack of a SharedDirty line, or a WriteClean, and a stale Evict
        if (caches[FB].get(line) == ST_SD)
          txn = send(FB, kind == 1 ? OP_WRITE_CLEAN : OP_WRITE_BACK, line, 7);
        else if (caches[FB].get(line) == ST_SC)
          txn = send(FB, OP_EVICT, line, 7);
        wait_idle(2000);
        if (caches[CL].get(line) == ST_SC)
          txn = send(CL, OP_EVICT, line, 8);
        wait_idle(2000);
      end
    end
  endtask

  // ==========================================================================
  // same_set: lookups of one set at distances 1, 2 and 3
  // ==========================================================================

  // Both ports read one bank at once. The intake grants the ports in turn,
  // so neither port's reads wait for all of the other's.
  task automatic intake_turns();
    ha_txn cl_reads [$];
    ha_txn fb_reads [$];
    for (int i = 0; i < 8; i++) begin
      cl_reads.push_back(send_held(CL, OP_READ_ONCE, make_line(0, 8'hE0 + i, 21), 40 + i));
      fb_reads.push_back(send_held(FB, OP_READ_ONCE, make_line(0, 8'hE0 + i, 22), 40 + i));
    end
    @(negedge clk);
    foreach (cl_reads[i]) begin
      cl_reads[i].keep_wait = 1'b0;
      fb_reads[i].keep_wait = 1'b0;
    end
    foreach (cl_reads[i]) begin
      wait_txn(cl_reads[i], 3000);
      wait_txn(fb_reads[i], 3000);
    end
    if (fb_reads[3].t_accept > cl_reads[7].t_accept || cl_reads[3].t_accept > fb_reads[7].t_accept)
      tb_error($sformatf("one bank read by both ports: fourth fabric read accepted at %0d, eighth cluster read at %0d, fourth cluster read at %0d, eighth fabric read at %0d",
                         fb_reads[3].t_accept, cl_reads[7].t_accept, cl_reads[3].t_accept, fb_reads[7].t_accept));
    wait_idle(3000);
  endtask

  task automatic test_same_set();
    ha_txn first;
    ha_txn second;
    ha_txn third;
    line_t a_line;
    line_t b_line;
    line_t c_line;
    int    set;
    quiet_channels();
    for (int bank = 0; bank < 4; bank += 3) begin
      for (int distance = 1; distance <= 3; distance++) begin
        // two lines of one set, one from each port
        set    = 8'h20 + 4 * distance + bank;
        a_line = make_line(bank, set, 1);
        b_line = make_line(bank, set, 2);
        c_line = make_line(bank, set, 3);
        first  = send_held(CL, OP_READ_SHARED, a_line, 1);
        second = send_held(FB, OP_READ_SHARED, b_line, 1);
        release_pair(first, second, distance);
        wait_txn(first, 2000);
        wait_txn(second, 2000);
        if (second.t_accept - first.t_accept != distance)
          tb_note($sformatf("same set: accepted %0d cycles apart", second.t_accept - first.t_accept));
        wait_idle(2000);

        // both entries must still be there: each line snoops its owner
        first  = send_held(FB, OP_READ_UNIQUE, a_line, 2);
        second = send_held(CL, OP_READ_UNIQUE, b_line, 2);
        release_pair(first, second, distance);
        wait_txn(first, 2000);
        wait_txn(second, 2000);
        wait_idle(2000);

        // one line from both ports, then a third lookup of the set
        first  = send_held(CL, OP_READ_SHARED, c_line, 3);
        second = send_held(FB, OP_READ_SHARED, c_line, 3);
        third  = send_held(CL, OP_READ_UNIQUE, make_line(bank, set, 4), 4);
        release_pair(first, second, distance);
        unhold(third);
        wait_txn(first, 2000);
        wait_txn(second, 2000);
        wait_txn(third, 2000);
        wait_idle(2000);

        // three lines at distance 1 then the chosen distance, all checked later
        first  = send_held(FB, OP_READ_UNIQUE, make_line(bank, set, 5), 5);
        second = send_held(CL, OP_READ_UNIQUE, make_line(bank, set, 6), 5);
        third  = send_held(FB, OP_READ_SHARED, make_line(bank, set, 7), 6);
        release_pair(first, second, 1);
        repeat (distance - 1) @(negedge clk);
        third.keep_wait = 1'b0;
        wait_txn(first, 2000);
        wait_txn(second, 2000);
        wait_txn(third, 2000);
        wait_idle(2000);
        first  = send(CL, OP_READ_SHARED, make_line(bank, set, 5), 7);
        second = send(FB, OP_READ_SHARED, make_line(bank, set, 6), 7);
        third  = send(CL, OP_READ_SHARED, make_line(bank, set, 7), 8);
        wait_idle(3000);
      end
    end
    intake_turns();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // races: WriteBack against a snoop, and an eviction against its victim
  // ==========================================================================

  task automatic wait_snoop(input int agent, input int snoops_before, input int limit);
    int count;
    count = 0;
    while ((agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted) == snoops_before && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (count >= limit)
      tb_error($sformatf("%s not snooped within %0d cycles", agent_name(agent), limit));
  endtask

  // ==========================================================================
  // Snoop and write cases at every fill level of the general pool
  // ==========================================================================

  // A WriteBack of one agent absorbed by the other agent's request, a write
  // that waits for its W beats and a read that waits on its line, with k
  // entries of the general pool busy.
  task automatic entry_sweep_races();
    ha_txn held [$];
    ha_txn reserve;
    ha_txn write;
    ha_txn other;
    line_t line;
    for (int k = 0; k < 18; k++) begin
      // fabric WriteBack absorbed by a cluster ReadUnique
      line = make_line(k % 4, 8'h60 + k / 4, 14);
      make_present(FB, line, 1'b1, 1);
      hold_entries(FB, k, held);
      write = send_held(FB, OP_WRITE_BACK, line, 2);
      other = send_held(CL, OP_READ_UNIQUE, line, 3);
      release_pair(other, write, 1);
      wait_txn(write, 2000);
      wait_txn(other, 2000);
      release_entries(held);
      wait_idle(3000);

      // cluster WriteBack absorbed by a fabric WriteUnique
      line = make_line(k % 4, 8'h65 + k / 4, 15);
      make_present(CL, line, 1'b1, 1);
      hold_reserve(FB, reserve);
      hold_entries(CL, k, held);
      write = send_held(CL, OP_WRITE_BACK, line, 2);
      other = send_held(FB, OP_WRITE_UNIQUE, line, 3);
      release_pair(other, write, 1);
      wait_txn(other, 2000);

      // the WriteBack waits on its line until the WriteUnique has its WACK
      release_entries(held);
      release_reserve(reserve);
      wait_txn(write, 2000);
      wait_idle(3000);

      // cluster write whose W beats come after its AW has entered
      hold_reserve(CL, reserve);
      hold_entries(FB, k, held);
      u_cl.w_hold = 1'b1;
      write = send(CL, k % 2 == 0 ? OP_WRITE_UNIQUE : OP_WRITE_NO_SNOOP, make_line(k % 4, 8'h6A + k / 4, 16), 4);
      while (!write.accepted)
        @(negedge clk);
      clocks(20);
      u_cl.w_hold = 1'b0;
      wait_txn(write, 2000);
      release_entries(held);
      release_reserve(reserve);
      wait_idle(3000);

      // cluster read waiting on its line behind a fabric write
      // At k = 17 one general entry is left. The write may take it or its
      // port's reserve, and the read then waits for an entry or on its line.
      line = make_line(k % 4, 8'h60 + k / 4, 18);
      hold_entries(CL, k, held);
      write = send_held(FB, OP_WRITE_UNIQUE, line, 5);
      other = send_held(CL, OP_READ_SHARED, line, 6);
      release_pair(write, other, 1);
      wait_txn(write, 2000);
      wait_txn(other, 2000);
      release_entries(held);
      wait_idle(3000);
    end
  endtask

  // With k entries of the general pool busy, a write waits behind a full
  // staging area while an older write drains, and a read miss follows at
  // once. The write's data must still reach memory.
  task automatic entry_sweep_drain();
    ha_txn held [$];
    ha_txn early [$];
    ha_txn older;
    ha_txn write;
    ha_txn read;
    for (int k = 0; k < 18; k++) begin
      hold_entries(FB, k, held);
      u_mem.force_wd_ready = 0;

      // three writes fill the staging area, a fourth waits for it
      early.delete();
      for (int i = 0; i < 3; i++) begin
        early.push_back(send(CL, OP_WRITE_NO_SNOOP, make_line(i, 8'h6F, 20 + k), 10 + i));
        wait_txn(early[i], 2000);
        while (line_busy(CL, early[i].line))
          @(negedge clk);
        clocks(4);
      end
      older = send(CL, OP_WRITE_NO_SNOOP, make_line(3, 8'h6F, 20 + k), 13);
      while (!older.accepted)
        @(negedge clk);
      clocks(10);
      write = send(CL, OP_WRITE_UNIQUE, make_line(k % 4, 8'h7A + k / 4, 17), 14);
      while (!write.accepted)
        @(negedge clk);
      clocks(20);

      // two memory beats leave, so one line drains
      @(negedge clk);
      u_mem.force_wd_ready = 1;
      @(posedge mem_clk);
      @(posedge mem_clk);
      @(negedge clk);
      u_mem.force_wd_ready = 0;
      wait_txn(older, 2000);
      clocks(20);
      read = send(CL, OP_READ_NO_SNOOP, make_line((k + 1) % 4, 8'hD8 + k / 4, 17), 15);
      clocks(40);
      u_mem.force_wd_ready = -1;
      wait_txn(write, 2000);
      wait_txn(read, 2000);
      release_entries(held);
      wait_idle(3000);
    end
  endtask

  // The cluster's WriteBack of X waits in its AW skid buffer behind an
  // older write of its ID, whose snoop of the fabric the fabric holds. The
  // fabric's ReadOnce of X snoops the cluster and absorbs the WriteBack. A
  // second ReadOnce of X then waits for the cluster's snoop port, which a
  // held snoop of line Q keeps busy, when the WriteBack leaves the skid
  // buffer behind it. The absorbed WriteBack must go ahead of that read and
  // write nothing more. The read then finds the cluster absent and takes
  // the WriteBack's data from memory, which only the first read wrote.
  task automatic absorbed_behind_read_case();
    ha_txn older;
    ha_txn write;
    ha_txn first;
    ha_txn second;
    ha_txn blocker;
    line_t line;
    line_t older_line;
    line_t blocker_line;
    int    snoops_before;
    int    writes_before;
    quiet_channels();
    older_line   = make_line(0, 8'h4C, 5);
    line         = make_line(1, 8'h4C, 5);
    blocker_line = make_line(2, 8'h4C, 5);
    make_present(FB, older_line, 1'b0, 1);
    make_present(CL, line, 1'b1, 1);
    make_present(CL, blocker_line, 1'b0, 2);
    wait_idle(2000);
    writes_before = dram_writes.exists(line) ? dram_writes[line] : 0;

    // WriteBack held by the ID rule
    hold_snoops(FB, 1'b1);
    snoops_before = u_fb.ac_accepted;
    older = send(CL, OP_WRITE_UNIQUE, older_line, 7);
    wait_snoop(FB, snoops_before, 500);
    write = send(CL, OP_WRITE_BACK, line, 7);
    while (!write.accepted)
      @(negedge clk);
    clocks(10);

    // first read absorbs it
    snoops_before = u_cl.ac_accepted;
    first = send(FB, OP_READ_ONCE, line, 4);
    wait_txn(first, 2000);
    if (u_cl.ac_accepted == snoops_before)
      tb_error($sformatf("%s did not snoop the cluster", first.describe()));
    if (write.done)
      tb_error("cluster WriteBack held by the ID rule answered before the older write of its ID");

    // second read behind a held snoop of Q
    hold_snoops(CL, 1'b1);
    snoops_before = u_cl.ac_accepted;
    blocker = send(FB, OP_READ_ONCE, blocker_line, 5);
    wait_snoop(CL, snoops_before, 500);
    second = send(FB, OP_READ_ONCE, line, 6);
    while (!second.accepted)
      @(negedge clk);
    clocks(20);

    // the WriteBack enters the tracker behind the second read and goes ahead
    hold_snoops(FB, 1'b0);
    wait_txn(older, 2000);
    for (int count = 0; count < 300 && !write.done; count++)
      @(negedge clk);
    if (!write.done)
      tb_error($sformatf("absorbed %s not answered 300 cycles after %s, though it waits right behind %s, whose snoop of the cluster cannot issue",
                         write.describe(), older.describe(), second.describe()));
    hold_snoops(CL, 1'b0);
    wait_txn(blocker, 2000);
    wait_txn(second, 2000);
    wait_txn(write, 2000);
    if (second.snoops() != 0)
      tb_error($sformatf("%s: %0d snoops of the cluster, which absorbed %s left absent", second.describe(),
                         second.snoops(), write.describe()));
    if (write.done && second.done && second.t_done <= write.t_done)
      tb_error($sformatf("%s answered at cycle %0d, not after absorbed %s at cycle %0d, which goes ahead of it",
                         second.describe(), second.t_done, write.describe(), write.t_done));
    if (second.rdata !== write.wdata)
      tb_error($sformatf("%s returned %h..., expected the data of %s from memory", second.describe(),
                         second.rdata >> 384, write.describe()));
    wait_idle(2000);
    if ((dram_writes.exists(line) ? dram_writes[line] : 0) - writes_before != 1 || dram_value(line) !== write.wdata)
      tb_error($sformatf("line %h: %0d memory writes, memory %h..., expected one write with the data of %s", line,
                         (dram_writes.exists(line) ? dram_writes[line] : 0) - writes_before,
                         dram_value(line) >> 384, write.describe()));
  endtask

  task automatic test_absorbed_behind_read();
    absorbed_behind_read_case();
    check_end(1'b1);
  endtask

  task automatic test_races();
    ha_txn write;
    ha_txn read;
    ha_txn other;
    ha_txn list [$];
    line_t line;
    line_t other_line;
    line_t victim_lines [$];
    int    snoops_before;
    quiet_channels();

    // WriteBack and ReadUnique of one line in both orders
    for (int offset = -3; offset <= 3; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        line = make_line((offset + 3) % 4, 8'h40 + offset + 3, 5 + kind);
        make_present(CL, line, 1'b1, 1);
        write = send_held(CL, kind == 0 ? OP_WRITE_BACK : OP_WRITE_CLEAN, line, 2);
        read  = send_held(FB, kind == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, line, 3);
        if (offset >= 0)
          release_pair(write, read, offset);
        else
          release_pair(read, write, -offset);
        wait_txn(write, 2000);
        wait_txn(read, 2000);
        wait_idle(2000);
      end
    end

    // the WriteBack still outside the block when the snoop arrives
    line = make_line(1, 8'h48, 5);
    make_present(CL, line, 1'b1, 1);
    write  = send_held(CL, OP_WRITE_BACK, line, 2);
    snoops_before = u_cl.ac_accepted;
    read   = send(FB, OP_READ_UNIQUE, line, 3);
    wait_snoop(CL, snoops_before, 500);
    clocks(20);
    if (cl_crvalid)
      tb_error("cluster answered a snoop while its WriteBack of the line was outside the block");
    unhold(write);
    wait_txn(write, 2000);
    wait_txn(read, 2000);
    wait_idle(2000);

    // a fabric WriteBack held in its AW skid buffer by the ID rule, behind a
    // write that waits for a held cluster snoop, when the cluster's request
    // snoops the fabric
    other_line = make_line(2, 8'h4B, 5);
    line       = make_line(3, 8'h4B, 5);
    make_present(CL, other_line, 1'b0, 1);
    make_present(FB, line, 1'b1, 1);
    u_cl.cr_hold  = 1'b1;
    snoops_before = u_cl.ac_accepted;
    other = send(FB, OP_WRITE_UNIQUE, other_line, 7);
    wait_snoop(CL, snoops_before, 500);
    write = send(FB, OP_WRITE_BACK, line, 7);
    while (!write.accepted)
      @(negedge clk);
    clocks(10);
    read = send(CL, OP_READ_UNIQUE, line, 4);
    wait_txn(read, 2000);
    if (write.done)
      tb_error("fabric WriteBack held by the ID rule answered before the older write of its ID");
    u_cl.cr_hold = 1'b0;
    wait_txn(other, 2000);
    wait_txn(write, 2000);
    wait_idle(2000);

    absorbed_behind_read_case();

    // W beats of the WriteBack behind an older write whose beats are held,
    // and the WriteBack's own beats held
    for (int hold = 0; hold < 2; hold++) begin
      line = make_line(2, 8'h49 + hold, 5);
      make_present(CL, line, 1'b1, 1);
      u_cl.w_hold = 1'b1;
      if (hold == 0)
        other = send(CL, OP_WRITE_UNIQUE, make_line(3, 8'h49, 6), 4);
      snoops_before = u_cl.ac_accepted;
      read  = send_held(FB, OP_READ_UNIQUE, line, 3);
      write = send_held(CL, OP_WRITE_BACK, line, 2);
      release_pair(read, write, 1);
      wait_snoop(CL, snoops_before, 500);
      clocks(30);
      if (read.done)
        tb_error("ReadUnique answered before the W beats of the WriteBack it absorbed");
      u_cl.w_hold = 1'b0;
      wait_txn(write, 2000);
      wait_txn(read, 2000);
      wait_idle(2000);
    end

    // Evict against a snoop, both orders
    for (int offset = -2; offset <= 2; offset++) begin
      line = make_line(0, 8'h50 + offset + 2, 5);
      make_present(CL, line, 1'b0, 1);
      write = send_held(CL, OP_EVICT, line, 2);
      read  = send_held(FB, OP_READ_UNIQUE, line, 3);
      if (offset >= 0)
        release_pair(write, read, offset);
      else
        release_pair(read, write, -offset);
      wait_txn(write, 2000);
      wait_txn(read, 2000);
      wait_idle(2000);
    end

    entry_sweep_races();
    entry_sweep_drain();

    // an eviction against requests to its victim line
    evictions_allowed = 1'b1;
    for (int round = 0; round < 3; round++) begin
      victim_lines.delete();
      for (int t = 1; t <= 8; t++) begin
        line = make_line(3, 8'h77 + round, 10 * round + t);
        victim_lines.push_back(line);
        make_present(CL, line, t % 2 == 0, t);
      end
      list.delete();
      list.push_back(send_held(FB, OP_READ_SHARED, make_line(3, 8'h77 + round, 10 * round + 9), 20));
      foreach (victim_lines[i]) begin
        if (i < 4)
          list.push_back(send_held(CL, caches[CL].get(victim_lines[i]) == ST_UD ? OP_WRITE_BACK : OP_EVICT,
                                   victim_lines[i], 30 + i));
        else
          list.push_back(send_held(FB, round == 1 ? OP_READ_UNIQUE : OP_READ_ONCE, victim_lines[i], 30 + i));
      end
      @(negedge clk);
      list[0].keep_wait = 1'b0;
      repeat (round) @(negedge clk);
      foreach (list[i])
        list[i].keep_wait = 1'b0;
      foreach (list[i])
        wait_txn(list[i], 3000);
      wait_idle(3000);
    end
    check_end(1'b1);
  endtask

  // ==========================================================================
  // evict: eviction flood with four general entries free
  // ==========================================================================

  // Three evictions wait for a cluster snoop response that the cluster
  // holds. The fourth, of a fabric line, still takes an eviction entry and
  // snoops the fabric.
  task automatic evict_fourth();
    ha_txn reads [$];
    ha_txn read;
    int    snoops_before;
    int    count;
    for (int bank = 0; bank < 3; bank++)
      for (int t = 1; t <= 8; t++)
        make_present(CL, make_line(bank, 8'hA8 + bank, t), t % 2 == 0, t);
    for (int t = 1; t <= 8; t++)
      make_present(FB, make_line(3, 8'hAB, t), t % 2 == 0, t);
    wait_idle(3000);

    u_cl.cr_hold  = 1'b1;
    snoops_before = u_fb.ac_accepted;
    for (int bank = 0; bank < 3; bank++)
      reads.push_back(send(FB, OP_READ_SHARED, make_line(bank, 8'hA8 + bank, 9), 50 + bank));
    foreach (reads[i])
      wait_txn(reads[i], 2000);
    clocks(20);
    read = send(CL, OP_READ_SHARED, make_line(3, 8'hAB, 9), 53);
    wait_txn(read, 2000);
    count = 0;
    while (u_fb.ac_accepted == snoops_before && count < 300) begin
      @(negedge clk);
      count++;
    end
    if (u_fb.ac_accepted == snoops_before)
      tb_error("no eviction snoop of the fabric while three evictions wait for a held cluster snoop response");
    u_cl.cr_hold = 1'b0;
    wait_idle(5000);
  endtask

  // ==========================================================================
  // Eviction of a line whose copyback went ahead of a read
  // ==========================================================================

  // AC handshakes of both ports while a case logs them, and the copybacks
  // after whose B the cluster must not be snooped for their lines
  bit          snoop_log_on;
  int          snoop_log_agent [$];
  line_t       snoop_log_line [$];
  logic [3:0]  snoop_log_kind [$];
  longint      snoop_log_cycle [$];
  ha_txn       copybacks_gone [$];

  initial snoop_log_on = 1'b0;

  // sampled between edges, so a B at the same edge as the AC does not count
  always @(negedge clk) begin
    if (snoop_log_on && rst_n) begin
      if (cl_acvalid && cl_acready) begin
        snoop_log_agent.push_back(CL);
        snoop_log_line.push_back(cl_acaddr[43:6]);
        snoop_log_kind.push_back(cl_acsnoop);
        snoop_log_cycle.push_back(cycle);
        foreach (copybacks_gone[i])
          if (copybacks_gone[i].done && copybacks_gone[i].line == cl_acaddr[43:6])
            tb_error($sformatf("cluster snooped (ACSNOOP %b) for line %h after the B of its %s at cycle %0d",
                               cl_acsnoop, cl_acaddr[43:6], copybacks_gone[i].describe(),
                               copybacks_gone[i].t_done));
      end
      if (fb_acvalid && fb_acready) begin
        snoop_log_agent.push_back(FB);
        snoop_log_line.push_back(fb_acaddr[43:6]);
        snoop_log_kind.push_back(fb_acsnoop);
        snoop_log_cycle.push_back(cycle);
      end
    end
  end

  // The cluster holds L0 to L7 of one set and Y of another, and answers the
  // fabric's snoop of Y 400 cycles after its AC handshake. The fabric's
  // ReadShared of L0 to L7 wait for the cluster's snoop port, its ReadShared
  // of L8 takes one of them (Lv) as a victim, and then the cluster sends a
  // WriteBack of each line, or an Evict where it holds them clean. Each
  // copyback goes ahead of the fabric's read of its line, which no longer
  // snoops the cluster and takes the line from memory. The eviction of Lv
  // must then snoop the fabric alone (specification, sections 8 and 9), so
  // the block issues two snoops in all, and the cluster is never snooped
  // for a line after its copyback's B.
  task automatic evict_after_overtake_cases();
    localparam int HOLD = 400;
    ha_txn       reads [$];
    ha_txn       copybacks [$];
    ha_txn       txn;
    line_t       lines [$];
    line_t       y_line;
    line_t       victims [$];
    longint      start;
    longint      y_snooped;
    int          snoops_before;
    bit          clean;
    bit          in_set;
    string       what;
    quiet_channels();
    evictions_allowed = 1'b1;
    cfg_gap_pct       = 0;
    cfg_ready_pct     = 100;
    for (int variant = 0; variant < 2; variant++) begin
      clean = variant == 1;
      if (clean)
        what = "Evict";
      else
        what = "WriteBack";
      lines.delete();
      reads.delete();
      copybacks.delete();
      victims.delete();
      for (int t = 0; t < 9; t++)
        lines.push_back(make_line(2, 8'h9A + 8'(variant), 60 + t));
      y_line = make_line(1, 8'h9A + 8'(variant), 60);

      // L0 to L7 unique in the cluster, dirty or clean, and Y dirty
      for (int t = 0; t < 8; t++) begin
        if (clean) begin
          txn = send(CL, OP_READ_SHARED, lines[t], t);
          wait_txn(txn, 3000);
          while (line_busy(CL, lines[t]))
            @(negedge clk);
        end else begin
          make_present(CL, lines[t], 1'b1, t);
        end
      end
      make_present(CL, y_line, 1'b1, 8);
      wait_idle(3000);
      clear_counters();

      // ReadShared of Y at cycle 0, its answer held
      snoop_log_agent.delete();
      snoop_log_line.delete();
      snoop_log_kind.delete();
      snoop_log_cycle.delete();
      snoop_log_on  = 1'b1;
      hold_snoops(CL, 1'b1);
      snoops_before = u_cl.ac_accepted;
      start         = cycle;
      txn           = send(FB, OP_READ_SHARED, y_line, 20);

      // the reads of L0 to L7 from cycle 2, L8 about 30 cycles later
      clocks(2);
      for (int t = 0; t < 8; t++)
        reads.push_back(send(FB, OP_READ_SHARED, lines[t], 21 + t));
      wait_snoop(CL, snoops_before, 30);
      y_snooped = cycle;
      while (cycle < start + 32)
        @(negedge clk);
      reads.push_back(send(FB, OP_READ_SHARED, lines[8], 29));

      // the copybacks 30 cycles after that
      clocks(30);
      for (int t = 0; t < 8; t++) begin
        copybacks.push_back(send(CL, clean ? OP_EVICT : OP_WRITE_BACK, lines[t], 10 + t));
        copybacks_gone.push_back(copybacks[t]);
      end
      while (cycle < y_snooped + HOLD)
        @(negedge clk);
      hold_snoops(CL, 1'b0);
      wait_idle(5000);
      snoop_log_on = 1'b0;

      // Lv is the line of the set that the fabric is snooped for
      foreach (snoop_log_line[i]) begin
        in_set = 1'b0;
        foreach (lines[t])
          if (t < 8 && snoop_log_line[i] == lines[t])
            in_set = 1'b1;
        if (snoop_log_agent[i] == FB && in_set && snoop_log_kind[i] == AC_CLEAN_INVALID)
          victims.push_back(snoop_log_line[i]);
        else if (snoop_log_agent[i] == CL && snoop_log_line[i] != y_line)
          tb_error($sformatf("%s case: cluster snooped (ACSNOOP %b) for line %h, though its copyback of each line of the set went ahead of the fabric's read",
                             what, snoop_log_kind[i], snoop_log_line[i]));
      end
      if (victims.size() != 1)
        tb_error($sformatf("%s case: %0d CleanInvalid snoops of the fabric for lines of set %h, expected one for the victim",
                           what, victims.size(), line_set(lines[0])));
      else
        tb_note($sformatf("victim line %h", victims[0]));
      for (int t = 0; t < 8; t++)
        if (reads[t].done && copybacks[t].done && reads[t].t_done < copybacks[t].t_done)
          tb_error($sformatf("%s answered at cycle %0d, before %s at cycle %0d, which went ahead of it",
                             reads[t].describe(), reads[t].t_done, copybacks[t].describe(), copybacks[t].t_done));
      reg_expect(REG_EVICTIONS, 32'd1, {what, " case: EVICTIONS after one victim"});
      reg_expect(REG_SNOOPS, 32'd2, {what, " case: SNOOPS for the snoop of Y and the eviction's snoop of the fabric"});
      copybacks_gone.delete();
    end
  endtask

  task automatic test_evict_after_overtake();
    evict_after_overtake_cases();
    check_end(1'b1);
  endtask

  task automatic test_evict();
    logic [31:0] status;
    ha_txn       fill [$];
    ha_txn       flood [$];
    int          free;
    int          index;
    int          count;
    quiet_channels();
    evictions_allowed = 1'b1;
    cfg_gap_pct       = 0;
    cfg_ready_pct     = 100;

    // one full set per bank
    for (int bank = 0; bank < 4; bank++)
      for (int t = 1; t <= 8; t++)
        make_present(CL, make_line(bank, 8'h90 + bank, t), t % 2 == 0, t);
    wait_idle(3000);
    clear_counters();

    // fill the tracker with reads whose data the memory holds back
    u_mem.hold_returns = 1'b1;
    index = 0;
    forever begin
      reg_read(REG_TRACKER_STATUS, status);
      free = int'(status[23:16]);
      if (free <= 4 || index > 60)
        break;
      fill.push_back(send(CL, OP_READ_SHARED, make_line(index % 4, 8'hB0 + index / 4, 1), index));
      while (!fill[fill.size()-1].accepted)
        @(negedge clk);
      clocks(12);
      index++;
    end
    if (free != 4)
      tb_error($sformatf("tracker fill stopped at %0d free entries, not 4", free));

    // four fabric requests, each needing a victim
    for (int bank = 0; bank < 4; bank++)
      flood.push_back(send(FB, OP_READ_SHARED, make_line(bank, 8'h90 + bank, 9), bank));
    count = 0;
    while (eviction_snoops < 4 && count < 3000) begin
      @(negedge clk);
      count++;
    end
    if (eviction_snoops < 4)
      tb_error($sformatf("%0d eviction snoops with the tracker full, expected 4", eviction_snoops));
    foreach (flood[i])
      if (!flood[i].accepted)
        tb_error($sformatf("%s not accepted with four entries free", flood[i].describe()));
    clocks(50);
    u_mem.hold_returns = 1'b0;
    wait_idle(5000);
    reg_expect(REG_EVICTIONS, 32'd4, "EVICTIONS");
    evict_fourth();
    evict_after_overtake_cases();
    overtake_general_cases();
    write_behind_held_eviction_cases();
    copyback_past_eviction_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // parity: one flipped directory bit
  // ==========================================================================

  task automatic test_parity();
    localparam int BANK = 2;
    localparam int SET  = 8'h35;
    ha_txn txn;
    line_t owned;
    line_t shared_line;
    line_t spare;
    int    flip;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    owned       = make_line(BANK, SET, 1);
    shared_line = make_line(BANK, SET, 2);
    spare       = make_line(BANK, SET, 9);
    make_present(CL, owned, 1'b1, 1);
    make_present(FB, shared_line, 1'b0, 1);
    wait_idle(2000);
    for (int b = 0; b < 4; b++)
      reg_expect(REG_PARITY_COUNT0 + 4 * b, 32'd0, "PARITY_COUNT");

    // flip one bit of the row in one macro of the bank on its next write
    flip = range(0, 127);
    ha_tb_fault_pkg::fault_arm(SET[7:0], flip);
    txn = send(CL, OP_READ_SHARED, make_line(BANK, SET, 3), 2);
    wait_txn(txn, 2000);
    wait_idle(2000);
    if (ha_tb_fault_pkg::fault_hits != 1)
      tb_error($sformatf("directory row %h was not written after the lookup", SET));
    $display("[%0t] flipped bit %0d of row %h in %s", $time, flip, SET, ha_tb_fault_pkg::fault_where);
    ha_tb_fault_pkg::fault_armed = 1'b0;
    reg_expect(REG_PARITY_COUNT0 + 4 * BANK, 32'd0, "PARITY_COUNT snoops_before the next lookup");
    taint(owned);

    // first lookup after the flip: counted once, both agents snooped
    txn = send(FB, OP_READ_SHARED, owned, 2);
    wait_txn(txn, 2000);
    wait_idle(2000);
    for (int b = 0; b < 4; b++)
      reg_expect(REG_PARITY_COUNT0 + 4 * b, b == BANK ? 32'd1 : 32'd0, "PARITY_COUNT after one lookup");

    // later lookups in the set: still snooped, not counted again
    txn = send(CL, OP_READ_ONCE, shared_line, 3);
    wait_txn(txn, 2000);
    txn = send(FB, OP_READ_SHARED, spare, 3);
    wait_txn(txn, 2000);
    if (txn.snoops_rs == 0)
      tb_error("lookup of an absent line in a set with a parity error did not snoop the cluster");
    txn = send(CL, OP_READ_UNIQUE, make_line(BANK, SET, 4), 4);
    wait_txn(txn, 2000);
    if (txn.snoops_ci == 0)
      tb_error("lookup of an absent line in a set with a parity error did not snoop the fabric");
    wait_idle(2000);
    reg_expect(REG_PARITY_COUNT0 + 4 * BANK, 32'd1, "PARITY_COUNT after later lookups");

    // other sets of the bank are unaffected
    txn = send(FB, OP_READ_SHARED, make_line(BANK, SET + 1, 1), 5);
    wait_txn(txn, 2000);
    wait_idle(2000);
    reg_expect(REG_PARITY_COUNT0 + 4 * BANK, 32'd1, "PARITY_COUNT after another set");
    unsupported_read_closed_bank_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // unsupported_read_closed_bank: no wait for a bank that holds its lookups
  // ==========================================================================

  // ReadOnce with ARSNOOP 1000, which no domain supports
  function automatic ha_txn unsupported_read(input int agent, input line_t line, input int id);
    ha_txn txn;
    txn       = request(agent, OP_READ_ONCE, line, id);
    txn.op    = OP_BAD_READ;
    txn.bad   = 1'b1;
    txn.snoop = 4'b1000;
    issue(txn);
    return txn;
  endfunction

  // The other agent streams ReadOnce lookups into sets of one bank whose
  // eight ways all have bad parity. The bank then holds its lookups at the
  // intake for most of the stream, both for pacing and while its parity
  // backlog drains. Unsupported reads of the agent to that bank, each the
  // only request of its AR channel, must answer as fast as on an idle block.
  task automatic unsupported_read_closed_bank(input int agent);
    localparam int BANK   = 1;
    localparam int STREAM = 8;
    // two cycles of intake arbitration and one spare
    localparam int SLACK  = 3;
    localparam logic [127:0] WAY_BITS = {32'd1, 32'd1, 32'd1, 32'd1};
    ha_txn       stream [STREAM];
    ha_txn       txn;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint      idle_latency;
    longint      latency;
    longint      worst;
    int          other;
    int          first_set;
    int          snoops_before;
    int          sent;
    other     = 1 - agent;
    first_set = 8'h60 + 8 * agent;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    // latency on an idle block
    txn = unsupported_read(agent, make_line(BANK, 8'h50, 1 + agent), 30);
    wait_txn(txn, 2000);
    idle_latency = txn.t_done - txn.t_accept;
    if (txn.done && txn.rresp[1:0] != RESP_SLVERR)
      tb_error($sformatf("%s on an idle block: RRESP %b, expected SLVERR", txn.describe(), txn.rresp));
    wait_idle(2000);

    // eight failed ways in every set of the stream
    for (int i = 0; i < STREAM; i++) begin
      line_t line;
      line = make_line(BANK, first_set + i, 1);
      ha_tb_fault_pkg::fault_arm_bits(8'(first_set + i), WAY_BITS, 2);
      txn = send(other, OP_READ_ONCE, line, 10 + i);
      wait_txn(txn, 2000);
      wait_idle(2000);
      if (ha_tb_fault_pkg::fault_hits != 2)
        tb_error($sformatf("directory row %h of bank %0d written in %0d macros after the lookup, expected 2",
                           first_set + i, BANK, ha_tb_fault_pkg::fault_hits));
      ha_tb_fault_pkg::fault_armed = 1'b0;
      taint(line);
    end
    reg_read(REG_PARITY_COUNT0 + 4 * BANK, count_before);

    // the stream, and unsupported reads one at a time until its last lookup
    snoops_before = snoops_taken(agent);
    for (int i = 0; i < STREAM; i++)
      stream[i] = send(other, OP_READ_ONCE, make_line(BANK, first_set + i, 2), 20 + i);
    sent  = 0;
    worst = 0;
    while (snoops_taken(agent) - snoops_before < STREAM - 1 && sent < 20) begin
      if (outstanding(agent) != 0)
        tb_error($sformatf("%0d requests of the %s open before an unsupported read", outstanding(agent),
                           agent_name(agent)));
      txn = unsupported_read(agent, make_line(BANK, 8'h50 + sent, 3 + agent), 31 + sent);
      wait_txn(txn, 2000);
      sent++;
      latency = txn.t_done - txn.t_accept;
      if (latency > worst)
        worst = latency;
      if (txn.done && txn.rresp[1:0] != RESP_SLVERR)
        tb_error($sformatf("%s behind a closed bank: RRESP %b, expected SLVERR", txn.describe(), txn.rresp));
      if (latency > idle_latency + SLACK)
        tb_error($sformatf("%s: last R beat %0d cycles after the AR handshake while bank %0d holds lookups, %0d on an idle block",
                           txn.describe(), latency, BANK, idle_latency));
    end
    $display("[%0t] %s unsupported reads: %0d cycles on an idle block, at most %0d in %0d reads behind bank %0d",
             $time, agent_name(agent), idle_latency, worst, sent, BANK);
    if (sent < 3)
      tb_error($sformatf("only %0d unsupported reads of the %s while the %s streamed lookups to bank %0d", sent,
                         agent_name(agent), agent_name(other), BANK));

    // every lookup of the stream found eight failed ways
    foreach (stream[i])
      wait_txn(stream[i], 2000);
    wait_idle(2000);
    reg_read(REG_PARITY_COUNT0 + 4 * BANK, count_after);
    if (count_after - count_before != 8 * STREAM)
      tb_error($sformatf("PARITY_COUNT%0d rose by %0d during the stream, expected %0d", BANK,
                         count_after - count_before, 8 * STREAM));
  endtask

  task automatic unsupported_read_closed_bank_cases();
    unsupported_read_closed_bank(FB);
    unsupported_read_closed_bank(CL);
  endtask

  task automatic test_unsupported_read_closed_bank();
    unsupported_read_closed_bank_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // Reset steps
  // ==========================================================================

  // Places the next assertion edge on a memory beat: kind 1 a write beat,
  // kind 2 a read return beat, with step cycles of offset.
  task automatic align_reset(input int kind, input int step);
    int count;
    count = 0;
    if (kind == 1) begin
      u_mem.force_wd_ready = 0;
      while (!mc_wd_valid && count < 3000) begin
        @(negedge clk);
        count++;
      end
      u_mem.force_wd_ready = 1;
      @(negedge clk);
      repeat (step) @(negedge clk);
    end else if (kind == 2) begin
      longint start;
      start = u_mem.return_start_cycle;
      while (u_mem.return_start_cycle == start && count < 3000) begin
        @(negedge clk);
        count++;
      end
      repeat (step) @(negedge clk);
    end else begin
      repeat (range(0, 40)) @(negedge clk);
    end
    if (count >= 3000) begin
      tb_error($sformatf("no memory %s beat to place a reset on, %0d requests open", kind == 1 ? "write" : "read",
                         pending_total()));
      foreach (pending[i])
        if (i < 12)
          $display("  open: %s accepted %0d done %0d beats %0d", pending[i].describe(), pending[i].accepted,
                   pending[i].done, pending[i].beats);
    end
  endtask

  // resets are changed between edges and held for their minimum length
  task automatic pulse_resets(input bit core, input bit memory, input bit config_port);
    if (core) begin
      rst_n = 1'b0;
      u_mem.mark_stale();
    end
    if (memory) begin
      mem_rst_n = 1'b0;
      foreach (pending[i])
        pending[i].may_fail = 1'b1;
      may_fail_all = 1'b1;
      for (int a = 0; a < 2; a++)
        foreach (pool[i])
          if (caches[a].get(pool[i]) == ST_SC || caches[a].get(pool[i]) == ST_UC)
            caches[a].drop(pool[i]);
      foreach (pool[i])
        if (!caches[CL].dirty(pool[i]) && !caches[FB].dirty(pool[i]))
          set_uncertain(pool[i]);
    end
    if (config_port)
      cfg_rst_n = 1'b0;
    if (core || memory) begin
      mem_reads_exact = 1'b0;
      repeat (15) @(negedge clk);
    end else begin
      repeat (8) @(posedge cfg_clk);
    end
    if (core) begin
      generate_on[CL] = 1'b0;
      generate_on[FB] = 1'b0;
      core_reset();
    end
    @(negedge clk);
    if (config_port) begin
      cfg_gap_pct    = 0;
      cfg_post_write = 1'b0;
      cfg_post_addr  = REG_HA_ID;
      cfg_finished   = 1'b0;
      cfg_post       = 1'b1;
    end
    rst_n     = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // core reset: new accesses in the first cycle after it, then memory is the copy
  task automatic after_core_reset();
    ha_txn       first;
    ha_txn       second;
    logic [31:0] status;
    first  = send(CL, OP_READ_SHARED, fresh_line(fresh_count % 4, fresh_count), 1);
    fresh_count++;
    second = send(FB, OP_READ_ONCE, fresh_line(fresh_count % 4, fresh_count), 1);
    fresh_count++;
    reg_read(REG_IRQ_STATUS, status);
    if (status[1:0] != 2'b00)
      tb_error($sformatf("IRQ_STATUS %h after rst_n", status));
    wait_ports_ready(4000);
    if (cycle > ports_open_by + 1)
      tb_error("ACE ports ready later than 300 cycles after the core reset or the last stale read return");
    wait_txn(first, 4000);
    wait_txn(second, 4000);
    wait_idle(6000);
    resync_all();
  endtask

  // the read was posted before the reset ended, so it goes out in the first cycle after
  task automatic check_cfg_first_cycle();
    while (!cfg_finished)
      @(negedge clk);
    cfg_post    = 1'b0;
    cfg_gap_pct = 20;
    if (cfg_result !== 32'h5246_4841 || cfg_result_resp != RESP_OKAY)
      tb_error($sformatf("first register read after cfg_rst_n: %h %b", cfg_result, cfg_result_resp));
  endtask

  // ==========================================================================
  // resets: each reset alone and together, placed on memory beats
  // ==========================================================================

  task automatic reset_event(input bit core, input bit memory, input bit config_port, input int kind,
                             input int step);
    logic [31:0] status;
    int          aborted_before;
    tb_note($sformatf("reset event core %0d memory %0d config %0d on beat kind %0d step %0d", core, memory,
                      config_port, kind, step));
    random_channels();
    u_mem.latency_max = core ? 300 : 60;
    generate_on[CL]   = 1'b1;
    generate_on[FB]   = 1'b1;
    clocks(range(200, 500));
    aborted_before    = aborted;
    align_reset(kind, step);
    pulse_resets(core, memory, config_port);
    u_mem.force_wd_ready = -1;
    if (config_port) begin
      check_cfg_first_cycle();
      reg_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after cfg_rst_n");
    end

    if (core) begin
      after_core_reset();
      generate_on[CL] = 1'b1;
      generate_on[FB] = 1'b1;
    end
    u_mem.latency_max = 60;
    clocks(30);
    may_fail_all = 1'b0;
    clocks(300);
    generate_on[CL] = 1'b0;
    generate_on[FB] = 1'b0;
    wait_idle(20000);
    if (memory && !core && aborted > aborted_before) begin
      reg_read(REG_IRQ_STATUS, status);
      if (!status[2])
        tb_error("IRQ_STATUS[2] clear after a memory reset aborted requests");
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
    resync_all();
    final_check(1'b1);
  endtask

  // Writes queued behind a full staging area and a read in flight while
  // mem_rst_n is pulsed. Each of them completes with SLVERR. Writes that
  // completed before the reset, with their rows already staged, are counted
  // when the reset drops them, because no rule covers them.
  task automatic memory_reset_queued();
    ha_txn       staged [$];
    ha_txn       queued [$];
    logic [31:0] status;
    int          aborted_before;
    int          lost;
    quiet_channels();
    wait_idle(20000);
    reg_write(REG_IRQ_STATUS, 32'h7);
    u_mem.force_wd_ready = 0;
    for (int i = 0; i < 3; i++) begin
      staged.push_back(send(CL, OP_WRITE_NO_SNOOP, make_line(i, 8'hF8, 50), 20 + i));
      wait_txn(staged[i], 2000);
    end
    for (int i = 0; i < 2; i++)
      queued.push_back(send(FB, OP_WRITE_NO_SNOOP, make_line(i, 8'hF9, 50), 20 + i));
    u_mem.hold_returns = 1'b1;
    queued.push_back(send(CL, OP_READ_NO_SNOOP, make_line(3, 8'hF9, 50), 30));
    foreach (queued[i])
      while (!queued[i].accepted)
        @(negedge clk);
    clocks(30);
    foreach (queued[i]) begin
      if (queued[i].done)
        tb_error($sformatf("%s answered while its memory access waits", queued[i].describe()));
      queued[i].may_fail = 1'b1;
    end

    aborted_before = aborted;
    @(negedge clk);
    mem_rst_n = 1'b0;
    repeat (16) @(posedge mem_clk);
    @(negedge clk);
    mem_rst_n            = 1'b1;
    u_mem.hold_returns   = 1'b0;
    u_mem.force_wd_ready = -1;
    foreach (queued[i]) begin
      wait_txn(queued[i], 2000);
      if (queued[i].rresp[1:0] != RESP_SLVERR)
        tb_error($sformatf("%s: response %b after a memory reset cut its memory access, expected SLVERR",
                           queued[i].describe(), queued[i].rresp[1:0]));
    end
    wait_idle(3000);
    reg_read(REG_IRQ_STATUS, status);
    if (!status[2])
      tb_error("IRQ_STATUS[2] clear after a memory reset cut queued requests");
    reg_write(REG_IRQ_STATUS, 32'h7);

    lost = 0;
    foreach (staged[i])
      if (dram_value(staged[i].line) !== golden_of(staged[i].line)) begin
        lost++;
        resync(staged[i].line);
      end
    $display("[%0t] memory reset dropped %0d of 3 writes that had completed with OKAY", $time, lost);
    foreach (queued[i])
      resync(queued[i].line);
  endtask

  task automatic test_resets();
    for (int a = 0; a < 2; a++) begin
      max_outstanding[a] = 10;
      store_pct[a]       = 4;
    end
    for (int i = 0; i < 24; i++)
      pool_add(make_line(range(0, 3), range(0, 7), range(1, 3)));
    fresh_count = 0;

    // each reset alone at a random time
    reset_event(1'b1, 1'b0, 1'b0, 0, 0);
    reset_event(1'b0, 1'b1, 1'b0, 0, 0);
    reset_event(1'b0, 1'b0, 1'b1, 0, 0);

    // core and memory resets on each cycle of a write's two beats and a return
    for (int step = 0; step < 3; step++) begin
      reset_event(1'b1, 1'b0, 1'b0, 1, step);
      reset_event(1'b0, 1'b1, 1'b0, 1, step);
      reset_event(1'b1, 1'b0, 1'b0, 2, step);
      reset_event(1'b0, 1'b1, 1'b0, 2, step);
    end

    // all three together
    reset_event(1'b1, 1'b1, 1'b1, 1, 1);
    reset_event(1'b1, 1'b1, 1'b1, 0, 0);
    memory_reset_queued();
    check_end(1'b0);
  endtask

  // ==========================================================================
  // mem_reset_dirty: a memory reset cuts the write of a read's dirty snoop data
  // ==========================================================================

  // The other agent holds the line dirty and passes it to the read. Three
  // writes fill the memory staging area first, so the read's own memory
  // write is still queued when mem_rst_n is pulsed. The read must complete
  // with SLVERR and memory must keep the older data.
  task automatic mem_reset_dirty_cases();
    ha_txn       fill [$];
    ha_txn       read;
    ha_txn       again;
    line_t       line;
    line_data_t  old_value;
    logic [31:0] status;
    op_t         op;
    int          requester;
    int          owner;
    int          writes_before;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;
    for (int kind = 0; kind < 3; kind++) begin
      op        = kind == 0 ? OP_READ_SHARED : (kind == 1 ? OP_READ_ONCE : OP_READ_UNIQUE);
      requester = kind == 1 ? CL : FB;
      owner     = 1 - requester;
      line      = make_line(kind, 8'h5C, 60);
      make_present(owner, line, 1'b1, 1);
      wait_idle(3000);
      old_value     = dram_value(line);
      writes_before = dram_writes.exists(line) ? dram_writes[line] : 0;
      reg_write(REG_IRQ_STATUS, 32'h7);

      // staging area full
      u_mem.force_wd_ready = 0;
      fill.delete();
      for (int i = 0; i < 3; i++) begin
        fill.push_back(send(CL, OP_WRITE_NO_SNOOP, make_line(i, 8'h5D, 60 + kind), 20 + i));
        wait_txn(fill[i], 2000);
        writes_loose[fill[i].line] = 1'b1;
      end

      // the read, with its memory write queued behind the staging area
      snoop_answer[owner] = ANSWER_PASS;
      read = send(requester, op, line, 5);
      while (!read.accepted)
        @(negedge clk);
      clocks(40);
      snoop_answer[owner] = ANSWER_RANDOM;
      if (!read.snoop_pass_dirty)
        tb_error($sformatf("%s: the %s did not pass the dirty line", read.describe(), agent_name(owner)));
      if (read.done)
        tb_error($sformatf("%s answered %b while its memory write waits for the staging area",
                           read.describe(), read.rresp[1:0]));
      read.may_fail = 1'b1;

      @(negedge clk);
      mem_rst_n = 1'b0;
      repeat (16) @(negedge clk);
      mem_rst_n            = 1'b1;
      u_mem.force_wd_ready = -1;
      wait_txn(read, 2000);
      if (read.rresp[1:0] != RESP_SLVERR)
        tb_error($sformatf("%s: response %b after a memory reset cut its write of the passed dirty line, expected SLVERR",
                           read.describe(), read.rresp[1:0]));
      wait_idle(3000);

      reg_read(REG_IRQ_STATUS, status);
      if (status[2:0] != (3'b100 | (3'b001 << requester)))
        tb_error($sformatf("IRQ_STATUS %h after a memory reset cut a %s read", status, agent_name(requester)));
      reg_write(REG_IRQ_STATUS, 32'h7);
      if (dram_value(line) !== old_value || (dram_writes.exists(line) ? dram_writes[line] : 0) != writes_before)
        tb_error($sformatf("%s: memory written although the reset cut the write", read.describe()));

      // memory is the only copy again, and the next read is served from it
      foreach (fill[i])
        resync(fill[i].line);
      resync(line);
      clear_counters();
      again = send(requester, OP_READ_ONCE, line, 6);
      wait_txn(again, 2000);
      if (again.rresp[1:0] != RESP_OKAY)
        tb_error($sformatf("%s: response %b after the memory reset", again.describe(), again.rresp[1:0]));
      wait_idle(3000);
    end
  endtask

  // The fabric's ReadShared takes the cluster's dirty line with PassDirty
  // while k entries of the general pool are busy, so it occupies entry k.
  // The controller takes the line's write request but none of its beats,
  // and mem_rst_n falls a few cycles later. At every k the read must
  // complete with SLVERR, set IRQ_STATUS[2] and leave memory with the older
  // data.
  task automatic mem_reset_entry_sweep();
    ha_txn       held [$];
    ha_txn       read;
    line_t       line;
    line_data_t  old_value;
    logic [31:0] status;
    longint      write_requests;
    longint      write_beats;
    int          writes_before;
    int          count;
    bit          offered;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;
    for (int k = 0; k < GENERAL_FREE; k++) begin
      line = make_line(k % 4, 8'h40 + 8'(k / 4), 64);
      make_present(CL, line, 1'b1, 1);
      wait_idle(3000);
      old_value     = dram_value(line);
      writes_before = dram_writes.exists(line) ? dram_writes[line] : 0;
      reg_write(REG_IRQ_STATUS, 32'h7);
      hold_entries(CL, k, held);

      // the read in entry k, up to the controller's take of its write request
      u_mem.force_wd_ready = 0;
      write_requests       = u_mem.write_requests;
      write_beats          = u_mem.wd_beats;
      snoop_answer[CL]     = ANSWER_PASS;
      read                 = send(FB, OP_READ_SHARED, line, 5);
      read.may_fail        = 1'b1;
      writes_loose[line]   = 1'b1;
      offered              = 1'b0;
      count                = 0;
      while (u_mem.write_requests == write_requests && count < 2000) begin
        @(negedge clk);
        offered |= fb_rvalid && fb_rid == read.id;
        count++;
      end
      if (count >= 2000)
        tb_error($sformatf("%s: no memory write request within 2000 cycles (%0d general entries busy)",
                           read.describe(), k));
      clocks(4);
      snoop_answer[CL] = ANSWER_RANDOM;
      offered |= fb_rvalid && fb_rid == read.id;
      if (!read.snoop_pass_dirty)
        tb_error($sformatf("%s: the cluster did not pass the dirty line", read.describe()));
      if (offered || u_mem.wd_beats != write_beats)
        tb_error($sformatf("%s: R beat offered %0d, %0d write beats taken, before the controller took any write beat",
                           read.describe(), offered, u_mem.wd_beats - write_beats));

      mem_rst_n = 1'b0;
      repeat (16) @(posedge mem_clk);
      @(negedge clk);
      mem_rst_n            = 1'b1;
      u_mem.force_wd_ready = -1;
      wait_txn(read, 2000);
      if (read.rresp[1:0] != RESP_SLVERR)
        tb_error($sformatf("%s: response %b with %0d general entries busy, though mem_rst_n fell before the controller took its write beats, expected SLVERR",
                           read.describe(), read.rresp[1:0], k));
      release_entries(held);
      wait_idle(3000);

      reg_read(REG_IRQ_STATUS, status);
      if (status[2:0] != 3'b110)
        tb_error($sformatf("IRQ_STATUS %h after a memory reset cut %s with %0d general entries busy, expected bits 2 and 1",
                           status, read.describe(), k));
      reg_write(REG_IRQ_STATUS, 32'h7);
      if (dram_value(line) !== old_value || (dram_writes.exists(line) ? dram_writes[line] : 0) != writes_before)
        tb_error($sformatf("%s: memory written although the reset cut the write", read.describe()));

      // memory is the only copy again
      resync_all();
      clear_counters();
    end
  endtask

  task automatic test_mem_reset_entries();
    mem_reset_entry_sweep();
    check_end(1'b1);
  endtask

  task automatic test_mem_reset_dirty();
    mem_reset_dirty_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // mem_reset_drain: a memory reset on each cycle of a passed line's drain
  // ==========================================================================

  // As mem_reset_dirty, but the staging area is let go first and mem_rst_n
  // falls step cycles later. The steps walk the reset over the read's memory
  // write in the queue, in the drain to the staging area, on the memory
  // interface and after it. A read that has no R beat when the reset falls
  // and whose line never reaches memory must complete with SLVERR.
  task automatic mem_reset_drain_cases();
    ha_txn       fill [$];
    ha_txn       read;
    line_t       line;
    logic [31:0] status;
    op_t         op;
    int          requester;
    int          owner;
    int          writes_before;
    int          beats_before;
    longint      reset_cycle;
    bit          written;
    string       outcome;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 20; step++) begin
        op        = kind == 0 ? OP_READ_SHARED : OP_READ_ONCE;
        requester = kind == 0 ? FB : CL;
        owner     = 1 - requester;
        line      = make_line(step % 4, 8'hB0 + 8'(step / 4), 70 + kind);
        make_present(owner, line, 1'b1, 1);
        wait_idle(3000);
        writes_before = dram_writes.exists(line) ? dram_writes[line] : 0;
        reg_write(REG_IRQ_STATUS, 32'h7);

        // staging area full
        u_mem.force_wd_ready = 0;
        fill.delete();
        for (int i = 0; i < 3; i++) begin
          fill.push_back(send(CL, OP_WRITE_NO_SNOOP, make_line(i, 8'h5F, 70), 20 + i));
          wait_txn(fill[i], 2000);
          writes_loose[fill[i].line] = 1'b1;
        end

        // the read, with its memory write queued behind the staging area
        snoop_answer[owner] = ANSWER_PASS;
        read = send(requester, op, line, 5);
        while (!read.accepted)
          @(negedge clk);
        clocks(40);
        snoop_answer[owner] = ANSWER_RANDOM;
        if (!read.snoop_pass_dirty)
          tb_error($sformatf("%s: the %s did not pass the dirty line", read.describe(), agent_name(owner)));
        read.may_fail      = 1'b1;
        writes_loose[line] = 1'b1;

        // staging area let go, reset step cycles later
        @(negedge clk);
        u_mem.force_wd_ready = 1;
        repeat (step) @(negedge clk);
        mem_rst_n    = 1'b0;
        reset_cycle  = cycle;
        beats_before = read.beats;
        repeat (16) @(negedge clk);
        mem_rst_n            = 1'b1;
        u_mem.force_wd_ready = -1;
        wait_txn(read, 2000);
        wait_idle(3000);

        written = (dram_writes.exists(line) ? dram_writes[line] : 0) != writes_before;
        if (written)
          outcome = "written to memory";
        else
          outcome = "not in memory";
        $display("[%0t] step %0d: %s answered %b, %0d R beats before mem_rst_n fell, last beat %0d cycles after, line %s",
                 $time, step, read.describe(), read.rresp[1:0], beats_before, read.t_done - reset_cycle, outcome);
        if (beats_before == 0 && !written && read.rresp[1:0] != RESP_SLVERR)
          tb_error($sformatf("%s: response %b, though mem_rst_n fell at step %0d before its R and its write of the passed dirty line never reached memory, expected SLVERR",
                             read.describe(), read.rresp[1:0], step));
        if (read.rresp[1:0] == RESP_SLVERR) begin
          reg_read(REG_IRQ_STATUS, status);
          if (!status[2])
            tb_error($sformatf("%s: IRQ_STATUS %h after a memory reset cut its write, expected bit 2 set",
                               read.describe(), status));
        end
        reg_write(REG_IRQ_STATUS, 32'h7);

        // memory is the only copy again
        resync_all();
        clear_counters();
      end
    end
  endtask

  // The fabric's ReadShared or ReadUnique takes the cluster's dirty line with
  // PassDirty, and mem_rst_n falls 9 to 19 cycles after the last CD handshake,
  // with nothing ahead of the line's write. The controller's write data is
  // ready in every cycle, or in 30% of them. A read with no R beat offered and
  // whose write the controller has not taken by then must complete with
  // SLVERR, set IRQ_STATUS[2] and leave memory with the older data.
  task automatic mem_reset_after_snoop();
    ha_txn       read;
    line_t       line;
    line_data_t  old_value;
    logic [31:0] status;
    op_t         op;
    longint      write_requests;
    longint      write_beats;
    int          writes_before;
    int          count;
    int          cut;
    bit          offered;
    bit          taken;
    bit          written;
    string       outcome;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;
    cut           = 0;
    for (int delay = 9; delay <= 19; delay++) begin
      for (int variant = 0; variant < 4; variant++) begin
        op   = variant % 2 == 0 ? OP_READ_SHARED : OP_READ_UNIQUE;
        line = make_line(variant, 8'hE0 + 8'(delay), 74);
        make_present(CL, line, 1'b1, 1);
        wait_idle(3000);
        old_value     = dram_value(line);
        writes_before = dram_writes.exists(line) ? dram_writes[line] : 0;
        reg_write(REG_IRQ_STATUS, 32'h7);
        u_mem.force_wd_ready = variant < 2 ? 1 : -1;
        u_mem.wd_ready_pct   = 30;
        write_requests       = u_mem.write_requests;
        write_beats          = u_mem.wd_beats;

        // the read, up to the last CD handshake of its snoop
        snoop_answer[CL]   = ANSWER_PASS;
        read               = send(FB, op, line, 5);
        read.may_fail      = 1'b1;
        writes_loose[line] = 1'b1;
        offered            = 1'b0;
        count              = 0;
        while (!(cl_cdvalid && cl_cdready && cl_cdlast) && count < 2000) begin
          @(negedge clk);
          offered |= fb_rvalid && fb_rid == read.id;
          count++;
        end
        if (count >= 2000)
          tb_error($sformatf("%s: no CD transfer of the cluster within 2000 cycles", read.describe()));

        // mem_rst_n sampled low delay edges after that handshake
        repeat (delay) begin
          @(negedge clk);
          offered |= fb_rvalid && fb_rid == read.id;
        end
        taken     = u_mem.write_requests != write_requests || u_mem.wd_beats != write_beats;
        mem_rst_n = 1'b0;
        repeat (16) @(posedge mem_clk);
        @(negedge clk);
        mem_rst_n            = 1'b1;
        u_mem.force_wd_ready = -1;
        u_mem.wd_ready_pct   = 100;
        snoop_answer[CL]     = ANSWER_RANDOM;
        wait_txn(read, 2000);
        wait_idle(3000);

        written = (dram_writes.exists(line) ? dram_writes[line] : 0) != writes_before;
        if (written)
          outcome = "reached memory";
        else
          outcome = "never reached memory";
        reg_read(REG_IRQ_STATUS, status);
        $display("[%0t] %0d cycles after the last CD beat, write data ready %0d%%: %s answered %b, R beat offered %0d, write taken before mem_rst_n %0d, line %s, IRQ_STATUS %h",
                 $time, delay, variant < 2 ? 100 : 30, read.describe(), read.rresp[1:0], offered, taken,
                 outcome, status);
        if (!read.snoop_pass_dirty)
          tb_error($sformatf("%s: the cluster did not pass the dirty line", read.describe()));
        if (!offered && !taken) begin
          cut++;
          if (read.rresp[1:0] != RESP_SLVERR)
            tb_error($sformatf("%s: response %b with IRQ_STATUS %h, though mem_rst_n fell %0d cycles after the last CD beat, before any R beat and before the controller took its write of the passed dirty line, which %s, expected SLVERR",
                               read.describe(), read.rresp[1:0], status, delay, outcome));
          else if (!status[2])
            tb_error($sformatf("%s: IRQ_STATUS %h after a memory reset cut its write, expected bit 2 set",
                               read.describe(), status));
          if (written || dram_value(line) !== old_value)
            tb_error($sformatf("%s: memory written, though mem_rst_n fell before the controller took the write",
                               read.describe()));
        end
        reg_write(REG_IRQ_STATUS, 32'h7);

        // memory is the only copy again
        resync_all();
        clear_counters();
      end
    end
    if (cut == 0)
      tb_error("mem_rst_n never fell before the R beats and the line's write, so no step checked the cut read");
  endtask

  task automatic test_mem_reset_drain();
    mem_reset_after_snoop();
    mem_reset_drain_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // core_reset: agents drop everything with the core reset
  // ==========================================================================

  task automatic test_core_reset();
    ha_txn read;
    line_t line;
    for (int i = 0; i < 24; i++)
      pool_add(make_line(range(0, 3), range(0, 7), range(1, 3)));
    fresh_count = 0;
    for (int round = 0; round < 3; round++) begin
      random_channels();
      u_mem.latency_max = 400;
      generate_on[CL]   = 1'b1;
      generate_on[FB]   = 1'b1;
      clocks(400);

      // snoop responses held at the reset, which the agents then drop
      u_cl.cr_hold = 1'b1;
      u_fb.cr_hold = 1'b1;
      clocks(60);

      // Assert the reset between edges. Changed at the rising edge, it races
      // the synchronizer flops of a zero-delay netlist.
      @(negedge clk);
      pulse_resets(1'b1, 1'b0, 1'b0);
      u_cl.cr_hold = 1'b0;
      u_fb.cr_hold = 1'b0;
      after_core_reset();
      u_mem.latency_max = 40;

      // a dirty line after the reset is snooped, not taken from a stale answer
      line = make_line(round, 8'hE0, 1);
      make_present(CL, line, 1'b1, 1);
      read = send(FB, OP_READ_SHARED, line, 2);
      wait_txn(read, 2000);
      if (read.snoops_rs == 0)
        tb_error("ReadShared of a line dirty in the cluster after a core reset did not snoop it");
      generate_on[CL] = 1'b1;
      generate_on[FB] = 1'b1;
      clocks(600);
      generate_on[CL] = 1'b0;
      generate_on[FB] = 1'b0;
      wait_idle(20000);
      final_check(1'b1);
    end
    check_end(1'b0);
  endtask

  // ==========================================================================
  // aw_held_hang: both AW skid slots held by the ID rule ahead of a WriteClean
  // ==========================================================================

  // Not one of the default runs. The cluster places its WriteClean behind
  // two writes that repeat the ID of an older write, which interface section
  // 10 forbids, so the bench reports the issue rule and the port may hang.
  // The cluster holds its snoop response for line a until its WriteClean of
  // a is accepted, and that WriteClean waits behind two writes of ID 5 in the
  // AW skid buffer. The older write of ID 5 waits on line b behind a fabric
  // ReadUnique, which waits for the cluster's snoop port.
  task automatic test_aw_held_hang();
    ha_txn shared_read;
    ha_txn unique_read;
    ha_txn writes [$];
    line_t line_a;
    line_t line_b;
    int    snoops_before;
    quiet_channels();
    line_a = make_line(0, 8'h3A, 1);
    line_b = make_line(1, 8'h3A, 1);
    make_present(CL, line_a, 1'b1, 1);
    make_present(CL, line_b, 1'b0, 2);
    caches[CL].drop(line_b);

    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, line_b, 5));
    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(2, 8'h3A, 1), 5));
    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(3, 8'h3A, 1), 5));
    writes.push_back(send_held(CL, OP_WRITE_CLEAN, line_a, 6));
    snoops_before = u_cl.ac_accepted;
    shared_read   = send(FB, OP_READ_SHARED, line_a, 1);
    wait_snoop(CL, snoops_before, 500);
    unique_read = send(FB, OP_READ_UNIQUE, line_b, 2);
    clocks(40);
    foreach (writes[i])
      writes[i].keep_wait = 1'b0;
    for (int count = 0; count < 3000 && pending_total() != 0; count++)
      @(negedge clk);
    if (pending_total() != 0) begin
      tb_error($sformatf("port hung: %0d of 6 requests open 3000 cycles after the writes were released, WriteClean of line a %s on AW",
                         pending_total(), writes[3].accepted ? "accepted" : "not accepted"));
      foreach (pending[i])
        $display("  open: %s accepted %0d done %0d", pending[i].describe(), pending[i].accepted, pending[i].done);
      return;
    end
    wait_idle(4000);
    check_end(1'b1);
  endtask

  // ==========================================================================
  // aw_pass_same_line: a free-ID write passes a held write of its own line
  // ==========================================================================

  // The setup of aw_held_hang with one write held by the ID rule ahead of
  // the WriteClean, which the issue rule allows. The WriteNoSnoop of ID 7
  // behind it is in the held write's line, so only a pass in that line frees
  // the second skid slot for the WriteClean.
  task automatic aw_pass_same_line_case();
    ha_txn shared_read;
    ha_txn unique_read;
    ha_txn held_write;
    ha_txn passing_write;
    ha_txn check_read;
    ha_txn writes [$];
    line_t line_a;
    line_t line_b;
    line_t line_c;
    int    snoops_before;
    quiet_channels();
    line_a = make_line(0, 8'h3B, 1);
    line_b = make_line(1, 8'h3B, 1);
    line_c = make_line(2, 8'h3B, 1);
    make_present(CL, line_a, 1'b1, 1);
    make_present(CL, line_b, 1'b0, 2);
    caches[CL].drop(line_b);

    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, line_b, 5));
    held_write    = send_held(CL, OP_WRITE_UNIQUE, line_c, 5);
    passing_write = send_held(CL, OP_WRITE_NO_SNOOP, line_c, 7);
    writes.push_back(held_write);
    writes.push_back(passing_write);
    writes.push_back(send_held(CL, OP_WRITE_CLEAN, line_a, 6));
    snoops_before = u_cl.ac_accepted;
    shared_read   = send(FB, OP_READ_SHARED, line_a, 1);
    wait_snoop(CL, snoops_before, 500);
    unique_read = send(FB, OP_READ_UNIQUE, line_b, 2);
    clocks(40);
    foreach (writes[i])
      writes[i].keep_wait = 1'b0;
    for (int count = 0; count < 3000 && pending_total() != 0; count++)
      @(negedge clk);
    if (pending_total() != 0) begin
      tb_error($sformatf("port hung: %0d of 6 requests open 3000 cycles after the writes were released, WriteClean of line a %s on AW",
                         pending_total(), writes[3].accepted ? "accepted" : "not accepted"));
      foreach (pending[i])
        $display("  open: %s accepted %0d done %0d", pending[i].describe(), pending[i].accepted, pending[i].done);
      return;
    end

    // line c: the passing write first, the held write on top
    wait_idle(4000);
    if (passing_write.t_done > held_write.t_done)
      tb_error($sformatf("%s answered at cycle %0d, after %s at cycle %0d", passing_write.describe(),
                         passing_write.t_done, held_write.describe(), held_write.t_done));
    if (dram_value(line_c) !== held_write.wdata)
      tb_error($sformatf("line %h: memory %h..., expected the data of %s", line_c, dram_value(line_c) >> 384,
                         held_write.describe()));
    check_read = send(FB, OP_READ_ONCE, line_c, 3);
    wait_txn(check_read, 2000);
  endtask

  task automatic test_aw_pass_same_line();
    aw_pass_same_line_case();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // aw_reserve_hang: a copyback behind writes that wait for the general pool
  // ==========================================================================

  // Design review row V-4 with every rule of interface section 10 kept.
  // Agent a holds X and Z0 to Zn dirty, one line per general entry, and
  // queues a WriteBack of Z0, two WriteUniques of fresh lines and a
  // WriteBack of X, all with their own IDs, whose AWVALID rises 400 cycles
  // later. The other agent's ReadShared of X snoops a first, and a holds
  // that answer until its WriteBack of X is accepted on AW. The other
  // agent's reads of X and the Z lines fill the general pool, so the
  // WriteBack of Z0 takes a's reserved entry and must go ahead of the read
  // of Z0. Every request must still complete with OKAY and the latest data.
  // The cluster is a in the default case, the fabric in the mirrored one.
  task automatic aw_reserve_hang_case(input int agent);
    localparam int LIMIT = 20000;
    ha_txn       fill [$];
    ha_txn       writes [$];
    ha_txn       reads [$];
    line_t       lines [$];
    line_data_t  value;
    logic [31:0] status;
    int          other;
    int          tag;
    other = 1 - agent;
    tag   = agent == CL ? 95 : 93;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    // general pool as the design reports it
    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // X is lines[0], Z0 to Zn follow, all unique dirty in agent a
    for (int i = 0; i < GENERAL_FREE; i++) begin
      lines.push_back(make_line(i % 4, 8'h18 + 8'(i / 4), tag));
      fill.push_back(send(agent, OP_READ_UNIQUE, lines[i], i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[agent].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end

    // four writes held off AW, then the other agent's reads one a cycle
    writes.push_back(send_held(agent, OP_WRITE_BACK, lines[1], 1));
    writes.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(1, 8'h17, tag + 1), 2));
    writes.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(2, 8'h17, tag + 1), 3));
    writes.push_back(send_held(agent, OP_WRITE_BACK, lines[0], 4));
    foreach (lines[i])
      reads.push_back(send(other, OP_READ_SHARED, lines[i], i));
    clocks(400);
    foreach (writes[i])
      writes[i].keep_wait = 1'b0;
    wait_answered(writes.size() + reads.size(), LIMIT);
  endtask

  task automatic test_aw_reserve_hang();
    aw_reserve_hang_case(CL);
    check_end(1'b1);
  endtask

  task automatic test_aw_reserve_hang_fabric();
    aw_reserve_hang_case(FB);
    check_end(1'b1);
  endtask

  // every request answered within the bound, or the open ones listed
  task automatic wait_answered(input int total, input int limit);
    string open_list;
    int    count;
    count = 0;
    while (pending_total() != 0 && count < limit) begin
      @(negedge clk);
      count++;
    end
    if (pending_total() != 0) begin
      open_list = "";
      foreach (pending[i])
        open_list = {open_list, i == 0 ? "" : ", ", pending[i].describe(),
                     pending[i].accepted ? (pending[i].done ? " (answered)" : " (accepted)") : " (not accepted)"};
      tb_error($sformatf("%0d of %0d requests open %0d cycles after the held writes raised AWVALID (%0d tracker entries): %s",
                         pending_total(), total, limit, TRACKER_ENTRIES, open_list));
    end
  endtask

  // ==========================================================================
  // aw_write_hang: a copyback behind the other agent's WriteUnique of its line
  // ==========================================================================

  // The cluster holds X and Z0 to Zn dirty, one Z line per general entry,
  // and queues a WriteBack of Z0, two WriteUniques of fresh lines and a
  // WriteBack of X, all with their own IDs, whose AWVALID rises 400 cycles
  // later. The fabric's ReadShared of X snoops the cluster first, and the
  // cluster holds that answer until its WriteBack of X is accepted on AW.
  // A cycle after that read the fabric sends a WriteUnique of Z0, which
  // waits for the cluster's snoop port, so the cluster's WriteBack of Z0
  // waits behind a write rather than a read. The fabric's reads of X and
  // Z1 to Zn fill the general pool. Every request must still complete with
  // OKAY and the latest data.
  task automatic aw_write_hang_case();
    localparam int LIMIT = 20000;
    ha_txn       fill [$];
    ha_txn       writes [$];
    ha_txn       others [$];
    line_t       lines [$];
    line_data_t  value;
    logic [31:0] status;
    longint      queued;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // X is lines[0], Z0 to Zn follow, all unique dirty in the cluster
    for (int i = 0; i <= GENERAL_FREE; i++) begin
      lines.push_back(make_line(i % 4, 8'h0C + 8'(i / 4), 97));
      fill.push_back(send(CL, OP_READ_UNIQUE, lines[i], i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[CL].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end

    // four cluster writes held off AW
    writes.push_back(send_held(CL, OP_WRITE_BACK, lines[1], 1));
    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(1, 8'h0B, 98), 2));
    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(2, 8'h0B, 98), 3));
    writes.push_back(send_held(CL, OP_WRITE_BACK, lines[0], 4));
    queued = cycle;

    // fabric: ReadShared of X, WriteUnique of Z0, then Z1 to Zn, one a cycle
    others.push_back(send(FB, OP_READ_SHARED, lines[0], 0));
    @(negedge clk);
    others.push_back(send(FB, OP_WRITE_UNIQUE, lines[1], 0));
    for (int i = 2; i < lines.size(); i++) begin
      @(negedge clk);
      others.push_back(send(FB, OP_READ_SHARED, lines[i], i - 1));
    end

    while (cycle < queued + 400)
      @(negedge clk);
    foreach (writes[i])
      writes[i].keep_wait = 1'b0;
    wait_answered(writes.size() + others.size(), LIMIT);
  endtask

  task automatic test_aw_write_hang();
    aw_write_hang_case();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // Requests at set cycles
  // ==========================================================================

  // A request or a hold released here is driven by its agent at the next
  // rising edge and first sampled by the design at the one after, so the
  // wait ends two cycles before the cycle that the design should see.
  task automatic wait_cycle(input longint when);
    while (cycle < when - 2)
      @(negedge clk);
  endtask

  // ==========================================================================
  // absorbed_overtake_hang: an absorbed WriteBack behind a read that waits for its snoop
  // ==========================================================================

  // The fabric holds P dirty and the cluster W, Q and Z0 to Zn, with n + 3
  // lines in the general pool. Cycles count from the AW handshake of the
  // cluster's WriteUnique of P, whose snoop the fabric answers 600 cycles
  // after its AC handshake. The cluster's WriteBack of W, of the same ID,
  // waits behind it in the AW skid buffer, and the fabric's first ReadOnce
  // of W absorbs it. The cluster then queues two WriteUniques of fresh
  // lines and a WriteBack of Q, offered from cycle 813, and holds its answer
  // to the fabric's ReadShared of Q until that WriteBack is accepted. The
  // fabric's second ReadOnce of W and its reads of the Z lines fill the
  // general pool, so the absorbed WriteBack takes the cluster's reserved
  // entry right behind the second ReadOnce. It must go ahead of that read,
  // which then finds the cluster absent and takes the WriteBack's data from
  // memory, with no memory write of W after the first read's.
  task automatic absorbed_overtake_hang_case();
    localparam int LIMIT = 3000;
    ha_txn       fill [$];
    ha_txn       held [$];
    ha_txn       reads [$];
    ha_txn       unique_write;
    ha_txn       write;
    ha_txn       first;
    ha_txn       second;
    line_t       lines [$];
    line_t       p_line;
    line_t       w_line;
    line_t       q_line;
    line_data_t  value;
    logic [31:0] status;
    longint      start;
    longint      answer_at;
    int          snoops_before;
    int          writes_before;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // P in the fabric, then W, Q and Z0 to Zn in the cluster, all unique dirty
    p_line = make_line(0, 8'h40, 103);
    make_present(FB, p_line, 1'b1, 1);
    for (int i = 0; i < GENERAL_FREE; i++) begin
      lines.push_back(make_line((i + 1) % 4, 8'h40 + 8'((i + 1) / 4), 103));
      fill.push_back(send(CL, OP_READ_UNIQUE, lines[i], i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[CL].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end
    w_line        = lines[0];
    q_line        = lines[1];
    writes_before = dram_writes.exists(w_line) ? dram_writes[w_line] : 0;

    // cycle 0: WriteUnique of P
    hold_snoops(FB, 1'b1);
    snoops_before = u_fb.ac_accepted;
    unique_write  = send(CL, OP_WRITE_UNIQUE, p_line, 7);
    while (!unique_write.accepted)
      @(negedge clk);
    start = unique_write.t_accept;
    wait_snoop(FB, snoops_before, 100);
    answer_at = cycle + 600;
    tb_note($sformatf("fabric snooped for %s at cycle %0d", unique_write.describe(), cycle - start));

    // cycle 14: WriteBack of W, held by the ID rule
    wait_cycle(start + 14);
    write = send(CL, OP_WRITE_BACK, w_line, 7);

    // cycle 26: first ReadOnce of W
    wait_cycle(start + 26);
    first = send(FB, OP_READ_ONCE, w_line, 200);

    // cycle 66: three writes held off AW
    wait_cycle(start + 66);
    held.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(1, 8'h3F, 104), 2));
    held.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(2, 8'h3F, 104), 3));
    held.push_back(send_held(CL, OP_WRITE_BACK, q_line, 4));

    // cycles 68 to 69 + n: ReadShared of Q, second ReadOnce of W, the Z lines
    wait_cycle(start + 68);
    reads.push_back(send(FB, OP_READ_SHARED, q_line, 201));
    @(negedge clk);
    second = send(FB, OP_READ_ONCE, w_line, 202);
    for (int i = 2; i < lines.size(); i++) begin
      @(negedge clk);
      reads.push_back(send(FB, OP_READ_SHARED, lines[i], i - 2));
    end

    // the fabric's answer for P, then AWVALID of the held writes at cycle 813
    wait_cycle(answer_at);
    hold_snoops(FB, 1'b0);
    wait_cycle(start + 813);
    foreach (held[i])
      held[i].keep_wait = 1'b0;
    wait_answered(4 + held.size() + reads.size(), LIMIT);

    // A hang ends the run, because its open requests would hold every later
    // wait for its whole bound. The case returns as well, since $finish takes
    // effect only once this process waits.
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end

    // the first read absorbed the WriteBack
    if (!write.absorbed || first.snoops() != 1)
      tb_error($sformatf("%s: %0d snoops of the cluster, and %s %s absorbed", first.describe(), first.snoops(),
                         write.describe(), write.absorbed ? "was" : "was not"));
    if (first.rdata !== write.wdata)
      tb_error($sformatf("%s returned %h..., expected the data of %s", first.describe(), first.rdata >> 384,
                         write.describe()));

    // the absorbed WriteBack ahead of the second read
    if (second.t_done <= write.t_done)
      tb_error($sformatf("%s answered at cycle %0d, not after absorbed %s at cycle %0d, which goes ahead of it",
                         second.describe(), second.t_done - start, write.describe(), write.t_done - start));
    if (second.snoops() != 0)
      tb_error($sformatf("%s: %0d snoops of the cluster, which absorbed %s left absent", second.describe(),
                         second.snoops(), write.describe()));
    if (second.rdata !== write.wdata)
      tb_error($sformatf("%s returned %h..., expected the data of %s", second.describe(), second.rdata >> 384,
                         write.describe()));

    // one memory write of W, from the first read
    wait_idle(2000);
    if ((dram_writes.exists(w_line) ? dram_writes[w_line] : 0) - writes_before != 1 ||
        dram_value(w_line) !== write.wdata)
      tb_error($sformatf("line %h: %0d memory writes, memory %h..., expected one write with the data of %s", w_line,
                         (dram_writes.exists(w_line) ? dram_writes[w_line] : 0) - writes_before,
                         dram_value(w_line) >> 384, write.describe()));
  endtask

  task automatic test_absorbed_overtake_hang();
    absorbed_overtake_hang_case();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // write_overtake_hang: a write behind a request that waits for its snoop
  // ==========================================================================

  // Agent a holds X clean and Q and Z0 to Zn dirty, with n + 3 lines in the
  // general pool, and queues a write of X, two WriteUniques of fresh lines
  // and a WriteBack of Q, all held off AW. The other agent's ReadShared of
  // Q snoops a, which holds the answer until its WriteBack of Q is
  // accepted. The other agent's request for X then waits for a's snoop
  // port, and its reads of the Z lines fill the general pool. The write of
  // X takes a's reserved entry right behind that request and must go ahead
  // of it, so that the fresh writes find the entry. The request is served
  // as if second: it snoops a once, after the write, and a read returns
  // the write's bytes. For a CleanUnique the other agent holds X shared,
  // and for a ReadOnce it held X shared and dropped it silently, so the
  // write snoops it first. A's ReadOnce of X then snoops the other agent
  // only where the request made it present.
  task automatic write_overtake_hang_case(input int agent, input op_t write_op, input op_t request_op,
                                          input int tag);
    localparam int LIMIT = 3000;
    ha_txn       fill [$];
    ha_txn       held [$];
    ha_txn       reads [$];
    ha_txn       write;
    ha_txn       request;
    ha_txn       sharer;
    ha_txn       probe;
    line_t       lines [$];
    line_t       x_line;
    line_t       q_line;
    line_data_t  value;
    logic [31:0] status;
    string       kind_name;
    int          other;
    int          snoops_before;
    int          count;
    bit          other_shares;
    other        = 1 - agent;
    other_shares = request_op == OP_CLEAN_UNIQUE || request_op == OP_READ_ONCE;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // X read shared by a, Q and Z0 to Zn unique dirty in a
    for (int i = 0; i < GENERAL_FREE; i++) begin
      lines.push_back(make_line(i % 4, 8'h40 + 8'(i / 4), tag));
      fill.push_back(send(agent, i == 0 ? OP_READ_SHARED : OP_READ_UNIQUE, lines[i], i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    for (int i = 1; i < lines.size(); i++) begin
      value = rnd_line();
      caches[agent].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end
    x_line = lines[0];
    q_line = lines[1];
    if (other_shares) begin
      sharer = send(other, OP_READ_SHARED, x_line, 0);
      wait_txn(sharer, 2000);
      wait_idle(2000);
      if (request_op == OP_READ_ONCE)
        caches[other].drop(x_line);
    end

    // the write of X and the three writes behind it, held off AW
    caches[agent].drop(x_line);
    write = send_held(agent, write_op, x_line, 1);
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(1, 8'h3F, tag + 10), 2));
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(2, 8'h3F, tag + 10), 3));
    held.push_back(send_held(agent, OP_WRITE_BACK, q_line, 4));

    // ReadShared of Q snoops a first, then the request for X and the Z lines
    snoops_before = agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
    reads.push_back(send(other, OP_READ_SHARED, q_line, 0));
    wait_snoop(agent, snoops_before, 100);
    request = send(other, request_op, x_line, 1);
    for (int i = 2; i < lines.size(); i++) begin
      @(negedge clk);
      reads.push_back(send(other, OP_READ_SHARED, lines[i], i));
    end

    // The write goes right behind the request, the others once the pool is
    // full. Revision B keeps four general entries from the cluster's reads,
    // so the wait for the reads' acceptance is bounded.
    while (!request.accepted)
      @(negedge clk);
    clocks(10);
    write.keep_wait = 1'b0;
    foreach (reads[i])
      for (int count = 0; count < 200 && !reads[i].accepted; count++)
        @(negedge clk);
    clocks(20);
    foreach (held[i])
      held[i].keep_wait = 1'b0;
    wait_answered(2 + held.size() + reads.size(), LIMIT);

    // a hang ends the run, as in absorbed_overtake_hang
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end

    // the write first, the request served as if second
    if (request.t_done <= write.t_done)
      tb_error($sformatf("%s answered at cycle %0d, not after %s at cycle %0d, which goes ahead of it",
                         request.describe(), request.t_done, write.describe(), write.t_done));
    if (write.snoops() != int'(other_shares))
      tb_error($sformatf("%s: %0d snoops of the %s, expected %0d", write.describe(), write.snoops(),
                         agent_name(other), int'(other_shares)));
    case (request_op)
      OP_READ_ONCE: begin
        kind_name = "ReadOnce";
        count     = request.snoops_ro;
      end
      OP_READ_SHARED: begin
        kind_name = "ReadShared";
        count     = request.snoops_rs;
      end
      default: begin
        kind_name = "CleanInvalid";
        count     = request.snoops_ci;
      end
    endcase
    if (request.snoops() != 1 || count != 1)
      tb_error($sformatf("%s: snoops of the %s ReadOnce %0d, ReadShared %0d, CleanInvalid %0d, expected one %s after %s",
                         request.describe(), agent_name(agent), request.snoops_ro, request.snoops_rs,
                         request.snoops_ci, kind_name, write.describe()));
    if (op_reads_data(request_op) && request.rdata !== write.wdata)
      tb_error($sformatf("%s returned %h..., expected the data of %s", request.describe(), request.rdata >> 384,
                         write.describe()));
    wait_idle(2000);

    // the directory as the request left it, seen by a's ReadOnce
    probe = send(agent, OP_READ_ONCE, x_line, 5);
    wait_txn(probe, 2000);
    if (probe.snoops_ro != int'(request_op != OP_READ_ONCE))
      tb_error($sformatf("%s: %0d ReadOnce snoops of the %s, expected %0d after %s", probe.describe(),
                         probe.snoops_ro, agent_name(other), int'(request_op != OP_READ_ONCE),
                         request.describe()));
    wait_idle(2000);
  endtask

  // WriteUnique behind a ReadUnique, a ReadShared and a ReadOnce,
  // WriteLineUnique behind a CleanUnique, WriteNoSnoop behind a ReadUnique,
  // and the fabric's WriteUnique behind the cluster's ReadShared
  task automatic write_overtake_hang_cases();
    write_overtake_hang_case(CL, OP_WRITE_UNIQUE, OP_READ_UNIQUE, 105);
    write_overtake_hang_case(CL, OP_WRITE_UNIQUE, OP_READ_SHARED, 106);
    write_overtake_hang_case(CL, OP_WRITE_LINE_UNIQUE, OP_CLEAN_UNIQUE, 107);
    write_overtake_hang_case(CL, OP_WRITE_NO_SNOOP, OP_READ_UNIQUE, 108);
    write_overtake_hang_case(FB, OP_WRITE_UNIQUE, OP_READ_SHARED, 109);
    write_overtake_hang_case(CL, OP_WRITE_UNIQUE, OP_READ_ONCE, 110);
  endtask

  task automatic test_write_overtake_hang();
    write_overtake_hang_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // two_writes_ahead: two WriteNoSnoops of one line ahead of a held read
  // ==========================================================================

  // AC handshakes of a kind for a line on one port after a given cycle
  function automatic int snoops_after(input int agent, input line_t line, input logic [3:0] kind,
                                      input longint after);
    int count;
    count = 0;
    foreach (snoop_log_line[i])
      if (snoop_log_agent[i] == agent && snoop_log_line[i] == line && snoop_log_kind[i] == kind &&
          snoop_log_cycle[i] > after)
        count++;
    return count;
  endfunction

  // The cluster holds Q dirty. The directory holds X for the cluster alone
  // and neither agent keeps a copy. Cycles count from the AR handshake of
  // the fabric's ReadShared of X, whose snoop of the cluster waits behind
  // the snoop for the fabric's ReadShared of Q at cycle -10. The cluster
  // answers that one 800 cycles after its AC handshake. The cluster's
  // WriteNoSnoops of X at cycles 12 and 13 carry bytes 0 to 7 and 8 to 15.
  // The fabric answers the first CleanInvalid of X at once and the second
  // 1,500 cycles after its AC handshake, or, with late_data, the second
  // write's W beats come 1,500 cycles late. The outcome must be that of a
  // serial order. A write whose bytes the read lacks must snoop the fabric
  // after the read's response, and the fabric's copy must equal memory.
  task automatic two_writes_ahead_case(input bit late_data);
    localparam int LATE  = 1500;
    localparam int LIMIT = 6000;
    ha_txn       txn;
    ha_txn       q_read;
    ha_txn       x_read;
    ha_txn       writes [2];
    line_t       q_line;
    line_t       x_line;
    line_strb_t  strobes [2];
    line_data_t  prior;
    line_data_t  expected;
    line_data_t  memory;
    longint      start;
    string       what;
    int          missing;
    int          after;
    bit          has;
    bit          lacks;
    what = late_data ? "late W beats" : "late snoop answer";
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;
    q_line = make_line(0, 8'hEC, 112 + late_data);
    x_line = make_line(1, 8'hEC, 112 + late_data);

    // Q dirty in the cluster
    make_present(CL, q_line, 1'b1, 1);

    // X UniqueClean in the cluster, passed to the fabric and dropped, then evicted by the fabric
    txn = send(CL, OP_READ_SHARED, x_line, 2);
    wait_txn(txn, 2000);
    wait_idle(2000);
    snoop_answer[CL] = ANSWER_PASS_DROP;
    txn = send(FB, OP_READ_SHARED, x_line, 3);
    wait_txn(txn, 2000);
    wait_idle(2000);
    snoop_answer[CL] = ANSWER_RANDOM;
    txn = send(FB, OP_EVICT, x_line, 4);
    wait_txn(txn, 2000);
    wait_idle(2000);
    if (presence(x_line) != 2'b01 || caches[CL].get(x_line) != ST_I || caches[FB].get(x_line) != ST_I)
      tb_error($sformatf("two_writes_ahead (%s): line %h set up with presence %b and states %0d %0d, expected the cluster alone present and no copy",
                         what, x_line, presence(x_line), caches[CL].get(x_line), caches[FB].get(x_line)));
    prior = dram_value(x_line);

    // the writes, with their fields set before they are queued
    strobes[0] = 64'h0000_0000_0000_00FF;
    strobes[1] = 64'h0000_0000_0000_FF00;
    for (int k = 0; k < 2; k++) begin
      writes[k]        = request(CL, OP_WRITE_NO_SNOOP, x_line, k + 1);
      writes[k].domain = 2'b11;
      writes[k].wstrb  = strobes[k];
    end

    // snoop answers
    u_cl.cr_delays.push_back(800);
    if (!late_data) begin
      u_fb.cr_delays.push_back(0);
      u_fb.cr_delays.push_back(LATE);
    end
    snoop_log_agent.delete();
    snoop_log_line.delete();
    snoop_log_kind.delete();
    snoop_log_cycle.delete();
    snoop_log_on = 1'b1;

    // cycle -10: ReadShared of Q, cycle 0: ReadShared of X
    q_read = send(FB, OP_READ_SHARED, q_line, 5);
    while (!q_read.accepted)
      @(negedge clk);
    wait_cycle(q_read.t_accept + 10);
    x_read = send(FB, OP_READ_SHARED, x_line, 7);
    while (!x_read.accepted)
      @(negedge clk);
    start = x_read.t_accept;
    tb_note($sformatf("ReadShared of Q accepted at cycle %0d", q_read.t_accept - start));

    // cycles 12 and 13: the WriteNoSnoops
    wait_cycle(start + 12);
    issue(writes[0]);
    wait_cycle(start + 13);
    if (late_data)
      writes[1].w_after = start + 13 + LATE;
    issue(writes[1]);
    wait_answered(4, LIMIT);
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end
    wait_idle(3000);
    snoop_log_on = 1'b0;
    u_cl.cr_delays.delete();
    u_fb.cr_delays.delete();
    foreach (snoop_log_line[i])
      tb_note($sformatf("%s snooped (ACSNOOP %b) for line %h at cycle %0d", agent_name(snoop_log_agent[i]),
                        snoop_log_kind[i], snoop_log_line[i], snoop_log_cycle[i] - start));
    tb_note($sformatf("%s answered at cycle %0d, %s at %0d, %s at %0d", x_read.describe(), x_read.t_done - start,
                      writes[0].describe(), writes[0].t_done - start, writes[1].describe(),
                      writes[1].t_done - start));

    // memory holds both writes
    expected = merge_line(merge_line(prior, writes[0].wdata, strobes[0]), writes[1].wdata, strobes[1]);
    memory   = dram_value(x_line);
    if (memory !== expected)
      tb_error($sformatf("two_writes_ahead (%s): memory of line %h holds %h in bytes 15 to 0, expected %h with both writes",
                         what, x_line, memory[127:0], expected[127:0]));

    // the read holds each write's bytes whole or not at all
    missing = 0;
    for (int k = 0; k < 2; k++) begin
      has   = merge_line(x_read.rdata, writes[k].wdata, strobes[k]) === x_read.rdata;
      lacks = merge_line(x_read.rdata, prior, strobes[k]) === x_read.rdata;
      if (!has && !lacks)
        tb_error($sformatf("two_writes_ahead (%s): %s returned bytes of %s mixed with older data", what,
                           x_read.describe(), writes[k].describe()));
      if (!has)
        missing++;
    end
    if (merge_line(x_read.rdata, prior, ~(strobes[0] | strobes[1])) !== x_read.rdata)
      tb_error($sformatf("two_writes_ahead (%s): %s returned bytes that no write carries", what,
                         x_read.describe()));

    // a write missing from the read is serialized after it
    after = snoops_after(FB, x_line, AC_CLEAN_INVALID, x_read.t_done);
    if (after < missing)
      tb_error($sformatf("two_writes_ahead (%s): %s at cycle %0d returned line %h without the bytes of %0d write(s), and %0d CleanInvalid of the fabric came after its response",
                         what, x_read.describe(), x_read.t_done - start, x_line, missing, after));
    if (caches[FB].get(x_line) != ST_I && caches[FB].data[x_line] !== memory)
      tb_error($sformatf("two_writes_ahead (%s): fabric keeps line %h in state %0d with %h in bytes 15 to 0, memory holds %h",
                         what, x_line, caches[FB].get(x_line), caches[FB].data[x_line][127:0], memory[127:0]));
    check_clean_copies($sformatf("two_writes_ahead (%s)", what));

    // A silent drop of the copy keeps a stale one out of later cases.
    caches[FB].drop(x_line);
  endtask

  task automatic two_writes_ahead_cases();
    two_writes_ahead_case(1'b0);
    two_writes_ahead_case(1'b1);
  endtask

  task automatic test_two_writes_ahead();
    two_writes_ahead_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // copyback_behind_two: a WriteBack behind two fabric requests of its line
  // ==========================================================================

  // The cluster holds X and Z0 to Zn dirty and queues a WriteBack of Z0,
  // two WriteUniques of fresh lines and a WriteBack of X, all with their own
  // IDs, whose AWVALID rises 400 cycles later. The fabric's ReadShared of X
  // snoops the cluster, which holds the answer until its WriteBack of X is
  // accepted. The fabric's ReadShared and ReadNoSnoop of Z0 follow, so the
  // WriteBack of Z0 waits behind two requests of its line, and its reads of
  // Z1 to Zn fill the general pool. Every request must complete with the
  // latest data.
  task automatic copyback_behind_two_case();
    localparam int LIMIT = 20000;
    ha_txn       fill [$];
    ha_txn       writes [$];
    ha_txn       others [$];
    line_t       lines [$];
    line_data_t  value;
    logic [31:0] status;
    longint      queued;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // X is lines[0], Z0 to Zn follow, all unique dirty in the cluster
    for (int i = 0; i < GENERAL_FREE - 1; i++) begin
      lines.push_back(make_line(i % 4, 8'hA0 + 8'(i / 4), 115));
      fill.push_back(send(CL, OP_READ_UNIQUE, lines[i], i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[CL].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end

    // four cluster writes held off AW
    writes.push_back(send_held(CL, OP_WRITE_BACK, lines[1], 1));
    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(1, 8'h9F, 116), 2));
    writes.push_back(send_held(CL, OP_WRITE_UNIQUE, make_line(2, 8'h9F, 116), 3));
    writes.push_back(send_held(CL, OP_WRITE_BACK, lines[0], 4));
    queued = cycle;

    // fabric: ReadShared of X and of Z0, ReadNoSnoop of Z0, then Z1 to Zn, one a cycle
    others.push_back(send(FB, OP_READ_SHARED, lines[0], 0));
    @(negedge clk);
    others.push_back(send(FB, OP_READ_SHARED, lines[1], 1));
    @(negedge clk);
    others.push_back(send(FB, OP_READ_NO_SNOOP, lines[1], 2));
    for (int i = 2; i < lines.size(); i++) begin
      @(negedge clk);
      others.push_back(send(FB, OP_READ_SHARED, lines[i], i + 1));
    end

    while (cycle < queued + 400)
      @(negedge clk);
    foreach (writes[i])
      writes[i].keep_wait = 1'b0;
    wait_answered(writes.size() + others.size(), LIMIT);

    // a hang ends the run, as in absorbed_overtake_hang
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end
    wait_idle(3000);
    check_clean_copies("copyback_behind_two");
  endtask

  task automatic test_copyback_behind_two();
    copyback_behind_two_case();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // write_behind_held_snoop: a WriteNoSnoop behind a read whose snoop is held
  // ==========================================================================

  // Agent a holds X and Z1 to Zn dirty, one line per general entry, and
  // queues a WriteNoSnoop of X, two WriteUniques of fresh lines and a
  // WriteBack of X, all held off AW. The other agent's ReadShared of X
  // snoops a, which holds the answer until the WriteBack is accepted. The
  // WriteNoSnoop then reaches the tracker right behind the read, and the
  // other agent's reads of Z1 to Zn fill the general pool before the rest
  // are offered. Every request must complete. The WriteNoSnoop and the
  // WriteBack have no order between them, so the read returns a's data with
  // or without the WriteNoSnoop's bytes. The model leaves X open until the
  // end, where the outcome is checked against the serial orders.
  task automatic write_behind_held_snoop_case(input int agent, input int tag);
    localparam int LIMIT = 5000;
    ha_txn       fill [$];
    ha_txn       held [$];
    ha_txn       reads [$];
    ha_txn       write;
    ha_txn       read;
    line_t       lines [$];
    line_t       x_line;
    line_data_t  value;
    line_data_t  dirty_value;
    line_data_t  with_write;
    line_data_t  memory;
    logic [31:0] status;
    string       what;
    int          other;
    int          snoops_before;
    other = 1 - agent;
    what  = $sformatf("write_behind_held_snoop (%s)", agent_name(agent));
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // X and Z1 to Zn unique dirty in a
    for (int i = 0; i < GENERAL_FREE; i++) begin
      lines.push_back(make_line(i % 4, 8'h80 + 8'(i / 4), tag));
      fill.push_back(send(agent, OP_READ_UNIQUE, lines[i], i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[agent].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end
    x_line      = lines[0];
    dirty_value = caches[agent].data[x_line];

    // the WriteNoSnoop of X and the three writes behind it, held off AW
    write           = request(agent, OP_WRITE_NO_SNOOP, x_line, 1);
    write.domain    = 2'b11;
    write.wstrb     = 64'hFFFF_0000_0000_0000;
    write.keep_wait = 1'b1;
    issue(write);
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(1, 8'h9E, tag + 2), 2));
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(2, 8'h9E, tag + 2), 3));
    held.push_back(send_held(agent, OP_WRITE_BACK, x_line, 4));
    set_uncertain(x_line);

    // ReadShared of X, its snoop of a held for the WriteBack
    snoops_before = agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
    read = send(other, OP_READ_SHARED, x_line, 0);
    wait_snoop(agent, snoops_before, 100);

    // the WriteNoSnoop right behind the read, then the Z reads
    unhold(write);
    for (int count = 0; count < 200 && !write.accepted; count++)
      @(negedge clk);
    clocks(10);
    for (int i = 1; i < lines.size(); i++) begin
      reads.push_back(send(other, OP_READ_SHARED, lines[i], i));
      @(negedge clk);
    end
    foreach (reads[i])
      for (int count = 0; count < 200 && !reads[i].accepted; count++)
        @(negedge clk);
    clocks(20);
    foreach (held[i])
      held[i].keep_wait = 1'b0;
    wait_answered(2 + held.size() + reads.size(), LIMIT);

    // a hang ends the run, as in absorbed_overtake_hang
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end
    wait_idle(3000);

    // X: a's data with or without the WriteNoSnoop's bytes, in read and memory alike
    with_write = merge_line(dirty_value, write.wdata, write.wstrb);
    memory     = dram_value(x_line);
    if (memory !== dirty_value && memory !== with_write)
      tb_error($sformatf("%s: memory of line %h is %h..., neither the WriteBack's data nor that with the WriteNoSnoop's bytes",
                         what, x_line, memory[511:384]));
    if (read.rdata !== dirty_value && read.rdata !== with_write)
      tb_error($sformatf("%s: %s returned %h..., neither the WriteBack's data nor that with the WriteNoSnoop's bytes",
                         what, read.describe(), read.rdata[511:384]));
    else if (read.rdata === with_write && memory !== with_write)
      tb_error($sformatf("%s: %s returned the WriteNoSnoop's bytes, which memory no longer holds", what,
                         read.describe()));
    if (caches[other].get(x_line) != ST_I && caches[other].data[x_line] !== memory)
      tb_error($sformatf("%s: %s keeps line %h with %h..., memory holds %h...", what, agent_name(other), x_line,
                         caches[other].data[x_line][511:384], memory[511:384]));
    resync(x_line);
    check_clean_copies(what);
  endtask

  task automatic write_behind_held_snoop_cases();
    write_behind_held_snoop_case(CL, 117);
    write_behind_held_snoop_case(FB, 118);
  endtask

  task automatic test_write_behind_held_snoop();
    write_behind_held_snoop_cases();
    check_end(1'b1);
  endtask

  task automatic test_write_behind_held_snoop_fabric();
    write_behind_held_snoop_case(FB, 118);
    check_end(1'b1);
  endtask

  // ==========================================================================
  // write_behind_held_eviction: a WriteNoSnoop behind an eviction whose snoop is held
  // ==========================================================================

  // Agent a holds L0 to L7, the eight lines of a fresh set, and Z0 to Zn,
  // one line per general entry, all dirty. The other agent's ReadShared of
  // L8 evicts the line at the bank's round-robin pointer, which sets the
  // pointer to the next way, and that way's line is Y. Agent a then queues
  // a WriteNoSnoop of Y, two WriteUniques of fresh lines and a WriteBack of
  // Y, all held off AW. The other agent's ReadShared of L9 evicts Y, and a
  // holds the eviction's CleanInvalid until the WriteBack is accepted. The
  // WriteNoSnoop then reaches the tracker behind the eviction, and the
  // other agent's reads of the Z lines fill the general pool before the
  // rest are offered. Every request must complete, memory must hold a's
  // data with or without the WriteNoSnoop's bytes, and the directory must
  // no longer hold Y.
  task automatic write_behind_held_eviction_case(input int agent);
    localparam int LIMIT = 5000;
    ha_txn       fill [$];
    ha_txn       held [$];
    ha_txn       reads [$];
    ha_txn       write;
    ha_txn       txn;
    ha_txn       probe;
    line_t       set_lines [$];
    line_t       lines [$];
    line_t       y_line;
    line_data_t  value;
    line_data_t  dirty_value;
    line_data_t  with_write;
    line_data_t  memory;
    logic [31:0] status;
    string       what;
    int          other;
    int          tag;
    int          victim;
    int          snoops_before;
    other = 1 - agent;
    tag   = 130 + 20 * agent;
    what  = $sformatf("write_behind_held_eviction (%s)", agent_name(agent));
    quiet_channels();
    evictions_allowed = 1'b1;
    cfg_gap_pct       = 0;
    cfg_ready_pct     = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // the set must be fresh, so L0 to L7 take ways 0 to 7 in order
    for (int t = 0; t < 10; t++)
      set_lines.push_back(make_line(agent == CL ? 1 : 3, 8'hF2, tag + t));
    foreach (pool[i])
      if (set_key(pool[i]) == set_key(set_lines[0]))
        tb_error($sformatf("%s: line %h is already in the set of line %h", what, pool[i], set_lines[0]));
    for (int t = 0; t < 8; t++)
      make_present(agent, set_lines[t], 1'b1, t);

    // Z0 to Zn unique dirty in a
    for (int i = 0; i < GENERAL_FREE; i++) begin
      lines.push_back(make_line(i % 4, 8'hE4 + 8'(i / 4), tag + 10));
      fill.push_back(send(agent, OP_READ_UNIQUE, lines[i], 20 + i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[agent].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end

    // L8 evicts the line at the pointer, which gives the next victim
    snoop_log_agent.delete();
    snoop_log_line.delete();
    snoop_log_kind.delete();
    snoop_log_cycle.delete();
    snoop_log_on = 1'b1;
    txn = send(other, OP_READ_SHARED, set_lines[8], 1);
    wait_txn(txn, 2000);
    wait_idle(3000);
    snoop_log_on = 1'b0;
    victim = -1;
    foreach (snoop_log_line[i])
      for (int t = 0; t < 8; t++)
        if (snoop_log_agent[i] == agent && snoop_log_line[i] == set_lines[t] &&
            snoop_log_kind[i] == AC_CLEAN_INVALID)
          victim = victim < 0 ? t : 99;
    if (victim < 0 || victim > 7) begin
      tb_error($sformatf("%s: no single eviction snoop of the %s for the set of line %h after %s", what,
                         agent_name(agent), set_lines[0], txn.describe()));
      return;
    end
    y_line      = set_lines[(victim + 1) % 8];
    dirty_value = caches[agent].data[y_line];
    tb_note($sformatf("%s: victim %h in way %0d, Y is %h", what, set_lines[victim], victim, y_line));

    // the WriteNoSnoop of Y and the three writes behind it, held off AW
    write           = request(agent, OP_WRITE_NO_SNOOP, y_line, 1);
    write.domain    = 2'b11;
    write.wstrb     = 64'h0000_0000_FFFF_0000;
    write.keep_wait = 1'b1;
    issue(write);
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(1, 8'h9D, tag + 2), 2));
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(2, 8'h9D, tag + 2), 3));
    held.push_back(send_held(agent, OP_WRITE_BACK, y_line, 4));
    set_uncertain(y_line);

    // L9 evicts Y, and a holds the CleanInvalid for its WriteBack
    snoop_log_on  = 1'b1;
    snoops_before = agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
    reads.push_back(send(other, OP_READ_SHARED, set_lines[9], 2));
    wait_snoop(agent, snoops_before, 200);
    @(negedge clk);
    snoop_log_on = 1'b0;
    if (snoop_log_line.size() == 0 || snoop_log_line[snoop_log_line.size() - 1] != y_line)
      tb_error($sformatf("%s: the eviction for %s did not snoop for line %h", what, reads[0].describe(), y_line));

    // the WriteNoSnoop behind the eviction, then the Z reads
    unhold(write);
    for (int count = 0; count < 200 && !write.accepted; count++)
      @(negedge clk);
    clocks(10);
    foreach (lines[i]) begin
      reads.push_back(send(other, OP_READ_SHARED, lines[i], 10 + i));
      @(negedge clk);
    end
    foreach (reads[i])
      for (int count = 0; count < 200 && !reads[i].accepted; count++)
        @(negedge clk);
    clocks(20);
    foreach (held[i])
      held[i].keep_wait = 1'b0;
    wait_answered(1 + held.size() + reads.size(), LIMIT);

    // a hang ends the run, as in absorbed_overtake_hang
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end
    wait_idle(3000);

    // Y: a's data with or without the WriteNoSnoop's bytes, and no longer in the directory
    with_write = merge_line(dirty_value, write.wdata, write.wstrb);
    memory     = dram_value(y_line);
    if (memory !== dirty_value && memory !== with_write)
      tb_error($sformatf("%s: memory of line %h is %h..., neither the WriteBack's data nor that with the WriteNoSnoop's bytes",
                         what, y_line, memory[511:384]));
    probe = send(other, OP_READ_ONCE, y_line, 3);
    wait_txn(probe, 2000);
    if (probe.snoops() != 0)
      tb_error($sformatf("%s: %s snooped the %s for evicted line %h", what, probe.describe(), agent_name(agent),
                         y_line));
    if (probe.rdata !== memory)
      tb_error($sformatf("%s: %s returned %h..., memory holds %h...", what, probe.describe(), probe.rdata[511:384],
                         memory[511:384]));
    wait_idle(2000);
    resync(y_line);
    check_clean_copies(what);
  endtask

  task automatic write_behind_held_eviction_cases();
    write_behind_held_eviction_case(CL);
    write_behind_held_eviction_case(FB);
  endtask

  task automatic test_write_behind_held_eviction();
    write_behind_held_eviction_cases();
    check_end(1'b1);
  endtask

  task automatic test_write_behind_held_eviction_fabric();
    write_behind_held_eviction_case(FB);
    check_end(1'b1);
  endtask

  // ==========================================================================
  // copyback_past_eviction: a copyback ahead of an eviction whose snoop cannot leave
  // ==========================================================================

  // Agent a holds L0 to L7, the eight lines of a fresh set, and Q and Z0 to
  // Zn, one line per general entry. The other agent's ReadShared of L8
  // evicts the line at the bank's round-robin pointer, and the line in the
  // next way is Y. Agent a queues a copyback of Y (a WriteBack, or an Evict
  // where its lines are clean), two WriteUniques of fresh lines and a
  // WriteBack of Q, all held off AW. The other agent's ReadShared of Q
  // snoops a, which holds the answer until its WriteBack of Q is accepted,
  // and its ReadShared of L9 then evicts Y, whose snoop of a cannot leave
  // while a's snoop port is taken. The copyback of Y is released alone and
  // must complete while the snoop of Q is still held (specification,
  // section 9), and the eviction must not snoop a. The other agent's reads
  // of the Z lines then fill the general pool before the rest are offered,
  // so a copyback that waited for the eviction instead would keep a's
  // reserved entry, and the two WriteUniques would keep the WriteBack of Q
  // off AW for good.
  task automatic copyback_past_eviction_case(input int agent, input op_t op);
    localparam int HOLD  = 300;
    localparam int LIMIT = 5000;
    ha_txn       fill [$];
    ha_txn       held [$];
    ha_txn       reads [$];
    ha_txn       copyback;
    ha_txn       q_read;
    ha_txn       txn;
    ha_txn       probe;
    line_t       set_lines [$];
    line_t       lines [$];
    line_t       y_line;
    line_data_t  value;
    line_data_t  y_value;
    line_data_t  memory;
    logic [31:0] status;
    string       what;
    int          other;
    int          tag;
    int          victim;
    int          snoops_before;
    int          count;
    bit          clean;
    other = 1 - agent;
    clean = op == OP_EVICT;
    tag   = 180 + 20 * agent;
    what  = $sformatf("copyback_past_eviction (%s %s)", agent_name(agent), clean ? "Evict" : "WriteBack");
    quiet_channels();
    evictions_allowed = 1'b1;
    cfg_gap_pct       = 0;
    cfg_ready_pct     = 100;

    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[23:16]) != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h: %0d free general entries, the bench is built for %0d tracker entries (%0d general)",
                         status, status[23:16], TRACKER_ENTRIES, GENERAL_FREE));

    // fresh set, L0 to L7 in ways 0 to 7
    for (int t = 0; t < 10; t++)
      set_lines.push_back(make_line(agent == CL ? 2 : 0, 8'hF3, tag + t));
    foreach (pool[i])
      if (set_key(pool[i]) == set_key(set_lines[0]))
        tb_error($sformatf("%s: line %h is already in the set of line %h", what, pool[i], set_lines[0]));
    for (int t = 0; t < 8; t++)
      make_present(agent, set_lines[t], !clean, t);

    // Q and Z lines dirty in a
    for (int i = 0; i <= GENERAL_FREE; i++) begin
      lines.push_back(make_line(i % 4, 8'h0C + 8'(i / 4), tag + 10));
      fill.push_back(send(agent, OP_READ_UNIQUE, lines[i], 20 + i));
    end
    foreach (fill[i])
      wait_txn(fill[i], 4000);
    wait_idle(4000);
    foreach (lines[i]) begin
      value = rnd_line();
      caches[agent].set(lines[i], ST_UD, value);
      store(lines[i], value);
    end

    // L8 evicts the way at the pointer
    snoop_log_agent.delete();
    snoop_log_line.delete();
    snoop_log_kind.delete();
    snoop_log_cycle.delete();
    snoop_log_on = 1'b1;
    txn = send(other, OP_READ_SHARED, set_lines[8], 1);
    wait_txn(txn, 2000);
    wait_idle(3000);
    snoop_log_on = 1'b0;
    victim = -1;
    foreach (snoop_log_line[i])
      for (int t = 0; t < 8; t++)
        if (snoop_log_agent[i] == agent && snoop_log_line[i] == set_lines[t] &&
            snoop_log_kind[i] == AC_CLEAN_INVALID)
          victim = victim < 0 ? t : 99;
    if (victim < 0 || victim > 7) begin
      tb_error($sformatf("%s: no single eviction snoop of the %s for the set of line %h after %s", what,
                         agent_name(agent), set_lines[0], txn.describe()));
      return;
    end
    y_line  = set_lines[(victim + 1) % 8];
    y_value = caches[agent].data[y_line];
    tb_note($sformatf("%s: victim %h in way %0d, Y is %h", what, set_lines[victim], victim, y_line));
    clear_counters();

    // writes of a, held off AW
    copyback = send_held(agent, op, y_line, 1);
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(1, 8'h1A, tag + 2), 2));
    held.push_back(send_held(agent, OP_WRITE_UNIQUE, make_line(2, 8'h1A, tag + 2), 3));
    held.push_back(send_held(agent, OP_WRITE_BACK, lines[0], 4));

    // snoop of Q, then eviction of Y
    snoop_log_agent.delete();
    snoop_log_line.delete();
    snoop_log_kind.delete();
    snoop_log_cycle.delete();
    snoop_log_on  = 1'b1;
    snoops_before = agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
    q_read        = send(other, OP_READ_SHARED, lines[0], 2);
    wait_snoop(agent, snoops_before, 200);
    reads.push_back(send(other, OP_READ_SHARED, set_lines[9], 3));
    wait_txn(reads[0], 2000);
    clocks(10);
    reg_expect(REG_EVICTIONS, 32'd1, {what, ": EVICTIONS after the ReadShared of L9"});

    // copyback of Y alone
    unhold(copyback);
    count = 0;
    while (!copyback.done && count < HOLD) begin
      @(negedge clk);
      count++;
    end
    if (!copyback.done)
      tb_error($sformatf("%s: %s not answered %0d cycles after its release, though the eviction's snoop of the %s waits for the port that the snoop of line %h holds",
                         what, copyback.describe(), HOLD, agent_name(agent), lines[0]));
    else if (q_read.done)
      tb_error($sformatf("%s: %s already answered when %s completed, so the snoop of line %h was not held",
                         what, q_read.describe(), copyback.describe(), lines[0]));

    // Z reads fill the general pool
    for (int i = 1; i < lines.size(); i++) begin
      reads.push_back(send(other, OP_READ_SHARED, lines[i], 10 + i));
      @(negedge clk);
    end
    foreach (reads[i])
      for (int n = 0; n < 200 && !reads[i].accepted; n++)
        @(negedge clk);
    clocks(20);
    foreach (held[i])
      held[i].keep_wait = 1'b0;
    wait_answered(2 + held.size() + reads.size(), LIMIT);

    // a hang ends the run
    if (pending_total() != 0) begin
      finish_bench();
      return;
    end
    wait_idle(3000);
    snoop_log_on = 1'b0;

    // no snoop of a for Y
    foreach (snoop_log_line[i])
      if (snoop_log_agent[i] == agent && snoop_log_line[i] == y_line)
        tb_error($sformatf("%s: %s snooped (ACSNOOP %b) for line %h at cycle %0d, after %s went ahead of its eviction",
                           what, agent_name(agent), snoop_log_kind[i], y_line, snoop_log_cycle[i],
                           copyback.describe()));

    // Y in memory, not in the directory
    memory = dram_value(y_line);
    if (memory !== y_value)
      tb_error($sformatf("%s: memory of line %h is %h..., the %s's copy was %h...", what, y_line,
                         memory[511:384], agent_name(agent), y_value[511:384]));
    probe = send(other, OP_READ_ONCE, y_line, 5);
    wait_txn(probe, 2000);
    if (probe.snoops() != 0)
      tb_error($sformatf("%s: %s snooped the %s for evicted line %h", what, probe.describe(), agent_name(agent),
                         y_line));
    if (probe.rdata !== y_value)
      tb_error($sformatf("%s: %s returned %h..., the %s's copy was %h...", what, probe.describe(),
                         probe.rdata[511:384], agent_name(agent), y_value[511:384]));
    wait_idle(2000);
    check_clean_copies(what);
  endtask

  task automatic copyback_past_eviction_cases();
    copyback_past_eviction_case(CL, OP_WRITE_BACK);
    copyback_past_eviction_case(FB, OP_EVICT);
  endtask

  task automatic test_copyback_past_eviction();
    copyback_past_eviction_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // overtake_general: a copyback in each general entry goes ahead of a read
  // ==========================================================================

  // Agent a's WriteUnique of P waits for a snoop of the other agent that
  // the other agent holds, and keeps a's reserved entry, so a's copyback
  // takes a general entry. For entry e the other agent's ReadOnce of Q
  // snoops a, which holds the answer, and its ReadShared of Z then waits for
  // a's snoop port. Held reads leave entry e the lowest free one, and a's
  // copyback of Z arrives there, right behind the ReadShared. The copyback
  // must complete while the snoop of Q is still held (specification,
  // section 8). After a WriteBack or an Evict the ReadShared must not snoop
  // a. Each entry is taken by a copyback of either agent, and the copyback
  // type changes from step to step.
  task automatic overtake_general_cases();
    localparam int HOLD = 300;
    ha_txn       held [$];
    ha_txn       copyback;
    ha_txn       reserve;
    ha_txn       q_read;
    ha_txn       z_read;
    line_t       p_line;
    line_t       q_line;
    line_t       z_line;
    op_t         op;
    logic [31:0] status;
    int          entry;
    int          agent;
    int          other;
    int          busy;
    int          count;
    int          snoops_before;
    bit          ahead;
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    for (int step = 0; step < 2 * GENERAL_FREE; step++) begin
      entry = step / 2;
      agent = step % 2;
      other = 1 - agent;
      case (step % 3)
        0:       op = OP_WRITE_BACK;
        1:       op = OP_WRITE_CLEAN;
        default: op = OP_EVICT;
      endcase
      q_line = make_line(step % 4, 8'h24 + 8'(3 * (step / 16)), 40 + step);
      z_line = make_line(step % 4, 8'h25 + 8'(3 * (step / 16)), 40 + step);
      p_line = make_line(step % 4, 8'h26 + 8'(3 * (step / 16)), 40 + step);
      make_present(other, p_line, 1'b0, 1);
      make_present(agent, q_line, 1'b0, 1);
      make_present(agent, z_line, op != OP_EVICT, 2);

      // a's reserved entry
      hold_snoops(other, 1'b1);
      snoops_before = other == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
      reserve       = send(agent, OP_WRITE_UNIQUE, p_line, 4);
      wait_snoop(other, snoops_before, 500);

      // Q and Z take entries 0 and 1, or 2 and 3 behind two held reads. The
      // two are on different ports, because acknowledges leave in order, and
      // one after the other, because the intake orders the ports freely.
      held.delete();
      for (int i = 0; i < (entry < 2 ? 2 : 0); i++) begin
        held.push_back(send(i == 0 ? agent : other, OP_READ_ONCE, make_line(i, 8'hC8, 70 + other), 200 + i));
        held[i].hold_ack = 1'b1;
        wait_txn(held[i], 2000);
      end
      hold_snoops(agent, 1'b1);
      snoops_before = agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
      q_read        = send(other, OP_READ_ONCE, q_line, 1);
      wait_snoop(agent, snoops_before, 500);
      z_read = send(other, OP_READ_SHARED, z_line, 2);
      while (!z_read.accepted)
        @(negedge clk);
      clocks(20);

      // entry e made the lowest free one
      if (entry < 2) begin
        @(negedge clk);
        held[entry].hold_ack = 1'b0;
        clocks(10);
      end else begin
        // fabric reads, which every revision admits down to the last entry
        for (int i = 2; i < entry; i++) begin
          held.push_back(send(FB, OP_READ_ONCE, make_line(i % 4, 8'hC8 + i / 4, 70 + other), 200 + i));
          held[held.size() - 1].hold_ack = 1'b1;
          wait_txn(held[held.size() - 1], 2000);
        end
      end
      busy = entry < 2 ? 3 : entry;
      reg_read(REG_TRACKER_STATUS, status);
      if (int'(status[23:16]) != GENERAL_FREE - busy || int'(status[7:0]) != busy + 1)
        tb_error($sformatf("TRACKER_STATUS %h before the copyback for entry %0d, expected %0d general entries and one reserved entry in use",
                           status, entry, busy));

      // the copyback, with the snoop of Q still held
      copyback = send(agent, op, z_line, 3);
      count    = 0;
      while (!copyback.done && count < HOLD) begin
        @(negedge clk);
        count++;
      end
      ahead = copyback.done;
      if (!ahead)
        tb_error($sformatf("%s (entry %0d) not answered %0d cycles after it was sent with the snoop of line %h held, though it waits right behind %s, whose snoop of the %s cannot issue",
                           copyback.describe(), entry, HOLD, q_line, z_read.describe(), agent_name(agent)));
      hold_snoops(agent, 1'b0);
      wait_txn(q_read, 2000);
      wait_txn(z_read, 2000);
      wait_txn(copyback, 2000);
      if (ahead && op != OP_WRITE_CLEAN && z_read.snoops() != 0)
        tb_error($sformatf("%s snooped the %s after %s went ahead of it", z_read.describe(), agent_name(agent),
                           copyback.describe()));
      if (ahead && z_read.done && z_read.t_done < copyback.t_done)
        tb_error($sformatf("%s answered at cycle %0d, before %s at cycle %0d, which went ahead of it",
                           z_read.describe(), z_read.t_done, copyback.describe(), copyback.t_done));
      @(negedge clk);
      hold_snoops(other, 1'b0);
      foreach (held[i])
        held[i].hold_ack = 1'b0;
      wait_txn(reserve, 2000);
      wait_idle(2000);
    end
  endtask

  task automatic test_overtake_general();
    overtake_general_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // latency: read miss to memory request, then writes beside held evictions
  // ==========================================================================

  task automatic test_latency();
    ha_txn  txn;
    op_t    op;
    longint delay;
    int     count;
    quiet_channels();
    for (int i = 0; i < 12; i++) begin
      op = i < 8 ? OP_READ_SHARED : (i < 10 ? OP_READ_ONCE : OP_READ_UNIQUE);
      mc_req_rise = -1;
      txn = send(i % 2, op, make_line(i % 4, 8'h60 + i, 3), i);
      count = 0;
      while ((!txn.accepted || mc_req_rise < 0) && count < 100) begin
        @(negedge clk);
        count++;
      end
      delay = mc_req_rise - txn.t_accept;
      $display("[%0t] %s: memory request %0d cycles after the AR handshake", $time, txn.describe(), delay);
      if (mc_req_rise < 0 || delay != 6)
        tb_error($sformatf("%s: memory request %0d cycles after the AR handshake, expected 6", txn.describe(),
                           delay));
      wait_txn(txn, 1000);
      wait_idle(1000);
    end
    eviction_entry_writes();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // csr_slverr: registers, counters, unsupported requests and the interrupt
  // ==========================================================================

  task automatic expect_irq(input logic value, input string what);
    repeat (6) @(posedge cfg_clk);
    if (irq !== value)
      tb_error($sformatf("irq is %b, expected %b, %s", irq, value, what));
  endtask

  // three writes in a row, and three reads, while B or R is held
  task automatic register_bursts();
    logic [11:0] addr [3];
    logic [31:0] data [3];
    logic [31:0] expect_data [3];
    logic [31:0] status;
    for (int w_first = 0; w_first < 2; w_first++) begin
      addr = '{REG_IRQ_ENABLE, REG_HA_ID, REG_IRQ_ENABLE};
      data = '{32'h1, 32'h7, w_first ? 32'h2 : 32'h4};
      cfg_burst(1'b1, addr, data, w_first[0]);
      reg_expect(REG_IRQ_ENABLE, data[2], "IRQ_ENABLE after three writes in a row");
      addr = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, 12'h018};
      data = '{32'h3, w_first ? 32'h5 : 32'h6, 32'h7};
      cfg_burst(1'b1, addr, data, w_first[0]);
      reg_expect(REG_IRQ_ENABLE, data[1], "IRQ_ENABLE after three writes in a row");
    end
    reg_read(REG_TRACKER_STATUS, status);
    addr        = '{REG_HA_ID, REG_IRQ_ENABLE, REG_TRACKER_STATUS};
    expect_data = '{32'h5246_4841, 32'h5, status};
    cfg_burst(1'b0, addr, expect_data, 1'b0);
    for (int i = 0; i < 3; i++)
      if (burst_result[i] !== expect_data[i])
        tb_error($sformatf("register read %0d of a burst at %h: %h, expected %h", i, addr[i], burst_result[i],
                           expect_data[i]));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // A snoop response with Error, then the request's memory write, with k
  // entries of the general pool busy.
  task automatic entry_sweep_errors();
    ha_txn held [$];
    ha_txn reserve;
    ha_txn txn;
    line_t line;
    for (int k = 0; k < 18; k++) begin
      for (int kind = 0; kind < 2; kind++) begin
        line = make_line(k % 4, 8'h1C + k / 4, 2 + kind);
        make_present(CL, line, 1'b1, 1);
        hold_reserve(FB, reserve);
        hold_entries(CL, k, held);
        snoop_answer[CL]   = ANSWER_PASS;
        u_cl.cr_error_next = 1'b1;
        txn = send(FB, kind == 0 ? OP_WRITE_UNIQUE : OP_READ_SHARED, line, 9);
        wait_txn(txn, 2000);
        snoop_answer[CL] = ANSWER_RANDOM;
        if (!txn.snoop_error)
          tb_error($sformatf("%s: snoop with Error not attributed to the request", txn.describe()));
        release_entries(held);
        release_reserve(reserve);
        wait_idle(3000);
      end
    end
    reg_write(REG_IRQ_STATUS, 32'h7);
  endtask

  task automatic test_csr_slverr();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] unmapped [8];
    ha_txn       txn;
    int          free;
    random_channels();

    // identity, enables, status
    reg_expect(REG_HA_ID, 32'h5246_4841, "HA_ID");
    reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    reg_expect(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_irq(1'b0, "with nothing pending");
    reg_read(REG_TRACKER_STATUS, status);
    free = int'(status[23:16]);
    if (status[7:0] != 0 || free != GENERAL_FREE)
      tb_error($sformatf("TRACKER_STATUS %h when idle", status));
    reg_expect(REG_PARITY_STATUS, 32'd0, "offset 0x014 in revision A");
    for (int b = 0; b < 4; b++)
      reg_expect(REG_PARITY_COUNT0 + 4 * b, 32'd0, "PARITY_COUNT");

    // unmapped offsets read 0 and ignore writes
    unmapped = '{12'h018, 12'h01C, 12'h030, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF, resp);
      if (resp != RESP_OKAY)
        tb_error($sformatf("write of unmapped offset %h answered %b", unmapped[i], resp));
      reg_expect(unmapped[i], 32'd0, "unmapped offset");
    end

    // byte 0 strobe and the ignored address bits
    reg_write(REG_IRQ_ENABLE, 32'h7);
    cfg_write_strb = 4'hE;
    reg_write(REG_IRQ_ENABLE, 32'h0);
    cfg_write_strb = 4'hF;
    reg_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE after a write without byte 0");
    reg_write(REG_IRQ_ENABLE | 12'h3, 32'h1);
    reg_expect(REG_IRQ_ENABLE | 12'h2, 32'h1, "IRQ_ENABLE through address bits 1:0");
    reg_expect(REG_HA_ID | 12'h1, 32'h5246_4841, "HA_ID through address bits 1:0");
    reg_write(REG_HA_ID, 32'h0);
    reg_expect(REG_HA_ID, 32'h5246_4841, "HA_ID after a write");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_HA_CTRL, 32'd0, "HA_CTRL");

    // event counters from a clear
    clear_counters();
    clocks(8);
    for (int i = 0; i < 8; i++)
      reg_expect(REG_CL_READS + 4 * i, 32'd0, "counter after HA_CTRL clear");
    make_present(CL, make_line(0, 8'h11, 1), 1'b1, 1);
    make_present(CL, make_line(1, 8'h11, 1), 1'b0, 2);
    txn = send(FB, OP_READ_SHARED, make_line(0, 8'h11, 1), 3);
    wait_txn(txn, 2000);
    txn = send(FB, OP_WRITE_UNIQUE, make_line(1, 8'h11, 1), 4);
    wait_txn(txn, 2000);
    txn = send(CL, OP_WRITE_UNIQUE, make_line(2, 8'h11, 1), 5);
    wait_txn(txn, 2000);
    txn = send(FB, OP_READ_ONCE, make_line(3, 8'h11, 1), 6);
    wait_txn(txn, 2000);
    wait_idle(3000);
    check_counters(1'b1);

    // unsupported requests: SLVERR with every beat, status bit per port
    for (int kind = 0; kind < 10; kind++) begin
      for (int agent = 0; agent < 2; agent++) begin
        for (int is_write = 0; is_write < 2; is_write++) begin
          reg_write(REG_IRQ_ENABLE, kind % 2 == 0 ? 32'h3 : 32'h0);
          txn       = request(agent, is_write ? OP_WRITE_UNIQUE : OP_READ_SHARED,
                              make_line(kind % 4, 8'h12 + kind, 1 + agent), 8 + kind);
          txn.op    = is_write ? OP_BAD_WRITE : OP_BAD_READ;
          txn.bad   = 1'b1;
          case (kind)
            0: txn.len = 8'd0;
            1: txn.len = 8'd1;
            2: txn.len = 8'd7;
            3: txn.size = 3'd3;
            4: txn.burst = 2'b00;
            5: txn.bar = 2'b01;
            6: txn.snoop = is_write ? 4'b0101 : 4'b1000;
            7: txn.addr[5:0] = 6'h10;
            8: begin
              txn.burst     = 2'b10;
              txn.addr[3:0] = 4'h8;
            end
            default: begin
              txn.len  = 8'd15;
              txn.snoop = is_write ? 4'b0000 : 4'b1101;
            end
          endcase
          if (is_write && kind == 8)
            txn.addr[5:0] = 6'h20;
          issue(txn);
          wait_txn(txn, 3000);
          wait_idle(3000);
          reg_read(REG_IRQ_STATUS, status);
          if (status[2:0] != (agent == CL ? 3'b001 : 3'b010))
            tb_error($sformatf("IRQ_STATUS %h after an unsupported %s request of the %s", status,
                               is_write ? "write" : "read", agent_name(agent)));
          expect_irq(kind % 2 == 0, "after an unsupported request");
          reg_write(REG_IRQ_STATUS, agent == CL ? 32'h1 : 32'h2);
          reg_expect(REG_IRQ_STATUS, 32'd0, "IRQ_STATUS after W1C");
          expect_irq(1'b0, "after W1C");
        end
      end
    end

    // a snoop response with Error: SLVERR for the request, data still used
    reg_write(REG_IRQ_ENABLE, 32'h3);
    for (int round = 0; round < 2; round++) begin
      line_t line;
      line = make_line(round, 8'h13, 1);
      make_present(CL, line, 1'b1, 1);
      u_cl.cr_error_next = 1'b1;
      txn = send(FB, round == 0 ? OP_READ_SHARED : OP_WRITE_UNIQUE, line, 9);
      wait_txn(txn, 2000);
      wait_idle(2000);
      if (!txn.snoop_error)
        tb_error("snoop with Error not attributed to the request");
      reg_read(REG_IRQ_STATUS, status);
      if (status[2:0] != 3'b010)
        tb_error($sformatf("IRQ_STATUS %h after a snoop response with Error for a fabric request", status));
      expect_irq(1'b1, "after a snoop response with Error");
      reg_write(REG_IRQ_STATUS, 32'h7);
      expect_irq(1'b0, "after W1C");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    entry_sweep_errors();
    register_bursts();
    mem_reset_dirty_cases();
    mem_reset_entry_sweep();
    mem_reset_after_snoop();
    mem_reset_drain_cases();
    awdomain_copyback_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // awdomain_copyback: WriteBack, WriteClean and Evict outside the shareable domains
  // ==========================================================================

  function automatic string copyback_name(input logic [2:0] code);
    case (code)
      3'b010:  return "WriteClean";
      3'b011:  return "WriteBack";
      default: return "Evict";
    endcase
  endfunction

  function automatic int w_beats_taken(input int agent);
    return agent == CL ? u_cl.w_accepted : u_fb.w_accepted;
  endfunction

  function automatic int snoops_taken(input int agent);
    return agent == CL ? u_cl.ac_accepted : u_fb.ac_accepted;
  endfunction

  // A copyback code with a domain that makes the write unsupported. It
  // carries four W beats with all strobes, the Evict too, as an unsupported
  // write takes AWLEN + 1 beats.
  function automatic ha_txn unsupported_copyback(input int agent, input logic [2:0] code, input logic [1:0] domain,
                                                input line_t line, input int id);
    ha_txn txn;
    txn        = request(agent, OP_WRITE_NO_SNOOP, line, id);
    txn.op     = OP_BAD_WRITE;
    txn.bad    = 1'b1;
    txn.snoop  = {1'b0, code};
    txn.domain = domain;
    issue(txn);
    return txn;
  endfunction

  // Line X is absent from the directory, never read or read only with
  // ReadNoSnoop. The write answers SLVERR after its four W beats, sets the
  // port's IRQ_STATUS bit and changes neither memory nor the directory, so
  // the other agent's read of X snoops nobody and gets memory's data. After
  // an Evict the port's next write must still get its own W beats.
  task automatic unsupported_copyback_case(input int agent, input logic [2:0] code, input logic [1:0] domain,
                                           input line_t line, input bit read_first);
    ha_txn       txn;
    ha_txn       read;
    ha_txn       next;
    line_t       next_line;
    line_data_t  old_value;
    line_data_t  stored;
    logic [31:0] status;
    string       what;
    int          other;
    int          writes_before;
    int          beats_before;
    int          snoops_before;
    int          beats;
    other = 1 - agent;
    what  = $sformatf("%s %s (AWSNOOP %b) with AWDOMAIN %b of line %h", agent_name(agent), copyback_name(code),
                      code, domain, line);
    if (read_first) begin
      read = send(agent, OP_READ_NO_SNOOP, line, 4);
      wait_txn(read, 2000);
      wait_idle(2000);
    end
    old_value     = dram_value(line);
    writes_before = dram_writes.exists(line) ? dram_writes[line] : 0;
    reg_write(REG_IRQ_STATUS, 32'h7);

    // the write and its response
    beats_before = w_beats_taken(agent);
    txn = unsupported_copyback(agent, code, domain, line, 5);
    wait_txn(txn, 2000);
    beats = w_beats_taken(agent) - beats_before;
    if (txn.done && txn.rresp[1:0] != RESP_SLVERR)
      tb_error($sformatf("%s: BRESP %b, expected SLVERR", what, txn.rresp[1:0]));
    if (txn.done && beats != 4)
      tb_error($sformatf("%s: B after %0d of its 4 W beats", what, beats));

    // the port's next write after an Evict gets its own W beats
    if (code == 3'b100) begin
      next_line = make_line(3, line_set(line), 82);
      next      = send(agent, OP_WRITE_NO_SNOOP, next_line, 7);
      wait_txn(next, 2000);
    end
    wait_idle(2000);
    if (code == 3'b100) begin
      stored = dram_value(next_line);
      if (stored !== next.wdata)
        tb_error($sformatf("%s: the next write, %s, left %h... in memory, expected its own W data %h...", what,
                           next.describe(), stored[511:384], next.wdata[511:384]));
    end
    reg_read(REG_IRQ_STATUS, status);
    if (status[2:0] != 3'b001 << agent)
      tb_error($sformatf("%s: IRQ_STATUS %h, expected bit %0d alone", what, status, agent));
    reg_write(REG_IRQ_STATUS, 32'h7);
    if (dram_value(line) !== old_value || (dram_writes.exists(line) ? dram_writes[line] : 0) != writes_before)
      tb_error($sformatf("%s: memory written", what));

    // directory unchanged
    snoops_before = snoops_taken(agent);
    read = send(other, OP_READ_SHARED, line, 6);
    wait_txn(read, 2000);
    if (snoops_taken(agent) != snoops_before)
      tb_error($sformatf("%s: the %s's ReadShared of the line snooped the %s", what, agent_name(other),
                         agent_name(agent)));
    if (read.done && read.rdata !== old_value)
      tb_error($sformatf("%s: the %s's ReadShared of the line returned %h..., expected memory's %h...", what,
                         agent_name(other), read.rdata[511:384], old_value[511:384]));
    wait_idle(2000);
  endtask

  // WriteBack, WriteClean and Evict in the shareable domains, as before
  task automatic shareable_copybacks(input int agent);
    ha_txn txn;
    ha_txn read;
    line_t line;
    op_t   op;
    for (int domain = 1; domain <= 2; domain++) begin
      for (int kind = 0; kind < 3; kind++) begin
        op   = kind == 0 ? OP_WRITE_BACK : (kind == 1 ? OP_WRITE_CLEAN : OP_EVICT);
        line = make_line(kind, 8'hC4 + 8'(2 * domain + agent), 81);
        make_present(agent, line, op != OP_EVICT, 1);
        txn        = send_held(agent, op, line, 5);
        txn.domain = 2'(domain);
        unhold(txn);
        wait_txn(txn, 2000);
        if (txn.done && txn.rresp[1:0] != RESP_OKAY)
          tb_error($sformatf("%s with AWDOMAIN %b: BRESP %b, expected OKAY", txn.describe(), txn.domain,
                             txn.rresp[1:0]));
        wait_idle(2000);
        read = send(1 - agent, OP_READ_SHARED, line, 6);
        wait_txn(read, 2000);
        wait_idle(2000);
      end
    end
  endtask

  task automatic awdomain_copyback_cases();
    logic [2:0] codes [3];
    codes = '{3'b011, 3'b010, 3'b100};
    quiet_channels();
    cfg_gap_pct   = 0;
    cfg_ready_pct = 100;

    // system domain and the shareable domains on each port
    for (int agent = CL; agent <= FB; agent++) begin
      for (int c = 0; c < 3; c++)
        unsupported_copyback_case(agent, codes[c], 2'b11, make_line(c, 8'hC0 + 8'(agent), 81), c != 1);
      shareable_copybacks(agent);
    end

    // non-shareable domain, each code on both ports in turn
    for (int c = 0; c < 3; c++)
      for (int agent = CL; agent <= FB; agent++)
        unsupported_copyback_case(agent, codes[c], 2'b00, make_line(c, 8'hC2 + 8'(agent), 81), c == 1);
  endtask

  task automatic test_awdomain_copyback();
    awdomain_copyback_cases();
    check_end(1'b1);
  endtask

  // ==========================================================================
  // Writes offered while eviction entries are busy
  // ==========================================================================

  // Three evictions wait for a cluster snoop response that the cluster
  // holds, and a fabric write is offered before each of them and once after.
  // The free eviction entry next in line sees every request that passes, so
  // each of the four meets a write. A fourth eviction then writes a dirty
  // fabric victim back to memory while the cluster still holds.
  task automatic eviction_entry_writes();
    ha_txn       reads [$];
    ha_txn       write;
    ha_txn       read;
    logic [31:0] status;
    int          snoops_before;
    int          writes_before;
    int          count;
    evictions_allowed = 1'b1;
    for (int bank = 0; bank < 3; bank++)
      for (int t = 1; t <= 8; t++)
        make_present(CL, make_line(bank, 8'h70 + bank, t), t % 2 == 0, t);
    for (int t = 1; t <= 8; t++)
      make_present(FB, make_line(3, 8'h73, t), 1'b1, t);
    wait_idle(3000);

    // one write with each count of waiting evictions
    u_cl.cr_hold = 1'b1;
    for (int step = 0; step < 4; step++) begin
      if (step > 0) begin
        reads.push_back(send(FB, OP_READ_SHARED, make_line(step - 1, 8'h6F + step, 9), 56 + step));
        wait_txn(reads[step-1], 2000);
        clocks(20);
      end
      reg_read(REG_TRACKER_STATUS, status);
      if (int'(status[7:0]) != step)
        tb_error($sformatf("TRACKER_STATUS %h with %0d evictions waiting", status, step));
      write = send(FB, OP_WRITE_NO_SNOOP, make_line(step, 8'h78, 5), 60 + step);
      wait_txn(write, 2000);
      clocks(20);
    end

    // the dirty victim goes to memory before the cluster answers
    snoop_answer[FB] = ANSWER_PASS;
    snoops_before    = u_fb.ac_accepted;
    writes_before    = u_mem.write_count;
    read             = send(CL, OP_READ_SHARED, make_line(3, 8'h73, 9), 59);
    wait_txn(read, 2000);
    count = 0;
    while ((u_fb.ac_accepted == snoops_before || u_mem.write_count == writes_before) && count < 500) begin
      @(negedge clk);
      count++;
    end
    if (u_fb.ac_accepted == snoops_before)
      tb_error("no eviction snoop of the fabric while three evictions wait for a held cluster snoop response");
    else if (u_mem.write_count == writes_before)
      tb_error("dirty fabric victim not written to memory while three evictions wait");
    clocks(50);
    reg_read(REG_TRACKER_STATUS, status);
    if (int'(status[7:0]) != 3)
      tb_error($sformatf("TRACKER_STATUS %h after the fourth eviction, expected the three held ones", status));
    u_cl.cr_hold     = 1'b0;
    snoop_answer[FB] = ANSWER_RANDOM;
    wait_idle(5000);
  endtask
