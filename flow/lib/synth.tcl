yosys -import

source flow/jmd/setup.tcl
source $platform_dir/platform.tcl

file mkdir $report_dir

# kit cells and macros as black boxes
foreach lib [concat $cell_libs(slow) $macro_libs] {
  read_liberty -lib $lib
}

# design
set package [lsearch -inline $::env(RTL) *_pkg.sv]
set rtl_files [concat $package [lsearch -all -inline -not -exact $::env(RTL) $package]]
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# assertions and their messages
chformal -remove
delete t:\$print
delete t:\$check

# Registers keep their RTL names, which the constraints use. Marking each
# register's own net makes it win over the port and macro-pin nets that alias it
# once the design is flat.
yosys setattr -set jmd_register 1 t:\$*dff* %co:+\[Q\] t:\$*dff* %d
yosys rename -hide t:fakeram* %ci:+\[wd_in,addr_in,ce_in,we_in\] t:fakeram* %d

# Yosys's synth script, written out so that every RTL register bit keeps one
# flop of its own: sign-off pairs the netlist's registers with the RTL's by name.
# -keepdc stops opt_merge from merging equal flops and opt_dff from replacing a
# flop with a constant D by that constant, since their start state is unknown.
# wreduce, which ignores both, does not see flops, and memory read ports take no
# flops (-nordff), whose copies memory_map left without a name.
#
# State machines keep the RTL's encoding (no fsm): re-encoded, their registers
# have no partner in the RTL, and sign-off's register comparison with the RTL
# failed on 3,682 registers behind five of them (run 004).
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce t:\$*dff* %n
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff
opt_clean

opt -fast -full -keepdc
memory_map

# memory words, which have a net of their own only from here on
yosys setattr -set jmd_register 1 t:\$*dff* n:\$memory* %i %co:+\[Q\] t:\$*dff* %d
opt -full -keepdc

# Adders take Sklansky carry trees, not ripple carry. On this design that
# cleared the matched filter's paths for 5% more cells.
techmap -map +/techmap.v -map +/choices/sklansky.v
opt -fast -keepdc

hierarchy -check
stat
check

# A flat net that aliases a register under another name, such as a clock gate's
# enable pin, would otherwise name the flop; ports keep their names.
yosys rename -hide a:jmd_register %a a:jmd_register %d x:* %d
opt_clean -purge

splitnets
yosys rename -wire t:\$_*DFF*

# cells synthesis may not use, beyond the platform's own list
set synth_dont_use [concat $dont_use {SDF* ICG* TIE* HB*}]
set dont_use_args {}
foreach cell $synth_dont_use {
  lappend dont_use_args -dont_use $cell
}

# flops
set flop_lib [lsearch -inline $cell_libs(slow) *SEQ_[dict get {L LVT R RVT SL SLVT} $flop_vt]_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

# logic at the slow corner
set liberty_args {}
foreach lib $cell_libs(slow) {
  lappend liberty_args -liberty $lib
}
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load 4.0"
close $handle

# One delay-driven mapping pass with sizing. Yosys's default script had not
# finished after half an hour on this design.
set script "+strash;&get -n;&st;&dch;&nf {D};&put;topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D}"
# ABC sees only the logic between registers, so its target leaves 176 ps for
# clock to output, setup, uncertainty and the 5% derate.
set abc_target [expr {$core_period - 176}]
abc -D $abc_target -constr $constraints -script $script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# reports
tee -o $report_dir/synth_check.txt check -assert -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $report_dir/synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
  regexp {\d+} [tee -q -s result.string select -count t:$pattern] count
  return $count
}

set flops [count_cells DFF*]
set gates [count_cells ICG*]
set handle [open $report_dir/synth_flops.txt w]
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
foreach macro $macros {
  puts $handle "$macro [count_cells $macro]"
}
close $handle

set scan_flops [count_cells SDF*]
if {$scan_flops != 0} {
  error "synthesis mapped $scan_flops scan flops"
}
set macro_count 0
foreach macro $macros {
  incr macro_count [count_cells $macro]
}
if {$macro_count != $macro_instances} {
  error "netlist holds $macro_count macros, expected $macro_instances"
}

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.tmp
file rename -force $build_dir/1_synth.v.tmp $build_dir/1_synth.v
