from .compare import check_frame, compare_datagrams, compare_objects
from .labeling import LAST_LABEL, OVERFLOW_LABEL, allocate, runs_of, two_pass
from .objects import (AMBER, HALO_OFFSETS, MANTISSA_BITS, RED, WHITE, classify, halo_owner,
                      mantissas, reference_frame, store)
from .records import (RECORD_FIELDS, decode_header, decode_record, encode_record,
                      field_width, split_datagram)
