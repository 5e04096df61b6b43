// ============================================================================
// ha_ref_model.sv  Reference model and scoreboard of the home agent
// ============================================================================

`timescale 1ns/1ps

package ha_ref_model;

  import ha_tb_pkg::*;

  // One record per snoop seen on an AC channel.
  class ha_snoop_rec;
    int          agent;
    line_t       line;
    logic [43:0] addr;
    logic [3:0]  kind;
    ha_txn       owner;
    bit          eviction;
    bit          extra;
    function new();
      agent    = 0;
      line     = '0;
      addr     = '0;
      kind     = '0;
      owner    = null;
      eviction = 1'b0;
      extra    = 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // State
  // ==========================================================================

  // latest value of each line, whoever holds it
  line_data_t  golden [line_t];
  bit          uncertain [line_t];

  // directory: presence bit 0 cluster, bit 1 fabric, and the unique bit
  logic [1:0]  dir_present [line_t];
  bit          dir_unique [line_t];

  // sets with a way that failed parity, key {set, bank}
  bit          tainted [int];

  // requests queued or outstanding, until their RACK or WACK
  ha_txn       pending [$];

  int          expect_mem_reads [line_t];
  int          expect_mem_writes [line_t];
  bit          reads_loose [line_t];
  bit          writes_loose [line_t];
  bit          mem_reads_exact;

  // partial-strobe writes still to be matched by a memory write
  ha_txn       partial_writes [$];
  int          partial_matched;
  bit          evictions_allowed;
  int          eviction_snoops;
  int          snoop_count;
  int          completed;
  int          aborted;
  bit          may_fail_all;

  // writes whose snoop of the agent of a request they overtook was taken
  ha_txn       overtake_snooped [$];

  function automatic void init();
    golden.delete();
    uncertain.delete();
    dir_present.delete();
    dir_unique.delete();
    tainted.delete();
    pending.delete();
    expect_mem_reads.delete();
    expect_mem_writes.delete();
    reads_loose.delete();
    writes_loose.delete();
    partial_writes.delete();
    overtake_snooped.delete();
    partial_matched   = 0;
    mem_reads_exact   = 1'b1;
    evictions_allowed = 1'b0;
    eviction_snoops   = 0;
    snoop_count       = 0;
    completed         = 0;
    aborted           = 0;
    may_fail_all      = 1'b0;
  endfunction

  // core reset: the directory is cleared and the agents are invalidated
  function automatic void core_reset();
    dir_present.delete();
    dir_unique.delete();
    tainted.delete();
    pending.delete();
    overtake_snooped.delete();
  endfunction

  function automatic line_data_t golden_of(input line_t line);
    if (golden.exists(line))
      return golden[line];
    return mem_init(line);
  endfunction

  function automatic bit is_uncertain(input line_t line);
    return uncertain.exists(line) && uncertain[line];
  endfunction

  function automatic void set_uncertain(input line_t line);
    uncertain[line] = 1'b1;
  endfunction

  // A memory reset dropped a write of the line, so memory holds the old or the
  // new data. Clean copies of the new data are given up, as at the reset.
  function automatic void write_lost(input line_t line);
    for (int a = 0; a < 2; a++)
      if (caches[a].get(line) == ST_SC || caches[a].get(line) == ST_UC)
        caches[a].drop(line);
    set_uncertain(line);
  endfunction

  // after a reset, memory is the only copy
  function automatic void resync(input line_t line);
    golden[line] = dram_value(line);
    uncertain.delete(line);
  endfunction

  function automatic logic [1:0] presence(input line_t line);
    if (dir_present.exists(line))
      return dir_present[line];
    return 2'b00;
  endfunction

  function automatic bit unique_bit(input line_t line);
    if (dir_unique.exists(line))
      return dir_unique[line];
    return 1'b0;
  endfunction

  function automatic bit is_tainted(input line_t line);
    return tainted.exists(set_key(line));
  endfunction

  function automatic void count_write(input line_t line, input int count);
    if (count == 0)
      return;
    if (expect_mem_writes.exists(line))
      expect_mem_writes[line] += count;
    else
      expect_mem_writes[line] = count;
  endfunction

  // more lines of the bench in this set than it has ways
  function automatic bit set_may_evict(input line_t line);
    int count;
    count = 0;
    foreach (pool[i])
      if (set_key(pool[i]) == set_key(line))
        count++;
    return count > 8;
  endfunction

  function automatic void taint(input line_t line);
    tainted[set_key(line)] = 1'b1;
  endfunction

  // local store of an agent that holds the line unique
  function automatic void store(input line_t line, input line_data_t value);
    golden[line] = value;
    uncertain.delete(line);
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void issue(input ha_txn txn);
    if (may_fail_all)
      txn.may_fail = 1'b1;
    pending.push_back(txn);
    if ((txn.op == OP_WRITE_NO_SNOOP || txn.op == OP_WRITE_UNIQUE) && !txn.bad && txn.wstrb != '1)
      partial_writes.push_back(txn);
    push_request(txn);
  endfunction

  function automatic void retire(input ha_txn txn);
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i] == txn) begin
        pending.delete(i);
        return;
      end
    end
  endfunction

  function automatic bit line_busy(input int agent, input line_t line);
    foreach (pending[i])
      if (pending[i].agent == agent && pending[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int outstanding(input int agent);
    int count;
    count = 0;
    foreach (pending[i])
      if (pending[i].agent == agent)
        count++;
    return count;
  endfunction

  function automatic int pending_total();
    return pending.size();
  endfunction

  // directory state as the lookup sees it
  function automatic void lookup_state(input line_t line, output logic [1:0] present, output bit unique_flag);
    if (is_tainted(line)) begin
      present     = 2'b11;
      unique_flag = 1'b1;
    end else begin
      present     = presence(line);
      unique_flag = unique_bit(line);
    end
  endfunction

  // snoop of the other agent that a request needs, from the transaction table
  function automatic bit expected_snoop(input ha_txn txn, input logic [1:0] present, input bit unique_flag,
                                        output logic [3:0] kind);
    bit other;
    other = present[1 - txn.agent];
    kind  = AC_CLEAN_INVALID;
    if (txn.bad)
      return 1'b0;
    case (txn.op)
      OP_READ_NO_SNOOP, OP_READ_ONCE: begin
        kind = AC_READ_ONCE;
        return other;
      end
      OP_READ_CLEAN, OP_READ_NOT_SHARED_DIRTY, OP_READ_SHARED: begin
        kind = AC_READ_SHARED;
        return other;
      end
      OP_READ_UNIQUE, OP_CLEAN_UNIQUE, OP_MAKE_UNIQUE,
      OP_WRITE_NO_SNOOP, OP_WRITE_UNIQUE, OP_WRITE_LINE_UNIQUE:
        return other;
      default:
        return 1'b0;
    endcase
  endfunction

  // directory after a request, from the transaction table
  function automatic void apply_directory(input ha_txn txn, input logic [1:0] present, input bit unique_flag);
    logic [1:0] next_present;
    bit         next_unique;
    int         r;
    int         o;
    r            = txn.agent;
    o            = 1 - txn.agent;
    next_present = present;
    next_unique  = unique_flag;
    case (txn.op)
      OP_READ_CLEAN, OP_READ_NOT_SHARED_DIRTY, OP_READ_SHARED: begin
        next_present[r] = 1'b1;
        next_unique     = !present[o];
      end
      OP_READ_UNIQUE, OP_CLEAN_UNIQUE, OP_MAKE_UNIQUE: begin
        next_present[r] = 1'b1;
        next_present[o] = 1'b0;
        next_unique     = 1'b1;
      end
      OP_WRITE_NO_SNOOP, OP_WRITE_UNIQUE, OP_WRITE_LINE_UNIQUE: begin
        next_present[o] = 1'b0;
        next_unique     = present[r];
      end
      OP_WRITE_BACK, OP_EVICT: begin
        // stale after losing a race: the entry stays as it is
        if (present[r]) begin
          next_present[r] = 1'b0;
          next_unique     = 1'b0;
        end
      end
      default: ;
    endcase
    dir_present[txn.line] = next_present;
    dir_unique[txn.line]  = next_unique;
  endfunction

  // ==========================================================================
  // Snoops
  // ==========================================================================

  // A WriteUnique, WriteLineUnique or WriteNoSnoop that goes ahead of the
  // other agent's request for its line looks up the directory as that
  // request's lookup left it (specification, section 8). Where only the
  // request set the requester's presence bit, the write's CleanInvalid of
  // the requester is taken once per write and is not counted as its snoop.
  function automatic ha_txn overtaking_write(input int agent, input line_t line);
    foreach (pending[i]) begin
      ha_txn write;
      bit    taken;
      write = pending[i];
      taken = 1'b0;
      foreach (overtake_snooped[k])
        taken = taken || overtake_snooped[k] == write;
      if (write.agent == agent || write.line != line || !write.accepted || write.done || write.bad || taken ||
          !(write.op == OP_WRITE_NO_SNOOP || write.op == OP_WRITE_UNIQUE || write.op == OP_WRITE_LINE_UNIQUE))
        continue;
      foreach (pending[j])
        if (pending[j].agent == agent && pending[j].line == line && pending[j].accepted && !pending[j].done &&
            !pending[j].bad && pending[j].t_accept <= write.t_accept &&
            (pending[j].op == OP_READ_CLEAN || pending[j].op == OP_READ_NOT_SHARED_DIRTY ||
             pending[j].op == OP_READ_SHARED || pending[j].op == OP_READ_UNIQUE ||
             pending[j].op == OP_CLEAN_UNIQUE || pending[j].op == OP_MAKE_UNIQUE))
          return write;
    end
    return null;
  endfunction

  function automatic ha_snoop_rec snoop_seen(input int agent, input logic [43:0] addr, input logic [3:0] kind);
    ha_snoop_rec rec;
    logic [1:0]  present;
    bit          unique_flag;
    logic [3:0]  needed_kind;
    ha_txn       overtaker;
    rec       = new();
    rec.agent = agent;
    rec.addr  = addr;
    rec.line  = addr[43:6];
    rec.kind  = kind;
    snoop_count++;
    lookup_state(rec.line, present, unique_flag);

    if (addr[5:0] != 6'd0)
      tb_error($sformatf("%s snoop address %h is not line aligned", agent_name(agent), addr));
    if (kind != AC_READ_ONCE && kind != AC_READ_SHARED && kind != AC_CLEAN_INVALID)
      tb_error($sformatf("%s snoop with ACSNOOP %b, line %h", agent_name(agent), kind, rec.line));
    overtaker = null;
    if (!present[agent] && kind == AC_CLEAN_INVALID)
      overtaker = overtaking_write(agent, rec.line);
    if (overtaker != null) begin
      rec.owner = overtaker;
      rec.extra = 1'b1;
      overtake_snooped.push_back(overtaker);
      tb_note($sformatf("%s snooped for %s, which went ahead of its request", agent_name(agent),
                        overtaker.describe()));
      return rec;
    end
    if (!present[agent])
      tb_error($sformatf("%s snooped for line %h, which the directory says it does not hold",
                         agent_name(agent), rec.line));

    // the oldest accepted request of the other agent that needs this snoop
    foreach (pending[i]) begin
      if (pending[i].agent != agent && pending[i].line == rec.line && pending[i].accepted &&
          !pending[i].done && pending[i].snoops() == 0 &&
          expected_snoop(pending[i], present, unique_flag, needed_kind) && needed_kind == kind) begin
        rec.owner = pending[i];
        // An eviction's CleanInvalid looks the same, and the request then
        // reads memory instead, so this line's read count is not exact.
        if (kind == AC_CLEAN_INVALID && evictions_allowed && set_may_evict(rec.line))
          reads_loose[rec.line] = 1'b1;
        if (kind == AC_READ_ONCE)
          pending[i].snoops_ro++;
        else if (kind == AC_READ_SHARED)
          pending[i].snoops_rs++;
        else
          pending[i].snoops_ci++;
        return rec;
      end
    end

    if (kind == AC_CLEAN_INVALID && evictions_allowed) begin
      rec.eviction = 1'b1;
      reads_loose[rec.line] = 1'b1;
    end else begin
      tb_error($sformatf("%s snoop %b for line %h matches no request and no eviction is possible",
                         agent_name(agent), kind, rec.line));
    end
    return rec;
  endfunction

  function automatic void snoop_response(input ha_snoop_rec rec, input logic [4:0] crresp,
                                         input line_data_t snapshot, input bit own_write);
    logic [1:0] present;
    if (rec.owner != null) begin
      if (crresp[CR_ERR])
        rec.owner.snoop_error = 1'b1;
      if (crresp[CR_DT])
        rec.owner.snoop_data = 1'b1;
      if (crresp[CR_DT] && crresp[CR_PD] && !own_write)
        rec.owner.snoop_pass_dirty = 1'b1;
      if (own_write)
        rec.owner.snoop_absorb = 1'b1;
      if (rec.kind == AC_READ_ONCE || rec.kind == AC_READ_SHARED) begin
        rec.owner.have_snap = 1'b1;
        rec.owner.snap      = snapshot;
        rec.owner.t_answer  = cycle;
      end
    end
    if (rec.eviction) begin
      eviction_snoops++;
      present             = presence(rec.line);
      present[rec.agent]  = 1'b0;
      dir_present[rec.line] = present;
      if (present == 2'b00)
        dir_unique[rec.line] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Completion
  // ==========================================================================

  // The snooped agent's WriteBack or WriteClean of the read's line, accepted
  // on AW after that agent answered the snoop and still open. The block may
  // absorb it into the read (interface specification, section 9).
  function automatic ha_txn late_copyback(input ha_txn txn);
    if (!txn.have_snap || txn.snoop_absorb)
      return null;
    foreach (pending[i])
      if (pending[i].agent != txn.agent && pending[i].line == txn.line &&
          (pending[i].op == OP_WRITE_BACK || pending[i].op == OP_WRITE_CLEAN) && pending[i].accepted &&
          !pending[i].done && !pending[i].absorbed && pending[i].t_accept >= txn.t_answer)
        return pending[i];
    return null;
  endfunction

  // Checks a finished request and applies it; returns the expected IsShared.
  function automatic bit complete(input ha_txn txn, input logic [1:0] resp, input bit is_shared,
                                  input bit pass_dirty);
    logic [1:0] present;
    bit         unique_flag;
    bit         needed;
    logic [3:0] kind;
    bit         expect_shared;
    line_data_t expected;
    ha_txn      late;
    int         other;
    other    = 1 - txn.agent;
    txn.done = 1'b1;
    completed++;

    if (txn.bad) begin
      if (resp != RESP_SLVERR)
        tb_error($sformatf("%s: unsupported request answered %b, expected SLVERR", txn.describe(), resp));
      if (!op_is_write(txn.op) && is_shared)
        tb_error($sformatf("%s: IsShared set on an error response", txn.describe()));
      if (txn.snoops() != 0)
        tb_error($sformatf("%s: unsupported request issued a snoop", txn.describe()));
      return 1'b0;
    end

    if (txn.resp_mixed)
      tb_error($sformatf("%s: RRESP differs between beats", txn.describe()));

    lookup_state(txn.line, present, unique_flag);

    if (resp == RESP_SLVERR && txn.may_fail) begin
      aborted++;
      apply_directory(txn, present, unique_flag);

      // Its snoop can take dirty data from a line still held dirty when the
      // reset began, and that data went only to the write that the reset cut.
      if (op_is_write(txn.op) || txn.snoop_pass_dirty || txn.snoop_absorb)
        write_lost(txn.line);
      txn.strobes_seen = 1'b1;
      return 1'b0;
    end

    // a snoop answered with Error gives SLVERR, and the data is still used
    if (txn.snoop_error) begin
      if (resp != RESP_SLVERR)
        tb_error($sformatf("%s: response %b after a snoop response with Error, expected SLVERR",
                           txn.describe(), resp));
    end else if (resp != RESP_OKAY) begin
      tb_error($sformatf("%s: response %b, expected OKAY", txn.describe(), resp));
    end
    if (!op_is_write(txn.op) && pass_dirty)
      tb_error($sformatf("%s: RRESP.PassDirty set", txn.describe()));

    // snoops: the one the transaction table gives, of its type, or none
    needed = expected_snoop(txn, present, unique_flag, kind);
    if (needed && txn.snoops() == 0)
      tb_error($sformatf("%s: no %s snoop of the %s (presence %b unique %b)", txn.describe(),
                         kind == AC_READ_ONCE ? "ReadOnce" : (kind == AC_READ_SHARED ? "ReadShared" : "CleanInvalid"),
                         agent_name(other), present, unique_flag));
    if (!needed && txn.snoops() != 0 && !reads_loose.exists(txn.line))
      tb_error($sformatf("%s: snooped the %s, which the transaction table does not ask for (presence %b)",
                         txn.describe(), agent_name(other), present));

    // data
    if (op_reads_data(txn.op) && !txn.snoop_error) begin
      expected = txn.have_snap ? txn.snap : golden_of(txn.line);

      // Data of a late copyback means it was absorbed. The read then writes
      // that data to memory in place of the copyback, and reads no memory.
      late = late_copyback(txn);
      if (late != null && !is_uncertain(txn.line) && txn.rdata !== expected && txn.rdata === late.wdata) begin
        tb_note($sformatf("%s took the data of %s, accepted after the snoop answer", txn.describe(),
                          late.describe()));
        expected         = late.wdata;
        txn.snoop_absorb = 1'b1;
        late.absorbed    = 1'b1;
      end

      // Only data read from memory settles a line that a reset left open. Snoop
      // data may be newer than memory, whose write a memory reset can cut.
      if (is_uncertain(txn.line)) begin
        golden[txn.line] = txn.rdata;
        if (!txn.snoop_data && !txn.snoop_absorb && !txn.may_fail)
          uncertain.delete(txn.line);
      end else if (txn.rdata !== expected) begin
        for (int c = 0; c < 4; c++)
          if (txn.rdata[128*c +: 128] !== expected[128*c +: 128])
            tb_error($sformatf("%s: data chunk %0d is %h, expected %h", txn.describe(), c,
                               txn.rdata[128*c +: 128], expected[128*c +: 128]));
      end
    end
    tb_note($sformatf("%s done: snoops %0d/%0d/%0d data %0d dirty %0d absorb %0d", txn.describe(), txn.snoops_ro,
                      txn.snoops_rs, txn.snoops_ci, txn.snoop_data, txn.snoop_pass_dirty, txn.snoop_absorb));

    // memory reads and writes of the request
    if (op_reads_data(txn.op) && !txn.snoop_data && !txn.snoop_absorb) begin
      if (expect_mem_reads.exists(txn.line))
        expect_mem_reads[txn.line]++;
      else
        expect_mem_reads[txn.line] = 1;
    end
    case (txn.op)
      OP_WRITE_BACK, OP_WRITE_CLEAN:
        count_write(txn.line, present[txn.agent] && !txn.absorbed);
      OP_WRITE_NO_SNOOP, OP_WRITE_UNIQUE, OP_WRITE_LINE_UNIQUE: begin
        // an absorbed write may go out apart from the merged line or in it
        count_write(txn.line, 1);
        if (txn.snoop_absorb)
          writes_loose[txn.line] = 1'b1;
      end
      OP_EVICT: ;
      default:
        count_write(txn.line, txn.snoop_pass_dirty || txn.snoop_absorb);
    endcase

    // IsShared
    expect_shared = 1'b0;
    if (txn.op == OP_READ_CLEAN || txn.op == OP_READ_NOT_SHARED_DIRTY || txn.op == OP_READ_SHARED)
      expect_shared = present[other] && !txn.snoop_error;
    if (!op_is_write(txn.op) && is_shared != expect_shared)
      tb_error($sformatf("%s: IsShared %b, expected %b (presence %b unique %b)", txn.describe(),
                         is_shared, expect_shared, present, unique_flag));

    apply_directory(txn, present, unique_flag);

    // non-coherent and unique writes change the line here
    if (txn.op == OP_WRITE_NO_SNOOP || txn.op == OP_WRITE_UNIQUE || txn.op == OP_WRITE_LINE_UNIQUE) begin
      golden[txn.line] = merge_line(golden_of(txn.line), txn.wdata, txn.wstrb);
      if (txn.wstrb == '1 && !txn.may_fail)
        uncertain.delete(txn.line);
    end
    return expect_shared;
  endfunction

  // A memory write with partial strobes must be the W strobes and data of a
  // write request whose line took no snoop data.
  function automatic void mem_write_seen(input line_t line, input line_data_t data, input line_strb_t strb);
    if (strb == '1)
      return;
    foreach (partial_writes[i]) begin
      ha_txn txn;
      txn = partial_writes[i];
      if (txn.line == line && !txn.strobes_seen && txn.wstrb == strb) begin
        txn.strobes_seen = 1'b1;
        partial_matched++;
        if (txn.snoop_data && !reads_loose.exists(line))
          tb_error($sformatf("%s: memory write with the W strobes, though the line came from a snoop",
                             txn.describe()));
        for (int b = 0; b < 64; b++)
          if (strb[b] && data[8*b +: 8] !== txn.wdata[8*b +: 8]) begin
            tb_error($sformatf("%s: memory write byte %0d is %h, W data %h", txn.describe(), b,
                               data[8*b +: 8], txn.wdata[8*b +: 8]));
            break;
          end
        return;
      end
    end
    tb_error($sformatf("memory write of line %h with strobes %h, which no write request carries", line, strb));
  endfunction

  // ==========================================================================
  // End of test
  // ==========================================================================

  function automatic void final_check(input bit check_memory);
    cstate_t    state [2];
    line_data_t value;
    logic [1:0] present;
    int         mismatches;
    mismatches = 0;
    foreach (pool[i]) begin
      line_t line;
      line = pool[i];
      for (int a = 0; a < 2; a++)
        state[a] = caches[a].get(line);

      // single ownership, one dirty copy
      if ((state[0] == ST_UC || state[0] == ST_UD) && state[1] != ST_I)
        tb_error($sformatf("line %h: cluster unique while fabric holds it", line));
      if ((state[1] == ST_UC || state[1] == ST_UD) && state[0] != ST_I)
        tb_error($sformatf("line %h: fabric unique while cluster holds it", line));
      if (caches[0].dirty(line) && caches[1].dirty(line))
        tb_error($sformatf("line %h: dirty in both agents", line));

      // cached copies and inclusion
      present = presence(line);
      for (int a = 0; a < 2; a++) begin
        if (state[a] != ST_I) begin
          if (!is_uncertain(line) && caches[a].data[line] !== golden_of(line))
            tb_error($sformatf("line %h: %s copy differs from the latest value", line, agent_name(a)));
          if (!present[a] && !is_tainted(line))
            tb_error($sformatf("line %h: %s holds it without presence", line, agent_name(a)));
        end
      end

      // memory
      if (check_memory && !caches[0].dirty(line) && !caches[1].dirty(line) && !is_uncertain(line)) begin
        value = dram_value(line);
        if (value !== golden_of(line)) begin
          mismatches++;
          if (mismatches <= 4)
            tb_error($sformatf("line %h: memory %h..., expected %h...", line, value[511:384],
                               golden_of(line) >> 384));
          else
            error_count++;
        end
      end

      // memory reads
      if (mem_reads_exact && !reads_loose.exists(line)) begin
        int seen;
        int expect_count;
        seen         = dram_reads.exists(line) ? dram_reads[line] : 0;
        expect_count = expect_mem_reads.exists(line) ? expect_mem_reads[line] : 0;
        if (seen != expect_count)
          tb_error($sformatf("line %h: %0d memory reads, expected %0d", line, seen, expect_count));
      end

      // memory writes
      if (mem_reads_exact && !reads_loose.exists(line) && !writes_loose.exists(line)) begin
        int seen;
        int expect_count;
        seen         = dram_writes.exists(line) ? dram_writes[line] : 0;
        expect_count = expect_mem_writes.exists(line) ? expect_mem_writes[line] : 0;
        if (seen != expect_count)
          tb_error($sformatf("line %h: %0d memory writes, expected %0d", line, seen, expect_count));
      end
    end

    // every finished partial write went out with its own strobes
    if (mem_reads_exact) begin
      foreach (partial_writes[i]) begin
        ha_txn txn;
        txn = partial_writes[i];
        if (txn.done && !txn.strobes_seen && !txn.snoop_data && !reads_loose.exists(txn.line))
          tb_error($sformatf("%s: no memory write with its W strobes %h", txn.describe(), txn.wstrb));
      end
    end
    partial_writes.delete();
  endfunction

  // Checked once traffic is quiet. A clean copy of a line that no agent
  // holds dirty must equal memory, whatever order the model gave the
  // requests of the line.
  function automatic void check_clean_copies(input string where);
    cstate_t state;
    int      mismatches;
    mismatches = 0;
    foreach (pool[i]) begin
      line_t line;
      line = pool[i];
      if (is_uncertain(line) || caches[0].dirty(line) || caches[1].dirty(line))
        continue;
      for (int a = 0; a < 2; a++) begin
        state = caches[a].get(line);
        if ((state == ST_SC || state == ST_UC) && caches[a].data[line] !== dram_value(line)) begin
          line_data_t copy;
          line_data_t memory;
          int         chunk;
          copy   = caches[a].data[line];
          memory = dram_value(line);
          chunk  = 0;
          while (chunk < 3 && copy[128*chunk +: 128] === memory[128*chunk +: 128])
            chunk++;
          mismatches++;
          if (mismatches <= 4)
            tb_error($sformatf("%s: line %h: %s keeps a clean copy whose chunk %0d is %h, memory %h", where, line,
                               agent_name(a), chunk, copy[128*chunk +: 128], memory[128*chunk +: 128]));
          else
            error_count++;
        end
      end
    end
  endfunction

endpackage
