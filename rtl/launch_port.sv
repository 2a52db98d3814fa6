module launch_port (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_sync_n,

  input  logic         launch_valid,
  output logic         launch_ready,
  input  logic [255:0] launch_data,
  input  logic [5:0]   launch_warp,
  input  logic [3:0]   launch_lane,
  input  logic         launch_last,
  input  logic         launch_config,

  output logic         head_valid,
  output logic [5:0]   head_warp,
  output logic [3:0]   head_lane,
  output logic         head_last,
  output logic [255:0] head_data,
  input  logic         head_granted,

  output logic         compact_enable,
  output logic         hit_select
);

  logic              reset_n;
  logic              accept;
  logic              push;
  logic              config_write;
  logic              skid_valid;
  logic              head_valid_next;
  logic              skid_valid_next;
  logic              write_pointer;
  logic              read_pointer;
  logic              read_pointer_copy;
  logic              config_pending;
  logic [1:0]        config_data;
  logic [1:0][5:0]   entry_warp;
  logic [1:0][3:0]   entry_lane;
  logic [1:0]        entry_last;
  logic [1:0][255:0] entry_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  assign accept = launch_valid & launch_ready;
  assign push = accept & !launch_config;

  // Control register 0 is written one cycle after the packet is accepted,
  // so that the decode stays beside the east pins and the register beside
  // the units that read it.
  assign config_write = accept & launch_config & (launch_lane == 4'd0);

  always_ff @(posedge clk) begin
    config_data <= launch_data[1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_pending <= 1'b0;
    end else begin
      config_pending <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compact_enable <= 1'b1;
      hit_select <= 1'b0;
    end else if (config_pending) begin
      compact_enable <= config_data[0];
      hit_select <= config_data[1];
    end
  end

  // launch register and skid, as a two-entry queue. head_valid and
  // skid_valid count the entries, and the pointers say which entry is which.
  assign head_valid_next = push | skid_valid | (head_valid & !head_granted);
  assign skid_valid_next = (push & head_valid & !head_granted) | (skid_valid & !head_granted);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_pointer_copy <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_granted;
      read_pointer_copy <= read_pointer_copy ^ head_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      launch_ready <= 1'b0;
    end else begin
      launch_ready <= !(head_valid_next & skid_valid_next);
    end
  end

  // The entry under the write pointer is always free while launch_ready is
  // high, so it loads in every such cycle and launch_valid stays off the gate.
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (launch_ready & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_warp[e] <= launch_warp;
      entry_lane[e] <= launch_lane;
      entry_last[e] <= launch_last;
      entry_data[e] <= launch_data;
    end
  end

  assign head_warp = entry_warp[read_pointer];
  assign head_lane = entry_lane[read_pointer];
  assign head_last = entry_last[read_pointer];

  // the ray state is selected by a copy of the read pointer that stands
  // beside the entries, away from the scheduler that reads the rest
  assign head_data = entry_data[read_pointer_copy];

endmodule
