// ============================================================================
// ha_intake.sv  Request arbiter ahead of the hazard check
// ============================================================================

module ha_intake
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // port enable: reset done, directory cleared, stale returns drained
  input  logic                clear_busy,
  input  logic                discard_busy,
  output logic                port_enable,

  // external requesters
  input  port_req_t           cl_ar_req,
  output logic                cl_ar_pop,
  input  port_req_t           cl_aw_req,
  output logic                cl_aw_pop,
  input  port_req_t           fb_ar_req,
  output logic                fb_ar_pop,
  input  port_req_t           fb_aw_req,
  output logic                fb_aw_pop,

  // victims from the bank eviction slots
  input  victim_t [BANKS-1:0] victim,
  output logic [BANKS-1:0]    victim_taken,

  // woken waiters and replays from the tracker
  input  logic                wake_valid,
  output logic                wake_ready,
  input  logic [ENTRY_W-1:0]  wake_entry,
  input  logic [LINE_W-1:0]   wake_line,

  // admission state from the tracker and banks
  input  logic [BANKS-1:0]    bank_ready,
  input  logic                can_alloc_read,
  input  logic [1:0]          can_alloc_write,
  input  logic                can_alloc_victim,
  input  logic [ENTRY_W:0]    free_count,

  // chosen request to the tracker (hazard-check cycle)
  output logic                alloc_valid,
  output logic                alloc_victim,
  output logic                alloc_agent,
  output port_req_t           alloc_req,
  output dir_state_t          alloc_victim_state,
  output logic                alloc_wake,
  output logic [ENTRY_W-1:0]  alloc_wake_entry,

  // every requester and its grant, for the match vectors of the tracker
  output port_req_t [SOURCES-1:0] source_req,
  output logic [SOURCES-1:0]  alloc_source
);

  localparam int CL_AR = 0;
  localparam int CL_AW = 1;
  localparam int FB_AR = 2;
  localparam int FB_AW = 3;

  // ==========================================================================
  // Port enable
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_enable <= 1'b0;
    else
      port_enable <= !clear_busy && !discard_busy;
  end

  // ==========================================================================
  // Eligibility
  // ==========================================================================

  function automatic logic bank_open(input op_e op, input logic [1:0] bank, input logic [BANKS-1:0] ready);
    return (op == OP_BAD_READ) || (op == OP_BAD_WRITE) || ready[bank];
  endfunction

  // Cluster reads are kept as one term with slack: ECO 1 ANDs the free-count
  // and prefetch conditions into it.
  logic       cl_ar_eligible;
  logic       cl_aw_eligible;
  logic       fb_ar_eligible;
  logic       fb_aw_eligible;
  logic [3:0] eligible;

  assign cl_ar_eligible = cl_ar_req.valid && bank_open(cl_ar_req.op, cl_ar_req.line[1:0], bank_ready) && can_alloc_read;
  assign cl_aw_eligible = cl_aw_req.valid && bank_open(cl_aw_req.op, cl_aw_req.line[1:0], bank_ready) && can_alloc_write[AGENT_CL];
  assign fb_ar_eligible = fb_ar_req.valid && bank_open(fb_ar_req.op, fb_ar_req.line[1:0], bank_ready) && can_alloc_read;
  assign fb_aw_eligible = fb_aw_req.valid && bank_open(fb_aw_req.op, fb_aw_req.line[1:0], bank_ready) && can_alloc_write[AGENT_FB];

  assign eligible[CL_AR] = cl_ar_eligible;
  assign eligible[CL_AW] = cl_aw_eligible;
  assign eligible[FB_AR] = fb_ar_eligible;
  assign eligible[FB_AW] = fb_aw_eligible;

  // ==========================================================================
  // Victims and wakes
  // ==========================================================================

  logic [BANKS-1:0] victim_valid;
  logic [BANKS-1:0] victim_pick;
  logic             take_victim;
  logic             take_wake;
  logic             take_external;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      victim_valid[b] = victim[b].valid;
    victim_pick = victim_valid & (~victim_valid + 1'b1);
  end

  assign take_victim   = |victim_valid && can_alloc_victim;
  assign take_wake     = !take_victim && wake_valid && bank_ready[wake_line[1:0]];
  assign take_external = !take_victim && !take_wake;

  // ==========================================================================
  // Round-robin over the external requesters
  // ==========================================================================

  logic [1:0] last_grant;
  logic [3:0] chosen;
  logic [3:0] grant;
  logic [1:0] grant_index;

  // A fixed-priority pick for each value of the registered pointer, which
  // then selects one, keeps the requests off the pointer's carry chain.
  always_comb begin
    logic [3:0][3:0] pick;
    for (int last = 0; last < 4; last++) begin
      logic taken;
      pick[last] = 4'b0;
      taken      = 1'b0;
      for (int offset = 1; offset <= 4; offset++) begin
        if (!taken && eligible[(last + offset) % 4]) begin
          taken                           = 1'b1;
          pick[last][(last + offset) % 4] = 1'b1;
        end
      end
    end
    chosen      = pick[last_grant];
    grant       = take_external ? chosen : 4'b0;
    grant_index = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_grant <= 2'd3;
    else if (|grant)
      last_grant <= grant_index;
  end

  assign cl_ar_pop = grant[CL_AR];
  assign cl_aw_pop = grant[CL_AW];
  assign fb_ar_pop = grant[FB_AR];
  assign fb_aw_pop = grant[FB_AW];

  assign victim_taken = take_victim ? victim_pick : '0;

  // ==========================================================================
  // Chosen request
  // ==========================================================================

  port_req_t  victim_req;
  dir_state_t victim_state;

  always_comb begin
    victim_req   = '0;
    victim_state = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (victim_pick[b]) begin
        victim_req.line = victim[b].line;
        victim_state    = victim[b].state;
      end
    end
    victim_req.valid = 1'b1;
    victim_req.op    = OP_VICTIM;
  end

  // One-hot AND-OR select. The tracker reads the request only when it
  // allocates an entry, so the select skips the wake and victim gating of
  // the grant and a victim simply takes precedence.
  always_comb begin
    alloc_req = '0;
    if (chosen[CL_AR])
      alloc_req = alloc_req | cl_ar_req;
    if (chosen[CL_AW])
      alloc_req = alloc_req | cl_aw_req;
    if (chosen[FB_AR])
      alloc_req = alloc_req | fb_ar_req;
    if (chosen[FB_AW])
      alloc_req = alloc_req | fb_aw_req;
    if (take_victim)
      alloc_req = victim_req;
  end

  assign source_req[SOURCE_EVICT] = victim_req;
  assign source_req[SOURCE_CL_AR] = cl_ar_req;
  assign source_req[SOURCE_CL_AW] = cl_aw_req;
  assign source_req[SOURCE_FB_AR] = fb_ar_req;
  assign source_req[SOURCE_FB_AW] = fb_aw_req;

  assign alloc_source[SOURCE_EVICT] = take_victim;
  assign alloc_source[SOURCE_CL_AR] = grant[CL_AR];
  assign alloc_source[SOURCE_CL_AW] = grant[CL_AW];
  assign alloc_source[SOURCE_FB_AR] = grant[FB_AR];
  assign alloc_source[SOURCE_FB_AW] = grant[FB_AW];

  assign alloc_valid        = take_victim || take_wake || |grant;
  assign alloc_victim       = take_victim;
  assign alloc_agent        = grant[FB_AR] || grant[FB_AW];
  assign alloc_victim_state = victim_state;
  assign alloc_wake         = take_wake;
  assign alloc_wake_entry   = wake_entry;
  assign wake_ready         = take_wake;

endmodule
