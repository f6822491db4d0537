#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/assertion
mkdir -p "$build"
cd "$root"

files="$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') sim/fakeram_32x46.v sim/fakeregfile_32x46.v"
if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module isq_flag_assert_tb -Mdir "$build/obj" $files tests/assertion/isq_flag_assert_tb.sv \
    -o isq_flag_assert_tb > "$build/build.log" 2>&1; then
  echo "FAIL: build failed, see $build/build.log"
  exit 1
fi

# Assertions before reset has acted are not counted, so only lines after the mark are read.
run() {
  timeout 60 "$build/obj/isq_flag_assert_tb" +forbidden=$1 +verilator+error+limit+1000 > "$build/run_$1.log" 2>&1
  sed -n '/^MARK/,$p' "$build/run_$1.log"
}

# The same uop with fast set must not trip the assertion, so a report that fires on anything fails.
legal=$(run 0)
forbidden=$(run 1)
status=0
if ! grep -q "^MARK" <<< "$legal" || ! grep -q "^MARK" <<< "$forbidden"; then
  echo "FAIL: a run did not reach the uop"
  status=1
fi
if grep -qi "assertion failed" <<< "$legal"; then
  echo "FAIL: assertion reported for a legal flag writer"
  grep -i "assertion failed" <<< "$legal" | head -3
  status=1
fi
if ! grep -qi "assertion failed" <<< "$forbidden"; then
  echo "FAIL: no assertion reported for a flag writer without fast"
  status=1
else
  grep -i "assertion failed" <<< "$forbidden" | head -1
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
