source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/settings.tcl
load_stage 8_cts
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_repair_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# SCAN ENABLE TREE
# Placement kept the tree untouched. Its first level spans the slice, so its
# nets are repaired for slew here like any other.
foreach inst [$block getInsts] {
  if {[string match scan_en_tree_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
}
[[$block findBTerm scan_en] getNet] setDoNotTouch 0

# PORT BUFFERS
# Repair can take a port's buffer away. Every port that meets logic directly
# gets one back, so that the block's pins see one known cell.
proc is_buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_bare_ports {block} {
  global port_buffer
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk ring_clk}} continue
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] == 0} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set buffered [expr {[llength $cells] == 1 && [is_buffer_cell [lindex $cells 0]]}]
    } else {
      set buffered 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_buffer_cell [$iterm getInst]]} {
          set buffered 1
        }
      }
    }
    if {!$buffered} {
      lappend bare [$bterm getName]
      insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
    }
  }
  puts "PORTS [llength $bare] ports buffered again: [lrange $bare 0 9]"
}
buffer_bare_ports $block
detailed_placement

# RESET PINS IN SCAN SHIFT
# In shift, test_mode takes the reset pins past their synchronizers, and the
# pins are then inputs on clk with a hold check at each first stage. The
# functional repair never sees those paths, whose reset is asynchronous, so
# each first stage that a reset pin reaches gets one delay cell.
proc first_stages_behind {net depth} {
  global sync_first_stage
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $sync_first_stage [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found "[$inst getName]/D"
    } elseif {$depth > 0 && [is_buffer_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[first_stages_behind [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

if {[info exists reset_ports]} {
  foreach port $reset_ports {
    foreach pin_name [first_stages_behind [[$block findBTerm $port] getNet] 8] {
      insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $reset_hold_cell -buffer_name reset_hold \
        -net_name reset_hold_net
      puts "RESET delay cell before $pin_name"
    }
  }
  detailed_placement
}

# GLOBAL ROUTE
# No overflow is accepted: the stage fails, and the report names the places.
set congestion $build/9_groute_congestion.rpt
close [open $congestion w]
global_route -congestion_report_file $congestion -verbose
estimate_parasitics -global_routing

set report $build/9_groute.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design {*}[repair_design_options]
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
if {[info exists port_hold_margin]} {
  port_hold_delays $port_hold_margin
}
repair_timing -hold -hold_margin $hold_margin
if {[info exists port_hold_margin]} {
  port_hold_delays 0
}
set_dont_use $hold_cells
# The repair above can move a port's loads ahead of its buffer again.
buffer_bare_ports $block
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# FILL
# Fillers and decaps go in before detailed routing, which then routes round
# their metal.
filler_placement $fill_cells
check_placement -verbose
global_connect

# REPORTS
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
set use_line [utilization_line]
puts $use_line
set handle [open $report a]
puts $handle $use_line
close $handle
report_worst_slack -max
report_tns
report_worst_slack -min

write_guides $build/9_groute.guide
save_stage 9_groute
