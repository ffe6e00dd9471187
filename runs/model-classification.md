# Model classification on full-size scenes

## Release 1.1, amber class

Command, from the repository root (Python 3.11.7, numpy 2.4.6, six processes, 44 s on a shared machine), on the working tree that was committed as 84a087d:

```
python3 tests/model/classify_run.py --json build/m1/classification.json
```

The run builds the ten scene kinds of release 1.1 with seeds 1 to 3 and 4 to 6 at 3840 x 2160, runs the bit-exact model and checks every frame against the two-pass reference. The thresholds are set on seeds 1 to 3 alone, by a search over every red threshold from 100 to 255, every amber window below it and every even fit threshold, for the highest sum of the two shares of the bar, and each threshold is then moved to the middle of the values that keep that score. Seeds 4 to 6 are scored with those thresholds in the model's registers and the model's own class. The integer rule of the specification, computed from the record sums, agrees with the model's class and confidence flag on every object (0 differences over 18,779 sources). Release 1.0's seven scenes are built exactly as at 00055ad and scored with seeds 1 to 3.

### Result

The bar is missed on both counts. The thresholds are red 181, amber 107 to 127 and fit 176 (0.707, 0.418 to 0.496 and 0.688).

```
scored seeds, origin: all scenes 7712 of 9591 (80.41%), without label capacity 2294 of 2691 (85.25%), label capacity 5418 of 6900 (78.52%)
FAIL bar missed on the scored seeds (all): 7712 of 9591 (80.41%)
FAIL bar missed on the scored seeds (inside): 2294 of 2691 (85.25%)
```

| Rule | Seeds | All scenes | Without label capacity |
| --- | --- | --- | --- |
| through the origin | 1 to 3, tuning | 7,717 of 9,591 (80.46%) | 2,280 of 2,691 (84.73%) |
| through the origin | 4 to 6, scored | 7,712 of 9,591 (80.41%) | 2,294 of 2,691 (85.25%) |
| through the origin, fit threshold 0 | 4 to 6 | 7,699 of 9,591 (80.27%) | 2,294 of 2,691 (85.25%) |
| about the means, 182, 136 to 161, fit 144 | 1 to 3, tuning | 6,735 of 9,591 (70.22%) | 2,129 of 2,691 (79.12%) |
| about the means, 182, 136 to 161, fit 144 | 4 to 6, scored | 6,678 of 9,591 (69.63%) | 2,119 of 2,691 (78.74%) |
| exact red fraction of each source as its slope | 4 to 6 | 8,565 of 9,591 (89.30%) | 2,386 of 2,691 (88.67%) |

The fit test gains 13 sources of 9,591, all of them glints. Tuned with the fit threshold held at 0 the search returns the same slope thresholds. The means form is worse on every count, because a halogen lamp's centred slope (median 0.743) reaches the red lamps' (0.777), and it would need the centred sums' 70-bit products, so the rule stays through the origin.

| Class (scored seeds) | Given white | Given red | Given amber | No object |
| --- | --- | --- | --- | --- |
| white | 5,060 | 39 | 208 | 15 |
| red | 159 | 2,283 | 2 | 20 |
| amber | 1,307 | 127 | 369 | 2 |

The rows count each source under its own class, or under the class stated for its blend. The run prints every miss with its scene, position, slope, fit and halo count. By cause:

| Cause of the 1,879 misses | Count |
| --- | --- |
| amber LED classed white (656) or red (31) | 687 |
| high-pressure sodium classed white | 415 |
| 4000 K white LED classed amber | 170 |
| low-pressure sodium classed white (148) or red (1) | 149 |
| red LED or filament behind a red lens classed white | 152 |
| filament behind an amber lens classed red (95) or white (88) | 183 |
| halogen classed red (38) or amber (14) | 52 |
| cool white LED classed amber (23) or red (1) | 24 |
| other classes of blends and lamps between classes | 10 |
| core removed by the opening | 37 |

### Cause

The misses are mostly spectral. An RCCC sensor has one colour figure, and with the assumed sensor the amber LEDs from 587 to 597 nm span R/C 0.25 to 0.57, across the cool white LEDs (0.15 to 0.24), the 4000 K LEDs (0.27 to 0.37), low-pressure sodium (0.28) and halogen (0.47 to 0.51), while a filament behind an amber lens (0.79 to 0.87) sits with red. Even with each source's exact red fraction in place of its measured slope, thresholds set the same way reach only 89.30% on the scored seeds, so no thresholds meet the bar on this mix of sources. The measured slope adds its own spread, small on large lamps and large on the glints:

