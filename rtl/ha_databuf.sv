// ============================================================================
// ha_databuf.sv  Line buffer with byte merge and port arbitration
// ============================================================================

module ha_databuf
  import ha_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // line strobe clears (a line handed to a new owner)
  input  logic                cl_clear_valid,
  input  logic [PTR_W-1:0]    cl_clear_ptr,
  input  logic                fb_clear_valid,
  input  logic [PTR_W-1:0]    fb_clear_ptr,
  input  logic                tracker_clear_valid,
  input  logic [PTR_W-1:0]    tracker_clear_ptr,

  // W rows
  input  logic                cl_w_valid,
  output logic                cl_w_ready,
  input  logic [PTR_W-1:0]    cl_w_ptr,
  input  logic                cl_w_half,
  input  logic [ROW_W-1:0]    cl_w_data,
  input  logic [31:0]         cl_w_strb,
  input  logic                fb_w_valid,
  output logic                fb_w_ready,
  input  logic [PTR_W-1:0]    fb_w_ptr,
  input  logic                fb_w_half,
  input  logic [ROW_W-1:0]    fb_w_data,
  input  logic [31:0]         fb_w_strb,

  // snoop data rows (written under the bytes that W has not written)
  input  logic                cl_cd_valid,
  output logic                cl_cd_ready,
  input  logic [PTR_W-1:0]    cl_cd_ptr,
  input  logic                cl_cd_half,
  input  logic [ROW_W-1:0]    cl_cd_data,
  input  logic                fb_cd_valid,
  output logic                fb_cd_ready,
  input  logic [PTR_W-1:0]    fb_cd_ptr,
  input  logic                fb_cd_half,
  input  logic [ROW_W-1:0]    fb_cd_data,

  // memory read rows
  input  logic                mem_w_valid,
  output logic                mem_w_ready,
  input  logic [PTR_W-1:0]    mem_w_ptr,
  input  logic                mem_w_half,
  input  logic [ROW_W-1:0]    mem_w_data,

  // memory write drain
  input  logic                drain_valid,
  output logic                drain_ready,
  input  logic [PTR_W-1:0]    drain_ptr,
  input  logic                drain_half,
  output logic                drain_data_valid,
  output logic [ROW_W-1:0]    drain_data,
  output logic [31:0]         drain_strb,

  // R reads
  input  logic                cl_r_valid,
  output logic                cl_r_ready,
  input  logic [PTR_W-1:0]    cl_r_ptr,
  input  logic                cl_r_half,
  output logic                cl_r_data_valid,
  input  logic                fb_r_valid,
  output logic                fb_r_ready,
  input  logic [PTR_W-1:0]    fb_r_ptr,
  input  logic                fb_r_half,
  output logic                fb_r_data_valid,
  output logic [ROW_W-1:0]    r_data
);

  localparam int ROWS   = 2 * BUF_LINES;
  localparam int ROW_AW = PTR_W + 1;

  // Lines in use: one per tracker entry and one per AW slot. Only the lines
  // below W_LINES ever take W rows (the eviction entries own the others).
  localparam int LINES   = ENTRIES + 4;
  localparam int W_LINES = ENTRIES - EVICT_RESERVE + 4;

  // ==========================================================================
  // Write port arbitration
  // ==========================================================================

  // fill first, then snoop data, then the W rows of both ports in turn
  logic w_turn_fb;
  logic take_fill;
  logic take_cl_cd;
  logic take_fb_cd;
  logic take_cl_w;
  logic take_fb_w;
  logic write_take;

  assign take_fill  = mem_w_valid;
  assign take_cl_cd = !mem_w_valid && cl_cd_valid;
  assign take_fb_cd = !mem_w_valid && !cl_cd_valid && fb_cd_valid;
  assign take_cl_w  = !mem_w_valid && !cl_cd_valid && !fb_cd_valid &&
                      cl_w_valid && (!fb_w_valid || !w_turn_fb);
  assign take_fb_w  = !mem_w_valid && !cl_cd_valid && !fb_cd_valid &&
                      fb_w_valid && (!cl_w_valid || w_turn_fb);
  assign write_take = take_fill || take_cl_cd || take_fb_cd || take_cl_w || take_fb_w;

  assign mem_w_ready = take_fill;
  assign cl_cd_ready = take_cl_cd;
  assign fb_cd_ready = take_fb_cd;
  assign cl_w_ready  = take_cl_w;
  assign fb_w_ready  = take_fb_w;

  always_ff @(posedge clk) begin
    if (!rst_n)
      w_turn_fb <= 1'b0;
    else if (take_cl_w)
      w_turn_fb <= 1'b1;
    else if (take_fb_w)
      w_turn_fb <= 1'b0;
  end

  // chosen row
  logic [ROW_AW-1:0] write_row;
  logic [ROW_W-1:0]  write_data;
  logic [31:0]       write_strb;
  logic              write_is_cd;

  always_comb begin
    write_row   = {mem_w_ptr, mem_w_half};
    write_data  = mem_w_data;
    write_strb  = '1;
    write_is_cd = 1'b0;
    if (take_cl_cd) begin
      write_row   = {cl_cd_ptr, cl_cd_half};
      write_data  = cl_cd_data;
      write_is_cd = 1'b1;
    end else if (take_fb_cd) begin
      write_row   = {fb_cd_ptr, fb_cd_half};
      write_data  = fb_cd_data;
      write_is_cd = 1'b1;
    end else if (take_cl_w) begin
      write_row   = {cl_w_ptr, cl_w_half};
      write_data  = cl_w_data;
      write_strb  = cl_w_strb;
    end else if (take_fb_w) begin
      write_row   = {fb_w_ptr, fb_w_half};
      write_data  = fb_w_data;
      write_strb  = fb_w_strb;
    end
  end

  // ==========================================================================
  // Write stage register
  // ==========================================================================

  logic              write_valid_q;
  logic [ROW_AW-1:0] write_row_q;
  logic              write_is_cd_q;
  logic [ROW_W-1:0]  write_data_q;
  logic [31:0]       write_strb_q;
  logic              write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= write_take;
  end

  ha_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row_q   <= write_row;
    write_is_cd_q <= write_is_cd;
    write_data_q  <= write_data;
    write_strb_q  <= write_strb;
  end

  // ==========================================================================
  // Strobe store and full flags
  // ==========================================================================

  logic [31:0]          strobe_q [ROWS];
  logic [BUF_LINES-1:0] full_q;

  for (genvar line = 0; line < BUF_LINES; line++) begin : g_line
    if (line < LINES) begin : g_used
      logic clear_hit;

      assign clear_hit = (cl_clear_valid      && cl_clear_ptr      == PTR_W'(line)) ||
                         (fb_clear_valid      && fb_clear_ptr      == PTR_W'(line)) ||
                         (tracker_clear_valid && tracker_clear_ptr == PTR_W'(line));

      // a clear and a snoop row for the same line never meet, the clear wins
      always_ff @(posedge clk) begin
        if (clear_hit)
          full_q[line] <= 1'b0;
        else if ((take_cl_cd || take_fb_cd) && write_row[ROW_AW-1:1] == PTR_W'(line))
          full_q[line] <= 1'b1;
      end

      for (genvar half = 0; half < 2; half++) begin : g_half
        if (line < W_LINES) begin : g_strobe
          logic w_hit;
          logic w_request;
          logic strobe_clk;

          // The gate opens for a W row offered to this row from either port,
          // taken or not, so the write arbitration stays off its enable.
          assign w_hit     = (take_cl_w || take_fb_w) && write_row == ROW_AW'(2 * line + half);
          assign w_request = (cl_w_valid && {cl_w_ptr, cl_w_half} == ROW_AW'(2 * line + half)) ||
                             (fb_w_valid && {fb_w_ptr, fb_w_half} == ROW_AW'(2 * line + half));

          ha_clock_gate u_strobe_gate (
            .clk         (clk),
            .enable      (clear_hit || w_request),
            .test_enable (scan_en),
            .gated_clk   (strobe_clk)
          );

          logic [31:0] stored_q;

          // clear first, so a W row in the same cycle lands on the cleared line
          always_ff @(posedge strobe_clk) begin
            stored_q <= (clear_hit ? 32'd0 : stored_q) | (w_hit ? write_strb : 32'd0);
          end

`ifndef SYNTHESIS
          always_ff @(posedge clk) begin
            if (rst_n)
              assert (!w_hit || w_request);
          end
`endif

          assign strobe_q[2 * line + half] = stored_q;
        end else begin : g_no_strobe
          assign strobe_q[2 * line + half] = '0;
        end
      end
    end else begin : g_unused
      assign full_q[line]         = 1'b0;
      assign strobe_q[2 * line]     = '0;
      assign strobe_q[2 * line + 1] = '0;
    end
  end

  // W rows reach only the lines that can hold write data
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((take_cl_w || take_fb_w) && write_row[ROW_AW-1:1] >= PTR_W'(W_LINES)));
      assert (!(write_take && write_row[ROW_AW-1:1] >= PTR_W'(LINES)));
    end
  end

  // ==========================================================================
  // Macro write
  // ==========================================================================

  // Snoop rows take the strobes one cycle after the grant. Any W row of the
  // line granted before is already in the store, and a later one overwrites.
  logic [31:0] write_byte_mask;
  logic [63:0] ram_mask [4];

  assign write_byte_mask = write_is_cd_q ? ~strobe_q[write_row_q] : write_strb_q;

  for (genvar ram = 0; ram < 4; ram++) begin : g_mask
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign ram_mask[ram][8 * byte_index +: 8] = {8{write_byte_mask[8 * ram + byte_index]}};
    end
  end

  // ==========================================================================
  // Read port arbitration
  // ==========================================================================

  // drain first, then the R reads of both ports in turn
  logic r_turn_fb;
  logic take_drain;
  logic take_cl_r;
  logic take_fb_r;
  logic read_take;

  assign take_drain = drain_valid;
  assign take_cl_r  = !drain_valid && cl_r_valid && (!fb_r_valid || !r_turn_fb);
  assign take_fb_r  = !drain_valid && fb_r_valid && (!cl_r_valid || r_turn_fb);
  assign read_take  = take_drain || take_cl_r || take_fb_r;

  assign drain_ready = 1'b1;
  assign cl_r_ready  = take_cl_r;
  assign fb_r_ready  = take_fb_r;

  always_ff @(posedge clk) begin
    if (!rst_n)
      r_turn_fb <= 1'b0;
    else if (take_cl_r)
      r_turn_fb <= 1'b1;
    else if (take_fb_r)
      r_turn_fb <= 1'b0;
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // stage 1 addresses the macros, stage 2 is the cycle of the macro output
  logic              read_valid_q;
  logic [2:0]        read_source_q;
  logic [ROW_AW-1:0] read_row_q;
  logic [2:0]        data_source_q;
  logic [31:0]       data_strb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      read_source_q <= '0;
      data_source_q <= '0;
    end else begin
      read_valid_q  <= read_take;
      read_source_q <= {take_fb_r, take_cl_r, take_drain};
      data_source_q <= read_valid_q ? read_source_q : 3'b000;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      if (take_drain)
        read_row_q <= {drain_ptr, drain_half};
      else if (take_cl_r)
        read_row_q <= {cl_r_ptr, cl_r_half};
      else
        read_row_q <= {fb_r_ptr, fb_r_half};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q && read_source_q[0])
      data_strb_q <= full_q[read_row_q[ROW_AW-1:1]] ? 32'hffff_ffff : strobe_q[read_row_q];
  end

  assign drain_data_valid = data_source_q[0];
  assign cl_r_data_valid  = data_source_q[1];
  assign fb_r_data_valid  = data_source_q[2];
  assign drain_strb       = data_strb_q;

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] ram_read_data [4];

  ha_buf_ram u_ram0 (
    .clk           (clk),
    .read_enable   (read_valid_q),
    .read_address  (read_row_q),
    .read_data     (ram_read_data[0]),
    .write_enable  (write_valid_q),
    .write_address (write_row_q),
    .write_data    (write_data_q[63:0]),
    .write_mask    (ram_mask[0])
  );

  ha_buf_ram u_ram1 (
    .clk           (clk),
    .read_enable   (read_valid_q),
    .read_address  (read_row_q),
    .read_data     (ram_read_data[1]),
    .write_enable  (write_valid_q),
    .write_address (write_row_q),
    .write_data    (write_data_q[127:64]),
    .write_mask    (ram_mask[1])
  );

  ha_buf_ram u_ram2 (
    .clk           (clk),
    .read_enable   (read_valid_q),
    .read_address  (read_row_q),
    .read_data     (ram_read_data[2]),
    .write_enable  (write_valid_q),
    .write_address (write_row_q),
    .write_data    (write_data_q[191:128]),
    .write_mask    (ram_mask[2])
  );

  ha_buf_ram u_ram3 (
    .clk           (clk),
    .read_enable   (read_valid_q),
    .read_address  (read_row_q),
    .read_data     (ram_read_data[3]),
    .write_enable  (write_valid_q),
    .write_address (write_row_q),
    .write_data    (write_data_q[255:192]),
    .write_mask    (ram_mask[3])
  );

  assign drain_data = {ram_read_data[3], ram_read_data[2], ram_read_data[1], ram_read_data[0]};
  assign r_data     = drain_data;

endmodule
