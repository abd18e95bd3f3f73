`timescale 1ns/1ps

// Switching activity of the node over a time window

module activity_dump;

  string dump_file;
  real from_ns;
  real to_ns;
  bit top_netlist;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $fatal(1, "activity dump: +dump_file, +dump_from_ns and +dump_to_ns are needed");
    end
    top_netlist = $test$plusargs("dump_top");

    // Dump the nets of each netlist module, not the insides of its cells
    #(from_ns);
    $dumpfile(dump_file);
    $dumpvars(1, rcn_tb.dut.u_slice0);
    $dumpvars(1, rcn_tb.dut.u_slice1);
    $dumpvars(1, rcn_tb.dut.u_slice2);
    $dumpvars(1, rcn_tb.dut.u_slice3);
    if (top_netlist) begin
      $dumpvars(1, rcn_tb.dut);
    end
    $display("activity dump: from %0.1f ns into %s", from_ns, dump_file);

    #(to_ns - from_ns);
    $dumpflush;
    $display("activity dump: ended at %0.1f ns", to_ns);
    $finish;
  end

endmodule
