// =============================================================================
// dmc_csr_registers.sv : register file on the core clock
// =============================================================================

module dmc_csr_registers (
  input  logic             clk,
  input  logic             rst,

  input  logic             access,
  input  logic             access_write,
  input  logic [5:0]       access_index,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,

  output logic [23:0]      cfg_slot_table,
  output logic [5:0]       cfg_rdlat,
  output logic [5:0]       cfg_wrlat,
  output logic [1:0]       cfg_pending,
  input  logic [1:0]       cfg_commit,
  input  logic             cfg_stage,
  input  logic [5:0]       active_rdlat,
  output logic [4:0]       cfg_refresh_interval,
  output logic [1:0]       inject_parity,
  input  logic [1:0]       inject_done,

  input  logic [1:0]       running,
  input  logic [1:0]       sweep_done,
  input  logic [1:0]       phyupd_late,
  input  logic [1:0]       event_corrected,
  input  logic [1:0]       event_uncorrectable,
  input  logic [1:0]       event_parity,
  input  logic [2*24-1:0]  event_address,
  input  logic [2*3-1:0]   event_requestor
);

  // ---------------------------------------------------------------------------
  // Register map (word index)
  // ---------------------------------------------------------------------------

  localparam logic [5:0] ID_INDEX           = 6'h00;
  localparam logic [5:0] STATUS_INDEX       = 6'h01;
  localparam logic [5:0] SLOT_TABLE_INDEX   = 6'h02;
  localparam logic [5:0] TIMING_INDEX       = 6'h03;
  localparam logic [5:0] REFRESH_INDEX      = 6'h04;
  localparam logic [5:0] READ_LATENCY_INDEX = 6'h05;
  localparam logic [5:0] INJECT_INDEX       = 6'h06;
  localparam logic [5:0] CE_COUNT_INDEX     = 6'h08;
  localparam logic [5:0] UE_COUNT_INDEX     = 6'h09;
  localparam logic [5:0] PARITY_COUNT_INDEX = 6'h0A;
  localparam logic [5:0] LAST_ERROR0_INDEX  = 6'h0C;
  localparam logic [5:0] LAST_ERROR1_INDEX  = 6'h0D;

  localparam logic [31:0] ID_VALUE           = 32'hB0DC_0001;
  localparam logic [23:0] SLOT_TABLE_RESET   = 24'hFAC688;
  localparam logic [5:0]  RDLAT_RESET        = 6'd24;
  localparam logic [5:0]  WRLAT_RESET        = 6'd9;
  localparam logic [4:0]  REFRESH_RESET      = 5'd30;
  localparam logic [7:0]  READ_LATENCY_BASE  = 8'd55;

  logic             write;
  logic             write_slot_table;
  logic             write_timing;
  logic             write_refresh;
  logic             write_inject;
  logic             write_ce_count;
  logic             write_ue_count;
  logic             write_parity_count;
  logic [7:0]       slot_used;
  logic             slot_parity_alternates;
  logic             slot_table_valid;
  logic             timing_valid;
  logic             refresh_valid;
  logic             refused;
  logic [1:0]       phyupd_late_sticky;
  logic [1:0][15:0] ce_count;
  logic [1:0][15:0] ue_count;
  logic [1:0][15:0] parity_count;
  logic [1:0][28:0] last_error;
  logic [31:0]      last_error0;
  logic [31:0]      last_error1;

  // ---------------------------------------------------------------------------
  // Write decode and field checks
  // ---------------------------------------------------------------------------

  assign write              = access && access_write;
  assign write_slot_table   = write && access_index == SLOT_TABLE_INDEX;
  assign write_timing       = write && access_index == TIMING_INDEX;
  assign write_refresh      = write && access_index == REFRESH_INDEX;
  assign write_inject       = write && access_index == INJECT_INDEX;
  assign write_ce_count     = write && access_index == CE_COUNT_INDEX;
  assign write_ue_count     = write && access_index == UE_COUNT_INDEX;
  assign write_parity_count = write && access_index == PARITY_COUNT_INDEX;

  // A slot table is a permutation when every requestor appears in it
  always_comb begin
    slot_used = '0;
    for (int s = 0; s < 8; s++)
      slot_used[access_wdata[3*s +: 3]] = 1'b1;
  end

  // Adjacent slots serve requestors of opposite parity. The command tables
  // no longer need it; the rule keeps the tables that the register accepts.
  always_comb begin
    slot_parity_alternates = 1'b1;
    for (int s = 0; s < 7; s++)
      if (access_wdata[3*s] == access_wdata[3*(s+1)])
        slot_parity_alternates = 1'b0;
  end

  assign slot_table_valid = &slot_used && slot_parity_alternates;
  assign timing_valid     = access_wdata[5:0] >= 6'd12 && access_wdata[5:0] <= 6'd40
                         && access_wdata[13:8] >= 6'd2 && access_wdata[13:8] <= 6'd24;
  assign refresh_valid    = access_wdata[4:0] >= 5'd1 && access_wdata[4:0] <= 5'd30;

  // ---------------------------------------------------------------------------
  // Settings and commit
  // ---------------------------------------------------------------------------

  logic [23:0] accepted_slot_table;
  logic [5:0]  accepted_rdlat;
  logic [5:0]  accepted_wrlat;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_slot_table  <= SLOT_TABLE_RESET;
      accepted_rdlat       <= RDLAT_RESET;
      accepted_wrlat       <= WRLAT_RESET;
      cfg_refresh_interval <= REFRESH_RESET;
      refused              <= 1'b0;
    end else begin
      if (write_slot_table && slot_table_valid)
        accepted_slot_table <= access_wdata[23:0];
      if (write_slot_table)
        refused <= !slot_table_valid;

      if (write_timing && timing_valid) begin
        accepted_rdlat <= access_wdata[5:0];
        accepted_wrlat <= access_wdata[13:8];
      end

      // An interval outside 1 to 30 is ignored, as a TIMING field out of
      // range is, because 31 frames would exceed tREFI.
      if (write_refresh && refresh_valid)
        cfg_refresh_interval <= access_wdata[4:0];
    end
  end

  // Commit rounds. Both channels take one staged copy of the accepted
  // settings, opened in the same absolute cycle for both; the copy holds
  // until both have committed it. A write during a round waits for the next
  // one, and a write in the cycle that opens a round is left for the next.
  logic settings_written;
  logic round_open;

  assign round_open = cfg_stage && settings_written && cfg_pending == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_written <= 1'b0;
      cfg_pending      <= 2'b00;
      cfg_slot_table   <= SLOT_TABLE_RESET;
      cfg_rdlat        <= RDLAT_RESET;
      cfg_wrlat        <= WRLAT_RESET;
    end else begin
      if ((write_slot_table && slot_table_valid) || (write_timing && timing_valid))
        settings_written <= 1'b1;
      else if (round_open)
        settings_written <= 1'b0;

      if (round_open) begin
        cfg_pending    <= 2'b11;
        cfg_slot_table <= accepted_slot_table;
        cfg_rdlat      <= accepted_rdlat;
        cfg_wrlat      <= accepted_wrlat;
      end else begin
        cfg_pending <= cfg_pending & ~cfg_commit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error injection, status, counters and last error
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_channel
    always_ff @(posedge clk) begin
      if (rst) begin
        inject_parity[c]      <= 1'b0;
        phyupd_late_sticky[c] <= 1'b0;
        ce_count[c]           <= '0;
        ue_count[c]           <= '0;
        parity_count[c]       <= '0;
        last_error[c]         <= '0;
      end else begin
        if (write_inject)
          inject_parity[c] <= access_wdata[c];
        else if (inject_done[c])
          inject_parity[c] <= 1'b0;

        if (phyupd_late[c])
          phyupd_late_sticky[c] <= 1'b1;

        if (write_ce_count)
          ce_count[c] <= '0;
        else if (event_corrected[c] && ce_count[c] != 16'hFFFF)
          ce_count[c] <= ce_count[c] + 16'd1;

        if (write_ue_count)
          ue_count[c] <= '0;
        else if (event_uncorrectable[c] && ue_count[c] != 16'hFFFF)
          ue_count[c] <= ue_count[c] + 16'd1;

        if (write_parity_count)
          parity_count[c] <= '0;
        else if (event_parity[c] && parity_count[c] != 16'hFFFF)
          parity_count[c] <= parity_count[c] + 16'd1;

        // valid, uncorrectable, requestor, address
        if (event_corrected[c] || event_uncorrectable[c])
          last_error[c] <= {1'b1, event_uncorrectable[c], event_requestor[3*c +: 3],
                            event_address[24*c +: 24]};
      end
    end
  end

  assign last_error0 = {last_error[0][28], 3'd0, last_error[0][27:0]};
  assign last_error1 = {last_error[1][28], 3'd0, last_error[1][27:0]};

  // ---------------------------------------------------------------------------
  // Read mux
  // ---------------------------------------------------------------------------

  always_comb begin
    case (access_index)
      ID_INDEX:           access_rdata = ID_VALUE;
      STATUS_INDEX:       access_rdata = {25'd0, refused, phyupd_late_sticky,
                                          settings_written || |cfg_pending, &sweep_done, running};
      SLOT_TABLE_INDEX:   access_rdata = {8'd0, accepted_slot_table};
      TIMING_INDEX:       access_rdata = {18'd0, accepted_wrlat, 2'd0, accepted_rdlat};
      REFRESH_INDEX:      access_rdata = {27'd0, cfg_refresh_interval};
      READ_LATENCY_INDEX: access_rdata = {24'd0, READ_LATENCY_BASE + 8'(active_rdlat)};
      INJECT_INDEX:       access_rdata = {30'd0, inject_parity};
      CE_COUNT_INDEX:     access_rdata = ce_count;
      UE_COUNT_INDEX:     access_rdata = ue_count;
      PARITY_COUNT_INDEX: access_rdata = parity_count;
      LAST_ERROR0_INDEX:  access_rdata = last_error0;
      LAST_ERROR1_INDEX:  access_rdata = last_error1;
      default:            access_rdata = '0;
    endcase
  end

endmodule
