#!/usr/bin/env bash
# Tracker, lamp output and register interface unit tests
#
# Usage: tests/unit/tracker/run.sh [--mutants]
# With --mutants, each testbench is also run on a broken copy of its unit and must fail.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
tests=$root/tests/unit/tracker
build=$root/build/unit_tracker
mkdir -p "$build"

passed=0
failed=0

package=$rtl/tld_pkg.sv

tracker_files=("$root/models/fakeram7_128x64.v" "$rtl/tld_sram_128x64.sv" "$rtl/tld_tracker_config.sv"
               "$rtl/tld_tracker_match.sv" "$rtl/tld_tracker.sv")
lamp_files=("$rtl/tld_lamp_out.sv")
regif_files=("$rtl/tld_sync.sv" "$rtl/tld_reset_sync.sv" "$rtl/tld_regif_host.sv" "$rtl/tld_regif_core.sv"
             "$rtl/tld_regif_status.sv" "$rtl/tld_regif.sv")

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    echo "PASS: $2"
  else
    failed=$((failed + 1))
    echo "FAIL: $2"
  fi
}

# lint every unit
lint() {
  local top=$1
  shift
  echo "lint: $top"
  if verilator --lint-only -Wall -I"$rtl" "$tests/lint.vlt" "$package" "$@" --top-module "$top" \
       > "$build/lint_$top.log" 2>&1; then
    record pass "lint $top"
  else
    cat "$build/lint_$top.log"
    record fail "lint $top"
  fi
}

lint tld_tracker "${tracker_files[@]}"
lint tld_lamp_out "${lamp_files[@]}"
lint tld_regif "${regif_files[@]}"

# build and run one testbench; $1 name, $2 expected outcome (pass or fail), rest the files
simulate() {
  local name=$1
  local want=$2
  local tag=$3
  shift 3
  local folder=$build/obj_${name}_$tag
  echo "build: $name ($tag)"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
         -I"$rtl" -Mdir "$folder" --top-module "$name" -o "$name" "$package" "$@" "$tests/$name.sv" \
         > "$build/build_${name}_$tag.log" 2>&1; then
    tail -20 "$build/build_${name}_$tag.log"
    record fail "$name ($tag) does not build"
    return
  fi
  echo "run: $name ($tag)"
  timeout 900 "$folder/$name" > "$build/run_${name}_$tag.log" 2>&1
  local status=$?
  if [ "$want" = pass ]; then
    grep -v '^- ' "$build/run_${name}_$tag.log"
  else
    grep -m 3 '^FAIL' "$build/run_${name}_$tag.log"
  fi
  local outcome=fail
  if [ $status -eq 0 ] && grep -q "^PASS: $name" "$build/run_${name}_$tag.log" \
       && ! grep -q '^FAIL' "$build/run_${name}_$tag.log"; then
    outcome=pass
  fi
  if [ "$outcome" = "$want" ]; then
    record pass "$name ($tag)"
  else
    record fail "$name ($tag) gave $outcome, $want expected"
  fi
}

simulate tb_lamp_out pass rtl "${lamp_files[@]}"
simulate tb_tracker pass rtl "${tracker_files[@]}"
simulate tb_regif pass rtl "${regif_files[@]}"

# broken copies: name, testbench, file, sed expression
mutant() {
  local tag=$1
  local bench=$2
  local file=$3
  local expression=$4
  shift 4
  local copy=$build/$tag
  mkdir -p "$copy"
  sed "$expression" "$rtl/$file" > "$copy/$file"
  if cmp -s "$rtl/$file" "$copy/$file"; then
    record fail "mutant $tag changed nothing"
    return
  fi
  local files=()
  for path in "$@"; do
    if [ "$(basename "$path")" = "$file" ]; then
      files+=("$copy/$file")
    else
      files+=("$path")
    fi
  done
  simulate "$bench" fail "$tag" "${files[@]}"
}

if [ "${1:-}" = "--mutants" ]; then
  mutant registered_ready tb_lamp_out tld_lamp_out.sv \
    's/assign output_free = !lamp_valid || lamp_ready;/logic ready_flop; always_ff @(posedge clk) ready_flop <= lamp_ready; assign output_free = !lamp_valid || ready_flop;/' \
    "${lamp_files[@]}"
  mutant tie_to_higher tb_tracker tld_tracker_match.sv \
    's/(distance < best_distance)/(distance <= best_distance)/' "${tracker_files[@]}"
  mutant union_always tb_tracker tld_tracker.sv \
    's/join_word0 <= target_seen ? union_box : cand_box;/join_word0 <= union_box;/' "${tracker_files[@]}"
  mutant no_abandon tb_regif tld_regif_core.sv \
    's/if (abandoned || !request_sync) begin/if (1'"'"'b0) begin/' "${regif_files[@]}"
  mutant answers_all tb_regif tld_regif_core.sv \
    's/local_owned <= !target_owned;/local_owned <= 1'"'"'b1;/' "${regif_files[@]}"
  mutant no_frame_drops tb_regif tld_regif_status.sv \
    's/drop_event       <= frame_drop;/drop_event       <= '"'"'0;/' "${regif_files[@]}"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
