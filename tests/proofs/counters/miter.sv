// Group counter mutant miter
module counters_miter (
  input  logic       rst_n,
  input  logic       rtn_valid,
  input  logic [7:0] rtn_gid,
  input  logic [6:0] rtn_block,
  input  logic       inc_valid,
  input  logic [7:0] inc_gid,
  input  logic       inc_last,
  input  logic       alloc_valid,
  input  logic [7:0] alloc_gid,
  input  logic       alloc_open,
  input  logic [6:0] alloc_block,
  input  logic       last_beat_valid,
  input  logic       beat_free_valid,
  input  logic [7:0] beat_free_gid,
  input  logic       wake_free_valid,
  input  logic [7:0] wake_free_gid
);

  // drive the clock from the solver's global clock
  (* gclk *) logic step;
  logic clk = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // hold the inputs between rising edges
  always_ff @(posedge step) begin
    if (!$rose(clk)) begin
      assume ($stable({rst_n, rtn_valid, rtn_gid, rtn_block, inc_valid, inc_gid, inc_last}));
      assume ($stable({alloc_valid, alloc_gid, alloc_open, alloc_block}));
      assume ($stable({last_beat_valid, beat_free_valid, beat_free_gid, wake_free_valid, wake_free_gid}));
    end
  end

  // keep every group number inside the reduced array
  always_comb begin
    assume (rtn_gid < 16 && inc_gid < 16 && alloc_gid < 16 && beat_free_gid < 16 && wake_free_gid < 16);
  end

  // start in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  logic         rtn_accept [2];
  logic [2:0]   rtn_drop [2];
  logic [255:0] group_in_use [2];
  logic         freed_valid [2];
  logic [7:0]   freed_gid [2];
  logic         groups_idle [2];
  logic         complete_valid [2];
  logic [7:0]   complete_gid [2];

  rlq_group_counters u_original (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .rtn_valid (rtn_valid), .rtn_gid (rtn_gid), .rtn_block (rtn_block),
    .rtn_accept (rtn_accept[0]), .rtn_drop (rtn_drop[0]),
    .inc_valid (inc_valid), .inc_gid (inc_gid), .inc_last (inc_last),
    .alloc_valid (alloc_valid), .alloc_gid (alloc_gid), .alloc_open (alloc_open), .alloc_block (alloc_block),
    .last_beat_valid (last_beat_valid), .beat_free_valid (beat_free_valid), .beat_free_gid (beat_free_gid),
    .wake_free_valid (wake_free_valid), .wake_free_gid (wake_free_gid),
    .group_in_use (group_in_use[0]), .freed_valid (freed_valid[0]), .freed_gid (freed_gid[0]),
    .groups_idle (groups_idle[0]), .complete_valid (complete_valid[0]), .complete_gid (complete_gid[0])
  );

  rlq_group_counters_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .rtn_valid (rtn_valid), .rtn_gid (rtn_gid), .rtn_block (rtn_block),
    .rtn_accept (rtn_accept[1]), .rtn_drop (rtn_drop[1]),
    .inc_valid (inc_valid), .inc_gid (inc_gid), .inc_last (inc_last),
    .alloc_valid (alloc_valid), .alloc_gid (alloc_gid), .alloc_open (alloc_open), .alloc_block (alloc_block),
    .last_beat_valid (last_beat_valid), .beat_free_valid (beat_free_valid), .beat_free_gid (beat_free_gid),
    .wake_free_valid (wake_free_valid), .wake_free_gid (wake_free_gid),
    .group_in_use (group_in_use[1]), .freed_valid (freed_valid[1]), .freed_gid (freed_gid[1]),
    .groups_idle (groups_idle[1]), .complete_valid (complete_valid[1]), .complete_gid (complete_gid[1])
  );

  // compare every output once reset has acted, each group number while valid
  always_comb begin
    if (reset_seen) begin
      assert (rtn_accept[0] == rtn_accept[1]);
      assert (rtn_drop[0] == rtn_drop[1]);
      assert (group_in_use[0] == group_in_use[1]);
      assert (freed_valid[0] == freed_valid[1]);
      assert (groups_idle[0] == groups_idle[1]);
      assert (complete_valid[0] == complete_valid[1]);
      if (freed_valid[0]) begin
        assert (freed_gid[0] == freed_gid[1]);
      end
      if (complete_valid[0]) begin
        assert (complete_gid[0] == complete_gid[1]);
      end
    end
  end

endmodule
