#!/usr/bin/env bash
# Mutant equivalence proofs
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${PROOF_WORK:-$root/build/proofs}
status=0

# prove one patched copy against the RTL and compare the verdict
prove() {
  local proof=$1 patch=$2 expected=$3
  shift 3
  local folder=$work/$proof-${patch%.patch}
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$root/tests/proofs/$proof"/*.sv "$root/tests/proofs/$proof/$proof.sby" "$root/tb/models/ICGx1_ASAP7_75t_L.sv" "$folder/"
  for file in "$@"; do
    cp "$root/$file" "$folder/"
  done
  if [ -f "$root/tests/proofs/$proof/rlq_pkg.patch" ] && ! patch -s "$folder/rlq_pkg.sv" < "$root/tests/proofs/$proof/rlq_pkg.patch"; then
    echo "proofs: $proof rlq_pkg.patch does not apply"
    status=1
    return
  fi
  local original=$(basename "$1")
  cp "$folder/$original" "$folder/${original%.sv}_mutant.sv"
  if ! patch -s "$folder/${original%.sv}_mutant.sv" < "$root/tests/proofs/$proof/$patch"; then
    echo "proofs: $proof $patch does not apply to $1"
    status=1
    return
  fi
  echo "proofs: $proof with $patch, expecting $expected"
  (cd "$folder" && timeout 1800 sby -f "$proof.sby" > sby.log 2>&1) || true
  local verdict
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$folder/sby.log" | tail -n 1)
  if [ "$verdict" = "$expected" ]; then
    echo "proofs: $proof with $patch: $verdict as expected"
  else
    echo "proofs: $proof with $patch: ${verdict:-no verdict} where $expected was expected (log $folder/sby.log)"
    status=1
  fi
}

# rlq_mbist: running held at 1 in the checkerboard's step condition
prove mbist checkerboard.patch PASS rtl/slice/rlq_mbist.sv rtl/common/rlq_clock_gate.sv
prove mbist enable.patch FAIL rtl/slice/rlq_mbist.sv rtl/common/rlq_clock_gate.sv

# rlq_group_counters: reset term of one group's block gate held at 0
# The proof copy has 4 warps (16 group numbers, group 12 among them), since
# PDR had not finished after six minutes on the full array. Every group is the
# same generate body, and groups meet only at the shared outputs.
prove counters block_gate.patch PASS rtl/slice/rlq_group_counters.sv rtl/common/rlq_clock_gate.sv rtl/common/rlq_pkg.sv
prove counters in_use.patch FAIL rtl/slice/rlq_group_counters.sv rtl/common/rlq_clock_gate.sv rtl/common/rlq_pkg.sv

if [ $status -ne 0 ]; then
  echo "proofs: FAIL"
  exit 1
fi
echo "proofs: PASS"
