#!/usr/bin/env bash
set -euo pipefail

seed=${1:?seed}
top=fritillary_top
out=build/pnr/seed$seed
mkdir -p "$out"

# place and route at the board clocks from the LPF. A seed whose router has
# not converged after 270 minutes is stopped and fails, so a full run ends.
# In the release 1.1 run of 2bddf70, router1 finished seed 2 in 9,166 s and
# still had 16,787 to 24,547 arcs to route on the other seeds at 10,800 s,
# falling by about 3,000 arcs every 1,000 s.
limit=${PNR_LIMIT:-16200}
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
