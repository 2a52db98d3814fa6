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

  logic              reset_n;
  logic [ENTRY-1:0]  push_entry;
  logic [ENTRY-1:0]  queue_head;
  logic              queue_valid;
  logic              queue_valid_next;
  logic              head_clk;
  logic              head_last;
  logic [3:0]        head_records;
  logic [5:0]        head_warp;
  logic [3:0][3:0]   head_thread;
  logic [3:0][127:0] head_hit;
  logic [1:0]        pointer;
  logic [1:0]        pointer_next;
  logic [3:0]        records_next;
  logic              last_record;
  logic              send;
  logic              pop;
  logic              pop_next;
  logic [RECORD-1:0] record;
  logic [RECORD-1:0] out_record;
  logic [RECORD-1:0] skid_record;
  logic              skid_valid;
  logic              skid_valid_next;
  logic              out_enable;
  logic              out_clk;
  logic              skid_clk;
  logic              retire;
  logic              free_clk;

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
  assign send = queue_valid & !skid_valid;
  assign pop = send & last_record;
  assign record = {head_last & last_record, head_warp, head_thread[pointer], head_hit[pointer]};

  assign queue_valid_next = push | (queue_valid & !pop);
  assign pointer_next = (push | pop) ? 2'd0 : pointer + 2'(send);
  assign skid_valid_next = skid_valid ? !out_enable : (send & !out_enable);

  // space is also set for the edge that sends the last record, to keep one
  // record per cycle across beats. Sends never wait for retire_ready (the
  // skid takes a refused record), which lets that edge be predicted.
  assign records_next = push ? push_records : head_records;
  assign pop_next = queue_valid_next & !skid_valid_next & ((records_next >> pointer_next) == 4'b0001);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
      pointer <= 2'd0;
      space <= 1'b1;
      skid_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      pointer <= pointer_next;
      space <= !queue_valid_next | pop_next;
      skid_valid <= skid_valid_next;
      free_valid <= retire & retire_last;
    end
  end

  // Output register, loaded straight from retire_ready. The port leaves too
  // little of the cycle for a gate, so retire_ready selects a hold instead.
  assign out_enable = retire_ready | !retire_valid;

  clock_gate u_cg_out (
    .clk       (clk),
    .enable    (skid_valid | send),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (out_enable) begin
      out_record <= skid_valid ? skid_record : record;
    end
  end

  assign {retire_last, retire_warp, retire_thread, retire_hit} = out_record;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      retire_valid <= 1'b0;
    end else if (out_enable) begin
      retire_valid <= skid_valid | send;
    end
  end

  // an empty skid loads on every send, and is read only once valid
  clock_gate u_cg_skid (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_record <= record;
  end

  // a transferred final record frees its warp slot
  assign retire = retire_valid & retire_ready;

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
