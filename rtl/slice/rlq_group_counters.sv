// Group counters and return checks
module rlq_group_counters
  import rlq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rtn_valid,
  input  logic [7:0]   rtn_gid,
  input  logic [6:0]   rtn_block,
  output logic         rtn_accept,
  output logic [2:0]   rtn_drop,

  input  logic         inc_valid,
  input  logic [7:0]   inc_gid,
  input  logic         inc_last,

  input  logic         alloc_valid,
  input  logic [7:0]   alloc_gid,
  input  logic         alloc_open,
  input  logic [6:0]   alloc_block,

  input  logic         last_beat_valid,
  input  logic         beat_free_valid,
  input  logic [7:0]   beat_free_gid,
  input  logic         wake_free_valid,
  input  logic [7:0]   wake_free_gid,

  output logic [255:0] group_in_use,
  output logic         freed_valid,
  output logic [7:0]   freed_gid,
  output logic         groups_idle,
  output logic         complete_valid,
  output logic [7:0]   complete_gid
);

  localparam int IDS = WARPS * 4;

  logic [IDS-1:0][3:0] count;
  logic [IDS-1:0]      open;
  logic [IDS-1:0]      in_use;
  logic [IDS-1:0][6:0] block;

  // The in-use bit of a group whose last beat was taken clears one cycle late,
  // and the group reads as free meanwhile. This keeps sm_drn_ready off the
  // per-group clock gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
    end else begin
      freed_valid <= beat_free_valid;
    end
  end

  // capture the group of a last beat at the drain port
  logic freed_clk;

  rlq_clock_gate u_freed_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (last_beat_valid),
    .scan_en (scan_en),
    .gclk    (freed_clk)
  );

  always_ff @(posedge freed_clk) begin
    freed_gid <= beat_free_gid;
  end

  // read the return's group and block
  logic [3:0] rtn_count;
  logic       rtn_open;
  logic       rtn_in_flight;
  logic       rtn_owned;
  logic       count_zero;

  assign rtn_count = count[rtn_gid];
  assign rtn_open = open[rtn_gid];
  assign rtn_in_flight = in_use[rtn_gid] & ~(freed_valid & (freed_gid == rtn_gid));
  assign rtn_owned = (block[rtn_gid] == rtn_block);
  assign count_zero = (rtn_count == 4'd0);

  // check in order: not in flight, count zero, outside the block
  logic drop_flight;
  logic drop_zero;
  logic drop_block;

  assign drop_flight = rtn_valid & ~rtn_in_flight;
  assign drop_zero = rtn_valid & rtn_in_flight & count_zero;
  assign drop_block = rtn_valid & rtn_in_flight & ~count_zero & ~rtn_owned;
  assign rtn_accept = rtn_valid & rtn_in_flight & ~count_zero & rtn_owned;

  // Every valid return writes its group's count, so the late accept selects
  // only the shared value and never reaches a clock gate.
  logic       inc_same;
  logic [3:0] rtn_count_next;

  assign inc_same = inc_valid & (inc_gid == rtn_gid);

  always_comb begin
    case ({rtn_accept, inc_same})
      2'b11:   rtn_count_next = rtn_count + 4'd1;
      2'b10:   rtn_count_next = rtn_count - 4'd1;
      2'b01:   rtn_count_next = rtn_count + 4'd2;
      default: rtn_count_next = rtn_count;
    endcase
  end

  // per-warp gates
  // A group's gates are clocked from its warp's gate, which opens only when a
  // port hits one of the warp's groups in use.
  logic [IDS-1:0]   group_enable;
  logic [WARPS-1:0] warp_clk;

  for (genvar w = 0; w < WARPS; w++) begin : g_warp
    rlq_clock_gate u_warp_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (|group_enable[4*w +: 4]),
      .scan_en (scan_en),
      .gclk    (warp_clk[w])
    );
  end

  // per-group state
  for (genvar i = 0; i < IDS; i++) begin : g_group
    if ((i % 4) < GROUPS) begin : g_used
      logic hit_rtn;
      logic hit_inc;
      logic hit_alloc;
      logic hit_free;
      logic group_clk;

      assign hit_rtn = rtn_valid & (rtn_gid == i[7:0]);
      assign hit_inc = inc_valid & (inc_gid == i[7:0]);
      assign hit_alloc = alloc_valid & (alloc_gid == i[7:0]);
      assign hit_free = (freed_valid & (freed_gid == i[7:0]))
                      | (wake_free_valid & (wake_free_gid == i[7:0]));

      assign group_enable[i] = hit_rtn | hit_inc | hit_alloc | hit_free;

      rlq_clock_gate u_gate (
        .clk     (warp_clk[i / 4]),
        .rst_n   (rst_n),
        .enable  (group_enable[i]),
        .scan_en (scan_en),
        .gclk    (group_clk)
      );

      logic [3:0] count_q;
      logic       open_q;
      logic       in_use_q;

      always_ff @(posedge group_clk) begin
        if (!rst_n) begin
          count_q <= '0;
          open_q <= 1'b0;
          in_use_q <= 1'b0;
        end else begin
          if (hit_rtn) begin
            count_q <= rtn_count_next;
          end else if (hit_inc) begin
            count_q <= count_q + 4'd2;
          end

          if (hit_alloc) begin
            open_q <= alloc_open;
          end else if (hit_inc & inc_last) begin
            open_q <= 1'b0;
          end

          if (hit_alloc) begin
            in_use_q <= 1'b1;
          end else if (hit_free) begin
            in_use_q <= 1'b0;
          end
        end
      end

      assign count[i] = count_q;
      assign open[i] = open_q;
      assign in_use[i] = in_use_q;

      // Block of the group, checked against the slot of every return. A
      // group with mask zero has none, but its count of zero drops a return
      // before this check.
      logic       block_clk;
      logic [6:0] block_q;

      rlq_clock_gate u_block_gate (
        .clk     (warp_clk[i / 4]),
        .rst_n   (rst_n),
        .enable  (hit_alloc),
        .scan_en (scan_en),
        .gclk    (block_clk)
      );

      always_ff @(posedge block_clk) begin
        block_q <= alloc_block;
      end

      assign block[i] = block_q;
    end else begin : g_unused
      assign group_enable[i] = 1'b0;
      assign count[i] = '0;
      assign open[i] = 1'b0;
      assign in_use[i] = 1'b0;
      assign block[i] = '0;
    end
  end

  // register drop pulses and completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_drop <= '0;
      complete_valid <= 1'b0;
      groups_idle <= 1'b0;
    end else begin
      rtn_drop <= {drop_block, drop_zero, drop_flight};
      complete_valid <= rtn_accept & (rtn_count == 4'd1) & ~rtn_open;
      groups_idle <= ~(|in_use);
    end
  end

  // capture the group of every return
  logic complete_clk;

  rlq_clock_gate u_complete_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (rtn_valid),
    .scan_en (scan_en),
    .gclk    (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    complete_gid <= rtn_gid;
  end

  assign group_in_use = in_use;

endmodule
