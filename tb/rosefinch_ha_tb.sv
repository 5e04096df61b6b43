// ============================================================================
// rosefinch_ha_tb.sv  Self-checking top-level testbench of rosefinch_ha
// ============================================================================

`timescale 1ns/1ps

module rosefinch_ha_tb;

  import ha_tb_pkg::*;
  import ha_ref_model::*;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic         clk       = 1'b0;
  logic         mem_clk   = 1'b0;
  logic         cfg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         mem_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         cl_arvalid;
  logic         cl_arready;
  logic [7:0]   cl_arid;
  logic [43:0]  cl_araddr;
  logic [7:0]   cl_arlen;
  logic [2:0]   cl_arsize;
  logic [1:0]   cl_arburst;
  logic [3:0]   cl_arsnoop;
  logic [1:0]   cl_ardomain;
  logic [1:0]   cl_arbar;
  logic [0:0]   cl_aruser;
  logic         cl_awvalid;
  logic         cl_awready;
  logic [7:0]   cl_awid;
  logic [43:0]  cl_awaddr;
  logic [7:0]   cl_awlen;
  logic [2:0]   cl_awsize;
  logic [1:0]   cl_awburst;
  logic [2:0]   cl_awsnoop;
  logic [1:0]   cl_awdomain;
  logic [1:0]   cl_awbar;
  logic         cl_wvalid;
  logic         cl_wready;
  logic [127:0] cl_wdata;
  logic [15:0]  cl_wstrb;
  logic         cl_wlast;
  logic         cl_rvalid;
  logic         cl_rready;
  logic [7:0]   cl_rid;
  logic [127:0] cl_rdata;
  logic [3:0]   cl_rresp;
  logic         cl_rlast;
  logic         cl_bvalid;
  logic         cl_bready;
  logic [7:0]   cl_bid;
  logic [1:0]   cl_bresp;
  logic         cl_acvalid;
  logic         cl_acready;
  logic [43:0]  cl_acaddr;
  logic [3:0]   cl_acsnoop;
  logic         cl_crvalid;
  logic         cl_crready;
  logic [4:0]   cl_crresp;
  logic         cl_cdvalid;
  logic         cl_cdready;
  logic [127:0] cl_cddata;
  logic         cl_cdlast;
  logic         cl_rack;
  logic         cl_wack;

  logic         fb_arvalid;
  logic         fb_arready;
  logic [7:0]   fb_arid;
  logic [43:0]  fb_araddr;
  logic [7:0]   fb_arlen;
  logic [2:0]   fb_arsize;
  logic [1:0]   fb_arburst;
  logic [3:0]   fb_arsnoop;
  logic [1:0]   fb_ardomain;
  logic [1:0]   fb_arbar;
  logic [0:0]   fb_aruser;
  logic         fb_awvalid;
  logic         fb_awready;
  logic [7:0]   fb_awid;
  logic [43:0]  fb_awaddr;
  logic [7:0]   fb_awlen;
  logic [2:0]   fb_awsize;
  logic [1:0]   fb_awburst;
  logic [2:0]   fb_awsnoop;
  logic [1:0]   fb_awdomain;
  logic [1:0]   fb_awbar;
  logic         fb_wvalid;
  logic         fb_wready;
  logic [127:0] fb_wdata;
  logic [15:0]  fb_wstrb;
  logic         fb_wlast;
  logic         fb_rvalid;
  logic         fb_rready;
  logic [7:0]   fb_rid;
  logic [127:0] fb_rdata;
  logic [3:0]   fb_rresp;
  logic         fb_rlast;
  logic         fb_bvalid;
  logic         fb_bready;
  logic [7:0]   fb_bid;
  logic [1:0]   fb_bresp;
  logic         fb_acvalid;
  logic         fb_acready;
  logic [43:0]  fb_acaddr;
  logic [3:0]   fb_acsnoop;
  logic         fb_crvalid;
  logic         fb_crready;
  logic [4:0]   fb_crresp;
  logic         fb_cdvalid;
  logic         fb_cdready;
  logic [127:0] fb_cddata;
  logic         fb_cdlast;
  logic         fb_rack;
  logic         fb_wack;

  logic         mc_req_valid;
  logic         mc_req_ready;
  logic [37:0]  mc_req_addr;
  logic         mc_req_write;
  logic [5:0]   mc_req_tag;
  logic         mc_wd_valid;
  logic         mc_wd_ready;
  logic [255:0] mc_wd_data;
  logic [31:0]  mc_wd_strb;
  logic         mc_wd_last;
  logic         mc_rd_valid;
  logic         mc_rd_ready;
  logic [255:0] mc_rd_data;
  logic [5:0]   mc_rd_tag;
  logic         mc_rd_last;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         irq;

  // ==========================================================================
  // Design and models
  // ==========================================================================

  // The default build leaves the design's parameters alone, because sign-off
  // also runs the bench on netlists. ENTRIES in tb/Makefile defines
  // HA_TRACKER_ENTRIES for a build at another tracker size.
`ifdef HA_TRACKER_ENTRIES
  localparam int TRACKER_ENTRIES = `HA_TRACKER_ENTRIES;

  rosefinch_ha #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) dut (.*);
`else
  localparam int TRACKER_ENTRIES = 24;

  rosefinch_ha dut (.*);
