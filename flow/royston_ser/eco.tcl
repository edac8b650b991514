# royston_ser routed-database repair settings

# Rounds, in order: mode and corner of each session. Slew goes first, since
# a faster driver takes hold slack from the paths behind it.
set eco_rounds {func:SS func:FF shift:FF}

# Hold margin on extracted parasitics. The sign-off extraction reads a few
# ps apart from the flow's, so hold keeps 5 ps.
set eco_hold_margin 5

# Slew limit at SS (ps), 6% inside the cells' 320 ps, because the sign-off
# extraction read a slew 0.337 ns that the flow's read under 0.32
set eco_slew_limit 300

# Latest register arrival of a divided clock at SS (ps), 6 ps inside the
# specification's 420, for the spread between this extraction and sign-off's
if {![info exists eco_insertion_ceiling]} { set eco_insertion_ceiling 414 }

# Setup margin at SS (ps) on the flow's extraction. The rebuilt netlist
# lost 51 ps on the smp_restart crossing path from global to detailed routing,
# which the repair at global route could not see.
if {![info exists eco_setup_margin]} { set eco_setup_margin 10 }
