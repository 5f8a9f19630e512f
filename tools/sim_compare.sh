#!/usr/bin/env bash
# Bench runs in Verilator and Poppy by seed
set -u

out=${COMPARE_DIR:?}
seeds=${COMPARE_SEEDS:-1 2 3}
jobs=${COMPARE_JOBS:-4}
verilated=${COMPARE_VERILATOR:?}
cells=${COMPARE_CELLS:?}
runs=${COMPARE_RUNS:?}
rtl=${COMPARE_RTL:?}
bench=${COMPARE_BENCH:?}
top=${COMPARE_TOP:?}
models=$(ls models/*.v)
times=$out/times.txt
: > "$times"

# Run one bench run in one simulator and note its time
run_one() {
  local simulator=$1 seed=$2 run=$3
  local name log start status seconds verdict
  name=$(echo "$run" | sed 's/^+//' | tr -c 'A-Za-z0-9_=\n' '_')
  log=$out/seed$seed/$simulator/$name.log
  mkdir -p "$(dirname "$log")"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$verilated" +verilator+seed+$seed $(echo "$run" | tr ',' ' ') +seed=$seed +period_ns=0.689 > "$log" 2>&1
  else
    poppy sim -nospecify --seed "$seed" --threads 1 --build-threads 1 "$cells" $models $rtl $bench \
      --top "$top" $(echo "$run" | tr ',' ' ') +seed=$seed +period_ns=0.689 > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -h "^BENCH PASS\|^BENCH FAIL" "$log" | tail -1)
  printf "%s %s %s %d %.1f %s\n" "$seed" "$name" "$simulator" "$status" "$seconds" "${verdict:-none}" >> "$times"
  printf "sim-compare: seed %s %-16s %-10s exit %d %6.1f s  %s\n" "$seed" "$name" "$simulator" "$status" \
    "$seconds" "${verdict:-no verdict}"
}

# Run every run of every seed in both, a few at a time
for seed in $seeds; do
  for run in $runs; do
    for simulator in verilator four_state; do
      run_one "$simulator" "$seed" "$run" &
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
    done
  done
done
wait

# A run that exits with an error fails, whatever its log says
crashed=$(awk '$4 != 0' "$times" | wc -l)

# Compare the logs of each run and seed
pairs=()
for seed in $seeds; do
  for run in $runs; do
    name=$(echo "$run" | sed 's/^+//' | tr -c 'A-Za-z0-9_=\n' '_')
    pairs+=(--pair "$name,seed=$seed" "$out/seed$seed/verilator/$name.log" "$out/seed$seed/four_state/$name.log")
  done
done
python3 scripts/compare_sim_logs.py "${pairs[@]}"
status=$?
if [ "$crashed" -ne 0 ]; then
  echo "sim-compare: $crashed runs exited with an error"
  awk '$4 != 0 {print "sim-compare:   seed " $1 " " $2 " " $3 " exit " $4}' "$times"
  exit 1
fi
exit $status
