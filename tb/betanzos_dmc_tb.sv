// =============================================================================
// betanzos_dmc_tb.sv : self-checking top-level testbench of betanzos_dmc
// =============================================================================

`timescale 1ns / 1ps

module betanzos_dmc_tb;

  import dmc_reference_model::*;
  import dmc_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  period_ns = 1.176;
  real  reg_period_ns = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) clock_period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts a third of a period late so that its edges drift against clk
  initial begin
    #(reg_period_ns / 3.0);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge rst_n) begin
    if (trace) $display("BENCH TRACE cycle %0d: rst_n falls", cycle);
    reset_fall_time = $realtime;
    in_reset = 1'b1;
    reset_count++;
    drop_in_flight();
    model_reset();
  end

  always @(posedge rst_n) begin
    if (trace) $display("BENCH TRACE cycle %0d: rst_n rises", cycle);
    in_reset = 1'b0;
    reset_release_cycle = cycle;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rq_req_valid [8];
  logic         rq_req_ready [8];
  logic         rq_req_write [8];
  logic [23:0]  rq_req_addr [8];
  logic [3:0]   rq_req_tag [8];
  logic [127:0] rq_req_data [8];
  logic [7:0]   rq_rsp_valid;
  logic [7:0]   rq_rsp_write;
  logic [3:0]   rq_rsp_tag [8];
  logic [1:0]   rq_rsp_status [8];
  logic [127:0] rq_rsp_data [8];

  logic         dfi_cs [2];
  logic [13:0]  dfi_address [2];
  logic         dfi_wck_en [2];
  logic         dfi_wck_cs [2];
  logic [1:0]   dfi_wck_toggle [2];
  logic         dfi_wrdata_en [2];
  logic [127:0] dfi_wrdata [2];
  logic [15:0]  dfi_wrdata_mask [2];
  logic         dfi_rddata_en [2];
  logic [127:0] dfi_rddata [2];
  logic         dfi_rddata_valid [2];
  logic         dfi_init_start [2];
  logic         dfi_init_complete [2];
  logic         dfi_phyupd_req [2];
  logic [1:0]   dfi_phyupd_type [2];
  logic         dfi_phyupd_ack [2];
  logic         dfi_reset_n [2];

  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  logic [1:0]   err_corrected;
  logic [1:0]   err_uncorrectable;
  logic [1:0]   err_parity;
  logic [15:0]  scan_out;

`define DMC_TB_REQUESTOR(N) \
    .rq``N``_req_valid (rq_req_valid[N]), \
    .rq``N``_req_ready (rq_req_ready[N]), \
    .rq``N``_req_write (rq_req_write[N]), \
    .rq``N``_req_addr  (rq_req_addr[N]), \
    .rq``N``_req_tag   (rq_req_tag[N]), \
    .rq``N``_req_data  (rq_req_data[N]), \
    .rq``N``_rsp_valid (rq_rsp_valid[N]), \
    .rq``N``_rsp_write (rq_rsp_write[N]), \
    .rq``N``_rsp_tag   (rq_rsp_tag[N]), \
    .rq``N``_rsp_status(rq_rsp_status[N]), \
    .rq``N``_rsp_data  (rq_rsp_data[N]),

