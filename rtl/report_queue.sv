// Queue of two reports in front of the report stream, with the output word held in flops at the pins.
module report_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        report_push,
  input  logic [63:0] report_word0,
  input  logic [63:0] report_word1,
  output logic        report_space,
  output logic        queue_full,

  output logic        rep_valid,
  input  logic        rep_ready,
  output logic [63:0] rep_data
);

  // A push always goes into a three-word ring, and the output register refills from the ring. rep_ready
  // therefore reaches only the pointers and the output register's clock gate, never a data select, because
  // it arrives 4.3 ns into the cycle.
  logic [63:0] output_q;
  logic        output_valid_q;
  logic [63:0] ring0_q;
  logic [63:0] ring1_q;
  logic [63:0] ring2_q;
  logic [1:0]  head_q;                         // oldest word in the ring
  logic [1:0]  tail_q;                         // first free place in the ring
  logic [1:0]  stored_q;                       // words in the ring, 0 to 3
  logic [1:0]  tail_next;
  logic [1:0]  tail_after;
  logic [1:0]  head_next;
  logic [63:0] ring_head;
  logic [2:0]  ring_write;
  logic [2:0]  ring_clk;
  logic        queue_clk;
  logic        output_clk;
  logic        stored_any;
  logic        pop;
  logic        push;
  logic        move;

  // UNIT GATE

  assign stored_any = stored_q != 2'd0;

  clock_gate u_gate_queue (
    .clk       (clk),
    .enable    (report_push | output_valid_q | stored_any),
    .test_mode (test_mode),
    .gated_clk (queue_clk)
  );

  // SPACE

  // Two reports are four words, one of which can sit in the output register.
  assign report_space = ({1'b0, stored_q} + {2'b00, output_valid_q}) <= 3'd2;
  assign queue_full   = !report_space;

  // POINTERS

  assign pop  = output_valid_q & rep_ready;
  assign push = report_push & report_space;
  assign move = stored_any & (pop | !output_valid_q);

  always_comb begin
    tail_next  = (tail_q == 2'd2) ? 2'd0 : tail_q + 2'd1;
    tail_after = (tail_next == 2'd2) ? 2'd0 : tail_next + 2'd1;
    head_next  = (head_q == 2'd2) ? 2'd0 : head_q + 2'd1;
  end

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q         <= '0;
      tail_q         <= '0;
      stored_q       <= '0;
      output_valid_q <= 1'b0;
    end else begin
      if (move) begin
        head_q <= head_next;
      end

      if (push) begin
        tail_q <= tail_after;
      end

      stored_q       <= stored_q + (push ? 2'd2 : 2'd0) - (move ? 2'd1 : 2'd0);
      output_valid_q <= move | (output_valid_q & !pop);
    end
  end

  // RING

  assign ring_write[0] = push & ((tail_q == 2'd0) | (tail_next == 2'd0));
  assign ring_write[1] = push & ((tail_q == 2'd1) | (tail_next == 2'd1));
  assign ring_write[2] = push & ((tail_q == 2'd2) | (tail_next == 2'd2));

  for (genvar k = 0; k < 3; k++) begin : gen_ring_gate
    clock_gate u_gate_ring (
      .clk       (queue_clk),
      .enable    (ring_write[k]),
      .test_mode (test_mode),
      .gated_clk (ring_clk[k])
    );
  end

  always_ff @(posedge ring_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ring0_q <= '0;
    end else begin
      ring0_q <= (tail_q == 2'd0) ? report_word0 : report_word1;
    end
  end

  always_ff @(posedge ring_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      ring1_q <= '0;
    end else begin
      ring1_q <= (tail_q == 2'd1) ? report_word0 : report_word1;
    end
  end

  always_ff @(posedge ring_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      ring2_q <= '0;
    end else begin
      ring2_q <= (tail_q == 2'd2) ? report_word0 : report_word1;
    end
  end

  // OUTPUT REGISTER

  always_comb begin
    case (head_q)
      2'd0:    ring_head = ring0_q;
      2'd1:    ring_head = ring1_q;
      default: ring_head = ring2_q;
    endcase
  end

  clock_gate u_gate_output (
    .clk       (queue_clk),
    .enable    (move),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_q <= '0;
    end else begin
      output_q <= ring_head;
    end
  end

  assign rep_valid = output_valid_q;
  assign rep_data  = output_q;

endmodule
