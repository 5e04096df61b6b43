// ============================================================================
// ha_xcheck_tb.sv  Unknown-input check of the control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module ha_xcheck_tb;

  logic         clk;
  logic         mem_clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         mem_rst_n;
  logic         cfg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         cl_arvalid, cl_arready;
  logic [7:0]   cl_arid;
  logic [43:0]  cl_araddr;
  logic [7:0]   cl_arlen;
  logic [2:0]   cl_arsize;
  logic [1:0]   cl_arburst;
  logic [3:0]   cl_arsnoop;
  logic [1:0]   cl_ardomain;
  logic [1:0]   cl_arbar;
  logic [0:0]   cl_aruser;
  logic         cl_awvalid, cl_awready;
  logic [7:0]   cl_awid;
  logic [43:0]  cl_awaddr;
  logic [7:0]   cl_awlen;
  logic [2:0]   cl_awsize;
  logic [1:0]   cl_awburst;
  logic [2:0]   cl_awsnoop;
  logic [1:0]   cl_awdomain;
  logic [1:0]   cl_awbar;
  logic         cl_wvalid, cl_wready;
  logic [127:0] cl_wdata;
  logic [15:0]  cl_wstrb;
  logic         cl_wlast;
  logic         cl_rvalid, cl_rready;
  logic [7:0]   cl_rid;
  logic [127:0] cl_rdata;
  logic [3:0]   cl_rresp;
  logic         cl_rlast;
  logic         cl_bvalid, cl_bready;
  logic [7:0]   cl_bid;
  logic [1:0]   cl_bresp;
  logic         cl_acvalid, cl_acready;
  logic [43:0]  cl_acaddr;
  logic [3:0]   cl_acsnoop;
  logic         cl_crvalid, cl_crready;
  logic [4:0]   cl_crresp;
  logic         cl_cdvalid, cl_cdready;
  logic [127:0] cl_cddata;
  logic         cl_cdlast;
  logic         cl_rack, cl_wack;

  logic         fb_arvalid, fb_arready;
  logic [7:0]   fb_arid;
  logic [43:0]  fb_araddr;
  logic [7:0]   fb_arlen;
  logic [2:0]   fb_arsize;
  logic [1:0]   fb_arburst;
  logic [3:0]   fb_arsnoop;
  logic [1:0]   fb_ardomain;
  logic [1:0]   fb_arbar;
  logic [0:0]   fb_aruser;
  logic         fb_awvalid, fb_awready;
  logic [7:0]   fb_awid;
  logic [43:0]  fb_awaddr;
  logic [7:0]   fb_awlen;
  logic [2:0]   fb_awsize;
  logic [1:0]   fb_awburst;
  logic [2:0]   fb_awsnoop;
  logic [1:0]   fb_awdomain;
  logic [1:0]   fb_awbar;
  logic         fb_wvalid, fb_wready;
  logic [127:0] fb_wdata;
  logic [15:0]  fb_wstrb;
  logic         fb_wlast;
  logic         fb_rvalid, fb_rready;
  logic [7:0]   fb_rid;
  logic [127:0] fb_rdata;
  logic [3:0]   fb_rresp;
  logic         fb_rlast;
  logic         fb_bvalid, fb_bready;
  logic [7:0]   fb_bid;
  logic [1:0]   fb_bresp;
  logic         fb_acvalid, fb_acready;
  logic [43:0]  fb_acaddr;
  logic [3:0]   fb_acsnoop;
  logic         fb_crvalid, fb_crready;
  logic [4:0]   fb_crresp;
  logic         fb_cdvalid, fb_cdready;
  logic [127:0] fb_cddata;
  logic         fb_cdlast;
  logic         fb_rack, fb_wack;

  logic         mc_req_valid, mc_req_ready;
  logic [37:0]  mc_req_addr;
  logic         mc_req_write;
  logic [5:0]   mc_req_tag;
  logic         mc_wd_valid, mc_wd_ready;
  logic [255:0] mc_wd_data;
  logic [31:0]  mc_wd_strb;
  logic         mc_wd_last;
  logic         mc_rd_valid, mc_rd_ready;
  logic [255:0] mc_rd_data;
  logic [5:0]   mc_rd_tag;
  logic         mc_rd_last;

  logic         cfg_awvalid, cfg_awready;
  logic [11:0]  cfg_awaddr;
  logic         cfg_wvalid, cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid, cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid, cfg_arready;
  logic [11:0]  cfg_araddr;
  logic         cfg_rvalid, cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;
  logic         irq;

  rosefinch_ha dut (.*);

  // clocks as in the main bench
  initial begin
    clk     = 1'b0;
    mem_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #0.556;
      clk     = 1'b1;
      mem_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #0.555;
      clk     = 1'b0;
      mem_clk = 1'b0;
    end
  end

  // every other input unknown
  task automatic unknown_inputs(input logic valid_value);
    {cl_arid, cl_araddr, cl_arlen, cl_arsize, cl_arburst, cl_arsnoop, cl_ardomain, cl_arbar, cl_aruser} = 'x;
    {cl_awid, cl_awaddr, cl_awlen, cl_awsize, cl_awburst, cl_awsnoop, cl_awdomain, cl_awbar} = 'x;
    {cl_wdata, cl_wstrb, cl_wlast, cl_rready, cl_bready, cl_acready, cl_crresp, cl_cddata, cl_cdlast} = 'x;
    {fb_arid, fb_araddr, fb_arlen, fb_arsize, fb_arburst, fb_arsnoop, fb_ardomain, fb_arbar, fb_aruser} = 'x;
    {fb_awid, fb_awaddr, fb_awlen, fb_awsize, fb_awburst, fb_awsnoop, fb_awdomain, fb_awbar} = 'x;
    {fb_wdata, fb_wstrb, fb_wlast, fb_rready, fb_bready, fb_acready, fb_crresp, fb_cddata, fb_cdlast} = 'x;
    {mc_req_ready, mc_wd_ready, mc_rd_data, mc_rd_tag, mc_rd_last} = 'x;
    {cfg_awaddr, cfg_wdata, cfg_wstrb, cfg_bready, cfg_araddr, cfg_rready, scan_in} = 'x;
    {cl_arvalid, cl_awvalid, cl_wvalid, cl_crvalid, cl_cdvalid, cl_rack, cl_wack} = {7{valid_value}};
    {fb_arvalid, fb_awvalid, fb_wvalid, fb_crvalid, fb_cdvalid, fb_rack, fb_wack} = {7{valid_value}};
    {mc_rd_valid, cfg_awvalid, cfg_wvalid, cfg_arvalid, scan_en} = {5{valid_value}};
  endtask

  function automatic string unknown_controls();
    string names;
    names = "";
    if ($isunknown(cl_arready))   names = {names, " cl_arready"};
    if ($isunknown(cl_awready))   names = {names, " cl_awready"};
    if ($isunknown(cl_wready))    names = {names, " cl_wready"};
    if ($isunknown(cl_rvalid))    names = {names, " cl_rvalid"};
    if ($isunknown(cl_bvalid))    names = {names, " cl_bvalid"};
    if ($isunknown(cl_acvalid))   names = {names, " cl_acvalid"};
    if ($isunknown(cl_crready))   names = {names, " cl_crready"};
    if ($isunknown(cl_cdready))   names = {names, " cl_cdready"};
    if ($isunknown(fb_arready))   names = {names, " fb_arready"};
    if ($isunknown(fb_awready))   names = {names, " fb_awready"};
    if ($isunknown(fb_wready))    names = {names, " fb_wready"};
    if ($isunknown(fb_rvalid))    names = {names, " fb_rvalid"};
    if ($isunknown(fb_bvalid))    names = {names, " fb_bvalid"};
    if ($isunknown(fb_acvalid))   names = {names, " fb_acvalid"};
    if ($isunknown(fb_crready))   names = {names, " fb_crready"};
    if ($isunknown(fb_cdready))   names = {names, " fb_cdready"};
    if ($isunknown(mc_req_valid)) names = {names, " mc_req_valid"};
    if ($isunknown(mc_wd_valid))  names = {names, " mc_wd_valid"};
    if ($isunknown(mc_rd_ready))  names = {names, " mc_rd_ready"};
    if ($isunknown(cfg_awready))  names = {names, " cfg_awready"};
    if ($isunknown(cfg_wready))   names = {names, " cfg_wready"};
    if ($isunknown(cfg_bvalid))   names = {names, " cfg_bvalid"};
    if ($isunknown(cfg_arready))  names = {names, " cfg_arready"};
    if ($isunknown(cfg_rvalid))   names = {names, " cfg_rvalid"};
    if ($isunknown(irq))          names = {names, " irq"};
    return names;
  endfunction

  // Valid inputs are unknown only in reset: AXI masters drive them low from
  // reset on, and scan_en is 0 in mode func.
  int    failures;
  string names;

  initial begin
    failures  = 0;
    rst_n     = 1'b0;
    mem_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    unknown_inputs(1'bx);
    repeat (8) @(negedge clk);
    unknown_inputs(1'b0);
    repeat (16) @(negedge clk);

    // from the point the reset has acted
    names = unknown_controls();
    if (names != "") begin
      failures++;
      $display("unknown in reset:%s", names);
    end
    rst_n     = 1'b1;
    mem_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    for (int n = 0; n < 400; n++) begin
      @(negedge clk);
      names = unknown_controls();
      if (names != "") begin
        failures++;
        if (failures <= 5)
          $display("cycle %0d after reset, unknown:%s", n + 1, names);
      end
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d cycles with unknown control outputs", failures);
    $finish;
  end

endmodule
