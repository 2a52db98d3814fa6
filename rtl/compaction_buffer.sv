module compaction_buffer (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_sync_n,

  input  logic              capture,
  input  logic              attempt_valid,
  input  logic [2:0]        beats_left,
  input  logic              beat_retire,
  input  logic [5:0]        capture_warp,
  input  logic [1:0]        capture_group,
  input  logic [3:0]        capture_moved,
  input  logic [3:0][255:0] capture_ray,

  output logic              held_valid,
  output logic [5:0]        held_warp,
  output logic [1:0]        held_group,
  output logic [3:0]        held_moved,
  output logic [3:0][255:0] held_ray
);

  logic reset_n;
  logic capture_open;
  logic tag_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // valid for one cycle only, because the held group always gets its banks next
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= capture;
    end
  end

  // The buffer is read only in the cycle after a capture, so while it is
  // empty it may load on any attempt that could meet a compaction beat. The
  // capture itself waits on the read grant and the moved lanes, which come
  // too late for the gates.
  assign capture_open = !held_valid & attempt_valid & (beats_left != 3'd0) & !beat_retire;

  // group tags
  clock_gate u_cg_tag (
    .clk       (clk),
    .enable    (capture_open),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    held_warp <= capture_warp;
    held_group <= capture_group;
    held_moved <= capture_moved;
  end

  // one slot per destination slot, read only for moved lanes
  for (genvar k = 0; k < 4; k++) begin : gen_slot
    logic         slot_clk;
    logic [255:0] ray;

    clock_gate u_cg_slot (
      .clk       (clk),
      .enable    (capture_open),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      ray <= capture_ray[k];
    end

    assign held_ray[k] = ray;
  end

endmodule
