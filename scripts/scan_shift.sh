#!/usr/bin/env bash
# Mudgee-ROB scan shift simulation

set -u
usage="usage: scripts/scan_shift.sh [--fault] NETLIST CHAIN_REPORT [WORK_FOLDER]"

# Read the arguments
fault=0
if [ "${1:-}" = "--fault" ]; then
    fault=1
    shift
fi
if [ $# -lt 2 ]; then
    echo "$usage"
    echo "SCAN SHIFT FAIL"
    exit 1
fi
project_root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$1")
report=$(realpath -m "$2")
work=$(realpath -m "${3:-$project_root/build/scan/shift}")
pdk_root=${PDK_ROOT:-/opt/pdk}
cells=$pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$pdk_root/sky130A/libs.ref/sky130_sram_macros/verilog
time_limit=${SCAN_SHIFT_TIME_LIMIT:-3600}

fail() {
    echo "scan_shift: $1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$report" "$project_root/tb/scan_shift_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v"; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: netlist $netlist"
echo "scan_shift: chains from $report"

# Read the chain lengths
# Each chain line must give a length equal to the number of flop lines
# after it, and every chain from 0 to 7 must appear once.
awk -v out="$work/lengths" '
    /^#/ || /^$/ { next }
    /^chain / {
        if (NF != 6 || $2 !~ /^[0-7]$/ || $4 !~ /^[0-9]+$/ || ($2 in length_of)) { print "unparsed line " NR ": " $0; bad = 1; exit }
        chain = $2; length_of[chain] = $4; flops[chain] = 0; next
    }
    /^  [^ ]+$/ && chain != "" { flops[chain]++; next }
    { print "unparsed line " NR ": " $0; bad = 1; exit }
    END {
        if (bad) exit 1
        for (i = 0; i < 8; i++) {
            if (!(i in length_of)) { print "no chain " i; exit 1 }
            if (flops[i] != length_of[i]) { print "chain " i " lists " flops[i] " flops for a length of " length_of[i]; exit 1 }
            printf "+length%d=%d\n", i, length_of[i] > out
        }
    }' "$report" > "$work/report_check.log"
[ $? -eq 0 ] || fail "$(cat "$work/report_check.log")"
echo "scan_shift: chain lengths $(tr '\n' ' ' < "$work/lengths")"

# Move one SCD for the fault case
# The 50th flop of chain 6 takes the 49th flop's SCD net, so the 49th drops
# out of the chain and chain 6 shifts one bit short.
if [ $fault -eq 1 ]; then
    names=$(awk '/^chain 6 / { in6 = 1; next } /^chain / { in6 = 0 } in6 { n++; if (n == 49 || n == 50) print $1 }' "$report")
    skipped=$(echo "$names" | sed -n 1p | tr -d '\\')
    moved=$(echo "$names" | sed -n 2p | tr -d '\\')
    [ -n "$skipped" ] && [ -n "$moved" ] || fail "chain 6 is too short for the fault case"
    SKIPPED="\\$skipped" MOVED="\\$moved" awk '
        BEGIN { skipped = ENVIRON["SKIPPED"]; moved = ENVIRON["MOVED"] }
        FNR == 1 { pass++ }
        pass == 1 {
            if (index($0, " " skipped " ") && $0 ~ /^ *sky130_fd_sc_hd__/) inside = 1
            if (inside && match($0, /\.SCD\([^)]*\)/)) { scd = substr($0, RSTART, RLENGTH); inside = 0 }
            next
        }
        pass == 2 {
            if (index($0, " " moved " ") && $0 ~ /^ *sky130_fd_sc_hd__/) inside = 1
            if (inside && $0 ~ /\.SCD\(/) { sub(/\.SCD\([^)]*\)/, scd); inside = 0; done = 1 }
            print
        }
        END { if (scd == "" || !done) exit 1 }' "$netlist" "$netlist" > "$work/fault.v" \
        || fail "could not move the SCD of $moved in the netlist"
    echo "scan_shift: fault case, $moved takes the SCD net of $skipped"
    netlist=$work/fault.v
fi

# Make run-time copies of the SRAM models
# No chain passes through a macro. The kit's models stand in for them
# with their messages turned off, and with the memory declared ahead of its
# first use, which Icarus needs. Shifting drives their inputs at random,
# so the warning about a write and a read of one address becomes an empty
# statement.
for sram in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
        -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
        -e 's/\$display(\$time," WARNING: Writing and reading.*);$/;/' "$srams/$sram.v" > "$work/$sram.v"
    [ "$(grep -c "parameter VERBOSE = 0\|mem \[0:RAM_DEPTH-1\]" "$work/$sram.v")" -eq 2 ] || fail "could not adapt $sram"
    ! grep -q "WARNING: Writing and reading" "$work/$sram.v" || fail "could not quieten $sram"
done

# Compile
# FUNCTIONAL drops the kit's timing checks. UNIT_DELAY delays only the
# flops and latches by 1 ns, so clocks through gates and buffers arrive
# before any flop output moves.
echo "scan_shift: compiling"
start=$(date +%s)
timeout "$time_limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$netlist" "$project_root/tb/scan_shift_tb.sv" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "compile failed with status $status"; }
echo "scan_shift: compiled in $(( $(date +%s) - start )) s"

# Simulate
echo "scan_shift: shifting"
start=$(date +%s)
timeout "$time_limit" vvp -n "$work/scan_shift.vvp" $(cat "$work/lengths") 2>&1 | tee "$work/shift.log"
status=${PIPESTATUS[0]}
echo "scan_shift: simulated in $(( $(date +%s) - start )) s"
[ $status -ne 124 ] || fail "time-out after $time_limit s"

# Judge
verdict=fail
if [ $status -eq 0 ] && grep -qx "SCAN SHIFT PASS" "$work/shift.log" && ! grep -q "SCAN SHIFT FAIL" "$work/shift.log"; then
    verdict=pass
fi
if [ $fault -eq 1 ]; then
    if [ $verdict = pass ]; then
        echo "scan_shift: the faulty netlist passed"
        exit 1
    fi
    if ! grep -q "chain 6 cycle" "$work/shift.log" || grep -q "chain [0-57] cycle" "$work/shift.log"; then
        echo "scan_shift: the faulty netlist failed, but not on chain 6 alone"
        exit 1
    fi
    echo "scan_shift: the faulty netlist fails on chain 6 as it should"
    exit 0
fi
if [ $verdict = pass ]; then
    exit 0
fi
grep -qx "SCAN SHIFT FAIL" "$work/shift.log" || echo "SCAN SHIFT FAIL"
exit 1
