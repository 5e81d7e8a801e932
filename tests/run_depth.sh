#!/bin/bash
# Runs every top-level bench run with the partitions built at each holding-queue depth.
set -u
cd "$(dirname "$0")/.."

depths="${DEPTHS:-4 5 6 7}"
jobs="${JOBS:-2}"
out=build/tests/depth
failed=0
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

for depth in $depths; do
  dir=$out/queue_$depth
  rm -rf "$dir"
  mkdir -p "$dir"

  # The top instantiates the partitions without an override, so the depth reaches them only through the macro.
  # The bench's model code is large, so it is split into groups that compile in parallel.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" -Itb \
      --output-groups "$jobs" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      +define+CEE_QUEUE_DEPTH="$depth" --top-module cee_depth_tb --Mdir "$dir/obj" \
      rtl/lib/*.sv rtl/part/*.sv rtl/top/*.sv tb/models/*.sv tests/cee_depth_tb.sv > "$dir/build.log" 2>&1; then
    echo "depth $depth: FAIL, the bench did not build (see $dir/build.log)"
    failed=1
    continue
  fi

  # RUNS
  passed=0
  count=0
  bad_runs=""
  while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log=$dir/$name.log
    "$dir/obj/Vcee_depth_tb" $plusargs +period_ns=0.84 > "$log" 2>&1
    count=$((count + 1))
    if grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
    else
      bad_runs="$bad_runs $name"
    fi
  done <<< "$runs"

  # DEPTH SEEN
  # Every partition of every run must report the depth asked for. The queue has the depth plus eight entries
  # for sends in the lane, so its occupancy must reach that in some run and never exceed it.
  entries=$((depth + 8))
  wrong=$(cat "$dir"/*.log | sed -n 's/^holding queue depth \([0-9]*\) in partition .*/\1/p' | grep -cvx "$depth")
  reported=$(cat "$dir"/*.log | grep -c "^holding queue depth ")
  occupancies=$(cat "$dir"/*.log | sed -n 's/^holding queue occupancy at most \([0-9]*\) in partition .*/\1/p')
  occupancy_reports=$(echo "$occupancies" | grep -c "^[0-9]")
  over=$(echo "$occupancies" | awk -v entries="$entries" '$1 > entries' | grep -c "^[0-9]")
  most=$(echo "$occupancies" | sort -n | tail -n 1)
  measured=$(grep -h -m1 "^send_alone:" "$dir"/*.log || echo "send_alone: no measurement")

  if [ "$passed" -eq "$count" ] && [ "$reported" -eq $((4 * count)) ] && [ "$wrong" -eq 0 ] \
      && [ "$occupancy_reports" -eq $((4 * count)) ] && [ "$over" -eq 0 ] && [ "${most:-0}" -eq "$entries" ]; then
    echo "depth $depth: PASS, $passed of $count runs pass, depth $depth in every partition," \
      "queues filled to $most of $entries entries, $measured"
  else
    echo "depth $depth: FAIL, $passed of $count runs pass${bad_runs:+ (failed:$bad_runs)}," \
      "$reported depth reports of which $wrong differ from $depth, $occupancy_reports occupancy reports of which" \
      "$over exceed $entries entries, queues filled to ${most:-none} of $entries, $measured"
    failed=1
  fi
done

exit $failed
