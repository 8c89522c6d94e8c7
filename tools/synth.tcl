# ============================================================================
# synth.tcl : gatesyn synthesis of acq_engine
# ============================================================================
# output folder, then the RTL files
set output_dir [lindex $argv 0]
set rtl_files  [lrange $argv 1 end]

# cell views as the flow platform has them, which sign-off reads too
set cells    $env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros   {
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# cells first, since the first library sets the units
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $memories/lef/$macro.lef
}

# Scan flops come in after the floorplan, clock gates only as instantiated,
# and the kit keeps the double-drive reset flop out of synthesis.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set_thread_count 8

# Registers stay as written, so that sign-off's register pairing and the
# scan chains see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# include folders of design.json
set include_options {}
if {[info exists env(RTL_INCLUDE)]} {
  foreach folder $env(RTL_INCLUDE) {
    lappend include_options -include $folder
  }
}
read_rtl -top acq_engine {*}$include_options {*}$rtl_files

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff constraints/func.sdc

# An always-enabled gate would otherwise be removed.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
file mkdir $output_dir/stages
synthesize -stages $output_dir/stages

report_results
report_results            > $output_dir/synth_results.rpt
report_cell_usage         > $output_dir/synth_cells.rpt
report_estimate           > $output_dir/synth_estimate.rpt
report_checks -path_count 20 > $output_dir/synth_paths.rpt

write_netlist $output_dir/1_synth.v
