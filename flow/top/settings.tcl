# OUTLINE
set slice_master fpi_slice
set slice_channel 10.8             ;# plain channel between slices, 12 um at most
set west_strip 44.928              ;# hold and ROB beside the fp_ and res_ pins
set east_strip 40.176              ;# ring node, ring and test pins
set slice_band_gap 10.8            ;# between the slice row and the macro band
set south_strip 43.2               ;# verify and dispatch, over the slices' port edge
set north_strip 25.92              ;# miss handler, under the AXI pins
set width_step 0.432
set height_step 2.16
set halo 2.0

# MACROS
set bank_master fakeram7_256x256
set hold_pattern {*hold*}          ;# the one 256x256 that is not a cache bank
set rob_master fakeram_256x64
set pair_channel 21.6             ;# between the pin edges of a bank pair
set pair_gap 8.64                  ;# between neighbouring pairs

# PINS
set west_layer M4
set north_layer M5
set south_layer M5
set pin_length 0.288
set west_fingerprint {fp_valid fp_ready fp_tag* fp_hash*}
set west_verdict {res_valid res_ready res_tag* res_kind* res_container* res_entry* res_ref_tag*}
set north_axi {axi_ar* axi_r*}
set south_ring {ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_clk ring_rst_n}
set south_test {rst_n test_mode scan_en scan_in* scan_out*}

# GRID
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_strap_width 0.544
set m7_strap_spacing 0.32
set m7_strap_pitch 21.6
set m7_strap_offset 2.0
set m7_edge_gap 5.0                ;# each side of the slices' port edge, no M7 strap
set m8_strap_width 1.6
set m8_strap_spacing 1.6
set m8_strap_pitch 21.6
set m8_strap_offset 4.0
set m9_strap_width 1.6
set m9_strap_spacing 1.6
set m9_strap_pitch 21.6
set m9_strap_offset 4.0

# ROUTING
set port_buffer BUFx2_ASAP7_75t_R
set route_time_limit 2400          ;# s, after which the router stops with what it has
# Every Vt needs fillers of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set min_routing_layer M2
set max_routing_layer M7

# CLOCK TREE
set clock_ports {clk ring_clk}
set min_clock_layer M4
set clock_wire_layer M6
set trunk_layers M6-M7
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40              ;# ps, of the 100 shared with the slices
set clock_max_slew 60              ;# ps
set clock_cluster_size 32
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 5                  ;# ps
# The hash engine's and the fabric's inputs get more. Their budgets count from
# the mean clock arrival of the registers that the top sees, but flat timing
# of both levels counts the slices' registers too, and the register nearest
# that mean can be a few ps earlier: the fp_hash inputs had 0.8 ps of flat
# hold at the base revision's layout, and -0.1 ps beside the ECO slice.
set port_hold_margin 5             ;# ps, on top of hold_margin, in the flow only
proc port_hold_delays {margin} {
  # The top SDC's own port groups and reference, read from its variables
  set_input_delay {*}$::clk_outside -min [expr {-$margin}] [concat $::west_inputs $::fabric_inputs]
}

# RESET PINS
# First stages that the reset pins reach directly in scan shift
set reset_ports {rst_n ring_rst_n}
set reset_hold_cell HB2xp67_ASAP7_75t_R

# SCAN
set scan_plan {{clk 4 16} {ring_clk 1 20}}
set sync_first_stage {*.meta$*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# PLACEMENT
set place_density 0.35
set setup_margin 10                ;# ps
