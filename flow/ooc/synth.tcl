yosys -import

lassign $argv top out
set cells [file join [exec yosys-config --datdir] ecp5]
file mkdir $out

# device primitives as blackboxes, with the block RAM taken from the
# simulation library exactly as for the full design
set library [open $cells/cells_sim.v]
set text [read $library]
close $library
regexp {\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule} $text ram
set stub [open $out/dp16kd_blackbox.v w]
puts $stub $ram
close $stub

set sources [list $cells/cells_bb.v $out/dp16kd_blackbox.v rtl/lamp_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ni {rtl/lamp_pkg.sv rtl/eth_cells.sv}} { lappend sources $file }
}

set overrides {}
foreach parameter [lrange $argv 2 end] { lappend overrides -G $parameter }

read_slang {*}$sources --top $top {*}$overrides
hierarchy -check -top $top

# registered copies of high-fanout selects (registers named copy_*) stay
# apart, one per group of the bits they drive
setattr -set keep 1 c:*.copy_*

synth_ecp5 -top $top -nowidelut -abc9

# a unit has no I/O cells of its own, so flops marked for one stay in the fabric
setattr -unset syn_useioff t:TRELLIS_FF
write_json $out/$top.json
tee -o $out/stat.txt stat
