#!/bin/bash
# The scan shift simulation must fail on a netlist with a flop dropped from
# a chain and on one with two scan inputs swapped.
# It alters the netlist that tests/scan/run.sh last simulated for BUILD.
# Usage: tests/scan/test_corrupt.sh [BUILD]
set -u
cd "$(dirname "$0")/../.."

build=${1:-base}
clean=${SCAN_DIR:-build/h_scan/$build}
netlist=$clean/netlist.v
chains=$clean/scan_chains.txt
out=$clean/corrupt
mkdir -p "$out"
for file in "$netlist" "$chains"; do
  [ -f "$file" ] || { echo "SCAN TEST FAIL: no $file, run tests/scan/run.sh $build first"; exit 1; }
done

status=0
for fault in drop swap; do
  if ! python3 tests/scan/corrupt_netlist.py $fault "$netlist" "$out/$fault.v" > "$out/$fault.txt"; then
    echo "SCAN TEST FAIL: $fault: could not alter $netlist"
    status=1
    continue
  fi
  head -1 "$out/$fault.txt"

  if SCAN_DIR=$out/$fault tests/scan/run.sh "$build" "$out/$fault.v" "$chains" > "$out/$fault.log" 2>&1; then
    echo "SCAN TEST FAIL: $fault: the simulation passed the altered netlist"
    status=1
    continue
  fi

  # Every chain the fault touches must be named, and no other
  expected=$(sed -n 's/^failing chains: //p' "$out/$fault.txt")
  named=$(sed -n 's/^SCAN FAIL: chain \([0-9]*\).*/\1/p' "$out/$fault.log" | sort -un | xargs)
  if [ -z "$named" ] || [ "$named" != "$expected" ]; then
    tail -5 "$out/$fault.log"
    echo "SCAN TEST FAIL: $fault: failing chains '$named', expected '$expected'"
    status=1
    continue
  fi
  grep -m2 "^SCAN FAIL: chain" "$out/$fault.log"
  echo "SCAN TEST PASS: $fault: the simulation failed, as it must, naming chains: $named"
done
exit $status
