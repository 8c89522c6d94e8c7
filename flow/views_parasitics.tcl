# ============================================================================
# views_parasitics.tcl : one extraction of the final layout for the views
# ============================================================================

source flow/common.tcl

set stage  $env(VIEWS_FROM)
set input  $env(VIEWS_INPUT)
set output $env(VIEWS_EXTRACTED)

# The router's own extractor gave 2% more wire capacitance than OpenRCX on
# the same layout and rules, so the views are extracted here, in OpenROAD,
# from the DEF as sign-off reads it.
read_physical_views
read_def $input/$stage.def

# ----------------------------------------------------------------------------
# Cut resistances
# ----------------------------------------------------------------------------
# Ohms a cut, as sign-off sets them before its extraction. They equal the
# technology LEF's today and are set here so that the views follow sign-off
# should the LEF change.
set cut_resistances {
  Cont     22.0
  Via1     20.0
  Via2     20.0
  Via3     20.0
  Via4     20.0
  TopVia1   4.0
  TopVia2   2.2
}
foreach {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::extraction_rules
write_spef $output
