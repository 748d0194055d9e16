#!/bin/sh
# Each bench_*.run names a top bench run with a check cut short (first line) and the error that
# it must give (second line). The run must fail with that error and no other kind.
build=${BUILD:-build}
status=0
for case in tests/cases/bench_*.run; do
  name=$(basename "$case" .run)
  plusargs=$(sed -n 1p "$case")
  expected=$(sed -n 2p "$case")
  run=$(echo "$plusargs" | tr ' ' @)
  log=$build/sim/pf_top_tb_$(echo "$run" | sed 's/@/_/g; s/[+=,]//g').log

  if make --no-print-directory bench BUILD="$build" TOP_RUNS="$run" > /dev/null 2>&1; then
    echo "$name: the bench passed"
    status=1
  elif ! grep -q "^ERROR edge [0-9]*: $expected" "$log"; then
    echo "$name: the bench failed, but not with: $expected"
    status=1
  elif grep '^ERROR' "$log" | grep -v "^ERROR edge [0-9]*: $expected" | grep -q .; then
    echo "$name: the bench also failed on other checks"
    status=1
  else
    grep -m 1 '^ERROR' "$log"
    echo "$name: the bench fails, as it must"
  fi
done
exit $status
