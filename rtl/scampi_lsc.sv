module scampi_lsc #(
  parameter  int LANES = 16,
  localparam int BEATS = LANES / 2 - 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  output logic          issue_valid,
  input  logic          issue_ready,
  output logic [1023:0] issue_ray,
  output logic [5:0]    issue_warp,
  output logic [1:0]    issue_group,
  output logic [3:0]    issue_lane_valid,
  output logic [7:0]    issue_phase,

  input  logic          ret_valid,
  output logic          ret_ready,
  input  logic [1023:0] ret_ray,
  input  logic [5:0]    ret_warp,
  input  logic [1:0]    ret_group,
  input  logic [3:0]    ret_lane_valid,
  input  logic [7:0]    ret_phase,

  input  logic          launch_valid,
  output logic          launch_ready,
  input  logic [255:0]  launch_data,
  input  logic [5:0]    launch_warp,
  input  logic [3:0]    launch_lane,
  input  logic          launch_last,
  input  logic          launch_config,

  output logic          retire_valid,
  input  logic          retire_ready,
  output logic [127:0]  retire_hit,
  output logic [5:0]    retire_warp,
  output logic [3:0]    retire_thread,
  output logic          retire_last
);

  // reset
  logic rst_sync_n;

  // launch port
  logic         head_valid;
  logic [5:0]   head_warp;
  logic [3:0]   head_lane;
  logic         head_last;
  logic [255:0] head_data;
  logic         head_granted;
  logic         launch_keep;
  logic         compact_enable;
  logic         hit_select;

  // return port
  logic               register_valid;
  logic               register_first;
  logic [5:0]         register_warp;
  logic [1:0]         register_group;
  logic [3:0]         register_slots;
  logic [7:0]         register_phase;
  logic [3:0]         outstanding_slots;
  logic [7:0]         register_warp_high;
  logic [7:0]         register_warp_low;
  logic [3:0]         register_quarter;
  logic [3:0]         register_lanes;
  logic [2:0][3:0]    return_granted;
  logic [1:0][5:0]    buffer_warp;
  logic [1:0][1:0]    buffer_group;
  logic [1:0][3:0]    buffer_slots;
  logic [2:0][1023:0] entry_ray;

  // scheduler and planner
  logic                             start;
  logic [5:0]                       start_warp;
  logic                             start_fresh;
  logic                             start_map_select;
  logic                             attempt_valid;
  logic [5:0]                       attempt_warp;
  logic [LANES-1:0]                 attempt_live;
  logic                             attempt_fresh;
  logic                             read_grant;
  logic [LANES-1:0][1:0]            phase;
  logic [LANES-1:0][3:0]            thread;
  logic                             load_valid;
  logic [5:0]                       load_warp;
  logic                             load_hit_select;
  logic [LANES-1:0]                 load_live;
  logic [LANES-1:0]                 load_leaf;
  logic [LANES-1:0][3:0]            load_thread;
  logic [2:0]                       load_count;
  logic [LANES-1:0][4:0]            load_position;
  logic [3:0][LANES-1:0]            load_select;
  logic [BEATS-1:0]                 load_retire;
  logic [BEATS-1:0][1:0]            load_group;
  logic [BEATS-1:0]                 load_last;
  logic                             map_write;
  logic [5:0]                       map_write_warp;
  logic                             map_write_select;
  logic [LANES-1:0][3:0]            map_write_data;

  // crossbar and output ports
  logic [LANES-1:0][255:0] bank_data;
  logic [2:0]              beats_left;
  logic [1:0]              beat_retire;
  logic [LANES-1:0][4:0]   staged_position;
  logic                    issue_push;
  logic                    retire_push;
  logic [5:0]              beat_warp;
  logic [1:0]              beat_group;
  logic                    beat_last;
  logic [3:0]              beat_lanes;
  logic [3:0]              beat_leaf;
  logic [3:0]              beat_moved;
  logic [LANES-1:0]        beat_target;
  logic [LANES-1:0]        target_ahead;
  logic [LANES-1:0]        compact_ahead;
  logic                    launch_soon;
  logic [3:0][255:0]       beat_ray;
  logic [3:0][127:0]       beat_hit;
  logic [3:0][3:0]         beat_thread;
  logic                    issue_space_one;
  logic                    issue_space_two;
  logic                    retire_space;
  logic                    transfer_valid;
  logic [5:0]              transfer_warp;
  logic [1:0]              transfer_group;
  logic [3:0]              transfer_lanes;
  logic [2:0]              issue_entry_valid;
  logic [2:0][5:0]         issue_entry_warp;
  logic                    free_valid;
  logic [5:0]              free_warp;

  // compaction write buffer and bank ports
  logic                  hold_capture;
  logic                  held_valid;
  logic [5:0]            held_warp;
  logic [1:0]            held_group;
  logic [3:0]            held_moved;
  logic [3:0][255:0]     held_ray;
  logic [LANES-1:0]      select_held;
  logic [LANES-1:0]      select_compact;
  logic [LANES-1:0][2:0] select_return;
  logic [LANES-1:0]      select_launch;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  launch_port u_launch (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_sync_n     (rst_sync_n),
    .launch_valid   (launch_valid),
    .launch_ready   (launch_ready),
    .launch_data    (launch_data),
    .launch_warp    (launch_warp),
    .launch_lane    (launch_lane),
    .launch_last    (launch_last),
    .launch_config  (launch_config),
    .head_valid     (head_valid),
    .head_warp      (head_warp),
    .head_lane      (head_lane),
    .head_last      (head_last),
    .head_data      (head_data),
    .head_granted   (head_granted),
    .compact_enable (compact_enable),
    .hit_select     (hit_select)
  );

  return_port u_return (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_sync_n         (rst_sync_n),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_ray            (ret_ray),
    .ret_warp           (ret_warp),
    .ret_group          (ret_group),
    .ret_lane_valid     (ret_lane_valid),
    .ret_phase          (ret_phase),
    .outstanding_slots  (outstanding_slots),
    .granted            (return_granted),
    .bank_read          (read_grant),
    .compact_ahead      (16'(compact_ahead)),
    .launch_soon        (launch_soon),
    .register_valid     (register_valid),
    .register_first     (register_first),
    .register_warp      (register_warp),
    .register_warp_high (register_warp_high),
    .register_warp_low  (register_warp_low),
    .register_quarter   (register_quarter),
    .register_group     (register_group),
    .register_lanes     (register_lanes),
    .register_slots     (register_slots),
    .register_phase     (register_phase),
    .buffer_warp        (buffer_warp),
    .buffer_group       (buffer_group),
    .buffer_slots       (buffer_slots),
    .entry_ray          (entry_ray)
  );

  phase_table #(.LANES(LANES)) u_phase_table (
    .clk         (clk),
    .write       (register_valid & register_first & (|register_slots)),
    .write_warp  (register_warp),
    .write_group (register_group),
    .write_slots (register_slots),
    .write_phase (register_phase),
    .read        (start),
    .read_warp   (start_warp),
    .phase       (phase)
  );

  lane_map_store #(.LANES(LANES)) u_lane_map (
    .clk           (clk),
    .read          (start),
    .read_identity (start_fresh),
    .read_warp     (start_warp),
    .read_select   (start_map_select),
    .thread        (thread),
    .write         (map_write),
    .write_warp    (map_write_warp),
    .write_select  (map_write_select),
    .write_data    (map_write_data)
  );

  warp_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_sync_n         (rst_sync_n),
    .return_valid       (register_valid),
    .return_first       (register_first),
    .return_warp        (register_warp),
    .return_warp_high   (register_warp_high),
    .return_warp_low    (register_warp_low),
    .return_quarter     (register_quarter),
    .return_group       (register_group),
    .return_lanes       (register_lanes),
    .return_slots       (register_slots),
    .return_outstanding (outstanding_slots),
    .buffer_warp        (buffer_warp),
    .buffer_group       (buffer_group),
    .buffer_slots       (buffer_slots),
    .return_granted     (return_granted),
    .launch_head_valid  (head_valid),
    .launch_head_warp   (head_warp),
    .launch_head_lane   (head_lane),
    .launch_head_last   (head_last),
    .launch_granted     (head_granted),
    .launch_keep        (launch_keep),
    .launch_soon        (launch_soon),
    .transfer_valid     (transfer_valid),
    .transfer_warp      (transfer_warp),
    .transfer_group     (transfer_group),
    .transfer_lanes     (transfer_lanes),
    .staged_warp        (beat_warp),
    .free_valid         (free_valid),
    .free_warp          (free_warp),
    .beats_left         (beats_left),
    .beat_retire        (beat_retire),
    .issue_space_one    (issue_space_one),
    .issue_space_two    (issue_space_two),
    .issue_entry_valid  (issue_entry_valid),
    .issue_entry_warp   (issue_entry_warp),
    .retire_space       (retire_space),
    .compact_valid      (issue_push),
    .compact_moved      (beat_moved),
    .compact_target     (beat_target),
    .target_ahead       (target_ahead),
    .start              (start),
    .start_warp         (start_warp),
    .start_fresh        (start_fresh),
    .start_map_select   (start_map_select),
    .attempt_valid      (attempt_valid),
    .attempt_warp       (attempt_warp),
    .attempt_live       (attempt_live),
    .attempt_fresh      (attempt_fresh),
    .read_grant         (read_grant),
    .load_valid         (load_valid),
    .load_warp          (load_warp),
    .load_live          (load_live),
    .map_write          (map_write),
    .map_write_warp     (map_write_warp),
    .map_write_select   (map_write_select),
    .hold_capture       (hold_capture),
    .held_valid         (held_valid),
    .held_group         (held_group),
    .held_moved         (held_moved),
    .compact_ahead      (compact_ahead),
    .select_held        (select_held),
    .select_compact     (select_compact),
    .select_return      (select_return),
    .select_launch      (select_launch)
  );

  compaction_planner #(.LANES(LANES)) u_planner (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_sync_n       (rst_sync_n),
    .start            (start),
    .start_warp       (start_warp),
    .compact_enable   (compact_enable),
    .hit_select       (hit_select),
    .attempt_valid    (attempt_valid),
    .attempt_warp     (attempt_warp),
    .attempt_live     (attempt_live),
    .attempt_fresh    (attempt_fresh),
    .phase            (phase),
    .thread           (thread),
    .read_grant       (read_grant),
    .load_valid       (load_valid),
    .load_warp        (load_warp),
    .load_hit_select  (load_hit_select),
    .load_live        (load_live),
    .load_leaf        (load_leaf),
    .load_thread      (load_thread),
    .load_count       (load_count),
    .load_position    (load_position),
    .load_select      (load_select),
    .load_retire      (load_retire),
    .load_group       (load_group),
    .load_last        (load_last),
    .staged_position  (staged_position),
    .map_write        (map_write),
    .map_write_warp   (map_write_warp),
    .map_write_data   (map_write_data)
  );

  ray_crossbar #(.LANES(LANES)) u_crossbar (
    .clk             (clk),
    .scan_en         (scan_en),
    .rst_sync_n      (rst_sync_n),
    .load            (load_valid),
    .bank_data       (bank_data),
    .load_warp       (load_warp),
    .load_hit_select (load_hit_select),
    .load_leaf       (load_leaf),
    .load_thread     (load_thread),
    .load_count      (load_count),
    .load_position   (load_position),
    .load_select     (load_select),
    .load_retire     (load_retire),
    .load_group      (load_group),
    .load_last       (load_last),
    .issue_space     (issue_space_one),
    .retire_space    (retire_space),
    .beats_left      (beats_left),
    .beat_retire     (beat_retire),
    .staged_position (staged_position),
    .issue_push      (issue_push),
    .retire_push     (retire_push),
    .beat_warp       (beat_warp),
    .beat_group      (beat_group),
    .beat_last       (beat_last),
    .beat_lanes      (beat_lanes),
    .beat_leaf       (beat_leaf),
    .beat_moved      (beat_moved),
    .beat_target     (beat_target),
    .target_ahead    (target_ahead),
    .beat_ray        (beat_ray),
    .beat_hit        (beat_hit),
    .beat_thread     (beat_thread)
  );

  issue_port u_issue (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_sync_n       (rst_sync_n),
    .push             (issue_push),
    .beats_left       (beats_left),
    .beat_retire      (beat_retire[0]),
    .push_ray         (beat_ray),
    .push_warp        (beat_warp),
    .push_group       (beat_group),
    .push_lanes       (beat_lanes),
    .push_leaf        (beat_leaf),
    .space_one        (issue_space_one),
    .space_two        (issue_space_two),
    .entry_valid      (issue_entry_valid),
    .entry_warp       (issue_entry_warp),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_ray        (issue_ray),
    .issue_warp       (issue_warp),
    .issue_group      (issue_group),
    .issue_lane_valid (issue_lane_valid),
    .issue_phase      (issue_phase),
    .transfer_valid   (transfer_valid),
    .transfer_warp    (transfer_warp),
    .transfer_group   (transfer_group),
    .transfer_lanes   (transfer_lanes)
  );

  retire_port u_retire (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_sync_n    (rst_sync_n),
    .push          (retire_push),
    .push_warp     (beat_warp),
    .push_last     (beat_last),
    .push_records  (beat_lanes),
    .push_hit      (beat_hit),
    .push_thread   (beat_thread),
    .space         (retire_space),
    .retire_valid  (retire_valid),
    .retire_ready  (retire_ready),
    .retire_hit    (retire_hit),
    .retire_warp   (retire_warp),
    .retire_thread (retire_thread),
    .retire_last   (retire_last),
    .free_valid    (free_valid),
    .free_warp     (free_warp)
  );

  compaction_buffer u_compaction_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_sync_n    (rst_sync_n),
    .capture       (hold_capture),
    .attempt_valid (attempt_valid),
    .beats_left    (beats_left),
    .beat_retire   (beat_retire[0]),
    .capture_warp  (beat_warp),
    .capture_group (beat_group),
    .capture_moved (beat_moved),
    .capture_ray   (beat_ray),
    .held_valid    (held_valid),
    .held_warp     (held_warp),
    .held_group    (held_group),
    .held_moved    (held_moved),
    .held_ray      (held_ray)
  );

  // ray banks, lane l in gen_lane[l]
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    localparam int SLOT = l % 4;

    ray_bank u_bank (
      .clk            (clk),
      .read           (read_grant),
      .read_warp      (attempt_warp),
      .select_held    (select_held[l]),
      .select_compact (select_compact[l]),
      .select_return  (select_return[l]),
      .return_keep    (register_slots[SLOT]),
      .launch_keep    (launch_keep),
      .select_launch  (select_launch[l]),
      .held_warp      (held_warp),
      .held_data      (held_ray[SLOT]),
      .compact_warp   (beat_warp),
      .compact_data   (beat_ray[SLOT]),
      .return_warp    ({register_warp, buffer_warp[1], buffer_warp[0]}),
      .return_data    ({entry_ray[2][256*SLOT+255:256*SLOT], entry_ray[1][256*SLOT+255:256*SLOT],
                        entry_ray[0][256*SLOT+255:256*SLOT]}),
      .launch_warp    (head_warp),
      .launch_data    (head_data),
      .read_data      (bank_data[l])
    );
  end

endmodule
