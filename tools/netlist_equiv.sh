#!/usr/bin/env bash
# Proves two gate netlists of one level equal, register by register:
#   tools/netlist_equiv.sh --work DIR [--lib FILE]... LEVEL GOLDEN.v CANDIDATE.v
set -euo pipefail

work=
libraries=()
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --lib) libraries+=("$2"); shift 2 ;;
    --*) echo "netlist_equiv: unknown option $1" >&2; exit 5 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ] || [ -z "$work" ] || [ ${#libraries[@]} -eq 0 ]; then
  echo "netlist_equiv: give --work, at least one --lib, the level and both netlists" >&2
  exit 5
fi
level=$1
golden=$2
candidate=$3
for needed in "$golden" "$candidate" "${libraries[@]}"; do
  if [ ! -f "$needed" ]; then
    echo "netlist_equiv: $needed is missing" >&2
    exit 5
  fi
done

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$(realpath "$library")")
done

# Registers keep their names through the ECO, so they are paired one to one
# and compared from the first frame, with no reset and no held input.
cd "$work"
status=0
eqcheck in/golden.v in/candidate.v --top "$level" "${library_words[@]}" --paired --clock clk \
  --threads "${EQUIV_THREADS:-4}" --wall "${EQUIV_BUDGET_S:-1800}" --report report.json --log equiv.log || status=$?
if [ "$status" -ne 0 ]; then
  echo "netlist_equiv: $level is not proved equal (exit $status); only exit 0 passes" >&2
fi
exit "$status"
