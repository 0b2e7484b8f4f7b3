#!/usr/bin/env bash
# Compares two gate netlists of one top, register by register, and leaves
# the equivalence checker's report with its counterexamples. The ECO's cone
# search reads them as directed patterns. A difference is the expected
# answer; a run that ends without a report fails.
set -euo pipefail
work=$1 top=$2 old=$3 new=$4
shift 4
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$old" "$work/in/old.v"
cp "$new" "$work/in/new.v"
arguments=()
for item in "$@"; do
  case $item in
    *.lib) cp "$item" "$work/in/"; arguments+=(--lib "in/$(basename "$item")") ;;
    *) arguments+=(--clock "$item") ;;
  esac
done
cd "$work"
status=0
eqcheck in/old.v in/new.v --top "$top" "${arguments[@]}" --paired \
  --report report.json --log log.txt --threads 4 --wall 600 > run.txt 2>&1 || status=$?
sed -n '1,8p' run.txt
if [ ! -s report.json ] || [ "$status" -gt 2 ]; then
  echo "FAIL: the netlist comparison ended with status $status and no report" >&2
  exit 1
fi
