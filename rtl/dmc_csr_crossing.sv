// =============================================================================
// dmc_csr_crossing.sv : register port handshake across reg_clk and clk
// =============================================================================

module dmc_csr_crossing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        csr_req,
  input  logic        csr_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  output logic        access,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        either_rst_n;
  logic        reg_side_rst_n;
  logic        reg_side_rst;
  logic        core_side_rst_n;
  logic        reg_reset;
  logic        core_reset;

  logic        reg_clear;
  logic        reset_last;
  logic        req_last;
  logic        idle_seen;
  logic        reg_armed;
  logic        reg_arm;
  logic        start;
  logic        request_level;
  logic        ack_seen;
  logic        ack;

  logic        core_armed;
  logic        request_seen;
  logic        ack_level;
  logic [31:0] read_hold;

  // ---------------------------------------------------------------------------
  // Crossing resets
  // ---------------------------------------------------------------------------

  // Either pin resets both halves. Each half is released by a synchronizer
  // on its own clock.
  assign either_rst_n = rst_n && reg_rst_n;

  dmc_reset_sync u_reg_side_reset (
    .clk       (reg_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_side_rst_n)
  );

  dmc_reset_sync u_core_side_reset (
    .clk       (clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_side_rst_n)
  );

  assign reg_side_rst = !reg_side_rst_n;

  // The synchronizer outputs fall at once with a pin. Each side also takes a
  // copy that changes only at its own clock's edges. The core side's write
  // strobe and flip-flops use the copy, so a reset in the cycle of a register
  // write lets the write be performed whole or not at all. On the reg_clk side
  // the handshake is cleared by the reset itself from the first edge after the
  // pin falls, and held cleared until the copy is released; the held access,
  // which the core side may be reading in that edge's cycle, is cleared only by
  // the copy.
  always_ff @(posedge reg_clk) begin
    reg_reset <= reg_side_rst;
  end

  assign reg_clear = reg_side_rst || reg_reset;

  always_ff @(posedge clk) begin
    core_reset <= !core_side_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Register port side (reg_clk)
  // ---------------------------------------------------------------------------

  // The synchronizers are not reset, so that their outputs are samples of the
  // other side's level also in the first cycles after a reset.
  dmc_sync2 u_ack_sync (
    .clk (reg_clk),
    .rst (1'b0),
    .d   (ack_level),
    .q   (ack_seen)
  );

  // An access that is open when a reset begins is dropped. The port arms once
  // csr_req has been low at an edge since the reset began, counting the edges
  // inside the reset, so that a request raised just after release is served.
  // The copy rises at the first edge after the pin falls, so idle_seen starts
  // again one edge later and counts that first edge's csr_req from req_last.
  always_ff @(posedge reg_clk) begin
    reset_last <= reg_reset;
    req_last   <= csr_req;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_reset && !reset_last)
      idle_seen <= !csr_req || !req_last;
    else
      idle_seen <= idle_seen || !csr_req;
  end

  assign reg_arm = reg_armed || (idle_seen && !ack_seen);
  assign start   = reg_arm && csr_req && !request_level && !ack_seen && !ack;

  // Handshake
  always_ff @(posedge reg_clk) begin
    if (reg_clear) begin
      reg_armed     <= 1'b0;
      request_level <= 1'b0;
      ack           <= 1'b0;
    end else begin
      reg_armed <= reg_arm;

      if (start)
        request_level <= 1'b1;
      else if (ack_seen)
        request_level <= 1'b0;

      if (request_level && ack_seen)
        ack <= 1'b1;
      else if (!csr_req)
        ack <= 1'b0;
    end
  end

  // Held access and read data. start needs request_level, ack_seen and ack low,
  // so a load never changes an access that the core side can still take.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      access_write <= 1'b0;
      access_index <= '0;
      access_wdata <= '0;
      csr_rdata    <= '0;
    end else begin
      if (start) begin
        access_write <= csr_write;
        access_index <= csr_addr[7:2];
        access_wdata <= csr_wdata;
      end
      if (request_level && ack_seen)
        csr_rdata <= read_hold;
    end
  end

  // csr_ack falls with either reset pin
  assign csr_ack = ack && reg_side_rst_n;

  // ---------------------------------------------------------------------------
  // Register file side (clk)
  // ---------------------------------------------------------------------------

  dmc_sync2 u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (request_level),
    .q   (request_seen)
  );

  // The core side arms once it has seen the request level low after a reset,
  // so a level left high by a reg_clk side that has not yet been cleared is
  // never taken for a new access.
  assign access = core_armed && request_seen && !ack_level && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_armed <= 1'b0;
      ack_level  <= 1'b0;
      read_hold  <= '0;
    end else begin
      core_armed <= core_armed || !request_seen;

      if (access) begin
        ack_level <= 1'b1;
        read_hold <= access_rdata;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

endmodule
