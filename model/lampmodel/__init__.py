from .frame import FrameResult, process_frame
from .objects import LampObject
from .packets import pack_record, raw_window_datagrams, unpack_record
from .registers import FrameState, Registers

__all__ = [
    "FrameResult",
    "FrameState",
    "LampObject",
    "Registers",
    "pack_record",
    "process_frame",
    "raw_window_datagrams",
    "unpack_record",
]
