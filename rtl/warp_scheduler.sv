module warp_scheduler #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_sync_n,

  // return register and buffer
  input  logic                  return_valid,
  input  logic                  return_first,
  input  logic [5:0]            return_warp,
  input  logic [7:0]            return_warp_high,
  input  logic [7:0]            return_warp_low,
  input  logic [3:0]            return_quarter,
  input  logic [1:0]            return_group,
  input  logic [3:0]            return_lanes,
  input  logic [3:0]            return_slots,
  output logic [3:0]            return_outstanding,
  input  logic [1:0][5:0]       buffer_warp,
  input  logic [1:0][1:0]       buffer_group,
  input  logic [1:0][3:0]       buffer_slots,
  output logic [2:0][3:0]       return_granted,

  // launch register
  input  logic                  launch_head_valid,
  input  logic [5:0]            launch_head_warp,
  input  logic [3:0]            launch_head_lane,
  input  logic                  launch_head_last,
  output logic                  launch_granted,
  output logic                  launch_keep,
  output logic                  launch_soon,

  // issue transfers and freed warps
  input  logic                  transfer_valid,
  input  logic [5:0]            transfer_warp,
  input  logic [1:0]            transfer_group,
  input  logic [3:0]            transfer_lanes,
  input  logic                  free_valid,
  input  logic [5:0]            free_warp,

  // crossbar and output credits
  input  logic [5:0]            staged_warp,
  input  logic [2:0]            beats_left,
  input  logic [1:0]            beat_retire,
  input  logic                  issue_space_one,
  input  logic                  issue_space_two,
  input  logic [2:0]            issue_entry_valid,
  input  logic [2:0][5:0]       issue_entry_warp,
  input  logic                  retire_space,
  input  logic                  compact_valid,
  input  logic [3:0]            compact_moved,
  input  logic [LANES-1:0]      compact_target,
  input  logic [LANES-1:0]      target_ahead,

  // planner
  output logic                  start,
  output logic [5:0]            start_warp,
  output logic                  start_fresh,
  output logic                  start_map_select,
  input  logic                  attempt_valid,
  input  logic [5:0]            attempt_warp,
  output logic [LANES-1:0]      attempt_live,
  output logic                  attempt_fresh,
  output logic                  read_grant,
  input  logic                  load_valid,
  input  logic [5:0]            load_warp,
  input  logic [LANES-1:0]      load_live,
  input  logic                  map_write,
  input  logic [5:0]            map_write_warp,
  output logic                  map_write_select,

  // compaction write buffer
  output logic                  hold_capture,
  input  logic                  held_valid,
  input  logic [1:0]            held_group,
  input  logic [3:0]            held_moved,
  output logic [LANES-1:0]      compact_ahead,

  // bank ports, before the read takes them
  output logic [LANES-1:0]      select_held,
  output logic [LANES-1:0]      select_compact,
  output logic [LANES-1:0][2:0] select_return,
  output logic [LANES-1:0]      select_launch
);

  // every destination group is four lanes wide, and 13 to 15 lanes would
  // leave lanes that are never issued, so only 12 and 16 elaborate
  localparam logic LANES_SUPPORTED = {((LANES == 12 || LANES == 16) ? 1 : -1){1'b1}};

  localparam int GROUPS = LANES_SUPPORTED ? LANES / 4 : 0;
  localparam int WARPS = 64;
  localparam logic [2:0] LAUNCH_PATIENCE = 3'd4;

  // priority encoder tree, lowest set bit first
  function automatic logic [6:0] first_set(input logic [WARPS-1:0] bits);
    logic [WARPS-1:0]      found;
    logic [WARPS-1:0][5:0] index;
    found = bits;
    index = '0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (WARPS >> (level + 1)); i++) begin
        index[i] = found[2*i] ? index[2*i] : (index[2*i+1] | (6'd1 << level));
        found[i] = found[2*i] | found[2*i+1];
      end
    end
    first_set = {found[0], index[0]};
  endfunction

  logic                        reset_n;
  logic [WARPS-1:0][LANES-1:0] live;
  logic [WARPS-1:0][LANES-1:0] outstanding;
  logic [WARPS-1:0]            resident;
  logic [WARPS-1:0]            complete;
  logic [WARPS-1:0]            fresh;
  logic [WARPS-1:0]            map_select;
  logic [15:0]                 return_row;
  logic [15:0][WARPS-1:0]      return_bits;
  logic [3:0][3:0]             return_quarter_bits;
  logic [15:0]                 return_clear;
  logic                        return_process;
  logic [2:0]                  return_queued;
  logic                        return_issuing;
  logic                        step_complete;
  logic [LANES-1:0]            clear_mask;
  logic [LANES-1:0]            transfer_mask;
  logic                        launch_request;
  logic                        launch_lane_ok;
  logic [LANES-1:0]            launch_lane_onehot;
  logic [LANES-1:0][2:0]       return_lane_open;
  logic [LANES-1:0]            write_launch;
  logic                        staging_ready;
  logic                        pending_return;
  logic                        candidate_valid;
  logic [5:0]                  candidate_warp;
  logic [5:0]                  last_granted;
  logic [5:0]                  pointer;
  logic                        buffer_full;
  logic [2:0]                  launch_wait;
  logic                        launch_urgent;
  logic                        launch_first;
  logic [LANES-1:0]            launch_take;
  logic [WARPS-1:0]            above;
  logic [WARPS-1:0]            upper;
  logic [6:0]                  upper_first;
  logic [6:0]                  any_first;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // return register against the outstanding lanes, selected by the decoded
  // warp through a balanced AND-OR
  for (genvar w = 0; w < WARPS; w++) begin : gen_return_row
    logic [15:0] row;
    logic        hit;
    assign row = 16'(outstanding[w]);
    assign hit = return_warp_high[w/8] & return_warp_low[w%8];

    for (genvar l = 0; l < 16; l++) begin : gen_lane
      assign return_bits[l][w] = hit & row[l];
    end
  end

  for (genvar l = 0; l < 16; l++) begin : gen_return_lane
    assign return_row[l] = |return_bits[l];
  end

  for (genvar k = 0; k < 4; k++) begin : gen_return_slot
    for (genvar g = 0; g < 4; g++) begin : gen_group
      assign return_quarter_bits[k][g] = return_quarter[g] & return_row[4*g+k];
    end

    assign return_outstanding[k] = |return_quarter_bits[k];
  end

  assign return_process = return_valid & return_first;
  assign return_clear = 16'(return_slots) << (4 * return_group);
  assign clear_mask = LANES'(return_clear);

  // A warp is still issuing while any of its beats waits in the crossbar,
  // the issue port or the transfer record, and until then its outstanding
  // lanes are not the whole step.
  for (genvar e = 0; e < 3; e++) begin : gen_queued
    assign return_queued[e] = issue_entry_valid[e] & (issue_entry_warp[e] == return_warp);
  end

  assign return_issuing = ((beats_left != 3'd0) & !beat_retire[0] & (staged_warp == return_warp))
                        | (|return_queued)
                        | (transfer_valid & (transfer_warp == return_warp));

  assign step_complete = return_process & (|return_slots) & !return_issuing
                       & ((return_row & ~return_clear) == 16'd0);

  assign transfer_mask = LANES'(16'(transfer_lanes) << (4 * transfer_group));

  // launch register against the warp slot
  assign launch_request = launch_head_valid & !resident[launch_head_warp];
  assign launch_lane_onehot = LANES'(16'd1 << launch_head_lane);

  if (LANES == 16) begin : gen_lane_full
    assign launch_lane_ok = 1'b1;
  end else begin : gen_lane_part
    assign launch_lane_ok = launch_head_lane < 4'(LANES);
  end

  // A launch packet for a free slot that has waited LAUNCH_PATIENCE cycles
  // stops the reads and goes ahead of the return writes on its bank, unless
  // the return buffer is full. A full buffer keeps its banks, so that the
  // return port's hold-off bound stands.
  assign buffer_full = (|buffer_slots[0]) & (|buffer_slots[1]);
  assign launch_first = launch_urgent & !buffer_full & launch_head_valid;
  assign launch_take = {LANES{launch_first}} & launch_lane_onehot;

  // bank ports: read, then compaction, return and launch writes. The return
  // register asks with its beat's raw lanes, because the outstanding lookup is
  // too late for the 256-bit select, and a slot that fails it loses its bank
  // cycle without a write. The crossbar's target is already cleared unless an
  // issue beat is queued, so a compaction request needs only the issue space.
  for (genvar b = 0; b < LANES; b++) begin : gen_port
    localparam logic [1:0] GROUP = 2'(b / 4);
    localparam int SLOT = b % 4;

    logic       held_request;
    logic       compact_request;
    logic [2:0] return_request;
    logic [2:0] return_open;
    logic       idle;
    logic       return_idle;

    assign held_request = held_valid & (held_group == GROUP) & held_moved[SLOT];
    assign compact_request = issue_space_one & compact_target[b];
    assign return_request[0] = (buffer_group[0] == GROUP) & buffer_slots[0][SLOT];
    assign return_request[1] = (buffer_group[1] == GROUP) & buffer_slots[1][SLOT];
    assign return_request[2] = return_valid & (return_group == GROUP) & return_lanes[SLOT];

    // the held group and the group behind it never share a bank
    assign select_held[b] = held_request;
    assign select_compact[b] = compact_request;
    assign idle = !held_request & !compact_request;
    assign return_idle = idle & !launch_take[b];

    // return grants without the read, which the return port applies late
    assign return_open[0] = return_idle & return_request[0];
    assign return_open[1] = return_idle & !return_request[0] & return_request[1];
    assign return_open[2] = return_idle & !return_request[0] & !return_request[1] & return_request[2];
    assign return_lane_open[b] = return_open;
    assign select_return[b] = return_open;
    assign select_launch[b] = idle & (launch_take[b] | (!(|return_request) & launch_head_valid & launch_lane_onehot[b]));
    assign write_launch[b] = !read_grant & select_launch[b];
  end

  for (genvar e = 0; e < 3; e++) begin : gen_granted
    for (genvar k = 0; k < 4; k++) begin : gen_slot
      logic [GROUPS-1:0] bank_granted;

      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        assign bank_granted[g] = return_lane_open[4*g+k][e];
      end

      assign return_granted[e][k] = |bank_granted;
    end
  end

  // A packet for a resident warp also takes its bank while it waits, because
  // the slot lookup is too late for the data select. Launch writes come last,
  // so that bank had no other request in that cycle.
  assign launch_keep = !resident[launch_head_warp];
  assign launch_granted = launch_request & (!launch_lane_ok | (|write_launch));

  // urgent now or from the next edge
  assign launch_soon = launch_request & (launch_urgent | (launch_wait == LAUNCH_PATIENCE - 3'd1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_wait <= 3'd0;
      launch_urgent <= 1'b0;
    end else if (!launch_request | launch_granted) begin
      launch_wait <= 3'd0;
      launch_urgent <= 1'b0;
    end else if (!launch_urgent) begin
      launch_wait <= launch_wait + 3'd1;
      launch_urgent <= launch_wait == LAUNCH_PATIENCE - 3'd1;
    end
  end

  // a group that meets the read waits one cycle in the compaction write buffer
  assign hold_capture = read_grant & compact_valid & (|compact_moved);

  // banks that compaction writes may take in the next cycle
  assign compact_ahead = ({LANES{hold_capture}} & compact_target) | target_ahead;

  // a read is granted only when staging loads on the edge after it. The
  // retire queue holds one beat, so two retire beats never leave on
  // consecutive edges.
  assign staging_ready = (beats_left == 3'd0)
                       | (beats_left == 3'd1) & (beat_retire[0] ? retire_space : issue_space_one)
                       | (beats_left == 3'd2) & (beat_retire == 2'b00) & issue_space_two
                       | (beats_left == 3'd2) & (beat_retire[0] ^ beat_retire[1]) & issue_space_one & retire_space;

  assign pending_return = (return_valid & (return_warp == attempt_warp))
                        | ((|buffer_slots[0]) & (buffer_warp[0] == attempt_warp))
                        | ((|buffer_slots[1]) & (buffer_warp[1] == attempt_warp));

  assign read_grant = attempt_valid & staging_ready & !held_valid & !buffer_full
                    & !pending_return & !launch_urgent;

  // compaction attempts, at most every second cycle and never on the edge
  // of a lane map write. A refused attempt holds, so the warp keeps its turn.
  assign start = !attempt_valid & !map_write & (candidate_valid | step_complete);
  assign start_warp = candidate_valid ? candidate_warp : return_warp;
  assign start_fresh = fresh[start_warp];
  assign start_map_select = map_select[start_warp];

  // state of the attempted warp, which holds until its read is granted
  assign attempt_live = live[attempt_warp];
  assign attempt_fresh = fresh[attempt_warp];
  assign map_write_select = !map_select[map_write_warp];

  // round robin over complete warps. A warp leaves the set when its attempt
  // starts. The candidate loads before last_granted takes the attempt's
  // grant, so it counts from the attempted warp, which keeps every attempt on
  // one pointer.
  assign pointer = attempt_valid ? attempt_warp : last_granted;
  assign above = {{(WARPS-1){1'b1}}, 1'b0} << pointer;
  assign upper = complete & above;
  assign upper_first = first_set(upper);
  assign any_first = first_set(complete);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate_valid <= 1'b0;
      last_granted <= 6'd63;
    end else begin
      candidate_valid <= any_first[6];
      if (read_grant) begin
        last_granted <= attempt_warp;
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_warp <= upper_first[6] ? upper_first[5:0] : any_first[5:0];
  end

  // per-warp state
  for (genvar w = 0; w < WARPS; w++) begin : gen_warp
    localparam logic [5:0] WARP = 6'(w);

    logic             warp_clk;
    logic             launch_hit;
    logic             return_hit;
    logic             transfer_hit;
    logic             start_hit;
    logic             grant_hit;
    logic             load_hit;
    logic             flip_hit;
    logic             free_hit;
    logic             launch_named;
    logic             return_named;
    logic             candidate_named;
    logic             attempt_named;
    logic [LANES-1:0] live_lanes;
    logic [LANES-1:0] outstanding_lanes;
    logic             is_resident;
    logic             is_complete;
    logic             is_fresh;
    logic             select;

    assign launch_hit = launch_granted & (launch_head_warp == WARP);
    assign return_hit = return_process & (return_warp == WARP);
    assign transfer_hit = transfer_valid & (transfer_warp == WARP);
    assign start_hit = start & (start_warp == WARP);
    assign grant_hit = read_grant & (attempt_warp == WARP);
    assign load_hit = load_valid & (load_warp == WARP);
    assign flip_hit = map_write & (map_write_warp == WARP);
    assign free_hit = free_valid & (free_warp == WARP);

    // The gate opens on every event that could name this warp, from the
    // registers behind each hit, because the launch grant, the start and the
    // read grant settle too late for a clock gate. The always blocks below
    // hold on their own when the gate opens without a hit.
    assign launch_named = launch_head_valid & (launch_head_warp == WARP);
    assign return_named = return_process & return_warp_high[w/8] & return_warp_low[w%8];
    assign candidate_named = candidate_valid & (candidate_warp == WARP);
    assign attempt_named = attempt_valid & (attempt_warp == WARP);

    clock_gate u_cg_warp (
      .clk       (clk),
      .enable    (!reset_n | launch_named | return_named | transfer_hit | candidate_named | attempt_named
                  | load_hit | flip_hit | free_hit),
      .scan_en   (scan_en),
      .gated_clk (warp_clk)
    );

    always_ff @(posedge warp_clk) begin
      if (!reset_n) begin
        live_lanes <= '0;
        outstanding_lanes <= '0;
        is_resident <= 1'b0;
        is_complete <= 1'b0;
      end else begin
        // a freed slot always has an empty live mask, because its last step
        // kept no ray, so launched lanes simply accumulate
        if (load_hit) begin
          live_lanes <= load_live;
        end else if (launch_hit) begin
          live_lanes <= live_lanes | launch_lane_onehot;
        end

        outstanding_lanes <= (outstanding_lanes & ~({LANES{return_hit}} & clear_mask))
                           | ({LANES{transfer_hit}} & transfer_mask);

        if (launch_hit & launch_head_last) begin
          is_resident <= 1'b1;
        end else if (free_hit) begin
          is_resident <= 1'b0;
        end

        if (start_hit) begin
          is_complete <= 1'b0;
        end else if ((launch_hit & launch_head_last) | (return_hit & step_complete)) begin
          is_complete <= 1'b1;
        end
      end
    end

    always_ff @(posedge warp_clk) begin
      if (launch_hit & launch_head_last) begin
        is_fresh <= 1'b1;
      end else if (grant_hit) begin
        is_fresh <= 1'b0;
      end

      if (launch_hit & launch_head_last) begin
        select <= 1'b0;
      end else if (flip_hit) begin
        select <= !select;
      end
    end

    assign live[w] = live_lanes;
    assign outstanding[w] = outstanding_lanes;
    assign resident[w] = is_resident;
    assign complete[w] = is_complete;
    assign fresh[w] = is_fresh;
    assign map_select[w] = select;
  end

endmodule
