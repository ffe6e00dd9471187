yosys -import

source flow/read_design.tcl

synth_ecp5 -top $top -nowidelut -abc9 -json build/synth/$top.json
tee -o build/synth/stat.txt stat
