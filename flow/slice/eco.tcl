source $::env(FLOW_DIR)/common.tcl
source $flow_dir/slice/settings.tcl
read_db $::env(BASE_DB)
read_corners {slow fast}
set ::clock_tree_built 1
read_constraints
set_repair_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set max_added 150                  ;# the specification's limits of the ECO
set max_moved 300
set room_reach 10.0                ;# um from a new cell's place to an ECO room

# TOOL HOOKS
# Options that only the installed layout tool has come from the ECO hooks
# file that the make include names.
proc eco_repair_timing_options {} {
  return {}
}

if {[info exists ::env(ECO_HOOKS)]} {
  source $::env(ECO_HOOKS)
}

# BASE STATE
# Places and masters of every cell, and the pins of every net, to find later
# what moved and which wires must go.
proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

set base_cells [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set base_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
}

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

set base_nets [net_signatures]

remove_fillers
global_route -start_incremental

# EDITS
# The patch script's list, one edit a line, every field braced.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO edit names cell $name, which the layout lacks"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO edit names net $name, which the layout lacks"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO edit names pin $pin of [$inst getName], which its master lacks"
  }
  return $iterm
}

set new_cells {}
set new_flops {}
set removed 0
set handle [open $::env(EDITS_FILE)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  set fields [lassign $line kind]
  switch $kind {
    cell - flop {
      set master [$db findMaster [lindex $fields 1]]
      if {$master eq "NULL"} {
        error "ECO edit names master [lindex $fields 1], which the libraries lack"
      }
      set inst [odb::dbInst_create $block $master [lindex $fields 0]]
      lappend new_cells $inst
      if {$kind eq "flop"} {
        lappend new_flops [list $inst [lindex $fields 2]]
      }
    }
    net {
      odb::dbNet_create $block [lindex $fields 0]
    }
    unhook {
      [find_pin [find_inst [lindex $fields 0]] [lindex $fields 1]] disconnect
    }
    redirect - reconnect {
      set iterm [find_pin [find_inst [lindex $fields 0]] [lindex $fields 1]]
      $iterm disconnect
      $iterm connect [find_net [lindex $fields 2]]
    }
    connect {
      [find_pin [find_inst [lindex $fields 0]] [lindex $fields 1]] connect [find_net [lindex $fields 2]]
    }
    remove {
      odb::dbInst_destroy [find_inst [lindex $fields 0]]
      incr removed
    }
    default {
      error "ECO edit of unknown kind $kind"
    }
  }
}
close $handle

# Nets that the sweep left without pins go too.
set emptied 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "ECO [llength $new_cells] cells made, $removed removed, $emptied empty nets removed"

