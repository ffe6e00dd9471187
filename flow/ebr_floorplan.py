# block RAM sites, bound before placement (nextpnr --pre-place)
#
# The four EBR rows are 85% full. Left to the placer, the eight core and six
# halo block RAMs of an accumulator bank were spread along whole rows, and
# their read and write buses of 273 and 187 bits ran the length of the row,
# which was where every seed's routing congested. Each bank therefore takes
# a column: its eight core RAMs in row 46 and its seven halo RAMs in row 70,
# at the same sites across, so the seventh halo RAM of a bank lies under the
# last core RAM of the bank. The other large memories are kept together in
# the same way, in the order of the pixel stream from the camera pins on the
# left edge. The read-back copy of the column table sits on the right, by the
# SPI pins, because control drew the Ethernet MAC after it to the far side of
# the device when it sat by the pixel path. The status memory, written in the
# control clock and read by the framer, sits beside it on the left.

import re

ROW_SITES = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44,
             46, 49, 51, 53, 55, 58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87,
             89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118, 120]

# memory (cell name up to the RAM index), row, first site index in the row
PLAN = [
    (r"u_labeler\.",                                  22, 0),
    (r"u_halo_attr\.window\.",                        22, 26),
    (r"u_red_recon\.",                                46, 0),
    (r"u_halo_attr\.rc_delay\.fifo\.",                46, 12),
    (r"u_core_open\.",                                46, 15),
    (r"u_object_list\.g_bank\[0\]\.u_bank\.u_core\.", 46, 20),
    (r"u_object_list\.g_bank\[1\]\.u_bank\.u_core\.", 46, 28),
    (r"u_object_list\.g_bank\[2\]\.u_bank\.u_core\.", 46, 36),
    (r"u_object_list\.g_bank\[3\]\.u_bank\.u_core\.", 46, 44),
    (r"u_halo_attr\.rc_delay\.g_slot\[[012]\]\.",     70, 0),
    (r"u_object_list\.g_bank\[0\]\.u_bank\.u_halo\.", 70, 20),
    (r"u_object_list\.g_bank\[1\]\.u_bank\.u_halo\.", 70, 28),
    (r"u_object_list\.g_bank\[2\]\.u_bank\.u_halo\.", 70, 36),
    (r"u_object_list\.g_bank\[3\]\.u_bank\.u_halo\.", 70, 44),
    (r"u_halo_attr\.rc_delay\.g_slot\[[34]\]\.",      82, 0),
    (r"u_pixel_cond\.coltab\.",                       82, 12),
    (r"u_object_list\.u_store\.",                     82, 20),
    (r"u_eth\.u_status_ram\.",                        82, 36),
    (r"u_ctl\.u_coltab\.",                            82, 40),
    (r"u_eth\.u_raw\.",                               82, 42),
    (r"u_eth\.u_objects\.",                           82, 48),
]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        x, y = str(bel).split("/")[:2]
        sites[(int(x[1:]), int(y[1:]))] = bel

rams = []
for item in ctx.cells:
    if item.second.type == "DP16KD":
        rams.append(item.first)
rams.sort(key=natural)
taken = set()
bound = set()
for pattern, row, first in PLAN:
    members = [name for name in rams if re.match(pattern, name)]
    if not members:
        raise RuntimeError("ebr floorplan: no block RAM matches " + pattern)
    if first + len(members) > len(ROW_SITES):
        raise RuntimeError("ebr floorplan: %s runs past the end of row %d" % (pattern, row))
    for index, name in enumerate(members):
        site = (ROW_SITES[first + index], row)
        if site in taken:
            raise RuntimeError("ebr floorplan: site X%d/Y%d given twice" % site)
        taken.add(site)
        ctx.bindBel(sites[site], ctx.cells[name], STRENGTH_USER)
        bound.add(name)

# a block RAM left to the placer stalled the static placer's spreading of
# the few that remain, so every one must have a site here
loose = [name for name in rams if name not in bound]
if loose:
    raise RuntimeError("ebr floorplan: no site for " + ", ".join(loose))

print("ebr floorplan: %d block RAMs bound" % len(bound))
