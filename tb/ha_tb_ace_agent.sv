// ============================================================================
// ha_tb_ace_agent.sv  ACE caching master model for one port
// ============================================================================

`timescale 1ns/1ps

module ha_tb_ace_agent #(
  parameter int AGENT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  output logic         arvalid,
  input  logic         arready,
  output logic [7:0]   arid,
  output logic [43:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic [3:0]   arsnoop,
  output logic [1:0]   ardomain,
  output logic [1:0]   arbar,
  output logic [0:0]   aruser,

  output logic         awvalid,
  input  logic         awready,
  output logic [7:0]   awid,
  output logic [43:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic [2:0]   awsnoop,
  output logic [1:0]   awdomain,
  output logic [1:0]   awbar,

  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,

  input  logic         rvalid,
  output logic         rready,
  input  logic [7:0]   rid,
  input  logic [127:0] rdata,
  input  logic [3:0]   rresp,
  input  logic         rlast,

  input  logic         bvalid,
  output logic         bready,
  input  logic [7:0]   bid,
  input  logic [1:0]   bresp,

  input  logic         acvalid,
  output logic         acready,
  input  logic [43:0]  acaddr,
  input  logic [3:0]   acsnoop,

  output logic         crvalid,
  input  logic         crready,
  output logic [4:0]   crresp,

  output logic         cdvalid,
  input  logic         cdready,
  output logic [127:0] cddata,
  output logic         cdlast,

  output logic         rack,
  output logic         wack
);

  import ha_tb_pkg::*;
  import ha_ref_model::*;

  localparam int STREAM = AGENT == CL ? RNG_CLUSTER : RNG_FABRIC;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } w_beat_t;

  // ==========================================================================
  // State
  // ==========================================================================

  ha_txn       ar_waiting [$];
  ha_txn       aw_waiting [$];
  ha_txn       ar_current;
  ha_txn       aw_current;
  ha_txn       reads [$];
  ha_txn       writes [$];
  w_beat_t     w_beats [$];
  ha_txn       w_owner [$];
  ha_snoop_rec snoops [$];
  ha_snoop_rec snoop_current;
  bit          snoop_decided;
  logic [4:0]  snoop_resp;
  bit          snoop_own_write;
  bit          snoop_absorbs;
  line_data_t  snoop_snapshot;
  logic [127:0] cd_beats [$];
  ha_txn       rack_queue [$];
  longint      rack_due [$];
  ha_txn       wack_queue [$];
  longint      wack_due [$];
  bit          in_reset;

  // counters read by the bench
  int          ar_accepted;
  int          aw_accepted;
  int          ac_accepted;
  int          w_accepted;
  int          r_beats;
  int          b_count;
  int          rack_count;
  int          wack_count;
  bit          w_hold;
  bit          cr_hold;
  bit          cr_error_next;

  // CR delays in cycles from the AC handshake, for the next snoops in AC
  // order. The answer is still decided as soon as the snoop is current, so
  // the cache state changes at that point and only the response is late.
  int          cr_delays [$];
  longint      snoop_due [$];
  longint      snoop_current_due;
  longint      last_ar_accept;
  longint      last_activity;

  // W beats owed by AW requests accepted at earlier edges
  int          w_owed;
  int          w_lead_errors;

  // copybacks generated regardless of the issue rule
  bit          issue_rule_off;

  initial begin
    ar_current      = null;
    aw_current      = null;
    snoop_current   = null;
    snoop_decided   = 1'b0;
    snoop_resp      = '0;
    snoop_own_write = 1'b0;
    snoop_absorbs   = 1'b0;
    snoop_snapshot  = '0;
    in_reset        = 1'b0;
    ar_accepted     = 0;
    aw_accepted     = 0;
    ac_accepted     = 0;
    w_accepted      = 0;
    r_beats         = 0;
    b_count         = 0;
    rack_count      = 0;
    wack_count      = 0;
    w_hold          = 1'b0;
    cr_hold         = 1'b0;
    cr_error_next   = 1'b0;
    snoop_current_due = 0;
    last_ar_accept  = 0;
    last_activity   = 0;
    w_owed          = 0;
    w_lead_errors   = 0;
    issue_rule_off  = $test$plusargs("break_issue_rule");
    drive_idle();
  end

  function automatic void drive_idle();
    arvalid  = 1'b0;
    arid     = '0;
    araddr   = '0;
    arlen    = '0;
    arsize   = '0;
    arburst  = '0;
    arsnoop  = '0;
    ardomain = '0;
    arbar    = '0;
    aruser   = '0;
    awvalid  = 1'b0;
    awid     = '0;
    awaddr   = '0;
    awlen    = '0;
    awsize   = '0;
    awburst  = '0;
    awsnoop  = '0;
    awdomain = '0;
    awbar    = '0;
    wvalid   = 1'b0;
    wdata    = '0;
    wstrb    = '0;
    wlast    = 1'b0;
    rready   = 1'b0;
    bready   = 1'b0;
    acready  = 1'b0;
    crvalid  = 1'b0;
    crresp   = '0;
    cdvalid  = 1'b0;
    cddata   = '0;
    cdlast   = 1'b0;
    rack     = 1'b0;
    wack     = 1'b0;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit own_write_in_flight(input line_t line, input bit not_accepted_only);
    if (aw_current != null)
      if (aw_current.line == line && (aw_current.op == OP_WRITE_BACK || aw_current.op == OP_WRITE_CLEAN))
        return 1'b1;
    foreach (aw_waiting[i])
      if (aw_waiting[i].line == line && (aw_waiting[i].op == OP_WRITE_BACK || aw_waiting[i].op == OP_WRITE_CLEAN))
        return 1'b1;
    if (AGENT == CL) begin
      foreach (request_queue_cl[i])
        if (request_queue_cl[i].line == line &&
            (request_queue_cl[i].op == OP_WRITE_BACK || request_queue_cl[i].op == OP_WRITE_CLEAN))
          return 1'b1;
    end else begin
      foreach (request_queue_fb[i])
        if (request_queue_fb[i].line == line &&
            (request_queue_fb[i].op == OP_WRITE_BACK || request_queue_fb[i].op == OP_WRITE_CLEAN))
          return 1'b1;
    end
    if (not_accepted_only)
      return 1'b0;
    foreach (writes[i])
      if (writes[i].line == line && !writes[i].done &&
          (writes[i].op == OP_WRITE_BACK || writes[i].op == OP_WRITE_CLEAN))
        return 1'b1;
    return 1'b0;
  endfunction

  // writes that repeat the ID of an older write in the list
  function automatic int id_repeats(input logic [7:0] ids [$]);
    int count;
    count = 0;
    foreach (ids[i])
      for (int j = 0; j < i; j++)
        if (ids[j] == ids[i]) begin
          count++;
          break;
        end
    return count;
  endfunction

  // ID repeats among the writes accepted, on AW or queued for it
  function automatic int write_id_repeats();
    logic [7:0] ids [$];
    foreach (writes[i])
      ids.push_back(writes[i].id);
    if (aw_current != null)
      ids.push_back(aw_current.id);
    foreach (aw_waiting[i])
      ids.push_back(aw_waiting[i].id);
    if (AGENT == CL) begin
      foreach (request_queue_cl[i])
        if (op_is_write(request_queue_cl[i].op))
          ids.push_back(request_queue_cl[i].id);
    end else begin
      foreach (request_queue_fb[i])
        if (op_is_write(request_queue_fb[i].op))
          ids.push_back(request_queue_fb[i].id);
    end
    return id_repeats(ids);
  endfunction

  function automatic bit snoop_on_line(input line_t line);
    if (snoop_current != null)
      if (snoop_current.line == line)
        return 1'b1;
    foreach (snoops[i])
      if (snoops[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void abandon_all();
    ha_txn list [$];
    if (ar_current != null)
      list.push_back(ar_current);
    if (aw_current != null)
      list.push_back(aw_current);
    foreach (ar_waiting[i])
      list.push_back(ar_waiting[i]);
    foreach (aw_waiting[i])
      list.push_back(aw_waiting[i]);
    foreach (reads[i])
      list.push_back(reads[i]);
    foreach (writes[i])
      list.push_back(writes[i]);
    foreach (rack_queue[i])
      list.push_back(rack_queue[i]);
    foreach (wack_queue[i])
      list.push_back(wack_queue[i]);
    foreach (list[i])
      retire(list[i]);
    ar_current    = null;
    aw_current    = null;
    ar_waiting.delete();
    aw_waiting.delete();
    reads.delete();
    writes.delete();
    w_beats.delete();
    w_owner.delete();
    snoops.delete();
    snoop_due.delete();
    cr_delays.delete();
    snoop_current = null;
    snoop_decided = 1'b0;
    cd_beats.delete();
    rack_queue.delete();
    rack_due.delete();
    wack_queue.delete();
    wack_due.delete();
    caches[AGENT].clear();
  endfunction

  function automatic void schedule_ack(input ha_txn txn, input bit is_write);
    longint due;
    if (txn.ack_delay >= 0)
      due = cycle + txn.ack_delay;
    else
      due = cycle + range(0, ack_max_delay[AGENT], STREAM);
    if (is_write) begin
      wack_queue.push_back(txn);
      wack_due.push_back(due);
    end else begin
      rack_queue.push_back(txn);
      rack_due.push_back(due);
    end
  endfunction

  // ==========================================================================
  // Responses
  // ==========================================================================

  function automatic void finish_read(input ha_txn txn);
    bit         shared_flag;
    line_data_t value;
    cstate_t    state;
    shared_flag = txn.rresp[3];
    txn.t_done  = cycle;
    void'(complete(txn, txn.rresp[1:0], shared_flag, txn.rresp[2]));
    if (txn.rresp[1:0] == RESP_SLVERR)
      slverr_seen[AGENT]++;
    if (!txn.bad && txn.rresp[1:0] == RESP_OKAY) begin
      state = caches[AGENT].get(txn.line);
      case (txn.op)
        OP_READ_CLEAN, OP_READ_NOT_SHARED_DIRTY, OP_READ_SHARED:
          caches[AGENT].set(txn.line, shared_flag ? ST_SC : ST_UC, txn.rdata);
        OP_READ_UNIQUE:
          caches[AGENT].set(txn.line, ST_UC, txn.rdata);
        OP_CLEAN_UNIQUE:
          if (state == ST_SC || state == ST_UC)
            caches[AGENT].set(txn.line, ST_UC, caches[AGENT].data[txn.line]);
          else if (state == ST_SD || state == ST_UD)
            caches[AGENT].set(txn.line, ST_UD, caches[AGENT].data[txn.line]);
        OP_MAKE_UNIQUE: begin
          value = rnd_line(STREAM);
          caches[AGENT].set(txn.line, ST_UD, value);
          store(txn.line, value);
        end
        default: ;
      endcase
    end else if (!txn.bad) begin
      if (txn.op != OP_READ_ONCE && txn.op != OP_READ_NO_SNOOP)
        caches[AGENT].drop(txn.line);
    end
    schedule_ack(txn, 1'b0);
  endfunction

  function automatic void take_r();
    ha_txn txn;
    int    index;
    int    total;
    index = -1;
    foreach (reads[i]) begin
      if (reads[i].id == rid && !reads[i].done) begin
        index = i;
        break;
      end
    end
    r_beats++;
    if (index < 0) begin
      tb_error($sformatf("%s R beat with ID %0d and no outstanding read", agent_name(AGENT), rid));
      return;
    end
    txn   = reads[index];
    total = txn.read_beats();
    if (txn.beats == 0)
      txn.rresp = rresp;
    else if (rresp !== txn.rresp)
      txn.resp_mixed = 1'b1;
    if (txn.beats < 4)
      txn.rdata[128*txn.chunk(txn.beats) +: 128] = rdata;
    txn.beats++;
    if (rlast !== (txn.beats == total))
      tb_error($sformatf("%s: RLAST %b on beat %0d of %0d", txn.describe(), rlast, txn.beats, total));
    if (txn.beats >= total || rlast) begin
      reads.delete(index);
      finish_read(txn);
    end
  endfunction

  function automatic void take_b();
    ha_txn txn;
    int    index;
    index = -1;
    foreach (writes[i]) begin
      if (writes[i].id == bid && !writes[i].done) begin
        index = i;
        break;
      end
    end
    b_count++;
    if (index < 0) begin
      tb_error($sformatf("%s B with ID %0d and no outstanding write", agent_name(AGENT), bid));
      return;
    end
    txn = writes[index];
    foreach (w_owner[i])
      if (w_owner[i] == txn) begin
        tb_error($sformatf("%s: B before its last W beat", txn.describe()));
        break;
      end
    writes.delete(index);
    txn.t_done = cycle;
    txn.rresp  = {2'b00, bresp};
    void'(complete(txn, bresp, 1'b0, 1'b0));
    if (bresp == RESP_SLVERR)
      slverr_seen[AGENT]++;
    schedule_ack(txn, 1'b1);
  endfunction

  // ==========================================================================
  // Snoops
  // ==========================================================================

  // one of the legal answers, or the one a test forces
  function automatic int pick_answer(input bit dirty);
    int pick;
    if (snoop_answer[AGENT] != ANSWER_RANDOM)
      return snoop_answer[AGENT];
    pick = range(0, 99, STREAM);
    if (dirty)
      return pick < 40 ? ANSWER_KEEP : (pick < 75 ? ANSWER_PASS : ANSWER_PASS_DROP);
    return pick < 50 ? ANSWER_KEEP : (pick < 75 ? ANSWER_NO_DATA : ANSWER_PASS_DROP);
  endfunction

  function automatic void decide_snoop();
    line_t   line;
    cstate_t state;
    cstate_t next;
    bit      dirty;
    int      answer;
    line            = snoop_current.line;
    state           = caches[AGENT].get(line);
    next            = state;
    dirty           = state == ST_UD || state == ST_SD;
    snoop_own_write = own_write_in_flight(line, 1'b0);
    snoop_absorbs   = snoop_own_write && own_write_unabsorbed(line);
    snoop_snapshot  = golden_of(line);
    snoop_resp      = '0;
    cd_beats.delete();

    if (state != ST_I && !is_uncertain(line) && caches[AGENT].data[line] !== snoop_snapshot)
      tb_error($sformatf("%s copy of line %h differs from the latest value at a snoop", agent_name(AGENT), line));

    if (snoop_current.kind != AC_READ_ONCE && snoop_current.kind != AC_READ_SHARED &&
        snoop_current.kind != AC_CLEAN_INVALID) begin
      snoop_decided = 1'b1;
      return;
    end

    answer = pick_answer(dirty);
    if (snoop_own_write) begin
      // own WriteBack or WriteClean in flight: never pass dirty
      if (state != ST_I && answer != ANSWER_NO_DATA && chance(50, STREAM))
        snoop_resp[CR_DT] = 1'b1;
      if (snoop_current.kind == AC_READ_SHARED && state != ST_I)
        next = answer == ANSWER_PASS_DROP ? ST_I : ST_SC;
    end else if (state != ST_I) begin
      case (snoop_current.kind)
        // the line may stay unique; passing dirty leaves it clean
        AC_READ_ONCE: begin
          snoop_resp[CR_DT] = dirty || answer != ANSWER_NO_DATA;
          if (dirty && answer != ANSWER_KEEP) begin
            snoop_resp[CR_PD] = 1'b1;
            next = state == ST_UD ? ST_UC : ST_SC;
          end
        end
        // shared after it: SharedDirty, SharedClean, or dropped
        AC_READ_SHARED: begin
          snoop_resp[CR_DT] = dirty || answer != ANSWER_NO_DATA;
          if (dirty) begin
            snoop_resp[CR_PD] = answer != ANSWER_KEEP;
            next = answer == ANSWER_KEEP ? ST_SD : (answer == ANSWER_PASS ? ST_SC : ST_I);
          end else begin
            next = answer == ANSWER_PASS_DROP ? ST_I : ST_SC;
          end
        end
        default: begin
          snoop_resp[CR_DT] = dirty || answer != ANSWER_NO_DATA;
          snoop_resp[CR_PD] = dirty;
        end
      endcase
    end
    if (snoop_current.kind == AC_CLEAN_INVALID)
      next = ST_I;
    if (snoop_current.kind == AC_READ_SHARED) begin
      shared_snoops++;
      if (next == ST_SD)
        shared_dirty_kept++;
    end

    snoop_resp[CR_WU] = state == ST_UC || state == ST_UD;
    snoop_resp[CR_IS] = next != ST_I;
    if (next == ST_I)
      caches[AGENT].drop(line);
    else if (next != state)
      caches[AGENT].set(line, next, caches[AGENT].data[line]);

    if (snoop_resp[CR_DT])
      for (int c = 0; c < 4; c++)
        cd_beats.push_back(snoop_snapshot[128*c +: 128]);
    if (cr_error_next) begin
      snoop_resp[CR_ERR] = 1'b1;
      cr_error_next      = 1'b0;
    end
    snoop_decided = 1'b1;
  endfunction

  // A write already absorbed is not taken again, so a later snoop of its
  // line is served from the answer or from memory.
  function automatic bit own_write_unabsorbed(input line_t line);
    foreach (writes[i])
      if (writes[i].line == line && !writes[i].done && !writes[i].absorbed &&
          (writes[i].op == OP_WRITE_BACK || writes[i].op == OP_WRITE_CLEAN))
        return 1'b1;
    return 1'b0;
  endfunction

  // the own WriteBack or WriteClean that a snoop answer gives to the block
  function automatic void mark_absorbed(input line_t line);
    foreach (writes[i])
      if (writes[i].line == line && !writes[i].done && !writes[i].absorbed &&
          (writes[i].op == OP_WRITE_BACK || writes[i].op == OP_WRITE_CLEAN)) begin
        writes[i].absorbed = 1'b1;
        return;
      end
  endfunction

  // ==========================================================================
  // Random requests and local stores
  // ==========================================================================

  function automatic ha_txn new_request(input op_t op, input line_t line);
    ha_txn txn;
    txn        = new();
    txn.agent  = AGENT;
    txn.op     = op;
    txn.line   = line;
    txn.addr   = {line, 6'd0};
    txn.id     = 8'(range(0, id_range[AGENT] - 1, STREAM));
    txn.domain = op_non_coherent(op) ? (chance(50, STREAM) ? 2'b00 : 2'b11) : (chance(80, STREAM) ? 2'b01 : 2'b10);
    if (!op_is_write(op)) begin
      txn.snoop = ar_snoop_code(op);
      if (op_reads_data(op) && chance(25, STREAM)) begin
        txn.burst     = 2'b10;
        txn.addr[5:4] = 2'(range(0, 3, STREAM));
      end
    end else begin
      txn.snoop = {1'b0, aw_snoop_code(op)};
    end
    case (op)
      OP_WRITE_BACK, OP_WRITE_CLEAN: begin
        txn.wdata = caches[AGENT].data[line];
        txn.wstrb = '1;
      end
      OP_WRITE_LINE_UNIQUE: begin
        txn.wdata = rnd_line(STREAM);
        txn.wstrb = '1;
      end
      OP_WRITE_UNIQUE, OP_WRITE_NO_SNOOP: begin
        txn.wdata = rnd_line(STREAM);
        txn.wstrb = chance(40, STREAM) ? '1 : {rnd(STREAM), rnd(STREAM)};
      end
      default: ;
    endcase
    return txn;
  endfunction

  // an unsupported request, one of several kinds
  function automatic ha_txn bad_request(input line_t line, input bit is_write);
    ha_txn txn;
    int    kind;
    txn      = new_request(is_write ? OP_WRITE_UNIQUE : OP_READ_SHARED, line);
    txn.op   = is_write ? OP_BAD_WRITE : OP_BAD_READ;
    txn.bad  = 1'b1;
    kind     = range(0, 5, STREAM);
    case (kind)
      0: txn.len = 8'(range(0, 2, STREAM));
      1: txn.len = 8'(range(4, 7, STREAM));
      2: txn.size = 3'd3;
      3: txn.burst = 2'b00;
      4: txn.bar = 2'b01;
      default: begin
        if (is_write)
          txn.snoop = 4'b0101;
        else
          txn.snoop = 4'b1000;
      end
    endcase
    txn.wdata = rnd_line(STREAM);
    txn.wstrb = '1;
    return txn;
  endfunction

  function automatic void local_store();
    line_t      line;
    cstate_t    state;
    line_strb_t strb;
    line_data_t value;
    if (pool.size() == 0)
      return;
    line  = pool[range(0, pool.size() - 1, STREAM)];
    state = caches[AGENT].get(line);
    if ((state != ST_UC && state != ST_UD) || line_busy(AGENT, line) || snoop_on_line(line))
      return;
    strb  = '0;
    for (int n = range(1, 8, STREAM); n > 0; n--)
      strb[range(0, 63, STREAM)] = 1'b1;
    value = merge_line(caches[AGENT].data[line], rnd_line(STREAM), strb);
    caches[AGENT].set(line, ST_UD, value);
    store(line, value);
  endfunction

  function automatic void random_request();
    line_t   line;
    cstate_t state;
    int      pick;
    ha_txn   txn;
    if (pool.size() == 0 || outstanding(AGENT) >= max_outstanding[AGENT])
      return;
    line  = pool[range(0, pool.size() - 1, STREAM)];
    if (line_busy(AGENT, line) || snoop_on_line(line))
      return;
    state = caches[AGENT].get(line);
    txn   = null;
    if (chance(bad_pct[AGENT], STREAM)) begin
      txn = bad_request(line, chance(50, STREAM));
    end else begin
      pick = range(0, 99, STREAM);
      case (state)
        ST_I: begin
          if      (pick < 22) txn = new_request(OP_READ_SHARED, line);
          else if (pick < 28) txn = new_request(OP_READ_CLEAN, line);
          else if (pick < 34) txn = new_request(OP_READ_NOT_SHARED_DIRTY, line);
          else if (pick < 50) txn = new_request(OP_READ_UNIQUE, line);
          else if (pick < 60) txn = new_request(OP_READ_ONCE, line);
          else if (pick < 64) txn = new_request(OP_READ_NO_SNOOP, line);
          else if (pick < 70) txn = new_request(OP_MAKE_UNIQUE, line);
          else if (pick < 80) txn = new_request(OP_WRITE_UNIQUE, line);
          else if (pick < 86) txn = new_request(OP_WRITE_LINE_UNIQUE, line);
          else if (pick < 90) txn = new_request(OP_WRITE_NO_SNOOP, line);
          else if (pick < 95) txn = new_request(OP_EVICT, line);
        end
        ST_SC: begin
          if      (pick < 35) txn = new_request(OP_CLEAN_UNIQUE, line);
          else if (pick < 45) txn = new_request(OP_MAKE_UNIQUE, line);
          else if (pick < 70) txn = new_request(OP_EVICT, line);
          else if (pick < 80) caches[AGENT].drop(line);
        end
        ST_SD: begin
          if      (pick < 35) txn = new_request(OP_WRITE_BACK, line);
          else if (pick < 60) txn = new_request(OP_WRITE_CLEAN, line);
          else if (pick < 80) txn = new_request(OP_CLEAN_UNIQUE, line);
        end
        ST_UC: begin
          if      (pick < 30) txn = new_request(OP_EVICT, line);
          else if (pick < 40) caches[AGENT].drop(line);
          else if (pick < 50) txn = new_request(OP_CLEAN_UNIQUE, line);
        end
        default: begin
          if      (pick < 50) txn = new_request(OP_WRITE_BACK, line);
          else if (pick < 80) txn = new_request(OP_WRITE_CLEAN, line);
        end
      endcase
    end
    if (txn == null)
      return;

    // Keep a copyback back while two writes ahead of it repeat an older
    // write's ID. Writes can only leave that list, so the rule still holds
    // when the copyback reaches AW. It is dropped before the cache changes,
    // so the line stays dirty and a snoop takes its data, which avoids the
    // held snoop response of design review row V-1.
    if ((txn.op == OP_WRITE_BACK || txn.op == OP_WRITE_CLEAN) && !issue_rule_off && write_id_repeats() > 1)
      return;

    case (txn.op)
      OP_WRITE_BACK, OP_EVICT: caches[AGENT].drop(line);
      OP_WRITE_CLEAN:          caches[AGENT].set(line, state == ST_SD ? ST_SC : ST_UC, caches[AGENT].data[line]);
      default: ;
    endcase
    issue(txn);
  endfunction

  // ==========================================================================
  // Cycle
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset)
        abandon_all();
      in_reset = 1'b1;
      w_owed   = 0;
      arvalid <= 1'b0;
      awvalid <= 1'b0;
      wvalid  <= 1'b0;
      rready  <= 1'b0;
      bready  <= 1'b0;
      acready <= 1'b0;
      crvalid <= 1'b0;
      cdvalid <= 1'b0;
      rack    <= 1'b0;
      wack    <= 1'b0;
    end else begin
      in_reset = 1'b0;
      cycle_body();
    end
  end

  function automatic void w_lead(input string what);
    w_lead_errors++;
    if (w_lead_errors <= 3)
      tb_error($sformatf("%s %s with no W beat owed by an accepted AW request", agent_name(AGENT), what));
    else
      error_count++;
  endfunction

  // wready only while an accepted write still expects beats, so W never leads its AW
  function automatic void check_w_owed();
    if (wready && w_owed <= 0)
      w_lead("WREADY high");
    if (wvalid && wready) begin
      if (w_owed <= 0)
        w_lead("W beat accepted");
      w_owed--;
    end
    if (awvalid && awready && op_has_wdata(aw_current.op))
      w_owed += aw_current.bad ? int'(aw_current.len) + 1 : 4;
  endfunction

  task automatic cycle_body();
    check_w_owed();

    // handshakes of the cycle that just ended
    if (arvalid && arready) begin
      ar_current.accepted = 1'b1;
      ar_current.t_accept = cycle;
      reads.push_back(ar_current);
      ar_current     = null;
      ar_accepted++;
      last_ar_accept = cycle;
      last_activity  = cycle;
    end
    if (awvalid && awready) begin
      aw_current.accepted = 1'b1;
      aw_current.t_accept = cycle;
      writes.push_back(aw_current);
      aw_current    = null;
      aw_accepted++;
      last_activity = cycle;
    end
    if (wvalid && wready) begin
      void'(w_beats.pop_front());
      void'(w_owner.pop_front());
      w_accepted++;
    end
    if (rvalid && rready) begin
      take_r();
      last_activity = cycle;
    end
    if (bvalid && bready) begin
      take_b();
      last_activity = cycle;
    end
    if (acvalid && acready) begin
      snoops.push_back(snoop_seen(AGENT, acaddr, acsnoop));
      snoop_due.push_back(cycle + (cr_delays.size() > 0 ? cr_delays.pop_front() : 0));
      ac_accepted++;
      last_activity = cycle;
    end
    if (crvalid && crready) begin
      if (snoop_absorbs)
        mark_absorbed(snoop_current.line);
      snoop_response(snoop_current, crresp, snoop_snapshot, snoop_absorbs);
      snoop_current = null;
      snoop_decided = 1'b0;
    end
    if (cdvalid && cdready)
      void'(cd_beats.pop_front());

    // own activity
    if (generate_on[AGENT]) begin
      if (chance(store_pct[AGENT], STREAM))
        local_store();
      if (chance(generate_pct[AGENT], STREAM))
        random_request();
    end

    // requests from the bench
    if (AGENT == CL) begin
      while (request_queue_cl.size() > 0) begin
        ha_txn txn;
        txn = request_queue_cl.pop_front();
        if (op_is_write(txn.op))
          aw_waiting.push_back(txn);
        else
          ar_waiting.push_back(txn);
      end
    end else begin
      while (request_queue_fb.size() > 0) begin
        ha_txn txn;
        txn = request_queue_fb.pop_front();
        if (op_is_write(txn.op))
          aw_waiting.push_back(txn);
        else
          ar_waiting.push_back(txn);
      end
    end

    // AR
    if (ar_current == null && ar_waiting.size() > 0) begin
      if (!ar_waiting[0].keep_wait && !chance(gap_pct[AGENT], STREAM))
        ar_current = ar_waiting.pop_front();
    end
    if (ar_current != null) begin
      arvalid  <= 1'b1;
      arid     <= ar_current.id;
      araddr   <= ar_current.addr;
      arlen    <= ar_current.len;
      arsize   <= ar_current.size;
      arburst  <= ar_current.burst;
      arsnoop  <= ar_current.snoop;
      ardomain <= ar_current.domain;
      arbar    <= ar_current.bar;
      aruser   <= ar_current.user;
    end else begin
      arvalid  <= 1'b0;
    end

    // AW, with its W beats queued behind those of older writes
    if (aw_current == null && aw_waiting.size() > 0)
      if (!aw_waiting[0].keep_wait && !chance(gap_pct[AGENT], STREAM))
        aw_current = aw_waiting.pop_front();
    if (aw_current != null) begin
      if (!aw_current.aw_driven) begin
        aw_current.aw_driven = 1'b1;
        if (op_has_wdata(aw_current.op)) begin
          int total;
          total = aw_current.bad ? int'(aw_current.len) + 1 : 4;
          for (int n = 0; n < total; n++) begin
            w_beat_t beat;
            beat.data = aw_current.wdata[128*(n % 4) +: 128];
            beat.strb = aw_current.wstrb[16*(n % 4) +: 16];
            beat.last = n == total - 1;
            w_beats.push_back(beat);
            w_owner.push_back(aw_current);
          end
        end
      end
    end
    if (aw_current != null) begin
      awvalid  <= 1'b1;
      awid     <= aw_current.id;
      awaddr   <= aw_current.addr;
      awlen    <= aw_current.len;
      awsize   <= aw_current.size;
      awburst  <= aw_current.burst;
      awsnoop  <= aw_current.snoop[2:0];
      awdomain <= aw_current.domain;
      awbar    <= aw_current.bar;
    end else begin
      awvalid  <= 1'b0;
    end

    // W, no beat of a write before its w_after cycle
    if (w_beats.size() > 0 && !w_hold && w_owner[0].w_after <= cycle &&
        (wvalid && !wready ? 1'b1 : !chance(gap_pct[AGENT], STREAM))) begin
      wvalid <= 1'b1;
      wdata  <= w_beats[0].data;
      wstrb  <= w_beats[0].strb;
      wlast  <= w_beats[0].last;
    end else if (!(wvalid && !wready)) begin
      wvalid <= 1'b0;
    end

    // readies
    rready  <= chance(ready_pct[AGENT], STREAM);
    bready  <= chance(ready_pct[AGENT], STREAM);
    acready <= chance(ready_pct[AGENT], STREAM);

    // snoop responses, in AC order
    if (snoop_current == null && snoops.size() > 0) begin
      snoop_current     = snoops.pop_front();
      snoop_current_due = snoop_due.pop_front();
      snoop_decided     = 1'b0;
    end
    if (snoop_current != null && !snoop_decided && !cr_hold) begin
      // an unaccepted WriteBack or WriteClean of the line must go first
      if (!own_write_in_flight(snoop_current.line, 1'b1))
        decide_snoop();
    end
    if (snoop_current != null && snoop_decided && cycle >= snoop_current_due &&
        (crvalid || !chance(gap_pct[AGENT], STREAM))) begin
      crvalid <= 1'b1;
      crresp  <= snoop_resp;
    end else begin
      crvalid <= 1'b0;
    end

    // CD
    if (cd_beats.size() > 0 && (cdvalid && !cdready ? 1'b1 : !chance(gap_pct[AGENT], STREAM))) begin
      cdvalid <= 1'b1;
      cddata  <= cd_beats[0];
      cdlast  <= cd_beats.size() == 1;
    end else if (!(cdvalid && !cdready)) begin
      cdvalid <= 1'b0;
    end

    // acknowledges, one per cycle each, in completion order
    rack <= 1'b0;
    wack <= 1'b0;
    if (rack_queue.size() > 0) begin
      if (rack_due[0] <= cycle && !rack_queue[0].hold_ack) begin
        rack <= 1'b1;
        retire(rack_queue[0]);
        void'(rack_queue.pop_front());
        void'(rack_due.pop_front());
        rack_count++;
      end
    end
    if (wack_queue.size() > 0) begin
      if (wack_due[0] <= cycle && !wack_queue[0].hold_ack) begin
        wack <= 1'b1;
        retire(wack_queue[0]);
        void'(wack_queue.pop_front());
        void'(wack_due.pop_front());
        wack_count++;
      end
    end
  endtask

  // ==========================================================================
  // Copyback issue rule
  // ==========================================================================

  // Write IDs from the first AWVALID cycle to the B handshake, in AW order.
  // Taken from the pins, so the check is independent of the queues above.
  logic [7:0]  issue_ids [$];
  bit          aw_offered;

  initial aw_offered = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      issue_ids.delete();
      aw_offered = 1'b0;
    end else begin
      if (awvalid && !aw_offered) begin
        if ((awsnoop == 3'b010 || awsnoop == 3'b011) && id_repeats(issue_ids) > 1)
          tb_error($sformatf("%s %s of line %h with ID %0d placed on AW while %0d outstanding writes repeat an older write's ID",
                             agent_name(AGENT), awsnoop == 3'b010 ? "WriteClean" : "WriteBack", awaddr[43:6], awid,
                             id_repeats(issue_ids)));
        issue_ids.push_back(awid);
      end
      aw_offered = awvalid && !awready;
      if (bvalid && bready)
        for (int i = 0; i < issue_ids.size(); i++)
          if (issue_ids[i] == bid) begin
            issue_ids.delete(i);
            break;
          end
    end
  end

  function automatic bit idle();
    return ar_current == null && aw_current == null && ar_waiting.size() == 0 && aw_waiting.size() == 0 &&
           reads.size() == 0 && writes.size() == 0 && w_beats.size() == 0 && snoops.size() == 0 &&
           snoop_current == null && cd_beats.size() == 0 && rack_queue.size() == 0 &&
           wack_queue.size() == 0 && !crvalid && !cdvalid &&
           (AGENT == CL ? request_queue_cl.size() == 0 : request_queue_fb.size() == 0);
  endfunction

endmodule
