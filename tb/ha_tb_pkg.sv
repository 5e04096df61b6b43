// ============================================================================
// ha_tb_pkg.sv  Testbench types, random numbers and shared state
// ============================================================================

`timescale 1ns/1ps

package ha_tb_pkg;

  // ==========================================================================
  // Types and encodings
  // ==========================================================================

  typedef logic [37:0]  line_t;
  typedef logic [511:0] line_data_t;
  typedef logic [63:0]  line_strb_t;

  typedef enum int {
    OP_READ_NO_SNOOP,
    OP_READ_ONCE,
    OP_READ_CLEAN,
    OP_READ_NOT_SHARED_DIRTY,
    OP_READ_SHARED,
    OP_READ_UNIQUE,
    OP_CLEAN_UNIQUE,
    OP_MAKE_UNIQUE,
    OP_WRITE_NO_SNOOP,
    OP_WRITE_UNIQUE,
    OP_WRITE_LINE_UNIQUE,
    OP_WRITE_BACK,
    OP_WRITE_CLEAN,
    OP_EVICT,
    OP_BAD_READ,
    OP_BAD_WRITE
  } op_t;

  typedef enum int {ST_I, ST_SC, ST_UC, ST_UD, ST_SD} cstate_t;

  localparam int CL = 0;
  localparam int FB = 1;

  localparam int CR_DT = 0;
  localparam int CR_ERR = 1;
  localparam int CR_PD = 2;
  localparam int CR_IS = 3;
  localparam int CR_WU = 4;

  localparam logic [3:0] AC_READ_ONCE     = 4'b0000;
  localparam logic [3:0] AC_READ_SHARED   = 4'b0001;
  localparam logic [3:0] AC_CLEAN_INVALID = 4'b1001;

  // snoop answers that a test may force on an agent
  localparam int ANSWER_RANDOM    = -1;
  localparam int ANSWER_KEEP      = 0;
  localparam int ANSWER_PASS      = 1;
  localparam int ANSWER_PASS_DROP = 2;
  localparam int ANSWER_NO_DATA   = 3;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic bit op_is_write(input op_t op);
    return op == OP_WRITE_NO_SNOOP || op == OP_WRITE_UNIQUE || op == OP_WRITE_LINE_UNIQUE ||
           op == OP_WRITE_BACK || op == OP_WRITE_CLEAN || op == OP_EVICT || op == OP_BAD_WRITE;
  endfunction

  function automatic bit op_has_wdata(input op_t op);
    return op_is_write(op) && op != OP_EVICT;
  endfunction

  function automatic bit op_reads_data(input op_t op);
    return op == OP_READ_NO_SNOOP || op == OP_READ_ONCE || op == OP_READ_CLEAN ||
           op == OP_READ_NOT_SHARED_DIRTY || op == OP_READ_SHARED || op == OP_READ_UNIQUE;
  endfunction

  function automatic bit op_non_coherent(input op_t op);
    return op == OP_READ_NO_SNOOP || op == OP_WRITE_NO_SNOOP;
  endfunction

  function automatic logic [3:0] ar_snoop_code(input op_t op);
    case (op)
      OP_READ_SHARED:           return 4'b0001;
      OP_READ_CLEAN:            return 4'b0010;
      OP_READ_NOT_SHARED_DIRTY: return 4'b0011;
      OP_READ_UNIQUE:           return 4'b0111;
      OP_CLEAN_UNIQUE:          return 4'b1011;
      OP_MAKE_UNIQUE:           return 4'b1100;
      default:                  return 4'b0000;
    endcase
  endfunction

  function automatic logic [2:0] aw_snoop_code(input op_t op);
    case (op)
      OP_WRITE_LINE_UNIQUE: return 3'b001;
      OP_WRITE_CLEAN:       return 3'b010;
      OP_WRITE_BACK:        return 3'b011;
      OP_EVICT:             return 3'b100;
      default:              return 3'b000;
    endcase
  endfunction

  function automatic string op_name(input op_t op);
    case (op)
      OP_READ_NO_SNOOP:         return "ReadNoSnoop";
      OP_READ_ONCE:             return "ReadOnce";
      OP_READ_CLEAN:            return "ReadClean";
      OP_READ_NOT_SHARED_DIRTY: return "ReadNotSharedDirty";
      OP_READ_SHARED:           return "ReadShared";
      OP_READ_UNIQUE:           return "ReadUnique";
      OP_CLEAN_UNIQUE:          return "CleanUnique";
      OP_MAKE_UNIQUE:           return "MakeUnique";
      OP_WRITE_NO_SNOOP:        return "WriteNoSnoop";
      OP_WRITE_UNIQUE:          return "WriteUnique";
      OP_WRITE_LINE_UNIQUE:     return "WriteLineUnique";
      OP_WRITE_BACK:            return "WriteBack";
      OP_WRITE_CLEAN:           return "WriteClean";
      OP_EVICT:                 return "Evict";
      OP_BAD_READ:              return "UnsupportedRead";
      default:                  return "UnsupportedWrite";
    endcase
  endfunction

  function automatic string agent_name(input int agent);
    return agent == CL ? "cluster" : "fabric";
  endfunction

  // ==========================================================================
  // Addresses
  // ==========================================================================

  function automatic line_t make_line(input int bank, input int set, input int tag);
    line_t line;
    line[1:0]   = bank[1:0];
    line[9:2]   = set[7:0];
    line[37:10] = tag[27:0];
    return line;
  endfunction

  function automatic int line_bank(input line_t line);
    return int'(line[1:0]);
  endfunction

  function automatic int line_set(input line_t line);
    return int'(line[9:2]);
  endfunction

  function automatic int set_key(input line_t line);
    return int'(line[9:0]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // One generator state per process that draws numbers: the test program,
  // each agent, the memory model and the register master. The order in which
  // a simulator runs the processes of one time step differs between the RTL
  // and each netlist, so a shared state would hand each process other numbers.
  localparam int RNG_MAIN    = 0;
  localparam int RNG_CLUSTER = 1;
  localparam int RNG_FABRIC  = 2;
  localparam int RNG_MEMORY  = 3;
  localparam int RNG_CONFIG  = 4;
  localparam int RNG_STREAMS = 5;

  longint unsigned rng_state [RNG_STREAMS];

  function automatic void rng_seed(input int unsigned seed);
    longint unsigned x;
    for (int s = 0; s < RNG_STREAMS; s++) begin
      x = 64'h9E37_79B9_7F4A_7C15 * (longint'(seed) * RNG_STREAMS + s + 1);
      x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
      x = x ^ (x >> 31);
      rng_state[s] = x == 0 ? 64'd1 : x;
    end
  endfunction

  function automatic int unsigned rnd(input int stream = RNG_MAIN);
    longint unsigned x;
    x = rng_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[stream] = x;
    x = x * 64'h2545_F491_4F6C_DD1D;
    return x[63:32];
  endfunction

  function automatic int range(input int low, input int high, input int stream = RNG_MAIN);
    if (high <= low)
      return low;
    return low + int'(rnd(stream) % (high - low + 1));
  endfunction

  function automatic bit chance(input int percent, input int stream = RNG_MAIN);
    return int'(rnd(stream) % 100) < percent;
  endfunction

  function automatic line_data_t rnd_line(input int stream = RNG_MAIN);
    line_data_t value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = rnd(stream);
    return value;
  endfunction

  // Initial memory contents, a fixed hash of the line address.
  function automatic line_data_t mem_init(input line_t line);
    line_data_t      value;
    longint unsigned x;
    x = {26'd0, line} * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    for (int i = 0; i < 8; i++) begin
      x = x ^ (x >> 31);
      x = x * 64'hBF58_476D_1CE4_E5B9;
      x = x ^ (x >> 29);
      value[64*i +: 64] = x;
    end
    return value;
  endfunction

  function automatic line_data_t merge_line(input line_data_t old_value, input line_data_t new_value,
                                            input line_strb_t strb);
    line_data_t value;
    for (int i = 0; i < 64; i++)
      value[8*i +: 8] = strb[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    return value;
  endfunction

  // ==========================================================================
  // Transactions
  // ==========================================================================

  class ha_txn;
    int          agent;
    op_t         op;
    line_t       line;
    logic [43:0] addr;
    logic [7:0]  id;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [3:0]  snoop;
    logic [1:0]  domain;
    logic [1:0]  bar;
    logic        user;
    bit          bad;
    line_data_t  wdata;
    line_strb_t  wstrb;

    // progress at the port
    bit          accepted;
    bit          aw_driven;
    int          beats;
    line_data_t  rdata;
    logic [3:0]  rresp;
    bit          resp_mixed;
    bit          done;
    longint      t_queue;
    longint      t_accept;
    longint      t_done;
    longint      t_answer;

    // snoops of the other agent that the model has given to this request
    int          snoops_ro;
    int          snoops_rs;
    int          snoops_ci;
    bit          snoop_data;
    bit          snoop_pass_dirty;
    bit          absorbed;
    bit          strobes_seen;
    bit          snoop_absorb;
    bit          snoop_error;
    bit          have_snap;
    line_data_t  snap;

    // test controls
    bit          hold_ack;
    bit          may_fail;
    int          ack_delay;
    bit          keep_wait;
    longint      w_after;

    function new();
      agent        = 0;
      op           = OP_READ_ONCE;
      line         = '0;
      addr         = '0;
      id           = '0;
      len          = 8'd3;
      size         = 3'd4;
      burst        = 2'd1;
      snoop        = 4'd0;
      domain       = 2'b01;
      bar          = 2'b00;
      user         = 1'b0;
      bad          = 1'b0;
      wdata        = '0;
      wstrb        = '0;
      accepted     = 1'b0;
      aw_driven    = 1'b0;
      beats        = 0;
      rdata        = '0;
      rresp        = '0;
      resp_mixed   = 1'b0;
      done         = 1'b0;
      t_queue      = 0;
      t_accept     = 0;
      t_done       = 0;
      t_answer     = 0;
      snoops_ro    = 0;
      snoops_rs    = 0;
      snoops_ci    = 0;
      snoop_data   = 1'b0;
      snoop_pass_dirty = 1'b0;
      absorbed     = 1'b0;
      strobes_seen = 1'b0;
      snoop_absorb = 1'b0;
      snoop_error  = 1'b0;
      have_snap    = 1'b0;
      snap         = '0;
      hold_ack     = 1'b0;
      may_fail     = 1'b0;
      ack_delay    = -1;
      keep_wait    = 1'b0;
      w_after      = 0;
    endfunction

    function int read_beats();
      if (bad)
        return int'(len) + 1;
      if (op == OP_CLEAN_UNIQUE || op == OP_MAKE_UNIQUE)
        return 1;
      return 4;
    endfunction

    // line chunk carried by read beat n
    function int chunk(input int n);
      if (burst == 2'b10)
        return (int'(addr[5:4]) + n) % 4;
      return n % 4;
    endfunction

    function int snoops();
      return snoops_ro + snoops_rs + snoops_ci;
    endfunction

    function string describe();
      return $sformatf("%s %s line %h id %0d", agent_name(agent), op_name(op), line, id);
    endfunction
  endclass

  class ha_cache;
    cstate_t    state [line_t];
    line_data_t data  [line_t];

    function cstate_t get(input line_t line);
      if (state.exists(line))
        return state[line];
      return ST_I;
    endfunction

    function void set(input line_t line, input cstate_t value, input line_data_t contents);
      state[line] = value;
      data[line]  = contents;
    endfunction

    function void drop(input line_t line);
      state[line] = ST_I;
    endfunction

    function bit dirty(input line_t line);
      return get(line) == ST_UD || get(line) == ST_SD;
    endfunction

    function void clear();
      state.delete();
      data.delete();
    endfunction
  endclass

  // ==========================================================================
  // Shared bench state
  // ==========================================================================

  longint      cycle;
  int          error_count;
  int          error_limit;
  bit          verbose;

  ha_cache     caches [2];
  ha_txn       request_queue_cl [$];
  ha_txn       request_queue_fb [$];

  // lines the random generators use
  line_t       pool [$];

  // channel behaviour per agent: percent chance of a gap before a valid, of
  // ready being high, and of a local store per cycle
  int          gap_pct [2];
  int          ready_pct [2];
  int          store_pct [2];
  int          ack_max_delay [2];
  bit          generate_on [2];
  int          generate_pct [2];
  int          max_outstanding [2];
  int          bad_pct [2];
  int          id_range [2];

  // DRAM controller contents, written by the memory model
  line_data_t  dram [line_t];
  int          dram_reads [line_t];
  int          dram_writes [line_t];
  int          snoop_answer [2];
  int          slverr_seen [2];
  int          shared_snoops;
  int          shared_dirty_kept;

  function automatic void tb_error(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $time, message);
  endfunction

  function automatic void tb_note(input string message);
    if (verbose)
      $display("[%0t] %s", $time, message);
  endfunction

  function automatic line_data_t dram_value(input line_t line);
    if (dram.exists(line))
      return dram[line];
    return mem_init(line);
  endfunction

  function automatic void push_request(input ha_txn txn);
    txn.t_queue = cycle;
    if (txn.agent == CL)
      request_queue_cl.push_back(txn);
    else
      request_queue_fb.push_back(txn);
  endfunction

  function automatic void bench_defaults();
    cycle       = 0;
    error_count = 0;
    error_limit = 20;
    verbose     = 1'b0;
    shared_snoops     = 0;
    shared_dirty_kept = 0;
    for (int a = 0; a < 2; a++) begin
      caches[a]          = new();
      gap_pct[a]         = 30;
      ready_pct[a]       = 70;
      store_pct[a]       = 2;
      ack_max_delay[a]   = 4;
      generate_on[a]     = 1'b0;
      generate_pct[a]    = 30;
      max_outstanding[a] = 12;
      bad_pct[a]         = 0;
      id_range[a]        = 8;
      snoop_answer[a]    = ANSWER_RANDOM;
      slverr_seen[a]     = 0;
    end
  endfunction

endpackage
