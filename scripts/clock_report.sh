#!/bin/bash
# ----------------------------------------------------------------------------
# clock_report.sh
# Per-region clock report at both corners and modes
# ----------------------------------------------------------------------------

set -u

repo=$(cd "$(dirname "$0")/.." && pwd)

if [ -z "${ODB:-}" ] || [ -z "${OUT:-}" ]; then
    echo "usage: ODB=database OUT=report.md [WORK=folder] [SRAM_LIB=lib] [SPEF_SLOW=spef SPEF_FAST=spef | GLOBAL_ROUTE=1] $0" >&2
    exit 2
fi

# The sessions run in the work folder, where extraction leaves its files
OUT=$(realpath -m "$OUT")
work=$(realpath -m "${WORK:-$(dirname "$OUT")/clock_report}")
export ODB=$(realpath -m "$ODB")
export SRAM_LIB=$(realpath -m "${SRAM_LIB:-$repo/build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib}")
spef_slow=${SPEF_SLOW:+$(realpath -m "$SPEF_SLOW")}
spef_fast=${SPEF_FAST:+$(realpath -m "$SPEF_FAST")}
seconds=${CLOCK_REPORT_TIMEOUT:-1200}

# Functional mode ties scan_en low, so the flow's setting must not leak in
unset SCAN_EN_FREE

mkdir -p "$work" "$(dirname "$OUT")"
rm -f "$work"/slow_* "$work"/fast_* "$work"/slow.spef "$work"/fast.spef

# ============================================================================
# Sessions
# ============================================================================

# One corner per session. The functional run of a routed database extracts
# the corner's SPEF, which the shift run then reads.
run_corner() {
    local corner=$1
    local given=$2
    local spef=$given
    for mode in func shift; do
        local structure=0
        if [ "$corner" = slow ] && [ "$mode" = func ]; then
            structure=1
        fi
        local start=$(date +%s)
        MODE=$mode CORNER=$corner PART=$work/${corner}_$mode STRUCTURE=$structure \
        SPEF=$spef SPEF_OUT=$work/$corner.spef \
            timeout "$seconds" openroad -exit -no_init -no_splash -threads 2 \
            "$repo/scripts/clock_report.tcl" > "$work/${corner}_$mode.log" 2>&1
        echo $? > "$work/${corner}_$mode.rc"
        echo $(( $(date +%s) - start )) > "$work/${corner}_$mode.seconds"
        if [ -z "$given" ] && [ -f "$work/$corner.spef" ]; then
            spef=$work/$corner.spef
        fi
    done
}

cd "$work" || exit 2
run_corner slow "$spef_slow" &
run_corner fast "$spef_fast" &
wait

# ============================================================================
# Report
# ============================================================================

misses=0
errors=0
section=0
items=""

# Numbers the heading on a part's first line
numbered() {
    section=$((section + 1))
    sed "1s/^## /## $section /" "$1"
}

{
    echo "# bolan_rrx per-region clock report"
    echo
    echo "The figures below were measured on $(realpath "$ODB")."
    echo
    echo "Insertion delay is the late arrival of the clock's rising edge at a sink's"
    echo "clock pin, counted from the clock's port, with the constraints' derates."
    echo "Skew is the largest minus the smallest insertion delay over every flop"
    echo "clock pin and SRAM clock pin (clk0, clk1) of one tree. Pair skew is the"
    echo "largest launch minus capture latency between registers with a timed"
    echo "path, after reconvergence pessimism removal and without uncertainty."
    echo "Enable depth counts every cell between the enable flop's Q and the"
    echo "gate's GATE pin, buffers and inverters included. The shift mode drives"
    echo "both trees from scan_clk, so its gate arrival and insertion delay are"
    echo "given without a limit. The SRAM has a typical view only, so its clock"
    echo "pin load is the typical one at both corners."
    echo
    if [ -f "$work/slow_func.structure.md" ]; then
        numbered "$work/slow_func.structure.md"
    else
        section=$((section + 1))
        echo "## $section Tree structure"
        echo
        echo "Not measured (log $work/slow_func.log)."
        echo
    fi
    for corner in slow fast; do
        for mode in func shift; do
            part=$work/${corner}_$mode
            rc=$(cat "$part.rc" 2>/dev/null || echo none)
            if [ -f "$part.md" ]; then
                numbered "$part.md"
            else
                section=$((section + 1))
                echo "## $section $mode mode, $corner corner"
                echo
                echo "Not measured: the session ended with exit code $rc (log $part.log)."
                echo
            fi
            if [ ! -f "$part.status" ] || [ "$rc" = none ] || [ "$rc" -gt 2 ]; then
                errors=$((errors + 1))
                items="$items- error $mode $corner: the session ended with exit code $rc"$'\n'
            fi
            if [ -f "$part.status" ]; then
                misses=$((misses + $(grep -c '^miss ' "$part.status")))
                errors=$((errors + $(grep -c '^error ' "$part.status")))
                items="$items$(sed 's/^/- /' "$part.status")"$'\n'
            fi
        done
    done
    section=$((section + 1))
    echo "## $section Items over their limits or not measured"
    echo
    items=$(echo -n "$items" | sed '/^$/d')
    echo "${items:-None.}"
    echo
    times=""
    for part in slow_func slow_shift fast_func fast_shift; do
        times="$times, ${part/_/ } $(cat "$work/$part.seconds" 2>/dev/null || echo "?") s"
    done
    echo "The sessions took${times#,}."
    echo
    if [ "$errors" -gt 0 ]; then
        echo "Verdict: INCOMPLETE (not measured $errors, over the limits $misses)"
    elif [ "$misses" -gt 0 ]; then
        echo "Verdict: MISS (over the limits $misses)"
    else
        echo "Verdict: PASS"
    fi
} > "$OUT"

tail -n 1 "$OUT"
if [ "$errors" -gt 0 ]; then
    exit 2
elif [ "$misses" -gt 0 ]; then
    exit 1
fi
exit 0
