// ============================================================================
// bist_stuck_bit.sv : TW1 read data bit 5 stuck at 0
// ============================================================================
module bist_stuck_bit;

  initial begin
    force bist_tb.dut.\u_search_core.gen_second_table.u_tw1.u_macro .A_DOUT[5] = 1'b0;
  end

endmodule
