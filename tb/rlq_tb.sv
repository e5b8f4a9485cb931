// Top-level testbench of namibe-rlq
module rlq_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import rlq_ref_pkg::*;

  localparam int REG_HALF_PS = 5000;
  localparam int REG_PHASE_PS = 3300;
  localparam int SAMPLE_LEAD_PS = 60;
  localparam int BIST_CYCLES = 5124;
  localparam int BIST_SLACK = 16;
  // first read lead of the BIST end sweep, less the test length
  localparam int END_READ_LEAD = -1;
  localparam int END_ROUNDS_MAX = 6;
  localparam int END_LEAD_STEP = 3;
  localparam bit [31:0] ID_VALUE = 32'h524C5131;
  localparam bit [127:0] VIRUS_PATTERN = {32{4'h5}};
  localparam int VIRUS_LINE [2][4] = '{'{0, 0, 2, 2}, '{3, 3, 1, 1}};
  localparam int VIRUS_HALF [2][4] = '{'{0, 1, 1, 0}, '{1, 0, 0, 1}};

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_SCRATCH = 16'h0004;
  localparam bit [15:0] ADDR_BIST_START = 16'h0010;
  localparam bit [15:0] ADDR_BIST_STATUS = 16'h0014;
  localparam bit [15:0] ADDR_BIST_FAIL = 16'h0020;
  localparam bit [15:0] ADDR_ERROR = 16'h0040;

  typedef enum {RETURN_HOLD, RETURN_RANDOM, RETURN_PAIRS, RETURN_VIRUS, RETURN_BURST, RETURN_SINGLE, RETURN_TWO} return_mode_t;
  typedef enum {MASK_FULL, MASK_RANDOM, MASK_ONE, MASK_EVEN, MASK_ALTERNATE, MASK_ALL, MASK_PAIR} mask_mode_t;

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int high_ps = 471;
  int low_ps = 472;

  // test and link ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [67:0] scan_in = '0;
  logic [67:0] scan_out;
  logic [1:0] link_rtn_valid = '0;
  logic [255:0] link_rtn_data = '0;
  logic [41:0] link_rtn_tag = '0;
  logic link_rtn_ready;
  logic [1:0] link_rtn_credit;
  logic link_req_valid;
  logic [95:0] link_req_data;
  logic link_req_ready = 1'b0;

  // SM ports
  logic iss_valid [SLICES];
  logic [5:0] iss_warp [SLICES];
  logic [7:0] iss_dest [SLICES];
  logic [31:0] iss_mask [SLICES];
  logic [65:0] iss_addr [SLICES];
  logic iss_ready [SLICES];
  logic drn_valid [SLICES];
  logic [255:0] drn_data [SLICES];
  logic [5:0] drn_warp [SLICES];
  logic [7:0] drn_dest [SLICES];
  logic [1:0] drn_line [SLICES];
  logic [7:0] drn_lanes [SLICES];
  logic drn_last [SLICES];
  logic drn_ready [SLICES];
  logic wake_valid [SLICES];
  logic [5:0] wake_warp [SLICES];
  logic [1:0] wake_group [SLICES];

  // register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  rlq_top dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .link_rtn_valid  (link_rtn_valid),
    .link_rtn_data   (link_rtn_data),
    .link_rtn_tag    (link_rtn_tag),
    .link_rtn_ready  (link_rtn_ready),
    .link_rtn_credit (link_rtn_credit),
    .link_req_valid  (link_req_valid),
    .link_req_data   (link_req_data),
    .link_req_ready  (link_req_ready),
    .sm0_iss_valid   (iss_valid[0]),
    .sm0_iss_warp    (iss_warp[0]),
    .sm0_iss_dest    (iss_dest[0]),
    .sm0_iss_mask    (iss_mask[0]),
    .sm0_iss_addr    (iss_addr[0]),
    .sm0_iss_ready   (iss_ready[0]),
    .sm0_drn_valid   (drn_valid[0]),
    .sm0_drn_data    (drn_data[0]),
    .sm0_drn_warp    (drn_warp[0]),
    .sm0_drn_dest    (drn_dest[0]),
    .sm0_drn_line    (drn_line[0]),
    .sm0_drn_lanes   (drn_lanes[0]),
    .sm0_drn_last    (drn_last[0]),
    .sm0_drn_ready   (drn_ready[0]),
    .sm0_wake_valid  (wake_valid[0]),
    .sm0_wake_warp   (wake_warp[0]),
    .sm0_wake_group  (wake_group[0]),
    .sm1_iss_valid   (iss_valid[1]),
    .sm1_iss_warp    (iss_warp[1]),
    .sm1_iss_dest    (iss_dest[1]),
    .sm1_iss_mask    (iss_mask[1]),
    .sm1_iss_addr    (iss_addr[1]),
    .sm1_iss_ready   (iss_ready[1]),
    .sm1_drn_valid   (drn_valid[1]),
    .sm1_drn_data    (drn_data[1]),
    .sm1_drn_warp    (drn_warp[1]),
    .sm1_drn_dest    (drn_dest[1]),
    .sm1_drn_line    (drn_line[1]),
    .sm1_drn_lanes   (drn_lanes[1]),
    .sm1_drn_last    (drn_last[1]),
    .sm1_drn_ready   (drn_ready[1]),
    .sm1_wake_valid  (wake_valid[1]),
    .sm1_wake_warp   (wake_warp[1]),
    .sm1_wake_group  (wake_group[1]),
    .sm2_iss_valid   (iss_valid[2]),
    .sm2_iss_warp    (iss_warp[2]),
    .sm2_iss_dest    (iss_dest[2]),
    .sm2_iss_mask    (iss_mask[2]),
    .sm2_iss_addr    (iss_addr[2]),
    .sm2_iss_ready   (iss_ready[2]),
    .sm2_drn_valid   (drn_valid[2]),
    .sm2_drn_data    (drn_data[2]),
    .sm2_drn_warp    (drn_warp[2]),
    .sm2_drn_dest    (drn_dest[2]),
    .sm2_drn_line    (drn_line[2]),
    .sm2_drn_lanes   (drn_lanes[2]),
    .sm2_drn_last    (drn_last[2]),
    .sm2_drn_ready   (drn_ready[2]),
    .sm2_wake_valid  (wake_valid[2]),
    .sm2_wake_warp   (wake_warp[2]),
    .sm2_wake_group  (wake_group[2]),
    .sm3_iss_valid   (iss_valid[3]),
    .sm3_iss_warp    (iss_warp[3]),
    .sm3_iss_dest    (iss_dest[3]),
    .sm3_iss_mask    (iss_mask[3]),
    .sm3_iss_addr    (iss_addr[3]),
    .sm3_iss_ready   (iss_ready[3]),
    .sm3_drn_valid   (drn_valid[3]),
    .sm3_drn_data    (drn_data[3]),
    .sm3_drn_warp    (drn_warp[3]),
    .sm3_drn_dest    (drn_dest[3]),
    .sm3_drn_line    (drn_line[3]),
    .sm3_drn_lanes   (drn_lanes[3]),
    .sm3_drn_last    (drn_last[3]),
    .sm3_drn_ready   (drn_ready[3]),
    .sm3_wake_valid  (wake_valid[3]),
    .sm3_wake_warp   (wake_warp[3]),
    .sm3_wake_group  (wake_group[3]),
    .sm4_iss_valid   (iss_valid[4]),
    .sm4_iss_warp    (iss_warp[4]),
    .sm4_iss_dest    (iss_dest[4]),
    .sm4_iss_mask    (iss_mask[4]),
    .sm4_iss_addr    (iss_addr[4]),
    .sm4_iss_ready   (iss_ready[4]),
    .sm4_drn_valid   (drn_valid[4]),
    .sm4_drn_data    (drn_data[4]),
    .sm4_drn_warp    (drn_warp[4]),
    .sm4_drn_dest    (drn_dest[4]),
    .sm4_drn_line    (drn_line[4]),
    .sm4_drn_lanes   (drn_lanes[4]),
    .sm4_drn_last    (drn_last[4]),
    .sm4_drn_ready   (drn_ready[4]),
    .sm4_wake_valid  (wake_valid[4]),
    .sm4_wake_warp   (wake_warp[4]),
    .sm4_wake_group  (wake_group[4]),
    .sm5_iss_valid   (iss_valid[5]),
    .sm5_iss_warp    (iss_warp[5]),
    .sm5_iss_dest    (iss_dest[5]),
    .sm5_iss_mask    (iss_mask[5]),
    .sm5_iss_addr    (iss_addr[5]),
    .sm5_iss_ready   (iss_ready[5]),
    .sm5_drn_valid   (drn_valid[5]),
    .sm5_drn_data    (drn_data[5]),
    .sm5_drn_warp    (drn_warp[5]),
    .sm5_drn_dest    (drn_dest[5]),
    .sm5_drn_line    (drn_line[5]),
    .sm5_drn_lanes   (drn_lanes[5]),
    .sm5_drn_last    (drn_last[5]),
    .sm5_drn_ready   (drn_ready[5]),
    .sm5_wake_valid  (wake_valid[5]),
    .sm5_wake_warp   (wake_warp[5]),
    .sm5_wake_group  (wake_group[5]),
    .sm6_iss_valid   (iss_valid[6]),
    .sm6_iss_warp    (iss_warp[6]),
    .sm6_iss_dest    (iss_dest[6]),
    .sm6_iss_mask    (iss_mask[6]),
    .sm6_iss_addr    (iss_addr[6]),
    .sm6_iss_ready   (iss_ready[6]),
    .sm6_drn_valid   (drn_valid[6]),
    .sm6_drn_data    (drn_data[6]),
    .sm6_drn_warp    (drn_warp[6]),
    .sm6_drn_dest    (drn_dest[6]),
    .sm6_drn_line    (drn_line[6]),
    .sm6_drn_lanes   (drn_lanes[6]),
    .sm6_drn_last    (drn_last[6]),
    .sm6_drn_ready   (drn_ready[6]),
    .sm6_wake_valid  (wake_valid[6]),
    .sm6_wake_warp   (wake_warp[6]),
    .sm6_wake_group  (wake_group[6]),
    .sm7_iss_valid   (iss_valid[7]),
    .sm7_iss_warp    (iss_warp[7]),
    .sm7_iss_dest    (iss_dest[7]),
    .sm7_iss_mask    (iss_mask[7]),
    .sm7_iss_addr    (iss_addr[7]),
    .sm7_iss_ready   (iss_ready[7]),
    .sm7_drn_valid   (drn_valid[7]),
    .sm7_drn_data    (drn_data[7]),
    .sm7_drn_warp    (drn_warp[7]),
    .sm7_drn_dest    (drn_dest[7]),
    .sm7_drn_line    (drn_line[7]),
    .sm7_drn_lanes   (drn_lanes[7]),
    .sm7_drn_last    (drn_last[7]),
    .sm7_drn_ready   (drn_ready[7]),
    .sm7_wake_valid  (wake_valid[7]),
    .sm7_wake_warp   (wake_warp[7]),
    .sm7_wake_group  (wake_group[7]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata)
  );

  // bench state
  string test_name = "random";
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  rlq_scoreboard board = new();
  rlq_link link = new();

  // traffic settings
  return_mode_t return_mode = RETURN_HOLD;
  int return_delay = 2;
  int return_spread = 8;
  int return_pct = 100;
  int collide_pct = 0;
  int two_slices [2] = '{0, 1};
  int single_gap = 4;
  int req_ready_pct = 100;
  int credit_delay_min = 1;
  int credit_delay_max = 1;
  bit issue_enable [SLICES];
  mask_mode_t mask_mode [SLICES];
  bit warp_in_turn [SLICES];
  int warp_limit [SLICES];
  int max_open [SLICES];
  int issue_gap [SLICES];
  int drain_ready_pct [SLICES];
  bit hold_new_loads [SLICES];
  bit virus_fields = 1'b0;
  bit target_pair = 1'b0;
  bit stall_armed [SLICES];
  bit stall_plan [SLICES][$];

  // SM state
  rlq_load sm_current [SLICES];
  rlq_load sm_queue [SLICES][$];
  rlq_load sm_issued [SLICES][$];
  int sm_wait [SLICES];
  int sm_count [SLICES];
  int sm_next_warp [SLICES];

  // link state
  rlq_return lane_return [2];
  bit [127:0] lane_data [2];
  rlq_return inject_queue [$];
  rlq_return burst_run [$];
  int burst_next = 0;
  rlq_load virus_loads [SLICES][$];
  int virus_sent [SLICES][2];
  int virus_stalls = 0;
  bit virus_issue = 1'b0;
  int virus_zero_count [SLICES];
  longint last_single_cycle = 0;
  bit req_pending = 1'b0;
  bit [95:0] req_saved;

  // reset tracking
  int rst_low_samples = 0;
  int rst_high_samples = 0;
  int credits_since_reset = 0;
  int first_credit_sample = 0;
  bit ready_seen [SLICES];
  int core_resets = 0;
  int first_cycle_issues = 0;
  int discarded_returns = 0;

  // BIST tracking
  bit bist_watch [SLICES];
  longint bist_request_cycle = 0;
  longint bist_ack_cycle = 0;
  longint last_done_cycle [SLICES];
  longint drain_release_time [SLICES];
  longint ready_rise_cycle [SLICES];
  bit ready_last [SLICES];
  int read_phase_center = 0;
  int read_phase_tolerance = 0;

  // measurement
  longint measure_from = -1;
  longint measure_to = -1;
  int measured_returns = 0;
  int measured_requests = 0;
  int measured_short = 0;
  int returns_total = 0;
  int requests_total = 0;
  int request_gap_limit = 0;
  int last_request_of [SLICES];
  int issues_total = 0;
  int window_issues [SLICES];
  int window_line_issues [SLICES];
  int window_idle [SLICES];
  int window_wakes [SLICES];

  // register side state
  bit [31:0] scratch_value = '0;
  int reg_rst_low_samples = 0;
  int reg_core_low_samples = 0;
  bit reg_ack_seen = 1'b0;
  bit [31:0] reg_rdata_seen;
  bit reg_req_seen = 1'b0;
  longint reg_core_fall_time = -1;
  longint reg_req_time = -1;
  longint reg_req_cycle = 0;
  longint reg_ack_cycle = 0;

  // clocks
  initial begin
    real period_ns;
    int clk_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = clk_ps / 2;
    low_ps = clk_ps - high_ps;
    forever begin
      #(low_ps) clk = 1'b1;
      #(high_ps) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE_PS);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_HALF_PS);
    end
  end

  // random helpers
  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit [127:0] random_half();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [7:0] random_lanes();
    case ($urandom_range(9, 0))
      0, 1, 2: return 8'h00;
      3, 4, 5: return 8'hFF;
      default: return $urandom_range(255, 1);
    endcase
  endfunction

  // Predict the parity of the next block allocation of a slice. Tagging alternates the
  // parity, so every issued load that has not yet shown its first request flips it once.
  function automatic bit next_block_parity(int s);
    bit parity = board.parity[s];
    foreach (board.request_queue[s][i]) begin
      if (board.request_queue[s][i].requests_seen == 0) parity = !parity;
    end
    return parity;
  endfunction

  // one active line whose bank pair, line[0] xor block[0], is the target pair
  function automatic bit [31:0] pair_mask(int s, bit line_high);
    bit [1:0] line = {line_high, target_pair ^ next_block_parity(s)};
    return 32'hFF << (8 * line);
  endfunction

  // make the next load of one SM
  function automatic rlq_load make_load(int s);
    bit [5:0] warp;
    bit [7:0] dest = 8'($urandom_range(255, 0));
    bit [31:0] mask;
    bit [65:0] addr = {2'($urandom_range(3, 0)), $urandom, $urandom};
    int count = sm_count[s]++;
    rlq_load load;
    // Give each warp two loads in a row, so that both of its groups are used.
    if (warp_in_turn[s]) begin
      warp = 6'(sm_next_warp[s] / 2);
      sm_next_warp[s] = (sm_next_warp[s] >= 2 * warp_limit[s] + 1) ? 0 : sm_next_warp[s] + 1;
    end else begin
      warp = $urandom_range(warp_limit[s], 0);
    end
    case (mask_mode[s])
      MASK_FULL: begin
        for (int j = 0; j < 4; j++) mask[8*j +: 8] = chance(50) ? 8'hFF : $urandom_range(255, 1);
      end
      MASK_RANDOM: begin
        if (chance(6)) mask = '0;
        else for (int j = 0; j < 4; j++) mask[8*j +: 8] = random_lanes();
      end
      MASK_ONE: mask = 32'h000000FF;
      MASK_EVEN: mask = 32'h00FF00FF;
      MASK_ALTERNATE: mask = next_block_parity(s) ^ target_pair ? 32'hFF00FF00 : 32'h00FF00FF;
      MASK_PAIR: mask = pair_mask(s, $urandom_range(1, 0));
      default: mask = 32'hFFFFFFFF;
    endcase
    // Keep every line active with lanes that alternate from line to line and
    // from load to load, so the mask toggles in the descriptors, the drain's
    // groups and the request and drain lanes.
    if (virus_fields) begin
      int index = virus_loads[s].size();
      warp = (index[0] ? 6'h2A : 6'h15) ^ {2'b00, index[4:1]};
      dest = index[0] ? 8'hAA : 8'h55;
      mask = index[0] ? 32'hAA55AA55 : 32'h55AA55AA;
      addr = index[0] ? {33{2'b10}} : {33{2'b01}};
    end
    load = new(s, warp, dest, mask, addr);
    load.hold = hold_new_loads[s];
    if (virus_fields) virus_loads[s].push_back(load);
    return load;
  endfunction

  // Make a virus load without lanes on warps 0 to 3 and 60 to 63, which only
  // such loads use. Consecutive ones are complementary, and each goes to the
  // warp of its half with the fewest such loads waiting for a wake, so that
  // it rarely waits for a group.
  function automatic rlq_load make_zero_load(int s);
    int count = virus_zero_count[s]++;
    bit [5:0] base = count[0] ? 6'h3F : 6'h00;
    bit [5:0] warp = base ^ {4'h0, count[2:1]};
    bit [5:0] other;
    rlq_load load;
    for (int k = 1; k < 4; k++) begin
      other = base ^ {4'h0, 2'(count[2:1] + k)};
      if (board.zero_pending[s][other].size() < board.zero_pending[s][warp].size()) warp = other;
    end
    load = new(s, warp, count[0] ? 8'hAA : 8'h55, '0, count[0] ? {33{2'b10}} : {33{2'b01}});
    return load;
  endfunction

  // In the virus a four-line load goes once every request of the slice's earlier
  // loads has reached the link, and a load without lanes in every other cycle.
  // A four-line load holds the head of the issue buffer until its last request
  // enters the request register, so it is sent when that register and the
  // merge's buffer for the slice are empty, which lets it leave soonest.
  function automatic rlq_load make_virus_load(int s);
    if (board.requests_owed(s) == 0) return make_load(s);
    return make_zero_load(s);
  endfunction

  // queue a directed load behind any that wait
  function automatic rlq_load push_load(int s, bit [5:0] warp, bit [31:0] mask, bit hold);
    rlq_load load = new(s, warp, 8'($urandom_range(255, 0)), mask, {2'($urandom_range(3, 0)), $urandom, $urandom});
    load.hold = hold;
    sm_queue[s].push_back(load);
    return load;
  endfunction

  function automatic void inject(int s, bit [17:0] tag, int reason);
    rlq_return r = new(null, s, {s[2:0], tag}, 0, 0, 0, reason);
    inject_queue.push_back(r);
  endfunction

  function automatic int open_count(int s);
    return board.open_loads[s];
  endfunction

  function automatic int fewest_open();
    int fewest = open_count(0);
    for (int s = 1; s < SLICES; s++) begin
      if (open_count(s) < fewest) fewest = open_count(s);
    end
    return fewest;
  endfunction

  function automatic bit sm_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (sm_current[s] != null || sm_queue[s].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit traffic_idle();
    if (!board.idle() || link.owed_total != 0 || inject_queue.size() != 0 || burst_run.size() != 0) return 0;
    if (lane_return[0] != null || lane_return[1] != null) return 0;
    for (int s = 0; s < SLICES; s++) begin
      if (sm_current[s] != null || sm_queue[s].size() != 0) return 0;
    end
    return 1;
  endfunction

  // drive the SM issue and drain ports for the next edge
  function automatic void drive_sm(int s);
    // offer a virus load exactly when the slice will take it
    if (virus_issue) begin
      if (sm_current[s] == null && iss_ready[s] === 1'b1) sm_current[s] = make_virus_load(s);
    end else if (sm_current[s] == null) begin
      if (sm_wait[s] > 0) begin
        sm_wait[s]--;
      end else if (sm_queue[s].size() > 0) begin
        sm_current[s] = sm_queue[s].pop_front();
      end else if (issue_enable[s] && open_count(s) < max_open[s]) begin
        sm_current[s] = make_load(s);
      end
    end
    iss_valid[s] = sm_current[s] != null;
    if (sm_current[s] != null) begin
      iss_warp[s] = sm_current[s].warp;
      iss_dest[s] = sm_current[s].dest;
      iss_mask[s] = sm_current[s].mask;
      iss_addr[s] = sm_current[s].addr;
    end
    // hold back-pressure to a plan that starts on the second beat of a four-line load
    if (stall_armed[s] && board.drain_load[s] != null && board.drain_load[s].lines.size() == 4 && board.drain_beat[s] == 1) begin
      stall_armed[s] = 1'b0;
      drn_ready[s] = stall_plan[s].pop_front();
    end else if (!stall_armed[s] && stall_plan[s].size() > 0) begin
      drn_ready[s] = stall_plan[s].pop_front();
    end else begin
      drn_ready[s] = chance(drain_ready_pct[s]);
    end
    // release a held drain on its planned edge
    if (drain_release_time[s] >= 0) drn_ready[s] = longint'($time) + low_ps >= drain_release_time[s];
  endfunction

  // Send a slice's even lines and odd lines as two streams over its virus loads.
  // Both take the loads in pairs (2m, 2m + 1), the odd-line stream in swapped order,
  // so that consecutive returns mostly come from the two loads of a pair, whose
  // fields are complementary. The line and half orders complement the tag as well.
  function automatic rlq_return virus_take(int s, bit parity);
    int position = virus_sent[s][parity];
    int index = (position / 4) ^ parity;
    int step = position % 4;
    rlq_return r;
    if (index >= virus_loads[s].size()) return null;
    r = link.take_half(virus_loads[s][index], VIRUS_LINE[parity][step], VIRUS_HALF[parity][step], cycle);
    if (r != null) virus_sent[s][parity]++;
    return r;
  endfunction

  function automatic int random_slice_with_return(int skip);
    int candidates [$];
    for (int s = 0; s < SLICES; s++) begin
      if (s != skip && link.eligible_count(s, cycle, 1) > 0) candidates.push_back(s);
    end
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  // pick the returns for both lanes
  function automatic void pick_returns(int available);
    int s;
    int other;
    if (available <= 0) return;

    // send injected returns first
    for (int i = 0; i < 2 && available > 0; i++) begin
      if (lane_return[i] == null && inject_queue.size() > 0) begin
        lane_return[i] = inject_queue.pop_front();
        lane_data[i] = random_half();
        available--;
      end
    end

    // finish a run of one load before anything else
    for (int i = 0; i < 2 && available > 0 && return_mode != RETURN_BURST; i++) begin
      if (lane_return[i] == null && burst_run.size() > 0) begin
        lane_return[i] = burst_run.pop_front();
        lane_data[i] = random_half();
        available--;
      end
    end

    case (return_mode)
      RETURN_RANDOM: begin
        for (int i = 0; i < 2 && available > 0; i++) begin
          if (lane_return[i] != null || !chance(return_pct)) continue;
          s = -1;
          if (i == 1 && lane_return[0] != null && lane_return[0].load != null && chance(collide_pct)
              && link.eligible_count(lane_return[0].slice, cycle, 1) > 0) begin
            s = lane_return[0].slice;
          end
          if (s < 0) s = random_slice_with_return(-1);
          if (s < 0) break;
          lane_return[i] = link.take(s, cycle, 1'b0);
          lane_data[i] = random_half();
          available--;
        end
      end
      RETURN_PAIRS: begin
        other = -1;
        for (int i = 0; i < 2; i++) begin
          if (lane_return[i] != null) other = lane_return[i].slice;
        end
        for (int i = 0; i < 2 && available > 0; i++) begin
          if (lane_return[i] != null) continue;
          s = random_slice_with_return(other);
          if (s < 0) break;
          lane_return[i] = link.take(s, cycle, 1'b0);
          lane_data[i] = random_half();
          other = s;
          available--;
        end
      end
      // Lane i serves slice (t + 3i) mod 8 in cycle t. Both lanes carry the same
      // data, complemented every cycle, so the line parity that matches the data
      // alternates too. The odd distance between the two slices gives each slice
      // an even line and an odd line in every eight cycles. Equal data on both
      // lanes keeps the top's return lanes toggling whichever order the
      // crossbar picks the two returns in.
      RETURN_VIRUS: begin
        for (int i = 0; i < 2 && available > 0; i++) begin
          if (lane_return[i] != null) continue;
          lane_return[i] = virus_take((cycle + 1 + 3 * i) % SLICES, (cycle + 1) % 2 == 1);
          if (lane_return[i] == null) virus_stalls++;
          else available--;
        end
      end
      RETURN_BURST: begin
        for (int i = 0; i < 2 && available > 0; i++) begin
          if (lane_return[i] != null) continue;
          for (int k = 0; k < SLICES && burst_run.size() == 0; k++) begin
            link.take_load(burst_next, cycle, burst_run);
            burst_next = (burst_next + 1) % SLICES;
          end
          if (burst_run.size() == 0) break;
          lane_return[i] = burst_run.pop_front();
          lane_data[i] = random_half();
          available--;
        end
      end
      RETURN_SINGLE: begin
        if (lane_return[0] == null && lane_return[1] == null && cycle - last_single_cycle > single_gap) begin
          s = random_slice_with_return(-1);
          if (s >= 0) begin
            int lane = $urandom_range(1, 0);
            lane_return[lane] = link.take(s, cycle, 1'b0);
            lane_data[lane] = random_half();
            last_single_cycle = cycle;
          end
        end
      end
      RETURN_TWO: begin
        for (int i = 0; i < 2 && available > 0; i++) begin
          if (lane_return[i] != null) continue;
          if (link.eligible_count(two_slices[i], cycle, 1) == 0) continue;
          lane_return[i] = link.take(two_slices[i], cycle, 1'b0);
          lane_data[i] = random_half();
          available--;
        end
      end
      default: ;
    endcase
  endfunction

  // drive the link ports for the next edge
  function automatic void drive_link();
    int available;
    if (!rst_n) begin
      lane_return[0] = null;
      lane_return[1] = null;
    end else begin
      link.release_credits(cycle + 1);
      available = link.credits - (lane_return[0] != null) - (lane_return[1] != null);
      pick_returns(available);
    end
    // carry even lines with the pattern and odd lines with its complement
    if (return_mode == RETURN_VIRUS) begin
      lane_data[0] = (cycle + 1) % 2 == 1 ? ~VIRUS_PATTERN : VIRUS_PATTERN;
      lane_data[1] = lane_data[0];
    end
    for (int i = 0; i < 2; i++) begin
      link_rtn_valid[i] = lane_return[i] != null;
      link_rtn_tag[21*i +: 21] = lane_return[i] != null ? lane_return[i].tag : '0;
      link_rtn_data[128*i +: 128] = lane_data[i];
    end
    link_req_ready = chance(req_ready_pct);
  endfunction

  function automatic void drive();
    for (int s = 0; s < SLICES; s++) drive_sm(s);
    drive_link();
  endfunction

  // rst_n asserted, so the SMs discard their loads and the link what it owes
  function automatic void core_reset_event();
    discarded_returns += link.owed_total + (lane_return[0] != null) + (lane_return[1] != null);
    board.reset();
    link.clear();
    inject_queue.delete();
    burst_run.delete();
    lane_return[0] = null;
    lane_return[1] = null;
    req_pending = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      for (int i = sm_issued[s].size() - 1; i >= 0; i--) begin
        if (!sm_issued[s][i].finished) sm_queue[s].push_front(sm_issued[s][i].copy());
      end
      sm_issued[s].delete();
      sm_wait[s] = 0;
      bist_watch[s] = 1'b0;
      ready_seen[s] = 1'b0;
    end
    core_resets++;
  endfunction

  // check the outputs that stay low while the logic behind them is in reset
  function automatic void check_quiet_outputs();
    string names = "";
    if (link_rtn_ready) names = {names, " link_rtn_ready"};
    if (link_rtn_credit != 0) names = {names, " link_rtn_credit"};
    if (link_req_valid) names = {names, " link_req_valid"};
    for (int s = 0; s < SLICES; s++) begin
      if (iss_ready[s]) names = {names, $sformatf(" sm%0d_iss_ready", s)};
      if (drn_valid[s]) names = {names, $sformatf(" sm%0d_drn_valid", s)};
      if (wake_valid[s]) names = {names, $sformatf(" sm%0d_wake_valid", s)};
    end
    if (names != "") rlq_report::fail($sformatf("high in reset (%0d edges after rst_n %s):%s",
                                               rst_n ? rst_high_samples : rst_low_samples, rst_n ? "rose" : "fell", names));
  endfunction

  function automatic void track_reset();
    if (!rst_n) begin
      if (rst_low_samples == 0) core_reset_event();
      rst_low_samples++;
      rst_high_samples = 0;
    end else begin
      if (rst_high_samples == 0) begin
        credits_since_reset = 0;
        first_credit_sample = 0;
      end
      rst_high_samples++;
      rst_low_samples = 0;
    end
    // With test_mode high the synchronizers are bypassed, so the logic leaves reset two edges sooner.
    if ((!rst_n && rst_low_samples >= 5) || (rst_n && rst_high_samples <= (test_mode ? 1 : 3))) check_quiet_outputs();
  endfunction

  // Collect credits. The link may send against one from the cycle after its credit bit
  // to the fourth cycle after it, and the bench draws that delay for each credit.
  function automatic void collect_credits();
    int count = link_rtn_credit[0] + link_rtn_credit[1];
    for (int i = 0; i < count; i++) link.credit_returned(cycle + $urandom_range(credit_delay_max, credit_delay_min));
    credits_since_reset += count;
    if (link.held_credits() > CREDITS) rlq_report::fail($sformatf("link holds %0d credits, more than the %0d of the ingress", link.held_credits(), CREDITS));

    // check the reset credits, two per cycle from the first
    if (count != 0 && first_credit_sample == 0) first_credit_sample = rst_high_samples;
    if (first_credit_sample == 0 && rst_high_samples == 16) rlq_report::fail("no credit returned 16 cycles after reset");
    if (first_credit_sample != 0 && rst_high_samples == first_credit_sample + CREDITS / 2 - 1 && credits_since_reset < CREDITS) begin
      rlq_report::fail($sformatf("only %0d credits returned in the %0d cycles from the first", credits_since_reset, CREDITS / 2));
    end
  endfunction

  function automatic void accept_returns();
    for (int i = 0; i < 2; i++) begin
      if (link_rtn_valid[i] && link_rtn_ready) begin
        link.credits--;
        if (link.credits < 0) rlq_report::fail("bench sent a return without a credit");
        board.return_accepted(lane_return[i], lane_data[i], cycle);
        lane_return[i] = null;
        returns_total++;
        if (cycle >= measure_from && cycle < measure_to) measured_returns++;
      end
    end
    if (cycle >= measure_from && cycle < measure_to && link_rtn_valid != 2'b11) measured_short++;
  endfunction

  // A slice that keeps requests waiting gets at least one of every eight link requests.
  // The bench counts a slice as waiting while its oldest load that owes requests can be
  // tagged, which includes the cycles before tagging presents the first of them, so
  // traffic windows allow two rounds and only a stall that fills every request buffer
  // checks one.
  function automatic void check_request_gaps(int slice);
    last_request_of[slice] = requests_total;
    if (request_gap_limit == 0) return;
    for (int s = 0; s < SLICES; s++) begin
      if (!board.can_request(s)) begin
        last_request_of[s] = requests_total;
      end else if (requests_total - last_request_of[s] > request_gap_limit) begin
        rlq_report::fail($sformatf("slice %0d owes %0d requests and got none of the last %0d link requests",
                                   s, board.requests_owed(s), requests_total - last_request_of[s]));
        last_request_of[s] = requests_total;
      end
    end
  endfunction

  function automatic void accept_request();
    rlq_load load;
    int line;
    if (req_pending && (!link_req_valid || link_req_data != req_saved)) begin
      rlq_report::fail("link request changed before it was taken");
    end
    req_pending = 1'b0;
    if (!link_req_valid) return;
    if (link_req_ready) begin
      load = board.request(link_req_data, cycle, line);
      if (load != null) link.add_request(load, line, cycle + return_delay, return_spread);
      requests_total++;
      if (cycle >= measure_from && cycle < measure_to) measured_requests++;
      check_request_gaps(link_req_data[95:93]);
    end else begin
      req_pending = 1'b1;
      req_saved = link_req_data;
    end
  endfunction

  function automatic void accept_issues();
    for (int s = 0; s < SLICES; s++) begin
      if (iss_ready[s] && !ready_seen[s] && core_resets > 1) begin
        if (iss_valid[s] && sm_current[s] != null) first_cycle_issues++;
        else if (issue_enable[s]) rlq_report::fail($sformatf("bench presented no load on sm%0d in the first cycle after reset", s));
      end
      if (iss_ready[s]) ready_seen[s] = 1'b1;
      if (iss_ready[s] && !ready_last[s]) ready_rise_cycle[s] = cycle;
      ready_last[s] = iss_ready[s];
      // The test starts after the BIST_START request and the slice's last beat or wake, and
      // no later than a few cycles after the acknowledge or that beat.
      if (bist_watch[s] && iss_ready[s]) begin
        longint earliest = (bist_request_cycle > last_done_cycle[s] ? bist_request_cycle : last_done_cycle[s]) + BIST_CYCLES;
        longint latest = (bist_ack_cycle > last_done_cycle[s] ? bist_ack_cycle : last_done_cycle[s]) + BIST_CYCLES + BIST_SLACK;
        bist_watch[s] = 1'b0;
        rlq_report::note($sformatf("slice %0d takes loads again %0d cycles after the BIST_START request, %0d after its acknowledge and %0d after the last beat or wake",
                                   s, cycle - bist_request_cycle, cycle - bist_ack_cycle, cycle - last_done_cycle[s]));
        if (cycle < earliest || cycle > latest) begin
          rlq_report::fail($sformatf("slice %0d took loads again at cycle %0d, outside %0d to %0d for a BIST of %0d cycles",
                                     s, cycle, earliest, latest, BIST_CYCLES));
        end
      end
      // count the issue port's use over the window
      if (cycle >= measure_from && cycle < measure_to && iss_ready[s]) begin
        if (!iss_valid[s] || sm_current[s] == null) window_idle[s]++;
        else if (sm_current[s].lines.size() == 0) window_issues[s]++;
        else begin
          window_issues[s]++;
          window_line_issues[s]++;
        end
      end
      if (iss_valid[s] && iss_ready[s] && sm_current[s] != null) begin
        board.issue(sm_current[s], cycle);
        while (sm_issued[s].size() > 0 && sm_issued[s][0].finished) void'(sm_issued[s].pop_front());
        sm_issued[s].push_back(sm_current[s]);
        sm_current[s] = null;
        sm_wait[s] = $urandom_range(issue_gap[s], 0);
        issues_total++;
      end
    end
    if (rst_high_samples == 12) begin
      for (int s = 0; s < SLICES; s++) begin
        if (!ready_seen[s]) rlq_report::fail($sformatf("sm%0d_iss_ready still low 12 cycles after reset", s));
      end
    end
  endfunction

  function automatic void check_drains();
    for (int s = 0; s < SLICES; s++) begin
      board.drain_sample(s, cycle, drn_valid[s], drn_ready[s], drn_data[s], drn_warp[s], drn_dest[s], drn_line[s],
                         drn_lanes[s], drn_last[s], wake_valid[s], wake_warp[s], wake_group[s]);
      if ((drn_valid[s] && drn_ready[s]) || wake_valid[s]) last_done_cycle[s] = cycle;
      if (cycle >= measure_from && cycle < measure_to && wake_valid[s]) window_wakes[s]++;
    end
  endfunction

  // sample what the coming clock edge sees
  function automatic void sample();
    cycle++;
    rlq_report::cycle = cycle;
    track_reset();
    if (rst_n && rst_high_samples > 8 && !link_rtn_ready) rlq_report::fail("link_rtn_ready low out of reset");
    if (rst_n) begin
      collect_credits();
      accept_returns();
      accept_request();
      accept_issues();
      check_drains();
    end
    if (cycle % 2000 == 0) begin
      rlq_report::note($sformatf("%0d issued, %0d finished, %0d requests, %0d returns, %0d owed",
                                 issues_total, board.loads_finished, requests_total, returns_total, link.owed_total));
    end
    if (cycle >= watchdog_cycles) begin
      rlq_report::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $finish;
    end
  endfunction

  // drive after the falling edge and sample just before the rising one
  always begin
    @(negedge clk);
    drive();
    #(low_ps - SAMPLE_LEAD_PS);
    sample();
  end

  // check the register port on every reg_clk cycle
  always @(negedge reg_clk) begin
    if (!reg_rst_n) reg_rst_low_samples++;
    else reg_rst_low_samples = 0;
    if (!rst_n) reg_core_low_samples++;
    else reg_core_low_samples = 0;
    if (reg_ack && !reg_ack_seen) begin
      if (reg_rst_low_samples >= 4 || reg_core_low_samples >= 4) rlq_report::fail("reg_ack rose during reset");
      if (!reg_req_seen && reg_rst_n) rlq_report::fail("reg_ack rose without a request");
    end
    if (reg_ack && reg_rst_low_samples >= 5) rlq_report::fail("reg_ack high during reg_rst_n");
    if (reg_ack && reg_ack_seen && reg_rdata != reg_rdata_seen) rlq_report::fail("reg_rdata changed while reg_ack was high");
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
    reg_req_seen = reg_req;
  end

  always @(negedge rst_n) reg_core_fall_time = $time;

  // run one four-phase register transfer, which reg_rst_n may cut short
  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done, output longint ack_time);
    int waited = 0;
    done = 1'b0;
    rdata = '0;
    ack_time = -1;
    @(negedge reg_clk);
    if (!reg_rst_n) return;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    reg_req_time = $time;
    reg_req_cycle = cycle;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) break;
      waited++;
      if (waited > 600) begin
        rlq_report::fail($sformatf("no reg_ack for address %04h after %0d reg_clk cycles", addr, waited));
        reg_req = 1'b0;
        return;
      end
    end
    ack_time = $time;
    reg_ack_cycle = cycle;
    rdata = reg_rdata;
    done = 1'b1;
    reg_req = 1'b0;
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (!reg_rst_n || !reg_ack) break;
      waited++;
      if (waited > 600) begin
        rlq_report::fail($sformatf("reg_ack stayed high for address %04h", addr));
        break;
      end
    end
  endtask

  function automatic bit [31:0] error_word(int s);
    return {8'h00, board.expected_errors[s][2][7:0], board.expected_errors[s][1][7:0], board.expected_errors[s][0][7:0]};
  endfunction

  // apply a completed write to the expected register values
  function automatic void register_written(bit [15:0] addr, bit [31:0] value);
    int s;
    if (addr[15:2] == ADDR_SCRATCH[15:2]) scratch_value = value;
    if (addr[15:2] >= ADDR_ERROR[15:2] && addr[15:2] < ADDR_ERROR[15:2] + SLICES) begin
      s = addr[15:2] - ADDR_ERROR[15:2];
      for (int k = 0; k < 3; k++) begin
        if (value[8*k +: 8] != 0) board.expected_errors[s][k] = 0;
      end
    end
  endfunction

  task automatic reg_read(input bit [15:0] addr, output bit [31:0] value);
    bit done;
    longint ack_time;
    reg_access(1'b0, addr, '0, value, done, ack_time);
    if (!done) rlq_report::fail($sformatf("read of %04h cut short", addr));
  endtask

  task automatic register_write(input bit [15:0] addr, input bit [31:0] value);
    bit [31:0] unused;
    bit done;
    longint ack_time;
    reg_access(1'b1, addr, value, unused, done, ack_time);
    if (!done) rlq_report::fail($sformatf("write of %04h cut short", addr));
    else register_written(addr, value);
  endtask

  task automatic reg_check(input bit [15:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != expected) rlq_report::fail($sformatf("%s at %04h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic check_error_registers();
    for (int s = 0; s < SLICES; s++) reg_check(ADDR_ERROR + 4 * s, error_word(s), $sformatf("ERROR_%0d", s));
  endtask

  // poll BIST_STATUS until no slice is busy
  task automatic wait_bist(output bit [31:0] status);
    int polls = 0;
    do begin
      reg_read(ADDR_BIST_STATUS, status);
      polls++;
      if (polls > 600) begin
        rlq_report::fail($sformatf("BIST still busy, status %08h", status));
        return;
      end
    end while (status[7:0] != 0);
    rlq_report::note($sformatf("BIST ended, status %08h after %0d polls", status, polls));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (!traffic_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        rlq_report::fail($sformatf("traffic did not complete within %0d cycles: %0d loads open, %0d returns owed",
                                   limit, board.open_loads.sum(), link.owed_total));
        return;
      end
    end
  endtask

  task automatic wait_finished(rlq_load load, int limit);
    int waited = 0;
    while (!load.finished) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        rlq_report::fail($sformatf("%s did not complete within %0d cycles", load.name(), limit));
        return;
      end
    end
  endtask

  // wait until the link has accepted every return of a load
  task automatic wait_returned(rlq_load load, int limit);
    int waited = 0;
    while (load.returns_accepted != load.returns_expected()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        rlq_report::fail($sformatf("%s returns not sent within %0d cycles", load.name(), limit));
        return;
      end
    end
  endtask

  function automatic int period_ps();
    return high_ps + low_ps;
  endfunction

  // Assert a reset at a random phase for a number of its own clock periods. rst_n keeps
  // clear of the sampling point, so that the bench and the DUT count the same edges.
  task automatic pulse_core_reset(int cycles);
    @(posedge clk);
    #($urandom_range(period_ps() - 2 * SAMPLE_LEAD_PS, 1));
    rst_n = 1'b0;
    #(cycles * period_ps());
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles);
    #($urandom_range(2 * REG_HALF_PS - 1, 1));
    reg_rst_n = 1'b0;
    #(cycles * 2 * REG_HALF_PS);
    reg_rst_n = 1'b1;
  endtask

  // set up traffic on every slice
  function automatic void all_slices(bit enable, mask_mode_t mask, int open, int drain_pct);
    for (int s = 0; s < SLICES; s++) begin
      issue_enable[s] = enable;
      mask_mode[s] = mask;
      max_open[s] = open;
      drain_ready_pct[s] = drain_pct;
    end
  endfunction

  function automatic void in_turn(bit enable);
    for (int s = 0; s < SLICES; s++) warp_in_turn[s] = enable;
  endfunction

  function automatic void release_holds();
    for (int s = 0; s < SLICES; s++) begin
      hold_new_loads[s] = 1'b0;
      foreach (sm_issued[s][i]) sm_issued[s][i].hold = 1'b0;
      foreach (sm_queue[s][i]) sm_queue[s][i].hold = 1'b0;
      if (sm_current[s] != null) sm_current[s].hold = 1'b0;
    end
  endfunction

  // hold returns until the link owes the given number, then return them as the mode says
  task automatic build_backlog(int owed, return_mode_t mode, int limit);
    int waited = 0;
    return_mode = RETURN_HOLD;
    while (link.owed_total < owed) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        rlq_report::fail($sformatf("link owes only %0d returns after %0d cycles", link.owed_total, limit));
        break;
      end
    end
    return_mode = mode;
  endtask

  // count accepted returns per cycle over a window
  task automatic measure_window(int skip, int length, output real rate);
    wait_cycles(skip);
    measured_returns = 0;
    measured_requests = 0;
    measured_short = 0;
    for (int s = 0; s < SLICES; s++) begin
      last_request_of[s] = requests_total;
      window_issues[s] = 0;
      window_line_issues[s] = 0;
      window_idle[s] = 0;
      window_wakes[s] = 0;
    end
    measure_from = cycle + 1;
    measure_to = measure_from + length;
    wait_cycles(length + 2);
    rate = real'(measured_returns) / real'(length);
    rlq_report::note($sformatf("window of %0d cycles: %0d returns, %0d requests, %0d cycles with a lane idle, %0d owed at the end",
                               length, measured_returns, measured_requests, measured_short, link.owed_total));
    measure_from = -1;
    measure_to = -1;
  endtask

  function automatic void slowest_credit_use(bit enable);
    credit_delay_min = enable ? CREDIT_DELAY_MAX : 1;
    credit_delay_max = enable ? CREDIT_DELAY_MAX : 1;
  endfunction

  task automatic check_two_per_cycle(real rate, int length, string what);
    if (measured_returns < 2 * length - 2) begin
      rlq_report::fail($sformatf("%s: %0.3f returns per cycle, below the two per cycle that the top sustains", what, rate));
    end
  endtask

  // drain everything, then check credits, completion and the drop counters
  task automatic finish_test();
    rlq_report::note("draining");
    for (int s = 0; s < SLICES; s++) begin
      issue_enable[s] = 1'b0;
      drain_ready_pct[s] = 100;
    end
    release_holds();
    return_mode = RETURN_RANDOM;
    return_pct = 100;
    collide_pct = 0;
    req_ready_pct = 100;
    wait_idle(20000);
    wait_cycles(20);
    board.final_check();
    if (link.held_credits() != CREDITS) rlq_report::fail($sformatf("link holds %0d credits when idle, expected %0d", link.held_credits(), CREDITS));
    check_error_registers();
    rlq_report::note($sformatf("%0d loads issued, %0d finished, %0d requests, %0d returns, %0d beats, %0d core resets, %0d issues in the first cycle after one",
                               issues_total, board.loads_finished, requests_total, returns_total, board.beats_taken, core_resets, first_cycle_issues));
    rlq_report::note($sformatf("%0d of %0d groups carried a load with active lanes", board.groups_used(), SLICES * WARPS * GROUPS));
    if (rlq_report::failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", rlq_report::failures);
    $finish;
  endtask

  // measure two returns per cycle over random pairs of slices
  task automatic test_sustained();
    real rate;
    rlq_report::note("sustained: full loads on every slice, returns in random pairs of different slices");
    all_slices(1'b1, MASK_FULL, 24, 100);
    in_turn(1'b1);
    return_delay = 0;
    return_spread = 0;
    build_backlog(400, RETURN_PAIRS, 3000);
    rlq_report::note("sustained: backlog built, measuring");
    request_gap_limit = 2 * SLICES;
    measure_window(50, 800, rate);
    request_gap_limit = 0;
    $display("FIGURE returns_per_cycle %0.3f", rate);
    check_two_per_cycle(rate, 800, "sustained");

    rlq_report::note("sustained: the link sends against each credit in the fourth cycle after its bit");
    slowest_credit_use(1'b1);
    measure_window(50, 800, rate);
    slowest_credit_use(1'b0);
    $display("FIGURE returns_per_cycle_slow_link %0.3f", rate);
    check_two_per_cycle(rate, 800, "sustained with the slowest credit use");
    finish_test();
  endtask

  // measure the wake latency of single loads
  task automatic test_latency();
    rlq_load load;
    bit [31:0] mask;
    rlq_report::note("latency: one load at a time, one return at a time");
    return_mode = RETURN_SINGLE;
    single_gap = 4;
    for (int i = 0; i < 16; i++) begin
      if (i < 8) mask = 32'hFFFFFFFF;
      else if (i % 6 == 5) mask = 32'h0;
      else begin
        do begin
          for (int j = 0; j < 4; j++) mask[8*j +: 8] = random_lanes();
        end while (mask == 0);
      end
      load = push_load(i % SLICES, $urandom_range(63, 0), mask, 1'b0);
      wait_finished(load, 600);
      if (load.lines.size() != 0 && load.last_beat_cycle - load.wake_cycle != load.lines.size() - 1) begin
        rlq_report::fail($sformatf("%s drained its %0d beats over %0d cycles with sm_drn_ready high",
                                   load.name(), load.lines.size(), load.last_beat_cycle - load.wake_cycle + 1));
      end
      wait_cycles(8);
    end
    $display("FIGURE wake_latency_cycles %0d", board.latency_max);
    rlq_report::note($sformatf("latency: %0d loads measured, %0d to %0d cycles", board.latency_count, board.latency_min, board.latency_max));
    if (board.latency_count == 0) rlq_report::fail("no wake latency measured");
    else if (board.latency_min != WAKE_LATENCY || board.latency_max != WAKE_LATENCY) begin
      rlq_report::fail($sformatf("wake latency of %0d to %0d cycles, the specification gives %0d", board.latency_min, board.latency_max, WAKE_LATENCY));
    end

    group_freed_at_once(0);
    group_freed_at_once(4);
    drain_stall_second_beat();
    last_return_during_drain();
    finish_test();
  endtask

  // A load that waits for a group of its warp takes it in the cycle after the last beat that
  // frees it. Tagging cannot act before the cycle after a load is taken, so the wait from that
  // beat to the first request is at most the issue-to-request time of a load with nothing ahead.
  task automatic group_freed_at_once(int s);
    rlq_load alone;
    rlq_load first;
    rlq_load second;
    rlq_load waiting;
    longint alone_gap;
    longint waiting_gap;
    rlq_report::note($sformatf("directed: slice %0d load waiting for a group of its warp", s));
    return_mode = RETURN_RANDOM;
    return_pct = 100;
    drain_ready_pct[s] = 100;
    alone = push_load(s, 6'd7, 32'h000000FF, 1'b0);
    wait_finished(alone, 300);
    alone_gap = alone.first_request_cycle - alone.accept_cycle;

    drain_ready_pct[s] = 0;
    first = push_load(s, 6'd7, 32'h000000FF, 1'b0);
    second = push_load(s, 6'd7, 32'h0000FF00, 1'b1);
    waiting = push_load(s, 6'd7, 32'h00FF0000, 1'b0);
    wait_returned(first, 300);
    while (sm_queue[s].size() != 0 || sm_current[s] != null) @(posedge clk);
    wait_cycles(10);
    if (waiting.requests_seen != 0) rlq_report::fail($sformatf("%s took a group while both groups of its warp were in use", waiting.name()));
    drain_ready_pct[s] = 100;
    wait_returned(waiting, 300);
    waiting_gap = waiting.first_request_cycle - first.last_beat_cycle;
    rlq_report::note($sformatf("directed: slice %0d first request %0d cycles after the freeing beat, %0d after issue with nothing ahead", s, waiting_gap, alone_gap));
    if (waiting_gap > alone_gap) begin
      rlq_report::fail($sformatf("%s made its first request %0d cycles after the beat that freed its group, a load with nothing ahead %0d cycles after issue",
                                 waiting.name(), waiting_gap, alone_gap));
    end
    second.hold = 1'b0;
    wait_finished(second, 300);
    wait_finished(waiting, 300);
  endtask

  // take every return that the link owes for one load out of its queue
  function automatic void take_owed(rlq_load load, ref rlq_return taken [$]);
    for (int i = link.owed[load.slice].size() - 1; i >= 0; i--) begin
      if (link.owed[load.slice][i].load == load) begin
        taken.push_front(link.owed[load.slice][i]);
        link.owed[load.slice].delete(i);
        link.owed_total--;
      end
    end
  endfunction

  task automatic wait_injected();
    while (inject_queue.size() != 0 || lane_return[0] != null || lane_return[1] != null) @(posedge clk);
  endtask

  // Hold sm_drn_ready low from the second beat of a four-line group, give one cycle of ready,
  // then hold it again, with a second completed group waiting on slices 0 and 4.
  task automatic drain_stall_second_beat();
    int first_low [5] = '{1, 2, 3, 6, 1};
    int second_low [5] = '{0, 1, 3, 2, 4};
    int slices [2] = '{0, 4};
    rlq_load loads [$];
    return_mode = RETURN_RANDOM;
    return_pct = 100;
    for (int round = 0; round < 5; round++) begin
      rlq_report::note($sformatf("directed: drain back-pressure from the second beat, %0d cycles low, one cycle ready, %0d low",
                                 first_low[round], second_low[round]));
      loads.delete();
      foreach (slices[k]) begin
        drain_ready_pct[slices[k]] = 0;
        loads.push_back(push_load(slices[k], 6'(10 + round), 32'hFFFFFFFF, 1'b0));
        loads.push_back(push_load(slices[k], 6'(30 + round), round % 2 ? 32'hFF00FF00 : 32'h0F0FF0F0, 1'b0));
      end
      foreach (loads[i]) wait_returned(loads[i], 600);
      wait_cycles(4);
      foreach (slices[k]) begin
        int s = slices[k];
        stall_plan[s].delete();
        repeat (first_low[round]) stall_plan[s].push_back(1'b0);
        stall_plan[s].push_back(1'b1);
        repeat (second_low[round]) stall_plan[s].push_back(1'b0);
        stall_armed[s] = 1'b1;
        drain_ready_pct[s] = 100;
      end
      foreach (loads[i]) wait_finished(loads[i], 600);
      foreach (slices[k]) begin
        if (stall_armed[slices[k]] || stall_plan[slices[k]].size() != 0) rlq_report::fail($sformatf("slice %0d drained no four-line group", slices[k]));
        stall_armed[slices[k]] = 1'b0;
      end
    end
  endtask

  // Send the last return of a one-line load B some cycles after the last return of a load A.
  // B takes the block after A's, so its line 0 or 2 shares the bank pair of A's lines 1 and 3
  // (line[0] xor block[0]). For some delays B's return reaches its bank while the
  // drain reads A's lines there, and B's first read then finds it in the write buffer.
  task automatic last_return_during_drain();
    int slices [2] = '{0, 4};
    rlq_load first [2];
    rlq_load second [2];
    rlq_return last_first [2];
    rlq_return last_second [2];
    return_mode = RETURN_HOLD;
    for (int delay = 1; delay <= 8; delay++) begin
      for (int variant = 0; variant < 2; variant++) begin
        rlq_report::note($sformatf("directed: last return %0d cycles after the drained group's, %s group ahead", delay, variant ? "two-line" : "four-line"));
        foreach (slices[k]) begin
          int s = slices[k];
          bit [31:0] second_mask = delay % 2 ? 32'h000000FF : 32'h00FF0000;
          drain_ready_pct[s] = 100;
          first[k] = push_load(s, 6'(40 + variant), variant ? 32'hFF00FF00 : 32'hFFFFFFFF, 1'b0);
          second[k] = push_load(s, 6'(50 + variant), second_mask, 1'b0);
        end
        foreach (slices[k]) begin
          while (second[k].requests_seen != second[k].lines.size()) @(posedge clk);
        end
        wait_cycles(2);
        foreach (slices[k]) begin
          rlq_return own [$];
          int last;
          take_owed(first[k], own);
          last_first[k] = own.pop_back();
          foreach (own[i]) inject_queue.push_back(own[i]);
          own.delete();
          take_owed(second[k], own);
          last = own[0].half == (variant ^ delay % 2) ? 0 : 1;
          last_second[k] = own[last];
          own.delete(last);
          foreach (own[i]) inject_queue.push_back(own[i]);
        end
        wait_injected();
        wait_cycles(8);
        foreach (slices[k]) inject_queue.push_back(last_first[k]);
        wait_injected();
        wait_cycles(delay - 1);
        foreach (slices[k]) inject_queue.push_back(last_second[k]);
        foreach (slices[k]) wait_finished(second[k], 200);
        wait_cycles(2);
      end
    end
  endtask

  // run the power virus
  task automatic test_virus();
    localparam int HELD = 56;
    real rate;
    real loads_rate;
    real lines_rate;
    real lowest_loads = 1.0;
    real lowest_lines = 1.0;
    int waited = 0;
    int planned = 0;
    int allocated = 0;
    bit [5:0] warp;
    return_delay = 0;
    return_spread = 0;

    // Hold odd blocks 1 to 111 with one-line loads that are not returned until the end,
    // so that odd virus loads take blocks from 113 up and even ones from 0 up. The held
    // loads own group 0 of warps 32 to 47, so that odd virus loads take group 1, and
    // both groups of warps 4 to 15 and 48 to 55. The loads in between, which are
    // returned, use warps that no held load uses, since a held load never gives a group back.
    rlq_report::note($sformatf("virus: holding %0d odd blocks and group 0 of warps 32 to 47 on every slice", HELD));
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < HELD; k++) begin
        if (k % 24 < 16) warp = 6'h10 + 6'(k % 24);
        else if (k % 24 < 20) warp = 6'(k % 24 - 16);
        else warp = 6'h3C + 6'(k % 24 - 20);
        void'(push_load(s, warp, 32'h000000FF, 1'b0));
        if (k < 16) warp = 6'h20 + 6'(k);
        else if (k < 40) warp = 6'h04 + 6'((k - 16) % 12);
        else warp = 6'h30 + 6'((k - 40) % 8);
        void'(push_load(s, warp, 32'h000000FF, 1'b1));
      end
    end
    all_slices(1'b0, MASK_ALL, 0, 100);
    return_mode = RETURN_RANDOM;
    return_pct = 100;
    while (link.owed_total != 2 * HELD * SLICES || !sm_idle() || lane_return[0] != null || lane_return[1] != null
           || board.open_loads.sum() != HELD * SLICES) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        rlq_report::fail($sformatf("virus: held loads not in place after %0d cycles", waited));
        break;
      end
    end

    rlq_report::note("virus: both lanes every cycle over slices t and t + 3, data complemented every cycle, complementary loads");
    rlq_report::note("virus: a four-line load once a slice owes no request, a load without lanes in every other cycle that it accepts");
    virus_fields = 1'b1;
    virus_issue = 1'b1;
    build_backlog(2 * HELD * SLICES + 400, RETURN_VIRUS, 3000);
    rlq_report::note("virus: backlog built");
    request_gap_limit = 2 * SLICES;
    virus_stalls = 0;
    measure_window(50, 1000, rate);
    request_gap_limit = 0;
    check_two_per_cycle(rate, 1000, "virus");
    if (measured_requests < 1000 - 2) rlq_report::fail($sformatf("virus: request port idle in %0d of 1000 cycles", 1000 - measured_requests));
    rlq_report::note($sformatf("virus: %0.3f returns and %0.3f requests per cycle, %0d lane picks found no owed return",
                               rate, real'(measured_requests) / 1000.0, virus_stalls));

    // issue rate of each slice
    for (int s = 0; s < SLICES; s++) begin
      loads_rate = real'(window_issues[s]) / 1000.0;
      lines_rate = real'(window_line_issues[s]) / 1000.0;
      rlq_report::note($sformatf("virus: slice %0d took %0.3f loads per cycle, %0.3f with lines, and gave %0.3f wakes per cycle",
                                 s, loads_rate, lines_rate, real'(window_wakes[s]) / 1000.0));
      if (window_idle[s] != 0) rlq_report::fail($sformatf("virus: sm%0d_iss_ready high with no load offered in %0d cycles", s, window_idle[s]));
      if (loads_rate < lowest_loads) lowest_loads = loads_rate;
      if (lines_rate < lowest_lines) lowest_lines = lines_rate;
    end
    $display("FIGURE virus_loads_per_cycle %0.3f", lowest_loads);
    $display("FIGURE virus_line_loads_per_cycle %0.3f", lowest_lines);

    // count the loads that took the planned group and block
    virus_issue = 1'b0;
    virus_fields = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      foreach (virus_loads[s][k]) begin
        if (!virus_loads[s][k].has_group) continue;
        allocated++;
        if (virus_loads[s][k].group == 2'(k % 2) && virus_loads[s][k].block[6] == k[0]) planned++;
      end
    end
    rlq_report::note($sformatf("virus: %0d of %0d tagged loads took group 0 and a low block when even, group 1 and a high block when odd",
                               planned, allocated));
    finish_test();
  endtask

  // Hold link_req_ready low until the request buffer of every slice and the request
  // register behind it are full, then let the port run and check the round-robin.
  task automatic request_port_stall();
    int start;
    int waited = 0;
    string owed = "";
    // start from idle, so that no load waits for a group of its warp
    all_slices(1'b0, MASK_RANDOM, 12, 100);
    req_ready_pct = 100;
    wait_idle(6000);

    rlq_report::note("random: link_req_ready low for 40 cycles with four-line loads on every slice");
    all_slices(1'b1, MASK_ALL, 8, 100);
    in_turn(1'b1);
    warp_limit[6] = WARPS - 1;
    req_ready_pct = 0;
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) owed = {owed, $sformatf(" %0d", board.requests_owed(s))};
    rlq_report::note($sformatf("random: requests owed per slice after the stall:%s", owed));

    // The merge's registers behind the round-robin picks hold requests that were picked
    // before every slice was waiting, so the check starts once eight have left.
    rlq_report::note("random: link_req_ready high, each slice must get one of every eight requests after the first eight");
    start = requests_total;
    req_ready_pct = 100;
    while (requests_total - start < 7 * SLICES && waited < 400) begin
      if (requests_total - start == SLICES && request_gap_limit == 0) begin
        request_gap_limit = SLICES - 1;
        for (int s = 0; s < SLICES; s++) last_request_of[s] = requests_total;
      end
      @(posedge clk);
      waited++;
    end
    if (requests_total - start < 7 * SLICES) rlq_report::fail($sformatf("only %0d link requests in %0d cycles after the stall", requests_total - start, waited));
    request_gap_limit = 0;
  endtask

  // run random traffic with back-pressure and collisions
  task automatic test_random();
    rlq_report::note("random: partial and zero masks, back-pressure, collisions, out-of-order returns, credit use one to four cycles after the bit");
    credit_delay_max = CREDIT_DELAY_MAX;
    all_slices(1'b1, MASK_RANDOM, 12, 70);
    for (int s = 0; s < SLICES; s++) begin
      drain_ready_pct[s] = $urandom_range(100, 30);
      issue_gap[s] = 4;
    end
    warp_limit[6] = 1;
    req_ready_pct = 75;
    return_mode = RETURN_RANDOM;
    return_pct = 85;
    collide_pct = 30;
    return_delay = 2;
    return_spread = 40;
    wait_cycles(1500);

    rlq_report::note("random: heavy back-pressure");
    for (int s = 0; s < SLICES; s++) drain_ready_pct[s] = 15;
    req_ready_pct = 40;
    wait_cycles(500);
    request_port_stall();

    rlq_report::note("random: every block of every slice in use");
    for (int s = 0; s < SLICES; s++) drain_ready_pct[s] = $urandom_range(100, 50);
    req_ready_pct = 90;
    warp_limit[6] = 63;
    for (int s = 0; s < SLICES; s++) begin
      issue_enable[s] = 1'b1;
      mask_mode[s] = MASK_ONE;
      warp_in_turn[s] = 1'b1;
      max_open[s] = BLOCKS + 16;
      issue_gap[s] = 0;
      hold_new_loads[s] = 1'b1;
    end
    begin
      int waited = 0;
      while (fewest_open() < BLOCKS + 2 && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(60);
    for (int s = 0; s < SLICES; s++) begin
      if (open_count(s) != BLOCKS + 2) rlq_report::fail($sformatf("slice %0d took %0d loads with every block in use, expected %0d", s, open_count(s), BLOCKS + 2));
      for (int b = 0; b < BLOCKS; b++) begin
        if (board.block_owner[s][b] == null) begin
          rlq_report::fail($sformatf("slice %0d block %0d unused while loads wait for a block", s, b));
          break;
        end
      end
      if (iss_ready[s]) rlq_report::fail($sformatf("sm%0d_iss_ready high with every block in use and two loads waiting", s));
    end

    // Complete every group with the drains stopped, so that each one passes through
    // the completion set and its round-robin pick rather than straight to the drain.
    rlq_report::note("random: every group completes while the drains are stopped");
    all_slices(1'b0, MASK_RANDOM, 12, 0);
    in_turn(1'b0);
    release_holds();
    begin
      int waited = 0;
      while ((link.owed_total != 0 || lane_return[0] != null || lane_return[1] != null) && waited < 3000) begin
        @(posedge clk);
        waited++;
      end
    end
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) drain_ready_pct[s] = 100;
    wait_idle(6000);

    // Hold a one-line load in group 0 of every warp, so that a load with mask 0 takes group 1.
    rlq_report::note("random: a load with mask 0 in group 1 of every warp of every slice");
    for (int w = 0; w < WARPS; w++) begin
      for (int s = 0; s < SLICES; s++) void'(push_load(s, w, 32'h000000FF << (8 * (w % 4)), 1'b1));
    end
    for (int w = 0; w < WARPS; w++) begin
      for (int s = 0; s < SLICES; s++) void'(push_load(s, w, 32'h0, 1'b0));
    end
    while (!sm_idle()) @(posedge clk);
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++) begin
      if (open_count(s) != WARPS) rlq_report::fail($sformatf("slice %0d has %0d loads open after every load with mask 0 woke, expected %0d", s, open_count(s), WARPS));
    end
    release_holds();
    all_slices(1'b1, MASK_RANDOM, 12, 80);
    wait_cycles(600);
    finish_test();
  endtask

  // stream one-line and bank-pair masks at one return per cycle per slice
  task automatic test_oneline();
    real rate;
    mask_mode_t masks [4] = '{MASK_ONE, MASK_EVEN, MASK_ALTERNATE, MASK_ALTERNATE};
    in_turn(1'b1);
    return_delay = 0;
    return_spread = 0;
    for (int phase = 0; phase < 4; phase++) begin
      two_slices[0] = 2 * phase;
      two_slices[1] = 2 * phase + 1;
      rlq_report::note($sformatf("oneline: %s on slices %0d and %0d", masks[phase].name(), two_slices[0], two_slices[1]));
      all_slices(1'b0, masks[phase], 96, 75);
      issue_enable[two_slices[0]] = 1'b1;
      issue_enable[two_slices[1]] = 1'b1;
      build_backlog(120, RETURN_TWO, 2000);
      measure_window(30, 300, rate);
      check_two_per_cycle(rate, 300, $sformatf("one return per cycle on slices %0d and %0d", two_slices[0], two_slices[1]));
      all_slices(1'b0, masks[phase], 96, 75);
      return_mode = RETURN_RANDOM;
      wait_idle(4000);
    end

    rlq_report::note("oneline: drain rate of completed groups");
    begin
      rlq_load held [$];
      longint first = -1;
      longint last = 0;
      int beats = 0;
      all_slices(1'b0, MASK_ONE, 96, 0);
      for (int i = 0; i < 16; i++) held.push_back(push_load(1, i, i % 4 == 3 ? 32'hFFFFFFFF : 32'h000000FF, 1'b0));
      foreach (held[i]) wait_returned(held[i], 2000);
      wait_cycles(20);
      drain_ready_pct[1] = 100;
      foreach (held[i]) wait_finished(held[i], 2000);
      foreach (held[i]) begin
        if (first < 0 || held[i].first_beat_cycle < first) first = held[i].first_beat_cycle;
        if (held[i].last_beat_cycle > last) last = held[i].last_beat_cycle;
        beats += held[i].lines.size();
      end
      if (last - first + 1 != beats) rlq_report::fail($sformatf("slice 1 drained %0d beats over %0d cycles with sm_drn_ready high", beats, last - first + 1));
    end

    for (int pair = 0; pair < 2; pair++) oneline_full_write_buffer(pair);
    finish_test();
  endtask

  // Aim back-to-back one-line loads of slices 0 and 4 at one bank pair, hold a backlog of
  // completed groups, then drain it while returns to the same pair arrive every cycle. The
  // drain reads the pair in every cycle, so the write buffers fill and the full rule acts.
  task automatic oneline_full_write_buffer(bit pair);
    real rate;
    int beats_before;
    rlq_report::note($sformatf("directed: write buffer full, one-line loads on bank pair %0d of slices 0 and 4", pair));
    target_pair = pair;
    two_slices[0] = 0;
    two_slices[1] = 4;
    all_slices(1'b0, MASK_PAIR, 40, 0);
    issue_enable[0] = 1'b1;
    issue_enable[4] = 1'b1;
    return_mode = RETURN_TWO;
    while (open_count(0) < 40 || open_count(4) < 40 || link.owed_total != 0) @(posedge clk);
    wait_cycles(10);

    rlq_report::note("directed: write buffer full, 40 groups complete on each slice, returns held for 56 more");
    return_mode = RETURN_HOLD;
    max_open[0] = 96;
    max_open[4] = 96;
    while (open_count(0) < 96 || open_count(4) < 96 || link.owed_total < 224) @(posedge clk);

    rlq_report::note("directed: write buffer full, drain and returns together");
    beats_before = board.beats_taken;
    return_mode = RETURN_TWO;
    drain_ready_pct[0] = 100;
    drain_ready_pct[4] = 100;
    measure_window(0, 100, rate);
    check_two_per_cycle(rate, 100, "one return per cycle on slices 0 and 4 while both drain");
    rlq_report::note($sformatf("directed: write buffer full, %0d beats in the window, %0d and %0d loads open", board.beats_taken - beats_before, open_count(0), open_count(4)));
    if (board.beats_taken == beats_before) rlq_report::fail("slices 0 and 4 drained no beat with sm_drn_ready high");
    wait_cycles(200);
    all_slices(1'b0, MASK_ONE, 96, 100);
    return_mode = RETURN_RANDOM;
    wait_idle(4000);
    target_pair = 1'b0;
  endtask

  // Put a one-line load in both groups of every warp of every slice, so that all 128
  // blocks are in use, and free warp 0's group 0 by its last beat, then by the wake of
  // a load with mask 0, while every other group waits for returns. A new load then
  // takes group 0 again and group 1 is freed the same two ways, so that every group
  // is in flight across a freeing of each kind.
  task automatic test_group_free();
    return_mode_t saved_mode = return_mode;
    int saved_delay = return_delay;
    int saved_spread = return_spread;
    rlq_load loads [SLICES][$];
    rlq_load again [SLICES];
    rlq_load zero [SLICES];
    int next [SLICES];
    int waited = 0;
    bit all_requested;
    rlq_report::note("group_free: one-line loads in both groups of every warp on every slice, returns held");
    return_mode = RETURN_HOLD;
    return_delay = 0;
    return_spread = 0;
    for (int w = 0; w < WARPS; w++) begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int s = 0; s < SLICES; s++) begin
          bit [31:0] mask = 32'($urandom_range(255, 1)) << (8 * ((w + g + s) % 4));
          drain_ready_pct[s] = 100;
          loads[s].push_back(push_load(s, 6'(w), mask, 1'b0));
        end
      end
    end

    // send half 0 of every second load once it is requested
    for (int s = 0; s < SLICES; s++) next[s] = 0;
    do begin
      @(posedge clk);
      waited++;
      all_requested = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        while (next[s] < loads[s].size() && loads[s][next[s]].requests_seen == 1) begin
          if (next[s] % 2 == 1) begin
            rlq_load load = loads[s][next[s]];
            rlq_return early = link.take_half(load, load.lines[0], 0, cycle);
            if (early == null) rlq_report::fail($sformatf("%s has no half 0 owed after its request", load.name()));
            else inject_queue.push_back(early);
          end
          next[s]++;
        end
        all_requested &= next[s] == loads[s].size();
      end
    end while (!all_requested && waited < 3000);
    wait_injected();
    wait_cycles(10);

    // every group and block taken
    for (int s = 0; s < SLICES; s++) begin
      if (next[s] != loads[s].size()) rlq_report::fail($sformatf("slice %0d made requests for %0d of %0d loads", s, next[s], loads[s].size()));
      for (int w = 0; w < WARPS; w++) begin
        for (int g = 0; g < GROUPS; g++) begin
          if (board.group_owner[s][w][g] == null) rlq_report::fail($sformatf("slice %0d warp %0d group %0d not in flight", s, w, g));
        end
      end
      for (int b = 0; b < BLOCKS; b++) begin
        if (board.block_owner[s][b] == null) rlq_report::fail($sformatf("slice %0d block %0d unused with every group in flight", s, b));
      end
    end

    // free each group of warp 0 by its last beat, then by the wake of a load with mask 0
    for (int g = 0; g < GROUPS; g++) begin
      rlq_report::note($sformatf("group_free: warp 0 group %0d returned and drained on every slice, the other groups waiting for returns", g));
      for (int s = 0; s < SLICES; s++) begin
        rlq_return own [$];
        take_owed(loads[s][g], own);
        foreach (own[i]) inject_queue.push_back(own[i]);
      end
      for (int s = 0; s < SLICES; s++) wait_finished(loads[s][g], 100);

      rlq_report::note($sformatf("group_free: warp 0 group %0d taken and freed by a load with mask 0 on every slice", g));
      for (int s = 0; s < SLICES; s++) zero[s] = push_load(s, 6'd0, 32'h0, 1'b0);
      for (int s = 0; s < SLICES; s++) wait_finished(zero[s], 100);
      if (g != 0) continue;

      // take group 0 and its block again
      for (int s = 0; s < SLICES; s++) again[s] = push_load(s, 6'd0, 32'h000000FF << (8 * (s % 4)), 1'b0);
      for (int s = 0; s < SLICES; s++) begin
        waited = 0;
        while (again[s].requests_seen != 1 && waited < 100) begin
          @(posedge clk);
          waited++;
        end
        if (again[s].requests_seen != 1 || again[s].group != loads[s][0].group || again[s].block != loads[s][0].block) begin
          rlq_report::fail($sformatf("%s made %0d requests with group %0d block %0d, expected the freed group %0d block %0d",
                                     again[s].name(), again[s].requests_seen, again[s].group, again[s].block,
                                     loads[s][0].group, loads[s][0].block));
        end
      end
    end

    rlq_report::note("group_free: remaining returns, every load must complete");
    return_mode = RETURN_RANDOM;
    return_pct = 100;
    collide_pct = 0;
    waited = 0;
    while (board.open_loads.sum() != 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    for (int s = 0; s < SLICES; s++) begin
      rlq_load stuck [$] = loads[s].find(load) with (!load.finished);
      if (!again[s].finished) stuck.push_back(again[s]);
      if (stuck.size() != 0) begin
        rlq_report::fail($sformatf("%s in group %0d not complete %0d cycles after the remaining returns were released (open on slice %0d: %0d)",
                                   stuck[0].name(), stuck[0].group, waited, s, stuck.size()));
      end
    end
    if (board.open_loads.sum() == 0) rlq_report::note($sformatf("group_free: loads complete %0d cycles after the remaining returns were released", waited));
    return_mode = saved_mode;
    return_delay = saved_delay;
    return_spread = saved_spread;
  endtask

  // return whole loads as runs for one slice
  task automatic test_burst();
    real rate;
    rlq_report::note("burst: eight returns for one slice, then eight for the next");
    all_slices(1'b1, MASK_ALL, 24, 100);
    in_turn(1'b1);
    return_delay = 0;
    return_spread = 0;
    build_backlog(400, RETURN_BURST, 3000);
    measure_window(50, 800, rate);
    $display("FIGURE burst_returns_per_cycle %0.3f", rate);
    check_two_per_cycle(rate, 800, "burst");

    // Runs for one slice over the longest credit loop size the ingress buffer, so they
    // must still move two returns per cycle.
    rlq_report::note("burst: the link sends against each credit in the fourth cycle after its bit");
    slowest_credit_use(1'b1);
    measure_window(50, 800, rate);
    slowest_credit_use(1'b0);
    $display("FIGURE burst_returns_per_cycle_slow_link %0.3f", rate);
    check_two_per_cycle(rate, 800, "burst with the slowest credit use");
    finish_test();
  endtask

  function automatic void start_bist_watch(bit [7:0] slices);
    bist_request_cycle = reg_req_cycle;
    bist_ack_cycle = reg_ack_cycle;
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) bist_watch[s] = 1'b1;
    end
  endfunction

  task automatic check_bist_fail(int faulty_slice, bit [9:0] faulty_bits, bit [7:0] read_slices);
    for (int s = 0; s < SLICES; s++) begin
      if (read_slices[s]) begin
        reg_check(ADDR_BIST_FAIL + 4 * s, s == faulty_slice ? {22'h0, faulty_bits} : 32'h0, $sformatf("BIST_FAIL_%0d", s));
      end
      if (bist_watch[s]) rlq_report::fail($sformatf("sm%0d_iss_ready did not rise after BIST", s));
    end
  endtask

  // run BIST on all 80 macros with one planted fault
  task automatic test_bist();
    bit [31:0] status;
    rlq_report::note("bist: traffic before");
    all_slices(1'b1, MASK_RANDOM, 4, 90);
    max_open[3] = 3;
    return_mode = RETURN_RANDOM;
    wait_cycles(150);
    all_slices(1'b0, MASK_RANDOM, 4, 100);
    wait_idle(3000);

    rlq_report::note("bist: start on every slice");
    reg_check(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS before BIST");
    register_write(ADDR_BIST_START, 32'hFF);
    start_bist_watch(8'hFF);
    reg_check(ADDR_BIST_STATUS, 32'h000000FF, "BIST_STATUS while running");
    reg_check(ADDR_BIST_START, 32'h0, "BIST_START");
    wait_bist(status);
    if (status != 32'h0008FF00) rlq_report::fail($sformatf("BIST_STATUS %08h, expected slice 3 failing and every slice done", status));

    rlq_report::note("bist: traffic after");
    all_slices(1'b1, MASK_RANDOM, 4, 90);
    max_open[3] = 3;
    check_bist_fail(3, 10'h020, 8'hFF);

    // Bridge two bits at an odd word of one buffer macro and at an even word of one
    // descriptor macro in every slice, which only the checkerboard pass can find.
    rlq_report::note("bist: bridged bits in u_buffer_ram_4 and u_desc_ram_0 of every slice");
    all_slices(1'b0, MASK_RANDOM, 4, 100);
    wait_idle(3000);
    rlq_fault_pkg::add_bridge("u_buffer_ram_4", 77, 17);
    rlq_fault_pkg::add_bridge("u_desc_ram_0", 12, 17);
    register_write(ADDR_BIST_START, 32'hFF);
    start_bist_watch(8'hFF);
    wait_bist(status);
    rlq_fault_pkg::clear_bridges();
    if (status != 32'h00FFFF00) rlq_report::fail($sformatf("BIST_STATUS %08h, expected every slice failing and done", status));
    for (int s = 0; s < SLICES; s++) begin
      reg_check(ADDR_BIST_FAIL + 4 * s, s == 3 ? 32'h130 : 32'h110, $sformatf("BIST_FAIL_%0d with bridged bits", s));
    end

    // A restart clears done for that slice only and leaves the other results.
    rlq_report::note("bist: traffic after, then slice 0 again");
    all_slices(1'b1, MASK_RANDOM, 4, 90);
    issue_enable[0] = 1'b0;
    while (sm_current[0] != null || sm_queue[0].size() != 0) @(posedge clk);
    register_write(ADDR_BIST_START, 32'h01);
    start_bist_watch(8'h01);
    reg_check(ADDR_BIST_STATUS, 32'h00FEFE01, "BIST_STATUS with slice 0 running again");
    bist_watch[0] = 1'b0;
    finish_test();
  endtask

  // start BIST while loads are in flight
  task automatic test_bist_busy();
    bit [31:0] status;
    int waited = 0;
    rlq_report::note("bist_busy: loads in flight on every slice");
    all_slices(1'b1, MASK_RANDOM, 6, 100);
    warp_limit[6] = 0;
    max_open[6] = 4;
    return_mode = RETURN_RANDOM;
    for (int s = 0; s < SLICES; s++) hold_new_loads[s] = 1'b1;
    while (waited < 1000) begin
      int ready_slices = 0;
      for (int s = 0; s < SLICES; s++) ready_slices += open_count(s) >= 3;
      if (ready_slices == SLICES) break;
      @(posedge clk);
      waited++;
    end

    rlq_report::note("bist_busy: start BIST, then let the loads complete");
    register_write(ADDR_BIST_START, 32'hFF);
    start_bist_watch(8'hFF);
    release_holds();
    waited = 0;
    while (board.open_loads.sum() != 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (board.open_loads.sum() != 0) rlq_report::fail("loads in flight did not complete before BIST");
    rlq_report::note("bist_busy: loads complete, BIST running");
    inject(6, {6'd0, 2'd0, 10'd0}, DROP_NOT_IN_FLIGHT);
    wait_bist(status);
    if (status != 32'h0040FF00) rlq_report::fail($sformatf("BIST_STATUS %08h, expected slice 6 failing and every slice done", status));
    check_bist_fail(6, 10'h200, 8'h41);

    rlq_report::note("bist_busy: traffic resumes");
    wait_cycles(400);
    finish_test();
  endtask

  // check the registers that need no traffic
  task automatic check_register_map();
    bit [15:0] unmapped [7] = '{16'h0008, 16'h001C, 16'h0060, 16'h0100, 16'h1000, 16'h4004, 16'h8000};
    reg_check(ADDR_ID, ID_VALUE, "ID");
    reg_check(16'h0003, ID_VALUE, "ID with byte offset");
    reg_check(ADDR_SCRATCH, 32'h0, "SCRATCH after reset");
    register_write(ADDR_SCRATCH, 32'hA5C30F96);
    reg_check(ADDR_SCRATCH, 32'hA5C30F96, "SCRATCH");
    register_write(16'h0007, 32'h5A3CF069);
    reg_check(16'h0005, 32'h5A3CF069, "SCRATCH with byte offset");
    register_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, ID_VALUE, "ID after a write");
    register_write(ADDR_BIST_STATUS, 32'hFFFFFFFF);
    reg_check(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after a write");
    reg_check(ADDR_BIST_START, 32'h0, "BIST_START");
    reg_check(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL_0 after reset");

    rlq_report::note("regs: unmapped addresses");
    foreach (unmapped[i]) register_write(unmapped[i], 32'hFFFFFFFF);
    foreach (unmapped[i]) reg_check(unmapped[i], 32'h0, "unmapped address after a write");
    reg_check(ADDR_SCRATCH, scratch_value, "SCRATCH after writes to unmapped addresses");
  endtask

  // hold one complete load at the drain and one with returns outstanding on every slice
  task automatic hold_drop_targets(ref rlq_load complete_load [SLICES], ref rlq_load open_load [SLICES]);
    return_mode = RETURN_RANDOM;
    for (int s = 0; s < SLICES; s++) begin
      complete_load[s] = push_load(s, 6'd5, 32'hFFFFFFFF, 1'b0);
      open_load[s] = push_load(s, 6'd9, 32'h00FF00FF, 1'b1);
      drain_ready_pct[s] = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      wait_returned(complete_load[s], 3000);
      while (open_load[s].requests_seen != 2) @(posedge clk);
    end
    wait_cycles(30);
  endtask

  // check the register map and the drop counters
  task automatic test_regs();
    bit [31:0] status;
    rlq_load complete_load [SLICES];
    rlq_load open_load [SLICES];
    rlq_return last_returns [SLICES];

    rlq_report::note("regs: identification and scratch, while loads are set up on every slice");
    fork
      check_register_map();
      hold_drop_targets(complete_load, open_load);
    join

    rlq_report::note("regs: one drop of each kind on every slice, then saturation on slice 5");
    for (int s = 0; s < SLICES; s++) begin
      inject(s, {6'd63, 2'd3, 10'd0}, DROP_NOT_IN_FLIGHT);
      inject(s, {open_load[s].warp, open_load[s].group ^ 2'd1, open_load[s].block, 3'd0}, DROP_NOT_IN_FLIGHT);
      inject(s, {complete_load[s].warp, complete_load[s].group, complete_load[s].block, 2'd0, 1'b1}, DROP_BELOW_ZERO);
      inject(s, {open_load[s].warp, open_load[s].group, open_load[s].block ^ 7'h01, 2'd0, 1'b0}, DROP_OUTSIDE_BLOCK);
      inject(s, {open_load[s].warp, open_load[s].group, complete_load[s].block, 2'd2, 1'b1}, DROP_OUTSIDE_BLOCK);
    end
    wait_cycles(40);
    reg_check(ADDR_ERROR + 20, error_word(5), "ERROR_5");
    fork
      for (int s = 0; s < SLICES; s++) begin
        if (s != 5) reg_check(ADDR_ERROR + 4 * s, error_word(s), $sformatf("ERROR_%0d", s));
      end
      begin
        for (int i = 0; i < 260; i++) begin
          inject(5, {6'd62, 2'd0, 10'd5}, DROP_NOT_IN_FLIGHT);
          inject(5, {complete_load[5].warp, complete_load[5].group, complete_load[5].block, 3'd6}, DROP_BELOW_ZERO);
          inject(5, {open_load[5].warp, open_load[5].group, open_load[5].block ^ 7'h10, 3'd1}, DROP_OUTSIDE_BLOCK);
        end
      end
    join
    while (inject_queue.size() != 0) @(posedge clk);
    wait_cycles(30);

    rlq_report::note("regs: clear");
    reg_check(ADDR_ERROR + 20, 32'h00FFFFFF, "ERROR_5 saturated");
    register_write(ADDR_ERROR + 20, 32'h00000100);
    reg_check(ADDR_ERROR + 20, 32'h00FF00FF, "ERROR_5 after clearing the below-zero count");
    register_write(ADDR_ERROR + 20, 32'h0);
    register_write(16'h8054, 32'hFFFFFFFF);
    reg_check(ADDR_ERROR + 20, 32'h00FF00FF, "ERROR_5 after writing 0 to it and 1s to 8054");
    register_write(ADDR_ERROR + 20, 32'h00800001);
    reg_check(ADDR_ERROR + 20, 32'h0, "ERROR_5 after clearing the other counts");

    // Send the last return of a load on lane 0 and a copy of an earlier one on lane 1 in the
    // same cycle. Lane 0 goes first, so the copy finds the count at zero and changes no data.
    rlq_report::note("regs: two returns for one slice in one cycle");
    for (int s = 0; s < SLICES; s++) begin
      rlq_return own [$];
      for (int i = link.owed[s].size() - 1; i >= 0; i--) begin
        if (link.owed[s][i].load == open_load[s]) begin
          own.push_back(link.owed[s][i]);
          link.owed[s].delete(i);
          link.owed_total--;
        end
      end
      for (int i = 0; i < own.size() - 1; i++) inject_queue.push_back(own[i]);
      last_returns[s] = own[own.size() - 1];
    end
    while (inject_queue.size() != 0) @(posedge clk);
    wait_cycles(10);
    for (int s = 0; s < SLICES; s++) begin
      inject_queue.push_back(last_returns[s]);
      inject(s, {open_load[s].warp, open_load[s].group, open_load[s].block, open_load[s].lines[0][1:0], 1'b0}, DROP_BELOW_ZERO);
      while (inject_queue.size() != 0) @(posedge clk);
    end
    for (int s = 0; s < SLICES; s++) begin
      open_load[s].hold = 1'b0;
      drain_ready_pct[s] = 100;
    end

    regs_plausible_duplicate();
    regs_increment_meets_return();
    regs_early_returns_open_group();

    rlq_report::note("regs: access during BIST of slice 7");
    register_write(ADDR_BIST_START, 32'h80);
    reg_check(ADDR_BIST_STATUS, 32'h00000080, "BIST_STATUS while slice 7 runs");
    register_write(ADDR_SCRATCH, 32'h0BADF00D);
    reg_check(ADDR_SCRATCH, 32'h0BADF00D, "SCRATCH during BIST");
    reg_check(ADDR_ID, ID_VALUE, "ID during BIST");
    register_write(ADDR_BIST_START, 32'h80);
    reg_check(ADDR_BIST_START, 32'h0, "BIST_START during BIST");
    reg_check(ADDR_BIST_STATUS, 32'h00000080, "BIST_STATUS after a second start");
    finish_test();
  endtask

  // A return that names a group in flight, with a nonzero count and the group's own block,
  // passes every check. On slice 0 it repeats the half already written and on slice 4 it
  // names an inactive line. Either completes the one-line load early, and its real second
  // half is then dropped as below zero while the group waits at the drain.
  task automatic regs_plausible_duplicate();
    int slices [2] = '{0, 4};
    rlq_load load [2];
    rlq_return missing [2];
    rlq_report::note("directed: plausible duplicate return on slices 0 and 4, load completes early");
    wait_idle(3000);
    foreach (slices[k]) begin
      drain_ready_pct[slices[k]] = 0;
      load[k] = push_load(slices[k], 6'd20, 32'h000000FF, 1'b1);
    end
    foreach (slices[k]) begin
      while (load[k].requests_seen != 1) @(posedge clk);
    end
    wait_cycles(2);

    // send one real half and the stray copy
    foreach (slices[k]) begin
      rlq_return own [$];
      rlq_return stray;
      take_owed(load[k], own);
      missing[k] = own[1];
      load[k].unknown[0][missing[k].half] = 1'b1;
      inject_queue.push_back(own[0]);
      if (k == 0) stray = new(load[k], slices[k], own[0].tag, own[0].line, own[0].half, 0, DROP_NONE);
      else stray = new(load[k], slices[k], {own[0].tag[20:3], 2'd2, own[0].tag[0]}, 2, own[0].half, 0, DROP_NONE);
      stray.duplicate = 1'b1;
      inject_queue.push_back(stray);
    end
    wait_injected();
    wait_cycles(12);
    foreach (slices[k]) begin
      if (!load[k].woken) rlq_report::fail($sformatf("%s not woken after a real return and a plausible stray one", load[k].name()));
    end

    // the real second half finds the count at zero
    rlq_report::note("directed: plausible duplicate, the real return is dropped as below zero");
    foreach (slices[k]) begin
      missing[k].expected_drop = DROP_BELOW_ZERO;
      inject_queue.push_back(missing[k]);
    end
    wait_injected();
    wait_cycles(10);
    foreach (slices[k]) reg_check(ADDR_ERROR + 4 * slices[k], error_word(slices[k]), $sformatf("ERROR_%0d after the dropped real return", slices[k]));
    foreach (slices[k]) drain_ready_pct[slices[k]] = 100;
    foreach (slices[k]) wait_finished(load[k], 200);
  endtask

  // lowest free block of a parity, else of the other parity, as tagging takes it
  function automatic int lowest_free_block(int s, bit parity, int taken);
    for (int side = 0; side < 2; side++) begin
      for (int b = parity ^ side; b < BLOCKS; b += 2) begin
        if (board.block_owner[s][b] == null && b != taken) return b;
      end
    end
    return -1;
  endfunction

  // Send a plausible stray return for a four-line load while tagging still adds its last
  // line, so that a return meets an increment of its own group. A four-line load ahead
  // of it, held at the link request port, keeps that line waiting, and the stray goes
  // out from four cycles before to seven cycles after the port is released. A real
  // return of the group cannot meet the increment, since tagging adds the last line
  // soon after the first line leaves the slice's request buffer.
  task automatic regs_increment_meets_return();
    int s = 2;
    rlq_report::note("directed: plausible stray return on slice 2 while tagging adds to its group");
    wait_idle(3000);
    return_mode = RETURN_HOLD;
    for (int offset = -4; offset < 8; offset++) begin
      rlq_load ahead;
      rlq_load load;
      rlq_return stray;
      rlq_return held;
      rlq_return own [$];
      int waited = 0;
      bit parity = next_block_parity(s);
      int ahead_block = lowest_free_block(s, parity, -1);
      int block = lowest_free_block(s, !parity, ahead_block);

      // queue both loads behind a stopped request port
      req_ready_pct = 0;
      ahead = push_load(s, 6'd24, 32'hFFFFFFFF, 1'b1);
      load = push_load(s, 6'd25, 32'hFFFFFFFF, 1'b1);
      while (sm_queue[s].size() != 0 || sm_current[s] != null) @(posedge clk);
      wait_cycles(30);

      // send the stray and release the port, in either order
      stray = new(load, s, {3'(s), load.warp, 2'd0, 7'(block), 3'd0}, 0, 0, 0, DROP_NONE);
      stray.duplicate = 1'b1;
      if (offset < 0) inject_queue.push_back(stray);
      wait_cycles(offset < 0 ? -offset : 0);
      req_ready_pct = 100;
      wait_cycles(offset > 0 ? offset : 0);
      if (offset >= 0) inject_queue.push_back(stray);
      while (load.requests_seen != load.lines.size() && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (load.requests_seen != load.lines.size() || load.group != 0 || load.block != block) begin
        rlq_report::fail($sformatf("%s made %0d requests with group %0d block %0d, expected group 0 block %0d",
                                   load.name(), load.requests_seen, load.group, load.block, block));
      end

      // Return all but one real half, which then finds the count at zero. The stray
      // can come before the real half that it repeats, so that one is marked too.
      take_owed(ahead, own);
      foreach (own[i]) inject_queue.push_back(own[i]);
      own.delete();
      wait_finished(ahead, 200);
      drain_ready_pct[s] = 0;
      take_owed(load, own);
      foreach (own[i]) begin
        if (own[i].line == 0 && own[i].half == 0) own[i].duplicate = 1'b1;
      end
      held = own.pop_back();
      held.expected_drop = DROP_BELOW_ZERO;
      load.unknown[held.line][held.half] = 1'b1;
      foreach (own[i]) inject_queue.push_back(own[i]);
      wait_injected();
      waited = 0;
      while (!load.woken && waited < 40) begin
        @(posedge clk);
        waited++;
      end
      if (!load.woken) rlq_report::fail($sformatf("%s not woken after seven real returns and a plausible stray one", load.name()));
      inject_queue.push_back(held);
      wait_injected();
      wait_cycles(4);
      drain_ready_pct[s] = 100;
      wait_finished(load, 200);
    end
    req_ready_pct = 100;
    return_mode = RETURN_RANDOM;
  endtask

  // Send five or six halves of the first three lines of a four-line load in group 1 while
  // its last line still waits behind a stopped request port, so that its count falls to
  // one or zero with the open bit set. The group must complete only at the last of its
  // returns after the last line. A four-line load of the same warp ahead of it fills the
  // seven request registers of one slice's path to the link, so the port runs one slice
  // at a time. The early halves stand in for the real returns of those halves, which
  // the link then drops from what it owes.
  task automatic regs_early_returns_open_group();
    int slices [2] = '{0, 4};
    rlq_report::note("directed: early returns to an open group in group 1 on slices 0 and 4");
    foreach (slices[k]) begin
      for (int round = 0; round < 12; round++) begin
        int s = slices[k];
        bit [5:0] warp = 6'(4 + 10 * (round / 2));
        int early = round % 2 ? 5 : 6;
        rlq_load ahead;
        rlq_load load;
        rlq_return own [$];
        int waited = 0;
        bit parity;
        int ahead_block;
        int block;

        // queue both loads behind a stopped request port
        wait_idle(3000);
        return_mode = RETURN_HOLD;
        drain_ready_pct[s] = 100;
        parity = next_block_parity(s);
        ahead_block = lowest_free_block(s, parity, -1);
        block = lowest_free_block(s, !parity, ahead_block);
        req_ready_pct = 0;
        ahead = push_load(s, warp, 32'hFFFFFFFF, 1'b1);
        load = push_load(s, warp, 32'hFFFFFFFF, 1'b1);
        while (sm_queue[s].size() != 0 || sm_current[s] != null) @(posedge clk);
        wait_cycles(30);

        // send the early halves with the predicted group and block
        for (int i = 0; i < early; i++) begin
          rlq_return r = new(load, s, {3'(s), warp, 2'd1, 7'(block), 2'(i / 2), 1'(i % 2)}, i / 2, i % 2, 0, DROP_NONE);
          inject_queue.push_back(r);
        end
        wait_injected();
        wait_cycles(12);
        if (load.woken) rlq_report::fail($sformatf("%s woken after %0d early returns, before its last line was requested", load.name(), early));

        // release the port, then send the ahead load and the remaining halves
        req_ready_pct = 100;
        while (load.requests_seen != load.lines.size() && waited < 200) begin
          @(posedge clk);
          waited++;
        end
        if (load.requests_seen != load.lines.size() || load.group != 1 || load.block != block) begin
          rlq_report::fail($sformatf("%s made %0d requests with group %0d block %0d, expected group 1 block %0d",
                                     load.name(), load.requests_seen, load.group, load.block, block));
        end
        take_owed(ahead, own);
        foreach (own[i]) inject_queue.push_back(own[i]);
        own.delete();
        take_owed(load, own);
        foreach (own[i]) begin
          if (2 * own[i].line + own[i].half >= early) inject_queue.push_back(own[i]);
        end
        wait_finished(ahead, 200);
        wait_finished(load, 200);
      end
    end
    return_mode = RETURN_RANDOM;
  endtask

  // pulse the resets a number of reg_clk cycles into a register transfer
  task automatic transfer_with_reset(input bit write, input bit [31:0] value, input int offset,
                                     input bit core_reset, input bit reg_reset,
                                     output bit [31:0] rdata, output bit done, output longint ack_time);
    fork
      reg_access(write, ADDR_SCRATCH, value, rdata, done, ack_time);
      begin
        @(posedge reg_req);
        repeat (offset) @(posedge reg_clk);
        fork
          if (core_reset) pulse_core_reset(16);
          if (reg_reset) pulse_reg_reset(4);
        join
      end
    join
  endtask

  // read SCRATCH in the first reg_clk cycle after the resets that met a transfer
  task automatic check_scratch_after(input string what, input bit write, input bit [31:0] value, input bit [31:0] old_value,
                                     input bit [31:0] rdata, input bit done, input longint ack_time,
                                     input bit core_reset, input bit reg_reset);
    bit [31:0] now_value;
    longint req_time = reg_req_time;
    bit early = ack_time >= 0 && ack_time < reg_core_fall_time + 3 * 2 * REG_HALF_PS;
    bit ok;
    reg_read(ADDR_SCRATCH, now_value);
    if (core_reset && early) rlq_report::note("reg_ack was already on its way when rst_n fell");
    if (core_reset && reg_reset) begin
      ok = now_value == 0 || (write && now_value == value);
    end else if (core_reset) begin
      // A transfer whose reg_ack was already on its way completed before the reset.
      if (write) ok = now_value == value || (early && now_value == 0);
      else ok = now_value == 0 && (rdata == 0 || (early && rdata == old_value));
    end else begin
      if (write && done) ok = now_value == value;
      else if (write) ok = now_value == value || now_value == old_value;
      else ok = now_value == old_value && (!done || rdata == old_value);
    end
    if (!ok) begin
      rlq_report::fail($sformatf("%s: %s of %08h over SCRATCH %08h, read %08h, SCRATCH now %08h (reg_req at %0d ps, rst_n fell at %0d ps, reg_ack at %0d ps)",
                                 what, write ? "write" : "read", value, old_value, rdata, now_value,
                                 req_time, reg_core_fall_time, ack_time));
    end
    scratch_value = now_value;
  endtask

  task automatic random_traffic(int open);
    all_slices(1'b1, MASK_RANDOM, open, 70);
    credit_delay_max = CREDIT_DELAY_MAX;
    issue_gap = '{default: 2};
    req_ready_pct = 80;
    return_mode = RETURN_RANDOM;
    return_pct = 85;
    collide_pct = 20;
    return_delay = 2;
    return_spread = 20;
  endtask

  // assert rst_n alone in mid-traffic
  task automatic test_reset_core();
    bit [31:0] rdata;
    bit [31:0] old_value;
    bit done;
    longint ack_time;
    random_traffic(10);
    wait_cycles(400);

    rlq_report::note("reset_core: rst_n during BIST and a held write");
    inject(1, {6'd63, 2'd3, 10'd0}, DROP_NOT_IN_FLIGHT);
    register_write(ADDR_SCRATCH, 32'h13579BDF);
    reg_check(ADDR_ERROR + 4, error_word(1), "ERROR_1 before rst_n");
    register_write(ADDR_BIST_START, 32'h04);
    start_bist_watch(8'h04);
    old_value = scratch_value;
    transfer_with_reset(1'b1, 32'h2468ACE0, 1, 1'b1, 1'b0, rdata, done, ack_time);
    check_scratch_after("rst_n during a write", 1'b1, 32'h2468ACE0, old_value, rdata, done, ack_time, 1'b1, 1'b0);
    reg_check(ADDR_BIST_STATUS, 32'h0, "BIST_STATUS after rst_n");
    check_error_registers();
    wait_cycles(300);

    rlq_report::note("reset_core: rst_n during a read");
    register_write(ADDR_SCRATCH, 32'h55AA55AA);
    old_value = scratch_value;
    transfer_with_reset(1'b0, 32'h0, 2, 1'b1, 1'b0, rdata, done, ack_time);
    check_scratch_after("rst_n during a read", 1'b0, 32'h0, old_value, rdata, done, ack_time, 1'b1, 1'b0);
    wait_cycles(300);

    rlq_report::note("reset_core: register access in the first cycle after rst_n");
    register_write(ADDR_SCRATCH, 32'h77777777);
    pulse_core_reset(24);
    reg_check(ADDR_SCRATCH, 32'h0, "SCRATCH in the first cycle after rst_n");
    scratch_value = 0;
    register_write(ADDR_SCRATCH, 32'hC3C3A5A5);
    reg_check(ADDR_SCRATCH, 32'hC3C3A5A5, "SCRATCH after rst_n");
    wait_cycles(400);

    // Every slice must have taken a load in its first cycle of iss_ready after each rst_n,
    // and the link must have had returns to discard.
    rlq_report::note($sformatf("directed: return from before a reset, %0d owed returns discarded over %0d resets, %0d issues in the first cycle after one",
                               discarded_returns, core_resets - 1, first_cycle_issues));
    if (first_cycle_issues < SLICES * (core_resets - 1)) rlq_report::fail($sformatf("only %0d issues in the first cycle after %0d resets", first_cycle_issues, core_resets - 1));
    if (discarded_returns == 0) rlq_report::fail("the link owed no return at any rst_n");
    finish_test();
  endtask

  // assert reg_rst_n alone in the middle of register transfers
  task automatic test_reset_reg();
    bit [31:0] rdata;
    bit [31:0] old_value;
    bit [31:0] value;
    bit done;
    longint ack_time;
    random_traffic(10);
    for (int i = 0; i < 3; i++) inject(4, {6'd60, 2'd1, 10'd3}, DROP_NOT_IN_FLIGHT);
    register_write(ADDR_SCRATCH, 32'h11111111);
    wait_cycles(150);
    for (int k = 0; k < 6; k++) begin
      rlq_report::note($sformatf("reset_reg: reg_rst_n %0d reg_clk cycles into a %s", 1 + 2 * k, k % 3 == 2 ? "read" : "write"));
      old_value = scratch_value;
      value = $urandom;
      transfer_with_reset(k % 3 != 2, value, 1 + 2 * k, 1'b0, 1'b1, rdata, done, ack_time);
      check_scratch_after("reg_rst_n during a transfer", k % 3 != 2, value, old_value, rdata, done, ack_time, 1'b0, 1'b1);
      wait_cycles(100);
    end
    check_error_registers();
    wait_cycles(150);
    finish_test();
  endtask

  // assert both resets at their minimum lengths in each cycle of a transfer
  task automatic test_reset_min();
    bit [31:0] rdata;
    bit [31:0] old_value;
    bit [31:0] value;
    bit done;
    longint ack_time;
    longint start_time;
    int length;
    random_traffic(8);
    wait_cycles(200);

    start_time = $time;
    register_write(ADDR_SCRATCH, 32'h0F0F0F0F);
    length = ($time - start_time) / (2 * REG_HALF_PS);
    rlq_report::note($sformatf("reset_min: a register transfer takes %0d reg_clk cycles", length));

    for (int k = 0; k <= length; k++) begin
      rlq_report::note($sformatf("reset_min: reg_rst_n %0d cycles into a transfer", k));
      old_value = scratch_value;
      value = $urandom;
      transfer_with_reset(k % 3 != 1, value, k, 1'b0, 1'b1, rdata, done, ack_time);
      check_scratch_after("reg_rst_n at minimum length", k % 3 != 1, value, old_value, rdata, done, ack_time, 1'b0, 1'b1);
    end

    for (int k = 0; k <= length; k++) begin
      rlq_report::note($sformatf("reset_min: rst_n %0d cycles into a transfer", k));
      if (k % 2 == 1) register_write(ADDR_SCRATCH, $urandom);
      old_value = scratch_value;
      value = $urandom;
      transfer_with_reset(k % 2 == 0, value, k, 1'b1, 1'b0, rdata, done, ack_time);
      check_scratch_after("rst_n at minimum length", k % 2 == 0, value, old_value, rdata, done, ack_time, 1'b1, 1'b0);
      wait_cycles($urandom_range(60, 10));
    end

    for (int k = 0; k <= length; k += 2) begin
      rlq_report::note($sformatf("reset_min: both resets %0d cycles into a transfer", k));
      old_value = scratch_value;
      value = $urandom;
      transfer_with_reset(1'b1, value, k, 1'b1, 1'b1, rdata, done, ack_time);
      check_scratch_after("both resets at minimum length", 1'b1, value, old_value, rdata, done, ack_time, 1'b1, 1'b1);
      wait_cycles($urandom_range(60, 10));
    end

    // take both resets straight from the pins
    rlq_report::note("reset_min: both resets at minimum length with test_mode high");
    test_mode = 1'b1;
    wait_cycles(4);
    fork
      pulse_core_reset(16);
      pulse_reg_reset(4);
    join
    reg_check(ADDR_SCRATCH, 32'h0, "SCRATCH in the first cycle after both resets with test_mode high");
    scratch_value = 0;
    register_write(ADDR_SCRATCH, 32'h3C3C5A5A);
    reg_check(ADDR_SCRATCH, 32'h3C3C5A5A, "SCRATCH with test_mode high");
    wait_cycles(20);
    test_mode = 1'b0;
    wait_cycles(100);
    finish_test();
  endtask

  // Find where a read request on a reg_clk falling edge sits against the clk rising edges.
  // The request edge and the next three reg_clk edges must each keep the same order
  // against the clk edges in every round, so that the port's clk side makes the access
  // the same number of cycles after the request. The target is the center of the widest
  // gap between the phases that put one of those edges on a clk edge.
  function automatic void plan_read_phase();
    int period = period_ps();
    int critical [$];
    int widest = 0;
    for (int i = 0; i < 4; i++) critical.push_back(((-(i * REG_HALF_PS)) % period + period) % period);
    critical.sort();
    critical.push_back(critical[0] + period);
    for (int i = 0; i + 1 < critical.size(); i++) begin
      if (critical[i + 1] - critical[i] > widest) begin
        widest = critical[i + 1] - critical[i];
        read_phase_center = (critical[i] + widest / 2) % period;
      end
    end
    read_phase_tolerance = widest / 2 - 30;
  endfunction

  // first reg_clk falling edge from a time whose phase against clk is the target one
  function automatic longint read_edge_after(longint earliest);
    longint step = 2 * REG_HALF_PS;
    longint first = REG_PHASE_PS + REG_HALF_PS;
    longint request = first + (earliest > first ? (earliest - first + step - 1) / step : 0) * step;
    int phase;
    int distance;
    forever begin
      phase = int'((request - low_ps) % period_ps());
      distance = phase > read_phase_center ? phase - read_phase_center : read_phase_center - phase;
      if (distance <= read_phase_tolerance) return request;
      request += step;
    end
  endfunction

  function automatic string slice_list(bit [7:0] slices);
    string names = "";
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) names = {names, names == "" ? "" : ", ", $sformatf("%0d", s)};
    end
    return {$countones(slices) > 1 ? "slices " : "slice ", names};
  endfunction

  // A slice that has started BIST reads exactly one of busy and done, and no fail bit
  // with done, since no fault is planted.
  function automatic void check_started_status(bit [31:0] status, string when);
    bit [7:0] busy = status[7:0];
    bit [7:0] done = status[15:8];
    bit [7:0] failing = status[23:16];
    if ((busy | done) != 8'hFF) rlq_report::fail($sformatf("BIST_STATUS %08h %s: %s neither busy nor done", status, when, slice_list(~(busy | done))));
    if ((busy & done) != 0) rlq_report::fail($sformatf("BIST_STATUS %08h %s: %s both busy and done", status, when, slice_list(busy & done)));
    if ((done & failing) != 0) rlq_report::fail($sformatf("BIST_STATUS %08h %s: %s failing with no fault planted", status, when, slice_list(done & failing)));
    if (status[31:24] != 0) rlq_report::fail($sformatf("BIST_STATUS %08h %s: bits 31:24 set", status, when));
  endfunction

  // Run BIST on every slice with a one-line load held at each drain, release drain N in
  // cycle D + N, and read BIST_STATUS once so that slice 0's release comes lead cycles
  // before the first clk edge after the read request.
  task automatic bist_end_round(input int round, input int lead, output bit [31:0] status);
    rlq_load loads [SLICES];
    bit [31:0] held_status;
    bit [31:0] ended_status;
    longint read_time;
    longint first_edge;
    int waited = 0;
    bit woken;
    int end_min = 0;
    int end_max = 0;
    if (round > 0) pulse_core_reset(20);

    // hold a one-line load at every drain
    for (int s = 0; s < SLICES; s++) begin
      drain_release_time[s] = -1;
      drain_ready_pct[s] = 0;
      loads[s] = push_load(s, 6'(round), 32'h000000FF, 1'b0);
    end
    do begin
      @(posedge clk);
      waited++;
      woken = 1'b1;
      foreach (loads[s]) woken &= loads[s].woken;
    end while (!woken && waited < 400);
    for (int s = 0; s < SLICES; s++) begin
      if (!loads[s].woken || !drn_valid[s]) rlq_report::fail($sformatf("%s has no beat at its drain after %0d cycles", loads[s].name(), waited));
    end

    // start BIST behind the held beats
    register_write(ADDR_BIST_START, 32'hFF);
    reg_read(ADDR_BIST_STATUS, held_status);
    if (held_status != 32'h000000FF) rlq_report::fail($sformatf("BIST_STATUS %08h with every drain held, expected 000000ff", held_status));
    for (int s = 0; s < SLICES; s++) begin
      if (iss_ready[s]) rlq_report::fail($sformatf("sm%0d_iss_ready high with BIST requested", s));
      if (!drn_valid[s]) rlq_report::fail($sformatf("sm%0d_drn_valid fell before sm%0d_drn_ready rose", s, s));
    end

    // plan the read, then release drain N lead - N cycles ahead of it
    read_time = read_edge_after(longint'($time) + longint'(lead + 8) * period_ps());
    first_edge = low_ps + ((read_time - low_ps) / period_ps() + 1) * period_ps();
    for (int s = 0; s < SLICES; s++) drain_release_time[s] = first_edge - longint'(lead - s) * period_ps();

    // read on the planned reg_clk edge, then once more
    #(read_time - REG_HALF_PS - longint'($time));
    reg_read(ADDR_BIST_STATUS, status);
    if (reg_req_time != read_time) rlq_report::fail($sformatf("BIST_STATUS read requested at %0d ps, planned for %0d ps", reg_req_time, read_time));
    reg_read(ADDR_BIST_STATUS, ended_status);

    // check the reads against the release cycles
    for (int s = 0; s < SLICES; s++) begin
      drain_release_time[s] = -1;
      if (!loads[s].finished) rlq_report::fail($sformatf("%s not drained after its release", loads[s].name()));
      else if (loads[s].last_beat_cycle != loads[0].last_beat_cycle + s) begin
        rlq_report::fail($sformatf("sm%0d beat taken in cycle %0d, planned %0d", s, loads[s].last_beat_cycle, loads[0].last_beat_cycle + s));
      end
      if (ready_rise_cycle[s] < loads[s].last_beat_cycle + BIST_CYCLES || ready_rise_cycle[s] > loads[s].last_beat_cycle + BIST_CYCLES + BIST_SLACK) begin
        rlq_report::fail($sformatf("sm%0d_iss_ready rose %0d cycles after the beat that started BIST, expected %0d to %0d",
                                   s, ready_rise_cycle[s] - loads[s].last_beat_cycle, BIST_CYCLES, BIST_CYCLES + BIST_SLACK));
      end
      if (s == 0 || ready_rise_cycle[s] - loads[s].last_beat_cycle < end_min) end_min = ready_rise_cycle[s] - loads[s].last_beat_cycle;
      if (s == 0 || ready_rise_cycle[s] - loads[s].last_beat_cycle > end_max) end_max = ready_rise_cycle[s] - loads[s].last_beat_cycle;
    end
    check_started_status(status, $sformatf("with slice 0 released %0d cycles ahead", lead));
    check_started_status(ended_status, "after the test ends");
    if (ended_status != 32'h0000FF00) rlq_report::fail($sformatf("BIST_STATUS %08h after every test ended, expected 0000ff00", ended_status));
    rlq_report::note($sformatf("bist_end: slice 0 released %0d cycles ahead, BIST_STATUS %08h then %08h, loads taken again %0d to %0d cycles after each release",
                               lead, status, ended_status, end_min, end_max));
  endtask

  // Sweep the read over the eight clk cycles in which the tests of the eight slices end,
  // one round per cycle. A round whose read finds k slices past their end (0 < k < 8)
  // places the first of those cycles, and the sweep then covers the rest.
  task automatic test_bist_end();
    return_mode_t saved_mode = return_mode;
    int saved_delay = return_delay;
    int saved_spread = return_spread;
    bit [31:0] status_at [int];
    bit [31:0] status;
    int lead = BIST_CYCLES + END_READ_LEAD;
    int rounds = 0;
    bit found = 1'b0;
    bit lower_known = 1'b0;
    bit upper_known = 1'b0;
    int lower = 0;
    int upper = 0;
    int first_lead = 0;
    int ended;
    string reads = "";
    plan_read_phase();
    rlq_report::note($sformatf("bist_end: read requests at %0d +/- %0d ps after a clk rising edge, drains released in cycles D to D + 7",
                               read_phase_center, read_phase_tolerance));
    return_mode = RETURN_RANDOM;
    return_delay = 2;
    return_spread = 4;

    // locate the lead at which only slice 0 is past its end
    while (!found && rounds < END_ROUNDS_MAX) begin
      bist_end_round(rounds, lead, status);
      status_at[lead] = status;
      rounds++;
      ended = SLICES - $countones(status[7:0]);
      if (ended > 0 && ended < SLICES) begin
        first_lead = lead - ended + 1;
        found = 1'b1;
      end else if (ended == 0) begin
        lower = lower_known && lower > lead + 1 ? lower : lead + 1;
        lower_known = 1'b1;
      end else begin
        upper = upper_known && upper < lead - SLICES + 1 ? upper : lead - SLICES + 1;
        upper_known = 1'b1;
      end
      if (!found && lower_known && upper_known) begin
        if (lower > upper) begin
          rlq_report::fail($sformatf("BIST_STATUS goes from every slice busy at a lead of %0d cycles to every slice done at %0d", lower - 1, upper + SLICES - 1));
          break;
        end
        if (lower == upper) begin
          first_lead = lower;
          found = 1'b1;
        end
      end
      if (!found) lead = upper_known ? upper : lower + SLICES - 2;
    end
    if (!found) begin
      rlq_report::fail($sformatf("no read found the slices part busy and part done in %0d rounds", rounds));
      finish_test();
    end
    rlq_report::note($sformatf("bist_end: slice 0 alone past its end at a lead of %0d cycles, sweeping %0d to %0d", first_lead, first_lead, first_lead + SLICES - 1));

    // Read every third cycle of the window, so that slices 0, 3 and 6 are read
    // in their first cycle after the end and each read covers eight cycles
    // around the ends of the eight staggered tests.
    for (int l = first_lead; l < first_lead + SLICES; l += END_LEAD_STEP) begin
      if (status_at.exists(l)) continue;
      if (rounds >= END_ROUNDS_MAX) begin
        rlq_report::fail($sformatf("window not covered in %0d rounds", END_ROUNDS_MAX));
        break;
      end
      bist_end_round(rounds, l, status);
      status_at[l] = status;
      rounds++;
    end

    // check busy until the end and done from then on, in the order of the leads
    for (int s = 0; s < SLICES; s++) begin
      int idle_from = 0;
      int done_from = 0;
      bit seen_idle = 1'b0;
      bit seen_done = 1'b0;
      foreach (status_at[l]) begin
        if (seen_idle && status_at[l][s]) begin
          rlq_report::fail($sformatf("slice %0d reads not busy at a lead of %0d cycles and busy at %0d", s, idle_from, l));
          break;
        end
        if (seen_done && !status_at[l][8 + s]) begin
          rlq_report::fail($sformatf("slice %0d reads done at a lead of %0d cycles and not done at %0d", s, done_from, l));
          break;
        end
        if (!seen_idle && !status_at[l][s]) idle_from = l;
        if (!seen_done && status_at[l][8 + s]) done_from = l;
        seen_idle |= !status_at[l][s];
        seen_done |= status_at[l][8 + s];
      end
    end
    foreach (status_at[l]) begin
      reads = {reads, $sformatf(" %0d:%08h", l, status_at[l])};
    end
    rlq_report::note($sformatf("bist_end: BIST_STATUS by lead:%s", reads));

    // The tests end one cycle apart, so a read that lands one cycle later finds one more
    // slice past its end. Any other count means that the reads did not step one cycle.
    for (int k = 0; k < SLICES; k++) begin
      if (status_at.exists(first_lead + k) && SLICES - $countones(status_at[first_lead + k][7:0]) != k + 1) begin
        rlq_report::fail($sformatf("BIST_STATUS %08h at a lead of %0d cycles has %0d slices past their end, expected %0d",
                                   status_at[first_lead + k], first_lead + k, SLICES - $countones(status_at[first_lead + k][7:0]), k + 1));
      end
    end
    // leave the slices idle and out of BIST for the register tests
    for (int s = 0; s < SLICES; s++) begin
      drain_release_time[s] = -1;
      drain_ready_pct[s] = 100;
    end
    return_mode = saved_mode;
    return_delay = saved_delay;
    return_spread = saved_spread;
    wait_idle(20000);
    pulse_core_reset(20);
    wait_cycles(20);
  endtask

  // select the test and start
  initial begin
    int seed;
    int core_reset_cycles = 20;
    int reg_reset_cycles = 5;
    for (int s = 0; s < SLICES; s++) begin
      iss_valid[s] = 1'b0;
      iss_warp[s] = '0;
      iss_dest[s] = '0;
      iss_mask[s] = '0;
      iss_addr[s] = '0;
      drn_ready[s] = 1'b0;
      issue_enable[s] = 1'b0;
      mask_mode[s] = MASK_RANDOM;
      warp_in_turn[s] = 1'b0;
      warp_limit[s] = WARPS - 1;
      max_open[s] = 8;
      issue_gap[s] = 0;
      drain_ready_pct[s] = 100;
      hold_new_loads[s] = 1'b0;
      sm_current[s] = null;
      sm_wait[s] = 0;
      sm_count[s] = 0;
      sm_next_warp[s] = 0;
      bist_watch[s] = 1'b0;
      last_done_cycle[s] = 0;
      drain_release_time[s] = -1;
      ready_rise_cycle[s] = 0;
      ready_last[s] = 1'b0;
      ready_seen[s] = 1'b0;
    end
    lane_return[0] = null;
    lane_return[1] = null;
    lane_data[0] = '0;
    lane_data[1] = '0;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    case (test_name)
      "sustained": watchdog_cycles = 10000;
      "latency": watchdog_cycles = 8000;
      "virus": watchdog_cycles = 10000;
      "random": watchdog_cycles = 20000;
      "oneline": watchdog_cycles = 15000;
      "burst": watchdog_cycles = 10000;
      "bist": watchdog_cycles = 30000;
      "bist_busy": watchdog_cycles = 25000;
      "regs": watchdog_cycles = 80000;
      "reset_core": watchdog_cycles = 20000;
      "reset_reg": watchdog_cycles = 20000;
      "reset_min": watchdog_cycles = 40000;
      default: ;
    endcase
    if (test_name == "reset_min") begin
      core_reset_cycles = 16;
      reg_reset_cycles = 4;
    end

    // hold both resets from time zero
    #1;
    rlq_report::note($sformatf("test %s, clk period %0d ps, reg_clk period %0d ps", test_name, period_ps(), 2 * REG_HALF_PS));
    fork
      begin
        #(core_reset_cycles * period_ps() - 1);
        rst_n = 1'b1;
      end
      begin
        #(reg_reset_cycles * 2 * REG_HALF_PS - 1);
        reg_rst_n = 1'b1;
      end
    join
    wait_cycles(4);

    case (test_name)
      "sustained": test_sustained();
      "latency": test_latency();
      "virus": test_virus();
      "random": test_random();
      "oneline": test_oneline();
      "burst": begin
        test_group_free();
        test_burst();
      end
      "bist": test_bist();
      "bist_busy": test_bist_busy();
      "regs": begin
        test_bist_end();
        test_regs();
      end
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "reset_min": test_reset_min();
      default: begin
        rlq_report::fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
