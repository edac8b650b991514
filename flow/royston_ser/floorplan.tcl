# royston_ser floorplan: outline, SRAM band, pins, encoder regions, taps, grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc snap {value grid} { return [expr {round(floor($value / $grid + 1e-6)) * $grid}] }

# Cell area of the instances whose names match a pattern
proc cell_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [inst_name $inst]]} continue
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Outline
# Fixed at RTL freeze: the frozen netlist's cells and macros (7,745.5 um2)
# at 53% in a 1.6:1 core, on the site and row grid, inside a 2.16 um margin.
# A later netlist keeps this outline and reports its own utilization.
set core_width 152.496
set core_height 95.310
set core_margin 2.16
set total_area [cell_area *]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
puts [format "floorplan: cells and macros %.1f um2, core %.3f x %.3f um, %.1f%%" \
  $total_area $core_width $core_height [expr {100 * $total_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# SRAM band
# Four back-to-back pairs along the north edge, the west macro of a pair N
# with its pins to the west and the east one FN with its pins to the east.
# Pairs sit at quarter pitch, so an inner channel serves two groups and an
# edge channel, half as wide, serves one. The bottom edge is on the M4 pitch
# so that the macro pins meet the M4 tracks. The halo is kept free by the
# tap step, which cuts the rows around each SRAM. A hard placement blockage
# there would break the encoder regions' density in gpl (GPL-0302).
set macro_halo 2.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} { error "floorplan: expected 8 SRAMs, found [llength $macros]" }
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [um [$macro_master getWidth]]
set macro_height [um [$macro_master getHeight]]
set pair_pitch [expr {$core_width / 4.0}]
set channel [expr {$pair_pitch - 2 * $macro_width}]
set macro_y [snap [expr {$core_uy - $macro_height}] 0.048]
set macro_bottom $macro_y
foreach name $macros index {0 1 2 3 4 5 6 7} {
  set pair [expr {$index / 2}]
  set pair_x [snap [expr {$core_lx + $pair * $pair_pitch + $channel / 2}] 0.432]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $pair_x $macro_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $macro_width}] $macro_y] -orientation MY
  }
}
set channel_centres {}
for {set index 0} {$index <= 4} {incr index} {
  lappend channel_centres [expr {$core_lx + $index * $pair_pitch}]
}
puts [format "floorplan: SRAM channels %.2f um inside, %.2f um at the edges" $channel [expr {$channel / 2}]]

# Pins
# Group g's port pins sit above the channel its SRAM pins face. The lanes
# run west to east in fifths of the south edge, with clk_lane at the centre.
# APB, resets and the align strobe take the west edge below the SRAM band,
# and the scan ports the east edge.
proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

for {set group 0} {$group < 8} {incr group} {
  set pins [concat [bus_bits grp_data [expr {36 * $group}] [expr {36 * $group + 35}]] \
    "grp_valid\[$group\]" "grp_fstart\[$group\]"]
  set centre [lindex $channel_centres [expr {($group + 1) / 2}]]
  if {$group == 0} {
    set from $core_lx
    set to [expr {$core_lx + $channel / 2 - 1}]
  } elseif {$group == 7} {
    set from [expr {$core_ux - $channel / 2 + 1}]
    set to $core_ux
  } elseif {$group % 2 == 1} {
    set from [expr {$centre - $channel / 2 + 1}]
    set to [expr {$centre - 0.5}]
  } else {
    set from [expr {$centre + 0.5}]
    set to [expr {$centre + $channel / 2 - 1}]
  }
  set_io_pin_constraint -pin_names $pins -region [format "top:%.3f-%.3f" $from $to] -group -order
}

