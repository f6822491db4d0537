#!/bin/bash
set -u
if [ $# -lt 1 ]; then
  echo "usage: $0 DESIGN_JSON [BUILD_DIR]"
  exit 2
fi
design_json=$(realpath "$1")
tree=$(dirname "$design_json")
build=$(realpath -m "${2:-${ASSERTION_LATE_BUILD:-build/assertion_late}}")
bench=tb/isq_flag_assert_late_tb.sv
mkdir -p "$build"

# Extra options, such as a lower C++ optimization for a quicker build, come from VERILATOR_FLAGS.
files="$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") sim/fakeram_32x46.v sim/fakeregfile_32x46.v"
cd "$tree"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style ${VERILATOR_FLAGS:-} \
    --top-module isq_flag_assert_late_tb -Mdir "$build/obj" $files $bench \
    -o isq_flag_assert_late_tb > "$build/build.log" 2>&1; then
  echo "FAIL: build failed, see $build/build.log"
  exit 1
fi

# Only lines after the mark count, since assertions are turned on there.
run() {
  timeout 60 "$build/obj/isq_flag_assert_late_tb" +forbidden=$1 +verilator+error+limit+1000 > "$build/run_$1.log" 2>&1
  sed -n '/^MARK/,$p' "$build/run_$1.log"
}

legal=$(run 0)
forbidden=$(run 1)
status=0
if ! grep -q "^MARK" <<< "$legal" || ! grep -q "^MARK" <<< "$forbidden"; then
  echo "FAIL: a run did not reach the uops"
  status=1
fi
if grep -qi "assertion failed" <<< "$legal"; then
  echo "FAIL: assertion reported for a legal flag writer"
  grep -i "assertion failed" <<< "$legal" | head -3
  status=1
fi

# one report for each of the 28 flag writers without fast
fired=$(grep -ci "writes flags without fast" <<< "$forbidden")
if [ "$fired" -lt 28 ]; then
  echo "FAIL: the assertion fired $fired times for 28 flag writers without fast"
  status=1
else
  echo "assertion fired $fired times for 28 flag writers without fast"
  grep -i "writes flags without fast" <<< "$forbidden" | head -1
fi
for log in "$legal" "$forbidden"; do
  if ! grep -q "^RESULT ok" <<< "$log"; then
    echo "FAIL: $(grep '^RESULT' <<< "$log" || echo 'no result line')"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "PASS"
fi
exit $status
