module retire_port (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_sync_n,

  input  logic             push,
  input  logic [5:0]       push_warp,
  input  logic             push_last,
  input  logic [3:0]       push_records,
  input  logic [3:0][127:0] push_hit,
  input  logic [3:0][3:0]  push_thread,
  output logic             space,

  output logic             retire_valid,
  input  logic             retire_ready,
  output logic [127:0]     retire_hit,
  output logic [5:0]       retire_warp,
  output logic [3:0]       retire_thread,
  output logic             retire_last,

  output logic             free_valid,
  output logic [5:0]       free_warp
);

  localparam int ENTRY = 1 + 4 + 6 + 16 + 512;
  localparam int RECORD = 1 + 6 + 4 + 128;

  logic                   reset_n;
  logic [ENTRY-1:0]       push_entry;
  logic [ENTRY-1:0]       queue_head;
  logic                   queue_valid;
  logic                   queue_valid_next;
  logic                   head_clk;
  logic                   head_last;
  logic [3:0]             head_records;
  logic [5:0]             head_warp;
  logic [3:0][3:0]        head_thread;
  logic [3:0][127:0]      head_hit;
  logic [1:0]             pointer;
  logic [1:0]             pointer_next;
  logic [3:0]             records_next;
  logic                   last_record;
  logic                   send;
  logic                   pop;
  logic                   pop_next;
  logic [RECORD-1:0]      record;
  logic [1:0][RECORD-1:0] out_entry;
  logic [1:0]             full;
  logic [1:0]             full_next;
  logic                   write_pointer;
  logic                   write_pointer_next;
  logic                   read_pointer;
  logic [1:0]             full_copy;
  logic [1:0]             full_copy_next;
  logic                   read_pointer_copy;
  logic                   retire;
  logic                   free_clk;

  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n;
  end

  // retire queue, one crossbar beat
  assign push_entry = {push_last, push_records, push_warp, push_thread, push_hit};
  assign {head_last, head_records, head_warp, head_thread, head_hit} = queue_head;

  clock_gate u_cg_head (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    queue_head <= push_entry;
  end

  // records of an entry are packed from slot 0
  assign last_record = (head_records >> pointer) == 4'b0001;
  assign send = queue_valid & !full[write_pointer];
  assign pop = send & last_record;
  assign record = {head_last & last_record, head_warp, head_thread[pointer], head_hit[pointer]};

  assign queue_valid_next = push | (queue_valid & !pop);
  assign pointer_next = (push | pop) ? 2'd0 : pointer + 2'(send);

  // two output entries, loaded and presented in turn
  assign retire_valid = full_copy[read_pointer_copy];
  assign retire = retire_valid & retire_ready;
  assign write_pointer_next = write_pointer ^ send;

  // An entry does not load on the edge that transfers it, to keep
  // retire_ready off the entry gates. Both entries are full on such an edge,
  // so the other one still presents a record in the next cycle.
  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (send & (write_pointer == 1'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_entry[e] <= record;
    end

    assign full_next[e] = (send & (write_pointer == 1'(e))) | (full[e] & !(retire & (read_pointer == 1'(e))));
    assign full_copy_next[e] = (send & (write_pointer == 1'(e))) | (full_copy[e] & !(retire & (read_pointer_copy == 1'(e))));
  end

  // The outputs are selected by copies of the read pointer and full flags,
  // which are placed beside the output entries and the east pins. Each copy
  // is updated from its own state, so synthesis keeps it apart from the
  // original that the queue logic reads.
  assign {retire_last, retire_warp, retire_thread, retire_hit} = out_entry[read_pointer_copy];

  // space is also set for the edge that sends the last record, to keep one
  // record per cycle across beats. A send waits only for the entry under the
  // write pointer, so that edge follows from the next full flags.
  assign records_next = push ? push_records : head_records;
  assign pop_next = queue_valid_next & !full_next[write_pointer_next] & ((records_next >> pointer_next) == 4'b0001);

  // the full flags are cleared with the other handshake registers
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      full <= 2'b00;
      full_copy <= 2'b00;
    end else begin
      full <= full_next;
      full_copy <= full_copy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
      pointer <= 2'd0;
      space <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      read_pointer_copy <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      pointer <= pointer_next;
      space <= !queue_valid_next | pop_next;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer ^ retire;
      read_pointer_copy <= read_pointer_copy ^ retire;
      free_valid <= retire & retire_last;
    end
  end

  // free_warp is read only behind free_valid, so the gate ignores retire_ready
  clock_gate u_cg_free (
    .clk       (clk),
    .enable    (retire_valid & retire_last),
    .scan_en   (scan_en),
    .gated_clk (free_clk)
  );

  always_ff @(posedge free_clk) begin
    free_warp <= retire_warp;
  end

endmodule
