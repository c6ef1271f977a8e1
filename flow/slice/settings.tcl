# OUTLINE
set utilization 0.52
# Cells and taps of the routed slice over its synthesized cells: 3,690 over
# 2,954 um2 in sign-off run 6 of the slice (c05d210).
set layout_growth 1.249
set cut_rows 2                     ;# under the port edge, see macros.tcl
set halo 2.0                       ;# keep-out round every macro, rows cut
set west_channel 19.136            ;# pin side of the in-flight store and ways 0 and 1
set east_channel_min 16.0          ;# ways 2 and 3 and Bloom bank 1, takes any spare width
set north_band 6.0                 ;# pin escape above the edge columns
set store_band 15.12               ;# above the store, where the rs_ pins turn west and east
set macro_gap 2.16                 ;# between stacked macros in a column
set width_step 0.432               ;# site and M5 track grid both
set frozen_width 103.248           ;# outline of release 1.1, held since RTL freeze
set height_step 2.16               ;# row and M4 track grid both

# MACROS
# Masters and instance name patterns, west to east. Edge columns carry a Bloom
# bank under a bucket way, the middle column the store over ways 1 and 2.
set bloom_master fakeram_256x128
set way_master fakeram_256x64
set store_master fakeram7_64x256

# ECO ROOM
# Kept free of global placement beside the pin edges of the middle ways, where
# the ways' write logic sits, for the later change of that logic (up to 150
# cells). The blockages are soft, because taps stand in them.
set spare_width 6.0
set spare_height 10.0

# PINS
set pin_layer M5
set pin_length 0.288
set pin_groups {
  {lk_valid lk_seq* lk_tag* lk_hash* lk_credit lk_free_copy lk_free_release rl_*}
  {rs_*}
  {vf_*}
  {clk}
  {ms_* fd_* ins_*}
  {cfg_* st_*}
  {rst_n test_mode scan_en scan_in* scan_out*}
}

# GRID
set grid_pin_layer M5
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
# Pin segments, one for each of the top's M6 straps of the same net that
# crosses the slice (the top's M6 pitch, and each net's strap centre line).
set pin_segment_pitch 5.4
set pin_segment_centres {VSS 0.513 VDD 0.897}

# SCAN
set scan_plan {{clk 4 0}}          ;# clock port, chains, first scan port bit
set sync_first_stage {*.meta$*}
set scan_enable_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 32

# PLACEMENT
set place_density 0.62
set setup_margin 10                ;# ps

# CLOCK TREE
set min_clock_layer M4
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set root_gate_pattern u_clock_gate.u_icg
set root_gate_master ICGx1_ASAP7_75t_L  ;# 23 ps less setup than the RVT gate
set clock_max_skew 30              ;# ps, of the 100 shared with the top
set clock_max_slew 60              ;# ps
set clock_cluster_size 32
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_margin 10                 ;# ps, for flat timing at the top

# ROUTING
set port_buffer BUFx2_ASAP7_75t_R
set route_time_limit 1200          ;# s, after which the router stops with what it has
# Every Vt needs fillers of its own implant.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set min_routing_layer M2
set max_routing_layer M5
