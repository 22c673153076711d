// =============================================================================
// dmc_csr.sv : register port crossing and register file
// =============================================================================

module dmc_csr (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  input  logic             test_mode,

  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [7:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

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

  logic        access;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  dmc_csr_crossing u_crossing (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .test_mode    (test_mode),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .access       (access),
    .access_write (access_write),
    .access_index (access_index),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  // Reset by rst_n only, so that reg_rst_n alone keeps every register
  dmc_csr_registers u_registers (
    .clk                  (clk),
    .rst                  (rst),
    .access               (access),
    .access_write         (access_write),
    .access_index         (access_index),
    .access_wdata         (access_wdata),
    .access_rdata         (access_rdata),
    .cfg_slot_table       (cfg_slot_table),
    .cfg_rdlat            (cfg_rdlat),
    .cfg_wrlat            (cfg_wrlat),
    .cfg_pending          (cfg_pending),
    .cfg_commit           (cfg_commit),
    .cfg_stage            (cfg_stage),
    .active_rdlat         (active_rdlat),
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