```
  other scenes: slope = 0.841 R/C + 0.108, residual sd 0.043, 664 objects
  city lights: slope = 0.890 R/C + 0.085, residual sd 0.028, 1800 objects
  label capacity: slope = 0.683 R/C + 0.148, residual sd 0.105, 6900 objects
```

The window settles on high-pressure sodium and the amber LEDs of about 590 to 593 nm, between the 4000 K LEDs and halogen. The red threshold rose from 0.602 to 0.707 because the upper 1% of halogen slopes reaches 0.715, so 152 red lamps, mostly glints, fall to white. Distant lamps with halos of a few pixels are white whatever their colour (slope mostly below 0.35), since their halo is the red sites beside the core with a clear value interpolated from the saturated core. Taillights on a lit road with their first ring dropped keep slopes of 0.69 to 0.89 and are red, 35 of 36.

### Release 1.0 scenes under the new rule

| Rule | All scenes | Without label capacity |
| --- | --- | --- |
| release 1.0, red 154, no amber | 9,135 of 9,188 (99.42%) | 2,260 of 2,288 (98.78%) |
| release 1.1 thresholds | 6,245 of 9,188 (67.97%) | 1,733 of 2,288 (75.74%) |

The first line reproduces the release 1.0 record exactly. Of the sources correct before, 2,898 are missed now: 2,177 white sources classed amber (1,650 glints, 422 city lights, 105 in the other scenes) and 721 red glints classed white. Release 1.0's white sources have R/C 0.28 to 0.40, which the derivation places among the 4000 K LEDs and sodium, not among the headlamps, and its red glints measure down to 0.58, below the raised red threshold.

### Open

The bar is not met, and release 1.0's scenes regress far beyond listed misses. Meeting the bar needs a decision outside this run: a smaller share of the overlapping kinds in the scenes, a different sensor edge, or an amber class scored only where the spectra separate it. The scene mix was fixed in the generator before the first tuning run and written into the specification afterwards. After the first run the hard scene was changed to place its lit-road light under each taillight, because its wider light had kept most of the distant lamps from being placed, and the run was repeated with the same thresholds as the result. The distant lamps have 1 to 7 halo pixels, most of them 3 to 5, so the one- and two-pixel cases of the rule are covered only by directed tests. Only one sensor model was run. The red edge moved by 5 nm was checked on the spectra alone, where it changes the order of the line sources.

## Release 1.0

Command, from the repository root (Python 3.11.7, numpy 2.4.6, one core, 3 min 13 s on a shared machine), run at commit adeb818, the first with label recycling in the model and the reference:

```
python3 tests/model/classify_run.py
```

The run builds the seven scene kinds with seeds 1, 2 and 3 at 3840 x 2160, runs the bit-exact model with the reset registers and checks every frame against the two-pass reference before scoring. Every record sent in the 21 frames equals its reference object, and labels given, the overflow flag and the tainted and untainted counts agree with the reference's own set rules. Sources are matched to model objects by core box and area, since label values are recycled.

### Result

The bar is 95% of all sources classified correctly, counted over every scene. It is met: 9,135 of 9,188 sources (99.42%). Without the three label-capacity scenes the other kinds score 2,260 of 2,288 (98.78%), unchanged. The label-capacity scenes score 6,875 of 6,900 (99.64%). Each of them gives 2,300 labels with at most about 100 live at once, so no glint loses its label and no frame is flagged.

| Scene | Seed | Sources | Correct | Misses | Objects | Sent | Labels given |
| --- | --- | --- | --- | --- | --- | --- | --- |
| pairs | 1 | 36 | 36 | 0 | 36 | 36 | 65 |
| pairs | 2 | 32 | 32 | 0 | 32 | 32 | 58 |
| pairs | 3 | 36 | 36 | 0 | 36 | 36 | 57 |
| bloom | 1 | 20 | 20 | 0 | 20 | 20 | 76 |
| bloom | 2 | 18 | 18 | 0 | 18 | 18 | 70 |
| bloom | 3 | 16 | 16 | 0 | 15 | 15 | 66 |
| u_merge | 1 | 20 | 20 | 0 | 20 | 20 | 95 |
| u_merge | 2 | 20 | 20 | 0 | 20 | 20 | 77 |
| u_merge | 3 | 20 | 20 | 0 | 20 | 20 | 83 |
| distant | 1 | 52 | 42 | 10 | 42 | 42 | 44 |
| distant | 2 | 52 | 45 | 7 | 45 | 45 | 45 |
| distant | 3 | 52 | 41 | 11 | 41 | 41 | 45 |
| crowd | 1 | 600 | 600 | 0 | 600 | 512 | 688 |
| crowd | 2 | 600 | 600 | 0 | 600 | 512 | 707 |
| crowd | 3 | 600 | 600 | 0 | 600 | 512 | 670 |
| overflow | 1 | 2300 | 2292 | 8 | 2300 | 512 | 2300 |
| overflow | 2 | 2300 | 2293 | 7 | 2300 | 512 | 2300 |
| overflow | 3 | 2300 | 2290 | 10 | 2300 | 512 | 2300 |
| traffic | 1 | 38 | 38 | 0 | 38 | 38 | 78 |
| traffic | 2 | 38 | 38 | 0 | 38 | 38 | 78 |
| traffic | 3 | 38 | 38 | 0 | 38 | 38 | 74 |