set lane_span [expr {$core_width / 5.0}]
set core_cx [expr {($core_lx + $core_ux) / 2}]
for {set lane 0} {$lane < 5} {incr lane} {
  set from [expr {$core_lx + $lane * $lane_span + 1}]
  set to [expr {$core_lx + ($lane + 1) * $lane_span - 1}]
  if {$lane == 2} {
    set pins [bus_bits lane_data 32 47]
    set_io_pin_constraint -pin_names [lrange $pins 0 7] -region [format "bottom:%.3f-%.3f" $from [expr {$core_cx - 1}]] -group -order
    set_io_pin_constraint -pin_names [lrange $pins 8 15] -region [format "bottom:%.3f-%.3f" [expr {$core_cx + 1}] $to] -group -order
  } else {
    set_io_pin_constraint -pin_names [bus_bits lane_data [expr {16 * $lane}] [expr {16 * $lane + 15}]] \
      -region [format "bottom:%.3f-%.3f" $from $to] -group -order
  }
}
place_pin -pin_name clk_lane -layer M5 -location [list [snap $core_cx 0.048] 0] -pin_size {0.024 0.24} -placed_status

set west_pins [concat pclk presetn rst_n align_strobe [bus_bits apb_paddr 0 11] apb_psel apb_penable apb_pwrite \
  [bus_bits apb_pwdata 0 31] [bus_bits apb_prdata 0 31] apb_pready apb_pslverr]
set_io_pin_constraint -pin_names $west_pins -region [format "left:%.3f-%.3f" $core_ly [expr {$macro_bottom - $macro_halo}]]
set east_pins [concat scan_clk scan_mode scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]]
set_io_pin_constraint -pin_names $east_pins -region [format "right:%.3f-%.3f" $core_ly $core_uy]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1

# Encoder regions
# Each encoder gets an exclusive region in the middle band, sized from its
# cell area for the target density, with channels left around it for the
# clock and repair buffers. The band between the lanes in the south and the
# SRAM band keeps room for the aligner and frame builder above the regions,
# so a region that can't reach the target height runs denser instead.
set encoder_density 0.50
set encoder_cells {a *encoder_a/* b *encoder_b/*}
set south_cells {*lane_tx* *gearbox* u_clk_rst/*}
set west_cells {u_csr_apb/* u_train_seq/*}
set upper_cells {u_frame_builder/* u_word_fifo/* u_encoder_feed/*}
set gap 3.0
proc band_area {patterns} {
  set area 0.0
  foreach pattern $patterns { set area [expr {$area + [cell_area $pattern]}] }
  return $area
}
set south_band [expr {[band_area $south_cells] / 0.55 / $core_width}]
set west_strip [expr {[band_area $west_cells] / 0.55 / ($macro_bottom - $core_ly)}]
set upper_band [expr {[band_area $upper_cells] / 0.55 / $core_width}]
set region_width [expr {($core_width - $west_strip - 3 * $gap) / 2}]
set region_bottom [expr {$core_ly + $south_band + $gap}]
set region_limit [expr {$macro_bottom - $macro_halo - $upper_band - $gap}]
puts [format "floorplan: south band %.1f um, west strip %.1f um, upper band %.1f um" $south_band $west_strip $upper_band]
foreach {side pattern} $encoder_cells {
  set area [cell_area $pattern]
  if {$area == 0} { error "floorplan: $pattern matches no cells" }
  if {$side eq "a"} {
    set lx [expr {$core_lx + $west_strip + $gap}]
  } else {
    set lx [expr {$ux + $gap}]
  }
  set ux [expr {$lx + $region_width}]
  set uy [expr {min($region_bottom + $area / $encoder_density / ($ux - $lx), $region_limit)}]
  set density [expr {$area / (($ux - $lx) * ($uy - $region_bottom))}]
  set region [odb::dbRegion_create $block encoder_$side]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($lx * $dbu)}] [expr {round($region_bottom * $dbu)}] \
    [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]
  set group [odb::dbGroup_create $region encoder_$side]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [inst_name $inst]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "floorplan: encoder %s region %.1f-%.1f x %.1f-%.1f um, %d cells, %.1f um2, density %.0f%%" \
    $side $lx $ux $region_bottom $uy $members $area [expr {100 * $density}]]
  if {$density > 0.70} { error "floorplan: encoder $side region too small for its cells" }
}

# Taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_R
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# Power grid
# M1 and M2 rails, M5 and M6 straps as in the kit's grid, and M7 straps that
# are the block's supply pins. The SRAMs' M4 rails join the M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays stand 34 nm apart, under the 45 nm spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Routing layers
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
