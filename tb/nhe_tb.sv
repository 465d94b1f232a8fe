// ===========================================================================
// nhe_tb.sv : self-checking testbench of nhe_top
// ===========================================================================

module nhe_tb;

  import nhe_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real  period_ns;
  logic clk;
  logic reg_clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The odd start keeps every reg_clk edge clear of the clk edges
  initial begin
    reg_clk = 1'b0;
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // -------------------------------------------------------------------------
  // Engine
  // -------------------------------------------------------------------------

  logic             rst_n;
  logic             reg_rst_n;
  logic [3:0]       req_valid;
  logic [3:0][9:0]  req_ptr;
  logic [3:0][15:0] req_hash;
  logic [3:0][11:0] req_tag;
  logic [3:0]       req_ready;
  logic [3:0]       res_valid;
  logic [3:0][25:0] res_adj;
  logic [3:0][11:0] res_tag;
  logic [3:0][1:0]  res_status;
  logic             live_valid;
  logic             live_up;
  logic [9:0]       live_group;
  logic             reg_req;
  logic             reg_we;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             scan_en;
  logic             scan_mode;
  logic [8:0]       scan_in;
  logic [8:0]       scan_out;

  nhe_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_ptr    (req_ptr[0]),
    .req0_hash   (req_hash[0]),
    .req0_tag    (req_tag[0]),
    .res0_valid  (res_valid[0]),
    .res0_adj    (res_adj[0]),
    .res0_tag    (res_tag[0]),
    .res0_status (res_status[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_ptr    (req_ptr[1]),
    .req1_hash   (req_hash[1]),
    .req1_tag    (req_tag[1]),
    .res1_valid  (res_valid[1]),
    .res1_adj    (res_adj[1]),
    .res1_tag    (res_tag[1]),
    .res1_status (res_status[1]),
    .req2_valid  (req_valid[2]),
    .req2_ready  (req_ready[2]),
    .req2_ptr    (req_ptr[2]),
    .req2_hash   (req_hash[2]),
    .req2_tag    (req_tag[2]),
    .res2_valid  (res_valid[2]),
    .res2_adj    (res_adj[2]),
    .res2_tag    (res_tag[2]),
    .res2_status (res_status[2]),
    .req3_valid  (req_valid[3]),
    .req3_ready  (req_ready[3]),
    .req3_ptr    (req_ptr[3]),
    .req3_hash   (req_hash[3]),
    .req3_tag    (req_tag[3]),
    .res3_valid  (res_valid[3]),
    .res3_adj    (res_adj[3]),
    .res3_tag    (res_tag[3]),
    .res3_status (res_status[3]),
    .live_valid  (live_valid),
    .live_up     (live_up),
    .live_group  (live_group),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Register port and scoreboard
  // -------------------------------------------------------------------------

  longint core_cycle;
  logic   ack_blocked;

  nhe_tb_reg_driver u_reg (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .ack_blocked (ack_blocked),
    .core_cycle  (core_cycle)
  );

  nhe_tb_scoreboard u_score (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ptr    (req_ptr),
    .req_hash   (req_hash),
    .req_tag    (req_tag),
    .req_ready  (req_ready),
    .res_valid  (res_valid),
    .res_adj    (res_adj),
    .res_tag    (res_tag),
    .res_status (res_status),
    .live_valid (live_valid),
    .live_up    (live_up),
    .live_group (live_group)
  );

  // A transfer that the core finished just before its reset may still cross
  // back, so the port is held to the rule from 30 cycles after rst_n falls
  assign ack_blocked = (u_score.phase != 2) && (u_score.now_cycle - u_score.reset_fall > 30);

  // -------------------------------------------------------------------------
  // Verdict
  // -------------------------------------------------------------------------

  int    failures;
  int    reported;
  string test_name;

  function automatic void fail(string message);
    failures++;
    if (reported < 40)
      $display("BENCH FAIL cycle %0d: %s", u_score.now_cycle, message);
    reported++;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  task automatic finish_run();
    int total;
    traffic_mode = MODE_OFF;
    live_percent = 0;
    repeat (40) @(negedge clk);
    foreach (u_score.op_queue[i])
      if (!u_score.op_queue[i].optional)
        fail($sformatf("software write of table %0d entry %0d never reached the slices",
                       u_score.op_queue[i].table_id, u_score.op_queue[i].entry));
    total = failures + u_score.failures + u_reg.failures;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", total, test_name);
    $finish;
  endtask

  // Watchdog
  real watchdog_us;

  initial begin
    watchdog_us = 400.0;
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    $display("BENCH FAIL watchdog: test %s still running after %0.0f us", test_name, watchdog_us);
    $finish;
  end

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  // Own generator, so a run does not depend on the simulator's seeding
  longint unsigned rng_state;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % limit);
  endfunction

  // -------------------------------------------------------------------------
  // Stimulus state
  // -------------------------------------------------------------------------

  localparam int MODE_OFF    = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_SAME   = 2;

  localparam int EV_GAP    = 0;
  localparam int EV_EVENT  = 1;
  localparam int EV_MARKER = 2;

  int         core_reset_left;
  int         traffic_mode;
  int         valid_percent;
  int         wild_percent;
  int         pool [$];
  bit         avoid [0:1023];
  int         hot_ptr;
  int         hot_hash;
  int         hot_percent;
  logic [3:0] hot_mask;
  bit         held [0:3];
  int         target_ptr  [0:3][$];
  int         target_hash [0:3][$];
  int         target_tag  [0:3][$];
  int         event_kind  [0:4095];
  int         event_group [0:4095];
  bit         event_up    [0:4095];
  int         event_head;
  int         event_tail;
  int         live_percent;
  bit         live_continuous;
  int         live_avoid;
  int         group_pool [$];

  initial begin
    rst_n           = 1'b0;
    reg_rst_n       = 1'b0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = '0;
    req_valid       = '0;
    req_ptr         = '0;
    req_hash        = '0;
    req_tag         = '0;
    live_valid      = 1'b0;
    live_up         = 1'b0;
    live_group      = '0;
    core_cycle      = 0;
    core_reset_left = 20;
    traffic_mode    = MODE_OFF;
    valid_percent   = 100;
    wild_percent    = 0;
    hot_ptr         = -1;
    hot_hash        = -1;
    hot_percent     = 0;
    hot_mask        = 4'b1111;
    live_percent    = 0;
    live_continuous = 1'b0;
    live_avoid      = -1;
    event_head      = 0;
    event_tail      = 0;
    failures        = 0;
    reported        = 0;
    for (int i = 0; i < 1024; i++)
      avoid[i] = 1'b0;
    for (int s = 0; s < 4; s++)
      held[s] = 1'b0;
  end

  // -------------------------------------------------------------------------
  // Cycle driver
  // -------------------------------------------------------------------------

  function automatic int pick_pointer();
    int ptr;
    if (pool.size() == 0 || below(100) < wild_percent) begin
      for (int tries = 0; tries < 16; tries++) begin
        ptr = below(1024);
        if (!avoid[ptr])
          return ptr;
      end
    end
    for (int tries = 0; tries < 16; tries++) begin
      ptr = pool[below(pool.size())];
      if (!avoid[ptr])
        return ptr;
    end
    foreach (pool[i])
      if (!avoid[pool[i]])
        return pool[i];
    return 1023;
  endfunction

  // A targeted request with a negative pointer leaves its cycle to the
  // ordinary traffic
  function automatic void make_request(int s, int common_ptr, int common_hash);
    int ptr;
    int hash;
    int tag;
    req_tag[s] = 12'(random32());
    ptr  = -1;
    hash = 0;
    tag  = -1;
    if (target_ptr[s].size() > 0) begin
      ptr  = target_ptr[s].pop_front();
      hash = target_hash[s].pop_front();
      tag  = target_tag[s].pop_front();
    end
    if (ptr >= 0) begin
      req_valid[s] = 1'b1;
      req_ptr[s]   = 10'(ptr);
      req_hash[s]  = 16'(hash);
      if (tag >= 0)
        req_tag[s] = 12'(tag);
    end else if (traffic_mode == MODE_OFF || below(100) >= valid_percent) begin
      req_valid[s] = 1'b0;
      req_ptr[s]   = 10'(random32());
      req_hash[s]  = 16'(random32());
    end else if (traffic_mode == MODE_SAME) begin
      req_valid[s] = 1'b1;
      req_ptr[s]   = 10'(common_ptr);
      req_hash[s]  = 16'(common_hash);
    end else if (hot_ptr >= 0 && hot_mask[s] && below(100) < hot_percent) begin
      req_valid[s] = 1'b1;
      req_ptr[s]   = 10'(hot_ptr);
      req_hash[s]  = (hot_hash >= 0) ? 16'(hot_hash) : 16'(random32());
    end else begin
      req_valid[s] = 1'b1;
      req_ptr[s]   = 10'(pick_pointer());
      req_hash[s]  = 16'(random32());
    end
  endfunction

  function automatic int random_group();
    int group;
    for (int tries = 0; tries < 16; tries++) begin
      group = (group_pool.size() > 0) ? group_pool[below(group_pool.size())] : below(1024);
      if (group % u_score.live_groups != live_avoid % u_score.live_groups)
        return group;
    end
    return (live_avoid + 1) % 1024;
  endfunction

  function automatic void drive_events();
    int index;
    live_valid = 1'b0;
    live_up    = 1'(random32());
    live_group = 10'(random32());
    if (!rst_n || core_reset_left > 0 || u_score.phase != 2)
      return;
    if (event_tail != event_head) begin
      index = event_head % 4096;
      event_head++;
      if (event_kind[index] == EV_EVENT) begin
        live_valid = 1'b1;
        live_up    = event_up[index];
        live_group = 10'(event_group[index]);
      end else if (event_kind[index] == EV_MARKER) begin
        u_score.live_set_begin(event_group[index], event_up[index], u_score.now_cycle);
      end
    end else if (live_continuous || below(100) < live_percent) begin
      live_valid = 1'b1;
      live_up    = (below(100) < 60);
      live_group = 10'(random_group());
    end
  endfunction

  // Inputs change on the falling edge and hold through the rising edge
  always @(negedge clk) begin
    int common_ptr;
    int common_hash;
    core_cycle = u_score.now_cycle;

    if (core_reset_left > 0) begin
      rst_n = 1'b0;
      core_reset_left--;
    end else begin
      rst_n = 1'b1;
    end

    common_ptr  = pick_pointer();
    common_hash = int'(random32() & 32'hFFFF);
    for (int s = 0; s < 4; s++) begin
      if (!held[s])
        make_request(s, common_ptr, common_hash);
      held[s] = req_valid[s] && !req_ready[s];
    end

    drive_events();

    // Probe lookups start in the cycle after a bubble
    if (probe_armed && req_ready == 4'b0000) begin
      probe_armed = 1'b0;
      start_probe();
    end
  end

  // -------------------------------------------------------------------------
  // Probe lookups after a table write
  // -------------------------------------------------------------------------

  // Slice s makes its lookups PROBE_SPACING cycles apart, 2s cycles after
  // slice 0, so that no two reports of one slice fall within eight cycles
  // and the top never finds a slot full
  localparam int PROBE_SPACING = 10;

  bit probe_armed;
  int probe_ptr;
  int probe_hash [$];

  initial begin
    probe_armed = 1'b0;
    probe_ptr   = 0;
  end

  function automatic void start_probe();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2 * s; i++)
        target(s, -1, 0);
      foreach (probe_hash[j]) begin
        target(s, probe_ptr, probe_hash[j]);
        if (j + 1 < probe_hash.size())
          for (int i = 1; i < PROBE_SPACING; i++)
            target(s, -1, 0);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Register access
  // -------------------------------------------------------------------------

  logic [31:0] sh_data [0:3];
  logic [31:0] sh_cmd;
  int          sh_drain;
  logic [31:0] sh_inj_ctrl;
  logic [31:0] sh_inj_entry;

  localparam logic [31:0] INJ_CTRL_MASK  = 32'h007F_FF7F;
  localparam logic [31:0] INJ_ENTRY_MASK = 32'h03FF_0003;
  localparam logic [31:0] CMD_MASK       = 32'h03FF_0013;

  function automatic void shadow_reset();
    for (int i = 0; i < 4; i++)
      sh_data[i] = '0;
    sh_cmd       = '0;
    sh_drain     = DRAIN_RESET;
    sh_inj_ctrl  = '0;
    sh_inj_entry = '0;
  endfunction

  function automatic void shadow_write(logic [15:0] addr, logic [31:0] data);
    case (addr & 16'hFFFC)
      REG_DATA0:     sh_data[0] = data;
      REG_DATA1:     sh_data[1] = data;
      REG_DATA2:     sh_data[2] = data;
      REG_DATA3:     sh_data[3] = data & 32'h00FF_FFFF;
      REG_CMD:       sh_cmd = data & CMD_MASK;
      REG_DRAIN: begin
        sh_drain = (int'(data[7:0]) < DRAIN_RESET) ? DRAIN_RESET : int'(data[7:0]);
        u_score.drain_value = sh_drain;
        if (sh_drain < u_score.drain_floor)
          u_score.drain_floor = sh_drain;
      end
      REG_INJ_CTRL: begin
        sh_inj_ctrl      = data & INJ_CTRL_MASK;
        u_score.inj_ctrl = sh_inj_ctrl;
      end
      REG_INJ_ENTRY: begin
        sh_inj_entry      = data & INJ_ENTRY_MASK;
        u_score.inj_entry = sh_inj_entry;
      end
      default: ;
    endcase
  endfunction

  // One process runs every register operation, so that its code is not
  // repeated at each call site when the simulator inlines tasks
  localparam int OP_WRITE       = 0;
  localparam int OP_READ        = 1;
  localparam int OP_TABLE_WRITE = 2;
  localparam int OP_TABLE_READ  = 3;
  localparam int OP_READBACK    = 4;

  bit           agent_go;
  bit           agent_end;
  int           agent_op;
  logic [15:0]  agent_addr;
  logic [31:0]  agent_data;
  logic [31:0]  agent_result;
  int           agent_table;
  int           agent_entry;
  logic [119:0] agent_wide;
  bit           agent_timed;

  initial begin
    agent_go     = 1'b0;
    agent_end    = 1'b0;
    agent_op     = 0;
    agent_addr   = '0;
    agent_data   = '0;
    agent_result = '0;
    agent_table  = 0;
    agent_entry  = 0;
    agent_wide   = '0;
    agent_timed  = 1'b0;
    forever begin
      wait (agent_go);
      agent_go = 1'b0;
      case (agent_op)
        OP_WRITE:       do_write(agent_addr, agent_data);
        OP_READ:        do_read(agent_addr, agent_result);
        OP_TABLE_WRITE: do_table_write(agent_table, agent_entry, agent_wide, agent_timed);
        OP_TABLE_READ:  do_table_read(agent_table, agent_entry, agent_wide, agent_result);
        default:        do_expect_readback(agent_table, agent_entry);
      endcase
      agent_end = 1'b1;
    end
  end

  task automatic agent_call(int op);
    agent_op  = op;
    agent_end = 1'b0;
    agent_go  = 1'b1;
    wait (agent_end);
    agent_end = 1'b0;
  endtask

  task automatic do_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    shadow_write(addr, data);
    u_reg.transfer(1'b1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write of %04h not completed", addr));
  endtask

  task automatic do_read(logic [15:0] addr, output logic [31:0] data);
    bit done;
    u_reg.transfer(1'b0, addr, 32'd0, data, done);
    if (!done)
      fail($sformatf("read of %04h not completed", addr));
  endtask

  task automatic wr(logic [15:0] addr, logic [31:0] data);
    agent_addr = addr;
    agent_data = data;
    agent_call(OP_WRITE);
  endtask

  task automatic rd(logic [15:0] addr, output logic [31:0] data);
    agent_addr = addr;
    agent_call(OP_READ);
    data = agent_result;
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, string name,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    rd(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h", name, value & mask, expected & mask));
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 6; i++)
      wr(REG_CNT_CORR + 16'(4 * i), 32'd0);
    u_score.clear_counts();
  endtask

  // Compares every counter with the model; drop and hard counts are given
  task automatic expect_counters(string what, int repairs, int hard, int munc);
    logic [31:0] corr;
    logic [31:0] unc;
    logic [31:0] drop;
    int          received;
    int          low;
    int          high;
    rd(REG_CNT_CORR, corr);
    rd(REG_CNT_UNCORR, unc);
    rd(REG_CNT_DROP, drop);
    expect_reg(REG_CNT_REPAIR, 32'(repairs), {what, " CNT_REPAIR"});
    expect_reg(REG_CNT_HARD, 32'(hard), {what, " CNT_HARD"});
    expect_reg(REG_CNT_MUNC, 32'(munc), {what, " CNT_MUNC"});
    if (u_score.counts_exact) begin
      check(int'(corr) == saturate(u_score.m_corr),
            $sformatf("%s CNT_CORR %0d, expected %0d", what, corr, saturate(u_score.m_corr)));
      check(int'(unc) == saturate(u_score.m_unc),
            $sformatf("%s CNT_UNCORR %0d, expected %0d", what, unc, saturate(u_score.m_unc)));
      received = u_score.m_corr + u_score.m_unc;
      high = received - repairs - munc;
      low  = high - hard;
      check(int'(drop) >= saturate(low) && int'(drop) <= saturate(high),
            $sformatf("%s CNT_DROP %0d, expected %0d to %0d", what, drop, saturate(low), saturate(high)));
    end else begin
      check(int'(corr) <= saturate(u_score.m_corr) && int'(corr) > 0,
            $sformatf("%s CNT_CORR %0d, at most %0d expected", what, corr, u_score.m_corr));
      check(int'(unc) <= saturate(u_score.m_unc),
            $sformatf("%s CNT_UNCORR %0d, at most %0d expected", what, unc, u_score.m_unc));
    end
  endtask

  function automatic int saturate(int value);
    return (value > 32'hFFFF) ? 32'hFFFF : value;
  endfunction

  // -------------------------------------------------------------------------
  // Tables
  // -------------------------------------------------------------------------

  logic [119:0] tb_l1  [0:1023];
  logic [119:0] tb_l2  [0:511];
  logic [119:0] tb_adj [0:511];
  longint       last_write_bubble;
  longint       cmd_bubbles;

  initial begin
    for (int e = 0; e < 1024; e++)
      tb_l1[e] = '0;
    for (int e = 0; e < 512; e++) begin
      tb_l2[e]  = '0;
      tb_adj[e] = '0;
    end
    last_write_bubble = -1;
  end

  function automatic void mirror_clear();
    for (int e = 0; e < 1024; e++)
      tb_l1[e] = '0;
    for (int e = 0; e < 512; e++) begin
      tb_l2[e]  = '0;
      tb_adj[e] = '0;
    end
  endfunction

  function automatic logic [31:0] command(int table_id, int entry, bit read);
    return {6'd0, 10'(entry), 11'd0, read, 2'd0, 2'(table_id)};
  endfunction

  // Staging words above the table's data width are left as they are, since
  // the engine must ignore them
  task automatic stage(int table_id, logic [119:0] data);
    int words;
    words = (table_id == TAB_L1) ? 4 : (table_id == TAB_L2) ? 2 : 1;
    for (int i = 0; i < words; i++) begin
      logic [31:0] word;
      word = (i == 3) ? {8'd0, data[119:96]} : data[32 * i +: 32];
      if (sh_data[i] != word)
        do_write(REG_DATA0 + 16'(4 * i), word);
    end
  endtask

  task automatic do_table_write(int table_id, int entry, logic [119:0] data, bit timed);
    int           id;
    logic [31:0]  ctrl;
    logic [31:0]  ientry;
    longint       issued;
    data   = data & data_mask(table_id);
    stage(table_id, data);
    ctrl   = sh_inj_ctrl;
    ientry = sh_inj_entry;
    id     = u_score.expect_write(table_id, entry, data, ctrl, ientry, timed, 1'b0);
    issued = u_score.now_cycle;
    cmd_bubbles = u_score.bubbles;
    do_write(REG_CMD, command(table_id, entry, 1'b0));
    cmd_bubbles = u_score.bubbles - cmd_bubbles;
    if (timed) begin
      if (!u_score.op_done[id])
        fail($sformatf("CMD write of table %0d entry %0d acknowledged with no bubble", table_id, entry));
      else if (u_score.op_bubble[id] >= u_reg.ack_core_cycle || u_score.op_bubble[id] < issued)
        fail($sformatf("CMD write of table %0d entry %0d: bubble in cycle %0d, acknowledge in cycle %0d",
                       table_id, entry, u_score.op_bubble[id], u_reg.ack_core_cycle));
      last_write_bubble = u_score.op_bubble[id];
    end else begin
      u_score.untimed_done(id, table_id, entry, data, ctrl, ientry);
    end
    if (sh_inj_ctrl[0]) begin
      sh_inj_ctrl[0]      = 1'b0;
      u_score.inj_ctrl[0] = 1'b0;
    end
    case (table_id)
      TAB_L1:  tb_l1[entry % 1024] = data;
      TAB_L2:  tb_l2[entry % 512]  = data;
      default: tb_adj[entry % 512] = data;
    endcase
  endtask

  task automatic do_table_read(int table_id, int entry, output logic [119:0] data,
                               output logic [31:0] status);
    logic [31:0] word;
    do_write(REG_CMD, command(table_id, entry, 1'b1));
    data = '0;
    for (int i = 0; i < 4; i++) begin
      do_read(REG_RDATA0 + 16'(4 * i), word);
      if (i == 3) begin
        if (word[31:24] != 8'd0)
          fail($sformatf("RDATA3 bits 31:24 read %02h", word[31:24]));
        data[119:96] = word[23:0];
      end else begin
        data[32 * i +: 32] = word;
      end
    end
    do_read(REG_RSTAT, status);
  endtask

  // Readback against the model's master copy, which gives an uncorrectable
  // word's stored data bits as they are
  task automatic do_expect_readback(int table_id, int entry);
    logic [119:0] data;
    logic [119:0] expected;
    logic [31:0]  status;
    int           outcome;
    do_table_read(table_id, entry, data, status);
    outcome = decode(table_id, u_score.get_code(4, table_id, entry % entries(table_id)), expected);
    if (status != {30'd0, outcome == 2, outcome == 1})
      fail($sformatf("RSTAT %0d for table %0d entry %0d, expected outcome %0d", status, table_id, entry, outcome));
    if (data != expected)
      fail($sformatf("RDATA of table %0d entry %0d is %030h, expected %030h", table_id, entry, data, expected));
  endtask

  task automatic table_write(int table_id, int entry, logic [119:0] data, bit timed = 1'b1);
    agent_table = table_id;
    agent_entry = entry;
    agent_wide  = data;
    agent_timed = timed;
    agent_call(OP_TABLE_WRITE);
  endtask

  task automatic table_read(int table_id, int entry, output logic [119:0] data,
                            output logic [31:0] status);
    agent_table = table_id;
    agent_entry = entry;
    agent_call(OP_TABLE_READ);
    data   = agent_wide;
    status = agent_result;
  endtask

  task automatic expect_readback(int table_id, int entry);
    agent_table = table_id;
    agent_entry = entry;
    agent_call(OP_READBACK);
  endtask

  task automatic live_set(int group, bit up);
    live_avoid = group;
    u_score.live_set_begin(group, up, -1);
    wr(REG_LIVE_SET, {15'd0, up, 6'd0, 10'(group)});
    u_score.live_set_commit();
    live_avoid = -1;
  endtask

  // -------------------------------------------------------------------------
  // Common steps
  // -------------------------------------------------------------------------

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (u_score.phase != 2 || core_reset_left > 0) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail("initialisation never ended");
        return;
      end
    end
    shadow_reset();
  endtask

  task automatic core_reset();
    @(negedge clk);
    core_reset_left = 16;
    @(negedge clk);
  endtask

  // rst_n falls `offset` ns after a rising edge of clk and is sampled low at
  // exactly 16 rising edges. The cycle driver holds and releases it.
  task automatic core_reset_at(real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    core_reset_left = (offset < period_ns / 2.0) ? 16 : 15;
    @(negedge clk);
  endtask

  // At least four rising edges of reg_clk see the reset
  task automatic port_reset();
    @(negedge clk);
    reg_rst_n = 1'b0;
    repeat (4) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    repeat (6) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
    wait_init();
    @(negedge reg_clk);
    u_reg.monitor_on = 1'b1;
    expect_reg(REG_ID, ID_VALUE, "ID");
    begin
      logic [31:0] value;
      rd(REG_CONFIG, value);
      if (value[15:0] != 16'd1024 && value[15:0] != 16'd512)
        fail($sformatf("CONFIG reads %08h", value));
      else
        u_score.live_groups = int'(value[15:0]);
    end
  endtask

  task automatic wait_events();
    while (event_tail != event_head)
      @(negedge clk);
    cycles(4);
  endtask

  function automatic void push_item(int kind, int group, bit up);
    event_kind[event_tail % 4096]  = kind;
    event_group[event_tail % 4096] = group;
    event_up[event_tail % 4096]    = up;
    event_tail++;
  endfunction

  function automatic void push_event(int group, bit up);
    push_item(EV_EVENT, group, up);
  endfunction

  function automatic void push_gap(int count);
    for (int i = 0; i < count; i++)
      push_item(EV_GAP, 0, 1'b0);
  endfunction

  task automatic wait_traffic_quiet();
    traffic_mode = MODE_OFF;
    for (int s = 0; s < 4; s++)
      while (target_ptr[s].size() > 0)
        @(negedge clk);
    cycles(LATENCY + 4);
  endtask

  task automatic wait_repairs(int count, int limit);
    int waited;
    waited = 0;
    while (u_score.m_repairs < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_score.m_repairs < count)
      fail($sformatf("%0d repairs seen in %0d cycles, %0d expected", u_score.m_repairs, limit, count));
  endtask

  function automatic void target(int s, int ptr, int hash, int tag = -1);
    target_ptr[s].push_back(ptr);
    target_hash[s].push_back(hash);
    target_tag[s].push_back(tag);
  endfunction

  // Targeted requests whose results are also compared with a given value
  bit          listed_mode;
  logic [1:0]  listed_status [0:3][$];
  logic [25:0] listed_adj    [0:3][$];
  int          listed_tag    [0:3][$];
  int          listed_checked;

  initial begin
    listed_mode    = 1'b0;
    listed_checked = 0;
  end

  function automatic void target_listed(int s, int ptr, int hash, int tag, logic [1:0] status,
                                        logic [25:0] adj);
    listed_mode = 1'b1;
    target(s, ptr, hash, tag);
    listed_status[s].push_back(status);
    listed_adj[s].push_back(adj);
    listed_tag[s].push_back(tag);
  endfunction

  always @(negedge clk) begin
    if (listed_mode)
      for (int s = 0; s < 4; s++)
        if (res_valid[s]) begin
          if (listed_status[s].size() == 0) begin
            fail($sformatf("slice %0d: result with no listed request", s));
          end else begin
            logic [1:0]  status;
            logic [25:0] adj;
            int          tag;
            status = listed_status[s].pop_front();
            adj    = listed_adj[s].pop_front();
            tag    = listed_tag[s].pop_front();
            listed_checked++;
            if (res_status[s] != status || res_adj[s] != adj || (tag >= 0 && int'(res_tag[s]) != tag))
              fail($sformatf("slice %0d: result %0d %07h tag %03h, listed %0d %07h tag %03h",
                             s, res_status[s], res_adj[s], res_tag[s], status, adj, tag));
          end
        end
  end

  task automatic run_listed();
    listed_mode = 1'b1;
    wait_traffic_quiet();
    listed_mode = 1'b0;
    for (int s = 0; s < 4; s++)
      if (listed_status[s].size() != 0) begin
        fail($sformatf("slice %0d: %0d listed results missing", s, listed_status[s].size()));
        listed_status[s].delete();
        listed_adj[s].delete();
        listed_tag[s].delete();
      end
  endtask

  // -------------------------------------------------------------------------
  // Table contents
  // -------------------------------------------------------------------------

  localparam int L1_STD  = 48;
  localparam int L2_STD  = 24;
  localparam int ADJ_STD = 48;

  function automatic logic [119:0] random_path_list(int l2_first, int l2_count);
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    int              member_count;
    int              primary_count;
    member_count  = 1 + below(6);
    primary_count = below(member_count + 1);
    for (int i = 0; i < 6; i++) begin
      pointer[i] = (i < member_count) ? 9'(l2_first + below(l2_count)) : 9'(random32());
      group[i]   = (i < member_count) ? 10'(random_group()) : 10'(random32());
    end
    return path_list(pointer, group, member_count, primary_count);
  endfunction

  function automatic logic [119:0] random_ecmp_list(int adj_first, int adj_count);
    logic [3:0][8:0] pointer;
    int              count;
    logic [119:0]    word;
    count = 1 + below(4);
    for (int i = 0; i < 4; i++)
      pointer[i] = (i < count) ? 9'(adj_first + below(adj_count)) : 9'(random32());
    word = ecmp_list(pointer, count);
    return word;
  endfunction

  function automatic void standard_groups();
    group_pool.delete();
    for (int g = 0; g < 40; g++)
      group_pool.push_back(g);
    for (int g = 1000; g < 1024; g++)
      group_pool.push_back(g);
  endfunction

  task automatic load_standard();
    standard_groups();
    for (int e = 0; e < ADJ_STD; e++)
      table_write(TAB_ADJ, e, {94'd0, 26'(random32()) | 26'd1});
    for (int e = 0; e < L2_STD; e++)
      table_write(TAB_L2, e, random_ecmp_list(0, ADJ_STD));
    for (int e = 0; e < L1_STD; e++)
      table_write(TAB_L1, e, random_path_list(0, L2_STD));
    pool.delete();
    for (int e = 0; e < L1_STD; e++)
      pool.push_back(e);
    foreach (group_pool[i])
      push_event(group_pool[i], below(100) < 75);
    wait_events();
  endtask

  // Events are held off while the words are read, so the master vector and
  // the model stay equal
  task automatic expect_live_words();
    int saved_percent;
    saved_percent = live_percent;
    live_percent  = 0;
    while (event_tail != event_head || live_continuous)
      @(negedge clk);
    cycles(8);
    for (int w = 0; w < 32; w++) begin
      logic [31:0] expected;
      for (int b = 0; b < 32; b++)
        expected[b] = (32 * w + b < u_score.live_groups) ? u_score.live[32 * w + b] : 1'b0;
      if (32 * w < u_score.live_groups)
        expect_reg(REG_LIVE_WORD + 16'(4 * w), expected, $sformatf("LIVE_WORD %0d", w));
    end
    live_percent = saved_percent;
  endtask

  // -------------------------------------------------------------------------
  // Test: workload
  // -------------------------------------------------------------------------

  task automatic test_workload();
    longint  results_before;
    longint  bubbles_before;
    realtime start_time;
    real     rate;
    int      window;

    power_up();
    load_standard();
    wild_percent = 5;
    traffic_mode = MODE_RANDOM;
    live_percent = 40;
    cycles(300);

    // Writes ahead of the window
    for (int i = 0; i < 3; i++) begin
      table_write(TAB_ADJ, below(ADJ_STD), {94'd0, 26'(random32())});
      table_write(TAB_L1, below(L1_STD), random_path_list(0, L2_STD));
    end
    cycles(2 * LATENCY + sh_drain);

    // Measured window with no table write
    window = 2500;
    @(negedge clk);
    results_before = u_score.results_seen;
    bubbles_before = u_score.bubbles;
    start_time     = $realtime;
    cycles(window);
    rate = real'(u_score.results_seen - results_before) / ($realtime - start_time);
    $display("FIGURE lookups_per_ns %0.4f", rate);
    check(u_score.bubbles == bubbles_before, "bubble inside the measured window");
    check(u_score.results_seen - results_before == 4 * window,
          $sformatf("%0d results in a window of %0d cycles", u_score.results_seen - results_before, window));

    // Writes after the window
    for (int i = 0; i < 3; i++)
      table_write(TAB_L2, below(L2_STD), random_ecmp_list(0, ADJ_STD));
    cycles(200);
    expect_live_words();
  endtask

  // -------------------------------------------------------------------------
  // Test: update
  // -------------------------------------------------------------------------

  // Each updated list alternates between two object sets, so every rewrite
  // reuses the slots that the previous pointer rewrite freed
  task automatic test_update();
    int           list;
    int           set_l2 [0:1];
    int           set_adj [0:1];
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;
    longint       bubbles_before;
    longint       first_bubble;
    logic [31:0]  status;

    power_up();
    load_standard();
    traffic_mode = MODE_RANDOM;
    live_percent = 20;
    cycles(200);

    list       = 7;
    hot_ptr    = list;
    hot_percent = 40;
    set_l2[0]  = 256;
    set_l2[1]  = 260;
    set_adj[0] = 300;
    set_adj[1] = 310;

    for (int round = 0; round < 6; round++) begin
      int side;
      side = round % 2;

      // Phase 1: new objects into free slots
      for (int a = 0; a < 4; a++)
        table_write(TAB_ADJ, set_adj[side] + a, {94'd0, 26'(random32()) | 26'd1});
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < 4; i++)
          ecmp[i] = 9'(set_adj[side] + below(4));
        table_write(TAB_L2, set_l2[side] + l, ecmp_list(ecmp, 1 + below(4)));
      end

      // Phase 2: one pointer rewrite
      for (int i = 0; i < 6; i++) begin
        pointer[i] = 9'(set_l2[side] + (i % 2));
        group[i]   = 10'(random_group());
      end
      bubbles_before = u_score.bubbles;
      table_write(TAB_L1, list, path_list(pointer, group, 2 + below(5), below(3)));
      check(u_score.bubbles == bubbles_before + 1,
            $sformatf("pointer rewrite took %0d bubbles", u_score.bubbles - bubbles_before));

      // Freed objects are reused only after the acknowledge and DRAIN
      cycles(sh_drain);
    end

    // Drain spacing and the busy flag
    wr(REG_DRAIN, 32'd200);
    table_write(TAB_ADJ, set_adj[0], {94'd0, 26'(random32()) | 26'd1});
    first_bubble = last_write_bubble;
    rd(REG_STATUS, status);
    check(status[1] == 1'b1, "STATUS busy clear while DRAIN is running");
    check(status[0] == 1'b1, "STATUS ready clear");
    table_write(TAB_ADJ, set_adj[0] + 1, {94'd0, 26'(random32()) | 26'd1});
    check(last_write_bubble - first_bubble >= 200 && last_write_bubble - first_bubble <= 264,
          $sformatf("writes %0d cycles apart with DRAIN 200", last_write_bubble - first_bubble));
    cycles(300);
    rd(REG_STATUS, status);
    check(status[1] == 1'b0, "STATUS busy set after DRAIN");
    wr(REG_DRAIN, 32'd17);

    // Back-to-back writes at the smallest DRAIN
    for (int i = 0; i < 4; i++)
      table_write(TAB_ADJ, set_adj[1] + i, {94'd0, 26'(random32()) | 26'd1});
    hot_ptr = -1;
    cycles(100);
  endtask

  // -------------------------------------------------------------------------
  // Test: repair
  // -------------------------------------------------------------------------

  // Special paths: list 100 reaches level-2 entry 40 and adjacency 70, list
  // 101 reaches level-2 entry 41 and adjacency 71, list 102 reaches 42 and 72
  task automatic special_paths();
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;
    for (int p = 0; p < 3; p++) begin
      table_write(TAB_ADJ, 70 + p, {94'd0, 26'(random32()) | 26'd1});
      for (int i = 0; i < 4; i++)
        ecmp[i] = 9'(70 + p);
      table_write(TAB_L2, 40 + p, ecmp_list(ecmp, 1));
      for (int i = 0; i < 6; i++) begin
        pointer[i] = 9'(40 + p);
        group[i]   = 10'(1023);
      end
      table_write(TAB_L1, 100 + p, path_list(pointer, group, 1, 1));
    end
    push_event(1023, 1'b1);
    wait_events();
  endtask

  task automatic test_repair();
    longint      start_cycle;
    longint      handshakes_before;
    longint      bubbles_before;
    logic [31:0] status;
    int          x;

    power_up();
    load_standard();
    special_paths();
    group_pool.delete();
    for (int g = 0; g < 40; g++)
      group_pool.push_back(g);
    traffic_mode = MODE_RANDOM;
    live_percent = 20;
    cycles(100);
    clear_counters();
    start_cycle       = u_score.now_cycle;
    handshakes_before = u_score.handshakes;
    bubbles_before    = u_score.bubbles;

    // Transient single-bit error in slice 2
    x = 5;
    hot_ptr     = x;
    hot_percent = 50;
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 2)) | (32'd37 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    wait_repairs(1, 2000);
    cycles(200);
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_counters("transient", 1, 0, 0);
    expect_reg(REG_HARD_LOG, 32'd0, "HARD_LOG after a transient error");
    check(u_score.handshakes - handshakes_before ==
          4 * (u_score.now_cycle - start_cycle - (u_score.bubbles - bubbles_before)),
          "lookup rate below one per slice per cycle outside bubbles");
    clear_counters();

    // Persistent error in slice 1: one repair, then marked hard. A new entry
    // is used because the last one is still watched after its repair.
    x = 6;
    hot_ptr  = x;
    avoid[x] = 1'b1;
    wr(REG_INJ_ENTRY, {6'd0, 10'(x), 14'd0, 2'(TAB_L1)});
    wr(REG_INJ_CTRL, 32'h2 | (32'h1 << (3 + 1)) | (32'd90 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    wait_repairs(1, 2000);
    cycles(300);
    bubbles_before = u_score.bubbles;
    cycles(1500);
    check(u_score.bubbles == bubbles_before, "repairs go on after the entry was marked hard");
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_counters("persistent", 1, 1, 0);
    expect_reg(REG_HARD_LOG, {1'b1, 5'd0, 2'(TAB_L1), 14'd0, 10'(x)}, "HARD_LOG");
    wr(REG_INJ_CTRL, 32'h0);
    table_write(TAB_L1, x, tb_l1[x]);
    avoid[x] = 1'b0;
    clear_counters();

    // Uncorrectable adjacency word in slice 3
    hot_ptr     = 100;
    hot_percent = 30;
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 3)) | (32'd3 << 8) | (32'h1 << 15) | (32'd17 << 16));
    table_write(TAB_ADJ, 70, tb_adj[70]);
    wait_repairs(1, 2000);
    cycles(200);
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_counters("uncorrectable slice word", 1, 0, 0);
    clear_counters();

    // Uncorrectable master word: logged, not repaired
    avoid[101] = 1'b1;
    wr(REG_INJ_CTRL, 32'h1 | 32'h4 | (32'h1 << 3) | (32'd5 << 8) | (32'h1 << 15) | (32'd9 << 16));
    table_write(TAB_L2, 41, tb_l2[41]);
    bubbles_before = u_score.bubbles;
    target(0, 101, below(65536));
    cycles(400);
    check(u_score.bubbles == bubbles_before, "a repair was written from an uncorrectable master word");
    expect_counters("uncorrectable master word", 0, 0, 1);
    expect_reg(REG_MUNC_LOG, {1'b1, 5'd0, 2'(TAB_L2), 14'd0, 10'd41}, "MUNC_LOG");
    expect_readback(TAB_L2, 41);
    table_write(TAB_L2, 41, tb_l2[41]);
    target(0, 101, below(65536));
    avoid[101] = 1'b0;
    cycles(100);
    clear_counters();

    // Two faulty levels on one slice's path lose reports
    rd(REG_STATUS, status);
    check(status[5:2] == 4'b0000, $sformatf("lost flags %b before any loss", status[5:2]));
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 1)) | (32'd11 << 8));
    table_write(TAB_L1, 102, tb_l1[102]);
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 1)) | (32'd20 << 8));
    table_write(TAB_L2, 42, tb_l2[42]);
    for (int i = 0; i < 40; i++)
      target(1, 102, below(65536));
    wait_repairs(2, 2000);
    cycles(100);
    rd(REG_STATUS, status);
    check(status[5:2] == 4'b0010, $sformatf("lost flags %b, slice 1 alone expected", status[5:2]));
    wr(REG_CONTROL, 32'h1);
    rd(REG_STATUS, status);
    check(status[5:2] == 4'b0000, $sformatf("lost flags %b after CONTROL", status[5:2]));
    expect_counters("lost reports", 2, 0, 0);
    clear_counters();

    // Every codeword position and both injected bits, in every slice
    sweep_objects();
    sweep_single(TAB_L1);
    sweep_single(TAB_L2);
    sweep_single(TAB_ADJ);
    sweep_double();
    inject_each_slice();
    wr(REG_DRAIN, 32'd17);
    wr(REG_INJ_CTRL, 32'h0);
    rd(REG_STATUS, status);
    check(status[5:2] == 4'b0000, $sformatf("lost flags %b after the injection sweeps", status[5:2]));
    clear_counters();

    // Saturation: a stuck bit in every slice under full load of one entry.
    // The run is long enough even if the top takes one report a cycle.
    x = 8;
    avoid[x]    = 1'b1;
    hot_ptr     = x;
    hot_percent = 100;
    wr(REG_INJ_ENTRY, {6'd0, 10'(x), 14'd0, 2'(TAB_L1)});
    wr(REG_INJ_CTRL, 32'h2 | (32'hF << 3) | (32'd64 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    cycles(66000);
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_reg(REG_CNT_CORR, 32'hFFFF, "CNT_CORR saturated");
    expect_reg(REG_CNT_DROP, 32'hFFFF, "CNT_DROP saturated");
    expect_reg(REG_CNT_REPAIR, 32'd1, "CNT_REPAIR with a stuck bit");
    expect_reg(REG_CNT_HARD, 32'd1, "CNT_HARD with a stuck bit");

    // Four slices reporting in every cycle outrun a top that takes one
    // report a cycle, so every slice has lost some
    rd(REG_STATUS, status);
    check(status[5:2] == 4'b1111, $sformatf("lost flags %b after reports from all slices", status[5:2]));
    wr(REG_CONTROL, 32'h1);
    rd(REG_STATUS, status);
    check(status[5:2] == 4'b0000, $sformatf("lost flags %b after CONTROL", status[5:2]));
    wr(REG_CNT_CORR, 32'h1234);
    expect_reg(REG_CNT_CORR, 32'h0, "CNT_CORR after clear");
    wr(REG_INJ_CTRL, 32'h0);
    table_write(TAB_L1, x, tb_l1[x]);
    avoid[x] = 1'b0;
    cycles(100);

    // Two stuck bits in every slice: the top takes an uncorrectable report
    // in every cycle, so CNT_UNCORR counts at least one a cycle
    x = 9;
    avoid[x] = 1'b1;
    wr(REG_INJ_ENTRY, {6'd0, 10'(x), 14'd0, 2'(TAB_L1)});
    wr(REG_INJ_CTRL, 32'h2 | (32'hF << 3) | (32'd64 << 8) | (32'h1 << 15) | (32'd65 << 16));
    table_write(TAB_L1, x, tb_l1[x]);
    clear_counters();
    hot_ptr     = x;
    hot_percent = 100;
    start_cycle = u_score.now_cycle;
    cycles(10000);
    hot_ptr = -1;
    begin
      int          window;
      logic [31:0] count;
      window = int'(u_score.now_cycle - start_cycle);
      cycles(LATENCY + 8);
      rd(REG_CNT_UNCORR, count);
      check(int'(count) >= window - 32 && int'(count) <= u_score.m_unc,
            $sformatf("CNT_UNCORR %0d after %0d cycles of reports, %0d to %0d expected",
                      count, window, window - 32, u_score.m_unc));
    end
    expect_reg(REG_CNT_CORR, 32'd0, "CNT_CORR with two stuck bits");
    expect_reg(REG_CNT_REPAIR, 32'd1, "CNT_REPAIR with two stuck bits");
    expect_reg(REG_CNT_HARD, 32'd1, "CNT_HARD with two stuck bits");
    wr(REG_INJ_CTRL, 32'h0);
    table_write(TAB_L1, x, tb_l1[x]);
    avoid[x] = 1'b0;
    wr(REG_CONTROL, 32'h1);
    cycles(100);
  endtask

  // -------------------------------------------------------------------------
  // Injection sweeps
  // -------------------------------------------------------------------------

  // Level-1 lists 640 to 647 hold the same six live primary members. Member
  // m points to level-2 list 448+m, whose ECMP pointer k names adjacency
  // 384+4m+k. The adjacency values are distinct and non-zero, and every
  // group one bit away from a member's group stays down, so a data bit that
  // a slice fails to correct changes the result of some probe lookup.
  localparam int SWEEP_L1       = 640;
  localparam int SWEEP_L1_COUNT = 8;
  localparam int SWEEP_L2       = 448;
  localparam int SWEEP_ADJ      = 384;

  function automatic int pick_hash(int pick, int count);
    return (256 * pick + count - 1) / count;
  endfunction

  function automatic int sweep_adj(int member, int slot);
    return SWEEP_ADJ + 4 * member + slot;
  endfunction

  function automatic int probe_lookups(int table_id);
    case (table_id)
      TAB_L1:  return 6;
      TAB_L2:  return 4;
      default: return 1;
    endcase
  endfunction

  function automatic logic [119:0] mirror_word(int table_id, int entry);
    case (table_id)
      TAB_L1:  return tb_l1[entry % 1024];
      TAB_L2:  return tb_l2[entry % 512];
      default: return tb_adj[entry % 512];
    endcase
  endfunction

  task automatic sweep_objects();
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;
    int              groups [0:5];

    groups = '{195, 341, 426, 614, 729, 844};
    for (int m = 0; m < 6; m++) begin
      for (int k = 0; k < 4; k++) begin
        table_write(TAB_ADJ, sweep_adj(m, k), {94'd0, 21'(random32()), 5'(4 * m + k + 1)});
        ecmp[k] = 9'(sweep_adj(m, k));
      end
      table_write(TAB_L2, SWEEP_L2 + m, ecmp_list(ecmp, 4));
      pointer[m] = 9'(SWEEP_L2 + m);
      group[m]   = 10'(groups[m]);
      push_event(groups[m], 1'b1);
    end
    for (int l = 0; l < SWEEP_L1_COUNT; l++)
      table_write(TAB_L1, SWEEP_L1 + l, path_list(pointer, group, 6, 6));
    wait_events();
  endtask

  // Sets the probe lookups for sweep object `index` and gives its entry. An
  // object comes back only after five others, by which time the top no
  // longer watches its last repair.
  function automatic int aim_probe(int table_id, int index, int lookups);
    int member;
    int slot;
    probe_hash.delete();
    member = index % 6;
    slot   = (index / 6) % 4;
    if (table_id == TAB_L1) begin
      probe_ptr = SWEEP_L1 + index % SWEEP_L1_COUNT;
      for (int j = 0; j < lookups; j++)
        probe_hash.push_back(below(256) << 8 | pick_hash(j, 6));
      return probe_ptr;
    end
    probe_ptr = SWEEP_L1;
    if (table_id == TAB_L2) begin
      for (int j = 0; j < lookups; j++)
        probe_hash.push_back(pick_hash(j, 4) << 8 | pick_hash(member, 6));
      return SWEEP_L2 + member;
    end
    probe_hash.push_back(pick_hash(slot, 4) << 8 | pick_hash(member, 6));
    return sweep_adj(member, slot);
  endfunction

  // The repair cannot be written until DRAIN after the injected write has
  // landed, so DRAIN is raised to keep the faulty word in place for the
  // last probe lookup
  task automatic probe_drain(int lookups);
    wr(REG_DRAIN, 32'(PROBE_SPACING * (lookups - 1) + 24));
  endtask

  // One injected write, probed on every slice, and its repair
  task automatic probe_write(int table_id, int entry, logic [31:0] ctrl, int reports);
    int repairs;
    int received;

    repairs  = u_score.m_repairs;
    received = u_score.m_corr + u_score.m_unc;
    wr(REG_INJ_CTRL, ctrl);
    probe_armed = 1'b1;
    table_write(table_id, entry, mirror_word(table_id, entry));
    wait_repairs(repairs + 1, 1000);
    for (int s = 0; s < 4; s++)
      while (target_ptr[s].size() > 0)
        @(negedge clk);
    check(u_score.m_corr + u_score.m_unc - received == reports,
          $sformatf("bench: %0d probe reports for table %0d entry %0d with INJ_CTRL %08h, %0d expected",
                    u_score.m_corr + u_score.m_unc - received, table_id, entry, ctrl, reports));
  endtask

  task automatic sweep_single(int table_id);
    int width;
    int objects;
    int entry;

    width = code_bits(table_id);
    probe_drain(probe_lookups(table_id));
    for (int p = 0; p < width; p++) begin
      entry = aim_probe(table_id, p, probe_lookups(table_id));
      probe_write(table_id, entry, 32'h1 | (32'hF << 3) | (32'(p) << 8), 4 * probe_hash.size());
    end

    // Repaired words read clean
    objects = (table_id == TAB_L1) ? SWEEP_L1_COUNT : (table_id == TAB_L2) ? 6 : 24;
    for (int i = 0; i < objects; i++) begin
      void'(aim_probe(table_id, i, probe_lookups(table_id)));
      foreach (probe_hash[j])
        for (int s = 0; s < 4; s++)
          target(s, probe_ptr, probe_hash[j]);
    end
    wait_traffic_quiet();
    traffic_mode = MODE_RANDOM;
    check(u_score.counts_exact, "bench: sweep reports too close for exact counts");
    expect_counters($sformatf("single-bit sweep of table %0d", table_id), width, 0, 0);
    clear_counters();
  endtask

  // Bit B at every level-1 position and bit A elsewhere, so a slice that
  // drops either bit returns a corrected word instead of an error
  task automatic sweep_double();
    int          entry;
    logic [31:0] ctrl;

    probe_drain(1);
    for (int b = 0; b < 128; b++) begin
      entry = aim_probe(TAB_L1, b, 1);
      ctrl  = 32'h1 | (32'hF << 3) | (32'((b + 61) % 128) << 8) | (32'h1 << 15) | (32'(b) << 16);
      probe_write(TAB_L1, entry, ctrl, 4);
    end
    check(u_score.counts_exact, "bench: sweep reports too close for exact counts");
    expect_counters("double-bit sweep", 128, 0, 0);
    clear_counters();
  endtask

  // One slice at a time: two bits in each table, then bit B beyond the
  // codeword of level 2 and adjacency, which leaves bit A alone
  task automatic inject_each_slice();
    int          width;
    int          a;
    int          b;
    int          entry;
    logic [31:0] ctrl;

    probe_drain(1);
    for (int s = 0; s < 4; s++) begin
      for (int t = 1; t <= 3; t++) begin
        width = code_bits(t);
        a     = below(width);
        b     = (a + 1 + below(width - 1)) % width;
        entry = aim_probe(t, s, 1);
        ctrl  = 32'h1 | (32'h1 << (3 + s)) | (32'(a) << 8) | (32'h1 << 15) | (32'(b) << 16);
        probe_write(t, entry, ctrl, 1);
      end
      for (int t = 2; t <= 3; t++) begin
        width = code_bits(t);
        a     = below(width);
        b     = width + below(128 - width);
        entry = aim_probe(t, s + 3, 1);
        ctrl  = 32'h1 | (32'h1 << (3 + s)) | (32'(a) << 8) | (32'h1 << 15) | (32'(b) << 16);
        probe_write(t, entry, ctrl, 1);
      end
      check(u_score.counts_exact, "bench: reports too close for exact counts");
      expect_counters($sformatf("slice %0d alone", s), 5, 0, 0);
      expect_reg(REG_CNT_UNCORR, 32'd3, $sformatf("CNT_UNCORR for slice %0d alone", s));
      clear_counters();
    end
  endtask

  // -------------------------------------------------------------------------
  // Test: liveness
  // -------------------------------------------------------------------------

  task automatic test_liveness();
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;
    longint          marker_cycle;

    power_up();
    load_standard();

    // List 110: primary 200, backups 201 and 202; list 111: three primaries
    // and three backups on groups 210 to 215
    for (int a = 0; a < 6; a++)
      table_write(TAB_ADJ, 80 + a, {94'd0, 26'(random32()) | 26'd1});
    for (int l = 0; l < 6; l++) begin
      for (int i = 0; i < 4; i++)
        ecmp[i] = 9'(80 + ((l + i) % 6));
      table_write(TAB_L2, 50 + l, ecmp_list(ecmp, 1 + (l % 4)));
    end
    for (int i = 0; i < 6; i++) begin
      pointer[i] = 9'(50 + i);
      group[i]   = 10'(200 + i);
    end
    table_write(TAB_L1, 110, path_list(pointer, group, 3, 1));
    for (int i = 0; i < 6; i++)
      group[i] = 10'(210 + i);
    table_write(TAB_L1, 111, path_list(pointer, group, 6, 3));
    for (int g = 200; g < 203; g++)
      push_event(g, 1'b1);
    for (int g = 210; g < 216; g++)
      push_event(g, 1'b1);
    wait_events();

    // Slice 0 looks up list 110 in every cycle
    traffic_mode = MODE_RANDOM;
    hot_ptr      = 110;
    hot_mask     = 4'b0001;
    hot_percent  = 100;
    pool.push_back(111);
    pool.push_back(111);
    live_percent = 0;
    cycles(50);

    // Failover: primary down, backups down one by one, then back up
    push_event(200, 1'b0);
    push_gap(20);
    push_event(201, 1'b0);
    push_gap(20);
    push_event(202, 1'b0);
    push_gap(20);
    push_event(201, 1'b1);
    push_gap(20);
    push_event(200, 1'b1);
    push_gap(20);

    // Same group in consecutive cycles, and several groups back to back
    push_event(200, 1'b0);
    push_event(200, 1'b1);
    push_event(201, 1'b0);
    push_event(202, 1'b0);
    push_event(200, 1'b0);
    push_gap(3);
    push_event(200, 1'b1);
    push_event(201, 1'b1);
    push_event(202, 1'b1);
    push_gap(10);
    for (int g = 210; g < 216; g++) begin
      push_event(g, 1'b0);
      push_gap(7);
    end
    for (int g = 215; g >= 210; g--) begin
      push_event(g, 1'b1);
      push_gap(5);
    end
    wait_events();

    // Event with index bits above the group count
    push_event(200 + 512, 1'b0);
    push_gap(10);
    push_event(200 + 512, 1'b1);
    push_gap(10);
    wait_events();

    // Register writes while events flow
    group_pool.delete();
    for (int g = 0; g < 40; g++)
      group_pool.push_back(g);
    live_percent = 60;
    live_set(200, 1'b0);
    cycles(30);
    live_set(201, 1'b0);
    cycles(30);
    live_set(200, 1'b1);
    cycles(30);
    live_set(201, 1'b1);
    cycles(30);

    // An event and LIVE_SET on one group: the write waits for a cycle with no
    // event, so a steady stream of events holds it back
    live_avoid      = 202;
    live_continuous = 1'b1;
    cycles(10);
    side_transfer(1'b1, REG_LIVE_SET, {15'd0, 1'b0, 6'd0, 10'd202}, 1'b0);
    cycles(120);
    check(u_reg.busy, "LIVE_SET acknowledged while every cycle carried an event");
    push_event(202, 1'b1);
    push_item(EV_MARKER, 202, 1'b0);
    marker_cycle = -1;
    while (event_tail != event_head)
      @(negedge clk);
    marker_cycle = u_score.now_cycle;
    live_continuous = 1'b0;
    while (side_running)
      @(negedge clk);
    check(side_done, "LIVE_SET not completed");
    check(u_reg.ack_core_cycle > marker_cycle - 1,
          "LIVE_SET acknowledged before the cycle with no event");
    live_avoid = -1;
    cycles(50);

    // Event storm over the whole vector
    group_pool.delete();
    live_percent = 100;
    pool.delete();
    for (int e = 0; e < L1_STD; e++)
      pool.push_back(e);
    cycles(600);
    expect_live_words();
    live_percent = 0;
    hot_ptr = -1;
    hot_mask = 4'b1111;
    cycles(50);

    live_ports();
  endtask

  // Every read port at every bit of a liveness word. Member p of list 300+b
  // has group 32((5p+b) mod 32)+b and leads to adjacency 120+p, and the
  // members go up and down in two opposite patterns. Flow hashes eight
  // apart tell any two candidate sets apart.
  function automatic int port_group(int port, int position);
    return 32 * ((5 * port + position) % 32) + position;
  endfunction

  task automatic live_ports();
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;

    for (int m = 0; m < 6; m++) begin
      table_write(TAB_ADJ, 120 + m, {94'd0, 21'(random32()), 5'(m + 1)});
      for (int i = 0; i < 4; i++)
        ecmp[i] = 9'(120 + m);
      table_write(TAB_L2, 120 + m, ecmp_list(ecmp, 1));
      pointer[m] = 9'(120 + m);
    end
    for (int b = 0; b < 32; b++) begin
      for (int p = 0; p < 6; p++)
        group[p] = 10'(port_group(p, b));
      table_write(TAB_L1, 300 + b, path_list(pointer, group, 6, 6));
    end

    for (int phase = 0; phase < 2; phase++) begin
      for (int b = 0; b < 32; b++)
        for (int p = 0; p < 6; p++)
          push_event(port_group(p, b), (p + b + phase) % 2 == 0);
      wait_events();
      for (int b = 0; b < 32; b++)
        for (int h = 0; h < 256; h += 8)
          for (int s = 0; s < 4; s++)
            target(s, 300 + b, below(256) << 8 | h);
      wait_traffic_quiet();
    end
    expect_live_words();
  endtask

  // -------------------------------------------------------------------------
  // Test: readback
  // -------------------------------------------------------------------------

  task automatic test_readback();
    logic [119:0] data;
    logic [31:0]  status;
    logic [15:0]  unmapped [0:13];
    int           drain_values [0:8];
    int           flips [0:4];

    drain_values = '{0, 5, 16, 17, 18, 200, 255, 511, 324};
    power_up();

    // Identification and reset values
    expect_reg(REG_ID | 16'h1, ID_VALUE, "ID at address 0001");
    expect_reg(REG_ID | 16'h3, ID_VALUE, "ID at address 0003");
    expect_reg(REG_CONFIG, 32'(u_score.live_groups), "CONFIG");
    expect_reg(REG_STATUS, 32'h1, "STATUS after initialisation");
    expect_reg(REG_DRAIN, 32'd17, "DRAIN reset value");
    for (int i = 0; i < 4; i++)
      expect_reg(REG_DATA0 + 16'(4 * i), 32'd0, $sformatf("DATA%0d reset value", i));
    expect_reg(REG_CMD, 32'd0, "CMD reset value", CMD_MASK);
    expect_reg(REG_INJ_CTRL, 32'd0, "INJ_CTRL reset value", INJ_CTRL_MASK);
    expect_reg(REG_INJ_ENTRY, 32'd0, "INJ_ENTRY reset value", INJ_ENTRY_MASK);
    expect_reg(REG_HARD_LOG, 32'd0, "HARD_LOG reset value");
    expect_reg(REG_MUNC_LOG, 32'd0, "MUNC_LOG reset value");
    expect_reg(REG_RSTAT, 32'd0, "RSTAT reset value");
    for (int i = 0; i < 6; i++)
      expect_reg(REG_CNT_CORR + 16'(4 * i), 32'd0, $sformatf("counter %0d reset value", i));
    expect_live_words();

    // Staging registers
    wr(REG_DATA0, 32'hA5A5_0F0F);
    wr(REG_DATA1, 32'h1234_5678);
    wr(REG_DATA2, 32'hFEDC_BA98);
    wr(REG_DATA3, 32'hFFFF_FFFF);
    expect_reg(REG_DATA0, 32'hA5A5_0F0F, "DATA0");
    expect_reg(REG_DATA1, 32'h1234_5678, "DATA1");
    expect_reg(REG_DATA2, 32'hFEDC_BA98, "DATA2");
    expect_reg(REG_DATA3, 32'h00FF_FFFF, "DATA3");

    // DRAIN clamp
    foreach (drain_values[i]) begin
      int written;
      written = drain_values[i];
      wr(REG_DRAIN, 32'(written));
      expect_reg(REG_DRAIN, 32'(sh_drain), $sformatf("DRAIN after writing %0d", written), 32'hFF);
    end
    wr(REG_DRAIN, 32'd17);

    // Injection registers hold their fields
    wr(REG_INJ_ENTRY, 32'hFFFF_FFFF);
    expect_reg(REG_INJ_ENTRY, 32'hFFFF_FFFF, "INJ_ENTRY", INJ_ENTRY_MASK);
    wr(REG_INJ_ENTRY, 32'h0);
    wr(REG_INJ_CTRL, 32'h007F_FF78);
    expect_reg(REG_INJ_CTRL, 32'h007F_FF78, "INJ_CTRL", INJ_CTRL_MASK);
    wr(REG_INJ_CTRL, 32'h0);

    // Unmapped addresses read zero and ignore writes
    unmapped = '{16'h0028, 16'h002C, 16'h0044, 16'h0048, 16'h004C, 16'h0054, 16'h0068,
                 16'h0078, 16'h0098, 16'h00FC, 16'h0300, 16'h0480, 16'h0800, 16'hFFFC};
    foreach (unmapped[i]) begin
      wr(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'd0, $sformatf("unmapped address %04h", unmapped[i]));
    end

    // Read-only registers ignore writes
    wr(REG_ID, 32'h0);
    wr(REG_CONFIG, 32'h0);
    wr(REG_STATUS, 32'hFFFF_FFFF);
    wr(REG_RDATA0, 32'hFFFF_FFFF);
    wr(REG_RSTAT, 32'hFFFF_FFFF);
    wr(REG_HARD_LOG, 32'hFFFF_FFFF);
    wr(REG_MUNC_LOG, 32'hFFFF_FFFF);
    wr(REG_LIVE_WORD + 16'd8, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_CONFIG, 32'(u_score.live_groups), "CONFIG after a write");
    expect_reg(REG_STATUS, 32'h1, "STATUS after a write");
    expect_reg(REG_RDATA0, 32'h0, "RDATA0 after a write");
    expect_reg(REG_RSTAT, 32'h0, "RSTAT after a write");
    expect_reg(REG_HARD_LOG, 32'h0, "HARD_LOG after a write");
    expect_reg(REG_MUNC_LOG, 32'h0, "MUNC_LOG after a write");
    expect_reg(REG_LIVE_WORD + 16'd8, 32'h0, "LIVE_WORD 2 after a write");
    expect_reg(REG_DRAIN, 32'd17, "DRAIN after unmapped writes");

    // Table readback of all three tables
    traffic_mode = MODE_RANDOM;
    wild_percent = 100;
    for (int i = 0; i < 12; i++) begin
      int table_id;
      int entry;
      table_id = 1 + (i % 3);
      entry = (i < 3) ? ((table_id == TAB_L1) ? 1023 : 511) : below(entries(table_id));
      data = {random32(), random32(), random32(), random32()};
      table_write(table_id, entry, data);
      expect_readback(table_id, entry);
      check(sh_cmd == command(table_id, entry, 1'b1), "bench: CMD shadow");
      expect_reg(REG_CMD, command(table_id, entry, 1'b1), "CMD after a read command", CMD_MASK);
    end
    expect_readback(TAB_L1, 600);
    expect_readback(TAB_L2, 300 + 512);

    // One row in all four level-1 banks, then level-2 and adjacency writes
    // at that row: each write leaves every other word as it was
    for (int b = 0; b < 4; b++)
      table_write(TAB_L1, 256 * b + 77, {random32(), random32(), random32(), random32()});
    for (int b = 0; b < 4; b++) begin
      table_write(TAB_L1, 256 * b + 77, {random32(), random32(), random32(), random32()});
      for (int other = 0; other < 4; other++)
        expect_readback(TAB_L1, 256 * other + 77);
    end
    table_write(TAB_L2, 77, {random32(), random32(), random32(), random32()});
    table_write(TAB_ADJ, 256 + 77, {random32(), random32(), random32(), random32()});
    for (int b = 0; b < 4; b++)
      expect_readback(TAB_L1, 256 * b + 77);

    // Address lines of every bank: row 5A and the eight rows one bit away
    // hold distinct words, so two rows that share a location read back wrong
    for (int t = 1; t <= 3; t++)
      for (int b = 0; b < entries(t) / 256; b++) begin
        for (int i = 0; i <= 8; i++)
          table_write(t, 256 * b + address_row(i), {random32(), random32(), random32(), random32()});
        for (int i = 0; i <= 8; i++)
          expect_readback(t, 256 * b + address_row(i));
      end

    // Master injection: corrected and uncorrectable readback
    for (int t = 1; t <= 3; t++) begin
      // Element by element: Verilator 5.046 folds calls in a pattern to zero
      flips[0] = 0;
      flips[1] = 7;
      flips[2] = code_bits(t) - 1;
      flips[3] = data_bits(t);
      flips[4] = data_bits(t) + 2;
      foreach (flips[i]) begin
        int flip;
        flip = flips[i];
        wr(REG_INJ_CTRL, 32'h1 | 32'h4 | (32'(flip) << 8));
        table_write(t, 20 + i, {random32(), random32(), random32(), random32()});
        expect_readback(t, 20 + i);
        expect_reg(REG_RSTAT, 32'h1, $sformatf("RSTAT for table %0d bit %0d", t, flip));
        expect_reg(REG_INJ_CTRL, 32'h4 | (32'(flip) << 8), "INJ_CTRL after the armed write", INJ_CTRL_MASK);
      end
      wr(REG_INJ_CTRL, 32'h1 | 32'h4 | (32'd2 << 8) | (32'h1 << 15) | (32'd30 << 16));
      table_write(t, 30, {random32(), random32(), random32(), random32()});
      expect_readback(t, 30);
      expect_reg(REG_RSTAT, 32'h2, $sformatf("RSTAT for table %0d, two bits", t));
      wr(REG_INJ_CTRL, 32'h1 | 32'h4 | (32'd127 << 8));
      table_write(t, 31, {random32(), random32(), random32(), random32()});
      expect_readback(t, 31);
      expect_reg(REG_RSTAT, (t == TAB_L1) ? 32'h1 : 32'h0, $sformatf("RSTAT for table %0d bit 127", t));
    end
    wr(REG_INJ_CTRL, 32'h0);

    // Uncorrectable readback returns the stored bits. Every pair below has a
    // syndrome that names a data bit, which a decoder that leaves out the
    // parity term would invert too.
    wr(REG_INJ_CTRL, 32'h001E_9005);
    table_write(TAB_ADJ, 5, 120'h155_AAAA);
    table_read(TAB_ADJ, 5, data, status);
    check(status == 32'h2, $sformatf("RSTAT %0d for adjacency 5 with bits 16 and 30 inverted", status));
    check(data == 120'h154_AAAA, $sformatf("RDATA0 %08h for adjacency 5, expected 0154AAAA", data[31:0]));
    for (int t = 1; t <= 3; t++)
      for (int kind = 0; kind < 5; kind++) begin
        int           bit_a;
        int           bit_b;
        int           syndrome;
        logic [119:0] written;
        logic [119:0] stored;
        do begin
          case (kind)
            0: begin
              bit_a = below(data_bits(t));
              bit_b = below(data_bits(t));
            end
            1: begin
              bit_a = below(data_bits(t));
              bit_b = data_bits(t) + below(check_bits(t));
            end
            2: begin
              bit_a = below(data_bits(t));
              bit_b = code_bits(t) - 1;
            end
            3: begin
              bit_a = data_bits(t) + below(check_bits(t));
              bit_b = data_bits(t) + below(check_bits(t));
            end
            default: begin
              bit_a = below(code_bits(t));
              bit_b = below(code_bits(t));
            end
          endcase
          syndrome = code_position(t, bit_a) ^ code_position(t, bit_b);
        end while (bit_a == bit_b || syndrome == 0 || (syndrome & (syndrome - 1)) == 0);
        written = {random32(), random32(), random32(), random32()} & data_mask(t);
        stored  = written;
        if (bit_a < data_bits(t))
          stored[bit_a] = ~stored[bit_a];
        if (bit_b < data_bits(t))
          stored[bit_b] = ~stored[bit_b];
        wr(REG_INJ_CTRL, 32'h5 | (32'(bit_a) << 8) | (32'h1 << 15) | (32'(bit_b) << 16));
        table_write(t, 50 + kind, written);
        table_read(t, 50 + kind, data, status);
        if (status != 32'h2 || data != stored)
          fail($sformatf("table %0d bits %0d and %0d: RSTAT %0d RDATA %030h, expected 2 and %030h",
                         t, bit_a, bit_b, status, data, stored));
        expect_readback(t, 50 + kind);
      end
    wr(REG_INJ_CTRL, 32'h0);

    // A read command leaves an armed injection for the next write
    wr(REG_INJ_CTRL, 32'h1 | 32'h4 | (32'd9 << 8));
    expect_readback(TAB_L2, 40);
    expect_reg(REG_INJ_CTRL, 32'h5 | (32'd9 << 8), "INJ_CTRL after a read command", INJ_CTRL_MASK);
    table_write(TAB_L2, 40, {random32(), random32(), random32(), random32()});
    expect_readback(TAB_L2, 40);
    expect_reg(REG_RSTAT, 32'h1, "RSTAT of the write after a read command");
    wr(REG_INJ_CTRL, 32'h0);

    // A zero table number does nothing
    begin
      longint bubbles_before;
      bubbles_before = u_score.bubbles;
      wr(REG_CMD, 32'h0123_0000);
      cycles(60);
      check(u_score.bubbles == bubbles_before, "CMD with table 0 made a bubble");
    end

    // Counters clear on any write
    make_counts();
    for (int i = 0; i < 6; i++) begin
      logic [31:0] held_count [0:5];
      for (int j = 0; j < 6; j++)
        rd(REG_CNT_CORR + 16'(4 * j), held_count[j]);
      check(held_count[i] != 0, $sformatf("counter %0d is zero before its clear", i));
      wr(REG_CNT_CORR + 16'(4 * i), 32'hFFFF_FFFF);
      for (int j = 0; j < 6; j++)
        expect_reg(REG_CNT_CORR + 16'(4 * j), (j <= i) ? 32'd0 : held_count[j],
                   $sformatf("counter %0d after clearing counter %0d", j, i));
    end

    // Liveness words
    traffic_mode = MODE_OFF;
    for (int i = 0; i < 40; i++)
      push_event(below(1024), below(2) == 1);
    wait_events();
    expect_live_words();
    live_set(5, 1'b1);
    live_set(37, 1'b1);
    live_set(5, 1'b0);
    expect_live_words();
  endtask

  // Row 5A with bit i inverted, and row 5A itself for i = 8
  function automatic int address_row(int i);
    logic [7:0] row;
    row = 8'h5A;
    if (i < 8)
      row[i] = ~row[i];
    return int'(row);
  endfunction

  // Every counter non-zero: duplicate reports, a hard mark, a bad master
  task automatic make_counts();
    int x;
    load_standard();
    special_paths();
    traffic_mode = MODE_RANDOM;
    wild_percent = 0;
    x = 3;

    avoid[x] = 1'b1;
    wr(REG_INJ_CTRL, 32'h1 | (32'h5 << 3) | (32'd40 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    target(0, x, 1);
    target(2, x, 1);
    wait_repairs(1, 1000);

    x = 4;
    avoid[x]    = 1'b1;
    hot_ptr     = x;
    hot_percent = 50;
    wr(REG_INJ_ENTRY, {6'd0, 10'(x), 14'd0, 2'(TAB_L1)});
    wr(REG_INJ_CTRL, 32'h2 | (32'h1 << 3) | (32'd41 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    wait_repairs(2, 1000);
    cycles(400);
    hot_ptr = -1;
    wr(REG_INJ_CTRL, 32'h0);

    avoid[101] = 1'b1;
    wr(REG_INJ_CTRL, 32'h1 | 32'h4 | (32'h1 << 3) | (32'd5 << 8) | (32'h1 << 15) | (32'd9 << 16));
    table_write(TAB_L2, 41, tb_l2[41]);
    target(0, 101, 7);
    cycles(200);
    wait_traffic_quiet();
  endtask

  // -------------------------------------------------------------------------
  // Test: badcount
  // -------------------------------------------------------------------------

  task automatic test_badcount();
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;
    logic [119:0]    data;
    int              counts [0:11][0:1];
    int              bad_lists [0:11];

    power_up();
    for (int g = 0; g < 16; g++)
      push_event(g, 1'b1);
    wait_events();

    // Adjacencies 60 to 63, level-2 lists 60 to 69 with every ECMP count
    for (int a = 60; a < 64; a++)
      table_write(TAB_ADJ, a, {94'd0, 26'(random32()) | 26'd1});
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < 4; i++)
        ecmp[i] = 9'(60 + i);
      table_write(TAB_L2, 60 + c, ecmp_list(ecmp, c));
    end

    // Reserved level-2 bits are ignored
    for (int i = 0; i < 4; i++)
      ecmp[i] = 9'(60 + i);
    data = ecmp_list(ecmp, 3);
    data[56:39] = 18'h2AAAA;
    table_write(TAB_L2, 68, data);

    // Level-1 lists with every member and primary count
    counts = '{'{0, 0}, '{1, 0}, '{1, 1}, '{1, 2}, '{3, 4}, '{6, 6}, '{6, 0}, '{6, 7},
               '{7, 1}, '{7, 7}, '{7, 0}, '{2, 1}};
    for (int l = 0; l < 12; l++) begin
      for (int i = 0; i < 6; i++) begin
        pointer[i] = 9'(60 + ((l + i) % 5));
        group[i]   = 10'((l == 11) ? 100 + i : i);
      end
      table_write(TAB_L1, 200 + l, path_list(pointer, group, counts[l][0], counts[l][1]));
    end

    // Each level-2 count behind a live single-member list
    for (int c = 0; c < 9; c++) begin
      for (int i = 0; i < 6; i++) begin
        pointer[i] = 9'(60 + c);
        group[i]   = 10'(c);
      end
      table_write(TAB_L1, 220 + c, path_list(pointer, group, 1, 1));
    end

    // Index bit 9 is ignored for level 2 and adjacency, and the level-1
    // lists with the same index bits keep their words
    for (int i = 0; i < 6; i++) begin
      pointer[i] = 9'd70;
      group[i]   = 10'(i);
    end
    table_write(TAB_L1, 512 + 70, path_list(pointer, group, 1, 1));
    table_write(TAB_L1, 512 + 90, path_list(pointer, group, 1, 0));
    table_write(TAB_ADJ, 512 + 90, {94'd0, 26'h2BCDEF1});
    for (int i = 0; i < 4; i++)
      ecmp[i] = 9'd90;
    table_write(TAB_L2, 512 + 70, ecmp_list(ecmp, 2));
    table_write(TAB_L1, 230, path_list(pointer, group, 2, 2));
    expect_readback(TAB_L2, 70);
    expect_readback(TAB_L2, 512 + 70);
    expect_readback(TAB_ADJ, 90);
    expect_readback(TAB_ADJ, 512 + 90);
    expect_readback(TAB_L1, 512 + 70);
    expect_readback(TAB_L1, 512 + 90);

    // Traffic over all of them, and over the unwritten upper half of level 1
    pool.delete();
    for (int l = 200; l < 231; l++)
      pool.push_back(l);
    wild_percent = 10;
    traffic_mode = MODE_RANDOM;
    live_percent = 10;
    group_pool.delete();
    for (int g = 8; g < 16; g++)
      group_pool.push_back(g);
    cycles(1500);
    live_percent = 0;
    wait_traffic_quiet();

    // Every bad word drops on every slice, whatever the hash
    bad_lists = '{200, 203, 204, 207, 208, 209, 210, 211, 220, 225, 226, 227};
    for (int s = 0; s < 4; s++) begin
      foreach (bad_lists[i])
        target_listed(s, bad_lists[i], below(65536), -1, ST_DROP, 26'd0);
      target_listed(s, 230, below(65536), -1, ST_OK, 26'h2BCDEF1);
      target_listed(s, 512 + 70, below(65536), -1, ST_OK, 26'h2BCDEF1);
      target_listed(s, 512 + 90, below(65536), -1, ST_OK, 26'h2BCDEF1);
      target_listed(s, 512 + 200, below(65536), -1, ST_DROP, 26'd0);
    end
    run_listed();
  endtask

  // -------------------------------------------------------------------------
  // Test: core_reset
  // -------------------------------------------------------------------------

  // Runs one register transfer with rst_n falling `offset` clk cycles after
  // the reg_clk cycle ahead of reg_req, and gives what the transfer returned
  logic [31:0] side_rdata;
  bit          side_done;
  bit          side_running;

  task automatic side_transfer(bit we, logic [15:0] addr, logic [31:0] wdata, bit delay);
    side_done    = 1'b0;
    side_running = 1'b1;
    fork
      begin
        logic [31:0] value;
        bit          ok;
        if (delay)
          @(negedge reg_clk);
        u_reg.transfer(we, addr, wdata, value, ok);
        side_rdata   = value;
        side_done    = ok;
        side_running = 1'b0;
      end
    join_none
  endtask

  task automatic cut_transfer(bit we, logic [15:0] addr, logic [31:0] wdata, int offset,
                              output logic [31:0] rdata, output realtime ack_time,
                              output realtime fall_time);
    @(negedge reg_clk);
    side_transfer(we, addr, wdata, 1'b1);
    repeat (offset) @(negedge clk);
    core_reset_left = 16;
    wait (!rst_n);
    fall_time = $realtime;
    while (side_running)
      @(negedge clk);
    if (!side_done)
      fail($sformatf("transfer cut by a core reset at offset %0d not completed", offset));
    rdata    = side_rdata;
    ack_time = u_reg.ack_time;
    wait_init();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    real         fall_offsets [0:5];
    realtime     ack_time;
    realtime     fall_time;
    bit          seen_done;
    int          span;
    realtime     start_time;

    power_up();
    load_standard();
    traffic_mode = MODE_RANDOM;
    live_percent = 30;
    cycles(137);

    // Reset in mid-traffic: every slice must drop afterwards
    core_reset();
    wait_init();
    mirror_clear();
    traffic_mode = MODE_SAME;
    wild_percent = 100;
    cycles(300);
    expect_reg(REG_STATUS, 32'h1, "STATUS after core reset");
    expect_reg(REG_DRAIN, 32'd17, "DRAIN after core reset");
    expect_live_words();
    expect_readback(TAB_L1, 3);
    traffic_mode = MODE_RANDOM;
    wild_percent = 0;

    // Minimum-length resets falling across the clk period, with a request
    // offered on every slice in every cycle
    fall_offsets = '{0.02, 0.25, 0.45, 0.55, 0.75, 0.98};
    load_small();
    valid_percent = 100;
    foreach (fall_offsets[i]) begin
      cycles(30 + below(30));
      core_reset_at(fall_offsets[i] * period_ns);
      wait_init();
      check(u_score.reset_rise - u_score.reset_fall == 16,
            $sformatf("bench: rst_n low for %0d cycles", u_score.reset_rise - u_score.reset_fall));
      check(u_score.reset_offered == 4'b1111,
            $sformatf("bench: requests %b offered in the slices' first reset cycle", u_score.reset_offered));
    end
    mirror_clear();

    // Read cut at every cycle position, from one reg_clk cycle ahead of
    // reg_req to past the end of an uncut transfer
    start_time = $realtime;
    rd(REG_DRAIN, value);
    span = int'(($realtime - start_time) / period_ns) + 10;
    $display("core_reset: a read transfer takes %0d cycles", span - 10);
    seen_done = 1'b0;
    for (int offset = 0; offset < span; offset++) begin
      wr(REG_DRAIN, 32'd40);
      cut_transfer(1'b0, REG_DRAIN, 32'd0, offset, value, ack_time, fall_time);
      if (value != 32'd40 && value != 32'd17)
        fail($sformatf("read cut at offset %0d returned %08h", offset, value));
      if (ack_time < fall_time && value != 32'd40)
        fail($sformatf("read acknowledged before the reset returned %08h", value));
      if (seen_done && value == 32'd17)
        fail($sformatf("read cut at offset %0d was repeated after a later offset was not", offset));
      if (value == 32'd40)
        seen_done = 1'b1;
      if (value == 32'd17 && ack_time < fall_time)
        fail("bench: acknowledge before reset");
    end
    check(seen_done, "no read offset completed before the reset");

    // Write cut at every cycle position
    seen_done = 1'b0;
    for (int offset = 0; offset < span; offset++) begin
      wr(REG_DATA1, 32'h0BAD_0001);
      cut_transfer(1'b1, REG_DATA1, 32'h600D_0002, offset, value, ack_time, fall_time);
      rd(REG_DATA1, value);
      if (value != 32'h600D_0002 && value != 32'd0)
        fail($sformatf("write cut at offset %0d left DATA1 at %08h", offset, value));
      if (ack_time < fall_time && value != 32'd0)
        fail("write acknowledged before the reset was carried out again");
      if (seen_done && value == 32'h600D_0002)
        fail($sformatf("write cut at offset %0d was repeated after a later offset was not", offset));
      if (value == 32'd0)
        seen_done = 1'b1;
    end
    check(seen_done, "no write offset completed before the reset");

    // Access in the first cycle after rst_n rises
    wr(REG_DRAIN, 32'd40);
    core_reset();
    while (!rst_n || core_reset_left > 0)
      @(negedge clk);
    side_transfer(1'b1, REG_DATA2, 32'hC0FF_EE00, 1'b0);
    wait_init();
    while (side_running)
      @(negedge clk);
    check(side_done, "write in the first cycle after rst_n not completed");
    check(u_reg.ack_core_cycle > u_score.init_end, "write acknowledged during initialisation");
    shadow_write(REG_DATA2, 32'hC0FF_EE00);
    expect_reg(REG_DATA2, 32'hC0FF_EE00, "DATA2 written in the first cycle after rst_n");
    expect_reg(REG_DRAIN, 32'd17, "DRAIN after a core reset");

    // Read in the first cycle after initialisation
    core_reset();
    while (u_score.phase != 2)
      @(negedge clk);
    @(negedge reg_clk);
    shadow_reset();
    expect_reg(REG_STATUS, 32'h1, "STATUS read in the first cycle after initialisation");
    wr(REG_DATA3, 32'h0012_3456);
    expect_reg(REG_DATA3, 32'h0012_3456, "DATA3 after initialisation");

    // Normal service again
    load_small();
    cycles(200);
  endtask

  task automatic load_small();
    standard_groups();
    for (int e = 0; e < 8; e++)
      table_write(TAB_ADJ, e, {94'd0, 26'(random32()) | 26'd1});
    for (int e = 0; e < 4; e++)
      table_write(TAB_L2, e, random_ecmp_list(0, 8));
    pool.delete();
    for (int e = 0; e < 8; e++) begin
      table_write(TAB_L1, e, random_path_list(0, 4));
      pool.push_back(e);
    end
    foreach (group_pool[i])
      push_event(group_pool[i], below(100) < 75);
    wait_events();
  endtask

  // -------------------------------------------------------------------------
  // Test: reg_reset
  // -------------------------------------------------------------------------

  // Starts a transfer, resets the register port `position` reg_clk cycles
  // after reg_req rises, and makes an access in the first cycle after
  task automatic port_cut(bit we, logic [15:0] addr, logic [31:0] wdata, int position);
    @(negedge reg_clk);
    side_transfer(we, addr, wdata, 1'b0);
    repeat (position) @(negedge reg_clk);
    port_reset();
    while (side_running)
      @(negedge clk);
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    bit          seen_done;
    int          span;

    power_up();
    load_standard();
    traffic_mode = MODE_RANDOM;
    live_percent = 30;
    wr(REG_DRAIN, 32'd40);
    wr(REG_DATA0, 32'h0DA7_A000);
    cycles(100);

    // Read cut at every cycle position
    for (int position = 0; position < 10; position++) begin
      port_cut(1'b0, REG_ID, 32'd0, position);
      expect_reg(REG_DRAIN, 32'd40, $sformatf("read in the first cycle after port reset %0d", position));
      expect_reg(REG_DATA0, 32'h0DA7_A000, "DATA0 after port reset");
    end

    // Write cut at every cycle position
    seen_done = 1'b0;
    for (int position = 0; position < 10; position++) begin
      wr(REG_DATA1, 32'h0BAD_0001);
      port_cut(1'b1, REG_DATA1, 32'h600D_0002, position);
      expect_reg(REG_DRAIN, 32'd40, $sformatf("read in the first cycle after port reset %0d", position));
      rd(REG_DATA1, value);
      if (value != 32'h600D_0002 && value != 32'h0BAD_0001)
        fail($sformatf("write cut at position %0d left DATA1 at %08h", position, value));
      if (seen_done && value == 32'h0BAD_0001)
        fail($sformatf("write cut at position %0d lost after a shorter cut was done", position));
      if (value == 32'h600D_0002)
        seen_done = 1'b1;
    end
    check(seen_done, "no write position completed before the port reset");
    shadow_write(REG_DATA1, value);

    // CMD write waiting for an earlier write's drain
    wr(REG_DRAIN, 32'd150);
    for (int position = 0; position < 40; position += 1) begin
      int          id;
      logic [25:0] fresh;
      table_write(TAB_ADJ, 90, {94'd0, 26'(random32())});
      fresh = 26'(random32()) | 26'd1;
      stage(TAB_ADJ, {94'd0, fresh});
      id = u_score.expect_write(TAB_ADJ, 91, {94'd0, fresh}, sh_inj_ctrl, sh_inj_entry, 1'b1, 1'b1);
      port_cut(1'b1, REG_CMD, command(TAB_ADJ, 91, 1'b0), position);
      shadow_write(REG_CMD, command(TAB_ADJ, 91, 1'b0));
      expect_reg(REG_DRAIN, 32'd150, $sformatf("read in the first cycle after port reset %0d", position));
      cycles(400);
      if (u_score.op_done[id])
        tb_adj[91] = {94'd0, fresh};
      u_score.cancel_optional();
      expect_readback(TAB_ADJ, 91);
    end

    // Late-acknowledged CMD write, uncut, to size the sweep
    begin
      logic [31:0] unused;
      bit          done;
      longint      start_cycle;
      table_write(TAB_ADJ, 90, {94'd0, 26'(random32())});
      stage(TAB_ADJ, {94'd0, 26'h0AB_CDEF});
      void'(u_score.expect_write(TAB_ADJ, 91, {94'd0, 26'h0AB_CDEF}, sh_inj_ctrl, sh_inj_entry, 1'b1, 1'b0));
      shadow_write(REG_CMD, command(TAB_ADJ, 91, 1'b0));
      @(negedge reg_clk);
      start_cycle = u_reg.reg_cycle;
      u_reg.transfer(1'b1, REG_CMD, command(TAB_ADJ, 91, 1'b0), unused, done);
      span = int'(u_reg.reg_cycle - start_cycle);
      tb_adj[91] = {94'd0, 26'h0AB_CDEF};
      $display("reg_reset: a CMD write behind a drain takes %0d reg_clk cycles", span);
      check(span > 20, $sformatf("CMD write behind a drain took only %0d reg_clk cycles", span));
    end

    // CMD write cut in every reg_clk cycle, then a write of another
    // register in the first cycle after the reset. An acknowledge left over
    // from the cut transfer must not complete that write.
    for (int position = 0; position <= span + 1; position++) begin
      int          id;
      logic [25:0] fresh;
      logic [31:0] marker;
      table_write(TAB_ADJ, 90, {94'd0, 26'(random32())});
      fresh = 26'(random32()) | 26'd1;
      stage(TAB_ADJ, {94'd0, fresh});
      id = u_score.expect_write(TAB_ADJ, 91, {94'd0, fresh}, sh_inj_ctrl, sh_inj_entry, 1'b1, 1'b1);
      port_cut(1'b1, REG_CMD, command(TAB_ADJ, 91, 1'b0), position);
      shadow_write(REG_CMD, command(TAB_ADJ, 91, 1'b0));
      marker = 32'h5A00_0000 | 32'(position);
      wr(REG_DATA2, marker);
      expect_reg(REG_DATA2, marker, $sformatf("DATA2 written in the first cycle after port reset %0d", position));
      cycles(300);
      if (u_score.op_done[id])
        tb_adj[91] = {94'd0, fresh};
      u_score.cancel_optional();
      expect_readback(TAB_ADJ, 91);
    end
    wr(REG_DRAIN, 32'd17);

    // Port reset with no transfer, then a table write right after it
    port_reset();
    table_write(TAB_ADJ, 92, {94'd0, 26'h155_5555});
    expect_readback(TAB_ADJ, 92);
    cycles(100);
  endtask

  // -------------------------------------------------------------------------
  // Test: both_resets
  // -------------------------------------------------------------------------

  bit          activity_stop;
  bit          activity_busy;
  logic [15:0] activity_addr;
  logic [31:0] activity_data;
  bit          activity_we;

  task automatic register_activity();
    logic [15:0] readable [0:9];
    readable = '{REG_ID, REG_CONFIG, REG_STATUS, REG_DATA0, REG_DATA3, REG_CMD, REG_DRAIN,
                 REG_RSTAT, REG_CNT_CORR, REG_LIVE_WORD + 16'd4};
    activity_busy = 1'b1;
    while (!activity_stop) begin
      logic [31:0] value;
      bit          ok;
      int          kind;
      kind = below(6);
      activity_we   = (kind >= 3);
      activity_addr = readable[below(10)];
      activity_data = random32();
      if (kind == 3)
        activity_addr = REG_DATA0 + 16'(4 * below(4));
      if (kind == 4)
        activity_addr = REG_DRAIN;
      if (kind == 5) begin
        activity_addr = REG_CMD;
        activity_data = command(1 + below(3), 300 + below(100), below(2) == 1);
        if (activity_data[4] == 1'b0)
          void'(u_score.expect_write(int'(activity_data[1:0]), int'(activity_data[25:16]),
                                     {sh_data[3], sh_data[2], sh_data[1], sh_data[0]},
                                     sh_inj_ctrl, sh_inj_entry, 1'b1, 1'b1));
      end
      if (activity_we)
        shadow_write(activity_addr, activity_data);
      u_reg.transfer(activity_we, activity_addr, activity_data, value, ok);
      if (ok && activity_we && kind == 5 && activity_data[4] == 1'b0)
        u_score.cancel_optional();
    end
    activity_busy = 1'b0;
  endtask

  task automatic test_both_resets();
    logic [31:0] value;

    power_up();
    for (int round = 0; round < 3; round++) begin
      load_small();
      traffic_mode = MODE_RANDOM;
      live_percent = 30;
      activity_stop = 1'b0;
      fork
        register_activity();
      join_none
      cycles(200 + below(400));
      activity_stop = 1'b1;

      case (round)
        0: begin
          @(negedge clk);
          core_reset_left = 16;
          reg_rst_n = 1'b0;
          repeat (4) @(posedge reg_clk);
          @(negedge clk);
          reg_rst_n = 1'b1;
        end
        1: begin
          core_reset();
          cycles(5);
          port_reset();
        end
        default: begin
          fork
            port_reset();
            begin
              cycles(8);
              core_reset_left = 16;
            end
          join
        end
      endcase
      while (activity_busy)
        @(negedge clk);
      wait_init();
      mirror_clear();
      u_score.cancel_optional();
      @(negedge reg_clk);

      // The first transfer after both resets
      expect_reg(REG_STATUS, 32'h1, "STATUS in the first transfer after both resets");
      rd(REG_DRAIN, value);
      if (!(value == 32'd17 || (activity_we && activity_addr == REG_DRAIN)))
        fail($sformatf("DRAIN %0d after both resets", value));
      for (int i = 0; i < 4; i++) begin
        rd(REG_DATA0 + 16'(4 * i), value);
        if (value != 0 && !(activity_we && activity_addr == REG_DATA0 + 16'(4 * i)))
          fail($sformatf("DATA%0d %08h after both resets", i, value));
        sh_data[i] = value;
      end
      wr(REG_DRAIN, 32'd17);
      expect_live_words();
      traffic_mode = MODE_SAME;
      wild_percent = 100;
      cycles(100);
      wild_percent = 0;
    end
    load_small();
    traffic_mode = MODE_RANDOM;
    cycles(300);
  endtask

  // -------------------------------------------------------------------------
  // Test: init_equal
  // -------------------------------------------------------------------------

  task automatic test_init_equal();

    power_up();
    traffic_mode = MODE_SAME;
    wild_percent = 100;
    cycles(400);

    // Loaded tables, same requests on every slice
    load_standard();
    wild_percent = 5;
    cycles(800);

    // Every group up and the last row of every SRAM written, then a core
    // reset: the slices must all drop again
    traffic_mode = MODE_OFF;
    for (int g = 0; g < 1024; g++)
      push_event(g, 1'b1);
    wait_events();
    for (int e = 255; e < 1024; e += 256) begin
      table_write(TAB_L1, e, random_path_list(0, L2_STD));
      pool.push_back(e);
    end
    table_write(TAB_L2, 255, random_ecmp_list(0, ADJ_STD));
    table_write(TAB_L2, 511, random_ecmp_list(0, ADJ_STD));
    table_write(TAB_ADJ, 255, {94'd0, 26'(random32()) | 26'd1});
    table_write(TAB_ADJ, 511, {94'd0, 26'(random32()) | 26'd1});
    traffic_mode = MODE_SAME;
    cycles(200);
    core_reset();
    wait_init();
    mirror_clear();
    wild_percent = 100;
    cycles(400);
    expect_live_words();
    wait_traffic_quiet();
    for (int e = 255; e < 1024; e += 256) begin
      for (int s = 0; s < 4; s++)
        target_listed(s, e, below(65536), -1, ST_DROP, 26'd0);
      expect_readback(TAB_L1, e);
    end
    run_listed();
    for (int e = 255; e < 512; e += 256) begin
      expect_readback(TAB_L2, e);
      expect_readback(TAB_ADJ, e);
    end
    traffic_mode = MODE_SAME;
    cycles(100);

    // Tables again but no liveness: nothing is live
    traffic_mode = MODE_OFF;
    for (int e = 0; e < ADJ_STD; e++)
      table_write(TAB_ADJ, e, {94'd0, 26'(random32()) | 26'd1});
    for (int e = 0; e < L2_STD; e++)
      table_write(TAB_L2, e, random_ecmp_list(0, ADJ_STD));
    for (int e = 0; e < L1_STD; e++)
      table_write(TAB_L1, e, random_path_list(0, L2_STD));
    for (int e = 0; e < L1_STD; e++)
      for (int s = 0; s < 4; s++)
        target_listed(s, e, below(65536), -1, ST_DROP, 26'd0);
    run_listed();
    traffic_mode = MODE_SAME;
    wild_percent = 0;
    cycles(400);
    foreach (group_pool[i])
      push_event(group_pool[i], 1'b1);
    wait_events();
    cycles(400);
  endtask

  // -------------------------------------------------------------------------
  // Test: vectors
  // -------------------------------------------------------------------------

  localparam string CASES = "tests/cases/";

  logic [143:0] vec_tables   [0:4095];
  logic [31:0]  vec_live     [0:31];
  logic [79:0]  vec_requests [0:8191];
  logic [259:0] vec_codes    [0:255];


  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_vectors();
    int          count;
    int          requests;
    string       names [0:3];

    names = '{"lookup.tables.hex", "lookup.live.hex", "lookup.requests.hex", "secded.hex"};
    foreach (names[i]) begin
      string name;
      name = {CASES, names[i]};
      if (!file_exists(name)) begin
        fail($sformatf("vector file %s cannot be read", name));
        return;
      end
    end
    for (int i = 0; i < 4096; i++)
      vec_tables[i] = '1;
    for (int i = 0; i < 8192; i++)
      vec_requests[i] = '1;
    for (int i = 0; i < 256; i++)
      vec_codes[i] = '1;
    for (int i = 0; i < 32; i++)
      vec_live[i] = '0;
    $readmemh({CASES, "lookup.tables.hex"}, vec_tables);
    $readmemh({CASES, "lookup.live.hex"}, vec_live);
    $readmemh({CASES, "lookup.requests.hex"}, vec_requests);
    $readmemh({CASES, "secded.hex"}, vec_codes);

    // The bench's code against the reference model's
    count = 0;
    for (int i = 0; i < 256 && vec_codes[i] != '1; i++) begin
      int           table_id;
      logic [119:0] data;
      logic [127:0] code;
      table_id = int'(vec_codes[i][259:256]);
      code = encode(table_id, vec_codes[i][247:128]);
      if (code != vec_codes[i][127:0])
        fail($sformatf("bench: codeword of table %0d data %030h is %032h, reference %032h",
                       table_id, vec_codes[i][247:128], code, vec_codes[i][127:0]));
      if (decode(table_id, vec_codes[i][127:0], data) != 0 || data != vec_codes[i][247:128])
        fail($sformatf("bench: reference codeword %032h does not decode clean", vec_codes[i][127:0]));
      count++;
    end
    check(count > 0, "no codeword pairs in secded.hex");

    power_up();
    if (u_score.live_groups != 1024)
      fail("the vectors assume 1,024 liveness groups");

    // Tables in file order, which puts objects ahead of the lists above them
    count = 0;
    for (int i = 0; i < 4096 && vec_tables[i] != '1; i++) begin
      table_write(int'(vec_tables[i][143:140]), int'(vec_tables[i][139:128]), vec_tables[i][119:0]);
      count++;
    end
    check(count > 0, "no table entries in lookup.tables.hex");

    // Liveness by events, then read back
    for (int w = 0; w < 32; w++)
      for (int b = 0; b < 32; b++)
        if (vec_live[w][b])
          push_event(32 * w + b, 1'b1);
    wait_events();
    expect_live_words();

    // Requests in file order on their slices; the scoreboard compares each
    // result with the bench model and the listed value is the reference's
    requests = 0;
    listed_checked = 0;
    listed_mode = 1'b1;
    for (int i = 0; i < 8192 && vec_requests[i] != '1; i++) begin
      target_listed(int'(vec_requests[i][79:76]), int'(vec_requests[i][73:64]),
                    int'(vec_requests[i][63:48]), int'(vec_requests[i][47:36]),
                    vec_requests[i][33:32], vec_requests[i][25:0]);
      requests++;
    end
    check(requests > 0, "no requests in lookup.requests.hex");
    run_listed();
    check(listed_checked == requests, $sformatf("%0d of %0d vector results seen", listed_checked, requests));
  endtask

  // -------------------------------------------------------------------------
  // Test: conflicts
  // -------------------------------------------------------------------------

  task automatic test_conflicts();
    int          x;
    longint      bubbles_before;
    int          base;

    power_up();
    load_standard();
    traffic_mode = MODE_RANDOM;
    live_percent = 20;
    cycles(100);
    clear_counters();

    // Software write and a queued repair of the same entry
    x = 10;
    avoid[x] = 1'b1;
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << 3) | (32'd50 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    bubbles_before = u_score.bubbles;
    target(0, x, below(65536));
    target(0, x, below(65536));
    cycles(4);
    table_write(TAB_L1, x, random_path_list(0, L2_STD), 1'b0);
    wait_until_counter(REG_CNT_REPAIR, 1, 2000);
    cycles(2 * LATENCY + 40);
    u_score.settle(1);
    check(u_score.bubbles - bubbles_before == 2,
          $sformatf("%0d bubbles for a write and a repair of one entry", u_score.bubbles - bubbles_before));
    expect_readback(TAB_L1, x);
    avoid[x] = 1'b0;
    hot_ptr = x;
    hot_percent = 30;
    cycles(300);
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_counters("write against queued repair", 1, 0, 0);
    clear_counters();

    // Software commands and repairs both waiting
    for (int i = 0; i < 4; i++) begin
      avoid[20 + i] = 1'b1;
      wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 1)) | (32'(60 + i) << 8));
      table_write(TAB_L1, 20 + i, tb_l1[20 + i]);
    end
    bubbles_before = u_score.bubbles;
    for (int i = 0; i < 4; i++)
      target(1, 20 + i, below(65536));
    cycles(6);
    for (int i = 0; i < 4; i++) begin
      table_write(TAB_ADJ, 400 + i, {94'd0, 26'(random32())}, 1'b0);
      check(cmd_bubbles >= 1 && cmd_bubbles <= 2,
            $sformatf("software write %0d saw %0d bubbles during its CMD transfer", i, cmd_bubbles));
    end
    wait_until_counter(REG_CNT_REPAIR, 4, 3000);
    cycles(2 * LATENCY + 40);
    u_score.settle(4);
    check(u_score.bubbles - bubbles_before == 8,
          $sformatf("%0d bubbles for four writes and four repairs", u_score.bubbles - bubbles_before));
    for (int i = 0; i < 4; i++) begin
      expect_readback(TAB_ADJ, 400 + i);
      avoid[20 + i] = 1'b0;
    end
    cycles(200);
    clear_counters();

    // Readback returns the data of every acknowledged write
    for (int i = 0; i < 6; i++) begin
      table_write(TAB_L2, 300 + i, random_ecmp_list(0, ADJ_STD));
      expect_readback(TAB_L2, 300 + i);
    end

    // Event and LIVE_SET in one cycle
    group_pool.delete();
    for (int g = 0; g < 40; g++)
      group_pool.push_back(g);
    live_avoid      = 1000;
    live_continuous = 1'b1;
    cycles(5);
    side_transfer(1'b1, REG_LIVE_SET, {15'd0, 1'b1, 6'd0, 10'd1000}, 1'b0);
    cycles(100);
    push_event(1000, 1'b0);
    push_item(EV_MARKER, 1000, 1'b1);
    while (event_tail != event_head)
      @(negedge clk);
    live_continuous = 1'b0;
    while (side_running)
      @(negedge clk);
    check(side_done, "LIVE_SET not completed");
    live_avoid = -1;
    cycles(30);
    expect_live_words();

    // Two slices report one entry in the same cycle
    x = 30;
    avoid[x] = 1'b1;
    wr(REG_INJ_CTRL, 32'h1 | (32'h5 << 3) | (32'd70 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    cycles(4);
    while (target_ptr[0].size() > 0 || target_ptr[2].size() > 0)
      @(negedge clk);
    @(negedge clk);
    target(0, x, 5);
    target(2, x, 5);
    wait_repairs(u_score.m_repairs + 1, 1000);
    cycles(100);
    expect_counters("two slices, one entry", 1, 0, 0);
    expect_reg(REG_CNT_DROP, 32'd1, "CNT_DROP for two reports in one cycle");
    avoid[x] = 1'b0;
    clear_counters();

    // Reports during the repair's running time never mark the entry hard
    wr(REG_DRAIN, 32'd60);
    x = 31;
    hot_ptr = x;
    hot_percent = 100;
    wr(REG_INJ_CTRL, 32'h1 | (32'hF << 3) | (32'd71 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    wait_repairs(1, 2000);
    cycles(1200);
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_counters("reports while the repair runs", 1, 0, 0);
    expect_reg(REG_HARD_LOG, 32'd0, "HARD_LOG after reports during a repair");
    wr(REG_DRAIN, 32'd17);
    clear_counters();

    // A software write clears a hard mark
    x = 32;
    hot_ptr = x;
    hot_percent = 50;
    wr(REG_INJ_ENTRY, {6'd0, 10'(x), 14'd0, 2'(TAB_L1)});
    wr(REG_INJ_CTRL, 32'h2 | (32'h1 << 3) | (32'd72 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    wait_repairs(1, 2000);
    cycles(400);
    expect_reg(REG_CNT_HARD, 32'd1, "CNT_HARD for a stuck bit");
    wr(REG_INJ_CTRL, 32'h0);
    table_write(TAB_L1, x, tb_l1[x]);

    // The watch after the repair may outlast the mark, so it is let run out
    cycles(HARD_WINDOW + 100);
    base = u_score.m_repairs;
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << 3) | (32'd73 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    wait_repairs(base + 1, 2000);
    cycles(200);
    hot_ptr = -1;
    cycles(LATENCY + 8);
    expect_reg(REG_CNT_REPAIR, 32'(base + 1), "CNT_REPAIR after the hard mark was cleared");
    expect_reg(REG_CNT_HARD, 32'd1, "CNT_HARD after the hard mark was cleared");

    hard_by_key();
    hard_slots();
  endtask

  // -------------------------------------------------------------------------
  // Hard window by table and entry
  // -------------------------------------------------------------------------

  // Adjacency 90 and level-2 list 90 differ only in their table. List 130
  // reaches adjacency 90 through level-2 list 91, and list 131 reaches
  // level-2 list 90. Lookups are single and 100 cycles apart, so that each
  // report falls inside a hard window and well clear of the end of a
  // repair's running time.
  localparam int KEY_LIST_ADJ = 130;
  localparam int KEY_LIST_L2  = 131;
  localparam int KEY_INDEX    = 90;
  localparam int KEY_GROUP    = 700;

  task automatic sparse_lookup(int s, int ptr);
    target(s, ptr, below(65536));
    cycles(100);
  endtask

  task automatic hard_by_key();
    logic [5:0][8:0] pointer;
    logic [5:0][9:0] group;
    logic [3:0][8:0] ecmp;
    int              x;

    for (int a = KEY_INDEX; a < KEY_INDEX + 3; a++)
      table_write(TAB_ADJ, a, {94'd0, 26'(random32()) | 26'd1});
    for (int i = 0; i < 4; i++)
      ecmp[i] = 9'(KEY_INDEX + 2);
    table_write(TAB_L2, KEY_INDEX, ecmp_list(ecmp, 1));
    for (int i = 0; i < 4; i++)
      ecmp[i] = 9'(KEY_INDEX);
    table_write(TAB_L2, KEY_INDEX + 1, ecmp_list(ecmp, 1));
    for (int i = 0; i < 6; i++) begin
      pointer[i] = 9'(KEY_INDEX + 1);
      group[i]   = 10'(KEY_GROUP);
    end
    table_write(TAB_L1, KEY_LIST_ADJ, path_list(pointer, group, 1, 1));
    for (int i = 0; i < 6; i++)
      pointer[i] = 9'(KEY_INDEX);
    table_write(TAB_L1, KEY_LIST_L2, path_list(pointer, group, 1, 1));
    push_event(KEY_GROUP, 1'b1);
    wait_events();
    cycles(50);
    clear_counters();

    // A report on level-2 list 90 inside the hard window of adjacency 90 is
    // repaired. Its bad word is written first, because a software write of
    // the list would clear its own watch.
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 3)) | (32'd33 << 8));
    table_write(TAB_L2, KEY_INDEX, tb_l2[KEY_INDEX]);
    wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + 1)) | (32'd12 << 8));
    table_write(TAB_ADJ, KEY_INDEX, tb_adj[KEY_INDEX]);
    sparse_lookup(1, KEY_LIST_ADJ);
    wait_repairs(1, 1000);
    sparse_lookup(3, KEY_LIST_L2);
    wait_repairs(2, 1000);
    sparse_lookup(1, KEY_LIST_ADJ);
    sparse_lookup(3, KEY_LIST_L2);
    expect_counters("level-2 report in the window of the adjacency with its index", 2, 0, 0);
    clear_counters();

    // A stuck bit in adjacency 90: one repair, then marked hard
    wr(REG_INJ_ENTRY, {6'd0, 10'(KEY_INDEX), 14'd0, 2'(TAB_ADJ)});
    wr(REG_INJ_CTRL, 32'h2 | (32'h1 << (3 + 2)) | (32'd20 << 8));
    table_write(TAB_ADJ, KEY_INDEX, tb_adj[KEY_INDEX]);
    sparse_lookup(2, KEY_LIST_ADJ);
    wait_repairs(1, 1000);
    sparse_lookup(2, KEY_LIST_ADJ);
    sparse_lookup(2, KEY_LIST_ADJ);
    expect_counters("stuck adjacency bit, sparse lookups", 1, 1, 0);
    expect_reg(REG_HARD_LOG, {1'b1, 5'd0, 2'(TAB_ADJ), 14'd0, 10'(KEY_INDEX)}, "HARD_LOG for adjacency 90");
    wr(REG_INJ_CTRL, 32'h0);
    table_write(TAB_ADJ, KEY_INDEX, tb_adj[KEY_INDEX]);
    clear_counters();

    // A stuck bit in a level-1 list, with the same sparse lookups
    x = 33;
    avoid[x] = 1'b1;
    wr(REG_INJ_ENTRY, {6'd0, 10'(x), 14'd0, 2'(TAB_L1)});
    wr(REG_INJ_CTRL, 32'h2 | (32'h1 << 3) | (32'd100 << 8));
    table_write(TAB_L1, x, tb_l1[x]);
    sparse_lookup(0, x);
    wait_repairs(1, 1000);
    sparse_lookup(0, x);
    sparse_lookup(0, x);
    expect_counters("stuck level-1 bit, sparse lookups", 1, 1, 0);
    expect_reg(REG_HARD_LOG, {1'b1, 5'd0, 2'(TAB_L1), 14'd0, 10'(x)}, "HARD_LOG for list 33");
    wr(REG_INJ_CTRL, 32'h0);
    table_write(TAB_L1, x, tb_l1[x]);
    avoid[x] = 1'b0;
    cycles(100);
  endtask

  // Four stuck bits on four lists fill the four hard slots. A software write
  // of each list then clears its mark, so a fault written with it is
  // repaired again.
  task automatic hard_slots();
    int first;

    first = 34;
    for (int i = 0; i < 4; i++)
      avoid[first + i] = 1'b1;
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      wr(REG_INJ_ENTRY, {6'd0, 10'(first + i), 14'd0, 2'(TAB_L1)});
      wr(REG_INJ_CTRL, 32'h2 | (32'h1 << (3 + i)) | (32'(40 + i) << 8));
      table_write(TAB_L1, first + i, tb_l1[first + i]);
      sparse_lookup(i, first + i);
      wait_repairs(i + 1, 1000);
      sparse_lookup(i, first + i);
      expect_reg(REG_HARD_LOG, {1'b1, 5'd0, 2'(TAB_L1), 14'd0, 10'(first + i)},
                 $sformatf("HARD_LOG for list %0d", first + i));
    end
    wr(REG_INJ_CTRL, 32'h0);
    expect_counters("four lists marked hard", 4, 4, 0);
    clear_counters();

    for (int i = 0; i < 4; i++) begin
      wr(REG_INJ_CTRL, 32'h1 | (32'h1 << (3 + i)) | (32'(50 + i) << 8));
      table_write(TAB_L1, first + i, tb_l1[first + i]);
      sparse_lookup(i, first + i);
      wait_repairs(i + 1, 1000);
      sparse_lookup(i, first + i);
    end
    expect_counters("hard marks cleared by software writes", 4, 0, 0);
    for (int i = 0; i < 4; i++)
      avoid[first + i] = 1'b0;
  endtask

  task automatic wait_until_counter(logic [15:0] addr, int count, int limit);
    logic [31:0] value;
    longint      start;
    start = u_score.now_cycle;
    value = 0;
    while (int'(value) < count && u_score.now_cycle - start < limit)
      rd(addr, value);
    if (int'(value) < count)
      fail($sformatf("counter %04h at %0d, %0d expected", addr, value, count));
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  bit started;

  initial begin
    longint unsigned seed;
    started   = 1'b0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 64'h4E48_4501_2545_F491;
    void'($value$plusargs("seed=%d", seed));
    rng_state = seed | 64'd1;
    shadow_reset();

    case (test_name)
      "workload":     watchdog_us = 60.0;
      "update":       watchdog_us = 60.0;
      "repair":       watchdog_us = 240.0;
      "liveness":     watchdog_us = 60.0;
      "readback":     watchdog_us = 150.0;
      "badcount":     watchdog_us = 30.0;
      "core_reset":   watchdog_us = 130.0;
      "reg_reset":    watchdog_us = 130.0;
      "both_resets":  watchdog_us = 60.0;
      "init_equal":   watchdog_us = 100.0;
      "vectors":      watchdog_us = 560.0;
      "conflicts":    watchdog_us = 80.0;
      default: begin
        watchdog_us = 10.0;
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    started = 1'b1;
  end

  // One process for each test keeps the simulator's generated functions small
  initial begin wait (started); if (test_name == "workload")    begin test_workload();    finish_run(); end end
  initial begin wait (started); if (test_name == "update")      begin test_update();      finish_run(); end end
  initial begin wait (started); if (test_name == "repair")      begin test_repair();      finish_run(); end end
  initial begin wait (started); if (test_name == "liveness")    begin test_liveness();    finish_run(); end end
  initial begin wait (started); if (test_name == "readback")    begin test_readback();    finish_run(); end end
  initial begin wait (started); if (test_name == "badcount")    begin test_badcount();    finish_run(); end end
  initial begin wait (started); if (test_name == "core_reset")  begin test_core_reset();  finish_run(); end end
  initial begin wait (started); if (test_name == "reg_reset")   begin test_reg_reset();   finish_run(); end end
  initial begin wait (started); if (test_name == "both_resets") begin test_both_resets(); finish_run(); end end
  initial begin wait (started); if (test_name == "init_equal")  begin test_init_equal();  finish_run(); end end
  initial begin wait (started); if (test_name == "vectors")     begin test_vectors();     finish_run(); end end
  initial begin wait (started); if (test_name == "conflicts")   begin test_conflicts();   finish_run(); end end

endmodule
