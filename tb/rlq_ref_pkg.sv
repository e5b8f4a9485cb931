// Reference model of namibe-rlq
package rlq_ref_pkg;

  localparam int SLICES = rlq_pkg::SLICES;
  localparam int WARPS = rlq_pkg::WARPS;
  localparam int GROUPS = rlq_pkg::GROUPS;
  localparam int BLOCKS = rlq_pkg::BLOCKS;

  // link return port figures
  // Set here rather than from rlq_pkg, so that an RTL buffer size or pipeline
  // depth that drifts from these values fails.
  localparam int CREDITS = 18;
  localparam int WAKE_LATENCY = 7;
  localparam int CREDIT_DELAY_MAX = 4;
  localparam int MAX_FAILURES = 10;

  // drop reasons as counted in ERROR_N
  localparam int DROP_NOT_IN_FLIGHT = 0;
  localparam int DROP_BELOW_ZERO = 1;
  localparam int DROP_OUTSIDE_BLOCK = 2;
  localparam int DROP_NONE = -1;

  // report failures for the model and the bench
  class rlq_report;
    static int failures = 0;
    static longint cycle = 0;

    static function void fail(string message);
      failures++;
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
      $error("%s", message);
      if (failures >= MAX_FAILURES) begin
        $display("BENCH FAIL stopping after %0d failures", failures);
        $finish;
      end
    endfunction

    static function void note(string message);
      $display("[%0d] %s", cycle, message);
    endfunction
  endclass

  // one load as the SM issues it
  class rlq_load;
    int unsigned serial;
    int slice;
    bit [5:0] warp;
    bit [7:0] dest;
    bit [31:0] mask;
    bit [65:0] addr;
    int lines[$];
    bit hold;

    longint accept_cycle;
    int unsigned order;
    bit has_group;
    bit [1:0] group;
    bit [6:0] block;
    int requests_seen;
    longint first_request_cycle;
    bit [127:0] data [4][2];
    bit returned [4][2];
    bit unknown [4][2];
    int returns_accepted;
    longint last_return_cycle;
    bit woken;
    longint wake_cycle;
    longint first_beat_cycle;
    longint last_beat_cycle;
    bit finished;

    static int unsigned next_serial = 0;

    function new(int slice, bit [5:0] warp, bit [7:0] dest, bit [31:0] mask, bit [65:0] addr);
      this.serial = next_serial++;
      this.slice = slice;
      this.warp = warp;
      this.dest = dest;
      this.mask = mask;
      this.addr = addr;
      for (int j = 0; j < 4; j++) begin
        if (mask[8*j +: 8] != 0) lines.push_back(j);
      end
    endfunction

    // copy for a new issue after a reset
    function rlq_load copy();
      rlq_load other = new(slice, warp, dest, mask, addr);
      other.hold = hold;
      return other;
    endfunction

    function int returns_expected();
      return 2 * lines.size();
    endfunction

    function bit [7:0] lanes(int line);
      return mask[8*line +: 8];
    endfunction

    function bit [255:0] line_data(int line);
      return {data[line][1], data[line][0]};
    endfunction

    // a half that no return wrote holds whatever the slot held before
    function bit line_matches(int line, bit [255:0] value);
      for (int half = 0; half < 2; half++) begin
        if (!unknown[line][half] && value[128*half +: 128] != data[line][half]) return 0;
      end
      return 1;
    endfunction

    function string name();
      return $sformatf("load %0d (slice %0d warp %0d dest %0d mask %08h)", serial, slice, warp, dest, mask);
    endfunction
  endclass

  // one return that the link owes or injects
  class rlq_return;
    rlq_load load;
    int slice;
    bit [20:0] tag;
    int line;
    int half;
    longint ready_cycle;
    int expected_drop;
    bit duplicate;

    function new(rlq_load load, int slice, bit [20:0] tag, int line, int half, longint ready_cycle, int expected_drop);
      this.load = load;
      this.slice = slice;
      this.tag = tag;
      this.line = line;
      this.half = half;
      this.ready_cycle = ready_cycle;
      this.expected_drop = expected_drop;
    endfunction
  endclass

  // link layer with its owed returns and credits
  class rlq_link;
    rlq_return owed [SLICES][$];
    rlq_load requested [SLICES][$];
    int credits;
    longint credit_due [$];
    int owed_total;

    function void clear();
      for (int s = 0; s < SLICES; s++) begin
        owed[s].delete();
        requested[s].delete();
      end
      credits = 0;
      credit_due.delete();
      owed_total = 0;
    endfunction

    // hold a returned credit until the cycle in which the link may send against it
    function void credit_returned(longint usable);
      credit_due.push_back(usable);
    endfunction

    function void release_credits(longint now);
      for (int i = credit_due.size() - 1; i >= 0; i--) begin
        if (credit_due[i] <= now) begin
          credit_due.delete(i);
          credits++;
        end
      end
    endfunction

    function int held_credits();
      return credits + credit_due.size();
    endfunction

    // owe two returns for one accepted request
    function void add_request(rlq_load load, int line, longint earliest, int spread);
      for (int half = 0; half < 2; half++) begin
        bit [20:0] tag = {load.slice[2:0], load.warp, load.group, load.block, line[1:0], half[0]};
        rlq_return r = new(load, load.slice, tag, line, half, earliest + $urandom_range(spread, 0), DROP_NONE);
        owed[load.slice].push_back(r);
        owed_total++;
      end
      if (load.requests_seen == load.lines.size()) requested[load.slice].push_back(load);
    endfunction

    function bit eligible(rlq_return r, longint now);
      return r.ready_cycle <= now && !r.load.hold;
    endfunction

    function int eligible_count(int s, longint now, int limit);
      int count = 0;
      foreach (owed[s][i]) begin
        if (eligible(owed[s][i], now)) count++;
        if (count >= limit) break;
      end
      return count;
    endfunction

    // take one eligible return of slice s, at random from the first few
    function rlq_return take(int s, longint now, bit in_order);
      int candidates[$];
      int pick;
      rlq_return r;
      foreach (owed[s][i]) begin
        if (eligible(owed[s][i], now)) candidates.push_back(i);
        if (candidates.size() >= 12 || (in_order && candidates.size() > 0)) break;
      end
      if (candidates.size() == 0) return null;
      pick = candidates[$urandom_range(candidates.size() - 1, 0)];
      r = owed[s][pick];
      owed[s].delete(pick);
      owed_total--;
      return r;
    endfunction

    // take the owed return of one half line of a load, if it may be sent now
    function rlq_return take_half(rlq_load load, int line, int half, longint now);
      int s = load.slice;
      rlq_return r;
      foreach (owed[s][i]) begin
        r = owed[s][i];
        if (r.load != load || r.line != line || r.half != half) continue;
        if (!eligible(r, now)) return null;
        owed[s].delete(i);
        owed_total--;
        return r;
      end
      return null;
    endfunction

    // take every owed return of the oldest fully requested load of slice s
    function void take_load(int s, longint now, ref rlq_return run[$]);
      rlq_return mine[$];
      rlq_load load;
      while (requested[s].size() > 0) begin
        load = requested[s][0];
        mine.delete();
        foreach (owed[s][i]) begin
          if (owed[s][i].load == load) mine.push_back(owed[s][i]);
        end
        if (mine.size() == 0) begin
          void'(requested[s].pop_front());
          continue;
        end
        if (mine.size() != load.returns_expected() || load.hold) return;
        foreach (mine[i]) begin
          if (mine[i].ready_cycle > now) return;
        end
        void'(requested[s].pop_front());
        for (int i = owed[s].size() - 1; i >= 0; i--) begin
          if (owed[s][i].load == load) begin
            owed[s].delete(i);
            owed_total--;
          end
        end
        mine.shuffle();
        foreach (mine[i]) run.push_back(mine[i]);
        return;
      end
    endfunction
  endclass

  // scoreboard that predicts requests, drain beats, wakes and drop counts
  class rlq_scoreboard;
    rlq_load request_queue [SLICES][$];
    rlq_load zero_pending [SLICES][WARPS][$];
    rlq_load group_owner [SLICES][WARPS][GROUPS];
    longint group_free_since [SLICES][WARPS][GROUPS];
    rlq_load block_owner [SLICES][BLOCKS];
    longint block_free_since [SLICES][BLOCKS];
    bit parity [SLICES];
    int unsigned order_count [SLICES];
    int open_loads [SLICES];
    bit group_used [SLICES][WARPS][GROUPS];

    rlq_load drain_load [SLICES];
    int drain_beat [SLICES];
    bit drain_hold [SLICES];
    bit [280:0] drain_saved [SLICES];

    int expected_errors [SLICES][3];
    int loads_finished;
    int beats_taken;
    int latency_max;
    int latency_min;
    int latency_count;

    function new();
      reset();
      loads_finished = 0;
      beats_taken = 0;
    endfunction

    // discard everything in flight at rst_n, as the SMs and the link do
    function void reset();
      for (int s = 0; s < SLICES; s++) begin
        request_queue[s].delete();
        for (int w = 0; w < WARPS; w++) begin
          zero_pending[s][w].delete();
          for (int g = 0; g < GROUPS; g++) begin
            group_owner[s][w][g] = null;
            group_free_since[s][w][g] = 0;
          end
        end
        for (int b = 0; b < BLOCKS; b++) begin
          block_owner[s][b] = null;
          block_free_since[s][b] = 0;
        end
        parity[s] = 0;
        open_loads[s] = 0;
        drain_load[s] = null;
        drain_beat[s] = 0;
        drain_hold[s] = 0;
        for (int k = 0; k < 3; k++) expected_errors[s][k] = 0;
      end
      latency_max = 0;
      latency_min = 1 << 30;
      latency_count = 0;
    endfunction

    function int groups_used();
      int count = 0;
      foreach (group_used[s, w, g]) count += group_used[s][w][g];
      return count;
    endfunction

    function bit idle();
      for (int s = 0; s < SLICES; s++) begin
        if (open_loads[s] != 0) return 0;
      end
      return 1;
    endfunction

    // line requests of accepted loads that the link request port has not yet carried
    function int requests_owed(int s);
      int count = 0;
      foreach (request_queue[s][i]) count += request_queue[s][i].lines.size() - request_queue[s][i].requests_seen;
      return count;
    endfunction

    // True when the oldest load that owes requests has made one already, or finds a free
    // group of its warp and a free block with no load of mask 0 ahead of it.
    function bit can_request(int s);
      rlq_load head;
      bit group_free = 0;
      bit block_free = 0;
      if (request_queue[s].size() == 0) return 0;
      head = request_queue[s][0];
      if (head.requests_seen > 0) return 1;
      for (int w = 0; w < WARPS; w++) begin
        foreach (zero_pending[s][w][i]) begin
          if (zero_pending[s][w][i].order < head.order) return 0;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (group_owner[s][head.warp][g] == null) group_free = 1;
      end
      for (int b = 0; b < BLOCKS; b++) begin
        if (block_owner[s][b] == null) block_free = 1;
      end
      return group_free && block_free;
    endfunction

    function void issue(rlq_load load, longint now);
      load.accept_cycle = now;
      load.order = order_count[load.slice]++;
      open_loads[load.slice]++;
      if (load.lines.size() == 0) zero_pending[load.slice][load.warp].push_back(load);
      else request_queue[load.slice].push_back(load);
    endfunction

    // an earlier load of the warp with mask 0 holds a group that only its wake shows
    function bit earlier_zero_pending(int s, bit [5:0] warp, int unsigned order);
      foreach (zero_pending[s][warp][i]) begin
        if (zero_pending[s][warp][i].order < order) return 1;
      end
      return 0;
    endfunction

    // Check for the lowest free group of the warp. A group counts as free when it was free
    // at acceptance and still is, since tagging lies between the two.
    function void check_group_choice(rlq_load load, bit [1:0] group);
      int s = load.slice;
      if (earlier_zero_pending(s, load.warp, load.order)) return;

      // an earlier load whose first request is still on its way holds a group not yet seen
      foreach (request_queue[s][i]) begin
        if (request_queue[s][i].warp == load.warp && request_queue[s][i].order < load.order && !request_queue[s][i].has_group) return;
      end
      for (int h = 0; h < group; h++) begin
        if (group_owner[s][load.warp][h] == null && group_free_since[s][load.warp][h] <= load.accept_cycle) begin
          rlq_report::fail($sformatf("%s accepted at %0d took group %0d while group %0d was free from %0d", load.name(), load.accept_cycle, group, h, group_free_since[s][load.warp][h]));
          return;
        end
      end
    endfunction

    function bit block_was_free(int s, int b, rlq_load load);
      return block_owner[s][b] == null && block_free_since[s][b] <= load.accept_cycle;
    endfunction

    // check for the lowest free block of the current parity, else of the other
    function void check_block_choice(rlq_load load, bit [6:0] block);
      int s = load.slice;
      bit p = parity[s];
      if (block[0] != p) begin
        for (int c = p; c < BLOCKS; c += 2) begin
          if (block_was_free(s, c, load)) begin
            rlq_report::fail($sformatf("%s took block %0d against parity %0d while block %0d was free", load.name(), block, p, c));
            break;
          end
        end
      end
      for (int c = block[0]; c < block; c += 2) begin
        if (block_was_free(s, c, load)) begin
          rlq_report::fail($sformatf("%s took block %0d while block %0d was free", load.name(), block, c));
          break;
        end
      end
      parity[s] = !p;
    endfunction

    // match one request transferred at the link request port
    function rlq_load request(bit [95:0] data, longint now, output int line);
      int s = data[95:93];
      bit [5:0] warp = data[92:87];
      bit [1:0] group = data[86:85];
      bit [6:0] block = data[84:78];
      bit [7:0] lanes = data[75:68];
      bit [67:0] line_addr = data[67:0];
      rlq_load load;
      line = data[77:76];
      if (request_queue[s].size() == 0) begin
        rlq_report::fail($sformatf("slice %0d request %024h with no load waiting", s, data));
        return null;
      end
      load = request_queue[s][0];
      if (warp != load.warp || line != load.lines[load.requests_seen] || lanes != load.lanes(line)
          || line_addr != {load.addr, line[1:0]}) begin
        rlq_report::fail($sformatf("slice %0d request warp %0d line %0d lanes %02h addr %017h, expected %s line %0d addr %017h",
                                   s, warp, line, lanes, line_addr, load.name(), load.lines[load.requests_seen],
                                   {load.addr, load.lines[load.requests_seen][1:0]}));
        return null;
      end
      if (load.requests_seen == 0) begin
        load.first_request_cycle = now;
        if (group_owner[s][warp][group] != null) begin
          rlq_report::fail($sformatf("%s took group %0d held by %s", load.name(), group, group_owner[s][warp][group].name()));
        end
        if (block_owner[s][block] != null) begin
          rlq_report::fail($sformatf("%s took block %0d held by %s", load.name(), block, block_owner[s][block].name()));
        end
        check_group_choice(load, group);
        check_block_choice(load, block);
        load.has_group = 1;
        load.group = group;
        load.block = block;
        group_used[s][warp][group] = 1;
        group_owner[s][warp][group] = load;
        block_owner[s][block] = load;
      end else if (group != load.group || block != load.block) begin
        rlq_report::fail($sformatf("%s request with group %0d block %0d, first had %0d %0d", load.name(), group, block, load.group, load.block));
      end
      load.requests_seen++;
      if (load.requests_seen == load.lines.size()) void'(request_queue[s].pop_front());
      return load;
    endfunction

    // record one return accepted at the link return port
    function void return_accepted(rlq_return r, bit [127:0] data, longint now);
      if (r.expected_drop != DROP_NONE) begin
        if (expected_errors[r.slice][r.expected_drop] < 255) expected_errors[r.slice][r.expected_drop]++;
        return;
      end
      if (r.load.returned[r.line][r.half] && !r.duplicate) begin
        rlq_report::fail($sformatf("%s line %0d half %0d returned twice by the link model", r.load.name(), r.line, r.half));
      end
      r.load.returned[r.line][r.half] = 1;
      r.load.data[r.line][r.half] = data;
      r.load.returns_accepted++;
      r.load.last_return_cycle = now;
    endfunction

    function void finish_load(rlq_load load, longint now);
      load.finished = 1;
      open_loads[load.slice]--;
      loads_finished++;
    endfunction

    // match the wake of a load with mask 0
    function void zero_wake(int s, longint now, bit [5:0] warp, bit [1:0] group);
      rlq_load load;
      if (group_owner[s][warp][group] != null) begin
        rlq_report::fail($sformatf("slice %0d wake for warp %0d group %0d of %s without its first beat",
                                   s, warp, group, group_owner[s][warp][group].name()));
        return;
      end
      if (zero_pending[s][warp].size() == 0) begin
        rlq_report::fail($sformatf("slice %0d wake for warp %0d group %0d with no load to wake", s, warp, group));
        return;
      end
      // with several such loads pending, the wake does not say which one it is
      load = zero_pending[s][warp][0];
      if (zero_pending[s][warp].size() == 1) check_group_choice(load, group);
      void'(zero_pending[s][warp].pop_front());
      load.has_group = 1;
      load.group = group;
      load.woken = 1;
      load.wake_cycle = now;
      group_free_since[s][warp][group] = now + 1;
      finish_load(load, now);
    endfunction

    // check the drain and wake ports of one slice at one clock edge
    function void drain_sample(int s, longint now, bit valid, bit ready, bit [255:0] data, bit [5:0] warp,
                               bit [7:0] dest, bit [1:0] line, bit [7:0] lanes, bit last,
                               bit wake_valid, bit [5:0] wake_warp, bit [1:0] wake_group);
      bit wake_used = 0;
      bit [280:0] fields = {data, warp, dest, line, lanes, last};
      rlq_load load;
      int expected_line;

      // check the hold until taken
      if (drain_hold[s]) begin
        if (!valid) rlq_report::fail($sformatf("slice %0d drain valid fell before the beat was taken", s));
        else if (fields != drain_saved[s]) rlq_report::fail($sformatf("slice %0d drain beat changed before it was taken", s));
      end

      if (valid && drain_load[s] == null) begin
        if (!wake_valid || wake_warp != warp) begin
          rlq_report::fail($sformatf("slice %0d first beat for warp %0d without its wake (wake %0d warp %0d)", s, warp, wake_valid, wake_warp));
        end else begin
          load = group_owner[s][wake_warp][wake_group];
          if (load == null) begin
            rlq_report::fail($sformatf("slice %0d beat and wake for warp %0d group %0d, which holds no load", s, warp, wake_group));
          end else if (load.returns_accepted != load.returns_expected()) begin
            rlq_report::fail($sformatf("%s drained after %0d of %0d returns", load.name(), load.returns_accepted, load.returns_expected()));
          end else begin
            drain_load[s] = load;
            drain_beat[s] = 0;
            load.woken = 1;
            load.wake_cycle = now;
            wake_used = 1;
            latency_count++;
            if (now - load.last_return_cycle > latency_max) latency_max = now - load.last_return_cycle;
            if (now - load.last_return_cycle < latency_min) latency_min = now - load.last_return_cycle;
          end
        end
      end

      // check the beat contents
      if (valid && drain_load[s] != null) begin
        load = drain_load[s];
        expected_line = load.lines[drain_beat[s]];
        if (line != expected_line || lanes != load.lanes(expected_line) || warp != load.warp || dest != load.dest
            || last != (drain_beat[s] == load.lines.size() - 1)) begin
          rlq_report::fail($sformatf("%s beat line %0d lanes %02h warp %0d dest %0d last %0d, expected line %0d lanes %02h last %0d",
                                     load.name(), line, lanes, warp, dest, last, expected_line, load.lanes(expected_line),
                                     drain_beat[s] == load.lines.size() - 1));
        end else if (!load.line_matches(expected_line, data)) begin
          rlq_report::fail($sformatf("%s line %0d data %064h, expected %064h", load.name(), line, data, load.line_data(expected_line)));
        end
        if (ready) begin
          beats_taken++;
          if (drain_beat[s] == 0) load.first_beat_cycle = now;
          load.last_beat_cycle = now;
          drain_hold[s] = 0;
          drain_beat[s]++;
          if (drain_beat[s] == load.lines.size()) begin
            group_owner[s][load.warp][load.group] = null;
            group_free_since[s][load.warp][load.group] = now + 1;
            block_owner[s][load.block] = null;
            block_free_since[s][load.block] = now + 1;
            drain_load[s] = null;
            finish_load(load, now);
          end
        end else begin
          drain_hold[s] = 1;
          drain_saved[s] = fields;
        end
      end else begin
        drain_hold[s] = 0;
      end

      if (wake_valid && !wake_used) zero_wake(s, now, wake_warp, wake_group);
    endfunction

    // check that every accepted load has drained and woken its warp
    function void final_check();
      for (int s = 0; s < SLICES; s++) begin
        if (open_loads[s] != 0) rlq_report::fail($sformatf("slice %0d has %0d loads that never completed", s, open_loads[s]));
        if (request_queue[s].size() != 0) rlq_report::fail($sformatf("slice %0d still owes requests for %s", s, request_queue[s][0].name()));
      end
    endfunction
  endclass

endpackage
