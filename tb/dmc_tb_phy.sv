// =============================================================================
// dmc_tb_phy.sv : DFI PHY model with init, read return and updates
// =============================================================================

module dmc_tb_phy #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dfi_cs,
  input  logic         dfi_rddata_en,
  output logic [127:0] dfi_rddata,
  output logic         dfi_rddata_valid,
  input  logic         dfi_init_start,
  output logic         dfi_init_complete,
  output logic         dfi_phyupd_req,
  output logic [1:0]   dfi_phyupd_type,
  input  logic         dfi_phyupd_ack,
  input  logic         dfi_wck_en,
  input  logic         dfi_reset_n
);

  import dmc_reference_model::*;
  import dmc_tb_pkg::*;

  // ===========================================================================
  // State
  // ===========================================================================

  int           init_count;
  int           answer_count;
  bit           complete_low_seen;
  longint       init_done_cycle;
  bit           init_reported;
  bit           start_reported;
  int           reset_low_cycles;

  bit           pipe_valid [8];
  bit           pipe_drop [8];
  logic [127:0] pipe_data [8];

  bit           update_active;
  longint       update_raised;
  longint       update_acked;
  bit           ack_previous;
  bit           req_previous;

  initial begin
    dfi_rddata = '0;
    dfi_rddata_valid = 1'b0;
    dfi_init_complete = 1'b0;
    dfi_phyupd_req = 1'b0;
    dfi_phyupd_type = 2'd0;
    init_count = 0;
    answer_count = 0;
    complete_low_seen = 1'b0;
    init_done_cycle = -1;
    init_reported = 1'b0;
    start_reported = 1'b0;
    reset_low_cycles = 0;
    update_active = 1'b0;
    update_raised = 0;
    update_acked = -1;
    ack_previous = 1'b0;
    req_previous = 1'b0;
    for (int i = 0; i < 8; i++) begin
      pipe_valid[i] = 1'b0;
      pipe_drop[i] = 1'b0;
    end
  end

  // ===========================================================================
  // Init handshake
  // ===========================================================================

  task automatic step_init();
    if (!rst_n) reset_low_cycles++;
    else reset_low_cycles = 0;
    if (reset_low_cycles >= 3 && dfi_reset_n)
      fail(CHANNEL, -1, "dfi_reset_n is high while rst_n is low");

    // The device is reset with dfi_reset_n. A PHY that is not reset with
    // the core keeps dfi_init_complete high until it is asked again.
    if (!dfi_reset_n) begin
      if (!phy_keeps_init[CHANNEL]) dfi_init_complete <= 1'b0;
      init_count = 0;
      answer_count = 0;
      complete_low_seen = 1'b0;
      init_done_cycle = -1;
      init_complete_cycle[CHANNEL] = -1;
      init_reported = 1'b0;
      start_reported = 1'b0;
      return;
    end
    if (dfi_cs && !dfi_init_complete && !in_reset) fail(CHANNEL, -1, "command before dfi_init_complete");
    if (!dfi_init_complete) complete_low_seen = 1'b1;

    // DFI 5.1: an initialized PHY answers dfi_init_start within tinit_start
    if (dfi_init_start && dfi_init_complete && !complete_low_seen) begin
      answer_count++;
      if (answer_count >= init_answer[CHANNEL]) dfi_init_complete <= 1'b0;
    end else if (dfi_init_start && !dfi_init_complete) begin
      init_count++;
      if (init_count >= init_delay[CHANNEL]) dfi_init_complete <= 1'b1;
    end
    if (dfi_init_complete && complete_low_seen && init_done_cycle < 0) begin
      init_done_cycle = cycle;
      init_complete_cycle[CHANNEL] = cycle;
      device_initialized[CHANNEL] = 1'b1;
    end
    if (dfi_init_complete && !complete_low_seen && !dfi_init_start && !in_reset && !start_reported &&
        reset_release_cycle >= 0 && cycle > reset_release_cycle + 16) begin
      fail(CHANNEL, -1, "no dfi_init_start in 16 cycles after the core reset, so the device is not initialized again");
      start_reported = 1'b1;
    end
    if (init_done_cycle >= 0 && dfi_init_start && cycle > init_done_cycle + 8 && !init_reported) begin
      fail(CHANNEL, -1, "dfi_init_start stays high after dfi_init_complete");
      init_reported = 1'b1;
    end
  endtask

  // ===========================================================================
  // Read data, returned tphy_rdlat after dfi_rddata_en
  // ===========================================================================

  task automatic step_read();
    int slot = int'((cycle + 4) % 8);
    if (dfi_rddata_en) begin
      if (read_beats[CHANNEL].size() == 0) begin
        fail(CHANNEL, -1, "dfi_rddata_en without a read command");
      end else begin
        read_beat_t beat = read_beats[CHANNEL].pop_front();
        int rdlat = int'(cycle - beat.command_cycle) + 4 - beat.beat;
        if (!settle_rdlat(CHANNEL, beat.frame, rdlat))
          fail(CHANNEL, -1, $sformatf("dfi_rddata_en for beat %0d of the RD at %0d gives RDLAT %0d, expected %0d",
                                      beat.beat, beat.command_cycle, rdlat, setting_of(CHANNEL, beat.frame).rdlat));
        pipe_valid[slot] = 1'b1;
        pipe_data[slot] = beat.data;
        pipe_drop[slot] = 1'b0;
        if (!beat.code_word && beat.request_id >= 0) begin
          requests[beat.request_id].last_read_beat = cycle + 4;
          if (drop_data_beat[CHANNEL] == requests[beat.request_id].requestor + 1 && beat.beat == 1) begin
            pipe_drop[slot] = 1'b1;
            requests[beat.request_id].beat_dropped = 1'b1;
            drop_data_beat[CHANNEL] = 0;
          end
        end

        // A missing code-word beat spoils the read and the fill of its line
        if (beat.code_word && beat.request_id >= 0 && beat.beat == drop_code_index[CHANNEL] &&
            drop_code_beat[CHANNEL] == requests[beat.request_id].requestor + 1) begin
          pipe_drop[slot] = 1'b1;
          requests[beat.request_id].beat_dropped = 1'b1;
          line_fill_spoiled[beat.line] = 1'b1;
          drop_code_beat[CHANNEL] = 0;
        end
      end
    end
    if (read_beats[CHANNEL].size() > 0) begin
      read_beat_t front = read_beats[CHANNEL][0];
      if (cycle > front.command_cycle + front.beat + 44) begin
        fail(CHANNEL, -1, $sformatf("no dfi_rddata_en for beat %0d of the RD at %0d", front.beat, front.command_cycle));
        void'(read_beats[CHANNEL].pop_front());
      end
    end

    // Drive what the controller samples at the next edge
    slot = int'((cycle + 1) % 8);
    if (pipe_valid[slot]) begin
      dfi_rddata <= pipe_data[slot];
      dfi_rddata_valid <= !pipe_drop[slot];
      pipe_valid[slot] = 1'b0;
    end else begin
      dfi_rddata <= {4{32'hDEAD_BEEF ^ 32'(cycle)}};
      dfi_rddata_valid <= 1'b0;
    end
  endtask

  // ===========================================================================
  // PHY update handshake
  // ===========================================================================

  function automatic bit in_update_window(longint when);
    longint start = maintenance_start[CHANNEL];
    return start >= 0 && when >= start + UPDATE_FIRST &&
           (hold_active || when <= start + UPDATE_LAST + hold_extension[CHANNEL]);
  endfunction

  task automatic step_update();
    if (!dfi_reset_n || in_reset) begin
      dfi_phyupd_req <= 1'b0;
      update_active = 1'b0;
      ack_previous = 1'b0;
      req_previous = 1'b0;
      return;
    end

    // Controller side
    if (dfi_phyupd_ack && !ack_previous) begin
      if (!req_previous)
        fail(CHANNEL, -1, "dfi_phyupd_ack rises without dfi_phyupd_req");
      else if (!in_update_window(cycle - 1))
        fail(CHANNEL, -1, $sformatf("dfi_phyupd_ack outside the maintenance window (period at %0d)",
                                    maintenance_start[CHANNEL]));
      phyupd_acks[CHANNEL]++;
      update_acked = cycle;
    end
    if (req_previous && !ack_previous && !dfi_phyupd_ack && in_update_window(cycle - 1))
      fail(CHANNEL, -1, "dfi_phyupd_ack not asserted the cycle after dfi_phyupd_req in the window");
    if (dfi_phyupd_ack && !req_previous && !ack_previous)
      fail(CHANNEL, -1, "dfi_phyupd_ack without a request");
    if (ack_previous && dfi_phyupd_ack && !req_previous)
      fail(CHANNEL, -1, "dfi_phyupd_ack stays high after dfi_phyupd_req fell");
    if (ack_previous && !dfi_phyupd_ack && req_previous)
      fail(CHANNEL, -1, "dfi_phyupd_ack falls while dfi_phyupd_req is high");
    if (dfi_phyupd_ack && dfi_cs)
      fail(CHANNEL, -1, "command during a PHY update");
    if (dfi_phyupd_ack && dfi_wck_en)
      fail(CHANNEL, -1, "WCK enabled during a PHY update");
    ack_previous = dfi_phyupd_ack;
    req_previous = dfi_phyupd_req;

    // PHY side
    if (!update_active && phyupd_raise[CHANNEL] >= 0 && cycle + 1 >= phyupd_raise[CHANNEL]) begin
      update_active = 1'b1;
      update_raised = cycle + 1;
      update_acked = -1;
      phyupd_raise[CHANNEL] = -1;
      dfi_phyupd_req <= 1'b1;
      dfi_phyupd_type <= phyupd_type[CHANNEL];
    end else if (update_active) begin
      if (update_acked < 0 && cycle - update_raised > 36 * FRAME_CYCLES) begin
        fail(CHANNEL, -1, "dfi_phyupd_req not acknowledged within tphyupd_resp");
        update_active = 1'b0;
        dfi_phyupd_req <= 1'b0;
      end
      if (update_acked >= 0 && cycle >= update_acked + phyupd_length[CHANNEL]) begin
        update_active = 1'b0;
        phyupd_served[CHANNEL]++;
        dfi_phyupd_req <= 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    step_init();
    if (!reset_settling()) step_read();
    else for (int i = 0; i < 8; i++) pipe_valid[i] = 1'b0;
    step_update();
    if (!dfi_reset_n) begin
      for (int i = 0; i < 8; i++) pipe_valid[i] = 1'b0;
    end
  end

endmodule
