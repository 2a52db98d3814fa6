`timescale 1ns/1ps

module scampi_lsc_tb;
  import scampi_lsc_model_pkg::*;

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

  logic          issue_valid;
  logic          issue_ready;
  logic [1023:0] issue_ray;
  logic [5:0]    issue_warp;
  logic [1:0]    issue_group;
  logic [3:0]    issue_lane_valid;
  logic [7:0]    issue_phase;

  logic          ret_valid;
  logic          ret_ready;
  logic [1023:0] ret_ray;
  logic [5:0]    ret_warp;
  logic [1:0]    ret_group;
  logic [3:0]    ret_lane_valid;
  logic [7:0]    ret_phase;

  logic          launch_valid;
  logic          launch_ready;
  logic [255:0]  launch_data;
  logic [5:0]    launch_warp;
  logic [3:0]    launch_lane;
  logic          launch_last;
  logic          launch_config;

  logic          retire_valid;
  logic          retire_ready;
  logic [127:0]  retire_hit;
  logic [5:0]    retire_warp;
  logic [3:0]    retire_thread;
  logic          retire_last;

  scampi_lsc dut (.*);

  // run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    max_cycles;

  scampi_lsc_model model;

  // bench time and reset tracking
  int edge_count;
  int last_progress;
  bit armed;
  bit failed;
  int reset_phase;
  int reset_b;
  int resets;
  int offered_at_a;

  // launch source
  typedef struct {
    packet_t     packet;
    int unsigned replaces;
  } source_packet_t;

  source_packet_t launch_queue[$];
  bit             launch_offer;
  bit             pending_warp[WARPS];
  int unsigned    next_id;

  // return units
  typedef struct {
    beat_t beat;
    int    due;
  } pending_return_t;

  pending_return_t return_pool[$];
  bit              return_offered;
  bit              return_junk;
  beat_t           return_current;

  // consumers
  int issue_hold;
  int retire_hold;
  bit force_issue_ready;
  bit force_retire_ready;

  // traffic settings
  int auto_launch;
  int lanes_min;
  int lanes_max;
  bit lanes_low;
  int early_pct;
  int duplicate_pct;
  int launch_gap_pct;
  int config_pct;
  bit config_toggle;
  bit [1:0] config_sent;
  int return_latency_min;
  int return_latency_max;
  bit return_shuffle;
  int return_gap_pct;
  int split_pct;
  int junk_pct;
  int junk_aim_pct;
  int done_pct;
  int leaf_pct;
  int low_done;
  bit pattern_mode;
  bit [15:0] leaf_lanes;
  bit finish_all;
  int issue_stall_pct;
  int issue_stall_max;
  int retire_stall_pct;
  int retire_stall_max;

  bit [15:0] step_leaf_mask[WARPS];
  bit [15:0] last_leaf_mask;

  // launch warp and thread of every ray in the block, by id
  bit [9:0] ledger[int unsigned];

  // counters
  int     rays_issued;
  int     beats_issued;
  int     records_retired;
  int     returns_accepted;
  int     launches_accepted;
  int     configs_accepted;
  int     junk_sent;
  int     junk_aims[LANES];
  int     window_rays;
  bit     window_open;

  // return hold-off, in edges
  localparam int RETURN_HOLDOFF = 3;
  int     return_hold;
  int     return_hold_max;

  // launch store bound, in edges from acceptance
  localparam int LAUNCH_STORE = 25;
  int     launch_accepted[2];
  bit [1:0] launch_bounded;
  int     launch_wait;
  int     launch_wait_max;
  int     launch_age_max;
  int     launch_contested;

  // issue-rate window
  int     window_beats;
  int     window_ret_low;
  int     window_ret_idle;
  int     warp_beats[WARPS];
  bit     return_paused;

  // records of the open retire step, and whole steps sent with retire_ready high
  int     step_records;
  bit     step_stalled;
  int     full_steps;

  // helpers
  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic bit [255:0] random_state();
    bit [255:0] s;
    for (int i = 0; i < 8; i++) s[32*i +: 32] = $urandom;
    return s;
  endfunction

  function automatic bit [255:0] tagged_state(int unsigned id);
    bit [255:0] s = random_state();
    s[31:0] = id;
    s[159:128] = id;
    return s;
  endfunction

  function automatic int plusarg_int(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value)) return value;
    return fallback;
  endfunction

  // values separated by colons, as in +latency=1:6:24
  function automatic void plusarg_list(string name, string fallback, ref int values[$]);
    string text;
    int start = 0;
    if (!$value$plusargs({name, "=%s"}, text)) text = fallback;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] != ":") continue;
      values.push_back(text.substr(start, i - 1).atoi());
      start = i + 1;
    end
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1;
    $display("BENCH FAIL test %s seed %0d edge %0d: %s", test_name, seed, edge_count, message);
    $finish;
  endfunction

  // launch packets
  function automatic void enqueue_order(int w, int order[$]);
    int unsigned id_of[LANES];
    for (int i = 0; i < order.size(); i++) begin
      source_packet_t s;
      int l = order[i];
      bit again = i != order.size() - 1 && chance(duplicate_pct);
      for (int copy = 0; copy <= int'(again); copy++) begin
        s.packet.control = 0;
        s.packet.data = tagged_state(next_id);
        s.packet.warp = 6'(w);
        s.packet.lane = 4'(l);
        s.packet.last = i == order.size() - 1;
        s.replaces = copy == 1 ? id_of[l] : 0;
        id_of[l] = next_id;
        next_id++;
        launch_queue.push_back(s);
      end
    end
    pending_warp[w] = 1;
  endfunction

  function automatic void enqueue_warp(int w, bit [15:0] lanes);
    int order[$];
    for (int l = 0; l < LANES; l++) if (lanes[l]) order.push_back(l);
    if (!lanes_low) order.shuffle();
    enqueue_order(w, order);
  endfunction

  function automatic bit [15:0] pick_lanes();
    int count = $urandom_range(lanes_max, lanes_min);
    bit [15:0] lanes = '0;
    if (lanes_low) return 16'((32'd1 << count) - 1);
    while ($countones(lanes) < count) lanes[$urandom_range(LANES - 1)] = 1'b1;
    return lanes;
  endfunction

  function automatic void enqueue_config(bit [3:0] address, bit [1:0] value);
    source_packet_t s;
    s.packet.control = 1;
    s.packet.data = random_state();
    s.packet.data[1:0] = value;
    s.packet.warp = 6'($urandom);
    s.packet.lane = address;
    s.packet.last = 1'($urandom);
    s.replaces = 0;
    launch_queue.push_back(s);
  endfunction

  // a configuration packet is sent only when nothing ahead of it can be held, so that its
  // window starts when it is accepted
  function automatic bit launch_blocked();
    if (model.held.size() != 0) return 1;
    foreach (launch_queue[i])
      if (!launch_queue[i].packet.control && model.state[launch_queue[i].packet.warp] == RESIDENT) return 1;
    return 0;
  endfunction

  function automatic void manage();
    if (auto_launch != 0 && launch_queue.size() < 4) begin
      bit early = chance(early_pct);
      for (int tries = 0; tries < 8; tries++) begin
        int w = $urandom_range(WARPS - 1);
        if (pending_warp[w]) continue;
        if (early ? model.state[w] != RESIDENT : model.state[w] != FREE) continue;
        enqueue_warp(w, pick_lanes());
        if (auto_launch > 0) auto_launch--;
        break;
      end
    end

    if (config_pct != 0 && !launch_blocked() && chance(config_pct)) begin
      if (chance(20)) begin
        enqueue_config(4'($urandom_range(15, 1)), 2'($urandom));
      end else begin
        config_sent = {1'($urandom), config_toggle ? !config_sent[0] : 1'($urandom)};
        enqueue_config(4'd0, config_sent);
      end
    end
  endfunction

  // traversal and intersection units
  function automatic bit [1:0] outcome(int w, int lane);
    int r;
    if (finish_all || lane < low_done) return chance(50) ? 2'd2 : 2'd3;
    r = $urandom_range(99);
    if (r < done_pct) return chance(50) ? 2'd2 : 2'd3;
    if (pattern_mode) return {1'b0, step_leaf_mask[w][lane]};
    if (leaf_lanes != 0) return {1'b0, leaf_lanes[lane]};
    return r < done_pct + leaf_pct ? 2'd1 : 2'd0;
  endfunction

  function automatic void push_return(beat_t back, bit [3:0] slots);
    pending_return_t p;
    p.beat = back;
    p.beat.lane_valid = slots;
    p.due = edge_count + $urandom_range(return_latency_max, return_latency_min);
    return_pool.push_back(p);
  endfunction

  function automatic void schedule_return(beat_t b);
    beat_t back = '0;
    bit [3:0] node_slots = '0;
    bit [3:0] leaf_slots = '0;
    bit [3:0] part;
    back.warp = b.warp;
    back.group = b.group;
    back.lane_valid = b.lane_valid;
    for (int k = 0; k < 4; k++) begin
      if (!b.lane_valid[k]) begin
        back.ray[256*k +: 256] = random_state();
        back.phase[2*k +: 2] = 2'($urandom);
        continue;
      end
      back.ray[256*k +: 256] = tagged_state(b.ray[256*k +: 32]);
      back.phase[2*k +: 2] = outcome(int'(b.warp), 4*b.group + k);
      if (b.phase[2*k +: 2] == 2'd0) node_slots[k] = 1'b1;
      else leaf_slots[k] = 1'b1;
    end

    // a mixed group is served by both units
    if (node_slots != 0 && leaf_slots != 0 && chance(split_pct)) begin
      push_return(back, node_slots);
      push_return(back, leaf_slots);
    end else if ($countones(b.lane_valid) > 1 && chance(split_pct / 4)) begin
      do part = 4'($urandom) & b.lane_valid;
      while (part == 0 || part == b.lane_valid);
      push_return(back, part);
      push_return(back, b.lane_valid & ~part);
    end else begin
      push_return(back, b.lane_valid);
    end
  endfunction

  // lanes that a junk beat for warp w may carry
  // A junk beat is offered only while ret_ready is already high and is accepted on the next
  // edge. Only the beat now on the issue port can make lanes outstanding by then, so its warp is skipped.
  function automatic bit [15:0] junk_spare(int w);
    case (model.state[w])
      FREE: return 16'hffff;
      RESIDENT: begin
        if (issue_valid && int'(issue_warp) == w) return '0;
        return ~model.outstanding[w];
      end
      default: return '0;
    endcase
  endfunction

  // lanes whose stored state is read again
  function automatic bit [15:0] junk_target(int w);
    if (model.state[w] != RESIDENT) return '0;
    if (model.issuing[w]) return ~model.outstanding[w];
    if (model.outstanding[w] != 0) return model.live[w] & ~model.outstanding[w];
    if (model.records[w].size() != 0) return model.step_live[w];
    return '0;
  endfunction

  // a beat that no outstanding lane can take, mostly aimed at a lane that holds live state
  function automatic bit make_junk();
    bit [15:0] reach[WARPS];
    bit [15:0] reachable = '0;
    int start = $urandom_range(WARPS - 1);
    int first = $urandom_range(LANES - 1);
    int lane = -1;
    int w = -1;
    bit [15:0] spare;
    int g;
    bit [3:0] slots;

    for (int v = 0; v < WARPS; v++) begin
      reach[v] = junk_target(v) & junk_spare(v);
      reachable |= reach[v];
    end

    // least aimed lane first, so that every group and slot is reached
    if (reachable != 0 && chance(junk_aim_pct)) begin
      for (int i = 0; i < LANES; i++) begin
        int l = (first + i) % LANES;
        if (reachable[l] && (lane < 0 || junk_aims[l] < junk_aims[lane])) lane = l;
      end
      for (int i = 0; i < WARPS && w < 0; i++)
        if (reach[(start + i) % WARPS][lane]) w = (start + i) % WARPS;
    end

    if (w >= 0) begin
      spare = junk_spare(w);
      g = lane / 4;
      slots = 4'(1 << (lane % 4)) | (4'($urandom) & spare[4*g +: 4]);
      junk_aims[lane]++;
    end else begin
      w = start;
      spare = junk_spare(w);
      if (spare == 0) return 0;
      do g = $urandom_range(GROUPS - 1);
      while (spare[4*g +: 4] == 0);
      do slots = 4'($urandom) & spare[4*g +: 4];
      while (slots == 0);
    end

    return_current.warp = 6'(w);
    return_current.group = 2'(g);
    return_current.lane_valid = slots;
    return_current.phase = 8'($urandom);
    for (int k = 0; k < 4; k++) return_current.ray[256*k +: 256] = random_state();
    return_offered = 1;
    return_junk = 1;
    junk_sent++;
    return 1;
  endfunction

  function automatic bit take_return();
    int eligible[$];
    int pick;
    for (int i = 0; i < return_pool.size(); i++) begin
      if (return_pool[i].due > edge_count + 1) continue;
      eligible.push_back(i);
      if (!return_shuffle) break;
    end
    if (eligible.size() == 0) return 0;
    pick = eligible[$urandom_range(eligible.size() - 1)];
    return_current = return_pool[pick].beat;
    return_pool.delete(pick);
    return_offered = 1;
    return_junk = 0;
    return 1;
  endfunction

  function automatic void offer_return();
    if (return_paused || return_offered || chance(return_gap_pct)) return;
    if (junk_pct != 0 && ret_ready && chance(junk_pct) && make_junk()) return;
    void'(take_return());
  endfunction

  function automatic beat_t stale_beat();
    beat_t b;
    b.warp = 6'($urandom);
    b.group = 2'($urandom);
    b.lane_valid = 4'($urandom_range(15, 1));
    b.phase = 8'($urandom);
    for (int k = 0; k < 4; k++) b.ray[256*k +: 256] = random_state();
    return b;
  endfunction

  // drive inputs for the next edge
  task automatic drive();
    packet_t p;

    if (!launch_offer && armed && launch_queue.size() != 0 && !chance(launch_gap_pct)) launch_offer = 1;
    if (launch_offer) begin
      p = launch_queue[0].packet;
      launch_valid  = 1'b1;
      launch_config = p.control;
      launch_data   = p.data;
      launch_warp   = p.warp;
      launch_lane   = p.lane;
      launch_last   = p.last;
    end else begin
      launch_valid  = 1'b0;
      launch_config = 1'($urandom);
      launch_data   = random_state();
      launch_warp   = 6'($urandom);
      launch_lane   = 4'($urandom);
      launch_last   = 1'($urandom);
    end

    if (armed) offer_return();
    if (return_offered) begin
      ret_valid      = 1'b1;
      ret_warp       = return_current.warp;
      ret_group      = return_current.group;
      ret_lane_valid = return_current.lane_valid;
      ret_phase      = return_current.phase;
      ret_ray        = return_current.ray;
    end else begin
      ret_valid      = 1'b0;
      ret_warp       = 6'($urandom);
      ret_group      = 2'($urandom);
      ret_lane_valid = 4'($urandom);
      ret_phase      = 8'($urandom);
      for (int k = 0; k < 4; k++) ret_ray[256*k +: 256] = random_state();
    end

    if (force_issue_ready) begin
      issue_ready = 1'b1;
      issue_hold = 0;
      force_issue_ready = 0;
    end else if (issue_hold > 0) begin
      issue_ready = 1'b0;
      issue_hold--;
    end else if (issue_stall_pct != 0 && chance(issue_stall_pct)) begin
      issue_ready = 1'b0;
      issue_hold = $urandom_range(issue_stall_max - 1);
    end else begin
      issue_ready = armed;
    end

    if (force_retire_ready) begin
      retire_ready = 1'b1;
      retire_hold = 0;
      force_retire_ready = 0;
    end else if (retire_hold > 0) begin
      retire_ready = 1'b0;
      retire_hold--;
    end else if (retire_stall_pct != 0 && chance(retire_stall_pct)) begin
      retire_ready = 1'b0;
      retire_hold = $urandom_range(retire_stall_max - 1);
    end else begin
      retire_ready = armed;
    end
  endtask

  function automatic void do_reset();
    model.reset(edge_count);
    launch_bounded = '0;
    launch_wait = 0;
    return_pool.delete();
    return_offered = 0;
    ledger.delete();
    resets++;
  endfunction

  // transfers on one edge
  task automatic sample();
    bit at_a = 0;
    bit issue_fire;
    bit retire_fire;
    bit ret_fire;
    bit launch_fire;
    int discarded;
    string message;

    edge_count++;
    if (!rst_n && reset_phase == 0) begin
      at_a = 1;
      reset_phase = 1;
    end else if (rst_n && reset_phase == 1) begin
      reset_phase = 2;
      reset_b = edge_count;
    end

    // handshakes stay low from edge A+1 to edge B+2
    if (reset_phase == 1 && !at_a || reset_phase == 2 && edge_count <= reset_b + 2) begin
      if (issue_valid || retire_valid || ret_ready || launch_ready)
        fail($sformatf("handshake high in reset: issue_valid %b retire_valid %b ret_ready %b launch_ready %b",
                       issue_valid, retire_valid, ret_ready, launch_ready));
      return_hold = 0;
      return;
    end
    if (reset_phase == 2) begin
      if (!ret_ready || !launch_ready)
        fail($sformatf("ret_ready %b launch_ready %b at edge B+3", ret_ready, launch_ready));
      reset_phase = 0;
      armed = 1;
    end

    if (armed && !at_a) begin
      if (window_open && !ret_ready) window_ret_low++;
      if (window_open && !ret_valid) window_ret_idle++;
      return_hold = ret_ready ? 0 : return_hold + 1;
      if (return_hold > return_hold_max) return_hold_max = return_hold;
      assert (return_hold <= RETURN_HOLDOFF)
        else fail($sformatf("ret_ready low for %0d edges in a row", return_hold));
    end

    // The store is not seen at the ports. A low launch_ready means that both entries of the
    // launch queue are taken, and the older one is freed when its packet is stored, so the
    // ready can be low no later than LAUNCH_STORE edges after the older packet was accepted.
    // Back-to-back packets thus see launch_ready low for at most LAUNCH_STORE - 1 edges.
    if (armed && !at_a) begin
      launch_wait = launch_valid && !launch_ready && launch_bounded == 2'b11 ? launch_wait + 1 : 0;
      if (launch_wait > launch_wait_max) launch_wait_max = launch_wait;
      if (!launch_ready && launch_bounded == 2'b11) begin
        int age = edge_count - launch_accepted[1];
        if (age > launch_age_max) launch_age_max = age;
        if (ret_valid) launch_contested++;
        assert (age <= LAUNCH_STORE)
          else fail($sformatf("launch_ready low %0d edges after the acceptance of the older queued packet, %0d edges in a row",
                              age, launch_wait));
      end
    end

    issue_fire  = issue_valid && issue_ready;
    retire_fire = retire_valid && retire_ready;
    ret_fire    = ret_valid && ret_ready;
    launch_fire = launch_valid && launch_ready;
    if (issue_fire || retire_fire || ret_fire || launch_fire) last_progress = edge_count;

    if (at_a && offered_at_a != 0) begin
      if (offered_at_a[0] && !launch_fire) fail("launch transfer offered on edge A did not complete");
      if (offered_at_a[1] && !issue_fire) fail("issue transfer offered on edge A did not complete");
      if (offered_at_a[2] && !ret_fire) fail("return transfer offered on edge A did not complete");
      if (offered_at_a[3] && !retire_fire) fail("retire transfer offered on edge A did not complete");
      offered_at_a = 0;
    end

    if (armed && issue_valid && !model.expects_issue()) fail("issue_valid high with no beat expected");
    if (armed && retire_valid && !model.expects_retire()) fail("retire_valid high with no record expected");

    if (issue_fire) begin
      beat_t b;
      b.warp = issue_warp;
      b.group = issue_group;
      b.lane_valid = issue_lane_valid;
      b.phase = issue_phase;
      b.ray = issue_ray;
      message = model.check_issue(b, edge_count);
      if (message != "") fail(message);
      rays_issued += $countones(issue_lane_valid);
      beats_issued++;
      warp_beats[b.warp]++;
      if (window_open) begin
        window_rays += $countones(issue_lane_valid);
        window_beats++;
      end
      if (pattern_mode && model.beats_seen[b.warp] == 1) begin
        bit [15:0] mask;
        do mask = 16'($urandom);
        while (mask == last_leaf_mask);
        step_leaf_mask[b.warp] = mask;
        last_leaf_mask = mask;
      end
      schedule_return(b);
    end

    // Once a step's first record is out, its records follow one per edge while retire_ready is
    // high. Edge A is skipped because retire_valid may already be low there.
    if (model.open_retire >= 0 && !at_a) begin
      if (!retire_ready) step_stalled = 1;
      else if (!retire_valid)
        fail($sformatf("retire_valid low with retire_ready high after %0d records of the step of warp %0d",
                       step_records, model.open_retire));
    end

    if (retire_fire) begin
      record_t r;
      int unsigned id = retire_hit[31:0];
      r.hit = retire_hit;
      r.warp = retire_warp;
      r.thread = retire_thread;
      r.last = retire_last;
      if (model.open_retire < 0) begin
        step_records = 0;
        step_stalled = 0;
      end
      message = model.check_retire(r, edge_count);
      if (message != "") fail(message);
      step_records++;
      if (model.open_retire < 0 && step_records == LANES && !step_stalled) full_steps++;
      if (!ledger.exists(id)) fail($sformatf("ray %h retired twice or never launched", id));
      else if (ledger[id] != {retire_warp, retire_thread})
        fail($sformatf("ray %h retired as warp %0d thread %0d, launched as warp %0d thread %0d",
                       id, retire_warp, retire_thread, ledger[id][9:4], ledger[id][3:0]));
      else ledger.delete(id);
      records_retired++;
    end

    if (ret_fire) begin
      beat_t b;
      b.warp = ret_warp;
      b.group = ret_group;
      b.lane_valid = ret_lane_valid;
      b.phase = ret_phase;
      b.ray = ret_ray;
      discarded = model.discarded_slots;
      model.accept_return(b, edge_count);
      discarded = model.discarded_slots - discarded;
      if (discarded != (return_junk ? $countones(ret_lane_valid) : 0))
        fail($sformatf("%0d of %0d slots discarded from the %s return beat of warp %0d group %0d",
                       discarded, $countones(ret_lane_valid), return_junk ? "junk" : "expected", ret_warp, ret_group));
      return_offered = 0;
      returns_accepted++;
    end

    if (launch_fire) begin
      source_packet_t s = launch_queue.pop_front();
      packet_t p;
      p.control = launch_config;
      p.data = launch_data;
      p.warp = launch_warp;
      p.lane = launch_lane;
      p.last = launch_last;
      if (p.control) begin
        configs_accepted++;
      end else begin
        ledger[p.data[31:0]] = {p.warp, p.lane};
        if (s.replaces != 0) ledger.delete(s.replaces);
        if (p.last) pending_warp[p.warp] = 0;
        launches_accepted++;
      end
      model.accept_launch(p, edge_count);
      launch_offer = 0;

      // packets for a slot that is not resident, with none held ahead, have a store bound
      launch_accepted[1] = launch_accepted[0];
      launch_accepted[0] = edge_count;
      launch_bounded = {launch_bounded[0], !p.control && model.held.size() == 0};
    end

    if (at_a) do_reset();
  endtask

  function automatic bit busy();
    return launch_queue.size() != 0 || return_pool.size() != 0 || return_offered || !model.idle();
  endfunction

  // Tasks are inlined at every call, and the tests wait for an edge in many places, so the
  // work of each edge runs once in a process of its own to keep the C++ build short.
  bit step_pending;

  initial forever begin
    wait (step_pending);
    manage();
    drive();
    @(posedge clk);
    sample();
    @(negedge clk);
    if (edge_count > max_cycles) fail($sformatf("watchdog: more than %0d cycles", max_cycles));
    if (busy() && edge_count - last_progress > 4000)
      fail({"watchdog: no transfer for 4000 cycles with work pending:", model.leftover()});
    step_pending = 0;
  end

  task automatic step();
    step_pending = 1;
    wait (!step_pending);
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  task automatic wait_idle();
    while (busy()) step();
  endtask

  // reset for length periods, with a launch and a stale return offered through it
  task automatic apply_reset(int length, bit offer);
    rst_n = 1'b0;
    step();
    if (offer) begin
      return_current = stale_beat();
      return_offered = 1;
      return_junk = 1;
      if (launch_queue.size() == 0) enqueue_warp($urandom_range(WARPS - 1), pick_lanes());
      launch_offer = 1;
    end
    repeat (length - 1) step();
    rst_n = 1'b1;
    repeat (4) step();
  endtask

  // reset whose edge A carries a transfer on one port
  task automatic reset_during(int port, int length);
    for (int i = 0; i < 4000 && offered_at_a == 0; i++) begin
      case (port)
        0: if (launch_ready && launch_queue.size() != 0) begin
          launch_offer = 1;
          offered_at_a[0] = 1;
        end
        1: if (issue_valid) begin
          force_issue_ready = 1;
          offered_at_a[1] = 1;
        end
        2: if (ret_ready && (return_offered || take_return())) offered_at_a[2] = 1;
        default: if (retire_valid) begin
          force_retire_ready = 1;
          offered_at_a[3] = 1;
        end
      endcase
      if (offered_at_a == 0) step();
    end
    if (offered_at_a == 0) fail($sformatf("no transfer on port %0d to reset during", port));
    apply_reset(length, 1);
  endtask

  task automatic quiesce();
    int saved = auto_launch;
    auto_launch = 0;
    wait_idle();
    auto_launch = saved;
  endtask

  task automatic finish_run();
    int aimed;
    int fewest;
    auto_launch = 0;
    config_pct = 0;
    early_pct = 0;
    finish_all = 1;
    issue_stall_max = issue_stall_max > 8 ? 8 : issue_stall_max;
    retire_stall_max = retire_stall_max > 8 ? 8 : retire_stall_max;
    wait_idle();
    run(32);
    if (!model.idle()) fail({"left over at the end:", model.leftover()});
    if (ledger.size() != 0) fail($sformatf("%0d launched rays never retired", ledger.size()));
    if (launches_accepted == 0 || beats_issued == 0 || records_retired == 0)
      fail("run transferred nothing to check");
    aimed = junk_aims.sum();
    fewest = junk_aims.min()[0];
    $display("test %s seed %0d: %0d cycles, %0d rays launched, %0d beats issued, %0d returns, %0d records (%0d steps of %0d at full rate), %0d configs, %0d junk returns (%0d aimed, at least %0d per lane), %0d slots discarded, %0d resets, longest wait %0d steps, longest return hold-off %0d edges, longest launch wait %0d edges (%0d after the older queued packet)",
             test_name, seed, edge_count, launches_accepted, beats_issued, returns_accepted, records_retired, full_steps, LANES,
             configs_accepted, junk_sent, aimed, fewest, model.discarded_slots, resets, model.wait_max, return_hold_max,
             launch_wait_max, launch_age_max);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // default traffic
  task automatic mixed_traffic();
    auto_launch        = -1;
    lanes_min          = 1;
    lanes_max          = 16;
    lanes_low          = 0;
    early_pct          = 8;
    duplicate_pct      = 5;
    launch_gap_pct     = 20;
    config_pct         = 0;
    return_latency_min = 1;
    return_latency_max = 40;
    return_shuffle     = 1;
    return_gap_pct     = 10;
    split_pct          = 50;
    junk_pct           = 3;
    junk_aim_pct       = 75;
    done_pct           = 20;
    leaf_pct           = 40;
    issue_stall_pct    = 5;
    issue_stall_max    = 30;
    retire_stall_pct   = 5;
    retire_stall_max   = 40;
  endtask

  task automatic full_rate();
    auto_launch        = 64;
    lanes_min          = LANES;
    lanes_max          = LANES;
    lanes_low          = 1;
    early_pct          = 0;
    duplicate_pct      = 0;
    launch_gap_pct     = 0;
    config_pct         = 0;
    return_shuffle     = 0;
    return_gap_pct     = 0;
    split_pct          = 0;
    junk_pct           = 0;
    junk_aim_pct       = 0;
    done_pct           = 0;
    leaf_pct           = 50;
    issue_stall_pct    = 0;
    retire_stall_pct   = 0;
  endtask

  task automatic wait_launched();
    while (auto_launch != 0 || launch_queue.size() != 0) step();
  endtask

  // tests
  task automatic test_workload();
    int start;
    full_rate();
    return_latency_min = 20;
    return_latency_max = 20;
    wait_launched();
    run(256);
    if (model.resident_count() != WARPS) fail($sformatf("%0d warps resident in the workload", model.resident_count()));
    window_rays = 0;
    window_open = 1;
    start = edge_count;
    run(4096);
    window_open = 0;
    $display("FIGURE rays_per_kcycle %0d", window_rays * 1000 / (edge_count - start));

    // every warp ends with a step of 16 done rays, sent across four retire beats
    finish_all = 1;
    wait_idle();
    if (full_steps == 0) fail("no step of 16 records was retired with retire_ready high");
  endtask

  task automatic test_latency();
    full_rate();
    auto_launch = 0;
    lanes_min = 4;
    lanes_low = 0;
    done_pct = 25;
    leaf_pct = 40;
    return_latency_min = 3;
    return_latency_max = 3;
    for (int i = 0; i < 16; i++) begin
      int w;
      do w = $urandom_range(WARPS - 1);
      while (model.state[w] != FREE);
      enqueue_warp(w, pick_lanes());
      wait_idle();
      run(4);
    end
    if (model.latency_count == 0) fail("no compaction latency measured");
    $display("FIGURE compaction_latency %0d", model.latency_max);
  endtask

  task automatic test_random();
    mixed_traffic();
    config_pct = 1;
    case (seed % 3)
      0: begin
        issue_stall_pct = 15;
        retire_stall_pct = 15;
      end
      1: begin
        return_latency_max = 6;
        return_gap_pct = 0;
        launch_gap_pct = 0;
      end
      default: begin
        done_pct = 35;
        lanes_min = 8;
        early_pct = 20;
      end
    endcase
    run(6000);
  endtask

  task automatic test_reset();
    mixed_traffic();
    done_pct = 25;
    for (int port = 0; port < 4; port++) begin
      run($urandom_range(600, 200));
      reset_during(port, 2);
    end
    run($urandom_range(800, 100));
    apply_reset($urandom_range(6, 2), 1);
    run($urandom_range(800, 100));
    reset_during($urandom_range(3), 2);
    run(500);
  endtask

  task automatic test_config();
    mixed_traffic();
    early_pct = 0;
    issue_stall_pct = 0;
    config_pct = 2;
    config_toggle = 1;
    run(6000);
  endtask

  task automatic test_permute();
    full_rate();
    pattern_mode = 1;
    return_latency_min = 2;
    return_latency_max = 2;
    wait_launched();
    run(1500);
    done_pct = 8;
    run(1500);
  endtask

  task automatic test_sparse();
    full_rate();
    low_done = 2;
    leaf_pct = 40;
    return_latency_min = 2;
    return_latency_max = 10;
    return_shuffle = 1;
    split_pct = 30;
    wait_launched();
    auto_launch = -1;
    lanes_min = 1;
    lanes_max = 6;
    lanes_low = 0;
    early_pct = 40;
    run(2500);
    quiesce();

    enqueue_config(4'd0, 2'b10);
    low_done = 0;
    done_pct = 25;
    lanes_max = 16;
    run(2000);
    quiesce();

    enqueue_config(4'd0, 2'b01);
    low_done = 2;
    lanes_max = 6;
    run(1000);
  endtask

  task automatic test_contention();
    mixed_traffic();
    lanes_min = 8;
    early_pct = 10;
    duplicate_pct = 10;
    launch_gap_pct = 0;
    return_latency_min = 1;
    return_latency_max = 6;
    return_gap_pct = 0;
    split_pct = 70;
    junk_pct = 2;
    done_pct = 12;
    leaf_pct = 45;
    issue_stall_pct = 0;
    retire_stall_pct = 2;
    retire_stall_max = 10;
    run(6000);
  endtask

  task automatic test_stall();
    mixed_traffic();
    lanes_min = 12;
    early_pct = 5;
    done_pct = 35;
    leaf_pct = 30;
    split_pct = 30;
    return_latency_min = 2;
    return_latency_max = 12;
    issue_stall_pct = 2;
    issue_stall_max = 40;
    retire_stall_pct = 2;
    retire_stall_max = 60;
    run(300);
    for (int delay = 0; delay < 10; delay++) begin
      for (int which = 0; which < 3; which++) begin
        int seen = model.completions_by_return;
        while (model.completions_by_return == seen) step();
        run(delay);
        if (which != 1) issue_hold = $urandom_range(60, 30);
        if (which != 0) retire_hold = $urandom_range(100, 40);
        run(40);
      end
    end
  endtask

  task automatic test_late();
    full_rate();
    done_pct = 55;
    leaf_pct = 30;
    return_latency_min = 3;
    return_latency_max = 3;
    wait_launched();
    run(600);
    auto_launch = -1;
    lanes_min = 1;
    lanes_max = 4;
    lanes_low = 0;
    done_pct = 30;
    return_latency_min = 2;
    return_latency_max = 2;
    run(3000);
  endtask

  // small warps traverse in the low lanes while wide warps are launched beside them
  task automatic test_launch();
    int small_warps = plusarg_int("warps", 8);
    int small_rays = plusarg_int("rays", 4);
    int latencies[$];
    int wide_first = 40;
    int w = 0;
    int narrow[$];

    full_rate();
    auto_launch = 0;
    leaf_pct = 0;
    plusarg_list("latency", "2", latencies);
    return_latency_min = latencies[0];
    return_latency_max = latencies[0];

    // the small warps, with no return until every one has been issued
    return_paused = 1;
    for (int i = 0; i < small_warps; i++) begin
      if (w == wide_first) w += latencies.size();
      enqueue_warp(w, 16'((32'd1 << small_rays) - 1));
      narrow.push_back(w);
      w++;
    end
    for (int i = 0; i < narrow.size(); i++) begin
      int start = edge_count;
      while (warp_beats[narrow[i]] == 0) begin
        step();
        if (edge_count - start > 2000) fail($sformatf("small warp %0d never issued", narrow[i]));
      end
    end
    return_paused = 0;

    foreach (latencies[i]) begin
      int wide = wide_first + i;
      int order[$];
      int start;
      return_latency_min = latencies[i];
      return_latency_max = latencies[i];
      run(500);

      // lanes of the small warps come last
      for (int l = small_rays; l < LANES; l++) order.push_back(l);
      for (int l = 0; l < small_rays; l++) order.push_back(l);
      enqueue_order(wide, order);
      start = edge_count;
      while (warp_beats[wide] < GROUPS) begin
        step();
        if (edge_count - start > 1000)
          fail($sformatf("wide warp %0d not issued within 1000 edges at return latency %0d, launch_ready low for %0d edges",
                         wide, latencies[i], launch_wait));
      end
      $display("wide warp %0d at return latency %0d: issued %0d edges after its first packet was offered",
               wide, latencies[i], edge_count - start);
      run(100);
    end
  endtask

  // issue beats, rays and ret_ready over a window
  task automatic measure_window(int cycles, string label);
    window_rays = 0;
    window_beats = 0;
    window_ret_low = 0;
    window_ret_idle = 0;
    window_open = 1;
    run(cycles);
    window_open = 0;
    $display("%s: %0d beats in %0d edges, %0d rays per kcycle, ret_ready low on %0d edges",
             label, window_beats, cycles, window_rays * 1000 / cycles, window_ret_low);
  endtask

  // one beat per cycle, also across warps
  function automatic void check_window(int cycles, string label);
    if (window_beats != cycles)
      fail($sformatf("%s: %0d issue beats in %0d edges", label, window_beats, cycles));
    if (window_rays * 1000 < 4000 * cycles)
      fail($sformatf("%s: %0d rays in %0d edges", label, window_rays, cycles));
    if (window_ret_low != 0)
      fail($sformatf("%s: ret_ready low on %0d edges of the window", label, window_ret_low));
  endfunction

  // every warp resident, fixed return latency, no ray finishing
  task automatic test_rate();
    int rays = plusarg_int("rays", LANES);
    int window = plusarg_int("window", 4096);
    int latencies[$];

    full_rate();
    lanes_min = rays;
    lanes_max = rays;
    leaf_pct = plusarg_int("leaf", 0);
    plusarg_list("latency", "20", latencies);
    return_latency_min = latencies[0];
    return_latency_max = latencies[0];
    wait_launched();

    foreach (latencies[i]) begin
      string label = $sformatf("return latency %0d", latencies[i]);
      return_latency_min = latencies[i];
      return_latency_max = latencies[i];
      run(256);
      if (model.resident_count() != WARPS) fail($sformatf("%0d warps resident", model.resident_count()));
      measure_window(window, label);
      check_window(window, label);
    end
  endtask

  // Each group returns whole and in issue order, and a return beat waits on every edge.
  // Lane 0 turns leaf and the other lanes stay node, which moves every ray by one lane.
  task automatic test_lockstep();
    int window = plusarg_int("window", 4096);
    string label;

    full_rate();
    auto_launch = 0;
    leaf_lanes = 16'h0001;
    return_latency_min = 1;
    return_latency_max = 1;

    // every warp launched and issued before the first return
    return_paused = 1;
    for (int w = 0; w < WARPS; w++) enqueue_warp(w, 16'((32'd1 << LANES) - 1));
    while (beats_issued < WARPS * GROUPS) step();
    return_paused = 0;
    run(256);

    // before the stall
    label = {"test ", test_name, " before the stall"};
    measure_window(1000, label);
    if (window_ret_idle != 0) fail($sformatf("%s: no return beat offered on %0d edges", label, window_ret_idle));
    check_window(1000, label);

    // one edge with issue_ready low, which must hold a beat back
    if (!issue_valid) fail("no issue beat waiting at the stall");
    issue_hold = 1;
    step();

    // Taking up the held beat may cost a single ret_ready low, which is allowed, so the
    // window opens 32 edges after the stall and judges only the sustained rate.
    run(32);
    label = {"test ", test_name, " after the stall"};
    measure_window(window, label);
    if (window_ret_idle != 0) fail($sformatf("%s: no return beat offered on %0d edges", label, window_ret_idle));
    check_window(window, label);
  endtask

  // Every warp but the last is issued whole before any return, and lane 0 turns leaf. The
  // returns then come back to back, group 0 of most warps ahead of their other groups, while
  // the free last slot is launched in the low lanes.
  task automatic test_starve();
    int whole = plusarg_int("whole", 2);
    int delay = plusarg_int("delay", 5);
    int rays = plusarg_int("rays", 4);
    int free_warp = WARPS - 1;
    pending_return_t head[$];
    pending_return_t burst[$];
    pending_return_t rest[$];
    int order[$];
    int start;
    int returns_before;
    int burst_end;

    // the store bound shows at the ports only while a third packet waits
    if (rays < 3 || rays > LANES) begin
      fail($sformatf("rays %0d must lie within 3 to %0d", rays, LANES));
      return;
    end

    full_rate();
    auto_launch = 0;
    leaf_lanes = 16'h0001;
    return_latency_min = 1;
    return_latency_max = 1;

    return_paused = 1;
    for (int w = 0; w < free_warp; w++) enqueue_warp(w, 16'((32'd1 << LANES) - 1));
    while (beats_issued < free_warp * GROUPS) step();

    // whole warps first, then group 0 of the others, then the rest
    foreach (return_pool[i]) begin
      if (return_pool[i].beat.warp < whole) head.push_back(return_pool[i]);
      else if (return_pool[i].beat.group == 0) burst.push_back(return_pool[i]);
      else rest.push_back(return_pool[i]);
    end
    return_pool = {head, burst, rest};
    burst_end = returns_accepted + head.size() + burst.size();
    return_paused = 0;
    run(delay);

    // the free slot, launched into the burst
    for (int l = 0; l < rays; l++) order.push_back(l);
    enqueue_order(free_warp, order);
    start = edge_count;
    returns_before = returns_accepted;
    window_ret_low = 0;
    window_ret_idle = 0;
    window_open = 1;
    while (launch_queue.size() == rays) step();
    if (returns_accepted >= burst_end) fail($sformatf("warp %0d launched after the return burst", free_warp));
    while (pending_warp[free_warp]) begin
      step();
      if (edge_count - start > 1000) fail($sformatf("warp %0d not launched within 1000 edges", free_warp));
    end
    window_open = 0;
    $display("test %s: warp %0d launched in %0d edges, %0d returns accepted, ret_ready low on %0d edges, launch_ready low for %0d edges at most (%0d after the older queued packet)",
             test_name, free_warp, edge_count - start, returns_accepted - returns_before, window_ret_low,
             launch_wait_max, launch_age_max);
    if (window_ret_idle != 0) fail($sformatf("no return beat offered on %0d edges of the launch", window_ret_idle));
    if (launch_contested == 0) fail("launch_ready never low behind two free-slot packets with a return beat waiting");
    run(1500);
  endtask

  // returns held back and then released in floods, while free slots are launched
  task automatic test_flood();
    mixed_traffic();
    lanes_min = plusarg_int("lanes_min", 1);
    lanes_max = plusarg_int("lanes_max", LANES);
    if (lanes_min < 1 || lanes_max > LANES || lanes_min > lanes_max) begin
      fail($sformatf("lanes_min %0d and lanes_max %0d must lie within 1 to %0d", lanes_min, lanes_max, LANES));
      return;
    end
    early_pct = 0;
    launch_gap_pct = 0;
    return_gap_pct = 0;
    split_pct = 20;
    junk_pct = 0;
    done_pct = 10;
    issue_stall_pct = 0;
    retire_stall_pct = 1;
    retire_stall_max = 10;

    for (int i = 0; i < 30; i++) begin
      return_paused = 1;
      run($urandom_range(150, 10));
      return_paused = 0;
      run($urandom_range(200, 20));
    end

    $display("test %s: launch_ready low behind two free-slot packets with a return beat waiting on %0d edges",
             test_name, launch_contested);
    if (launch_contested == 0) fail("launch_ready never low behind two free-slot packets with a return beat waiting");
  endtask

  // clock
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    max_cycles = 60000;

    model = new();
    edge_count = 0;
    last_progress = 0;
    armed = 0;
    failed = 0;
    reset_phase = 0;
    reset_b = 0;
    resets = 0;
    offered_at_a = 0;
    launch_queue.delete();
    launch_offer = 0;
    for (int w = 0; w < WARPS; w++) begin
      pending_warp[w] = 0;
      step_leaf_mask[w] = '0;
    end
    next_id = 1;
    return_pool.delete();
    return_offered = 0;
    return_junk = 0;
    return_current = '0;
    issue_hold = 0;
    retire_hold = 0;
    force_issue_ready = 0;
    force_retire_ready = 0;
    low_done = 0;
    pattern_mode = 0;
    leaf_lanes = '0;
    config_toggle = 0;
    config_sent = 2'b01;
    finish_all = 0;
    last_leaf_mask = '0;
    ledger.delete();
    rays_issued = 0;
    beats_issued = 0;
    records_retired = 0;
    returns_accepted = 0;
    launches_accepted = 0;
    configs_accepted = 0;
    junk_sent = 0;
    junk_aims = '{default: 0};
    window_rays = 0;
    window_open = 0;
    return_hold = 0;
    return_hold_max = 0;
    launch_accepted = '{0, 0};
    launch_bounded = '0;
    launch_wait = 0;
    launch_wait_max = 0;
    launch_age_max = 0;
    launch_contested = 0;
    window_beats = 0;
    window_ret_low = 0;
    window_ret_idle = 0;
    warp_beats = '{default: 0};
    return_paused = 0;
    step_records = 0;
    step_stalled = 0;
    full_steps = 0;
    mixed_traffic();
    auto_launch = 0;

    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    issue_ready = 1'b0;
    retire_ready = 1'b0;
    launch_valid = 1'b0;
    ret_valid = 1'b0;

    // no output is judged before the first reset has acted
    @(negedge clk);
    run(2);
    apply_reset(4, 0);

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "random":     test_random();
      "reset":      test_reset();
      "config":     test_config();
      "permute":    test_permute();
      "sparse":     test_sparse();
      "contention": test_contention();
      "stall":      test_stall();
      "late":       test_late();
      "launch":     test_launch();
      "rate":       test_rate();
      "lockstep":   test_lockstep();
      "starve":     test_starve();
      "flood":      test_flood();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
