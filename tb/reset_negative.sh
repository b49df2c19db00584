#!/bin/sh
# ============================================================================
# reset_negative.sh  --  reset bench against faulty register ports
# ============================================================================
#
# Usage: tb/reset_negative.sh WORK RTL_FILE...
# RESET_SIM and RESET_MODELS come from tb/reset.mk. Each fault is put into a
# copy of azdec_reg_port.v under WORK, never into rtl/.

set -u

work=$1
shift
rtl="$*"
bench=$(cd "$(dirname "$0")" && pwd)/azdec_reset_tb.sv

verdict() {
    echo "$1: reset bench test: $2"
    [ "$1" = PASS ]
    exit
}

[ -n "${RESET_SIM:-}" ] || verdict FAIL "RESET_SIM is not set (run through make)"
original=""
for file in $rtl; do
    [ -f "$file" ] || verdict FAIL "missing $file"
    [ "$(basename "$file")" = azdec_reg_port.v ] && original=$file
done
[ -n "$original" ] || verdict FAIL "azdec_reg_port.v is not among the RTL files"

faults=0
caught=0

# name, description, sed expression on azdec_reg_port.v
try_fault() {
    faults=$((faults + 1))
    folder=$work/$1
    rm -rf "$folder"
    mkdir -p "$folder/rtl"
    sources=""
    for file in $rtl; do
        cp "$file" "$folder/rtl/"
        sources="$sources $(cd "$folder/rtl" && pwd)/$(basename "$file")"
    done
    sed -i "$3" "$folder/rtl/azdec_reg_port.v"
    if cmp -s "$original" "$folder/rtl/azdec_reg_port.v"; then
        echo "$1: the fault could not be applied"
        return
    fi

    printf '%s\n' $RESET_MODELS $sources "$bench" > "$folder/files.f"
    command=$(echo "$RESET_SIM" | sed 's/{files}/files.f/')
    (cd "$folder" && sh -c "$command") > "$folder/sim.log" 2>&1
    status=$?
    first=$(grep -m 1 '^ERROR at' "$folder/sim.log")
    if [ $status -ne 0 ] && grep -q '^RESET BENCH FAIL' "$folder/sim.log" && [ -n "$first" ]; then
        caught=$((caught + 1))
        echo "$1 ($2): caught, simulator exit $status"
        echo "    $first"
    else
        echo "$1 ($2): NOT caught, simulator exit $status, log $folder/sim.log"
    fi
}

try_fault core_end "core end not cleared by rst_reg_n" \
    '/u_back_rst_sync/,/);/ s/(both_rst_n)/(rst_core_n)/'
try_fault reg_end "register end not cleared by rst_core_n" \
    '/u_front_rst_sync/,/);/ s/(both_rst_n)/(rst_reg_n)/'

if [ $caught -eq $faults ]; then
    verdict PASS "all $faults faults caught"
fi
verdict FAIL "$caught of $faults faults caught"
