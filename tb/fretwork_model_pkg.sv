package fretwork_model_pkg;

  localparam int LANES = 12;
  localparam int GROUPS = (96 + LANES - 1) / LANES;
  localparam int LINES = 96;
  localparam int ROWS = 56;
  localparam int COLUMNS = 40;
  localparam int HALF_BITS = 32;

  localparam int TIP = 0;
  localparam int RING = 1;

  // Axis order of positions, edge flags and fits
  localparam int TIP_ROW = 0;
  localparam int TIP_COLUMN = 1;
  localparam int RING_ROW = 2;
  localparam int RING_COLUMN = 3;

  localparam int QUARTER_WAVE [64] = '{
      3,   9,  16,  22,  28,  34,  41,  47,  53,  59,  65,  71,  77,  83,  89,  95,
    100, 106, 112, 117, 123, 128, 134, 139, 144, 149, 154, 159, 164, 169, 174, 178,
    183, 187, 191, 195, 199, 203, 207, 210, 214, 217, 220, 223, 226, 229, 232, 234,
    237, 239, 241, 243, 245, 247, 248, 249, 251, 252, 253, 253, 254, 255, 255, 255
  };

  localparam int LOG_FRACTION [64] = '{
      0,   6,  11,  17,  22,  28,  33,  38,  44,  49,  54,  59,  63,  68,  73,  78,
     82,  87,  92,  96, 100, 105, 109, 113, 118, 122, 126, 130, 134, 138, 142, 146,
    150, 154, 157, 161, 165, 169, 172, 176, 179, 183, 186, 190, 193, 197, 200, 203,
    207, 210, 213, 216, 220, 223, 226, 229, 232, 235, 238, 241, 244, 247, 250, 253
  };

  // CONFIGURATION AND REPORT TYPES

  typedef struct packed {
    logic [31:0] tip_tune;
    logic [31:0] ring_tune;
    logic [10:0] window;
    logic [4:0]  shift;
    logic        enable;
  } config_t;

  typedef struct {
    logic [63:0] word [2];
    logic [63:0] mask [2];   // bits that the interface defines for this report
    int          burst_number;
    int          position [4];
    int          peak [4];         // peak index on its axis
    int          sum [4];          // peak line sum
    int          denominator [4];  // fit denominator d, 0 for an edge peak
    bit          on_edge [4];
    int          pressure;
    int          check;
    bit          check_ok;
    bit          slot_error;
    bit          frame_error;
    bit          saturated;
    int          pressure_axis;    // TIP_ROW or TIP_COLUMN
  } report_t;

  function automatic int burst_beats(int window);
    int beats_per_window;
    beats_per_window = (window * LANES + 2) / 3;
    return HALF_BITS * GROUPS * beats_per_window;
  endfunction

  // ARITHMETIC RULES

  function automatic void reference(input logic [31:0] phase, output int sine, output int cosine);
    int quadrant;
    int index;
    quadrant = phase[31:30];
    index = phase[29:24];
    case (quadrant)
      0: begin sine =  QUARTER_WAVE[index];      cosine =  QUARTER_WAVE[63 - index]; end
      1: begin sine =  QUARTER_WAVE[63 - index]; cosine = -QUARTER_WAVE[index];      end
      2: begin sine = -QUARTER_WAVE[index];      cosine = -QUARTER_WAVE[63 - index]; end
      default: begin sine = -QUARTER_WAVE[63 - index]; cosine = QUARTER_WAVE[index]; end
    endcase
  endfunction

  function automatic int round_shift(input longint sum, input int shift, output bit clipped);
    /*verilator no_inline_task*/
    longint rounded;
    if (shift == 0)
      rounded = sum;
    else
      rounded = (sum + (64'sd1 <<< (shift - 1))) >>> shift;
    clipped = 1'b0;
    if (rounded > 32767) begin
      rounded = 32767;
      clipped = 1'b1;
    end else if (rounded < -32768) begin
      rounded = -32768;
      clipped = 1'b1;
    end
    return int'(rounded);
  endfunction

  function automatic int magnitude(input int in_phase, input int quadrature);
    /*verilator no_inline_task*/
    int a;
    int b;
    int x;
    int y;
    int next_x;
    int next_y;
    a = (in_phase < 0) ? -in_phase : in_phase;
    b = (quadrature < 0) ? -quadrature : quadrature;
    x = (a > b) ? a : b;
    y = (a > b) ? b : a;
    for (int j = 1; j <= 3; j++) begin
      if (y >= 0) begin
        next_x = x + (y >>> j);
        next_y = y - (x >>> j);
      end else begin
        next_x = x - (y >>> j);
        next_y = y + (x >>> j);
      end
      x = next_x;
      y = next_y;
    end
    return x;
  endfunction

  function automatic int log2_fixed(input longint value);
    /*verilator no_inline_task*/
    int leading;
    int mantissa;
    if (value <= 0)
      return 0;
    leading = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++)
      if (value[bit_index])
        leading = bit_index;
    mantissa = int'(((value << 6) >> leading) & 63);
    return 256 * leading + LOG_FRACTION[mantissa];
  endfunction

  // Returns the offset in 1/256 line and the denominator d through its argument.
  function automatic int fit_offset(input int lower, input int peak, input int upper, output int denominator);
    int numerator;
    int offset;
    numerator = log2_fixed(lower) - log2_fixed(upper);
    denominator = 2 * (log2_fixed(lower) - 2 * log2_fixed(peak) + log2_fixed(upper));
    if (denominator >= 0)
      return 0;
    offset = (256 * numerator) / denominator;
    if (offset > 128)
      offset = 128;
    if (offset < -128)
      offset = -128;
    return offset;
  endfunction

  function automatic logic [3:0] crc4(input logic [11:0] word);
    logic [3:0] register_value;
    logic       feedback;
    register_value = 4'd0;
    for (int bit_index = 11; bit_index >= 0; bit_index--) begin
      feedback = register_value[3] ^ word[bit_index];
      register_value = {register_value[2:0], 1'b0};
      if (feedback)
        register_value = register_value ^ 4'd3;
    end
    return register_value;
  endfunction

  // REPORT FORMAT

  function automatic void pack_report(ref report_t report);
    logic [63:0] word0;
    logic [63:0] word1;
    logic [15:0] row_tilt;
    logic [15:0] column_tilt;
    word0 = '0;
    word0[14:0]  = report.position[TIP_ROW][14:0];
    word0[29:15] = report.position[TIP_COLUMN][14:0];
    word0[44:30] = report.position[RING_ROW][14:0];
    word0[59:45] = report.position[RING_COLUMN][14:0];
    word0[63]    = 1'b1;
    row_tilt = 16'(report.position[TIP_ROW] - report.position[RING_ROW]);
    column_tilt = 16'(report.position[TIP_COLUMN] - report.position[RING_COLUMN]);
    word1 = '0;
    word1[15:0]  = row_tilt;
    word1[31:16] = column_tilt;
    word1[43:32] = report.pressure[11:0];
    word1[47:44] = report.check[3:0];
    word1[48]    = report.check_ok;
    word1[49]    = report.slot_error;
    word1[50]    = report.frame_error;
    word1[51]    = report.saturated;
    word1[52]    = report.on_edge[TIP_ROW];
    word1[53]    = report.on_edge[TIP_COLUMN];
    word1[54]    = report.on_edge[RING_ROW];
    word1[55]    = report.on_edge[RING_COLUMN];
    word1[62:56] = report.burst_number[6:0];
    word1[63]    = 1'b0;
    report.word[0] = word0;
    report.word[1] = word1;

    // A frame_error report defines only the marker, the burst number and the two error flags.
    if (report.frame_error) begin
      report.mask[0] = 64'h8000_0000_0000_0000;
      report.mask[1] = 64'hFF06_0000_0000_0000;
    end else begin
      report.mask[0] = '1;
      report.mask[1] = '1;
    end
  endfunction

  function automatic string describe(input logic [63:0] word0, input logic [63:0] word1);
    return $sformatf("tip %0d,%0d ring %0d,%0d tilt %0d,%0d pressure %03h check %h ok %0d slot %0d frame %0d sat %0d edges %b burst %0d",
                     word0[14:0], word0[29:15], word0[44:30], word0[59:45],
                     $signed(word1[15:0]), $signed(word1[31:16]), word1[43:32], word1[47:44],
                     word1[48], word1[49], word1[50], word1[51], word1[55:52], word1[62:56]);
  endfunction

  // CORE MODEL

  class fretwork_model;

    config_t     active;
    bit          loaded;

    bit          open;
    config_t     burst_set;
    int          beat;
    int          beats_per_window;
    int          total_beats;
    logic [31:0] tip_phase;
    logic [31:0] ring_phase;
    int          bursts;
    int          burst_number;
    bit          slot_error;
    bit          frame_error;
    bit          saturated;

    bit          status_slot_error;
    bit          status_frame_error;
    bit          status_stray;
    bit          status_saturated;

    int          stray_beats;
    int          degenerate_fits;  // fits not on an edge that ended with d >= 0

    longint      lane_sum [LANES][4];  // tip I, tip Q, ring I, ring Q
    int          image [2][LINES][HALF_BITS][2];  // frequency, line, half-bit, I and Q

    function new();
      active = '0;
      loaded = 1'b0;
      bursts = 0;
      degenerate_fits = 0;
      stray_beats = 0;
      foreach (image[f, line, h, part])
        image[f][line][h][part] = 0;
      core_reset();
    endfunction

    function fretwork_model copy();
      fretwork_model twin;
      twin = new();
      twin.active = active;
      twin.loaded = loaded;
      twin.open = open;
      twin.burst_set = burst_set;
      twin.beat = beat;
      twin.beats_per_window = beats_per_window;
      twin.total_beats = total_beats;
      twin.tip_phase = tip_phase;
      twin.ring_phase = ring_phase;
      twin.bursts = bursts;
      twin.burst_number = burst_number;
      twin.slot_error = slot_error;
      twin.frame_error = frame_error;
      twin.saturated = saturated;
      twin.status_slot_error = status_slot_error;
      twin.status_frame_error = status_frame_error;
      twin.status_stray = status_stray;
      twin.status_saturated = status_saturated;
      twin.stray_beats = stray_beats;
      twin.degenerate_fits = degenerate_fits;
      // Element by element, because the simulator unrolls a whole-array copy.
      foreach (lane_sum[lane, k])
        twin.lane_sum[lane][k] = lane_sum[lane][k];
      foreach (image[f, line, h, part])
        twin.image[f][line][h][part] = image[f][line][h][part];
      return twin;
    endfunction

    // The image lives in the SRAMs, which a core reset leaves alone.
    function void core_reset();
      open = 1'b0;
      beat = 0;
      bursts = 0;
      slot_error = 1'b0;
      frame_error = 1'b0;
      saturated = 1'b0;
      status_slot_error = 1'b0;
      status_frame_error = 1'b0;
      status_stray = 1'b0;
      status_saturated = 1'b0;
      loaded = 1'b0;
    endfunction

    function void load(config_t set);
      active = set;
      loaded = 1'b1;
    endfunction

    function logic [15:0] status_word();
      logic [15:0] word;
      word = '0;
      word[6:0] = bursts[6:0];
      word[8] = loaded;
      word[9] = open;
      word[12] = status_slot_error;
      word[13] = status_frame_error;
      word[14] = status_stray;
      word[15] = status_saturated;
      return word;
    endfunction

    // Takes one accepted beat and returns 1, with the report, when the beat closes a burst.
    function bit accept_beat(input logic [63:0] data, output report_t report);
      bit first;
      bit last;
      int window_index;
      int beat_in_window;
      int half_bit;
      int group;
      int tip_sine;
      int tip_cosine;
      int ring_sine;
      int ring_cosine;

      first = data[57];
      last = data[58];

      if (!open) begin
        if (!first) begin
          status_stray = 1'b1;
          stray_beats++;
          return 1'b0;
        end
        open = 1'b1;
        burst_set = active;
        beat = 0;
        beats_per_window = (int'(burst_set.window) * LANES + 2) / 3;
        total_beats = HALF_BITS * GROUPS * beats_per_window;
        tip_phase = '0;
        ring_phase = '0;
        burst_number = bursts % 128;
        bursts = (bursts + 1) % 128;
        slot_error = 1'b0;
        frame_error = 1'b0;
        saturated = 1'b0;
      end else if (first) begin
        frame_error = 1'b1;
      end

      window_index = beat / beats_per_window;
      beat_in_window = beat % beats_per_window;
      half_bit = window_index / GROUPS;
      group = window_index % GROUPS;
      reference(tip_phase, tip_sine, tip_cosine);
      reference(ring_phase, ring_sine, ring_cosine);

      for (int slot = 0; slot < 3; slot++) begin
        int     position;
        int     lane;
        int     lane_field;
        bit     valid;
        longint sample;
        position = beat_in_window * 3 + slot;
        sample = longint'($signed(data[18 * slot +: 14]));
        lane_field = int'(data[18 * slot + 14 +: 4]);
        valid = data[54 + slot];
        if (position < int'(burst_set.window) * LANES) begin
          lane = position % LANES;
          if (lane_field != lane || !valid)
            slot_error = 1'b1;
          if (position < LANES) begin
            lane_sum[lane][0] = sample * tip_cosine;
            lane_sum[lane][1] = sample * tip_sine;
            lane_sum[lane][2] = sample * ring_cosine;
            lane_sum[lane][3] = sample * ring_sine;
          end else begin
            lane_sum[lane][0] += sample * tip_cosine;
            lane_sum[lane][1] += sample * tip_sine;
            lane_sum[lane][2] += sample * ring_cosine;
            lane_sum[lane][3] += sample * ring_sine;
          end
        end else if (valid) begin
          slot_error = 1'b1;
        end
      end

      if (beat_in_window == beats_per_window - 1)
        close_window(group, half_bit);

      beat++;
      tip_phase = tip_phase + burst_set.tip_tune;
      ring_phase = ring_phase + burst_set.ring_tune;

      if (last || beat == total_beats) begin
        if (beat != total_beats || !last)
          frame_error = 1'b1;
        open = 1'b0;
        status_slot_error |= slot_error;
        status_frame_error |= frame_error;
        status_saturated |= saturated;
        report = solve_image();
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void close_window(int group, int half_bit);
      int  result [4];
      bit  clipped;
      int  line;
      for (int lane = 0; lane < LANES; lane++) begin
        line = group * LANES + lane;
        if (line >= LINES)
          continue;
        for (int k = 0; k < 4; k++) begin
          result[k] = round_shift(lane_sum[lane][k], int'(burst_set.shift), clipped);
          saturated |= clipped;
        end
        image[TIP][line][half_bit][0] = result[0];
        image[TIP][line][half_bit][1] = result[1];
        image[RING][line][half_bit][0] = result[2];
        image[RING][line][half_bit][1] = result[3];
      end
    endfunction

    function report_t solve_image();
      report_t report;
      int      line_sum [2][LINES];
      int      axis_first;
      int      axis_length;
      int      frequency;
      int      best;
      int      offset;
      int      fsk_axis;
      int      fsk_first;
      int      fsk_length;
      int      fsk_peak;
      longint  phasor [HALF_BITS][2];
      logic [15:0] bits;

      foreach (line_sum[f, line]) begin
        line_sum[f][line] = 0;
        for (int h = 0; h < HALF_BITS; h++)
          line_sum[f][line] += magnitude(image[f][line][h][0], image[f][line][h][1]);
      end

      // Peaks and fits
      for (int axis = 0; axis < 4; axis++) begin
        frequency = (axis == TIP_ROW || axis == TIP_COLUMN) ? TIP : RING;
        axis_first = (axis == TIP_ROW || axis == RING_ROW) ? 0 : ROWS;
        axis_length = (axis == TIP_ROW || axis == RING_ROW) ? ROWS : COLUMNS;
        best = 0;
        for (int index = 1; index < axis_length; index++)
          if (line_sum[frequency][axis_first + index] > line_sum[frequency][axis_first + best])
            best = index;
        report.peak[axis] = best;
        report.sum[axis] = line_sum[frequency][axis_first + best];
        report.on_edge[axis] = (best == 0 || best == axis_length - 1);
        report.denominator[axis] = 0;
        offset = 0;
        if (!report.on_edge[axis]) begin
          offset = fit_offset(line_sum[frequency][axis_first + best - 1],
                              line_sum[frequency][axis_first + best],
                              line_sum[frequency][axis_first + best + 1],
                              report.denominator[axis]);
          if (report.denominator[axis] >= 0)
            degenerate_fits++;
        end
        report.position[axis] = 256 * best + offset;
      end

      // Pressure from the tip image
      fsk_axis = (report.sum[TIP_COLUMN] > report.sum[TIP_ROW]) ? TIP_COLUMN : TIP_ROW;
      fsk_first = (fsk_axis == TIP_ROW) ? 0 : ROWS;
      fsk_length = (fsk_axis == TIP_ROW) ? ROWS : COLUMNS;
      fsk_peak = report.peak[fsk_axis];
      for (int h = 0; h < HALF_BITS; h++) begin
        phasor[h][0] = 0;
        phasor[h][1] = 0;
        for (int index = fsk_peak - 1; index <= fsk_peak + 1; index++) begin
          if (index < 0 || index >= fsk_length)
            continue;
          phasor[h][0] += image[TIP][fsk_first + index][h][0];
          phasor[h][1] += image[TIP][fsk_first + index][h][1];
        end
      end
      for (int i = 0; i < 16; i++)
        bits[i] = (phasor[2 * i][0] * phasor[2 * i + 1][1] - phasor[2 * i][1] * phasor[2 * i + 1][0]) > 0;

      report.pressure_axis = fsk_axis;
      report.pressure = int'(bits[11:0]);
      report.check = int'(bits[15:12]);
      report.check_ok = (crc4(bits[11:0]) == bits[15:12]);
      report.slot_error = slot_error;
      report.frame_error = frame_error;
      report.saturated = saturated;
      report.burst_number = burst_number;
      pack_report(report);
      return report;
    endfunction

  endclass

endpackage
