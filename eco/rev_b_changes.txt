# ============================================================================
# rev_b_changes.txt : revision B connections of spare cells
# ============================================================================
# One line a pin: cell, kind, pin, net and purpose. The kind is the master of
# a spare cell, or "moved" for a pin of an existing cell that goes to a new
# net. A net is named so that the list applies to the placed netlist and to
# the routed database alike:
#   pin:INSTANCE/PIN   the net that this existing pin is on before the change
#                      (the driver's output for data, a register's CLK, RESET_B,
#                      SCE or SCD pin for the clock, reset and scan nets)
#   new:NAME           a new net
#   tie                the input stays on its cluster's tie net
# Every input of a listed spare is taken off its tie net unless it is marked
# tie, and its output, open before, drives the new net given. Each spare's
# lines form one group. Unlisted spares stay as they are.
#
# The flag is u_search_core.u_accumulator.clipped of the revision B RTL.
# Next state: ~core_start & (clipped | OR over k of carry[k] & lanes_d9[k]).

# cell                                             kind              pin      net                                                            purpose

# Clip terms of grid adders 0 and 1 (north bank row)
spare_46_and2_0                                    sg13g2_and2_1     A        pin:_43444_/Y                                                  carry of grid adder 0
spare_46_and2_0                                    sg13g2_and2_1     B        pin:u_search_core.u_accumulator.lanes_d9[0]$_DFF_PP0_/Q        lane 0 of the sum formed now (lanes_d9[0])
spare_46_and2_0                                    sg13g2_and2_1     X        new:rev_b_clip_lane0                                           lane 0 clipped
spare_46_a21oi_0                                   sg13g2_a21oi_1    A1       pin:_43708_/Y                                                  carry of grid adder 1
spare_46_a21oi_0                                   sg13g2_a21oi_1    A2       pin:u_search_core.u_accumulator.lanes_d9[1]$_DFF_PP0_/Q        lane 1 of the sum formed now (lanes_d9[1])
spare_46_a21oi_0                                   sg13g2_a21oi_1    B1       new:rev_b_clip_lane0                                           lane 0 clipped
spare_46_a21oi_0                                   sg13g2_a21oi_1    Y        new:rev_b_no_clip_north                                        neither lane 0 nor lane 1 clipped

# Clip terms of grid adders 2 and 3 (south bank row)
spare_44_and2_0                                    sg13g2_and2_1     A        pin:rebuffer11833/Y                                            carry of grid adder 2
spare_44_and2_0                                    sg13g2_and2_1     B        pin:u_search_core.u_accumulator.lanes_d9[2]$_DFF_PP0_/Q        lane 2 of the sum formed now (lanes_d9[2])
spare_44_and2_0                                    sg13g2_and2_1     X        new:rev_b_clip_lane2                                           lane 2 clipped
spare_44_a21oi_0                                   sg13g2_a21oi_1    A1       pin:_44215_/Y                                                  carry of grid adder 3
spare_44_a21oi_0                                   sg13g2_a21oi_1    A2       pin:u_search_core.u_accumulator.lanes_d9[3]$_DFF_PP0_/Q        lane 3 of the sum formed now (lanes_d9[3])
spare_44_a21oi_0                                   sg13g2_a21oi_1    B1       new:rev_b_clip_lane2                                           lane 2 clipped
spare_44_a21oi_0                                   sg13g2_a21oi_1    Y        new:rev_b_no_clip_south                                        neither lane 2 nor lane 3 clipped

# Next state of the flag, between the bank rows
spare_45_and2_0                                    sg13g2_and2_1     A        new:rev_b_no_clip_north                                        no clip in lanes 0 and 1
spare_45_and2_0                                    sg13g2_and2_1     B        new:rev_b_no_clip_south                                        no clip in lanes 2 and 3
spare_45_and2_0                                    sg13g2_and2_1     X        new:rev_b_no_clip                                              no lane clipped this cycle
spare_45_inv_0                                     sg13g2_inv_1      A        new:rev_b_clipped                                              flag
spare_45_inv_0                                     sg13g2_inv_1      Y        new:rev_b_clipped_n                                            flag inverted
spare_45_a21oi_0                                   sg13g2_a21oi_1    A1       new:rev_b_no_clip                                              no lane clipped this cycle
spare_45_a21oi_0                                   sg13g2_a21oi_1    A2       new:rev_b_clipped_n                                            flag inverted
spare_45_a21oi_0                                   sg13g2_a21oi_1    B1       pin:_37554_/Y                                                  search start, east copy of core_start (clear)
spare_45_a21oi_0                                   sg13g2_a21oi_1    Y        new:rev_b_clipped_next                                         ~start & (flag | clip)

