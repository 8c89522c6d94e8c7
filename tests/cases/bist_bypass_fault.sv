// ============================================================================
// bist_bypass_fault.sv : selects one injected bypass mux fault
// ============================================================================
module bist_bypass_fault;

  // fault number of the netlist copy, 0 for none
  int select = 0;

  initial begin
    void'($value$plusargs("bypass_fault=%d", select));
    $display("bypass fault %0d selected", select);
  end

endmodule
