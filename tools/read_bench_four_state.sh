#!/usr/bin/env bash
# the project's own benches beside the locked one, in the four-state simulator, four runs at a time
# usage: tools/read_bench_four_state.sh OUT_DIR FILE_LIST TOP PERIOD_NS RUN...
# paths are from the repository's root; a run is its plusargs joined by commas (test=idle,seed=1)
set -u
if [ $# -lt 5 ]; then
  echo "usage: $0 OUT_DIR FILE_LIST TOP PERIOD_NS RUN..." >&2
  exit 1
fi
out=$1
list=$2
top=$3
period=$4
shift 4
cd "$(dirname "$0")/.."
mkdir -p "$out"
rm -f "$out"/*.log

# one build into the cache; the build run asks for a test that the bench does not know
poppy sim -f "$list" --top "$top" --seed 1 --threads 1 --build-threads 4 --cache "$out/cache" +test=none \
  +period_ns="$period" > "$out/build.log" 2>&1
if ! grep -q 'unknown test none' "$out/build.log"; then
  tail -20 "$out/build.log"
  echo "the bench did not build"
  exit 1
fi

log_of() {
  echo "$out/$(echo "$1" | tr ',=' '-_').log"
}

started=$(date +%s%N)
running=0
for run in "$@"; do
  (
    begin=$(date +%s%N)
    timeout 900 poppy sim -f "$list" --top "$top" --seed 1 --threads 1 --build-threads 1 --cache "$out/cache" \
      $(echo "+$run" | sed 's/,/ +/g') +period_ns="$period" > "$(log_of "$run")" 2>&1
    status=$?
    echo "exit $status after $(( ($(date +%s%N) - begin) / 1000000 )) ms" >> "$(log_of "$run")"
  ) &
  running=$((running + 1))
  if [ "$running" -ge 4 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# a run passes on exit 0 with BENCH PASS as the last line that the bench printed
failed=0
for run in "$@"; do
  log=$(log_of "$run")
  closing=$(tail -n 1 "$log")
  verdict=$(grep -E '^(BENCH PASS|BENCH FAIL)' "$log" | tail -n 1)
  last=$(grep -v -E '^exit [0-9]+ after|^FATAL|^ +Time:|warning:' "$log" | tail -n 1)
  if [[ $closing == "exit 0 "* ]] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf 'PASS %-24s %s\n' "$run" "${closing#exit 0 }"
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %s  %s\n' "$run" "$closing" "$(grep -m1 -E 'ERROR|BENCH FAIL' "$log" || echo "${verdict:-no verdict}")"
  fi
done
echo "$failed of $# runs failed, $(( ($(date +%s%N) - started) / 1000000 )) ms together"
[ "$failed" -eq 0 ]
