#!/usr/bin/env bash
# Router command and hook folder
# Prints the router command and the hook folder of the tool layer, one a
# line, for LEVEL and, where given, a pinned thread count.
set -uo pipefail
cd "$(dirname "$0")/.."

if [[ $# -lt 1 || $# -gt 2 ]]; then
  echo "usage: scripts/router_settings.sh LEVEL [THREADS]" >&2
  exit 2
fi
settings=(LEVEL="$1")
[[ $# -eq 2 ]] && settings+=(THREADS="$2")

# Ask make, which reads the tool layer
lines=$(printf 'include tools/tools.mk\nshow:\n\t@echo "$(PNR)"\n\t@echo "$(PNR_HOOKS)"\n' \
  | make -s --no-print-directory -f - show "${settings[@]}") || { echo "router_settings: tools/tools.mk not read" >&2; exit 1; }
if [[ $(grep -c . <<< "$lines") -ne 2 ]]; then
  echo "router_settings: no router command or hook folder in tools/tools.mk" >&2
  exit 1
fi
echo "$lines"
