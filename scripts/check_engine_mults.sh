#!/usr/bin/env bash
# Elaboration of the engine size
# Usage: check_engine_mults.sh [legal value]   (4 unless given)
set -u -o pipefail
cd "$(dirname "$0")/.."

legal="${1:-4}"
models="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
files=(rtl/antenna/*.v rtl/common/hduc_ram_64x64.v rtl/common/hduc_ram_256x32.v rtl/common/hduc_clock_gate.v
       tb/models/sg13g2_slgcp_1.v "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
       "$models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
mkdir -p build/engine_mults
failures=0

# elaborate the partition at each accepted engine size
for mults in 3 4 5 6; do
    log="build/engine_mults/m$mults.log"
    verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GENGINE_MULTS=$mults \
        --top hduc_antenna "${files[@]}" > "$log" 2>&1
    status=$?
    if [ "$mults" = "$legal" ]; then
        if [ $status -eq 0 ]; then
            echo "ENGINE_MULTS=$mults elaborates, as it must"
        else
            echo "FAIL: ENGINE_MULTS=$mults does not elaborate; see $log"
            failures=$((failures + 1))
        fi
    elif [ $status -ne 0 ] && grep -q "hduc_engine_mults_must_be_4" "$log"; then
        echo "ENGINE_MULTS=$mults stops elaboration with its message, as it must"
    else
        echo "FAIL: ENGINE_MULTS=$mults does not stop elaboration on the size check; see $log"
        failures=$((failures + 1))
    fi
done

if [ $failures -eq 0 ]; then
    echo "PASS: only ENGINE_MULTS=$legal elaborates"
else
    echo "FAIL: $failures engine sizes behave otherwise than stated"
    exit 1
fi
