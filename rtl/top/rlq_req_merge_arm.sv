// Request merge for one arm
module rlq_req_merge_arm
  import rlq_pkg::*;
#(
  parameter int FIRST_SLICE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // slice request ports
  input  logic [3:0]                    req_valid,
  input  logic [3:0][REQ_BITS-1:0]      req_data,
  output logic [3:0]                    req_ready,

  // arm request toward the junction
  output logic                          arm_valid,
  output logic [LINK_REQ_BITS-1:0]      arm_data,
  input  logic                          arm_ready
);

  localparam int ARM_SLICES = 4;

  // Request buffers
  // Each slice writes a buffer of two entries beside it. Its ready is a
  // register that is low only while both entries are full, so no path runs
  // from one slice's request pins to another's, and one slice alone can
  // still move a request every cycle.
  logic [ARM_SLICES-1:0]                    head_valid;
  logic [ARM_SLICES-1:0][REQ_BITS-1:0]      head_data;
  logic [ARM_SLICES-1:0]                    pop;

  for (genvar s = 0; s < ARM_SLICES; s++) begin : g_buffer
    logic [1:0]                slot_valid;
    logic [1:0][REQ_BITS-1:0]  slot_data;
    logic                      write_slot;
    logic                      read_slot;
    logic                      push_slot;
    logic [1:0]                slot_write;
    logic [1:0]                slot_valid_next;

    assign push_slot = req_valid[s] & req_ready[s];
    assign slot_write[0] = push_slot & ~write_slot;
    assign slot_write[1] = push_slot & write_slot;

    always_comb begin
      slot_valid_next = slot_valid;
      if (pop[s]) begin
        slot_valid_next[read_slot] = 1'b0;
      end
      slot_valid_next |= slot_write;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid <= '0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        req_ready[s] <= 1'b0;
      end else begin
        slot_valid <= slot_valid_next;
        write_slot <= write_slot ^ push_slot;
        read_slot <= read_slot ^ pop[s];
        req_ready[s] <= ~&slot_valid_next;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic slot_clk;

      rlq_clock_gate u_gate (
        .clk     (clk),
        .rst_n   (rst_n),
        .enable  (slot_write[k]),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_data[k] <= req_data[s];
      end
    end

    assign head_valid[s] = |slot_valid;
    assign head_data[s] = read_slot ? slot_data[1] : slot_data[0];
  end

  // Pick one buffer, round-robin
  // ahead[s] holds the slices served before slice s. The grant reads only
  // registers, so neither arm_ready nor link_req_ready reaches a slice in
  // the same cycle.
  logic                                  skid_valid;
  logic [ARM_SLICES-1:0][ARM_SLICES-1:0] ahead;
  logic [ARM_SLICES-1:0]                 grant;
  logic [ARM_SLICES-1:0]                 turn_next;
  logic                                  push;

  for (genvar s = 0; s < ARM_SLICES; s++) begin : g_grant
    assign grant[s] = head_valid[s] & ~|(head_valid & ahead[s]);
  end

  assign pop = grant & {ARM_SLICES{~skid_valid}};
  assign push = |pop;

  // move the turn past the slice served
  always_comb begin
    logic passed;
    passed = 1'b0;
    for (int s = 0; s < ARM_SLICES; s++) begin
      turn_next[s] = passed;
      passed |= grant[s];
    end
  end

  always_ff @(posedge clk) begin
    logic [ARM_SLICES-1:0] row;
    logic [ARM_SLICES-1:0] held_row;
    for (int s = 0; s < ARM_SLICES; s++) begin
      held_row = ahead[s];
      for (int j = 0; j < ARM_SLICES; j++) begin
        if (!rst_n) begin
          row[j] = j < s;
        end else if (push) begin
          row[j] = (j < s) ? turn_next[j] | ~turn_next[s] : turn_next[j] & ~turn_next[s];
        end else begin
          row[j] = held_row[j];
        end
      end
      ahead[s] <= row;
    end
  end

  // add the slice field
  logic [ARM_SLICES-1:0][LINK_REQ_BITS-1:0] request;
  logic [LINK_REQ_BITS-1:0]                 picked;

  for (genvar s = 0; s < ARM_SLICES; s++) begin : g_request
    assign request[s] = {3'(FIRST_SLICE + s), head_data[s]};
  end

  always_comb begin
    picked = '0;
    for (int s = 0; s < ARM_SLICES; s++) begin
      picked |= {LINK_REQ_BITS{pop[s]}} & request[s];
    end
  end

  // Arm register with skid
  // The skid register takes the pick while the arm register waits. The pick
  // uses pop as its select, which is zero while the skid is full, so the arm
  // register needs no select of its own.
  logic [LINK_REQ_BITS-1:0] skid_data;
  logic                     advance;
  logic                     arm_load;
  logic                     skid_load;
  logic                     arm_clk;
  logic                     skid_clk;

  assign advance = ~arm_valid | arm_ready;
  assign arm_load = advance & (skid_valid | push);
  assign skid_load = ~advance & push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      arm_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | push;
    end
  end

  rlq_clock_gate u_arm_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (arm_load),
    .scan_en (scan_en),
    .gclk    (arm_clk)
  );

  always_ff @(posedge arm_clk) begin
    arm_data <= ({LINK_REQ_BITS{skid_valid}} & skid_data) | picked;
  end

  rlq_clock_gate u_skid_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= picked;
  end

endmodule
