// =============================================================================
// dmc_scheduler.sv : frame timer, command tables and DFI commands
// =============================================================================

module dmc_scheduler #(
  parameter int CHANNEL = 0
) (
  input  logic             clk,
  input  logic             rst,

  // Settings
  input  logic [23:0]      cfg_slot_table,
  input  logic [5:0]       cfg_rdlat,
  input  logic [5:0]       cfg_wrlat,
  input  logic             cfg_pending,
  output logic             cfg_commit,
  output logic             cfg_stage,
  input  logic [4:0]       cfg_refresh_interval,
  output logic [23:0]      active_slot_table,
  output logic [5:0]       active_rdlat,
  output logic [5:0]       active_wrlat,

  // Start, hold and status
  input  logic             sweep_done,
  output logic             start_ready,
  input  logic             start,
  output logic             hold_request,
  input  logic             hold,
  output logic             running,
  output logic             phyupd_late,

  // Queue heads and take
  input  logic [7:0]       read_waiting,
  input  logic [7:0]       write_waiting,
  input  logic [8*27-1:0]  read_head,
  input  logic [8*27-1:0]  write_head,
  input  logic [8*3-1:0]   write_head_burst,
  output logic             pop_valid,
  output logic             pop_write,
  output logic [2:0]       pop_requestor,

  // Frame timing and bundle descriptors
  output logic [6:0]       frame_cycle,
  output logic             tick,
  output logic [7:0]       bundle_valid,
  output logic [7:0]       bundle_write,
  output logic [8*23-1:0]  bundle_addr,
  output logic [8*4-1:0]   bundle_tag,
  output logic [8*3-1:0]   bundle_burst,

  // Hit decision of the read lookup, registered in frame cycle 39 + 8s
  input  logic             lookup_miss,

  // DFI command and control
  output logic             dfi_cs,
  output logic [13:0]      dfi_address,
  output logic             dfi_wck_en,
  output logic             dfi_wck_cs,
  output logic [1:0]       dfi_wck_toggle,
  output logic             dfi_init_start,
  input  logic             dfi_init_complete,
  input  logic             dfi_phyupd_req,
  output logic             dfi_phyupd_ack,
  output logic             dfi_reset_n
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [1:0] FRAME_IDLE        = 2'd0;
  localparam logic [1:0] FRAME_READ        = 2'd1;
  localparam logic [1:0] FRAME_WRITE       = 2'd2;
  localparam logic [1:0] FRAME_MAINTENANCE = 2'd3;

  localparam logic [3:0] CMD_NONE      = 4'd0;
  localparam logic [3:0] CMD_ACT1_CODE = 4'd1;
  localparam logic [3:0] CMD_ACT2_CODE = 4'd2;
  localparam logic [3:0] CMD_ACT1_DATA = 4'd3;
  localparam logic [3:0] CMD_ACT2_DATA = 4'd4;
  localparam logic [3:0] CMD_RD_CODE   = 4'd5;
  localparam logic [3:0] CMD_RD_DATA   = 4'd6;
  localparam logic [3:0] CMD_WR        = 4'd7;
  localparam logic [3:0] CMD_MWR       = 4'd8;
  localparam logic [3:0] CMD_PRE_CODE  = 4'd9;
  localparam logic [3:0] CMD_REF       = 4'd10;
  localparam logic [3:0] CMD_WCK_SYNC  = 4'd11;
  localparam logic [3:0] CMD_WCK_STOP  = 4'd12;

  localparam logic [1:0] WCK_STATIC    = 2'b00;
  localparam logic [1:0] WCK_PREAMBLE  = 2'b10;
  localparam logic [1:0] WCK_FULL_RATE = 2'b11;

  // Channel 1 is 6 cycles behind, so its hold check sits 6 frame cycles
  // earlier in the same absolute cycle as channel 0's.
  localparam logic [6:0] START_CYCLE = 7'(89 - 6 * CHANNEL);
  localparam logic [6:0] CHECK_CYCLE = 7'(86 - 6 * CHANNEL);
  localparam logic [6:0] LATCH_CYCLE = 7'(6 - 6 * CHANNEL);
  localparam logic [6:0] STAGE_CYCLE = 7'(84 - 6 * CHANNEL);

  localparam logic [6:0] COMMIT_CYCLE    = 7'd90;
  localparam logic [6:0] CHOICE_CYCLE    = 7'd92;
  localparam logic [6:0] REF_CYCLE       = 7'd84;
  localparam logic [6:0] WCK_SYNC_CYCLE  = 7'd90;
  localparam logic [6:0] WCK_STOP_CYCLE  = 7'd83;

  localparam logic [23:0] SLOT_TABLE_RESET = 24'hFAC688;
  localparam logic [5:0]  RDLAT_RESET      = 6'd24;
  localparam logic [5:0]  WRLAT_RESET      = 6'd9;
  localparam logic [4:0]  REFRESH_RESET    = 5'd30;

  // ===========================================================================
  // Command tables
  // ===========================================================================

  // Every ACT-2 of both tables lies on the 6-cycle grid, in slot order, and
  // each ACT-1 comes two cycles before its ACT-2. Slot s activates at 12s and
  // 12s + 6: a read bundle its code-word bank first, a write bundle its data
  // bank first.

  // Code-word bank precharge of a read hit, by slot
  function automatic int read_precharge(int s);
    case (s)
      0:       return 50;
      1:       return 62;
      2:       return 68;
      3:       return 74;
      4:       return 86;
      5:       return 98;
      6:       return 110;
      default: return 122;
    endcase
  endfunction

  // Read frame entries {command, slot} by frame cycle. Cycle 94 holds the
  // next frame's first ACT-1, and cycles 1, 2, 3, 9, 11, 14 and 26 the
  // previous frame's columns of slots 6 and 7 and precharges of slots 5 to 7.
  function automatic logic [96*7-1:0] read_table();
    logic [96*7-1:0] table_bits;
    table_bits = '0;
    for (int s = 0; s < 8; s++) begin
      table_bits[7 * ((12 * s + 94) % 96) +: 7] = {CMD_ACT1_CODE, 3'(s)};
      table_bits[7 * (12 * s) +: 7]             = {CMD_ACT2_CODE, 3'(s)};
      table_bits[7 * (12 * s + 4) +: 7]         = {CMD_ACT1_DATA, 3'(s)};
      table_bits[7 * (12 * s + 6) +: 7]         = {CMD_ACT2_DATA, 3'(s)};
      table_bits[7 * ((49 + 8 * s) % 96) +: 7]  = {CMD_RD_CODE, 3'(s)};
      table_bits[7 * ((51 + 8 * s) % 96) +: 7]  = {CMD_RD_DATA, 3'(s)};
      table_bits[7 * (read_precharge(s) % 96) +: 7] = {CMD_PRE_CODE, 3'(s)};
    end
    return table_bits;
  endfunction

  // Write frame entries. Cycles 5, 11, 17 and 23 hold the previous frame's
  // columns of slots 6 and 7, and cycle 94 the next frame's first ACT-1. The
  // MWR comes before the WR, so that the check bytes are read out before the
  // slot four places on encodes into the same store entry.
  function automatic logic [96*7-1:0] write_table();
    logic [96*7-1:0] table_bits;
    table_bits = '0;
    for (int s = 0; s < 8; s++) begin
      table_bits[7 * ((12 * s + 94) % 96) +: 7] = {CMD_ACT1_DATA, 3'(s)};
      table_bits[7 * (12 * s) +: 7]             = {CMD_ACT2_DATA, 3'(s)};
      table_bits[7 * (12 * s + 4) +: 7]         = {CMD_ACT1_CODE, 3'(s)};
      table_bits[7 * (12 * s + 6) +: 7]         = {CMD_ACT2_CODE, 3'(s)};
      table_bits[7 * ((12 * s + 29) % 96) +: 7] = {CMD_MWR, 3'(s)};
      table_bits[7 * ((12 * s + 35) % 96) +: 7] = {CMD_WR, 3'(s)};
    end
    return table_bits;
  endfunction

  localparam logic [96*7-1:0] READ_TABLE  = read_table();
  localparam logic [96*7-1:0] WRITE_TABLE = write_table();

  // ===========================================================================
  // Reset, DFI init and start
  // ===========================================================================

  logic init_complete;
  logic init_low_seen;
  logic init_finished;
  logic init_done;
  logic started;
  logic start_now;

  always_ff @(posedge clk) begin
    dfi_reset_n   <= !rst;
    init_complete <= dfi_init_complete;
  end

  // Every core reset resets the device, so init is asked for again. A PHY
  // that stayed initialized keeps dfi_init_complete high until it answers
  // dfi_init_start, so the level counts as complete only once it has been
  // low since the release.
  assign init_finished = init_done || (init_low_seen && init_complete);

  always_ff @(posedge clk) begin
    if (rst) begin
      init_low_seen  <= 1'b0;
      init_done      <= 1'b0;
      dfi_init_start <= 1'b0;
      start_ready    <= 1'b0;
    end else begin
      init_low_seen  <= init_low_seen || !init_complete;
      init_done      <= init_finished;
      dfi_init_start <= !init_finished;
      start_ready    <= sweep_done && init_complete && init_low_seen;
    end
  end

  assign start_now = start && !started;
  assign tick      = started && !hold;

  // ===========================================================================
  // Frame counter and frame types
  // ===========================================================================

  logic [1:0] type_previous;
  logic [1:0] type_current;
  logic [1:0] type_next;
  logic [1:0] type_choice;
  logic [1:0] maintenance_index;
  logic       last_was_write;
  logic [5:0] refresh_count;
  logic [4:0] refresh_interval;
  logic       frame_end;
  logic       choose;
  logic       any_read;
  logic       any_write;
  logic       previous_busy;

  assign frame_end = tick && frame_cycle == 7'd95;
  assign choose    = tick && frame_cycle == CHOICE_CYCLE;
  assign any_read  = |read_waiting;
  assign any_write = |write_waiting;

  assign previous_busy = type_current == FRAME_READ || type_current == FRAME_WRITE;

  logic in_first_maintenance;
  logic in_last_maintenance;

  assign in_first_maintenance = type_current == FRAME_MAINTENANCE && maintenance_index == 2'd0;
  assign in_last_maintenance  = type_current == FRAME_MAINTENANCE && maintenance_index == 2'd3;

  // A new interval is taken in every frame, in the same absolute cycle by
  // both channels, so that a lower value applies from the next choice on
  // and the next maintenance period does not wait for the old interval.
  logic interval_latch;

  assign interval_latch = tick && frame_cycle == LATCH_CYCLE;

  // Maintenance is chosen ahead of the idle frame for a pending commit, so
  // that both channels, whose queues differ, start it in the same frame and
  // the hold check lands in both idle windows.
  always_comb begin
    if (type_current == FRAME_MAINTENANCE && maintenance_index != 2'd3)
      type_choice = FRAME_MAINTENANCE;
    else if (refresh_count >= {1'b0, refresh_interval})
      type_choice = FRAME_MAINTENANCE;
    else if (cfg_pending && previous_busy)
      type_choice = FRAME_IDLE;
    else if (any_read && any_write)
      type_choice = last_was_write ? FRAME_READ : FRAME_WRITE;
    else if (any_read)
      type_choice = FRAME_READ;
    else if (any_write)
      type_choice = FRAME_WRITE;
    else
      type_choice = FRAME_IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started     <= 1'b0;
      running     <= 1'b0;
      frame_cycle <= 7'd0;
    end else if (start_now) begin
      started     <= 1'b1;
      frame_cycle <= START_CYCLE;
    end else if (tick) begin
      frame_cycle <= frame_end ? 7'd0 : frame_cycle + 7'd1;
      running     <= running || frame_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      type_previous     <= FRAME_IDLE;
      type_current      <= FRAME_IDLE;
      type_next         <= FRAME_IDLE;
      maintenance_index <= 2'd0;
      last_was_write    <= 1'b1;
      refresh_count     <= 6'd0;
      refresh_interval  <= REFRESH_RESET;
    end else begin
      if (start_now || interval_latch)
        refresh_interval <= cfg_refresh_interval;

      if (choose) begin
        type_next <= type_choice;
        if (type_choice == FRAME_READ || type_choice == FRAME_WRITE)
          last_was_write <= type_choice == FRAME_WRITE;
      end

      if (frame_end) begin
        type_previous <= type_current;
        type_current  <= type_next;
        if (type_next == FRAME_MAINTENANCE) begin
          maintenance_index <= (type_current == FRAME_MAINTENANCE) ? maintenance_index + 2'd1
                                                                   : 2'd0;
          if (type_current != FRAME_MAINTENANCE)
            refresh_count <= 6'd0;
        end else if (refresh_count != 6'd63) begin
          refresh_count <= refresh_count + 6'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Commit of new settings
  // ===========================================================================

  // The commit is taken at frame cycle 90, before the take of slot 0 at 92
  // reads the slot table for the new frame. The register file opens a commit
  // round for both channels in the same absolute cycle (STAGE_CYCLE), so
  // that a write landing between the two channels' cycles 90 cannot be
  // committed by one channel a frame before the other.
  logic commit_now;

  assign cfg_stage = tick && frame_cycle == STAGE_CYCLE;

  assign commit_now = tick && frame_cycle == COMMIT_CYCLE && cfg_pending && !previous_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_slot_table <= SLOT_TABLE_RESET;
      active_rdlat      <= RDLAT_RESET;
      active_wrlat      <= WRLAT_RESET;
      cfg_commit        <= 1'b0;
    end else begin
      cfg_commit <= commit_now;
      if (commit_now) begin
        active_slot_table <= cfg_slot_table;
        active_rdlat      <= cfg_rdlat;
        active_wrlat      <= cfg_wrlat;
      end
    end
  end

  // ===========================================================================
  // Take of queue heads
  // ===========================================================================

  logic       take_now;
  logic [2:0] take_slot;
  logic [1:0] take_type;
  logic [2:0] take_requestor;
  logic       take_found;

  // Slot s takes in cycle 12s - 4 of every frame type; slot 0 takes in the
  // choice cycle of the frame before. Idle and maintenance frames clear the
  // descriptors.
  always_comb begin
    take_found = 1'b0;
    take_slot  = 3'd0;
    take_type  = type_current;
    if (frame_cycle == CHOICE_CYCLE) begin
      take_found = 1'b1;
      take_type  = type_choice;
    end else begin
      for (int s = 1; s < 8; s++) begin
        if (frame_cycle == 7'(12 * s - 4)) begin
          take_found = 1'b1;
          take_slot  = 3'(s);
        end
      end
    end
  end

  assign take_now       = tick && take_found;
  assign take_requestor = active_slot_table[3 * take_slot +: 3];

  always_comb begin
    pop_write     = take_type == FRAME_WRITE;
    pop_requestor = take_requestor;
    case (take_type)
      FRAME_READ:  pop_valid = take_now && read_waiting[take_requestor];
      FRAME_WRITE: pop_valid = take_now && write_waiting[take_requestor];
      default:     pop_valid = 1'b0;
    endcase
  end

  // ===========================================================================
  // Bundle descriptors
  // ===========================================================================

  logic [26:0] take_head;

  assign take_head = pop_write ? write_head[27 * take_requestor +: 27]
                               : read_head[27 * take_requestor +: 27];

  always_ff @(posedge clk) begin
    if (rst) begin
      bundle_valid <= 8'd0;
      bundle_write <= 8'd0;
    end else if (take_now) begin
      bundle_valid[take_slot] <= pop_valid;
      bundle_write[take_slot] <= pop_write;
    end
  end

  // Constant part-selects by slot, so that the netlist written from this
  // holds no variable-offset part-select on the left-hand side.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (pop_valid && take_slot == 3'(s)) begin
        bundle_addr[23 * s +: 23] <= take_head[26:4];
        bundle_tag[4 * s +: 4]    <= take_head[3:0];
        bundle_burst[3 * s +: 3]  <= write_head_burst[3 * take_requestor +: 3];
      end
    end
  end

  // ===========================================================================
  // Command plan for the next cycle
  // ===========================================================================

  // The table entries are looked up a cycle early. The descriptor is read
  // only in the cycle before the command, because each slot's first ACT-1
  // (12s - 2) comes two cycles after its take (12s - 4).
  logic [6:0]  plan_cycle;
  logic [6:0]  lookup_cycle;
  logic [6:0]  read_plan;
  logic [6:0]  write_plan;
  logic [1:0]  owner_type;
  logic [3:0]  plan_command;
  logic [2:0]  plan_slot;
  logic        plan_ready;

  assign plan_cycle = (frame_cycle == 7'd95) ? 7'd0 : frame_cycle + 7'd1;

  always_comb begin
    if (start_now)
      lookup_cycle = START_CYCLE + 7'd1;
    else if (frame_cycle >= 7'd94)
      lookup_cycle = frame_cycle - 7'd94;
    else
      lookup_cycle = frame_cycle + 7'd2;
  end

  always_ff @(posedge clk) begin
    if (start_now || tick) begin
      read_plan  <= READ_TABLE[7 * lookup_cycle +: 7];
      write_plan <= WRITE_TABLE[7 * lookup_cycle +: 7];
    end
  end

  // Frame that owns the planned command, seen from the planning cycle
  always_comb begin
    case (plan_cycle)
      7'd94, 7'd0:
        owner_type = type_next;
      7'd1, 7'd2, 7'd3, 7'd5, 7'd9, 7'd11, 7'd14, 7'd17, 7'd23, 7'd26:
        owner_type = type_previous;
      default:
        owner_type = type_current;
    endcase
  end

  always_comb begin
    case (owner_type)
      FRAME_READ:  {plan_command, plan_slot} = read_plan;
      FRAME_WRITE: {plan_command, plan_slot} = write_plan;
      default:     {plan_command, plan_slot} = '0;
    endcase
  end

  // Refresh and WCK commands of the current frame. The first CAS-WS_FS falls
  // in the partial frame in which start is taken, while running is still low.
  logic plan_refresh;
  logic plan_wck_sync;
  logic plan_wck_stop;

  assign plan_refresh  = in_first_maintenance && plan_cycle == REF_CYCLE;
  assign plan_wck_stop = in_first_maintenance && plan_cycle == WCK_STOP_CYCLE;
  assign plan_wck_sync = (!running || in_last_maintenance) && plan_cycle == WCK_SYNC_CYCLE;

  // Bank, row and column from the slot's descriptor
  logic [22:0] plan_addr;
  logic [2:0]  plan_requestor;
  logic [15:0] data_row;
  logic [15:0] code_row;
  logic [5:0]  data_column;
  logic [5:0]  code_column;
  logic [3:0]  data_bank;
  logic [3:0]  code_bank;
  logic        address_error;
  logic        plan_code;
  logic [3:0]  plan_bank;
  logic [15:0] plan_row;
  logic [5:0]  plan_column;
  logic [3:0]  bank_pins;

  assign plan_addr      = bundle_addr[23 * plan_slot +: 23];
  assign plan_requestor = active_slot_table[3 * plan_slot +: 3];
  assign data_row       = plan_addr[22:7];
  assign data_column    = plan_addr[5:0];
  assign data_bank      = {plan_addr[6], plan_requestor};
  assign code_row       = {3'b111, data_row[15:3]};
  assign code_column    = {data_row[2:0], data_column[5:3]};
  assign code_bank      = {!plan_addr[6], plan_requestor};
  assign address_error  = &data_row[15:13];

  assign plan_code   = plan_command == CMD_ACT1_CODE || plan_command == CMD_ACT2_CODE
                    || plan_command == CMD_RD_CODE || plan_command == CMD_MWR
                    || plan_command == CMD_PRE_CODE;
  assign plan_bank   = plan_code ? code_bank : data_bank;
  assign plan_row    = plan_code ? code_row : data_row;
  assign plan_column = plan_code ? code_column : data_column;

  // Device bank group and bank: BG1, BG0, BA1, BA0
  assign bank_pins = {plan_bank[3], plan_bank[0], plan_bank[2], plan_bank[1]};

  // A read hit closes its code-word bank by PRE in place of the code-word RD.
  // lookup_miss is the compare of slot s, registered in cycle 39 + 8s, and
  // code_hit holds it for the code-word RD (49 + 8s) and the PRE.
  logic [7:0] code_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_hit <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (tick && frame_cycle == 7'(39 + 8 * s))
          code_hit[s] <= !lookup_miss;
      end
    end
  end

  logic skip_code_read;
  logic skip_precharge;

  assign skip_code_read = plan_command == CMD_RD_CODE && code_hit[plan_slot];
  assign skip_precharge = plan_command == CMD_PRE_CODE && !code_hit[plan_slot];
  assign plan_ready     = plan_command != CMD_NONE && bundle_valid[plan_slot] && !address_error
                          && !skip_code_read && !skip_precharge;

  // Command issued in the next cycle
  logic [3:0] issue_command;
  logic       command_valid;

  always_comb begin
    if (plan_refresh)
      issue_command = CMD_REF;
    else if (plan_wck_sync)
      issue_command = CMD_WCK_SYNC;
    else if (plan_wck_stop)
      issue_command = CMD_WCK_STOP;
    else if (plan_ready)
      issue_command = plan_command;
    else
      issue_command = CMD_NONE;
  end

  assign command_valid = tick && issue_command != CMD_NONE;

  // ===========================================================================
  // CA pin encoding
  // ===========================================================================

  // Each edge's pins run CA6 down to CA0. Rows have 16 bits, so R16 and R17
  // are 0, and every column command sets AP.
  logic [6:0] ca_rise;
  logic [6:0] ca_fall;

  always_comb begin
    case (issue_command)
      CMD_ACT1_CODE, CMD_ACT1_DATA: begin
        ca_rise = {2'b00, plan_row[15:14], 3'b111};
        ca_fall = {plan_row[13:11], bank_pins};
      end
      CMD_ACT2_CODE, CMD_ACT2_DATA: begin
        ca_rise = {plan_row[10:7], 3'b011};
        ca_fall = plan_row[6:0];
      end
      CMD_RD_CODE, CMD_RD_DATA: begin
        ca_rise = {plan_column[5:3], plan_column[0], 3'b001};
        ca_fall = {1'b1, plan_column[2:1], bank_pins};
      end
      CMD_WR: begin
        ca_rise = {plan_column[5:3], plan_column[0], 3'b110};
        ca_fall = {1'b1, plan_column[2:1], bank_pins};
      end
      CMD_MWR: begin
        ca_rise = {plan_column[5:3], plan_column[0], 3'b010};
        ca_fall = {1'b1, plan_column[2:1], bank_pins};
      end
      CMD_PRE_CODE: begin
        ca_rise = 7'b1111000;
        ca_fall = {3'b000, bank_pins};
      end
      CMD_REF: begin
        ca_rise = 7'b0111000;
        ca_fall = 7'b1000000;
      end
      CMD_WCK_SYNC: begin
        ca_rise = 7'b0100100;
        ca_fall = 7'b0000000;
      end
      CMD_WCK_STOP: begin
        ca_rise = 7'b1000100;
        ca_fall = 7'b0000000;
      end
      default: begin
        ca_rise = 7'b0000000;
        ca_fall = 7'b0000000;
      end
    endcase
  end

  // ===========================================================================
  // DFI command register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_cs      <= 1'b0;
      dfi_address <= 14'd0;
    end else begin
      dfi_cs      <= command_valid;
      dfi_address <= command_valid ? {ca_fall, ca_rise} : 14'd0;
    end
  end

  // ===========================================================================
  // WCK control
  // ===========================================================================

  // The sequence counts clock cycles from its CAS, not frame cycles. A PHY
  // update hold ends before the CAS-WS_FS of the last maintenance frame and
  // begins long after the CAS-WS_OFF, so it never falls inside a sequence.
  logic       wck_sync_now;
  logic       wck_stop_now;
  logic       wck_stopping;
  logic       wck_stopping_next;
  logic [2:0] wck_count;
  logic [2:0] wck_count_next;
  logic       wck_enable_next;
  logic [1:0] wck_toggle_next;

  assign wck_sync_now = command_valid && issue_command == CMD_WCK_SYNC;
  assign wck_stop_now = command_valid && issue_command == CMD_WCK_STOP;

  always_comb begin
    wck_stopping_next = wck_stop_now || (wck_stopping && !wck_sync_now);

    if (wck_sync_now || wck_stop_now)
      wck_count_next = 3'd0;
    else if (wck_count == 3'd7)
      wck_count_next = 3'd7;
    else
      wck_count_next = wck_count + 3'd1;

    if (wck_stopping_next) begin
      wck_enable_next = wck_count_next <= 3'd2;
      wck_toggle_next = (wck_count_next == 3'd0) ? WCK_FULL_RATE : WCK_STATIC;
    end else begin
      wck_enable_next = 1'b1;
      if (wck_count_next == 3'd7)
        wck_toggle_next = WCK_FULL_RATE;
      else if (wck_count_next >= 3'd3)
        wck_toggle_next = WCK_PREAMBLE;
      else
        wck_toggle_next = WCK_STATIC;
    end
  end

  // WCK starts out stopped, as after a CAS-WS_OFF long ago
  always_ff @(posedge clk) begin
    if (rst) begin
      wck_stopping   <= 1'b1;
      wck_count      <= 3'd7;
      dfi_wck_en     <= 1'b0;
      dfi_wck_cs     <= 1'b0;
      dfi_wck_toggle <= WCK_STATIC;
    end else begin
      wck_stopping   <= wck_stopping_next;
      wck_count      <= wck_count_next;
      dfi_wck_en     <= wck_enable_next;
      dfi_wck_cs     <= wck_enable_next;
      dfi_wck_toggle <= wck_toggle_next;
    end
  end

  // ===========================================================================
  // PHY update and hold
  // ===========================================================================

  logic phyupd_request;
  logic ack_window;
  logic holding;
  logic check_now;

  // The pin is registered, so the check at CHECK_CYCLE looks at the
  // registered request one cycle later, while the counter is at CHECK_CYCLE + 1.
  assign check_now    = tick && in_last_maintenance && frame_cycle == CHECK_CYCLE + 7'd1;
  assign hold_request = phyupd_request && (check_now || holding);

  // A request that rises after the hold check is acknowledged only in the
  // next maintenance period, since nothing would hold the frames for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      phyupd_request <= 1'b0;
      dfi_phyupd_ack <= 1'b0;
      ack_window     <= 1'b0;
      holding        <= 1'b0;
      phyupd_late    <= 1'b0;
    end else begin
      phyupd_request <= dfi_phyupd_req;
      dfi_phyupd_ack <= dfi_phyupd_req && (ack_window || dfi_phyupd_ack);
      holding        <= hold_request;
      phyupd_late    <= check_now && phyupd_request;
      if (tick && in_first_maintenance && frame_cycle == REF_CYCLE)
        ack_window <= 1'b1;
      else if (tick && in_last_maintenance && frame_cycle == CHECK_CYCLE)
        ack_window <= 1'b0;
    end
  end

endmodule
