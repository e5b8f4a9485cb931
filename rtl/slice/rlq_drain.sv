// Drain to the SM and wake
module rlq_drain
  import rlq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rtn_valid,
  input  logic [7:0]   rtn_gid,
  input  logic         complete_valid,
  input  logic [7:0]   complete_gid,
  output logic         set_valid,
  output logic [7:0]   set_gid,
  input  logic         pick_valid,
  input  logic [7:0]   pick_gid,
  output logic         pick_take,

  output logic         desc_rd_valid,
  output logic [7:0]   desc_rd_gid,
  input  logic [52:0]  desc_rd_desc,

  output logic         buf_rd_valid,
  output logic [6:0]   buf_rd_block,
  output logic [1:0]   buf_rd_line,
  input  logic         buf_rd_ready,
  input  logic [255:0] buf_rd_data,

  output logic         sm_drn_valid,
  output logic [255:0] sm_drn_data,
  output logic [5:0]   sm_drn_warp,
  output logic [7:0]   sm_drn_dest,
  output logic [1:0]   sm_drn_line,
  output logic [7:0]   sm_drn_lanes,
  output logic         sm_drn_last,
  input  logic         sm_drn_ready,
  output logic         sm_wake_valid,
  output logic [5:0]   sm_wake_warp,
  output logic [1:0]   sm_wake_group,

  output logic         last_beat_valid,
  output logic         beat_free_valid,
  output logic [7:0]   beat_free_gid,
  output logic [6:0]   beat_free_block,
  output logic         wake_free_valid,
  output logic [7:0]   wake_free_gid
);

  typedef struct packed {
    logic [7:0]  gid;
    logic [7:0]  dest;
    logic [31:0] mask;
    logic [6:0]  block;
  } group_t;

  typedef struct packed {
    logic [7:0] gid;
    logic [7:0] dest;
    logic [6:0] block;
    logic [1:0] line;
    logic [7:0] lanes;
    logic       last;
    logic       first;
    logic       zero;
  } item_t;

  function automatic logic [3:0] active_lines(input logic [31:0] mask);
    for (int j = 0; j < 4; j++) begin
      active_lines[j] = |mask[8*j +: 8];
    end
  endfunction

  // descriptor arriving from the macro
  logic   early;
  logic   pending;
  logic   [7:0] pending_gid;
  logic   bypass;
  logic   arrival;
  group_t arrival_group;

  // two staged groups waiting behind the current one
  logic [1:0] staged_count;
  group_t     staged [2];

  assign bypass = complete_valid & early & (staged_count != 2'd2);
  assign arrival = pending | bypass;
  assign arrival_group.gid = pending ? pending_gid : complete_gid;
  assign arrival_group.dest = desc_rd_desc[52:45];
  assign arrival_group.mask = desc_rd_desc[44:13];
  assign arrival_group.block = desc_rd_desc[12:6];

  assign set_valid = complete_valid & ~bypass;
  assign set_gid = complete_gid;

  // The drain reads a descriptor only when the staging can hold it whatever
  // happens to the current group, which keeps the read port decision off the
  // buffer's ready and the macro output.
  assign pick_take = pick_valid & ((staged_count + {1'b0, arrival}) <= 2'd1);
  assign desc_rd_valid = pick_take | rtn_valid;
  assign desc_rd_gid = pick_take ? pick_gid : rtn_gid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early <= 1'b0;
      pending <= 1'b0;
    end else begin
      early <= rtn_valid & ~pick_take;
      pending <= pick_take;
    end
  end

  // capture the group of a descriptor read
  logic pending_clk;

  rlq_clock_gate u_pending_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (pick_take),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_gid <= pick_gid;
  end

  // current group, or the arriving one when the drain is empty
  logic       current_valid;
  group_t     current;
  logic [3:0] current_left;
  logic       current_first;

  group_t     source;
  logic [3:0] source_left;
  logic       source_first;
  logic       source_valid;

  assign source_valid = current_valid | arrival;
  assign source = current_valid ? current : arrival_group;
  assign source_left = current_valid ? current_left : active_lines(arrival_group.mask);
  assign source_first = current_valid ? current_first : 1'b1;

  // next line of the source
  logic       source_zero;
  logic [1:0] line;
  logic [3:0] line_bit;
  logic       line_last;

  assign source_zero = (source_left == 4'd0);
  assign line = source_left[0] ? 2'd0 : source_left[1] ? 2'd1 : source_left[2] ? 2'd2 : 2'd3;
  assign line_bit = 4'b0001 << line;
  assign line_last = ((source_left & ~line_bit) == 4'd0);

  // Issue an item when port, skid and the read in flight leave room for it
  // even if the SM stalls, so the read never waits on sm_drn_ready.
  logic       inflight_valid;
  logic [1:0] skid_count;
  logic       port_valid;
  logic       room;
  logic       issue;
  logic       done;

  assign room = ({2'b0, port_valid} + {2'b0, inflight_valid} + {1'b0, skid_count}) <= 3'd2;
  assign buf_rd_valid = source_valid & ~source_zero & room;
  assign buf_rd_block = source.block;
  assign buf_rd_line = line;
  assign issue = source_valid & room & (source_zero | buf_rd_ready);
  assign done = issue & (source_zero | line_last);

  // advance current and staging
  logic   next_from_staged;
  logic   current_load;
  group_t current_next;
  logic   staged_push;
  logic   staged_pop;

  assign next_from_staged = staged_count != 2'd0;
  assign current_load = current_valid ? (done & (next_from_staged | arrival)) : (arrival & ~done);
  assign current_next = next_from_staged ? staged[0] : arrival_group;
  assign staged_pop = current_valid & done & next_from_staged;
  assign staged_push = arrival & current_valid & ~(done & ~next_from_staged);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_left <= '0;
      current_first <= 1'b0;
      staged_count <= '0;
    end else begin
      if (current_valid & done & ~current_load) begin
        current_valid <= 1'b0;
      end else if (current_load) begin
        current_valid <= 1'b1;
      end

      if (current_load & current_valid) begin
        current_left <= active_lines(current_next.mask);
        current_first <= 1'b1;
      end else if (issue) begin
        current_left <= source_left & ~line_bit;
        current_first <= 1'b0;
      end else if (current_load) begin
        current_left <= source_left;
        current_first <= 1'b1;
      end

      staged_count <= staged_count + {1'b0, staged_push} - {1'b0, staged_pop};
    end
  end

  logic current_clk;

  rlq_clock_gate u_current_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (current_load),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= current_next;
  end

  // staging shifts toward entry 0
  logic [1:0] staged_load;
  group_t     staged_next [2];

  always_comb begin
    staged_load = '0;
    staged_next[0] = arrival_group;
    staged_next[1] = arrival_group;
    if (staged_pop) begin
      staged_load[0] = (staged_count == 2'd2) | staged_push;
      staged_next[0] = (staged_count == 2'd2) ? staged[1] : arrival_group;
      staged_load[1] = (staged_count == 2'd2) & staged_push;
    end else if (staged_push) begin
      staged_load[0] = (staged_count == 2'd0);
      staged_load[1] = (staged_count == 2'd1);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_staged
    logic staged_clk;

    rlq_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (staged_load[s]),
      .scan_en (scan_en),
      .gclk    (staged_clk)
    );

    group_t staged_q;

    always_ff @(posedge staged_clk) begin
      staged_q <= staged_next[s];
    end

    assign staged[s] = staged_q;
  end

  // item of the read in flight
  item_t inflight;
  item_t item;
  logic  inflight_clk;

  assign item.gid = source.gid;
  assign item.dest = source.dest;
  assign item.block = source.block;
  assign item.line = line;
  logic [31:0] source_mask;
  assign source_mask = source.mask;
  assign item.lanes = source_mask[8*line +: 8];
  assign item.last = line_last;
  assign item.first = source_first;
  assign item.zero = source_zero;

  rlq_clock_gate u_inflight_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (inflight_clk)
  );

  always_ff @(posedge inflight_clk) begin
    inflight <= item;
  end

  // head of the output queue: oldest skid entry, else the read in flight
  item_t         skid_item [2];
  logic [255:0]  skid_data [2];
  logic          head_valid;
  item_t         head_item;
  logic [255:0]  head_data;
  logic          port_free;
  logic          consume;
  logic          port_load;

  assign head_valid = (skid_count != 2'd0) | inflight_valid;
  assign head_item = (skid_count != 2'd0) ? skid_item[0] : inflight;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : buf_rd_data;
  assign port_free = ~port_valid | sm_drn_ready;

  // a wake-only item leaves at once, a beat waits for the port
  assign consume = head_valid & (head_item.zero | port_free);
  assign port_load = consume & ~head_item.zero;

  // skid entries in order, entry 0 oldest
  logic       skid_pop;
  logic       skid_push;
  logic [1:0] skid_load;
  logic       skid_full;

  assign skid_pop = consume & (skid_count != 2'd0);
  assign skid_push = inflight_valid & ~(consume & (skid_count == 2'd0));
  assign skid_full = skid_count == 2'd2;

  always_comb begin
    skid_load = '0;
    if (skid_pop) begin
      skid_load[0] = (skid_count == 2'd2) | skid_push;
      skid_load[1] = (skid_count == 2'd2) & skid_push;
    end else if (skid_push) begin
      skid_load[0] = (skid_count == 2'd0);
      skid_load[1] = (skid_count == 2'd1);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_skid
    logic skid_clk;

    rlq_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (skid_load[s]),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    item_t        item_q;
    logic [255:0] data_q;

    // Select entry 0's source from the count alone. Entry 0 is loaded while
    // both are full only when it pops, so sm_drn_ready reaches the gate
    // enables and never the 256-bit select.
    always_ff @(posedge skid_clk) begin
      item_q <= (s == 0 && skid_full) ? skid_item[1] : inflight;
      data_q <= (s == 0 && skid_full) ? skid_data[1] : buf_rd_data;
    end

    assign skid_item[s] = item_q;
    assign skid_data[s] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_valid <= 1'b0;
      skid_count <= '0;
      port_valid <= 1'b0;
      sm_wake_valid <= 1'b0;
    end else begin
      inflight_valid <= issue;
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      port_valid <= port_load | (port_valid & ~sm_drn_ready);
      sm_wake_valid <= consume & head_item.first;
    end
  end

  // port register, straight to the pins
  item_t port_item;
  logic  port_clk;

  rlq_clock_gate u_port_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_item <= head_item;
    sm_drn_data <= head_data;
  end

  assign sm_drn_valid = port_valid;
  assign sm_drn_warp = port_item.gid[7:2];
  assign sm_drn_dest = port_item.dest;
  assign sm_drn_line = port_item.line;
  assign sm_drn_lanes = port_item.lanes;
  assign sm_drn_last = port_item.last;

  // Load the wake register whenever a first item waits at the head, so that
  // its gate stays off sm_drn_ready. The register is read only in the cycle
  // after the item leaves.
  logic [7:0] wake_gid;
  logic       wake_zero;
  logic       wake_clk;

  rlq_clock_gate u_wake_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (head_valid & head_item.first),
    .scan_en (scan_en),
    .gclk    (wake_clk)
  );

  always_ff @(posedge wake_clk) begin
    wake_gid <= head_item.gid;
    wake_zero <= head_item.zero;
  end

  assign sm_wake_warp = wake_gid[7:2];
  assign sm_wake_group = wake_gid[1:0];

  // release the group after its last beat, or after its lone wake
  assign last_beat_valid = port_valid & port_item.last;
  assign beat_free_valid = last_beat_valid & sm_drn_ready;
  assign beat_free_gid = port_item.gid;
  assign beat_free_block = port_item.block;
  assign wake_free_valid = sm_wake_valid & wake_zero;
  assign wake_free_gid = wake_gid;

endmodule
