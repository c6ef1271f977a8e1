source $::env(FLOW_DIR)/common.tcl
source $flow_dir/slice/settings.tcl

read_lefs
read_libraries slow
read_verilog $::env(NETLIST)
link_design $design

# CELL AREA OF THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The height is set by the taller column. The width puts the routed layout's
# cells and taps, estimated as the synthesized cells times the measured growth,
# at the target utilization of the rows left outside the macros, rounded to
# the nearest step, but no narrower than the columns and channels. That width
# is printed for the netlist given, and the outline fixed at RTL freeze is
# used, so that a small RTL fix does not move the top's floorplan.
set bloom [[ord::get_db] findMaster $bloom_master]
set way [[ord::get_db] findMaster $way_master]
set store [[ord::get_db] findMaster $store_master]
set column_width [microns [$bloom getWidth]]
set middle_width [expr {2 * [microns [$way getWidth]]}]
set edge_stack [expr {[microns [$bloom getHeight]] + $macro_gap + [microns [$way getHeight]]}]
set middle_stack [expr {[microns [$store getHeight]] + $macro_gap + [microns [$way getHeight]]}]
set min_height [expr {max($edge_stack + $north_band, $middle_stack + $store_band) + $halo}]
set height [expr {ceil($min_height / $height_step) * $height_step}]
set row_height [expr {$height - $cut_rows * 0.27}]
set layout_area [expr {$cell_area * $layout_growth}]
set width [expr {($layout_area / $utilization + $macro_area) / $row_height}]
set min_width [expr {2 * $column_width + $middle_width + $west_channel + $east_channel_min}]
set derived_width [expr {round(max($width, $min_width) / $width_step) * $width_step}]
set width $frozen_width
set core_utilization [expr {100.0 * $layout_area / ($width * $row_height - $macro_area)}]

puts "OUTLINE derivation"
puts [format "  synthesized cells %9.1f um2" $cell_area]
puts [format "  layout estimate   %9.1f um2 (growth %.3f)" $layout_area $layout_growth]
puts [format "  macros            %9.1f um2" $macro_area]
puts [format "  rows              %9.3f um high of %.3f" $row_height $height]
puts [format "  derived width     %9.3f um, outline width %.3f um" $derived_width $width]
puts [format "  die %.3f x %.3f um, %.1f um2, estimate at %.1f%% of the rows outside the macros" \
        $width $height [expr {$width * $height}] $core_utilization]

# FLOORPLAN
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
