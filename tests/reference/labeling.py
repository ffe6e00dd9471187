from dataclasses import dataclass

import numpy as np

LAST_LABEL = 2046
OVERFLOW_LABEL = 2047


def two_pass(mask):
    mask = np.asarray(mask, dtype=bool)
    height, width = mask.shape
    provisional = np.zeros((height + 1, width + 2), dtype=np.int32)
    parent = [0]

    def find(label):
        while parent[label] != label:
            parent[label] = parent[parent[label]]
            label = parent[label]
        return label

    # first pass: provisional labels and the equivalence table
    ys, xs = np.nonzero(mask)
    for y, x in zip(ys.tolist(), xs.tolist()):
        row = y + 1
        col = x + 1
        above = provisional[row - 1]
        neighbours = [n for n in (provisional[row, col - 1], above[col - 1], above[col], above[col + 1]) if n]
        if not neighbours:
            label = len(parent)
            parent.append(label)
        else:
            roots = {find(int(n)) for n in neighbours}
            label = min(roots)
            for root in roots:
                parent[root] = label
        provisional[row, col] = label

    # second pass: resolve every provisional label, then renumber roots in order of appearance
    resolved = np.array([find(label) for label in range(len(parent))], dtype=np.int32)
    roots = np.unique(resolved[1:]) if len(parent) > 1 else np.zeros(0, dtype=np.int32)
    number = np.zeros(len(parent), dtype=np.int32)
    number[roots] = np.arange(1, len(roots) + 1, dtype=np.int32)
    components = number[resolved][provisional[1:, 1:-1]]
    return components, len(roots)


@dataclass
class Runs:
    row: np.ndarray
    start: np.ndarray
    end: np.ndarray
    component: np.ndarray
    new: np.ndarray
    label: np.ndarray


def runs_of(mask, components, allocation="group"):
    mask = np.asarray(mask, dtype=bool)
    height, width = mask.shape
    padded = np.zeros((height, width + 2), dtype=np.int8)
    padded[:, 1:-1] = mask
    edges = np.diff(padded, axis=1)
    row, start = np.nonzero(edges == 1)
    end_row, end = np.nonzero(edges == -1)
    end = end - 1
    assert np.array_equal(row, end_row)

    # a run touches the previous row when any mask pixel lies in columns start-1 to end+1 above it
    cumulative = np.zeros((height + 1, width + 1), dtype=np.int32)
    cumulative[1:, 1:] = np.cumsum(mask, axis=1)
    left = np.maximum(start - 1, 0)
    right = np.minimum(end + 1, width - 1)
    if allocation == "group":
        # the labeler decides in the run's first group, before the rest of the run is seen
        right = np.minimum(np.minimum(end, start | 3) + 1, width - 1)
    elif allocation != "run":
        raise ValueError(f"unknown allocation rule {allocation!r}")
    touched = cumulative[row, right + 1] - cumulative[row, left] > 0

    new = ~touched
    order = np.cumsum(new)
    label = np.where(new, np.where(order <= LAST_LABEL, order, OVERFLOW_LABEL), 0).astype(np.int32)
    return Runs(row, start, end, components[row, start], new, label)


@dataclass
class Allocation:
    labels_needed: int
    labels_given: int
    label_overflow: bool
    root: np.ndarray
    tainted: np.ndarray


def allocate(runs, count):
    root = np.full(count + 1, OVERFLOW_LABEL, dtype=np.int32)
    tainted = np.zeros(count + 1, dtype=bool)
    fresh = runs.new
    needed = int(fresh.sum())

    # the first run of a component in raster order always needs a new label
    seen = np.zeros(count + 1, dtype=bool)
    for component, label in zip(runs.component[fresh].tolist(), runs.label[fresh].tolist()):
        if not seen[component]:
            seen[component] = True
            root[component] = label
        if label == OVERFLOW_LABEL:
            tainted[component] = True
    root[0] = 0
    tainted[0] = False
    return Allocation(needed, min(needed, LAST_LABEL), needed > LAST_LABEL, root, tainted)
