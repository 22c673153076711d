// =============================================================================
// dmc_read_path.sv : DFI read capture, check-byte queue and decoders
// =============================================================================

module dmc_read_path #(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Frame timing, settings and descriptors
  input  logic [6:0]       frame_cycle,
  input  logic             tick,
  input  logic [5:0]       active_rdlat,
  input  logic [23:0]      active_slot_table,
  input  logic [7:0]       bundle_valid,
  input  logic [7:0]       bundle_write,
  input  logic [8*23-1:0]  bundle_addr,
  input  logic [8*4-1:0]   bundle_tag,

  // Lookup result in frame cycle 39 + 8s
  input  logic             lookup_miss,
  input  logic [31:0]      hit_bytes,

  // Code-word beats for the cache fill
  output logic             code_beat_valid,
  output logic             code_beat,
  output logic [2:0]       code_slot,
  output logic             code_beat_missing,
  output logic [127:0]     capture_data,

  // Response beats, stage R3
  output logic             rsp_valid,
  output logic [2:0]       rsp_requestor,
  output logic             rsp_write,
  output logic [3:0]       rsp_tag,
  output logic [1:0]       rsp_status,
  output logic [127:0]     rsp_data,
  output logic             event_corrected,
  output logic             event_uncorrectable,
  output logic [23:0]      event_address,
  output logic [2:0]       event_requestor,

  // DFI read data
  output logic             dfi_rddata_en,
  input  logic [127:0]     dfi_rddata,
  input  logic             dfi_rddata_valid
);

  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'd3;

  // ===========================================================================
  // Bundle records, one per slot
  // ===========================================================================

  // Entry s is written in frame cycle 39 + 8s of every frame, and keeps the
  // bundle for its DFI reads and response after the descriptor is reused.
  logic [7:0]  record_valid;
  logic [7:0]  record_write;
  logic [7:0]  record_error;
  logic [7:0]  record_miss;
  logic [3:0]  record_tag   [8];
  logic [22:0] record_addr  [8];
  logic [31:0] record_bytes [8];

  logic       record_now;
  logic [2:0] record_slot;

  always_comb begin
    record_now  = 1'b0;
    record_slot = 3'd0;
    for (int s = 0; s < 8; s++) begin
      if (frame_cycle == 7'(39 + 8 * s)) begin
        record_now  = tick;
        record_slot = 3'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 8'd0;
      record_write <= 8'd0;
      record_error <= 8'd0;
      record_miss  <= 8'd0;
    end else if (record_now) begin
      record_valid[record_slot] <= bundle_valid[record_slot];
      record_write[record_slot] <= bundle_write[record_slot];
      record_error[record_slot] <= &bundle_addr[23 * record_slot + 20 +: 3];
      record_miss[record_slot]  <= lookup_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (record_now) begin
      record_tag[record_slot]  <= bundle_tag[4 * record_slot +: 4];
      record_addr[record_slot] <= bundle_addr[23 * record_slot +: 23];
    end
  end

  // ===========================================================================
  // Return schedule
  // ===========================================================================

  // return_cycle is the frame cycle minus RDLAT minus 49, so the code-word
  // beats of slot s arrive at 8s and 8s + 1 and the data beats at 8s + 2
  // and 8s + 3; return cycles 8s + 4 to 8s + 7 carry no beat.
  logic [7:0] lag;
  logic [6:0] return_cycle;
  logic [6:0] enable_cycle;

  assign lag          = 8'(frame_cycle) + 8'd47 - 8'(active_rdlat);
  assign return_cycle = (lag >= 8'd96) ? 7'(lag - 8'd96) : 7'(lag);
  assign enable_cycle = (return_cycle >= 7'd91) ? return_cycle - 7'd91 : return_cycle + 7'd5;

  logic       expect_beat;
  logic [2:0] expect_slot;
  logic [1:0] expect_phase;

  assign expect_slot  = enable_cycle[5:3];
  assign expect_phase = enable_cycle[1:0];
  assign expect_beat  = enable_cycle < 7'd64 && !enable_cycle[2]
                        && record_valid[expect_slot] && !record_write[expect_slot]
                        && !record_error[expect_slot]
                        && (expect_phase[1] || record_miss[expect_slot]);

  // rddata_en leads each beat by four cycles. The slot and phase of the beat
  // travel with it down this pipe to the capture register.
  logic       pipe_expect [5];
  logic [2:0] pipe_slot   [5];
  logic [1:0] pipe_phase  [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++)
        pipe_expect[i] <= 1'b0;
    end else begin
      pipe_expect[0] <= tick && expect_beat;
      for (int i = 1; i < 5; i++)
        pipe_expect[i] <= pipe_expect[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot[0]  <= expect_slot;
    pipe_phase[0] <= expect_phase;
    for (int i = 1; i < 5; i++) begin
      pipe_slot[i]  <= pipe_slot[i - 1];
      pipe_phase[i] <= pipe_phase[i - 1];
    end
  end

  assign dfi_rddata_en = pipe_expect[0];

  // ===========================================================================
  // R1, capture
  // ===========================================================================

  logic         r1_expect;
  logic [2:0]   r1_slot;
  logic [1:0]   r1_phase;
  logic         r1_present;
  logic [127:0] r1_data;
  logic         capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_expect  <= 1'b0;
      r1_present <= 1'b0;
    end else begin
      r1_expect  <= pipe_expect[4];
      r1_present <= dfi_rddata_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_slot  <= pipe_slot[4];
    r1_phase <= pipe_phase[4];
  end

  dmc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (pipe_expect[4]),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    r1_data <= dfi_rddata;
  end

  assign capture_data      = r1_data;
  assign code_beat_valid   = r1_expect && !r1_phase[1];
  assign code_beat         = r1_phase[0];
  assign code_slot         = r1_slot;
  assign code_beat_missing = !r1_present;

  // ===========================================================================
  // Check-byte queue
  // ===========================================================================

  // Hit bytes come with the record. On a miss, bytes 4k to 4k + 3 are taken
  // from the code-word beat that carries them, beat k[2].
  logic [2:0]  code_k;
  logic        code_take;
  logic        code_missing;

  assign code_k    = record_addr[r1_slot][2:0];
  assign code_take = code_beat_valid && code_beat == code_k[2];

  for (genvar s = 0; s < 8; s++) begin : g_bytes

    logic        bytes_load;
    logic        bytes_from_code;
    logic        bytes_clk;
    logic [31:0] bytes_next;

    assign bytes_from_code = code_take && r1_slot == 3'(s);
    assign bytes_load      = bytes_from_code || (record_now && record_slot == 3'(s));
    assign bytes_next      = bytes_from_code ? r1_data[32 * code_k[1:0] +: 32] : hit_bytes;

    dmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bytes_load),
      .test_enable (test_mode),
      .gated_clk   (bytes_clk)
    );

    logic [31:0] bytes;

    always_ff @(posedge bytes_clk) begin
      bytes <= bytes_next;
    end

    assign record_bytes[s] = bytes;

  end

  // A missing code-word beat spoils the check bytes of the bundle
  always_ff @(posedge clk) begin
    if (rst)
      code_missing <= 1'b0;
    else if (code_beat_valid)
      code_missing <= (code_beat && code_missing) || !r1_present;
  end

  // ===========================================================================
  // R2, syndromes
  // ===========================================================================

  logic        data_beat_valid;
  logic        data_beat_bad;
  logic [15:0] beat_check;
  logic [6:0]  syndrome [2];
  logic [1:0]  parity;

  assign data_beat_valid = r1_expect && r1_phase[1];
  assign beat_check      = record_bytes[r1_slot][16 * r1_phase[0] +: 16];
  assign data_beat_bad   = !r1_present || (!r1_phase[0] && record_miss[r1_slot] && code_missing);

  for (genvar w = 0; w < 2; w++) begin : g_syndrome
    dmc_secded_syndrome u_syndrome (
      .data     (r1_data[64 * w +: 64]),
      .check    (beat_check[8 * w +: 8]),
      .syndrome (syndrome[w]),
      .parity   (parity[w])
    );
  end

  logic         r2_bad;
  logic [6:0]   r2_syndrome [2];
  logic [1:0]   r2_parity;
  logic [127:0] r2_data;
  logic         r2_clk;

  always_ff @(posedge clk) begin
    if (rst)
      r2_bad <= 1'b0;
    else
      r2_bad <= data_beat_bad;
  end

  always_ff @(posedge clk) begin
    r2_syndrome[0] <= syndrome[0];
    r2_syndrome[1] <= syndrome[1];
    r2_parity      <= parity;
  end

  dmc_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (data_beat_valid),
    .test_enable (test_mode),
    .gated_clk   (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_data <= r1_data;
  end

  // ===========================================================================
  // R3, correction and status
  // ===========================================================================

  logic [127:0] corrected;
  logic [1:0]   single;
  logic [1:0]   double;

  for (genvar w = 0; w < 2; w++) begin : g_correct
    dmc_secded_correct u_correct (
      .data      (r2_data[64 * w +: 64]),
      .syndrome  (r2_syndrome[w]),
      .parity    (r2_parity[w]),
      .corrected (corrected[64 * w +: 64]),
      .single    (single[w]),
      .double    (double[w])
    );
  end

  // The first beat's status covers the whole burst, so the second data beat
  // is classified from its syndromes while it is still in R1.
  logic       late_single;
  logic       late_double;
  logic       burst_uncorrectable;
  logic       burst_corrected;
  logic [1:0] burst_status;
  logic [1:0] held_status;

  assign late_single = |parity;
  assign late_double = (!parity[0] && syndrome[0] != 7'd0) || (!parity[1] && syndrome[1] != 7'd0);

  assign burst_uncorrectable = r2_bad || (|double) || !r1_present || late_double;
  assign burst_corrected     = (|single) || late_single;
  assign burst_status        = burst_uncorrectable ? STATUS_UNCORRECTABLE :
                               burst_corrected     ? STATUS_CORRECTED     : STATUS_OK;

  // Response beats of slot s are loaded at return cycles 8s + 4 and 8s + 5
  logic       response_now;
  logic       response_second;
  logic [2:0] response_slot;

  always_comb begin
    response_now    = 1'b0;
    response_second = 1'b0;
    response_slot   = 3'd0;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (return_cycle == 7'(8 * s + 4 + b) && record_valid[s] && !(b == 1 && record_write[s])) begin
          response_now    = tick;
          response_second = 1'(b);
          response_slot   = 3'(s);
        end
      end
    end
  end

  logic         response_read;
  logic [1:0]   response_status;
  logic [127:0] response_data;

  assign response_read = !record_write[response_slot] && !record_error[response_slot];

  always_comb begin
    if (record_error[response_slot])
      response_status = STATUS_ADDRESS_ERROR;
    else if (record_write[response_slot])
      response_status = STATUS_OK;
    else if (response_second)
      response_status = held_status;
    else
      response_status = burst_status;
  end

  always_comb begin
    if (!response_read)
      response_data = '0;
    else if (response_status == STATUS_UNCORRECTABLE)
      response_data = r2_data;
    else
      response_data = corrected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid           <= 1'b0;
      event_corrected     <= 1'b0;
      event_uncorrectable <= 1'b0;
      held_status         <= STATUS_OK;
    end else begin
      rsp_valid           <= response_now;
      event_corrected     <= response_now && !response_second && response_read
                             && response_status == STATUS_CORRECTED;
      event_uncorrectable <= response_now && !response_second && response_read
                             && response_status == STATUS_UNCORRECTABLE;
      if (response_now && !response_second)
        held_status <= burst_status;
    end
  end

  always_ff @(posedge clk) begin
    if (response_now) begin
      rsp_requestor   <= active_slot_table[3 * response_slot +: 3];
      rsp_write       <= record_write[response_slot];
      rsp_tag         <= record_tag[response_slot];
      rsp_status      <= response_status;
      event_address   <= {record_addr[response_slot], 1'(CHANNEL)};
      event_requestor <= active_slot_table[3 * response_slot +: 3];
    end
  end

  logic rsp_clk;

  dmc_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (response_now),
    .test_enable (test_mode),
    .gated_clk   (rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_data <= response_data;
  end

endmodule