`define DMC_TB_DFI(N) \
    .dfi``N``_cs               (dfi_cs[N]), \
    .dfi``N``_address          (dfi_address[N]), \
    .dfi``N``_wck_en           (dfi_wck_en[N]), \
    .dfi``N``_wck_cs           (dfi_wck_cs[N]), \
    .dfi``N``_wck_toggle       (dfi_wck_toggle[N]), \
    .dfi``N``_wrdata_en        (dfi_wrdata_en[N]), \
    .dfi``N``_wrdata           (dfi_wrdata[N]), \
    .dfi``N``_wrdata_mask      (dfi_wrdata_mask[N]), \
    .dfi``N``_rddata_en        (dfi_rddata_en[N]), \
    .dfi``N``_rddata           (dfi_rddata[N]), \
    .dfi``N``_rddata_valid     (dfi_rddata_valid[N]), \
    .dfi``N``_init_start       (dfi_init_start[N]), \
    .dfi``N``_init_complete    (dfi_init_complete[N]), \
    .dfi``N``_phyupd_req       (dfi_phyupd_req[N]), \
    .dfi``N``_phyupd_type      (dfi_phyupd_type[N]), \
    .dfi``N``_phyupd_ack       (dfi_phyupd_ack[N]), \
    .dfi``N``_reset_n          (dfi_reset_n[N]),

  betanzos_dmc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .test_mode         (1'b0),
    .scan_out          (scan_out),
    `DMC_TB_REQUESTOR(0)
    `DMC_TB_REQUESTOR(1)
    `DMC_TB_REQUESTOR(2)
    `DMC_TB_REQUESTOR(3)
    `DMC_TB_REQUESTOR(4)
    `DMC_TB_REQUESTOR(5)
    `DMC_TB_REQUESTOR(6)
    `DMC_TB_REQUESTOR(7)
    `DMC_TB_DFI(0)
    `DMC_TB_DFI(1)
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_parity        (err_parity)
  );

  // ===========================================================================
  // Bench components
  // ===========================================================================

  for (genvar requestor = 0; requestor < 8; requestor++) begin : g_requestor
    dmc_tb_requestor #(.REQUESTOR(requestor)) u_requestor (
      .clk       (clk),
      .rst_n     (rst_n),
      .req_ready (rq_req_ready[requestor]),
      .req_valid (rq_req_valid[requestor]),
      .req_write (rq_req_write[requestor]),
      .req_addr  (rq_req_addr[requestor]),
      .req_tag   (rq_req_tag[requestor]),
      .req_data  (rq_req_data[requestor])
    );
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    dmc_tb_lpddr5x #(.CHANNEL(channel)) u_device (
      .clk             (clk),
      .rst_n           (rst_n),
      .dfi_cs          (dfi_cs[channel]),
      .dfi_address     (dfi_address[channel]),
      .dfi_wrdata_en   (dfi_wrdata_en[channel]),
      .dfi_wrdata      (dfi_wrdata[channel]),
      .dfi_wrdata_mask (dfi_wrdata_mask[channel]),
      .dfi_wck_en      (dfi_wck_en[channel]),
      .dfi_wck_cs      (dfi_wck_cs[channel]),
      .dfi_wck_toggle  (dfi_wck_toggle[channel]),
      .dfi_reset_n     (dfi_reset_n[channel])
    );

    dmc_tb_phy #(.CHANNEL(channel)) u_phy (
      .clk               (clk),
      .rst_n             (rst_n),
      .dfi_cs            (dfi_cs[channel]),
      .dfi_rddata_en     (dfi_rddata_en[channel]),
      .dfi_rddata        (dfi_rddata[channel]),
      .dfi_rddata_valid  (dfi_rddata_valid[channel]),
      .dfi_init_start    (dfi_init_start[channel]),
      .dfi_init_complete (dfi_init_complete[channel]),
      .dfi_phyupd_req    (dfi_phyupd_req[channel]),
      .dfi_phyupd_type   (dfi_phyupd_type[channel]),
      .dfi_phyupd_ack    (dfi_phyupd_ack[channel]),
      .dfi_wck_en        (dfi_wck_en[channel]),
      .dfi_reset_n       (dfi_reset_n[channel])
    );
  end

  dmc_tb_responses u_responses (
    .clk               (clk),
    .rst_n             (rst_n),
    .rsp_valid         (rq_rsp_valid),
    .rsp_write         (rq_rsp_write),
    .rsp_tag           (rq_rsp_tag),
    .rsp_status        (rq_rsp_status),
    .rsp_data          (rq_rsp_data),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable),
    .err_parity        (err_parity)
  );

  // ===========================================================================
  // PHY update hold, seen from both channels
  // ===========================================================================

  longint hold_begin = 0;
  longint hold_longest = 0;

  always @(posedge clk) begin
    if (!in_reset && maintenance_start[0] >= 0 && !hold_active &&
        cycle == maintenance_start[0] + UPDATE_HOLD_CYCLE && (dfi_phyupd_req[0] || dfi_phyupd_req[1])) begin
      hold_active = 1'b1;
      hold_begin = cycle;
      if (dfi_phyupd_req[0]) update_late[0] = 1'b1;
      if (dfi_phyupd_req[1]) update_late[1] = 1'b1;
      note($sformatf("PHY update overruns the window (channel 0 %b, channel 1 %b)", dfi_phyupd_req[0], dfi_phyupd_req[1]));
    end else if (hold_active && !dfi_phyupd_req[0] && !dfi_phyupd_req[1]) begin
      hold_active = 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        hold_shift[channel] = cycle - hold_begin;
        hold_extension[channel] = cycle - hold_begin;
      end
      if (cycle - hold_begin > hold_longest) hold_longest = cycle - hold_begin;
      note($sformatf("PHY update hold ends after %0d cycles", cycle - hold_begin));
    end
  end

  // ===========================================================================
  // Settings of the two channels
  // ===========================================================================

  function automatic bit same_setting(setting_t first, setting_t second);
    return first.slot_table == second.slot_table && first.rdlat == second.rdlat && first.wrlat == second.wrlat;
  endfunction

  // Frame f of channel 1 starts 6 cycles after frame f of channel 0. If both
  // are busy with different settings, the two channels can answer one
  // requestor in the same cycle.
  longint   agree_frame;
  longint   agree_partner;
  setting_t agree_own;
  setting_t agree_other;

  always @(posedge clk) begin
    for (int channel = 0; channel < 2; channel++)
      while (busy_frames[channel].size() > 0 && !pending_valid[channel]) begin
        agree_frame = busy_frames[channel].pop_front();
        agree_partner = channel == 0 ? agree_frame + CHANNEL_OFFSET : agree_frame - CHANNEL_OFFSET;
        agree_own = setting_of(channel, agree_frame);
        frame_setting[frame_key(channel, agree_frame)] = agree_own;
        if (frame_setting.exists(frame_key(1 - channel, agree_partner))) begin
          agree_other = frame_setting[frame_key(1 - channel, agree_partner)];
          settings_agree: assert (same_setting(agree_own, agree_other))
            else $error("BENCH FAIL cycle %0d: busy frames at %0d (channel %0d) and %0d (channel %0d) run slot table %06h rdlat %0d wrlat %0d and slot table %06h rdlat %0d wrlat %0d",
                        cycle, agree_frame, channel, agree_partner, 1 - channel, agree_own.slot_table,
                        agree_own.rdlat, agree_own.wrlat, agree_other.slot_table, agree_other.rdlat, agree_other.wrlat);
        end
      end
  end

  // ===========================================================================
  // Register model
  // ===========================================================================

  logic [31:0] model_slot_table;
  logic [31:0] model_timing;
  logic [31:0] model_refresh;
  bit          model_refused;
  logic [1:0]  model_inject;

  function automatic void model_reset();
    model_slot_table = SLOT_TABLE_RESET;
    model_timing = TIMING_RESET;
    model_refresh = REFRESH_RESET;
    model_refused = 1'b0;
    model_inject = 2'b00;
    update_late = '{0, 0};
  endfunction

  // ===========================================================================
  // Register port driver
  // ===========================================================================

  bit  csr_releasing = 1'b0;
  int  csr_release_wait = 0;
  int  reg_edges = 0;

  // Protocol of csr_ack on every reg_clk edge, once the reset has reached it
  always @(posedge reg_clk) begin
    if (reg_edges < 3) reg_edges++;
    else if (!reg_rst_n) begin
      if (csr_ack) fail(-1, -1, "csr_ack is high while reg_rst_n is low");
    end else if (csr_ack && !csr_req && !csr_releasing) begin
      fail(-1, -1, "csr_ack is high without an access");
    end else if (csr_releasing) begin
      csr_release_wait++;
      if (!csr_ack) csr_releasing = 1'b0;
      else if (csr_release_wait > 8) begin
        fail(-1, -1, "csr_ack stays high more than 8 reg_clk cycles after csr_req fell");
        csr_releasing = 1'b0;
      end
    end
  end

  task automatic csr_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] value, output longint start, output longint finish);
    int waited = 0;
    @(posedge reg_clk);
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    csr_req <= 1'b1;
    start = cycle;
    value = '0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < 9);
    finish = cycle;
    if (!csr_ack) begin
      fail(-1, -1, $sformatf("csr_ack does not rise within 8 reg_clk cycles (address %02h)", address));
      csr_req <= 1'b0;
      return;
    end
    value = csr_rdata;
    csr_req <= 1'b0;
    csr_releasing = 1'b1;
    csr_release_wait = 0;
    while (csr_releasing) @(posedge reg_clk);
  endtask

  task automatic csr_write_register(logic [7:0] address, logic [31:0] data);
    logic [31:0] value;
    longint      start;
    longint      finish;
    bit          accepted = 1'b0;
    bit          opens [2] = '{0, 0};
    case (address)
      REG_SLOT_TABLE: begin
        if (slot_table_valid(data)) begin
          model_slot_table = data;
          model_refused = 1'b0;
          accepted = 1'b1;
        end else begin
          model_refused = 1'b1;
        end
      end
      REG_TIMING: begin
        if (timing_valid(data)) begin
          model_timing = {18'd0, data[13:8], 2'd0, data[5:0]};
          accepted = 1'b1;
        end
      end
      default: ;
    endcase
    // A write while a value is pending replaces it and keeps the commit window
    if (accepted)
      for (int channel = 0; channel < 2; channel++) begin
        pending_setting[channel].slot_table = model_slot_table;
        pending_setting[channel].rdlat = timing_rdlat(model_timing);
        pending_setting[channel].wrlat = timing_wrlat(model_timing);
        if (!pending_valid[channel]) begin
          opens[channel] = 1'b1;
          pending_cycle[channel] = cycle;
          pending_sure[channel] = NEVER;
          commit_maybe[channel] = 1'b0;
        end
        pending_valid[channel] = 1'b1;
      end
    if (address == REG_REFRESH) begin
      model_refresh = {27'd0, data[4:0]};
      refresh_write(int'(data[4:0]));
    end
    csr_access(1'b1, address, data, value, start, finish);
    for (int channel = 0; channel < 2; channel++)
      if (opens[channel]) pending_sure[channel] = finish + 4;
    if (address == REG_REFRESH) refresh_acknowledged(finish);
    case (address)
      REG_INJECT:
        for (int channel = 0; channel < 2; channel++)
          if (data[channel]) begin
            inject_armed[channel] = 1'b1;
            inject_cycle[channel] = finish;
          end
      REG_CE_COUNT:     ce_count = '{0, 0};
      REG_UE_COUNT:     ue_count = '{0, 0};
      REG_PARITY_COUNT: parity_count = '{0, 0};
      default: ;
    endcase
  endtask

  task automatic csr_read_register(logic [7:0] address, output logic [31:0] value);
    longint start;
    longint finish;
    csr_access(1'b0, address, '0, value, start, finish);
  endtask

  // Reads a register and checks it against the model; counters may count a concurrent event
  task automatic csr_check(logic [7:0] address, logic [31:0] mask = '1);
    logic [31:0] value;
    logic [31:0] expected;
    longint      start;
    longint      finish;
    int          counts_before [2];
    logic [31:0] error_before [2];
    case (address)
      REG_CE_COUNT:     counts_before = ce_count;
      REG_UE_COUNT:     counts_before = ue_count;
      REG_PARITY_COUNT: counts_before = parity_count;
      default:          counts_before = '{0, 0};
    endcase
    error_before = last_error;
    csr_access(1'b0, address, '0, value, start, finish);
    case (address)
      REG_ID:           expected = ID_VALUE;
      REG_SLOT_TABLE:   expected = model_slot_table;
      REG_TIMING:       expected = model_timing;
      REG_REFRESH:      expected = model_refresh;
      REG_READ_LATENCY: expected = 32'(RESPONSE_BASE + committed[0].rdlat);
      REG_INJECT:       expected = {30'd0, inject_armed[1], inject_armed[0]};
      REG_LAST_ERROR0:  expected = last_error[0];
      REG_LAST_ERROR1:  expected = last_error[1];
      REG_STATUS: expected = {25'd0, model_refused, update_late[1], update_late[0],
                              pending_valid[0] || pending_valid[1], 3'b111};
      REG_CE_COUNT, REG_UE_COUNT, REG_PARITY_COUNT: begin
        int counts_after [2];
        counts_after = address == REG_CE_COUNT ? ce_count : address == REG_UE_COUNT ? ue_count : parity_count;
        for (int channel = 0; channel < 2; channel++) begin
          int seen = int'(value[16*channel +: 16]);
          if (seen < counts_before[channel] || seen > counts_after[channel])
            fail(channel, -1, $sformatf("register %02h reads %0d for channel %0d, expected %0d to %0d",
                                        address, seen, channel, counts_before[channel], counts_after[channel]));
        end
        return;
      end
      default:          expected = '0;
    endcase
    if (address == REG_LAST_ERROR0 && (value & mask) == (error_before[0] & mask)) return;
    if (address == REG_LAST_ERROR1 && (value & mask) == (error_before[1] & mask)) return;
    if ((value & mask) !== (expected & mask))
      fail(-1, -1, $sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drained();
    for (int requestor = 0; requestor < 8; requestor++)
      if (plans[requestor].size() > 0 || rq_req_valid[requestor]) return 1'b0;
    return outstanding_all() == 0;
  endfunction

  task automatic wait_drained(int limit = 3000);
    int waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!drained())
      fail(-1, -1, $sformatf("%0d requests still open %0d cycles after traffic ended", outstanding_all(), limit));
    wait_cycles(4);
  endtask

  // A commit is only seen through traffic, so reads of two requestors probe both channels
  task automatic wait_commit(int limit = 3000);
    int waited = 0;
    while ((pending_valid[0] || pending_valid[1]) && waited < limit) begin
      if (waited % 200 == 100)
        for (int channel = 0; channel < 2; channel++) begin
          single(0, 1'b0, address_of(0, channel, 0, 4000, 0));
          single(5, 1'b0, address_of(5, channel, 1, 4000, 1));
        end
      @(posedge clk);
      waited++;
    end
    if (pending_valid[0] || pending_valid[1])
      fail(-1, -1, "new setting not committed by both channels");
  endtask

  task automatic set_traffic(traffic_t kind);
    for (int requestor = 0; requestor < 8; requestor++) traffic[requestor] = kind;
  endtask

  task automatic start_up(int delay0, int delay1);
    init_delay = '{delay0, delay1};
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    wait_cycles(6);
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(period_ns * 0.45);
    rst_n = 1'b1;
    wait_cycles(SWEEP_CYCLES + 40);
  endtask

  function automatic logic [23:0] address_of(int requestor, int channel, int half, int row, int column);
    return make_address(channel, requestor + 8 * half, row, column);
  endfunction

  task automatic single(int requestor, bit write, logic [23:0] address, logic [255:0] data = '0);
    plan(requestor, write, address, data);
  endtask

  // ===========================================================================
  // Run helpers
  // ===========================================================================

  // Plans one request and waits until the port has taken it
  task automatic issue(int requestor, bit write, logic [23:0] address, logic [255:0] data, output int id);
    int taken_before = taken_count[requestor];
    int waited = 0;
    plan(requestor, write, address, data);
    while (taken_count[requestor] == taken_before && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    id = history_ids[requestor][address_channel(address)][write][$];
  endtask

  task automatic wait_bundle(int id, int limit = 2000);
    int waited = 0;
    while (!requests[id].served && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!requests[id].served) fail(requests[id].channel, -1, $sformatf("request to %06h never served", requests[id].address));
  endtask

  function automatic logic [31:0] slot_table_of(int order [8]);
    logic [31:0] value = '0;
    for (int slot = 0; slot < 8; slot++) value[3*slot +: 3] = 3'(order[slot]);
    return value;
  endfunction

  function automatic logic [31:0] timing_value(int rdlat, int wrlat);
    return {18'd0, 6'(wrlat), 2'd0, 6'(rdlat)};
  endfunction

  // ===========================================================================
  // workload: every bundle busy, both figures, one maintenance period
  // ===========================================================================

  task automatic run_workload();
    watchdog_cycles = 6500;
    start_up(12, 20);
    pool_rows = 4;
    set_traffic(TRAFFIC_WORKLOAD);
    figure_from = cycle + 700;
    traffic_stop = cycle + 4300;
    figure_to = traffic_stop;
    wait_cycles(4300);
    wait_drained();
    if (cache_hits[0] + cache_hits[1] == 0) fail(-1, -1, "workload made no cache hit");
    csr_check(REG_STATUS, 32'h7F);
    csr_check(REG_CE_COUNT);
    csr_check(REG_UE_COUNT);
    csr_check(REG_READ_LATENCY);
  endtask

  // ===========================================================================
  // ecc: single and double errors, cached code-word errors, tag parity
  // ===========================================================================

  task automatic run_ecc();
    logic [23:0] address [8][2][4];
    int          id;
    watchdog_cycles = 9000;
    start_up(8, 8);

    // Known data in four bursts of each requestor and channel, each in its own line
    for (int requestor = 0; requestor < 8; requestor++)
      for (int channel = 0; channel < 2; channel++)
        for (int index = 0; index < 4; index++) begin
          address[requestor][channel][index] = address_of(requestor, channel, index % 2, 100 + 8 * index, 9 * index);
          single(requestor, 1'b1, address[requestor][channel][index], random_burst());
        end
    wait_drained();

    // Single data errors in word 0 and in word 3, a double data error
    inject_error(0, address[0][0][0], 1'b0, 5);
    inject_error(1, address[1][1][0], 1'b0, 200);
    inject_error(2, address[2][0][0], 1'b0, 7);
    inject_error(2, address[2][0][0], 1'b0, 9);
    single(0, 1'b0, address[0][0][0]);
    single(1, 1'b0, address[1][1][0]);
    single(2, 1'b0, address[2][0][0]);
    wait_drained();

    // A check-byte error is fetched with its line and seen again by the next hit
    inject_error(3, address[3][0][1], 1'b1, 3);
    inject_error(4, address[4][1][1], 1'b1, 15);
    single(3, 1'b0, address[3][0][1]);
    single(4, 1'b0, address[4][1][1]);
    wait_drained();
    single(3, 1'b0, address[3][0][1]);
    single(4, 1'b0, address[4][1][1]);
    single(3, 1'b0, address[3][0][1] + 24'h2);
    wait_drained();

    // Double check-byte error, and a data beat that the PHY drops
    inject_error(5, address[5][0][2], 1'b1, 1);
    inject_error(5, address[5][0][2], 1'b1, 2);
    single(5, 1'b0, address[5][0][2]);
    drop_data_beat[1] = 6 + 1;
    single(6, 1'b0, address[6][1][2]);
    wait_drained();
    if (drop_data_beat[1] != 0) fail(1, -1, "the PHY model found no data beat to drop");

    // A code-word beat dropped on a miss that allocates: the fill is not
    // written, so the next read of the line misses again and decodes clean
    drop_code_beat = '{2 + 1, 5 + 1};
    drop_code_index = '{1, 0};
    single(2, 1'b0, address[2][0][3]);
    single(5, 1'b0, address[5][1][3]);
    wait_drained();
    if (drop_code_beat[0] != 0 || drop_code_beat[1] != 0) fail(-1, -1, "the PHY model found no code-word beat to drop");
    single(2, 1'b0, address[2][0][3]);
    single(5, 1'b0, address[5][1][3]);
    wait_drained();
    single(2, 1'b0, address[2][0][3]);
    single(5, 1'b0, address[5][1][3]);
    wait_drained();

    csr_check(REG_CE_COUNT);
    csr_check(REG_UE_COUNT);
    csr_check(REG_LAST_ERROR0);
    csr_check(REG_LAST_ERROR1);
    csr_write_register(REG_CE_COUNT, 32'h0);
    csr_write_register(REG_UE_COUNT, 32'h0);
    csr_check(REG_CE_COUNT);
    csr_check(REG_UE_COUNT);
    csr_check(REG_LAST_ERROR0);

    // Tag parity on channel 0, found by the next read of the line
    csr_write_register(REG_INJECT, 32'h1);
    csr_check(REG_INJECT);
    single(7, 1'b0, address_of(7, 0, 0, 400, 3));
    wait_drained();
    single(7, 1'b0, address_of(7, 0, 0, 400, 3));
    wait_drained();
    csr_check(REG_INJECT);
    csr_check(REG_PARITY_COUNT);

    // Tag parity on channel 1, found by a write to the same line
    csr_write_register(REG_INJECT, 32'h2);
    single(6, 1'b0, address_of(6, 1, 1, 408, 16));
    wait_drained();
    single(6, 1'b1, address_of(6, 1, 1, 408, 17), random_burst());
    wait_drained();
    single(6, 1'b0, address_of(6, 1, 1, 408, 16));
    wait_drained();
    csr_check(REG_PARITY_COUNT);
    if (parity_count[0] != 1 || parity_count[1] != 1)
      fail(-1, -1, $sformatf("err_parity pulses %0d and %0d, one on each channel expected", parity_count[0], parity_count[1]));
    csr_write_register(REG_PARITY_COUNT, 32'h0);
    csr_check(REG_PARITY_COUNT);

    // Address errors on both kinds and channels
    single(6, 1'b0, {16'd60000, 8'h10});
    single(6, 1'b1, {16'd57344, 8'h21}, random_burst());
    single(7, 1'b0, {16'd65535, 8'hFF});
    single(1, 1'b1, {16'd57345, 8'h00}, random_burst());
    wait_drained();
    single(6, 1'b0, {16'd57344, 8'h21});
    wait_drained();

    // Address-error writes in every slot of both channels
    for (int channel = 0; channel < 2; channel++)
      for (int requestor = 0; requestor < 8; requestor++)
        single(requestor, 1'b1, address_of(requestor, channel, requestor % 2, CODE_WORD_ROW + 1000 * requestor, 9 * requestor),
               random_burst());
    wait_drained();

    csr_check(REG_ID);
    csr_check(8'h1C);
    csr_check(8'h2C);
    csr_check(8'h38);
    csr_check(REG_CE_COUNT);
    csr_check(REG_UE_COUNT);
    csr_check(REG_STATUS, 32'h7F);
  endtask

  // ===========================================================================
  // cache: adjacent hits with errors, both ways pending, write to a pending line
  // ===========================================================================

  // A read miss of requestor reader with an armed tag error, then a write of
  // requestor writer to the same set in the next frame on that channel. A
  // write frame first makes the read frame come before the write frame.
  task automatic spoiled_tag_in_write_frame(int channel, int reader, int read_row, int read_column,
                                            int writer, int write_row, int write_column);
    logic [23:0] line = address_of(reader, channel, 0, read_row, read_column);
    single(writer, 1'b1, address_of(writer, channel, 1, write_row, write_column), random_burst());
    wait_drained();
    csr_write_register(REG_INJECT, 32'(1 << channel));
    single(reader, 1'b0, line);
    single(writer, 1'b1, address_of(writer, channel, 0, write_row, write_column), random_burst());
    wait_drained();
    single(reader, 1'b0, line);
    wait_drained();
    csr_check(REG_PARITY_COUNT);
  endtask

  task automatic run_cache();
    logic [23:0] line [8];
    logic [23:0] same_set [3];
    int          id;
    int          rows [3] = '{200, 201, 202};
    watchdog_cycles = 20000;
    start_up(10, 16);

    // Miss in slot p beside a hit in slot p + 1, fresh sets of channel 0.
    // The resident line is read twice first, so its hit points LRU at the
    // other way and the miss must leave it valid.
    for (int first = 0; first < 2; first++) begin
      logic [23:0] resident [8];
      logic [23:0] incoming [8];
      for (int p = first; p < 7; p += 2) begin
        resident[p] = address_of(p + 1, 0, 0, 24 + (5 ^ (p + 1)), 8 * p + 1);
        incoming[p] = address_of(p, 0, 0, 32 + (5 ^ p), 8 * p + 1);
      end
      for (int pass = 0; pass < 2; pass++) begin
        for (int p = first; p < 7; p += 2) single(p + 1, 1'b0, resident[p]);
        wait_drained();
      end
      for (int p = first; p < 7; p += 2) begin
        single(p, 1'b0, incoming[p]);
        single(p + 1, 1'b0, resident[p]);
      end
      wait_drained();
    end

    // Lines with different check bytes in adjacent slots, each burst with one bad bit
    for (int channel = 0; channel < 2; channel++) begin
      for (int requestor = 0; requestor < 8; requestor++) begin
        line[requestor] = address_of(requestor, channel, requestor % 2, 120 + requestor, 8 * (requestor % 8) + 2);
        single(requestor, 1'b1, line[requestor], random_burst());
      end
      wait_drained();
      for (int requestor = 0; requestor < 8; requestor++) single(requestor, 1'b0, line[requestor]);
      wait_drained();
      for (int requestor = 0; requestor < 8; requestor++) inject_error(requestor, line[requestor], 1'b0, 29 * requestor + 11);
      for (int requestor = 0; requestor < 8; requestor++) single(requestor, 1'b0, line[requestor]);
      wait_drained();

      // Write hits in every slot of one frame, each updating its own line
      for (int requestor = 0; requestor < 8; requestor++) single(requestor, 1'b1, line[requestor] + 24'h2, random_burst());
      wait_drained();
      for (int requestor = 0; requestor < 8; requestor++) begin
        single(requestor, 1'b0, line[requestor] + 24'h2);
        single(requestor, 1'b0, line[requestor]);
      end
      wait_drained();

      // Slots 0 and 4 alone share check-byte entry 0 in a write frame
      for (int requestor = 0; requestor < 8; requestor += 4) single(requestor, 1'b1, line[requestor] + 24'h4, random_burst());
      wait_drained();
      for (int requestor = 0; requestor < 8; requestor += 4) single(requestor, 1'b0, line[requestor] + 24'h4);
      wait_drained();
    end

    // Three lines of one set missed in one frame: the third finds both ways pending
    for (int index = 0; index < 3; index++) same_set[index] = address_of(index, 0, 0, rows[index], 40);
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < 3; index++) single(index, 1'b0, same_set[index]);
      wait_drained();
    end

    // Murphi case 1: a line with a bad tag parity written in slot 2, a line of the same set in slot 3
    csr_write_register(REG_INJECT, 32'h1);
    single(2, 1'b0, address_of(2, 0, 0, 640, 24));
    wait_drained();
    single(2, 1'b1, address_of(2, 0, 0, 640, 25), random_burst());
    single(3, 1'b1, address_of(3, 0, 0, 641, 24), random_burst());
    wait_drained();
    single(2, 1'b0, address_of(2, 0, 0, 640, 25));
    single(3, 1'b0, address_of(3, 0, 0, 641, 24));
    wait_drained();
    csr_check(REG_PARITY_COUNT);

    // At RDLAT 40 each slot writes the line that it read in the frame before,
    // whose fill lands 3 + 4s cycles before the write lookup
    csr_write_register(REG_TIMING, timing_value(40, 9));
    wait_commit();
    csr_check(REG_READ_LATENCY);
    for (int requestor = 0; requestor < 8; requestor++) begin
      logic [23:0] first = address_of(requestor, 1, 1, 320 + requestor, 8);
      logic [23:0] neighbour = first + 24'h2;
      issue(requestor, 1'b0, first, '0, id);
      wait_bundle(id);
      single(requestor, 1'b1, neighbour, random_burst());
      wait_drained();
      single(requestor, 1'b0, neighbour);
      single(requestor, 1'b0, first);
      wait_drained();
    end

    // Lines with bad tag parity that land during a write frame, after the
    // write lookup of slot 0 and of slot 3 in the set that slot writes, on
    // both channels. Slots 3 and 5 stay idle. The lookup port is read in no
    // other cycle of a write frame, so err_parity must wait for the next read
    // of the line.
    spoiled_tag_in_write_frame(0, 2, 702, 17, 0, 700, 16);
    spoiled_tag_in_write_frame(1, 2, 718, 33, 0, 716, 32);
    spoiled_tag_in_write_frame(0, 6, 721, 41, 3, 724, 40);
    spoiled_tag_in_write_frame(1, 6, 705, 25, 3, 708, 24);

    // Murphi case 2 without its cancel: line P in the LRU way is evicted by Q,
    // and the write to Q in the next frame finds Q's fill already written
    begin
      logic [23:0] line_p = address_of(0, 1, 0, 800, 8);
      logic [23:0] line_r = address_of(0, 1, 0, 808, 8);
      logic [23:0] line_q = address_of(0, 1, 0, 816, 8);
      logic [23:0] order [4] = '{line_p, line_r, line_p, line_r};
      foreach (order[index]) begin
        single(0, 1'b0, order[index]);
        wait_drained();
      end
      issue(0, 1'b0, line_q, '0, id);
      wait_bundle(id);
      single(0, 1'b1, line_q + 24'h2, random_burst());
      wait_drained();
      single(0, 1'b0, line_p);
      wait_drained();
      single(0, 1'b0, line_r);
      single(0, 1'b0, line_q);
      wait_drained();
    end

    csr_write_register(REG_TIMING, TIMING_RESET);
    wait_commit();
    csr_check(REG_READ_LATENCY);
    csr_check(REG_STATUS, 32'h7F);
  endtask

  // ===========================================================================
  // reset_core: rst_n alone in traffic, between edges with a transfer offered
  // ===========================================================================

  task automatic core_reset_in_traffic(int low_cycles, int delay0, int delay1);
    bit found = 1'b0;
    int port = -1;
    for (int attempt = 0; attempt < 400 && !found; attempt++) begin
      @(posedge clk);
      #(period_ns * 0.35);
      for (int requestor = 0; requestor < 8; requestor++)
        if (rq_req_valid[requestor] && rq_req_ready[requestor] && !found) begin
          found = 1'b1;
          port = requestor;
        end
    end
    if (!found) fail(-1, -1, "no cycle with a transfer offered to a ready port");

    // A register access open when the core reset starts is never acknowledged.
    // csr_req rises together with the reset and stays high, so it is never
    // low at an edge after the reset began.
    csr_write = 1'b0;
    csr_addr = REG_ID;
    csr_req = 1'b1;
    rst_n = 1'b0;
    init_delay = '{delay0, delay1};
    note($sformatf("rst_n falls between edges while rq%0d offers a transfer", port));
    wait_cycles(low_cycles);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (20) begin
      @(posedge reg_clk);
      if (csr_ack) fail(-1, -1, "csr_ack for an access lost in the core reset");
    end
    csr_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
  endtask

  task automatic run_reset_core();
    watchdog_cycles = 9000;
    start_up(20, 45);
    csr_write_register(REG_REFRESH, 20);
    csr_check(REG_REFRESH);
    random_gap_max = 2;
    set_traffic(TRAFFIC_RANDOM);
    wait_cycles(900);

    // First reset: both PHYs stay initialized and answer dfi_init_start
    phy_keeps_init = '{1, 1};
    init_answer = '{2, 5};
    core_reset_in_traffic(30, 30, 12);
    csr_check(REG_REFRESH);
    csr_check(REG_SLOT_TABLE);
    csr_check(REG_CE_COUNT);
    wait_cycles(1200);

    // Second reset: short, and channel 0's PHY, which stays initialized,
    // finishes after the sweep. Channel 1's PHY is reset with the core.
    phy_keeps_init = '{1, 0};
    init_answer = '{7, 3};
    core_reset_in_traffic(3, 150, 6);
    wait_cycles(1200);
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_STATUS, 32'h7F);
    csr_check(REG_TIMING);
  endtask

  // ===========================================================================
  // reset_reg, last part: register accesses around resets that fall and rise between
  // reg_clk edges. E0 is a reg_clk rising edge, E1 and E2 the next ones.
  // ===========================================================================

  // Drives one reset pin low from fall_ns to rise_ns after the present moment
  task automatic reset_pulse(bit core, real fall_ns, real rise_ns);
    fork
      begin
        #(fall_ns);
        if (core) rst_n = 1'b0;
        else reg_rst_n = 1'b0;
        #(rise_ns - fall_ns);
        if (core) rst_n = 1'b1;
        else reg_rst_n = 1'b1;
      end
    join_none
  endtask

  function automatic string pin_name(bit core);
    return core ? "rst_n" : "reg_rst_n";
  endfunction

  // Drives an access 0.2 ns after the present moment. The bench's other
  // drivers assign at the edge, which Verilator makes a blocking assignment
  // in a task of an initial block, so the design may sample it at that edge.
  task automatic raise_after_edge(bit write, logic [7:0] address, logic [31:0] data);
    #(0.2);
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    csr_req = 1'b1;
  endtask

  // Waits for csr_ack for at most edges reg_clk edges and ends the access
  task automatic finish_raised(int edges, string what, output bit acked, output logic [31:0] value);
    int waited = 0;
    value = '0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!csr_ack && waited < edges);
    acked = csr_ack;
    if (!acked) begin
      fail(-1, -1, $sformatf("csr_ack does not rise within %0d reg_clk edges (%s)", edges, what));
      csr_req <= 1'b0;
      repeat (3) @(posedge reg_clk);
      return;
    end
    value = csr_rdata;
    csr_req <= 1'b0;
    csr_releasing = 1'b1;
    csr_release_wait = 0;
    while (csr_releasing) @(posedge reg_clk);
    // Performed once: no second acknowledge follows
    repeat (12) begin
      @(posedge reg_clk);
      if (csr_ack) fail(-1, -1, $sformatf("csr_ack rises again with csr_req low (%s)", what));
    end
  endtask

  // An access raised 0.2 ns after E0 and held for 30 edges through a short
  // pulse: csr_ack must not rise, and REFRESH keeps its value
  task automatic open_access_lost(bit core, real fall_ns, real rise_ns);
    logic [31:0] refresh_before;
    refresh_before = model_refresh;
    @(posedge reg_clk);
    reset_pulse(core, fall_ns, rise_ns);
    raise_after_edge(1'b1, REG_REFRESH, 32'd11);
    note($sformatf("write of REFRESH open when %s is low from %.1f to %.1f ns after a reg_clk edge",
                   pin_name(core), fall_ns, rise_ns));
    repeat (30) begin
      @(posedge reg_clk);
      if (csr_ack) fail(-1, -1, $sformatf("csr_ack for an access open when a short %s pulse began", pin_name(core)));
    end
    csr_req <= 1'b0;
    repeat (3) @(posedge reg_clk);
    // rst_n returns REFRESH to its reset value in the model; reg_rst_n keeps it
    if (!core && model_refresh != refresh_before) fail(-1, -1, "bench: REFRESH model changed by reg_rst_n");
    csr_check(REG_REFRESH);
  endtask

  // A short pulse between E0 and E1, then a write raised 0.2 ns after E1
  task automatic access_after_short_reset(bit core, real fall_ns, real rise_ns, logic [31:0] value);
    bit          acked;
    logic [31:0] data;
    @(posedge reg_clk);
    reset_pulse(core, fall_ns, rise_ns);
    note($sformatf("write of REFRESH raised in the first reg_clk cycle after a %s pulse from %.1f to %.1f ns",
                   pin_name(core), fall_ns, rise_ns));
    @(posedge reg_clk);
    model_refresh = value;
    refresh_write(int'(value[4:0]));
    raise_after_edge(1'b1, REG_REFRESH, value);
    finish_raised(9, $sformatf("write raised after a short %s pulse", pin_name(core)), acked, data);
    if (acked) refresh_acknowledged(cycle);
    csr_check(REG_REFRESH);
  endtask

  // csr_req low at E1 inside a reset and raised 0.2 ns after it; the access
  // must be performed once after the last release and acknowledged
  task automatic access_raised_in_reset(bit core_first, real fall_ns, real rise_ns, bit overlap,
                                        real other_fall_ns, real other_rise_ns,
                                        bit write, logic [7:0] address, logic [31:0] data);
    bit          acked;
    logic [31:0] value;
    @(posedge reg_clk);
    reset_pulse(core_first, fall_ns, rise_ns);
    if (overlap) reset_pulse(!core_first, other_fall_ns, other_rise_ns);
    note($sformatf("%s of register %02h raised after the first reg_clk edge of a %s reset from %.1f to %.1f ns%s",
                   write ? "write" : "read", address, pin_name(core_first), fall_ns, rise_ns,
                   overlap ? $sformatf(", %s low from %.1f to %.1f ns", pin_name(!core_first),
                                       other_fall_ns, other_rise_ns) : ""));
    @(posedge reg_clk);
    raise_after_edge(write, address, data);
    // The register model follows the access once the resets have ended
    wait (rst_n && reg_rst_n);
    if (write && address == REG_REFRESH) begin
      model_refresh = data;
      refresh_write(int'(data[4:0]));
    end
    finish_raised(12, $sformatf("access raised in a reset, %s first", pin_name(core_first)), acked, value);
    if (!acked) return;
    if (write && address == REG_REFRESH) refresh_acknowledged(cycle);
    if (!write && address == REG_TIMING && value !== model_timing)
      fail(-1, -1, $sformatf("TIMING reads %08h after a reset, expected %08h", value, model_timing));
    if (write) csr_check(address);
  endtask

  task automatic reset_edge_cases();
    csr_check(REG_REFRESH);

    // 1. An access open when a short reset begins is lost
    open_access_lost(1'b1, 1.1, 4.6);
    csr_write_register(REG_REFRESH, 30);
    open_access_lost(1'b0, 2.7, 4.4);
    csr_write_register(REG_REFRESH, 30);

    // 2. An access raised in the first reg_clk cycle after a short reset ends
    access_after_short_reset(1'b1, 1.0, 5.6, 32'd24);
    access_after_short_reset(1'b0, 1.0, 5.6, 32'd23);

    // 3. An access raised at the first reg_clk edge of a reset
    access_raised_in_reset(1'b1, 1.5, 39.0, 1'b0, 0.0, 0.0, 1'b1, REG_REFRESH, 32'd21);
    access_raised_in_reset(1'b0, 8.9, 11.0, 1'b0, 0.0, 0.0, 1'b0, REG_TIMING, '0);
    access_raised_in_reset(1'b0, 8.9, 11.0, 1'b1, 10.5, 25.0, 1'b1, REG_REFRESH, 32'd19);
    access_raised_in_reset(1'b0, 8.9, 11.0, 1'b1, 10.5, 25.0, 1'b0, REG_TIMING, '0);

    repeat (4) @(posedge reg_clk);
    csr_check(REG_REFRESH);
    csr_check(REG_TIMING);
    csr_check(REG_ID);
  endtask

  // ===========================================================================
  // reset_reg: reg_rst_n alone in traffic, and a short rst_n pulse
  // ===========================================================================

  task automatic register_reset(real delay_ns, int cycles_low);
    @(posedge reg_clk);
    #(delay_ns);
    reg_rst_n = 1'b0;
    csr_req <= 1'b0;
    csr_releasing = 1'b0;
    repeat (cycles_low) @(posedge reg_clk);
    #(reg_period_ns * 0.4);
    reg_rst_n = 1'b1;
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] again;
    watchdog_cycles = 12000;
    start_up(8, 8);
    random_gap_max = 2;
    set_traffic(TRAFFIC_RANDOM);
    wait_cycles(300);

    // Three accesses, then reg_rst_n alone while the port is idle
    csr_write_register(REG_REFRESH, 28);
    csr_check(REG_REFRESH);
    csr_check(REG_ID);
    register_reset(3.0, 3);

    // An access in the first reg_clk cycle after release, performed once
    csr_write_register(REG_REFRESH, 26);
    csr_check(REG_REFRESH);
    csr_check(REG_SLOT_TABLE);

    // Even count, then reg_rst_n in the middle of a write
    @(posedge reg_clk);
    csr_write <= 1'b1;
    csr_addr <= REG_REFRESH;
    csr_wdata <= 32'd17;
    csr_req <= 1'b1;
    refresh_write(17);
    register_reset(2.0, 2);
    csr_read_register(REG_REFRESH, value);
    if (value != 32'd26 && value != 32'd17) fail(-1, -1, $sformatf("REFRESH reads %0d after a cut write, expected 26 or 17", value));
    model_refresh = value;
    refresh_settled(int'(value));
    wait_cycles(400);
    csr_read_register(REG_REFRESH, again);
    if (again != value) fail(-1, -1, $sformatf("REFRESH changes from %0d to %0d with no access", value, again));
    csr_check(REG_CE_COUNT);
    csr_check(REG_STATUS, 32'h7F);

    // Odd count, then a four-cycle rst_n pulse just after a reg_clk edge
    csr_write_register(REG_REFRESH, 13);
    @(posedge reg_clk);
    #(0.5);
    rst_n = 1'b0;
    wait_cycles(4);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    repeat (40) @(posedge reg_clk);
    csr_check(REG_REFRESH);
    csr_check(REG_TIMING);
    wait_cycles(800);
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_REFRESH);
    csr_check(REG_STATUS, 32'h7F);

    // Accesses around resets that fall and rise between reg_clk edges
    reset_edge_cases();
  endtask

  // ===========================================================================
  // reconfig: slot table and latencies rewritten in traffic
  // ===========================================================================

  // Clock edges up to a moment; reg_clk and clk edges never coincide
  function automatic longint clock_edges_by(realtime moment);
    return longint'($floor((moment - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  function automatic int frame_offset(longint when);
    return int'(((when - grid[0]) % FRAME_CYCLES + FRAME_CYCLES) % FRAME_CYCLES);
  endfunction

  // One register write whose access starts in cycle offset of a frame of
  // channel 0 that was idle on both channels. A read and a write of every
  // requestor on both channels reach the queues during that frame, so the
  // frame after it is busy unless the commit makes it idle.
  task automatic split_commit_step(int offset, logic [7:0] address, logic [31:0] value, int row);
    int edges = 0;
    wait_drained();
    while (edges == 0) begin
      @(posedge reg_clk);
      for (int ahead = 1; ahead <= 12 && edges == 0; ahead++) begin
        longint start = cycle + clock_edges_by($realtime + ahead * reg_period_ns) - clock_edges_by($realtime);
        longint frame = start - offset;
        if (frame_offset(start) == offset && cycle >= frame - 3 && cycle <= frame + 60) edges = ahead;
      end
    end

    for (int requestor = 0; requestor < 8; requestor++)
      for (int channel = 0; channel < 2; channel++) begin
        logic [23:0] target = address_of(requestor, channel, requestor % 2, row, requestor + 8 * channel);
        single(requestor, 1'b0, target);
        single(requestor, 1'b1, target ^ 24'h2, random_burst());
      end
    repeat (edges - 1) @(posedge reg_clk);
    note($sformatf("split commit: register %02h written from frame cycle %0d", address, offset));
    csr_write_register(address, value);
    wait_commit();
  endtask

  task automatic run_reconfig();
    int reverse [8] = '{7, 6, 5, 4, 3, 2, 1, 0};
    int rotate [8] = '{3, 4, 5, 6, 7, 0, 1, 2};
    int swapped [8] = '{6, 7, 4, 5, 2, 3, 0, 1};
    int same_parity [2][8] = '{'{0, 2, 1, 3, 4, 5, 6, 7}, '{1, 3, 0, 2, 5, 7, 4, 6}};
    watchdog_cycles = 120000;
    start_up(8, 8);
    set_traffic(TRAFFIC_WORKLOAD);
    wait_cycles(600);

    csr_write_register(REG_SLOT_TABLE, slot_table_of(reverse));
    csr_check(REG_STATUS, 32'h08);
    wait_commit();
    wait_cycles(300);
    csr_check(REG_SLOT_TABLE);
    csr_check(REG_STATUS, 32'h4F);

    // A table that is not a permutation is refused
    csr_write_register(REG_SLOT_TABLE, 32'h0000_0249);
    csr_check(REG_SLOT_TABLE);
    csr_check(REG_STATUS, 32'h4F);

    // Each requestor value missing in turn, replaced by a value one or two
    // above it. The replacement two above has the same parity, so that table
    // still alternates parity and only the permutation check refuses it.
    for (int missing = 0; missing < 8; missing++)
      for (int step = 1; step <= 2; step++) begin
        int order [8] = '{7, 6, 5, 4, 3, 2, 1, 0};
        order[7 - missing] = (missing + step) % 8;
        csr_write_register(REG_SLOT_TABLE, slot_table_of(order));
        csr_check(REG_SLOT_TABLE);
        csr_check(REG_STATUS, 32'h4F);
      end

    // Permutations with one parity in two adjacent slots are refused
    for (int index = 0; index < 2; index++) begin
      csr_write_register(REG_SLOT_TABLE, slot_table_of(same_parity[index]));
      csr_check(REG_SLOT_TABLE);
      csr_check(REG_STATUS, 32'h4F);
    end
    csr_write_register(REG_SLOT_TABLE, slot_table_of(swapped));
    csr_check(REG_STATUS, 32'h40);
    wait_commit();
    csr_check(REG_SLOT_TABLE);
    csr_check(REG_STATUS, 32'h4F);

    csr_write_register(REG_TIMING, timing_value(36, 12));
    csr_check(REG_STATUS, 32'h08);
    wait_commit();
    wait_cycles(400);
    csr_check(REG_READ_LATENCY);
    csr_check(REG_TIMING);

    // Fields out of range are ignored
    csr_write_register(REG_TIMING, timing_value(41, 9));
    csr_write_register(REG_TIMING, timing_value(20, 25));
    csr_check(REG_TIMING);
    csr_check(REG_STATUS, 32'h0F);

    csr_write_register(REG_TIMING, timing_value(14, 4));
    wait_commit();
    wait_cycles(400);
    csr_check(REG_READ_LATENCY);

    csr_write_register(REG_SLOT_TABLE, slot_table_of(rotate));
    wait_commit();
    csr_check(REG_STATUS, 32'h4F);
    wait_cycles(400);

    // Every write latency, each with another read latency, in random traffic
    set_traffic(TRAFFIC_RANDOM);
    for (int wrlat = 2; wrlat <= 24; wrlat++) begin
      csr_write_register(REG_TIMING, timing_value(12 + (11 * wrlat) % 29, wrlat));
      wait_commit();
      wait_cycles(250);
      csr_check(REG_READ_LATENCY);
    end
    csr_write_register(REG_TIMING, TIMING_RESET);
    wait_commit();
    wait_cycles(300);
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_READ_LATENCY);
    csr_check(REG_SLOT_TABLE);

    // Split commit: the access starts in every cycle from 20 before to 8
    // after channel 0's round cycle 84, so the write reaches the core before
    // the round opens, between the two channels' commit points (90 and 96 in
    // channel 0's frame) and after both. The settings_agree assertion checks
    // every pair of busy frames.
    set_traffic(TRAFFIC_OFF);
    traffic_stop = -1;
    for (int offset = 64; offset <= 92; offset++) begin
      split_commit_step(offset, REG_SLOT_TABLE, slot_table_of(offset % 2 ? reverse : swapped), 3000 + offset);
      split_commit_step(offset, REG_TIMING, offset % 2 ? timing_value(30, 11) : timing_value(20, 7), 3100 + offset);
    end
    csr_write_register(REG_TIMING, TIMING_RESET);
    wait_commit();
    wait_drained();
    csr_check(REG_READ_LATENCY);
    csr_check(REG_SLOT_TABLE);
    csr_check(REG_STATUS, 32'h4F);
  endtask

  // ===========================================================================
  // queues: full queues, every write-data buffer slot, same-address order
  // ===========================================================================

  int deepest = 0;

  always @(posedge clk)
    for (int requestor = 0; requestor < 8; requestor++)
      for (int channel = 0; channel < 2; channel++)
        for (int kind = 0; kind < 2; kind++)
          if (unserved_count(requestor, channel, 1'(kind)) > deepest) deepest = unserved_count(requestor, channel, 1'(kind));

  task automatic run_queues();
    logic [23:0]  same;
    logic [255:0] data;
    watchdog_cycles = 14000;
    start_up(8, 8);

    // Ten reads to one channel of one requestor fill its read queue
    deepest = 0;
    for (int index = 0; index < 10; index++) single(3, 1'b0, address_of(3, 0, index % 2, 40, index));
    wait_drained();
    note($sformatf("deepest read queue seen %0d requests", deepest));
    if (deepest < 3) fail(0, -1, $sformatf("only %0d reads waited at once, the queue holds at least 2 and the port 1", deepest));

    // Ten writes to each channel of every requestor go through all 64 buffer bursts
    deepest = 0;
    for (int requestor = 0; requestor < 8; requestor++)
      for (int index = 0; index < 20; index++)
        single(requestor, 1'b1, address_of(requestor, index % 2, (index / 2) % 2, 50, index), random_burst());
    wait_drained();
    note($sformatf("deepest write queue seen %0d requests", deepest));
    for (int requestor = 0; requestor < 8; requestor++)
      for (int index = 0; index < 20; index++)
        single(requestor, 1'b0, address_of(requestor, index % 2, (index / 2) % 2, 50, index));
    wait_drained();

    // One address on one port: write then read, read then write, in a row
    for (int requestor = 0; requestor < 8; requestor++) begin
      same = address_of(requestor, requestor % 2, 0, 60, 5);
      single(requestor, 1'b1, same, random_burst());
      single(requestor, 1'b0, same);
      single(requestor, 1'b1, same, random_burst());
      single(requestor, 1'b0, same);
      single(requestor, 1'b0, same ^ 24'h2);
      single(requestor, 1'b1, same ^ 24'h2, random_burst());
      single(requestor, 1'b0, same ^ 24'h2);
    end
    wait_drained();

    // Mixed load with conflicts on a small pool
    pool_rows = 1;
    random_gap_max = 0;
    set_traffic(TRAFFIC_RANDOM);
    wait_cycles(2500);
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_STATUS, 32'h7F);
  endtask

  // ===========================================================================
  // maintenance: refresh under load, interval changes, PHY updates and overrun
  // ===========================================================================

  task automatic wait_update(int channel, int count, int limit = 5000);
    int waited = 0;
    while (phyupd_served[channel] < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (phyupd_served[channel] < count) fail(channel, -1, "PHY update not served");
  endtask

  task automatic run_maintenance();
    watchdog_cycles = 16000;
    start_up(8, 8);
    csr_write_register(REG_REFRESH, 3);
    csr_check(REG_REFRESH);
    set_traffic(TRAFFIC_WORKLOAD);

    // Updates under full load, served in the next maintenance window
    phyupd_type[0] = 2'd1;
    phyupd_length[0] = 120;
    phyupd_raise[0] = cycle + 60;
    wait_update(0, 1);
    phyupd_type[1] = 2'd2;
    phyupd_length[1] = 250;
    phyupd_raise[1] = cycle + 10;
    wait_update(1, 1);
    csr_write_register(REG_REFRESH, 5);
    csr_check(REG_STATUS, 32'h7F);

    // An update that outlasts the window holds both channels
    phyupd_length[0] = 330;
    phyupd_raise[0] = cycle + 20;
    wait_update(0, 2);
    wait_cycles(200);
    csr_check(REG_STATUS, 32'h7F);

    // A commit pending when maintenance is due: maintenance comes first and takes the value
    begin
      longint start = maintenance_start[0];
      while (maintenance_start[0] == start) @(posedge clk);
      start = maintenance_start[0];
      while (cycle < start + MAINTENANCE_CYCLES + 5 * FRAME_CYCLES - 4 - 90) @(posedge clk);
      csr_write_register(REG_TIMING, timing_value(24, 10));
      note($sformatf("TIMING acknowledged by %0d, maintenance decision at %0d", pending_sure[0] - 4,
                     start + MAINTENANCE_CYCLES + 5 * FRAME_CYCLES - 4));
      wait_commit();
    end
    wait_cycles(1500);
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_REFRESH);
    if (phyupd_acks[0] != 2 || phyupd_acks[1] != 1)
      fail(-1, -1, $sformatf("PHY update acknowledges %0d and %0d, expected 2 and 1", phyupd_acks[0], phyupd_acks[1]));
  endtask

  // ===========================================================================
  // hot: device above 85 C at REFRESH.interval 13, then 10 with an update hold
  // ===========================================================================

  task automatic wait_maintenance(int limit);
    longint start = maintenance_start[0];
    int     waited = 0;
    while (maintenance_start[0] == start && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (maintenance_start[0] == start) fail(0, -1, $sformatf("no maintenance period within %0d cycles", limit));
  endtask

  task automatic run_hot();
    watchdog_cycles = 9500;
    start_up(8, 8);
    if (device_hot_from != 0) fail(-1, -1, "test=hot runs with +hot");
    csr_write_register(REG_REFRESH, 13);
    csr_check(REG_REFRESH);

    // Every bundle busy up to the first refresh, then random kinds and gaps
    pool_rows = 2;
    set_traffic(TRAFFIC_WORKLOAD);
    wait_maintenance(1700);
    set_traffic(TRAFFIC_RANDOM);
    wait_maintenance(1700);

    // Reads alone, then writes alone, so that frames of one kind follow each other
    set_traffic(TRAFFIC_READS);
    wait_cycles(800);
    set_traffic(TRAFFIC_WRITES);
    wait_maintenance(1000);

    // Interval 10, and an update raised in traffic. Acknowledged in cycle 86
    // of the next period, it falls 587 cycles later, which holds both channels
    // for 300 cycles, the most a PHY may take. The REF after it comes 1,644
    // cycles after the last.
    set_traffic(TRAFFIC_RANDOM);
    csr_write_register(REG_REFRESH, 10);
    phyupd_length[0] = 587;
    phyupd_raise[0] = maintenance_start[0] + MAINTENANCE_CYCLES + 100;
    wait_maintenance(1400);
    wait_update(0, 1);
    wait_maintenance(1700);
    traffic_stop = cycle;
    wait_drained();
    if (hold_longest != 300) fail(-1, -1, $sformatf("update hold of %0d cycles, 300 planned", hold_longest));
    csr_check(REG_REFRESH);
    csr_check(REG_STATUS, 32'h7F);
  endtask

  // ===========================================================================
  // hot_change: REFRESH.interval lowered from 30 to 13 within an interval
  // ===========================================================================

  task automatic run_hot_change();
    watchdog_cycles = 9000;
    start_up(8, 8);
    pool_rows = 2;
    set_traffic(TRAFFIC_RANDOM);

    // Written past a count of 13: maintenance starts with the next frame choice
    while (refresh_frames[0] < 15) @(posedge clk);
    csr_write_register(REG_REFRESH, 13);
    wait_maintenance(400);
    if (interval_frames[0] <= 13)
      fail(0, -1, $sformatf("maintenance after %0d frames, the write was meant to land past 13", interval_frames[0]));

    // A whole interval at 30, so that the next period starts with 30 in use
    csr_write_register(REG_REFRESH, 30);
    wait_maintenance(3500);

    // Written at a count of 5 as the device turns hot: 13 frames, and the
    // REF within tREFI above 85 C of the last one
    while (refresh_frames[0] < 5) @(posedge clk);
    device_hot_from = cycle;
    csr_write_register(REG_REFRESH, 13);
    wait_maintenance(1500);
    if (interval_frames[0] != 13) fail(0, -1, $sformatf("maintenance after %0d frames, 13 expected", interval_frames[0]));
    wait_cycles(300);
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_REFRESH);
  endtask

  // ===========================================================================
  // random: mixed traffic, address errors, injected errors, a new slot table
  // ===========================================================================

  task automatic run_random();
    int order [8] = '{0, 1, 2, 3, 4, 5, 6, 7};
    watchdog_cycles = 9000;
    start_up(4 + int'($urandom_range(40)), 4 + int'($urandom_range(40)));
    pool_rows = 2;
    random_gap_max = 4;
    address_error_rate = 40;
    set_traffic(TRAFFIC_RANDOM);
    for (int step = 0; step < 8; step++) begin
      int requestor = int'($urandom_range(7));
      wait_cycles(400 + int'($urandom_range(200)));
      inject_error(requestor, pool_address(requestor, int'($urandom_range(1))), 1'($urandom_range(1)),
                   int'($urandom_range(31)));
      case (step)
        2: begin
          int evens [4] = '{0, 2, 4, 6};
          int odds [4] = '{1, 3, 5, 7};
          int even_slot = int'($urandom_range(1));
          int broken [8];
          evens.shuffle();
          odds.shuffle();
          for (int slot = 0; slot < 8; slot++)
            order[slot] = slot % 2 == even_slot ? evens[slot / 2] : odds[slot / 2];

          // Slots 1 and 2 swapped put one parity side by side, which is refused
          broken = order;
          broken[1] = order[2];
          broken[2] = order[1];
          csr_write_register(REG_SLOT_TABLE, slot_table_of(broken));
          csr_check(REG_SLOT_TABLE);
          csr_check(REG_STATUS, 32'h40);
          csr_write_register(REG_SLOT_TABLE, slot_table_of(order));
        end
        5: csr_check(REG_LAST_ERROR0, 32'h8000_0000);
        default: csr_check(REG_CE_COUNT);
      endcase
    end
    traffic_stop = cycle;
    wait_drained();
    csr_check(REG_CE_COUNT);
    csr_check(REG_UE_COUNT);
    csr_check(REG_SLOT_TABLE);
  endtask

  // ===========================================================================
  // saturation: CE_COUNT of both channels counted up to 65,535 and held there
  // ===========================================================================

  logic [23:0] saturation_address [8][2];

  task automatic saturation_reads(int rounds);
    int planned [8] = '{default: 0};
    bit done = 1'b0;
    while (!done) begin
      done = 1'b1;
      for (int requestor = 0; requestor < 8; requestor++) begin
        if (planned[requestor] < rounds && plans[requestor].size() < 4) begin
          for (int channel = 0; channel < 2; channel++) single(requestor, 1'b0, saturation_address[requestor][channel]);
          planned[requestor]++;
        end
        if (planned[requestor] < rounds) done = 1'b0;
      end
      @(posedge clk);
    end
  endtask

  task automatic run_saturation();
    watchdog_cycles = 1000000;
    start_up(8, 8);

    // One burst per requestor and channel with a single-bit error, in data
    // for even requestors and in the check bytes of the line for odd ones
    for (int requestor = 0; requestor < 8; requestor++)
      for (int channel = 0; channel < 2; channel++) begin
        saturation_address[requestor][channel] = address_of(requestor, channel, requestor % 2, 500 + 8 * requestor,
                                                            7 * requestor + 3);
        inject_error(requestor, saturation_address[requestor][channel], 1'(requestor % 2),
                     requestor % 2 ? 4 * requestor + channel : 31 * requestor + 17 * channel + 4);
      end

    // Every read is corrected, eight in each read frame of each channel
    saturation_reads(8190);
    wait_drained();
    csr_check(REG_CE_COUNT);
    if (ce_count[0] != 65520 || ce_count[1] != 65520)
      fail(-1, -1, $sformatf("%0d and %0d corrected reads before saturation, 65520 expected", ce_count[0], ce_count[1]));
    csr_check(REG_UE_COUNT);

    // 120 more on each channel: the count stops at 65,535
    saturation_reads(15);
    csr_check(REG_CE_COUNT);
    wait_drained();
    csr_check(REG_CE_COUNT);
    csr_check(REG_LAST_ERROR0);
    csr_check(REG_LAST_ERROR1);

    // Cleared from saturation, the count starts again
    csr_write_register(REG_CE_COUNT, 32'h0);
    csr_check(REG_CE_COUNT);
    saturation_reads(1);
    wait_drained();
    csr_check(REG_CE_COUNT);
    csr_check(REG_UE_COUNT);
    csr_check(REG_STATUS, 32'h7F);
  endtask

  // ===========================================================================
  // Watchdog and verdict
  // ===========================================================================

  longint watchdog_cycles = 30000;

  initial begin
    wait (cycle > 0);
    while (cycle < watchdog_cycles) @(posedge clk);
    $display("BENCH FAIL cycle %0d: watchdog, the run did not finish", cycle);
    $finish;
  end

  // The verdict is printed between edges, after every checker of the last cycle
  task automatic finish_run();
    int rate;
    @(negedge clk);
    if (figure_from >= 0) begin
      int frames = figure_frames[0] + figure_frames[1];
      rate = frames > 0 ? (1000 * (figure_bytes[0] + figure_bytes[1])) / (48 * frames) : 0;
      $display("FIGURE bytes_per_kcycle %0d", rate);
      note($sformatf("%0d and %0d frames measured, %0d and %0d bytes", figure_frames[0], figure_frames[1],
                     figure_bytes[0], figure_bytes[1]));
    end
    if (read_return_worst >= 0) $display("FIGURE read_return_cycles %0d", read_return_worst);
    note($sformatf("%0d requests, %0d bundles, %0d frames (%0d with a certain type, %0d with a commit pending), %0d takes (%0d with a certain head); cache %0d/%0d hits, %0d/%0d misses",
                   next_request, bundles_checked, frames_checked, type_decisions, commit_frames, take_checks, certain_heads,
                   cache_hits[0], cache_hits[1], cache_misses[0], cache_misses[1]));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  initial begin
    string name;
    int    seed;
    name = "";
    seed = 1;
    model_reset();
    cache_reset();
    for (int requestor = 0; requestor < 8; requestor++) traffic[requestor] = TRAFFIC_OFF;
    for (int channel = 0; channel < 2; channel++) begin
      committed[channel] = reset_setting();
      previous[channel] = reset_setting();
      phyupd_raise[channel] = -1;
      phyupd_length[channel] = 50;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", name)) name = "workload";
    note($sformatf("run %s, seed %0d, clk %.3f ns", name, seed, period_ns));
    case (name)
      "workload":    run_workload();
      "ecc":         run_ecc();
      "cache":       run_cache();
      "reset_core":  run_reset_core();
      "reset_reg":   run_reset_reg();
      "reconfig":    run_reconfig();
      "queues":      run_queues();
      "maintenance": run_maintenance();
      "hot":         run_hot();
      "hot_change":  run_hot_change();
      "random":      run_random();
      "saturation":  run_saturation();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
