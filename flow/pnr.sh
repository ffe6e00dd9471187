#!/usr/bin/env bash
set -euo pipefail

seed=${1:?seed}
top=fritillary_top
out=build/pnr/seed$seed
mkdir -p "$out"

# place and route at the board clocks from the LPF. A seed whose router has
# not converged after 180 minutes is stopped and fails, so a full run ends.
# The HeAP placer leaves router1 far less to untangle than the static placer
# on this design: on the netlist of 2bddf70, seed 1 routed in 3,398 s after
# HeAP, and the static placer's seeds took 9,166 s and more.
limit=${PNR_LIMIT:-10800}
status=0
timeout "$limit" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --json build/synth/$top.json --lpf constraints/fritillary.lpf \
  --placer heap --seed "$seed" --pre-place flow/ebr_floorplan.py \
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
