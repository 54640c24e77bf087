#!/usr/bin/env bash
# ============================================================================
# sim.sh : four-state simulation hook for the project's checks
# ============================================================================
set -uo pipefail

netlist=0
if [ "${1:-}" = "--netlist" ]; then
  netlist=1
  shift
fi
if [ $# -lt 3 ]; then
  echo "usage: tools/sim.sh [--netlist] FILE_LIST TOP SEED [PLUSARGS...]" >&2
  exit 2
fi
file_list=$1
top=$2
seed=$3
shift 3

if ! command -v poppy >/dev/null; then
  echo "simulator not found: poppy" >&2
  exit 2
fi

# ---------------------------------------------------------------------------
# Options
# ---------------------------------------------------------------------------

options=(--threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}")

# The cells' timing checks have zero limits. Without delays a data pin that
# moves in the step of the clock edge would set their notifiers and turn the
# flop to X, so gate-level runs switch the specify blocks off.
if [ "$netlist" -eq 1 ]; then
  options+=(-nospecify)
fi

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

exec poppy sim -f "$file_list" --top "$top" --seed "$seed" "${options[@]}" "$@"
