// =============================================================================
// dmc_channel.sv : one LPDDR5X channel with its five units
// =============================================================================

module dmc_channel #(
  parameter int QUEUE_DEPTH = 4,
  parameter int CHANNEL     = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // Request registers
  input  logic [7:0]       in_valid,
  input  logic [7:0]       in_write,
  input  logic [7:0]       in_beat,
  input  logic [8*24-1:0]  in_addr,
  input  logic [8*4-1:0]   in_tag,
  input  logic [8*128-1:0] in_data,
  output logic [7:0]       in_take,

  // Response beats, stage R3
  output logic             rsp_valid,
  output logic [2:0]       rsp_requestor,
  output logic             rsp_write,
  output logic [3:0]       rsp_tag,
  output logic [1:0]       rsp_status,
  output logic [127:0]     rsp_data,

  // Error events
  output logic             event_corrected,
  output logic             event_uncorrectable,
  output logic             event_parity,
  output logic [23:0]      event_address,
  output logic [2:0]       event_requestor,

  // Settings
  input  logic [23:0]      cfg_slot_table,
  input  logic [5:0]       cfg_rdlat,
  input  logic [5:0]       cfg_wrlat,
  input  logic             cfg_pending,
  output logic             cfg_commit,
  output logic             cfg_stage,
  output logic [5:0]       active_rdlat,
  input  logic [4:0]       cfg_refresh_interval,
  input  logic             inject_parity,
  output logic             inject_done,

  // Start, hold and status
  output logic             start_ready,
  input  logic             start,
  output logic             hold_request,
  input  logic             hold,
  output logic             running,
  output logic             sweep_done,
  output logic             phyupd_late,

  // DFI
  output logic             dfi_cs,
  output logic [13:0]      dfi_address,
  output logic             dfi_wck_en,
  output logic             dfi_wck_cs,
  output logic [1:0]       dfi_wck_toggle,
  output logic             dfi_wrdata_en,
  output logic [127:0]     dfi_wrdata,
  output logic [15:0]      dfi_wrdata_mask,
  output logic             dfi_rddata_en,
  input  logic [127:0]     dfi_rddata,
  input  logic             dfi_rddata_valid,
  output logic             dfi_init_start,
  input  logic             dfi_init_complete,
  input  logic             dfi_phyupd_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       dfi_phyupd_type,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             dfi_phyupd_ack,
  output logic             dfi_reset_n
);

  // Queues and take
  logic [7:0]      read_waiting;
  logic [7:0]      write_waiting;
  logic [8*27-1:0] read_head;
  logic [8*27-1:0] write_head;
  logic [8*3-1:0]  write_head_burst;
  logic            pop_valid;
  logic            pop_write;
  logic [2:0]      pop_requestor;

  // Write-data buffer write port
  logic            buffer_wr_en;
  logic [6:0]      buffer_wr_addr;
  logic [127:0]    buffer_wr_data;

  // Frame timing and bundles
  logic [6:0]      frame_cycle;
  logic            tick;
  logic [23:0]     active_slot_table;
  logic [5:0]      active_wrlat;
  logic [7:0]      bundle_valid;
  logic [7:0]      bundle_write;
  logic [8*23-1:0] bundle_addr;
  logic [8*4-1:0]  bundle_tag;
  logic [8*3-1:0]  bundle_burst;

  // Cache
  logic            lookup_miss;
  logic [31:0]     hit_bytes;
  logic [127:0]    check_store;
  logic            code_beat_valid;
  logic            code_beat;
  logic [2:0]      code_slot;
  logic            code_beat_missing;
  logic [127:0]    capture_data;

  // ===========================================================================
  // Requestor front end
  // ===========================================================================

  dmc_frontend #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_frontend (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .in_valid         (in_valid),
    .in_write         (in_write),
    .in_beat          (in_beat),
    .in_addr          (in_addr),
    .in_tag           (in_tag),
    .in_data          (in_data),
    .in_take          (in_take),
    .pop_valid        (pop_valid),
    .pop_write        (pop_write),
    .pop_requestor    (pop_requestor),
    .read_waiting     (read_waiting),
    .write_waiting    (write_waiting),
    .read_head        (read_head),
    .write_head       (write_head),
    .write_head_burst (write_head_burst),
    .buffer_wr_en     (buffer_wr_en),
    .buffer_wr_addr   (buffer_wr_addr),
    .buffer_wr_data   (buffer_wr_data)
  );

  // ===========================================================================
  // Bundle scheduler
  // ===========================================================================

  dmc_scheduler #(
    .CHANNEL (CHANNEL)
  ) u_scheduler (
    .clk                  (clk),
    .rst                  (rst),
    .cfg_slot_table       (cfg_slot_table),
    .cfg_rdlat            (cfg_rdlat),
    .cfg_wrlat            (cfg_wrlat),
    .cfg_pending          (cfg_pending),
    .cfg_commit           (cfg_commit),
    .cfg_stage            (cfg_stage),
    .cfg_refresh_interval (cfg_refresh_interval),
    .active_slot_table    (active_slot_table),
    .active_rdlat         (active_rdlat),
    .active_wrlat         (active_wrlat),
    .sweep_done           (sweep_done),
    .start_ready          (start_ready),
    .start                (start),
    .hold_request         (hold_request),
    .hold                 (hold),
    .running              (running),
    .phyupd_late          (phyupd_late),
    .read_waiting         (read_waiting),
    .write_waiting        (write_waiting),
    .read_head            (read_head),
    .write_head           (write_head),
    .write_head_burst     (write_head_burst),
    .pop_valid            (pop_valid),
    .pop_write            (pop_write),
    .pop_requestor        (pop_requestor),
    .frame_cycle          (frame_cycle),
    .tick                 (tick),
    .bundle_valid         (bundle_valid),
    .bundle_write         (bundle_write),
    .bundle_addr          (bundle_addr),
    .bundle_tag           (bundle_tag),
    .bundle_burst         (bundle_burst),
    .lookup_miss          (lookup_miss),
    .dfi_cs               (dfi_cs),
    .dfi_address          (dfi_address),
    .dfi_wck_en           (dfi_wck_en),
    .dfi_wck_cs           (dfi_wck_cs),
    .dfi_wck_toggle       (dfi_wck_toggle),
    .dfi_init_start       (dfi_init_start),
    .dfi_init_complete    (dfi_init_complete),
    .dfi_phyupd_req       (dfi_phyupd_req),
    .dfi_phyupd_ack       (dfi_phyupd_ack),
    .dfi_reset_n          (dfi_reset_n)
  );

  // ===========================================================================
  // Write path
  // ===========================================================================

  dmc_write_path u_write_path (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .frame_cycle       (frame_cycle),
    .tick              (tick),
    .active_wrlat      (active_wrlat),
    .active_slot_table (active_slot_table),
    .bundle_valid      (bundle_valid),
    .bundle_write      (bundle_write),
    .bundle_addr       (bundle_addr),
    .bundle_burst      (bundle_burst),
    .buffer_wr_en      (buffer_wr_en),
    .buffer_wr_addr    (buffer_wr_addr),
    .buffer_wr_data    (buffer_wr_data),
    .check_store       (check_store),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask)
  );

  // ===========================================================================
  // Read path
  // ===========================================================================

  dmc_read_path #(
    .CHANNEL (CHANNEL)
  ) u_read_path (
    .clk                 (clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .frame_cycle         (frame_cycle),
    .tick                (tick),
    .active_rdlat        (active_rdlat),
    .active_slot_table   (active_slot_table),
    .bundle_valid        (bundle_valid),
    .bundle_write        (bundle_write),
    .bundle_addr         (bundle_addr),
    .bundle_tag          (bundle_tag),
    .lookup_miss         (lookup_miss),
    .hit_bytes           (hit_bytes),
    .code_beat_valid     (code_beat_valid),
    .code_beat           (code_beat),
    .code_slot           (code_slot),
    .code_beat_missing   (code_beat_missing),
    .capture_data        (capture_data),
    .rsp_valid           (rsp_valid),
    .rsp_requestor       (rsp_requestor),
    .rsp_write           (rsp_write),
    .rsp_tag             (rsp_tag),
    .rsp_status          (rsp_status),
    .rsp_data            (rsp_data),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable),
    .event_address       (event_address),
    .event_requestor     (event_requestor),
    .dfi_rddata_en       (dfi_rddata_en),
    .dfi_rddata          (dfi_rddata),
    .dfi_rddata_valid    (dfi_rddata_valid)
  );

  // ===========================================================================
  // Metadata cache
  // ===========================================================================

  dmc_metadata_cache u_metadata_cache (
    .clk               (clk),
    .rst               (rst),
    .test_mode         (test_mode),
    .frame_cycle       (frame_cycle),
    .tick              (tick),
    .active_slot_table (active_slot_table),
    .bundle_valid      (bundle_valid),
    .bundle_write      (bundle_write),
    .bundle_addr       (bundle_addr),
    .check_store       (check_store),
    .code_beat_valid   (code_beat_valid),
    .code_beat         (code_beat),
    .code_slot         (code_slot),
    .code_beat_missing (code_beat_missing),
    .capture_data      (capture_data),
    .lookup_miss       (lookup_miss),
    .hit_bytes         (hit_bytes),
    .event_parity      (event_parity),
    .inject_parity     (inject_parity),
    .inject_done       (inject_done),
    .sweep_done        (sweep_done)
  );

endmodule
