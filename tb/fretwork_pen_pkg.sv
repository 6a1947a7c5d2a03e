package fretwork_pen_pkg;

  import fretwork_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // Injected burst faults
  typedef struct {
    int lane_fault_beat;    // beat whose slot 1 gets a wrong lane index, -1 for none
    int invalid_slot_beat;  // beat whose slot 2 has its valid bit low, -1 for none
    int early_first_beat;   // beat other than the first that carries first, -1 for none
    int early_last_beat;    // beat that carries last before the schedule's end, -1 for none
    bit drop_last;          // the schedule's last beat goes without last
  } burst_faults_t;

  function automatic burst_faults_t no_faults();
    burst_faults_t faults;
    faults.lane_fault_beat = -1;
    faults.invalid_slot_beat = -1;
    faults.early_first_beat = -1;
    faults.early_last_beat = -1;
    faults.drop_last = 1'b0;
    return faults;
  endfunction

  class pen;

    string       name;
    int          position [4];   // tip row, tip column, ring row, ring column, in 1/256 line
    real         tip_amplitude;
    real         ring_amplitude;
    real         width;          // Gaussian sigma in lines
    logic [31:0] tip_step;       // carrier phase step per beat
    logic [31:0] ring_step;
    logic [31:0] tip_start;      // carrier phase at the burst's first beat
    logic [31:0] ring_start;
    logic [11:0] pressure;
    logic [3:0]  check;
    int          noise;          // peak of the uniform noise, in sample units

    real         tip_line [LINES];
    real         ring_line [LINES];
    logic [31:0] fsk_phase [HALF_BITS];

    function new(string pen_name = "pen");
      name = pen_name;
      foreach (position[axis])
        position[axis] = 20 * 256;
      tip_amplitude = 3000.0;
      ring_amplitude = 1500.0;
      width = 1.0;
      tip_step = 32'h0400_0000;
      ring_step = 32'h0C00_0000;
      tip_start = 32'h2000_0000;
      ring_start = 32'h0000_0000;
      pressure = 12'h5A3;
      check = crc4(12'h5A3);
      noise = 0;
    endfunction

    // Line amplitudes and the FSK phase of every half-bit period
    function void prepare();
      logic [15:0] bits;
      real distance;
      for (int line = 0; line < LINES; line++) begin
        int row_or_column;
        int tip_centre;
        int ring_centre;
        if (line < ROWS) begin
          row_or_column = line;
          tip_centre = position[TIP_ROW];
          ring_centre = position[RING_ROW];
        end else begin
          row_or_column = line - ROWS;
          tip_centre = position[TIP_COLUMN];
          ring_centre = position[RING_COLUMN];
        end
        distance = (256.0 * row_or_column - tip_centre) / 256.0;
        tip_line[line] = tip_amplitude * $exp(-(distance * distance) / (2.0 * width * width));
        distance = (256.0 * row_or_column - ring_centre) / 256.0;
        ring_line[line] = ring_amplitude * $exp(-(distance * distance) / (2.0 * width * width));
      end

      // The phasor turns clockwise by a quarter turn for a 1, so the signal's phase falls by 90 degrees.
      bits = {check, pressure};
      fsk_phase[0] = '0;
      for (int i = 0; i < 16; i++) begin
        if (i > 0)
          fsk_phase[2 * i] = fsk_phase[2 * i - 1];
        fsk_phase[2 * i + 1] = bits[i] ? fsk_phase[2 * i] - 32'h4000_0000 : fsk_phase[2 * i] + 32'h4000_0000;
      end
    endfunction

    function real angle(logic [31:0] phase);
      return 2.0 * PI * real'(phase) / 4294967296.0;
    endfunction

    // One beat of the schedule, with the faults asked for
    function logic [63:0] beat_data(int beat, int window, burst_faults_t faults);
      logic [63:0] data;
      int          beats_per_window;
      int          window_index;
      int          beat_in_window;
      int          half_bit;
      int          group;
      real         tip_wave;
      real         ring_wave;
      int          total;

      beats_per_window = (window * LANES + 2) / 3;
      total = burst_beats(window);
      window_index = beat / beats_per_window;
      beat_in_window = beat % beats_per_window;
      half_bit = window_index / GROUPS;
      group = window_index % GROUPS;
      tip_wave = $sin(angle(tip_start + tip_step * beat + fsk_phase[half_bit]));
      ring_wave = $sin(angle(ring_start + ring_step * beat));

      data = '0;
      for (int slot = 0; slot < 3; slot++) begin
        int  position_in_window;
        int  lane;
        int  line;
        real value;
        int  sample;
        position_in_window = beat_in_window * 3 + slot;
        if (position_in_window >= window * LANES)
          continue;
        lane = position_in_window % LANES;
        line = group * LANES + lane;
        value = 0.0;
        if (line < LINES)
          value = tip_line[line] * tip_wave + ring_line[line] * ring_wave;
        if (noise > 0)
          value += real'(int'($urandom_range(2 * noise)) - noise);
        sample = int'(value);
        if (sample > 8191)
          sample = 8191;
        if (sample < -8192)
          sample = -8192;
        data[18 * slot +: 14] = sample[13:0];
        data[18 * slot + 14 +: 4] = lane[3:0];
        data[54 + slot] = 1'b1;
      end

      if (beat == faults.lane_fault_beat)
        data[18 + 14 +: 4] = data[18 + 14 +: 4] + 4'd1;
      if (beat == faults.invalid_slot_beat)
        data[56] = 1'b0;
      data[57] = (beat == 0) || (beat == faults.early_first_beat);
      data[58] = (beat == faults.early_last_beat) || (beat == total - 1 && !faults.drop_last);
      return data;
    endfunction

  endclass

endpackage
