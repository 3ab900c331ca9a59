#!/usr/bin/env bash
# Usage: scripts/eco_mutants.sh [mutant name ...]   (after make eco-src)
set -uo pipefail
cd "$(dirname "$0")/.."

SRC=build/eco/src
WORK=build/eco/mutants
DETECTOR=rtl/rib_detector.sv
RUNS=("+case=reset_cfg,thresholds" "+case=reset_marker,uplink" "+case=cfg,rewrites" "+case=pulses" "+case=workload")

# MUTANTS OF THE 1.1 THRESHOLD LINES
# name @@ expected verdict @@ text in the patched detector @@ replacement
# product_bit36_dropped is equivalent: a floor is at most 2^31, so F (16 + m) stays below 31 x 2^31 < 2^36.
# The two exponent_*_from_stage5 mutants mix two codes only for a sample in flight during a THRESH
# write. rewrites writes THRESH over samples that only a mixed code flags, so it catches both, and
# make eco-formal-negative must still fail the compare proof on each of them
# (compare_exponent_from_stage5, compare_exponent_bit2_from_stage5).
MUTANTS=(
  "compare_ge@@caught@@} > {1'b0, product6[k], 1'b0};@@} >= {1'b0, product6[k], 1'b0};"
  "sticky_dropped@@caught@@sticky6[k] = |({average6[k], 6'b0} & ~({38{1'b1}} << exponent6[k]));@@sticky6[k] = 1'b0;"
  "shift_e_minus_1@@caught@@6'b0} >> exponent6[k];@@6'b0} >> (5'(exponent6[k]) - 5'd1);"
  "shift_e_plus_1@@caught@@6'b0} >> exponent6[k];@@6'b0} >> (5'(exponent6[k]) + 5'd1);"
  "exponent_bit3_stuck_0@@caught@@6'b0} >> exponent6[k];@@6'b0} >> {1'b0, exponent6[k][2:0]};"
  "sticky_exponent_bit0_stuck_1@@caught@@<< exponent6[k]));@@<< (exponent6[k] | 4'd1)));"
  "mantissa_bit3_dropped@@caught@@36'(ctl_threshold[8*k +: 4]);@@36'(ctl_threshold[8*k +: 3]);"
  "mantissa_bit0_dropped@@caught@@36'(ctl_threshold[8*k +: 4]);@@36'({ctl_threshold[8*k+1 +: 3], 1'b0});"
  "mantissa_from_next_field@@caught@@36'(ctl_threshold[8*k +: 4]);@@36'(ctl_threshold[8*k+8 +: 4]);"
  "floor_term_missing@@caught@@product6[k] <= 37'({floor5, 4'b0}) + 37'(product_low5[k]);@@product6[k] <= 37'(product_low5[k]);"
  "floor_term_8f@@caught@@37'({floor5, 4'b0})@@37'({floor5, 3'b0})"
  "product_bit35_dropped@@caught@@{1'b0, product6[k], 1'b0};@@{1'b0, product6[k][36], 1'b0, product6[k][34:0], 1'b0};"
  "product_bit36_dropped@@equivalent@@{1'b0, product6[k], 1'b0};@@{2'b0, product6[k][35:0], 1'b0};"
  "average_bit31_dropped@@caught@@scaled6[k] = {average6[k], 6'b0}@@scaled6[k] = {1'b0, average6[k][30:0], 6'b0}"
  "exponent_from_stage5@@caught@@exponent6[k] <= exponent5[k];@@exponent6[k] <= ctl_threshold[8*k+4 +: 4];"
  "exponent_bit2_from_stage5@@caught@@exponent6[k] <= exponent5[k];@@exponent6[k] <= {exponent5[k][3], ctl_threshold[8*k+6], exponent5[k][1:0]};"
  "exponent5_bit1_stuck_0@@caught@@exponent5[k] <= ctl_threshold[8*k+4 +: 4];@@exponent5[k] <= ctl_threshold[8*k+4 +: 4] & 4'b1101;"
)

