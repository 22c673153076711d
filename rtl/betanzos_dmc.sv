// =============================================================================
// betanzos_dmc.sv : two-channel LPDDR5X controller with inline ECC
// =============================================================================

module betanzos_dmc #(
  parameter int QUEUE_DEPTH = 2
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         test_mode,
  output logic [15:0]  scan_out,

  // Requestor 0
  input  logic         rq0_req_valid,
  output logic         rq0_req_ready,
  input  logic         rq0_req_write,
  input  logic [23:0]  rq0_req_addr,
  input  logic [3:0]   rq0_req_tag,
  input  logic [127:0] rq0_req_data,
  output logic         rq0_rsp_valid,
  output logic         rq0_rsp_write,
  output logic [3:0]   rq0_rsp_tag,
  output logic [1:0]   rq0_rsp_status,
  output logic [127:0] rq0_rsp_data,

  // Requestor 1
  input  logic         rq1_req_valid,
  output logic         rq1_req_ready,
  input  logic         rq1_req_write,
  input  logic [23:0]  rq1_req_addr,
  input  logic [3:0]   rq1_req_tag,
  input  logic [127:0] rq1_req_data,
  output logic         rq1_rsp_valid,
  output logic         rq1_rsp_write,
  output logic [3:0]   rq1_rsp_tag,
  output logic [1:0]   rq1_rsp_status,
  output logic [127:0] rq1_rsp_data,

  // Requestor 2
  input  logic         rq2_req_valid,
  output logic         rq2_req_ready,
  input  logic         rq2_req_write,
  input  logic [23:0]  rq2_req_addr,
  input  logic [3:0]   rq2_req_tag,
  input  logic [127:0] rq2_req_data,
  output logic         rq2_rsp_valid,
  output logic         rq2_rsp_write,
  output logic [3:0]   rq2_rsp_tag,
  output logic [1:0]   rq2_rsp_status,
  output logic [127:0] rq2_rsp_data,

  // Requestor 3
  input  logic         rq3_req_valid,
  output logic         rq3_req_ready,
  input  logic         rq3_req_write,
  input  logic [23:0]  rq3_req_addr,
  input  logic [3:0]   rq3_req_tag,
  input  logic [127:0] rq3_req_data,
  output logic         rq3_rsp_valid,
  output logic         rq3_rsp_write,
  output logic [3:0]   rq3_rsp_tag,
  output logic [1:0]   rq3_rsp_status,
  output logic [127:0] rq3_rsp_data,

  // Requestor 4
  input  logic         rq4_req_valid,
  output logic         rq4_req_ready,
  input  logic         rq4_req_write,
  input  logic [23:0]  rq4_req_addr,
  input  logic [3:0]   rq4_req_tag,
  input  logic [127:0] rq4_req_data,
  output logic         rq4_rsp_valid,
  output logic         rq4_rsp_write,
  output logic [3:0]   rq4_rsp_tag,
  output logic [1:0]   rq4_rsp_status,
  output logic [127:0] rq4_rsp_data,

  // Requestor 5
  input  logic         rq5_req_valid,
  output logic         rq5_req_ready,
  input  logic         rq5_req_write,
  input  logic [23:0]  rq5_req_addr,
  input  logic [3:0]   rq5_req_tag,
  input  logic [127:0] rq5_req_data,
  output logic         rq5_rsp_valid,
  output logic         rq5_rsp_write,
  output logic [3:0]   rq5_rsp_tag,
  output logic [1:0]   rq5_rsp_status,
  output logic [127:0] rq5_rsp_data,

  // Requestor 6
  input  logic         rq6_req_valid,
  output logic         rq6_req_ready,
  input  logic         rq6_req_write,
  input  logic [23:0]  rq6_req_addr,
  input  logic [3:0]   rq6_req_tag,
  input  logic [127:0] rq6_req_data,
  output logic         rq6_rsp_valid,
  output logic         rq6_rsp_write,
  output logic [3:0]   rq6_rsp_tag,
  output logic [1:0]   rq6_rsp_status,
  output logic [127:0] rq6_rsp_data,

  // Requestor 7
  input  logic         rq7_req_valid,
  output logic         rq7_req_ready,
  input  logic         rq7_req_write,
  input  logic [23:0]  rq7_req_addr,
  input  logic [3:0]   rq7_req_tag,
  input  logic [127:0] rq7_req_data,
  output logic         rq7_rsp_valid,
  output logic         rq7_rsp_write,
  output logic [3:0]   rq7_rsp_tag,
  output logic [1:0]   rq7_rsp_status,
  output logic [127:0] rq7_rsp_data,

  // DFI channel 0
  output logic         dfi0_cs,
  output logic [13:0]  dfi0_address,
  output logic         dfi0_wck_en,
  output logic         dfi0_wck_cs,
  output logic [1:0]   dfi0_wck_toggle,
  output logic         dfi0_wrdata_en,
  output logic [127:0] dfi0_wrdata,
  output logic [15:0]  dfi0_wrdata_mask,
  output logic         dfi0_rddata_en,
  input  logic [127:0] dfi0_rddata,
  input  logic         dfi0_rddata_valid,
  output logic         dfi0_init_start,
  input  logic         dfi0_init_complete,
  input  logic         dfi0_phyupd_req,
  input  logic [1:0]   dfi0_phyupd_type,
  output logic         dfi0_phyupd_ack,
  output logic         dfi0_reset_n,

  // DFI channel 1
  output logic         dfi1_cs,
  output logic [13:0]  dfi1_address,
  output logic         dfi1_wck_en,
  output logic         dfi1_wck_cs,
  output logic [1:0]   dfi1_wck_toggle,
  output logic         dfi1_wrdata_en,
  output logic [127:0] dfi1_wrdata,
  output logic [15:0]  dfi1_wrdata_mask,
  output logic         dfi1_rddata_en,
  input  logic [127:0] dfi1_rddata,
  input  logic         dfi1_rddata_valid,
  output logic         dfi1_init_start,
  input  logic         dfi1_init_complete,
  input  logic         dfi1_phyupd_req,
  input  logic [1:0]   dfi1_phyupd_type,
  output logic         dfi1_phyupd_ack,
  output logic         dfi1_reset_n,

  // Register port
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [7:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // Error lines
  output logic [1:0]   err_corrected,
  output logic [1:0]   err_uncorrectable,
  output logic [1:0]   err_parity
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic core_rst;

  dmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  assign core_rst = !core_rst_n;

  // Scan chains are stitched after synthesis, which connects scan_en and
  // scan_in and drives scan_out.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Requestor ports
  // ---------------------------------------------------------------------------

  logic [7:0]       req_valid;
  logic [7:0]       req_ready;
  logic [7:0]       req_write;
  logic [8*24-1:0]  req_addr;
  logic [8*4-1:0]   req_tag;
  logic [8*128-1:0] req_data;
  logic [7:0]       rsp_valid;
  logic [7:0]       rsp_write;
  logic [8*4-1:0]   rsp_tag;
  logic [8*2-1:0]   rsp_status;
  logic [8*128-1:0] rsp_data;

  assign req_valid = {rq7_req_valid, rq6_req_valid, rq5_req_valid, rq4_req_valid,
                      rq3_req_valid, rq2_req_valid, rq1_req_valid, rq0_req_valid};

  assign req_write = {rq7_req_write, rq6_req_write, rq5_req_write, rq4_req_write,
                      rq3_req_write, rq2_req_write, rq1_req_write, rq0_req_write};

  assign req_addr  = {rq7_req_addr, rq6_req_addr, rq5_req_addr, rq4_req_addr,
                      rq3_req_addr, rq2_req_addr, rq1_req_addr, rq0_req_addr};

  assign req_tag   = {rq7_req_tag, rq6_req_tag, rq5_req_tag, rq4_req_tag,
                      rq3_req_tag, rq2_req_tag, rq1_req_tag, rq0_req_tag};

  assign req_data  = {rq7_req_data, rq6_req_data, rq5_req_data, rq4_req_data,
                      rq3_req_data, rq2_req_data, rq1_req_data, rq0_req_data};

  assign {rq7_req_ready, rq6_req_ready, rq5_req_ready, rq4_req_ready,
          rq3_req_ready, rq2_req_ready, rq1_req_ready, rq0_req_ready} = req_ready;

  assign {rq7_rsp_valid, rq6_rsp_valid, rq5_rsp_valid, rq4_rsp_valid,
          rq3_rsp_valid, rq2_rsp_valid, rq1_rsp_valid, rq0_rsp_valid} = rsp_valid;

  assign {rq7_rsp_write, rq6_rsp_write, rq5_rsp_write, rq4_rsp_write,
          rq3_rsp_write, rq2_rsp_write, rq1_rsp_write, rq0_rsp_write} = rsp_write;

  assign {rq7_rsp_tag, rq6_rsp_tag, rq5_rsp_tag, rq4_rsp_tag,
          rq3_rsp_tag, rq2_rsp_tag, rq1_rsp_tag, rq0_rsp_tag} = rsp_tag;

  assign {rq7_rsp_status, rq6_rsp_status, rq5_rsp_status, rq4_rsp_status,
          rq3_rsp_status, rq2_rsp_status, rq1_rsp_status, rq0_rsp_status} = rsp_status;

  assign {rq7_rsp_data, rq6_rsp_data, rq5_rsp_data, rq4_rsp_data,
          rq3_rsp_data, rq2_rsp_data, rq1_rsp_data, rq0_rsp_data} = rsp_data;

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------

  logic             sweeps_done;
  logic [7:0]       ch0_in_valid;
  logic [7:0]       ch1_in_valid;
  logic [7:0]       ch0_in_take;
  logic [7:0]       ch1_in_take;
  logic [7:0]       in_write;
  logic [7:0]       in_beat;
  logic [8*24-1:0]  in_addr;
  logic [8*4-1:0]   in_tag;
  logic [8*128-1:0] in_data;

  logic [23:0]      cfg_slot_table;
  logic [5:0]       cfg_rdlat;
  logic [5:0]       cfg_wrlat;
  logic [1:0]       cfg_pending;
  logic [1:0]       cfg_commit;
  logic [1:0]       cfg_stage;
  logic [4:0]       cfg_refresh_interval;
  logic [1:0]       inject_parity;
  logic [1:0]       inject_done;
  logic [5:0]       ch0_active_rdlat;
  // READ_LATENCY reports channel 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]       ch1_active_rdlat;
  /* verilator lint_on UNUSEDSIGNAL */

  logic             start;
  logic             hold;
  logic [1:0]       start_ready;
  logic [1:0]       hold_request;
  logic [1:0]       running;
  logic [1:0]       sweep_done;
  logic [1:0]       phyupd_late;

  logic [1:0]       event_corrected;
  logic [1:0]       event_uncorrectable;
  logic [1:0]       event_parity;
  logic [2*24-1:0]  event_address;
  logic [2*3-1:0]   event_requestor;

  logic             ch0_rsp_valid;
  logic [2:0]       ch0_rsp_requestor;
  logic             ch0_rsp_write;
  logic [3:0]       ch0_rsp_tag;
  logic [1:0]       ch0_rsp_status;
  logic [127:0]     ch0_rsp_data;

  logic             ch1_rsp_valid;
  logic [2:0]       ch1_rsp_requestor;
  logic             ch1_rsp_write;
  logic [3:0]       ch1_rsp_tag;
  logic [1:0]       ch1_rsp_status;
  logic [127:0]     ch1_rsp_data;

  assign sweeps_done = &sweep_done;

  dmc_channel_select u_channel_select (
    .clk          (clk),
    .rst          (core_rst),
    .port_rst_n   (core_rst_n),
    .sweep_done   (sweeps_done),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_tag      (req_tag),
    .req_data     (req_data),
    .ch0_in_valid (ch0_in_valid),
    .ch1_in_valid (ch1_in_valid),
    .ch0_in_take  (ch0_in_take),
    .ch1_in_take  (ch1_in_take),
    .in_write     (in_write),
    .in_beat      (in_beat),
    .in_addr      (in_addr),
    .in_tag       (in_tag),
    .in_data      (in_data)
  );

  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .CHANNEL     (0)
  ) u_channel0 (
    .clk                  (clk),
    .rst                  (core_rst),
    .test_mode            (test_mode),
    .in_valid             (ch0_in_valid),
    .in_write             (in_write),
    .in_beat              (in_beat),
    .in_addr              (in_addr),
    .in_tag               (in_tag),
    .in_data              (in_data),
    .in_take              (ch0_in_take),
    .rsp_valid            (ch0_rsp_valid),
    .rsp_requestor        (ch0_rsp_requestor),
    .rsp_write            (ch0_rsp_write),
    .rsp_tag              (ch0_rsp_tag),
    .rsp_status           (ch0_rsp_status),
    .rsp_data             (ch0_rsp_data),
    .event_corrected      (event_corrected[0]),
    .event_uncorrectable  (event_uncorrectable[0]),
    .event_parity         (event_parity[0]),
    .event_address        (event_address[23:0]),
    .event_requestor      (event_requestor[2:0]),
    .cfg_slot_table       (cfg_slot_table),
    .cfg_rdlat            (cfg_rdlat),
    .cfg_wrlat            (cfg_wrlat),
    .cfg_pending          (cfg_pending[0]),
    .cfg_commit           (cfg_commit[0]),
    .cfg_stage            (cfg_stage[0]),
    .active_rdlat         (ch0_active_rdlat),
    .cfg_refresh_interval (cfg_refresh_interval),
    .inject_parity        (inject_parity[0]),
    .inject_done          (inject_done[0]),
    .start_ready          (start_ready[0]),
    .start                (start),
    .hold_request         (hold_request[0]),
    .hold                 (hold),
    .running              (running[0]),
    .sweep_done           (sweep_done[0]),
    .phyupd_late          (phyupd_late[0]),
    .dfi_cs               (dfi0_cs),
    .dfi_address          (dfi0_address),
    .dfi_wck_en           (dfi0_wck_en),
    .dfi_wck_cs           (dfi0_wck_cs),
    .dfi_wck_toggle       (dfi0_wck_toggle),
    .dfi_wrdata_en        (dfi0_wrdata_en),
    .dfi_wrdata           (dfi0_wrdata),
    .dfi_wrdata_mask      (dfi0_wrdata_mask),
    .dfi_rddata_en        (dfi0_rddata_en),
    .dfi_rddata           (dfi0_rddata),
    .dfi_rddata_valid     (dfi0_rddata_valid),
    .dfi_init_start       (dfi0_init_start),
    .dfi_init_complete    (dfi0_init_complete),
    .dfi_phyupd_req       (dfi0_phyupd_req),
    .dfi_phyupd_type      (dfi0_phyupd_type),
    .dfi_phyupd_ack       (dfi0_phyupd_ack),
    .dfi_reset_n          (dfi0_reset_n)
  );

  dmc_channel #(
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .CHANNEL     (1)
  ) u_channel1 (
    .clk                  (clk),
    .rst                  (core_rst),
    .test_mode            (test_mode),
    .in_valid             (ch1_in_valid),
    .in_write             (in_write),
    .in_beat              (in_beat),
    .in_addr              (in_addr),
    .in_tag               (in_tag),
    .in_data              (in_data),
    .in_take              (ch1_in_take),
    .rsp_valid            (ch1_rsp_valid),
    .rsp_requestor        (ch1_rsp_requestor),
    .rsp_write            (ch1_rsp_write),
    .rsp_tag              (ch1_rsp_tag),
    .rsp_status           (ch1_rsp_status),
    .rsp_data             (ch1_rsp_data),
    .event_corrected      (event_corrected[1]),
    .event_uncorrectable  (event_uncorrectable[1]),
    .event_parity         (event_parity[1]),
    .event_address        (event_address[47:24]),
    .event_requestor      (event_requestor[5:3]),
    .cfg_slot_table       (cfg_slot_table),
    .cfg_rdlat            (cfg_rdlat),
    .cfg_wrlat            (cfg_wrlat),
    .cfg_pending          (cfg_pending[1]),
    .cfg_commit           (cfg_commit[1]),
    .cfg_stage            (cfg_stage[1]),
    .active_rdlat         (ch1_active_rdlat),
    .cfg_refresh_interval (cfg_refresh_interval),
    .inject_parity        (inject_parity[1]),
    .inject_done          (inject_done[1]),
    .start_ready          (start_ready[1]),
    .start                (start),
    .hold_request         (hold_request[1]),
    .hold                 (hold),
    .running              (running[1]),
    .sweep_done           (sweep_done[1]),
    .phyupd_late          (phyupd_late[1]),
    .dfi_cs               (dfi1_cs),
    .dfi_address          (dfi1_address),
    .dfi_wck_en           (dfi1_wck_en),
    .dfi_wck_cs           (dfi1_wck_cs),
    .dfi_wck_toggle       (dfi1_wck_toggle),
    .dfi_wrdata_en        (dfi1_wrdata_en),
    .dfi_wrdata           (dfi1_wrdata),
    .dfi_wrdata_mask      (dfi1_wrdata_mask),
    .dfi_rddata_en        (dfi1_rddata_en),
    .dfi_rddata           (dfi1_rddata),
    .dfi_rddata_valid     (dfi1_rddata_valid),
    .dfi_init_start       (dfi1_init_start),
    .dfi_init_complete    (dfi1_init_complete),
    .dfi_phyupd_req       (dfi1_phyupd_req),
    .dfi_phyupd_type      (dfi1_phyupd_type),
    .dfi_phyupd_ack       (dfi1_phyupd_ack),
    .dfi_reset_n          (dfi1_reset_n)
  );

  // Both channels start together and hold together, so that channel 1 stays
  // exactly 6 cycles behind channel 0.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      start <= 1'b0;
      hold  <= 1'b0;
    end else begin
      start <= &start_ready;
      hold  <= |hold_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  dmc_read_return u_read_return (
    .clk               (clk),
    .rst               (core_rst),
    .ch0_rsp_valid     (ch0_rsp_valid),
    .ch0_rsp_requestor (ch0_rsp_requestor),
    .ch0_rsp_write     (ch0_rsp_write),
    .ch0_rsp_tag       (ch0_rsp_tag),
    .ch0_rsp_status    (ch0_rsp_status),
    .ch0_rsp_data      (ch0_rsp_data),
    .ch1_rsp_valid     (ch1_rsp_valid),
    .ch1_rsp_requestor (ch1_rsp_requestor),
    .ch1_rsp_write     (ch1_rsp_write),
    .ch1_rsp_tag       (ch1_rsp_tag),
    .ch1_rsp_status    (ch1_rsp_status),
    .ch1_rsp_data      (ch1_rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_write         (rsp_write),
    .rsp_tag           (rsp_tag),
    .rsp_status        (rsp_status),
    .rsp_data          (rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Error lines
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_rst) begin
      err_corrected     <= '0;
      err_uncorrectable <= '0;
      err_parity        <= '0;
    end else begin
      err_corrected     <= event_corrected;
      err_uncorrectable <= event_uncorrectable;
      err_parity        <= event_parity;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  dmc_csr u_csr (
    .clk                  (clk),
    .rst                  (core_rst),
    .rst_n                (rst_n),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n),
    .test_mode            (test_mode),
    .csr_req              (csr_req),
    .csr_write            (csr_write),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_ack              (csr_ack),
    .csr_rdata            (csr_rdata),
    .cfg_slot_table       (cfg_slot_table),
    .cfg_rdlat            (cfg_rdlat),
    .cfg_wrlat            (cfg_wrlat),
    .cfg_pending          (cfg_pending),
    .cfg_commit           (cfg_commit),
    .cfg_stage            (cfg_stage[0]),
    .active_rdlat         (ch0_active_rdlat),
    .cfg_refresh_interval (cfg_refresh_interval),
    .inject_parity        (inject_parity),
    .inject_done          (inject_done),
    .running              (running),
    .sweep_done           (sweep_done),
    .phyupd_late          (phyupd_late),
    .event_corrected      (event_corrected),
    .event_uncorrectable  (event_uncorrectable),
    .event_parity         (event_parity),
    .event_address        (event_address),
    .event_requestor      (event_requestor)
  );

endmodule
