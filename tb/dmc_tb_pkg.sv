// =============================================================================
// dmc_tb_pkg.sv : shared bench state, request records and cache model
// =============================================================================

package dmc_tb_pkg;

  import dmc_reference_model::*;

  // ===========================================================================
  // Run state
  // ===========================================================================

  longint  cycle = 0;
  int      failures = 0;
  int      failure_limit = 20;
  realtime reset_fall_time = -1.0;
  longint  reset_release_cycle = -1;
  bit      in_reset = 1'b1;
  int      reset_count = 0;
  real     clock_period_ns = 1.176;
  bit      trace = 1'b0;

  function automatic void fail(int channel, int slot, string what);
    $display("BENCH FAIL cycle %0d channel %0d slot %0d: %s", cycle, channel, slot, what);
    failures++;
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Outputs sampled at the first edge after rst_n falls were launched before it
  function automatic bit reset_settling();
    return in_reset || reset_fall_time > $realtime - clock_period_ns;
  endfunction

  function automatic void note(string what);
    $display("BENCH NOTE cycle %0d: %s", cycle, what);
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================

  typedef struct {
    int           requestor;
    int           channel;
    bit           write;
    logic [23:0]  address;
    logic [3:0]   tag;
    logic [255:0] data;
    longint       port_cycle;
    int           older_unserved;
    bit           conflict;
    bit           address_error;
    bit           image_known;
    logic [255:0] image;
    bit           served;
    longint       served_cycle;
    longint       frame;
    int           slot;
    bit           responded;
    longint       last_read_beat;
    bit           beat_dropped;
  } request_t;

  localparam int REQUEST_SLOTS = 16384;

  request_t requests [REQUEST_SLOTS];
  int       next_request = 0;
  int       pending_ids [8][2][2][$];
  int       history_ids [8][2][2][$];
  int       taken_count [8] = '{default: 0};

  logic [255:0] image [bit [26:0]];
  bit           image_unknown [bit [26:0]];

  function automatic bit [26:0] image_key(int requestor, logic [23:0] address);
    return {3'(requestor), address};
  endfunction

  function automatic logic [255:0] image_read(int requestor, logic [23:0] address);
    bit [26:0] key = image_key(requestor, address);
    if (image.exists(key)) return image[key];
    return background_data(address_channel(address), data_bank(requestor, address),
                           address_row(address), address_column(address));
  endfunction

  function automatic int unserved_count(int requestor, int channel, bit write);
    int count = 0;
    foreach (pending_ids[requestor][channel][write][i])
      if (!requests[pending_ids[requestor][channel][write][i]].served) count++;
    return count;
  endfunction

  function automatic bit unserved_address(int requestor, int channel, bit write, logic [23:0] address);
    foreach (pending_ids[requestor][channel][write][i]) begin
      int id = pending_ids[requestor][channel][write][i];
      if (!requests[id].served && requests[id].address == address) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int take_request(int requestor, bit write, logic [23:0] address,
                                      logic [3:0] tag, logic [255:0] data);
    int id = next_request % REQUEST_SLOTS;
    int channel = address_channel(address);
    request_t entry;
    next_request++;
    entry = '{default: '0};
    entry.requestor      = requestor;
    entry.channel        = channel;
    entry.write          = write;
    entry.address        = address;
    entry.tag            = tag;
    entry.data           = data;
    entry.port_cycle     = cycle;
    entry.older_unserved = unserved_count(requestor, channel, write);
    entry.conflict       = unserved_address(requestor, channel, !write, address);
    entry.address_error  = address_error(address);
    entry.served_cycle   = -1;
    entry.frame          = -1;
    entry.slot           = -1;
    entry.last_read_beat = -1;
    if (write && !entry.address_error) begin
      image[image_key(requestor, address)] = data;
      image_unknown.delete(image_key(requestor, address));
    end
    if (!write) begin
      entry.image       = image_read(requestor, address);
      entry.image_known = !image_unknown.exists(image_key(requestor, address));
    end
    requests[id] = entry;
    if (trace)
      $display("BENCH TRACE cycle %0d: rq%0d takes %s %06h tag %0d as request %0d", cycle, requestor,
               write ? "write" : "read", address, tag, id);
    pending_ids[requestor][channel][write].push_back(id);
    history_ids[requestor][channel][write].push_back(id);
    taken_count[requestor]++;
    return id;
  endfunction

  function automatic int outstanding(int requestor);
    int count = 0;
    for (int channel = 0; channel < 2; channel++)
      for (int kind = 0; kind < 2; kind++)
        count += pending_ids[requestor][channel][kind].size();
    return count;
  endfunction

  function automatic int outstanding_all();
    int count = 0;
    for (int requestor = 0; requestor < 8; requestor++)
      count += outstanding(requestor);
    return count;
  endfunction

  function automatic void retire(int id);
    int requestor = requests[id].requestor;
    int channel = requests[id].channel;
    bit write = requests[id].write;
    requests[id].responded = 1'b1;
    foreach (pending_ids[requestor][channel][write][i])
      if (pending_ids[requestor][channel][write][i] == id) begin
        pending_ids[requestor][channel][write].delete(i);
        break;
      end
  endfunction

  // History is kept while the frame rules may still look at it
  function automatic void prune_history();
    for (int requestor = 0; requestor < 8; requestor++)
      for (int channel = 0; channel < 2; channel++)
        for (int kind = 0; kind < 2; kind++)
          while (history_ids[requestor][channel][kind].size() > 0) begin
            int id = history_ids[requestor][channel][kind][0];
            if (!requests[id].responded || requests[id].port_cycle > cycle - 2000) break;
            void'(history_ids[requestor][channel][kind].pop_front());
          end
  endfunction

  // ===========================================================================
  // Settings and their commit
  // ===========================================================================

  typedef struct {
    logic [31:0] slot_table;
    int          rdlat;
    int          wrlat;
  } setting_t;

  setting_t committed [2];
  setting_t previous [2];
  longint   commit_frame [2] = '{0, 0};
  setting_t pending_setting [2];
  bit       pending_valid [2] = '{0, 0};
  longint   pending_cycle [2] = '{0, 0};
  longint   pending_sure [2] = '{-1, -1};
  bit       commit_maybe [2] = '{0, 0};
  bit       frame_fixed_old [longint];

  localparam int     COMMIT_CYCLE  = 90;
  localparam longint NEVER         = 64'h7FFF_FFFF_FFFF;

  typedef enum int {COMMIT_NONE, COMMIT_PENDING, COMMIT_UNSURE} commit_state_t;

  function automatic setting_t reset_setting();
    setting_t value;
    value.slot_table = SLOT_TABLE_RESET;
    value.rdlat = RDLAT_RESET;
    value.wrlat = WRLAT_RESET;
    return value;
  endfunction

  function automatic longint frame_key(int channel, longint frame);
    return frame * 2 + channel;
  endfunction

  function automatic setting_t setting_of(int channel, longint frame);
    return frame >= commit_frame[channel] ? committed[channel] : previous[channel];
  endfunction

  // Frame records, filled by the device model and the response monitor
  bit [7:0]    frame_busy [longint];
  frame_kind_t frame_kind [longint];

  // Busy frames whose setting is final once their channel has no commit in doubt
  longint      busy_frames [2][$];
  setting_t    frame_setting [longint];

  function automatic bit frame_idle(int channel, longint frame);
    longint key = frame_key(channel, frame);
    return !frame_busy.exists(key) || frame_busy[key] == 0;
  endfunction

  // The value is taken in cycle 90 of the frame before, which must have had no bundle
  function automatic bit may_commit(int channel, longint frame);
    return pending_valid[channel] && frame > commit_frame[channel] &&
           frame - FRAME_CYCLES + COMMIT_CYCLE > pending_cycle[channel] &&
           frame_idle(channel, frame - FRAME_CYCLES) && !frame_fixed_old.exists(frame_key(channel, frame));
  endfunction

  // The write may be pending from its start and certainly is from 4 cycles after its acknowledge
  function automatic commit_state_t commit_state(int channel, longint decision);
    if (pending_sure[channel] < 0 || decision <= pending_cycle[channel]) return COMMIT_NONE;
    if (!pending_valid[channel]) begin
      if (decision >= commit_frame[channel] - 4) return COMMIT_NONE;
    end else if (commit_maybe[channel]) begin
      return COMMIT_UNSURE;
    end
    return decision >= pending_sure[channel] ? COMMIT_PENDING : COMMIT_UNSURE;
  endfunction

  function automatic void commit_at(int channel, longint frame);
    previous[channel] = committed[channel];
    committed[channel] = pending_setting[channel];
    commit_frame[channel] = frame;
    pending_valid[channel] = 1'b0;
    note($sformatf("channel %0d commits slot table %06h rdlat %0d wrlat %0d at frame %0d",
                   channel, committed[channel].slot_table, committed[channel].rdlat,
                   committed[channel].wrlat, frame));
  endfunction

  // The commit may have come in an earlier frame that showed neither setting
  function automatic longint earliest_commit(int channel, longint frame);
    longint found = -1;
    for (longint start = frame; start - FRAME_CYCLES + COMMIT_CYCLE > pending_cycle[channel]; start -= FRAME_CYCLES) begin
      if (frame_fixed_old.exists(frame_key(channel, start)) || start <= commit_frame[channel]) break;
      if (may_commit(channel, start)) found = start;
    end
    return found;
  endfunction

  // Decides the setting of a frame from one observed value; returns 0 when neither fits
  function automatic bit settle(int channel, longint frame, int observed, int old_value, int new_value);
    if (pending_valid[channel] && observed == new_value && observed != old_value &&
        earliest_commit(channel, frame) >= 0) begin
      commit_at(channel, earliest_commit(channel, frame));
      return 1'b1;
    end
    if (observed == old_value) begin
      if (may_commit(channel, frame) && old_value != new_value)
        frame_fixed_old[frame_key(channel, frame)] = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit settle_rdlat(int channel, longint frame, int rdlat);
    return settle(channel, frame, rdlat, setting_of(channel, frame).rdlat, pending_setting[channel].rdlat);
  endfunction

  function automatic bit settle_wrlat(int channel, longint frame, int wrlat);
    return settle(channel, frame, wrlat, setting_of(channel, frame).wrlat, pending_setting[channel].wrlat);
  endfunction

  // ===========================================================================
  // Phase of each channel
  // ===========================================================================

  bit     phase_locked [2] = '{0, 0};
  longint grid [2] = '{0, 0};
  longint first_frame [2] = '{0, 0};
  longint maintenance_start [2] = '{-1, -1};
  longint init_complete_cycle [2] = '{-1, -1};
  bit     hold_active = 1'b0;
  longint hold_extension [2] = '{0, 0};
  longint hold_shift [2] = '{0, 0};
  bit     update_late [2] = '{0, 0};

  function automatic bit on_grid(int channel, longint start);
    longint offset = start - grid[channel];
    return phase_locked[channel] && (offset % FRAME_CYCLES) == 0;
  endfunction

  // ===========================================================================
  // Device storage, shared by the device model and the checkers
  // ===========================================================================

  logic [255:0] memory [bit [26:0]];

  function automatic bit [26:0] memory_key(int channel, int bank, int row, int column);
    return {1'(channel), 4'(bank), 16'(row), 6'(column)};
  endfunction

  function automatic logic [255:0] memory_read(int channel, int bank, int row, int column);
    bit [26:0] key = memory_key(channel, bank, row, column);
    if (memory.exists(key)) return memory[key];
    return background_burst(channel, bank, row, column);
  endfunction

  function automatic void memory_write_beat(int channel, int bank, int row, int column, int beat,
                                            logic [127:0] data, logic [15:0] mask);
    bit [26:0] key = memory_key(channel, bank, row, column);
    logic [255:0] burst = memory_read(channel, bank, row, column);
    for (int i = 0; i < 16; i++)
      if (!mask[i]) burst[128*beat + 8*i +: 8] = data[8*i +: 8];
    memory[key] = burst;
  endfunction

  function automatic void memory_flip(int channel, int bank, int row, int column, int bit_index);
    bit [26:0] key = memory_key(channel, bank, row, column);
    logic [255:0] burst = memory_read(channel, bank, row, column);
    burst[bit_index] = ~burst[bit_index];
    memory[key] = burst;
  endfunction

  // Flip a bit of a stored data burst (check 0) or of its check bytes (check 1)
  function automatic void inject_error(int requestor, logic [23:0] address, bit check, int bit_index);
    int channel = address_channel(address);
    int bank = data_bank(requestor, address);
    int row = address_row(address);
    int column = address_column(address);
    if (check)
      memory_flip(channel, code_word_bank(bank), code_word_row(row), code_word_column(row, column),
                  32 * check_offset(column) + bit_index);
    else
      memory_flip(channel, bank, row, column, bit_index);
  endfunction

  // ===========================================================================
  // PHY read pipe and test controls
  // ===========================================================================

  typedef struct {
    longint       command_cycle;
    longint       frame;
    int           beat;
    int           request_id;
    bit           code_word;
    longint       line;
    logic [127:0] data;
  } read_beat_t;

  read_beat_t read_beats [2][$];
  int         drop_data_beat [2] = '{0, 0};
  int         drop_code_beat [2] = '{0, 0};
  int         drop_code_index [2] = '{1, 1};
  int         init_delay [2] = '{8, 8};
  // A PHY that stays initialized through rst_n answers dfi_init_start by
  // lowering dfi_init_complete after init_answer cycles (tinit_start).
  bit         phy_keeps_init [2] = '{0, 0};
  int         init_answer [2] = '{3, 3};
  bit         device_initialized [2] = '{0, 0};
  longint     phyupd_raise [2] = '{-1, -1};
  int         phyupd_length [2] = '{50, 50};
  logic [1:0] phyupd_type [2] = '{2'd0, 2'd0};
  int         phyupd_acks [2] = '{0, 0};
  int         phyupd_served [2] = '{0, 0};

  // Device above 85 C from this cycle on, cool while negative
  longint     device_hot_from = -1;

  // ===========================================================================
  // Metadata cache model
  // ===========================================================================

  typedef enum int {LINE_ABSENT, LINE_PENDING, LINE_PRESENT, LINE_UNKNOWN} line_state_t;

  line_state_t  line_state [longint];
  longint       line_fill_first [longint];
  longint       line_fill_last [longint];
  bit           line_fill_spoiled [longint];
  bit           line_bad_parity [longint];
  longint       set_lines [128][$];
  longint       set_lru [128];
  logic [255:0] shadow [longint];
  bit           inject_armed [2] = '{0, 0};
  longint       inject_cycle [2] = '{0, 0};
  longint       parity_pulses [2][$];
  int           cache_hits [2] = '{0, 0};
  int           cache_misses [2] = '{0, 0};

  // The line in the LRU way where the rules fix it, or one of these
  localparam longint LRU_UNKNOWN = -1;
  localparam longint LRU_EMPTY   = -2;

  // A hit or a write hit makes its line the most recent
  function automatic void make_recent(int set_index, longint key);
    int     others = 0;
    longint other_line = LRU_EMPTY;
    bit     certain = 1'b1;
    foreach (set_lines[set_index][i]) begin
      longint other = set_lines[set_index][i];
      line_state_t state = state_of(other);
      if (other == key || state == LINE_ABSENT) continue;
      others++;
      other_line = other;
      if (state != LINE_PRESENT) certain = 1'b0;
    end
    if (others == 0) set_lru[set_index] = LRU_EMPTY;
    else if (others == 1 && certain) set_lru[set_index] = other_line;
    else set_lru[set_index] = LRU_UNKNOWN;
  endfunction

  function automatic longint line_key(int channel, int bank, int row, int column);
    return longint'(memory_key(channel, bank, row, column));
  endfunction

  function automatic line_state_t state_of(longint key);
    return line_state.exists(key) ? line_state[key] : LINE_ABSENT;
  endfunction

  function automatic void set_state(int set_index, longint key, line_state_t state);
    bit member = 1'b0;
    line_state[key] = state;
    foreach (set_lines[set_index][i])
      if (set_lines[set_index][i] == key) member = 1'b1;
    if (!member && state != LINE_ABSENT) set_lines[set_index].push_back(key);
    if (state == LINE_ABSENT) line_bad_parity.delete(key);
  endfunction

  function automatic void cache_reset();
    line_state.delete();
    line_fill_first.delete();
    line_fill_last.delete();
    line_fill_spoiled.delete();
    line_bad_parity.delete();
    shadow.delete();
    foreach (set_lines[i]) begin
      set_lines[i].delete();
      set_lru[i] = LRU_UNKNOWN;
    end
    inject_armed = '{0, 0};
  endfunction

  // Pending lines whose fill window has passed become present
  function automatic void settle_fills(int set_index, longint lookup, output int certain_pending,
                                       output int maybe_pending);
    longint kept [$];
    foreach (set_lines[set_index][i])
      if (state_of(set_lines[set_index][i]) != LINE_ABSENT) kept.push_back(set_lines[set_index][i]);
    set_lines[set_index] = kept;
    certain_pending = 0;
    maybe_pending = 0;
    foreach (set_lines[set_index][i]) begin
      longint key = set_lines[set_index][i];
      if (state_of(key) == LINE_PENDING) begin
        // A fill with a missing code-word beat writes the way invalid
        if (lookup > line_fill_last[key]) begin
          line_state[key] = line_fill_spoiled.exists(key) ? LINE_ABSENT : LINE_PRESENT;
          line_fill_spoiled.delete(key);
        end else if (lookup < line_fill_first[key]) certain_pending++;
        else maybe_pending++;
      end
    end
  endfunction

  // Lookup of one line at cycle lookup. For a read, expected is 0 miss, 1 hit or
  // 2 either, and the model follows the observed outcome. parity is 0 none,
  // 1 certain or 2 possible.
  function automatic void cache_lookup(int channel, int set_index, longint key, bit write,
                                       longint lookup, bit observed_hit,
                                       longint fill_first, longint fill_last,
                                       output int expected, output int parity);
    int certain_pending;
    int maybe_pending;
    bit own_bad = 1'b0;
    line_state_t state;
    settle_fills(set_index, lookup, certain_pending, maybe_pending);
    parity = 0;
    foreach (set_lines[set_index][i]) begin
      longint other = set_lines[set_index][i];
      if (line_bad_parity.exists(other)) begin
        line_state_t other_state = state_of(other);
        if (other_state == LINE_PRESENT) begin
          parity = 1;
          if (other == key) own_bad = 1'b1;
          set_state(set_index, other, LINE_ABSENT);
        end else if (other_state == LINE_UNKNOWN || (other_state == LINE_PENDING && lookup >= line_fill_first[other])) begin
          if (parity == 0) parity = 2;
        end
      end
    end
    state = state_of(key);
    expected = 2;

    if (write) begin
      if (state == LINE_PRESENT) make_recent(set_index, key);
      if (state == LINE_PENDING) begin
        if (lookup < line_fill_first[key]) set_state(set_index, key, LINE_ABSENT);
        else set_state(set_index, key, LINE_UNKNOWN);
      end
      return;
    end

    case (state)
      LINE_PRESENT: expected = 1;
      LINE_PENDING: expected = lookup < line_fill_first[key] ? 0 : 2;
      LINE_ABSENT:  expected = 0;
      default:      expected = 2;
    endcase
    if (own_bad) expected = 0;
    if (parity == 2) expected = 2;

    if (observed_hit) begin
      set_state(set_index, key, LINE_PRESENT);
      make_recent(set_index, key);
      return;
    end
    if (state == LINE_PENDING && lookup < line_fill_first[key]) return;

    // Allocation of a read miss
    if (certain_pending >= 2) begin
      if (state != LINE_PENDING) set_state(set_index, key, LINE_ABSENT);
      return;
    end
    if (certain_pending + maybe_pending >= 2 || state == LINE_PENDING) begin
      foreach (set_lines[set_index][i])
        if (state_of(set_lines[set_index][i]) == LINE_PRESENT) line_state[set_lines[set_index][i]] = LINE_UNKNOWN;
      set_state(set_index, key, LINE_UNKNOWN);
      set_lru[set_index] = LRU_UNKNOWN;
      return;
    end
    if (certain_pending == 0 && set_lru[set_index] != LRU_UNKNOWN) begin
      // The victim is known: the line in the LRU way goes, the other stays
      if (set_lru[set_index] != LRU_EMPTY) line_state[set_lru[set_index]] = LINE_ABSENT;
    end else begin
      foreach (set_lines[set_index][i]) begin
        longint other = set_lines[set_index][i];
        if (other != key && state_of(other) == LINE_PRESENT)
          line_state[other] = certain_pending == 1 ? LINE_ABSENT : LINE_UNKNOWN;
        if (other != key && state_of(other) == LINE_UNKNOWN && certain_pending == 1)
          line_state[other] = LINE_ABSENT;
      end
    end
    set_lru[set_index] = LRU_UNKNOWN;
    set_state(set_index, key, LINE_PENDING);
    line_fill_spoiled.delete(key);
    line_fill_first[key] = fill_first;
    line_fill_last[key] = fill_last;
    if (inject_armed[channel] && fill_first > inject_cycle[channel]) begin
      line_bad_parity[key] = 1'b1;
      inject_armed[channel] = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Responses
  // ===========================================================================

  typedef struct {
    int           request_id;
    int           channel;
    longint       frame;
    int           slot;
    bit           write;
    bit           ready;
    logic [255:0] data;
    logic [1:0]   status;
    bit           check_data;
    bit           hit;
  } response_t;

  response_t scheduled [8][$];

  function automatic longint response_due(response_t entry);
    return entry.frame + response_cycle(entry.slot, setting_of(entry.channel, entry.frame).rdlat);
  endfunction

  // Register model of error reporting
  int          ce_count [2] = '{0, 0};
  int          ue_count [2] = '{0, 0};
  int          parity_count [2] = '{0, 0};
  logic [31:0] last_error [2] = '{0, 0};
  int          read_return_worst = -1;
  int          latency_seen [8][2];
  int          latency_rdlat [8][2];

  // Frame rule statistics
  int frames_checked = 0;
  int bundles_checked = 0;
  int take_checks = 0;
  int certain_heads = 0;
  int type_decisions = 0;
  int commit_frames = 0;
  int figure_bytes [2] = '{0, 0};
  int figure_frames [2] = '{0, 0};
  longint figure_from = -1;
  longint figure_to = -1;

  // ===========================================================================
  // Reset of the core domain
  // ===========================================================================

  function automatic void drop_in_flight();
    for (int requestor = 0; requestor < 8; requestor++) begin
      for (int channel = 0; channel < 2; channel++)
        for (int kind = 0; kind < 2; kind++) begin
          foreach (pending_ids[requestor][channel][kind][i]) begin
            int id = pending_ids[requestor][channel][kind][i];
            requests[id].responded = 1'b1;
            if (requests[id].write && !requests[id].address_error)
              image_unknown[image_key(requestor, requests[id].address)] = 1'b1;
          end
          pending_ids[requestor][channel][kind].delete();
          history_ids[requestor][channel][kind].delete();
        end
      scheduled[requestor].delete();
    end
    for (int channel = 0; channel < 2; channel++) begin
      committed[channel] = reset_setting();
      previous[channel] = reset_setting();
      commit_frame[channel] = 0;
      pending_valid[channel] = 1'b0;
      pending_sure[channel] = -1;
      commit_maybe[channel] = 1'b0;
      phase_locked[channel] = 1'b0;
      maintenance_start[channel] = -1;
      read_beats[channel].delete();
      ce_count[channel] = 0;
      ue_count[channel] = 0;
      parity_count[channel] = 0;
      last_error[channel] = '0;
      parity_pulses[channel].delete();
    end
    frame_busy.delete();
    frame_kind.delete();
    frame_fixed_old.delete();
    busy_frames[0].delete();
    busy_frames[1].delete();
    frame_setting.delete();
    hold_active = 1'b0;
    hold_shift = '{0, 0};
    hold_extension = '{0, 0};
    refresh_writes.delete();
    refresh_frames = '{0, 0};
    cache_reset();
  endfunction

  // ===========================================================================
  // Refresh schedule
  // ===========================================================================

  // A REFRESH write reaches the core between the start of its access and
  // 4 cycles after its acknowledge, which is the cycle from which it is sure
  typedef struct {
    int     value;
    longint start;
    longint sure;
  } refresh_write_t;

  refresh_write_t refresh_writes [$];
  int             refresh_frames [2] = '{0, 0};

  // Count of frames at the start of the last maintenance period
  int             interval_frames [2] = '{-1, -1};

  function automatic void refresh_write(int value);
    refresh_write_t entry;
    entry.value = value;
    entry.start = cycle;
    entry.sure = NEVER;
    refresh_writes.push_back(entry);
  endfunction

  function automatic void refresh_acknowledged(longint finish);
    if (refresh_writes.size() > 0) refresh_writes[$].sure = finish + 4;
  endfunction

  // A write cut by reg_rst_n has landed by now when the register reads its value, and never otherwise
  function automatic void refresh_settled(int value);
    if (refresh_writes.size() == 0 || refresh_writes[$].sure != NEVER) return;
    if (refresh_writes[$].value == value) refresh_writes[$].sure = cycle;
    else void'(refresh_writes.pop_back());
  endfunction

  // Lowest and highest value the core can have taken in cycle latch
  function automatic void refresh_applied(longint latch, output int lowest, output int highest);
    lowest = int'(REFRESH_RESET);
    highest = lowest;
    foreach (refresh_writes[i]) begin
      int value = refresh_writes[i].value;
      if (refresh_writes[i].sure <= latch) begin
        lowest = value;
        highest = value;
      end else if (refresh_writes[i].start <= latch) begin
        if (value < lowest) lowest = value;
        if (value > highest) highest = value;
      end
    end
  endfunction

  // ===========================================================================
  // Traffic
  // ===========================================================================

  typedef struct {
    bit           write;
    logic [23:0]  address;
    logic [255:0] data;
    int           gap;
  } request_plan_t;

  typedef enum int {TRAFFIC_OFF, TRAFFIC_WORKLOAD, TRAFFIC_RANDOM, TRAFFIC_READS, TRAFFIC_WRITES} traffic_t;

  request_plan_t plans [8][$];
  traffic_t      traffic [8] = '{default: TRAFFIC_OFF};
  longint        traffic_stop = -1;
  int            pool_rows = 4;
  int            pool_row_base = 16;
  int            random_gap_max = 3;
  int            address_error_rate = 0;

  function automatic logic [255:0] random_burst();
    logic [255:0] burst;
    for (int word = 0; word < 8; word++) burst[32*word +: 32] = $urandom;
    return burst;
  endfunction

  function automatic logic [23:0] pool_address(int requestor, int channel);
    int row = pool_row_base + 8 * requestor + int'($urandom_range(pool_rows - 1));
    return make_address(channel, requestor + 8 * int'($urandom_range(1)), row, int'($urandom_range(63)));
  endfunction

  function automatic void plan(int requestor, bit write, logic [23:0] address, logic [255:0] data, int gap = 0);
    request_plan_t entry;
    entry.write = write;
    entry.address = address;
    entry.data = data;
    entry.gap = gap;
    plans[requestor].push_back(entry);
  endfunction

  function automatic bit next_plan(int requestor, output request_plan_t entry);
    int best_channel = 0;
    int best_kind = 0;
    int best = 1000;
    if (plans[requestor].size() > 0) begin
      entry = plans[requestor].pop_front();
      return 1'b1;
    end
    if (traffic[requestor] == TRAFFIC_OFF || (traffic_stop >= 0 && cycle >= traffic_stop)) return 1'b0;
    entry.data = random_burst();
    entry.gap = 0;
    if (traffic[requestor] == TRAFFIC_WORKLOAD) begin
      // Feed the emptiest queue so that every queue keeps a head
      int start = int'($urandom_range(3));
      for (int index = 0; index < 4; index++) begin
        int choice = (start + index) % 4;
        int count = unserved_count(requestor, choice / 2, 1'(choice % 2));
        if (count < best) begin
          best = count;
          best_channel = choice / 2;
          best_kind = choice % 2;
        end
      end
      entry.write = 1'(best_kind);
      for (int attempt = 0; attempt < 8; attempt++) begin
        entry.address = pool_address(requestor, best_channel);
        if (!unserved_address(requestor, best_channel, !entry.write, entry.address)) break;
      end
      return 1'b1;
    end
    case (traffic[requestor])
      TRAFFIC_READS:  entry.write = 1'b0;
      TRAFFIC_WRITES: entry.write = 1'b1;
      default:        entry.write = 1'($urandom_range(1));
    endcase
    entry.address = pool_address(requestor, int'($urandom_range(1)));
    if (address_error_rate > 0 && $urandom_range(address_error_rate - 1) == 0)
      entry.address[23:8] = 16'(CODE_WORD_ROW + int'($urandom_range(8000)));
    entry.gap = int'($urandom_range(random_gap_max));
    return 1'b1;
  endfunction

endpackage
