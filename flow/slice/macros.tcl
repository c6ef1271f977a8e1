source $::env(FLOW_DIR)/common.tcl
source $flow_dir/slice/settings.tcl
load_stage 2_pins

set block [ord::get_db_block]
set width [microns [[$block getCoreArea] xMax]]
set height [microns [[$block getCoreArea] yMax]]

# MACROS BY MASTER
set blooms [insts_of_master $bloom_master]
set ways [insts_of_master $way_master]
set stores [insts_of_master $store_master]
if {[llength $blooms] != 2 || [llength $ways] != 4 || [llength $stores] != 1} {
  error "expected 2 Bloom banks, 4 ways and 1 store, found [llength $blooms], [llength $ways], [llength $stores]"
}
set column_width [microns [[[lindex $blooms 0] getMaster] getWidth]]
set bloom_height [microns [[[lindex $blooms 0] getMaster] getHeight]]
set way_width [microns [[[lindex $ways 0] getMaster] getWidth]]
set way_height [microns [[[lindex $ways 0] getMaster] getHeight]]
set store_height [microns [[[lindex $stores 0] getMaster] getHeight]]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Pins of every macro are on M4 along its west edge. R0 faces them west, MY
# faces them east, and no macro is turned.
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# EDGE COLUMNS
set way_y [snap [expr {$bloom_height + $macro_gap}] $height_step]
put [lindex $blooms 0] 0 0 MY
put [lindex $ways 0] 0 $way_y MY
set east_x [expr {$width - $column_width}]
put [lindex $blooms 1] $east_x 0 R0
put [lindex $ways 3] $east_x $way_y R0

# MIDDLE COLUMN
# The store sits under the port edge beside the west channel, for its 512
# data pins and the rs_ data that leaves it for the port edge. The east
# channel takes the width that is left. Ways 1 and 2 stand back to
# back on the south edge. The gap between them and the store is then a
# corridor from the west channel to the east one, at the height where the
# compare logic meets. With the ways right under the store, the column was a
# wall across the slice's middle, and nets between the channels were routed
# round it.
set middle_x [snap [expr {$column_width + $west_channel}] $width_step]
set store_y [expr {floor(($height - $store_band - $store_height) / $height_step) * $height_step}]
put [lindex $stores 0] $middle_x $store_y R0
set middle_way_y 0.0
put [lindex $ways 1] $middle_x $middle_way_y R0
put [lindex $ways 2] [expr {$middle_x + $way_width}] $middle_way_y MY

# ECO ROOM
set spare_y [expr {$middle_way_y + ($way_height - $spare_height) / 2}]
foreach spare_x [list [expr {$middle_x - $halo - $spare_width}] [expr {$middle_x + 2 * $way_width + $halo}]] {
  create_blockage -region [list $spare_x $spare_y [expr {$spare_x + $spare_width}] [expr {$spare_y + $spare_height}]] -soft
}

# PORT EDGE ROWS
# The M5 straps stop short of the port edge where they pass between pins, and
# the rails of the two top rows then have no via to them. Those rows are cut,
# because the cells in them read up to 9 mV of drop on VSS.
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMax]] > $height - $cut_rows * 0.27 + 0.001} {
    odb::dbRow_destroy $row
  }
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

foreach inst [concat $blooms $ways $stores] {
  puts [format "MACRO %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
          [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
}

save_stage 3_macros
