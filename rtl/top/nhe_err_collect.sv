// ===========================================================================
// nhe_err_collect.sv : slice error reports, repair queue and hard errors
// ===========================================================================

module nhe_err_collect
  import nhe_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // Slice reports
  input  logic [3:0]      err_valid,
  input  logic [3:0][1:0] err_table,
  input  logic [3:0][9:0] err_entry,
  input  logic [3:0]      err_uncorr,
  input  logic [3:0]      err_lost,
  input  logic            clear_lost,
  output logic [3:0]      slice_lost,

  // Repair queue
  output logic            repair_valid,
  output logic [11:0]     repair_key,
  input  logic            repair_pop,
  input  logic            repair_written,
  input  logic            repair_munc,
  input  logic            repair_end,

  // Software write, which clears a hard mark
  input  logic            write_clear,
  input  logic [11:0]     write_key,

  // Logs and counters
  output logic            hard_log_valid,
  output logic [11:0]     hard_log_key,
  output logic            munc_log_valid,
  output logic [11:0]     munc_log_key,
  input  logic [5:0]      counter_clear,
  output logic [15:0]     cnt_corr,
  output logic [15:0]     cnt_uncorr,
  output logic [15:0]     cnt_repair,
  output logic [15:0]     cnt_drop,
  output logic [15:0]     cnt_hard,
  output logic [15:0]     cnt_munc
);

  localparam int QUEUE_DEPTH = 4;
  localparam int HARD_SLOTS  = 4;
  localparam int WATCH_SLOTS = 4;
  localparam int HARD_WINDOW = 1024;

  // Keys are {table, entry}, with entry bit 9 cleared for level 2 and adjacency
  logic [3:0]        report_valid_q;
  logic [11:0]       report_key_q    [4];
  logic [3:0]        report_uncorr_q;
  logic [3:0]        err_lost_q;
  logic [3:0]        overflow_lost_q;

  logic [3:0]        held_valid_q;
  logic [11:0]       held_key_q      [4];
  logic [3:0]        held_uncorr_q;
  logic [3:0]        candidate_valid;

  logic [1:0]        pointer_q;
  logic              pick_valid;
  logic [1:0]        pick_index;
  logic [3:0]        picked_q;
  logic              take_valid;
  logic [11:0]       take_key;
  logic              take_uncorr;

  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [HARD_SLOTS-1:0]  hard_match;
  logic [WATCH_SLOTS-1:0] watch_match;
  logic                   running_match;
  logic                   watch_load;
  logic                   filter_valid_q;
  logic [11:0]            filter_key_q;
  logic                   filter_same_q;
  logic [QUEUE_DEPTH-1:0] queue_match_q;
  logic [HARD_SLOTS-1:0]  hard_match_q;
  logic [WATCH_SLOTS-1:0] watch_match_q;
  logic                   running_match_q;
  logic [QUEUE_DEPTH-1:0] queue_written_q;
  logic [HARD_SLOTS-1:0]  hard_written_q;

  logic [QUEUE_DEPTH-1:0] queue_valid_q;
  logic [11:0]            queue_key_q [QUEUE_DEPTH];
  logic [1:0]             head_q;
  logic [1:0]             tail_q;
  logic                   running_valid_q;
  logic [11:0]            running_key_q;
  logic [HARD_SLOTS-1:0]  hard_valid_q;
  logic [11:0]            hard_key_q  [HARD_SLOTS];
  logic [WATCH_SLOTS-1:0] watch_valid_q;
  logic [11:0]            watch_key_q [WATCH_SLOTS];
  logic [9:0]             watch_left_q [WATCH_SLOTS];
  logic [1:0]             watch_pointer_q;

  logic              in_queue;
  logic              in_running;
  logic              in_hard;
  logic [WATCH_SLOTS-1:0] watch_hit;
  logic              duplicate;
  logic              mark_hard;
  logic              enqueue;
  logic              drop;
  logic              hard_free;
  logic [1:0]        hard_slot;

  logic              hard_log_valid_q;
  logic [11:0]       hard_log_key_q;
  logic              munc_log_valid_q;
  logic [11:0]       munc_log_key_q;
  logic              corr_inc_q;
  logic              uncorr_inc_q;
  logic              drop_inc_q;
  logic              hard_inc_q;
  logic              repair_inc_q;
  logic              munc_inc_q;

  // =========================================================================
  // Report registers above each slice
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid_q <= '0;
      err_lost_q     <= '0;
    end else begin
      report_valid_q <= err_valid;
      err_lost_q     <= err_lost;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_report
    always_ff @(posedge clk) begin
      if (err_valid[slice]) begin
        report_key_q[slice]    <= {err_table[slice], err_table[slice] == TABLE_L1 && err_entry[slice][9], err_entry[slice][8:0]};
        report_uncorr_q[slice] <= err_uncorr[slice];
      end
    end
  end

  // =========================================================================
  // Hold slots and round-robin take
  // =========================================================================

  // A report waits in its slice's slot until it is taken. One that arrives
  // while the slot is full is lost and sets that slice's lost flag.
  for (genvar slice = 0; slice < 4; slice++) begin : g_hold
    assign candidate_valid[slice]  = held_valid_q[slice] || report_valid_q[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid_q[slice]    <= 1'b0;
        overflow_lost_q[slice] <= 1'b0;
      end else begin
        held_valid_q[slice] <= candidate_valid[slice] && !(pick_valid && pick_index == 2'(slice));
        if (clear_lost)
          overflow_lost_q[slice] <= 1'b0;
        else if (held_valid_q[slice] && report_valid_q[slice])
          overflow_lost_q[slice] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!held_valid_q[slice]) begin
        held_key_q[slice]    <= report_key_q[slice];
        held_uncorr_q[slice] <= report_uncorr_q[slice];
      end
    end
  end

  assign slice_lost = err_lost_q | overflow_lost_q;

  // Nearest candidate at or after the pointer
  always_comb begin
    pick_valid = 1'b0;
    pick_index = pointer_q;
    for (int step = 3; step >= 0; step--) begin
      if (candidate_valid[pointer_q + 2'(step)]) begin
        pick_valid = 1'b1;
        pick_index = pointer_q + 2'(step);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer_q <= '0;
    else if (pick_valid)
      pointer_q <= pick_index + 2'd1;
  end

  // Taken report
  // The pick is registered and the report is read out of its slot in the
  // next cycle, which still holds it. The slots stand above their slices,
  // and a mux in the cycle of the pick ran out to them and back across the
  // band (-430 ps at SS in run T34). The taken report reaches the filter in
  // the same cycle as before.
  always_ff @(posedge clk) begin
    if (!rst_n)
      picked_q <= '0;
    else
      for (int slice = 0; slice < 4; slice++)
        picked_q[slice] <= pick_valid && pick_index == 2'(slice);
  end

  assign take_valid  = picked_q != '0;
  assign take_key    = ({12{picked_q[0]}} & held_key_q[0])
                     | ({12{picked_q[1]}} & held_key_q[1])
                     | ({12{picked_q[2]}} & held_key_q[2])
                     | ({12{picked_q[3]}} & held_key_q[3]);
  assign take_uncorr = (picked_q & held_uncorr_q) != '0;

  // =========================================================================
  // Filter, compare stage
  // =========================================================================

  // Keys are compared a cycle ahead of the decision. Every match is taken
  // against the key that its slot will hold in the decision cycle, and a
  // slot written by the decision now in progress is covered by the compare
  // with the key in the decision stage.
  assign watch_load = repair_end && running_valid_q;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      queue_match[slot] = queue_key_q[slot] == take_key;

    for (int slot = 0; slot < HARD_SLOTS; slot++)
      hard_match[slot] = hard_key_q[slot] == take_key;

    for (int slot = 0; slot < WATCH_SLOTS; slot++) begin
      if (watch_load && watch_pointer_q == 2'(slot))
        watch_match[slot] = running_key_q == take_key;
      else
        watch_match[slot] = watch_key_q[slot] == take_key;
    end

    if (repair_pop)
      running_match = queue_match[head_q];
    else
      running_match = running_key_q == take_key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      filter_valid_q <= 1'b0;
    else
      filter_valid_q <= take_valid;
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      filter_key_q    <= take_key;
      filter_same_q   <= filter_key_q == take_key;
      queue_match_q   <= queue_match;
      hard_match_q    <= hard_match;
      watch_match_q   <= watch_match;
      running_match_q <= running_match;
    end
  end

  // Slots loaded by the previous decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_written_q <= '0;
      hard_written_q  <= '0;
    end else begin
      queue_written_q <= '0;
      hard_written_q  <= '0;
      if (enqueue)
        queue_written_q[tail_q] <= 1'b1;
      if (mark_hard && hard_free)
        hard_written_q[hard_slot] <= 1'b1;
    end
  end

  // =========================================================================
  // Filter, decision stage
  // =========================================================================

  assign in_queue   = (queue_valid_q & queue_match_q & ~queue_written_q) != '0
                      || ((queue_valid_q & queue_written_q) != '0 && filter_same_q);
  assign in_hard    = (hard_valid_q & hard_match_q & ~hard_written_q) != '0
                      || ((hard_valid_q & hard_written_q) != '0 && filter_same_q);
  assign in_running = running_valid_q && running_match_q;
  assign watch_hit  = watch_valid_q & watch_match_q;
  assign duplicate  = in_queue || in_running || in_hard;

  // A report on a watched entry marks it hard instead of queueing a repair
  assign mark_hard  = filter_valid_q && !duplicate && watch_hit != '0;
  assign enqueue    = filter_valid_q && !duplicate && watch_hit == '0 && queue_valid_q != '1;
  assign drop       = filter_valid_q && !mark_hard && !enqueue;

  // =========================================================================
  // Repair queue and running repair
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid_q   <= '0;
      head_q          <= '0;
      tail_q          <= '0;
      running_valid_q <= 1'b0;
    end else begin
      if (repair_pop) begin
        queue_valid_q[head_q] <= 1'b0;
        head_q                <= head_q + 2'd1;
      end
      if (enqueue) begin
        queue_valid_q[tail_q] <= 1'b1;
        tail_q                <= tail_q + 2'd1;
      end

      if (repair_pop)
        running_valid_q <= 1'b1;
      else if (repair_end)
        running_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue)
      queue_key_q[tail_q] <= filter_key_q;
    if (repair_pop)
      running_key_q <= queue_key_q[head_q];
  end

  assign repair_valid = queue_valid_q[head_q];
  assign repair_key   = queue_key_q[head_q];

  // =========================================================================
  // Watched and hard entries
  // =========================================================================

  // Windows are equal, so the slot at the pointer is free or the oldest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watch_valid_q   <= '0;
      watch_pointer_q <= '0;
    end else begin
      for (int slot = 0; slot < WATCH_SLOTS; slot++) begin
        if (watch_left_q[slot] == '0 || (mark_hard && watch_hit[slot]))
          watch_valid_q[slot] <= 1'b0;
        if (write_clear && watch_key_q[slot] == write_key)
          watch_valid_q[slot] <= 1'b0;
      end
      if (repair_end && running_valid_q) begin
        watch_valid_q[watch_pointer_q] <= 1'b1;
        watch_pointer_q                <= watch_pointer_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < WATCH_SLOTS; slot++) begin
      if (watch_valid_q[slot])
        watch_left_q[slot] <= watch_left_q[slot] - 10'd1;
    end
    if (repair_end && running_valid_q) begin
      watch_key_q[watch_pointer_q]  <= running_key_q;
      watch_left_q[watch_pointer_q] <= 10'(HARD_WINDOW - 1);
    end
  end

  // First free hard slot (a fifth hard entry is only counted)
  always_comb begin
    hard_free = 1'b0;
    hard_slot = '0;
    for (int slot = HARD_SLOTS - 1; slot >= 0; slot--) begin
      if (!hard_valid_q[slot]) begin
        hard_free = 1'b1;
        hard_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hard_valid_q     <= '0;
      hard_log_valid_q <= 1'b0;
      hard_log_key_q   <= '0;
    end else begin
      for (int slot = 0; slot < HARD_SLOTS; slot++) begin
        if (write_clear && hard_key_q[slot] == write_key)
          hard_valid_q[slot] <= 1'b0;
      end
      if (mark_hard && hard_free) begin
        hard_valid_q[hard_slot] <= 1'b1;
        hard_log_valid_q        <= 1'b1;
        hard_log_key_q          <= filter_key_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mark_hard && hard_free)
      hard_key_q[hard_slot] <= filter_key_q;
  end

  // Uncorrectable master word met by the running repair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      munc_log_valid_q <= 1'b0;
      munc_log_key_q   <= '0;
    end else if (repair_munc) begin
      munc_log_valid_q <= 1'b1;
      munc_log_key_q   <= running_key_q;
    end
  end

  assign hard_log_valid = hard_log_valid_q;
  assign hard_log_key   = hard_log_key_q;
  assign munc_log_valid = munc_log_valid_q;
  assign munc_log_key   = munc_log_key_q;

  // =========================================================================
  // Counters
  // =========================================================================

  // Events are registered once to keep the filter off the counter carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_inc_q   <= 1'b0;
      uncorr_inc_q <= 1'b0;
      drop_inc_q   <= 1'b0;
      hard_inc_q   <= 1'b0;
      repair_inc_q <= 1'b0;
      munc_inc_q   <= 1'b0;
    end else begin
      corr_inc_q   <= take_valid && !take_uncorr;
      uncorr_inc_q <= take_valid && take_uncorr;
      drop_inc_q   <= drop;
      hard_inc_q   <= mark_hard;
      repair_inc_q <= repair_written;
      munc_inc_q   <= repair_munc;
    end
  end

  nhe_sat_counter u_cnt_corr (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[0]),
    .increment (corr_inc_q),
    .count     (cnt_corr)
  );

  nhe_sat_counter u_cnt_uncorr (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[1]),
    .increment (uncorr_inc_q),
    .count     (cnt_uncorr)
  );

  nhe_sat_counter u_cnt_repair (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[2]),
    .increment (repair_inc_q),
    .count     (cnt_repair)
  );

  nhe_sat_counter u_cnt_drop (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[3]),
    .increment (drop_inc_q),
    .count     (cnt_drop)
  );

  nhe_sat_counter u_cnt_hard (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[4]),
    .increment (hard_inc_q),
    .count     (cnt_hard)
  );

  nhe_sat_counter u_cnt_munc (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (counter_clear[5]),
    .increment (munc_inc_q),
    .count     (cnt_munc)
  );

endmodule
