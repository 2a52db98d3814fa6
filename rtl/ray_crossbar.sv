module ray_crossbar #(
  parameter  int LANES = 16,
  localparam int BEATS = LANES / 2 - 1
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             rst_sync_n,

  input  logic                             load,
  input  logic [LANES-1:0][255:0]          bank_data,
  input  logic [5:0]                       load_warp,
  input  logic                             load_hit_select,
  input  logic [LANES-1:0]                 load_leaf,
  input  logic [LANES-1:0][3:0]            load_thread,
  input  logic [2:0]                       load_count,
  input  logic [LANES-1:0][4:0]            load_position,
  input  logic [3:0][LANES-1:0]            load_select,
  input  logic [BEATS-1:0]                 load_retire,
  input  logic [BEATS-1:0][1:0]            load_group,
  input  logic [BEATS-1:0]                 load_last,

  input  logic                             issue_space,
  input  logic                             retire_space,
  output logic [2:0]                       beats_left,
  output logic [1:0]                       beat_retire,
  output logic [LANES-1:0][4:0]            staged_position,

  output logic                             issue_push,
  output logic                             retire_push,
  output logic [5:0]                       beat_warp,
  output logic [1:0]                       beat_group,
  output logic                             beat_last,
  output logic [3:0]                       beat_lanes,
  output logic [3:0]                       beat_leaf,
  output logic [3:0]                       beat_moved,
  output logic [LANES-1:0]                 beat_target,
  output logic [LANES-1:0]                 target_ahead,
  output logic [3:0][255:0]                beat_ray,
  output logic [3:0][127:0]                beat_hit,
  output logic [3:0][3:0]                  beat_thread
);

  // every destination group is four lanes wide, and 13 to 15 lanes would
  // leave lanes that are never issued, so only 12 and 16 elaborate
  localparam logic LANES_SUPPORTED = {((LANES == 12 || LANES == 16) ? 1 : -1){1'b1}};

  localparam int HALF = LANES / 2;
  localparam int GROUPS = LANES_SUPPORTED ? LANES / 4 : 0;

  logic                             reset_n;
  logic [LANES-1:0][255:0]          staging;
  logic [3:0][3:0][LANES-1:0]       select_copy;
  logic [3:0][LANES-1:0]            select_next;
  logic [LANES-1:0][4:0]            position;
  logic [2:0]                       beat;
  logic [2:0]                       beat_next;
  logic [BEATS-1:0]                 retire_beat;
  logic [BEATS-1:0][1:0]            group_beat;
  logic [BEATS-1:0]                 last_beat;
  logic [2:0]                       count;
  logic                             shift;
  logic                             select_enable;
  logic                             slice_enable;
  logic                             queue_clk;
  logic                             warp_clk;
  logic                             hit_select;
  logic [LANES-1:0]                 leaf;
  logic [LANES-1:0][3:0]            thread;
  logic [3:0][LANES-1:0]            status_select;
  logic [1:0]                       status_group;
  logic [LANES-1:0]                 status_leaf;
  logic [3:0]                       lanes_next;
  logic [3:0]                       leaf_next;
  logic [3:0]                       moved_next;
  logic [LANES-1:0]                 target_next;
  logic                             issue_next;
  logic                             status_enable;
  logic                             status_clk;
  logic [3:0]                       slot_lanes;
  logic [3:0]                       slot_leaf;
  logic [3:0]                       slot_moved;
  logic [LANES-1:0]                 bank_target;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // staging register, west half
  for (genvar l = 0; l < HALF; l++) begin : gen_west
    logic         stage_clk;
    logic [255:0] ray;

    clock_gate u_cg_stage (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      ray <= bank_data[l];
    end

    assign staging[l] = ray;
  end

  // staging register, east half
  for (genvar l = HALF; l < LANES; l++) begin : gen_east
    logic         stage_clk;
    logic [255:0] ray;

    clock_gate u_cg_stage (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      ray <= bank_data[l];
    end

    assign staging[l] = ray;
  end

  // beat queue
  assign shift = (count != 3'd0) & (retire_beat[0] ? retire_space : issue_space);
  assign select_enable = load | shift;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 3'd0;
    end else if (load) begin
      count <= load_count;
    end else if (shift) begin
      count <= count - 3'd1;
    end
  end

  clock_gate u_cg_queue (
    .clk       (clk),
    .enable    (select_enable),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  for (genvar p = 0; p < BEATS; p++) begin : gen_beat
    logic       retire;
    logic [1:0] group;
    logic       last;

    if (p == BEATS - 1) begin : gen_tail
      always_ff @(posedge queue_clk) begin
        if (load) begin
          retire <= load_retire[p];
          group <= load_group[p];
          last <= load_last[p];
        end
      end
    end else begin : gen_body
      always_ff @(posedge queue_clk) begin
        if (load) begin
          retire <= load_retire[p];
          group <= load_group[p];
          last <= load_last[p];
        end else begin
          retire <= retire_beat[p+1];
          group <= group_beat[p+1];
          last <= last_beat[p+1];
        end
      end
    end

    assign retire_beat[p] = retire;
    assign group_beat[p] = group;
    assign last_beat[p] = last;
  end

  // selects of the next beat, from the beat and slot of every staged lane
  always_ff @(posedge queue_clk) begin
    beat <= load ? 3'd0 : beat_next;
  end

  assign beat_next = beat + 3'd1;

  for (genvar l = 0; l < LANES; l++) begin : gen_next
    for (genvar k = 0; k < 4; k++) begin : gen_slot
      assign select_next[k][l] = position[l] == {beat_next, 2'(k)};
    end
  end

  // select copies of the current beat, one per 64-bit slice, each with its
  // own gate so that synthesis keeps them apart and no select net carries
  // more than 64 multiplexer bits and a few status gates. The gates open
  // while any beat is queued and the copies hold on their own, because the
  // output credits in shift arrive too late for a clock gate.
  assign slice_enable = load | (count != 3'd0);

  for (genvar s = 0; s < 4; s++) begin : gen_slice
    logic                  slice_clk;
    logic [3:0][LANES-1:0] copy;

    clock_gate u_cg_slice (
      .clk       (clk),
      .enable    (slice_enable),
      .scan_en   (scan_en),
      .gated_clk (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (load) begin
        copy <= load_select;
      end else if (shift) begin
        copy <= select_next;
      end
    end

    assign select_copy[s] = copy;
  end

  // warp and lane positions of the staging register
  clock_gate u_cg_warp (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (warp_clk)
  );

  always_ff @(posedge warp_clk) begin
    beat_warp <= load_warp;
    hit_select <= load_hit_select;
    leaf <= load_leaf;
    thread <= load_thread;
    position <= load_position;
  end

  assign staged_position = position;

  // The lanes, leaf and moved bits of each slot and the compaction target of
  // each bank are registered for the next beat, because the 16-lane ORs and
  // the group compare are too slow ahead of the banks' write-data selects.
  // They load from the values that the copies, the group queue and the leaf
  // mask take on the same edge, and hold whenever the copies hold.
  assign status_select = load ? load_select : select_next;
  assign status_group = load ? load_group[0] : group_beat[1];
  assign status_leaf = load ? load_leaf : leaf;

  for (genvar k = 0; k < 4; k++) begin : gen_status
    logic [GROUPS-1:0] own;

    assign lanes_next[k] = |status_select[k];
    assign leaf_next[k] = |(status_select[k] & status_leaf);

    for (genvar g = 0; g < GROUPS; g++) begin : gen_own
      assign own[g] = (status_group == 2'(g)) & status_select[k][4*g+k];
    end

    assign moved_next[k] = lanes_next[k] & !(|own);

    for (genvar g = 0; g < GROUPS; g++) begin : gen_target
      assign target_next[4*g+k] = (status_group == 2'(g)) & moved_next[k];
    end
  end

  // The target also carries the issue push without its credit, so that the
  // beat count and the retire bit stay off the banks' write-data selects.
  // It is taken from the count and retire bit of the next beat, and it is
  // reset with the count, because a reset can clear the count while the
  // copies hold.
  assign issue_next = load ? (load_count != 3'd0) & !load_retire[0] : (count != 3'd1) & !retire_beat[1];
  assign status_enable = slice_enable | !reset_n;

  clock_gate u_cg_status (
    .clk       (clk),
    .enable    (status_enable),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (select_enable) begin
      slot_lanes <= lanes_next;
      slot_leaf <= leaf_next;
      slot_moved <= moved_next;
    end
  end

  always_ff @(posedge status_clk) begin
    if (!reset_n) begin
      bank_target <= '0;
    end else if (select_enable) begin
      bank_target <= target_next & {LANES{issue_next}};
    end
  end

  // The banks that the next beat may write, for the return port's ready. A
  // loaded first beat counts its whole group, because its moved lanes come
  // from the planner too late.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_ahead
    assign target_ahead[4*g+3:4*g] = load ? {4{load_group[0] == 2'(g)}}
                                   : shift ? {4{issue_next & (group_beat[1] == 2'(g))}}
                                   : bank_target[4*g+3:4*g];
  end

  // lane selection, by halves
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    logic [3:0] slot_thread;

    for (genvar s = 0; s < 4; s++) begin : gen_slice
      logic [HALF-1:0][63:0] west_term;
      logic [HALF-1:0][63:0] east_term;
      logic [63:0]           west;
      logic [63:0]           east;

      for (genvar l = 0; l < HALF; l++) begin : gen_term
        assign west_term[l] = {64{select_copy[s][k][l]}} & staging[l][64*s+63:64*s];
        assign east_term[l] = {64{select_copy[s][k][HALF+l]}} & staging[HALF+l][64*s+63:64*s];
      end

      always_comb begin
        west = '0;
        east = '0;
        for (int l = 0; l < HALF; l++) begin
          west = west | west_term[l];
          east = east | east_term[l];
        end
      end

      assign beat_ray[k][64*s+63:64*s] = west | east;
    end

    // thread of the slot, from its own select copy
    always_comb begin
      slot_thread = '0;
      for (int l = 0; l < LANES; l++) begin
        slot_thread = slot_thread | ({4{select_copy[2][k][l]}} & thread[l]);
      end
    end

    assign beat_thread[k] = slot_thread;
    assign beat_hit[k] = hit_select ? beat_ray[k][255:128] : beat_ray[k][127:0];
  end

  // current beat
  assign beats_left = count;
  assign beat_retire = retire_beat[1:0];
  assign issue_push = shift & !retire_beat[0];
  assign retire_push = shift & retire_beat[0];
  assign beat_group = group_beat[0];
  assign beat_last = last_beat[0];
  assign beat_lanes = slot_lanes;
  assign beat_leaf = slot_leaf;
  assign beat_moved = slot_moved;
  assign beat_target = bank_target;

endmodule
