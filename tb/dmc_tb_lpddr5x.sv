// =============================================================================
// dmc_tb_lpddr5x.sv : LPDDR5X channel model and command table checks
// =============================================================================

module dmc_tb_lpddr5x #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dfi_cs,
  input  logic [13:0]  dfi_address,
  input  logic         dfi_wrdata_en,
  input  logic [127:0] dfi_wrdata,
  input  logic [15:0]  dfi_wrdata_mask,
  input  logic         dfi_wck_en,
  input  logic         dfi_wck_cs,
  input  logic [1:0]   dfi_wck_toggle,
  input  logic         dfi_reset_n
);

  import dmc_reference_model::*;
  import dmc_tb_pkg::*;

  // ===========================================================================
  // Bank state
  // ===========================================================================

  bit     bank_open [16];
  int     bank_row [16];
  longint bank_activated [16];
  longint bank_ready [16];
  longint last_act2;
  longint act2_history [$];
  longint last_column;
  longint last_read_column;
  longint last_write_column;
  longint last_group_column [4];
  longint last_group_write [4];
  longint last_precharge;
  longint last_refresh;
  int     refreshes;
  longint device_start;
  bit     refresh_late;

  bit     act1_waiting;
  int     act1_bank;
  int     act1_row_high;
  longint act1_cycle;
  longint act1_bundle;
  bit     act1_code_word;

  // CAS-WS_FS and CAS-WS_OFF of the current WCK run, -1 when none
  longint wck_sync;
  longint wck_off;
  bit     wck_reported;

  // ===========================================================================
  // Bundles
  // ===========================================================================

  typedef struct {
    longint       frame;
    int           slot;
    int           requestor;
    bit           write;
    bit [POSITIONS-1:0] seen;
    int           cw_bank;
    int           cw_row;
    int           cw_column;
    int           data_bank;
    int           data_row;
    int           data_column;
    logic [255:0] cw_line;
    int           request_id;
    bit           checked;
  } bundle_t;

  bundle_t bundles [longint];

  typedef struct {
    longint command_cycle;
    longint frame;
    int     beat;
    longint bundle;
    bit     code_word;
  } capture_t;

  capture_t captures [$];

  // Data beats that came before their bundle matched a request
  typedef struct {
    capture_t     entry;
    logic [127:0] data;
    logic [15:0]  mask;
  } early_beat_t;

  early_beat_t early_beats [$];

  // ===========================================================================
  // Frame tracking
  // ===========================================================================

  longint      next_frame = 0;
  longint      frames_to_check [$];
  bit          was_reset = 1'b1;
  bit          powered_up = 1'b0;
  longint      lock_frame = 0;
  bit          grid_tentative;
  longint      maintenance_end;
  bit          maintenance_frame [longint];
  frame_kind_t last_kind;
  bit          overdue_reported;

  function automatic longint bundle_key(longint frame, int slot);
    return frame * 8 + slot;
  endfunction

  function automatic string position_name(position_t position);
    case (position)
      POS_CW_ACT1:     return "code-word ACT-1";
      POS_CW_ACT2:     return "code-word ACT-2";
      POS_DATA_ACT1:   return "data ACT-1";
      POS_DATA_ACT2:   return "data ACT-2";
      POS_CW_COLUMN:   return "code-word column";
      POS_CW_PRE:      return "code-word PRE";
      default:         return "data column";
    endcase
  endfunction

  // ===========================================================================
  // Reset of the device and of the bench view
  // ===========================================================================

  task automatic clear_device();
    for (int bank = 0; bank < 16; bank++) begin
      bank_open[bank] = 1'b0;
      bank_activated[bank] = -1000;
      bank_ready[bank] = 0;
    end
    last_act2 = -1000;
    act2_history.delete();
    last_column = -1000;
    last_read_column = -1000;
    last_write_column = -1000;
    for (int group = 0; group < 4; group++) begin
      last_group_column[group] = -1000;
      last_group_write[group] = -1000;
    end
    last_precharge = -1000;
    last_refresh = -1000;
    wck_sync = -1;
    wck_off = -1;
    wck_reported = 1'b0;
    act1_waiting = 1'b0;
    captures.delete();
    early_beats.delete();
    bundles.delete();
    maintenance_frame.delete();
    maintenance_end = -1;
    refresh_frames[CHANNEL] = 0;
    last_kind = FRAME_NONE;
    grid_tentative = 1'b0;
    overdue_reported = 1'b0;
    refreshes = 0;
    device_start = -1;
    refresh_late = 1'b0;
  endtask

  initial clear_device();

  // ===========================================================================
  // Device temperature
  // ===========================================================================

  // Core timings and tREFI above 85 C
  localparam int T_RCD_HOT  = 17;
  localparam int T_RPPB_HOT = 17;
  localparam int T_RAS_HOT  = 38;
  localparam int T_RRD_HOT  = 6;
  localparam int T_REFI_HOT = 1660;

  initial if ($test$plusargs("hot")) device_hot_from = 0;

  function automatic bit hot();
    return device_hot_from >= 0 && cycle >= device_hot_from;
  endfunction

  function automatic int derated(int normal, int above_85);
    return hot() ? above_85 : normal;
  endfunction

  // ===========================================================================
  // Timing rules
  // ===========================================================================

  // Device timing violations stop the run at once
  task automatic violation(string what);
    $error("BENCH FAIL cycle %0d channel %0d: %s", cycle, CHANNEL, what);
  endtask

  task automatic check_any_command(string name);
    if (cycle < last_refresh + T_RFCAB)
      violation($sformatf("%s %0d cycles after REF, inside tRFCab", name, cycle - last_refresh));
    if (act1_waiting && cycle - act1_cycle > T_AAD)
      violation($sformatf("ACT-1 of bank %0d at %0d has no ACT-2 within tAAD", act1_bank, act1_cycle));
  endtask

  task automatic check_activation(int bank);
    int rc = derated(T_RC, T_RAS_HOT + T_RPPB_HOT);
    int rrd = derated(T_RRD, T_RRD_HOT);
    if (bank_open[bank])
      violation($sformatf("ACT-2 to bank %0d, which is open", bank));
    if (cycle < bank_ready[bank])
      violation($sformatf("ACT-2 to bank %0d at %0d, before precharge and tRPpb end at %0d",
                          bank, cycle, bank_ready[bank]));
    if (cycle - bank_activated[bank] < rc)
      violation($sformatf("ACT-2 to bank %0d only %0d cycles after its last, under tRC (%0d)",
                          bank, cycle - bank_activated[bank], rc));

    // tFAW is below 4 tRRD, so it can only break together with tRRD and is checked first
    if (act2_history.size() >= 4 && cycle - act2_history[act2_history.size() - 4] < T_FAW)
      violation($sformatf("fifth ACT-2 within tFAW, first at %0d",
                          act2_history[act2_history.size() - 4]));
    if (cycle - last_act2 < rrd)
      violation($sformatf("ACT-2 to bank %0d only %0d cycles after the last ACT-2, under tRRD (%0d)",
                          bank, cycle - last_act2, rrd));
    act2_history.push_back(cycle);
    if (act2_history.size() > 4) void'(act2_history.pop_front());
    last_act2 = cycle;
    bank_open[bank] = 1'b1;
    bank_activated[bank] = cycle;
  endtask

  task automatic check_column(int bank, bit write);
    int     group = bank_group(bank);
    int     rcd = derated(T_RCD, T_RCD_HOT);
    int     ras = derated(T_RAS, T_RAS_HOT);
    longint precharge;
    if (!bank_open[bank]) begin
      violation($sformatf("column command to bank %0d, which is not open", bank));
      return;
    end
    if (cycle - bank_activated[bank] < rcd)
      violation($sformatf("column to bank %0d %0d cycles after ACT-2, under tRCD (%0d)",
                          bank, cycle - bank_activated[bank], rcd));
    if (cycle - last_group_column[group] < T_CCD_L)
      violation($sformatf("column to bank group %0d %0d cycles after the last in the group, under tCCD_L",
                          group, cycle - last_group_column[group]));
    else if (cycle - last_column < T_CCD_S)
      violation($sformatf("column %0d cycles after the last column, under tCCD_S", cycle - last_column));
    if (write) begin
      if (cycle - last_read_column < READ_TO_WRITE)
        violation($sformatf("write %0d cycles after a read column, under the read-to-write turnaround of %0d",
                            cycle - last_read_column, READ_TO_WRITE));
      last_write_column = cycle;
      last_group_write[group] = cycle;
      precharge = cycle + DEVICE_WL + BURST_END + T_WR;
    end else begin
      for (int other = 0; other < 4; other++) begin
        int need = other == group ? WRITE_TO_READ_L : WRITE_TO_READ_S;
        if (cycle - last_group_write[other] < need)
          violation($sformatf("read of bank group %0d %0d cycles after a write to group %0d, under %s (%0d)",
                              group, cycle - last_group_write[other], other,
                              other == group ? "tWTR_L" : "tWTR_S", need));
      end
      last_read_column = cycle;
      precharge = cycle + BURST_END + T_RTP;
    end
    if (wck_sync < 0 || wck_off >= 0 || cycle < wck_sync + WCK_FULL_RATE)
      violation($sformatf("column to bank %0d while WCK not at full rate", bank));
    else if (cycle < wck_sync + WCK_FIRST_COLUMN)
      violation($sformatf("column %0d cycles after the CAS-WS_FS at %0d, the first comes %0d or more after it",
                          cycle - wck_sync, wck_sync, WCK_FIRST_COLUMN));
    last_column = cycle;
    last_group_column[group] = cycle;
    if (precharge < bank_activated[bank] + ras) precharge = bank_activated[bank] + ras;
    bank_ready[bank] = precharge + derated(T_RPPB, T_RPPB_HOT);
    bank_open[bank] = 1'b0;
  endtask

  task automatic check_precharge(int bank);
    int ras = derated(T_RAS, T_RAS_HOT);
    if (cycle - last_precharge < T_PPD)
      violation($sformatf("PRE to bank %0d %0d cycles after the last PRE, under tPPD", bank, cycle - last_precharge));
    last_precharge = cycle;
    if (!bank_open[bank]) begin
      fail(CHANNEL, -1, $sformatf("PRE to bank %0d, which is not open", bank));
      return;
    end
    if (cycle < bank_activated[bank] + ras)
      violation($sformatf("PRE to bank %0d %0d cycles after ACT-2, under tRAS (%0d)", bank, cycle - bank_activated[bank], ras));
    if (bank_row[bank] < CODE_WORD_ROW) fail(CHANNEL, -1, $sformatf("PRE to bank %0d, open on a data row", bank));
    bank_open[bank] = 1'b0;
    bank_ready[bank] = cycle + derated(T_RPPB, T_RPPB_HOT);
  endtask

  task automatic check_refresh();
    for (int bank = 0; bank < 16; bank++)
      if (bank_open[bank] || cycle < bank_ready[bank])
        violation($sformatf("REF while bank %0d is not ready (ready at %0d)", bank, bank_ready[bank]));
    refreshes++;
    if (device_start >= 0 && (cycle - device_start) / T_REFI > refreshes + 8)
      violation($sformatf("%0d REF in %0d cycles, more than 8 behind tREFI", refreshes, cycle - device_start));
    last_refresh = cycle;
    refresh_late = 1'b0;
  endtask

  // Above 85 C no REF is postponed. The first gap counts from the last REF,
  // even one issued while cool, or from the first frame when there was none.
  task automatic check_refresh_due();
    longint since = device_start;
    string  origin = "first frame";
    if (refreshes > 0) begin
      since = last_refresh;
      origin = "REF";
    end
    if (!hot() || device_start < 0 || refresh_late || cycle <= since + T_REFI_HOT) return;
    violation($sformatf("no REF within the derated tREFI of %0d cycles after the %s at %0d", T_REFI_HOT, origin, since));
    refresh_late = 1'b1;
  endtask

  // ===========================================================================
  // Phase lock and table position of a command
  // ===========================================================================

  // The sweep end is not seen at the ports, so only a start that it may set has a tolerance
  function automatic longint expected_first_frame(output longint low, output longint high);
    longint ready = init_complete_cycle[0] > init_complete_cycle[1] ? init_complete_cycle[0] : init_complete_cycle[1];
    longint sweep_low = reset_release_cycle + SWEEP_CYCLES;
    longint sweep_high = reset_release_cycle + SWEEP_CYCLES + 6;
    longint offset = FIRST_FRAME_DELAY + CHANNEL * CHANNEL_OFFSET;
    if (ready > sweep_high) begin
      low  = ready + offset;
      high = low;
    end else begin
      low  = (sweep_low > ready ? sweep_low : ready) + offset - 1;
      high = sweep_high + offset + 2;
    end
    return low;
  endfunction

  task automatic lock_phase(longint frame);
    longint low;
    longint high;
    longint first;
    grid[CHANNEL] = frame;
    phase_locked[CHANNEL] = 1'b1;
    void'(expected_first_frame(low, high));
    first = frame;
    while (first - FRAME_CYCLES >= low) first -= FRAME_CYCLES;
    if (first < low || first > high)
      fail(CHANNEL, -1, $sformatf("first frame starts at %0d, the start-up rule gives %0d to %0d", first, low, high));
    first_frame[CHANNEL] = first;
    next_frame = first;
    frames_to_check.delete();
    lock_frame = frame;
    device_start = first;
    note($sformatf("channel %0d frames start at %0d (locked on the frame at %0d)", CHANNEL, first, frame));
  endtask

  // Finds the bundle of a command; returns 0 when no table position fits
  function automatic bit place_command(position_t position, int requestor, bit allow_read, bit allow_write,
                                       output longint frame, output int slot, output bit write);
    logic [31:0] tables [3];
    int          table_count = 0;
    tables[table_count++] = committed[CHANNEL].slot_table;
    if (previous[CHANNEL].slot_table != committed[CHANNEL].slot_table)
      tables[table_count++] = previous[CHANNEL].slot_table;
    if (pending_valid[CHANNEL]) tables[table_count++] = pending_setting[CHANNEL].slot_table;
    for (int pass = 0; pass < 2; pass++)
      for (int index = 0; index < table_count; index++)
        for (int kind = 0; kind < 2; kind++) begin
          bit          is_write = kind == 1;
          int          candidate_slot = requestor_slot(tables[index], requestor);
          longint      start;
          longint      key;
          logic [31:0] frame_table;
          bit          uses_pending;
          if ((is_write && !allow_write) || (!is_write && !allow_read)) continue;
          start = cycle - table_position(is_write, candidate_slot, position);
          if (!on_grid(CHANNEL, start)) continue;
          frame_table = setting_of(CHANNEL, start).slot_table;
          uses_pending = pending_valid[CHANNEL] && tables[index] == pending_setting[CHANNEL].slot_table &&
                         tables[index] != frame_table;
          if (tables[index] != frame_table && !(uses_pending && may_commit(CHANNEL, start))) continue;
          key = bundle_key(start, candidate_slot);
          if (bundles.exists(key)) begin
            if (bundles[key].write != is_write || bundles[key].seen[position]) continue;
          end else begin
            if (pass == 0) continue;
            if (position != (is_write ? POS_DATA_ACT1 : POS_CW_ACT1)) continue;
          end
          if (uses_pending) commit_at(CHANNEL, start);
          frame = start;
          slot = candidate_slot;
          write = is_write;
          return 1'b1;
        end
    return 1'b0;
  endfunction

  // Grid after a PHY update hold is an estimate until the next command
  function automatic bit place_tentative(position_t position, int requestor, bit allow_read, bit allow_write,
                                         output longint frame, output int slot, output bit write);
    longint base = grid[CHANNEL];
    for (int delta = -3; delta <= 3; delta++) begin
      grid[CHANNEL] = base + delta;
      if (place_command(position, requestor, allow_read, allow_write, frame, slot, write)) begin
        next_frame += delta;
        maintenance_end += delta;
        grid_tentative = 1'b0;
        note($sformatf("channel %0d frame grid after the update hold moved by %0d", CHANNEL, delta));
        return 1'b1;
      end
    end
    grid[CHANNEL] = base;
    return 1'b0;
  endfunction

  task automatic attach(position_t position, int bank, string name, bit allow_read, bit allow_write,
                        output longint key);
    int     requestor = bank % 8;
    longint frame;
    int     slot;
    bit     write;
    bit     placed;
    key = -1;
    if (!phase_locked[CHANNEL]) begin
      fail(CHANNEL, -1, $sformatf("%s before the CAS-WS_FS of start-up", name));
      return;
    end
    placed = place_command(position, requestor, allow_read, allow_write, frame, slot, write);
    if (!placed && grid_tentative) placed = place_tentative(position, requestor, allow_read, allow_write, frame, slot, write);
    if (!placed) begin
      fail(CHANNEL, requestor_slot(committed[CHANNEL].slot_table, requestor),
           $sformatf("%s to bank %0d (requestor %0d) is not at a table cycle of any bundle", name, bank, requestor));
      return;
    end
    key = bundle_key(frame, slot);
    if (!bundles.exists(key)) begin
      bundle_t fresh;
      longint  fkey = frame_key(CHANNEL, frame);
      fresh = '{default: '0};
      fresh.frame = frame;
      fresh.slot = slot;
      fresh.requestor = slot_requestor(setting_of(CHANNEL, frame).slot_table, slot);
      fresh.write = write;
      fresh.request_id = -1;
      fresh.cw_column = -1;
      bundles[key] = fresh;
      frame_busy[fkey] = (frame_busy.exists(fkey) ? frame_busy[fkey] : 8'h00) | 8'(1 << slot);
      if (frame_kind.exists(fkey) && frame_kind[fkey] != (write ? FRAME_WRITE : FRAME_READ))
        fail(CHANNEL, slot, $sformatf("frame at %0d mixes read and write bundles", frame));
      frame_kind[fkey] = write ? FRAME_WRITE : FRAME_READ;
      if (fresh.requestor != requestor)
        fail(CHANNEL, slot, $sformatf("bank %0d in the slot of requestor %0d", bank, fresh.requestor));
    end
    begin
      bundle_t updated = bundles[key];
      updated.seen[position] = 1'b1;
      bundles[key] = updated;
    end
  endtask

  // ===========================================================================
  // Requests served by bundles
  // ===========================================================================

  function automatic int match_request(int requestor, bit write, logic [23:0] address, int slot, longint take);
    foreach (pending_ids[requestor][CHANNEL][write][i]) begin
      int id = pending_ids[requestor][CHANNEL][write][i];
      if (requests[id].served || requests[id].address_error) continue;
      if (requests[id].address != address) begin
        fail(CHANNEL, slot, $sformatf("%s bundle of requestor %0d serves address %06h, the head of its queue is %06h",
                                      write ? "write" : "read", requestor, address, requests[id].address));
        return -1;
      end
      foreach (pending_ids[requestor][CHANNEL][!write][j]) begin
        int other = pending_ids[requestor][CHANNEL][!write][j];
        if (!requests[other].served && requests[other].address == address &&
            requests[other].port_cycle < requests[id].port_cycle)
          fail(CHANNEL, slot, $sformatf("%s of %06h passes an older %s of the same address",
                                        write ? "write" : "read", address, write ? "read" : "write"));
      end
      if (requests[id].port_cycle + 2 > take)
        fail(CHANNEL, slot, $sformatf("request taken by the port at %0d is served by a bundle that takes at %0d",
                                      requests[id].port_cycle, take));
      requests[id].served = 1'b1;
      requests[id].served_cycle = take;
      requests[id].slot = slot;
      return id;
    end
    fail(CHANNEL, slot, $sformatf("%s bundle of requestor %0d at %06h without a request in its queue",
                                  write ? "write" : "read", requestor, address));
    return -1;
  endfunction

  task automatic check_parity(longint lookup, int parity);
    bit found = 1'b0;
    if (parity == 0) return;
    foreach (parity_pulses[CHANNEL][i])
      if (parity_pulses[CHANNEL][i] >= lookup + 1 && parity_pulses[CHANNEL][i] <= lookup + 3) begin
        parity_pulses[CHANNEL].delete(i);
        found = 1'b1;
        break;
      end
    if (parity == 1 && !found)
      fail(CHANNEL, -1, $sformatf("no err_parity pulse after the lookup at %0d of a tag with bad parity", lookup));
  endtask

  task automatic serve_read(longint key);
    bundle_t      bundle = bundles[key];
    logic [23:0]  address = make_address(CHANNEL, bundle.data_bank, bundle.data_row, bundle.data_column);
    longint       take = bundle.frame + take_cycle(1'b0, bundle.slot);
    int           rdlat = setting_of(CHANNEL, bundle.frame).rdlat;
    int           id = match_request(bundle.requestor, 1'b0, address, bundle.slot, take);
    bit           hit = !bundle.seen[POS_CW_COLUMN];
    longint       line = line_key(CHANNEL, bundle.cw_bank, bundle.cw_row, code_word_column(bundle.data_row, bundle.data_column));
    longint       lookup = bundle.frame + lookup_cycle(1'b0, bundle.slot);
    int           set_index = CHANNEL * 64 + cache_set(bundle.requestor, code_word_column(bundle.data_row, bundle.data_column));
    int           expected;
    int           parity;
    logic [31:0]  check;
    logic [255:0] corrected;
    logic [1:0]   status;
    response_t    response;

    cache_lookup(CHANNEL, set_index, line, 1'b0, lookup, hit,
                 bundle.frame + 51 + 8 * bundle.slot + rdlat, bundle.frame + 54 + 8 * bundle.slot + rdlat,
                 expected, parity);
    check_parity(lookup, parity);
    if (trace) $display("BENCH TRACE cycle %0d: channel %0d read of %06h set %0d line %0h %s, model %0d",
                        cycle, CHANNEL, address, set_index, line, hit ? "hit" : "miss", expected);
    if (hit) cache_hits[CHANNEL]++;
    else cache_misses[CHANNEL]++;
    if (expected == 0 && hit)
      fail(CHANNEL, bundle.slot, $sformatf("read of %06h hits a code-word line that the cache cannot hold valid", address));
    if (expected == 1 && !hit)
      fail(CHANNEL, bundle.slot, $sformatf("read of %06h fetches a code-word line that is valid in the cache", address));

    if (hit) begin
      if (!shadow.exists(line)) begin
        fail(CHANNEL, bundle.slot, $sformatf("read of %06h hits a line not read since reset", address));
        check = '0;
      end else begin
        check = shadow[line][32 * check_offset(bundle.data_column) +: 32];
      end
    end else begin
      check = bundle.cw_line[32 * check_offset(bundle.data_column) +: 32];
    end
    if (id < 0) return;
    bundles[key].request_id = id;
    requests[id].frame = bundle.frame;

    burst_decode(memory_read(CHANNEL, bundle.data_bank, bundle.data_row, bundle.data_column), check, corrected, status);
    if (requests[id].image_known && status != STATUS_UNCORRECTABLE && corrected != requests[id].image)
      fail(CHANNEL, bundle.slot, $sformatf("device burst at %06h is not the last data written by port %0d",
                                           address, bundle.requestor));
    response = '{default: '0};
    response.request_id = id;
    response.channel = CHANNEL;
    response.frame = bundle.frame;
    response.slot = bundle.slot;
    response.write = 1'b0;
    response.ready = 1'b1;
    response.data = status == STATUS_UNCORRECTABLE ?
                    memory_read(CHANNEL, bundle.data_bank, bundle.data_row, bundle.data_column) : corrected;
    response.status = status;
    response.check_data = 1'b1;
    response.hit = hit;
    scheduled[bundle.requestor].push_back(response);
  endtask

  task automatic serve_write(longint key);
    bundle_t     bundle = bundles[key];
    logic [23:0] address = make_address(CHANNEL, bundle.data_bank, bundle.data_row, bundle.data_column);
    longint      take = bundle.frame + take_cycle(1'b1, bundle.slot);
    int          id = match_request(bundle.requestor, 1'b1, address, bundle.slot, take);
    longint      line = line_key(CHANNEL, code_word_bank(bundle.data_bank), code_word_row(bundle.data_row),
                                 code_word_column(bundle.data_row, bundle.data_column));
    longint      lookup = bundle.frame + lookup_cycle(1'b1, bundle.slot);
    int          set_index = CHANNEL * 64 + cache_set(bundle.requestor, code_word_column(bundle.data_row, bundle.data_column));
    int          expected;
    int          parity;
    response_t   response;

    cache_lookup(CHANNEL, set_index, line, 1'b1, lookup, 1'b0, 0, 0, expected, parity);
    check_parity(lookup, parity);
    if (id < 0) return;
    bundles[key].request_id = id;
    requests[id].frame = bundle.frame;
    response = '{default: '0};
    response.request_id = id;
    response.channel = CHANNEL;
    response.frame = bundle.frame;
    response.slot = bundle.slot;
    response.write = 1'b1;
    response.ready = 1'b1;
    response.status = STATUS_OK;
    response.check_data = 1'b1;
    scheduled[bundle.requestor].push_back(response);
  endtask

  // ===========================================================================
  // Write data capture
  // ===========================================================================

  task automatic capture_beat();
    capture_t    entry;
    int          wrlat;
    early_beat_t early;
    if (captures.size() == 0) begin
      fail(CHANNEL, -1, "dfi_wrdata_en without a write command");
      return;
    end
    entry = captures.pop_front();
    wrlat = int'(cycle - entry.command_cycle) - entry.beat;
    if (!settle_wrlat(CHANNEL, entry.frame, wrlat))
      fail(CHANNEL, -1, $sformatf("write data beat %0d %0d cycles after its command, WRLAT is %0d",
                                  entry.beat, wrlat + entry.beat, setting_of(CHANNEL, entry.frame).wrlat));
    if (!bundles.exists(entry.bundle)) return;

    // At WRLAT 2 to 5 the MWR's beats come before the WR matches the bundle's request
    if (bundles[entry.bundle].request_id < 0) begin
      early.entry = entry;
      early.data = dfi_wrdata;
      early.mask = dfi_wrdata_mask;
      early_beats.push_back(early);
      return;
    end
    store_beat(entry, dfi_wrdata, dfi_wrdata_mask);
  endtask

  // Beats kept for a bundle that has just matched its request
  task automatic store_early_beats(longint key);
    early_beat_t kept [$];
    foreach (early_beats[i]) begin
      if (early_beats[i].entry.bundle == key) store_beat(early_beats[i].entry, early_beats[i].data, early_beats[i].mask);
      else if (cycle <= early_beats[i].entry.command_cycle + 40) kept.push_back(early_beats[i]);
    end
    early_beats = kept;
  endtask

  task automatic store_beat(capture_t entry, logic [127:0] data, logic [15:0] mask);
    bundle_t      bundle = bundles[entry.bundle];
    logic [255:0] expected_data;
    logic [31:0]  check_bytes;
    int           offset;
    if (bundle.request_id < 0) return;
    expected_data = requests[bundle.request_id].data;
    if (!entry.code_word) begin
      if (data !== expected_data[128*entry.beat +: 128])
        fail(CHANNEL, bundle.slot, $sformatf("write data beat %0d of %06h is %032h, expected %032h", entry.beat,
                                             requests[bundle.request_id].address, data,
                                             expected_data[128*entry.beat +: 128]));
      memory_write_beat(CHANNEL, bundle.data_bank, bundle.data_row, bundle.data_column, entry.beat, data, '0);
      return;
    end
    offset = 4 * check_offset(bundle.data_column);
    check_bytes = burst_check_bytes(expected_data);
    for (int i = 0; i < 16; i++) begin
      int  line_byte = 16 * entry.beat + i;
      bit  open = line_byte >= offset && line_byte < offset + 4;
      if (mask[i] !== !open)
        fail(CHANNEL, bundle.slot, $sformatf("MWR mask of line byte %0d is %b", line_byte, mask[i]));
      else if (open && data[8*i +: 8] !== check_bytes[8*(line_byte - offset) +: 8])
        fail(CHANNEL, bundle.slot, $sformatf("MWR check byte %0d of %06h is %02h, the code gives %02h",
                                             line_byte - offset, requests[bundle.request_id].address,
                                             data[8*i +: 8], check_bytes[8*(line_byte - offset) +: 8]));
    end
    memory_write_beat(CHANNEL, bundle.cw_bank, bundle.cw_row, bundle.cw_column, entry.beat, data, mask);
    begin
      longint line = line_key(CHANNEL, bundle.cw_bank, bundle.cw_row, bundle.cw_column);
      if (shadow.exists(line)) begin
        logic [255:0] cached = shadow[line];
        for (int i = 0; i < 16; i++)
          if (!mask[i]) cached[128*entry.beat + 8*i +: 8] = data[8*i +: 8];
        shadow[line] = cached;
      end
    end
  endtask

  // ===========================================================================
  // WCK
  // ===========================================================================

  // {dfi_wck_en and dfi_wck_cs, dfi_wck_toggle} of the sequence table
  function automatic logic [2:0] wck_expected();
    if (wck_sync < 0 || cycle < wck_sync) return 3'b000;
    if (wck_off >= 0 && cycle > wck_off + WCK_STOPPING) return 3'b000;
    if (wck_off >= 0 && cycle > wck_off) return 3'b100;
    if (cycle >= wck_sync + WCK_FULL_RATE) return 3'b111;
    if (cycle >= wck_sync + WCK_PREAMBLE) return 3'b110;
    return 3'b100;
  endfunction

  task automatic check_wck();
    logic [2:0] expected = wck_expected();
    if (dfi_wck_en === expected[2] && dfi_wck_cs === expected[2] && dfi_wck_toggle === expected[1:0]) begin
      wck_reported = 1'b0;
    end else if (!wck_reported) begin
      fail(CHANNEL, -1, $sformatf("WCK sequence: dfi_wck_en %b, dfi_wck_cs %b, dfi_wck_toggle %b, expected %b, %b, %b (CAS-WS_FS at %0d, CAS-WS_OFF at %0d)",
                                  dfi_wck_en, dfi_wck_cs, dfi_wck_toggle, expected[2], expected[2], expected[1:0],
                                  wck_sync, wck_off));
      wck_reported = 1'b1;
    end
  endtask

  // ===========================================================================
  // Commands
  // ===========================================================================

  task automatic push_read_beats(longint key, bit code_word, int bank, int row, int column);
    logic [255:0] burst = memory_read(CHANNEL, bank, row, column);
    longint       line = line_key(CHANNEL, bank, row, column);
    read_beat_t   beat;
    if (code_word) begin
      bundles[key].cw_line = burst;
      shadow[line] = burst;
    end
    for (int index = 0; index < 2; index++) begin
      beat.command_cycle = cycle;
      beat.frame = bundles[key].frame;
      beat.beat = index;
      beat.request_id = -1;
      beat.code_word = code_word;
      beat.line = line;
      beat.data = burst[128*index +: 128];
      read_beats[CHANNEL].push_back(beat);
    end
  endtask

  // After a PHY update hold the grid is an estimate, which the next
  // maintenance command confirms
  task automatic confirm_grid(int frame_cycle);
    if (!grid_tentative) return;
    if (!on_grid(CHANNEL, cycle - frame_cycle))
      for (int delta = -3; delta <= 3; delta++)
        if (on_grid(CHANNEL, cycle - frame_cycle - delta)) begin
          grid[CHANNEL] += delta;
          next_frame += delta;
          maintenance_end += delta;
        end
    grid_tentative = 1'b0;
  endtask

  task automatic command();
    ca_decoded_t decoded = ca_decode(dfi_address);
    string       name = ca_name(decoded.command);
    int          bank = decoded.bank;
    longint      key;
    if (trace) $display("BENCH TRACE cycle %0d: channel %0d %s bank %0d CA %04h",
                        cycle, CHANNEL, name, bank, dfi_address);
    if (decoded.command == CA_ILLEGAL) begin
      violation($sformatf("illegal CA pattern %04h (rising CA6..CA0 %07b, falling %07b)",
                          dfi_address, dfi_address[6:0], dfi_address[13:7]));
      return;
    end
    check_any_command(name);
    case (decoded.command)
      CA_ACT1: begin
        bit code_word_row_flag = decoded.row >= CODE_WORD_ROW;
        if (act1_waiting)
          violation($sformatf("ACT-1 to bank %0d while ACT-1 to bank %0d waits for its ACT-2", bank, act1_bank));
        attach(code_word_row_flag ? POS_CW_ACT1 : POS_DATA_ACT1, bank, name, 1'b1, 1'b1, key);
        act1_waiting = 1'b1;
        act1_bank = bank;
        act1_row_high = decoded.row;
        act1_cycle = cycle;
        act1_bundle = key;
        act1_code_word = code_word_row_flag;
      end
      CA_ACT2: begin
        int row;
        if (!act1_waiting) begin
          violation("ACT-2 without ACT-1");
          return;
        end
        act1_waiting = 1'b0;
        row = act1_row_high | decoded.row;
        check_activation(act1_bank);
        bank_row[act1_bank] = row;
        attach(act1_code_word ? POS_CW_ACT2 : POS_DATA_ACT2, act1_bank, name, 1'b1, 1'b1, key);
        if (key != act1_bundle && key >= 0 && act1_bundle >= 0)
          fail(CHANNEL, -1, "ACT-2 and its ACT-1 belong to different bundles");
        if (key < 0) return;
        if (act1_code_word) begin
          bundles[key].cw_bank = act1_bank;
          bundles[key].cw_row = row;
        end else begin
          bundles[key].data_bank = act1_bank;
          bundles[key].data_row = row;
        end
      end
      CA_RD, CA_WR, CA_MWR: begin
        bit code_word = bank_row[bank] >= CODE_WORD_ROW;
        bit write = decoded.command != CA_RD;
        int column = decoded.column;
        if (!decoded.auto_precharge) violation($sformatf("%s to bank %0d with AP = 0", name, bank));
        if (decoded.command == CA_WR && code_word) fail(CHANNEL, -1, "WR to a code-word row");
        if (decoded.command == CA_MWR && !code_word) fail(CHANNEL, -1, "MWR to a data row");
        check_column(bank, write);
        attach(code_word ? POS_CW_COLUMN : POS_DATA_COLUMN, bank, name, !write, write, key);
        if (key < 0) return;
        if (code_word) begin
          bundles[key].cw_column = column;
          if (bank != bundles[key].cw_bank) fail(CHANNEL, bundles[key].slot, "code-word column to another bank than its ACT");
        end else begin
          bundles[key].data_column = column;
          if (bank != bundles[key].data_bank) fail(CHANNEL, bundles[key].slot, "data column to another bank than its ACT");
        end
        if (decoded.command == CA_RD) begin
          push_read_beats(key, code_word, bank, bank_row[bank], column);
          if (!code_word) begin
            serve_read(key);

            // The bundle's code-word RD, if any, came 2 cycles before its data RD
            foreach (read_beats[CHANNEL][i])
              if (read_beats[CHANNEL][i].command_cycle == cycle ||
                  (read_beats[CHANNEL][i].code_word && read_beats[CHANNEL][i].command_cycle == cycle - 2))
                read_beats[CHANNEL][i].request_id = bundles[key].request_id;
          end
        end else begin
          if (decoded.command == CA_WR) begin
            serve_write(key);
            store_early_beats(key);
          end
          for (int beat = 0; beat < 2; beat++)
            captures.push_back('{command_cycle: cycle, frame: bundles[key].frame, beat: beat,
                                 bundle: key, code_word: code_word});
        end
      end

      // The start-up CAS-WS_FS comes 6 cycles before the first frame and sets the phase
      CA_CAS_SYNC: begin
        if (wck_expected() != 3'b000)
          fail(CHANNEL, -1, $sformatf("CAS-WS_FS while WCK is not stopped (CAS-WS_FS at %0d)", wck_sync));
        if (!phase_locked[CHANNEL]) begin
          lock_phase(cycle + CAS_SYNC_LEAD);
          if (first_frame[CHANNEL] != cycle + CAS_SYNC_LEAD)
            fail(CHANNEL, -1, $sformatf("CAS at an unexpected cycle: start-up CAS-WS_FS at %0d, first frame at %0d",
                                        cycle, first_frame[CHANNEL]));
        end else begin
          confirm_grid(CAS_SYNC_CYCLE);
          if (cycle != maintenance_end - CAS_SYNC_LEAD)
            fail(CHANNEL, -1, $sformatf("CAS at an unexpected cycle: CAS-WS_FS at %0d, the last maintenance frame gives %0d",
                                        cycle, maintenance_end - CAS_SYNC_LEAD));
        end
        wck_sync = cycle;
        wck_off = -1;
      end
      CA_CAS_OFF: begin
        if (!phase_locked[CHANNEL]) begin
          fail(CHANNEL, -1, "CAS at an unexpected cycle: CAS-WS_OFF before the CAS-WS_FS of start-up");
          return;
        end
        confirm_grid(CAS_OFF_CYCLE);
        if (!on_grid(CHANNEL, cycle - CAS_OFF_CYCLE))
          fail(CHANNEL, -1, $sformatf("CAS at an unexpected cycle: CAS-WS_OFF is not at cycle %0d of a frame", CAS_OFF_CYCLE));
        if (wck_expected() != 3'b111)
          fail(CHANNEL, -1, "CAS-WS_OFF while WCK not at full rate");
        if (cycle <= last_read_column + DEVICE_RL + BURST_END || cycle <= last_write_column + DEVICE_WL + BURST_END)
          fail(CHANNEL, -1, $sformatf("CAS-WS_OFF before the data of the columns at %0d (read) and %0d (write) ends",
                                      last_read_column, last_write_column));
        wck_off = cycle;
      end

      CA_REF: begin
        if (!phase_locked[CHANNEL]) begin
          fail(CHANNEL, -1, "REF before the CAS-WS_FS of start-up");
          return;
        end
        confirm_grid(REFRESH_CYCLE);
        if (!on_grid(CHANNEL, cycle - REFRESH_CYCLE))
          fail(CHANNEL, -1, $sformatf("REF is not at cycle %0d of a frame", REFRESH_CYCLE));
        if (wck_off != cycle - 1)
          fail(CHANNEL, -1, "REF without a CAS-WS_OFF in the cycle before");
        check_refresh();
      end
      CA_PRE: begin
        check_precharge(bank);
        attach(POS_CW_PRE, bank, name, 1'b1, 1'b0, key);
        if (key >= 0 && bank != bundles[key].cw_bank)
          fail(CHANNEL, bundles[key].slot, $sformatf("PRE to bank %0d, the bundle's code-word bank is %0d",
                                                     bank, bundles[key].cw_bank));
      end
      default: ;
    endcase
  endtask

  // ===========================================================================
  // Bundle completion
  // ===========================================================================

  task automatic finish_bundles();
    foreach (bundles[key]) begin
      bundle_t bundle = bundles[key];
      if (bundle.checked) begin
        if (cycle > bundle.frame + 260) bundles.delete(key);
        continue;
      end
      if (cycle <= bundle.frame + bundle_end(bundle.write, bundle.slot)) continue;
      bundles[key].checked = 1'b1;
      bundles_checked++;
      for (int position = 0; position < POSITIONS; position++) begin
        if (position == POS_CW_PRE || (!bundle.write && position == POS_CW_COLUMN)) continue;
        if (!bundle.seen[position])
          fail(CHANNEL, bundle.slot, $sformatf("%s bundle of frame %0d has no %s",
                                               bundle.write ? "write" : "read", bundle.frame,
                                               position_name(position_t'(position))));
      end

      // A read hit closes its code-word bank by PRE, a miss by the code-word RD
      if (!bundle.write && bundle.seen[POS_CW_COLUMN] == bundle.seen[POS_CW_PRE])
        fail(CHANNEL, bundle.slot, $sformatf("read bundle of frame %0d has %s", bundle.frame,
                                             bundle.seen[POS_CW_PRE] ? "both a code-word RD and a PRE"
                                                                     : "neither a code-word RD nor a PRE"));
      if (bundle.cw_bank != code_word_bank(bundle.data_bank))
        fail(CHANNEL, bundle.slot, $sformatf("code-word bank %0d for data bank %0d", bundle.cw_bank, bundle.data_bank));
      if (bundle.cw_row != code_word_row(bundle.data_row))
        fail(CHANNEL, bundle.slot, $sformatf("code-word row %0d for data row %0d", bundle.cw_row, bundle.data_row));
      if (bundle.cw_column >= 0 && bundle.cw_column != code_word_column(bundle.data_row, bundle.data_column))
        fail(CHANNEL, bundle.slot, $sformatf("code-word column %0d for data row %0d column %0d",
                                             bundle.cw_column, bundle.data_row, bundle.data_column));
    end
  endtask

  // ===========================================================================
  // Frame rules
  // ===========================================================================

  // Head of a queue that is certainly waiting at cycle when
  function automatic bit head_waiting(int requestor, bit write, longint when);
    foreach (history_ids[requestor][CHANNEL][write][i]) begin
      int id = history_ids[requestor][CHANNEL][write][i];
      if (requests[id].served && requests[id].served_cycle < when) continue;
      if (requests[id].responded && !requests[id].served) continue;
      return requests[id].port_cycle <= when - 10 && requests[id].older_unserved < 2 &&
             !requests[id].conflict;
    end
    return 1'b0;
  endfunction

  function automatic bit nothing_queued(bit write, longint when);
    for (int requestor = 0; requestor < 8; requestor++)
      foreach (history_ids[requestor][CHANNEL][write][i]) begin
        int id = history_ids[requestor][CHANNEL][write][i];
        if (requests[id].port_cycle > when - 2) continue;
        if (requests[id].served && requests[id].served_cycle < when) continue;
        return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic string kind_name(frame_kind_t kind);
    case (kind)
      FRAME_READ:  return "read";
      FRAME_WRITE: return "write";
      default:     return "idle";
    endcase
  endfunction

  // A pending value is taken in cycle 90 of the first idle or maintenance frame
  task automatic check_commit(longint frame);
    longint taken = frame + COMMIT_CYCLE;
    longint next = frame + FRAME_CYCLES;
    if (pending_sure[CHANNEL] < 0 || taken <= pending_cycle[CHANNEL] || !frame_idle(CHANNEL, frame)) return;
    if (!pending_valid[CHANNEL]) begin
      if (commit_frame[CHANNEL] > next && taken >= pending_sure[CHANNEL])
        fail(CHANNEL, -1, $sformatf("new setting first used in the frame at %0d, not after the idle frame at %0d",
                                    commit_frame[CHANNEL], frame));
      return;
    end
    if (taken < pending_sure[CHANNEL]) begin
      commit_maybe[CHANNEL] = 1'b1;
      return;
    end
    if (frame_fixed_old.exists(frame_key(CHANNEL, next)))
      fail(CHANNEL, -1, $sformatf("frame at %0d keeps the old setting after the idle frame at %0d with a commit pending",
                                  next, frame));
    commit_at(CHANNEL, next);
  endtask

  task automatic check_frame(longint frame);
    longint      key = frame_key(CHANNEL, frame);
    bit [7:0]    busy = frame_busy.exists(key) ? frame_busy[key] : 8'h00;
    frame_kind_t observed = frame_kind.exists(key) ? frame_kind[key] : FRAME_NONE;
    longint      decision = frame - 4;
    bit          reads_waiting = 1'b0;
    bit          writes_waiting = 1'b0;
    bit          reads_none;
    bit          writes_none;
    frame_kind_t expected;
    logic [31:0] slot_table = setting_of(CHANNEL, frame).slot_table;
    commit_state_t commit;

    check_commit(frame);
    if (maintenance_frame.exists(key)) begin
      if (busy != 0) fail(CHANNEL, -1, $sformatf("bundles in the maintenance frame at %0d", frame));
      return;
    end
    if (busy != 0) busy_frames[CHANNEL].push_back(frame);

    if (figure_from >= 0 && frame >= figure_from && frame + FRAME_CYCLES <= figure_to) begin
      figure_frames[CHANNEL]++;
      figure_bytes[CHANNEL] += 32 * $countones(busy);
    end

    if (frame <= lock_frame || frame < reset_release_cycle + 200) begin
      if (observed != FRAME_NONE) last_kind = observed;
      return;
    end
    frames_checked++;

    // A pending commit makes the frame idle; while unsure, idle is accepted too
    commit = commit_state(CHANNEL, decision);
    if (commit == COMMIT_PENDING) begin
      commit_frames++;
      if (busy != 0) begin
        fail(CHANNEL, -1, $sformatf("%s frame at %0d while a commit is pending at its decision", kind_name(observed), frame));
        last_kind = observed;
      end
      return;
    end
    if (commit == COMMIT_UNSURE && busy == 0) return;

    for (int requestor = 0; requestor < 8; requestor++) begin
      reads_waiting |= head_waiting(requestor, 1'b0, decision);
      writes_waiting |= head_waiting(requestor, 1'b1, decision);
    end
    reads_none = nothing_queued(1'b0, decision);
    writes_none = nothing_queued(1'b1, decision);

    if (observed == FRAME_READ && reads_none)
      fail(CHANNEL, -1, $sformatf("read frame at %0d while no read can be waiting at its decision", frame));
    if (observed == FRAME_WRITE && writes_none)
      fail(CHANNEL, -1, $sformatf("write frame at %0d while no write can be waiting at its decision", frame));
    if ((reads_waiting && writes_waiting) || (reads_waiting && writes_none) ||
        (writes_waiting && reads_none) || (reads_none && writes_none))
      type_decisions++;
    if (reads_waiting && writes_waiting) begin
      expected = last_kind == FRAME_READ ? FRAME_WRITE : FRAME_READ;
      if (observed != expected)
        fail(CHANNEL, -1, $sformatf("frame at %0d is %s with reads and writes waiting after %s",
                                    frame, kind_name(observed),
                                    last_kind == FRAME_NONE ? "no read or write frame" :
                                    last_kind == FRAME_READ ? "a read frame" : "a write frame"));
    end else if (reads_waiting && writes_none && observed != FRAME_READ)
      fail(CHANNEL, -1, $sformatf("frame at %0d is %s with only reads waiting", frame, kind_name(observed)));
    else if (writes_waiting && reads_none && observed != FRAME_WRITE)
      fail(CHANNEL, -1, $sformatf("frame at %0d is %s with only writes waiting", frame, kind_name(observed)));

    if (observed != FRAME_NONE) begin
      bit write = observed == FRAME_WRITE;
      for (int slot = 0; slot < SLOTS; slot++) begin
        int requestor = slot_requestor(slot_table, slot);
        longint take = frame + take_cycle(write, slot);
        take_checks++;
        if (head_waiting(requestor, write, take)) certain_heads++;
        if (!busy[slot] && head_waiting(requestor, write, take))
          fail(CHANNEL, slot, $sformatf("%s bundle of requestor %0d idle while its queue head waits since %0d",
                                        kind_name(observed), requestor, take));
      end
      last_kind = observed;
    end
  endtask

  // Both channels take REFRESH.interval in one absolute cycle of every frame
  localparam int INTERVAL_CYCLE = 6 - CHANNEL_OFFSET * CHANNEL;

  function automatic string interval_text(int lowest, int highest);
    return lowest == highest ? $sformatf("%0d", lowest) : $sformatf("%0d or %0d", lowest, highest);
  endfunction

  // Refresh schedule, seen in the cycle after REFRESH_CYCLE of each frame. The
  // frame before chose this one with the count of frames since the last
  // maintenance period and the interval taken in its own INTERVAL_CYCLE.
  task automatic frame_started(longint frame);
    int lowest;
    int highest;
    if (frame < maintenance_end) return;
    refresh_applied(frame - FRAME_CYCLES + INTERVAL_CYCLE, lowest, highest);
    if (last_refresh == frame + REFRESH_CYCLE) begin
      if (refresh_frames[CHANNEL] < lowest)
        fail(CHANNEL, -1, $sformatf("maintenance after %0d frames, REFRESH.interval is %s",
                                    refresh_frames[CHANNEL], interval_text(lowest, highest)));
      interval_frames[CHANNEL] = refresh_frames[CHANNEL];
      hold_extension[CHANNEL] = 0;
      maintenance_start[CHANNEL] = frame;
      maintenance_end = frame + MAINTENANCE_CYCLES;
      for (int index = 0; index < 4; index++)
        maintenance_frame[frame_key(CHANNEL, frame + FRAME_CYCLES * index)] = 1'b1;
      refresh_frames[CHANNEL] = 0;
      overdue_reported = 1'b0;
      return;
    end
    if (wck_off == frame + CAS_OFF_CYCLE)
      fail(CHANNEL, -1, $sformatf("CAS at an unexpected cycle: CAS-WS_OFF at %0d without a maintenance period", wck_off));
    if (refresh_frames[CHANNEL] >= highest && !overdue_reported) begin
      fail(CHANNEL, -1, $sformatf("no maintenance after %0d frames, REFRESH.interval is %s",
                                  refresh_frames[CHANNEL], interval_text(lowest, highest)));
      overdue_reported = 1'b1;
    end
    refresh_frames[CHANNEL]++;
  endtask

  // ===========================================================================
  // Cycle
  // ===========================================================================

  always @(posedge clk) begin
    // A netlist starts from random register values, which hold until the
    // first clock edge in reset, so the DFI is not read before it.
    if (!powered_up) begin
      if (!rst_n) powered_up = 1'b1;
    end else if (!dfi_reset_n) begin
      if (!was_reset) clear_device();
      was_reset = 1'b1;
      device_initialized[CHANNEL] = 1'b0;
      if (dfi_cs) fail(CHANNEL, -1, "command while dfi_reset_n is low");
    end else if (!reset_settling()) begin
      was_reset = 1'b0;
      check_refresh_due();
      if (dfi_cs && !device_initialized[CHANNEL]) begin
        fail(CHANNEL, -1, "command to a device whose mode registers are not set since its reset");
      end else if (dfi_cs) begin
        command();
      end else begin
        if (dfi_address != '0) violation($sformatf("DES with dfi_address %04h", dfi_address));
        if (act1_waiting && cycle - act1_cycle > T_AAD) begin
          violation($sformatf("ACT-1 of bank %0d at %0d has no ACT-2 within tAAD", act1_bank, act1_cycle));
          act1_waiting = 1'b0;
        end
      end
      check_wck();
      if (dfi_wrdata_en) capture_beat();
      if (captures.size() > 0 && cycle > captures[0].command_cycle + 26 + captures[0].beat) begin
        fail(CHANNEL, -1, $sformatf("no write data for the command at %0d", captures[0].command_cycle));
        void'(captures.pop_front());
      end
      finish_bundles();

      if (phase_locked[CHANNEL]) begin
        if (hold_shift[CHANNEL] != 0) begin
          grid[CHANNEL] += hold_shift[CHANNEL];
          next_frame += hold_shift[CHANNEL];
          maintenance_end += hold_shift[CHANNEL];
          hold_shift[CHANNEL] = 0;
          grid_tentative = 1'b1;
        end
        // A hold can outlast a frame, so the frames after the period wait for its shift
        while (next_frame + REFRESH_CYCLE + 1 <= cycle && !(hold_active && next_frame >= maintenance_end)) begin
          frame_started(next_frame);
          frames_to_check.push_back(next_frame);
          next_frame += FRAME_CYCLES;
        end
        while (frames_to_check.size() > 0 && frames_to_check[0] + 170 <= cycle)
          check_frame(frames_to_check.pop_front());
      end
    end
  end

endmodule
