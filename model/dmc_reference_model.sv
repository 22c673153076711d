// =============================================================================
// dmc_reference_model.sv : schedule, address map, SEC-DED and cache rules
// =============================================================================

package dmc_reference_model;

  // ===========================================================================
  // Device timing in core cycles
  // ===========================================================================

  localparam int T_RCD          = 16;
  localparam int T_RPPB         = 16;
  localparam int T_RAS          = 36;
  localparam int T_RRD          = 5;
  localparam int T_FAW          = 18;
  localparam int T_WR           = 29;
  localparam int T_RTP          = 7;
  localparam int T_WTR          = 6;
  localparam int T_RFCAB        = 239;
  localparam int T_REFI         = 3321;
  localparam int T_AAD          = 8;
  localparam int DEVICE_RL      = 20;
  localparam int DEVICE_WL      = 9;
  localparam int BURST_CYCLES   = 2;
  localparam int T_RC           = T_RAS + T_RPPB;
  localparam int READ_TO_WRITE  = DEVICE_RL + BURST_CYCLES - DEVICE_WL + 3;
  localparam int WRITE_TO_READ  = DEVICE_WL + BURST_CYCLES + T_WTR;

  // ===========================================================================
  // Frames
  // ===========================================================================

  localparam int FRAME_CYCLES       = 96;
  localparam int SLOTS              = 8;
  localparam int CHANNEL_OFFSET     = 6;
  localparam int MAINTENANCE_CYCLES = 384;
  localparam int REFRESH_CYCLE      = 72;
  localparam int UPDATE_FIRST       = 73;
  localparam int UPDATE_LAST        = 380;
  localparam int UPDATE_HOLD_CYCLE  = 374;
  localparam int CODE_WORD_ROW      = 57344;
  localparam int SWEEP_CYCLES       = 64;
  localparam int FIRST_FRAME_DELAY  = 11;

  typedef enum int {FRAME_NONE = 0, FRAME_READ = 1, FRAME_WRITE = 2} frame_kind_t;

  // Command codes of dfiN_address[13:11]
  localparam logic [2:0] CMD_ACT1 = 3'd0;
  localparam logic [2:0] CMD_ACT2 = 3'd1;
  localparam logic [2:0] CMD_RD   = 3'd2;
  localparam logic [2:0] CMD_WR   = 3'd3;
  localparam logic [2:0] CMD_MWR  = 3'd4;
  localparam logic [2:0] CMD_REF  = 3'd5;
  localparam logic [2:0] CMD_PRE  = 3'd6;

  // Bundle command positions
  typedef enum int {
    POS_CW_ACT1, POS_CW_ACT2, POS_DATA_ACT1, POS_DATA_ACT2, POS_CW_COLUMN, POS_DATA_COLUMN, POS_CW_PRE
  } position_t;

  localparam int POSITIONS = 7;

  // ===========================================================================
  // Registers
  // ===========================================================================

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_STATUS       = 8'h04;
  localparam logic [7:0] REG_SLOT_TABLE   = 8'h08;
  localparam logic [7:0] REG_TIMING       = 8'h0C;
  localparam logic [7:0] REG_REFRESH      = 8'h10;
  localparam logic [7:0] REG_READ_LATENCY = 8'h14;
  localparam logic [7:0] REG_INJECT       = 8'h18;
  localparam logic [7:0] REG_CE_COUNT     = 8'h20;
  localparam logic [7:0] REG_UE_COUNT     = 8'h24;
  localparam logic [7:0] REG_PARITY_COUNT = 8'h28;
  localparam logic [7:0] REG_LAST_ERROR0  = 8'h30;
  localparam logic [7:0] REG_LAST_ERROR1  = 8'h34;

  localparam logic [31:0] ID_VALUE          = 32'hB0DC_0001;
  localparam logic [31:0] SLOT_TABLE_RESET  = 32'h00FA_C688;
  localparam logic [31:0] TIMING_RESET      = 32'h0000_0918;
  localparam logic [31:0] REFRESH_RESET     = 32'd30;
  localparam int          RDLAT_RESET       = 24;
  localparam int          WRLAT_RESET       = 9;
  localparam int          RESPONSE_BASE     = 70;

  // Response status
  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'd3;

  // ===========================================================================
  // Command tables
  // ===========================================================================

  function automatic int activation(int index);
    int table_cycles [16] = '{0, 5, 10, 15, 20, 25, 30, 35, 40, 45, 50, 55, 60, 65, 71, 77};
    return table_cycles[index];
  endfunction

  // ACT-1 of a(13), a(14) and a(15) moves to 63, 69 and 75 to clear the RDs
  function automatic int activation_first(int index);
    case (index)
      13:      return 63;
      14:      return 69;
      15:      return 75;
      default: return activation(index) - 1;
    endcase
  endfunction

  // Code-word PRE of a read hit; slots 6 and 7 fall into the next frame
  function automatic int precharge_cycle(int slot);
    int table_cycles [8] = '{67, 73, 79, 81, 83, 87, 97, 109};
    return table_cycles[slot];
  endfunction

  function automatic int read_position(int slot, position_t position);
    case (position)
      POS_CW_ACT1:     return activation_first(2 * slot);
      POS_CW_ACT2:     return activation(2 * slot);
      POS_DATA_ACT1:   return activation_first(2 * slot + 1);
      POS_DATA_ACT2:   return activation(2 * slot + 1);
      POS_CW_COLUMN:   return 64 + 4 * slot;
      POS_CW_PRE:      return precharge_cycle(slot);
      default:         return 66 + 4 * slot;
    endcase
  endfunction

  function automatic int write_position(int slot, position_t position);
    case (position)
      POS_DATA_ACT1:   return 12 * slot - 1;
      POS_DATA_ACT2:   return 12 * slot;
      POS_CW_ACT1:     return 12 * slot + 5;
      POS_CW_ACT2:     return 12 * slot + 6;
      POS_DATA_COLUMN: return 12 * slot + 19;
      default:         return 12 * slot + 25;
    endcase
  endfunction

  function automatic int table_position(bit write, int slot, position_t position);
    return write ? write_position(slot, position) : read_position(slot, position);
  endfunction

  function automatic int take_cycle(bit write, int slot);
    return write ? 12 * slot - 4 : activation(2 * slot) - 4;
  endfunction

  function automatic int lookup_cycle(bit write, int slot);
    return write ? 12 * slot + 1 : 61 + 4 * slot;
  endfunction

  function automatic int response_cycle(int slot, int rdlat);
    return RESPONSE_BASE + 4 * slot + rdlat;
  endfunction

  // Last table cycle of a bundle, after which it must be complete
  function automatic int bundle_end(bit write, int slot);
    return write ? 12 * slot + 25 : precharge_cycle(slot);
  endfunction

  // ===========================================================================
  // Address map
  // ===========================================================================

  function automatic int address_channel(logic [23:0] address);
    return int'(address[0]);
  endfunction

  function automatic int address_column(logic [23:0] address);
    return int'(address[6:1]);
  endfunction

  function automatic int address_row(logic [23:0] address);
    return int'(address[23:8]);
  endfunction

  function automatic bit address_error(logic [23:0] address);
    return address[23:8] >= 16'(CODE_WORD_ROW);
  endfunction

  function automatic int data_bank(int requestor, logic [23:0] address);
    return requestor + 8 * int'(address[7]);
  endfunction

  function automatic logic [23:0] make_address(int channel, int bank, int row, int column);
    return {16'(row), 1'(bank / 8), 6'(column), 1'(channel)};
  endfunction

  function automatic int code_word_bank(int bank);
    return bank ^ 8;
  endfunction

  function automatic int code_word_row(int row);
    return CODE_WORD_ROW + row / 8;
  endfunction

  function automatic int code_word_column(int row, int column);
    return 8 * (row % 8) + column / 8;
  endfunction

  // Bytes 4k to 4k+3 of the code-word line hold the burst's check bytes
  function automatic int check_offset(int column);
    return column % 8;
  endfunction

  // ===========================================================================
  // SEC-DED (72,64)
  // ===========================================================================

  // Data bits whose code position has bit k set, for k = 0 to 6
  localparam logic [63:0] CHECK_MASK [7] = '{
    64'hAB55_5555_56AA_AD5B,
    64'hCD99_9999_9B33_366D,
    64'hF1E1_E1E1_E3C3_C78E,
    64'h01FE_01FE_03FC_07F0,
    64'h01FF_FE00_03FF_F800,
    64'h01FF_FFFF_FC00_0000,
    64'hFE00_0000_0000_0000
  };

  // Data bit at a code position, or -1 for a check position or one past 71
  function automatic int position_bit(int position);
    int powers = 0;
    if (position < 3 || position > 71 || (position & (position - 1)) == 0) return -1;
    for (int power = 1; power <= position; power = power * 2)
      powers++;
    return position - 1 - powers;
  endfunction

  function automatic logic [7:0] secded_encode(logic [63:0] data);
    logic [7:0] check;
    for (int k = 0; k < 7; k++)
      check[k] = ^(data & CHECK_MASK[k]);
    check[7] = ^{data, check[6:0]};
    return check;
  endfunction

  function automatic void secded_decode(input logic [63:0] data, input logic [7:0] check,
                                        output logic [63:0] corrected, output logic [1:0] status);
    logic [7:0] computed = secded_encode(data);
    logic [6:0] syndrome = check[6:0] ^ computed[6:0];
    logic       parity = ^{data, check};
    corrected = data;
    status = STATUS_OK;
    if (parity) begin
      int flip = position_bit(int'(syndrome));
      status = STATUS_CORRECTED;
      if (flip >= 0) corrected[flip] = ~data[flip];
    end else if (syndrome != 0) begin
      status = STATUS_UNCORRECTABLE;
    end
  endfunction

  function automatic logic [31:0] burst_check_bytes(logic [255:0] burst);
    logic [31:0] check;
    for (int word = 0; word < 4; word++)
      check[8*word +: 8] = secded_encode(burst[64*word +: 64]);
    return check;
  endfunction

  function automatic void burst_decode(input logic [255:0] burst, input logic [31:0] check,
                                       output logic [255:0] corrected, output logic [1:0] status);
    logic [63:0] word_data;
    logic [1:0]  word_status;
    status = STATUS_OK;
    for (int word = 0; word < 4; word++) begin
      secded_decode(burst[64*word +: 64], check[8*word +: 8], word_data, word_status);
      corrected[64*word +: 64] = word_data;
      if (word_status == STATUS_UNCORRECTABLE) status = STATUS_UNCORRECTABLE;
      else if (word_status == STATUS_CORRECTED && status == STATUS_OK) status = STATUS_CORRECTED;
    end
  endfunction

  // ===========================================================================
  // Device contents before any write
  // ===========================================================================

  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    return value ^ (value >> 16);
  endfunction

  function automatic logic [255:0] background_data(int channel, int bank, int row, int column);
    logic [255:0] burst;
    logic [31:0]  seed = {1'(channel), 4'(bank), 16'(row), 6'(column), 5'd0};
    for (int word = 0; word < 8; word++)
      burst[32*word +: 32] = mix(seed + 32'(word));
    return burst;
  endfunction

  // The code-word region starts out holding the check bytes of the background
  function automatic logic [255:0] background_burst(int channel, int bank, int row, int column);
    int data_row;
    logic [255:0] line;
    if (row < CODE_WORD_ROW) return background_data(channel, bank, row, column);
    data_row = (row - CODE_WORD_ROW) * 8 + column / 8;
    if (data_row >= CODE_WORD_ROW) return background_data(channel, bank, row, column);
    for (int k = 0; k < 8; k++)
      line[32*k +: 32] = burst_check_bytes(background_data(channel, bank ^ 8, data_row, 8 * (column % 8) + k));
    return line;
  endfunction

  // ===========================================================================
  // Metadata cache
  // ===========================================================================

  function automatic int cache_set(int requestor, int cw_column);
    return (cw_column ^ (requestor * 8)) & 63;
  endfunction

  // ===========================================================================
  // Registers
  // ===========================================================================

  function automatic int slot_requestor(logic [31:0] slot_table, int slot);
    return int'(slot_table[3*slot +: 3]);
  endfunction

  function automatic int requestor_slot(logic [31:0] slot_table, int requestor);
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_requestor(slot_table, slot) == requestor) return slot;
    return -1;
  endfunction

  function automatic bit slot_table_valid(logic [31:0] value);
    logic [7:0] seen = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      seen[value[3*slot +: 3]] = 1'b1;
    return seen == 8'hFF;
  endfunction

  function automatic int timing_rdlat(logic [31:0] value);
    return int'(value[5:0]);
  endfunction

  function automatic int timing_wrlat(logic [31:0] value);
    return int'(value[13:8]);
  endfunction

  function automatic bit timing_valid(logic [31:0] value);
    return timing_rdlat(value) >= 12 && timing_rdlat(value) <= 40 &&
           timing_wrlat(value) >= 2 && timing_wrlat(value) <= 24;
  endfunction

endpackage
