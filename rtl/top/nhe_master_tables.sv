// ===========================================================================
// nhe_master_tables.sv : master table copies with SEC-DED coding
// ===========================================================================

module nhe_master_tables
  import nhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Entry of the current operation
  input  logic [1:0]   table_id,
  input  logic [9:0]   entry,

  // Read, asked for in the cycle before the operation's entry is current
  input  logic         read_valid,
  input  logic [1:0]   read_table,
  input  logic [9:0]   read_entry,
  output logic         read_ahead,
  output logic         read_done,
  output logic [119:0] read_data,
  output logic         read_corrected,
  output logic         read_uncorr,

  // Encode, from the corrected read or from the staging data
  input  logic         stage_valid,
  input  logic [119:0] staging_data,
  input  logic         encode_valid,
  output logic [127:0] code,

  // Write, where TABLE_ALL writes row entry[7:0] of every SRAM. Inject and
  // the bit positions are sampled with encode_valid.
  input  logic         write_valid,
  input  logic         inject,
  input  logic [6:0]   inj_bit_a,
  input  logic         inj_b_enable,
  input  logic [6:0]   inj_bit_b
);

  logic [127:0] flip;
  logic [127:0] flip_q;

  logic [7:0]   bank_read;
  logic [7:0]   bank_write;
  logic [7:0]   bank_issue_q;
  logic [7:0]   bank_capture_q;
  logic [2:0]   pocket_read;
  logic [2:0]   pocket_write;
  logic [7:0]   addr_q [3];
  wire  [3:0][127:0] l1_word;
  wire  [1:0][63:0]  l2_word;
  wire  [1:0][31:0]  adj_word;
  logic         pending_q;
  logic         arrive_q;
  (* keep *) wire [127:0] l1_west_word;
  logic [127:0] raw_word;
  logic         raw_clk;
  logic         raw_valid_q;
  logic [1:0]   raw_table_q;
  logic [127:0] raw_q;

  logic [6:0]   l1_syndrome;
  logic [5:0]   l2_syndrome;
  logic [4:0]   adj_syndrome;
  logic [2:0]   parity;
  logic         check_valid_q;
  logic [1:0]   check_table_q;
  logic [6:0]   l1_syndrome_q;
  logic [5:0]   l2_syndrome_q;
  logic [4:0]   adj_syndrome_q;
  logic [2:0]   parity_q;
  logic [119:0] l1_data;
  logic [56:0]  l2_data;
  logic [25:0]  adj_data;
  logic [2:0]   corrected;
  logic [2:0]   uncorrectable;
  logic [119:0] decoded;
  logic         decoded_corrected;
  logic         decoded_uncorrectable;
  logic         data_clk;
  logic         done_q;
  logic [119:0] data_q;
  logic         corrected_q;
  logic         uncorr_q;

  logic [127:0] l1_code;
  logic [63:0]  l2_code;
  logic [31:0]  adj_code;
  logic [127:0] code_word;
  logic         code_clk;
  logic [127:0] code_q;
  logic [2:0]   write_load;
  logic [2:0]   write_load_q;
  logic [2:0]   write_clk;
  logic [127:0] write_low_q;
  logic [127:0] write_high_q;
  logic [63:0]  write_narrow_q;
  logic [127:0] write_word;

  // =========================================================================
  // SRAMs
  // =========================================================================

  // Every SRAM input is registered in the strip beside its pocket, so no
  // path runs from the sequencer into a pocket in one cycle. A read is asked
  // for a cycle early, so it reaches its SRAM when its entry is current. A
  // write reaches its SRAM a cycle after write_valid, with its codeword.
  // Read words are masked by their bank's own flag and merged with a plain
  // OR, so no select crosses the band.

  // Level 1, banked by entry[9:8], banks 0-1 in the west pocket, 2-3 east
  for (genvar bank = 0; bank < 4; bank++) begin : g_l1
    logic         access_q;
    logic         write_q;
    logic [127:0] rdata;
    logic [127:0] wdata;

    if (bank < 2) begin : g_west
      assign wdata = write_low_q;
    end else begin : g_east
      assign wdata = write_high_q;
    end

    assign bank_read[bank]  = read_valid && read_table == TABLE_L1 && read_entry[9:8] == 2'(bank);
    assign bank_write[bank] = write_valid && (table_id == TABLE_ALL || (table_id == TABLE_L1 && entry[9:8] == 2'(bank)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        access_q <= bank_read[bank] || bank_write[bank];
        write_q  <= bank_write[bank];
      end
    end

    nhe_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (access_q),
      .we    (write_q),
      .addr  (addr_q[bank / 2]),
      .wdata (wdata),
      .rdata (rdata)
    );

    assign l1_word[bank] = rdata & {128{bank_capture_q[bank]}};
  end

  // Level 2, banked by entry[8], in the east pocket with the adjacency
  for (genvar bank = 0; bank < 2; bank++) begin : g_l2
    logic         access_q;
    logic         write_q;
    logic [63:0]  rdata;

    assign bank_read[4 + bank]  = read_valid && read_table == TABLE_L2 && read_entry[8] == 1'(bank);
    assign bank_write[4 + bank] = write_valid && (table_id == TABLE_ALL || (table_id == TABLE_L2 && entry[8] == 1'(bank)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        access_q <= bank_read[4 + bank] || bank_write[4 + bank];
        write_q  <= bank_write[4 + bank];
      end
    end

    nhe_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (access_q),
      .we    (write_q),
      .addr  (addr_q[2]),
      .wdata (write_narrow_q),
      .rdata (rdata)
    );

    assign l2_word[bank] = rdata & {64{bank_capture_q[4 + bank]}};
  end

  // Adjacency, banked by entry[8]
  for (genvar bank = 0; bank < 2; bank++) begin : g_adj
    logic         access_q;
    logic         write_q;
    logic [31:0]  rdata;

    assign bank_read[6 + bank]  = read_valid && read_table == TABLE_ADJ && read_entry[8] == 1'(bank);
    assign bank_write[6 + bank] = write_valid && (table_id == TABLE_ALL || (table_id == TABLE_ADJ && entry[8] == 1'(bank)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        access_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        access_q <= bank_read[6 + bank] || bank_write[6 + bank];
        write_q  <= bank_write[6 + bank];
      end
    end

    nhe_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (access_q),
      .we    (write_q),
      .addr  (addr_q[2]),
      .wdata (write_narrow_q[31:0]),
      .rdata (rdata)
    );

    assign adj_word[bank] = rdata & {32{bank_capture_q[6 + bank]}};
  end

  // Address per pocket, loaded only when one of its SRAMs is accessed. A
  // read is taken while the sequencer is idle and a write never is, so the
  // two never meet.
  assign pocket_read[0]  = |bank_read[1:0];
  assign pocket_read[1]  = |bank_read[3:2];
  assign pocket_read[2]  = |bank_read[7:4];
  assign pocket_write[0] = |bank_write[1:0];
  assign pocket_write[1] = |bank_write[3:2];
  assign pocket_write[2] = |bank_write[7:4];

  always_ff @(posedge clk) begin
    for (int pocket = 0; pocket < 3; pocket++) begin
      if (pocket_read[pocket])
        addr_q[pocket] <= read_entry[7:0];
      else if (pocket_write[pocket])
        addr_q[pocket] <= entry[7:0];
    end
  end

  // =========================================================================
  // Read and decode
  // =========================================================================

  // Read progress, per bank and for the whole read: SRAM inputs, then the
  // read word, which is merged into raw_q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_issue_q   <= '0;
      bank_capture_q <= '0;
      pending_q      <= 1'b0;
      arrive_q       <= 1'b0;
    end else begin
      bank_issue_q   <= bank_read;
      bank_capture_q <= bank_issue_q;
      pending_q      <= read_valid;
      arrive_q       <= pending_q;
    end
  end

  // Bank merge, west pocket first. Merged in one expression, the gates mixed
  // west and east banks and took each bit across the keep-out up to three
  // times, so the west pair is ORed into a kept net that crosses once.
  assign l1_west_word = l1_word[0] | l1_word[1];

  always_comb begin
    raw_word = l1_west_word | l1_word[2] | l1_word[3];
    for (int index = 0; index < 2; index++)
      raw_word = raw_word | 128'(l2_word[index]) | 128'(adj_word[index]);
  end

  nhe_clock_gate u_raw_gate (
    .clk        (clk),
    .enable     (arrive_q),
    .reset_open (!rst_n),
    .scan_en    (scan_en),
    .gclk       (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_q       <= raw_word;
    raw_table_q <= table_id;
  end

  // Syndromes, registered, while raw_q holds for the correction
  nhe_secded_syndrome #(
    .DATA (L1_DATA),
    .CODE (L1_CODE)
  ) u_l1_syndrome (
    .code     (raw_q),
    .syndrome (l1_syndrome),
    .parity   (parity[0])
  );

  nhe_secded_syndrome #(
    .DATA (L2_DATA),
    .CODE (L2_CODE)
  ) u_l2_syndrome (
    .code     (raw_q[L2_CODE-1:0]),
    .syndrome (l2_syndrome),
    .parity   (parity[1])
  );

  nhe_secded_syndrome #(
    .DATA (ADJ_DATA),
    .CODE (ADJ_CODE)
  ) u_adj_syndrome (
    .code     (raw_q[ADJ_CODE-1:0]),
    .syndrome (adj_syndrome),
    .parity   (parity[2])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      raw_valid_q   <= 1'b0;
    end else begin
      check_valid_q <= arrive_q;
      raw_valid_q   <= check_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid_q) begin
      check_table_q  <= raw_table_q;
      l1_syndrome_q  <= l1_syndrome;
      l2_syndrome_q  <= l2_syndrome;
      adj_syndrome_q <= adj_syndrome;
      parity_q       <= parity;
    end
  end

  // Correction
  nhe_secded_correct #(
    .DATA      (L1_DATA),
    .CODE      (L1_CODE),
    .KEEP_DATA (1'b1)
  ) u_l1_correct (
    .stored        (raw_q[L1_DATA-1:0]),
    .syndrome      (l1_syndrome_q),
    .parity        (parity_q[0]),
    .data          (l1_data),
    .corrected     (corrected[0]),
    .uncorrectable (uncorrectable[0])
  );

  nhe_secded_correct #(
    .DATA      (L2_DATA),
    .CODE      (L2_CODE),
    .KEEP_DATA (1'b1)
  ) u_l2_correct (
    .stored        (raw_q[L2_DATA-1:0]),
    .syndrome      (l2_syndrome_q),
    .parity        (parity_q[1]),
    .data          (l2_data),
    .corrected     (corrected[1]),
    .uncorrectable (uncorrectable[1])
  );

  nhe_secded_correct #(
    .DATA      (ADJ_DATA),
    .CODE      (ADJ_CODE),
    .KEEP_DATA (1'b1)
  ) u_adj_correct (
    .stored        (raw_q[ADJ_DATA-1:0]),
    .syndrome      (adj_syndrome_q),
    .parity        (parity_q[2]),
    .data          (adj_data),
    .corrected     (corrected[2]),
    .uncorrectable (uncorrectable[2])
  );

  always_comb begin
    unique case (check_table_q)
      TABLE_L1: begin
        decoded               = l1_data;
        decoded_corrected     = corrected[0];
        decoded_uncorrectable = uncorrectable[0];
      end
      TABLE_L2: begin
        decoded               = 120'(l2_data);
        decoded_corrected     = corrected[1];
        decoded_uncorrectable = uncorrectable[1];
      end
      default: begin
        decoded               = 120'(adj_data);
        decoded_corrected     = corrected[2];
        decoded_uncorrectable = uncorrectable[2];
      end
    endcase
  end

  // Data register, shared with the staging data so that the encoders see
  // no select on their inputs
  nhe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (raw_valid_q || stage_valid),
    .reset_open (!rst_n),
    .scan_en    (scan_en),
    .gclk       (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (stage_valid)
      data_q <= staging_data;
    else
      data_q <= decoded;
  end

  always_ff @(posedge clk) begin
    if (raw_valid_q) begin
      corrected_q <= decoded_corrected;
      uncorr_q    <= decoded_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= 1'b0;
    else
      done_q <= raw_valid_q;
  end

  assign read_ahead     = raw_valid_q;
  assign read_done      = done_q;
  assign read_data      = data_q;
  assign read_corrected = corrected_q;
  assign read_uncorr    = uncorr_q;

  // =========================================================================
  // Encode
  // =========================================================================

  nhe_secded_enc #(
    .DATA (L1_DATA),
    .CODE (L1_CODE)
  ) u_l1_enc (
    .data (data_q),
    .code (l1_code)
  );

  nhe_secded_enc #(
    .DATA (L2_DATA),
    .CODE (L2_CODE)
  ) u_l2_enc (
    .data (data_q[L2_DATA-1:0]),
    .code (l2_code)
  );

  nhe_secded_enc #(
    .DATA (ADJ_DATA),
    .CODE (ADJ_CODE)
  ) u_adj_enc (
    .data (data_q[ADJ_DATA-1:0]),
    .code (adj_code)
  );

  nhe_clock_gate u_code_gate (
    .clk        (clk),
    .enable     (encode_valid),
    .reset_open (!rst_n),
    .scan_en    (scan_en),
    .gclk       (code_clk)
  );

  always_comb begin
    unique case (table_id)
      TABLE_L1: code_word = l1_code;
      TABLE_L2: code_word = 128'(l2_code);
      default:  code_word = 128'(adj_code);
    endcase
  end

  // The master's flips are decoded with the codeword, so that only an XOR
  // stands between these registers and the write pockets
  nhe_inject_mask u_inject (
    .enable   (inject),
    .table_id (table_id),
    .bit_a    (inj_bit_a),
    .b_enable (inj_b_enable),
    .bit_b    (inj_bit_b),
    .mask     (flip)
  );

  always_ff @(posedge code_clk) begin
    if (!rst_n) begin
      code_q <= '0;
      flip_q <= '0;
    end else begin
      code_q <= code_word;
      flip_q <= flip;
    end
  end

  assign code = code_q;

  // =========================================================================
  // Write registers
  // =========================================================================

  // The codeword goes into one register per pocket (level-1 banks 0-1,
  // level-1 banks 2-3, level 2 and adjacency) in the cycle after encode,
  // with the master's flips, and reaches the SRAMs with the write a cycle
  // later. Only the pocket that is written is loaded, which also keeps the
  // copies apart in synthesis. Reset clears them and initialisation loads
  // none, so they supply the zero codeword for that fill.
  assign write_word    = code_q ^ flip_q;
  assign write_load[0] = encode_valid && table_id == TABLE_L1 && !entry[9];
  assign write_load[1] = encode_valid && table_id == TABLE_L1 && entry[9];
  assign write_load[2] = encode_valid && table_id != TABLE_L1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_load_q <= '0;
    else
      write_load_q <= write_load;
  end

  for (genvar pocket = 0; pocket < 3; pocket++) begin : g_write_gate
    nhe_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_load_q[pocket]),
      .reset_open (!rst_n),
      .scan_en    (scan_en),
      .gclk       (write_clk[pocket])
    );
  end

  always_ff @(posedge write_clk[0]) begin
    if (!rst_n)
      write_low_q <= '0;
    else
      write_low_q <= write_word;
  end

  always_ff @(posedge write_clk[1]) begin
    if (!rst_n)
      write_high_q <= '0;
    else
      write_high_q <= write_word;
  end

  always_ff @(posedge write_clk[2]) begin
    if (!rst_n)
      write_narrow_q <= '0;
    else
      write_narrow_q <= write_word[63:0];
  end

endmodule
