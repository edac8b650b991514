# scripts/clock_report.tcl on a database that is not routed yet, with the flow's own wire
# estimates: the platform's layer RC and clock wires on M5. Without them, estimate_parasitics
# gave the encoder branch 297 ps where the tree stage and sign-off read over 400.
source flow/royston_ser/setup.tcl
read_db $::env(DATABASE)
foreach flavour $flavours {
  foreach lib [flavour_libs $::env(CORNER) $flavour] { read_liberty $lib }
}
read_liberty $macro_lib
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The report reads the same database and Liberty itself, so those commands are passed over.
rename read_db read_db_loaded
proc read_db {path} {
  if {$path ne $::env(DATABASE)} { error "tree report: $path is not the loaded database" }
}
rename read_liberty read_liberty_loaded
proc read_liberty {path} {}
source scripts/clock_report.tcl
