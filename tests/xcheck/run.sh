#!/bin/bash
# Four-state Icarus run of agnomen_acu: no control output may be unknown after
# reset. A second run drives unknown valids into the design and must fail, to
# show that the check can see an unknown at all.
# Usage: tests/xcheck/run.sh [base|final|eco1]
set -u
cd "$(dirname "$0")/../.."

variant=${1:-base}
out=build/xcheck/$variant
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
design=designs/$variant.json
defines="-DFUNCTIONAL $(python3 -c "import json; print(' '.join('-D' + d for d in json.load(open('$design'))['defines']))")"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")

# The kit's cell models carry specify paths that Icarus reports as unsupported
# and then ignores, which is what we want in a zero-delay run.
if ! iverilog -g2012 $defines -o "$out/xcheck.vvp" -s acu_xcheck_tb \
    tests/xcheck/acu_xcheck_tb.v $rtl \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | tail -20
  echo "XCHECK FAIL: $variant does not compile"
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/clean.log" 2>&1
vvp -n "$out/xcheck.vvp" +xinject > "$out/inject.log" 2>&1

status=0
if ! grep -q "^XCHECK PASS" "$out/clean.log"; then
  grep "^XCHECK" "$out/clean.log" | head -12
  echo "XCHECK FAIL: $variant has unknown control outputs after reset"
  status=1
fi
if ! grep -q "^XCHECK INJECTED: [1-9]" "$out/inject.log"; then
  echo "XCHECK FAIL: unknown valids driven into $variant were not seen at its outputs"
  status=1
fi
[ $status -eq 0 ] && echo "XCHECK PASS: $variant"
exit $status
