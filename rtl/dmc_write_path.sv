// =============================================================================
// dmc_write_path.sv : write-data buffer, encoders and DFI write data
// =============================================================================

module dmc_write_path (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Frame timing, settings and descriptors
  input  logic [6:0]       frame_cycle,
  input  logic             tick,
  input  logic [5:0]       active_wrlat,
  input  logic [23:0]      active_slot_table,
  input  logic [7:0]       bundle_valid,
  input  logic [7:0]       bundle_write,
  input  logic [8*23-1:0]  bundle_addr,
  input  logic [8*3-1:0]   bundle_burst,

  // Buffer write port from the front end
  input  logic             buffer_wr_en,
  input  logic [6:0]       buffer_wr_addr,
  input  logic [127:0]     buffer_wr_data,

  // Check bytes of the last four write bundles, entry s mod 4
  output logic [127:0]     check_store,

  // DFI write data
  output logic             dfi_wrdata_en,
  output logic [127:0]     dfi_wrdata,
  output logic [15:0]      dfi_wrdata_mask
);

  // ===========================================================================
  // Bundle state
  // ===========================================================================

  logic [7:0] bundle_active;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign bundle_active[s] = bundle_valid[s] && bundle_write[s] && !(&bundle_addr[23 * s + 20 +: 3]);
  end

  // ===========================================================================
  // Read port schedule
  // ===========================================================================

  // The encoder reads are normally at 12s + 8 and 12s + 9. With wrlat 10 to
  // 12 or 22 to 24 another slot's WR data reads fall on those cycles, so the
  // encoder reads move to 12s + 11 and 12s + 12.
  logic       late_encode;
  logic [6:0] write_cycle;

  assign late_encode = active_wrlat == 6'd10 || active_wrlat == 6'd11 || active_wrlat == 6'd12 ||
                       active_wrlat == 6'd22 || active_wrlat == 6'd23 || active_wrlat == 6'd24;
  assign write_cycle = (frame_cycle >= 7'(active_wrlat)) ? frame_cycle - 7'(active_wrlat)
                                                         : frame_cycle + 7'd96 - 7'(active_wrlat);

  logic       read_next;
  logic       read_next_encode;
  logic       read_next_beat;
  logic [2:0] read_next_slot;
  logic       mwr_next;
  logic       mwr_next_beat;
  logic [2:0] mwr_next_slot;

  always_comb begin
    read_next        = 1'b0;
    read_next_encode = 1'b0;
    read_next_beat   = 1'b0;
    read_next_slot   = 3'd0;
    mwr_next         = 1'b0;
    mwr_next_beat    = 1'b0;
    mwr_next_slot    = 3'd0;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < 2; b++) begin
        if (frame_cycle == 7'(12 * s + 7 + b + (late_encode ? 3 : 0)) && bundle_active[s]) begin
          read_next        = 1'b1;
          read_next_encode = 1'b1;
          read_next_beat   = 1'(b);
          read_next_slot   = 3'(s);
        end
        if (write_cycle == 7'((12 * s + 32 + b) % 96) && bundle_active[s]) begin
          read_next      = 1'b1;
          read_next_beat = 1'(b);
          read_next_slot = 3'(s);
        end
        if (write_cycle == 7'((12 * s + 28 + b) % 96) && bundle_active[s]) begin
          mwr_next      = 1'b1;
          mwr_next_beat = 1'(b);
          mwr_next_slot = 3'(s);
        end
      end
    end
  end

  // ===========================================================================
  // Write-data buffer
  // ===========================================================================

  logic         rd_en;
  logic [6:0]   rd_addr;
  logic [127:0] rd_data;
  logic         read_encode;
  logic         read_beat;
  logic [1:0]   read_entry;
  logic         data_valid;
  logic         data_encode;
  logic         data_beat;
  logic [1:0]   data_entry;
  logic [2:0]   read_requestor;

  assign read_requestor = active_slot_table[3 * read_next_slot +: 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en      <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      rd_en      <= tick && read_next;
      data_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (tick && read_next) begin
      rd_addr     <= {read_requestor, bundle_burst[3 * read_next_slot +: 3], read_next_beat};
      read_encode <= read_next_encode;
      read_beat   <= read_next_beat;
      read_entry  <= read_next_slot[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      data_encode <= read_encode;
      data_beat   <= read_beat;
      data_entry  <= read_entry;
    end
  end

  dmc_sram_wdb u_buffer (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (buffer_wr_en),
    .wr_addr (buffer_wr_addr),
    .wr_data (buffer_wr_data)
  );

  // ===========================================================================
  // Encoders and check byte store
  // ===========================================================================

  logic [15:0] encoded;

  dmc_secded_encoder u_encoder_low (
    .data  (rd_data[63:0]),
    .check (encoded[7:0])
  );

  dmc_secded_encoder u_encoder_high (
    .data  (rd_data[127:64]),
    .check (encoded[15:8])
  );

  // Beat b gives check bytes 2b and 2b + 1
  for (genvar e = 0; e < 4; e++) begin : g_store
    for (genvar h = 0; h < 2; h++) begin : g_half

      logic store_clk;

      dmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (data_valid && data_encode && data_entry == 2'(e) && data_beat == 1'(h)),
        .test_enable (test_mode),
        .gated_clk   (store_clk)
      );

      logic [15:0] bytes;

      always_ff @(posedge store_clk) begin
        bytes <= encoded;
      end

      assign check_store[32 * e + 16 * h +: 16] = bytes;

    end
  end

  // ===========================================================================
  // DFI write data
  // ===========================================================================

  // The MWR line carries the four check bytes at bytes 4k to 4k + 3 and
  // masks every other byte.
  logic [2:0]   mwr_k;
  logic [31:0]  mwr_bytes;
  logic         wrdata_load;
  logic [127:0] wrdata_next;
  logic [15:0]  mask_next;

  assign mwr_k       = bundle_addr[23 * mwr_next_slot +: 3];
  assign mwr_bytes   = check_store[32 * mwr_next_slot[1:0] +: 32];
  assign wrdata_load = (data_valid && !data_encode) || (tick && mwr_next);

  always_comb begin
    wrdata_next = rd_data;
    mask_next   = 16'h0000;
    if (!(data_valid && !data_encode)) begin
      wrdata_next = '0;
      mask_next   = 16'hFFFF;
      for (int word = 0; word < 4; word++) begin
        if (mwr_k[2] == mwr_next_beat && mwr_k[1:0] == 2'(word)) begin
          wrdata_next[32 * word +: 32] = mwr_bytes;
          mask_next[4 * word +: 4]     = 4'h0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_wrdata_en   <= 1'b0;
      dfi_wrdata_mask <= 16'h0000;
    end else begin
      dfi_wrdata_en   <= wrdata_load;
      dfi_wrdata_mask <= wrdata_load ? mask_next : 16'h0000;
    end
  end

  logic wrdata_clk;

  dmc_clock_gate u_wrdata_gate (
    .clk         (clk),
    .enable      (wrdata_load),
    .test_enable (test_mode),
    .gated_clk   (wrdata_clk)
  );

  always_ff @(posedge wrdata_clk) begin
    dfi_wrdata <= wrdata_next;
  end

endmodule
