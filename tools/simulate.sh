#!/usr/bin/env bash
set -u -o pipefail

zero_delay=0
top=""
files=""
includes=()
defines=()
plusargs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --zero-delay) zero_delay=1 ;;
    --top) top="$2"; shift ;;
    --files) files="$2"; shift ;;
    --include) includes+=(-I "$2"); shift ;;
    --define) defines+=(-D "$2"); shift ;;
    +*) plusargs+=("$1") ;;
    *) echo "simulate.sh: unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
if [ -z "$top" ] || [ ! -f "$files" ]; then
  echo "usage: simulate.sh [--zero-delay] [--include DIR] [--define NAME=VALUE] --top TOP --files LIST [+PLUSARG ...]" >&2
  exit 2
fi
if ! command -v poppy > /dev/null; then
  echo "simulate.sh: poppy not found" >&2
  exit 2
fi

# Poppy always simulates in four states and exits 1 on $error or a failed
# assertion. The kit's cell models run without their specify blocks, which
# leaves a netlist at zero delay and starting from X.
options=(--top "$top" --seed "${SIM_SEED:-1}" --threads 1 --build-threads 2 --timescale 1ns/1ps)
if [ "$zero_delay" -eq 1 ]; then
  options+=(-nospecify)
fi

# A run that outlasts SIM_SECONDS is stopped and counts as failed.
export TMPDIR=/tmp
exec timeout "${SIM_SECONDS:-600}" taskset -c "${SIM_CPUS:-9-11}" \
  poppy sim "${options[@]}" "${includes[@]}" "${defines[@]}" -f "$files" "${plusargs[@]}"
