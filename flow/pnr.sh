#!/usr/bin/env bash
set -euo pipefail

seed=${1:?seed}
top=fritillary_top
out=build/pnr/seed$seed
mkdir -p "$out"

# place and route at the board clocks from the LPF
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/$top.json --lpf constraints/fritillary.lpf \
  --placer static --seed "$seed" \
  --textcfg "$out/$top.config" --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || { tail -30 "$out/nextpnr.log"; exit 1; }

python3 flow/timing_summary.py "$out/report.json"
