#!/bin/bash
# ECO 1 bench against the frozen RTL of both revisions
# The patched bench (make eco1-copy) must read its own revision from ID on the
# base and the final revision, and +test=flood must fail on the final one,
# which has no syndrome reserve. Extra arguments are plusarg sets to run on
# both. The Verilator flags are those of sign-off's bench.

set -u
cd "$(dirname "$0")/../.." || exit 2
out=build/eco1/frozen
bench=build/eco1/src/tb
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram48=$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
# RTL_DIR other than rtl shows that the script fails where the flood test passes
rtl_dir=${RTL_DIR:-rtl}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/final.json'))['files']))")

if [ ! -f "$bench/acu_tb.sv" ]; then
    echo "run_frozen: $bench/acu_tb.sv missing (make eco1-copy first)" >&2
    exit 2
fi
for file in "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram48" \
            "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [ -f "$file" ] || { echo "run_frozen: $file missing" >&2; exit 2; }
done
mkdir -p "$out"
{
    echo '/* verilator coverage_off */ /* verilator tracing_off */'
    echo '`timescale 1ns/1ps'
    cat "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram48" \
        "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    # Clock gate cell, a latch open while CLK is low
    cat <<'CELL'
`default_nettype wire
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic state;
  always_latch if (!CLK) state = GATE | SCE;
  assign GCLK = CLK & state;
endmodule
CELL
} > "$out/models.sv"

# build NAME [DEFINE]
build() {
    local name=$1 files=() f
    shift
    for f in $rtl; do files+=("$rtl_dir/$(basename "$f")"); done
    rm -rf "$out/$name"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
        --Mdir "$out/$name" --cc --main --exe --prefix Vbench --top-module acu_tb -o bench \
        --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
        "$@" -I"$bench" -Irtl -I. "$out/models.sv" "${files[@]}" "$bench/acu_tb.sv" \
        > "$out/$name.compile.log" 2>&1 \
    && make -s -C "$out/$name" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
        > "$out/$name.build.log" 2>&1
}

# run NAME LOG PLUSARGS...: the bench's exit line, and its status as PASS or FAIL
run() {
    local name=$1 log=$2
    shift 2
    prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/$name/bench" \
        +verilator+seed+1 "$@" +period_ns=7.3 > "$out/$log.log" 2>&1
    if grep -q '^BENCH PASS' "$out/$log.log" && ! grep -q '^BENCH FAIL' "$out/$log.log"; then
        echo "PASS  $name $*"
        return 0
    fi
    if grep -q '^BENCH FAIL' "$out/$log.log"; then
        echo "FAIL  $name $*"
        return 1
    fi
    echo "ERROR $name $*: no result (see $out/$log.log)"
    return 2
}

status=0
build base || { echo "run_frozen: base build failed, see $out/base.*.log" >&2; exit 2; }
build final -DACU_QUARANTINE || { echo "run_frozen: final build failed, see $out/final.*.log" >&2; exit 2; }

run base base.id +test=id +revision=0 || status=1
run final final.id +test=id +revision=1 || status=1
for extra in "$@"; do
    tag=$(echo "$extra" | tr -c 'a-zA-Z0-9=\n' '_')
    # shellcheck disable=SC2086
    run base "base.$tag" $extra || status=1
    # shellcheck disable=SC2086
    run final "final.$tag" $extra || status=1
done

run final final.flood +test=flood
case $? in
    1) echo "flood fails on the frozen final revision, as it must:"
       grep '^BENCH FAIL' "$out/final.flood.log" ;;
    0) echo "run_frozen: +test=flood passed on the frozen final revision" >&2; status=1 ;;
    *) echo "run_frozen: +test=flood did not run on the frozen final revision" >&2; status=2 ;;
esac
exit $status
