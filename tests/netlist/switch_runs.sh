#!/usr/bin/env bash
# Runs the clock-switch simulation at the 16 dclk_b offsets, each from its own random power-up state.
# SIMULATOR is the Verilator binary of the zero-delay run or the Icarus image (.vvp) of a timed run.
set -uo pipefail
simulator=$1
log_dir=$2
jobs=$3
mkdir -p "$log_dir"

run_offset() {
    if [[ $1 == *.vvp ]]; then
        vvp -n "$1" +offset="$3"
    else
        "$1" +offset="$3" +verilator+rand+reset+2 +verilator+seed+$(( $3 + 1 ))
    fi > "$2/offset_$3.log" 2>&1
}
export -f run_offset

start=$(date +%s)
seq 0 15 | xargs -P "$jobs" -I {} bash -c 'run_offset "$@"' _ "$simulator" "$log_dir" {}

failed=0
for offset in $(seq 0 15); do
    log=$log_dir/offset_$offset.log
    grep -h '^PULSES\|^OUTPUTS\|^STEADY\|^SWITCHING\|^DELAY\|^WIDTH' "$log"
    # Icarus reports an SDF entry that it cannot apply and then runs on without it. The message can
    # share a line with the output of the run, so it is found anywhere in a line. Only the Icarus
    # images are searched, because Verilator ends every failed run with "%Error: ... Verilog $stop",
    # which would hide the run's own FAIL lines behind an SDF message.
    if [[ $simulator == *.vvp ]] && grep -q 'SDF ERROR\|SDF WARNING\|Error: \|ERROR: ' "$log"; then
        grep -h 'SDF ERROR\|SDF WARNING\|Error: \|ERROR: ' "$log" | head -n 5
        echo "SWITCH FAIL offset $offset, the SDF was not applied in full, see $log"
        failed=$(( failed + 1 ))
    elif ! grep -q "^SWITCH PASS offset $offset\$" "$log"; then
        grep -h '^FAIL' "$log" | head -n 5
        echo "SWITCH FAIL offset $offset, see $log"
        failed=$(( failed + 1 ))
    fi
done
echo "SWITCH $(( 16 - failed )) of 16 offsets passed in $(( $(date +%s) - start )) s"
[ "$failed" -eq 0 ]
