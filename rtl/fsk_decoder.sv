// Pressure and check bits from the phase steps of the tip phasor around the tip peak.
module fsk_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             start,
  input  logic [6:0]       peak_line,    // line 0 to 95
  input  logic             peak_first,   // the peak is the first line of its axis
  input  logic             peak_last,    // the peak is the last line of its axis

  output logic             fsk_read,
  output logic [8:0]       fsk_address,
  input  logic [2:0][63:0] tip_words,

  output logic [15:0]      bits,
  output logic             done
);

  // CONTROL
  // The three lines around the peak lie in two adjacent pairs, low and high. Each half-bit
  // reads the low pair and then the high pair at the same half-bit address.
  logic       setup_pending;
  logic       reading;
  logic [5:0] read_count;
  logic [5:0] low_pair;
  logic [3:0] entry_mask;      // lines 2 * low_pair + 0 to 3
  logic [3:0] low_block;
  logic [3:0] high_block;
  logic [1:0] low_select;
  logic [1:0] high_select;
  logic [4:1] read_valid;
  logic [4:1] read_high;
  logic [4:1] read_odd;
  logic [4:1] read_last;
  logic       entry_valid;
  logic       entry_high;
  logic       entry_odd;
  logic       entry_last;
  logic       phasor_valid;
  logic       phasor_odd;
  logic       phasor_last;
  logic       cross_first;
  logic       cross_second;
  logic       final_second;
  logic [2:0] multiply_valid;
  logic [2:0] multiply_second;
  logic [2:0] multiply_last;

  // CLOCK GATES
  logic unit_enable;
  logic unit_clk;
  logic setup_clk;
  logic word_clk;
  logic entry_clk;
  logic partial_clk;
  logic phasor_clk;
  logic operand_clk;
  logic part_clk;
  logic product_clk;
  logic first_clk;
  logic bits_clk;

  assign unit_enable = start || setup_pending || reading || (|read_valid) || entry_valid
                       || phasor_valid || cross_second || (|multiply_valid);

  clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .test_mode (test_mode),
    .gated_clk (unit_clk)
  );

  clock_gate u_setup_gate (
    .clk       (unit_clk),
    .enable    (start || setup_pending),
    .test_mode (test_mode),
    .gated_clk (setup_clk)
  );

  clock_gate u_word_gate (
    .clk       (unit_clk),
    .enable    (read_valid[3]),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  clock_gate u_entry_gate (
    .clk       (unit_clk),
    .enable    (read_valid[4]),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  clock_gate u_partial_gate (
    .clk       (unit_clk),
    .enable    (entry_valid && !entry_high),
    .test_mode (test_mode),
    .gated_clk (partial_clk)
  );

  clock_gate u_phasor_gate (
    .clk       (unit_clk),
    .enable    (entry_valid && entry_high),
    .test_mode (test_mode),
    .gated_clk (phasor_clk)
  );

  clock_gate u_operand_gate (
    .clk       (unit_clk),
    .enable    (cross_first || cross_second),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  clock_gate u_part_gate (
    .clk       (unit_clk),
    .enable    (multiply_valid[0]),
    .test_mode (test_mode),
    .gated_clk (part_clk)
  );

  clock_gate u_product_gate (
    .clk       (unit_clk),
    .enable    (multiply_valid[1]),
    .test_mode (test_mode),
    .gated_clk (product_clk)
  );

  clock_gate u_first_gate (
    .clk       (unit_clk),
    .enable    (multiply_valid[2] && !multiply_second[2]),
    .test_mode (test_mode),
    .gated_clk (first_clk)
  );

  clock_gate u_bits_gate (
    .clk       (unit_clk),
    .enable    (start || (multiply_valid[2] && multiply_second[2])),
    .test_mode (test_mode),
    .gated_clk (bits_clk)
  );

  // PAIRS AND LINES
  // An edge peak leaves out the line beyond the edge. For line 0 the low pair is pair 0,
  // and for line 95 the high pair (48) does not exist and is read but masked.
  logic [6:0] line_below;
  logic [5:0] pair_below;
  logic [6:0] window_line [4];
  logic [3:0] window_mask;

  assign line_below = peak_line - 7'd1;
  assign pair_below = (peak_line == 7'd0) ? 6'd0 : line_below[6:1];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      window_line[e] = {pair_below, 1'b0} + 7'(e);
      window_mask[e] = (window_line[e] == peak_line)
                       || ((window_line[e] == line_below) && !peak_first)
                       || ((window_line[e] == peak_line + 7'd1) && !peak_last);
    end
  end

  // Pair k lies in SRAM k mod 3 at block k div 3, and k * 43 / 128 equals k div 3 for k up to 63.
  logic [11:0] low_scaled;
  logic [11:0] high_scaled;
  logic [5:0]  high_pair;
  logic [5:0]  low_quotient;
  logic [5:0]  high_quotient;

  assign high_pair = low_pair + 6'd1;
  assign low_scaled = 12'(low_pair) * 12'd43;
  assign high_scaled = 12'(high_pair) * 12'd43;
  assign low_quotient = 6'(low_scaled >> 7);
  assign high_quotient = 6'(high_scaled >> 7);

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_pending <= 1'b0;
      low_pair <= '0;
      entry_mask <= '0;
      low_block <= '0;
      high_block <= '0;
      low_select <= '0;
      high_select <= '0;
    end else if (start) begin
      setup_pending <= 1'b1;
      low_pair <= pair_below;
      entry_mask <= window_mask;
    end else begin
      setup_pending <= 1'b0;
      low_block <= low_quotient[3:0];
      high_block <= high_quotient[3:0];
      low_select <= 2'(low_pair - 6'(low_quotient * 6'd3));
      high_select <= 2'(high_pair - 6'(high_quotient * 6'd3));
    end
  end

  // READS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      fsk_read <= 1'b0;
      fsk_address <= '0;
    end else begin
      if (setup_pending) begin
        reading <= 1'b1;
        read_count <= '0;
      end else if (reading) begin
        read_count <= read_count + 6'd1;
        if (read_count == 6'd63) begin
          reading <= 1'b0;
        end
      end
      fsk_read <= reading;
      fsk_address <= {read_count[0] ? high_block : low_block, read_count[5:1]};
    end
  end

  // READ TAGS
  // The SRAM answers one cycle after the read, and the slice captures the word one cycle later.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_high <= '0;
      read_odd <= '0;
      read_last <= '0;
    end else begin
      read_valid <= {read_valid[3:1], reading};
      read_high <= {read_high[3:1], read_count[0]};
      read_odd <= {read_odd[3:1], read_count[1]};
      read_last <= {read_last[3:1], read_count == 6'd63};
    end
  end

  // WORD SELECT
  logic [63:0] word;
  logic [1:0]  word_select;
  logic [63:0] selected_word;

  assign word_select = read_high[3] ? high_select : low_select;

  always_comb begin
    case (word_select)
      2'd0:    selected_word = tip_words[0];
      2'd1:    selected_word = tip_words[1];
      default: selected_word = tip_words[2];
    endcase
  end

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= selected_word;
    end
  end

  // ENTRY SUMS
  logic signed [16:0] entry_i;
  logic signed [16:0] entry_q;
  logic [1:0]         word_mask;
  logic signed [16:0] line_i [2];
  logic signed [16:0] line_q [2];

  assign word_mask = read_high[4] ? entry_mask[3:2] : entry_mask[1:0];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      line_i[n] = word_mask[n] ? 17'($signed(word[32*n+16 +: 16])) : 17'sd0;
      line_q[n] = word_mask[n] ? 17'($signed(word[32*n +: 16])) : 17'sd0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_high <= 1'b0;
      entry_odd <= 1'b0;
      entry_last <= 1'b0;
    end else begin
      entry_valid <= read_valid[4];
      entry_high <= read_high[4];
      entry_odd <= read_odd[4];
      entry_last <= read_last[4];
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_i <= '0;
      entry_q <= '0;
    end else begin
      entry_i <= line_i[0] + line_i[1];
      entry_q <= line_q[0] + line_q[1];
    end
  end

  // PHASORS
  logic signed [16:0] partial_i;
  logic signed [16:0] partial_q;
  logic signed [17:0] phasor_i;
  logic signed [17:0] phasor_q;
  logic signed [17:0] previous_i;
  logic signed [17:0] previous_q;

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_i <= '0;
      partial_q <= '0;
    end else begin
      partial_i <= entry_i;
      partial_q <= entry_q;
    end
  end

  always_ff @(posedge phasor_clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_i <= '0;
      phasor_q <= '0;
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      phasor_i <= 18'(partial_i) + 18'(entry_i);
      phasor_q <= 18'(partial_q) + 18'(entry_q);
      previous_i <= phasor_i;
      previous_q <= phasor_q;
    end
  end

  // CROSS PRODUCT SEQUENCE
  // After an odd half-bit the two products are started in successive cycles, before the next
  // phasor replaces the pair two cycles later.
  assign cross_first = phasor_valid && phasor_odd;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      phasor_valid <= 1'b0;
      phasor_odd <= 1'b0;
      phasor_last <= 1'b0;
      cross_second <= 1'b0;
      final_second <= 1'b0;
      multiply_valid <= '0;
      multiply_second <= '0;
      multiply_last <= '0;
    end else begin
      phasor_valid <= entry_valid && entry_high;
      phasor_odd <= entry_odd;
      phasor_last <= entry_last;
      cross_second <= cross_first;
      final_second <= cross_first && phasor_last;
      multiply_valid <= {multiply_valid[1:0], cross_first || cross_second};
      multiply_second <= {multiply_second[1:0], cross_second};
      multiply_last <= {multiply_last[1:0], final_second};
    end
  end

  // MULTIPLIER
  // Two registered 18 x 9 halves, added in the next cycle, keep each stage within the clock period.
  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [26:0] part_high;
  logic signed [27:0] part_low;
  logic signed [35:0] product;
  logic signed [35:0] first_product;

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= '0;
      operand_b <= '0;
    end else if (cross_first) begin
      operand_a <= previous_i;
      operand_b <= phasor_q;
    end else begin
      operand_a <= previous_q;
      operand_b <= phasor_i;
    end
  end

  always_ff @(posedge part_clk or negedge rst_n) begin
    if (!rst_n) begin
      part_high <= '0;
      part_low <= '0;
    end else begin
      part_high <= operand_a * $signed(operand_b[17:9]);
      part_low <= operand_a * $signed({1'b0, operand_b[8:0]});
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (36'(part_high) <<< 9) + 36'(part_low);
    end
  end

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product <= '0;
    end else begin
      first_product <= product;
    end
  end

  // BITS
  // Bit i is 1 when I(2i) Q(2i+1) exceeds Q(2i) I(2i+1), and bit 0 arrives first.
  always_ff @(posedge bits_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      done <= 1'b0;
    end else if (start) begin
      done <= 1'b0;
    end else begin
      bits <= {first_product > product, bits[15:1]};
      done <= multiply_last[2];
    end
  end

endmodule
