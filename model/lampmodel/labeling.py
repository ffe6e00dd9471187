from dataclasses import dataclass

import numpy as np

LAST_LABEL = 2046
OVERFLOW_LABEL = 2047
LABEL_SLOTS = 2048

# keeps the keys of adjacent rows apart for any column, including -1 and 3841
_ROW_STRIDE = 8192


@dataclass
class Labeling:
    rows: np.ndarray
    x0: np.ndarray
    x1: np.ndarray
    labels: np.ndarray
    is_new: np.ndarray
    labels_given: int
    label_overflow: bool
    pairs: list
    parent: list
    taint: list

    def root(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label


def find_runs(opened):
    height, width = opened.shape
    padded = np.zeros((height, width + 2), dtype=np.int8)
    padded[:, 1:-1] = opened
    step = np.diff(padded, axis=1)
    rows, x0 = np.nonzero(step == 1)
    _, end = np.nonzero(step == -1)
    return rows.astype(np.int64), x0.astype(np.int64), end.astype(np.int64) - 1


def label_runs(rows, x0, x1):
    # previous-row runs touching run i are first[i] to last[i] - 1
    start_key = rows * _ROW_STRIDE + x0
    end_key = rows * _ROW_STRIDE + x1
    above = (rows - 1) * _ROW_STRIDE
    first = np.searchsorted(end_key, above + x0 - 1, side="left")
    last = np.searchsorted(start_key, above + x1 + 1, side="right")

    # new label when the run's pixels in its first group touch nothing above
    start_group_end = np.minimum(x1, x0 | 3)
    first_group_last = np.searchsorted(start_key, above + start_group_end + 1, side="right")
    touches_above = first_group_last > first

    count = len(rows)
    parent = list(range(LABEL_SLOTS))
    taint = [False] * LABEL_SLOTS
    labels = [0] * count
    first_labels = [0] * count
    is_new = (~touches_above).tolist()
    first_group_last = first_group_last.tolist()
    first = first.tolist()
    last = last.tolist()
    pairs = []
    next_label = 1
    overflow = False

    for i in range(count):
        if is_new[i]:
            if next_label <= LAST_LABEL:
                label = next_label
                next_label += 1
            else:
                label = OVERFLOW_LABEL
                overflow = True
        else:
            label = 0
        start_label = label

        for j in range(first[i], last[i]):
            # a run above is known by the label of its first pixel
            hint = first_labels[j]
            while parent[hint] != hint:
                parent[hint] = parent[parent[hint]]
                hint = parent[hint]

            if label == 0:
                label = hint
            elif hint != label:
                low, high = (label, hint) if label < hint else (hint, label)
                pairs.append((low, high))
                if high == OVERFLOW_LABEL:
                    taint[low] = True
                else:
                    parent[high] = low
                    taint[low] = taint[low] or taint[high]
                label = low
            if j == first_group_last[i] - 1:
                start_label = label

        first_labels[i] = start_label
        labels[i] = label

    return Labeling(rows=rows, x0=x0, x1=x1,
                    labels=np.array(labels, dtype=np.int64),
                    is_new=np.array(is_new, dtype=bool),
                    labels_given=next_label - 1, label_overflow=overflow,
                    pairs=pairs, parent=parent, taint=taint)


def label_plane(opened, labeling):
    plane = np.zeros(opened.shape, dtype=np.uint16)
    lengths = labeling.x1 - labeling.x0 + 1
    plane[opened] = np.repeat(labeling.labels, lengths).astype(np.uint16)
    return plane


def ring_offsets():
    offsets = [(dy, dx) for dy in range(-3, 4) for dx in range(-3, 4) if (dy, dx) != (0, 0)]
    return sorted(offsets, key=lambda o: (max(abs(o[0]), abs(o[1])), o[0], o[1]))


def attribute_halo(plane, opened, c, rflag, regs):
    height, width = plane.shape
    padded = np.zeros((height + 6, width + 6), dtype=np.uint16)
    padded[3:-3, 3:-3] = plane

    chosen = np.zeros((height, width), dtype=np.uint16)
    for dy, dx in ring_offsets():
        window = padded[3 + dy:3 + dy + height, 3 + dx:3 + dx + width]
        np.copyto(chosen, window, where=chosen == 0)

    halo = (~opened) & (c >= regs.halo_floor) & (c < regs.sat_level) & (~rflag)
    chosen[~halo] = 0
    chosen[chosen == OVERFLOW_LABEL] = 0
    return chosen
