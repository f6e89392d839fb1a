#!/usr/bin/env bash
# Simulator commands
set -uo pipefail

# Words: rtl or gates, the top module, a file list, then plusargs and
# defines (+NAME=VALUE, +define+NAME=VALUE)
mode=${1:?usage: tools/sim.sh rtl|gates TOP FILELIST [+ARGS ...]}
top=${2:?top module}
list=${3:?file list}
shift 3

options=(sim -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps --threads "${SIM_THREADS:-1}")

# Gate netlists run with the cells' specify blocks off, from X
if [[ $mode == gates ]]; then
  options+=(-nospecify)
elif [[ $mode != rtl ]]; then
  echo "sim: mode must be rtl or gates, not $mode" >&2
  exit 2
fi

exec poppy "${options[@]}" "$@"
