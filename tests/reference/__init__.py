from .compare import check_frame, compare_datagrams, compare_objects
from .labeling import LAST_LABEL, OVERFLOW_LABEL, allocate, runs_of, two_pass
from .objects import HALO_OFFSETS, RED, WHITE, classify, halo_owner, reference_frame
from .records import (RECORD_FIELDS, decode_header, decode_record, encode_record,
                      field_width, split_datagram)
