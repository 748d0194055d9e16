#!/usr/bin/env bash
# Proves a netlist equal to the RTL:
#   tools/equiv.sh [--netlist FILE] [--work DIR] [--hold PORT]... [--remove-port PORT]...
#                  LEVEL SYNTH_DIR FILE_LIST [NAME=VALUE ...]
set -euo pipefail

netlist=
work=
holds=()
removed=()
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --hold) holds+=("$2"); shift 2 ;;
    --remove-port) removed+=("$2"); shift 2 ;;
    --*) echo "equiv: unknown option $1" >&2; exit 5 ;;
    *) break ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "equiv: give the level, the synthesis folder and the file list" >&2
  exit 5
fi

level=$1
out_dir=$2
file_list=$3
shift 3
parameters=("$@")
threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET_S:-3600}
netlist=${netlist:-$out_dir/synth.v}
work=${work:-$out_dir/equiv}

for needed in "$netlist" "$out_dir/stages" "$out_dir/libraries.txt" "$file_list"; do
  if [ ! -e "$needed" ]; then
    echo "equiv: $needed is missing" >&2
    exit 5
  fi
done

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$out_dir/stages" "$work/in/stages"

# PORTS TAKEN OFF
# A port that only the netlist drives, such as a scan output, goes from the
# reference and from the copy of the netlist, where it becomes a plain wire.
if [ ${#removed[@]} -gt 0 ]; then
  python3 - "$work/in/net.v" "$level" "${removed[@]}" <<'EOF'
import re
import sys

path, level, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(path).read()


def refuse(message):
    print(f"equiv: {message}", file=sys.stderr)
    sys.exit(5)


header = re.search(r"\bmodule\s+" + re.escape(level) + r"\s*\((.*?)\);", text, re.S)
if not header:
    refuse(f"no module {level} in the netlist")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        refuse(f"the netlist has no port {port}")
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        refuse(f"no output declaration of {port} in the netlist")

open(path, "w").write(text)
EOF
fi

# REFERENCE
library_words=()
while read -r library; do
  library_words+=(--lib "$library")
done < "$out_dir/libraries.txt"
parameter_words=()
for parameter in "${parameters[@]}"; do
  parameter_words+=(-G "$parameter")
done
remove_words=()
for port in "${removed[@]}"; do
  remove_words+=(--remove-port "$port")
done
mapfile -t sources < "$file_list"
gatesyn ref --top "$level" "${library_words[@]}" "${parameter_words[@]}" "${remove_words[@]}" \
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

# The partition registers its synchronous reset before use, so the reset is
# held for a few ticks to bring both designs to one known state.
cat >> "$work/job.yaml" <<EOF
reset: {rst_n: 0}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
EOF

# Held inputs, such as scan_en and test_mode in functional operation.
if [ ${#holds[@]} -gt 0 ]; then
  hold_map=$(printf '%s: 0, ' "${holds[@]}")
  echo "constants: {${hold_map%, }}" >> "$work/job.yaml"
fi

cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: $level is not proved equal (exit $status); only exit 0 passes" >&2
fi
exit "$status"