`endif

  ha_tb_ace_agent #(.AGENT(CL)) u_cl (
    .clk      (clk),
    .rst_n    (rst_n),
    .arvalid  (cl_arvalid),
    .arready  (cl_arready),
    .arid     (cl_arid),
    .araddr   (cl_araddr),
    .arlen    (cl_arlen),
    .arsize   (cl_arsize),
    .arburst  (cl_arburst),
    .arsnoop  (cl_arsnoop),
    .ardomain (cl_ardomain),
    .arbar    (cl_arbar),
    .aruser   (cl_aruser),
    .awvalid  (cl_awvalid),
    .awready  (cl_awready),
    .awid     (cl_awid),
    .awaddr   (cl_awaddr),
    .awlen    (cl_awlen),
    .awsize   (cl_awsize),
    .awburst  (cl_awburst),
    .awsnoop  (cl_awsnoop),
    .awdomain (cl_awdomain),
    .awbar    (cl_awbar),
    .wvalid   (cl_wvalid),
    .wready   (cl_wready),
    .wdata    (cl_wdata),
    .wstrb    (cl_wstrb),
    .wlast    (cl_wlast),
    .rvalid   (cl_rvalid),
    .rready   (cl_rready),
    .rid      (cl_rid),
    .rdata    (cl_rdata),
    .rresp    (cl_rresp),
    .rlast    (cl_rlast),
    .bvalid   (cl_bvalid),
    .bready   (cl_bready),
    .bid      (cl_bid),
    .bresp    (cl_bresp),
    .acvalid  (cl_acvalid),
    .acready  (cl_acready),
    .acaddr   (cl_acaddr),
    .acsnoop  (cl_acsnoop),
    .crvalid  (cl_crvalid),
    .crready  (cl_crready),
    .crresp   (cl_crresp),
    .cdvalid  (cl_cdvalid),
    .cdready  (cl_cdready),
    .cddata   (cl_cddata),
    .cdlast   (cl_cdlast),
    .rack     (cl_rack),
    .wack     (cl_wack)
  );

  ha_tb_ace_agent #(.AGENT(FB)) u_fb (
    .clk      (clk),
    .rst_n    (rst_n),
    .arvalid  (fb_arvalid),
    .arready  (fb_arready),
    .arid     (fb_arid),
    .araddr   (fb_araddr),
    .arlen    (fb_arlen),
    .arsize   (fb_arsize),
    .arburst  (fb_arburst),
    .arsnoop  (fb_arsnoop),
    .ardomain (fb_ardomain),
    .arbar    (fb_arbar),
    .aruser   (fb_aruser),
    .awvalid  (fb_awvalid),
    .awready  (fb_awready),
    .awid     (fb_awid),
    .awaddr   (fb_awaddr),
    .awlen    (fb_awlen),
    .awsize   (fb_awsize),
    .awburst  (fb_awburst),
    .awsnoop  (fb_awsnoop),
    .awdomain (fb_awdomain),
    .awbar    (fb_awbar),
    .wvalid   (fb_wvalid),
    .wready   (fb_wready),
    .wdata    (fb_wdata),
    .wstrb    (fb_wstrb),
    .wlast    (fb_wlast),
    .rvalid   (fb_rvalid),
    .rready   (fb_rready),
    .rid      (fb_rid),
    .rdata    (fb_rdata),
    .rresp    (fb_rresp),
    .rlast    (fb_rlast),
    .bvalid   (fb_bvalid),
    .bready   (fb_bready),
    .bid      (fb_bid),
    .bresp    (fb_bresp),
    .acvalid  (fb_acvalid),
    .acready  (fb_acready),
    .acaddr   (fb_acaddr),
    .acsnoop  (fb_acsnoop),
    .crvalid  (fb_crvalid),
    .crready  (fb_crready),
    .crresp   (fb_crresp),
    .cdvalid  (fb_cdvalid),
    .cdready  (fb_cdready),
    .cddata   (fb_cddata),
    .cdlast   (fb_cdlast),
    .rack     (fb_rack),
    .wack     (fb_wack)
  );

  ha_tb_mem_model u_mem (
    .mem_clk      (mem_clk),
    .mem_rst_n    (mem_rst_n),
    .mc_req_valid (mc_req_valid),
    .mc_req_ready (mc_req_ready),
    .mc_req_addr  (mc_req_addr),
    .mc_req_write (mc_req_write),
    .mc_req_tag   (mc_req_tag),
    .mc_wd_valid  (mc_wd_valid),
    .mc_wd_ready  (mc_wd_ready),
    .mc_wd_data   (mc_wd_data),
    .mc_wd_strb   (mc_wd_strb),
    .mc_wd_last   (mc_wd_last),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_ready  (mc_rd_ready),
    .mc_rd_data   (mc_rd_data),
    .mc_rd_tag    (mc_rd_tag),
    .mc_rd_last   (mc_rd_last)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // cfg_clk is clk divided by two, rising with clk
  real    period_ns;
  longint period_ps;
  longint high_ps;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    clk       = 1'b0;
    mem_clk   = 1'b0;
    cfg_clk   = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk     = 1'b1;
      mem_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(high_ps / 1000.0);
      clk     = 1'b0;
      mem_clk = 1'b0;
    end
  end

  // cycle count, advanced between edges so every clocked block sees one value
  always @(negedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Reset window checks
  // ==========================================================================

  // Reset lag of the block: two synchronizing stages plus the output register.
  localparam int RESET_LAG       = 4;

  // general pool: 4 entries kept for evictions, 1 per port for AW
  localparam int GENERAL_FREE    = TRACKER_ENTRIES - 4 - 2;
  localparam int DIRECTORY_CLEAR = 256;

  int     core_low;
  int     core_since;
  int     mem_low;
  int     cfg_low;
  bit     core_seen;
  int     refuse_errors;

  initial begin
    core_low      = 0;
    core_since    = 1 << 20;
    mem_low       = 0;
    cfg_low       = 0;
    core_seen     = 1'b0;
    refuse_errors = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low   <= core_low + 1;
      core_since <= 0;
      core_seen  <= 1'b1;
    end else begin
      core_low   <= 0;
      core_since <= core_since + 1;
    end
  end

  always @(posedge mem_clk)
    mem_low <= mem_rst_n ? 0 : mem_low + 1;

  always @(posedge cfg_clk)
    cfg_low <= cfg_rst_n ? 0 : cfg_low + 1;

  function automatic void refuse(input string port, input logic [15:0] bits);
    if (bits !== 16'd0) begin
      refuse_errors++;
      if (refuse_errors <= 5)
        tb_error($sformatf("%s handshake signals %b high while the logic behind it is in reset", port, bits));
      else
        error_count++;
    end
  endfunction

  // ACE ports open again at most 300 cycles after the reset or the last
  // read return from before it
  longint ports_open_by;

  initial
    ports_open_by = DIRECTORY_CLEAR + 300;

  always @(negedge clk) begin
    if (!rst_n || u_mem.stale_returns > 0)
      ports_open_by = cycle + 300;
    if (core_low >= RESET_LAG || (core_seen && rst_n && core_since < DIRECTORY_CLEAR) ||
        (rst_n && u_mem.stale_returns > 0)) begin
      refuse("cluster port", {cl_arready, cl_awready, cl_wready, cl_crready, cl_cdready,
                              cl_rvalid, cl_bvalid, cl_acvalid});
      refuse("fabric port", {fb_arready, fb_awready, fb_wready, fb_crready, fb_cdready,
                             fb_rvalid, fb_bvalid, fb_acvalid});
    end
    if (core_low >= RESET_LAG)
      refuse("AXI4-Lite port in core reset", {cfg_awready, cfg_wready, cfg_arready});
    if (mem_low >= RESET_LAG)
      refuse("memory port", {mc_req_valid, mc_wd_valid, mc_rd_ready});

    // snoop responses never wait
    if (rst_n && cycle > ports_open_by && {cl_crready, cl_cdready, fb_crready, fb_cdready} !== 4'b1111) begin
      refuse_errors++;
      if (refuse_errors <= 5)
        tb_error($sformatf("CR or CD ready low outside reset: cluster %b%b fabric %b%b", cl_crready, cl_cdready,
                           fb_crready, fb_cdready));
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_low >= RESET_LAG) begin
      refuse("AXI4-Lite port", {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid});
      refuse("interrupt", {15'd0, irq});
    end
  end

  // ==========================================================================
  // Handshake trace (+verbose)
  // ==========================================================================

  always @(posedge clk) begin
    if (verbose && rst_n) begin
      if (cl_arvalid && cl_arready) $display("[%0t] %0d cl AR id %0d addr %h snoop %b", $time, cycle, cl_arid, cl_araddr, cl_arsnoop);
      if (fb_arvalid && fb_arready) $display("[%0t] %0d fb AR id %0d addr %h snoop %b", $time, cycle, fb_arid, fb_araddr, fb_arsnoop);
      if (cl_awvalid && cl_awready) $display("[%0t] %0d cl AW id %0d addr %h snoop %b", $time, cycle, cl_awid, cl_awaddr, cl_awsnoop);
      if (fb_awvalid && fb_awready) $display("[%0t] %0d fb AW id %0d addr %h snoop %b", $time, cycle, fb_awid, fb_awaddr, fb_awsnoop);
      if (cl_wvalid && cl_wready)   $display("[%0t] %0d cl W last %b", $time, cycle, cl_wlast);
      if (fb_wvalid && fb_wready)   $display("[%0t] %0d fb W last %b", $time, cycle, fb_wlast);
      if (cl_rvalid && cl_rready)   $display("[%0t] %0d cl R id %0d resp %b last %b data %h", $time, cycle, cl_rid, cl_rresp, cl_rlast, cl_rdata[127:96]);
      if (fb_rvalid && fb_rready)   $display("[%0t] %0d fb R id %0d resp %b last %b data %h", $time, cycle, fb_rid, fb_rresp, fb_rlast, fb_rdata[127:96]);
      if (cl_bvalid && cl_bready)   $display("[%0t] %0d cl B id %0d resp %b", $time, cycle, cl_bid, cl_bresp);
      if (fb_bvalid && fb_bready)   $display("[%0t] %0d fb B id %0d resp %b", $time, cycle, fb_bid, fb_bresp);
      if (cl_acvalid && cl_acready) $display("[%0t] %0d cl AC addr %h snoop %b", $time, cycle, cl_acaddr, cl_acsnoop);
      if (fb_acvalid && fb_acready) $display("[%0t] %0d fb AC addr %h snoop %b", $time, cycle, fb_acaddr, fb_acsnoop);
      if (cl_crvalid && cl_crready) $display("[%0t] %0d cl CR %b", $time, cycle, cl_crresp);
      if (fb_crvalid && fb_crready) $display("[%0t] %0d fb CR %b", $time, cycle, fb_crresp);
      if (cl_rack || cl_wack)       $display("[%0t] %0d cl RACK %b WACK %b", $time, cycle, cl_rack, cl_wack);
      if (fb_rack || fb_wack)       $display("[%0t] %0d fb RACK %b WACK %b", $time, cycle, fb_rack, fb_wack);
    end
  end

  always @(posedge mem_clk) begin
    if (verbose && mem_rst_n) begin
      if (mc_req_valid && mc_req_ready) $display("[%0t] %0d mc REQ line %h write %b tag %0d", $time, cycle, mc_req_addr, mc_req_write, mc_req_tag);
      if (mc_wd_valid && mc_wd_ready)   $display("[%0t] %0d mc WD last %b strb %h data %h", $time, cycle, mc_wd_last, mc_wd_strb, mc_wd_data[255:224]);
      if (mc_rd_valid && mc_rd_ready)   $display("[%0t] %0d mc RD tag %0d last %b data %h", $time, cycle, mc_rd_tag, mc_rd_last, mc_rd_data[255:224]);
    end
  end

  always @(posedge cfg_clk) begin
    if (verbose && cfg_rst_n) begin
      if (cfg_arvalid && cfg_arready) $display("[%0t] %0d cfg AR %h", $time, cycle, cfg_araddr);
      if (cfg_rvalid && cfg_rready)   $display("[%0t] %0d cfg R %h resp %b", $time, cycle, cfg_rdata, cfg_rresp);
      if (cfg_awvalid && cfg_awready) $display("[%0t] %0d cfg AW %h", $time, cycle, cfg_awaddr);
      if (cfg_wvalid && cfg_wready)   $display("[%0t] %0d cfg W %h", $time, cycle, cfg_wdata);
      if (cfg_bvalid && cfg_bready)   $display("[%0t] %0d cfg B %b", $time, cycle, cfg_bresp);
    end
  end

  // ==========================================================================
  // Read-miss latency monitor
  // ==========================================================================

  logic   mc_req_valid_last;
  longint mc_req_rise;

  initial begin
    mc_req_valid_last = 1'b0;
    mc_req_rise       = -1;
  end

  // the register loaded at edge n is first sampled high at edge n+1
  always @(posedge mem_clk) begin
    mc_req_valid_last <= mc_req_valid;
    if (mc_req_valid && !mc_req_valid_last && mem_rst_n === 1'b1)
      mc_req_rise <= cycle - 1;
  end

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================

  string  test_name;
  int     seed;
  longint watchdog_cycles;
  bit     finished;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("[%0t] %0d requests completed, %0d snoops (%0d of evictions), %0d memory reads, %0d memory writes",
             $time, completed, snoop_count, eviction_snoops, u_mem.read_count, u_mem.write_count);
    $display("[%0t] %0d ReadShared snoops, %0d lines kept SharedDirty, %0d partial memory writes matched",
             $time, shared_snoops, shared_dirty_kept, partial_matched);
    if (error_count == 0) begin
      $display("[%0t] cycles %0d", $time, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (!finished && cycle > watchdog_cycles) begin
      $display("[%0t] watchdog: test %s still running after %0d cycles, %0d requests open", $time,
               test_name, cycle, pending_total());
      foreach (pending[i])
        if (i < 8)
          $display("  open: %s accepted %0d done %0d beats %0d", pending[i].describe(), pending[i].accepted,
                   pending[i].done, pending[i].beats);
      finished = 1'b1;
      $display("BENCH FAIL watchdog");
      $finish;
    end
    if (!finished && error_count >= error_limit) begin
      finished = 1'b1;
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $finish;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int          cfg_gap_pct;
  int          cfg_ready_pct;
  logic [3:0]  cfg_write_strb;

  // Transfers run in a clocked process like the agents; a task posts one
  // and waits between edges for its end.
  bit          cfg_post;
  bit          cfg_post_write;
  logic [11:0] cfg_post_addr;
  logic [31:0] cfg_post_data;
  bit          cfg_finished;
  logic [31:0] cfg_result;
  logic [1:0]  cfg_result_resp;
  int          cfg_phase;
  bit          cfg_aw_done;
  bit          cfg_w_done;

  initial begin
    cfg_post        = 1'b0;
    cfg_post_write  = 1'b0;
    cfg_post_addr   = '0;
    cfg_post_data   = '0;
    cfg_finished    = 1'b0;
    cfg_result      = '0;
    cfg_result_resp = '0;
    cfg_phase       = 0;
    cfg_aw_done     = 1'b0;
    cfg_w_done      = 1'b0;
  end

  always @(posedge cfg_clk) begin
    case (cfg_phase)
      0: begin
        if (cfg_post && !cfg_finished && cfg_rst_n && !chance(cfg_gap_pct, RNG_CONFIG)) begin
          if (cfg_post_write) begin
            cfg_awvalid <= 1'b1;
            cfg_awaddr  <= cfg_post_addr;
            cfg_wvalid  <= 1'b1;
            cfg_wdata   <= cfg_post_data;
            cfg_wstrb   <= cfg_write_strb;
          end else begin
            cfg_arvalid <= 1'b1;
            cfg_araddr  <= cfg_post_addr;
          end
          cfg_aw_done = 1'b0;
          cfg_w_done  = 1'b0;
          cfg_phase   = 1;
        end
      end
      1: begin
        if (cfg_post_write) begin
          if (cfg_awvalid && cfg_awready) begin
            cfg_aw_done = 1'b1;
            cfg_awvalid <= 1'b0;
          end
          if (cfg_wvalid && cfg_wready) begin
            cfg_w_done = 1'b1;
            cfg_wvalid <= 1'b0;
          end
          if (cfg_aw_done && cfg_w_done) begin
            cfg_phase = 2;
            cfg_bready <= chance(cfg_ready_pct, RNG_CONFIG);
          end
        end else if (cfg_arvalid && cfg_arready) begin
          cfg_arvalid <= 1'b0;
          cfg_phase = 2;
          cfg_rready <= chance(cfg_ready_pct, RNG_CONFIG);
        end
      end
      default: begin
        if (cfg_post_write) begin
          if (cfg_bvalid && cfg_bready) begin
            cfg_result_resp = cfg_bresp;
            cfg_finished    = 1'b1;
            cfg_phase       = 0;
            cfg_bready <= 1'b0;
          end else begin
            cfg_bready <= chance(cfg_ready_pct, RNG_CONFIG);
          end
        end else begin
          if (cfg_rvalid && cfg_rready) begin
            cfg_result      = cfg_rdata;
            cfg_result_resp = cfg_rresp;
            cfg_finished    = 1'b1;
            cfg_phase       = 0;
            cfg_rready <= 1'b0;
          end else begin
            cfg_rready <= chance(cfg_ready_pct, RNG_CONFIG);
          end
        end
      end
    endcase
  end

  // Bursts of three writes or three reads, issued back to back while B or R
  // is held low, so that both skid entries of each channel fill.
  bit          burst_post;
  bit          burst_write;
  bit          burst_w_first;
  bit          burst_done;
  logic [11:0] burst_addr [3];
  logic [31:0] burst_data [3];
  logic [31:0] burst_result [3];
  logic [1:0]  burst_resp [3];
  int          burst_addr_sent;
  int          burst_data_sent;
  int          burst_seen;
  int          burst_count;

  initial begin
    burst_post = 1'b0;
    burst_done = 1'b0;
  end

  always @(posedge cfg_clk) begin
    if (burst_post && !burst_done) begin
      if (burst_write) begin
        if (cfg_awvalid && cfg_awready)
          burst_addr_sent++;
        if (cfg_wvalid && cfg_wready)
          burst_data_sent++;
        if (cfg_bvalid && cfg_bready) begin
          burst_resp[burst_seen] = cfg_bresp;
          burst_seen++;
        end
        cfg_awvalid <= burst_addr_sent < 3 && (!burst_w_first || burst_data_sent >= 2);
        cfg_awaddr  <= burst_addr[burst_addr_sent < 3 ? burst_addr_sent : 2];
        cfg_wvalid  <= burst_data_sent < 3;
        cfg_wdata   <= burst_data[burst_data_sent < 3 ? burst_data_sent : 2];
        cfg_wstrb   <= 4'hF;
        cfg_bready  <= burst_count >= 12 && burst_seen < 3;
      end else begin
        if (cfg_arvalid && cfg_arready)
          burst_addr_sent++;
        if (cfg_rvalid && cfg_rready) begin
          burst_result[burst_seen] = cfg_rdata;
          burst_resp[burst_seen]   = cfg_rresp;
          burst_seen++;
        end
        cfg_arvalid <= burst_addr_sent < 3;
        cfg_araddr  <= burst_addr[burst_addr_sent < 3 ? burst_addr_sent : 2];
        cfg_rready  <= burst_count >= 12 && burst_seen < 3;
      end
      burst_count++;
      if (burst_seen == 3 || burst_count > 400) begin
        burst_done = 1'b1;
        cfg_awvalid <= 1'b0;
        cfg_wvalid  <= 1'b0;
        cfg_bready  <= 1'b0;
        cfg_arvalid <= 1'b0;
        cfg_rready  <= 1'b0;
      end
    end
  end

  task automatic cfg_burst(input bit is_write, input logic [11:0] addr [3], input logic [31:0] data [3],
                           input bit w_first);
    @(negedge clk);
    burst_write     = is_write;
    burst_w_first   = w_first;
    burst_addr      = addr;
    burst_data      = data;
    burst_addr_sent = 0;
    burst_data_sent = 0;
    burst_seen      = 0;
    burst_count     = 0;
    burst_done      = 1'b0;
    burst_post      = 1'b1;
    while (!burst_done)
      @(negedge clk);
    burst_post = 1'b0;
    @(negedge clk);
    if (burst_seen < 3)
      tb_error($sformatf("register %s burst: %0d of 3 responses", is_write ? "write" : "read", burst_seen));
    for (int i = 0; i < burst_seen; i++)
      if (burst_resp[i] != RESP_OKAY)
        tb_error($sformatf("register %s %0d of a burst answered %b", is_write ? "write" : "read", i, burst_resp[i]));
  endtask

  task automatic cfg_transfer(input bit is_write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_post_write = is_write;
    cfg_post_addr  = addr;
    cfg_post_data  = data;
    cfg_finished   = 1'b0;
    cfg_post       = 1'b1;
    while (!cfg_finished)
      @(negedge clk);
    cfg_post = 1'b0;
  endtask

  task automatic cfg_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    cfg_transfer(1'b1, addr, data);
    if (addr[11:2] == 10'h002 && cfg_write_strb[0])
      for (int a = 0; a < 2; a++)
        if (data[a])
          slverr_seen[a] = 0;
    resp = cfg_result_resp;
  endtask

  task automatic cfg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    cfg_transfer(1'b0, addr, 32'd0);
    data = cfg_result;
    resp = cfg_result_resp;
    tb_note($sformatf("register read %h: %h", addr, data));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    cfg_read(addr, data, resp);
    if (resp != RESP_OKAY)
      tb_error($sformatf("register read at %h answered %b", addr, resp));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    cfg_write(addr, data, resp);
    if (resp != RESP_OKAY)
      tb_error($sformatf("register write at %h answered %b", addr, resp));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      tb_error($sformatf("%s (%h) reads %h, expected %h", name, addr, data, value));
  endtask

  localparam logic [11:0] REG_HA_ID          = 12'h000;
  localparam logic [11:0] REG_HA_CTRL        = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] REG_TRACKER_STATUS = 12'h010;
  localparam logic [11:0] REG_PARITY_STATUS  = 12'h014;
  localparam logic [11:0] REG_PARITY_COUNT0  = 12'h020;
  localparam logic [11:0] REG_CL_READS       = 12'h040;
  localparam logic [11:0] REG_CL_WRITES      = 12'h044;
  localparam logic [11:0] REG_FB_READS       = 12'h048;
  localparam logic [11:0] REG_FB_WRITES      = 12'h04C;
  localparam logic [11:0] REG_SNOOPS         = 12'h050;
  localparam logic [11:0] REG_EVICTIONS      = 12'h054;
  localparam logic [11:0] REG_MEM_READS      = 12'h058;
  localparam logic [11:0] REG_MEM_WRITES     = 12'h05C;

  // ==========================================================================
  // Bench helpers
  // ==========================================================================

  // The test program waits on falling edges only. Its changes then reach the
  // agents and models at the next rising edge whatever order the simulator
  // runs the processes of that edge in, which differs between netlists.
  task automatic clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void pool_add(input line_t line);
    foreach (pool[i])
      if (pool[i] == line)
        return;
    pool.push_back(line);
  endfunction

  // a request built by hand, with no random fields
  function automatic ha_txn request(input int agent, input op_t op, input line_t line, input int id);
    ha_txn txn;
    txn        = new();
    txn.agent  = agent;
    txn.op     = op;
    txn.line   = line;
    txn.addr   = {line, 6'd0};
    txn.id     = 8'(id);
    txn.domain = op_non_coherent(op) ? 2'b00 : 2'b01;
    if (op_is_write(op))
      txn.snoop = {1'b0, aw_snoop_code(op)};
    else
      txn.snoop = ar_snoop_code(op);
    case (op)
      OP_WRITE_BACK, OP_WRITE_CLEAN: begin
        txn.wdata = caches[agent].data[line];
        txn.wstrb = '1;
      end
      OP_WRITE_UNIQUE, OP_WRITE_LINE_UNIQUE, OP_WRITE_NO_SNOOP: begin
        txn.wdata = rnd_line();
        txn.wstrb = '1;
      end
      default: ;
    endcase
    pool_add(line);
    return txn;
  endfunction

  // sends a request, with the cache change a master makes when it issues it
  function automatic ha_txn send(input int agent, input op_t op, input line_t line, input int id);
    ha_txn txn;
    txn = request(agent, op, line, id);
    case (op)
      OP_WRITE_BACK, OP_EVICT: caches[agent].drop(line);
      OP_WRITE_CLEAN:          caches[agent].set(line, caches[agent].get(line) == ST_SD ? ST_SC : ST_UC,
                                                caches[agent].data[line]);
      default: ;
    endcase
    issue(txn);
    return txn;
  endfunction

  task automatic wait_txn(input ha_txn txn, input int limit);
    int count;
    count = 0;
    while (!txn.done) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        tb_error($sformatf("%s not answered after %0d cycles", txn.describe(), limit));
        return;
      end
    end
  endtask

  function automatic bit bench_idle();
    return u_cl.idle() && u_fb.idle() && pending_total() == 0 && u_mem.idle() &&
           !mc_req_valid && !mc_wd_valid && !mc_rd_valid;
  endfunction

  task automatic wait_idle(input int limit);
    int count;
    int quiet;
    count = 0;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      quiet = bench_idle() ? quiet + 1 : 0;
      count++;
      if (count > limit) begin
        tb_error($sformatf("bench not idle after %0d cycles: %0d requests open", limit, pending_total()));
        foreach (pending[i])
          if (i < 6)
            $display("  open: %s accepted %0d done %0d", pending[i].describe(), pending[i].accepted, pending[i].done);
        return;
      end
    end
  endtask

  task automatic wait_ports_ready(input int limit);
    int count;
    count = 0;
    while (!(cl_arready && fb_arready)) begin
      @(negedge clk);
      count++;
      if (count > limit) begin
        tb_error($sformatf("ACE ports not ready %0d cycles after reset", limit));
        return;
      end
    end
  endtask

  // makes a line present in one agent, unique, and dirty if asked
  task automatic make_present(input int agent, input line_t line, input bit dirty, input int id);
    ha_txn      txn;
    line_data_t value;
    txn = send(agent, OP_READ_UNIQUE, line, id);
    wait_txn(txn, 3000);
    while (line_busy(agent, line))
      @(negedge clk);
    if (dirty) begin
      value = rnd_line();
      caches[agent].set(line, ST_UD, value);
      store(line, value);
    end
  endtask

  function automatic void quiet_channels();
    for (int a = 0; a < 2; a++) begin
      gap_pct[a]       = 0;
      ready_pct[a]     = 100;
      ack_max_delay[a] = 0;
    end
    u_mem.req_ready_pct = 100;
    u_mem.wd_ready_pct  = 100;
    u_mem.rd_gap_pct    = 0;
    u_mem.latency_min   = 2;
    u_mem.latency_max   = 2;
  endfunction

  function automatic void random_channels();
    for (int a = 0; a < 2; a++) begin
      gap_pct[a]       = range(10, 50);
      ready_pct[a]     = range(40, 95);
      ack_max_delay[a] = range(0, 6);
    end
    u_mem.req_ready_pct = range(40, 95);
    u_mem.wd_ready_pct  = range(40, 95);
    u_mem.rd_gap_pct    = range(0, 40);
    u_mem.latency_min   = 2;
    u_mem.latency_max   = range(8, 60);
    cfg_gap_pct         = range(0, 50);
    cfg_ready_pct       = range(40, 100);
  endfunction

  // counter values at the last HA_CTRL clear
  longint counter_base [8];

  task automatic clear_counters();
    reg_write(REG_HA_CTRL, 32'd1);
    counter_base[0] = u_cl.ar_accepted;
    counter_base[1] = u_cl.aw_accepted;
    counter_base[2] = u_fb.ar_accepted;
    counter_base[3] = u_fb.aw_accepted;
    counter_base[4] = u_cl.ac_accepted + u_fb.ac_accepted;
    counter_base[5] = eviction_count();
    counter_base[6] = u_mem.read_count;
    counter_base[7] = u_mem.write_count;
  endtask

  function automatic longint eviction_count();
    return eviction_snoops;
  endfunction

  task automatic check_counters(input bit evictions);
    reg_expect(REG_CL_READS, u_cl.ar_accepted - counter_base[0], "CL_READS");
    reg_expect(REG_CL_WRITES, u_cl.aw_accepted - counter_base[1], "CL_WRITES");
    reg_expect(REG_FB_READS, u_fb.ar_accepted - counter_base[2], "FB_READS");
    reg_expect(REG_FB_WRITES, u_fb.aw_accepted - counter_base[3], "FB_WRITES");
    reg_expect(REG_SNOOPS, u_cl.ac_accepted + u_fb.ac_accepted - counter_base[4], "SNOOPS");
    if (evictions)
      reg_expect(REG_EVICTIONS, 32'd0, "EVICTIONS");
    reg_expect(REG_MEM_READS, u_mem.read_count - counter_base[6], "MEM_READS");
    reg_expect(REG_MEM_WRITES, u_mem.write_count - counter_base[7], "MEM_WRITES");
  endtask

  // end of a test: memory, caches and counters
  task automatic check_end(input bit counters);
    logic [31:0] value;
    wait_idle(20000);
    final_check(1'b1);
    if (counters) begin
      check_counters(!evictions_allowed);
      reg_read(REG_TRACKER_STATUS, value);
      if (value[7:0] != 0 || value[23:16] != GENERAL_FREE)
        tb_error($sformatf("TRACKER_STATUS %h when idle, expected %0d free entries of the general pool and none in use",
                           value, GENERAL_FREE));
      if (tainted.size() == 0)
        for (int b = 0; b < 4; b++)
          reg_expect(REG_PARITY_COUNT0 + 4 * b, 32'd0, "PARITY_COUNT with no flipped bit");
      reg_expect(REG_PARITY_STATUS, 32'd0, "offset 0x014 in revision A");

      // sticky status of the error responses the agents saw, and the interrupt
      reg_expect(REG_IRQ_STATUS, {30'd0, slverr_seen[FB] != 0, slverr_seen[CL] != 0}, "IRQ_STATUS");
      reg_write(REG_IRQ_ENABLE, 32'h3);
      expect_irq(slverr_seen[CL] != 0 || slverr_seen[FB] != 0, "at the end of the test");
      reg_write(REG_IRQ_STATUS, 32'h7);
      expect_irq(1'b0, "after W1C at the end of the test");
      reg_write(REG_IRQ_ENABLE, 32'h0);
    end
  endtask

  // All three resets at once, longer than their minimum. They are released
  // between edges, because a release at a rising edge races the first reset
  // stage of a zero-delay netlist behind its clock buffers.
  task automatic power_on_reset();
    rst_n     = 1'b0;
    mem_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (24) @(posedge cfg_clk);
    @(negedge clk);
    rst_n     = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge clk);
  endtask

  `include "ha_tb_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    bench_defaults();
    init();
    ha_tb_fault_pkg::fault_clear();
    pool.delete();
    dram.delete();
    dram_reads.delete();
    dram_writes.delete();
    finished        = 1'b0;
    watchdog_cycles = 200000;
    cfg_gap_pct     = 20;
    cfg_ready_pct   = 70;
    cfg_write_strb  = 4'hF;
    for (int i = 0; i < 8; i++)
      counter_base[i] = 0;
    reserves_held   = 0;
    fresh_count     = 0;
    scan_en         = 1'b0;
    scan_in         = '0;
    cfg_awvalid     = 1'b0;
    cfg_awaddr      = '0;
    cfg_wvalid      = 1'b0;
    cfg_wdata       = '0;
    cfg_wstrb       = '0;
    cfg_bready      = 1'b0;
    cfg_arvalid     = 1'b0;
    cfg_araddr      = '0;
    cfg_rready      = 1'b0;
    rst_n           = 1'b0;
    mem_rst_n       = 1'b0;
    cfg_rst_n       = 1'b0;
    test_name       = "random";
    seed            = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    rng_seed(seed);
    $display("[%0t] test %s seed %0d clock %0.3f ns", $time, test_name, seed, period_ns);

    power_on_reset();
    wait_ports_ready(2000);

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "order":      test_order();
      "ar_id_full": test_ar_id_full();
      "same_set":   test_same_set();
      "races":      test_races();
      "evict":      test_evict();
      "parity":     test_parity();
      "resets":     test_resets();
      "core_reset": test_core_reset();
      "latency":    test_latency();
      "csr_slverr": test_csr_slverr();
      "mem_reset_dirty": test_mem_reset_dirty();
      "mem_reset_drain": test_mem_reset_drain();
      "aw_held_hang": test_aw_held_hang();
      "aw_pass_same_line": test_aw_pass_same_line();
      "awdomain_copyback": test_awdomain_copyback();
      "aw_reserve_hang": test_aw_reserve_hang();
      "aw_reserve_hang_fabric": test_aw_reserve_hang_fabric();
      "aw_write_hang": test_aw_write_hang();
      "absorbed_overtake_hang": test_absorbed_overtake_hang();
      "write_overtake_hang": test_write_overtake_hang();
      "evict_after_overtake": test_evict_after_overtake();
      "absorbed_behind_read": test_absorbed_behind_read();
      "overtake_general": test_overtake_general();
      "mem_reset_entries": test_mem_reset_entries();
      "unsupported_read_closed_bank": test_unsupported_read_closed_bank();
      "two_writes_ahead": test_two_writes_ahead();
      "copyback_behind_two": test_copyback_behind_two();
      "write_behind_held_snoop": test_write_behind_held_snoop();
      "write_behind_held_snoop_fabric": test_write_behind_held_snoop_fabric();
      "write_behind_held_eviction": test_write_behind_held_eviction();
      "write_behind_held_eviction_fabric": test_write_behind_held_eviction_fabric();
      "copyback_past_eviction": test_copyback_past_eviction();
      default:      tb_error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
