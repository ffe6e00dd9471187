#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

for tool in yosys yosys-config nextpnr-ecp5 python3 timeout; do
  command -v "$tool" > /dev/null || { echo "ooc: $tool not found" >&2; exit 1; }
done

out=build/ooc
mkdir -p "$out"
rm -f "$out/summary.json"

# out-of-context targets, a third above each clock
declare -A target=([pix]=99 [eth_tx]=166 [eth_rx]=166 [ctl]=67 [sck]=33)

# on seed 1 the static placer never settles the control unit's block RAMs
# (overlap held at 25% past 170,000 iterations), so that unit takes seed 2
declare -A seed=([ctl_top]=2)

run_unit() {
  local unit=$1 clocks=$2
  shift 2
  local dir=$out/$unit
  rm -rf "$dir"
  mkdir -p "$dir"

  local pair
  for pair in $clocks; do
    echo "${pair%%:*} ${pair#*:} ${target[${pair#*:}]}" >> "$dir/targets.txt"
    echo "ctx.addClock(\"${pair%%:*}\", ${target[${pair#*:}]})" >> "$dir/clocks.py"
  done

  local code=0
  timeout 1h yosys -q -l "$dir/yosys.log" -p "tcl flow/ooc/synth.tcl $unit $dir $*" \
    > /dev/null 2>&1 || code=$?
  if [ $code -ne 0 ]; then
    echo "yosys $code" > "$dir/exit"
    return
  fi

  timeout 3h nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
    --placer static --seed "${seed[$unit]:-1}" --pre-pack "$dir/clocks.py" \
    --json "$dir/$unit.json" --report "$dir/report.json" --detailed-timing-report \
    --log "$dir/nextpnr.log" > /dev/null 2>&1 || code=$?
  echo "nextpnr $code" > "$dir/exit"
}

# unit, clock nets with their domains, parameter overrides
units=(
  "labeler|clk:pix"
  "accum_bank|clk:pix"
  "object_list|clk:pix"
  "halo_attr|clk:pix"
  "red_recon|clk:pix"
  "pixel_cond|clk:pix clk_ctl:ctl"
  "cam_capture|clk:pix"
  "core_open|clk:pix"
  "eth_path|clk_pix:pix clk_tx:eth_tx clk_rx:eth_rx clk_ctl:ctl|IO_CELLS=0"
  "ctl_top|clk_ctl:ctl clk_sck:sck clk_pix:pix clk_tx:eth_tx clk_rx:eth_rx"
)

# one process per unit, since nextpnr places and routes on one core
names=()
for entry in "${units[@]}"; do
  IFS='|' read -r unit clocks parameters <<< "$entry"
  names+=("$unit")
  run_unit "$unit" "$clocks" $parameters &
done
wait

python3 flow/ooc/summary.py "$out" "${names[@]}"
