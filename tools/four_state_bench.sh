#!/usr/bin/env bash
# every bench run of design.json in the four-state simulator, four at a time
# usage: tools/four_state_bench.sh OUT_DIR
set -u
out=$1
mkdir -p "$out"
cd "$(dirname "$0")/.."
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt" || exit 1

# one build into the cache, which every run then reuses; the build run itself has no test
poppy sim -f tb/bench.f --top minv_tb --seed 1 --threads 1 --build-threads 4 --cache "$out/cache" +test=none \
  > "$out/build.log" 2>&1
grep -q 'unknown test none' "$out/build.log" || { tail -20 "$out/build.log"; exit 1; }

count=0
while read -r line; do
  name=$(echo "$line" | sed 's/[ =+]/_/g')
  ( timeout 1200 poppy sim -f tb/bench.f --top minv_tb --seed 1 --threads 1 --build-threads 1 --cache "$out/cache" \
      $line > "$out/$name.log" 2>&1; echo "exit $?" >> "$out/$name.log" ) &
  count=$((count + 1))
  if [ $((count % 4)) -eq 0 ]; then wait; fi
done < "$out/runs.txt"
wait

failed=0
while read -r line; do
  name=$(echo "$line" | sed 's/[ =+]/_/g')
  verdict=$(grep -m1 -E 'BENCH (PASS|FAIL)' "$out/$name.log")
  if [ -z "$verdict" ] || ! grep -q '^exit 0$' "$out/$name.log" || [[ $verdict != *"BENCH PASS"* ]]; then
    failed=$((failed + 1))
    printf 'FAIL %-22s %s\n' "$line" "${verdict:-no verdict}"
  else
    printf 'PASS %-22s %s\n' "$line" "$verdict"
  fi
done < "$out/runs.txt"
[ "$failed" -eq 0 ] && echo "all runs pass" || { echo "$failed runs fail"; exit 1; }
