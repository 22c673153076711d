// =============================================================================
// dmc_reference_model.sv : schedule, address map, SEC-DED and cache rules
// =============================================================================

package dmc_reference_model;

  // ===========================================================================
  // Device timing in core cycles
  // ===========================================================================

  localparam int T_RCD           = 16;
  localparam int T_RPPB          = 16;
  localparam int T_RAS           = 36;
  localparam int T_RRD           = 5;
  localparam int T_FAW           = 18;
  localparam int T_WR            = 29;
  localparam int T_RTP           = 7;
  localparam int T_CCD_S         = 2;
  localparam int T_CCD_L         = 4;
  localparam int T_WTR_S         = 6;
  localparam int T_WTR_L         = 11;
  localparam int T_PPD           = 2;
  localparam int T_RFCAB         = 239;
  localparam int T_REFI          = 3321;
  localparam int T_AAD           = 8;
  localparam int DEVICE_RL       = 20;
  localparam int DEVICE_WL       = 9;
  localparam int BURST_END       = 4;
  localparam int T_RC            = T_RAS + T_RPPB;
  localparam int READ_TO_WRITE   = DEVICE_RL + BURST_END - DEVICE_WL + 3;
  localparam int WRITE_TO_READ_S = DEVICE_WL + BURST_END + T_WTR_S;
  localparam int WRITE_TO_READ_L = DEVICE_WL + BURST_END + T_WTR_L;

  // WCK after a CAS-WS_FS in cycle t and a CAS-WS_OFF in cycle u
  localparam int WCK_PREAMBLE     = 3;
  localparam int WCK_FULL_RATE    = 7;
  localparam int WCK_STOPPING     = 2;
  localparam int WCK_FIRST_COLUMN = 25;

  // ===========================================================================
  // Frames
  // ===========================================================================

  localparam int FRAME_CYCLES       = 96;
  localparam int SLOTS              = 8;
  localparam int CHANNEL_OFFSET     = 6;
  localparam int MAINTENANCE_CYCLES = 384;
  localparam int REFRESH_CYCLE      = 84;
  localparam int UPDATE_FIRST       = 85;
  localparam int UPDATE_LAST        = 377;
  localparam int UPDATE_HOLD_CYCLE  = 374;
  localparam int CODE_WORD_ROW      = 57344;
  localparam int SWEEP_CYCLES       = 64;
  localparam int FIRST_FRAME_DELAY  = 11;
  localparam int CAS_OFF_CYCLE      = 83;
  localparam int CAS_SYNC_CYCLE     = 90;
  localparam int CAS_SYNC_LEAD      = FRAME_CYCLES - CAS_SYNC_CYCLE;

  typedef enum int {FRAME_NONE = 0, FRAME_READ = 1, FRAME_WRITE = 2} frame_kind_t;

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
  localparam int          RESPONSE_BASE     = 55;

  // Response status
  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_ADDRESS_ERROR = 2'd3;

  // ===========================================================================
  // Command tables
  // ===========================================================================

  // Activations a(j) = 6j in both frame types, each ACT-1 two cycles earlier
  function automatic int activation(int index);
    return 6 * index;
  endfunction

  function automatic int activation_first(int index);
    return 6 * index - 2;
  endfunction

  // Code-word PRE of a read hit; slots 5 to 7 fall into the next frame
  function automatic int precharge_cycle(int slot);
    int table_cycles [8] = '{50, 62, 68, 74, 86, 98, 110, 122};
    return table_cycles[slot];
  endfunction

  function automatic int read_position(int slot, position_t position);
    case (position)
      POS_CW_ACT1:     return activation_first(2 * slot);
      POS_CW_ACT2:     return activation(2 * slot);
      POS_DATA_ACT1:   return activation_first(2 * slot + 1);
      POS_DATA_ACT2:   return activation(2 * slot + 1);
      POS_CW_COLUMN:   return 49 + 8 * slot;
      POS_CW_PRE:      return precharge_cycle(slot);
      default:         return 51 + 8 * slot;
    endcase
  endfunction

  function automatic int write_position(int slot, position_t position);
    case (position)
      POS_DATA_ACT1:   return 12 * slot - 2;
      POS_DATA_ACT2:   return 12 * slot;
      POS_CW_ACT1:     return 12 * slot + 4;
      POS_CW_ACT2:     return 12 * slot + 6;
      POS_DATA_COLUMN: return 12 * slot + 35;
      default:         return 12 * slot + 29;
    endcase
  endfunction

  function automatic int table_position(bit write, int slot, position_t position);
    return write ? write_position(slot, position) : read_position(slot, position);
  endfunction

  function automatic int take_cycle(bit write, int slot);
    return 12 * slot - 4;
  endfunction

  function automatic int lookup_cycle(bit write, int slot);
    return write ? 12 * slot + 1 : 37 + 8 * slot;
  endfunction

  function automatic int response_cycle(int slot, int rdlat);
    return RESPONSE_BASE + 8 * slot + rdlat;
  endfunction

  // Last table cycle of a bundle, after which it must be complete
  function automatic int bundle_end(bit write, int slot);
    return write ? 12 * slot + 35 : (precharge_cycle(slot) > 51 + 8 * slot ? precharge_cycle(slot) : 51 + 8 * slot);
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
  // Bank groups and CA pins
  // ===========================================================================

  function automatic int bank_group(int bank);
    return ((bank >> 2) & 2) | (bank & 1);
  endfunction

  typedef enum int {
    CA_ILLEGAL, CA_ACT1, CA_ACT2, CA_RD, CA_WR, CA_MWR, CA_CAS_SYNC, CA_CAS_OFF, CA_PRE, CA_REF
  } ca_command_t;

  typedef struct {
    ca_command_t command;
    int          bank;
    int          row;
    int          column;
    bit          auto_precharge;
  } ca_decoded_t;

  // dfi_address[6:0] is CA0 to CA6 at the rising edge, [13:7] at the falling edge
  function automatic logic [13:0] ca_pins(logic [6:0] rising, logic [6:0] falling);
    return {falling, rising};
  endfunction

  // BA0, BA1, BA2 (BG0), BA3 (BG1) of bank b: b[1], b[2], b[0], b[3]
  function automatic logic [3:0] ca_bank(int bank);
    logic [3:0] value = 4'(bank);
    return {value[3], value[0], value[2], value[1]};
  endfunction

  function automatic int ca_bank_of(logic [3:0] pins);
    return int'({pins[3], pins[1], pins[0], pins[2]});
  endfunction

  // Row bits [15:11] travel with ACT-1 and [10:0] with ACT-2
  function automatic logic [13:0] ca_act1(int bank, int row);
    logic [15:0] value = 16'(row);
    return ca_pins({2'b00, value[15:14], 3'b111}, {value[13:11], ca_bank(bank)});
  endfunction

  function automatic logic [13:0] ca_act2(int row);
    logic [15:0] value = 16'(row);
    return ca_pins({value[10:7], 3'b011}, value[6:0]);
  endfunction

  function automatic logic [13:0] ca_column(ca_command_t command, int bank, int column, bit auto_precharge);
    logic [5:0] value = 6'(column);
    logic [2:0] code = command == CA_RD ? 3'b001 : command == CA_WR ? 3'b110 : 3'b010;
    return ca_pins({value[5:3], value[0], code}, {auto_precharge, value[2:1], ca_bank(bank)});
  endfunction

  function automatic logic [13:0] ca_cas(bit sync, bit off);
    return ca_pins({off, sync, 2'b00, 3'b100}, 7'd0);
  endfunction

  function automatic logic [13:0] ca_precharge(int bank);
    return ca_pins(7'b1111000, {3'b000, ca_bank(bank)});
  endfunction

  function automatic logic [13:0] ca_refresh();
    return ca_pins(7'b0111000, 7'b1000000);
  endfunction

  // Fields are read as for the command that CA0 to CA2 select, and the pins
  // must then equal that command's encoding exactly
  function automatic ca_decoded_t ca_decode(logic [13:0] pins);
    logic [6:0]  rising = pins[6:0];
    logic [6:0]  falling = pins[13:7];
    int          bank = ca_bank_of(falling[3:0]);
    int          column = int'({rising[6:4], falling[5:4], rising[3]});
    ca_decoded_t decoded;
    logic [13:0] expected;
    decoded = '{command: CA_ILLEGAL, bank: bank, row: 0, column: column, auto_precharge: falling[6]};
    case (rising[2:0])
      3'b111: begin
        decoded.command = CA_ACT1;
        decoded.row = int'({rising[4:3], falling[6:4]}) << 11;
        expected = ca_act1(bank, decoded.row);
      end
      3'b011: begin
        decoded.command = CA_ACT2;
        decoded.row = int'({rising[6:3], falling});
        expected = ca_act2(decoded.row);
      end
      3'b001, 3'b110, 3'b010: begin
        decoded.command = rising[2:0] == 3'b001 ? CA_RD : rising[2:0] == 3'b110 ? CA_WR : CA_MWR;
        expected = ca_column(decoded.command, bank, column, falling[6]);
      end
      3'b100: begin
        decoded.command = rising[5] ? CA_CAS_SYNC : CA_CAS_OFF;
        expected = ca_cas(decoded.command == CA_CAS_SYNC, decoded.command == CA_CAS_OFF);
      end
      3'b000: begin
        decoded.command = rising[6] ? CA_PRE : CA_REF;
        expected = rising[6] ? ca_precharge(bank) : ca_refresh();
      end
      default: expected = ~pins;
    endcase
    if (pins !== expected) decoded.command = CA_ILLEGAL;
    return decoded;
  endfunction

  function automatic string ca_name(ca_command_t command);
    case (command)
      CA_ACT1:     return "ACT-1";
      CA_ACT2:     return "ACT-2";
      CA_RD:       return "RD";
      CA_WR:       return "WR";
      CA_MWR:      return "MWR";
      CA_CAS_SYNC: return "CAS-WS_FS";
      CA_CAS_OFF:  return "CAS-WS_OFF";
      CA_PRE:      return "PRE";
      CA_REF:      return "REF";
      default:     return "illegal";
    endcase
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

  // A permutation whose adjacent slots alternate requestor parity
  function automatic bit slot_table_valid(logic [31:0] value);
    logic [7:0] seen = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      seen[value[3*slot +: 3]] = 1'b1;
    for (int slot = 0; slot < SLOTS - 1; slot++)
      if (value[3*slot] == value[3*slot + 3]) return 1'b0;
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
