// ============================================================================
// ha_snoop.sv  Snoop issue and response collection for both ports
// ============================================================================

module ha_snoop
  import ha_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // commands from the tracker
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [ENTRY_W-1:0]  cmd_entry,
  input  logic [LINE_W-1:0]   cmd_line,
  input  logic [1:0]          cmd_agents,
  input  logic [3:0]          cmd_type,
  input  logic [PTR_W-1:0]    cmd_ptr,

  // completions to the tracker
  output logic                done_valid,
  output logic [ENTRY_W-1:0]  done_entry,
  output logic [1:0]          done_agents,
  output logic [4:0]          done_resp_cl,
  output logic [4:0]          done_resp_fb,

  // cluster port
  output logic                cl_snoop_valid,
  input  logic                cl_snoop_ready,
  output logic [LINE_W-1:0]   cl_snoop_line,
  output logic [3:0]          cl_snoop_type,
  output logic [PTR_W-1:0]    cl_snoop_ptr,
  input  logic                cl_snoop_resp_valid,
  input  logic [4:0]          cl_snoop_resp,
  input  logic                cl_cd_done_valid,

  // fabric port
  output logic                fb_snoop_valid,
  input  logic                fb_snoop_ready,
  output logic [LINE_W-1:0]   fb_snoop_line,
  output logic [3:0]          fb_snoop_type,
  output logic [PTR_W-1:0]    fb_snoop_ptr,
  input  logic                fb_snoop_resp_valid,
  input  logic [4:0]          fb_snoop_resp,
  input  logic                fb_cd_done_valid,

  // ports whose snoop is not yet answered on CR
  output logic [1:0]          resp_wait,

  // events
  output logic [1:0]          snoop_issued
);

  // ==========================================================================
  // Command slots, one per port
  // ==========================================================================

  // A command takes the slot of every port that it snoops, and it is taken
  // only when all of them are free. An eviction that snoops both agents
  // holds both slots and completes once.
  logic [1:0]               busy;
  logic [1:0]               load;
  logic                     accept;
  logic [1:0]               grant;
  logic [ENTRY_W-1:0]       slot_entry  [2];
  logic [1:0]               slot_agents [2];
  logic [LINE_W-1:0]        slot_line   [2];
  logic [3:0]               slot_type   [2];
  logic [PTR_W-1:0]         slot_ptr    [2];

  assign cmd_ready = ~|(cmd_agents & busy);
  assign accept    = cmd_valid & cmd_ready;
  assign load      = accept ? cmd_agents : 2'b00;

  for (genvar a = 0; a < 2; a++) begin : g_slot
    logic slot_clk;

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[a]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [ENTRY_W-1:0] entry_q;
    logic [1:0]         agents_q;
    logic [LINE_W-1:0]  line_q;
    logic [3:0]         type_q;
    logic [PTR_W-1:0]   ptr_q;

    always_ff @(posedge slot_clk) begin
      entry_q  <= cmd_entry;
      agents_q <= cmd_agents;
      line_q   <= cmd_line;
      type_q   <= cmd_type;
      ptr_q    <= cmd_ptr;
    end

    assign slot_entry[a]  = entry_q;
    assign slot_agents[a] = agents_q;
    assign slot_line[a]   = line_q;
    assign slot_type[a]   = type_q;
    assign slot_ptr[a]    = ptr_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 2'b00;
    else
      busy <= (busy & ~grant) | load;
  end

  assign cl_snoop_line = slot_line[AGENT_CL];
  assign cl_snoop_type = slot_type[AGENT_CL];
  assign cl_snoop_ptr  = slot_ptr[AGENT_CL];
  assign fb_snoop_line = slot_line[AGENT_FB];
  assign fb_snoop_type = slot_type[AGENT_FB];
  assign fb_snoop_ptr  = slot_ptr[AGENT_FB];

  // ==========================================================================
  // Issue and collection per port
  // ==========================================================================

  logic [1:0] issue;
  logic [1:0] issued;
  logic [1:0] resp_valid;
  logic [1:0] cd_done;
  logic [1:0] got_resp;
  logic [1:0] got_data;
  logic [1:0] finished;
  logic [4:0] resp [2];

  assign cl_snoop_valid = issue[AGENT_CL];
  assign fb_snoop_valid = issue[AGENT_FB];

  assign issued[AGENT_CL]     = issue[AGENT_CL] & cl_snoop_ready;
  assign issued[AGENT_FB]     = issue[AGENT_FB] & fb_snoop_ready;
  assign resp_valid[AGENT_CL] = cl_snoop_resp_valid;
  assign resp_valid[AGENT_FB] = fb_snoop_resp_valid;
  assign cd_done[AGENT_CL]    = cl_cd_done_valid;
  assign cd_done[AGENT_FB]    = fb_cd_done_valid;

  // CD may complete before its CR is seen, so both are recorded apart
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue        <= '0;
      got_resp     <= '0;
      got_data     <= '0;
      snoop_issued <= '0;
    end else begin
      snoop_issued <= issued;
      issue        <= (issue & ~issued) | load;
      got_resp     <= (got_resp | resp_valid) & ~load;
      got_data     <= (got_data | cd_done) & ~load;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (load[a])
        resp[a] <= '0;
      else if (resp_valid[a])
        resp[a] <= a == AGENT_CL ? cl_snoop_resp : fb_snoop_resp;
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++)
      finished[a] = busy[a] & ~issue[a] & got_resp[a] & (~resp[a][CR_DATA_TRANSFER] | got_data[a]);
  end

  assign resp_wait = busy & ~got_resp;

  // ==========================================================================
  // Completion
  // ==========================================================================

  // Two single-port commands that finish in the same cycle complete one
  // after the other, the one not granted last going first.
  logic [1:0] pair;
  logic [1:0] single;
  logic       pair_ready;
  logic       last_fb;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      pair[a]   = slot_agents[a] == 2'b11;
      single[a] = finished[a] & ~pair[a];
    end
    pair_ready = finished[AGENT_CL] & finished[AGENT_FB] & pair[AGENT_CL];
    if (pair_ready)
      grant = 2'b11;
    else if (single == 2'b11)
      grant = last_fb ? 2'b01 : 2'b10;
    else
      grant = single;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      last_fb    <= 1'b0;
    end else begin
      done_valid <= |grant;
      if (grant == 2'b01 || grant == 2'b10)
        last_fb <= grant[AGENT_FB];
    end
  end

  logic done_clk;

  ha_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_entry   <= grant[AGENT_CL] ? slot_entry[AGENT_CL]  : slot_entry[AGENT_FB];
    done_agents  <= grant[AGENT_CL] ? slot_agents[AGENT_CL] : slot_agents[AGENT_FB];
    done_resp_cl <= grant[AGENT_CL] ? resp[AGENT_CL] : 5'd0;
    done_resp_fb <= grant[AGENT_FB] ? resp[AGENT_FB] : 5'd0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_valid && cmd_agents == 2'b00));
      for (int a = 0; a < 2; a++)
        assert (!(busy[a] && pair[a]) ||
                (busy[1-a] && pair[1-a] && slot_entry[1-a] == slot_entry[a]));
    end
  end

endmodule
