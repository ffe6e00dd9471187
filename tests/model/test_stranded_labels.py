import support  # noqa: F401
import numpy as np
from lampmodel import FrameState

from cases import recycling
from reference import decode_header
from reference.sets import label_sets
from support import directed_registers, run


def directed(painter, state=None):
    raw = painter.render()
    result, _, _ = run(raw, directed_registers(raw), state)
    assert np.array_equal(result.opened, painter.mask)
    return result, label_sets(result.opened)


def test_stranded_sets_hold_every_label_until_the_sweep():
    result, ref = directed(recycling.stranded())
    assert sorted(found.allocations for found in ref.swept) == sorted(recycling.STRANDED_SETS)
    assert all(found.tainted and found.last_row == recycling.STRANDED_LAST_ROW for found in ref.swept)
    assert sum(recycling.STRANDED_SETS) == recycling.LAST_LABEL

    header = decode_header(result.datagrams[0])
    assert result.label_overflow and header["labels_given"] == recycling.LAST_LABEL
    assert header["tainted"] == len(recycling.STRANDED_SETS) and header["untainted"] == 0
    assert not result.sent


def test_without_the_bases_the_labels_come_back_for_the_late_cores():
    result, ref = directed(recycling.stranded(bases=False))
    assert not ref.swept and not result.label_overflow
    assert result.labels_given == recycling.LAST_LABEL + recycling.LATE_CORES
    assert result.untainted_count == len(recycling.STRANDED_SETS) + recycling.LATE_CORES


def test_next_frame_starts_with_every_label():
    state = FrameState()
    directed(recycling.stranded(), state)
    result, ref = directed(recycling.stranded(bases=False), state)
    assert not ref.swept and result.labels_given == recycling.LAST_LABEL + recycling.LATE_CORES
