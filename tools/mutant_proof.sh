#!/bin/sh
# Tracker mutant proof
# Usage: tools/mutant_proof.sh FILE:LINE:VALUE [--expect-difference]

set -u
mutant=$1
expect=${2:-}
file=${mutant%%:*}
rest=${mutant#*:}
line=${rest%%:*}
value=${rest#*:}
dir=$MUTANT_DIR
top=$MUTANT_TOP

say() {
  echo "mutant-proof: $*"
}

fail() {
  echo "MUTANT PROOF FAIL: $*"
  exit 1
}

# Check the mutant's form
case "$value" in
  0|1) ;;
  *) fail "$mutant: the value must be 0 or 1" ;;
esac
case " $MUTANT_SOURCES " in
  *" rtl/$file "*) ;;
  *) fail "$file is not a source of $top" ;;
esac
instances=$(cat rtl/*.sv | grep -cE "^[[:space:]]*$top[[:space:]]+(#|u_)")
[ "$instances" -eq 1 ] || fail "$top is placed $instances times in rtl/, not once"

# Copy the RTL and hold the condition
rm -rf "$dir"
mkdir -p "$dir/rtl" "$dir/ports/in"
cp rtl/*.sv "$dir/rtl/"
sed -E -i "${line}s/^([[:space:]]*)if \((.*)\) begin$/\1if (1'b$value) begin/" "$dir/rtl/$file"
changed=$(diff "rtl/$file" "$dir/rtl/$file" | grep -c '^>')
others=$(diff -rq rtl "$dir/rtl" | grep -vc "$file")
[ "$changed" -eq 1 ] && [ "$others" -eq 0 ] || fail "line $line of $file holds no 'if (...) begin'"
say "$file:$line was: $(sed -n "${line}p" "rtl/$file" | sed 's/^ *//')"
say "$file:$line now: $(sed -n "${line}p" "$dir/rtl/$file" | sed 's/^ *//')"
say "nothing else in rtl/ differs, and $top is placed once"

libraries=""
for library in $MUTANT_LIBS; do
  libraries="$libraries --lib $library"
done
mutant_sources=""
for source in $MUTANT_SOURCES; do
  mutant_sources="$mutant_sources $dir/$source"
done

# Write the reference of the RTL and synthesize the mutant
# The checker takes only a netlist as candidate. Synthesis keeps every register of the
# mutant under its own name and proves each of its own steps, so a run whose self-check
# is not proved stops here.
say "reference of the RTL, log in $dir/ref.log"
$SYNTH_EXE ref --top "$top" $libraries -o "$dir/ports/in/ref.v" $MUTANT_SOURCES > "$dir/ref.log" 2>&1 \
  || fail "no reference of the RTL, see $dir/ref.log"
say "synthesis of the mutant, log in $dir/synth.log"
MUTANT_SYNTH_OUT="$dir/synth" MUTANT_SOURCES="$mutant_sources" MUTANT_LIBS="$MUTANT_LIBS" \
  $SYNTH_EXE tools/mutant_synth.tcl > "$dir/synth.log" 2>&1 \
  || fail "synthesis of the mutant failed, see $dir/synth.log"
grep "^mutant_synth: [0-9]" "$dir/synth.log"
grep -q "PROOF-001\] self-check: proved" "$dir/synth.log" \
  || fail "synthesis did not prove its own steps, see $dir/synth.log"
say "synthesis proved each of its steps"
cp "$dir/synth/$top.v" "$dir/ports/in/net.v"
cp -r "$dir/synth/stages" "$dir/ports/in/stages"

# Write the job
# The unit's reset is held for two cycles and is a free input after them, so that a reset
# in mid-traffic is covered as well.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  printf "'%s', " $MUTANT_LIBS | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "reset: {rst_n: 0}"
  echo "reset_cycles: 2"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $MUTANT_BUDGET"
  echo "threads: $MUTANT_THREADS"
  echo "report_json: 'report.json'"
} > "$dir/ports/job.yaml"

# Compare the ports of the mutant with the RTL
# The checker refuses paths through links, so it runs in the real folder.
say "ports of the mutant against the RTL, from reset, at most $MUTANT_BUDGET s"
start=$(date +%s)
(cd "$(realpath "$dir/ports")" && $EQUIV_EXE --config job.yaml > equiv.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o "Verdict: .*" "$dir/ports/equiv.log" | cut -c1-400)
say "ports against the RTL: exit $status after $seconds s, ${verdict:-no verdict line}"
grep -o "Found difference for PO: [^ ]*" "$dir/ports/equiv.log" | head -1

if [ "$expect" = "--expect-difference" ]; then
  [ $status -eq 1 ] || fail "the planted mutant $mutant was not found to change a port (exit $status)"
  echo "MUTANT PROOF FAULT CAUGHT: $mutant changes a port of $top"
  exit 0
fi
case $status in
  0) echo "MUTANT PROOF PASS: $mutant changes no port of $top" ;;
  1) fail "$mutant changes a port of $top" ;;
  2) fail "$mutant: undecided within $MUTANT_BUDGET s, see $dir/ports/equiv.log" ;;
  *) fail "$mutant: the checker could not run (exit $status), see $dir/ports/equiv.log" ;;
esac
