// ============================================================================
// ha_csr.sv  AXI4-Lite register block, counters and interrupt
// ============================================================================

module ha_csr
  import ha_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cfg_clk,
  input  logic               cfg_rst_n,
  input  logic               scan_en,

  // AXI4-Lite pins (cfg_clk)
  input  logic               awvalid,
  output logic               awready,
  input  logic [11:0]        awaddr,
  input  logic               wvalid,
  output logic               wready,
  input  logic [31:0]        wdata,
  input  logic [3:0]         wstrb,
  output logic               bvalid,
  input  logic               bready,
  output logic [1:0]         bresp,
  input  logic               arvalid,
  output logic               arready,
  input  logic [11:0]        araddr,
  output logic               rvalid,
  input  logic               rready,
  output logic [31:0]        rdata,
  output logic [1:0]         rresp,
  output logic               irq,

  // core-domain events and state
  input  logic               cl_read_event,
  input  logic               cl_write_event,
  input  logic               fb_read_event,
  input  logic               fb_write_event,
  input  logic [1:0]         snoop_event,
  input  logic               eviction_event,
  input  logic               mem_read_event,
  input  logic               mem_write_event,
  input  logic [BANKS-1:0]   parity_event,
  input  logic               cl_slverr_event,
  input  logic               fb_slverr_event,
  input  logic               mem_cut_event,
  input  logic [ENTRY_W:0]   used_count,
  input  logic [ENTRY_W:0]   free_count
);

  localparam logic [31:0] HA_ID_VALUE = 32'h5246_4841;

  // register offsets, word index
  localparam logic [9:0] REG_HA_ID          = 10'h000;
  localparam logic [9:0] REG_HA_CTRL        = 10'h001;
  localparam logic [9:0] REG_IRQ_STATUS     = 10'h002;
  localparam logic [9:0] REG_IRQ_ENABLE     = 10'h003;
  localparam logic [9:0] REG_TRACKER_STATUS = 10'h004;
  localparam logic [9:0] REG_PARITY_COUNT0  = 10'h008;
  localparam logic [9:0] REG_CL_READS       = 10'h010;

  localparam int COUNTERS = 8;
  localparam int STATUS_W = 3;

  assign bresp = RESP_OKAY;
  assign rresp = RESP_OKAY;

  // ==========================================================================
  // Input registers at the pins
  // ==========================================================================

  logic       aw_in_valid;
  logic       aw_in_ready;
  logic [9:0] aw_in_addr;
  logic       w_in_valid;
  logic       w_in_ready;
  logic [3:0] w_in_data;
  logic       ar_in_valid;
  logic       ar_in_ready;
  logic [9:0] ar_in_addr;

  // The ready copies tell whether the captured valid was a transfer.
  always_ff @(posedge cfg_clk) begin
    aw_in_valid <= awvalid;
    aw_in_ready <= awready;
    aw_in_addr  <= awaddr[11:2];
    w_in_valid  <= wvalid;
    w_in_ready  <= wready;
    w_in_data   <= {wstrb[0], wdata[2:0]};
    ar_in_valid <= arvalid;
    ar_in_ready <= arready;
    ar_in_addr  <= araddr[11:2];
  end

  // ==========================================================================
  // Skid buffers
  // ==========================================================================

  // A transfer can still arrive in the cycle a registered ready falls, so
  // each channel holds two entries and ready is counted ahead.
  logic       aw_push;
  logic       aw_pop;
  logic [1:0] aw_count;
  logic [1:0] aw_count_next;
  logic [9:0] aw_head;
  logic [9:0] aw_tail;
  logic       w_push;
  logic       w_pop;
  logic [1:0] w_count;
  logic [1:0] w_count_next;
  logic [3:0] w_head;
  logic [3:0] w_tail;
  logic       ar_push;
  logic       ar_pop;
  logic [1:0] ar_count;
  logic [1:0] ar_count_next;
  logic [9:0] ar_head;
  logic [9:0] ar_tail;

  assign aw_push = aw_in_valid & aw_in_ready;
  assign w_push  = w_in_valid & w_in_ready;
  assign ar_push = ar_in_valid & ar_in_ready;

  assign aw_count_next = aw_count + 2'(aw_push) - 2'(aw_pop);
  assign w_count_next  = w_count + 2'(w_push) - 2'(w_pop);
  assign ar_count_next = ar_count + 2'(ar_push) - 2'(ar_pop);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      aw_count <= '0;
      w_count  <= '0;
      ar_count <= '0;
      awready  <= 1'b0;
      wready   <= 1'b0;
      arready  <= 1'b0;
    end else begin
      aw_count <= aw_count_next;
      w_count  <= w_count_next;
      ar_count <= ar_count_next;
      awready  <= rst_n & (aw_count_next + 2'(awready) <= 2'd1);
      wready   <= rst_n & (w_count_next + 2'(wready) <= 2'd1);
      arready  <= rst_n & (ar_count_next + 2'(arready) <= 2'd1);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (aw_pop)
      aw_head <= (aw_count == 2'd2) ? aw_tail : aw_in_addr;
    else if (aw_push && aw_count == 2'd0)
      aw_head <= aw_in_addr;
    if (aw_push && (aw_count - 2'(aw_pop)) == 2'd1)
      aw_tail <= aw_in_addr;

    if (w_pop)
      w_head <= (w_count == 2'd2) ? w_tail : w_in_data;
    else if (w_push && w_count == 2'd0)
      w_head <= w_in_data;
    if (w_push && (w_count - 2'(w_pop)) == 2'd1)
      w_tail <= w_in_data;

    if (ar_pop)
      ar_head <= (ar_count == 2'd2) ? ar_tail : ar_in_addr;
    else if (ar_push && ar_count == 2'd0)
      ar_head <= ar_in_addr;
    if (ar_push && (ar_count - 2'(ar_pop)) == 2'd1)
      ar_tail <= ar_in_addr;
  end

  // ==========================================================================
  // Register writes (cfg_clk)
  // ==========================================================================

  logic                write_fire;
  logic                write_byte0;
  logic                clear_toggle;
  logic [STATUS_W-1:0] w1c_toggle;
  logic [STATUS_W-1:0] irq_enable;

  assign write_fire  = (aw_count != 2'd0) & (w_count != 2'd0) & ~bvalid;
  assign write_byte0 = write_fire & w_head[3];
  assign aw_pop      = write_fire;
  assign w_pop       = write_fire;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      bvalid       <= 1'b0;
      clear_toggle <= 1'b0;
      w1c_toggle   <= '0;
      irq_enable   <= '0;
    end else begin
      bvalid <= write_fire | (bvalid & ~bready);
      if (write_byte0) begin
        case (aw_head)
          REG_HA_CTRL:    clear_toggle <= clear_toggle ^ w_head[0];
          REG_IRQ_STATUS: w1c_toggle   <= w1c_toggle ^ w_head[STATUS_W-1:0];
          REG_IRQ_ENABLE: irq_enable   <= w_head[STATUS_W-1:0];
          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Toggle crossing into clk
  // ==========================================================================

  // While either reset is asserted the clk copies only follow the toggles,
  // so a reset of one side alone is never taken as a register write.
  logic                clear_seen;
  logic [STATUS_W-1:0] w1c_seen;
  logic                both_running;
  logic                clear_counters;
  logic [STATUS_W-1:0] status_clear;

  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
    w1c_seen   <= w1c_toggle;
  end

  assign both_running   = rst_n & cfg_rst_n;
  assign clear_counters = both_running & (clear_toggle ^ clear_seen);
  assign status_clear   = {STATUS_W{both_running}} & (w1c_toggle ^ w1c_seen);

  // ==========================================================================
  // Event counters (clk)
  // ==========================================================================

  logic [31:0] event_count [COUNTERS];
  logic [1:0]  event_step  [COUNTERS];

  assign event_step[0] = {1'b0, cl_read_event};
  assign event_step[1] = {1'b0, cl_write_event};
  assign event_step[2] = {1'b0, fb_read_event};
  assign event_step[3] = {1'b0, fb_write_event};
  assign event_step[4] = 2'(snoop_event[0]) + 2'(snoop_event[1]);
  assign event_step[5] = {1'b0, eviction_event};
  assign event_step[6] = {1'b0, mem_read_event};
  assign event_step[7] = {1'b0, mem_write_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_event
    logic count_clk;

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | clear_counters | (event_step[i] != 2'd0)),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [31:0] count;
    logic [31:0] count_one;
    logic [31:0] count_two;

    // Both sums come from the register alone, so an event selects between
    // them and never runs through the carry chain.
    assign count_one = count + 32'd1;
    assign count_two = count + 32'd2;

    always_ff @(posedge count_clk) begin
      if (!rst_n || clear_counters)
        count <= '0;
      else
        count <= event_step[i][1] ? count_two : count_one;
    end

    assign event_count[i] = count;
  end

  // ==========================================================================
  // Parity counters (clk)
  // ==========================================================================

  logic [15:0] parity_count [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_parity
    logic count_clk;

    ha_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (parity_event[b] & ~&parity_count[b])),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    logic [15:0] count;

    always_ff @(posedge count_clk) begin
      if (!rst_n)
        count <= '0;
      else
        count <= count + 16'd1;
    end

    assign parity_count[b] = count;
  end

  // ==========================================================================
  // Interrupt status (clk)
  // ==========================================================================

  logic [STATUS_W-1:0] status_set;
  logic [STATUS_W-1:0] irq_status;

  // bit 2 is set by each memory access that a memory reset cut
  assign status_set = {mem_cut_event, fb_slverr_event, cl_slverr_event};

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_status <= '0;
    else
      irq_status <= status_set | (irq_status & ~status_clear);
  end

  // ==========================================================================
  // Interrupt (cfg_clk)
  // ==========================================================================

  logic [STATUS_W-1:0] irq_sources;

  assign irq_sources = irq_status & irq_enable;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      irq <= 1'b0;
    else
      irq <= |irq_sources;
  end

  // ==========================================================================
  // Register reads (cfg_clk)
  // ==========================================================================

  logic        read_fire;
  logic [31:0] read_value;
  logic        rdata_clk;

  assign read_fire = (ar_count != 2'd0) & ~rvalid;
  assign ar_pop    = read_fire;

  always_comb begin
    read_value = '0;
    if (ar_head[9:3] == REG_CL_READS[9:3])
      read_value = event_count[ar_head[2:0]];
    else if (ar_head[9:2] == REG_PARITY_COUNT0[9:2])
      read_value = {16'd0, parity_count[ar_head[1:0]]};
    else begin
      case (ar_head)
        REG_HA_ID:          read_value = HA_ID_VALUE;
        REG_IRQ_STATUS:     read_value = 32'(irq_status);
        REG_IRQ_ENABLE:     read_value = 32'(irq_enable);
        REG_TRACKER_STATUS: read_value = {8'd0, 8'(free_count), 8'd0, 8'(used_count)};
        default:            read_value = '0;
      endcase
    end
  end

  ha_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= read_value;
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n)
      rvalid <= 1'b0;
    else
      rvalid <= read_fire | (rvalid & ~rready);
  end

endmodule
