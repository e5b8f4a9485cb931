// namibe-rlq top
module rlq_top
  import rlq_pkg::*;
(
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // link return ingress
  input  logic [1:0]   link_rtn_valid,
  input  logic [255:0] link_rtn_data,
  input  logic [41:0]  link_rtn_tag,
  output logic         link_rtn_ready,
  output logic [1:0]   link_rtn_credit,

  // link request
  output logic         link_req_valid,
  output logic [95:0]  link_req_data,
  input  logic         link_req_ready,

  // SM ports of slice 0
  input  logic         sm0_iss_valid,
  input  logic [5:0]   sm0_iss_warp,
  input  logic [7:0]   sm0_iss_dest,
  input  logic [31:0]  sm0_iss_mask,
  input  logic [65:0]  sm0_iss_addr,
  output logic         sm0_iss_ready,
  output logic         sm0_drn_valid,
  output logic [255:0] sm0_drn_data,
  output logic [5:0]   sm0_drn_warp,
  output logic [7:0]   sm0_drn_dest,
  output logic [1:0]   sm0_drn_line,
  output logic [7:0]   sm0_drn_lanes,
  output logic         sm0_drn_last,
  input  logic         sm0_drn_ready,
  output logic         sm0_wake_valid,
  output logic [5:0]   sm0_wake_warp,
  output logic [1:0]   sm0_wake_group,

  // SM ports of slice 1
  input  logic         sm1_iss_valid,
  input  logic [5:0]   sm1_iss_warp,
  input  logic [7:0]   sm1_iss_dest,
  input  logic [31:0]  sm1_iss_mask,
  input  logic [65:0]  sm1_iss_addr,
  output logic         sm1_iss_ready,
  output logic         sm1_drn_valid,
  output logic [255:0] sm1_drn_data,
  output logic [5:0]   sm1_drn_warp,
  output logic [7:0]   sm1_drn_dest,
  output logic [1:0]   sm1_drn_line,
  output logic [7:0]   sm1_drn_lanes,
  output logic         sm1_drn_last,
  input  logic         sm1_drn_ready,
  output logic         sm1_wake_valid,
  output logic [5:0]   sm1_wake_warp,
  output logic [1:0]   sm1_wake_group,

  // SM ports of slice 2
  input  logic         sm2_iss_valid,
  input  logic [5:0]   sm2_iss_warp,
  input  logic [7:0]   sm2_iss_dest,
  input  logic [31:0]  sm2_iss_mask,
  input  logic [65:0]  sm2_iss_addr,
  output logic         sm2_iss_ready,
  output logic         sm2_drn_valid,
  output logic [255:0] sm2_drn_data,
  output logic [5:0]   sm2_drn_warp,
  output logic [7:0]   sm2_drn_dest,
  output logic [1:0]   sm2_drn_line,
  output logic [7:0]   sm2_drn_lanes,
  output logic         sm2_drn_last,
  input  logic         sm2_drn_ready,
  output logic         sm2_wake_valid,
  output logic [5:0]   sm2_wake_warp,
  output logic [1:0]   sm2_wake_group,

  // SM ports of slice 3
  input  logic         sm3_iss_valid,
  input  logic [5:0]   sm3_iss_warp,
  input  logic [7:0]   sm3_iss_dest,
  input  logic [31:0]  sm3_iss_mask,
  input  logic [65:0]  sm3_iss_addr,
  output logic         sm3_iss_ready,
  output logic         sm3_drn_valid,
  output logic [255:0] sm3_drn_data,
  output logic [5:0]   sm3_drn_warp,
  output logic [7:0]   sm3_drn_dest,
  output logic [1:0]   sm3_drn_line,
  output logic [7:0]   sm3_drn_lanes,
  output logic         sm3_drn_last,
  input  logic         sm3_drn_ready,
  output logic         sm3_wake_valid,
  output logic [5:0]   sm3_wake_warp,
  output logic [1:0]   sm3_wake_group,

  // SM ports of slice 4
  input  logic         sm4_iss_valid,
  input  logic [5:0]   sm4_iss_warp,
  input  logic [7:0]   sm4_iss_dest,
  input  logic [31:0]  sm4_iss_mask,
  input  logic [65:0]  sm4_iss_addr,
  output logic         sm4_iss_ready,
  output logic         sm4_drn_valid,
  output logic [255:0] sm4_drn_data,
  output logic [5:0]   sm4_drn_warp,
  output logic [7:0]   sm4_drn_dest,
  output logic [1:0]   sm4_drn_line,
  output logic [7:0]   sm4_drn_lanes,
  output logic         sm4_drn_last,
  input  logic         sm4_drn_ready,
  output logic         sm4_wake_valid,
  output logic [5:0]   sm4_wake_warp,
  output logic [1:0]   sm4_wake_group,

  // SM ports of slice 5
  input  logic         sm5_iss_valid,
  input  logic [5:0]   sm5_iss_warp,
  input  logic [7:0]   sm5_iss_dest,
  input  logic [31:0]  sm5_iss_mask,
  input  logic [65:0]  sm5_iss_addr,
  output logic         sm5_iss_ready,
  output logic         sm5_drn_valid,
  output logic [255:0] sm5_drn_data,
  output logic [5:0]   sm5_drn_warp,
  output logic [7:0]   sm5_drn_dest,
  output logic [1:0]   sm5_drn_line,
  output logic [7:0]   sm5_drn_lanes,
  output logic         sm5_drn_last,
  input  logic         sm5_drn_ready,
  output logic         sm5_wake_valid,
  output logic [5:0]   sm5_wake_warp,
  output logic [1:0]   sm5_wake_group,

  // SM ports of slice 6
  input  logic         sm6_iss_valid,
  input  logic [5:0]   sm6_iss_warp,
  input  logic [7:0]   sm6_iss_dest,
  input  logic [31:0]  sm6_iss_mask,
  input  logic [65:0]  sm6_iss_addr,
  output logic         sm6_iss_ready,
  output logic         sm6_drn_valid,
  output logic [255:0] sm6_drn_data,
  output logic [5:0]   sm6_drn_warp,
  output logic [7:0]   sm6_drn_dest,
  output logic [1:0]   sm6_drn_line,
  output logic [7:0]   sm6_drn_lanes,
  output logic         sm6_drn_last,
  input  logic         sm6_drn_ready,
  output logic         sm6_wake_valid,
  output logic [5:0]   sm6_wake_warp,
  output logic [1:0]   sm6_wake_group,

  // SM ports of slice 7
  input  logic         sm7_iss_valid,
  input  logic [5:0]   sm7_iss_warp,
  input  logic [7:0]   sm7_iss_dest,
  input  logic [31:0]  sm7_iss_mask,
  input  logic [65:0]  sm7_iss_addr,
  output logic         sm7_iss_ready,
  output logic         sm7_drn_valid,
  output logic [255:0] sm7_drn_data,
  output logic [5:0]   sm7_drn_warp,
  output logic [7:0]   sm7_drn_dest,
  output logic [1:0]   sm7_drn_line,
  output logic [7:0]   sm7_drn_lanes,
  output logic         sm7_drn_last,
  input  logic         sm7_drn_ready,
  output logic         sm7_wake_valid,
  output logic [5:0]   sm7_wake_warp,
  output logic [1:0]   sm7_wake_group,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [67:0]  scan_in,
  output logic [67:0]  scan_out
);

  // Resets
  logic [SLICES-1:0] slice_rst_n;
  logic              core_rst_n;
  logic              port_rst_n;
  logic              register_rst_n;

  rlq_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .slice_rst_n    (slice_rst_n),
    .core_rst_n     (core_rst_n),
    .link_ready     (link_rtn_ready),
    .port_rst_n     (port_rst_n),
    .register_rst_n (register_rst_n)
  );

  // Slice connections
  logic [SLICES-1:0]                   slice_rtn_valid;
  logic [SLICES-1:0][HALF_BITS-1:0]    slice_rtn_data;
  logic [SLICES-1:0][RTN_TAG_BITS-1:0] slice_rtn_tag;
  logic [SLICES-1:0][2:0]              slice_drop;
  logic [SLICES-1:0][2:0]              slice_rtn_drop;
  logic [SLICES-1:0]                   slice_req_valid;
  logic [SLICES-1:0][REQ_BITS-1:0]     slice_req_data;
  logic [SLICES-1:0]                   slice_req_ready;
  logic [SLICES-1:0]                   slice_bist_start;
  logic [SLICES-1:0]                   slice_bist_busy;
  logic [SLICES-1:0][SLICE_MACROS-1:0] slice_bist_fail;

  // Return ingress
  logic [SLICES-1:0]                            queue_pop;
  logic [INGRESS_ENTRIES-1:0]                   entry_pop;
  logic [SLICES-1:0]                            slice_remain;
  logic [INGRESS_ENTRIES-1:0]                   entry_head_next;
  logic [1:0][SLICES-1:0]                       lane_arrive;
  logic [1:0][INGRESS_ENTRIES-1:0]              lane_entry;
  logic [1:0][HALF_BITS-1:0]                    arrival_data;
  logic [1:0][RTN_TAG_BITS-1:0]                 arrival_tag;
  logic [INGRESS_ENTRIES-1:0][SLICES-1:0]       entry_slice;
  logic [INGRESS_ENTRIES-1:0][HALF_BITS-1:0]    entry_data;
  logic [INGRESS_ENTRIES-1:0][RTN_TAG_BITS-1:0] entry_tag;

  rlq_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .link_rtn_ready  (link_rtn_ready),
    .link_rtn_valid  (link_rtn_valid),
    .link_rtn_data   (link_rtn_data),
    .link_rtn_tag    (link_rtn_tag),
    .link_rtn_credit (link_rtn_credit),
    .queue_pop       (queue_pop),
    .entry_pop       (entry_pop),
    .slice_remain    (slice_remain),
    .entry_head_next (entry_head_next),
    .lane_arrive     (lane_arrive),
    .lane_entry      (lane_entry),
    .arrival_data    (arrival_data),
    .arrival_tag     (arrival_tag),
    .entry_slice     (entry_slice),
    .entry_data      (entry_data),
    .entry_tag       (entry_tag)
  );

  // Return crossbar
  logic [SLICES-1:0]            pick_valid;
  logic [SLICES-1:0]            pick_lane;
  logic [1:0][RTN_TAG_BITS-1:0] lane_tag;
  logic [1:0][HALF_BITS-1:0]    lane_data;

  rlq_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slice_remain    (slice_remain),
    .entry_head_next (entry_head_next),
    .lane_arrive     (lane_arrive),
    .lane_entry      (lane_entry),
    .arrival_data    (arrival_data),
    .arrival_tag     (arrival_tag),
    .entry_slice     (entry_slice),
    .entry_data      (entry_data),
    .entry_tag       (entry_tag),
    .queue_pop       (queue_pop),
    .entry_pop       (entry_pop),
    .pick_valid      (pick_valid),
    .pick_lane       (pick_lane),
    .lane_tag        (lane_tag),
    .lane_data       (lane_data)
  );

  // Final select and register beside each slice
  rlq_xbar_final u_xbar_final_0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[0]),
    .pick_lane  (pick_lane[0]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[0]),
    .rtn_data   (slice_rtn_data[0]),
    .rtn_tag    (slice_rtn_tag[0]),
    .slice_drop (slice_drop[0]),
    .drop       (slice_rtn_drop[0])
  );

  rlq_xbar_final u_xbar_final_1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[1]),
    .pick_lane  (pick_lane[1]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[1]),
    .rtn_data   (slice_rtn_data[1]),
    .rtn_tag    (slice_rtn_tag[1]),
    .slice_drop (slice_drop[1]),
    .drop       (slice_rtn_drop[1])
  );

  rlq_xbar_final u_xbar_final_2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[2]),
    .pick_lane  (pick_lane[2]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[2]),
    .rtn_data   (slice_rtn_data[2]),
    .rtn_tag    (slice_rtn_tag[2]),
    .slice_drop (slice_drop[2]),
    .drop       (slice_rtn_drop[2])
  );

  rlq_xbar_final u_xbar_final_3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[3]),
    .pick_lane  (pick_lane[3]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[3]),
    .rtn_data   (slice_rtn_data[3]),
    .rtn_tag    (slice_rtn_tag[3]),
    .slice_drop (slice_drop[3]),
    .drop       (slice_rtn_drop[3])
  );

  rlq_xbar_final u_xbar_final_4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[4]),
    .pick_lane  (pick_lane[4]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[4]),
    .rtn_data   (slice_rtn_data[4]),
    .rtn_tag    (slice_rtn_tag[4]),
    .slice_drop (slice_drop[4]),
    .drop       (slice_rtn_drop[4])
  );

  rlq_xbar_final u_xbar_final_5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[5]),
    .pick_lane  (pick_lane[5]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[5]),
    .rtn_data   (slice_rtn_data[5]),
    .rtn_tag    (slice_rtn_tag[5]),
    .slice_drop (slice_drop[5]),
    .drop       (slice_rtn_drop[5])
  );

  rlq_xbar_final u_xbar_final_6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[6]),
    .pick_lane  (pick_lane[6]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[6]),
    .rtn_data   (slice_rtn_data[6]),
    .rtn_tag    (slice_rtn_tag[6]),
    .slice_drop (slice_drop[6]),
    .drop       (slice_rtn_drop[6])
  );

  rlq_xbar_final u_xbar_final_7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .scan_en    (scan_en),
    .pick_valid (pick_valid[7]),
    .pick_lane  (pick_lane[7]),
    .lane_tag   (lane_tag),
    .lane_data  (lane_data),
    .rtn_valid  (slice_rtn_valid[7]),
    .rtn_data   (slice_rtn_data[7]),
    .rtn_tag    (slice_rtn_tag[7]),
    .slice_drop (slice_drop[7]),
    .drop       (slice_rtn_drop[7])
  );

  // Request merge
  logic [1:0]                    arm_valid;
  logic [1:0][LINK_REQ_BITS-1:0] arm_data;
  logic [1:0]                    arm_ready;

  rlq_req_merge_arm #(
    .FIRST_SLICE (0)
  ) u_req_merge_north (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req_valid (slice_req_valid[3:0]),
    .req_data  (slice_req_data[3:0]),
    .req_ready (slice_req_ready[3:0]),
    .arm_valid (arm_valid[0]),
    .arm_data  (arm_data[0]),
    .arm_ready (arm_ready[0])
  );

  rlq_req_merge_arm #(
    .FIRST_SLICE (4)
  ) u_req_merge_east (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req_valid (slice_req_valid[7:4]),
    .req_data  (slice_req_data[7:4]),
    .req_ready (slice_req_ready[7:4]),
    .arm_valid (arm_valid[1]),
    .arm_data  (arm_data[1]),
    .arm_ready (arm_ready[1])
  );

  rlq_req_merge u_req_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .arm_valid      (arm_valid),
    .arm_data       (arm_data),
    .arm_ready      (arm_ready),
    .link_req_valid (link_req_valid),
    .link_req_data  (link_req_data),
    .link_req_ready (link_req_ready)
  );

  // Register port
  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] read_data;

  rlq_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .rst_n         (register_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  rlq_reg_port_core u_reg_port_core (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .block_ready   (core_rst_n),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .read_data     (read_data)
  );

  rlq_reg_block u_reg_block (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .read_data    (read_data),
    .bist_start   (slice_bist_start),
    .bist_busy    (slice_bist_busy),
    .bist_fail    (slice_bist_fail),
    .rtn_drop     (slice_rtn_drop)
  );

  // Slices

  rlq_slice_n u_slice_0 (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .rtn_valid     (slice_rtn_valid[0]),
    .rtn_data      (slice_rtn_data[0]),
    .rtn_tag       (slice_rtn_tag[0]),
    .rtn_drop      (slice_drop[0]),
    .req_valid     (slice_req_valid[0]),
    .req_data      (slice_req_data[0]),
    .req_ready     (slice_req_ready[0]),
    .sm_iss_valid  (sm0_iss_valid),
    .sm_iss_warp   (sm0_iss_warp),
    .sm_iss_dest   (sm0_iss_dest),
    .sm_iss_mask   (sm0_iss_mask),
    .sm_iss_addr   (sm0_iss_addr),
    .sm_iss_ready  (sm0_iss_ready),
    .sm_drn_valid  (sm0_drn_valid),
    .sm_drn_data   (sm0_drn_data),
    .sm_drn_warp   (sm0_drn_warp),
    .sm_drn_dest   (sm0_drn_dest),
    .sm_drn_line   (sm0_drn_line),
    .sm_drn_lanes  (sm0_drn_lanes),
    .sm_drn_last   (sm0_drn_last),
    .sm_drn_ready  (sm0_drn_ready),
    .sm_wake_valid (sm0_wake_valid),
    .sm_wake_warp  (sm0_wake_warp),
    .sm_wake_group (sm0_wake_group),
    .bist_start    (slice_bist_start[0]),
    .bist_busy     (slice_bist_busy[0]),
    .bist_fail     (slice_bist_fail[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  rlq_slice_n u_slice_1 (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .rtn_valid     (slice_rtn_valid[1]),
    .rtn_data      (slice_rtn_data[1]),
    .rtn_tag       (slice_rtn_tag[1]),
    .rtn_drop      (slice_drop[1]),
    .req_valid     (slice_req_valid[1]),
    .req_data      (slice_req_data[1]),
    .req_ready     (slice_req_ready[1]),
    .sm_iss_valid  (sm1_iss_valid),
    .sm_iss_warp   (sm1_iss_warp),
    .sm_iss_dest   (sm1_iss_dest),
    .sm_iss_mask   (sm1_iss_mask),
    .sm_iss_addr   (sm1_iss_addr),
    .sm_iss_ready  (sm1_iss_ready),
    .sm_drn_valid  (sm1_drn_valid),
    .sm_drn_data   (sm1_drn_data),
    .sm_drn_warp   (sm1_drn_warp),
    .sm_drn_dest   (sm1_drn_dest),
    .sm_drn_line   (sm1_drn_line),
    .sm_drn_lanes  (sm1_drn_lanes),
    .sm_drn_last   (sm1_drn_last),
    .sm_drn_ready  (sm1_drn_ready),
    .sm_wake_valid (sm1_wake_valid),
    .sm_wake_warp  (sm1_wake_warp),
    .sm_wake_group (sm1_wake_group),
    .bist_start    (slice_bist_start[1]),
    .bist_busy     (slice_bist_busy[1]),
    .bist_fail     (slice_bist_fail[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  rlq_slice_n u_slice_2 (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .rtn_valid     (slice_rtn_valid[2]),
    .rtn_data      (slice_rtn_data[2]),
    .rtn_tag       (slice_rtn_tag[2]),
    .rtn_drop      (slice_drop[2]),
    .req_valid     (slice_req_valid[2]),
    .req_data      (slice_req_data[2]),
    .req_ready     (slice_req_ready[2]),
    .sm_iss_valid  (sm2_iss_valid),
    .sm_iss_warp   (sm2_iss_warp),
    .sm_iss_dest   (sm2_iss_dest),
    .sm_iss_mask   (sm2_iss_mask),
    .sm_iss_addr   (sm2_iss_addr),
    .sm_iss_ready  (sm2_iss_ready),
    .sm_drn_valid  (sm2_drn_valid),
    .sm_drn_data   (sm2_drn_data),
    .sm_drn_warp   (sm2_drn_warp),
    .sm_drn_dest   (sm2_drn_dest),
    .sm_drn_line   (sm2_drn_line),
    .sm_drn_lanes  (sm2_drn_lanes),
    .sm_drn_last   (sm2_drn_last),
    .sm_drn_ready  (sm2_drn_ready),
    .sm_wake_valid (sm2_wake_valid),
    .sm_wake_warp  (sm2_wake_warp),
    .sm_wake_group (sm2_wake_group),
    .bist_start    (slice_bist_start[2]),
    .bist_busy     (slice_bist_busy[2]),
    .bist_fail     (slice_bist_fail[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  rlq_slice_n u_slice_3 (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .rtn_valid     (slice_rtn_valid[3]),
    .rtn_data      (slice_rtn_data[3]),
    .rtn_tag       (slice_rtn_tag[3]),
    .rtn_drop      (slice_drop[3]),
    .req_valid     (slice_req_valid[3]),
    .req_data      (slice_req_data[3]),
    .req_ready     (slice_req_ready[3]),
    .sm_iss_valid  (sm3_iss_valid),
    .sm_iss_warp   (sm3_iss_warp),
    .sm_iss_dest   (sm3_iss_dest),
    .sm_iss_mask   (sm3_iss_mask),
    .sm_iss_addr   (sm3_iss_addr),
    .sm_iss_ready  (sm3_iss_ready),
    .sm_drn_valid  (sm3_drn_valid),
    .sm_drn_data   (sm3_drn_data),
    .sm_drn_warp   (sm3_drn_warp),
    .sm_drn_dest   (sm3_drn_dest),
    .sm_drn_line   (sm3_drn_line),
    .sm_drn_lanes  (sm3_drn_lanes),
    .sm_drn_last   (sm3_drn_last),
    .sm_drn_ready  (sm3_drn_ready),
    .sm_wake_valid (sm3_wake_valid),
    .sm_wake_warp  (sm3_wake_warp),
    .sm_wake_group (sm3_wake_group),
    .bist_start    (slice_bist_start[3]),
    .bist_busy     (slice_bist_busy[3]),
    .bist_fail     (slice_bist_fail[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  rlq_slice_e u_slice_4 (
    .clk           (clk),
    .rst_n         (slice_rst_n[4]),
    .rtn_valid     (slice_rtn_valid[4]),
    .rtn_data      (slice_rtn_data[4]),
    .rtn_tag       (slice_rtn_tag[4]),
    .rtn_drop      (slice_drop[4]),
    .req_valid     (slice_req_valid[4]),
    .req_data      (slice_req_data[4]),
    .req_ready     (slice_req_ready[4]),
    .sm_iss_valid  (sm4_iss_valid),
    .sm_iss_warp   (sm4_iss_warp),
    .sm_iss_dest   (sm4_iss_dest),
    .sm_iss_mask   (sm4_iss_mask),
    .sm_iss_addr   (sm4_iss_addr),
    .sm_iss_ready  (sm4_iss_ready),
    .sm_drn_valid  (sm4_drn_valid),
    .sm_drn_data   (sm4_drn_data),
    .sm_drn_warp   (sm4_drn_warp),
    .sm_drn_dest   (sm4_drn_dest),
    .sm_drn_line   (sm4_drn_line),
    .sm_drn_lanes  (sm4_drn_lanes),
    .sm_drn_last   (sm4_drn_last),
    .sm_drn_ready  (sm4_drn_ready),
    .sm_wake_valid (sm4_wake_valid),
    .sm_wake_warp  (sm4_wake_warp),
    .sm_wake_group (sm4_wake_group),
    .bist_start    (slice_bist_start[4]),
    .bist_busy     (slice_bist_busy[4]),
    .bist_fail     (slice_bist_fail[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[39:32]),
    .scan_out      (scan_out[39:32])
  );

  rlq_slice_e u_slice_5 (
    .clk           (clk),
    .rst_n         (slice_rst_n[5]),
    .rtn_valid     (slice_rtn_valid[5]),
    .rtn_data      (slice_rtn_data[5]),
    .rtn_tag       (slice_rtn_tag[5]),
    .rtn_drop      (slice_drop[5]),
    .req_valid     (slice_req_valid[5]),
    .req_data      (slice_req_data[5]),
    .req_ready     (slice_req_ready[5]),
    .sm_iss_valid  (sm5_iss_valid),
    .sm_iss_warp   (sm5_iss_warp),
    .sm_iss_dest   (sm5_iss_dest),
    .sm_iss_mask   (sm5_iss_mask),
    .sm_iss_addr   (sm5_iss_addr),
    .sm_iss_ready  (sm5_iss_ready),
    .sm_drn_valid  (sm5_drn_valid),
    .sm_drn_data   (sm5_drn_data),
    .sm_drn_warp   (sm5_drn_warp),
    .sm_drn_dest   (sm5_drn_dest),
    .sm_drn_line   (sm5_drn_line),
    .sm_drn_lanes  (sm5_drn_lanes),
    .sm_drn_last   (sm5_drn_last),
    .sm_drn_ready  (sm5_drn_ready),
    .sm_wake_valid (sm5_wake_valid),
    .sm_wake_warp  (sm5_wake_warp),
    .sm_wake_group (sm5_wake_group),
    .bist_start    (slice_bist_start[5]),
    .bist_busy     (slice_bist_busy[5]),
    .bist_fail     (slice_bist_fail[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:40]),
    .scan_out      (scan_out[47:40])
  );

  rlq_slice_e u_slice_6 (
    .clk           (clk),
    .rst_n         (slice_rst_n[6]),
    .rtn_valid     (slice_rtn_valid[6]),
    .rtn_data      (slice_rtn_data[6]),
    .rtn_tag       (slice_rtn_tag[6]),
    .rtn_drop      (slice_drop[6]),
    .req_valid     (slice_req_valid[6]),
    .req_data      (slice_req_data[6]),
    .req_ready     (slice_req_ready[6]),
    .sm_iss_valid  (sm6_iss_valid),
    .sm_iss_warp   (sm6_iss_warp),
    .sm_iss_dest   (sm6_iss_dest),
    .sm_iss_mask   (sm6_iss_mask),
    .sm_iss_addr   (sm6_iss_addr),
    .sm_iss_ready  (sm6_iss_ready),
    .sm_drn_valid  (sm6_drn_valid),
    .sm_drn_data   (sm6_drn_data),
    .sm_drn_warp   (sm6_drn_warp),
    .sm_drn_dest   (sm6_drn_dest),
    .sm_drn_line   (sm6_drn_line),
    .sm_drn_lanes  (sm6_drn_lanes),
    .sm_drn_last   (sm6_drn_last),
    .sm_drn_ready  (sm6_drn_ready),
    .sm_wake_valid (sm6_wake_valid),
    .sm_wake_warp  (sm6_wake_warp),
    .sm_wake_group (sm6_wake_group),
    .bist_start    (slice_bist_start[6]),
    .bist_busy     (slice_bist_busy[6]),
    .bist_fail     (slice_bist_fail[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[55:48]),
    .scan_out      (scan_out[55:48])
  );

  rlq_slice_e u_slice_7 (
    .clk           (clk),
    .rst_n         (slice_rst_n[7]),
    .rtn_valid     (slice_rtn_valid[7]),
    .rtn_data      (slice_rtn_data[7]),
    .rtn_tag       (slice_rtn_tag[7]),
    .rtn_drop      (slice_drop[7]),
    .req_valid     (slice_req_valid[7]),
    .req_data      (slice_req_data[7]),
    .req_ready     (slice_req_ready[7]),
    .sm_iss_valid  (sm7_iss_valid),
    .sm_iss_warp   (sm7_iss_warp),
    .sm_iss_dest   (sm7_iss_dest),
    .sm_iss_mask   (sm7_iss_mask),
    .sm_iss_addr   (sm7_iss_addr),
    .sm_iss_ready  (sm7_iss_ready),
    .sm_drn_valid  (sm7_drn_valid),
    .sm_drn_data   (sm7_drn_data),
    .sm_drn_warp   (sm7_drn_warp),
    .sm_drn_dest   (sm7_drn_dest),
    .sm_drn_line   (sm7_drn_line),
    .sm_drn_lanes  (sm7_drn_lanes),
    .sm_drn_last   (sm7_drn_last),
    .sm_drn_ready  (sm7_drn_ready),
    .sm_wake_valid (sm7_wake_valid),
    .sm_wake_warp  (sm7_wake_warp),
    .sm_wake_group (sm7_wake_group),
    .bist_start    (slice_bist_start[7]),
    .bist_busy     (slice_bist_busy[7]),
    .bist_fail     (slice_bist_fail[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[63:56]),
    .scan_out      (scan_out[63:56])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[67:64] = '0;

endmodule
