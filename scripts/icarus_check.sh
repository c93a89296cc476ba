#!/usr/bin/env bash
# Icarus check of the whole top
set -euo pipefail

# Take the check name and any parameter of its bench (NAME=VALUE)
check=${1:?usage: icarus_check.sh fourstate|probe|merge_cost [NAME=VALUE ...]}
shift
if [ ! -f "$(dirname "$0")/../tests/${check}_tb.v" ]; then
    echo "[$check] FAIL: no bench tests/${check}_tb.v"
    exit 1
fi

# Give each parameter set its own work folder and result line
overrides=()
label=$check
folder=$check
for setting in "$@"; do
    if [[ ! $setting =~ ^[A-Za-z_][A-Za-z0-9_]*=[0-9]+$ ]]; then
        echo "[$check] FAIL: parameter '$setting' is not NAME=NUMBER"
        exit 1
    fi
    overrides+=("-P${check}_tb.$setting")
    label="$label $setting"
    folder="${folder}_${setting/=/}"
done

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/checks/$folder}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Take the clock gate model out of the cell library
# Icarus rejects the conditional edge paths elsewhere in the library file, so
# only the one cell and its latch primitive are compiled.
cells=$kit/sg13g2_stdcell/verilog
echo '`timescale 1ns/10ps' > "$work/sg13g2_slgcp_1.v"
sed -n '/^module sg13g2_slgcp_1 /,/^endmodule/p' "$cells/sg13g2_stdcell.v" >> "$work/sg13g2_slgcp_1.v"
if ! grep -q '^endmodule' "$work/sg13g2_slgcp_1.v"; then
    echo "[$check] FAIL: sg13g2_slgcp_1 not found in the cell model"
    exit 1
fi

# Compile
sram=$kit/sg13g2_sram/verilog
rm -f "$work/$check.vvp"
echo "[$label] compiling $rtl"
iverilog -g2012 -DFUNCTIONAL -I "$root/tests" -o "$work/$check.vvp" -s ${check}_tb "${overrides[@]}" \
    "$root/tests/${check}_tb.v" "$rtl"/*.v \
    "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$work/sg13g2_slgcp_1.v" "$cells/sg13g2_udp.v" > "$work/compile.log" 2>&1 || {
    cat "$work/compile.log"
    echo "[$label] FAIL: compile error"
    exit 1
}
cat "$work/compile.log"

# Simulate
echo "[$label] simulating"
set +e
timeout 1200 vvp -n "$work/$check.vvp" | tee "$work/sim.log"
status=${PIPESTATUS[0]}
set -e
if [ "$status" -ne 0 ]; then
    echo "[$label] FAIL: simulator exit status $status"
    exit 1
fi
if grep -q "\[$check\] FAIL" "$work/sim.log" || ! grep -q "^\[$check\] PASS$" "$work/sim.log"; then
    echo "[$label] FAIL"
    exit 1
fi
echo "[$label] PASS"
