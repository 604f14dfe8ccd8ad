source flow/settings.tcl

set rtl_files $::env(RTL)
set output $build_folder/synth.v
set report_folder $build_folder/reports
file mkdir $report_folder

# kit cells and macros as black boxes
foreach lib [concat $liberty_files $macro_liberty_files] {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# rtl
foreach file $rtl_files {
  yosys read_verilog -defer -sv $file
}
yosys hierarchy -check -top $top_module

# Flattening leaves each net with several names. Marking the register outputs before it makes the
# register's own name the one that survives, rather than a port name of the module that reads it.
yosys proc
yosys select -set registers {t:$*dff*} {%co1:+[Q]} {w:*} {%i}
yosys setattr -set register_output 1 @registers

# generic synthesis, flat
yosys synth -top $top_module -flatten -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
yosys synth -top $top_module -run fine:check -noabc
yosys chformal -remove
yosys opt -purge

# Flops are named after the register bit that they hold (count_reg[3]), so that equivalence and
# later netlist changes pair them by name.
yosys opt_clean -purge
yosys splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
yosys cd $top_module
foreach path [split [string trim [yosys tee -q -s result.string select -list t:\$_*DFF*]] "\n"] {
  set name [string range $path [string length $top_module/] end]
  if {[regexp {^(.*)(\[[0-9]+\])_reg$} $name -> base index]} {
    yosys rename $name ${base}_reg$index
  }
}
yosys cd

# map flops to DFFHQN, which the scan swap turns into SDFH
set mapping_libraries [lsearch -all -inline $liberty_files *_${synthesis_flavor}VT_*]
set dont_use_arguments {}
foreach cell $synthesis_dont_use {
  lappend dont_use_arguments -dont_use $cell
}
set sequential_library [lsearch -inline $mapping_libraries *SEQ*]
yosys dfflibmap -liberty $sequential_library {*}$dont_use_arguments
yosys opt

# combinational mapping for delay
yosys setundef -zero
set constraint_file $build_folder/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$synthesis_flavor"
puts $handle "set_load 3.898"
close $handle
set liberty_arguments {}
foreach lib $mapping_libraries {
  lappend liberty_arguments -liberty $lib
}
yosys abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_arguments {*}$dont_use_arguments \
  -constr $constraint_file -D $clock_period_ps
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$synthesis_flavor H -locell TIELOx1_ASAP7_75t_$synthesis_flavor L
yosys insbuf -buf BUFx2_ASAP7_75t_$synthesis_flavor A Y

# reports
set all_libraries {}
foreach lib [concat $liberty_files $macro_liberty_files] {
  lappend all_libraries -liberty $lib
}
yosys tee -o $report_folder/synth_check.txt check
yosys tee -o $report_folder/synth_stat.txt stat {*}$all_libraries
yosys check -assert -mapped

yosys write_verilog -noattr -noexpr -nohex -nodec $output.tmp
file rename -force $output.tmp $output
