yosys -import

set top fritillary_top
set sources [list rtl/lamp_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/lamp_pkg.sv"} { lappend sources $file }
}

read_slang {*}$sources --top $top
hierarchy -check -top $top

synth_ecp5 -top $top -nowidelut -abc9 -json build/synth/$top.json
tee -o build/synth/stat.txt stat
