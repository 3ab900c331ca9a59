--- /dev/null
+++ b/tb/formal/detector_prove.sh
@@ -0,0 +1,111 @@
+#!/usr/bin/env bash
+set -uo pipefail
+released=$(realpath "$1")
+eco=$(realpath "$2")
+out=$(realpath -m "$3")
+set=$4
+here=$(dirname "$(realpath "$0")")
+
+rm -rf "$out"
+mkdir -p "$out"
+python3 "$here/detector_prepare.py" "$released" "$eco" "$out" || exit 1
+cp "$here/detector_equiv.sv" "$here/detector_compare.sv" "$out/" || exit 1
+
+solver_seconds=1800
+processes=3
+
+# PROOF CONFIGURATIONS
+# name, expected result, mode, depth, top, detector file, parameters
+# Equality at NUM_LENGTHS 3 did not finish in 75 minutes as one induction an exponent.
+# Each of these runs proves one group of the relations from all of them, as the harness says.
+add_lengths3() {
+  for exponent in 0 1 2 3 4 5; do
+    for group in 0 1 2 3 4 5 6 7 8; do
+      configs+=("equiv_lengths3_e${exponent}_g$group PASS bmc 2 detector_equiv rib_detector_eco.sv -G EXPONENT=$exponent -G NUM_LENGTHS=3 -G GROUP=$group")
+    done
+  done
+}
+
+case $set in
+  proofs)
+    configs=()
+    for exponent in 0 1 2 3 4 5; do
+      configs+=("equiv_e$exponent PASS prove 1 detector_equiv rib_detector_eco.sv -G EXPONENT=$exponent")
+    done
+    configs+=("compare_lengths1 PASS prove 6 detector_compare rib_detector_eco.sv -G NUM_LENGTHS=1"
+              "compare_lengths3 PASS prove 6 detector_compare rib_detector_eco.sv -G NUM_LENGTHS=3")
+    add_lengths3
+    ;;
+  lengths3)
+    configs=()
+    add_lengths3
+    ;;
+  wrong)
+    configs=("equiv_wrong_map FAIL bmc 6 detector_equiv rib_detector_eco.sv -G EXPONENT=3 -G WRONG_MAP=1"
+             "equiv_lengths3_wrong_map FAIL bmc 2 detector_equiv rib_detector_eco.sv -G EXPONENT=3 -G NUM_LENGTHS=3 -G GROUP=3 -G WRONG_MAP=1"
+             "equiv_at_least FAIL bmc 6 detector_equiv rib_detector_eco_at_least.sv -G EXPONENT=2"
+             "equiv_lengths3_at_least FAIL bmc 2 detector_equiv rib_detector_eco_at_least.sv -G EXPONENT=2 -G NUM_LENGTHS=3 -G GROUP=1"
+             "compare_no_sticky FAIL bmc 6 detector_compare rib_detector_eco_no_sticky.sv"
+             "compare_narrow FAIL bmc 6 detector_compare rib_detector_eco_narrow.sv"
+             "compare_late_exponent FAIL bmc 6 detector_compare rib_detector_eco_late_exponent.sv"
+             "compare_exponent_from_stage5 FAIL bmc 6 detector_compare rib_detector_eco_exponent_from_stage5.sv"
+             "compare_exponent_bit2_from_stage5 FAIL bmc 6 detector_compare rib_detector_eco_exponent_bit2_from_stage5.sv")
+    ;;
+  *)
+    echo "detector_prove: unknown set $set"
+    exit 1
+    ;;
+esac
+
+{
+  echo "[tasks]"
+  for config in "${configs[@]}"; do
+    echo "${config%% *}"
+  done
+  echo
+  echo "[options]"
+  for config in "${configs[@]}"; do
+    read -r name want mode depth top detector parameters <<< "$config"
+    echo "$name: mode $mode"
+    echo "$name: depth $depth"
+  done
+  echo "timeout $solver_seconds"
+  echo
+  echo "[engines]"
+  echo "smtbmc yices"
+  echo
+  echo "[script]"
+  for config in "${configs[@]}"; do
+    read -r name want mode depth top detector parameters <<< "$config"
+    echo "$name: read_slang --top $top ${parameters:-} rib_power.sv rib_detector_released.sv $detector $top.sv"
+    echo "$name: prep -top $top"
+  done
+  echo
+  echo "[files]"
+  (cd "$out" && ls *.sv)
+} > "$out/detector.sby"
+
+# RUNS
+# Three solver processes at a time. The sby time-out counts from the start of the whole set,
+# not of each proof. A proof passes only on the result it is expected to give.
+(cd "$out" && timeout $(( solver_seconds + 600 )) sby -j $processes -f detector.sby > detector.log 2>&1)
+status=0
+for config in "${configs[@]}"; do
+  read -r name want rest <<< "$config"
+  got=$(cut -d' ' -f1 "$out/detector_$name/status" 2>/dev/null)
+  log=$out/detector_$name/logfile.txt
+  # Solver time, from the engine's start to the result, without the wait for a free process.
+  seconds=""
+  start=$(grep -m1 "engine_0.*starting process" "$log" 2>/dev/null | cut -d' ' -f2)
+  end=$(grep "DONE" "$log" 2>/dev/null | tail -1 | cut -d' ' -f2)
+  if [ -n "$start" ] && [ -n "$end" ]; then
+    seconds=$(( ($(date -d "$end" +%s) - $(date -d "$start" +%s) + 86400) % 86400 ))
+  fi
+  if [ "$got" = "$want" ]; then
+    echo "RESULT $name $got as expected after ${seconds:-?} s"
+  else
+    echo "RESULT $name ${got:-no result} where $want was expected, log $log"
+    status=1
+  fi
+done
+exit $status
