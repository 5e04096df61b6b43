// ============================================================================
// ha_tb_mem_model.sv  DRAM controller model on the memory interface
// ============================================================================

`timescale 1ns/1ps

module ha_tb_mem_model (
  input  logic         mem_clk,
  input  logic         mem_rst_n,

  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic [37:0]  mc_req_addr,
  input  logic         mc_req_write,
  input  logic [5:0]   mc_req_tag,

  input  logic         mc_wd_valid,
  output logic         mc_wd_ready,
  input  logic [255:0] mc_wd_data,
  input  logic [31:0]  mc_wd_strb,
  input  logic         mc_wd_last,

  output logic         mc_rd_valid,
  input  logic         mc_rd_ready,
  output logic [255:0] mc_rd_data,
  output logic [5:0]   mc_rd_tag,
  output logic         mc_rd_last
);

  import ha_tb_pkg::*;
  import ha_ref_model::mem_write_seen;

  typedef struct packed {
    logic [37:0] line;
    logic        write;
    logic [5:0]  tag;
    logic        stale;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  typedef struct packed {
    logic [37:0]  line;
    logic [5:0]   tag;
    logic [511:0] data;
    longint       due;
    logic         stale;
  } return_t;

  // ==========================================================================
  // Controls set by the bench
  // ==========================================================================

  int       req_ready_pct;
  int       wd_ready_pct;
  int       rd_gap_pct;
  int       latency_min;
  int       latency_max;
  bit       hold_returns;
  int       force_wd_ready;
  bit       pool_strict;

  // ==========================================================================
  // State
  // ==========================================================================

  request_t requests [$];
  beat_t    beats [$];
  return_t  returns [$];
  bit       tag_busy [64];
  int       return_index;
  int       return_beat;
  int       read_count;
  int       write_count;
  int       stale_returns;
  longint   last_req_cycle;
  longint   first_req_cycle;
  bit       req_seen;
  longint   wd_beats;
  longint   wd_first_cycle;
  longint   wd_last_cycle;
  realtime  wd_first_time;
  realtime  wd_last_time;
  longint   window_start_beat;
  longint   window_end_beat;
  realtime  window_start_time;
  realtime  window_end_time;
  bit       req_valid_seen;
  longint   write_requests;
  longint   wd_beats_base;
  longint   write_requests_base;
  longint   return_start_cycle;

  initial begin
    req_ready_pct     = 70;
    wd_ready_pct      = 70;
    rd_gap_pct        = 20;
    latency_min       = 4;
    latency_max       = 30;
    hold_returns      = 1'b0;
    force_wd_ready    = -1;
    pool_strict       = 1'b1;
    return_index      = -1;
    return_beat       = 0;
    read_count        = 0;
    write_count       = 0;
    stale_returns     = 0;
    last_req_cycle    = 0;
    first_req_cycle   = 0;
    req_seen          = 1'b0;
    wd_beats          = 0;
    wd_first_cycle    = 0;
    wd_last_cycle     = 0;
    wd_first_time     = 0;
    wd_last_time      = 0;
    window_start_beat = -1;
    window_end_beat   = -1;
    window_start_time = 0;
    window_end_time   = 0;
    req_valid_seen    = 1'b0;
    write_requests    = 0;
    wd_beats_base     = 0;
    write_requests_base = 0;
    return_start_cycle = -1;
    for (int t = 0; t < 64; t++)
      tag_busy[t] = 1'b0;
    mc_req_ready = 1'b0;
    mc_wd_ready  = 1'b0;
    mc_rd_valid  = 1'b0;
    mc_rd_data   = '0;
    mc_rd_tag    = '0;
    mc_rd_last   = 1'b0;
  end

  function automatic bit in_pool(input line_t line);
    foreach (pool[i])
      if (pool[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // a core reset leaves the returns in flight, which the block must discard
  function automatic void mark_stale();
    stale_returns = 0;
    foreach (returns[i]) begin
      returns[i].stale = 1'b1;
      stale_returns++;
    end
    foreach (requests[i]) begin
      if (!requests[i].write) begin
        requests[i].stale = 1'b1;
        stale_returns++;
      end
    end
  endfunction

  function automatic void flush();
    requests.delete();
    beats.delete();
    returns.delete();
    for (int t = 0; t < 64; t++)
      tag_busy[t] = 1'b0;
    return_index  = -1;
    return_beat   = 0;
    stale_returns = 0;

    // A beat taken beside a request still waiting for mc_req_ready is lost
    // with that request, so the beat check starts again from here.
    wd_beats_base       = wd_beats;
    write_requests_base = write_requests;
  endfunction

  function automatic bit idle();
    return requests.size() == 0 && beats.size() == 0 && returns.size() == 0 && return_index < 0;
  endfunction

  // requests in arrival order, so one line keeps its order
  function automatic void serve_requests();
    while (requests.size() > 0) begin
      request_t   request;
      line_data_t value;
      request = requests[0];
      if (request.write) begin
        beat_t first;
        beat_t second;
        line_strb_t strb;
        if (beats.size() < 2)
          return;
        first  = beats.pop_front();
        second = beats.pop_front();
        if (first.last || !second.last)
          tb_error($sformatf("memory write of line %h: WLAST %b %b on its two beats", request.line,
                             first.last, second.last));
        value = dram_value(request.line);
        strb  = {second.strb, first.strb};
        dram[request.line] = merge_line(value, {second.data, first.data}, strb);
        mem_write_seen(request.line, {second.data, first.data}, strb);
        tb_note($sformatf("memory write of line %h, strobes %h, data %h...", request.line, strb,
                          second.data[255:224]));
        if (dram_writes.exists(request.line))
          dram_writes[request.line]++;
        else
          dram_writes[request.line] = 1;
        write_count++;
      end else begin
        return_t entry;
        if (tag_busy[request.tag])
          tb_error($sformatf("memory read of line %h reuses tag %0d, which is outstanding", request.line,
                             request.tag));
        tag_busy[request.tag] = 1'b1;
        entry.line  = request.line;
        entry.tag   = request.tag;
        entry.data  = dram_value(request.line);
        entry.due   = cycle + range(latency_min, latency_max, RNG_MEMORY);
        entry.stale = request.stale;
        returns.push_back(entry);
        if (dram_reads.exists(request.line))
          dram_reads[request.line]++;
        else
          dram_reads[request.line] = 1;
        read_count++;
      end
      void'(requests.pop_front());
    end
  endfunction

  // a due return, never one behind an older return of the same line
  function automatic int pick_return();
    int candidates [$];
    foreach (returns[i]) begin
      bit blocked;
      blocked = 1'b0;
      for (int j = 0; j < i; j++)
        if (returns[j].line == returns[i].line)
          blocked = 1'b1;
      if (!blocked && returns[i].due <= cycle && (!hold_returns || returns[i].stale))
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[range(0, candidates.size() - 1, RNG_MEMORY)];
  endfunction

  always @(posedge mem_clk) begin
    if (!mem_rst_n) begin
      flush();
      mc_req_ready <= 1'b0;
      mc_wd_ready  <= 1'b0;
      mc_rd_valid  <= 1'b0;
      mc_rd_last   <= 1'b0;
    end else begin
      // request handshake
      if (mc_req_valid && mc_req_ready) begin
        request_t request;
        request.line  = mc_req_addr;
        request.write = mc_req_write;
        request.tag   = mc_req_tag;
        request.stale = 1'b0;
        requests.push_back(request);
        if (mc_req_write)
          write_requests++;
        if (!req_seen)
          first_req_cycle = cycle;
        req_seen       = 1'b1;
        last_req_cycle = cycle;
        if (pool_strict && !in_pool(mc_req_addr))
          tb_error($sformatf("memory %s of line %h, which the bench never used",
                             mc_req_write ? "write" : "read", mc_req_addr));
      end

      // write data handshake
      if (mc_wd_valid && mc_wd_ready) begin
        beat_t beat;
        beat.data = mc_wd_data;
        beat.strb = mc_wd_strb;
        beat.last = mc_wd_last;
        beats.push_back(beat);
        tb_note($sformatf("memory write beat last %b, %0d beats held", beat.last, beats.size()));
        if (wd_beats - wd_beats_base + 1 >
            2 * (write_requests - write_requests_base + (mc_req_valid && !mc_req_ready && mc_req_write ? 1 : 0)))
          tb_error($sformatf("memory write beat %0d offered ahead of its request", wd_beats + 1));
        if (wd_beats == 0) begin
          wd_first_cycle = cycle;
          wd_first_time  = $realtime;
        end
        wd_beats++;
        wd_last_cycle = cycle;
        wd_last_time  = $realtime;
        if (wd_beats == window_start_beat)
          window_start_time = $realtime;
        if (wd_beats == window_end_beat)
          window_end_time = $realtime;
      end

      // read data handshake
      if (mc_rd_valid && mc_rd_ready) begin
        return_beat++;
        if (return_beat == 2) begin
          if (returns[return_index].stale && stale_returns > 0)
            stale_returns--;
          tag_busy[returns[return_index].tag] = 1'b0;
          returns.delete(return_index);
          return_index = -1;
          return_beat  = 0;
        end
      end

      serve_requests();

      // read data, two beats per line
      if (return_index < 0) begin
        return_index = pick_return();
        if (return_index >= 0)
          return_start_cycle = cycle;
      end
      if (return_index >= 0 && (mc_rd_valid && !mc_rd_ready ? 1'b1 : !chance(rd_gap_pct, RNG_MEMORY))) begin
        mc_rd_valid <= 1'b1;
        mc_rd_data  <= returns[return_index].data[256*return_beat +: 256];
        mc_rd_tag   <= returns[return_index].tag;
        mc_rd_last  <= return_beat == 1;
      end else if (!(mc_rd_valid && !mc_rd_ready)) begin
        mc_rd_valid <= 1'b0;
      end

      mc_req_ready <= chance(req_ready_pct, RNG_MEMORY);
      if (force_wd_ready >= 0)
        mc_wd_ready <= force_wd_ready[0];
      else
        mc_wd_ready <= chance(wd_ready_pct, RNG_MEMORY);
    end
  end

endmodule
