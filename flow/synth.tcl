# Synthesis

yosys -import
source flow/setup.tcl

set rtl_files $::env(RTL_FILES)
set period_ps 889
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set period_ps $::env(CORE_PERIOD_PS)
}
file mkdir $report_dir

# Read cells and macros as black boxes
set slow_libraries [corner_libraries slow]
foreach lib [concat $slow_libraries $macro_libs] {
  read_liberty -lib $lib
}

# Elaborate flat
read_slang --top $design -D SYNTHESIS {*}$rtl_files
hierarchy -check -top $design
setattr -unset init

# Map register arrays to one flop per word
# Left to synth, opt_mem_widen joined pairs of words of the prefetch and credit arrays into rows
# named after the row, so a flop named for one word held another, and the rtl check of sign-off,
# which pairs flops by name, compared 4,456 registers against the wrong ones (run 5).
yosys proc
memory_collect
memory_map

# Keep equal flops apart
# opt_merge joins flops of equal inputs, such as the credit tracker's two flag copies, whose keep
# attribute read_slang drops (run 11), and the header bits that load the same constant (run 12).
# The merged copies then keep their names only on buffers that the flow later removes, and the
# rtl check of sign-off finds no partner for them. The attribute goes again after mapping.
setattr -set keep 1 t:\$*ff*

# Map to generic logic
# Carry chains take the Kogge-Stone map, since the stock adder cells are slow at SS. State
# machines keep the RTL's encoding, since a one-hot recoding gave the ingress classifier a third
# state flop that the rtl check of sign-off could not pair with the RTL (run 11).
synth -top $design -flatten -nofsm -run :fine
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name each flop after the register it holds
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Map flops to the first flavour
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lsearch -inline $slow_libraries *SEQ_${first_vt}VT*] {*}$dont_use_args
opt

# Map logic for delay over every flavour
setundef -zero
set liberty_args {}
foreach lib $slow_libraries {
  lappend liberty_args -liberty $lib
}
set constraint_file $build_dir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_$first_vt"
puts $stream "set_load 3.9"
close $stream
abc -D $period_ps -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Clean up for the physical tools
# Flops without loads stayed under keep until here.
setattr -unset keep
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# Report and write
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
