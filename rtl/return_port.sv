module return_port (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_sync_n,

  input  logic               ret_valid,
  output logic               ret_ready,
  input  logic [1023:0]      ret_ray,
  input  logic [5:0]         ret_warp,
  input  logic [1:0]         ret_group,
  input  logic [3:0]         ret_lane_valid,
  input  logic [7:0]         ret_phase,

  input  logic [3:0]         outstanding_slots,
  input  logic [2:0][3:0]    granted,
  input  logic               bank_read,
  input  logic [15:0]        compact_ahead,
  input  logic               launch_soon,
  output logic               register_valid,
  output logic               register_first,
  output logic [5:0]         register_warp,
  output logic [7:0]         register_warp_high,
  output logic [7:0]         register_warp_low,
  output logic [3:0]         register_quarter,
  output logic [1:0]         register_group,
  output logic [3:0]         register_lanes,
  output logic [3:0]         register_slots,
  output logic [7:0]         register_phase,
  output logic [1:0][5:0]    buffer_warp,
  output logic [1:0][1:0]    buffer_group,
  output logic [1:0][3:0]    buffer_slots,
  output logic [2:0][1023:0] entry_ray
);

  logic            reset_n;
  logic            accept;
  logic [3:0]      register_mask;
  logic [3:0]      register_left;
  logic [1:0][3:0] buffer_left;
  logic [1:0]      buffer_busy;
  logic [1:0]      buffer_free;
  logic [1:0]      drain;
  logic            move;
  logic [1:0]      move_into;
  logic [1:0]      buffer_open;
  logic            hold;
  logic            register_valid_next;
  logic [1:0][3:0] buffer_slots_next;
  logic [1:0][1:0] group_next;
  logic [1:0][15:0] banks_next;
  logic [15:0]     incoming_banks;
  logic            full_next;
  logic [1:0]      drain_next;
  logic            register_clk;
  logic [1023:0]   register_ray;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // slots still to be written, none while the banks are read
  assign accept = ret_valid & ret_ready;
  assign register_lanes = register_mask;
  assign register_slots = register_first ? (register_mask & outstanding_slots) : register_mask;
  assign register_left = bank_read ? register_slots : (register_slots & ~granted[2]);
  assign buffer_busy[0] = |buffer_slots[0];
  assign buffer_busy[1] = |buffer_slots[1];
  assign buffer_left[0] = bank_read ? buffer_slots[0] : (buffer_slots[0] & ~granted[0]);
  assign buffer_left[1] = bank_read ? buffer_slots[1] : (buffer_slots[1] & ~granted[1]);

  // the register empties into a free or draining buffer entry, or holds
  assign buffer_free[0] = !buffer_busy[0] | drain[0];
  assign buffer_free[1] = !buffer_busy[1] | drain[1];
  assign move = register_valid & (|register_left);
  assign move_into[0] = move & buffer_free[0];
  assign move_into[1] = move & !buffer_free[0] & buffer_free[1];
  assign hold = move & !buffer_free[0] & !buffer_free[1];

  assign register_valid_next = accept | hold;
  assign buffer_slots_next[0] = move_into[0] ? register_left : buffer_left[0];
  assign buffer_slots_next[1] = move_into[1] ? register_left : buffer_left[1];

  // An entry drains in the next cycle when no compaction write can take its
  // banks there. With both entries full no read or urgent launch is granted,
  // so only the held group, the next beat and the first entry compete. The
  // register may then move into that entry, which keeps ret_ready high while
  // the return stream runs in step with the issue stream.
  assign full_next = (|buffer_slots_next[0]) & (|buffer_slots_next[1]);

  for (genvar e = 0; e < 2; e++) begin : gen_drain
    assign group_next[e] = move_into[e] ? register_group : buffer_group[e];
    assign banks_next[e] = 16'(buffer_slots_next[e]) << (4 * group_next[e]);
  end

  // A beat that refills the first entry must not cover the second, which it
  // would outrank on every cycle. No entry is refilled while a launch packet
  // is urgent, because the packet needs a cycle in which an entry is empty.
  assign incoming_banks = accept ? (16'(ret_lane_valid) << (4 * ret_group))
                                 : (16'(register_left) << (4 * register_group));

  assign drain_next[0] = full_next & !launch_soon & !(|(banks_next[0] & compact_ahead))
                       & !(|(incoming_banks & banks_next[1]));
  assign drain_next[1] = full_next & !launch_soon & !(|(banks_next[1] & (compact_ahead | banks_next[0])));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      register_valid <= 1'b0;
      buffer_slots <= '0;
      drain <= '0;
    end else begin
      register_valid <= register_valid_next;
      buffer_slots <= buffer_slots_next;
      drain <= drain_next;
    end
  end

  // ready only while the register is sure to empty on the next edge
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= !(register_valid_next & full_next) | (|drain_next);
    end
  end

  // return register
  always_ff @(posedge clk) begin
    if (accept) begin
      register_first <= 1'b1;
      register_mask <= ret_lane_valid;
    end else if (hold) begin
      register_first <= 1'b0;
      register_mask <= register_left;
    end
  end

  // While ret_ready is set, the register's beat is done or moves to a free
  // buffer entry in this cycle, so the data may load without ret_valid.
  clock_gate u_cg_register (
    .clk       (clk),
    .enable    (ret_ready),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // The warp and group are also kept decoded, for the outstanding lookup that
  // gates the bank enables in the next cycle.
  always_ff @(posedge register_clk) begin
    register_warp <= ret_warp;
    register_warp_high <= 8'd1 << ret_warp[5:3];
    register_warp_low <= 8'd1 << ret_warp[2:0];
    register_quarter <= 4'd1 << ret_group;
    register_group <= ret_group;
    register_phase <= ret_phase;
    register_ray <= ret_ray;
  end

  // return buffer. A free entry takes the register's beat in every cycle
  // that the register is valid, because the move itself waits on the grants
  // and the outstanding lookup, and its slots stay clear unless the beat moves.
  assign buffer_open[0] = register_valid & buffer_free[0];
  assign buffer_open[1] = register_valid & !buffer_free[0] & buffer_free[1];

  for (genvar e = 0; e < 2; e++) begin : gen_buffer
    logic          buffer_clk;
    logic [5:0]    warp;
    logic [1:0]    group;
    logic [1023:0] ray;

    clock_gate u_cg_buffer (
      .clk       (clk),
      .enable    (buffer_open[e]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      warp <= register_warp;
      group <= register_group;
      ray <= register_ray;
    end

    assign buffer_warp[e] = warp;
    assign buffer_group[e] = group;
    assign entry_ray[e] = ray;
  end

  assign entry_ray[2] = register_ray;

endmodule
