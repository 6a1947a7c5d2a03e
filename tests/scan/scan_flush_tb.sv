`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        fe_ready;
  logic        rep_valid;
  logic [63:0] rep_data;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  fretwork dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_valid  (1'b0),
    .fe_data   (64'd0),
    .fe_ready  (fe_ready),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .rep_ready (1'b0),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (1'b0),
    .penable   (1'b0),
    .pwrite    (1'b0),
    .paddr     (12'd0),
    .pwdata    (32'd0),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // pclk rises a quarter period after clk. A clk flop that fed a pclk flop would then pass its bit on in the
  // same cycle and shorten its chain, which the comparison sees.
  always #(PERIOD / 2) clk = !clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = !pclk;
  end

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  end

  // PATTERN
  // Each chain first takes zeros for longer than the longest chain, then a one and its own pseudo-random stream.
  // The one arrives after exactly the chain's length, and flops without a reset are flushed to a known value first.
  logic [CHAINS-1:0] stream [$];

  task automatic make_stream(int preload, int cycles);
    logic [15:0] state [CHAINS];
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < preload) begin
          bits[chain] = 1'b0;
        end else if (cycle == preload) begin
          bits[chain] = 1'b1;
        end else begin
          bits[chain] = state[chain][0];
          state[chain] = {state[chain][14:0],
                          state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
        end
      end
      stream.push_back(bits);
    end
  endtask

  // SHIFT AND COMPARE
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int preload;
    int cycles;
    logic expected;
    int failed;

    #1;
    preload = longest + MARGIN;
    cycles = preload + 2 * (longest + MARGIN);
    make_stream(preload, cycles);

    // Reset with test_mode high goes straight from the ports to the flops.
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = stream[cycle - length[chain]][chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            if (mismatches[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      scan_in = stream[cycle];
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits compared, passed", chain, length[chain], compared[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong from cycle %0d, FAILED", chain, length[chain],
                 mismatches[chain], compared[chain], first_mismatch[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) $error("scan flush failed on %0d chains", failed);
    $finish;
  end

endmodule