# PLACEMENT
# New cells start at the core's centre, and the placer finds their places of
# least wire length with every base cell locked where it stands. A new cell
# that lands near an ECO room goes into the room.
proc lock_base {cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set core [$block getCoreArea]
foreach inst $new_cells {
  $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
  $inst setPlacementStatus PLACED
}
set locked [lock_base $base_cells]
global_placement -skip_nesterov_place

set rooms {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend rooms [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set in_rooms 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach room $rooms {
    lassign $room x0 y0 x1 y1
    set dx [expr {max($x0 - $x, 0, $x - $x1)}]
    set dy [expr {max($y0 - $y, 0, $y - $y1)}]
    if {$dx + $dy <= [dbu $room_reach]} {
      set x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
      set y [expr {min(max($y, $y0), $y1 - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr in_rooms
      break
    }
  }
}
puts "ECO [llength $new_cells] new cells placed, $in_rooms of them in the ECO rooms"

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the clock leaf of the nearest scan flop on the same
# clock as its twin, and its scan enable, and joins that flop's chain right
# after it.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $inverted]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CLKBUF)} $master]} {
      return [list [$inst getName] [[$driver getMTerm] getName] $inverted]
    }
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc scan_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Chain of a flop: the scan output port at the end of its run, through
# the buffers and inverters that repair put on the way.
proc scan_next {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set hop 0} {$hop < 8 && [llength $nets] > 0} {incr hop} {
    set further {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop $inst]
        }
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
          lappend further [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}

proc scan_chain_of {flop} {
  for {set step 0} {$step < 20000} {incr step} {
    lassign [scan_next $flop] kind found
    if {$kind ne "flop"} {
      return $found
    }
    set flop $found
  }
  return ""
}

set scan_record [open $build/eco_scan.rpt w]
foreach entry $new_flops {
  lassign $entry inst twin_name
  set twin [find_inst $twin_name]
  set source [clock_source [$twin findITerm CLK]]
  if {$source eq ""} {
    error "ECO no clock source behind $twin_name"
  }
  lassign [pin_center [$inst findITerm CLK]] x y
  set best NULL
  set best_distance 0
  foreach candidate [$block getInsts] {
    if {$candidate eq $inst || ![string match SDF* [[$candidate getMaster] getName]]} continue
    if {[lsearch -exact $new_cells $candidate] >= 0} continue
    lassign [pin_center [$candidate findITerm CLK]] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best ne "NULL" && $distance >= $best_distance} continue
    if {[clock_source [$candidate findITerm CLK]] ne $source || [scan_successor $candidate] eq "NULL"} continue
    set best $candidate
    set best_distance $distance
  }
  if {$best eq "NULL"} {
    error "ECO no scan flop on the clock of $twin_name for [$inst getName]"
  }
  set successor [scan_successor $best]
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set link [[$best findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  [$successor findITerm SI] disconnect
  [$successor findITerm SI] connect $output
  set chain [scan_chain_of $inst]
  set line [format "SCAN %s joins chain %s between %s and %s, on clock leaf %s (%.1f um)" [$inst getName] \
              $chain [$best getName] [$successor getName] [$leaf getName] [microns $best_distance]]
  puts $line
  puts $scan_record $line
}
close $scan_record

# LEGAL PLACEMENT
# Base cells stay locked through repair, and keep their sizes: repair buffers
# nets and sizes new cells.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
detailed_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing

# ELECTRICAL REPAIR
global_route -start_incremental
repair_design {*}[repair_design_options]
detailed_placement

# ROUTING OF WHAT CHANGED
# Wires of every net whose pins changed or moved since the given state are
# removed, and the router connects them again.
proc route_changes {before} {
  global build min_routing_layer max_routing_layer route_time_limit
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  set violations $build/10_route_drc.rpt
  detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1 {*}[route_options $route_time_limit]
  set left [close_route $violations]
  puts "ROUTE $rerouted nets routed again, $left violations left"
  return [list $rerouted $left]
}

lassign [route_changes $base_nets] rerouted left

# TIMING REPAIR ON EXTRACTED WIRES
# Only where the change leaves a path short of the base flow's margins, so
# that paths that routing alone closes get no cells. Base cells keep their
# sizes in the first round. Where setup is still short, a second round may
# size base cells on the failing paths too, and only those of them that
# changed size are unlocked for legal placement.
extract_for_timing $platform/rcx_patterns.rules
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "ECO worst slack after routing: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
for {set round 1} {$round <= 2} {incr round} {
  set setup_now [sta::worst_slack -max]
  if {$setup_now >= $setup_margin && [sta::worst_slack -min] >= $hold_margin} break
  if {$round == 2} {
    if {$setup_now >= 0} break
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $kept {
      if {![regexp {^(SDF|DFF|fakeram|ICG|TAPCELL)} [[$inst getMaster] getName]]
          && ![string match scan_en_tree_* [$inst getName]] && ![string match clk* [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }
  }
  set before [net_signatures]
  global_route -start_incremental
  if {$setup_now < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning \
      {*}[eco_repair_timing_options]
  }
  if {[sta::worst_slack -min] < $hold_margin} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin {*}[eco_repair_timing_options]
    set_dont_use $hold_cells
  }
  foreach inst $locked {
    set resized [expr {[[$inst getMaster] getName] ne [lindex [dict get $base_cells [$inst getName]] 1]}]
    $inst setPlacementStatus [expr {$resized ? "PLACED" : "LOCKED"}]
  }
  detailed_placement
  lassign [route_changes $before] again left
  incr rerouted $again
  extract_for_timing $platform/rcx_patterns.rules
  puts [format "ECO worst slack after repair round %d: setup %.1f ps, hold %.1f ps" $round \
          [sta::worst_slack -max] [sta::worst_slack -min]]
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $kept {
  $inst setDoNotTouch 0
}

# COUNTS
set added 0
set moved {}
set resized 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_fill $inst]} continue
  dict set present $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] location master
  if {[$inst getLocation] ne $location} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
# Removed and moved base cells are written out for the frozen placement's
# exceptions in the sign-off configuration.
set gone 0
set changed [open $build/eco_changed_cells.txt w]
foreach name [dict keys $base_cells] {
  if {![dict exists $present $name]} {
    incr gone
    puts $changed "removed $name"
  }
}
foreach name $moved {
  set inst [$block findInst $name]
  set kind [expr {[[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 1] ? "resized" : "kept"}]
  puts $changed "moved $name [$inst getLocation] $kind"
}
close $changed
set count_line "ECO COUNT $added cells added, $gone removed, [llength $moved] moved, $resized resized"
puts $count_line
check_antennas -report_file $build/10_route_antenna.rpt

# FILL
filler_placement $fill_cells
check_placement -verbose
global_connect

# OUTPUTS
save_stage 10_route
write_def $build/final.def
write_verilog $build/final.v
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_logic.v

# TIMING ON EXTRACTED WIRES
extract_for_timing $platform/rcx_patterns.rules
set report $build/10_route.rpt
set handle [open $report w]
puts $handle $count_line
puts $handle "ECO $rerouted nets rerouted, $left router markers left"
close $handle
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "SLACK $corner $delay"
    report_checks -path_delay $delay -corner $corner -format slack_only
    report_checks -path_delay $delay -corner $corner -format slack_only >> $report
  }
}
report_tns >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
set use_line [utilization_line]
puts $use_line
set handle [open $report a]
puts $handle $use_line
close $handle

# LIMITS
# Checked last, so that the outputs are there to look at when they fail.
if {$added > $max_added} {
  error "ECO $added cells added, more than $max_added"
}
if {[llength $moved] > $max_moved} {
  error "ECO [llength $moved] base cells moved, more than $max_moved"
}
