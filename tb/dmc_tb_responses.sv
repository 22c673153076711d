// =============================================================================
// dmc_tb_responses.sv : response, tag, latency and error line checks
// =============================================================================

module dmc_tb_responses (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   rsp_valid,
  input  logic [7:0]   rsp_write,
  input  logic [3:0]   rsp_tag [8],
  input  logic [1:0]   rsp_status [8],
  input  logic [127:0] rsp_data [8],
  input  logic [1:0]   err_corrected,
  input  logic [1:0]   err_uncorrectable,
  input  logic [1:0]   err_parity
);

  import dmc_reference_model::*;
  import dmc_tb_pkg::*;

  // ===========================================================================
  // State
  // ===========================================================================

  bit           second_due [8];
  response_t    second_entry [8];
  logic [3:0]   second_tag [8];
  logic [1:0]   second_status [8];
  bit           second_check [8];
  logic [127:0] second_data [8];

  logic [1:0]   expect_corrected;
  logic [1:0]   expect_uncorrectable;

  initial begin
    expect_corrected = 2'b00;
    expect_uncorrectable = 2'b00;
    for (int requestor = 0; requestor < 8; requestor++) begin
      second_due[requestor] = 1'b0;
      for (int channel = 0; channel < 2; channel++) begin
        latency_seen[requestor][channel] = -1;
        latency_rdlat[requestor][channel] = -1;
      end
    end
  end

  // ===========================================================================
  // Expected cycle of a scheduled response, with the frame's setting undecided
  // ===========================================================================

  function automatic bit response_now(response_t entry);
    setting_t setting = setting_of(entry.channel, entry.frame);
    longint   due_old = entry.frame + response_cycle(entry.slot, setting.rdlat);
    longint   due_new = entry.frame + response_cycle(entry.slot, pending_setting[entry.channel].rdlat);
    if (cycle == due_old) begin
      void'(settle_rdlat(entry.channel, entry.frame, setting.rdlat));
      return 1'b1;
    end
    if (may_commit(entry.channel, entry.frame) && cycle == due_new) begin
      void'(settle_rdlat(entry.channel, entry.frame, pending_setting[entry.channel].rdlat));
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit response_late(response_t entry);
    longint due = entry.frame + response_cycle(entry.slot, setting_of(entry.channel, entry.frame).rdlat);
    if (may_commit(entry.channel, entry.frame)) begin
      longint due_new = entry.frame + response_cycle(entry.slot, pending_setting[entry.channel].rdlat);
      if (due_new > due) due = due_new;
    end
    return cycle > due;
  endfunction

  // ===========================================================================
  // Error reporting model
  // ===========================================================================

  task automatic count_error(int channel, int requestor, logic [23:0] address, logic [1:0] status);
    if (status == STATUS_CORRECTED) begin
      expect_corrected[channel] = 1'b1;
      if (ce_count[channel] < 65535) ce_count[channel]++;
    end else begin
      expect_uncorrectable[channel] = 1'b1;
      if (ue_count[channel] < 65535) ue_count[channel]++;
    end
    last_error[channel] = {1'b1, 3'b000, status == STATUS_UNCORRECTABLE, 3'(requestor), address};
  endtask

  // Hit and miss of one slot must return at the same cycle from the bundle start
  task automatic record_latency(int requestor, response_t entry);
    int latency = int'(cycle - entry.frame - 12 * entry.slot);
    int rdlat = setting_of(entry.channel, entry.frame).rdlat;
    int other = entry.hit ? 0 : 1;
    int own = entry.hit ? 1 : 0;
    if (latency_rdlat[entry.slot][other] == rdlat && latency_seen[entry.slot][other] != latency)
      fail(entry.channel, entry.slot, $sformatf("read %s returns %0d cycles after its bundle starts, a %s %0d",
                                                entry.hit ? "hit" : "miss", latency,
                                                entry.hit ? "miss" : "hit", latency_seen[entry.slot][other]));
    latency_seen[entry.slot][own] = latency;
    latency_rdlat[entry.slot][own] = rdlat;
  endtask

  // ===========================================================================
  // First beat
  // ===========================================================================

  task automatic first_beat(int requestor);
    int found = -1;
    foreach (scheduled[requestor][i])
      if (scheduled[requestor][i].ready && response_now(scheduled[requestor][i])) begin
        found = i;
        break;
      end

    if (found >= 0) begin
      response_t  entry = scheduled[requestor][found];
      request_t   request = requests[entry.request_id];
      logic [1:0] status = request.beat_dropped ? STATUS_UNCORRECTABLE : entry.status;
      bit         check_data = entry.check_data && !request.beat_dropped;
      scheduled[requestor].delete(found);
      if (rsp_write[requestor] !== entry.write)
        fail(entry.channel, entry.slot, $sformatf("rq%0d response has rsp_write %b for a %s", requestor,
                                                  rsp_write[requestor], entry.write ? "write" : "read"));
      if (rsp_tag[requestor] !== request.tag)
        fail(entry.channel, entry.slot, $sformatf("rq%0d response tag %0d, the request's is %0d", requestor,
                                                  rsp_tag[requestor], request.tag));
      if (rsp_status[requestor] !== status)
        fail(entry.channel, entry.slot, $sformatf("rq%0d %s of %06h has status %0d, expected %0d", requestor,
                                                  entry.write ? "write" : "read", request.address,
                                                  rsp_status[requestor], status));
      if (entry.write) begin
        if (rsp_data[requestor] !== '0)
          fail(entry.channel, entry.slot, $sformatf("rq%0d write response carries data", requestor));
        retire(entry.request_id);
        return;
      end
      if (check_data && rsp_data[requestor] !== entry.data[127:0])
        fail(entry.channel, entry.slot, $sformatf("rq%0d read of %06h beat 0 is %032h, expected %032h", requestor,
                                                  request.address, rsp_data[requestor], entry.data[127:0]));
      if (status == STATUS_CORRECTED || status == STATUS_UNCORRECTABLE)
        count_error(entry.channel, requestor, request.address, status);
      if (!request.beat_dropped) record_latency(requestor, entry);
      second_due[requestor] = 1'b1;
      second_entry[requestor] = entry;
      second_tag[requestor] = request.tag;
      second_status[requestor] = status;
      second_check[requestor] = check_data;
      second_data[requestor] = entry.data[255:128];
      return;
    end

    // A bundle with an address error is idle on the DFI and only seen here
    for (int channel = 0; channel < 2; channel++) begin
      bit     write = rsp_write[requestor];
      int     slot = requestor_slot(committed[channel].slot_table, requestor);
      longint frame = cycle - response_cycle(slot, committed[channel].rdlat);
      int     id;
      longint fkey;
      if (!on_grid(channel, frame) || pending_ids[requestor][channel][write].size() == 0) continue;
      id = pending_ids[requestor][channel][write][0];
      if (!requests[id].address_error || requests[id].served) continue;
      requests[id].served = 1'b1;
      requests[id].served_cycle = frame + take_cycle(write, slot);
      requests[id].frame = frame;
      requests[id].slot = slot;
      if (requests[id].port_cycle + 2 > requests[id].served_cycle)
        fail(channel, slot, $sformatf("rq%0d request taken at %0d answered by the bundle at %0d", requestor,
                                      requests[id].port_cycle, frame));
      fkey = frame_key(channel, frame);
      frame_busy[fkey] = (frame_busy.exists(fkey) ? frame_busy[fkey] : 8'h00) | 8'(1 << slot);
      if (frame_kind.exists(fkey) && frame_kind[fkey] != (write ? FRAME_WRITE : FRAME_READ))
        fail(channel, slot, $sformatf("frame at %0d mixes read and write bundles", frame));
      frame_kind[fkey] = write ? FRAME_WRITE : FRAME_READ;
      if (rsp_tag[requestor] !== requests[id].tag)
        fail(channel, slot, $sformatf("rq%0d address error response tag %0d, expected %0d", requestor,
                                      rsp_tag[requestor], requests[id].tag));
      if (rsp_status[requestor] !== STATUS_ADDRESS_ERROR || rsp_data[requestor] !== '0)
        fail(channel, slot, $sformatf("rq%0d response to %06h has status %0d, expected 3 and data 0", requestor,
                                      requests[id].address, rsp_status[requestor]));
      if (write) begin
        retire(id);
        return;
      end
      second_due[requestor] = 1'b1;
      second_entry[requestor] = '{default: '0};
      second_entry[requestor].request_id = id;
      second_entry[requestor].channel = channel;
      second_entry[requestor].slot = slot;
      second_tag[requestor] = requests[id].tag;
      second_status[requestor] = STATUS_ADDRESS_ERROR;
      second_check[requestor] = 1'b1;
      second_data[requestor] = '0;
      return;
    end
    fail(-1, -1, $sformatf("rq%0d response (tag %0d, write %b) without a request due at this cycle",
                           requestor, rsp_tag[requestor], rsp_write[requestor]));
  endtask

  task automatic second_beat(int requestor);
    response_t entry = second_entry[requestor];
    request_t  request = requests[entry.request_id];
    second_due[requestor] = 1'b0;
    if (!rsp_valid[requestor]) begin
      fail(entry.channel, entry.slot, $sformatf("rq%0d read response has no second beat", requestor));
      retire(entry.request_id);
      return;
    end
    if (rsp_write[requestor] !== 1'b0 || rsp_tag[requestor] !== second_tag[requestor] ||
        rsp_status[requestor] !== second_status[requestor])
      fail(entry.channel, entry.slot, $sformatf("rq%0d second beat has write %b tag %0d status %0d, the first %b %0d %0d",
                                                requestor, rsp_write[requestor], rsp_tag[requestor],
                                                rsp_status[requestor], 1'b0, second_tag[requestor],
                                                second_status[requestor]));
    if (second_check[requestor] && rsp_data[requestor] !== second_data[requestor])
      fail(entry.channel, entry.slot, $sformatf("rq%0d read of %06h beat 1 is %032h, expected %032h", requestor,
                                                request.address, rsp_data[requestor], second_data[requestor]));
    if (request.last_read_beat >= 0) begin
      int cycles = int'(cycle - request.last_read_beat);
      if (cycles > read_return_worst) read_return_worst = cycles;
    end
    retire(entry.request_id);
  endtask

  // ===========================================================================
  // Cycle
  // ===========================================================================

  always @(posedge clk) begin
    bit settling;
    settling = !rst_n || reset_settling();
    expect_corrected = 2'b00;
    expect_uncorrectable = 2'b00;

    for (int requestor = 0; requestor < 8; requestor++) begin
      if (settling) begin
        second_due[requestor] = 1'b0;
        if (rsp_valid[requestor] && in_reset && reset_fall_time >= 0 && reset_fall_time < $realtime - 2 * clock_period_ns)
          fail(-1, -1, $sformatf("rq%0d response while rst_n is low", requestor));
        continue;
      end
      if (second_due[requestor]) second_beat(requestor);
      else if (rsp_valid[requestor]) first_beat(requestor);
      foreach (scheduled[requestor][i])
        if (response_late(scheduled[requestor][i])) begin
          fail(scheduled[requestor][i].channel, scheduled[requestor][i].slot,
               $sformatf("rq%0d no response for the %s of %06h, due at %0d", requestor,
                         scheduled[requestor][i].write ? "write" : "read",
                         requests[scheduled[requestor][i].request_id].address,
                         response_due(scheduled[requestor][i])));
          retire(scheduled[requestor][i].request_id);
          scheduled[requestor].delete(i);
          break;
        end
    end

    if (cycle % 512 == 0) prune_history();

    if (!settling) begin
      for (int channel = 0; channel < 2; channel++) begin
        if (err_corrected[channel] !== expect_corrected[channel])
          fail(channel, -1, $sformatf("err_corrected is %b, expected %b", err_corrected[channel], expect_corrected[channel]));
        if (err_uncorrectable[channel] !== expect_uncorrectable[channel])
          fail(channel, -1, $sformatf("err_uncorrectable is %b, expected %b", err_uncorrectable[channel],
                                      expect_uncorrectable[channel]));
        if (err_parity[channel] === 1'b1) begin
          parity_pulses[channel].push_back(cycle);
          if (parity_count[channel] < 65535) parity_count[channel]++;
        end
        while (parity_pulses[channel].size() > 0 && parity_pulses[channel][0] < cycle - 40) begin
          fail(channel, -1, $sformatf("err_parity at %0d without a tag with bad parity", parity_pulses[channel][0]));
          void'(parity_pulses[channel].pop_front());
        end
      end
    end
  end

endmodule
