# Synthesis: RTL to a flat ASAP7 netlist at the slow corner
yosys -import
source flow/royston_ser/setup.tcl

set sources [split [string trim [read [open $build/synth_files.txt]]] "\n"]
set views [glob flow/cells/*.v]

# Kit cells and the macro as black boxes
foreach lib $libs_ss { read_liberty -overwrite -setattr liberty_cell -lib $lib }
read_liberty -overwrite -setattr liberty_cell -lib $macro_lib

read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions --compat=vcs {*}$sources {*}$views
hierarchy -check -top $design
scratchpad -set flatten.separator /

# Units keep their hierarchy until the cell count is taken
setattr -mod -set keep_hierarchy 1 $design/c:* %M A:liberty_cell %d
foreach module $keep_modules { setattr -mod -set keep_hierarchy 1 $module* }

# No generic ABC pass before mapping, and parallel-prefix carries for the
# counters and adders
set lcu_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $design -flatten -run :fine -noabc -extra-map $lcu_map
synth -top $design -run fine: -noabc -extra-map $lcu_map
chformal -remove
opt -purge

# Registers named after the RTL signals they hold
# (yosys rename, since Tcl's own rename shadows it)
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib_ss {*}$dont_use_args
opt

setundef -zero

# Logic mapping at the slow corner
set liberty_args {}
foreach lib $synth_libs_ss { lappend liberty_args -liberty $lib }
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $build/abc.constr -D $abc_delay_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Cell count by unit, before flattening
tee -o $build/reports/synth_units.txt stat -top $design {*}$liberty_args -liberty $macro_lib

# Public names before flattening, so that every cell keeps its unit prefix
autoname
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
splitnets

tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args -liberty $macro_lib
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
