source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
load_stage 7_placed
read_corners {slow fast}
read_constraints
set_repair_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ROOT CLOCK GATE
# A clock gate at a level's root takes its enable a whole tree ahead of the
# registers. In the slice that enable comes from the ports' valids, and was
# the tightest setup path, so the gate takes a faster twin of the same
# footprint there.
if {[info exists root_gate_master]} {
  set swapped 0
  foreach inst [$block getInsts] {
    if {[string match $root_gate_pattern [$inst getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $root_gate_master]
      incr swapped
    }
  }
  if {$swapped == 0} {
    error "no clock gate matches $root_gate_pattern"
  }
}

# Cells that the tree builder adds, by master name.
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below a net, through the cells that the builder added.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_tree_cell $inst]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[tree_nets [$output getNet]]
      }
    }
  }
  return $found
}

# SRAM CLOCK PINS OFF THE TREE
# The builder would put the SRAMs on a macro tree of their own, clocked far
# from the registers that feed them, which costs hundreds of hold cells. Each
# SRAM that shares its clock net with registers is taken off it here and hung
# on the register tree below.
set hung {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set shared 0
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      set shared 1
      break
    }
  }
  if {$shared} {
    $pin disconnect
    lappend hung [list $pin [$net getName]]
  }
}
puts "CLOCK [llength $hung] SRAM clock pins taken off the tree"

# TREE
# The skew bound keeps the builder from trading skew for slack. The wire
# estimate is that of the layer the tree mostly runs on, because the
# platform's default is far more resistive.
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  {*}[tree_options $clock_max_skew $clock_max_slew]
set_dont_use $clock_buffers

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the input of the nearest leaf buffer of its own clock, so it
# sees the edge one buffer earlier than the registers around it. That early
# edge pays for most of the 50 ps hold at its inputs.
foreach entry $hung {
  lassign $entry pin net_name
  lassign [pin_center $pin] pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net [tree_nets [$block findNet $net_name]] {
    set driver NULL
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[is_register_clock $iterm]} {
        set leaf 1
      }
    }
    if {!$leaf || $driver eq "NULL" || ![is_tree_cell [$driver getInst]]} continue
    lassign [pin_center $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer under $net_name for [[$pin getInst] getName]"
  }
  set parent [[$best findITerm A] getNet]
  $pin connect $parent
  puts [format "CLOCK %-40s on %s, %.1f um from leaf buffer %s" [[$pin getInst] getName] \
          [$parent getName] [microns $best_distance] [$best getName]]
}

# TRUNK LAYERS
# Nets of the tree that reach no register are the trunk, kept to the layers
# that the plan gives it.
if {[info exists trunk_layers]} {
  set trunk {}
  foreach clock_port $clock_ports {
    foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[is_register_clock $iterm]} {
          set leaf 1
          break
        }
      }
      if {!$leaf} {
        lappend trunk [get_nets [$net getName]]
      }
    }
  }
  keep_net_layers $trunk $trunk_layers
  puts "CLOCK [llength $trunk] trunk nets on $trunk_layers"
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets now count from the mean arrival at the registers. The old
# delays are removed first, since a delay with a reference pin does not
# replace one without.
estimate_parasitics -placement
set ::clock_tree_built 1
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_constraints

set report $build/8_cts.rpt
report_clock_latency -include_internal_latency -digits 1 > $report
report_clock_skew -setup -include_internal_latency -digits 1 >> $report
report_clock_skew -hold -include_internal_latency -digits 1 >> $report
report_clock_latency -include_internal_latency -digits 1

# REPAIR
# Setup is repaired at the slow corner, hold at the fast one, which the hold
# checks of both corners give together. The SRAM inputs need the delay cells.
set cells_before [llength [$block getInsts]]
set area_before [cell_area]
repair_timing -setup -setup_margin $setup_margin
set cells_setup [llength [$block getInsts]]
unset_dont_use $hold_cells
if {[info exists port_hold_margin]} {
  port_hold_delays $port_hold_margin
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists port_hold_margin]} {
  port_hold_delays 0
}
set_dont_use $hold_cells
set cells_hold [llength [$block getInsts]]
set area_hold [cell_area]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# REPORTS
set hold_line [format "HOLD %d cells added by setup repair, %d by hold repair, %.1f um2 in all" \
                 [expr {$cells_setup - $cells_before}] [expr {$cells_hold - $cells_setup}] \
                 [expr {$area_hold - $area_before}]]
set use_line [utilization_line]
puts $hold_line
puts $use_line
set handle [open $report a]
puts $handle $hold_line
puts $handle $use_line
close $handle
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -to [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]] \
    -digits 1 >> $report
}
report_clock_latency -include_internal_latency -digits 1 >> $report
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage 8_cts
