// ===========================================================================
// nhe_tb_scoreboard.sv : table model and lookup result checker
// ===========================================================================

module nhe_tb_scoreboard
  import nhe_tb_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic [3:0]       req_valid,
  input logic [3:0][9:0]  req_ptr,
  input logic [3:0][15:0] req_hash,
  input logic [3:0][11:0] req_tag,
  input logic [3:0]       req_ready,
  input logic [3:0]       res_valid,
  input logic [3:0][25:0] res_adj,
  input logic [3:0][11:0] res_tag,
  input logic [3:0][1:0]  res_status,
  input logic             live_valid,
  input logic             live_up,
  input logic [9:0]       live_group
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PH_RESET = 0;
  localparam int PH_INIT  = 1;
  localparam int PH_RUN   = 2;
  localparam int MASTER   = 4;
  localparam int RING     = 32;
  localparam int OPS      = 4096;

  // -------------------------------------------------------------------------
  // State
  // -------------------------------------------------------------------------

  int     failures;
  int     reported;
  longint now_cycle;
  int     phase;
  longint reset_fall;
  longint reset_rise;
  longint init_end;
  int     inits;
  logic [3:0] reset_offered;

  // Outputs captured on the falling edge
  logic [3:0]       cap_ready;
  logic [3:0]       cap_res_valid;
  logic [3:0][25:0] cap_res_adj;
  logic [3:0][11:0] cap_res_tag;
  logic [3:0][1:0]  cap_res_status;

  // Tables, slices 0 to 3 and the master copy
  logic [127:0] l1_code  [0:4][0:1023];
  logic [63:0]  l2_code  [0:4][0:511];
  logic [31:0]  adj_code [0:4][0:511];
  logic [119:0] l1_data  [0:4][0:1023];
  logic [56:0]  l2_data  [0:4][0:511];
  logic [25:0]  adj_data [0:4][0:511];
  logic [1:0]   l1_out   [0:4][0:1023];
  logic [1:0]   l2_out   [0:4][0:511];
  logic [1:0]   adj_out  [0:4][0:511];

  // Liveness as seen by the request handshaken in the current cycle
  bit         live [0:1023];
  int         live_groups;
  bit         event_valid_d1;
  bit         event_up_d1;
  logic [9:0] event_group_d1;

  // Register write of one liveness group that is in flight
  bit         set_pending;
  int         set_group;
  bit         set_up;
  longint     set_old_max;
  longint     set_new_min;
  longint     set_at;

  // Expected results, by due cycle
  bit         exp_due    [0:3][0:RING-1];
  logic [1:0] exp_status [0:3][0:RING-1];
  logic [25:0] exp_adj   [0:3][0:RING-1];
  logic [11:0] exp_tag   [0:3][0:RING-1];
  bit         exp_alt    [0:3][0:RING-1];
  logic [1:0] alt_status [0:3][0:RING-1];
  logic [25:0] alt_adj   [0:3][0:RING-1];
  longint     exp_hs     [0:3][0:RING-1];
  bit         exp_same   [0:RING-1];

  // Table writes expected from software
  typedef struct {
    int           table_id;
    int           entry;
    logic [119:0] data;
    logic [31:0]  inj_ctrl;
    logic [31:0]  inj_entry;
    bit           timed;
    bit           optional;
    int           id;
  } op_t;

  op_t    op_queue [$];
  int     op_next;
  bit     op_done    [0:OPS-1];
  longint op_bubble  [0:OPS-1];
  int     untimed_pending;
  int     untimed_bubbles;
  int     mixed_bubbles;

  // Injection registers as the sequencer sees them
  logic [31:0] inj_ctrl;
  logic [31:0] inj_entry;

  // Repairs expected from error reports
  bit     cand      [1:3][0:1023];
  longint cand_order[1:3][0:1023];
  int     cand_count;
  longint cand_serial;
  bit     hard_expected [1:3][0:1023];
  bit     munc_seen [1:3][0:1023];
  longint last_entry_report [1:3][0:1023];
  int     late_table;
  int     late_entry;
  longint late_until;

  // Error report accounting since the counters were last cleared
  int     m_corr;
  int     m_unc;
  int     m_repairs;
  int     m_munc;
  bit     counts_exact;
  longint last_report_hs [0:3][1:3];
  longint last_slice_report [0:3];

  // Bubbles and traffic
  longint bubbles;
  longint last_bubble;
  bit     prev_bubble;
  int     drain_value;
  int     drain_floor;
  longint results_seen;
  longint handshakes;
  bit     check_spacing;

  // -------------------------------------------------------------------------
  // Start-up
  // -------------------------------------------------------------------------

  initial begin
    failures           = 0;
    reported           = 0;
    now_cycle          = 0;
    phase              = PH_RESET;
    reset_fall         = 0;
    reset_rise         = -1;
    init_end           = -1;
    inits              = 0;
    reset_offered      = '0;
    cap_ready          = '0;
    cap_res_valid      = '0;
    cap_res_adj        = '0;
    cap_res_tag        = '0;
    cap_res_status     = '0;
    live_groups        = 1024;
    op_next            = 0;
    inj_ctrl           = '0;
    inj_entry          = '0;
    drain_value        = DRAIN_RESET;
    drain_floor        = DRAIN_RESET;
    check_spacing      = 1'b1;
    settle_requests    = 0;
    for (int i = 0; i < OPS; i++) begin
      op_done[i]   = 1'b0;
      op_bubble[i] = -1;
    end
    clear_model();
  end

  function automatic void fail(string message);
    failures++;
    if (reported < 40)
      $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
    reported++;
  endfunction

  // -------------------------------------------------------------------------
  // Table access
  // -------------------------------------------------------------------------

  function automatic logic [127:0] get_code(int copy, int table_id, int entry);
    case (table_id)
      TAB_L1:  return l1_code[copy][entry % 1024];
      TAB_L2:  return {64'd0, l2_code[copy][entry % 512]};
      default: return {96'd0, adj_code[copy][entry % 512]};
    endcase
  endfunction

  function automatic logic [119:0] get_data(int copy, int table_id, int entry);
    case (table_id)
      TAB_L1:  return l1_data[copy][entry % 1024];
      TAB_L2:  return {63'd0, l2_data[copy][entry % 512]};
      default: return {94'd0, adj_data[copy][entry % 512]};
    endcase
  endfunction

  function automatic int get_outcome(int copy, int table_id, int entry);
    case (table_id)
      TAB_L1:  return int'(l1_out[copy][entry % 1024]);
      TAB_L2:  return int'(l2_out[copy][entry % 512]);
      default: return int'(adj_out[copy][entry % 512]);
    endcase
  endfunction

  function automatic void set_code(int copy, int table_id, int entry, logic [127:0] code);
    logic [119:0] data;
    int           outcome;
    outcome = decode(table_id, code, data);
    case (table_id)
      TAB_L1: begin
        l1_code[copy][entry % 1024] = code;
        l1_data[copy][entry % 1024] = data;
        l1_out[copy][entry % 1024]  = 2'(outcome);
      end
      TAB_L2: begin
        l2_code[copy][entry % 512] = code[63:0];
        l2_data[copy][entry % 512] = data[56:0];
        l2_out[copy][entry % 512]  = 2'(outcome);
      end
      default: begin
        adj_code[copy][entry % 512] = code[31:0];
        adj_data[copy][entry % 512] = data[25:0];
        adj_out[copy][entry % 512]  = 2'(outcome);
      end
    endcase
  endfunction

  function automatic void clear_model();
    for (int c = 0; c < 5; c++) begin
      for (int e = 0; e < 1024; e++) begin
        l1_code[c][e] = '0;
        l1_data[c][e] = '0;
        l1_out[c][e]  = '0;
      end
      for (int e = 0; e < 512; e++) begin
        l2_code[c][e]  = '0;
        l2_data[c][e]  = '0;
        l2_out[c][e]   = '0;
        adj_code[c][e] = '0;
        adj_data[c][e] = '0;
        adj_out[c][e]  = '0;
      end
    end
    for (int g = 0; g < 1024; g++)
      live[g] = 1'b0;
    event_valid_d1 = 1'b0;
    event_up_d1    = 1'b0;
    event_group_d1 = '0;
    set_pending    = 1'b0;
    set_group      = 0;
    set_up         = 1'b0;
    set_old_max    = -1;
    set_new_min    = 64'h7FFF_FFFF_FFFF_FFFF;
    set_at         = -1;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < RING; i++) begin
        exp_due[s][i]    = 1'b0;
        exp_status[s][i] = '0;
        exp_adj[s][i]    = '0;
        exp_tag[s][i]    = '0;
        exp_alt[s][i]    = 1'b0;
        alt_status[s][i] = '0;
        alt_adj[s][i]    = '0;
        exp_hs[s][i]     = 0;
      end
      for (int t = 1; t <= 3; t++)
        last_report_hs[s][t] = -100;
      last_slice_report[s] = -100;
    end
    for (int i = 0; i < RING; i++)
      exp_same[i] = 1'b0;
    for (int t = 1; t <= 3; t++) begin
      for (int e = 0; e < 1024; e++) begin
        cand[t][e]          = 1'b0;
        cand_order[t][e]    = 0;
        hard_expected[t][e] = 1'b0;
        munc_seen[t][e]     = 1'b0;
        last_entry_report[t][e] = -1000;
      end
    end
    cand_count      = 0;
    cand_serial     = 0;
    late_table      = 0;
    late_entry      = 0;
    late_until      = -1;
    untimed_pending = 0;
    untimed_bubbles = 0;
    mixed_bubbles   = 0;
    bubbles         = 0;
    last_bubble     = -1000;
    prev_bubble     = 1'b0;
    results_seen    = 0;
    handshakes      = 0;
    clear_counts();
  endfunction

  function automatic void clear_counts();
    m_corr       = 0;
    m_unc        = 0;
    m_repairs    = 0;
    m_munc       = 0;
    counts_exact = 1'b1;
  endfunction

  // -------------------------------------------------------------------------
  // Writes
  // -------------------------------------------------------------------------

  function automatic bit injected(int copy, int table_id, int entry, logic [31:0] ctrl,
                                  logic [31:0] ientry, bit software);
    bit selected;
    bit armed;
    selected = (copy == MASTER) ? ctrl[2] : ctrl[3 + copy];
    armed = software && ctrl[0];
    if (ctrl[1] && int'(ientry[1:0]) == table_id &&
        (int'(ientry[25:16]) % entries(table_id)) == (entry % entries(table_id)))
      armed = 1'b1;
    return selected && armed;
  endfunction

  function automatic void apply_write(int table_id, int entry, logic [119:0] data,
                                      logic [31:0] ctrl, logic [31:0] ientry, bit software);
    logic [127:0] code;
    logic [127:0] stored;
    int           bit_a;
    int           bit_b;
    code  = encode(table_id, data);
    bit_a = int'(ctrl[14:8]);
    bit_b = int'(ctrl[22:16]);
    for (int c = 0; c < 5; c++) begin
      stored = code;
      if (injected(c, table_id, entry, ctrl, ientry, software)) begin
        if (bit_a < code_bits(table_id))
          stored[bit_a] = ~stored[bit_a];
        if (ctrl[15] && bit_b < code_bits(table_id))
          stored[bit_b] = ~stored[bit_b];
      end
      set_code(c, table_id, entry, stored);
    end
    // Reports still in flight when a write clears a hard mark may queue one
    // more repair of the entry
    if (software) begin
      int e;
      e = entry % entries(table_id);
      if (hard_expected[table_id][e] && now_cycle - last_entry_report[table_id][e] <= 32) begin
        late_table = table_id;
        late_entry = e;
        late_until = now_cycle + 100;
      end
      hard_expected[table_id][e] = 1'b0;
      munc_seen[table_id][e]     = 1'b0;
    end
  endfunction

  function automatic void apply_repair(int table_id, int entry);
    logic [119:0] data;
    bit           again;
    void'(decode(table_id, get_code(MASTER, table_id, entry), data));
    apply_write(table_id, entry, data, inj_ctrl, inj_entry, 1'b0);
    again = 1'b0;
    for (int s = 0; s < 4; s++)
      if (get_outcome(s, table_id, entry) != 0)
        again = 1'b1;
    if (cand[table_id][entry]) begin
      cand[table_id][entry] = 1'b0;
      cand_count--;
    end
    if (again)
      hard_expected[table_id][entry] = 1'b1;
    m_repairs++;
  endfunction

  // Test interface: announce a software table write before its CMD transfer
  function automatic int expect_write(int table_id, int entry, logic [119:0] data,
                                      logic [31:0] ctrl, logic [31:0] ientry,
                                      bit timed, bit optional);
    op_t op;
    op.table_id  = table_id;
    op.entry     = entry % entries(table_id);
    op.data      = data & data_mask(table_id);
    op.inj_ctrl  = ctrl;
    op.inj_entry = ientry;
    op.timed     = timed;
    op.optional  = optional;
    op.id        = op_next;
    op_done[op.id]   = 1'b0;
    op_bubble[op.id] = -1;
    op_next = (op_next + 1) % OPS;
    if (timed)
      op_queue.push_back(op);
    else
      untimed_pending++;
    return op.id;
  endfunction

  // Test interface: an untimed write has been acknowledged; it is applied
  // at the next rising edge
  op_t    untimed_queue [$];
  int     settle_requests;

  function automatic void untimed_done(int id, int table_id, int entry, logic [119:0] data,
                                       logic [31:0] ctrl, logic [31:0] ientry);
    op_t op;
    op.table_id  = table_id;
    op.entry     = entry % entries(table_id);
    op.data      = data & data_mask(table_id);
    op.inj_ctrl  = ctrl;
    op.inj_entry = ientry;
    op.timed     = 1'b0;
    op.optional  = 1'b0;
    op.id        = id;
    untimed_queue.push_back(op);
  endfunction

  // Test interface: repair the oldest candidates after an unordered phase
  function automatic void settle(int count);
    settle_requests += count;
  endfunction

  function automatic void apply_requests();
    while (untimed_queue.size() > 0) begin
      op_t op;
      op = untimed_queue.pop_front();
      apply_write(op.table_id, op.entry, op.data, op.inj_ctrl, op.inj_entry, 1'b1);
      untimed_pending--;
      op_done[op.id] = 1'b1;
    end
    if (settle_requests > 0)
      settle_repairs(settle_requests);
    settle_requests = 0;
  endfunction

  // Test interface: drop optional writes that did not happen
  function automatic void cancel_optional();
    op_t keep [$];
    foreach (op_queue[i])
      if (!op_queue[i].optional)
        keep.push_back(op_queue[i]);
    op_queue = keep;
  endfunction

  function automatic void settle_repairs(int count);
    for (int n = 0; n < count; n++) begin
      int     best_table;
      int     best_entry;
      longint best_order;
      best_table = 0;
      best_entry = 0;
      best_order = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int t = 1; t <= 3; t++)
        for (int e = 0; e < entries(t); e++)
          if (cand[t][e] && cand_order[t][e] < best_order) begin
            best_table = t;
            best_entry = e;
            best_order = cand_order[t][e];
          end
      if (best_table != 0)
        apply_repair(best_table, best_entry);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Bubbles
  // -------------------------------------------------------------------------

  function automatic bit candidate_neutral();
    for (int t = 1; t <= 3; t++)
      for (int e = 0; e < entries(t); e++)
        if (cand[t][e])
          for (int s = 0; s < 4; s++)
            if (get_outcome(s, t, e) == 2)
              return 1'b0;
    return 1'b1;
  endfunction

  function automatic void on_bubble(longint k);
    bubbles++;
    if (check_spacing && k - last_bubble < drain_floor)
      fail($sformatf("table writes %0d cycles apart, DRAIN is %0d", k - last_bubble, drain_floor));
    last_bubble = k;
    drain_floor = drain_value;

    if (op_queue.size() > 0 && cand_count == 0 && untimed_pending == 0) begin
      op_t op;
      op = op_queue.pop_front();
      apply_write(op.table_id, op.entry, op.data, op.inj_ctrl, op.inj_entry, 1'b1);
      op_done[op.id]   = 1'b1;
      op_bubble[op.id] = k;
    end else if (op_queue.size() == 0 && cand_count > 0 && untimed_pending == 0) begin
      settle_repairs(1);
    end else if (op_queue.size() == 0 && cand_count == 0 && untimed_pending > 0) begin
      untimed_bubbles++;
    end else if (op_queue.size() == 0 && cand_count == 0 && untimed_pending == 0 && k <= late_until) begin
      late_until = -1;
      apply_repair(late_table, late_entry);
    end else if (op_queue.size() == 0 && (cand_count > 0 || untimed_pending > 0) && candidate_neutral()) begin
      mixed_bubbles++;
    end else if (op_queue.size() > 0 && op_queue[0].optional && cand_count == 0) begin
      op_t op;
      op = op_queue.pop_front();
      apply_write(op.table_id, op.entry, op.data, op.inj_ctrl, op.inj_entry, 1'b1);
      op_done[op.id]   = 1'b1;
      op_bubble[op.id] = k;
    end else if (op_queue.size() == 0) begin
      fail("bubble with no table write or repair due");
    end else begin
      fail("bench: bubble could be a software write or a repair");
    end
  endfunction

  // -------------------------------------------------------------------------
  // Resolution
  // -------------------------------------------------------------------------

  function automatic bit group_live(logic [9:0] group, bit use_set);
    int g;
    g = int'(group) % live_groups;
    if (use_set && g == set_group)
      return set_up;
    return live[g];
  endfunction

  // Reports go to rep_*; the status and adjacency follow the resolution steps
  int   rep_count;
  int   rep_table [0:2];
  int   rep_entry [0:2];
  bit   rep_unc   [0:2];

  function automatic void resolve(int s, logic [9:0] ptr, logic [15:0] hash, bit use_set,
                                  output logic [1:0] status, output logic [25:0] adj);
    logic [119:0] word;
    logic [5:0]   member_live;
    int           member_count;
    int           primary_count;
    int           candidates [0:5];
    int           n;
    int           pick;
    int           l2_entry;
    int           count;
    int           adj_entry;
    int           outcome;

    status    = ST_DROP;
    adj       = '0;
    rep_count = 0;

    // Level 1
    outcome = get_outcome(s, TAB_L1, int'(ptr));
    if (outcome != 0) begin
      rep_table[rep_count] = TAB_L1;
      rep_entry[rep_count] = int'(ptr);
      rep_unc[rep_count]   = (outcome == 2);
      rep_count++;
    end
    if (outcome == 2) begin
      status = ST_ERROR;
      return;
    end
    word = get_data(s, TAB_L1, int'(ptr));
    member_count  = int'(word[116:114]);
    primary_count = int'(word[119:117]);
    if (member_count == 0 || member_count > 6 || primary_count > member_count)
      return;

    // Member selection
    for (int i = 0; i < 6; i++)
      member_live[i] = group_live(member_group(word, i), use_set);
    n = 0;
    for (int i = 0; i < primary_count; i++)
      if (member_live[i]) begin
        candidates[n] = i;
        n++;
      end
    if (n == 0)
      for (int i = primary_count; i < member_count; i++)
        if (member_live[i]) begin
          candidates[n] = i;
          n++;
        end
    if (n == 0)
      return;
    pick = (int'(hash[7:0]) * n) >> 8;
    l2_entry = int'(member_pointer(word, candidates[pick]));

    // Level 2
    outcome = get_outcome(s, TAB_L2, l2_entry);
    if (outcome != 0) begin
      rep_table[rep_count] = TAB_L2;
      rep_entry[rep_count] = l2_entry;
      rep_unc[rep_count]   = (outcome == 2);
      rep_count++;
    end
    if (outcome == 2) begin
      status = ST_ERROR;
      return;
    end
    word = get_data(s, TAB_L2, l2_entry);
    count = int'(word[38:36]);
    if (count == 0 || count > 4)
      return;
    pick = (int'(hash[15:8]) * count) >> 8;
    adj_entry = int'(word[9 * pick +: 9]);

    // Adjacency
    outcome = get_outcome(s, TAB_ADJ, adj_entry);
    if (outcome != 0) begin
      rep_table[rep_count] = TAB_ADJ;
      rep_entry[rep_count] = adj_entry;
      rep_unc[rep_count]   = (outcome == 2);
      rep_count++;
    end
    if (outcome == 2) begin
      status = ST_ERROR;
      return;
    end
    status = ST_OK;
    adj    = get_data(s, TAB_ADJ, adj_entry);
  endfunction

  // The top takes one report a cycle, so slices that keep reporting at the
  // same time may lose some; the counts are then only bounds
  function automatic void count_reports(int s, longint k);
    if (rep_count > 1)
      counts_exact = 1'b0;
    if (rep_count > 0) begin
      for (int other = 0; other < 4; other++)
        if (other != s && k - last_slice_report[other] <= 8 &&
            k - last_slice_report[s] <= 8 && last_slice_report[s] < k)
          counts_exact = 1'b0;
      last_slice_report[s] = k;
    end
    for (int r = 0; r < rep_count; r++) begin
      int t;
      int e;
      t = rep_table[r];
      e = rep_entry[r];
      for (int other = 1; other <= 3; other++)
        if (other != t && k - last_report_hs[s][other] <= 16)
          counts_exact = 1'b0;
      last_report_hs[s][t] = k;
      last_entry_report[t][e] = k;
      if (rep_unc[r])
        m_unc++;
      else
        m_corr++;
      if (!hard_expected[t][e] && !cand[t][e]) begin
        if (get_outcome(MASTER, t, e) == 2) begin
          if (!munc_seen[t][e])
            m_munc++;
          munc_seen[t][e] = 1'b1;
        end else begin
          cand[t][e]       = 1'b1;
          cand_order[t][e] = cand_serial;
          cand_serial++;
          cand_count++;
        end
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Liveness register write
  // -------------------------------------------------------------------------

  // Test interface: a LIVE_SET transfer starts; with at >= 0 it is applied
  // exactly in that cycle, else in some cycle before its acknowledge
  function automatic void live_set_begin(int group, bit up, longint at);
    set_group   = group % live_groups;
    set_up      = up;
    set_old_max = -1;
    set_new_min = 64'h7FFF_FFFF_FFFF_FFFF;
    set_at      = at;
    set_pending = (at < 0);
  endfunction

  function automatic void live_set_commit();
    if (set_pending)
      live[set_group] = set_up;
    set_pending = 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Capture and evaluation
  // -------------------------------------------------------------------------

  always @(negedge clk) begin
    cap_ready      = req_ready;
    cap_res_valid  = res_valid;
    cap_res_adj    = res_adj;
    cap_res_tag    = res_tag;
    cap_res_status = res_status;
  end

  // Inputs are driven on falling edges, so they are stable here
  always @(posedge clk) begin
    evaluate(now_cycle);
    now_cycle++;
  end

  function automatic void evaluate(longint k);
    bit all_low;
    bit any_low;
    bit results_open;
    int index;

    all_low = (cap_ready == 4'b0000);
    any_low = (cap_ready != 4'b1111);
    apply_requests();

    // Reset and initialisation
    if (!rst_n && phase == PH_RUN) begin
      phase      = PH_RESET;
      reset_fall = k;
    end
    if (!rst_n && phase == PH_INIT) begin
      phase      = PH_RESET;
      reset_fall = k;
    end
    if (rst_n && phase == PH_RESET) begin
      phase      = PH_INIT;
      reset_rise = k;
      if (k - reset_fall < 16)
        fail($sformatf("bench: rst_n low for %0d cycles", k - reset_fall));
    end

    results_open = (phase == PH_RUN) || (inits > 0 && k < reset_fall + RESET_RESULT_LOW);
    if (phase != PH_RUN && k >= reset_fall + RESET_RESULT_LOW) begin
      if (k == reset_fall + RESET_RESULT_LOW)
        for (int s = 0; s < 4; s++)
          for (int i = 0; i < RING; i++)
            exp_due[s][i] = 1'b0;
      if (cap_res_valid != 4'b0000)
        fail($sformatf("resN_valid %b in cycle f+%0d of core reset", cap_res_valid, k - reset_fall));
    end

    // A request taken once the slices' reset is asserted would be lost, so
    // reqN_ready must be low from that cycle
    if (k == reset_fall + RESET_READY_LOW)
      reset_offered = req_valid;
    if (phase != PH_RUN && k >= reset_fall + RESET_READY_LOW) begin
      if (phase == PH_INIT && cap_ready != 4'b0000) begin
        if (cap_ready != 4'b1111)
          fail($sformatf("reqN_ready %b rose unequally after initialisation", cap_ready));
        if (k - reset_rise < INIT_READY)
          fail($sformatf("reqN_ready rose in cycle r+%0d, before r+%0d", k - reset_rise, INIT_READY));
        phase    = PH_RUN;
        init_end = k;
        inits++;
        restart_model();
        results_open = 1'b1;
      end else if (cap_ready != 4'b0000) begin
        fail($sformatf("reqN_ready %b in cycle f+%0d of core reset", cap_ready, k - reset_fall));
      end
      if (phase == PH_INIT && k - reset_rise == INIT_READY)
        fail($sformatf("reqN_ready still low in cycle r+%0d", INIT_READY));
    end

    // Bubbles, also in the cycles before a core reset takes effect
    if ((phase == PH_RUN && k != init_end) ||
        (phase == PH_RESET && inits > 0 && k < reset_fall + RESET_READY_LOW)) begin
      if (any_low && !all_low)
        fail($sformatf("reqN_ready %b differs between slices", cap_ready));
      if (all_low) begin
        if (prev_bubble)
          fail("reqN_ready low for two cycles in a row");
        on_bubble(k);
      end
    end
    prev_bubble = all_low && (phase == PH_RUN || k < reset_fall + RESET_READY_LOW);

    // Handshakes
    if (phase == PH_RUN || k < reset_fall + RESET_READY_LOW)
      accept(k, phase == PH_RUN);

    // Results due in this cycle
    index = int'(k % RING);
    if (results_open)
      check_results(index);

    // Liveness pipeline: an event of cycle e is seen from cycle e+2
    if (phase == PH_RUN) begin
      if (event_valid_d1)
        live[int'(event_group_d1) % live_groups] = event_up_d1;
      event_valid_d1 = live_valid;
      event_up_d1    = live_up;
      event_group_d1 = live_group;
      if (k == set_at) begin
        if (live_valid)
          fail("bench: scheduled LIVE_SET in a cycle with an event");
        event_valid_d1 = 1'b1;
        event_up_d1    = set_up;
        event_group_d1 = 10'(set_group);
      end
    end else begin
      event_valid_d1 = 1'b0;
    end
  endfunction

  function automatic void restart_model();
    op_t keep [$];
    clear_model();
    drain_value = DRAIN_RESET;
    drain_floor = DRAIN_RESET;
    inj_ctrl    = '0;
    inj_entry   = '0;

    // A CMD cut by the reset is carried out against the reset registers
    foreach (op_queue[i]) begin
      op_t op;
      op           = op_queue[i];
      op.data      = '0;
      op.inj_ctrl  = '0;
      op.inj_entry = '0;
      op.optional  = 1'b1;
      keep.push_back(op);
    end
    op_queue = keep;
  endfunction

  function automatic void accept(longint k, bit counted);
    logic [1:0]  status;
    logic [25:0] adj;
    logic [1:0]  other_status;
    logic [25:0] other_adj;
    int          index;
    bit          same;
    index = int'((k + LATENCY) % RING);
    same = (req_valid == 4'b1111) && (cap_ready == 4'b1111);
    for (int s = 1; s < 4; s++)
      if (req_ptr[s] != req_ptr[0] || req_hash[s] != req_hash[0])
        same = 1'b0;
    exp_same[index] = same;
    for (int s = 0; s < 4; s++) begin
      exp_due[s][index] = 1'b0;
      if (!(req_valid[s] && cap_ready[s]))
        continue;
      if (!counted)
        continue;
      handshakes++;
      resolve(s, req_ptr[s], req_hash[s], 1'b0, status, adj);
      count_reports(s, k);
      exp_due[s][index]    = 1'b1;
      exp_status[s][index] = status;
      exp_adj[s][index]    = adj;
      exp_tag[s][index]    = req_tag[s];
      exp_hs[s][index]     = k;
      exp_alt[s][index]    = 1'b0;
      if (set_pending) begin
        resolve(s, req_ptr[s], req_hash[s], 1'b1, other_status, other_adj);
        if (other_status != status || other_adj != adj) begin
          exp_alt[s][index]    = 1'b1;
          alt_status[s][index] = other_status;
          alt_adj[s][index]    = other_adj;
        end
      end
    end
  endfunction

  function automatic void check_results(int index);
    bit matched_all;
    matched_all = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (cap_res_valid[s])
        results_seen++;
      if (!exp_due[s][index]) begin
        if (cap_res_valid[s])
          fail($sformatf("slice %0d: result with no request 14 cycles before", s));
        matched_all = 1'b0;
        continue;
      end
      exp_due[s][index] = 1'b0;
      if (!cap_res_valid[s]) begin
        fail($sformatf("slice %0d: no result for the request of cycle %0d", s, exp_hs[s][index]));
        matched_all = 1'b0;
        continue;
      end
      if (cap_res_tag[s] != exp_tag[s][index])
        fail($sformatf("slice %0d: tag %03h, expected %03h (request of cycle %0d)",
                       s, cap_res_tag[s], exp_tag[s][index], exp_hs[s][index]));
      if (cap_res_status[s] == exp_status[s][index] && cap_res_adj[s] == exp_adj[s][index]) begin
        if (exp_alt[s][index]) begin
          if (exp_hs[s][index] >= set_new_min)
            fail($sformatf("slice %0d: request of cycle %0d missed a LIVE_SET already seen in cycle %0d",
                           s, exp_hs[s][index], set_new_min));
          if (exp_hs[s][index] > set_old_max)
            set_old_max = exp_hs[s][index];
        end
      end else if (exp_alt[s][index] && cap_res_status[s] == alt_status[s][index] &&
                   cap_res_adj[s] == alt_adj[s][index]) begin
        if (exp_hs[s][index] <= set_old_max)
          fail($sformatf("slice %0d: request of cycle %0d saw a LIVE_SET missed in cycle %0d",
                         s, exp_hs[s][index], set_old_max));
        if (exp_hs[s][index] < set_new_min)
          set_new_min = exp_hs[s][index];
        live_set_commit();
      end else begin
        fail($sformatf("slice %0d: status %0d adj %07h, expected status %0d adj %07h (request of cycle %0d)",
                       s, cap_res_status[s], cap_res_adj[s], exp_status[s][index],
                       exp_adj[s][index], exp_hs[s][index]));
      end
    end
    if (matched_all && exp_same[index])
      for (int s = 1; s < 4; s++)
        if (cap_res_status[s] != cap_res_status[0] || cap_res_adj[s] != cap_res_adj[0])
          fail($sformatf("slice %0d and slice 0 disagree on the same request", s));
  endfunction

endmodule
