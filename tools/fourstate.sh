#!/bin/bash
# Four-state reset simulation
set -u

# Take the seed, and a folder that holds changed copies of rtl/ and tb/ to run instead
root=$(cd "$(dirname "$0")/.." && pwd)
seed=${1:-1}
rtl_root=${2:-$root}
work=${FOURSTATE_DIR:-$root/build/fourstate}
top=embc_fourstate_tb

fail() {
  echo "fourstate: $1"
  echo "FAIL"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not on the path"
command -v python3 > /dev/null || fail "python3 is not on the path"
mkdir -p "$work" || fail "cannot make $work"

# List the sources: memory and clock gate models, the design, the testbench
echo "fourstate: listing sources from designs/embc_cluster.json (RTL and testbench from $rtl_root)"
python3 - "$root" "$rtl_root" > "$work/files.f" <<'PY' || fail "cannot read designs/embc_cluster.json"
import json, os, sys
root, rtl_root = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "designs/embc_cluster.json")))
for name in sorted(os.listdir(os.path.join(root, "models"))):
    if name.endswith(".v"):
        print(os.path.join(root, "models", name))
for name in design["files"]:
    print(os.path.join(rtl_root, name))
print(os.path.join(rtl_root, "tb/embc_fourstate_tb.sv"))
PY
while read -r file; do
  [ -f "$file" ] || fail "missing source $file"
done < "$work/files.f"

# Compile and run in four states
log="$work/fourstate_seed$seed.log"
echo "fourstate: running $top with seed $seed, log in $log"
# The testbench takes its clock phase from +seed, the simulator its random
# numbers from --seed, so both are given.
poppy sim -f "$work/files.f" --top "$top" --seed "$seed" +seed="$seed" --timescale 1ns/1ps --threads 1 > "$log" 2>&1
status=$?
grep -E '^\[|FOURSTATE' "$log"

# Pass only on a clean exit with the testbench's own verdict
if [ $status -ne 0 ]; then
  fail "simulator exited with $status"
fi
if ! grep -q '^FOURSTATE PASS' "$log"; then
  fail "no FOURSTATE PASS line in $log"
fi
if grep -q '^FOURSTATE FAIL' "$log"; then
  fail "the testbench reported a failure"
fi
echo "PASS"
