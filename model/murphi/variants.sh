#!/bin/sh
# Settings of the ring model that must each fail with the error named

set -u
out=$1
model=model/murphi/ring_handshake.m
status=0
mkdir -p "$out"

check() {
  name=$1 constant=$2 value=$3 expect=$4
  sed "s/^\(  $constant: \)[^;]*;/\1$value;/" "$model" > "$out/$name.m"
  if cmp -s "$model" "$out/$name.m"; then
    echo "model variant $name: no constant $constant in $model" >&2
    status=1
    return
  fi
  if ! rumur --threads 1 --deadlock-detection stuttering \
         --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1 ||
     ! gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model variant $name: did not build" >&2
    status=1
    return
  fi

  # A time-out or a pass is a failure of the variant.
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  if grep -q 'error(s) found' "$out/$name.log" && grep -qF "$expect" "$out/$name.log"; then
    echo "  $constant $value: $expect"
  else
    echo "model variant $name: expected \"$expect\", see $out/$name.log" >&2
    status=1
  fi
}

check settle-1 CONFIG_SETTLE 1 'applied configuration was not offered by the ring'
check settle-5 CONFIG_SETTLE 5 'no working configuration is corrupt'
check ring-reset-4 RING_RESET_CORE_STEPS 4 'ring_upd writes a shadow that a slice may copy'
check core-reset-2 CORE_RESET_RING_STEPS 2 'snapshot rewritten while the ring may load it'
check clear-2 CORE_CLEAR_STEPS 2 'carrier runs on the reset defaults'
check no-wait FIRST_CARRIER_WAITS false 'carrier runs on the reset defaults'
check reload-on-request RELOAD_CLEARS_ON_REQUEST true 'carrier runs on the reset defaults'

exit $status
