#!/bin/sh
# ============================================================================
# reset_negative.sh  --  reset bench against faulty register ports
# ============================================================================
#
# Usage: tb/reset_negative.sh WORK RTL_FILE...
# RESET_SIM, RESET_MODELS, RESET_TB and PORT_SIM come from tb/reset.mk. Each
# fault is put into a copy of azdec_reg_port.v under WORK, never into the
# sources, and runs in the reset bench and in the port check
# (azdec_reg_port_reset_tb.sv); it counts as caught if either fails on it.

set -u

work=$1
shift
rtl="$*"
bench=$(cd "$(dirname "${RESET_TB:-}")" 2>/dev/null && pwd)/$(basename "${RESET_TB:-none}")

verdict() {
    echo "$1: reset bench test: $2"
    [ "$1" = PASS ]
    exit
}

[ -n "${RESET_SIM:-}" ] || verdict FAIL "RESET_SIM is not set (run through make)"
[ -f "$bench" ] || verdict FAIL "no reset bench at ${RESET_TB:-(RESET_TB not set)}"
[ -n "${PORT_SIM:-}" ] || verdict FAIL "PORT_SIM is not set (run through make)"
port_bench=$(cd "$(dirname "$0")" && pwd)/azdec_reg_port_reset_tb.sv
original=""
for file in $rtl; do
    [ -f "$file" ] || verdict FAIL "missing $file"
    [ "$(basename "$file")" = azdec_reg_port.v ] && original=$file
done
[ -n "$original" ] || verdict FAIL "azdec_reg_port.v is not among the RTL files"

faults=0
caught=0
bench_misses=""

# name, description, sed expression on azdec_reg_port.v, bench plusargs,
# and the error that the bench must report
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
    command="$(echo "$RESET_SIM" | sed 's/{files}/files.f/') ${4:-}"
    (cd "$folder" && sh -c "$command") > "$folder/sim.log" 2>&1
    status=$?
    first=$(grep -m 1 '^ERROR at' "$folder/sim.log")
    by_bench=0
    if [ $status -ne 0 ] && grep -q '^RESET BENCH FAIL' "$folder/sim.log" && [ -n "$first" ] &&
       grep -q "^ERROR.*$5" "$folder/sim.log"; then
        by_bench=1
    fi

    port_sources=""
    for file in $sources; do
        case $(basename "$file") in
            azdec_reg_port.v|azdec_reset_sync.v|azdec_sync.v) port_sources="$port_sources $file" ;;
        esac
    done
    printf '%s\n' "$port_bench" $port_sources > "$folder/port_files.f"
    command="$(echo "$PORT_SIM" | sed 's/{files}/port_files.f/') ${4:-}"
    (cd "$folder" && sh -c "$command") > "$folder/port.log" 2>&1
    port_status=$?
    port_first=$(grep -m 1 '^ERROR at' "$folder/port.log")
    by_port=0
    if [ $port_status -ne 0 ] && grep -q '^PORT RESET CHECK FAIL' "$folder/port.log" && [ -n "$port_first" ]; then
        by_port=1
    fi

    if [ $by_bench -eq 1 ] || [ $by_port -eq 1 ]; then
        caught=$((caught + 1))
        echo "$1 ($2): caught by the reset bench $( [ $by_bench -eq 1 ] && echo yes || echo NO), by the port check $( [ $by_port -eq 1 ] && echo yes || echo no)"
        [ $by_bench -eq 1 ] && echo "    reset bench: $first"
        [ $by_port -eq 1 ] && echo "    port check:  $port_first"
    else
        echo "$1 ($2): NOT caught (reset bench exit $status as '$5', port check exit $port_status), logs in $folder"
    fi
    [ $by_bench -eq 1 ] || bench_misses="$bench_misses $1"
}

# Either end cleared by the other pin at once, which changes its flops
# between their clock edges
try_fault core_at_once "core end cleared at once by rst_reg_n" \
    '/u_back_rst_sync/,/);/ s/(rst_core_n),/(rst_core_n \& rst_reg_n),/' '' 'access strobe changed'
try_fault reg_at_once "register end cleared at once by rst_core_n" \
    '/u_front_rst_sync/,/);/ s/(rst_reg_n),/(rst_reg_n \& rst_core_n),/' '' 'reg_ack and reg_rdata changed'

# Either end left alone by the other pin
try_fault core_end "core end not cleared by rst_reg_n" \
    '/u_back_rst_sync/,/);/ s/(rst_reg_n)/(1'"'"'b1)/' '' ''
try_fault reg_end "register end not cleared by rst_core_n" \
    '/u_front_rst_sync/,/);/ s/(rst_core_n)/(1'"'"'b1)/' '' ''

# The toggles and the held read data cleared by either end alone, and the
# held request following the pins while the core end may still use it
try_fault toggles_alone "toggles cleared by either end alone" \
    's/toggle_rst_n = front_rst_n | back_rst_n/toggle_rst_n = front_rst_n \& back_rst_n/' '' ''
# The sign-off's mutant of the toggles' clear at 175 MHz (run 049), which
# the twelve bench runs leave alive
try_fault toggles_front "toggles cleared by the front end alone" \
    's/toggle_rst_n = front_rst_n | back_rst_n/toggle_rst_n = front_rst_n/' '' ''
try_fault held_in_reset "held request not frozen in a front end reset, at 25/50 MHz" \
    's/if (!request \&\& front_rst_n) begin/if (!request) begin/' \
    '+core_period_ps=40000 +reg_period_ps=20000 +reset_ns=540' 'access not requested'

# A one-cycle launch pulse in place of the request toggle. clk_core samples
# it at 155 MHz whatever clk_reg, and at 25 MHz with clk_reg at 25 MHz, so
# only clk_core at 25 MHz with clk_reg at 50 MHz can miss it.
try_fault launch_pulse "request crossing by a clk_reg pulse, at 25/50 MHz" \
    '/u_request_sync/,/);/ s/(request_toggle)/(launch)/; s/request_delay_1 ^ request_delay_2/request_delay_1 \& ~request_delay_2/' \
    '+core_period_ps=40000 +reg_period_ps=20000 +reset_ns=540' ''

[ -z "$bench_misses" ] || echo "the reset bench alone misses:$bench_misses"
if [ $caught -eq $faults ]; then
    verdict PASS "all $faults faults caught"
fi
verdict FAIL "$caught of $faults faults caught"
