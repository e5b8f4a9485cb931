// Link return ingress
module rlq_ingress
  import rlq_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // link return port
  input  logic                                         link_rtn_ready,
  input  logic [1:0]                                   link_rtn_valid,
  input  logic [2*HALF_BITS-1:0]                       link_rtn_data,
  input  logic [2*LINK_TAG_BITS-1:0]                   link_rtn_tag,
  output logic [1:0]                                   link_rtn_credit,

  // queue state toward the crossbar pick
  input  logic [SLICES-1:0]                            queue_pop,
  input  logic [INGRESS_ENTRIES-1:0]                   entry_pop,
  output logic [SLICES-1:0]                            slice_remain,
  output logic [INGRESS_ENTRIES-1:0]                   entry_head_next,
  output logic [1:0][SLICES-1:0]                       lane_arrive,
  output logic [1:0][INGRESS_ENTRIES-1:0]              lane_entry,
  output logic [1:0][HALF_BITS-1:0]                    arrival_data,
  output logic [1:0][RTN_TAG_BITS-1:0]                 arrival_tag,
  output logic [INGRESS_ENTRIES-1:0][SLICES-1:0]       entry_slice,
  output logic [INGRESS_ENTRIES-1:0][HALF_BITS-1:0]    entry_data,
  output logic [INGRESS_ENTRIES-1:0][RTN_TAG_BITS-1:0] entry_tag
);

  localparam int ENTRIES = INGRESS_ENTRIES;

  function automatic logic [ENTRIES-1:0] first_one(input logic [ENTRIES-1:0] bits);
    logic below;
    below = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_one[e] = bits[e] & ~below;
      below |= bits[e];
    end
  endfunction

  function automatic logic [ENTRIES-1:0] second_one(input logic [ENTRIES-1:0] bits);
    logic below;
    logic twice_below;
    below = 1'b0;
    twice_below = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      second_one[e] = bits[e] & below & ~twice_below;
      twice_below |= bits[e] & below;
      below |= bits[e];
    end
  endfunction

  // Pin registers
  // Every return is registered at the pins before it is allocated and
  // linked, so that the link's input delay is followed by one flop stage
  // only. The credit count covers this stage, since a return held here
  // always has a free entry waiting for it.
  logic [1:0]                 rtn_valid;
  logic [2*HALF_BITS-1:0]     rtn_data;
  logic [2*LINK_TAG_BITS-1:0] rtn_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtn_valid <= '0;
    end else begin
      rtn_valid <= link_rtn_valid & {2{link_rtn_ready}};
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_pin
    logic pin_clk;

    rlq_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (link_rtn_valid[k]),
      .scan_en (scan_en),
      .gclk    (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      rtn_data[k*HALF_BITS +: HALF_BITS] <= link_rtn_data[k*HALF_BITS +: HALF_BITS];
      rtn_tag[k*LINK_TAG_BITS +: LINK_TAG_BITS] <= link_rtn_tag[k*LINK_TAG_BITS +: LINK_TAG_BITS];
    end
  end

  // split the two lanes
  logic [1:0]                   accept;
  logic [1:0][RTN_TAG_BITS-1:0] lane_tag;
  logic [1:0][HALF_BITS-1:0]    lane_data;
  logic [1:0][2:0]              lane_slice_index;
  logic [1:0][SLICES-1:0]       lane_slice;

  assign accept = rtn_valid;

  for (genvar k = 0; k < 2; k++) begin : g_lane
    assign lane_data[k] = rtn_data[k*HALF_BITS +: HALF_BITS];
    assign lane_tag[k] = rtn_tag[k*LINK_TAG_BITS +: RTN_TAG_BITS];
    assign lane_slice_index[k] = rtn_tag[k*LINK_TAG_BITS+RTN_TAG_BITS +: 3];

    for (genvar s = 0; s < SLICES; s++) begin : g_decode
      assign lane_slice[k][s] = lane_slice_index[k] == 3'(s);
    end
  end

  // Entry allocation
  // first_free and second_free name the entries that lane 0 and lane 1 write
  // next, kept one-hot in registers so that nothing is searched after the
  // pins. With a single entry left both point to it, which is safe because
  // the link then holds at most one credit.
  logic [ENTRIES-1:0] first_free;
  logic [ENTRIES-1:0] second_free;
  logic [ENTRIES-1:0] free_pool;
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_release;
  logic [1:0][ENTRIES-1:0] entry_new;

  assign arrival_data = lane_data;
  assign arrival_tag = lane_tag;
  assign lane_entry[0] = first_free;
  assign lane_entry[1] = second_free;
  assign entry_new[0] = {ENTRIES{accept[0]}} & first_free;
  assign entry_new[1] = {ENTRIES{accept[1]}} & second_free;
  assign entry_write = entry_new[0] | entry_new[1];

  // Choose the lane for the shared entry
  // Only the entry that both pointers name needs the valid pins to choose
  // its lane, so that choice is made once here and every other entry
  // selects its lane from the pointer registers alone.
  logic [HALF_BITS-1:0]    shared_data;
  logic [RTN_TAG_BITS-1:0] shared_tag;
  logic [SLICES-1:0]       shared_slice;

  assign shared_data = accept[1] ? lane_data[1] : lane_data[0];
  assign shared_tag = accept[1] ? lane_tag[1] : lane_tag[0];
  assign shared_slice = accept[1] ? lane_slice[1] : lane_slice[0];

  // write the return buffer
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                    entry_clk;
    logic [HALF_BITS-1:0]    data;
    logic [RTN_TAG_BITS-1:0] tag;
    logic [SLICES-1:0]       slice;

    rlq_clock_gate u_gate (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (entry_write[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (first_free[e] && second_free[e]) begin
        data <= shared_data;
        tag <= shared_tag;
        slice <= shared_slice;
      end else if (second_free[e]) begin
        data <= lane_data[1];
        tag <= lane_tag[1];
        slice <= lane_slice[1];
      end else begin
        data <= lane_data[0];
        tag <= lane_tag[0];
        slice <= lane_slice[0];
      end
    end

    assign entry_data[e] = data;
    assign entry_tag[e] = tag;
    assign entry_slice[e] = slice;
  end

  // Refill the write pointers
  // An entry read out joins the pool at the edge that ends its pop, and the
  // pointers take it one edge later. Its credit is on the pins in between,
  // so the link cannot send against it before the pointers hold it.
  logic [ENTRIES-1:0] spare_first;
  logic [ENTRIES-1:0] spare_second;
  logic               shared_free;
  logic               first_kept;
  logic               second_kept;
  logic [ENTRIES-1:0] first_free_next;
  logic [ENTRIES-1:0] second_free_next;
  logic [ENTRIES-1:0] spare_taken;

  assign spare_first = first_one(free_pool);
  assign spare_second = second_one(free_pool);
  assign shared_free = |(first_free & second_free);

  // keep a pointer whose entry is not written
  assign first_kept = (|first_free) & ~accept[0] & ~(accept[1] & shared_free);
  assign second_kept = (|second_free) & ~accept[1] & ~(accept[0] & shared_free);

  always_comb begin
    if (first_kept && second_kept && !shared_free) begin
      first_free_next = first_free;
      second_free_next = second_free;
      spare_taken = '0;
    end else if (first_kept) begin
      first_free_next = first_free;
      second_free_next = (|spare_first) ? spare_first : first_free;
      spare_taken = spare_first;
    end else if (second_kept) begin
      first_free_next = (|spare_first) ? spare_first : second_free;
      second_free_next = second_free;
      spare_taken = spare_first;
    end else begin
      first_free_next = spare_first;
      second_free_next = (|spare_second) ? spare_second : spare_first;
      spare_taken = spare_first | spare_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_free <= ENTRIES'(1);
      second_free <= ENTRIES'(2);
      free_pool <= ~ENTRIES'(3);
    end else begin
      first_free <= first_free_next;
      second_free <= second_free_next;
      free_pool <= (free_pool & ~spare_taken) | entry_release;
    end
  end

  // Slice queues
  // Each slice keeps its entries as a linked list in order of acceptance,
  // lane 0 ahead of lane 1. Head and tail are flags on the entries, and the
  // links are one-hot. The crossbar registers its pick for the next cycle,
  // so queue_pop and entry_pop name the heads that leave in this cycle.
  logic [ENTRIES-1:0]              entry_head;
  logic [ENTRIES-1:0]              entry_tail;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_next;
  logic [SLICES-1:0]               queue_valid;
  logic [SLICES-1:0]               push_first;
  logic [SLICES-1:0]               push_second;
  logic [SLICES-1:0]               pushed;
  logic                            same_slice_pair;

  assign push_first = {SLICES{accept[0]}} & lane_slice[0];
  assign push_second = {SLICES{accept[1]}} & lane_slice[1];
  assign pushed = push_first | push_second;
  assign same_slice_pair = accept[0] & accept[1] & (lane_slice_index[0] == lane_slice_index[1]);

  // Present the arrivals to the pick
  // A lane 1 return for lane 0's slice queues behind it and is no new
  // request, so it is left out here.
  assign lane_arrive[0] = push_first;
  assign lane_arrive[1] = push_second & ~push_first;

  // Count the entries of each slice
  // queue_valid and queue_many hold one or more and two or more entries, so
  // the slices that keep an entry after this cycle's pop come from
  // registers through one gate.
  logic [SLICES-1:0][4:0] queue_count;
  logic [SLICES-1:0]      queue_many;
  logic [SLICES-1:0]      remain_many;

  assign slice_remain = (queue_pop & queue_many) | (~queue_pop & queue_valid);

  for (genvar s = 0; s < SLICES; s++) begin : g_count
    assign remain_many[s] = queue_pop[s] ? (queue_count[s] >= 5'd3) : queue_many[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[s] <= '0;
        queue_valid[s] <= 1'b0;
        queue_many[s] <= 1'b0;
      end else begin
        queue_count[s] <= queue_count[s] - 5'(queue_pop[s]) + 5'(push_first[s]) + 5'(push_second[s]);
        queue_valid[s] <= slice_remain[s] | pushed[s];
        queue_many[s] <= remain_many[s] | (slice_remain[s] & pushed[s]) | (push_first[s] & push_second[s]);
      end
    end
  end

  assign entry_release = entry_pop;

  // place the new entries in their queues
  logic first_leads;
  logic second_leads;

  assign first_leads = |(push_first & ~slice_remain);
  assign second_leads = |(push_second & ~slice_remain) & ~same_slice_pair;

  // pass the head to the successor of each entry read out
  logic [ENTRIES-1:0] successor;

  always_comb begin
    successor = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      successor |= {ENTRIES{entry_release[e] & ~entry_tail[e]}} & entry_next[e];
    end
  end

  assign entry_head_next = (entry_head & ~entry_release) | successor;

  // move head and tail flags
  for (genvar e = 0; e < ENTRIES; e++) begin : g_flags
    logic new_first;
    logic new_second;
    logic tail_moves;

    assign new_first = entry_new[0][e];
    assign new_second = entry_new[1][e];
    assign tail_moves = |(entry_slice[e] & pushed);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_head[e] <= 1'b0;
        entry_tail[e] <= 1'b0;
      end else if (new_second) begin
        entry_head[e] <= second_leads;
        entry_tail[e] <= 1'b1;
      end else if (new_first) begin
        entry_head[e] <= first_leads;
        entry_tail[e] <= ~same_slice_pair;
      end else begin
        entry_head[e] <= entry_head_next[e];
        entry_tail[e] <= entry_tail[e] & ~entry_release[e] & ~tail_moves;
      end
    end
  end

  // link each new entry behind its predecessor
  for (genvar e = 0; e < ENTRIES; e++) begin : g_link
    logic link_first;
    logic link_second;

    assign link_first = accept[0] & entry_tail[e] & |(entry_slice[e] & lane_slice[0]);
    assign link_second = accept[1] & (same_slice_pair ? first_free[e] : entry_tail[e] & |(entry_slice[e] & lane_slice[1]));

    always_ff @(posedge clk) begin
      if (link_first) begin
        entry_next[e] <= first_free;
      end else if (link_second) begin
        entry_next[e] <= second_free;
      end
    end
  end

  // Credits
  // The count of credits owed starts at the buffer size and grows by one
  // for each entry read out. The pop is a register, so a freed entry's
  // credit leaves in the next cycle. At most two are returned per cycle.
  logic [4:0] credit_owed;
  logic [4:0] credit_total;
  logic [1:0] released_count;
  logic [1:0] credit_issue;

  always_comb begin
    released_count = '0;
    for (int s = 0; s < SLICES; s++) begin
      released_count += 2'(queue_pop[s]);
    end
  end

  assign credit_total = credit_owed + 5'(released_count);
  assign credit_issue = (credit_total >= 5'd2) ? 2'd2 : credit_total[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 5'(ENTRIES);
      link_rtn_credit <= '0;
    end else begin
      credit_owed <= credit_total - 5'(credit_issue);
      link_rtn_credit <= {credit_issue[1], credit_issue[1] | credit_issue[0]};
    end
  end

endmodule
