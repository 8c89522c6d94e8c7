# ============================================================================
# settings.tcl : settings of the IR ECO stage
# ============================================================================

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
# The straps are added over the hot tiles and, on each side, this many
# TopMetal1 pitches of one net beyond them, so that the new Metal5 straps
# reach the straps that carry the nearest supply taps.
set ::eco_strap_layer     TopMetal1
set ::eco_band_layer      Metal5
set ::eco_rail_layer      Metal1
set ::eco_reach_pitches   1.5

# Stacks from each rail to TopMetal1 where the two cross, spread evenly
# across the strap. The frozen grid has one stack of four cuts a crossing.
set ::eco_stack_columns   3

# A new Metal5 strap takes a row only where the global route leaves its
# tracks free in every gcell along it, and the new straps take at most this
# share of the band's Metal5 tracks.
set ::eco_band_share      0.3

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------
# Each clock cell in a hot tile moves to the tile of least drop within this
# distance, one cell a tile, and the cells are then legalized.
set ::eco_clock_reach     25.0
