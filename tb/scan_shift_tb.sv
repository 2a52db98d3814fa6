`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 1024;
  localparam real PERIOD = 10.0;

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

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  logic sent [CHAINS][];
  logic seen [CHAINS][];
  logic [31:0] lfsr [CHAINS];

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // chain lengths and inversion parity come from the layout database
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted_%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN_SHIFT ERROR no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
  end

  function automatic logic next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  // the bit seen before edge s was sent before edge s - delay
  function automatic int mismatches(int chain, int delay, bit invert, int first, int last);
    int count = 0;
    for (int edge_index = first; edge_index < last; edge_index++) begin
      if (seen[chain][edge_index] !== (sent[chain][edge_index - delay] ^ invert)) count++;
    end
    return count;
  endfunction

  // shortest delay at which the last 256 bits out match the pattern sent, either way up
  function automatic string pattern_seen(int chain);
    int limit = length[chain] + PATTERN;
    for (int delay = 1; delay < limit - 256; delay++) begin
      if (mismatches(chain, delay, inverted[chain], limit - 256, limit) == 0)
        return $sformatf("pattern seen after %0d cycles", delay);
      if (mismatches(chain, delay, !inverted[chain], limit - 256, limit) == 0)
        return $sformatf("inverted pattern seen after %0d cycles", delay);
    end
    return "pattern not seen";
  endfunction

  int failed_chains;

  initial begin
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    issue_ready = 1'b0;
    retire_ready = 1'b0;
    ret_valid = 1'b0;
    ret_ray = '0;
    ret_warp = '0;
    ret_group = '0;
    ret_lane_valid = '0;
    ret_phase = '0;
    launch_valid = 1'b0;
    launch_data = '0;
    launch_warp = '0;
    launch_lane = '0;
    launch_last = 1'b0;
    launch_config = 1'b0;

    // test mode bypasses the synchronizer, so rst_n reaches the registers directly
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // shift, inputs changed and outputs sampled at the falling edge
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][edge_index] = scan_out[chain];
        sent[chain][edge_index] = next_bit(chain);
        scan_in[chain] = sent[chain][edge_index];
      end
      @(negedge clk);
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int limit;
      limit = length[chain] + PATTERN;
      errors = mismatches(chain, length[chain], inverted[chain], length[chain], limit);
      if (errors == 0) begin
        $display("SCAN_SHIFT chain %2d length %4d inverted %0d PASS", chain, length[chain], inverted[chain]);
      end else begin
        failed_chains++;
        $display("SCAN_SHIFT chain %2d length %4d inverted %0d FAIL %0d of %0d bits wrong, %s",
                 chain, length[chain], inverted[chain], errors, PATTERN, pattern_seen(chain));
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN_SHIFT PASS %0d chains flushed with %0d bits each", CHAINS, PATTERN);
    end else begin
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule

// the kit's Liberty models the clock gate as a state table, which read_liberty leaves out
module scan_shift_icg (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;

endmodule
