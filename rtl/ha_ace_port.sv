// ============================================================================
// ha_ace_port.sv  ACE port registers, skid buffers and response channels
// ============================================================================

module ha_ace_port
  import ha_pkg::*;
#(
  parameter int AGENT   = 0,
  parameter int ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                port_enable,

  // AR channel pins
  input  logic                arvalid,
  output logic                arready,
  input  logic [ID_W-1:0]     arid,
  input  logic [ADDR_W-1:0]   araddr,
  input  logic [7:0]          arlen,
  input  logic [2:0]          arsize,
  input  logic [1:0]          arburst,
  input  logic [3:0]          arsnoop,
  input  logic [1:0]          ardomain,
  input  logic [1:0]          arbar,
  input  logic [0:0]          aruser,
  // AW channel pins
  input  logic                awvalid,
  output logic                awready,
  input  logic [ID_W-1:0]     awid,
  input  logic [ADDR_W-1:0]   awaddr,
  input  logic [7:0]          awlen,
  input  logic [2:0]          awsize,
  input  logic [1:0]          awburst,
  input  logic [2:0]          awsnoop,
  input  logic [1:0]          awdomain,
  input  logic [1:0]          awbar,
  // W channel pins
  input  logic                wvalid,
  output logic                wready,
  input  logic [BEAT_W-1:0]   wdata,
  input  logic [15:0]         wstrb,
  input  logic                wlast,
  // R channel pins
  output logic                rvalid,
  input  logic                rready,
  output logic [ID_W-1:0]     rid,
  output logic [BEAT_W-1:0]   rdata,
  output logic [3:0]          rresp,
  output logic                rlast,
  // B channel pins
  output logic                bvalid,
  input  logic                bready,
  output logic [ID_W-1:0]     bid,
  output logic [1:0]          bresp,
  // AC channel pins
  output logic                acvalid,
  input  logic                acready,
  output logic [ADDR_W-1:0]   acaddr,
  output logic [3:0]          acsnoop,
  // CR and CD channel pins
  input  logic                crvalid,
  output logic                crready,
  input  logic [4:0]          crresp,
  input  logic                cdvalid,
  output logic                cdready,
  input  logic [BEAT_W-1:0]   cddata,
  input  logic                cdlast,
  // acknowledges
  input  logic                rack,
  input  logic                wack,

  // requests to the intake
  output port_req_t           ar_req,
  input  logic                ar_pop,
  output port_req_t           aw_req,
  input  logic                aw_pop,
  input  logic [PTR_W-1:0]    aw_swap_ptr,

  // AW skid view for write absorption
  output port_req_t [1:0]     aw_skid,
  input  logic                absorb_valid,
  input  logic                absorb_slot,

  // W rows to the data buffer
  output logic                w_row_valid,
  input  logic                w_row_ready,
  output logic [PTR_W-1:0]    w_row_ptr,
  output logic                w_row_half,
  output logic [ROW_W-1:0]    w_row_data,
  output logic [31:0]         w_row_strb,
  output logic                w_done_valid,
  output logic [PTR_W-1:0]    w_done_ptr,
  output logic                line_clear_valid,
  output logic [PTR_W-1:0]    line_clear_ptr,

  // R responses
  input  logic                r_cmd_valid,
  output logic                r_cmd_ready,
  input  logic [ENTRY_W-1:0]  r_cmd_entry,
  input  logic [PTR_W-1:0]    r_cmd_ptr,
  input  logic [ID_W-1:0]     r_cmd_id,
  input  logic [3:0]          r_cmd_resp,
  input  logic [7:0]          r_cmd_len,
  input  logic [1:0]          r_cmd_first_beat,
  input  logic                r_cmd_has_data,
  output logic                r_read_valid,
  input  logic                r_read_ready,
  output logic [PTR_W-1:0]    r_read_ptr,
  output logic                r_read_half,
  input  logic                r_data_valid,
  input  logic [ROW_W-1:0]    r_data,
  output logic                rack_valid,
  output logic [ENTRY_W-1:0]  rack_entry,

  // B responses
  input  logic                b_cmd_valid,
  output logic                b_cmd_ready,
  input  logic [ENTRY_W-1:0]  b_cmd_entry,
  input  logic [ID_W-1:0]     b_cmd_id,
  input  logic [1:0]          b_cmd_resp,
  output logic                wack_valid,
  output logic [ENTRY_W-1:0]  wack_entry,

  // snoops
  input  logic                snoop_valid,
  output logic                snoop_ready,
  input  logic [LINE_W-1:0]   snoop_line,
  input  logic [3:0]          snoop_type,
  input  logic [PTR_W-1:0]    snoop_ptr,
  output logic                snoop_resp_valid,
  output logic [4:0]          snoop_resp,
  output logic                cd_row_valid,
  input  logic                cd_row_ready,
  output logic [PTR_W-1:0]    cd_row_ptr,
  output logic                cd_row_half,
  output logic [ROW_W-1:0]    cd_row_data,
  output logic                cd_done_valid,

  // events
  output logic                read_accepted,
  output logic                write_accepted
);

  localparam int WQ_DEPTH = 4;
  localparam int ACK_W    = $clog2(ENTRIES);

  // ==========================================================================
  // Port state
  // ==========================================================================

  logic enabled;

  assign enabled = rst_n && port_enable;

  // ==========================================================================
  // AR input register and skid buffer
  // ==========================================================================

  // The pins load their flops directly. The data flops are gated by the
  // ready shown on the pins, and a copy of that ready qualifies the valid.
  logic              ar_ready_q;
  logic              ar_shown_q;
  logic              ar_pin_valid_q;
  logic [ID_W-1:0]   ar_id_q;
  logic [ADDR_W-1:0] ar_addr_q;
  logic [7:0]        ar_len_q;
  logic [2:0]        ar_size_q;
  logic [1:0]        ar_burst_q;
  logic [3:0]        ar_snoop_q;
  logic [1:0]        ar_domain_q;
  logic [1:0]        ar_bar_q;
  logic              ar_user_q;
  logic              ar_pin_clk;

  assign arready = ar_ready_q;

  ha_clock_gate u_ar_pin_gate (
    .clk         (clk),
    .enable      (ar_ready_q),
    .test_enable (scan_en),
    .gated_clk   (ar_pin_clk)
  );

  always_ff @(posedge ar_pin_clk) begin
    ar_id_q     <= arid;
    ar_addr_q   <= araddr;
    ar_len_q    <= arlen;
    ar_size_q   <= arsize;
    ar_burst_q  <= arburst;
    ar_snoop_q  <= arsnoop;
    ar_domain_q <= ardomain;
    ar_bar_q    <= arbar;
    ar_user_q   <= aruser[0];
  end

  always_ff @(posedge clk) begin
    ar_pin_valid_q <= arvalid;
  end

  // decode
  logic      ar_in_valid;
  port_req_t ar_in_req;

  assign ar_in_valid = ar_pin_valid_q && ar_shown_q;

  always_comb begin
    ar_in_req            = '0;
    ar_in_req.valid      = ar_in_valid;
    ar_in_req.line       = ar_addr_q[ADDR_W-1:6];
    ar_in_req.op         = decode_read(ar_snoop_q, ar_domain_q, ar_bar_q, ar_len_q,
                                       ar_size_q, ar_burst_q, ar_addr_q);
    ar_in_req.id         = ar_id_q;
    ar_in_req.len        = ar_len_q;
    ar_in_req.first_beat = (ar_burst_q == 2'b10) ? ar_addr_q[5:4] : 2'd0;
    ar_in_req.prefetch   = ar_user_q;
  end

  // The input register is a slot in flight: it enters the tail slot on the
  // next edge unless the intake takes it straight away.
  port_req_t [1:0] ar_slot_q;
  logic [1:0]      ar_slot_valid_q;
  logic            ar_head_q;
  logic            ar_tail_q;
  logic            ar_head_in_slot;
  port_req_t       ar_head;
  logic            ar_busy;
  logic [1:0]      ar_count_next;

  assign ar_head_in_slot = ar_slot_valid_q[ar_head_q];
  assign ar_head         = ar_head_in_slot ? ar_slot_q[ar_head_q] : ar_in_req;

  always_comb begin
    ar_req       = ar_head;
    ar_req.valid = (ar_head_in_slot || ar_in_valid) && !ar_busy;
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_ar_slot
    logic load;
    logic slot_clk;

    assign load = ar_in_valid && ar_tail_q == 1'(slot);

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    port_req_t stored_q;

    always_ff @(posedge slot_clk) begin
      stored_q <= ar_in_req;
    end

    assign ar_slot_q[slot] = stored_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        ar_slot_valid_q[slot] <= 1'b0;
      else if (load)
        ar_slot_valid_q[slot] <= !(ar_pop && !ar_head_in_slot);
      else if (ar_pop && ar_head_q == 1'(slot))
        ar_slot_valid_q[slot] <= 1'b0;
    end
  end

  assign ar_count_next = 2'(ar_slot_valid_q[0]) + 2'(ar_slot_valid_q[1]) +
                         2'(ar_in_valid) - 2'(ar_pop);

  // Ready for edge n+1 is set at edge n, and its beat reaches a slot at n+2,
  // so one slot is kept for a beat that may be on its way now.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_ready_q <= 1'b0;
      ar_shown_q <= 1'b0;
      ar_head_q  <= 1'b0;
      ar_tail_q  <= 1'b0;
    end else begin
      ar_ready_q <= enabled && (ar_count_next + 2'(ar_ready_q) <= 2'd1);
      ar_shown_q <= ar_ready_q;
      if (ar_pop)
        ar_head_q <= !ar_head_q;
      if (ar_in_valid)
        ar_tail_q <= !ar_tail_q;
    end
  end

  // ==========================================================================
  // AW input register and skid buffer
  // ==========================================================================

  logic              aw_ready_q;
  logic              aw_shown_q;
  logic              aw_pin_valid_q;
  logic [ID_W-1:0]   aw_id_q;
  logic [ADDR_W-1:0] aw_addr_q;
  logic [7:0]        aw_len_q;
  logic [2:0]        aw_size_q;
  logic [1:0]        aw_burst_q;
  logic [2:0]        aw_snoop_q;
  logic [1:0]        aw_domain_q;
  logic [1:0]        aw_bar_q;
  logic              aw_pin_clk;

  assign awready = aw_ready_q;

  ha_clock_gate u_aw_pin_gate (
    .clk         (clk),
    .enable      (aw_ready_q),
    .test_enable (scan_en),
    .gated_clk   (aw_pin_clk)
  );

  always_ff @(posedge aw_pin_clk) begin
    aw_id_q     <= awid;
    aw_addr_q   <= awaddr;
    aw_len_q    <= awlen;
    aw_size_q   <= awsize;
    aw_burst_q  <= awburst;
    aw_snoop_q  <= awsnoop;
    aw_domain_q <= awdomain;
    aw_bar_q    <= awbar;
  end

  always_ff @(posedge clk) begin
    aw_pin_valid_q <= awvalid;
  end

  // decode
  logic      aw_in_valid;
  port_req_t aw_in_req;
  logic      aw_in_has_data;
  logic      aw_in_drop;

  assign aw_in_valid = aw_pin_valid_q && aw_shown_q;

  always_comb begin
    aw_in_req       = '0;
    aw_in_req.valid = aw_in_valid;
    aw_in_req.line  = aw_addr_q[ADDR_W-1:6];
    aw_in_req.op    = decode_write(aw_snoop_q, aw_domain_q, aw_bar_q, aw_len_q,
                                   aw_size_q, aw_burst_q, aw_addr_q);
    aw_in_req.id    = aw_id_q;
    aw_in_req.len   = aw_len_q;
    aw_in_req.wdone = aw_in_req.op == OP_EVICT;
  end

  assign aw_in_has_data = aw_in_req.op != OP_EVICT;
  assign aw_in_drop     = aw_in_req.op == OP_BAD_WRITE;

  // Each slot owns a buffer line. The input register is given the tail
  // slot's line at once, so its W beats can be written before it settles.
  port_req_t [1:0]  aw_slot_q;
  logic [1:0]       aw_slot_valid_q;
  logic [1:0]       aw_slot_wdone_q;
  logic [1:0]       aw_slot_absorbed_q;
  logic [PTR_W-1:0] aw_slot_line_q [2];
  logic             aw_head_q;
  logic             aw_tail;
  logic             aw_other;
  logic             aw_head_in_slot;
  logic             aw_busy;
  logic             aw_other_busy;
  logic             aw_pass;
  logic [1:0]       aw_count_next;

  // W completion seen against the slots
  logic             complete_q;
  logic [PTR_W-1:0] complete_ptr_q;
  logic [1:0]       complete_hit;

  for (genvar slot = 0; slot < 2; slot++) begin : g_aw_hit
    assign complete_hit[slot] = complete_q && aw_slot_valid_q[slot] &&
                                aw_slot_line_q[slot] == complete_ptr_q;
  end

  assign aw_other        = !aw_head_q;
  assign aw_head_in_slot = aw_slot_valid_q[aw_head_q];
  assign aw_tail         = aw_head_in_slot ? aw_other : aw_head_q;

  // The second slot passes a head held by the ID rule whenever its own ID
  // is free, also in the head's line, where it is then ordered first. A held
  // head fills one slot at most, so AW stays open for a WriteBack or
  // WriteClean that a snoop waits for. A request with the head's ID is busy
  // itself and stays behind it.
  assign aw_pass = aw_head_in_slot && aw_busy && aw_slot_valid_q[aw_other] && !aw_other_busy;

  // A completion in the pop cycle is shown at once. The absorbed bit is
  // shown from its register only, because the absorption search depends on
  // the allocation and would close a loop through the intake.
  always_comb begin
    if (aw_pass) begin
      aw_req          = aw_slot_q[aw_other];
      aw_req.wdone    = aw_slot_wdone_q[aw_other] || complete_hit[aw_other];
      aw_req.absorbed = aw_slot_absorbed_q[aw_other];
      aw_req.ptr      = aw_slot_line_q[aw_other];
      aw_req.valid    = 1'b1;
    end else begin
      if (aw_head_in_slot) begin
        aw_req          = aw_slot_q[aw_head_q];
        aw_req.wdone    = aw_slot_wdone_q[aw_head_q] || complete_hit[aw_head_q];
        aw_req.absorbed = aw_slot_absorbed_q[aw_head_q];
      end else begin
        aw_req = aw_in_req;
      end
      aw_req.ptr   = aw_slot_line_q[aw_head_q];
      aw_req.valid = (aw_head_in_slot || aw_in_valid) && !aw_busy;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_aw_slot
    logic load;
    logic pop;
    logic slot_clk;

    assign load = aw_in_valid && aw_tail == 1'(slot);
    assign pop  = aw_pop && (aw_pass ? aw_other : aw_head_q) == 1'(slot);

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    port_req_t stored_q;

    always_ff @(posedge slot_clk) begin
      stored_q <= aw_in_req;
    end

    assign aw_slot_q[slot] = stored_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        aw_slot_valid_q[slot] <= 1'b0;
        aw_slot_line_q[slot]  <= PTR_W'(ENTRIES - EVICT_RESERVE + 2 * AGENT + slot);
      end else begin
        if (load)
          aw_slot_valid_q[slot] <= !(aw_pop && !aw_head_in_slot);
        else if (pop)
          aw_slot_valid_q[slot] <= 1'b0;
        if (pop)
          aw_slot_line_q[slot] <= aw_swap_ptr;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        aw_slot_wdone_q[slot]    <= aw_in_req.wdone;
        aw_slot_absorbed_q[slot] <= 1'b0;
      end else begin
        if (complete_hit[slot])
          aw_slot_wdone_q[slot] <= 1'b1;
        if (absorb_valid && absorb_slot == 1'(slot))
          aw_slot_absorbed_q[slot] <= 1'b1;
      end
    end

    always_comb begin
      aw_skid[slot]          = aw_slot_q[slot];
      aw_skid[slot].valid    = aw_slot_valid_q[slot];
      aw_skid[slot].ptr      = aw_slot_line_q[slot];
      aw_skid[slot].wdone    = aw_slot_wdone_q[slot];
      aw_skid[slot].absorbed = aw_slot_absorbed_q[slot];
    end
  end

  assign line_clear_valid = aw_in_valid;
  assign line_clear_ptr   = aw_slot_line_q[aw_tail];

  assign aw_count_next = 2'(aw_slot_valid_q[0]) + 2'(aw_slot_valid_q[1]) +
                         2'(aw_in_valid) - 2'(aw_pop);

  // ==========================================================================
  // W order queue
  // ==========================================================================

  // one entry per write with data, in AW order, kept until its last beat
  logic [PTR_W-1:0] wq_ptr_q  [WQ_DEPTH];
  logic [7:0]       wq_last_q [WQ_DEPTH];
  logic [WQ_DEPTH-1:0] wq_drop_q;
  logic [1:0]       wq_wr_q;
  logic [1:0]       wq_rd_q;
  logic [2:0]       wq_count_q;
  logic [2:0]       wq_count_next;
  logic             wq_push;
  logic             wq_pop;

  assign wq_push       = aw_in_valid && aw_in_has_data;
  assign wq_count_next = wq_count_q + 3'(wq_push) - 3'(wq_pop);

  always_ff @(posedge clk) begin
    if (wq_push) begin
      wq_ptr_q[wq_wr_q]  <= aw_slot_line_q[aw_tail];
      wq_last_q[wq_wr_q] <= aw_in_drop ? aw_in_req.len : 8'd3;
      wq_drop_q[wq_wr_q] <= aw_in_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_wr_q    <= '0;
      wq_rd_q    <= '0;
      wq_count_q <= '0;
    end else begin
      if (wq_push)
        wq_wr_q <= wq_wr_q + 2'd1;
      if (wq_pop)
        wq_rd_q <= wq_rd_q + 2'd1;
      wq_count_q <= wq_count_next;
    end
  end

  // AW ready keeps a slot and a W order entry for a request in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ready_q <= 1'b0;
      aw_shown_q <= 1'b0;
      aw_head_q  <= 1'b0;
    end else begin
      aw_ready_q <= enabled && (aw_count_next + 2'(aw_ready_q) <= 2'd1) &&
                    (wq_count_next + 3'(aw_ready_q) <= 3'(WQ_DEPTH - 1));
      aw_shown_q <= aw_ready_q;
      if (aw_pop && !aw_pass)
        aw_head_q <= !aw_head_q;
    end
  end

  // ==========================================================================
  // W input register and skid buffer
  // ==========================================================================

  logic              w_ready_q;
  logic              w_shown_q;
  logic              w_pin_valid_q;
  logic [BEAT_W-1:0] w_data_q;
  logic [15:0]       w_strb_q;
  logic              w_last_q;
  logic              w_pin_clk;

  assign wready = w_ready_q;

  ha_clock_gate u_w_pin_gate (
    .clk         (clk),
    .enable      (w_ready_q),
    .test_enable (scan_en),
    .gated_clk   (w_pin_clk)
  );

  always_ff @(posedge w_pin_clk) begin
    w_data_q <= wdata;
    w_strb_q <= wstrb;
    w_last_q <= wlast;
  end

  always_ff @(posedge clk) begin
    w_pin_valid_q <= wvalid;
  end

  logic w_in_valid;

  assign w_in_valid = w_pin_valid_q && w_shown_q;

  logic [BEAT_W-1:0] w_slot_data_q [2];
  logic [15:0]       w_slot_strb_q [2];
  logic [1:0]        w_slot_last_q;
  logic [1:0]        w_slot_valid_q;
  logic              w_head_q;
  logic              w_tail_q;
  logic              w_head_in_slot;
  logic              w_head_valid;
  logic [BEAT_W-1:0] w_head_data;
  logic [15:0]       w_head_strb;
  logic              w_head_last;
  logic              w_take;
  logic [1:0]        w_count_next;

  assign w_head_in_slot = w_slot_valid_q[w_head_q];
  assign w_head_valid   = w_head_in_slot || w_in_valid;
  assign w_head_data    = w_head_in_slot ? w_slot_data_q[w_head_q] : w_data_q;
  assign w_head_strb    = w_head_in_slot ? w_slot_strb_q[w_head_q] : w_strb_q;
  assign w_head_last    = w_head_in_slot ? w_slot_last_q[w_head_q] : w_last_q;

  for (genvar slot = 0; slot < 2; slot++) begin : g_w_slot
    logic load;
    logic slot_clk;

    assign load = w_in_valid && w_tail_q == 1'(slot);

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [BEAT_W-1:0] data_q;
    logic [15:0]       strb_q;
    logic              last_q;

    always_ff @(posedge slot_clk) begin
      data_q <= w_data_q;
      strb_q <= w_strb_q;
      last_q <= w_last_q;
    end

    assign w_slot_data_q[slot] = data_q;
    assign w_slot_strb_q[slot] = strb_q;
    assign w_slot_last_q[slot] = last_q;

    always_ff @(posedge clk) begin
      if (!rst_n)
        w_slot_valid_q[slot] <= 1'b0;
      else if (load)
        w_slot_valid_q[slot] <= !(w_take && !w_head_in_slot);
      else if (w_take && w_head_q == 1'(slot))
        w_slot_valid_q[slot] <= 1'b0;
    end
  end

  assign w_count_next = 2'(w_slot_valid_q[0]) + 2'(w_slot_valid_q[1]) +
                        2'(w_in_valid) - 2'(w_take);

  // Beats still owed by accepted AW requests. W is taken only against them,
  // so a beat never enters ahead of its request.
  logic [10:0] w_credit_q;
  logic [10:0] w_credit_next;

  assign w_credit_next = w_credit_q +
                         ((aw_in_valid && aw_in_has_data) ?
                          (aw_in_drop ? 11'(aw_in_req.len) + 11'd1 : 11'd4) : 11'd0) -
                         11'(w_in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ready_q  <= 1'b0;
      w_shown_q  <= 1'b0;
      w_head_q   <= 1'b0;
      w_tail_q   <= 1'b0;
      w_credit_q <= '0;
    end else begin
      w_ready_q  <= enabled && (w_count_next + 2'(w_ready_q) <= 2'd1) &&
                    (w_credit_next > 11'(w_ready_q));
      w_shown_q  <= w_ready_q;
      w_credit_q <= w_credit_next;
      if (w_take)
        w_head_q <= !w_head_q;
      if (w_in_valid)
        w_tail_q <= !w_tail_q;
    end
  end

  // ==========================================================================
  // W row assembly
  // ==========================================================================

  // even beats wait in the low half, odd beats complete a row
  logic [7:0]        w_beat_q;
  logic              w_low_valid_q;
  logic [BEAT_W-1:0] w_low_data_q;
  logic [15:0]       w_low_strb_q;
  logic              w_row_valid_q;
  logic              w_row_last_q;
  logic              w_row_take;
  logic              w_write_drop;
  logic              w_write_last_beat;
  logic              w_take_low;
  logic              w_take_high;
  logic              w_take_drop;
  logic              w_low_clk;
  logic              w_row_clk;

  assign w_write_drop      = wq_drop_q[wq_rd_q];
  assign w_write_last_beat = w_beat_q == wq_last_q[wq_rd_q];
  assign w_row_take        = w_row_valid_q && w_row_ready;

  // dropped beats wait for the rows before them, so two completions never meet
  assign w_take_drop = w_head_valid && wq_count_q != 0 && w_write_drop && !w_row_valid_q;
  assign w_take_low  = w_head_valid && wq_count_q != 0 && !w_write_drop && !w_beat_q[0] &&
                       !w_low_valid_q;
  assign w_take_high = w_head_valid && wq_count_q != 0 && !w_write_drop && w_beat_q[0] &&
                       w_low_valid_q && (!w_row_valid_q || w_row_ready);
  assign w_take      = w_take_drop || w_take_low || w_take_high;
  assign wq_pop      = w_take && w_write_last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_beat_q      <= '0;
      w_low_valid_q <= 1'b0;
      w_row_valid_q <= 1'b0;
    end else begin
      if (w_take)
        w_beat_q <= w_write_last_beat ? 8'd0 : w_beat_q + 8'd1;
      if (w_take_low)
        w_low_valid_q <= 1'b1;
      else if (w_take_high)
        w_low_valid_q <= 1'b0;
      if (w_take_high)
        w_row_valid_q <= 1'b1;
      else if (w_row_take)
        w_row_valid_q <= 1'b0;
    end
  end

  ha_clock_gate u_w_low_gate (
    .clk         (clk),
    .enable      (w_take_low),
    .test_enable (scan_en),
    .gated_clk   (w_low_clk)
  );

  always_ff @(posedge w_low_clk) begin
    w_low_data_q <= w_head_data;
    w_low_strb_q <= w_head_strb;
  end

  ha_clock_gate u_w_row_gate (
    .clk         (clk),
    .enable      (w_take_high),
    .test_enable (scan_en),
    .gated_clk   (w_row_clk)
  );

  always_ff @(posedge w_row_clk) begin
    w_row_data <= {w_head_data, w_low_data_q};
    w_row_strb <= {w_head_strb, w_low_strb_q};
    w_row_ptr  <= wq_ptr_q[wq_rd_q];
    w_row_half <= w_beat_q[1];
    w_row_last_q <= w_write_last_beat;
  end

  assign w_row_valid = w_row_valid_q;

  // Completion is registered. A write still in its slot sets the slot's
  // wdone, and a write already popped reports through w_done.
  always_ff @(posedge clk) begin
    if (!rst_n)
      complete_q <= 1'b0;
    else
      complete_q <= (w_row_take && w_row_last_q) || (w_take_drop && w_write_last_beat);
  end

  always_ff @(posedge clk) begin
    if (w_row_take)
      complete_ptr_q <= w_row_ptr;
    else if (w_take_drop)
      complete_ptr_q <= wq_ptr_q[wq_rd_q];
  end

  assign w_done_valid = complete_q && complete_hit == 2'b00;
  assign w_done_ptr   = complete_ptr_q;

  // the count of beats is kept, WLAST is only checked
  always_ff @(posedge clk) begin
    if (rst_n && w_take)
      assert (w_head_last == w_write_last_beat);
  end

  // ==========================================================================
  // ID order
  // ==========================================================================

  // An ID is busy from its pop until its last R beat or its B is taken.
  // Each busy ID holds a tracker entry, so one register per entry that the
  // channel can hold is enough. A busy ID is never popped again, so the
  // stored IDs are unique and a completion clears the one that matches.
  localparam int AR_IDS = ENTRIES - EVICT_RESERVE - 2 * AW_RESERVE;
  localparam int AW_IDS = AR_IDS + AW_RESERVE;

  logic             r_last_taken;
  logic [ID_W-1:0]  r_cmd_id_q;
  logic             b_taken;
  logic [ID_W-1:0]  b_id_taken;

  logic [AR_IDS-1:0] ar_id_valid_q;
  logic [ID_W-1:0]   ar_id_busy_q [AR_IDS];
  logic [1:0]        ar_slot_busy;
  logic              ar_in_busy;
  logic [AR_IDS-1:0] ar_id_done;
  logic [AR_IDS-1:0] ar_id_free;
  logic [AR_IDS-1:0] ar_id_pick;
  logic [AW_IDS-1:0] aw_id_valid_q;
  logic [ID_W-1:0]   aw_id_busy_q [AW_IDS];
  logic [1:0]        aw_slot_busy;
  logic              aw_in_busy;
  logic [AW_IDS-1:0] aw_id_done;
  logic [AW_IDS-1:0] aw_id_free;
  logic [AW_IDS-1:0] aw_id_pick;

  // The ID of each slot and of the input register is checked a cycle ahead,
  // against the ID that the register holds next and the table as it stands
  // next, and the result is registered. The hazard check and the tracker
  // fields then see the ID rule from flops, and no ID compare lies in series
  // with the head multiplexer (review row V-5). A newly taken ID is always
  // written to a free table entry, so the table's next state needs no merge.
  logic [ID_W-1:0]   ar_in_id_next;
  logic [ID_W-1:0]   aw_in_id_next;
  logic [ID_W-1:0]   ar_slot_id_next [2];
  logic [ID_W-1:0]   aw_slot_id_next [2];
  logic              ar_in_busy_next;
  logic              aw_in_busy_next;
  logic [1:0]        ar_slot_busy_next;
  logic [1:0]        aw_slot_busy_next;
  logic [AR_IDS-1:0] ar_id_keep;
  logic [AW_IDS-1:0] aw_id_keep;

  assign ar_in_id_next = ar_ready_q ? arid : ar_id_q;
  assign aw_in_id_next = aw_ready_q ? awid : aw_id_q;
  for (genvar slot = 0; slot < 2; slot++) begin : g_id_next
    assign ar_slot_id_next[slot] = (ar_in_valid && ar_tail_q == 1'(slot)) ? ar_id_q : ar_slot_q[slot].id;
    assign aw_slot_id_next[slot] = (aw_in_valid && aw_tail == 1'(slot))   ? aw_id_q : aw_slot_q[slot].id;
  end

  always_comb begin
    for (int k = 0; k < AR_IDS; k++) begin
      ar_id_done[k] = ar_id_valid_q[k] && ar_id_busy_q[k] == r_cmd_id_q;
      ar_id_keep[k] = ar_id_valid_q[k] && !(r_last_taken && ar_id_done[k]);
    end
    for (int k = 0; k < AW_IDS; k++) begin
      aw_id_done[k] = aw_id_valid_q[k] && aw_id_busy_q[k] == b_id_taken;
      aw_id_keep[k] = aw_id_valid_q[k] && !(b_taken && aw_id_done[k]);
    end
    ar_in_busy_next   = ar_pop && ar_req.id == ar_in_id_next;
    aw_in_busy_next   = aw_pop && aw_req.id == aw_in_id_next;
    ar_slot_busy_next = '0;
    aw_slot_busy_next = '0;
    for (int slot = 0; slot < 2; slot++) begin
      ar_slot_busy_next[slot] = ar_pop && ar_req.id == ar_slot_id_next[slot];
      aw_slot_busy_next[slot] = aw_pop && aw_req.id == aw_slot_id_next[slot];
    end
    for (int k = 0; k < AR_IDS; k++) begin
      ar_in_busy_next = ar_in_busy_next | (ar_id_keep[k] && ar_id_busy_q[k] == ar_in_id_next);
      for (int slot = 0; slot < 2; slot++)
        ar_slot_busy_next[slot] = ar_slot_busy_next[slot] | (ar_id_keep[k] && ar_id_busy_q[k] == ar_slot_id_next[slot]);
    end
    for (int k = 0; k < AW_IDS; k++) begin
      aw_in_busy_next = aw_in_busy_next | (aw_id_keep[k] && aw_id_busy_q[k] == aw_in_id_next);
      for (int slot = 0; slot < 2; slot++)
        aw_slot_busy_next[slot] = aw_slot_busy_next[slot] | (aw_id_keep[k] && aw_id_busy_q[k] == aw_slot_id_next[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_in_busy   <= 1'b0;
      aw_in_busy   <= 1'b0;
      ar_slot_busy <= 2'b00;
      aw_slot_busy <= 2'b00;
    end else begin
      ar_in_busy   <= ar_in_busy_next;
      aw_in_busy   <= aw_in_busy_next;
      ar_slot_busy <= ar_slot_busy_next;
      aw_slot_busy <= aw_slot_busy_next;
    end
  end

  // The registered results equal the compare against the table as it
  // stands, in every cycle after reset
`ifndef SYNTHESIS
  logic       ar_in_busy_now;
  logic       aw_in_busy_now;
  logic [1:0] ar_slot_busy_now;
  logic [1:0] aw_slot_busy_now;
  logic       busy_checked_q;

  always_comb begin
    ar_in_busy_now   = 1'b0;
    aw_in_busy_now   = 1'b0;
    ar_slot_busy_now = 2'b00;
    aw_slot_busy_now = 2'b00;
    for (int k = 0; k < AR_IDS; k++) begin
      ar_in_busy_now = ar_in_busy_now | (ar_id_valid_q[k] && ar_id_busy_q[k] == ar_id_q);
      for (int slot = 0; slot < 2; slot++)
        ar_slot_busy_now[slot] = ar_slot_busy_now[slot] | (ar_id_valid_q[k] && ar_id_busy_q[k] == ar_slot_q[slot].id);
    end
    for (int k = 0; k < AW_IDS; k++) begin
      aw_in_busy_now = aw_in_busy_now | (aw_id_valid_q[k] && aw_id_busy_q[k] == aw_id_q);
      for (int slot = 0; slot < 2; slot++)
        aw_slot_busy_now[slot] = aw_slot_busy_now[slot] | (aw_id_valid_q[k] && aw_id_busy_q[k] == aw_slot_q[slot].id);
    end
  end

  always_ff @(posedge clk) begin
    busy_checked_q <= rst_n;
    if (rst_n && busy_checked_q) begin
      assert (!ar_in_valid || ar_in_busy == ar_in_busy_now);
      assert (!aw_in_valid || aw_in_busy == aw_in_busy_now);
      for (int slot = 0; slot < 2; slot++) begin
        assert (!ar_slot_valid_q[slot] || ar_slot_busy[slot] == ar_slot_busy_now[slot]);
        assert (!aw_slot_valid_q[slot] || aw_slot_busy[slot] == aw_slot_busy_now[slot]);
      end
    end
  end
`endif

  assign ar_busy       = ar_head_in_slot ? ar_slot_busy[ar_head_q] : ar_in_busy;
  assign aw_busy       = aw_head_in_slot ? aw_slot_busy[aw_head_q] : aw_in_busy;
  assign aw_other_busy = aw_slot_busy[aw_other];
  assign ar_id_free = ~ar_id_valid_q;
  assign aw_id_free = ~aw_id_valid_q;
  assign ar_id_pick = ar_id_free & (~ar_id_free + 1'b1);
  assign aw_id_pick = aw_id_free & (~aw_id_free + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_id_valid_q <= '0;
      aw_id_valid_q <= '0;
    end else begin
      ar_id_valid_q <= (ar_id_valid_q & ~(r_last_taken ? ar_id_done : '0)) | (ar_pop ? ar_id_pick : '0);
      aw_id_valid_q <= (aw_id_valid_q & ~(b_taken ? aw_id_done : '0)) | (aw_pop ? aw_id_pick : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < AR_IDS; k++)
      if (ar_pop && ar_id_pick[k])
        ar_id_busy_q[k] <= ar_req.id;
    for (int k = 0; k < AW_IDS; k++)
      if (aw_pop && aw_id_pick[k])
        aw_id_busy_q[k] <= aw_req.id;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(ar_pop && ar_id_free == '0));
      assert (!(aw_pop && aw_id_free == '0));
      assert (!(aw_pass && aw_in_valid));
    end
  end

  assign read_accepted  = ar_pop;
  assign write_accepted = aw_pop;

  // ==========================================================================
  // R command and row reads
  // ==========================================================================

  logic               r_active_q;
  logic [ENTRY_W-1:0] r_cmd_entry_q;
  logic [PTR_W-1:0]   r_cmd_ptr_q;
  logic [3:0]         r_cmd_resp_q;
  logic [7:0]         r_cmd_len_q;
  logic [1:0]         r_cmd_first_q;
  logic               r_cmd_data_q;
  logic               r_cmd_take;
  logic [1:0]         r_issued_q;
  logic               r_received_q;
  logic [1:0]         r_row_ok_q;
  logic [ROW_W-1:0]   r_row_q [2];
  logic               r_first_half;
  logic               r_data_half;

  assign r_cmd_ready  = enabled && !r_active_q;
  assign r_cmd_take   = r_cmd_valid && r_cmd_ready;
  assign r_first_half = r_cmd_first_q[1];
  assign r_data_half  = r_first_half ^ r_received_q;

  // the half holding the first beat is read first
  assign r_read_valid = r_active_q && r_cmd_data_q && r_issued_q != 2'd2;
  assign r_read_ptr   = r_cmd_ptr_q;
  assign r_read_half  = r_first_half ^ r_issued_q[0];

  always_ff @(posedge clk) begin
    if (r_cmd_take) begin
      r_cmd_entry_q <= r_cmd_entry;
      r_cmd_ptr_q   <= r_cmd_ptr;
      r_cmd_id_q    <= r_cmd_id;
      r_cmd_resp_q  <= r_cmd_resp;
      r_cmd_len_q   <= r_cmd_len;
      r_cmd_first_q <= r_cmd_first_beat;
      r_cmd_data_q  <= r_cmd_has_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_active_q   <= 1'b0;
      r_issued_q   <= '0;
      r_received_q <= 1'b0;
      r_row_ok_q   <= '0;
    end else if (r_cmd_take) begin
      r_active_q   <= 1'b1;
      r_issued_q   <= '0;
      r_received_q <= 1'b0;
      r_row_ok_q   <= '0;
    end else begin
      if (r_last_taken)
        r_active_q <= 1'b0;
      if (r_read_valid && r_read_ready)
        r_issued_q <= r_issued_q + 2'd1;
      if (r_data_valid) begin
        r_received_q             <= 1'b1;
        r_row_ok_q[r_data_half]  <= 1'b1;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_r_row
    logic row_clk;

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (r_data_valid && r_data_half == 1'(half)),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [ROW_W-1:0] row_q;

    always_ff @(posedge row_clk) begin
      row_q <= r_data;
    end

    assign r_row_q[half] = row_q;
  end

  // ==========================================================================
  // R output register
  // ==========================================================================

  // RREADY reaches only the hold enable of the output group, which includes
  // the beat counter. The rest of the port sees the handshake a cycle later.
  logic              r_load;
  logic [8:0]        r_sent_q;
  logic [1:0]        r_chunk;
  logic              r_beat_avail;
  logic [BEAT_W-1:0] r_beat_data;
  logic              rvalid_q;
  logic              rlast_q;
  logic              r_out_clk;
  logic              rready_q;
  logic              rvalid_d;
  logic              rlast_d;

  assign r_load       = rready || !rvalid_q;
  assign r_chunk      = r_cmd_first_q + r_sent_q[1:0];
  assign r_beat_avail = r_active_q && r_sent_q <= {1'b0, r_cmd_len_q} &&
                        (!r_cmd_data_q || r_row_ok_q[r_chunk[1]]);
  assign r_beat_data  = r_cmd_data_q ? r_row_q[r_chunk[1]][BEAT_W * r_chunk[0] +: BEAT_W] :
                                       '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      r_sent_q <= '0;
    end else if (r_cmd_take) begin
      r_sent_q <= '0;
    end else if (r_load) begin
      rvalid_q <= r_beat_avail;
      r_sent_q <= r_sent_q + 9'(r_beat_avail);
    end
  end

  ha_clock_gate u_r_out_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_out_clk)
  );

  always_ff @(posedge r_out_clk) begin
    rdata   <= r_beat_data;
    rid     <= r_cmd_id_q;
    rresp   <= r_cmd_resp_q;
    rlast_q <= r_sent_q == {1'b0, r_cmd_len_q};
  end

  assign rvalid = rvalid_q;
  assign rlast  = rlast_q;

  always_ff @(posedge clk) begin
    rready_q <= rready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_d <= 1'b0;
      rlast_d  <= 1'b0;
    end else begin
      rvalid_d <= rvalid_q;
      rlast_d  <= rlast_q;
    end
  end

  assign r_last_taken = rvalid_d && rready_q && rlast_d;

  // ==========================================================================
  // B queue and output register
  // ==========================================================================

  logic [ENTRY_W-1:0] b_queue_entry_q [2];
  logic [ID_W-1:0]    b_queue_id_q    [2];
  logic [1:0]         b_queue_resp_q  [2];
  logic [1:0]         b_write_q;
  logic [1:0]         b_read_q;
  logic               b_queue_valid;
  logic               b_load;
  logic               bvalid_q;
  logic [ENTRY_W-1:0] b_entry_q;
  logic               bready_q;
  logic               bvalid_d;
  logic [ENTRY_W-1:0] b_entry_d;
  logic [ID_W-1:0]    bid_d;

  assign b_cmd_ready   = enabled && (b_write_q - b_read_q) != 2'd2;
  assign b_queue_valid = b_write_q != b_read_q;
  assign b_load        = bready || !bvalid_q;

  always_ff @(posedge clk) begin
    if (b_cmd_valid && b_cmd_ready) begin
      b_queue_entry_q[b_write_q[0]] <= b_cmd_entry;
      b_queue_id_q[b_write_q[0]]    <= b_cmd_id;
      b_queue_resp_q[b_write_q[0]]  <= b_cmd_resp;
    end
  end

  // the read pointer belongs to the output group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_write_q <= '0;
      b_read_q  <= '0;
      bvalid_q  <= 1'b0;
    end else begin
      if (b_cmd_valid && b_cmd_ready)
        b_write_q <= b_write_q + 2'd1;
      if (b_load) begin
        bvalid_q <= b_queue_valid;
        b_read_q <= b_read_q + 2'(b_queue_valid);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_load) begin
      bid       <= b_queue_id_q[b_read_q[0]];
      bresp     <= b_queue_resp_q[b_read_q[0]];
      b_entry_q <= b_queue_entry_q[b_read_q[0]];
    end
  end

  assign bvalid = bvalid_q;

  always_ff @(posedge clk) begin
    bready_q  <= bready;
    b_entry_d <= b_entry_q;
    bid_d     <= bid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bvalid_d <= 1'b0;
    else
      bvalid_d <= bvalid_q;
  end

  assign b_taken    = bvalid_d && bready_q;
  assign b_id_taken = bid_d;

  // ==========================================================================
  // Acknowledge FIFOs
  // ==========================================================================

  logic               rack_q;
  logic               wack_q;
  logic [ENTRY_W-1:0] rack_fifo_q [ENTRIES];
  logic [ENTRY_W-1:0] wack_fifo_q [ENTRIES];
  logic [ACK_W-1:0]   rack_write_q;
  logic [ACK_W-1:0]   rack_read_q;
  logic [ACK_W:0]     rack_count_q;
  logic [ACK_W-1:0]   wack_write_q;
  logic [ACK_W-1:0]   wack_read_q;
  logic [ACK_W:0]     wack_count_q;

  always_ff @(posedge clk) begin
    rack_q <= rack;
    wack_q <= wack;
  end

  assign rack_valid = rack_q && rack_count_q != 0;
  assign rack_entry = rack_fifo_q[rack_read_q];
  assign wack_valid = wack_q && wack_count_q != 0;
  assign wack_entry = wack_fifo_q[wack_read_q];

  always_ff @(posedge clk) begin
    if (r_last_taken)
      rack_fifo_q[rack_write_q] <= r_cmd_entry_q;
    if (b_taken)
      wack_fifo_q[wack_write_q] <= b_entry_d;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rack_write_q <= '0;
      rack_read_q  <= '0;
      rack_count_q <= '0;
      wack_write_q <= '0;
      wack_read_q  <= '0;
      wack_count_q <= '0;
    end else begin
      if (r_last_taken)
        rack_write_q <= (rack_write_q == ACK_W'(ENTRIES - 1)) ? '0 : rack_write_q + 1'b1;
      if (rack_valid)
        rack_read_q <= (rack_read_q == ACK_W'(ENTRIES - 1)) ? '0 : rack_read_q + 1'b1;
      rack_count_q <= rack_count_q + (ACK_W + 1)'(r_last_taken) - (ACK_W + 1)'(rack_valid);
      if (b_taken)
        wack_write_q <= (wack_write_q == ACK_W'(ENTRIES - 1)) ? '0 : wack_write_q + 1'b1;
      if (wack_valid)
        wack_read_q <= (wack_read_q == ACK_W'(ENTRIES - 1)) ? '0 : wack_read_q + 1'b1;
      wack_count_q <= wack_count_q + (ACK_W + 1)'(b_taken) - (ACK_W + 1)'(wack_valid);
    end
  end

  // ==========================================================================
  // AC output register
  // ==========================================================================

  logic             snoop_busy_q;
  logic             snoop_take;
  logic [PTR_W-1:0] snoop_ptr_q;
  logic             acvalid_q;
  logic             ac_clk;

  assign snoop_ready = enabled && !snoop_busy_q;
  assign snoop_take  = snoop_valid && snoop_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acvalid_q <= 1'b0;
    else if (acready || !acvalid_q)
      acvalid_q <= snoop_take;
  end

  ha_clock_gate u_ac_gate (
    .clk         (clk),
    .enable      (snoop_take),
    .test_enable (scan_en),
    .gated_clk   (ac_clk)
  );

  always_ff @(posedge ac_clk) begin
    acaddr      <= {snoop_line, 6'd0};
    acsnoop     <= snoop_type;
    snoop_ptr_q <= snoop_ptr;
  end

  assign acvalid = acvalid_q;

  // ==========================================================================
  // CR input register
  // ==========================================================================

  // CR is taken in the cycle after its capture, so it needs no skid slot
  logic       cr_ready_q;
  logic       cr_shown_q;
  logic       cr_pin_valid_q;
  logic [4:0] cr_resp_q;
  logic       cr_in_valid;

  assign crready = cr_ready_q;

  always_ff @(posedge clk) begin
    cr_pin_valid_q <= crvalid;
    cr_resp_q      <= crresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_ready_q <= 1'b0;
      cr_shown_q <= 1'b0;
    end else begin
      cr_ready_q <= enabled;
      cr_shown_q <= cr_ready_q;
    end
  end

  assign cr_in_valid      = cr_pin_valid_q && cr_shown_q;
  assign snoop_resp_valid = cr_in_valid;
  assign snoop_resp       = cr_resp_q;

  // ==========================================================================
  // CD input register and line staging
  // ==========================================================================

  // A whole line is staged, and a port has one snoop at a time, so CD is
  // never refused while the port is enabled.
  logic              cd_ready_q;
  logic              cd_shown_q;
  logic              cd_pin_valid_q;
  logic [BEAT_W-1:0] cd_data_q;
  logic              cd_last_q;
  logic              cd_in_valid;
  logic              cd_pin_clk;
  logic [1:0]        cd_beat_q;
  logic [BEAT_W-1:0] cd_stage_q [4];
  logic [1:0]        cd_row_full_q;
  logic              cd_out_q;
  logic              cd_written_q;
  logic              cr_seen_q;
  logic              cr_data_q;
  logic              cd_row_take;

  assign cdready = cd_ready_q;

  ha_clock_gate u_cd_pin_gate (
    .clk         (clk),
    .enable      (cd_ready_q),
    .test_enable (scan_en),
    .gated_clk   (cd_pin_clk)
  );

  always_ff @(posedge cd_pin_clk) begin
    cd_data_q <= cddata;
    cd_last_q <= cdlast;
  end

  always_ff @(posedge clk) begin
    cd_pin_valid_q <= cdvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_ready_q <= 1'b0;
      cd_shown_q <= 1'b0;
    end else begin
      cd_ready_q <= enabled;
      cd_shown_q <= cd_ready_q;
    end
  end

  assign cd_in_valid = cd_pin_valid_q && cd_shown_q;

  // the beats are counted, CDLAST is only checked
  always_ff @(posedge clk) begin
    if (rst_n && cd_in_valid)
      assert (cd_last_q == (cd_beat_q == 2'd3));
  end

  for (genvar beat = 0; beat < 4; beat++) begin : g_cd_stage
    logic stage_clk;

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (cd_in_valid && cd_beat_q == 2'(beat)),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic [BEAT_W-1:0] beat_q;

    always_ff @(posedge stage_clk) begin
      beat_q <= cd_data_q;
    end

    assign cd_stage_q[beat] = beat_q;
  end

  assign cd_row_valid = cd_row_full_q[cd_out_q];
  assign cd_row_ptr   = snoop_ptr_q;
  assign cd_row_half  = cd_out_q;
  assign cd_row_data  = {cd_stage_q[{cd_out_q, 1'b1}], cd_stage_q[{cd_out_q, 1'b0}]};
  assign cd_row_take  = cd_row_valid && cd_row_ready;

  // cd_done waits for the CR, so the snoop unit sees the response first
  assign cd_done_valid = snoop_busy_q && cr_seen_q && cr_data_q && cd_written_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cd_beat_q     <= '0;
      cd_row_full_q <= '0;
      cd_out_q      <= 1'b0;
      cd_written_q  <= 1'b0;
      cr_seen_q     <= 1'b0;
      cr_data_q     <= 1'b0;
      snoop_busy_q  <= 1'b0;
    end else begin
      if (cd_in_valid) begin
        cd_beat_q <= cd_beat_q + 2'd1;
        if (cd_beat_q[0])
          cd_row_full_q[cd_beat_q[1]] <= 1'b1;
      end
      if (cd_row_take) begin
        cd_row_full_q[cd_out_q] <= 1'b0;
        cd_out_q                <= !cd_out_q;
        if (cd_out_q)
          cd_written_q <= 1'b1;
      end
      if (cr_in_valid) begin
        cr_seen_q <= 1'b1;
        cr_data_q <= cr_resp_q[CR_DATA_TRANSFER];
      end
      if (snoop_take) begin
        snoop_busy_q <= 1'b1;
        cr_seen_q    <= 1'b0;
        cd_written_q <= 1'b0;
      end else if ((cr_in_valid && !cr_resp_q[CR_DATA_TRANSFER]) || cd_done_valid) begin
        snoop_busy_q <= 1'b0;
      end
    end
  end

endmodule
