#!/usr/bin/env bash
# Tools of the machine that no package provides; a missing one stops the run
set -euo pipefail

for tool in signoff gatesyn laypnr poppy eqcheck openroad verilator; do
    command -v "$tool" > /dev/null || { echo "ci: $tool not found" >&2; exit 1; }
done
