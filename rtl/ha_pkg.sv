// ============================================================================
// ha_pkg.sv  Shared types and protocol tables of the home agent
// ============================================================================

package ha_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int ADDR_W      = 44;
  localparam int LINE_W      = 38;
  localparam int ID_W        = 8;
  localparam int BEAT_W      = 128;
  localparam int ROW_W       = 256;
  localparam int TAG_W       = 28;
  localparam int SET_W       = 8;
  localparam int BANKS       = 4;
  localparam int WAYS        = 8;
  localparam int WAY_W       = 3;
  localparam int DIR_ENTRY_W = 32;
  localparam int BUF_LINES   = 64;
  localparam int PTR_W       = 6;
  localparam int ENTRY_W     = 6;
  localparam int MAX_ENTRIES = 48;

  localparam int EVICT_RESERVE = 4;
  localparam int AW_RESERVE    = 1;

  localparam int AGENT_CL = 0;
  localparam int AGENT_FB = 1;

  // requesters of the hazard check, one match vector each
  localparam int SOURCES      = 5;
  localparam int SOURCE_EVICT = 0;
  localparam int SOURCE_CL_AR = 1;
  localparam int SOURCE_CL_AW = 2;
  localparam int SOURCE_FB_AR = 3;
  localparam int SOURCE_FB_AW = 4;

  // ==========================================================================
  // Requests
  // ==========================================================================

  typedef enum logic [3:0] {
    OP_READ_ONCE    = 4'd0,
    OP_READ_SHARED  = 4'd1,
    OP_READ_UNIQUE  = 4'd2,
    OP_CLEAN_UNIQUE = 4'd3,
    OP_WRITE_UNIQUE = 4'd4,
    OP_WRITE_BACK   = 4'd5,
    OP_WRITE_CLEAN  = 4'd6,
    OP_EVICT        = 4'd7,
    OP_BAD_READ     = 4'd8,
    OP_BAD_WRITE    = 4'd9,
    OP_VICTIM       = 4'd10
  } op_e;

  // snoop codes on ACSNOOP
  localparam logic [3:0] AC_READ_ONCE     = 4'b0000;
  localparam logic [3:0] AC_READ_SHARED   = 4'b0001;
  localparam logic [3:0] AC_CLEAN_INVALID = 4'b1001;

  // response codes
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // CRRESP bits
  localparam int CR_DATA_TRANSFER = 0;
  localparam int CR_ERROR         = 1;
  localparam int CR_PASS_DIRTY    = 2;
  localparam int CR_IS_SHARED     = 3;
  localparam int CR_WAS_UNIQUE    = 4;

  // decoded request from an ACE port skid buffer to the intake
  typedef struct packed {
    logic              valid;
    logic [LINE_W-1:0] line;
    op_e               op;
    logic [ID_W-1:0]   id;
    logic [7:0]        len;
    logic [1:0]        first_beat;
    logic              prefetch;
    logic [PTR_W-1:0]  ptr;
    logic              wdone;
    logic              absorbed;
  } port_req_t;

  // lookup request broadcast to the banks (E1 register)
  typedef struct packed {
    logic               valid;
    logic [1:0]         bank;
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [ENTRY_W-1:0] entry;
    op_e                op;
    logic               agent;
  } lookup_t;

  // directory state of one line
  typedef struct packed {
    logic unique_bit;
    logic present_fb;
    logic present_cl;
  } dir_state_t;

  // lookup result of a bank (E3 register)
  typedef struct packed {
    logic               valid;
    logic [ENTRY_W-1:0] entry;
    logic               replay;
    logic               victim;
    logic               hit;
    logic               forced;
    dir_state_t         state;
  } lookup_result_t;

  // victim handed to the intake by a bank eviction slot
  typedef struct packed {
    logic              valid;
    logic [LINE_W-1:0] line;
    dir_state_t        state;
  } victim_t;

  // ==========================================================================
  // Directory entries
  // ==========================================================================

  typedef struct packed {
    logic             parity;
    logic             unique_bit;
    logic             present_fb;
    logic             present_cl;
    logic [TAG_W-1:0] tag;
  } dir_entry_t;

  function automatic logic entry_parity_ok(input dir_entry_t entry);
    return ~^entry;
  endfunction

  function automatic dir_entry_t make_entry(input logic [TAG_W-1:0] tag,
                                            input dir_state_t state);
    dir_entry_t entry;
    entry.tag        = tag;
    entry.present_cl = state.present_cl;
    entry.present_fb = state.present_fb;
    entry.unique_bit = state.unique_bit;
    entry.parity     = ^{state.unique_bit, state.present_fb, state.present_cl, tag};
    return entry;
  endfunction

  function automatic logic entry_free(input dir_entry_t entry);
    return entry_parity_ok(entry) & ~entry.present_cl & ~entry.present_fb & ~entry.unique_bit;
  endfunction

  // unknown code: written over a way whose parity failed
  function automatic logic entry_unknown(input dir_entry_t entry);
    return entry_parity_ok(entry) & ~entry.present_cl & ~entry.present_fb & entry.unique_bit;
  endfunction

  // ==========================================================================
  // ACE request decoding
  // ==========================================================================

  function automatic op_e decode_read(input logic [3:0]        snoop,
                                      input logic [1:0]        domain,
                                      input logic [1:0]        barrier,
                                      input logic [7:0]        len,
                                      input logic [2:0]        size,
                                      input logic [1:0]        burst,
                                      input logic [ADDR_W-1:0] addr);
    logic shareable;
    logic shape_ok;
    op_e  op;
    shareable = (domain == 2'b01) | (domain == 2'b10);
    shape_ok  = (barrier == 2'b00) & (len == 8'd3) & (size == 3'd4) &
                (((burst == 2'b01) & (addr[5:0] == 6'd0)) |
                 ((burst == 2'b10) & (addr[3:0] == 4'd0)));
    op = OP_BAD_READ;
    if (!shareable) begin
      if (snoop == 4'b0000)
        op = OP_READ_ONCE;
    end else begin
      case (snoop)
        4'b0000: op = OP_READ_ONCE;
        4'b0001: op = OP_READ_SHARED;
        4'b0010: op = OP_READ_SHARED;
        4'b0011: op = OP_READ_SHARED;
        4'b0111: op = OP_READ_UNIQUE;
        4'b1011: op = OP_CLEAN_UNIQUE;
        4'b1100: op = OP_CLEAN_UNIQUE;
        default: op = OP_BAD_READ;
      endcase
    end
    if (!shape_ok)
      op = OP_BAD_READ;
    return op;
  endfunction

  function automatic op_e decode_write(input logic [2:0]        snoop,
                                       input logic [1:0]        domain,
                                       input logic [1:0]        barrier,
                                       input logic [7:0]        len,
                                       input logic [2:0]        size,
                                       input logic [1:0]        burst,
                                       input logic [ADDR_W-1:0] addr);
    logic shareable;
    logic shape_ok;
    op_e  op;
    shareable = (domain == 2'b01) | (domain == 2'b10);
    shape_ok  = (barrier == 2'b00) & (len == 8'd3) & (size == 3'd4) &
                (burst == 2'b01) & (addr[5:0] == 6'd0);
    case (snoop)
      3'b000: op = OP_WRITE_UNIQUE;
      3'b001: op = shareable ? OP_WRITE_UNIQUE : OP_BAD_WRITE;
      3'b010: op = shareable ? OP_WRITE_CLEAN : OP_BAD_WRITE;
      3'b011: op = shareable ? OP_WRITE_BACK : OP_BAD_WRITE;
      3'b100: op = shareable ? OP_EVICT : OP_BAD_WRITE;
      default: op = OP_BAD_WRITE;
    endcase
    if (!shape_ok)
      op = OP_BAD_WRITE;
    return op;
  endfunction

  function automatic logic op_is_write(input op_e op);
    return (op == OP_WRITE_UNIQUE) | (op == OP_WRITE_BACK) | (op == OP_WRITE_CLEAN) |
           (op == OP_EVICT) | (op == OP_BAD_WRITE);
  endfunction

  // ==========================================================================
  // Protocol table
  // ==========================================================================

  // What a lookup decides for requester agent from the line's old state.
  typedef struct packed {
    logic       snoop_cl;
    logic       snoop_fb;
    logic [3:0] snoop_type;
    logic       memory_read;
    logic       memory_write;
    logic       is_shared;
    logic       needs_way;
    dir_state_t next_state;
  } dir_action_t;

  function automatic dir_action_t dir_action(input op_e        op,
                                             input logic       agent,
                                             input logic       hit,
                                             input logic       forced,
                                             input dir_state_t old_state);
    logic        present_requester;
    logic        present_other;
    logic        unique_bit;
    logic        snoop_other;
    logic        next_requester;
    logic        next_other;
    logic        next_unique;
    dir_action_t action;

    present_requester = agent ? old_state.present_fb : old_state.present_cl;
    present_other     = agent ? old_state.present_cl : old_state.present_fb;
    unique_bit        = old_state.unique_bit;
    if (forced) begin
      present_requester = 1'b1;
      present_other     = 1'b1;
      unique_bit        = 1'b1;
    end

    snoop_other    = 1'b0;
    next_requester = present_requester;
    next_other     = present_other;
    next_unique    = unique_bit;

    action              = '0;
    action.snoop_type   = AC_CLEAN_INVALID;

    case (op)
      // the other agent may hold the line dirty, shared or unique
      OP_READ_ONCE: begin
        snoop_other        = present_other;
        action.snoop_type  = AC_READ_ONCE;
        action.memory_read = ~snoop_other;
      end
      OP_READ_SHARED: begin
        snoop_other        = present_other;
        action.snoop_type  = AC_READ_SHARED;
        action.memory_read = ~snoop_other;
        action.is_shared   = present_other;
        next_requester     = 1'b1;
        next_other         = present_other;
        next_unique        = ~present_other;
      end
      OP_READ_UNIQUE: begin
        snoop_other        = present_other;
        action.memory_read = ~snoop_other;
        next_requester     = 1'b1;
        next_other         = 1'b0;
        next_unique        = 1'b1;
      end
      OP_CLEAN_UNIQUE: begin
        snoop_other    = present_other;
        next_requester = 1'b1;
        next_other     = 1'b0;
        next_unique    = 1'b1;
      end
      OP_WRITE_UNIQUE: begin
        snoop_other         = present_other;
        action.memory_write = 1'b1;
        next_other          = 1'b0;
        next_unique         = present_requester;
      end
      // a stale WriteBack or Evict leaves the directory as it is
      OP_WRITE_BACK: begin
        action.memory_write = present_requester;
        if (present_requester) begin
          next_requester = 1'b0;
          next_unique    = 1'b0;
        end
      end
      OP_WRITE_CLEAN: begin
        action.memory_write = present_requester;
      end
      OP_EVICT: begin
        if (present_requester) begin
          next_requester = 1'b0;
          next_unique    = 1'b0;
        end
      end
      default: begin
      end
    endcase

    // both present is never unique
    if (next_requester & next_other)
      next_unique = 1'b0;
    if (~next_requester & ~next_other)
      next_unique = 1'b0;

    action.snoop_cl = agent ? snoop_other : 1'b0;
    action.snoop_fb = agent ? 1'b0 : snoop_other;
    action.next_state.present_cl = agent ? next_other : next_requester;
    action.next_state.present_fb = agent ? next_requester : next_other;
    action.next_state.unique_bit = next_unique;
    action.needs_way = ~hit & (next_requester | next_other);
    return action;
  endfunction

endpackage
