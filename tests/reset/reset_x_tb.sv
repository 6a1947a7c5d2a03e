`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real PCLK_PERIOD = 20.0;
  localparam int APB_TIMEOUT = 64;

  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [11:0] COMMIT_ADDRESS = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS = 12'h010;
  localparam logic [11:0] EVENTS_ADDRESS = 12'h014;
  localparam logic [11:0] ID_ADDRESS     = 12'h018;
  localparam logic [11:0] UNUSED_ADDRESS = 12'h01C;

  // PORTS
  // Data inputs and scan_in are left unknown while they are not qualified, so that an unknown that reaches a
  // control output through an idle port is seen.
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        presetn = 1'bx;
  logic        fe_valid = 1'b0;
  logic [63:0] fe_data = 'x;
  logic        rep_ready = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'bx;
  logic [11:0] paddr = 'x;
  logic [31:0] pwdata = 'x;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic        fe_ready;
  logic        rep_valid;
  logic [63:0] rep_data;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [7:0]  scan_out;

  fretwork dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .fe_valid  (fe_valid),
    .fe_data   (fe_data),
    .fe_ready  (fe_ready),
    .rep_valid (rep_valid),
    .rep_data  (rep_data),
    .rep_ready (rep_ready),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // The two clocks are asynchronous, so pclk starts a third of a clk period late.
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(CLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // PHASES
  string phase;
  string phases [$];
  int    faults [string];

  task automatic fault(string message);
    if (faults[phase] < 8) $display("%t %s: %s", $realtime, phase, message);
    faults[phase]++;
  endtask

  task automatic start_phase(string name);
    phase = name;
    phases.push_back(name);
    faults[name] = 0;
  endtask

  // MONITORS
  // Outputs are sampled at each rising edge of their own clock once the first reset has been applied.
  logic watching = 1'b0;

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown(fe_ready)) fault("fe_ready unknown");
      if ($isunknown(rep_valid)) fault("rep_valid unknown");
      if (rst_n === 1'b0 && fe_ready !== 1'b0) fault($sformatf("fe_ready %b in core reset", fe_ready));
      if (rst_n === 1'b0 && rep_valid !== 1'b0) fault($sformatf("rep_valid %b in core reset", rep_valid));
      if ($isunknown(scan_out[6:0])) fault($sformatf("scan_out[6:0] %b", scan_out[6:0]));
    end
  end

  always @(posedge pclk) begin
    if (watching) begin
      if ($isunknown(pready)) fault("pready unknown");
      if ($isunknown(pslverr)) fault("pslverr unknown");
      if (pready === 1'b1 && $isunknown(prdata)) fault($sformatf("prdata %h with pready", prdata));
      if (presetn === 1'b0 && pready !== 1'b0) fault($sformatf("pready %b in APB reset", pready));
      if (presetn === 1'b0 && pslverr !== 1'b0) fault($sformatf("pslverr %b in APB reset", pslverr));
      if ($isunknown(scan_out[7])) fault($sformatf("scan_out[7] %b", scan_out[7]));
    end
  end

  // APB MASTER
  task automatic next_pclk();
    @(posedge pclk);
    #1.0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data = 'x);
    int waits;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    next_pclk();
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > APB_TIMEOUT) begin
        fault($sformatf("access to %03h never completed", address));
        break;
      end
    end
    #1.0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 'x;
    paddr = 'x;
    pwdata = 'x;
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
  endtask

  task automatic read_registers();
    for (logic [11:0] address = 12'h000; address <= UNUSED_ADDRESS; address += 12'h004) begin
      apb_read(address);
    end
  endtask

  // SEQUENCE
  initial begin
    int waits;
    int failed;

    $timeformat(-9, 1, " ns", 10);

    // Both resets from an unknown start
    start_phase("both resets");
    #(CLK_PERIOD * 2.3);
    rst_n = 1'b0;
    presetn = 1'b0;
    #1.0;
    watching = 1'b1;
    repeat (4) next_pclk();

    // Core held in reset while the APB side runs, as at power-up
    start_phase("core reset, APB released");
    presetn = 1'b1;
    repeat (3) next_pclk();
    apb_read(ID_ADDRESS);
    apb_read(STATUS_ADDRESS);
    apb_read(EVENTS_ADDRESS);
    repeat (4) next_pclk();

    // Both released, then a first commit
    start_phase("both released");
    #(CLK_PERIOD * 0.4);
    rst_n = 1'b1;
    repeat (8) next_pclk();
    read_registers();
    apb_write(EVENTS_ADDRESS, 32'h3);
    apb_write(CONFIG_ADDRESS, 32'h0104_0010);
    apb_write(COMMIT_ADDRESS, 32'h1);
    waits = 0;
    while (fe_ready !== 1'b1 && waits < 200) begin
      next_pclk();
      waits++;
    end
    if (fe_ready !== 1'b1) fault("fe_ready not raised after the first commit");
    apb_read(STATUS_ADDRESS);

    // Core reset alone, asserted between clock edges
    start_phase("core reset alone");
    #(CLK_PERIOD * 0.37);
    rst_n = 1'b0;
    repeat (2) next_pclk();
    apb_read(STATUS_ADDRESS);
    apb_read(ID_ADDRESS);
    apb_read(COMMIT_ADDRESS);
    repeat (2) next_pclk();
    #(CLK_PERIOD * 0.21);
    rst_n = 1'b1;
    repeat (16) next_pclk();
    read_registers();

    // APB reset alone, with an access started in the first cycle after it ends
    start_phase("APB reset alone");
    #(PCLK_PERIOD * 0.3);
    presetn = 1'b0;
    repeat (5) next_pclk();
    presetn = 1'b1;
    apb_read(CONFIG_ADDRESS);
    read_registers();
    repeat (8) next_pclk();

    // APB held in reset while the core runs from its own release
    start_phase("APB reset, core released");
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) next_pclk();
    #(CLK_PERIOD * 0.6);
    rst_n = 1'b1;
    repeat (6) next_pclk();
    presetn = 1'b1;
    read_registers();
    repeat (8) next_pclk();

    // RESULT
    watching = 1'b0;
    failed = 0;
    foreach (phases[index]) begin
      $display("%s: %s", phases[index], faults[phases[index]] == 0 ? "passed" : "FAILED");
      failed += faults[phases[index]] != 0;
    end
    $display("%0d passed, %0d failed", phases.size() - failed, failed);
    if (failed != 0) $error("unknown or wrong control outputs in %0d phases", failed);
    $finish;
  end

endmodule
