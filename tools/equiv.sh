#!/usr/bin/env bash
# Proves OUT_DIR/synth.v equal to the RTL: tools/equiv.sh LEVEL OUT_DIR FILE_LIST [NAME=VALUE ...]
set -euo pipefail

level=$1
out_dir=$2
file_list=$3
shift 3
parameters=("$@")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}

for needed in "$out_dir/synth.v" "$out_dir/stages" "$out_dir/libraries.txt" "$file_list"; do
  if [ ! -e "$needed" ]; then
    echo "equiv: $needed is missing" >&2
    exit 5
  fi
done

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
work=$(realpath "$out_dir")/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$out_dir/synth.v" "$work/in/net.v"
cp -r "$out_dir/stages" "$work/in/stages"

# REFERENCE
library_words=()
while read -r library; do
  library_words+=(--lib "$library")
done < "$out_dir/libraries.txt"
parameter_words=()
for parameter in "${parameters[@]}"; do
  parameter_words+=(-G "$parameter")
done
mapfile -t sources < "$file_list"
gatesyn ref --top "$level" "${library_words[@]}" "${parameter_words[@]}" \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# The job keeps golden_x: free, under which the netlist must agree whatever an
# x of the reference holds, so findings of x or z only make the proof harder.
# They are printed because a proof that fails on them may need a look.
if grep -Eq '^(x|undriven|full_case|parallel_case|z|timing) ' "$work/in/ref.findings"; then
  echo "equiv: findings of the reference (x, z, case or timing):" >&2
  grep -E '^(x|undriven|full_case|parallel_case|z|timing) ' "$work/in/ref.findings" >&2
fi

# JOB
liberty_list=$(sed "s/.*/'&'/" "$out_dir/libraries.txt" | paste -sd, -)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [$liberty_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: $budget
threads: $threads
EOF

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: $level is not proved equal (exit $status); only exit 0 passes" >&2
fi
exit "$status"
