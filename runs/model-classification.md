# Model classification on full-size scenes

Command, from the repository root (Python 3.11.7, numpy 2.4.6, one core, 2 min 2 s), last run at commit 8df6bcb after the model took the labeler's first-pixel hint rule, with the same figures as the first run at 2eabe5e:

```
python3 tests/model/classify_run.py
```

The run builds the seven scene kinds with seeds 1, 2 and 3 at 3840 x 2160, runs the bit-exact model with the reset registers and checks every frame against the two-pass reference before scoring. All 3,531 records sent in the 21 frames equal their reference match, and every root, taint and header count agrees.

## Result

The bar is 95% of all sources classified correctly, counted over every scene. It is missed: all 21 scenes together score 8,377 of 9,188 sources (91.17%), and the script exits 1. Without the three label-capacity scenes the other kinds score 2,260 of 2,288 (98.78%). 762 of the 811 misses are glints of the `overflow` scenes that never got a label, because each of those scenes needs 2,300 labels and the labeler has 2,046 by design. The frame is flagged, as the specification requires, but the sources are lost.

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
| overflow | 1 | 2300 | 2040 | 260 | 2046 | 512 | 2046, overflow |
| overflow | 2 | 2300 | 2040 | 260 | 2046 | 512 | 2046, overflow |
| overflow | 3 | 2300 | 2037 | 263 | 2046 | 512 | 2046, overflow |
| traffic | 1 | 38 | 38 | 0 | 38 | 38 | 78 |
| traffic | 2 | 38 | 38 | 0 | 38 | 38 | 78 |
| traffic | 3 | 38 | 38 | 0 | 38 | 38 | 74 |

In `bloom` seed 3 the cores of one pair of headlights merge into one object, and both sources count as correct. In every `crowd` scene the band pair takes labels above 600 behind 540 earlier objects and is still sent as records 0 and 1 (checked separately by decoding the first datagram of each seed). The 88 truncated objects of each crowd scene are scored with the model's class.

## Misses on the scored scenes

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

## Misses on the label-capacity scenes

Each `overflow` scene needs 2,300 labels. The 254 glints after the 2,046th in raster order (rows 1934 to 2138) get 2047 and have no root, which makes 762 misses over the three seeds. The frame carries the label-overflow flag, as the specification requires. No glint set is tainted, because a round glint needs one label. Taint is covered by the directed test with a U that needs label 2047.

The other 21 misses are glints classified on the wrong side of the threshold:

| Seed | Class | Centre (x, y) | Halo pixels | Slope | Object |
| --- | --- | --- | --- | --- | --- |
| 1 | red | (875, 575) | 57 | 0.601 | truncated |
| 1 | red | (2967, 337) | 56 | 0.595 | truncated |
| 1 | red | (3217, 1219) | 56 | 0.591 | truncated |
| 1 | red | (3211, 1653) | 58 | 0.586 | truncated |
| 1 | white | (868, 754) | 64 | 0.610 | truncated |
| 1 | white | (3502, 1348) | 63 | 0.615 | truncated |
| 2 | red | (1473, 1713) | 60 | 0.596 | truncated |
| 2 | white | (3632, 1650) | 69 | 0.602 | truncated |
| 2 | white | (502, 1594) | 64 | 0.611 | truncated |
| 2 | white | (1288, 450) | 63 | 0.609 | truncated |
| 2 | white | (682, 398) | 63 | 0.604 | truncated |
| 2 | white | (1530, 982) | 54 | 0.609 | sent |
| 3 | red | (2605, 505) | 57 | 0.596 | truncated |
| 3 | white | (3146, 936) | 61 | 0.626 | truncated |
| 3 | red | (2607, 1177) | 53 | 0.596 | sent |
| 3 | red | (2373, 509) | 55 | 0.599 | truncated |
| 3 | red | (2897, 509) | 54 | 0.600 | truncated |
| 3 | red | (509, 1297) | 56 | 0.586 | truncated |
| 3 | red | (3077, 155) | 56 | 0.576 | sent |
| 3 | red | (2919, 1407) | 56 | 0.584 | truncated |
| 3 | red | (985, 157) | 55 | 0.584 | sent |

These glints have a 2.3-pixel core centred on a pixel and the steepest glare of all sources (`w` from 0.8 to 1.2 pixels, about a factor of four per pixel at the core edge). R in the ring is interpolated from red samples one pixel nearer or farther, so it depends on where the core sits on the CFA. On seed 3, white glints centred on a red site average a slope of 0.482 (up to 0.626) against 0.222 for those centred on a diagonal clear site. Red glints lose slope as `w` falls (mean 0.669 for `w` 0.8 to 0.9, 0.774 for 1.1 to 1.2) because their red core clips, the flag removes the ring pixels next to it, and the gradient term subtracts a large clear Laplacian from the rest. With GRAD_GAIN at 0 the white maximum rises to 0.838, so the gradient term is not the fix. The scenes were not changed after the run.

## Slope margin

Slopes are `sum_rc / sum_cc` per object, over objects that hold sources of one class and at least MIN_HALO (8) halo pixels. The threshold is 154/256 = 0.6016.

```
halo slopes on scored scenes
  white: 1573 objects, min 0.2925 p1 0.3149 median 0.3971 p99 0.4891 max 0.5387
  red: 686 objects, min 0.7537 p1 0.7919 median 0.8894 p99 0.9464 max 0.9961
halo slopes on label capacity scenes
  white: 4320 objects, min 0.1653 p1 0.1808 median 0.4320 p99 0.5669 max 0.6261
  red: 1818 objects, min 0.5763 p1 0.6059 median 0.7312 p99 0.8323 max 1.0250
```

| Scenes | Threshold minus highest white | Lowest red minus threshold | Gap between classes |
| --- | --- | --- | --- |
| scored | 0.0629 (10.5% of the threshold) | 0.1521 (25.3%) | 0.2150 (35.7%) |
| glints | -0.0245 | -0.0252 | -0.0497 (the classes overlap) |

White slopes sit well above their red share (median 0.397 for shares of 0.28 to 0.40) because ring pixels take R from red samples nearer the core. That bias, not noise, sets the white margin.

## Not checked

The run uses the reset registers only (CFA phase 0, GRAD_GAIN 8, no black level, gain or shading), one noise model and one lamp profile. Lamps of the amber release, sodium lights, reflections and moving blur are not in the scenes. Per-source details of the run, including all 762 glints without a root, are written to `build/ref/classification.json` and are not kept in the repository.
