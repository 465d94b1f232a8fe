// ===========================================================================
// nhe_tb_pkg.sv : testbench register map, code and word formats
// ===========================================================================

package nhe_tb_pkg;

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  localparam logic [15:0] REG_ID         = 16'h0000;
  localparam logic [15:0] REG_CONFIG     = 16'h0004;
  localparam logic [15:0] REG_STATUS     = 16'h0008;
  localparam logic [15:0] REG_CONTROL    = 16'h000C;
  localparam logic [15:0] REG_DATA0      = 16'h0010;
  localparam logic [15:0] REG_DATA1      = 16'h0014;
  localparam logic [15:0] REG_DATA2      = 16'h0018;
  localparam logic [15:0] REG_DATA3      = 16'h001C;
  localparam logic [15:0] REG_CMD        = 16'h0020;
  localparam logic [15:0] REG_DRAIN      = 16'h0024;
  localparam logic [15:0] REG_RDATA0     = 16'h0030;
  localparam logic [15:0] REG_RDATA1     = 16'h0034;
  localparam logic [15:0] REG_RDATA2     = 16'h0038;
  localparam logic [15:0] REG_RDATA3     = 16'h003C;
  localparam logic [15:0] REG_RSTAT      = 16'h0040;
  localparam logic [15:0] REG_LIVE_SET   = 16'h0050;
  localparam logic [15:0] REG_INJ_CTRL   = 16'h0060;
  localparam logic [15:0] REG_INJ_ENTRY  = 16'h0064;
  localparam logic [15:0] REG_HARD_LOG   = 16'h0070;
  localparam logic [15:0] REG_MUNC_LOG   = 16'h0074;
  localparam logic [15:0] REG_CNT_CORR   = 16'h0080;
  localparam logic [15:0] REG_CNT_UNCORR = 16'h0084;
  localparam logic [15:0] REG_CNT_REPAIR = 16'h0088;
  localparam logic [15:0] REG_CNT_DROP   = 16'h008C;
  localparam logic [15:0] REG_CNT_HARD   = 16'h0090;
  localparam logic [15:0] REG_CNT_MUNC   = 16'h0094;
  localparam logic [15:0] REG_LIVE_WORD  = 16'h0400;

  localparam logic [31:0] ID_VALUE   = 32'h4E48_4501;
  localparam int          DRAIN_RESET = 17;
  localparam int          LATENCY     = 14;
  localparam int          HARD_WINDOW = 1024;

  // Core reset at the ports, counted from the first cycle in which rst_n is
  // sampled low (f) or high (r). A zero-delay simulation never takes the
  // synchronizer's extra cycle, so these are exact here although the
  // interface allows one cycle more.
  localparam int RESET_READY_LOW  = 3;
  localparam int RESET_RESULT_LOW = 4;
  localparam int INIT_READY       = 264;

  // -------------------------------------------------------------------------
  // Tables and status
  // -------------------------------------------------------------------------

  localparam int TAB_L1  = 1;
  localparam int TAB_L2  = 2;
  localparam int TAB_ADJ = 3;

  localparam logic [1:0] ST_OK    = 2'd0;
  localparam logic [1:0] ST_DROP  = 2'd1;
  localparam logic [1:0] ST_ERROR = 2'd2;

  function automatic int data_bits(int table_id);
    case (table_id)
      TAB_L1:  return 120;
      TAB_L2:  return 57;
      default: return 26;
    endcase
  endfunction

  function automatic int check_bits(int table_id);
    case (table_id)
      TAB_L1:  return 7;
      TAB_L2:  return 6;
      default: return 5;
    endcase
  endfunction

  function automatic int code_bits(int table_id);
    return data_bits(table_id) + check_bits(table_id) + 1;
  endfunction

  function automatic int entries(int table_id);
    return (table_id == TAB_L1) ? 1024 : 512;
  endfunction

  function automatic logic [119:0] data_mask(int table_id);
    logic [119:0] mask;
    mask = '0;
    for (int i = 0; i < data_bits(table_id); i++)
      mask[i] = 1'b1;
    return mask;
  endfunction

  // -------------------------------------------------------------------------
  // SEC-DED code
  // -------------------------------------------------------------------------

  // Hamming positions skip powers of two, so data bit 0 sits at position 3
  function automatic logic [6:0] hamming_check(int table_id, logic [119:0] data);
    /*verilator no_inline_task*/
    logic [6:0] check;
    int position;
    check = '0;
    position = 2;
    for (int i = 0; i < data_bits(table_id); i++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      if (data[i])
        check ^= position[6:0];
    end
    return check;
  endfunction

  function automatic logic [127:0] encode(int table_id, logic [119:0] data);
    /*verilator no_inline_task*/
    logic [127:0] code;
    logic [6:0]   check;
    int           d;
    int           r;
    d = data_bits(table_id);
    r = check_bits(table_id);
    data &= data_mask(table_id);
    check = hamming_check(table_id, data);
    code = '0;
    code[119:0] = data;
    for (int j = 0; j < r; j++)
      code[d + j] = check[j];
    code[d + r] = ^code;
    return code;
  endfunction

  // Hamming position of codeword bit i, 0 for the parity bit
  function automatic int code_position(int table_id, int i);
    int position;
    if (i >= data_bits(table_id) + check_bits(table_id))
      return 0;
    if (i >= data_bits(table_id))
      return 1 << (i - data_bits(table_id));
    position = 2;
    for (int j = 0; j <= i; j++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
    end
    return position;
  endfunction

  // Outcome: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode(int table_id, logic [127:0] code, output logic [119:0] data);
    /*verilator no_inline_task*/
    logic [6:0] stored;
    logic [6:0] syndrome;
    logic       parity;
    int         d;
    int         r;
    int         w;
    int         index;
    d = data_bits(table_id);
    r = check_bits(table_id);
    w = code_bits(table_id);
    data = code[119:0] & data_mask(table_id);
    stored = '0;
    for (int j = 0; j < r; j++)
      stored[j] = code[d + j];
    syndrome = hamming_check(table_id, data) ^ stored;
    parity = 1'b0;
    for (int i = 0; i < w; i++)
      parity ^= code[i];
    if (!parity && syndrome == 0)
      return 0;
    if (!parity)
      return 2;
    if (syndrome != 0 && (syndrome & (syndrome - 7'd1)) != 0) begin
      index = int'(syndrome) - $clog2(int'(syndrome) + 1) - 1;
      data[index] = ~data[index];
    end
    return 1;
  endfunction

  // -------------------------------------------------------------------------
  // Word formats
  // -------------------------------------------------------------------------

  function automatic logic [8:0] member_pointer(logic [119:0] word, int i);
    return word[19 * i +: 9];
  endfunction

  function automatic logic [9:0] member_group(logic [119:0] word, int i);
    return word[19 * i + 9 +: 10];
  endfunction

  function automatic logic [119:0] path_list(logic [5:0][8:0] pointer, logic [5:0][9:0] group,
                                            int member_count, int primary_count);
    logic [119:0] word;
    word = '0;
    for (int i = 0; i < 6; i++) begin
      word[19 * i +: 9]      = pointer[i];
      word[19 * i + 9 +: 10] = group[i];
    end
    word[116:114] = 3'(member_count);
    word[119:117] = 3'(primary_count);
    return word;
  endfunction

  function automatic logic [119:0] ecmp_list(logic [3:0][8:0] pointer, int count);
    logic [119:0] word;
    word = '0;
    for (int i = 0; i < 4; i++)
      word[9 * i +: 9] = pointer[i];
    word[38:36] = 3'(count);
    return word;
  endfunction

endpackage
