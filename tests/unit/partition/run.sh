#!/usr/bin/env bash
# Partition unit benches, failing if any build or run fails
set -u
cd "$(dirname "$0")/../../.."

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
work=${PARTITION_WORK:-build/partition}
rtl=${PARTITION_RTL:-rtl}
failed=0

# build NAME TOP [verilator arguments], then run NAME [plusargs]
build() {
    local name=$1
    local top=$2
    shift 2
    rm -rf "$work/obj_$name"
    if verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 2 "$@" \
            tests/unit/partition/$top.sv --top-module "$top" -Mdir "$work/obj_$name" \
            -o sim >"$work/$name.build.log" 2>&1 && [ -x "$work/obj_$name/sim" ]; then
        return 0
    fi
    echo "FAIL $name (build, see $work/$name.build.log)"
    failed=1
    return 1
}

run() {
    local name=$1
    shift
    local label="$name${1:+ $*}"
    local tag
    tag=$(printf '%s' "$*" | sed 's/+verilator+[^ ]*//g; s#tests/cases/##; s#[^A-Za-z0-9]\+#_#g; s/^_//; s/_$//')
    local log=$work/$name${tag:+_$tag}.log
    timeout 120 "$work/obj_$name/sim" "$@" >"$log" 2>&1
    if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS')" = 1 ] && ! grep -q 'BENCH FAIL\|ERROR' "$log"; then
        echo "PASS $label"
    else
        echo "FAIL $label (see $log)"
        failed=1
    fi
}

mkdir -p "$work"

if build collar bist_collar_tb $rtl/bist_collar_2p.sv $rtl/bist_collar_1p.sv \
        $rtl/sram_2p_256x32.sv $rtl/sram_1p_256x64.sv $sram_models; then
    run collar
fi

# two and four inputs, and two inputs with the partition's registered ready
for variant in merge2:2:0 merge4:4:0 merge2late:2:1; do
    IFS=: read -r name n late <<<"$variant"
    if build $name window_merge_tb -GN=$n -GLATE=$late $rtl/window_merge.sv; then
        for test in normal early stopped disabled restart latency rotation late_start from_inputs; do
            run $name +test=$test +verilator+seed+$n +verilator+rand+reset+2
        done
    fi
done

if build intake part_intake_tb $rtl/part_intake.sv $rtl/part_remap.sv $rtl/clock_gate.sv tb/models/sg13g2_slgcp_1.v; then
    for test in basic errors resync marks throughput stop abandon remap full restart; do
        run intake +test=$test +verilator+seed+7 +verilator+rand+reset+2
    done
fi

partition_rtl="$rtl/tpg_partition.sv $rtl/part_config.sv $rtl/part_intake.sv $rtl/part_remap.sv $rtl/window_merge.sv $rtl/tpg_lane.sv
    $rtl/lane_*.sv $rtl/reset_sync.sv $rtl/clock_gate.sv $rtl/sram_2p_256x32.sv $rtl/sram_1p_256x64.sv
    $rtl/bist_collar_2p.sv $rtl/bist_collar_1p.sv tb/models/sg13g2_slgcp_1.v $sram_models"
cases="smoke errors wrap resync discont stop rewind_one rewind_all rewind_pending rewind_step rewind_ahead rewind_edge"
if ! python3 tests/unit/partition/partition_cases.py "$work/cases" $cases resync_twice room >"$work/cases.log" 2>&1; then
    echo "FAIL partition cases (see $work/cases.log)"
    failed=1
elif build partition tpg_partition_tb $partition_rtl; then
    run partition +test=bist
    run partition +test=resync_twice +case=tests/cases/resync_twice +expect=$work/cases/resync_twice
    run partition +test=room +case=tests/cases/room +expect=$work/cases/room
    run partition +test=idle_beat +case=tests/cases/smoke +expect=$work/cases/smoke
    run partition +test=abandon_edge +case=tests/cases/smoke +expect=$work/cases/smoke
    for name in $cases; do
        for part in 0 1 2 3; do
            run partition +test=case +case=tests/cases/$name +expect=$work/cases/$name +part=$part \
                +verilator+seed+$((part + 1))
        done
    done
fi

exit $failed
