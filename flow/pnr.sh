#!/usr/bin/env bash
set -euo pipefail

seed=${1:?seed}
top=fritillary_top
out=build/pnr/seed$seed
mkdir -p "$out"

# place and route at the board clocks from the LPF. A seed whose router has
# not converged after 180 minutes is stopped and fails, so a full run ends.
# Seed 1 of the release 1.1 run of fadcbdb took 8,613 s of the 9,000 s before.
limit=${PNR_LIMIT:-10800}
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/$top.json --lpf constraints/fritillary.lpf \
  --placer static --seed "$seed" --pre-place flow/ebr_floorplan.py \
  --textcfg "$out/$top.config" --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?
if [ $status -eq 124 ]; then
  echo "seed $seed: stopped after $limit s, router: $(grep -E '^Info: +[0-9]+ \|' "$out/nextpnr.log" | tail -1)" \
    | tee "$out/summary.txt"
  exit 1
fi

python3 flow/timing_summary.py "$out" --bounds flow/cdc_bounds.txt | tee "$out/summary.txt" || status=1
python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" > "$out/placement.txt" || status=1
python3 flow/floorplan_report.py "$out/routed.json" "$out/nextpnr.log" > "$out/floorplan.txt" || status=1
exit $status
