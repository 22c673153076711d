// =============================================================================
// dmc_metadata_cache.sv : two-way code-word cache, trackers and tag sweep
// =============================================================================

module dmc_metadata_cache (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Frame timing, settings and descriptors
  input  logic [6:0]       frame_cycle,
  input  logic             tick,
  input  logic [23:0]      active_slot_table,
  input  logic [7:0]       bundle_valid,
  input  logic [7:0]       bundle_write,
  input  logic [8*23-1:0]  bundle_addr,

  // Check bytes of write bundles, entry s mod 4
  input  logic [127:0]     check_store,

  // Code-word beats from the read path capture register
  input  logic             code_beat_valid,
  input  logic             code_beat,
  input  logic [2:0]       code_slot,
  input  logic             code_beat_missing,
  input  logic [127:0]     capture_data,

  // Lookup result, valid in the cycle after the compare
  output logic             lookup_miss,
  output logic [31:0]      hit_bytes,

  // Errors, injection and sweep
  output logic             event_parity,
  input  logic             inject_parity,
  output logic             inject_done,
  output logic             sweep_done
);

  // ===========================================================================
  // Lookup request
  // ===========================================================================

  // A read bundle looks up in frame cycle 37 + 8s, a write bundle in 12s + 1.
  // The request is registered in the cycle before.
  logic        request_now;
  logic [2:0]  request_slot;

  always_comb begin
    request_now  = 1'b0;
    request_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (bundle_valid[s] && !(&bundle_addr[23 * s + 20 +: 3])) begin
        if ((frame_cycle == 7'(36 + 8 * s) && !bundle_write[s])
            || (frame_cycle == 7'(12 * s) && bundle_write[s])) begin
          request_now  = tick;
          request_slot = 3'(s);
        end
      end
    end
  end

  logic [22:0] request_addr;
  logic [2:0]  request_requestor;
  logic [15:0] request_row;

  assign request_addr      = bundle_addr[23 * request_slot +: 23];
  assign request_requestor = active_slot_table[3 * request_slot +: 3];
  assign request_row       = request_addr[22:7];

  logic        lookup_valid;
  logic        lookup_write;
  logic [2:0]  lookup_slot;
  logic [5:0]  lookup_set;
  logic [16:0] lookup_tag;
  logic [2:0]  lookup_k;

  always_ff @(posedge clk) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= request_now;
  end

  // The set is the code-word column XOR requestor * 8. The tag is the
  // requestor, the code-word bank half and row[15:3].
  always_ff @(posedge clk) begin
    if (request_now) begin
      lookup_write <= bundle_write[request_slot];
      lookup_slot  <= request_slot;
      lookup_set   <= {request_row[2:0] ^ request_requestor, request_addr[5:3]};
      lookup_tag   <= {request_requestor, !request_addr[6], request_row[15:3]};
      lookup_k     <= request_addr[2:0];
    end
  end

  // ===========================================================================
  // Macros
  // ===========================================================================

  logic [1:0]   way_enable;
  logic [1:0]   way_write;
  logic [5:0]   way_addr;
  logic [255:0] way_wdata;
  logic [255:0] way_rdata [2];
  logic [1:0]   tag_enable;
  logic [1:0]   tag_write;
  logic [5:0]   tag_addr;
  logic [20:0]  tag_wdata [2];
  logic [20:0]  tag_rdata [2];

  for (genvar w = 0; w < 2; w++) begin : g_way

    dmc_sram_way u_way (
      .clk    (clk),
      .enable (way_enable[w]),
      .write  (way_write[w]),
      .addr   (way_addr),
      .wdata  (way_wdata),
      .rdata  (way_rdata[w])
    );

    dmc_sram_tag u_tag (
      .clk    (clk),
      .enable (tag_enable[w]),
      .write  (tag_write[w]),
      .addr   (tag_addr),
      .wdata  (tag_wdata[w]),
      .rdata  (tag_rdata[w])
    );

  end

  // ===========================================================================
  // Fill trackers, LRU
  // ===========================================================================

  logic [7:0]  tracker_valid;
  logic [7:0]  tracker_cancelled;
  logic [7:0]  tracker_way;
  logic [5:0]  tracker_set [8];
  logic [16:0] tracker_tag [8];
  logic [63:0] lru;

  // ===========================================================================
  // Compare and hit decision
  // ===========================================================================

  logic        compare_valid;
  logic        compare_write;
  logic [2:0]  compare_slot;
  logic [5:0]  compare_set;
  logic [16:0] compare_tag;
  logic [2:0]  compare_k;

  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      compare_write <= lookup_write;
      compare_slot  <= lookup_slot;
      compare_set   <= lookup_set;
      compare_tag   <= lookup_tag;
      compare_k     <= lookup_k;
    end
  end

  logic [1:0] parity_bad;
  logic [1:0] pending;
  logic [1:0] match;
  logic       hit;
  logic       hit_way;
  logic       pending_match;
  logic       lru_way;
  logic       victim_found;
  logic       victim_way;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign parity_bad[w] = ^tag_rdata[w][18:0];
    assign match[w]      = tag_rdata[w][17] && tag_rdata[w][16:0] == compare_tag
                           && !parity_bad[w] && !pending[w];
  end

  always_comb begin
    pending = 2'b00;
    for (int t = 0; t < 8; t++) begin
      if (tracker_valid[t] && tracker_set[t] == compare_set)
        pending[tracker_way[t]] = 1'b1;
    end
  end

  assign hit           = |match;
  assign hit_way       = match[1];
  assign pending_match = tracker_valid[compare_slot] && tracker_set[compare_slot] == compare_set
                         && tracker_tag[compare_slot] == compare_tag;

  assign lru_way      = lru[compare_set];
  assign victim_found = !(pending[0] && pending[1]) && !pending_match;
  assign victim_way   = pending[lru_way] ? !lru_way : lru_way;

  logic compare_read_miss;
  logic allocate;

  assign compare_read_miss = compare_valid && !compare_write && !hit;
  assign allocate          = compare_read_miss && victim_found;

  // Hit line, for the read's check bytes and the write's update
  logic [255:0] line;
  logic         line_clk;
  logic [2:0]   line_k;

  dmc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (compare_valid && hit),
    .test_enable (test_mode),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= hit_way ? way_rdata[1] : way_rdata[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_miss  <= 1'b1;
      event_parity <= 1'b0;
    end else begin
      event_parity <= compare_valid && |parity_bad;
      if (compare_valid)
        lookup_miss <= !hit;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid)
      line_k <= compare_k;
  end

  assign hit_bytes = line[32 * line_k +: 32];

  // ===========================================================================
  // Write update
  // ===========================================================================

  // A write hit at 12s + 2 writes its line back at 12s + 14, when the check
  // bytes of the bundle are in check_store entry s mod 4.
  logic       update_valid;
  logic       update_way;
  logic [5:0] update_set;
  logic [2:0] update_k;
  logic [1:0] update_entry;
  logic       update_now;

  assign update_now = update_valid && tick && (frame_cycle == 7'd2  || frame_cycle == 7'd14 ||
                                               frame_cycle == 7'd26 || frame_cycle == 7'd38 ||
                                               frame_cycle == 7'd50 || frame_cycle == 7'd62 ||
                                               frame_cycle == 7'd74 || frame_cycle == 7'd86);

  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= 1'b0;
    else if (compare_valid && compare_write)
      update_valid <= hit;
    else if (update_now)
      update_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_write) begin
      update_way   <= hit_way;
      update_set   <= compare_set;
      update_k     <= compare_k;
      update_entry <= compare_slot[1:0];
    end
  end

  logic [255:0] update_line;

  always_comb begin
    update_line = line;
    for (int k = 0; k < 8; k++) begin
      if (update_k == 3'(k))
        update_line[32 * k +: 32] = check_store[32 * update_entry +: 32];
    end
  end

  // ===========================================================================
  // Fill
  // ===========================================================================

  // The line is written in the first cycle 3 mod 4 at or after the cycle in
  // which its second code-word beat sits in the capture register. When that
  // is the same cycle, beat 1 is taken straight from the capture register.
  logic [255:0] fill_line;
  logic         fill_low_clk;
  logic         fill_high_clk;
  logic         fill_waiting;
  logic [2:0]   fill_slot;
  logic         fill_bad;
  logic         fill_third;
  logic         fill_now;
  logic         fill_direct;
  logic [2:0]   fill_now_slot;
  logic         fill_now_bad;
  logic         fill_good;

  assign fill_third    = frame_cycle[1:0] == 2'd3;
  assign fill_direct   = code_beat_valid && code_beat && fill_third;
  assign fill_now      = fill_direct || (fill_waiting && fill_third && tick);
  assign fill_now_slot = fill_direct ? code_slot : fill_slot;
  assign fill_now_bad  = fill_bad || (fill_direct && code_beat_missing);
  assign fill_good     = tracker_valid[fill_now_slot] && !tracker_cancelled[fill_now_slot] && !fill_now_bad;

  dmc_clock_gate u_fill_low_gate (
    .clk         (clk),
    .enable      (code_beat_valid && !code_beat),
    .test_enable (test_mode),
    .gated_clk   (fill_low_clk)
  );

  dmc_clock_gate u_fill_high_gate (
    .clk         (clk),
    .enable      (code_beat_valid && code_beat),
    .test_enable (test_mode),
    .gated_clk   (fill_high_clk)
  );

  always_ff @(posedge fill_low_clk) begin
    fill_line[127:0] <= capture_data;
  end

  always_ff @(posedge fill_high_clk) begin
    fill_line[255:128] <= capture_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_waiting <= 1'b0;
      fill_bad     <= 1'b0;
    end else begin
      if (code_beat_valid && code_beat && !fill_third)
        fill_waiting <= 1'b1;
      else if (fill_now)
        fill_waiting <= 1'b0;
      if (code_beat_valid)
        fill_bad <= (code_beat && fill_bad) || code_beat_missing;
    end
  end

  always_ff @(posedge clk) begin
    if (code_beat_valid && code_beat)
      fill_slot <= code_slot;
  end

  logic [255:0] fill_wdata;
  logic         fill_way;
  logic [16:0]  fill_tag;
  logic         fill_parity;

  assign fill_wdata  = {fill_direct ? capture_data : fill_line[255:128], fill_line[127:0]};
  assign fill_way    = tracker_way[fill_now_slot];
  assign fill_tag    = tracker_tag[fill_now_slot];
  assign fill_parity = ^{1'b1, fill_tag} ^ inject_parity;

  always_ff @(posedge clk) begin
    if (rst)
      inject_done <= 1'b0;
    else
      inject_done <= fill_now && fill_good && inject_parity;
  end

  // ===========================================================================
  // Parity invalidation
  // ===========================================================================

  // A bad tag is rewritten invalid in the next cycle 0 mod 4. A pending way
  // is cleared too, so that its stale word is not reported again before its
  // fill. A fill that lands in between is lost, which only costs a miss.
  logic [1:0] invalidate;
  logic [5:0] invalidate_set;
  logic       invalidate_now;

  assign invalidate_now = |invalidate && tick && frame_cycle[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst)
      invalidate <= 2'b00;
    else if (compare_valid)
      invalidate <= parity_bad;
    else if (invalidate_now)
      invalidate <= 2'b00;
  end

  always_ff @(posedge clk) begin
    if (compare_valid)
      invalidate_set <= compare_set;
  end

  // ===========================================================================
  // Tag sweep after reset
  // ===========================================================================

  logic [6:0] sweep_count;

  always_ff @(posedge clk) begin
    if (rst)
      sweep_count <= 7'd0;
    else if (!sweep_count[6])
      sweep_count <= sweep_count + 7'd1;
  end

  assign sweep_done = sweep_count[6];

  // ===========================================================================
  // Port schedule
  // ===========================================================================

  // Uses by frame cycle mod 4: 1 lookup, 2 write update, 3 fill, 0 parity
  // invalidation. The sweep runs before the first frame.
  always_comb begin
    way_enable   = 2'b00;
    way_write    = 2'b00;
    way_addr     = lookup_set;
    way_wdata    = fill_wdata;
    tag_enable   = 2'b00;
    tag_write    = 2'b00;
    tag_addr     = lookup_set;
    tag_wdata[0] = 21'd0;
    tag_wdata[1] = 21'd0;
    if (!sweep_done) begin
      tag_enable = 2'b11;
      tag_write  = 2'b11;
      tag_addr   = sweep_count[5:0];
    end else if (lookup_valid) begin
      way_enable = 2'b11;
      tag_enable = 2'b11;
    end else if (update_now) begin
      way_enable[update_way] = 1'b1;
      way_write[update_way]  = 1'b1;
      way_addr               = update_set;
      way_wdata              = update_line;
    end else if (fill_now && tracker_valid[fill_now_slot]) begin
      way_enable[fill_way] = fill_good;
      way_write[fill_way]  = fill_good;
      way_addr             = tracker_set[fill_now_slot];
      tag_enable[fill_way] = 1'b1;
      tag_write[fill_way]  = 1'b1;
      tag_addr             = tracker_set[fill_now_slot];
      tag_wdata[fill_way]  = fill_good ? {2'b00, fill_parity, 1'b1, fill_tag} : 21'd0;
    end else if (invalidate_now) begin
      tag_enable = invalidate;
      tag_write  = invalidate;
      tag_addr   = invalidate_set;
    end
  end

  // ===========================================================================
  // Tracker and LRU updates
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_valid     <= 8'd0;
      tracker_cancelled <= 8'd0;
      lru               <= 64'd0;
    end else begin
      if (fill_now)
        tracker_valid[fill_now_slot] <= 1'b0;

      if (compare_valid && hit)
        lru[compare_set] <= !hit_way;

      if (allocate) begin
        tracker_valid[compare_slot]     <= 1'b1;
        tracker_cancelled[compare_slot] <= 1'b0;
        lru[compare_set]                <= !victim_way;
      end

      if (compare_valid && compare_write && pending_match)
        tracker_cancelled[compare_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tracker_way[compare_slot] <= victim_way;
      tracker_set[compare_slot] <= compare_set;
      tracker_tag[compare_slot] <= compare_tag;
    end
  end

endmodule
