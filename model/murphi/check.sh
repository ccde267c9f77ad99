#!/bin/sh
# Check the gather and output-stage protocol models with Rumur

here=$(cd "$(dirname "$0")" && pwd)
models=${MODEL_DIR:-$here}
out=${BUILD_DIR:-$here/../../build/murphi}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-300}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "check.sh: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$out" || exit 1

status=0
for name in gather out_stage; do
  log=$out/$name.log
  : > "$log"

  if [ ! -f "$models/$name.m" ]; then
    echo "$name: FAIL, $models/$name.m missing"
    status=1
    continue
  fi

  if ! rumur --threads "$threads" --colour off --output "$out/$name.c" "$models/$name.m" >> "$log" 2>&1; then
    echo "$name: FAIL, rumur could not read the model (see $log)"
    status=1
    continue
  fi

  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" >> "$log" 2>&1; then
    echo "$name: FAIL, verifier did not compile (see $log)"
    status=1
    continue
  fi

  timeout "$limit" "$out/$name" >> "$log" 2>&1
  rc=$?
  explored=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, [0-9]* rules fired in \([0-9]*s\)\.$/\1 states in \2/p' "$log" | tail -n 1)

  # Rumur exits 0 with "No error found" only when every property, cover and liveness held.
  if [ "$rc" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$explored" ]; then
    echo "$name: pass, $explored"
  elif [ "$rc" -eq 124 ]; then
    echo "$name: FAIL, no result within ${limit}s (see $log)"
    status=1
  else
    reason=$(grep -m 1 -E "Assertion failed|Invariant|violated|deadlock|not hit|undefined|out-of-range" "$log" | sed -e 's/^[[:space:]]*//' -e 's/[^ ]*\.m:[0-9.-]*: //')
    echo "$name: FAIL, ${reason:-verifier exit code $rc}${explored:+, $explored} (see $log)"
    status=1
  fi
done
exit $status
