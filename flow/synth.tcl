yosys -import

source flow/read_design.tcl

# registered copies of high-fanout selects (registers named copy_*) stay
# apart, one per group of the bits they drive
setattr -set keep 1 c:*.copy_*

synth_ecp5 -top $top -nowidelut -abc9 -json build/synth/$top.json
tee -o build/synth/stat.txt stat
