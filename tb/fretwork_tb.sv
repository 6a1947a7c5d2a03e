`timescale 1ns/1ps

module fretwork_tb;

  import fretwork_model_pkg::*;
  import fretwork_pen_pkg::*;

  // REGISTER MAP

  localparam logic [11:0] TIP_TUNE_ADDRESS  = 12'h000;
  localparam logic [11:0] RING_TUNE_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS    = 12'h008;
  localparam logic [11:0] COMMIT_ADDRESS    = 12'h00C;
  localparam logic [11:0] STATUS_ADDRESS    = 12'h010;
  localparam logic [11:0] EVENTS_ADDRESS    = 12'h014;
  localparam logic [11:0] ID_ADDRESS        = 12'h018;

  localparam logic [31:0] ID_VALUE = {16'd0, 8'(GROUPS), 8'(LANES)};
  localparam logic [31:0] CONFIG_RESET = 32'h0004_0010;

  localparam int STATUS_OPEN       = 9;
  localparam int STATUS_SOLVING    = 10;
  localparam int STATUS_QUEUE_FULL = 11;

  // Report sink behaviour
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_AFTER_FIRST_WORD = 3;

  localparam int LATENCY_LIMIT = 1000;
  localparam int GAP_LIMIT = 800;

  // Pen intent, checked beside the model
  typedef struct {
    string label;
    bit    check_ideal;
    bit [3:0] ideal_axes;
    int    ideal [4];
    int    tolerance;
    bit    check_pressure;
    int    pressure;
  } intent_t;

  class expected_report;
    report_t     candidates [$];   // one for each live model
    intent_t     intent;
    longint      close_cycle;
    bit          ready_held;
    bit          valid_seen;
    int          words_taken;
    logic [63:0] first_word;
  endclass

  // DUT

  logic        clk = 1'b0;
  logic        rst_n;
  logic        fe_valid = 1'b0;
  logic [63:0] fe_data = '0;
  logic        fe_ready;
  logic        rep_valid;
  logic [63:0] rep_data;
  logic        rep_ready = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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

  // CLOCKS

  realtime clk_half = 4.3475;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial forever #10.0 pclk = ~pclk;

  // BENCH STATE

  fretwork_model  models [$];
  expected_report expected [$];
  config_t        shadow;
  config_t        committed;
  intent_t        next_intent;
  intent_t        open_intent;

  string   test_name;
  longint  cycle = 0;
  longint  watchdog_cycles = 200000;
  int      errors = 0;
  int      report_mismatches = 0;
  int      reports_received = 0;
  int      bursts_closed = 0;
  int      rep_mode = READY_HIGH;
  int      rep_percent = 50;
  bit      apb_strict = 1'b1;
  bit      verbose = 1'b0;
  int      run_shift = 6;          // SHIFT of the standard set in this run

  bit      commit_busy = 1'b0;     // a commit is in flight, so no burst may start
  bit      fe_hold = 1'b0;         // the test holds the next burst back
  bit      expect_ready_low = 1'b0;
  string   ready_low_reason = "";
  bit      expect_ready_high = 1'b0;
  bit      first_word_due = 1'b0;  // the next report word follows a core reset

  bit      held_stalled = 1'b0;
  logic [63:0] held_data;
  bit      closed_at_last_edge = 1'b0;
  bit      gap_open = 1'b0;
  bit      gap_checkable = 1'b0;
  longint  close_cycle = 0;
  longint  open_cycle = 0;
  int      burst_samples = 0;
  longint  total_burst_cycles = 0;
  longint  total_burst_samples = 0;
  int      worst_latency = -1;
  longint  accepted_beats = 0;
  int      first_words_taken = 0;
  int      apb_completed = 0;
  logic [31:0] apb_read_data;
  bit      apb_error;
  realtime apb_completed_time = 0;
  realtime core_reset_time = 0;
  int      worst_gap = -1;
  int      core_reset_edges = 0;
  int      apb_reset_edges = 0;
  bit      reset_applied = 1'b0;  // both resets have fallen once

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  function automatic intent_t plain_intent(string label);
    intent_t intent;
    intent.label = label;
    intent.check_ideal = 1'b0;
    intent.ideal_axes = 4'b0000;
    intent.tolerance = 0;
    intent.check_pressure = 1'b0;
    intent.pressure = 0;
    foreach (intent.ideal[axis])
      intent.ideal[axis] = 0;
    return intent;
  endfunction

  // CORE RESET SEEN BY THE BENCH

  // Queued and half-sent reports die with the core, and the next word must open a report.
  always @(negedge rst_n) begin
    core_reset_time = $realtime;
    foreach (models[i])
      models[i].core_reset();
    expected.delete();
    held_stalled = 1'b0;
    closed_at_last_edge = 1'b0;
    gap_open = 1'b0;
    first_word_due = 1'b1;
  end

  // CLOCK MONITOR

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish();
    end
    // Outputs are judged from the second edge in reset, once the reset has acted on every flop. Before the
    // first reset they come from the power-up state and are not judged.
    if (reset_applied) begin
      if (rst_n !== 1'b1) begin
        core_reset_edges++;
        if (core_reset_edges > 1 && fe_ready !== 1'b0)
          fail("fe_ready is not low in core reset");
        if (core_reset_edges > 1 && rep_valid !== 1'b0)
          fail("rep_valid is not low in core reset");
        held_stalled = 1'b0;
      end else begin
        core_reset_edges = 0;
        monitor_reports();
        monitor_front_end();
      end
    end
  end

  function automatic void monitor_reports();
    expected_report head;
    int latency;
    if ($isunknown(rep_valid))
      fail("rep_valid is unknown");
    if (held_stalled) begin
      if (rep_valid !== 1'b1)
        fail("rep_valid fell before its word was taken");
      else if (rep_data !== held_data)
        fail($sformatf("rep_data changed while stalled: %h then %h", held_data, rep_data));
    end
    foreach (expected[i])
      if (!expected[i].valid_seen && rep_ready !== 1'b1)
        expected[i].ready_held = 1'b0;
    if (rep_valid === 1'b1) begin
      if (expected.size() > 0) begin
        head = expected[0];
        if (head.words_taken == 0 && !head.valid_seen) begin
          head.valid_seen = 1'b1;
          latency = int'(cycle - head.close_cycle);
          if (head.ready_held) begin
            if (latency > LATENCY_LIMIT)
              fail($sformatf("report of %s first valid %0d cycles after its closing beat", head.intent.label, latency));
            if (latency > worst_latency)
              worst_latency = latency;
          end
        end
      end
      if (rep_ready === 1'b1)
        take_word(rep_data);
    end
    held_stalled = (rep_valid === 1'b1) && (rep_ready !== 1'b1);
    held_data = rep_data;
  endfunction

  function automatic void take_word(logic [63:0] word);
    expected_report head;
    bit matched [$];
    int match_count;
    if (word[63] === 1'b1)
      first_words_taken++;
    if (first_word_due && word[63] !== 1'b1)
      fail($sformatf("first report word after a core reset lacks bit 63: %h", word));
    first_word_due = 1'b0;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected report word %h", word));
      return;
    end
    head = expected[0];
    if (head.words_taken == 0) begin
      head.first_word = word;
      head.words_taken = 1;
      return;
    end

    reports_received++;
    match_count = 0;
    foreach (head.candidates[i]) begin
      report_t candidate;
      bit      same;
      candidate = head.candidates[i];
      same = (((head.first_word ^ candidate.word[0]) & candidate.mask[0]) == 0) &&
             (((word ^ candidate.word[1]) & candidate.mask[1]) == 0);
      matched.push_back(same);
      if (same)
        match_count++;
    end
    if (match_count == 0) begin
      report_mismatches++;
      fail($sformatf("report of %s (burst %0d) differs from the model", head.intent.label, head.candidates[0].burst_number));
      if (report_mismatches <= 6) begin
        $display("    expected %h %h  %s", head.candidates[0].word[0], head.candidates[0].word[1],
                 describe(head.candidates[0].word[0], head.candidates[0].word[1]));
        $display("    seen     %h %h  %s", head.first_word, word, describe(head.first_word, word));
        $display("    masks    %h %h", head.candidates[0].mask[0], head.candidates[0].mask[1]);
      end
    end else if (head.candidates.size() > 1) begin
      fretwork_model kept [$];
      foreach (matched[i])
        if (matched[i] && i < models.size())
          kept.push_back(models[i]);
      note($sformatf("report of %s matches %0d of %0d candidate sets (first matching set %0d)",
                     head.intent.label, match_count, matched.size(), matching_index(matched)));
      if (kept.size() > 0)
        models = kept;
      committed = models[0].active;
    end
    check_intent(head, head.first_word, word);
    void'(expected.pop_front());
  endfunction

  function automatic int matching_index(bit matched [$]);
    foreach (matched[i])
      if (matched[i])
        return i;
    return -1;
  endfunction

  // Checks against the pen's intent
  function automatic void check_intent(expected_report head, logic [63:0] word0, logic [63:0] word1);
    int seen [4];
    seen[TIP_ROW] = int'(word0[14:0]);
    seen[TIP_COLUMN] = int'(word0[29:15]);
    seen[RING_ROW] = int'(word0[44:30]);
    seen[RING_COLUMN] = int'(word0[59:45]);
    if (head.intent.check_ideal) begin
      for (int axis = 0; axis < 4; axis++) begin
        int model_error;
        int seen_error;
        if (!head.intent.ideal_axes[axis])
          continue;
        model_error = head.candidates[0].position[axis] - head.intent.ideal[axis];
        seen_error = seen[axis] - head.intent.ideal[axis];
        note($sformatf("%s axis %0d: ideal %0d model %0d seen %0d", head.intent.label, axis,
                       head.intent.ideal[axis], head.candidates[0].position[axis], seen[axis]));
        if (model_error > head.intent.tolerance || model_error < -head.intent.tolerance)
          fail($sformatf("%s axis %0d: model position %0d is not within %0d of %0d", head.intent.label, axis,
                         head.candidates[0].position[axis], head.intent.tolerance, head.intent.ideal[axis]));
        if (seen_error > head.intent.tolerance || seen_error < -head.intent.tolerance)
          fail($sformatf("%s axis %0d: reported position %0d is not within %0d of %0d", head.intent.label, axis,
                         seen[axis], head.intent.tolerance, head.intent.ideal[axis]));
      end
    end
    if (head.intent.check_pressure) begin
      if (head.candidates[0].pressure != head.intent.pressure || !head.candidates[0].check_ok)
        fail($sformatf("%s: model decodes pressure %03h (check_ok %0d), the pen sent %03h", head.intent.label,
                       head.candidates[0].pressure, head.candidates[0].check_ok, head.intent.pressure));
      if (int'(word1[43:32]) != head.intent.pressure || word1[48] !== 1'b1)
        fail($sformatf("%s: reported pressure %03h (check_ok %0d), the pen sent %03h", head.intent.label,
                       word1[43:32], word1[48], head.intent.pressure));
    end
  endfunction

  function automatic void monitor_front_end();
    if ($isunknown(fe_ready))
      fail("fe_ready is unknown");
    if (expect_ready_low && fe_ready === 1'b1)
      fail($sformatf("fe_ready high while %s", ready_low_reason));
    if (expect_ready_high && fe_ready !== 1'b1)
      fail("fe_ready low with the image free and an enabled set loaded");
    if (models[0].open && fe_ready !== 1'b1)
      fail("fe_ready low inside an open burst");
    if (closed_at_last_edge && fe_ready === 1'b1)
      fail("fe_ready high in the cycle after a closing beat");
    closed_at_last_edge = 1'b0;

    if (gap_open) begin
      if (rep_ready !== 1'b1 || commit_busy)
        gap_checkable = 1'b0;
      if (fe_ready === 1'b1) begin
        int gap;
        gap_open = 1'b0;
        gap = int'(cycle - close_cycle);
        if (gap_checkable) begin
          if (gap > GAP_LIMIT)
            fail($sformatf("fe_ready rose %0d cycles after a closing beat", gap));
          if (gap > worst_gap)
            worst_gap = gap;
        end
      end
    end

    if (fe_valid === 1'b1 && fe_ready === 1'b1) begin
      accepted_beats++;
      accept(fe_data);
    end
  endfunction

  function automatic void accept(logic [63:0] data);
    expected_report entry;
    report_t        report;
    bit             was_open;
    was_open = models[0].open;
    entry = null;
    if (verbose && (data[57] || data[58]))
      note($sformatf("beat %h accepted, burst open %0d at beat %0d", data, was_open, models[0].beat));
    foreach (models[i]) begin
      if (models[i].accept_beat(data, report)) begin
        if (entry == null)
          entry = new();
        entry.candidates.push_back(report);
      end
    end
    if (!was_open && data[57]) begin
      open_cycle = cycle;
      burst_samples = 0;
      open_intent = next_intent;
    end
    if (was_open || data[57])
      burst_samples += $countones(data[56:54]);
    if (entry != null) begin
      entry.close_cycle = cycle;
      entry.ready_held = 1'b1;
      entry.valid_seen = 1'b0;
      entry.words_taken = 0;
      entry.intent = open_intent;
      expected.push_back(entry);
      bursts_closed++;
      closed_at_last_edge = 1'b1;
      gap_open = 1'b1;
      gap_checkable = !commit_busy;
      close_cycle = cycle;
      total_burst_cycles += cycle - open_cycle + 1;
      total_burst_samples += burst_samples;
    end
  endfunction

  // REPORT SINK

  // Bench inputs change half way between edges, and the edge monitors alone sample the ports.
  initial begin
    int taken;
    forever begin
      next_cycle();
      case (rep_mode)
        READY_HIGH: rep_ready = 1'b1;
        READY_RANDOM: rep_ready = ($urandom_range(99) < rep_percent);
        READY_LOW: rep_ready = 1'b0;
        default: begin
          if (first_words_taken != taken) begin
            rep_ready = 1'b0;
            rep_mode = READY_LOW;
          end else begin
            rep_ready = 1'b1;
          end
        end
      endcase
      taken = first_words_taken;
    end
  end

  // APB MONITOR

  always @(posedge pclk) begin
    if (presetn === 1'b1)
      apb_reset_edges = 0;
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      if (apb_reset_edges > 1 && (pready !== 1'b0 || pslverr !== 1'b0))
        fail("pready or pslverr is not low in APB reset");
    end else if (psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin
      apb_completed++;
      apb_completed_time = $realtime;
      apb_read_data = prdata;
      apb_error = (pslverr === 1'b1);
    end
  end

  // FRONT END

  task automatic next_cycle();
    @(posedge clk);
    #(clk_half / 2.0);
  endtask

  task automatic offer(logic [63:0] data);
    longint previous;
    previous = accepted_beats;
    fe_valid = 1'b1;
    fe_data = data;
    do next_cycle(); while (accepted_beats == previous);
  endtask

  class burst_request;
    pen            source;
    int            window;
    burst_faults_t faults;
    int            stall_percent;
    int            spacing;
    intent_t       intent;
    int            stray_start;
    int            stray_count;  // beats without first, 0 for a burst
  endclass

  burst_request front_end_queue [$];
  int           front_end_queued = 0;
  int           front_end_done = 0;

  // One process sends every burst, so that the sending code is not repeated at each call.
  initial begin
    burst_request request;
    logic [63:0]  data;
    int           final_beat;
    forever begin
      wait (front_end_queued != front_end_done);
      request = front_end_queue.pop_front();
      request.source.prepare();
      settle_clk();

      if (request.stray_count > 0) begin
        for (int beat = request.stray_start; beat < request.stray_start + request.stray_count; beat++) begin
          data = request.source.beat_data(beat % burst_beats(request.window), request.window, no_faults());
          data[58:57] = 2'b00;
          offer(data);
        end
      end else begin
        final_beat = (request.faults.early_last_beat >= 0) ? request.faults.early_last_beat : burst_beats(request.window) - 1;
        for (int beat = 0; beat <= final_beat; beat++) begin
          if (beat == 0) begin
            while (commit_busy || fe_hold) begin
              fe_valid = 1'b0;
              next_cycle();
            end
            next_intent = request.intent;
          end
          if (request.stall_percent > 0 && $urandom_range(99) < request.stall_percent) begin
            fe_valid = 1'b0;
            repeat ($urandom_range(4, 1)) next_cycle();
          end
          offer(request.source.beat_data(beat, request.window, request.faults));
          if (request.spacing > 1) begin
            fe_valid = 1'b0;
            repeat (request.spacing - 1) next_cycle();
          end
        end
      end
      fe_valid = 1'b0;
      front_end_done++;
    end
  end

  task automatic queue_burst(pen p, int window, burst_faults_t faults, int stall_percent, int spacing, intent_t intent);
    burst_request request;
    request = new();
    request.source = p;
    request.window = window;
    request.faults = faults;
    request.stall_percent = stall_percent;
    request.spacing = spacing;
    request.intent = intent;
    request.stray_start = 0;
    request.stray_count = 0;
    front_end_queue.push_back(request);
    front_end_queued++;
  endtask

  // Beats without first
  task automatic queue_stray(pen p, int window, int start, int count);
    burst_request request;
    request = new();
    request.source = p;
    request.window = window;
    request.faults = no_faults();
    request.stall_percent = 0;
    request.spacing = 1;
    request.intent = plain_intent("stray");
    request.stray_start = start;
    request.stray_count = count;
    front_end_queue.push_back(request);
    front_end_queued++;
  endtask

  task automatic wait_front_end();
    wait (front_end_done == front_end_queued);
  endtask

  task automatic send_burst(pen p, int window, burst_faults_t faults, int stall_percent, int spacing, intent_t intent);
    queue_burst(p, window, faults, stall_percent, spacing, intent);
    wait_front_end();
  endtask

  task automatic send_stray(pen p, int window, int start, int count);
    queue_stray(p, window, start, count);
    wait_front_end();
  endtask

  // Amplitudes give results from a few LSBs to full scale, because only faint images let an error
  // of one LSB reach a report.
  function automatic real pen_amplitude(config_t set);
    real result;
    real amplitude;
    result = 20.0 * $pow(1600.0, real'($urandom_range(1000)) / 1000.0);
    amplitude = result * $pow(2.0, real'(set.shift)) * 4.0 / (510.0 * real'(set.window));
    if (amplitude > 7000.0)
      amplitude = 7000.0;
    if (amplitude < 3.0)
      amplitude = 3.0;
    return amplitude;
  endfunction

  function automatic pen random_pen(config_t set, string name, bit full_scale = 1'b0);
    pen p;
    p = new(name);
    p.position[TIP_ROW] = $urandom_range(54 * 256, 256);
    p.position[TIP_COLUMN] = $urandom_range(38 * 256, 256);
    p.position[RING_ROW] = p.position[TIP_ROW] + $urandom_range(1024, 0) - 512;
    p.position[RING_COLUMN] = p.position[TIP_COLUMN] + $urandom_range(1024, 0) - 512;
    p.tip_amplitude = full_scale ? real'($urandom_range(3500, 1200)) : pen_amplitude(set);
    p.ring_amplitude = full_scale ? real'($urandom_range(2000, 600)) : pen_amplitude(set);
    p.width = 0.8 + real'($urandom_range(80)) / 100.0;
    p.tip_step = set.tip_tune;
    p.ring_step = set.ring_tune;
    p.tip_start = $urandom();
    p.ring_start = $urandom();
    p.pressure = 12'($urandom());
    p.check = crc4(p.pressure) ^ (($urandom_range(7) == 0) ? 4'd5 : 4'd0);
    p.noise = $urandom_range(60);
    return p;
  endfunction

  // Named pens of tests/cases/pens.txt
  function automatic pen load_pen(string name);
    pen     p;
    int     file;
    string  line;
    string  pen_name;
    int     position [4];
    int     tip_amplitude;
    int     ring_amplitude;
    real    width;
    logic [31:0] tip_step;
    logic [31:0] ring_step;
    logic [31:0] tip_start;
    logic [11:0] pressure;
    int     corrupt;
    int     noise;
    int     fields;
    file = $fopen("tests/cases/pens.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/pens.txt");
      return random_pen(committed, name);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%s %d %d %d %d %d %d %f %h %h %h %h %d %d", pen_name,
                       position[0], position[1], position[2], position[3], tip_amplitude, ring_amplitude,
                       width, tip_step, ring_step, tip_start, pressure, corrupt, noise);
      if (fields == 14 && pen_name == name) begin
        $fclose(file);
        p = new(name);
        foreach (position[axis])
          p.position[axis] = position[axis];
        p.tip_amplitude = real'(tip_amplitude);
        p.ring_amplitude = real'(ring_amplitude);
        p.width = width;
        p.tip_step = tip_step;
        p.ring_step = ring_step;
        p.tip_start = tip_start;
        p.ring_start = 32'h0;
        p.pressure = pressure;
        p.check = crc4(pressure) ^ ((corrupt != 0) ? 4'd9 : 4'd0);
        p.noise = noise;
        return p;
      end
    end
    $fclose(file);
    fail($sformatf("pen %s is not in tests/cases/pens.txt", name));
    return random_pen(committed, name);
  endfunction

  function automatic intent_t ideal_intent(pen p, int tolerance, bit check_pressure, bit [3:0] axes = 4'b1111);
    intent_t intent;
    intent = plain_intent(p.name);
    intent.check_ideal = 1'b1;
    intent.ideal_axes = axes;
    intent.tolerance = tolerance;
    foreach (intent.ideal[axis])
      intent.ideal[axis] = p.position[axis];
    intent.check_pressure = check_pressure;
    intent.pressure = int'(p.pressure);
    return intent;
  endfunction

  // APB MASTER

  // One process runs every access, so the protocol code is not repeated at each call.
  bit          apb_busy = 1'b0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_data;
  bit          apb_request_error;
  bit          apb_request_either;   // either response is allowed, and apb_result_error tells which
  bit          apb_request_check;
  logic [31:0] apb_request_value;
  logic [31:0] apb_request_mask;
  logic [31:0] apb_result;
  bit          apb_result_error;

  initial begin
    int previous;
    int waits;
    bit error;
    forever begin
      wait (apb_busy);
      next_pclk();
      psel = 1'b1;
      penable = 1'b0;
      pwrite = apb_request_write;
      paddr = apb_request_address;
      pwdata = apb_request_write ? apb_request_data : 32'h0;
      next_pclk();
      penable = 1'b1;
      previous = apb_completed;
      waits = 0;
      forever begin
        next_pclk();
        if (apb_completed != previous)
          break;
        waits++;
        if (waits > 400) begin
          fail($sformatf("APB access to %03h never completed", apb_request_address));
          break;
        end
      end
      apb_result = apb_read_data;
      error = apb_error;
      apb_result_error = error;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      if (verbose)
        note($sformatf("APB %s %03h %08h -> %08h error %0d waits %0d", apb_request_write ? "write" : "read",
                       apb_request_address, apb_request_data, apb_result, error, waits));
      if (apb_strict && waits != 0 && !(apb_request_address[11:2] == STATUS_ADDRESS[11:2] && !apb_request_write))
        fail($sformatf("APB access to %03h took %0d wait states", apb_request_address, waits));
      if (!apb_request_either && error != apb_request_error)
        fail($sformatf("APB %s %03h: pslverr %0d, expected %0d", apb_request_write ? "write to" : "read of",
                       apb_request_address, error, apb_request_error));
      if (!apb_request_write && error && apb_result !== 32'h0)
        fail($sformatf("APB read of %03h with pslverr returned %08h", apb_request_address, apb_result));
      if (!apb_request_write && $isunknown(apb_result))
        fail($sformatf("APB read of %03h returned an unknown word %08h", apb_request_address, apb_result));
      if (apb_request_check && ((apb_result ^ apb_request_value) & apb_request_mask) !== 32'h0)
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", apb_request_address, apb_result,
                       apb_request_value, apb_request_mask));
      apb_busy = 1'b0;
    end
  end

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
                              bit check, logic [31:0] value, logic [31:0] mask, bit either = 1'b0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_error = expect_error;
    apb_request_either = either;
    apb_request_check = check;
    apb_request_value = value;
    apb_request_mask = mask;
    apb_busy = 1'b1;
    wait (!apb_busy);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    apb_transfer(1'b1, address, data, expect_error, 1'b0, 32'h0, 32'h0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    apb_transfer(1'b0, address, 32'h0, expect_error, 1'b0, 32'h0, 32'h0);
    data = apb_result;
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    apb_transfer(1'b0, address, 32'h0, 1'b0, 1'b1, value, mask);
  endtask

  // A read whose response may be OKAY or an error
  task automatic apb_read_either(input logic [11:0] address, output logic [31:0] data, output bit error);
    apb_transfer(1'b0, address, 32'h0, 1'b0, 1'b0, 32'h0, 32'h0, 1'b1);
    data = apb_result;
    error = apb_result_error;
  endtask

  task automatic next_pclk();
    @(posedge pclk);
    #5.0;
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) next_pclk();
  endtask

  // CONFIGURATION

  function automatic logic [31:0] config_word(config_t set);
    return {7'd0, set.enable, 3'd0, set.shift, 5'd0, set.window};
  endfunction

  function automatic config_t make_set(logic [31:0] tip_tune, logic [31:0] ring_tune, int window, int shift);
    config_t set;
    set.tip_tune = tip_tune;
    set.ring_tune = ring_tune;
    set.window = 11'(window);
    set.shift = 5'(shift);
    set.enable = 1'b1;
    return set;
  endfunction

  function automatic config_t standard_set();
    return make_set(32'h1000_0000, 32'h0800_0000, 4, run_shift);
  endfunction

  task automatic write_set(config_t set);
    apb_write(TIP_TUNE_ADDRESS, set.tip_tune);
    apb_write(RING_TUNE_ADDRESS, set.ring_tune);
    apb_write(CONFIG_ADDRESS, config_word(set));
    shadow = set;
  endtask

  // Bursts that open after the commit write run on the shadow set, because every test holds the
  // front end back until PENDING reads 0 or the core has no set to run on.
  task automatic commit_wait();
    logic [31:0] data;
    int polls;
    commit_busy = 1'b1;
    apb_write(COMMIT_ADDRESS, 32'h1);
    expect_ready_low = 1'b0;
    foreach (models[i])
      models[i].load(shadow);
    wait_pending_clear();
    committed = shadow;
    commit_busy = 1'b0;
  endtask

  task automatic wait_pending_clear();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(COMMIT_ADDRESS, data);
      polls++;
    end while (data[0] === 1'b1 && polls < 20000);
    if (data[0] !== 1'b0)
      fail("COMMIT.PENDING never cleared");
  endtask

  // The APB side sees a core reset a few pclk cycles late, so PENDING is read only after EVENTS shows it.
  task automatic wait_core_reset_seen();
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      apb_read(EVENTS_ADDRESS, data);
      polls++;
    end while (data[0] !== 1'b1 && polls < 20);
    if (data[0] !== 1'b1)
      fail("EVENTS.CORE_RESET did not set after a core reset");
  endtask

  task automatic commit_set(config_t set);
    write_set(set);
    commit_wait();
  endtask

  task automatic check_status(logic [15:0] value, logic [15:0] mask);
    apb_check(STATUS_ADDRESS, {16'h0, value}, {16'hFFFF, mask});
  endtask

  // Status between bursts
  task automatic check_quiet_status();
    logic [15:0] value;
    value = models[0].status_word();
    check_status(value, 16'hFFFF);
  endtask

  // RESETS

  // Both resets start released for three pclk edges and then fall, as a tester drives them. The reset
  // synchronizers release in that time, so their outputs fall as well and clear the flops whose clock gate
  // is closed in reset, whatever their power-up state.
  task automatic power_up();
    rst_n = 1'b1;
    presetn = 1'b1;
    #55;
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_applied = 1'b1;
    expect_ready_low = 1'b1;
    ready_low_reason = "no set has been committed";
    #45;
    presetn = 1'b1;
    #200;
    rst_n = 1'b1;
    apb_idle(8);
  endtask

  // Reset edges fall between clock edges, so the monitor sees them unambiguously.
  task automatic core_reset(realtime width);
    @(posedge clk);
    #(clk_half / 3.0);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(realtime width);
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  // An APB task can return on a clk edge, so a burst starts half a cycle after one.
  task automatic settle_clk();
    if (clk === 1'b1)
      @(negedge clk);
    else
      @(posedge clk);
    #(clk_half / 2.0);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_closed(int count);
    while (bursts_closed < count)
      next_cycle();
  endtask

  task automatic wait_open_beat(int beat);
    while (!(models[0].open && models[0].beat >= beat))
      next_cycle();
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (fe_ready !== 1'b1 && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (fe_ready !== 1'b1)
      fail($sformatf("fe_ready did not rise within %0d cycles", limit));
  endtask

  task automatic wait_drained(int limit = 6000);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || models[0].open) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d reports still missing", expected.size()));
    wait_cycles(50);
  endtask

  // MODEL RULES

  function automatic int division_crc(logic [11:0] word);
    logic [15:0] remainder;
    remainder = {word, 4'd0};
    for (int bit_index = 15; bit_index >= 4; bit_index--)
      if (remainder[bit_index])
        remainder[bit_index -: 5] = remainder[bit_index -: 5] ^ 5'b10011;
    return int'(remainder[3:0]);
  endfunction

  task automatic expect_value(string what, longint seen, longint wanted);
    if (seen != wanted)
      fail($sformatf("model rule %s gives %0d, expected %0d", what, seen, wanted));
  endtask

  task automatic check_model_rules();
    int  sine;
    int  cosine;
    bit  clipped;
    int  denominator;
    real worst;
    for (int i = 0; i < 64; i++) begin
      expect_value($sformatf("T[%0d]", i), QUARTER_WAVE[i], longint'($floor(255.0 * $sin((2 * i + 1) * PI / 256.0) + 0.5)));
      expect_value($sformatf("LT[%0d]", i), LOG_FRACTION[i], longint'($floor(256.0 * $ln(1.0 + i / 64.0) / $ln(2.0) + 0.5)));
    end

    reference(32'h0000_0000, sine, cosine);
    expect_value("sine at 0", sine, 3);
    expect_value("cosine at 0", cosine, 255);
    reference(32'h4000_0000, sine, cosine);
    expect_value("sine at 90", sine, 255);
    expect_value("cosine at 90", cosine, -3);
    reference(32'h9500_0000, sine, cosine);
    expect_value("sine in quadrant 2", sine, -QUARTER_WAVE[21]);
    expect_value("cosine in quadrant 2", cosine, -QUARTER_WAVE[42]);
    reference(32'hFF00_0000, sine, cosine);
    expect_value("sine at 359", sine, -3);
    expect_value("cosine at 359", cosine, 255);

    expect_value("round -1.5", round_shift(-3, 1, clipped), -1);
    expect_value("round +2.5", round_shift(5, 1, clipped), 3);
    expect_value("round -2.5", round_shift(-5, 1, clipped), -2);
    expect_value("round -0.5", round_shift(-1, 1, clipped), 0);
    expect_value("round shift 16 of +0.5", round_shift(32768, 16, clipped), 1);
    expect_value("round shift 16 of -0.5", round_shift(-32768, 16, clipped), 0);
    expect_value("round shift 16 of -0.500015", round_shift(-32769, 16, clipped), -1);
    expect_value("no shift", round_shift(-1234, 0, clipped), -1234);
    expect_value("largest unclipped", round_shift(524279, 4, clipped), 32767);
    expect_value("largest unclipped flag", clipped, 0);
    expect_value("clip high", round_shift(524280, 4, clipped), 32767);
    expect_value("clip high flag", clipped, 1);
    expect_value("lowest unclipped", round_shift(-524296, 4, clipped), -32768);
    expect_value("lowest unclipped flag", clipped, 0);
    expect_value("clip low", round_shift(-524297, 4, clipped), -32768);
    expect_value("clip low flag", clipped, 1);
    expect_value("full-scale sum", round_shift(1024 * 8192 * 255, 0, clipped), 32767);

    expect_value("magnitude 0", magnitude(0, 0), 0);
    expect_value("magnitude 100,100", magnitude(100, 100), 163);
    expect_value("magnitude 32767,0", magnitude(32767, 0), 37887);
    expect_value("magnitude corner", magnitude(-32768, -32768), 53760);
    expect_value("magnitude symmetry", magnitude(-1200, 345), magnitude(345, 1200));
    worst = 0.0;
    for (int step = 0; step < 360; step++) begin
      real length;
      real ratio;
      int  i_value;
      int  q_value;
      i_value = int'(20000.0 * $cos(step * PI / 180.0));
      q_value = int'(20000.0 * $sin(step * PI / 180.0));
      length = $sqrt(real'(i_value) * i_value + real'(q_value) * q_value);
      ratio = magnitude(i_value, q_value) / (1.161 * length) - 1.0;
      if (ratio < 0.0)
        ratio = -ratio;
      if (ratio > worst)
        worst = ratio;
    end
    if (worst > 0.008)
      fail($sformatf("magnitude deviates %f from 1.161 times the length", worst));

    expect_value("L(0)", log2_fixed(0), 0);
    expect_value("L(1)", log2_fixed(1), 0);
    expect_value("L(2)", log2_fixed(2), 256);
    expect_value("L(3)", log2_fixed(3), 406);
    expect_value("L(5)", log2_fixed(5), 512 + 82);
    expect_value("L(65)", log2_fixed(65), 1542);
    expect_value("L(2^20)", log2_fixed(1 << 20), 5120);
    expect_value("L(2^21 - 1)", log2_fixed((1 << 21) - 1), 5373);

    expect_value("fit a = b = c", fit_offset(5000, 5000, 5000, denominator), 0);
    expect_value("fit a = b = c denominator", denominator, 0);
    expect_value("fit symmetric", fit_offset(1000, 2000, 1000, denominator), 0);
    expect_value("fit truncation", fit_offset(3, 4, 2, denominator), -53);
    expect_value("fit truncation denominator", denominator, -724);
    expect_value("fit mirrored", fit_offset(2, 4, 3, denominator), 53);
    expect_value("fit clamp", fit_offset(5000, 5000, 100, denominator), -128);
    expect_value("fit b equal to c", fit_offset(100, 5000, 5000, denominator), 128);

    expect_value("crc4(000)", crc4(12'h000), 0);
    expect_value("crc4(001)", crc4(12'h001), 3);
    expect_value("crc4(800)", crc4(12'h800), division_crc(12'h800));
    for (int word = 0; word < 4096; word++)
      if (crc4(12'(word)) != division_crc(12'(word)))
        fail($sformatf("crc4(%03h) is %h, division gives %h", word, crc4(12'(word)), division_crc(12'(word))));

    expect_value("beats at W = 4", burst_beats(4), 4096);
    expect_value("beats at W = 1024", burst_beats(1024), 1048576);
  endtask

  // Runs scenario pens through the model alone, so that the pen and the model are seen to agree.
  task automatic check_model_scenarios();
    string names [8] = '{"clean", "low_corner", "high_corner", "boundary", "pair", "flat", "plateau", "silent"};
    foreach (names[n]) begin
      fretwork_model model;
      pen            p;
      config_t       set;
      report_t       report;
      bit            closed;
      int            window;
      p = load_pen(names[n]);
      window = (names[n] == "boundary") ? 8 : 4;
      set = make_set(p.tip_step, p.ring_step, window, (window == 8) ? 7 : 6);
      if (names[n] == "boundary")
        set = boundary_set();
      model = new();
      model.load(set);
      p.prepare();
      closed = 1'b0;
      for (int beat = 0; beat < burst_beats(window) && !closed; beat++)
        closed = model.accept_beat(p.beat_data(beat, window, no_faults()), report);
      note($sformatf("scenario %s: %s, d %0d %0d %0d %0d, pressure axis %0d",
                     names[n], describe(report.word[0], report.word[1]),
                     report.denominator[0], report.denominator[1], report.denominator[2], report.denominator[3],
                     report.pressure_axis));
      if (!closed || report.pressure != int'(p.pressure) || !report.check_ok)
        fail($sformatf("scenario %s: the model does not decode the pen's pressure %03h", names[n], p.pressure));
    end
  endtask

  function automatic config_t boundary_set();
    return make_set(32'h0800_0000, 32'h1800_0000, 8, 7);
  endfunction

  // TESTS

  task automatic test_workload();
    config_t set;
    realtime start;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;
    start = $realtime;
    for (int n = 0; n < 4; n++)
      send_burst(random_pen(set, "workload", 1'b1), set.window, no_faults(), 0, 1, plain_intent($sformatf("workload burst %0d", n)));
    wait_drained();
    $display("FIGURE power_from_ns %0d", longint'(start));
    $display("FIGURE power_to_ns %0d", longint'($realtime));
    if (total_burst_cycles > 0)
      $display("FIGURE samples_per_kcycle %0d", (total_burst_samples * 1000) / total_burst_cycles);
    if (worst_latency >= 0)
      $display("FIGURE solver_latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
    if (total_burst_samples * 1000 / total_burst_cycles < 3000)
      fail("bursts did not run at three samples per cycle");
  endtask

  task automatic test_stalls();
    config_t set;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_RANDOM;
    rep_percent = 60;
    for (int n = 0; n < 2; n++)
      send_burst(random_pen(set, "stalls"), set.window, no_faults(), 20, 1, plain_intent($sformatf("stalled burst %0d", n)));
    wait_drained();

    // Queue full, image held
    rep_mode = READY_LOW;
    for (int n = 0; n < 4; n++)
      queue_burst(random_pen(set, "queue"), set.window, no_faults(), 10, 1, plain_intent($sformatf("queued burst %0d", n)));
    wait_closed(bursts_closed + 3);
    ready_low_reason = "the report queue is full and the solver holds the image";
    expect_ready_low = 1'b1;
    wait_cycles(1200);
    check_status(16'h0000 | (1 << STATUS_QUEUE_FULL) | (1 << STATUS_SOLVING), 16'h0000 | (1 << STATUS_QUEUE_FULL) | (1 << STATUS_SOLVING) | (1 << STATUS_OPEN));
    wait_cycles(1500);
    expect_ready_low = 1'b0;
    rep_mode = READY_RANDOM;
    rep_percent = 30;
    wait_front_end();
    wait_drained(12000);
    rep_mode = READY_HIGH;
    check_quiet_status();
  endtask

  task automatic test_commit();
    config_t first_set;
    config_t wide_set;
    config_t last_set;
    logic [31:0] data;
    pen boundary;
    first_set = standard_set();
    commit_set(first_set);
    rep_mode = READY_HIGH;
    send_burst(random_pen(first_set, "commit"), 4, no_faults(), 0, 1, plain_intent("before the commit"));

    // Commit inside a burst
    queue_burst(random_pen(first_set, "commit"), 4, no_faults(), 0, 1, plain_intent("burst under a commit"));
    wait_open_beat(200);
    wide_set = boundary_set();
    write_set(wide_set);
    commit_busy = 1'b1;
    apb_write(COMMIT_ADDRESS, 32'h1);
    foreach (models[i])
      models[i].load(shadow);
    apb_idle(20);
    if (!models[0].open)
      fail("the burst under the commit closed too early for the test");
    apb_check(COMMIT_ADDRESS, 32'h1, 32'h1);
    wait_pending_clear();
    committed = shadow;
    commit_busy = 1'b0;
    wait_front_end();

    // Group boundaries, carrier phase moving between groups
    boundary = load_pen("boundary");
    send_burst(boundary, 8, no_faults(), 0, 1, ideal_intent(boundary, 2, 1'b1));

    // Commit between bursts
    last_set = make_set(32'h1100_0000, 32'h0700_0000, 4, 5);
    write_set(last_set);
    commit_wait();
    send_burst(random_pen(last_set, "commit"), 4, no_faults(), 0, 1, plain_intent("after the second commit"));

    // Shift 16, results of a few LSBs
    last_set.shift = 5'd16;
    write_set(last_set);
    commit_wait();
    send_burst(random_pen(last_set, "faint"), 4, no_faults(), 0, 1, plain_intent("shift 16"));
    wait_drained();
    check_quiet_status();
  endtask

  task automatic test_core_reset();
    config_t set;
    config_t half_set;
    config_t reset_set;
    logic [31:0] data;
    pen cut;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;
    send_burst(random_pen(set, "reset"), 4, no_faults(), 0, 1, plain_intent("before the resets"));

    // Mid-burst reset, clean shadow set
    cut = random_pen(set, "cut");
    queue_burst(cut, 4, no_faults(), 0, 1, plain_intent("cut burst"));
    queue_stray(cut, 4, 0, 8);
    wait_open_beat(1500);
    fork
      core_reset(400.0);
      begin
        apb_idle(8);
        apb_read(STATUS_ADDRESS, data, 1'b1);
        apb_check(COMMIT_ADDRESS, 32'h3, 32'h3);
      end
    join
    foreach (models[i])
      models[i].load(committed);
    apb_check(EVENTS_ADDRESS, 32'h1);
    wait_front_end();
    wait_drained();
    check_quiet_status();
    apb_write(EVENTS_ADDRESS, 32'h3);
    apb_check(EVENTS_ADDRESS, 32'h0);

    // Short reset between a report's words
    send_burst(random_pen(set, "reset"), 4, no_faults(), 0, 1, plain_intent("burst after the cut"));
    wait_drained();
    rep_mode = READY_AFTER_FIRST_WORD;
    send_burst(random_pen(set, "reset"), 4, no_faults(), 0, 1, plain_intent("report cut in half"));
    while (!(expected.size() > 0 && expected[0].words_taken == 1))
      next_cycle();
    wait_cycles(20);
    core_reset(3.0);
    rep_mode = READY_HIGH;
    wait_ready(400);
    foreach (models[i])
      models[i].load(committed);
    send_burst(random_pen(set, "reset"), 4, no_faults(), 0, 1, plain_intent("first report after the cut report"));
    wait_drained();
    apb_check(EVENTS_ADDRESS, 32'h1);
    apb_write(EVENTS_ADDRESS, 32'h1);

    // Reset with a half-written shadow set
    half_set = set;
    half_set.tip_tune = 32'h0F80_0000;
    apb_write(TIP_TUNE_ADDRESS, half_set.tip_tune);
    shadow = half_set;
    apb_check(COMMIT_ADDRESS, 32'h0, 32'h3);
    core_reset(200.0);
    ready_low_reason = "the core has no set after a reset with a half-written shadow set";
    expect_ready_low = 1'b1;
    queue_burst(random_pen(half_set, "reload"), 4, no_faults(), 0, 1, plain_intent("burst after the reload"));
    wait_cycles(2000);
    apb_check(EVENTS_ADDRESS, 32'h3);
    check_status(16'h0000, 16'hFFFF);
    commit_wait();
    apb_check(EVENTS_ADDRESS, 32'h1);
    apb_write(EVENTS_ADDRESS, 32'h3);
    wait_front_end();
    wait_drained();

    // Commit while the core is in reset
    reset_set = half_set;
    reset_set.ring_tune = 32'h0880_0000;
    reset_set.shift = 5'd5;
    write_set(reset_set);
    fork
      core_reset(1500.0);
      begin
        apb_idle(10);
        apb_read(STATUS_ADDRESS, data, 1'b1);
        apb_write(COMMIT_ADDRESS, 32'h1);
        foreach (models[i])
          models[i].load(shadow);
        apb_idle(30);
        apb_check(COMMIT_ADDRESS, 32'h1, 32'h1);
      end
    join
    commit_busy = 1'b1;
    wait_pending_clear();
    committed = shadow;
    commit_busy = 1'b0;
    apb_check(EVENTS_ADDRESS, 32'h1);
    send_burst(random_pen(reset_set, "reset"), 4, no_faults(), 0, 1, plain_intent("committed in reset"));
    wait_drained();
    check_quiet_status();

    cut_status_reads(reset_set);
    cut_commits();
    watch_cut_commits();
    reset_after_copy();
    cut_ring_bursts();
  endtask

  // A core reset lands at a different clk edge of each STATUS read, from its setup phase to past its end.
  // The read must end with an error and zero, or with a whole snapshot from before or after the reset.
  task automatic cut_status_reads(config_t set);
    realtime widths [3] = '{3.0, 40.0, 300.0};
    burst_faults_t faults;
    logic [31:0] settled;
    logic [31:0] data;
    bit error;
    int cut_waiting = 0;
    int cut_okay = 0;
    faults = no_faults();
    faults.lane_fault_beat = 1;
    faults.early_last_beat = 2;
    apb_write(EVENTS_ADDRESS, 32'h3);
    for (int step = 0; step < 16; step++) begin
      // Status with most bits set
      send_stray(random_pen(set, "stray"), 4, 100, 1 + step % 3);
      send_burst(random_pen(set, "short"), 4, faults, 0, 1, plain_intent("short burst before a cut read"));
      wait_drained();
      settled = {16'h0, models[0].status_word()};
      check_quiet_status();

      fork
        apb_read_either(STATUS_ADDRESS, data, error);
        begin
          wait (psel === 1'b1);
          repeat (step) @(posedge clk);
          core_reset(widths[step % 3]);
        end
      join

      if (apb_completed_time <= core_reset_time) begin
        if (error || data !== settled)
          fail($sformatf("STATUS read before a core reset returned %08h (error %0d), expected %08h",
                         data, error, settled));
      end else begin
        cut_waiting++;
        if (!error) begin
          cut_okay++;
          if (data !== settled && data !== 32'h0000_0000 && data !== 32'h0000_0100)
            fail($sformatf("STATUS read cut by a core reset returned %08h, neither %08h nor a word after the reset",
                           data, settled));
        end
      end

      // Reload of the clean set
      wait_core_reset_seen();
      wait_pending_clear();
      wait_ready(1000);
      foreach (models[i])
        models[i].load(committed);
      apb_check(EVENTS_ADDRESS, 32'h1);
      apb_write(EVENTS_ADDRESS, 32'h1);
      check_quiet_status();
    end
    note($sformatf("%0d STATUS reads cut by a core reset, %0d of them OKAY", cut_waiting, cut_okay));
    if (cut_waiting < 8)
      fail($sformatf("only %0d of the STATUS reads were still waiting when the core reset came", cut_waiting));
    if (cut_waiting == cut_okay)
      fail("no STATUS read cut by a core reset ended with an error");
    check_quiet_status();
  endtask

  // A core reset lands at a different point of each commit's handshake. Whether the commit was taken
  // before the reset or is served after it, the core must end up running on the new set.
  task automatic cut_commits();
    realtime widths [3] = '{3.0, 40.0, 300.0};
    int offsets [5] = '{1, 5, 9, 13, 18};
    config_t next_set;
    foreach (offsets[n]) begin
      next_set = make_set(32'h1000_0000 + 32'h0080_0000 * (n + 1), 32'h0800_0000 - 32'h0040_0000 * (n + 1), 4,
                          run_shift - n % 3);
      write_set(next_set);
      commit_busy = 1'b1;
      fork
        apb_write(COMMIT_ADDRESS, 32'h1);
        begin
          wait (psel === 1'b1);
          repeat (offsets[n]) @(posedge clk);
          core_reset(widths[n % 3]);
        end
      join
      wait_core_reset_seen();
      wait_pending_clear();
      committed = shadow;
      commit_busy = 1'b0;
      wait_ready(1000);
      foreach (models[i])
        models[i].load(committed);
      apb_check(COMMIT_ADDRESS, 32'h2);
      apb_check(EVENTS_ADDRESS, 32'h1);
      apb_write(EVENTS_ADDRESS, 32'h1);
      send_burst(random_pen(next_set, "reset"), 4, no_faults(), 0, 1,
                 plain_intent($sformatf("commit cut at clk edge %0d", offsets[n])));
      wait_drained();
    end
    check_quiet_status();
  endtask

  // Writes COMMIT and then reads it back to back, one read every two pclk cycles, until PENDING has read 0
  // a number of times. A read is decided at its setup edge, so a read that gives PENDING = 0 must find the
  // copy done and no commit applied, with fe_ready high, and PENDING must not read 1 after a 0. Both checks
  // start five pclk edges after the core reset falls, because the APB side sees the reset through a reset
  // synchronizer and a two-flop synchronizer and only then raises its own reload.
  task automatic commit_and_watch(int zeros_wanted, bit late_start, int idle_cycles = 0);
    realtime write_time;
    realtime setup_time;
    int      previous;
    int      reads;
    int      zeros;
    bit      ready_at_setup;
    repeat (idle_cycles + 1)
      next_pclk();
    write_time = $realtime;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = COMMIT_ADDRESS;
    pwdata = 32'h1;
    @(posedge pclk);
    #5.0;
    penable = 1'b1;
    previous = apb_completed;
    @(posedge pclk);
    #5.0;
    if (apb_completed == previous || apb_error)
      fail("COMMIT write before a core reset did not complete without an error");
    pwrite = 1'b0;
    pwdata = 32'h0;
    if (late_start) begin
      psel = 1'b0;
      penable = 1'b0;
      next_pclk();
      psel = 1'b1;
    end

    reads = 0;
    zeros = 0;
    while (zeros < zeros_wanted && reads < 1000) begin
      penable = 1'b0;
      @(posedge pclk);
      setup_time = $realtime;
      ready_at_setup = (fe_ready === 1'b1);
      #5.0;
      penable = 1'b1;
      previous = apb_completed;
      @(posedge pclk);
      #5.0;
      reads++;
      if (apb_completed == previous || apb_error) begin
        fail("COMMIT read after a cut commit did not complete at once");
        break;
      end
      if (core_reset_time < write_time || setup_time < core_reset_time + 100.0 || rst_n !== 1'b1)
        continue;
      if (apb_read_data[0] === 1'b0) begin
        zeros++;
        if (!ready_at_setup)
          fail($sformatf("PENDING read 0 at %t while fe_ready was low", setup_time));
      end else if (zeros > 0) begin
        fail($sformatf("PENDING read 1 at %t after it had read 0", setup_time));
        break;
      end
    end
    psel = 1'b0;
    penable = 1'b0;
    if (zeros == 0)
      fail("COMMIT.PENDING never read 0 after a cut commit");
  endtask

  // A core reset, short or long, lands at each of the first twelve clk edges after a commit write. While
  // the request is still up, the core copies the set after the reset and the APB side then commits it once
  // more. Every other cut starts its reads one pclk cycle later, so that the reads see both phases.
  task automatic watch_cut_commits();
    realtime widths [2] = '{3.0, 60.0};
    config_t next_set;
    for (int n = 0; n < 48; n++) begin
      next_set = make_set(32'h1000_0000 + 32'h0010_0000 * (n % 8), 32'h0800_0000, 4, run_shift);
      write_set(next_set);
      commit_busy = 1'b1;
      fork
        commit_and_watch(12, n % 2);
        begin
          wait (psel === 1'b1);
          repeat (1 + n / 4) @(posedge clk);
          core_reset(widths[(n / 2) % 2]);
        end
      join
      committed = shadow;
      commit_busy = 1'b0;
      foreach (models[i])
        models[i].load(committed);
      apb_check(COMMIT_ADDRESS, 32'h2);
      apb_check(EVENTS_ADDRESS, 32'h1);
      apb_write(EVENTS_ADDRESS, 32'h1);
    end
    check_quiet_status();
  endtask

  // A 3 ns core reset lands zero to three clk edges after fe_ready falls for the copy, so it can clear an
  // acknowledge that a pclk edge has already caught. The write waits 0 to 9 pclk cycles first, which moves
  // it through clk phases about 0.9 ns apart.
  task automatic reset_after_copy();
    config_t next_set;
    for (int n = 0; n < 40; n++) begin
      next_set = make_set(32'h1000_0000 + 32'h0010_0000 * (n % 8), 32'h0800_0000, 4, run_shift);
      write_set(next_set);
      commit_busy = 1'b1;
      fork
        commit_and_watch(12, 1'b0, n % 10);
        begin
          wait (psel === 1'b1);
          @(negedge fe_ready);
          repeat (n / 10) @(posedge clk);
          core_reset(3.0);
        end
      join
      committed = shadow;
      commit_busy = 1'b0;
      foreach (models[i])
        models[i].load(committed);
      apb_check(COMMIT_ADDRESS, 32'h2);
      apb_check(EVENTS_ADDRESS, 32'h1);
      apb_write(EVENTS_ADDRESS, 32'h1);
    end
    check_quiet_status();
  endtask

  // Core resets cut bursts at beats where the ring phase is well away from zero, and the next burst must
  // start both references from phase 0 again. The ring tone clips at its peak, because a turned reference
  // then changes the ring magnitudes and not only the phase of the ring image.
  task automatic cut_ring_bursts();
    config_t set;
    pen loud;
    int beats [3] = '{1000, 1002, 1005};
    set = make_set(32'h1000_0000, 32'h0B00_0000, 4, 4);
    commit_set(set);
    foreach (beats[n]) begin
      loud = random_pen(set, "ring");
      loud.tip_amplitude = 1000.0;
      loud.ring_amplitude = 1500.0;
      queue_burst(loud, 4, no_faults(), 0, 1, plain_intent("burst cut with a clipping ring tone"));
      wait_open_beat(beats[n]);
      core_reset(40.0);
      wait_core_reset_seen();
      wait_pending_clear();
      wait_ready(1000);
      foreach (models[i])
        models[i].load(committed);
      apb_check(EVENTS_ADDRESS, 32'h1);
      apb_write(EVENTS_ADDRESS, 32'h1);
      wait_front_end();

      // Burst after the cut
      loud = random_pen(set, "ring");
      loud.tip_amplitude = 1000.0;
      loud.ring_amplitude = 1500.0;
      send_burst(loud, 4, no_faults(), 0, 1, plain_intent($sformatf("burst after a cut at beat %0d", beats[n])));
      wait_drained();
      check_rails($sformatf("burst after the cut at beat %0d", beats[n]), 1'b1);
    end
    check_quiet_status();
  endtask

  task automatic test_apb_reset();
    config_t set;
    config_t other;
    logic [31:0] data;
    int delays [3] = '{1, 8, 15};
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;

    // Mid-traffic APB reset
    for (int n = 0; n < 2; n++)
      queue_burst(random_pen(set, "apb"), 4, no_faults(), 0, 1, plain_intent($sformatf("traffic burst %0d", n)));
    wait_open_beat(1000);
    apb_reset(50.0);
    apb_strict = 1'b0;
    apb_check(ID_ADDRESS, ID_VALUE);
    apb_strict = 1'b1;
    apb_check(TIP_TUNE_ADDRESS, 32'h0);
    apb_check(RING_TUNE_ADDRESS, 32'h0);
    apb_check(CONFIG_ADDRESS, CONFIG_RESET);
    apb_check(COMMIT_ADDRESS, 32'h0);
    apb_check(EVENTS_ADDRESS, 32'h0);

    // Pending commit withdrawn inside a burst
    wait_closed(1);
    wait_open_beat(1500);
    other = make_set(32'h1040_0000, 32'h0840_0000, 4, 6);
    write_set(other);
    apb_write(COMMIT_ADDRESS, 32'h1);
    apb_check(COMMIT_ADDRESS, 32'h1, 32'h1);
    if (!models[0].open)
      fail("the burst closed before the APB reset");
    apb_reset(30.0);
    apb_strict = 1'b0;
    apb_check(COMMIT_ADDRESS, 32'h0);
    apb_strict = 1'b1;
    if (!models[0].open)
      fail("the burst closed before the commit was withdrawn");
    wait_front_end();
    wait_drained();
    apb_check(CONFIG_ADDRESS, CONFIG_RESET);

    // APB resets race a commit between bursts. The next burst must match the old or the new set
    // exactly, never a mix.
    foreach (delays[n]) begin
      other = make_set(32'h1000_0000 + 32'h0020_0000 * (n + 1), 32'h0800_0000 - 32'h0010_0000 * (n + 1), 4, 6);
      fe_hold = 1'b1;
      write_set(other);
      begin
        fretwork_model twin;
        twin = models[0].copy();
        twin.load(other);
        models.push_back(twin);
      end
      // The write takes effect at the end of its setup phase, and the reset cuts its access phase.
      next_pclk();
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = COMMIT_ADDRESS;
      pwdata = 32'h1;
      @(posedge pclk);
      if (delays[n] > 5) begin
        #5.0;
        penable = 1'b1;
        #(delays[n] - 5.0);
      end else begin
        #(delays[n] * 1.0);
      end
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      #60.0;
      presetn = 1'b1;
      apb_strict = 1'b0;
      apb_check(COMMIT_ADDRESS, 32'h0);
      apb_strict = 1'b1;
      wait_cycles(100);
      fe_hold = 1'b0;
      send_burst(random_pen(other, "race"), 4, no_faults(), 0, 1, plain_intent($sformatf("race %0d", n)));
      wait_drained();
      if (models.size() != 1)
        fail("the race left more than one candidate set");
    end
    check_quiet_status();

    // APB reset inside a core reset, released first as at power-up
    fork
      core_reset(800.0);
      begin
        apb_idle(6);
        apb_reset(60.0);
        apb_idle(6);
        apb_check(EVENTS_ADDRESS, 32'h3);
        apb_check(COMMIT_ADDRESS, 32'h0);
        apb_read(STATUS_ADDRESS, data, 1'b1);
      end
    join
    ready_low_reason = "the core has no set after an APB reset inside a core reset";
    expect_ready_low = 1'b1;
    wait_cycles(100);
    apb_check(EVENTS_ADDRESS, 32'h3);
    apb_write(EVENTS_ADDRESS, 32'h3);
    commit_set(set);
    wait_ready(200);
    check_quiet_status();
  endtask

  task automatic test_malformed();
    config_t set;
    burst_faults_t faults;
    pen p;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;

    // Slot errors, then a clean burst
    faults = no_faults();
    faults.lane_fault_beat = 100;
    faults.invalid_slot_beat = 2000;
    send_burst(random_pen(set, "slots"), 4, faults, 0, 1, plain_intent("slot errors"));
    send_burst(random_pen(set, "clean"), 4, no_faults(), 0, 1, plain_intent("clean after slot errors"));

    // Missing last, then stray beats
    faults = no_faults();
    faults.drop_last = 1'b1;
    p = random_pen(set, "no last");
    send_burst(p, 4, faults, 0, 1, plain_intent("missing last"));
    send_stray(p, 4, 0, 40);
    send_burst(random_pen(set, "clean"), 4, no_faults(), 0, 1, plain_intent("clean after missing last"));

    // Early last, down to one beat
    faults = no_faults();
    faults.early_last_beat = 1000;
    send_burst(random_pen(set, "short"), 4, faults, 0, 1, plain_intent("last at beat 1000"));
    faults.early_last_beat = 5;
    send_burst(random_pen(set, "short"), 4, faults, 0, 1, plain_intent("last at beat 5"));
    faults.early_last_beat = 0;
    send_burst(random_pen(set, "short"), 4, faults, 0, 1, plain_intent("single beat"));
    send_burst(random_pen(set, "clean"), 4, no_faults(), 0, 1, plain_intent("clean after short bursts"));

    // Stray beats, then an early first
    p = random_pen(set, "stray");
    send_stray(p, 4, 300, 3);
    faults = no_faults();
    faults.early_first_beat = 2000;
    send_burst(random_pen(set, "early first"), 4, faults, 0, 1, plain_intent("early first"));
    wait_drained();
    check_quiet_status();
  endtask

  task automatic test_edges();
    config_t set;
    pen p;
    string near_edge [11] = '{"row1_col1", "row2_col2", "row4_col4", "row8_col8", "row16_col16", "row32_col32",
                              "row23_col7", "row39_col35", "row51_col37", "row53_col38", "row54_col20"};
    intent_t intent;
    int degenerate_before;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;

    // Tip and ring share a corner, because at W = 4 each tone leaks into the other's image.
    p = load_pen("low_corner");
    send_burst(p, 4, no_faults(), 0, 1, ideal_intent(p, 0, 1'b1));
    p = load_pen("high_corner");
    send_burst(p, 4, no_faults(), 0, 1, ideal_intent(p, 0, 1'b1));

    // Peak and one neighbour saturated
    p = load_pen("pair");
    send_burst(p, 4, no_faults(), 0, 1, ideal_intent(p, 2, 1'b1, 4'b0011));

    // Three clipped lines tie
    p = load_pen("plateau");
    send_burst(p, 4, no_faults(), 0, 1, plain_intent("plateau"));

    // Empty image
    p = load_pen("silent");
    send_burst(p, 4, no_faults(), 0, 1, plain_intent("silent"));

    // Peaks one bit away from the first or last line of their axes
    foreach (near_edge[n]) begin
      p = load_pen(near_edge[n]);
      send_burst(p, 4, no_faults(), 0, 1, ideal_intent(p, 0, 1'b1, 4'b0000));
    end

    // Equal logarithms, d of 0
    degenerate_before = models[0].degenerate_fits;
    p = load_pen("flat");
    send_burst(p, 4, no_faults(), 0, 1, plain_intent("flat"));
    wait_drained();
    if (models[0].degenerate_fits == degenerate_before)
      fail("the flat pen did not give a fit with d >= 0");
    check_quiet_status();
  endtask

  // Largest unclipped result of a pen's burst, and whether any result clips, from a model of its own
  function automatic int pen_widest(pen p, config_t set, output bit clipped);
    fretwork_model model;
    report_t       report;
    bit            closed;
    int            widest;
    model = new();
    model.load(set);
    p.prepare();
    closed = 1'b0;
    for (int beat = 0; beat < burst_beats(set.window) && !closed; beat++)
      closed = model.accept_beat(p.beat_data(beat, set.window, no_faults()), report);
    clipped = model.saturated;
    widest = 0;
    for (int f = 0; f < 2; f++)
      for (int line = 0; line < LINES; line++)
        for (int h = 0; h < HALF_BITS; h++)
          for (int part = 0; part < 2; part++) begin
            int value;
            value = model.image[f][line][h][part];
            if (value < 0)
              value = -value;
            if (value > widest && value < 32768)
              widest = value;
          end
    return widest;
  endfunction

  // Tip and ring on the same lines, on the line centres and without noise
  function automatic pen centred_pen(config_t set, string name, int row, int column, real amplitude);
    pen p;
    p = new(name);
    p.position[TIP_ROW] = 256 * row;
    p.position[RING_ROW] = 256 * row;
    p.position[TIP_COLUMN] = 256 * column;
    p.position[RING_COLUMN] = 256 * column;
    p.tip_amplitude = amplitude;
    p.ring_amplitude = amplitude * 0.8;
    p.width = 1.0;
    p.tip_step = set.tip_tune;
    p.ring_step = set.ring_tune;
    p.tip_start = $urandom();
    p.ring_start = $urandom();
    p.pressure = 12'($urandom());
    p.check = crc4(p.pressure);
    p.noise = 0;
    return p;
  endfunction

  // Results of the last burst on each rail, against what the burst was meant to drive
  task automatic check_rails(string label, bit expect_clipped);
    int top;
    int bottom;
    int widest;
    top = 0;
    bottom = 0;
    widest = 0;
    for (int f = 0; f < 2; f++)
      for (int line = 0; line < LINES; line++)
        for (int h = 0; h < HALF_BITS; h++)
          for (int part = 0; part < 2; part++) begin
            int value;
            value = models[0].image[f][line][h][part];
            if (value == 32767)
              top++;
            else if (value == -32768)
              bottom++;
            else if (value > widest)
              widest = value;
            else if (-value > widest)
              widest = -value;
          end
    note($sformatf("%s: %0d results at +32767, %0d at -32768, widest other %0d, saturated %0d", label, top, bottom,
                   widest, models[0].saturated));
    if (expect_clipped && (top == 0 || bottom == 0 || !models[0].saturated))
      fail($sformatf("%s did not clip at both rails", label));
    if (!expect_clipped && (models[0].saturated || widest < 31000))
      fail($sformatf("%s did not land just inside the rails", label));
  endtask

  task automatic test_clip();
    config_t set;
    pen p;
    int rows [2] = '{29, 17};
    int columns [2] = '{7, 34};
    real amplitude;
    int widest;
    bit clipped;
    rep_mode = READY_HIGH;
    for (int shift = 0; shift < 2; shift++) begin
      set = make_set(32'h1000_0000, 32'h0800_0000, 4, shift);
      commit_set(set);

      // Both rails
      p = random_pen(set, "full scale", 1'b1);
      p.tip_amplitude = 7000.0;
      p.ring_amplitude = 5000.0;
      p.noise = 0;
      send_burst(p, 4, no_faults(), 0, 1, plain_intent($sformatf("both rails at shift %0d", shift)));
      check_rails($sformatf("full scale at shift %0d", shift), 1'b1);

      // Just inside the rails, scaled from a faint pen of the same shape
      p = centred_pen(set, "inside", rows[shift], columns[shift], 20.0);
      amplitude = 20.0;
      for (int attempt = 0; attempt < 6; attempt++) begin
        widest = pen_widest(p, set, clipped);
        if (!clipped && widest >= 32000)
          break;
        amplitude = clipped ? amplitude * 0.995 : amplitude * 32500.0 / real'(widest);
        p.tip_amplitude = amplitude;
        p.ring_amplitude = amplitude * 0.8;
      end
      send_burst(p, 4, no_faults(), 0, 1, ideal_intent(p, 0, 1'b1, 4'b0000));
      check_rails($sformatf("amplitude %0.1f at shift %0d", amplitude, shift), 1'b0);

      // Peak amplitudes rise in 8% steps through the clip level. The steps are finer than the band from
      // 2^18 to 2^18 + 2^15, where a sum clips although its bits 17 to 15 agree with its sign, so a peak
      // result lands in that band at some step.
      for (int step = 0; step < 7; step++) begin
        amplitude = 500.0 * $pow(1.08, real'(step));
        p = centred_pen(set, "step", rows[shift], columns[shift], amplitude);
        send_burst(p, 4, no_faults(), 0, 1, plain_intent($sformatf("amplitude %0.0f at shift %0d", amplitude, shift)));
      end
      wait_drained();
    end
    check_quiet_status();
  endtask

  task automatic test_idle();
    config_t set;
    realtime start;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;
    wait_cycles(50);
    expect_ready_high = 1'b1;
    start = $realtime;
    wait_cycles(20000);
    expect_ready_high = 1'b0;
    $display("FIGURE idle_from_ns %0d", longint'(start));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));
    if (bursts_closed != 0 || reports_received != 0)
      fail("a report appeared with the pen absent");
    check_quiet_status();
  endtask

  task automatic test_quarter();
    config_t set;
    realtime start;
    set = standard_set();
    commit_set(set);
    rep_mode = READY_HIGH;
    start = $realtime;
    for (int n = 0; n < 2; n++)
      send_burst(random_pen(set, "quarter"), 4, no_faults(), 0, 4, plain_intent($sformatf("quarter-rate burst %0d", n)));
    wait_drained();
    $display("FIGURE quarter_from_ns %0d", longint'(start));
    $display("FIGURE quarter_to_ns %0d", longint'($realtime));
  endtask

  task automatic test_registers();
    config_t set;
    config_t off;
    logic [31:0] data;
    logic [11:0] unmapped [5] = '{12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    check_model_scenarios();

    // After power-up, APB side released first
    apb_check(ID_ADDRESS, ID_VALUE);
    apb_check(ID_ADDRESS | 12'h3, ID_VALUE);
    apb_check(EVENTS_ADDRESS, 32'h3);
    apb_write(EVENTS_ADDRESS, 32'h0);
    apb_check(EVENTS_ADDRESS, 32'h3);
    apb_write(EVENTS_ADDRESS, 32'h2);
    apb_check(EVENTS_ADDRESS, 32'h1);
    apb_write(EVENTS_ADDRESS, 32'h1);
    apb_check(EVENTS_ADDRESS, 32'h0);
    apb_check(TIP_TUNE_ADDRESS, 32'h0);
    apb_check(RING_TUNE_ADDRESS, 32'h0);
    apb_check(CONFIG_ADDRESS, CONFIG_RESET);
    apb_check(COMMIT_ADDRESS, 32'h0);
    check_status(16'h0000, 16'hFFFF);

    // Shadow registers and limits
    apb_write(TIP_TUNE_ADDRESS, 32'hDEAD_BEEF);
    apb_check(TIP_TUNE_ADDRESS, 32'hDEAD_BEEF);
    apb_write(RING_TUNE_ADDRESS | 12'h2, 32'h1234_5678);
    apb_check(RING_TUNE_ADDRESS, 32'h1234_5678);
    apb_write(CONFIG_ADDRESS, 32'h0004_0003, 1'b1);
    apb_write(CONFIG_ADDRESS, 32'h0004_0401, 1'b1);
    apb_write(CONFIG_ADDRESS, 32'h0004_0000, 1'b1);
    apb_write(CONFIG_ADDRESS, 32'h0004_07FF, 1'b1);
    apb_write(CONFIG_ADDRESS, 32'h0011_0010, 1'b1);
    apb_write(CONFIG_ADDRESS, 32'h001F_0010, 1'b1);
    apb_check(CONFIG_ADDRESS, CONFIG_RESET);
    apb_write(CONFIG_ADDRESS, 32'h0010_0004);
    apb_check(CONFIG_ADDRESS, 32'h0010_0004);
    apb_write(CONFIG_ADDRESS, 32'h0000_0400);
    apb_check(CONFIG_ADDRESS, 32'h0000_0400);
    apb_write(CONFIG_ADDRESS, 32'h81E4_F804);
    apb_check(CONFIG_ADDRESS, 32'h0104_0004);
    apb_check(COMMIT_ADDRESS, 32'h0);

    // Read-only and unmapped addresses
    apb_write(STATUS_ADDRESS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ID_ADDRESS, 32'h0, 1'b1);
    apb_check(ID_ADDRESS, ID_VALUE);
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], data, 1'b1);
      apb_write(unmapped[n], 32'h1, 1'b1);
    end
    apb_write(COMMIT_ADDRESS, 32'h0);
    apb_check(COMMIT_ADDRESS, 32'h0);
    wait_cycles(200);

    // First commit
    set = standard_set();
    commit_set(set);
    apb_check(COMMIT_ADDRESS, 32'h2);
    check_status(16'h0100, 16'hFFFF);
    wait_cycles(20);
    expect_ready_high = 1'b1;
    wait_cycles(100);
    expect_ready_high = 1'b0;

    // Writes while a commit is pending
    queue_burst(random_pen(set, "registers"), 4, no_faults(), 0, 1, plain_intent("burst under a pending commit"));
    wait_open_beat(100);
    check_status(16'h0000 | (1 << STATUS_OPEN) | 16'h0100 | 16'h0001, 16'h03FF);
    off = set;
    off.enable = 1'b0;
    apb_write(CONFIG_ADDRESS, config_word(off));
    shadow = off;
    apb_check(COMMIT_ADDRESS, 32'h0);
    commit_busy = 1'b1;
    apb_write(COMMIT_ADDRESS, 32'h1);
    foreach (models[i])
      models[i].load(shadow);
    apb_check(COMMIT_ADDRESS, 32'h1);
    apb_write(TIP_TUNE_ADDRESS, 32'h1, 1'b1);
    apb_write(RING_TUNE_ADDRESS, 32'h1, 1'b1);
    apb_write(CONFIG_ADDRESS, 32'h0104_0008, 1'b1);
    apb_write(COMMIT_ADDRESS, 32'h1, 1'b1);
    apb_write(COMMIT_ADDRESS, 32'h0);
    apb_check(TIP_TUNE_ADDRESS, set.tip_tune);
    apb_check(CONFIG_ADDRESS, config_word(off));
    if (!models[0].open)
      fail("the burst closed before the pending writes were tried");
    wait_pending_clear();
    committed = shadow;
    commit_busy = 1'b0;
    wait_front_end();
    wait_drained();

    // ENABLE low
    ready_low_reason = "the active set has ENABLE low";
    expect_ready_low = 1'b1;
    queue_burst(random_pen(make_set(set.tip_tune, set.ring_tune, 4, 0), "registers"), 4, no_faults(), 0, 1, plain_intent("shift 0 after enabling"));
    wait_cycles(600);
    check_status(16'h0101, 16'hFFFF);
    set.shift = 5'd0;
    write_set(set);
    commit_wait();
    wait_front_end();
    wait_drained();

    // Core reset alone
    core_reset(100.0);
    wait_ready(500);
    foreach (models[i])
      models[i].load(committed);
    apb_check(EVENTS_ADDRESS, 32'h1);
    apb_write(EVENTS_ADDRESS, 32'h1);
    apb_check(EVENTS_ADDRESS, 32'h0);
    check_status(16'h0100, 16'hFFFF);

    // APB reset alone
    apb_reset(45.0);
    apb_strict = 1'b0;
    apb_check(TIP_TUNE_ADDRESS, 32'h0);
    apb_strict = 1'b1;
    apb_check(RING_TUNE_ADDRESS, 32'h0);
    apb_check(CONFIG_ADDRESS, CONFIG_RESET);
    apb_check(COMMIT_ADDRESS, 32'h0);
    apb_check(EVENTS_ADDRESS, 32'h0);
    apb_check(ID_ADDRESS, ID_VALUE);
    check_status(16'h0100, 16'hFFFF);
  endtask

  // RUN

  function automatic void finish();
    $display("%s: %0d bursts closed, %0d reports checked, %0d mismatched, %0d errors",
             test_name, bursts_closed, reports_received, report_mismatches, errors);
    if (worst_gap >= 0)
      $display("worst gap %0d cycles, worst latency %0d cycles", worst_gap, worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    int seed;
    fretwork_model model;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);
    verbose = $test$plusargs("verbose");
    model = new();
    models.push_back(model);
    shadow = '0;
    shadow.window = 11'd16;
    shadow.shift = 5'd4;
    committed = shadow;
    next_intent = plain_intent("unnamed");
    open_intent = next_intent;

    check_model_rules();
    power_up();

    case (test_name)
      "workload": begin watchdog_cycles = 40000;  test_workload();   end
      "stalls":   begin watchdog_cycles = 60000;  run_shift = 9;  test_stalls();     end
      "commit":   begin watchdog_cycles = 50000;  test_commit();     end
      "reset":    begin watchdog_cycles = 120000; run_shift = 8;  test_core_reset(); end
      "apb":      begin watchdog_cycles = 60000;  test_apb_reset();  end
      "frames":   begin watchdog_cycles = 60000;  run_shift = 12; test_malformed();  end
      "edges":    begin watchdog_cycles = 120000; test_edges();      end
      "clip":     begin watchdog_cycles = 150000; test_clip();       end
      "idle":     begin watchdog_cycles = 30000;  test_idle();       end
      "quarter":  begin watchdog_cycles = 50000;  run_shift = 14; test_quarter();    end
      "registers": begin watchdog_cycles = 30000; test_registers();  end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(100);
    if (expected.size() != 0)
      fail($sformatf("%0d reports never arrived", expected.size()));
    finish();
  end

endmodule
