#!/usr/bin/env bash
# Simulator call of the project's own checks: sim.sh TOP FILELIST [PLUSARGS...]
set -euo pipefail

if (( $# < 2 )); then
    echo "usage: tools/sim.sh TOP FILELIST [PLUSARGS...]" >&2
    exit 2
fi
top=$1
files=$2
shift 2

# Kit cell and SRAM models carry specify blocks, which are left out in every
# run, so that a zero-delay netlist is not spoiled by timing-check notifiers.
exec "${SIM:-poppy}" sim --top "$top" -f "$files" --seed 1 \
    --threads "${SIM_THREADS:-4}" -nospecify "$@"
