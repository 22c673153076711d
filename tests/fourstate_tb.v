// =============================================================================
// fourstate_tb.v : unknown values on control outputs after reset
// =============================================================================

`timescale 1ps/1ps

module fourstate_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk       = 1'b0;
  logic reg_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  always #588  clk     = !clk;
  always #5000 reg_clk = !reg_clk;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic [7:0]         req_valid = '0;
  logic [7:0]         req_write = '0;
  logic [7:0][23:0]   req_addr  = '0;
  logic [7:0][3:0]    req_tag   = '0;
  logic [7:0][127:0]  req_data  = '0;
  wire  [7:0]         req_ready;
  wire  [7:0]         rsp_valid;
  wire  [7:0]         rsp_write;
  wire  [7:0][3:0]    rsp_tag;
  wire  [7:0][1:0]    rsp_status;
  wire  [7:0][127:0]  rsp_data;

  wire  [1:0]         dfi_cs;
  wire  [1:0][13:0]   dfi_address;
  wire  [1:0]         dfi_wck_en;
  wire  [1:0]         dfi_wck_cs;
  wire  [1:0][1:0]    dfi_wck_toggle;
  wire  [1:0]         dfi_wrdata_en;
  wire  [1:0][127:0]  dfi_wrdata;
  wire  [1:0][15:0]   dfi_wrdata_mask;
  wire  [1:0]         dfi_rddata_en;
  logic [1:0]         dfi_rddata_valid   = '0;
  logic [1:0]         dfi_init_complete  = '0;
  wire  [1:0]         dfi_init_start;
  wire  [1:0]         dfi_phyupd_ack;
  wire  [1:0]         dfi_reset_n;

  logic               csr_req   = 1'b0;
  logic               csr_write = 1'b0;
  logic [7:0]         csr_addr  = '0;
  logic [31:0]        csr_wdata = '0;
  wire                csr_ack;
  wire  [31:0]        csr_rdata;

  wire  [15:0]        scan_out;
  wire  [1:0]         err_corrected;
  wire  [1:0]         err_uncorrectable;
  wire  [1:0]         err_parity;

  // ===========================================================================
  // Design
  // ===========================================================================

  betanzos_dmc u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .scan_en            (1'b0),
    .scan_in            (16'h0000),
    .test_mode          (1'b0),
    .scan_out           (scan_out),

    // Requestor 0
    .rq0_req_valid      (req_valid[0]),
    .rq0_req_ready      (req_ready[0]),
    .rq0_req_write      (req_write[0]),
    .rq0_req_addr       (req_addr[0]),
    .rq0_req_tag        (req_tag[0]),
    .rq0_req_data       (req_data[0]),
    .rq0_rsp_valid      (rsp_valid[0]),
    .rq0_rsp_write      (rsp_write[0]),
    .rq0_rsp_tag        (rsp_tag[0]),
    .rq0_rsp_status     (rsp_status[0]),
    .rq0_rsp_data       (rsp_data[0]),

    // Requestor 1
    .rq1_req_valid      (req_valid[1]),
    .rq1_req_ready      (req_ready[1]),
    .rq1_req_write      (req_write[1]),
    .rq1_req_addr       (req_addr[1]),
    .rq1_req_tag        (req_tag[1]),
    .rq1_req_data       (req_data[1]),
    .rq1_rsp_valid      (rsp_valid[1]),
    .rq1_rsp_write      (rsp_write[1]),
    .rq1_rsp_tag        (rsp_tag[1]),
    .rq1_rsp_status     (rsp_status[1]),
    .rq1_rsp_data       (rsp_data[1]),

    // Requestor 2
    .rq2_req_valid      (req_valid[2]),
    .rq2_req_ready      (req_ready[2]),
    .rq2_req_write      (req_write[2]),
    .rq2_req_addr       (req_addr[2]),
    .rq2_req_tag        (req_tag[2]),
    .rq2_req_data       (req_data[2]),
    .rq2_rsp_valid      (rsp_valid[2]),
    .rq2_rsp_write      (rsp_write[2]),
    .rq2_rsp_tag        (rsp_tag[2]),
    .rq2_rsp_status     (rsp_status[2]),
    .rq2_rsp_data       (rsp_data[2]),

    // Requestor 3
    .rq3_req_valid      (req_valid[3]),
    .rq3_req_ready      (req_ready[3]),
    .rq3_req_write      (req_write[3]),
    .rq3_req_addr       (req_addr[3]),
    .rq3_req_tag        (req_tag[3]),
    .rq3_req_data       (req_data[3]),
    .rq3_rsp_valid      (rsp_valid[3]),
    .rq3_rsp_write      (rsp_write[3]),
    .rq3_rsp_tag        (rsp_tag[3]),
    .rq3_rsp_status     (rsp_status[3]),
    .rq3_rsp_data       (rsp_data[3]),

    // Requestor 4
    .rq4_req_valid      (req_valid[4]),
    .rq4_req_ready      (req_ready[4]),
    .rq4_req_write      (req_write[4]),
    .rq4_req_addr       (req_addr[4]),
    .rq4_req_tag        (req_tag[4]),
    .rq4_req_data       (req_data[4]),
    .rq4_rsp_valid      (rsp_valid[4]),
    .rq4_rsp_write      (rsp_write[4]),
    .rq4_rsp_tag        (rsp_tag[4]),
    .rq4_rsp_status     (rsp_status[4]),
    .rq4_rsp_data       (rsp_data[4]),

    // Requestor 5
    .rq5_req_valid      (req_valid[5]),
    .rq5_req_ready      (req_ready[5]),
    .rq5_req_write      (req_write[5]),
    .rq5_req_addr       (req_addr[5]),
    .rq5_req_tag        (req_tag[5]),
    .rq5_req_data       (req_data[5]),
    .rq5_rsp_valid      (rsp_valid[5]),
    .rq5_rsp_write      (rsp_write[5]),
    .rq5_rsp_tag        (rsp_tag[5]),
    .rq5_rsp_status     (rsp_status[5]),
    .rq5_rsp_data       (rsp_data[5]),

    // Requestor 6
    .rq6_req_valid      (req_valid[6]),
    .rq6_req_ready      (req_ready[6]),
    .rq6_req_write      (req_write[6]),
    .rq6_req_addr       (req_addr[6]),
    .rq6_req_tag        (req_tag[6]),
    .rq6_req_data       (req_data[6]),
    .rq6_rsp_valid      (rsp_valid[6]),
    .rq6_rsp_write      (rsp_write[6]),
    .rq6_rsp_tag        (rsp_tag[6]),
    .rq6_rsp_status     (rsp_status[6]),
    .rq6_rsp_data       (rsp_data[6]),

    // Requestor 7
    .rq7_req_valid      (req_valid[7]),
    .rq7_req_ready      (req_ready[7]),
    .rq7_req_write      (req_write[7]),
    .rq7_req_addr       (req_addr[7]),
    .rq7_req_tag        (req_tag[7]),
    .rq7_req_data       (req_data[7]),
    .rq7_rsp_valid      (rsp_valid[7]),
    .rq7_rsp_write      (rsp_write[7]),
    .rq7_rsp_tag        (rsp_tag[7]),
    .rq7_rsp_status     (rsp_status[7]),
    .rq7_rsp_data       (rsp_data[7]),

    // DFI channel 0
    .dfi0_cs            (dfi_cs[0]),
    .dfi0_address       (dfi_address[0]),
    .dfi0_wck_en        (dfi_wck_en[0]),
    .dfi0_wck_cs        (dfi_wck_cs[0]),
    .dfi0_wck_toggle    (dfi_wck_toggle[0]),
    .dfi0_wrdata_en     (dfi_wrdata_en[0]),
    .dfi0_wrdata        (dfi_wrdata[0]),
    .dfi0_wrdata_mask   (dfi_wrdata_mask[0]),
    .dfi0_rddata_en     (dfi_rddata_en[0]),
    .dfi0_rddata        (128'd0),
    .dfi0_rddata_valid  (dfi_rddata_valid[0]),
    .dfi0_init_start    (dfi_init_start[0]),
    .dfi0_init_complete (dfi_init_complete[0]),
    .dfi0_phyupd_req    (1'b0),
    .dfi0_phyupd_type   (2'd0),
    .dfi0_phyupd_ack    (dfi_phyupd_ack[0]),
    .dfi0_reset_n       (dfi_reset_n[0]),

    // DFI channel 1
    .dfi1_cs            (dfi_cs[1]),
    .dfi1_address       (dfi_address[1]),
    .dfi1_wck_en        (dfi_wck_en[1]),
    .dfi1_wck_cs        (dfi_wck_cs[1]),
    .dfi1_wck_toggle    (dfi_wck_toggle[1]),
    .dfi1_wrdata_en     (dfi_wrdata_en[1]),
    .dfi1_wrdata        (dfi_wrdata[1]),
    .dfi1_wrdata_mask   (dfi_wrdata_mask[1]),
    .dfi1_rddata_en     (dfi_rddata_en[1]),
    .dfi1_rddata        (128'd0),
    .dfi1_rddata_valid  (dfi_rddata_valid[1]),
    .dfi1_init_start    (dfi_init_start[1]),
    .dfi1_init_complete (dfi_init_complete[1]),
    .dfi1_phyupd_req    (1'b0),
    .dfi1_phyupd_type   (2'd0),
    .dfi1_phyupd_ack    (dfi_phyupd_ack[1]),
    .dfi1_reset_n       (dfi_reset_n[1]),

    // Register port
    .csr_req            (csr_req),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_ack            (csr_ack),
    .csr_rdata          (csr_rdata),

    // Error lines
    .err_corrected      (err_corrected),
    .err_uncorrectable  (err_uncorrectable),
    .err_parity         (err_parity)
  );

  // ===========================================================================
  // DFI stub
  // ===========================================================================

  // Read data is all zero, which is also a valid code word with zero check
  // bytes, so every read returns status ok. It is valid tphy_rdlat (4) cycles
  // after dfi_rddata_en.
  for (genvar channel = 0; channel < 2; channel++) begin : g_phy
    logic [2:0] read_pipe  = '0;
    int         init_count = 0;

    always @(posedge clk) begin
      read_pipe                  <= {read_pipe[1:0], dfi_rddata_en[channel] === 1'b1};
      dfi_rddata_valid[channel]  <= read_pipe[2];

      if (dfi_reset_n[channel] !== 1'b1) begin
        init_count                 = 0;
        dfi_init_complete[channel] <= 1'b0;
      end else if (dfi_init_start[channel] === 1'b1) begin
        init_count++;
        if (init_count >= 40)
          dfi_init_complete[channel] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Unknown value monitor
  // ===========================================================================

  bit checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int qualified_bits = 0;

  string unknown_names [$];

  // Each output is reported once, at its first unknown cycle
  task automatic unknown(input string name);
    unknown_count++;
    foreach (unknown_names[index])
      if (unknown_names[index] == name)
        return;
    unknown_names.push_back(name);
    $display("UNKNOWN %-22s first at cycle %0d after reset", name, checked_cycles);
  endtask

  // Outputs change only after a rising edge, so they are sampled at the
  // falling edge. csr_ack changes with reg_clk, whose edges never meet the
  // falling edges of clk at these periods.
  always @(negedge clk) begin
    if (checking) begin
      for (int n = 0; n < 8; n++) begin
        if ($isunknown(req_ready[n])) unknown($sformatf("rq%0d_req_ready", n));
        if ($isunknown(rsp_valid[n])) unknown($sformatf("rq%0d_rsp_valid", n));
        if (rsp_valid[n] === 1'b1) begin
          if ($isunknown(rsp_write[n]))  unknown($sformatf("rq%0d_rsp_write", n));
          if ($isunknown(rsp_tag[n]))    unknown($sformatf("rq%0d_rsp_tag", n));
          if ($isunknown(rsp_status[n])) unknown($sformatf("rq%0d_rsp_status", n));
          if ($isunknown(rsp_data[n]))   unknown($sformatf("rq%0d_rsp_data", n));
          qualified_bits += 135;
        end
      end

      for (int channel = 0; channel < 2; channel++) begin
        if ($isunknown(dfi_cs[channel]))         unknown($sformatf("dfi%0d_cs", channel));
        if ($isunknown(dfi_address[channel]))    unknown($sformatf("dfi%0d_address", channel));
        if ($isunknown(dfi_wck_en[channel]))     unknown($sformatf("dfi%0d_wck_en", channel));
        if ($isunknown(dfi_wck_cs[channel]))     unknown($sformatf("dfi%0d_wck_cs", channel));
        if ($isunknown(dfi_wck_toggle[channel])) unknown($sformatf("dfi%0d_wck_toggle", channel));
        if ($isunknown(dfi_wrdata_en[channel]))  unknown($sformatf("dfi%0d_wrdata_en", channel));
        if ($isunknown(dfi_rddata_en[channel]))  unknown($sformatf("dfi%0d_rddata_en", channel));
        if ($isunknown(dfi_init_start[channel])) unknown($sformatf("dfi%0d_init_start", channel));
        if ($isunknown(dfi_phyupd_ack[channel])) unknown($sformatf("dfi%0d_phyupd_ack", channel));
        if ($isunknown(dfi_reset_n[channel]))    unknown($sformatf("dfi%0d_reset_n", channel));
        if (dfi_wrdata_en[channel] === 1'b1) begin
          if ($isunknown(dfi_wrdata[channel]))      unknown($sformatf("dfi%0d_wrdata", channel));
          if ($isunknown(dfi_wrdata_mask[channel])) unknown($sformatf("dfi%0d_wrdata_mask", channel));
          qualified_bits += 144;
        end
      end

      if ($isunknown(csr_ack)) unknown("csr_ack");
      if (csr_ack === 1'b1) begin
        if ($isunknown(csr_rdata)) unknown("csr_rdata");
        qualified_bits += 32;
      end

      for (int bit_index = 0; bit_index < 2; bit_index++) begin
        if ($isunknown(err_corrected[bit_index]))     unknown($sformatf("err_corrected[%0d]", bit_index));
        if ($isunknown(err_uncorrectable[bit_index])) unknown($sformatf("err_uncorrectable[%0d]", bit_index));
        if ($isunknown(err_parity[bit_index]))        unknown($sformatf("err_parity[%0d]", bit_index));
      end

      for (int chain = 0; chain < 16; chain++)
        if ($isunknown(scan_out[chain])) unknown($sformatf("scan_out[%0d]", chain));

      checked_cycles++;
    end
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  int read_beats      = 0;
  int write_responses = 0;
  int bad_responses   = 0;

  always @(negedge clk) begin
    if (checking) begin
      if (rsp_valid[0] === 1'b1) begin
        read_beats++;
        if (rsp_write[0] !== 1'b0 || rsp_tag[0] !== 4'd5 || rsp_status[0] !== 2'd0 || rsp_data[0] !== '0) begin
          bad_responses++;
          $display("ERROR rq0 response write %b tag %h status %b", rsp_write[0], rsp_tag[0], rsp_status[0]);
        end
      end
      if (rsp_valid[1] === 1'b1) begin
        write_responses++;
        if (rsp_write[1] !== 1'b1 || rsp_tag[1] !== 4'd3 || rsp_status[1] !== 2'd0) begin
          bad_responses++;
          $display("ERROR rq1 response write %b tag %h status %b", rsp_write[1], rsp_tag[1], rsp_status[1]);
        end
      end
      for (int n = 2; n < 8; n++)
        if (rsp_valid[n] === 1'b1) begin
          bad_responses++;
          $display("ERROR rq%0d responds without a request", n);
        end
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  // Inputs change at falling edges. A transfer whose ready is high at the
  // falling edge is taken at the next rising edge.
  task automatic request(input int n, input logic write, input logic [23:0] addr,
                         input logic [3:0] tag, input logic [127:0] data);
    @(negedge clk);
    req_valid[n] = 1'b1;
    req_write[n] = write;
    req_addr[n]  = addr;
    req_tag[n]   = tag;
    req_data[n]  = data;
    while (req_ready[n] !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    req_valid[n] = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] addr, output logic [31:0] value);
    @(negedge reg_clk);
    csr_addr  = addr;
    csr_write = 1'b0;
    csr_req   = 1'b1;
    while (csr_ack !== 1'b1)
      @(negedge reg_clk);
    value   = csr_rdata;
    csr_req = 1'b0;
    while (csr_ack !== 1'b0)
      @(negedge reg_clk);
  endtask

  int          run_cycles = 4000;
  logic [31:0] id_value;

  initial begin
    if ($value$plusargs("cycles=%d", run_cycles))
      $display("Run of %0d cycles after reset", run_cycles);

    repeat (40) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    checking  = 1'b1;

    // The run ends after its cycles even if a handshake hangs on an unknown
    fork
      begin
        request(1, 1'b1, 24'h000001, 4'd3, {4{32'h1234_5678}});
        request(1, 1'b0, 24'h000000, 4'd0, {4{32'h9abc_def0}});
      end
      request(0, 1'b0, 24'h000000, 4'd5, '0);
      register_read(8'h00, id_value);
    join_none

    while (checked_cycles < run_cycles)
      @(negedge clk);

    if (id_value !== 32'hB0DC0001) begin
      $display("ERROR ID register read %h", id_value);
      bad_responses++;
    end
    if (read_beats != 2 || write_responses != 1) begin
      $display("ERROR %0d read beats and %0d write responses, expected 2 and 1", read_beats, write_responses);
      bad_responses++;
    end

    $display("Checked %0d cycles: 87 control bits every cycle, %0d qualified bits, %0d unknown in %0d outputs",
             checked_cycles, qualified_bits, unknown_count, unknown_names.size());
    if (unknown_count == 0 && bad_responses == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
