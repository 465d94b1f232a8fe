// ===========================================================================
// nhe_slice.sv : lookup slice partition
// ===========================================================================

module nhe_slice
  import nhe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Request and result
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [9:0]   req_ptr,
  input  logic [15:0]  req_hash,
  input  logic [11:0]  req_tag,
  output logic         res_valid,
  output logic [25:0]  res_adj,
  output logic [11:0]  res_tag,
  output logic [1:0]   res_status,

  // Broadcast bus
  input  logic         bc_stall,
  input  logic         bc_wr_valid,
  input  logic [1:0]   bc_wr_table,
  input  logic [9:0]   bc_wr_addr,
  input  logic [127:0] bc_wr_data,
  input  logic         bc_live_valid,
  input  logic         bc_live_up,
  input  logic [9:0]   bc_live_group,
  input  logic         bc_clr_lost,

  // Error report
  output logic         err_valid,
  output logic [1:0]   err_table,
  output logic [9:0]   err_entry,
  output logic         err_uncorr,
  output logic         err_lost,

  // Scan, stitched at scan insertion
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Broadcast input register
  // ---------------------------------------------------------------------------

  logic         stall;
  logic         write_valid;
  logic [1:0]   write_table;
  logic [8:0]   write_index;
  logic [63:0]  write_data;
  logic         live_valid;
  logic         live_up;
  logic [9:0]   live_group;
  logic         clear_lost;

  // The stall register leaves reset high, so that req_ready stays low until
  // the top ends initialisation and drops the stall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall       <= 1'b1;
      write_valid <= 1'b0;
      live_valid  <= 1'b0;
      clear_lost  <= 1'b0;
    end else begin
      stall       <= bc_stall;
      write_valid <= bc_wr_valid;
      live_valid  <= bc_live_valid;
      clear_lost  <= bc_clr_lost;
    end
  end

  always_ff @(posedge clk) begin
    write_table <= bc_wr_table;
    write_index <= bc_wr_addr[8:0];
    write_data  <= bc_wr_data[63:0];
    live_up     <= bc_live_up;
    live_group  <= bc_live_group;
  end

  logic write_all;
  logic write_l2;
  logic write_adj;

  // Table 0 writes the same row of all eight SRAMs during initialisation
  assign write_all = write_table == TABLE_ALL;
  assign write_l2  = write_valid && (write_all || write_table == TABLE_L2);
  assign write_adj = write_valid && (write_all || write_table == TABLE_ADJ);

  // ---------------------------------------------------------------------------
  // Request handshake and carried fields
  // ---------------------------------------------------------------------------

  logic [LATENCY:1]        valid;
  logic [LATENCY:1][11:0]  tag;
  logic [LATENCY-1:5][1:0] status;

  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= !stall;
  end

  // The ready register clears only at the end of the first reset cycle, so
  // the port is gated with rst_n to refuse a request in that cycle too.
  // Inside the slice the handshake uses the register, since the reset clears
  // what that request would load.
  assign req_ready = ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[LATENCY-1:1], req_valid && ready};
  end

  always_ff @(posedge clk) begin
    tag <= {tag[LATENCY-1:1], req_tag};
  end

  // ---------------------------------------------------------------------------
  // Ranks 1 to 2: request register and hash picks
  // ---------------------------------------------------------------------------

  logic [4:1][9:0]        l1_index;
  logic [15:0]            hash;
  logic [6:1][2:0]        member_pick_next;
  logic [4:1][1:0]        ecmp_pick_next;
  logic [6:2][6:1][2:0]   member_pick;
  logic [10:2][4:1][1:0]  ecmp_pick;

  always_ff @(posedge clk) begin
    l1_index <= {l1_index[3:1], req_ptr};
    hash     <= req_hash;
  end

  nhe_hash_pick u_hash_pick (
    .hash        (hash),
    .member_pick (member_pick_next),
    .ecmp_pick   (ecmp_pick_next)
  );

  always_ff @(posedge clk) begin
    member_pick <= {member_pick[5:2], member_pick_next};
    ecmp_pick   <= {ecmp_pick[9:2], ecmp_pick_next};
  end

  // ---------------------------------------------------------------------------
  // Rank 1: level-1 register copies
  // ---------------------------------------------------------------------------

  // Each level-1 bank pair has its own copy of the request index and of the
  // write fields, so that no net runs from one level-1 channel to the other.
  // A copy loads only for its own pair, which also keeps synthesis from
  // merging the two.
  logic [1:0]              l1_read_next;
  logic [1:0]              l1_write_next;
  logic [1:0]              l1_read_valid;
  logic [1:0][9:0]         l1_read_index;
  logic [1:0]              l1_write_valid;
  logic [1:0]              l1_write_clk;
  logic [1:0]              l1_write_all;
  logic [1:0][9:0]         l1_write_index;
  logic [1:0][L1_CODE-1:0] l1_write_data;

  for (genvar p = 0; p < 2; p++) begin : g_l1_copy
    assign l1_read_next[p]  = req_valid && ready && req_ptr[9] == 1'(p);
    assign l1_write_next[p] = bc_wr_valid && (bc_wr_table == TABLE_ALL
                                           || (bc_wr_table == TABLE_L1 && bc_wr_addr[9] == 1'(p)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        l1_read_valid[p]  <= 1'b0;
        l1_write_valid[p] <= 1'b0;
      end else begin
        l1_read_valid[p]  <= l1_read_next[p];
        l1_write_valid[p] <= l1_write_next[p];
      end
    end

    always_ff @(posedge clk) begin
      if (l1_read_next[p])
        l1_read_index[p] <= req_ptr;
    end

    // Write fields, clocked only with a write to this pair
    nhe_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (l1_write_next[p]),
      .reset_open (1'b0),
      .scan_en    (scan_en),
      .gclk       (l1_write_clk[p])
    );

    always_ff @(posedge l1_write_clk[p]) begin
      l1_write_all[p]   <= bc_wr_table == TABLE_ALL;
      l1_write_index[p] <= bc_wr_addr;
      l1_write_data[p]  <= bc_wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Ranks 2 to 3: level-1 read and bank select
  // ---------------------------------------------------------------------------

  logic [L1_CODE-1:0] l1_word;

  nhe_table #(
    .WIDTH (L1_CODE),
    .INDEX (10)
  ) u_l1 (
    .clk         (clk),
    .read_valid  (l1_read_valid),
    .read_index  (l1_read_index),
    .write_valid (l1_write_valid),
    .write_all   (l1_write_all),
    .write_index (l1_write_index),
    .write_data  (l1_write_data),
    .word        (l1_word)
  );

  // ---------------------------------------------------------------------------
  // Rank 4: level-1 correction
  // ---------------------------------------------------------------------------

  logic [L1_DATA-1:0] l1_decoded;
  logic               l1_corrected;
  logic               l1_uncorrectable;
  logic [5:0][8:0]    member_pointer;
  logic [5:0][9:0]    member_group;
  logic [2:0]         member_count;
  logic [2:0]         primary_count;
  logic               l1_report;
  logic               l1_error;

  nhe_secded_dec #(
    .DATA (L1_DATA),
    .CODE (L1_CODE)
  ) u_l1_dec (
    .code          (l1_word),
    .data          (l1_decoded),
    .corrected     (l1_corrected),
    .uncorrectable (l1_uncorrectable)
  );

  // Group indices are registered inside the liveness vector
  for (genvar i = 0; i < 6; i++) begin : g_member
    assign member_group[i] = l1_decoded[19*i+9 +: 10];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++)
      member_pointer[i] <= l1_decoded[19*i +: 9];
    member_count  <= l1_decoded[116:114];
    primary_count <= l1_decoded[119:117];
    l1_report     <= valid[3] && (l1_corrected || l1_uncorrectable);
    l1_error      <= valid[3] && l1_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // Ranks 5 to 6: list checks, liveness read
  // ---------------------------------------------------------------------------

  logic [5:0]           live;
  logic [5:0]           primary_mask;
  logic [5:0]           member_mask;
  logic                 list_bad;
  logic [5:0]           primary;
  logic [5:0]           backup;
  logic [6:5][5:0][8:0] pointers;

  nhe_live_vector u_live (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write_valid (live_valid),
    .write_up    (live_up),
    .write_group (live_group),
    .read_group  (member_group),
    .read_live   (live)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      primary_mask[i] = 3'(i) < primary_count;
      member_mask[i]  = 3'(i) < member_count;
    end
  end

  assign list_bad = member_count > 3'd6 || primary_count > member_count;

  always_ff @(posedge clk) begin
    primary  <= primary_mask;
    backup   <= member_mask & ~primary_mask;
    pointers <= {pointers[5], member_pointer};
  end

  // ---------------------------------------------------------------------------
  // Ranks 6 to 7: candidate set and member pick
  // ---------------------------------------------------------------------------

  logic             no_candidate;
  logic [8:0]       l2_pointer;
  logic [10:7][8:0] l2_index;

  nhe_member_select u_member (
    .clk      (clk),
    .live     (live),
    .primary  (primary),
    .backup   (backup),
    .pick     (member_pick[6]),
    .pointer  (pointers[6]),
    .none     (no_candidate),
    .selected (l2_pointer)
  );

  always_ff @(posedge clk) begin
    l2_index <= {l2_index[9:7], l2_pointer};
  end

  // ---------------------------------------------------------------------------
  // Ranks 8 to 9: level-2 read and bank select
  // ---------------------------------------------------------------------------

  logic [L2_CODE-1:0] l2_word;
  logic               l2_read;

  // Dropped requests leave the SRAM idle
  assign l2_read = valid[7] && status[7] == STATUS_OK;

  nhe_table #(
    .WIDTH (L2_CODE),
    .INDEX (9)
  ) u_l2 (
    .clk         (clk),
    .read_valid  (l2_read),
    .read_index  (l2_index[7]),
    .write_valid (write_l2),
    .write_all   (write_all),
    .write_index (write_index),
    .write_data  (write_data[L2_CODE-1:0]),
    .word        (l2_word)
  );

  // ---------------------------------------------------------------------------
  // Rank 10: level-2 correction
  // ---------------------------------------------------------------------------

  // Reserved bits 56:39 are decoded but never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [L2_DATA-1:0] l2_decoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               l2_corrected;
  logic               l2_uncorrectable;
  logic [38:0]        l2_list;
  logic               l2_report;
  logic               l2_error;

  nhe_secded_dec #(
    .DATA (L2_DATA),
    .CODE (L2_CODE)
  ) u_l2_dec (
    .code          (l2_word),
    .data          (l2_decoded),
    .corrected     (l2_corrected),
    .uncorrectable (l2_uncorrectable)
  );

  always_ff @(posedge clk) begin
    l2_list   <= l2_decoded[38:0];
    l2_report <= valid[9] && status[9] == STATUS_OK && (l2_corrected || l2_uncorrectable);
    l2_error  <= valid[9] && status[9] == STATUS_OK && l2_uncorrectable;
  end

  // ---------------------------------------------------------------------------
  // Rank 11: ECMP selection
  // ---------------------------------------------------------------------------

  logic [8:0]        adj_pointer;
  logic              bad_count;
  logic [14:11][8:0] adj_index;

  nhe_ecmp_select u_ecmp (
    .count     (l2_list[38:36]),
    .pick      (ecmp_pick[10]),
    .pointer   (l2_list[35:0]),
    .selected  (adj_pointer),
    .bad_count (bad_count)
  );

  always_ff @(posedge clk) begin
    adj_index <= {adj_index[13:11], adj_pointer};
  end

  // ---------------------------------------------------------------------------
  // Ranks 12 to 13: adjacency read and bank select
  // ---------------------------------------------------------------------------

  logic [ADJ_CODE-1:0] adj_word;
  logic                adj_read;

  assign adj_read = valid[11] && status[11] == STATUS_OK;

  nhe_table #(
    .WIDTH (ADJ_CODE),
    .INDEX (9)
  ) u_adj (
    .clk         (clk),
    .read_valid  (adj_read),
    .read_index  (adj_index[11]),
    .write_valid (write_adj),
    .write_all   (write_all),
    .write_index (write_index),
    .write_data  (write_data[ADJ_CODE-1:0]),
    .word        (adj_word)
  );

  // ---------------------------------------------------------------------------
  // Rank 14: adjacency correction and result register
  // ---------------------------------------------------------------------------

  logic [ADJ_DATA-1:0] adj_decoded;
  logic                adj_corrected;
  logic                adj_uncorrectable;
  logic                adj_used;
  logic                adj_report;
  logic                adj_error;

  nhe_secded_dec #(
    .DATA (ADJ_DATA),
    .CODE (ADJ_CODE)
  ) u_adj_dec (
    .code          (adj_word),
    .data          (adj_decoded),
    .corrected     (adj_corrected),
    .uncorrectable (adj_uncorrectable)
  );

  assign adj_used = valid[13] && status[13] == STATUS_OK;

  always_ff @(posedge clk) begin
    if (adj_used && !adj_uncorrectable)
      res_adj <= adj_decoded;
    else
      res_adj <= '0;
  end

  always_ff @(posedge clk) begin
    adj_report <= adj_used && (adj_corrected || adj_uncorrectable);
    adj_error  <= adj_used && adj_uncorrectable;
  end

  assign res_valid = valid[LATENCY];
  assign res_tag   = tag[LATENCY];

  // ---------------------------------------------------------------------------
  // Status by rank
  // ---------------------------------------------------------------------------

  // The first level that gives drop or error decides the status. Empty slots
  // carry ok, so that no unknown from an idle SRAM reaches the result.
  always_ff @(posedge clk) begin
    status[5] <= !valid[4]               ? STATUS_OK
               : l1_error                ? STATUS_ERROR
               : list_bad                ? STATUS_DROP
               :                           STATUS_OK;

    status[6] <= !valid[5]               ? STATUS_OK
               : status[5] != STATUS_OK  ? status[5]
               : no_candidate            ? STATUS_DROP
               :                           STATUS_OK;

    status[10:7] <= status[9:6];

    status[11] <= !valid[10]              ? STATUS_OK
                : status[10] != STATUS_OK ? status[10]
                : l2_error                ? STATUS_ERROR
                : bad_count               ? STATUS_DROP
                :                           STATUS_OK;

    status[13:12] <= status[12:11];

    res_status <= !valid[13]              ? STATUS_OK
                : status[13] != STATUS_OK ? status[13]
                : adj_uncorrectable       ? STATUS_ERROR
                :                           STATUS_OK;
  end

  // ---------------------------------------------------------------------------
  // Error report
  // ---------------------------------------------------------------------------

  nhe_err_report u_err (
    .clk               (clk),
    .rst_n             (rst_n),
    .l1_report         (l1_report),
    .l1_uncorrectable  (l1_error),
    .l1_entry          (l1_index[4]),
    .l2_report         (l2_report),
    .l2_uncorrectable  (l2_error),
    .l2_entry          (l2_index[10]),
    .adj_report        (adj_report),
    .adj_uncorrectable (adj_error),
    .adj_entry         (adj_index[14]),
    .clear_lost        (clear_lost),
    .err_valid         (err_valid),
    .err_table         (err_table),
    .err_entry         (err_entry),
    .err_uncorr        (err_uncorr),
    .err_lost          (err_lost)
  );

endmodule
