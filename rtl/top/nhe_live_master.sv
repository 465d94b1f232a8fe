// ===========================================================================
// nhe_live_master.sv : master liveness vector and its broadcast
// ===========================================================================

module nhe_live_master
  import nhe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,

  // Event port
  input  logic        live_valid,
  input  logic        live_up,
  input  logic [9:0]  live_group,

  // Register write and read
  input  logic        set_valid,
  input  logic        set_up,
  input  logic [9:0]  set_group,
  output logic        set_done,
  input  logic [4:0]  word_index,
  output logic [31:0] word,

  // Broadcast
  output logic        bc_live_valid,
  output logic        bc_live_up,
  output logic [9:0]  bc_live_group
);

  logic              event_valid_q;
  logic              event_up_q;
  logic [9:0]        event_group_q;
  logic              set_up_q;
  logic [9:0]        set_group_q;
  logic              take_set;
  logic              apply_valid;
  logic              apply_up;
  logic [9:0]        apply_group;
  logic              set_done_q;
  logic              bc_valid_q;
  logic              bc_up_q;
  logic [9:0]        bc_group_q;
  logic [31:0]       vector [LIVE_WORDS];
  logic [4:0]        index_q;
  logic [31:0]       row_word_q [4];

  // =========================================================================
  // Update
  // =========================================================================

  // Port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      event_valid_q <= 1'b0;
    else
      event_valid_q <= live_valid;
  end

  always_ff @(posedge clk) begin
    if (live_valid) begin
      event_up_q    <= live_up;
      event_group_q <= live_group;
    end
  end

  // Register write, copied beside the vector because the register port's
  // write data stands far away and reached every word's gate in one cycle.
  // The write data holds for a cycle before set_valid rises and through the
  // whole transfer, so the copy costs no cycle.
  always_ff @(posedge clk) begin
    set_up_q    <= set_up;
    set_group_q <= set_group;
  end

  // The port event goes first, and a register write takes the next free cycle.
  // Nothing is applied until the sequencer has finished initialisation,
  // four cycles before the end of the stall reaches the ports.
  assign take_set    = core_ready && set_valid && !event_valid_q && !set_done_q;
  assign apply_valid = (core_ready && event_valid_q) || take_set;
  assign apply_up    = event_valid_q ? event_up_q : set_up_q;
  assign apply_group = event_valid_q ? event_group_q : set_group_q;

  // =========================================================================
  // Master vector
  // =========================================================================

  for (genvar index = 0; index < LIVE_WORDS; index++) begin : g_word
    logic        word_write;
    logic        word_clk;
    logic [31:0] bits_q;

    assign word_write = apply_valid && 32'(apply_group[LIVE_BITS-1:5]) == index;

    nhe_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_write),
      .reset_open (!rst_n),
      .scan_en    (scan_en),
      .gclk       (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        bits_q <= '0;
      else
        bits_q[apply_group[4:0]] <= apply_up;
    end

    assign vector[index] = bits_q;
  end

  // Word read over two cycles, a word of each row of eight first, kept only
  // in the row that the index names, so the rows merge with a plain OR. The
  // index is copied into a register of its own beside the vector, because
  // it fans out to every word and the register port's address stands far
  // away. The address holds through a transfer, so the copy costs no cycle
  // at the port.
  always_ff @(posedge clk) begin
    index_q <= word_index;
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (index_q[4:3] == 2'(row))
        row_word_q[row] <= vector[{2'(row), index_q[2:0]}];
      else
        row_word_q[row] <= '0;
    end
  end

  assign word = row_word_q[0] | row_word_q[1] | row_word_q[2] | row_word_q[3];

  // =========================================================================
  // Broadcast register
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
      set_done_q <= 1'b0;
    end else begin
      bc_valid_q <= apply_valid;
      set_done_q <= take_set;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_valid) begin
      bc_up_q    <= apply_up;
      bc_group_q <= apply_group;
    end
  end

  assign set_done      = set_done_q;
  assign bc_live_valid = bc_valid_q;
  assign bc_live_up    = bc_up_q;
  assign bc_live_group = bc_group_q;

endmodule
