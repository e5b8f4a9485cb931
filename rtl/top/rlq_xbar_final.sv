// Crossbar final select
module rlq_xbar_final
  import rlq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // pick for this slice and the return lanes from the junction
  input  logic                         pick_valid,
  input  logic                         pick_lane,
  input  logic [1:0][RTN_TAG_BITS-1:0] lane_tag,
  input  logic [1:0][HALF_BITS-1:0]    lane_data,

  // slice return port
  output logic                         rtn_valid,
  output logic [HALF_BITS-1:0]         rtn_data,
  output logic [RTN_TAG_BITS-1:0]      rtn_tag,

  // drop pulses from the slice, toward the register block
  input  logic [2:0]                   slice_drop,
  output logic [2:0]                   drop
);

  logic return_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_valid <= 1'b0;
    end else begin
      rtn_valid <= pick_valid;
    end
  end

  // Register the drop pulses beside the slice. The register block sits at
  // the junction, up to 500 um away, so its counters see each drop one cycle
  // later than the slice signals it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= '0;
    end else begin
      drop <= slice_drop;
    end
  end

  // register the return
  rlq_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (pick_valid),
    .scan_en (scan_en),
    .gclk    (return_clk)
  );

  always_ff @(posedge return_clk) begin
    if (pick_lane) begin
      rtn_data <= lane_data[1];
      rtn_tag <= lane_tag[1];
    end else begin
      rtn_data <= lane_data[0];
      rtn_tag <= lane_tag[0];
    end
  end

endmodule
