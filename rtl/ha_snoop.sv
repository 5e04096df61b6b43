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

  // events
  output logic [1:0]          snoop_issued
);

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic               busy;
  logic               accept;
  logic [LINE_W-1:0]  line;
  logic [3:0]         snoop_type;
  logic [PTR_W-1:0]   ptr;
  logic               cmd_clk;

  assign cmd_ready = ~busy;
  assign accept    = cmd_valid & ~busy;

  ha_clock_gate u_cmd_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    line        <= cmd_line;
    snoop_type  <= cmd_type;
    ptr         <= cmd_ptr;
    done_entry  <= cmd_entry;
    done_agents <= cmd_agents;
  end

  assign cl_snoop_line = line;
  assign cl_snoop_type = snoop_type;
  assign cl_snoop_ptr  = ptr;
  assign fb_snoop_line = line;
  assign fb_snoop_type = snoop_type;
  assign fb_snoop_ptr  = ptr;

  // ==========================================================================
  // Issue and collection per agent
  // ==========================================================================

  logic [1:0] issue;
  logic [1:0] issued;
  logic [1:0] resp_valid;
  logic [1:0] cd_done;
  logic [1:0] got_resp;
  logic [1:0] got_data;
  logic [1:0] agent_done;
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
      if (accept) begin
        issue    <= cmd_agents;
        got_resp <= '0;
        got_data <= '0;
      end else begin
        issue    <= issue & ~issued;
        got_resp <= got_resp | resp_valid;
        got_data <= got_data | cd_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      if (accept)
        resp[a] <= '0;
      else if (resp_valid[a])
        resp[a] <= a == AGENT_CL ? cl_snoop_resp : fb_snoop_resp;
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++)
      agent_done[a] = ~done_agents[a] | (got_resp[a] & (~resp[a][CR_DATA_TRANSFER] | got_data[a]));
  end

  assign done_resp_cl = resp[AGENT_CL];
  assign done_resp_fb = resp[AGENT_FB];

  // ==========================================================================
  // Completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      done_valid <= busy & ~done_valid & (&agent_done);
      if (accept)
        busy <= 1'b1;
      else if (done_valid)
        busy <= 1'b0;
    end
  end

endmodule
