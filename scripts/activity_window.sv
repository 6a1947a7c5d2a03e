`timescale 1ns/1ps

module activity_window;

  string file_name;
  real   from_ns;
  real   to_ns;

  // Only the nets of the block's own level are dumped. Every cell pin sits on one of them, and the cells'
  // own scopes carry '/' in their names, which the power tools split.
  initial begin
    if (!$value$plusargs("activity_file=%s", file_name)
        || !$value$plusargs("activity_from_ns=%f", from_ns)
        || !$value$plusargs("activity_to_ns=%f", to_ns))
      $fatal(1, "activity_window: +activity_file, +activity_from_ns and +activity_to_ns are needed");
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(1, fretwork_tb.dut);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
  end

endmodule
