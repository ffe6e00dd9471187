#!/usr/bin/env bash
# make model: compile and run every Murphi model with rumur, then switch on
# each failure mode of the review and require its counterexample
set -euo pipefail

cd "$(dirname "$0")"
BUILD=${BUILD:-$PWD/../build/formal}
LIMIT=${LIMIT:-300}
# one thread, so that a failure mode always meets the same first error
THREADS=${THREADS:-1}
mkdir -p "$BUILD"

# rumur from its Debian package, installed when absent
if ! command -v rumur > /dev/null; then
  export DEBIAN_FRONTEND=noninteractive
  if ! { apt-get update -q && apt-get install -y -q rumur; } >&2; then
    echo "rumur not found, and apt-get could not install the package rumur" >&2
    exit 1
  fi
  command -v rumur > /dev/null || { echo "rumur not found after installing it" >&2; exit 1; }
fi

status=0

# build NAME SOURCE [CONST=VALUE ...]
build() {
  local name=$1 source=$2
  shift 2
  cp "$source" "$BUILD/$name.m"
  for setting in "$@"; do
    sed -i "s/^  ${setting%%=*}: [0-9]*;/  ${setting%%=*}: ${setting#*=};/" "$BUILD/$name.m"
    grep -q "^  ${setting%%=*}: ${setting#*=};" "$BUILD/$name.m"
  done
  rumur --threads "$THREADS" --deadlock-detection stuttering "$BUILD/$name.m" -o "$BUILD/$name.c"
  cc -O2 -mcx16 -std=c11 "$BUILD/$name.c" -o "$BUILD/$name" -lpthread
}

# an undecided or timed-out run fails like an error
expect_pass() {
  local name=$1
  local rc=0
  timeout "$LIMIT" "$BUILD/$name" > "$BUILD/$name.log" 2>&1 || rc=$?
  if [ $rc -eq 0 ] && grep -q "No error found" "$BUILD/$name.log"; then
    echo "pass  $name: $(grep -E 'states, .* rules fired' "$BUILD/$name.log" | tr -s ' \t' ' ')"
  else
    echo "FAIL  $name (exit $rc), see $BUILD/$name.log"
    status=1
  fi
}

expect_error() {
  local name=$1 message=$2
  local rc=0
  timeout "$LIMIT" "$BUILD/$name" > "$BUILD/$name.log" 2>&1 || rc=$?
  if [ $rc -ne 124 ] && grep -q -F "$message" "$BUILD/$name.log"; then
    echo "pass  $name: counterexample \"$message\""
  else
    echo "FAIL  $name (exit $rc): expected \"$message\", see $BUILD/$name.log"
    status=1
  fi
}

# label lifecycle
build lifecycle label_lifecycle.m
expect_pass lifecycle

build lifecycle_held_halo label_lifecycle.m HELD_HALO=1
expect_error lifecycle_held_halo "halo update arrives behind its row-end mark"

build lifecycle_held_halo_ownership label_lifecycle.m HELD_HALO=1 ORDER_CHECK=0
expect_error lifecycle_held_halo_ownership "update of a collected label still in flight"

build lifecycle_frame_state label_lifecycle.m FRAME_STATE=1
expect_error lifecycle_frame_state 'invariant "a free label is neither live nor 2047" failed'

build lifecycle_overflow_linked label_lifecycle.m OVERFLOW_LINKED=1
expect_error lifecycle_overflow_linked 'invariant "table entries of a live label stay in its set" failed'

build lifecycle_no_sweep label_lifecycle.m NO_SWEEP=1
expect_error lifecycle_no_sweep "tainted set left uncollected at the end of the frame"

build lifecycle_reuse label_lifecycle.m REUSE_WITNESS=1
expect_error lifecycle_reuse "witness: a label is given a second time in one frame"

build lifecycle_keep_earlier label_lifecycle.m KEEP_EARLIER=1
expect_error lifecycle_keep_earlier "untainted set"

exit $status
