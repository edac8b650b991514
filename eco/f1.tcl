# Release 1.2 netlist change for F1, by metal on the 1.1 database
#
# The resynthesised RTL takes the encoder soft reset only when mf_cycle[9:0]
# is all ones, and retires the 1.1 marker. Nothing is placed, moved or
# resized here: the decode is made of spare gates already in the layout and
# every change is a connection. The mf_cycle flops have only QN pins, so the
# decode looks for QN[9:0] all zero:
#
#   boundary = NOR(q9,q8) & NOR(q7,q6) & NOR(q5,q4) & NOR(q3,q2) & NOR(q1,q0)
#   not_taken = QN(enc_reset) & !boundary | QN(soft_enc)
#
# not_taken replaces QN(soft_enc) at every functional load of the soft_enc
# flop: the enc_request NAND (through its hold buffers), the enc_in_reset
# status term and the clk_fec encoder-branch gate enable. AOI21 and OAI21
# spares with A1 and A2 joined serve as NOR2 and NAND2, and AO22 spares with
# the pairs joined as AND2 or OR2, so that the gates nearest the mf_cycle
# flops can be used whatever their type. The six marker gates of 1.1 have
# their inputs tied to the nearest spare tie-off net and their outputs left
# open, and the two out_data flops take their D from the word again.

set block [ord::get_db_block]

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

proc eco_touch {net} {
  lappend ::eco_route_nets [$net getName]
}

# Reconnect one pin, and route both the net it leaves and the net it joins
proc eco_connect {inst pin net} {
  set iterm [eco_pin $inst $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    $iterm disconnect
    eco_touch $old
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists" }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL" || $net eq ""} { error "eco: could not create net $name" }
  return $net
}

# A spare of the given cluster and type, whose inputs must all still be tied
proc eco_spare {cluster type} {
  set inst [eco_inst "spare_${cluster}_$type"]
  set tie [[eco_inst "spare_${cluster}_tie"] findITerm L]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[$iterm getNet] ne [$tie getNet]} { error "eco: [$inst getName] is already in use" }
  }
  lappend ::eco_spares_used [$inst getName]
  return $inst
}

# Spare gate with output net name, and the nets on its input pins in order.
# A spare is dont_touch, which odb also applies to its connections, so the
# flag is lifted while the gate is wired and set again after.
proc eco_gate {cluster type output pins nets} {
  set inst [eco_spare $cluster $type]
  $inst setDoNotTouch 0
  foreach pin $pins net $nets { eco_connect $inst $pin $net }
  set net [eco_new_net $output]
  eco_connect $inst Y $net
  $inst setDoNotTouch 1
  return $net
}

proc eco_nor2 {cluster type output a b} {
  switch $type {
    nor2 { return [eco_gate $cluster nor2 $output {A B} [list $a $b]] }
    aoi21 { return [eco_gate $cluster aoi21 $output {A1 A2 B} [list $a $a $b]] }
  }
  error "eco: $type is no NOR2"
}

proc eco_nand2 {cluster type output a b} {
  switch $type {
    nand2 { return [eco_gate $cluster nand2 $output {A B} [list $a $b]] }
    oai21 { return [eco_gate $cluster oai21 $output {A1 A2 B} [list $a $a $b]] }
  }
  error "eco: $type is no NAND2"
}

# Retired gate: inputs on the nearest spare tie-off net, output left open
proc eco_retire {name} {
  set inst [eco_inst $name]
  set tie ""
  set nearest 1e12
  foreach candidate [[ord::get_db_block] getInsts] {
    if {![string match "spare_*_tie" [$candidate getName]]} continue
    lassign [$candidate getLocation] x y
    lassign [$inst getLocation] x0 y0
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance < $nearest} {
      set nearest $distance
      set tie $candidate
    }
  }
  set low [eco_net $tie L]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      eco_connect $inst [[$iterm getMTerm] getName] $low
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
      eco_touch $net
    }
  }
  lappend ::eco_retired "$name ([$tie getName])"
}

