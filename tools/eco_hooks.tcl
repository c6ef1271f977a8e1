# REPAIR AFTER AN ECO
# Cells of the base keep their places, so repair moves no cell.
proc eco_repair_timing_options {} {
  return {-skip_cell_moves}
}
