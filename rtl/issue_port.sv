module issue_port (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          rst_sync_n,

  input  logic          push,
  input  logic [2:0]    beats_left,
  input  logic          beat_retire,
  input  logic [1023:0] push_ray,
  input  logic [5:0]    push_warp,
  input  logic [1:0]    push_group,
  input  logic [3:0]    push_lanes,
  input  logic [3:0]    push_leaf,
  output logic          space_one,
  output logic          space_two,
  output logic [2:0]    entry_valid,
  output logic [17:0]   entry_warp,

  output logic          issue_valid,
  input  logic          issue_ready,
  output logic [1023:0] issue_ray,
  output logic [5:0]    issue_warp,
  output logic [1:0]    issue_group,
  output logic [3:0]    issue_lane_valid,
  output logic [7:0]    issue_phase,

  output logic          transfer_valid,
  output logic [5:0]    transfer_warp,
  output logic [1:0]    transfer_group,
  output logic [3:0]    transfer_lanes
);

  localparam int WIDTH = 1024 + 6 + 2 + 4 + 4;

  logic                  reset_n;
  logic [WIDTH-1:0]      push_entry;
  logic [WIDTH-1:0]      out_entry;
  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            entry_filled;
  logic [WIDTH-1:0]      skid_head;
  logic [1:0]            skid_valid;
  logic [1:0]            skid_valid_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  issue_valid_next;
  logic                  out_enable;
  logic                  out_load;
  logic                  take_skid;
  logic                  to_skid;
  logic                  push_ahead;
  logic                  transfer;
  logic [3:0]            out_leaf;
  logic                  out_clk;
  logic                  transfer_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  assign push_entry = {push_leaf, push_lanes, push_group, push_warp, push_ray};

  // output register, loaded straight from issue_ready
  assign out_enable = issue_ready | !issue_valid;
  assign out_load = out_enable & (skid_valid[0] | push);
  assign issue_valid_next = out_enable ? (skid_valid[0] | push) : issue_valid;

  clock_gate u_cg_out (
    .clk       (clk),
    .enable    (out_load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_entry <= skid_valid[0] ? skid_head : push_entry;
  end

  assign {out_leaf, issue_lane_valid, issue_group, issue_warp, issue_ray} = out_entry;

  for (genvar k = 0; k < 4; k++) begin : gen_phase
    assign issue_phase[2*k+1:2*k] = {1'b0, out_leaf[k]};
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
    end
  end

  // two-entry skid, a queue with its own pointers
  assign take_skid = out_enable & skid_valid[0];
  assign to_skid = push & !(out_enable & !skid_valid[0]);
  assign skid_valid_next[0] = to_skid | skid_valid[1] | (skid_valid[0] & !take_skid);
  assign skid_valid_next[1] = (to_skid & skid_valid[0] & !take_skid) | (skid_valid[1] & !take_skid);

  // The crossbar pushes only while space_one is set, so the entry under the
  // write pointer is free on every push and can load even when the beat goes
  // straight to the output register. The push is rebuilt here from the
  // crossbar's queue registers to keep issue_ready and the shift net off the
  // gates. A beat can reach the skid only behind a valid output register or
  // skid entry.
  assign push_ahead = (beats_left != 3'd0) & !beat_retire & space_one & (issue_valid | skid_valid[0]);

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (push_ahead & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[e] <= push_entry;
    end

    assign entry_filled[e] = skid_valid[1] | (skid_valid[0] & (read_pointer == 1'(e)));
  end

  assign skid_head = entry[read_pointer];

  // the skid fills only behind a valid output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      space_one <= 1'b1;
      space_two <= 1'b1;
    end else begin
      skid_valid <= skid_valid_next;
      write_pointer <= write_pointer ^ to_skid;
      read_pointer <= read_pointer ^ take_skid;
      space_one <= !skid_valid_next[1];
      space_two <= !skid_valid_next[0];
    end
  end

  // warps with a beat still to transfer
  assign entry_valid = {entry_filled, issue_valid};
  assign entry_warp = {entry[1][1029:1024], entry[0][1029:1024], issue_warp};

  // transfer record for the outstanding lanes
  assign transfer = issue_valid & issue_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_valid <= 1'b0;
    end else begin
      transfer_valid <= transfer;
    end
  end

  clock_gate u_cg_transfer (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_warp <= issue_warp;
    transfer_group <= issue_group;
    transfer_lanes <= issue_lane_valid;
  end

endmodule
