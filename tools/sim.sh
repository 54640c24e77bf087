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

# SIM_START=zero or random:N starts the instances of SIM_START_MODULE in two
# states, from zeros or from drawn values, as the sign-off bench does.
case "${SIM_START:-}" in
  "") ;;
  zero|random:*)
    if [ -z "${SIM_START_MODULE:-}" ]; then
      echo "SIM_START needs SIM_START_MODULE" >&2
      exit 2
    fi
    value=${SIM_START/zero/0}
    options+=(--two-state="$value" --two-state-module "$SIM_START_MODULE")
    ;;
  *)
    echo "SIM_START must be zero or random:N, not ${SIM_START}" >&2
    exit 2
    ;;
esac

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

exec poppy sim -f "$file_list" --top "$top" --seed "$seed" "${options[@]}" "$@"