# Reset and scan enable of the flag. Both leaf nets at the lane registers
# already drive eight pins, the fanout limit, so lanes_d8[3] and the flag
# share a spare buffer on each, which keeps each leaf at eight loads.
spare_44_buf_0                                     sg13g2_buf_1      A        pin:u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_/RESET_B  rst_acq_n reset leaf of lanes_d8[3]
spare_44_buf_0                                     sg13g2_buf_1      X        new:rev_b_reset_n                                              reset of lanes_d8[3] and the flag
spare_45_buf_0                                     sg13g2_buf_1      A        pin:u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_/SCE      scan_en leaf of lanes_d8[3]
spare_45_buf_0                                     sg13g2_buf_1      X        new:rev_b_scan_enable                                          scan enable of lanes_d8[3] and the flag

# Flag register on the clock leaf of lanes_d7[3] and lanes_d8[3]
spare_44_sdfrbpq_0                                 sg13g2_sdfrbpq_1  D        new:rev_b_clipped_next                                         next state
spare_44_sdfrbpq_0                                 sg13g2_sdfrbpq_1  CLK      pin:u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_/CLK      ungated clk_acq leaf of the lane registers
spare_44_sdfrbpq_0                                 sg13g2_sdfrbpq_1  RESET_B  new:rev_b_reset_n                                              reset of the flag, beside lanes_d8[3]
spare_44_sdfrbpq_0                                 sg13g2_sdfrbpq_1  SCE      new:rev_b_scan_enable                                          scan enable of the flag, beside lanes_d8[3]
spare_44_sdfrbpq_0                                 sg13g2_sdfrbpq_1  SCD      pin:u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_/SCD      chain 5 from lanes_d7[3] (position 45)
spare_44_sdfrbpq_0                                 sg13g2_sdfrbpq_1  Q        new:rev_b_clipped                                              flag (u_search_core.u_accumulator.clipped)
u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_  moved             SCD      new:rev_b_clipped                                              chain 5 continues through the flag
u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_  moved             RESET_B  new:rev_b_reset_n                                              lanes_d8[3] takes the buffered reset
u_search_core.u_accumulator.lanes_d8[3]$_DFF_PP0_  moved             SCE      new:rev_b_scan_enable                                          lanes_d8[3] takes the buffered scan enable

# Search result word 4 bit 17 (the word net is inverted here)
spare_42_nand2_0                                   sg13g2_nand2_1    A        new:rev_b_clipped                                              flag
spare_42_nand2_0                                   sg13g2_nand2_1    B        pin:_35216_/Y                                                  kind == KIND_SEARCH and index == 5
spare_42_nand2_0                                   sg13g2_nand2_1    Y        new:rev_b_flag17_n                                             bit 17 to be set, inverted
spare_41_and2_0                                    sg13g2_and2_1     A        pin:_35382_/X                                                  word bit 17 inverted, feeds rsp_tdata[17] and skid_data[17]
spare_41_and2_0                                    sg13g2_and2_1     B        new:rev_b_flag17_n                                             bit 17 to be set, inverted
spare_41_and2_0                                    sg13g2_and2_1     X        new:rev_b_word17_n                                             word bit 17 with the flag, inverted
_35384_                                            moved             A1       new:rev_b_word17_n                                             rsp_tdata[17] input
_35751_                                            moved             B1       new:rev_b_word17_n                                             skid_data[17] input

# Status word 0 bit 0, version 0x0101
spare_42_or2_0                                     sg13g2_or2_1      A        pin:_34485_/Y                                                  word bit 0, feeds rsp_tdata[0] and skid_data[0]
spare_42_or2_0                                     sg13g2_or2_1      B        pin:_34879_/Y                                                  kind == KIND_STATUS and index == 1
spare_42_or2_0                                     sg13g2_or2_1      X        new:rev_b_word0                                                word bit 0 with the version bit
_34512_                                            moved             A        new:rev_b_word0                                                rsp_tdata[0] input
_35713_                                            moved             B1       new:rev_b_word0                                                skid_data[0] input
