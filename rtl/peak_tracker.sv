// Running maximum of the line sums of one axis, with the sums on either side of it.
module peak_tracker #(
  parameter logic [5:0] LAST_LINE = 6'd55
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        sample_valid,
  input  logic [5:0]  sample_line,   // line on this axis, in order from 0
  input  logic [20:0] sample_sum,

  output logic [20:0] before_sum,
  output logic [20:0] peak_sum,
  output logic [20:0] after_sum,
  output logic [5:0]  peak_line,
  output logic        peak_edge
);

  logic        update_clk;
  logic [20:0] previous_sum;
  logic        after_pending;
  logic        new_peak;

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (sample_valid),
    .test_mode (test_mode),
    .gated_clk (update_clk)
  );

  // A strictly larger sum takes over, so the first line wins a tie. Line 0 restarts the
  // search, which clears the previous burst's peak.
  assign new_peak = (sample_line == 6'd0) || (sample_sum > peak_sum);

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_sum <= '0;
      before_sum <= '0;
      peak_sum <= '0;
      after_sum <= '0;
      peak_line <= '0;
      after_pending <= 1'b0;
    end else begin
      previous_sum <= sample_sum;
      if (new_peak) begin
        before_sum <= (sample_line == 6'd0) ? 21'd0 : previous_sum;
        peak_sum <= sample_sum;
        after_sum <= '0;
        peak_line <= sample_line;
        after_pending <= 1'b1;
      end else if (after_pending) begin
        after_sum <= sample_sum;
        after_pending <= 1'b0;
      end
    end
  end

  assign peak_edge = (peak_line == 6'd0) || (peak_line == LAST_LINE);

endmodule