[ -f "$SRC/$DETECTOR" ] || { echo "eco-mutants: $SRC/$DETECTOR is missing, run make eco-src"; exit 1; }
command -v verilator > /dev/null || { echo "eco-mutants: verilator is missing"; exit 1; }
mkdir -p "$WORK"

build() {
  local folder=$1
  timeout 30m verilator --binary -j 4 --timing -Wno-fatal -I"$folder/rtl" -I"$SRC/tb" --top-module sunny_rib_tb \
    --MAKEFLAGS OPT_FAST=-O1 --MAKEFLAGS OPT_GLOBAL=-O1 --Mdir "$folder/obj" \
    "$SRC/tb/sunny_rib_tb.sv" "$SRC/tb/sunny_rib_tb_clock.sv" "$SRC/tb/sunny_rib_tb_link.sv" \
    "$folder"/rtl/*.sv "$SRC"/tb/models/*.v > "$folder/build.log" 2>&1
}

# Prints the runs that fail, one word each.
failing_runs() {
  local folder=$1 run name
  for run in "${RUNS[@]}"; do
    name=$(echo "$run" | sed 's/^+case=//; s/,/+/g')
    timeout 5m "$folder/obj/Vsunny_rib_tb" $run +case_root="$SRC/tests/cases" +period_ns=0.941 \
      > "$folder/$name.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^BENCH PASS" "$folder/$name.log" || grep -q "^BENCH FAIL" "$folder/$name.log"; then
      printf '%s ' "$name"
    fi
  done
}

# REFERENCE
# Every run must pass on the unchanged design, or no verdict means anything.
rm -rf "$WORK/reference"
mkdir -p "$WORK/reference"
cp -r "$SRC/rtl" "$WORK/reference/rtl"
build "$WORK/reference" || { tail -20 "$WORK/reference/build.log"; echo "eco-mutants: reference build failed"; exit 1; }
failed=$(failing_runs "$WORK/reference")
[ -z "$failed" ] || { echo "eco-mutants: runs fail without a mutant: $failed"; exit 1; }

# MUTANTS
report=$WORK/report.txt
printf '%-30s %-10s %-11s %s\n' mutant expected verdict "failing runs" | tee "$report"
unexpected=0
for entry in "${MUTANTS[@]}"; do
  name=${entry%%@@*}; entry=${entry#*@@}
  expected=${entry%%@@*}; entry=${entry#*@@}
  text=${entry%%@@*}; replacement=${entry#*@@}
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  folder=$WORK/$name
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r "$SRC/rtl" "$folder/rtl"
  python3 - "$folder/$DETECTOR" "$text" "$replacement" <<'EOF' || { echo "eco-mutants: $name does not apply"; exit 1; }
import sys
path, text, replacement = sys.argv[1:]
source = open(path).read()
if source.count(text) != 1:
    sys.exit(f"{text!r} occurs {source.count(text)} times")
open(path, "w").write(source.replace(text, replacement))
EOF
  if ! build "$folder"; then
    tail -10 "$folder/build.log"
    echo "eco-mutants: $name does not build"
    exit 1
  fi
  failed=$(failing_runs "$folder")
  verdict=caught
  [ -n "$failed" ] || verdict=survived
  if { [ "$expected" = caught ] && [ "$verdict" != caught ]; } \
     || { [ "$expected" != caught ] && [ "$verdict" = caught ]; }; then
    unexpected=$((unexpected + 1))
  fi
  printf '%-30s %-10s %-11s %s\n' "$name" "$expected" "$verdict" "${failed:--}" | tee -a "$report"
  rm -rf "$folder/obj"
done

if [ $unexpected -ne 0 ]; then
  echo "eco-mutants: FAIL, $unexpected verdicts differ from the expected ones" | tee -a "$report"
  exit 1
fi
echo "eco-mutants: PASS" | tee -a "$report"
