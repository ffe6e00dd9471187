yosys -import

set top fritillary_top
set cells [file join [exec yosys-config --datdir] ecp5]
file mkdir build/synth

# device primitives as blackboxes: the block RAM from the simulation library,
# because its declaration there is the only one that carries its parameters
set library [open $cells/cells_sim.v]
set text [read $library]
close $library
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} $text ram
set stub [open build/synth/dp16kd_blackbox.v w]
puts $stub $ram
close $stub

set sources [list $cells/cells_bb.v build/synth/dp16kd_blackbox.v rtl/lamp_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/lamp_pkg.sv"} { lappend sources $file }
}

read_slang {*}$sources --top $top
hierarchy -check -top $top
