source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
load_stage 9_groute
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# CROWDED AREA OVER THE MIDDLE CHANNEL
# The slices' result buses meet verify's result select above the channel
# between the second and third slice, where the global route asks for up to
# 155% of what detailed routing can fill. With the guides of the global route
# stage the router left 70 markers on M6 there (x 260 to 310 um, y 180 to
# 230 um), so the guides are made again with 30% of M4 to M7 kept free in that
# area.
set crowded_area {255 175 315 235}
foreach layer {M4 M5 M6 M7} {
  set_global_routing_region_adjustment $crowded_area -layer $layer -adjustment 0.3
}
global_route -verbose

# DETAILED ROUTE
set violations $build/10_route_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1 {*}[route_options $route_time_limit]
set left [close_route $violations]
puts "ROUTE $left violations left"
check_antennas -report_file $build/10_route_antenna.rpt
global_connect

# TIMING ON EXTRACTED WIRES
extract_for_timing $platform/rcx_patterns.rules
set report $build/10_route.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report
}

# EDITS ON THE ROUTED DESIGN
# The changed cells are placed and the changed nets routed again. The layout
# tool's own steps come from the edit hooks that the make include names.
proc begin_edits {} {
  global_route -start_incremental
}

proc end_edits {time_limit} {
  detailed_placement
  global_route -end_incremental
  detailed_route {*}[route_options $time_limit]
}

if {[info exists ::env(EDIT_HOOKS)]} {
  source $::env(EDIT_HOOKS)
}

# SLICE CLOCK PINS
# Each slice hangs alone on a leaf of the top's tree, and routing leaves the
# four clock pins up to 26 ps apart. That spread adds to the slices' own
# skew across both levels, so the pins are evened out on the routed design:
# the latest slice's leaf is made stronger, and a slice that is then early by
# at least one delay buffer gets one in front of its pin.
set slice_leaf_cell BUFx8_ASAP7_75t_SL
set slice_delay_cell BUFx12f_ASAP7_75t_SL
set slice_delay 17.8                ;# ps, of the delay buffer at a slice pin, slow corner

proc slice_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fpi_slice"} {
      set name [$inst getName]
      dict set arrivals $name [get_property [get_pins $name/clk] arrival_max_rise]
    }
  }
  puts "SLICE CLOCKS $arrivals"
  return $arrivals
}

proc latest_slice {arrivals} {
  set latest ""
  dict for {name arrival} $arrivals {
    if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
      set latest $name
    }
  }
  return $latest
}

begin_edits
unset_dont_use $clock_buffers

set arrivals [slice_arrivals]
set latest [latest_slice $arrivals]
set leaf_net [[[$block findInst $latest] findITerm clk] getNet]
set leaf NULL
set loads 0
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf [$iterm getInst]
  } else {
    incr loads
  }
}
if {$leaf ne "NULL" && $loads == 1 && [[$leaf getMaster] getName] ne $slice_leaf_cell} {
  puts "SLICE CLOCKS leaf [$leaf getName] of $latest: [[$leaf getMaster] getName] to $slice_leaf_cell"
  replace_cell [$leaf getName] $slice_leaf_cell
}

set arrivals [slice_arrivals]
set latest_arrival [dict get $arrivals [latest_slice $arrivals]]
dict for {name arrival} $arrivals {
  if {$latest_arrival - $arrival >= $slice_delay} {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0 + 3.0}]]
    set buffer [insert_buffer -buffer_cell $slice_delay_cell -load_pins [get_pins $name/clk] -location $location]
    puts "SLICE CLOCKS delay [get_full_name $buffer] before $name/clk"
  }
}
set_dont_use $clock_buffers
slice_arrivals

# HOLD AT THE PORTS
# The fabric's and the hash engine's inputs count from the mean clock
# arrival, which flat timing of both levels finds among the slices'
# registers too. With the slice pins moved it came up to 19 ps later than
# this level sees, so these inputs are repaired with 20 ps here.
set edited_port_hold_margin 20       ;# ps, on top of hold_margin
unset_dont_use $hold_cells
port_hold_delays $edited_port_hold_margin
repair_timing -hold -hold_margin $hold_margin
port_hold_delays 0
set_dont_use $hold_cells

# SCAN ENABLE SLEW
# scan_en is a constant in these timing modes, so repair never sees the slew
# of its tree, while sign-off found its buffers over the 320 ps limit by up to
# 4 ps where the kept area lengthens their nets. With the constant lifted, a
# tree buffer whose net has a pin within 15% of the limit is sized up.
set scan_slew_limit 272              ;# ps, 85% of the library's 320 ps
set scan_sizes {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
unset_case_analysis [get_ports scan_en]
foreach inst [$block getInsts] {
  if {![string match scan_en_tree_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $scan_sizes $master]
  set slew 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set pin_slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    set slew [expr {max($slew, $pin_slew)}]
  }
  if {$index >= 0 && $index < [llength $scan_sizes] - 1 && $slew > $scan_slew_limit} {
    set larger [lindex $scan_sizes [expr {$index + 1}]]
    puts [format "SCAN ENABLE %s %s to %s, slew %.1f ps" [$inst getName] $master $larger $slew]
    replace_cell [$inst getName] $larger
  }
}
set_case_analysis 0 [get_ports scan_en]

end_edits $route_time_limit
set left [close_route $violations]
puts "ROUTE $left violations left after the edits"
check_antennas -report_file $build/10_route_antenna.rpt
filler_placement $fill_cells
global_connect

# OUTPUTS AFTER THE EDITS
save_stage 10_route
write_def $build/final.def
write_verilog $build/final.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_logic.v

extract_for_timing $platform/rcx_patterns.rules
slice_arrivals
set handle [open $report a]
puts $handle "\nAfter the slice clock edits"
close $handle
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
foreach corner {slow fast} {
  report_clock_latency -corner $corner -include_internal_latency -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
set use_line [utilization_line]
puts $use_line
set handle [open $report a]
puts $handle $use_line
close $handle
report_worst_slack -max
report_worst_slack -min