| Cause of the 53 misses | Count |
| --- | --- |
| distant lamp whose core the 3x3 opening removes (18 red, 10 white) | 28 |
| glint with its halo slope on the wrong side of the threshold (17 red, 8 white) | 25 |

### Misses on the scored scenes

All 28 are distant lamps whose saturated core the 3x3 opening removes, so no object exists. Their intended radii run from 1.21 to 1.91 pixels. Lamps between 1.45 and 1.91 pixels survive or not depending on where the centre falls on the pixel grid and the CFA, every lamp of radius 1.92 or more survived, and none below 1.45 did. This is the detection limit of the opening, not a classification error.

| Seed | Class | Centre (x, y) | Radius |
| --- | --- | --- | --- |
| 1 | white | (2156.6, 1044.8) | 1.91 |
| 1 | white | (2024.9, 1045.1) | 1.84 |
| 1 | red | (1474.9, 1040.8) | 1.41 |
| 1 | red | (1491.6, 1040.8) | 1.41 |
| 1 | red | (1928.5, 1040.8) | 1.51 |
| 1 | red | (1944.5, 1040.8) | 1.51 |
| 1 | red | (2314.5, 1040.8) | 1.39 |
| 1 | red | (2330.0, 1040.8) | 1.39 |
| 1 | red | (1511.0, 1040.5) | 1.22 |
| 1 | red | (1525.1, 1040.5) | 1.22 |
| 2 | red | (1844.4, 1041.6) | 1.85 |
| 2 | white | (1731.5, 1045.6) | 1.73 |
| 2 | white | (1751.7, 1045.6) | 1.73 |
| 2 | red | (2411.4, 1041.1) | 1.60 |
| 2 | red | (2149.0, 1041.2) | 1.45 |
| 2 | white | (1960.6, 1044.9) | 1.60 |
| 2 | white | (1980.5, 1044.9) | 1.60 |
| 3 | red | (1902.8, 1040.5) | 1.35 |
| 3 | red | (1918.4, 1040.5) | 1.35 |
| 3 | red | (2053.6, 1040.4) | 1.84 |
| 3 | red | (1701.9, 1040.8) | 1.31 |
| 3 | red | (1717.6, 1040.8) | 1.31 |
| 3 | red | (2250.3, 1040.7) | 1.21 |
| 3 | red | (2264.1, 1040.7) | 1.21 |
| 3 | white | (2009.0, 1043.5) | 1.33 |
| 3 | white | (2023.6, 1043.5) | 1.33 |
| 3 | white | (2120.4, 1043.6) | 1.45 |
| 3 | white | (2135.6, 1043.6) | 1.45 |

### Misses on the label-capacity scenes

All 25 are round glints of radius 2.3 whose halo slope lies within 0.026 of the threshold (0.602): red glints from 0.576 to 0.601 and white glints from 0.602 to 0.626. Over the label-capacity scenes the white slopes reach 0.626 and the red slopes go down to 0.576, so the two classes overlap by 0.050 (8.3% of the threshold) for glints of this size, while on the scored scenes they stay 0.215 apart. The threshold is a register, and no value separates these glints.

```
halo slopes on label capacity scenes, objects of one class with at least min_halo pixels (threshold 0.6016):
  white: 4852 objects, min 0.1653 p1 0.1814 median 0.4328 p99 0.5658 max 0.6261
  red: 2048 objects, min 0.5763 p1 0.6040 median 0.7297 p99 0.8314 max 1.0250
```

### Earlier run without recycling

At commit 8df6bcb, before label recycling, the same command scored 8,377 of 9,188 (91.17%) and missed the bar. 762 of the 811 misses were glints of the label-capacity scenes after the 2,046th label in raster order (rows 1934 to 2138), which got label 2047 and no object, because labels were never reused within a frame. The other 49 misses were the 28 distant lamps above and 21 glints near the threshold. The fix was label recycling: sets are collected a few rows after they end and their labels given again 16 rows after the end, so the number of labels live at once, not the number given in a frame, limits allocation.
