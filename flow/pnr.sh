#!/usr/bin/env bash
set -euo pipefail

run=${1:?seed or ci}
top=fritillary_top
seed=$run
out=build/pnr/seed$run
waiver=()
if [ "$run" = ci ]; then
  seed=1
  out=build/pnr/ci
fi
if [ "${ALLOW_TIMING_FAIL:-0}" = 1 ]; then
  waiver=(--timing-allow-fail)
fi
mkdir -p "$out"

# place and route at the board clocks from the LPF
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/$top.json --lpf constraints/fritillary.lpf \
  --placer static --seed "$seed" "${waiver[@]}" \
  --textcfg "$out/$top.config" --report "$out/report.json" \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

timing=0
python3 flow/timing_summary.py "$out" --bounds flow/cdc_bounds.txt | tee "$out/summary.txt" || timing=1
if [ ${#waiver[@]} -eq 0 ] && [ $timing -ne 0 ]; then
  status=1
fi
python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" > "$out/placement.txt" || status=1
exit $status
