#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
out=$(realpath -m "${1:-build/formal}")
rm -rf "$out"
mkdir -p "$out"
make -s src || exit 1
python3 tb/formal/prepare.py "$out" || exit 1

# PROOF CONFIGURATIONS
# name, mode, depth, top, parameter, files
write_sby() {
  cat > "$out/$1.sby" <<SBY
[options]
mode $2
depth $3

[engines]
smtbmc yices

[script]
read_slang --top $4 $5 $(for file in $6; do basename "$file"; done | tr '\n' ' ')
prep -top $4
setundef -init -zero

[files]
$(for file in $6; do echo "$file"; done)
SBY
}

tail_files="$out/rib_mask_f.sv $root/tb/formal/tail_miter.sv"
floor_files="$root/tb/formal/ram_stub.sv $out/rib_delay_line_f.sv $out/rib_mask_f.sv $out/rib_output_f.sv $root/tb/formal/floor_env.sv $root/build/src/rtl/rib_power.sv"
output_files="$out/rib_output_f.sv $root/build/src/rtl/rib_power.sv"
write_sby tail_valid prove 3 tail_miter "-G FREE_ORDER=0" "$tail_files"
write_sby tail_valid_free_order bmc 30 tail_miter "-G FREE_ORDER=1" "$tail_files"
write_sby floor_pair1 prove 20 floor_env "-G CHECK_PAIR=1" "$floor_files"
write_sby floor_pair2 prove 20 floor_env "-G CHECK_PAIR=2" "$floor_files"
write_sby fetch_open prove 10 rib_output_f "-G SHADOW=1" "$output_files"
write_sby fetch_age0 prove 10 rib_output_f "-G SHADOW=2" "$output_files"
write_sby floor_pair3 prove 20 floor_env "-G SHADOW=3" "$floor_files"
write_sby floor_pair3_always prove 20 floor_env "-G SHADOW=4" "$floor_files"

# RUNS
# The variants that must not pass show that each harness can see the difference.
status=0
for proof in tail_valid:PASS tail_valid_free_order:FAIL floor_pair1:PASS floor_pair2:UNKNOWN \
             fetch_open:PASS fetch_age0:FAIL floor_pair3:PASS floor_pair3_always:UNKNOWN; do
  name=${proof%%:*}
  want=${proof##*:}
  (cd "$out" && timeout 1800 sby -f "$name.sby" > "$name.log" 2>&1)
  got=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$out/$name.log" | tail -1)
  if [ "$got" = "$want" ]; then
    echo "RESULT $name $got as expected"
  else
    echo "RESULT $name ${got:-no result} where $want was expected, log $out/$name.log"
    status=1
  fi
done
exit $status
