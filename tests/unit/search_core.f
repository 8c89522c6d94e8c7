rtl/clock_gate.sv
rtl/mbist_compare.sv
rtl/sram_2p_512x32.sv
rtl/sram_1p_256x32.sv
rtl/sram_1p_512x64.sv
rtl/fft_sequencer.sv
rtl/bank_crossbar.sv
rtl/butterfly.sv
rtl/twiddle_table.sv
rtl/code_spectrum.sv
rtl/carrier_nco.sv
rtl/grid_accumulator.sv
rtl/peak_finder.sv
rtl/interference_monitor.sv
rtl/search_core.sv
