import numpy as np

from reference import (HALO_OFFSETS, LAST_LABEL, OVERFLOW_LABEL, allocate, halo_owner, runs_of,
                       two_pass)


def mask_from(rows):
    return np.array([[ch == "#" for ch in row] for row in rows], dtype=bool)


def test_diagonal_pixels_join():
    mask = mask_from([
        "#...",
        ".#..",
        "..#.",
        "...#",
    ])
    components, count = two_pass(mask)
    assert count == 1
    assert set(components[mask].tolist()) == {1}


def test_components_numbered_by_first_pixel():
    mask = mask_from([
        "....###",
        "##.....",
        "##..#..",
    ])
    components, count = two_pass(mask)
    assert count == 3
    assert components[0, 4] == 1 and components[1, 0] == 2 and components[2, 4] == 3


def test_u_shape_is_one_component_with_two_new_labels():
    mask = mask_from([
        "###...###",
        "###...###",
        "#########",
    ])
    components, count = two_pass(mask)
    assert count == 1
    runs = runs_of(mask, components)
    assert runs.new.tolist() == [True, True, False, False, False]
    assert runs.label.tolist()[:2] == [1, 2]


def test_comb_merges_on_its_last_row():
    mask = mask_from([
        "#.#.#.#",
        "#.#.#.#",
        "#######",
    ])
    components, count = two_pass(mask)
    assert count == 1
    assert int(runs_of(mask, components).new.sum()) == 4


def test_group_rule_gives_a_label_to_a_run_starting_left_of_the_run_above():
    # a run on columns 1998 to 2016 under a run on 2004 to 2010
    mask = np.zeros((2, 2048), dtype=bool)
    mask[0, 2004:2011] = True
    mask[1, 1998:2017] = True
    components, count = two_pass(mask)
    assert count == 1
    assert runs_of(mask, components, "run").new.tolist() == [True, False]
    assert runs_of(mask, components, "group").new.tolist() == [True, True]


def test_taint_after_last_label():
    # LAST_LABEL single pixels need every label, then a U needs two more
    width = 3 * 64
    rows = (LAST_LABEL + 63) // 64
    mask = np.zeros((2 * rows + 4, width), dtype=bool)
    for index in range(LAST_LABEL - 1):
        mask[2 * (index // 64), 3 * (index % 64)] = True
    u_row = 2 * rows
    mask[u_row, 0:3] = True
    mask[u_row, 6:9] = True
    mask[u_row + 1, 0:9] = True
    mask[u_row + 3, 20] = True
    components, count = two_pass(mask)
    runs = runs_of(mask, components)
    allocation = allocate(runs, count)
    assert allocation.labels_needed == LAST_LABEL + 2
    assert allocation.labels_given == LAST_LABEL and allocation.label_overflow
    u = components[u_row, 0]
    assert allocation.root[u] == LAST_LABEL and allocation.tainted[u]
    assert allocation.root[components[u_row + 3, 20]] == OVERFLOW_LABEL
    assert not allocation.tainted[components[0, 0]]


def test_halo_offset_order():
    assert len(HALO_OFFSETS) == 48
    assert HALO_OFFSETS[:8] == ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))
    assert HALO_OFFSETS[8] == (-2, -2) and HALO_OFFSETS[-1] == (3, 3)


def test_halo_goes_to_nearest_core_and_ties_to_raster_order():
    opened = np.zeros((9, 12), dtype=bool)
    opened[4, 2] = True
    opened[4, 8] = True
    components, _ = two_pass(opened)
    c = np.full(opened.shape, 1000)
    flag = np.zeros(opened.shape, dtype=bool)
    owner = halo_owner(opened, components, c, flag, 256, 4000)
    # column 5 is three from both, the left core is first in the offset order (dx = -3)
    assert owner[4, 5] == 1 and owner[4, 6] == 2
    assert owner[4, 0] == 1 and owner[4, 11] == 2
    assert owner[0, 2] == 0 and owner[1, 2] == 1
    flag[4, 3] = True
    c[4, 4] = 4000
    owner = halo_owner(opened, components, c, flag, 256, 4000)
    assert owner[4, 3] == 0 and owner[4, 4] == 0
