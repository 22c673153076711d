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

  // Hit decision of the read lookup, registered in frame cycle 63 + 4s
  input  logic             lookup_miss,

  // DFI command and control
  output logic             dfi_cs,
  output logic [13:0]      dfi_address,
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

  localparam logic [2:0] CODE_ACT1 = 3'd0;
  localparam logic [2:0] CODE_ACT2 = 3'd1;
  localparam logic [2:0] CODE_RD   = 3'd2;
  localparam logic [2:0] CODE_WR   = 3'd3;
  localparam logic [2:0] CODE_MWR  = 3'd4;
  localparam logic [2:0] CODE_REF  = 3'd5;
  localparam logic [2:0] CODE_PRE  = 3'd6;

  // Channel 1 is 6 cycles behind, so its hold check sits 6 frame cycles
  // earlier in the same absolute cycle as channel 0's.
  localparam logic [6:0] START_CYCLE = 7'(89 - 6 * CHANNEL);
  localparam logic [6:0] CHECK_CYCLE = 7'(86 - 6 * CHANNEL);
  localparam logic [6:0] LATCH_CYCLE = 7'(6 - 6 * CHANNEL);

  localparam logic [6:0] COMMIT_CYCLE = 7'd90;
  localparam logic [6:0] CHOICE_CYCLE = 7'd92;
  localparam logic [6:0] REF_CYCLE    = 7'd72;

  localparam logic [23:0] SLOT_TABLE_RESET = 24'hFAC688;
  localparam logic [5:0]  RDLAT_RESET      = 6'd24;
  localparam logic [5:0]  WRLAT_RESET      = 6'd9;
  localparam logic [4:0]  REFRESH_RESET    = 5'd30;

  // ===========================================================================
  // Command tables
  // ===========================================================================

  // Activation cycles a(j) of a read frame
  function automatic int read_activation(int j);
    return (j < 14) ? 5 * j : (j == 14 ? 71 : 77);
  endfunction

  function automatic int read_activation_first(int j);
    case (j)
      13:      return 63;
      14:      return 69;
      15:      return 75;
      default: return read_activation(j) - 1;
    endcase
  endfunction

  // Code-word bank precharge of a read hit, by slot
  function automatic int read_precharge(int s);
    case (s)
      0:       return 67;
      1:       return 73;
      2:       return 79;
      3:       return 81;
      4:       return 83;
      5:       return 87;
      6:       return 97;
      default: return 109;
    endcase
  endfunction

  // Read frame entries {command, slot} by frame cycle. Cycle 95 holds the
  // next frame's first ACT-1, and cycles 1 and 13 the previous frame's
  // precharges of slots 6 and 7.
  function automatic logic [96*7-1:0] read_table();
    logic [96*7-1:0] table_bits;
    table_bits = '0;
    for (int s = 0; s < 8; s++) begin
      table_bits[7 * ((read_activation_first(2 * s) + 96) % 96) +: 7] = {CMD_ACT1_CODE, 3'(s)};
      table_bits[7 * read_activation(2 * s) +: 7]                    = {CMD_ACT2_CODE, 3'(s)};
      table_bits[7 * read_activation_first(2 * s + 1) +: 7]          = {CMD_ACT1_DATA, 3'(s)};
      table_bits[7 * read_activation(2 * s + 1) +: 7]                = {CMD_ACT2_DATA, 3'(s)};
      table_bits[7 * (64 + 4 * s) +: 7]                              = {CMD_RD_CODE, 3'(s)};
      table_bits[7 * (66 + 4 * s) +: 7]                              = {CMD_RD_DATA, 3'(s)};
      table_bits[7 * (read_precharge(s) % 96) +: 7]                  = {CMD_PRE_CODE, 3'(s)};
    end
    return table_bits;
  endfunction

  // Write frame entries. Cycles 1, 7 and 13 hold the previous frame's last
  // columns and cycle 95 the next frame's first ACT-1.
  function automatic logic [96*7-1:0] write_table();
    logic [96*7-1:0] table_bits;
    table_bits = '0;
    for (int s = 0; s < 8; s++) begin
      table_bits[7 * ((12 * s + 95) % 96) +: 7] = {CMD_ACT1_DATA, 3'(s)};
      table_bits[7 * (12 * s) +: 7]             = {CMD_ACT2_DATA, 3'(s)};
      table_bits[7 * (12 * s + 5) +: 7]         = {CMD_ACT1_CODE, 3'(s)};
      table_bits[7 * (12 * s + 6) +: 7]         = {CMD_ACT2_CODE, 3'(s)};
      table_bits[7 * ((12 * s + 19) % 96) +: 7] = {CMD_WR, 3'(s)};
      table_bits[7 * ((12 * s + 25) % 96) +: 7] = {CMD_MWR, 3'(s)};
    end
    return table_bits;
  endfunction

  localparam logic [96*7-1:0] READ_TABLE  = read_table();
  localparam logic [96*7-1:0] WRITE_TABLE = write_table();

  // ===========================================================================
  // Reset, DFI init and start
  // ===========================================================================

  logic init_complete;
  logic init_done;
  logic started;
  logic start_now;

  always_ff @(posedge clk) begin
    dfi_reset_n   <= !rst;
    init_complete <= dfi_init_complete;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_done      <= 1'b0;
      dfi_init_start <= 1'b0;
      start_ready    <= 1'b0;
    end else begin
      init_done      <= init_done || init_complete;
      dfi_init_start <= !init_done && !init_complete;
      start_ready    <= sweep_done && init_complete;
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

  // A new interval is taken in the same absolute cycle by both channels
  logic interval_latch;

  assign interval_latch = tick && type_current == FRAME_MAINTENANCE && maintenance_index == 2'd0
                          && frame_cycle == LATCH_CYCLE;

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
  // reads the slot table for the new frame.
  logic commit_now;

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

  // Read frame slot s takes in cycle a(2s) - 4, write frame slot s in 12s - 4.
  // Idle and maintenance frames clear the descriptors at the write times.
  always_comb begin
    take_found = 1'b0;
    take_slot  = 3'd0;
    take_type  = type_current;
    if (frame_cycle == CHOICE_CYCLE) begin
      take_found = 1'b1;
      take_type  = type_choice;
    end else if (type_current == FRAME_READ) begin
      for (int s = 1; s < 8; s++) begin
        if (frame_cycle == 7'(read_activation(2 * s) - 4)) begin
          take_found = 1'b1;
          take_slot  = 3'(s);
        end
      end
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
  // only in the cycle before the command, because slot 7's code-word ACT-1
  // in a read frame (69) comes two cycles after its take (67).
  logic [6:0]  plan_cycle;
  logic [6:0]  lookup_cycle;
  logic [6:0]  read_plan;
  logic [6:0]  write_plan;
  logic [1:0]  owner_type;
  logic [3:0]  plan_command;
  logic [2:0]  plan_slot;
  logic        plan_ready;
  logic [13:0] plan_word;
  logic        plan_refresh;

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
    if (plan_cycle == 7'd95 || plan_cycle == 7'd0)
      owner_type = type_next;
    else if (plan_cycle == 7'd1 || plan_cycle == 7'd7 || plan_cycle == 7'd13)
      owner_type = type_previous;
    else
      owner_type = type_current;
  end

  always_comb begin
    case (owner_type)
      FRAME_READ:  {plan_command, plan_slot} = read_plan;
      FRAME_WRITE: {plan_command, plan_slot} = write_plan;
      default:     {plan_command, plan_slot} = '0;
    endcase
  end

  assign plan_refresh = type_current == FRAME_MAINTENANCE && maintenance_index == 2'd0
                        && plan_cycle == REF_CYCLE;

  // Command word from the slot's descriptor
  logic [22:0] plan_addr;
  logic [2:0]  plan_requestor;
  logic [15:0] data_row;
  logic [15:0] code_row;
  logic [5:0]  data_column;
  logic [5:0]  code_column;
  logic [3:0]  data_bank;
  logic [3:0]  code_bank;
  logic        address_error;

  assign plan_addr      = bundle_addr[23 * plan_slot +: 23];
  assign plan_requestor = active_slot_table[3 * plan_slot +: 3];
  assign data_row       = plan_addr[22:7];
  assign data_column    = plan_addr[5:0];
  assign data_bank      = {plan_addr[6], plan_requestor};
  assign code_row       = {3'b111, data_row[15:3]};
  assign code_column    = {data_row[2:0], data_column[5:3]};
  assign code_bank      = {!plan_addr[6], plan_requestor};
  assign address_error  = &data_row[15:13];

  always_comb begin
    case (plan_command)
      CMD_ACT1_CODE: plan_word = {CODE_ACT1, code_bank, code_row[15:9]};
      CMD_ACT2_CODE: plan_word = {CODE_ACT2, 2'b00, code_row[8:0]};
      CMD_ACT1_DATA: plan_word = {CODE_ACT1, data_bank, data_row[15:9]};
      CMD_ACT2_DATA: plan_word = {CODE_ACT2, 2'b00, data_row[8:0]};
      CMD_RD_CODE:   plan_word = {CODE_RD, code_bank, 1'b0, code_column};
      CMD_RD_DATA:   plan_word = {CODE_RD, data_bank, 1'b0, data_column};
      CMD_WR:        plan_word = {CODE_WR, data_bank, 1'b0, data_column};
      CMD_MWR:       plan_word = {CODE_MWR, code_bank, 1'b0, code_column};
      CMD_PRE_CODE:  plan_word = {CODE_PRE, code_bank, 7'd0};
      default:       plan_word = {CODE_REF, 11'd0};
    endcase
  end

  // A read hit closes its code-word bank by PRE in place of the code-word RD.
  // lookup_miss is the compare of slot s, registered in cycle 63 + 4s, which
  // is the planning cycle of that slot's code-word RD.
  logic [7:0] code_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_hit <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (tick && frame_cycle == 7'(63 + 4 * s))
          code_hit[s] <= !lookup_miss;
      end
    end
  end

  logic skip_code_read;
  logic skip_precharge;

  assign skip_code_read = plan_command == CMD_RD_CODE && !lookup_miss;
  assign skip_precharge = plan_command == CMD_PRE_CODE && !code_hit[plan_slot];
  assign plan_ready     = plan_command != CMD_NONE && bundle_valid[plan_slot] && !address_error
                          && !skip_code_read && !skip_precharge;

  logic command_valid;

  assign command_valid = tick && (plan_ready || plan_refresh);

  // ===========================================================================
  // DFI command register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      dfi_cs      <= 1'b0;
      dfi_address <= 14'd0;
    end else begin
      dfi_cs      <= command_valid;
      dfi_address <= !command_valid ? 14'd0 : plan_refresh ? {CODE_REF, 11'd0} : plan_word;
    end
  end

  // ===========================================================================
  // PHY update and hold
  // ===========================================================================

  logic phyupd_request;
  logic ack_window;
  logic holding;
  logic check_now;
  logic in_first_maintenance;
  logic in_last_maintenance;

  assign in_first_maintenance = type_current == FRAME_MAINTENANCE && maintenance_index == 2'd0;
  assign in_last_maintenance  = type_current == FRAME_MAINTENANCE && maintenance_index == 2'd3;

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
