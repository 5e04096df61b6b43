// ============================================================================
// rosefinch_ha.sv  Coherent home agent and snoop-filter directory
// ============================================================================

module rosefinch_ha
  import ha_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (

  // clocks and resets
  input  logic         clk,
  input  logic         mem_clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         mem_rst_n,
  input  logic         cfg_rst_n,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // cluster ACE: AR
  input  logic         cl_arvalid,
  output logic         cl_arready,
  input  logic [7:0]   cl_arid,
  input  logic [43:0]  cl_araddr,
  input  logic [7:0]   cl_arlen,
  input  logic [2:0]   cl_arsize,
  input  logic [1:0]   cl_arburst,
  input  logic [3:0]   cl_arsnoop,
  input  logic [1:0]   cl_ardomain,
  input  logic [1:0]   cl_arbar,
  input  logic [0:0]   cl_aruser,
  // cluster ACE: AW
  input  logic         cl_awvalid,
  output logic         cl_awready,
  input  logic [7:0]   cl_awid,
  input  logic [43:0]  cl_awaddr,
  input  logic [7:0]   cl_awlen,
  input  logic [2:0]   cl_awsize,
  input  logic [1:0]   cl_awburst,
  input  logic [2:0]   cl_awsnoop,
  input  logic [1:0]   cl_awdomain,
  input  logic [1:0]   cl_awbar,
  // cluster ACE: W
  input  logic         cl_wvalid,
  output logic         cl_wready,
  input  logic [127:0] cl_wdata,
  input  logic [15:0]  cl_wstrb,
  input  logic         cl_wlast,
  // cluster ACE: R
  output logic         cl_rvalid,
  input  logic         cl_rready,
  output logic [7:0]   cl_rid,
  output logic [127:0] cl_rdata,
  output logic [3:0]   cl_rresp,
  output logic         cl_rlast,
  // cluster ACE: B
  output logic         cl_bvalid,
  input  logic         cl_bready,
  output logic [7:0]   cl_bid,
  output logic [1:0]   cl_bresp,
  // cluster ACE: AC
  output logic         cl_acvalid,
  input  logic         cl_acready,
  output logic [43:0]  cl_acaddr,
  output logic [3:0]   cl_acsnoop,
  // cluster ACE: CR
  input  logic         cl_crvalid,
  output logic         cl_crready,
  input  logic [4:0]   cl_crresp,
  // cluster ACE: CD
  input  logic         cl_cdvalid,
  output logic         cl_cdready,
  input  logic [127:0] cl_cddata,
  input  logic         cl_cdlast,
  // cluster ACE: acknowledges
  input  logic         cl_rack,
  input  logic         cl_wack,

  // fabric ACE: AR
  input  logic         fb_arvalid,
  output logic         fb_arready,
  input  logic [7:0]   fb_arid,
  input  logic [43:0]  fb_araddr,
  input  logic [7:0]   fb_arlen,
  input  logic [2:0]   fb_arsize,
  input  logic [1:0]   fb_arburst,
  input  logic [3:0]   fb_arsnoop,
  input  logic [1:0]   fb_ardomain,
  input  logic [1:0]   fb_arbar,
  input  logic [0:0]   fb_aruser,
  // fabric ACE: AW
  input  logic         fb_awvalid,
  output logic         fb_awready,
  input  logic [7:0]   fb_awid,
  input  logic [43:0]  fb_awaddr,
  input  logic [7:0]   fb_awlen,
  input  logic [2:0]   fb_awsize,
  input  logic [1:0]   fb_awburst,
  input  logic [2:0]   fb_awsnoop,
  input  logic [1:0]   fb_awdomain,
  input  logic [1:0]   fb_awbar,
  // fabric ACE: W
  input  logic         fb_wvalid,
  output logic         fb_wready,
  input  logic [127:0] fb_wdata,
  input  logic [15:0]  fb_wstrb,
  input  logic         fb_wlast,
  // fabric ACE: R
  output logic         fb_rvalid,
  input  logic         fb_rready,
  output logic [7:0]   fb_rid,
  output logic [127:0] fb_rdata,
  output logic [3:0]   fb_rresp,
  output logic         fb_rlast,
  // fabric ACE: B
  output logic         fb_bvalid,
  input  logic         fb_bready,
  output logic [7:0]   fb_bid,
  output logic [1:0]   fb_bresp,
  // fabric ACE: AC
  output logic         fb_acvalid,
  input  logic         fb_acready,
  output logic [43:0]  fb_acaddr,
  output logic [3:0]   fb_acsnoop,
  // fabric ACE: CR
  input  logic         fb_crvalid,
  output logic         fb_crready,
  input  logic [4:0]   fb_crresp,
  // fabric ACE: CD
  input  logic         fb_cdvalid,
  output logic         fb_cdready,
  input  logic [127:0] fb_cddata,
  input  logic         fb_cdlast,
  // fabric ACE: acknowledges
  input  logic         fb_rack,
  input  logic         fb_wack,

  // memory requests
  output logic         mc_req_valid,
  input  logic         mc_req_ready,
  output logic [37:0]  mc_req_addr,
  output logic         mc_req_write,
  output logic [5:0]   mc_req_tag,
  // memory write data
  output logic         mc_wd_valid,
  input  logic         mc_wd_ready,
  output logic [255:0] mc_wd_data,
  output logic [31:0]  mc_wd_strb,
  output logic         mc_wd_last,
  // memory read data
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [255:0] mc_rd_data,
  input  logic [5:0]   mc_rd_tag,
  input  logic         mc_rd_last,

  // AXI4-Lite configuration
  input  logic         cfg_awvalid,
  output logic         cfg_awready,
  input  logic [11:0]  cfg_awaddr,
  input  logic         cfg_wvalid,
  output logic         cfg_wready,
  input  logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_wstrb,
  output logic         cfg_bvalid,
  input  logic         cfg_bready,
  output logic [1:0]   cfg_bresp,
  input  logic         cfg_arvalid,
  output logic         cfg_arready,
  input  logic [11:0]  cfg_araddr,
  output logic         cfg_rvalid,
  input  logic         cfg_rready,
  output logic [31:0]  cfg_rdata,
  output logic [1:0]   cfg_rresp,

  // interrupt
  output logic         irq
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [7:0] core_reset_n;
  logic [0:0] mem_reset_n;
  logic [0:0] cfg_reset_n;

  ha_reset_tree #(.COPIES(8)) u_core_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .reset_n_out (core_reset_n)
  );

  ha_reset_tree #(.COPIES(1)) u_mem_reset (
    .clk         (mem_clk),
    .reset_n     (mem_rst_n),
    .reset_n_out (mem_reset_n)
  );

  ha_reset_tree #(.COPIES(1)) u_cfg_reset (
    .clk         (cfg_clk),
    .reset_n     (cfg_rst_n),
    .reset_n_out (cfg_reset_n)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic                      port_enable;
  logic                      clear_busy;
  logic [BANKS-1:0]          bank_clear_busy;
  logic                      discard_busy;
  logic                      mem_abort;

  port_req_t                 cl_ar_req;
  port_req_t                 cl_aw_req;
  port_req_t                 fb_ar_req;
  port_req_t                 fb_aw_req;
  logic                      cl_ar_pop;
  logic                      cl_aw_pop;
  logic                      fb_ar_pop;
  logic                      fb_aw_pop;
  port_req_t [1:0]           cl_aw_skid;
  port_req_t [1:0]           fb_aw_skid;
  logic                      cl_absorb_valid;
  logic                      cl_absorb_slot;
  logic                      fb_absorb_valid;
  logic                      fb_absorb_slot;

  victim_t [BANKS-1:0]       victim;
  logic [BANKS-1:0]          victim_taken;
  logic [BANKS-1:0]          bank_ready;
  logic [BANKS-1:0]          evict_done;
  logic [BANKS-1:0]          parity_error;
  lookup_t                   lookup;
  lookup_result_t [BANKS-1:0] lookup_result;

  logic                      wake_valid;
  logic                      wake_ready;
  logic [ENTRY_W-1:0]        wake_entry;
  logic [LINE_W-1:0]         wake_line;
  logic                      can_alloc_read;
  logic [1:0]                can_alloc_write;
  logic                      can_alloc_victim;
  logic [ENTRY_W:0]          free_count;
  logic [ENTRY_W:0]          used_count;
  logic                      alloc_valid;
  logic                      alloc_victim;
  logic                      alloc_agent;
  port_req_t                 alloc_req;
  dir_state_t                alloc_victim_state;
  logic                      alloc_wake;
  logic [ENTRY_W-1:0]        alloc_wake_entry;
  port_req_t [SOURCES-1:0]   source_req;
  logic [SOURCES-1:0]        alloc_source;
  logic [PTR_W-1:0]          alloc_swap_ptr;

  logic                      fast_read_valid;
  logic [LINE_W-1:0]         fast_read_line;
  logic [PTR_W-1:0]          fast_read_ptr;
  logic                      fast_read_credit;
  logic                      mem_cmd_valid;
  logic                      mem_cmd_ready;
  logic                      mem_cmd_write;
  logic [LINE_W-1:0]         mem_cmd_line;
  logic [PTR_W-1:0]          mem_cmd_ptr;
  logic                      mem_cmd_confirm;
  logic                      rd_done_valid;
  logic [PTR_W-1:0]          rd_done_ptr;
  logic                      rd_done_error;
  logic                      wr_done_valid;
  logic [PTR_W-1:0]          wr_done_ptr;
  logic                      wr_done_error;
  logic                      wr_sent_valid;
  logic [PTR_W-1:0]          wr_sent_ptr;
  logic                      wr_sent_error;

  logic                      snoop_cmd_valid;
  logic                      snoop_cmd_ready;
  logic [ENTRY_W-1:0]        snoop_cmd_entry;
  logic [LINE_W-1:0]         snoop_cmd_line;
  logic [1:0]                snoop_cmd_agents;
  logic [3:0]                snoop_cmd_type;
  logic [PTR_W-1:0]          snoop_cmd_ptr;
  logic                      snoop_done_valid;
  logic [ENTRY_W-1:0]        snoop_done_entry;
  logic [1:0]                snoop_done_agents;
  logic [4:0]                snoop_done_resp_cl;
  logic [4:0]                snoop_done_resp_fb;
  logic [1:0]                snoop_issued;
  logic [1:0]                snoop_resp_wait;

  logic                      tracker_clear_valid;
  logic [PTR_W-1:0]          tracker_clear_ptr;
  logic                      eviction_event;
  logic                      write_cut_event;
  logic                      cl_slverr_event;
  logic                      fb_slverr_event;
  logic                      mem_read_event;
  logic                      mem_write_event;
  logic                      mem_cut_event;

  logic                      drain_valid;
  logic                      drain_ready;
  logic [PTR_W-1:0]          drain_ptr;
  logic                      drain_half;
  logic                      drain_data_valid;
  logic [ROW_W-1:0]          drain_data;
  logic [31:0]               drain_strb;
  logic                      fill_valid;
  logic                      fill_ready;
  logic [PTR_W-1:0]          fill_ptr;
  logic                      fill_half;
  logic [ROW_W-1:0]          fill_data;
  logic [ROW_W-1:0]          r_data;

  assign clear_busy = |bank_clear_busy;

  // ==========================================================================
  // Cluster ACE port
  // ==========================================================================

  logic                      cl_r_cmd_valid;
  logic                      cl_r_cmd_ready;
  logic [ENTRY_W-1:0]        cl_r_cmd_entry;
  logic [PTR_W-1:0]          cl_r_cmd_ptr;
  logic [ID_W-1:0]           cl_r_cmd_id;
  logic [3:0]                cl_r_cmd_resp;
  logic [7:0]                cl_r_cmd_len;
  logic [1:0]                cl_r_cmd_first_beat;
  logic                      cl_r_cmd_has_data;
  logic                      cl_r_read_valid;
  logic                      cl_r_read_ready;
  logic [PTR_W-1:0]          cl_r_read_ptr;
  logic                      cl_r_read_half;
  logic                      cl_r_data_valid;
  logic                      cl_rack_valid;
  logic [ENTRY_W-1:0]        cl_rack_entry;
  logic                      cl_b_cmd_valid;
  logic                      cl_b_cmd_ready;
  logic [ENTRY_W-1:0]        cl_b_cmd_entry;
  logic [ID_W-1:0]           cl_b_cmd_id;
  logic [1:0]                cl_b_cmd_resp;
  logic                      cl_wack_valid;
  logic [ENTRY_W-1:0]        cl_wack_entry;
  logic                      cl_w_row_valid;
  logic                      cl_w_row_ready;
  logic [PTR_W-1:0]          cl_w_row_ptr;
  logic                      cl_w_row_half;
  logic [ROW_W-1:0]          cl_w_row_data;
  logic [31:0]               cl_w_row_strb;
  logic                      cl_w_done_valid;
  logic [PTR_W-1:0]          cl_w_done_ptr;
  logic                      cl_line_clear_valid;
  logic [PTR_W-1:0]          cl_line_clear_ptr;
  logic                      cl_snoop_valid;
  logic                      cl_snoop_ready;
  logic [LINE_W-1:0]         cl_snoop_line;
  logic [3:0]                cl_snoop_type;
  logic [PTR_W-1:0]          cl_snoop_ptr;
  logic                      cl_snoop_resp_valid;
  logic [4:0]                cl_snoop_resp;
  logic                      cl_cd_row_valid;
  logic                      cl_cd_row_ready;
  logic [PTR_W-1:0]          cl_cd_row_ptr;
  logic                      cl_cd_row_half;
  logic [ROW_W-1:0]          cl_cd_row_data;
  logic                      cl_cd_done_valid;
  logic                      cl_read_accepted;
  logic                      cl_write_accepted;

  ha_ace_port #(
    .AGENT   (0),
    .ENTRIES (TRACKER_ENTRIES)
  ) u_cl_port (
    .clk              (clk),
    .rst_n            (core_reset_n[0]),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .arvalid          (cl_arvalid),
    .arready          (cl_arready),
    .arid             (cl_arid),
    .araddr           (cl_araddr),
    .arlen            (cl_arlen),
    .arsize           (cl_arsize),
    .arburst          (cl_arburst),
    .arsnoop          (cl_arsnoop),
    .ardomain         (cl_ardomain),
    .arbar            (cl_arbar),
    .aruser           (cl_aruser),
    .awvalid          (cl_awvalid),
    .awready          (cl_awready),
    .awid             (cl_awid),
    .awaddr           (cl_awaddr),
    .awlen            (cl_awlen),
    .awsize           (cl_awsize),
    .awburst          (cl_awburst),
    .awsnoop          (cl_awsnoop),
    .awdomain         (cl_awdomain),
    .awbar            (cl_awbar),
    .wvalid           (cl_wvalid),
    .wready           (cl_wready),
    .wdata            (cl_wdata),
    .wstrb            (cl_wstrb),
    .wlast            (cl_wlast),
    .rvalid           (cl_rvalid),
    .rready           (cl_rready),
    .rid              (cl_rid),
    .rdata            (cl_rdata),
    .rresp            (cl_rresp),
    .rlast            (cl_rlast),
    .bvalid           (cl_bvalid),
    .bready           (cl_bready),
    .bid              (cl_bid),
    .bresp            (cl_bresp),
    .acvalid          (cl_acvalid),
    .acready          (cl_acready),
    .acaddr           (cl_acaddr),
    .acsnoop          (cl_acsnoop),
    .crvalid          (cl_crvalid),
    .crready          (cl_crready),
    .crresp           (cl_crresp),
    .cdvalid          (cl_cdvalid),
    .cdready          (cl_cdready),
    .cddata           (cl_cddata),
    .cdlast           (cl_cdlast),
    .rack             (cl_rack),
    .wack             (cl_wack),
    .ar_req           (cl_ar_req),
    .ar_pop           (cl_ar_pop),
    .aw_req           (cl_aw_req),
    .aw_pop           (cl_aw_pop),
    .aw_swap_ptr      (alloc_swap_ptr),
    .aw_skid          (cl_aw_skid),
    .absorb_valid     (cl_absorb_valid),
    .absorb_slot      (cl_absorb_slot),
    .w_row_valid      (cl_w_row_valid),
    .w_row_ready      (cl_w_row_ready),
    .w_row_ptr        (cl_w_row_ptr),
    .w_row_half       (cl_w_row_half),
    .w_row_data       (cl_w_row_data),
    .w_row_strb       (cl_w_row_strb),
    .w_done_valid     (cl_w_done_valid),
    .w_done_ptr       (cl_w_done_ptr),
    .line_clear_valid (cl_line_clear_valid),
    .line_clear_ptr   (cl_line_clear_ptr),
    .r_cmd_valid      (cl_r_cmd_valid),
    .r_cmd_ready      (cl_r_cmd_ready),
    .r_cmd_entry      (cl_r_cmd_entry),
    .r_cmd_ptr        (cl_r_cmd_ptr),
    .r_cmd_id         (cl_r_cmd_id),
    .r_cmd_resp       (cl_r_cmd_resp),
    .r_cmd_len        (cl_r_cmd_len),
    .r_cmd_first_beat (cl_r_cmd_first_beat),
    .r_cmd_has_data   (cl_r_cmd_has_data),
    .r_read_valid     (cl_r_read_valid),
    .r_read_ready     (cl_r_read_ready),
    .r_read_ptr       (cl_r_read_ptr),
    .r_read_half      (cl_r_read_half),
    .r_data_valid     (cl_r_data_valid),
    .r_data           (r_data),
    .rack_valid       (cl_rack_valid),
    .rack_entry       (cl_rack_entry),
    .b_cmd_valid      (cl_b_cmd_valid),
    .b_cmd_ready      (cl_b_cmd_ready),
    .b_cmd_entry      (cl_b_cmd_entry),
    .b_cmd_id         (cl_b_cmd_id),
    .b_cmd_resp       (cl_b_cmd_resp),
    .wack_valid       (cl_wack_valid),
    .wack_entry       (cl_wack_entry),
    .snoop_valid      (cl_snoop_valid),
    .snoop_ready      (cl_snoop_ready),
    .snoop_line       (cl_snoop_line),
    .snoop_type       (cl_snoop_type),
    .snoop_ptr        (cl_snoop_ptr),
    .snoop_resp_valid (cl_snoop_resp_valid),
    .snoop_resp       (cl_snoop_resp),
    .cd_row_valid     (cl_cd_row_valid),
    .cd_row_ready     (cl_cd_row_ready),
    .cd_row_ptr       (cl_cd_row_ptr),
    .cd_row_half      (cl_cd_row_half),
    .cd_row_data      (cl_cd_row_data),
    .cd_done_valid    (cl_cd_done_valid),
    .read_accepted    (cl_read_accepted),
    .write_accepted   (cl_write_accepted)
  );

  // ==========================================================================
  // Fabric ACE port
  // ==========================================================================

  logic                      fb_r_cmd_valid;
  logic                      fb_r_cmd_ready;
  logic [ENTRY_W-1:0]        fb_r_cmd_entry;
  logic [PTR_W-1:0]          fb_r_cmd_ptr;
  logic [ID_W-1:0]           fb_r_cmd_id;
  logic [3:0]                fb_r_cmd_resp;
  logic [7:0]                fb_r_cmd_len;
  logic [1:0]                fb_r_cmd_first_beat;
  logic                      fb_r_cmd_has_data;
  logic                      fb_r_read_valid;
  logic                      fb_r_read_ready;
  logic [PTR_W-1:0]          fb_r_read_ptr;
  logic                      fb_r_read_half;
  logic                      fb_r_data_valid;
  logic                      fb_rack_valid;
  logic [ENTRY_W-1:0]        fb_rack_entry;
  logic                      fb_b_cmd_valid;
  logic                      fb_b_cmd_ready;
  logic [ENTRY_W-1:0]        fb_b_cmd_entry;
  logic [ID_W-1:0]           fb_b_cmd_id;
  logic [1:0]                fb_b_cmd_resp;
  logic                      fb_wack_valid;
  logic [ENTRY_W-1:0]        fb_wack_entry;
  logic                      fb_w_row_valid;
  logic                      fb_w_row_ready;
  logic [PTR_W-1:0]          fb_w_row_ptr;
  logic                      fb_w_row_half;
  logic [ROW_W-1:0]          fb_w_row_data;
  logic [31:0]               fb_w_row_strb;
  logic                      fb_w_done_valid;
  logic [PTR_W-1:0]          fb_w_done_ptr;
  logic                      fb_line_clear_valid;
  logic [PTR_W-1:0]          fb_line_clear_ptr;
  logic                      fb_snoop_valid;
  logic                      fb_snoop_ready;
  logic [LINE_W-1:0]         fb_snoop_line;
  logic [3:0]                fb_snoop_type;
  logic [PTR_W-1:0]          fb_snoop_ptr;
  logic                      fb_snoop_resp_valid;
  logic [4:0]                fb_snoop_resp;
  logic                      fb_cd_row_valid;
  logic                      fb_cd_row_ready;
  logic [PTR_W-1:0]          fb_cd_row_ptr;
  logic                      fb_cd_row_half;
  logic [ROW_W-1:0]          fb_cd_row_data;
  logic                      fb_cd_done_valid;
  logic                      fb_read_accepted;
  logic                      fb_write_accepted;

  ha_ace_port #(
    .AGENT   (1),
    .ENTRIES (TRACKER_ENTRIES)
  ) u_fb_port (
    .clk              (clk),
    .rst_n            (core_reset_n[1]),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .arvalid          (fb_arvalid),
    .arready          (fb_arready),
    .arid             (fb_arid),
    .araddr           (fb_araddr),
    .arlen            (fb_arlen),
    .arsize           (fb_arsize),
    .arburst          (fb_arburst),
    .arsnoop          (fb_arsnoop),
    .ardomain         (fb_ardomain),
    .arbar            (fb_arbar),
    .aruser           (fb_aruser),
    .awvalid          (fb_awvalid),
    .awready          (fb_awready),
    .awid             (fb_awid),
    .awaddr           (fb_awaddr),
    .awlen            (fb_awlen),
    .awsize           (fb_awsize),
    .awburst          (fb_awburst),
    .awsnoop          (fb_awsnoop),
    .awdomain         (fb_awdomain),
    .awbar            (fb_awbar),
    .wvalid           (fb_wvalid),
    .wready           (fb_wready),
    .wdata            (fb_wdata),
    .wstrb            (fb_wstrb),
    .wlast            (fb_wlast),
    .rvalid           (fb_rvalid),
    .rready           (fb_rready),
    .rid              (fb_rid),
    .rdata            (fb_rdata),
    .rresp            (fb_rresp),
    .rlast            (fb_rlast),
    .bvalid           (fb_bvalid),
    .bready           (fb_bready),
    .bid              (fb_bid),
    .bresp            (fb_bresp),
    .acvalid          (fb_acvalid),
    .acready          (fb_acready),
    .acaddr           (fb_acaddr),
    .acsnoop          (fb_acsnoop),
    .crvalid          (fb_crvalid),
    .crready          (fb_crready),
    .crresp           (fb_crresp),
    .cdvalid          (fb_cdvalid),
    .cdready          (fb_cdready),
    .cddata           (fb_cddata),
    .cdlast           (fb_cdlast),
    .rack             (fb_rack),
    .wack             (fb_wack),
    .ar_req           (fb_ar_req),
    .ar_pop           (fb_ar_pop),
    .aw_req           (fb_aw_req),
    .aw_pop           (fb_aw_pop),
    .aw_swap_ptr      (alloc_swap_ptr),
    .aw_skid          (fb_aw_skid),
    .absorb_valid     (fb_absorb_valid),
    .absorb_slot      (fb_absorb_slot),
    .w_row_valid      (fb_w_row_valid),
    .w_row_ready      (fb_w_row_ready),
    .w_row_ptr        (fb_w_row_ptr),
    .w_row_half       (fb_w_row_half),
    .w_row_data       (fb_w_row_data),
    .w_row_strb       (fb_w_row_strb),
    .w_done_valid     (fb_w_done_valid),
    .w_done_ptr       (fb_w_done_ptr),
    .line_clear_valid (fb_line_clear_valid),
    .line_clear_ptr   (fb_line_clear_ptr),
    .r_cmd_valid      (fb_r_cmd_valid),
    .r_cmd_ready      (fb_r_cmd_ready),
    .r_cmd_entry      (fb_r_cmd_entry),
    .r_cmd_ptr        (fb_r_cmd_ptr),
    .r_cmd_id         (fb_r_cmd_id),
    .r_cmd_resp       (fb_r_cmd_resp),
    .r_cmd_len        (fb_r_cmd_len),
    .r_cmd_first_beat (fb_r_cmd_first_beat),
    .r_cmd_has_data   (fb_r_cmd_has_data),
    .r_read_valid     (fb_r_read_valid),
    .r_read_ready     (fb_r_read_ready),
    .r_read_ptr       (fb_r_read_ptr),
    .r_read_half      (fb_r_read_half),
    .r_data_valid     (fb_r_data_valid),
    .r_data           (r_data),
    .rack_valid       (fb_rack_valid),
    .rack_entry       (fb_rack_entry),
    .b_cmd_valid      (fb_b_cmd_valid),
    .b_cmd_ready      (fb_b_cmd_ready),
    .b_cmd_entry      (fb_b_cmd_entry),
    .b_cmd_id         (fb_b_cmd_id),
    .b_cmd_resp       (fb_b_cmd_resp),
    .wack_valid       (fb_wack_valid),
    .wack_entry       (fb_wack_entry),
    .snoop_valid      (fb_snoop_valid),
    .snoop_ready      (fb_snoop_ready),
    .snoop_line       (fb_snoop_line),
    .snoop_type       (fb_snoop_type),
    .snoop_ptr        (fb_snoop_ptr),
    .snoop_resp_valid (fb_snoop_resp_valid),
    .snoop_resp       (fb_snoop_resp),
    .cd_row_valid     (fb_cd_row_valid),
    .cd_row_ready     (fb_cd_row_ready),
    .cd_row_ptr       (fb_cd_row_ptr),
    .cd_row_half      (fb_cd_row_half),
    .cd_row_data      (fb_cd_row_data),
    .cd_done_valid    (fb_cd_done_valid),
    .read_accepted    (fb_read_accepted),
    .write_accepted   (fb_write_accepted)
  );

  // ==========================================================================
  // Intake
  // ==========================================================================

  ha_intake u_intake (
    .clk                (clk),
    .rst_n              (core_reset_n[2]),
    .clear_busy         (clear_busy),
    .discard_busy       (discard_busy),
    .port_enable        (port_enable),
    .cl_ar_req          (cl_ar_req),
    .cl_ar_pop          (cl_ar_pop),
    .cl_aw_req          (cl_aw_req),
    .cl_aw_pop          (cl_aw_pop),
    .fb_ar_req          (fb_ar_req),
    .fb_ar_pop          (fb_ar_pop),
    .fb_aw_req          (fb_aw_req),
    .fb_aw_pop          (fb_aw_pop),
    .victim             (victim),
    .victim_taken       (victim_taken),
    .wake_valid         (wake_valid),
    .wake_ready         (wake_ready),
    .wake_entry         (wake_entry),
    .wake_line          (wake_line),
    .bank_ready         (bank_ready),
    .can_alloc_read     (can_alloc_read),
    .can_alloc_write    (can_alloc_write),
    .can_alloc_victim   (can_alloc_victim),
    .free_count         (free_count),
    .alloc_valid        (alloc_valid),
    .alloc_victim       (alloc_victim),
    .alloc_agent        (alloc_agent),
    .alloc_req          (alloc_req),
    .alloc_victim_state (alloc_victim_state),
    .alloc_wake         (alloc_wake),
    .alloc_wake_entry   (alloc_wake_entry),
    .source_req         (source_req),
    .alloc_source       (alloc_source)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  ha_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk                 (clk),
    .rst_n               (core_reset_n[3]),
    .scan_en             (scan_en),
    .alloc_valid         (alloc_valid),
    .alloc_victim        (alloc_victim),
    .alloc_agent         (alloc_agent),
    .alloc_req           (alloc_req),
    .alloc_victim_state  (alloc_victim_state),
    .alloc_wake          (alloc_wake),
    .alloc_wake_entry    (alloc_wake_entry),
    .source_req          (source_req),
    .alloc_source        (alloc_source),
    .alloc_swap_ptr      (alloc_swap_ptr),
    .can_alloc_read      (can_alloc_read),
    .can_alloc_write     (can_alloc_write),
    .can_alloc_victim    (can_alloc_victim),
    .free_count          (free_count),
    .used_count          (used_count),
    .wake_valid          (wake_valid),
    .wake_ready          (wake_ready),
    .wake_entry          (wake_entry),
    .wake_line           (wake_line),
    .lookup              (lookup),
    .lookup_result       (lookup_result),
    .victim              (victim),
    .evict_done          (evict_done),
    .fast_read_valid     (fast_read_valid),
    .fast_read_line      (fast_read_line),
    .fast_read_ptr       (fast_read_ptr),
    .fast_read_credit    (fast_read_credit),
    .mem_cmd_valid       (mem_cmd_valid),
    .mem_cmd_ready       (mem_cmd_ready),
    .mem_cmd_write       (mem_cmd_write),
    .mem_cmd_line        (mem_cmd_line),
    .mem_cmd_ptr         (mem_cmd_ptr),
    .mem_cmd_confirm     (mem_cmd_confirm),
    .rd_done_valid       (rd_done_valid),
    .rd_done_ptr         (rd_done_ptr),
    .rd_done_error       (rd_done_error),
    .wr_done_valid       (wr_done_valid),
    .wr_done_ptr         (wr_done_ptr),
    .wr_done_error       (wr_done_error),
    .wr_sent_valid       (wr_sent_valid),
    .wr_sent_ptr         (wr_sent_ptr),
    .wr_sent_error       (wr_sent_error),
    .snoop_cmd_valid     (snoop_cmd_valid),
    .snoop_cmd_ready     (snoop_cmd_ready),
    .snoop_cmd_entry     (snoop_cmd_entry),
    .snoop_cmd_line      (snoop_cmd_line),
    .snoop_cmd_agents    (snoop_cmd_agents),
    .snoop_cmd_type      (snoop_cmd_type),
    .snoop_cmd_ptr       (snoop_cmd_ptr),
    .snoop_done_valid    (snoop_done_valid),
    .snoop_done_entry    (snoop_done_entry),
    .snoop_done_agents   (snoop_done_agents),
    .snoop_done_resp_cl  (snoop_done_resp_cl),
    .snoop_done_resp_fb  (snoop_done_resp_fb),
    .snoop_resp_wait     (snoop_resp_wait),
    .cl_aw_skid          (cl_aw_skid),
    .fb_aw_skid          (fb_aw_skid),
    .cl_absorb_valid     (cl_absorb_valid),
    .cl_absorb_slot      (cl_absorb_slot),
    .fb_absorb_valid     (fb_absorb_valid),
    .fb_absorb_slot      (fb_absorb_slot),
    .cl_w_done_valid     (cl_w_done_valid),
    .cl_w_done_ptr       (cl_w_done_ptr),
    .fb_w_done_valid     (fb_w_done_valid),
    .fb_w_done_ptr       (fb_w_done_ptr),
    .line_clear_valid    (tracker_clear_valid),
    .line_clear_ptr      (tracker_clear_ptr),
    .cl_r_cmd_valid      (cl_r_cmd_valid),
    .cl_r_cmd_ready      (cl_r_cmd_ready),
    .cl_r_cmd_entry      (cl_r_cmd_entry),
    .cl_r_cmd_ptr        (cl_r_cmd_ptr),
    .cl_r_cmd_id         (cl_r_cmd_id),
    .cl_r_cmd_resp       (cl_r_cmd_resp),
    .cl_r_cmd_len        (cl_r_cmd_len),
    .cl_r_cmd_first_beat (cl_r_cmd_first_beat),
    .cl_r_cmd_has_data   (cl_r_cmd_has_data),
    .cl_rack_valid       (cl_rack_valid),
    .cl_rack_entry       (cl_rack_entry),
    .cl_b_cmd_valid      (cl_b_cmd_valid),
    .cl_b_cmd_ready      (cl_b_cmd_ready),
    .cl_b_cmd_entry      (cl_b_cmd_entry),
    .cl_b_cmd_id         (cl_b_cmd_id),
    .cl_b_cmd_resp       (cl_b_cmd_resp),
    .cl_wack_valid       (cl_wack_valid),
    .cl_wack_entry       (cl_wack_entry),
    .fb_r_cmd_valid      (fb_r_cmd_valid),
    .fb_r_cmd_ready      (fb_r_cmd_ready),
    .fb_r_cmd_entry      (fb_r_cmd_entry),
    .fb_r_cmd_ptr        (fb_r_cmd_ptr),
    .fb_r_cmd_id         (fb_r_cmd_id),
    .fb_r_cmd_resp       (fb_r_cmd_resp),
    .fb_r_cmd_len        (fb_r_cmd_len),
    .fb_r_cmd_first_beat (fb_r_cmd_first_beat),
    .fb_r_cmd_has_data   (fb_r_cmd_has_data),
    .fb_rack_valid       (fb_rack_valid),
    .fb_rack_entry       (fb_rack_entry),
    .fb_b_cmd_valid      (fb_b_cmd_valid),
    .fb_b_cmd_ready      (fb_b_cmd_ready),
    .fb_b_cmd_entry      (fb_b_cmd_entry),
    .fb_b_cmd_id         (fb_b_cmd_id),
    .fb_b_cmd_resp       (fb_b_cmd_resp),
    .fb_wack_valid       (fb_wack_valid),
    .fb_wack_entry       (fb_wack_entry),
    .mem_abort           (mem_abort),
    .eviction_event      (eviction_event),
    .write_cut_event     (write_cut_event),
    .cl_slverr_event     (cl_slverr_event),
    .fb_slverr_event     (fb_slverr_event)
  );

  // ==========================================================================
  // Directory banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ha_dir_bank #(
      .BANK (bank)
    ) u_bank (
      .clk          (clk),
      .rst_n        (core_reset_n[4 + bank / 2]),
      .scan_en      (scan_en),
      .lookup       (lookup),
      .bank_ready   (bank_ready[bank]),
      .result       (lookup_result[bank]),
      .victim       (victim[bank]),
      .victim_taken (victim_taken[bank]),
      .evict_done   (evict_done[bank]),
      .clear_busy   (bank_clear_busy[bank]),
      .parity_error (parity_error[bank])
    );
  end

  // ==========================================================================
  // Snoop unit
  // ==========================================================================

  ha_snoop u_snoop (
    .clk                 (clk),
    .rst_n               (core_reset_n[6]),
    .scan_en             (scan_en),
    .cmd_valid           (snoop_cmd_valid),
    .cmd_ready           (snoop_cmd_ready),
    .cmd_entry           (snoop_cmd_entry),
    .cmd_line            (snoop_cmd_line),
    .cmd_agents          (snoop_cmd_agents),
    .cmd_type            (snoop_cmd_type),
    .cmd_ptr             (snoop_cmd_ptr),
    .done_valid          (snoop_done_valid),
    .done_entry          (snoop_done_entry),
    .done_agents         (snoop_done_agents),
    .done_resp_cl        (snoop_done_resp_cl),
    .done_resp_fb        (snoop_done_resp_fb),
    .cl_snoop_valid      (cl_snoop_valid),
    .cl_snoop_ready      (cl_snoop_ready),
    .cl_snoop_line       (cl_snoop_line),
    .cl_snoop_type       (cl_snoop_type),
    .cl_snoop_ptr        (cl_snoop_ptr),
    .cl_snoop_resp_valid (cl_snoop_resp_valid),
    .cl_snoop_resp       (cl_snoop_resp),
    .cl_cd_done_valid    (cl_cd_done_valid),
    .fb_snoop_valid      (fb_snoop_valid),
    .fb_snoop_ready      (fb_snoop_ready),
    .fb_snoop_line       (fb_snoop_line),
    .fb_snoop_type       (fb_snoop_type),
    .fb_snoop_ptr        (fb_snoop_ptr),
    .fb_snoop_resp_valid (fb_snoop_resp_valid),
    .fb_snoop_resp       (fb_snoop_resp),
    .fb_cd_done_valid    (fb_cd_done_valid),
    .resp_wait           (snoop_resp_wait),
    .snoop_issued        (snoop_issued)
  );

  // ==========================================================================
  // Data buffer
  // ==========================================================================

  ha_databuf #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_databuf (
    .clk                 (clk),
    .rst_n               (core_reset_n[7]),
    .scan_en             (scan_en),
    .cl_clear_valid      (cl_line_clear_valid),
    .cl_clear_ptr        (cl_line_clear_ptr),
    .fb_clear_valid      (fb_line_clear_valid),
    .fb_clear_ptr        (fb_line_clear_ptr),
    .tracker_clear_valid (tracker_clear_valid),
    .tracker_clear_ptr   (tracker_clear_ptr),
    .cl_w_valid          (cl_w_row_valid),
    .cl_w_ready          (cl_w_row_ready),
    .cl_w_ptr            (cl_w_row_ptr),
    .cl_w_half           (cl_w_row_half),
    .cl_w_data           (cl_w_row_data),
    .cl_w_strb           (cl_w_row_strb),
    .fb_w_valid          (fb_w_row_valid),
    .fb_w_ready          (fb_w_row_ready),
    .fb_w_ptr            (fb_w_row_ptr),
    .fb_w_half           (fb_w_row_half),
    .fb_w_data           (fb_w_row_data),
    .fb_w_strb           (fb_w_row_strb),
    .cl_cd_valid         (cl_cd_row_valid),
    .cl_cd_ready         (cl_cd_row_ready),
    .cl_cd_ptr           (cl_cd_row_ptr),
    .cl_cd_half          (cl_cd_row_half),
    .cl_cd_data          (cl_cd_row_data),
    .fb_cd_valid         (fb_cd_row_valid),
    .fb_cd_ready         (fb_cd_row_ready),
    .fb_cd_ptr           (fb_cd_row_ptr),
    .fb_cd_half          (fb_cd_row_half),
    .fb_cd_data          (fb_cd_row_data),
    .mem_w_valid         (fill_valid),
    .mem_w_ready         (fill_ready),
    .mem_w_ptr           (fill_ptr),
    .mem_w_half          (fill_half),
    .mem_w_data          (fill_data),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_ptr           (drain_ptr),
    .drain_half          (drain_half),
    .drain_data_valid    (drain_data_valid),
    .drain_data          (drain_data),
    .drain_strb          (drain_strb),
    .cl_r_valid          (cl_r_read_valid),
    .cl_r_ready          (cl_r_read_ready),
    .cl_r_ptr            (cl_r_read_ptr),
    .cl_r_half           (cl_r_read_half),
    .cl_r_data_valid     (cl_r_data_valid),
    .fb_r_valid          (fb_r_read_valid),
    .fb_r_ready          (fb_r_read_ready),
    .fb_r_ptr            (fb_r_read_ptr),
    .fb_r_half           (fb_r_read_half),
    .fb_r_data_valid     (fb_r_data_valid),
    .r_data              (r_data)
  );

  // ==========================================================================
  // Memory interface
  // ==========================================================================

  ha_mem_if u_mem_if (
    .clk              (clk),
    .rst_n            (core_reset_n[7]),
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_reset_n[0]),
    .scan_en          (scan_en),
    .fast_read_valid  (fast_read_valid),
    .fast_read_line   (fast_read_line),
    .fast_read_ptr    (fast_read_ptr),
    .fast_read_credit (fast_read_credit),
    .cmd_valid        (mem_cmd_valid),
    .cmd_ready        (mem_cmd_ready),
    .cmd_write        (mem_cmd_write),
    .cmd_line         (mem_cmd_line),
    .cmd_ptr          (mem_cmd_ptr),
    .cmd_confirm      (mem_cmd_confirm),
    .rd_done_valid    (rd_done_valid),
    .rd_done_ptr      (rd_done_ptr),
    .rd_done_error    (rd_done_error),
    .wr_done_valid    (wr_done_valid),
    .wr_done_ptr      (wr_done_ptr),
    .wr_done_error    (wr_done_error),
    .wr_sent_valid    (wr_sent_valid),
    .wr_sent_ptr      (wr_sent_ptr),
    .wr_sent_error    (wr_sent_error),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_ptr        (drain_ptr),
    .drain_half       (drain_half),
    .drain_data_valid (drain_data_valid),
    .drain_data       (drain_data),
    .drain_strb       (drain_strb),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_ptr         (fill_ptr),
    .fill_half        (fill_half),
    .fill_data        (fill_data),
    .mem_abort        (mem_abort),
    .discard_busy     (discard_busy),
    .mc_req_valid     (mc_req_valid),
    .mc_req_ready     (mc_req_ready),
    .mc_req_addr      (mc_req_addr),
    .mc_req_write     (mc_req_write),
    .mc_req_tag       (mc_req_tag),
    .mc_wd_valid      (mc_wd_valid),
    .mc_wd_ready      (mc_wd_ready),
    .mc_wd_data       (mc_wd_data),
    .mc_wd_strb       (mc_wd_strb),
    .mc_wd_last       (mc_wd_last),
    .mc_rd_valid      (mc_rd_valid),
    .mc_rd_ready      (mc_rd_ready),
    .mc_rd_data       (mc_rd_data),
    .mc_rd_tag        (mc_rd_tag),
    .mc_rd_last       (mc_rd_last),
    .mem_read_event   (mem_read_event),
    .mem_write_event  (mem_write_event)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================

  assign mem_cut_event = (rd_done_valid && rd_done_error) || (wr_done_valid && wr_done_error) ||
                         write_cut_event;

  ha_csr u_csr (
    .clk             (clk),
    .rst_n           (core_reset_n[6]),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_reset_n[0]),
    .scan_en         (scan_en),
    .awvalid         (cfg_awvalid),
    .awready         (cfg_awready),
    .awaddr          (cfg_awaddr),
    .wvalid          (cfg_wvalid),
    .wready          (cfg_wready),
    .wdata           (cfg_wdata),
    .wstrb           (cfg_wstrb),
    .bvalid          (cfg_bvalid),
    .bready          (cfg_bready),
    .bresp           (cfg_bresp),
    .arvalid         (cfg_arvalid),
    .arready         (cfg_arready),
    .araddr          (cfg_araddr),
    .rvalid          (cfg_rvalid),
    .rready          (cfg_rready),
    .rdata           (cfg_rdata),
    .rresp           (cfg_rresp),
    .irq             (irq),
    .cl_read_event   (cl_read_accepted),
    .cl_write_event  (cl_write_accepted),
    .fb_read_event   (fb_read_accepted),
    .fb_write_event  (fb_write_accepted),
    .snoop_event     (snoop_issued),
    .eviction_event  (eviction_event),
    .mem_read_event  (mem_read_event),
    .mem_write_event (mem_write_event),
    .parity_event    (parity_error),
    .cl_slverr_event (cl_slverr_event),
    .fb_slverr_event (fb_slverr_event),
    .mem_cut_event   (mem_cut_event),
    .used_count      (used_count),
    .free_count      (free_count)
  );

endmodule
