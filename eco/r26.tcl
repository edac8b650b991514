# Release 1.1 netlist change for the encoder reset marker
#
# The resynthesised RTL inverts out_data[159] and out_data[149] on the last
# clk_fec cycle before the encoder reset asserts, when the reset's next value
# is 1, the reset is 0 and the word leaving belongs to a pair (word_valid or
# a parity_word bit is 1). The reset register's D pin carries the next value
# and its QN pin the inverted reset, and the pair registers' QN pins give the
# inverted valid terms, so the change is six gates: the enable beside the
# reset register (a x2 NAND, since it drives 65 um to the marker), two ANDs
# of the valid terms beside their registers, the marker, and an XOR2 in
# front of each of the two flops. No register, clock or scan connection
# changes. Instances take a _gate suffix, since a net and an instance of one
# name make the SPEF's node names ambiguous.

set block [ord::get_db_block]
set eco_prefix {u_rs_encoder_pair\/}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: no instance $name" }
  return $inst
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_net {inst pin} {
  set net [[eco_pin $inst $pin] getNet]
  if {$net eq "NULL" || $net eq ""} { error "eco: [$inst getName]/$pin is unconnected" }
  return $net
}

proc eco_new_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL" || $cell eq ""} { error "eco: no master $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: could not create $name" }
  lappend ::eco_cells $name
  return $inst
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL" || $net eq ""} { error "eco: could not create net $name" }
  return $net
}

proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} { $iterm disconnect }
  $iterm connect $net
  lappend ::eco_route_nets [$net getName]
}

proc centre_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set ::eco_cells {}
set ::eco_route_nets {}
set ::eco_placement {}

proc pair_register {name} {
  return [eco_inst "$::eco_prefix$name"]
}

set reset_flop [eco_inst {u_clk_rst\/enc_reset_reg}]
set bit159 [pair_register {out_data\[159\]_reg}]
set bit149 [pair_register {out_data\[149\]_reg}]
set word_valid [pair_register word_valid_reg]
foreach bit {0 1 2 3} {
  set parity_word($bit) [pair_register "parity_word\\\[$bit\\\]_reg"]
}

# Enable, inverted: next reset and not reset
set enable_gate [eco_new_inst NAND2x2_ASAP7_75t_R "${eco_prefix}reset_marker_enable_gate"]
set enable_n [eco_new_net "${eco_prefix}reset_marker_enable_n"]
eco_connect $enable_gate A [eco_net $reset_flop D]
eco_connect $enable_gate B [eco_net $reset_flop QN]
eco_connect $enable_gate Y $enable_n
lassign [centre_um $reset_flop] x y
lappend ::eco_placement [list [$enable_gate getName] $x $y]

# Idle terms: no valid word and no parity word, from the registers' QN pins
set idle_upper_gate [eco_new_inst AND3x1_ASAP7_75t_R "${eco_prefix}reset_marker_idle_upper_gate"]
set idle_upper [eco_new_net "${eco_prefix}reset_marker_idle_upper"]
eco_connect $idle_upper_gate A [eco_net $word_valid QN]
eco_connect $idle_upper_gate B [eco_net $parity_word(0) QN]
eco_connect $idle_upper_gate C [eco_net $parity_word(1) QN]
eco_connect $idle_upper_gate Y $idle_upper
lassign [centre_um $word_valid] x y
lappend ::eco_placement [list [$idle_upper_gate getName] $x $y]

set idle_lower_gate [eco_new_inst AND2x2_ASAP7_75t_R "${eco_prefix}reset_marker_idle_lower_gate"]
set idle_lower [eco_new_net "${eco_prefix}reset_marker_idle_lower"]
eco_connect $idle_lower_gate A [eco_net $parity_word(2) QN]
eco_connect $idle_lower_gate B [eco_net $parity_word(3) QN]
eco_connect $idle_lower_gate Y $idle_lower
lassign [centre_um $parity_word(2)] x y
lappend ::eco_placement [list [$idle_lower_gate getName] $x $y]

# Marker = not (idle or not enabled)
set marker_gate [eco_new_inst AOI21x1_ASAP7_75t_R "${eco_prefix}reset_marker_gate"]
set marker [eco_new_net "${eco_prefix}reset_marker"]
eco_connect $marker_gate A1 $idle_upper
eco_connect $marker_gate A2 $idle_lower
eco_connect $marker_gate B $enable_n
eco_connect $marker_gate Y $marker
lassign [centre_um $bit159] x y
lappend ::eco_placement [list [$marker_gate getName] $x $y]

# Marked bits: D = old D xor marker
foreach flop [list $bit159 $bit149] bit {159 149} {
  set old_d [eco_net $flop D]
  set gate [eco_new_inst XOR2x1_ASAP7_75t_R "${eco_prefix}out_data\\\[$bit\\\]_reg_D_marker_gate"]
  set new_d [eco_new_net "${eco_prefix}out_data\\\[$bit\\\]_reg_D_marked"]
  eco_connect $gate A $old_d
  eco_connect $gate B $marker
  eco_connect $gate Y $new_d
  eco_connect $flop D $new_d
  lassign [centre_um $flop] x y
  lappend ::eco_placement [list [$gate getName] $x $y]
}

set ::eco_route_nets [lsort -unique $::eco_route_nets]
puts "eco r26: cells [join $::eco_cells {, }]"
puts "eco r26: nets to route [join $::eco_route_nets {, }]"