set ::eco_route_nets {}
set ::eco_spares_used {}
set ::eco_retired {}
set clk_rst {u_clk_rst\/}
set pair {u_rs_encoder_pair\/}

# Marker of 1.1 retired
foreach bit {159 149} {
  set flop [eco_inst "${pair}out_data\\\[$bit\\\]_reg"]
  set gate [eco_inst "${pair}out_data\\\[$bit\\\]_reg_D_marker_gate"]
  eco_connect $flop D [eco_net $gate A]
}
eco_retire "${pair}reset_marker_enable_gate"
eco_retire "${pair}reset_marker_idle_upper_gate"
eco_retire "${pair}reset_marker_idle_lower_gate"
eco_retire "${pair}reset_marker_gate"
eco_retire "${pair}out_data\\\[159\\\]_reg_D_marker_gate"
eco_retire "${pair}out_data\\\[149\\\]_reg_D_marker_gate"

# Half-metaframe decode
for {set bit 0} {$bit < 10} {incr bit} {
  set q($bit) [eco_net [eco_inst "${clk_rst}mf_cycle\\\[$bit\\\]_reg"] QN]
}
set zero_98 [eco_nor2 encoder_a_4 aoi21 "${clk_rst}enc_boundary_98" $q(9) $q(8)]
set zero_76 [eco_nor2 builder_0 nor2 "${clk_rst}enc_boundary_76" $q(7) $q(6)]
set low_not_zero [eco_nand2 builder_0 oai21 "${clk_rst}enc_boundary_96_n" $zero_98 $zero_76]
set any_54 [eco_gate builder_0 ao22 "${clk_rst}enc_boundary_54_n" {A1 A2 B1 B2} [list $q(5) $q(5) $q(4) $q(4)]]
set zero_94 [eco_nor2 builder_0 aoi21 "${clk_rst}enc_boundary_94" $low_not_zero $any_54]
set zero_32 [eco_nor2 builder_1 aoi21 "${clk_rst}enc_boundary_32" $q(3) $q(2)]
set zero_10 [eco_nor2 builder_1 nor2 "${clk_rst}enc_boundary_10" $q(1) $q(0)]
set zero_30 [eco_gate builder_1 ao22 "${clk_rst}enc_boundary_30" {A1 A2 B1 B2} \
  [list $zero_32 $zero_10 $zero_32 $zero_10]]
set boundary_n [eco_nand2 encoder_a_4 oai21 "${clk_rst}enc_boundary_n" $zero_94 $zero_30]

# Soft reset taken at the boundary or held by the reset itself
set soft_flop [eco_inst "${clk_rst}soft_enc_reg"]
set soft_n [eco_net $soft_flop QN]
set reset_n [eco_net [eco_inst "${clk_rst}enc_reset_reg"] QN]
set not_taken [eco_gate encoder_a_4 ao22 "${clk_rst}soft_enc_taken_n" {A1 A2 B1 B2} \
  [list $reset_n $boundary_n $soft_n $soft_n]]

# Every functional load of the soft_enc flop; its scan-out load stays
set loads {}
foreach iterm [$soft_n getITerms] {
  if {[$iterm getInst] eq $soft_flop || ![$iterm isInputSignal]} continue
  set pin [[$iterm getMTerm] getName]
  if {$pin eq "SI"} continue
  if {[string match "spare_*" [[$iterm getInst] getName]]} continue
  lappend loads [list [$iterm getInst] $pin]
}
if {[llength $loads] != 3} { error "eco: soft_enc has [llength $loads] functional loads, 3 expected" }
foreach load $loads {
  lassign $load inst pin
  eco_connect $inst $pin $not_taken
}

# Nets left with no pin at all are removed with their wires
set kept {}
foreach name [lsort -unique $::eco_route_nets] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend ::eco_removed_nets $name
    odb::dbNet_destroy $net
  } else {
    lappend kept $name
  }
}
set ::eco_route_nets $kept
puts "eco f1: spares [join $::eco_spares_used {, }]"
puts "eco f1: retired [join $::eco_retired {, }]"
puts "eco f1: [llength $::eco_route_nets] nets to route"
