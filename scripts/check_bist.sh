#!/usr/bin/env bash
# Memory BIST on the final netlists
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/check_bist.sh [--work DIR] [--fault SLICE:MACRO:BIT:ADDR] [--expect-clean]"
  echo "         [--north-liberty FILE] [--east-liberty FILE] TOP NORTH EAST"
  echo "  Puts the gate netlists of the three databases together (the north netlist in u_slice_0 to"
  echo "  u_slice_3, the east one in u_slice_4 to u_slice_7) and runs memory BIST on all 80 macros"
  echo "  from the register port in Verilator, once on clean macros, where every fail bit must stay"
  echo "  clear, and once with a stuck-at-0 cell planted (default u_slice_3:u_buffer_ram_5:17:77),"
  echo "  where exactly that macro's fail bit must be set. --expect-clean makes the second run expect"
  echo "  no fail bit, which must fail. Exits 1 when a run fails and 2 on any missing input or result."
  exit 2
}

work=build/bist/final
fault=u_slice_3:u_buffer_ram_5:17:77
expect=fault
north_liberty=build/rlq_slice-n/rlq_slice_n_typical.lib
east_liberty=build/rlq_slice-e/rlq_slice_e_typical.lib
while [ $# -gt 3 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --expect-clean) expect=clean; shift ;;
    --north-liberty) north_liberty=$2; shift 2 ;;
    --east-liberty) east_liberty=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ $# -eq 3 ] || usage
declare -A database=([top]=$1 [north]=$2 [east]=$3)
start=$(date +%s)

fail() {
  echo "bist: FAIL: $*"
  exit 2
}

elapsed() {
  echo "bist: $1 done after $(( $(date +%s) - start )) s"
}

# check the inputs
for tool in openroad verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "${database[@]}" "$north_liberty" "$east_liberty"; do
  [ -s "$file" ] || fail "no file $file"
done
IFS=: read -r fault_slice fault_macro fault_bit fault_addr <<< "$fault"
[[ $fault_slice =~ ^u_slice_[0-7]$ ]] || fail "fault slice '$fault_slice'"
[[ $fault_macro =~ ^(u_buffer_ram_[0-7]|u_desc_ram_[01])$ ]] || fail "fault macro '$fault_macro'"
[[ $fault_bit =~ ^[0-9]+$ ]] && [ "$fault_bit" -lt 64 ] || fail "fault bit '$fault_bit'"
[[ $fault_addr =~ ^[0-9]+$ ]] && [ "$fault_addr" -lt 256 ] || fail "fault address '$fault_addr'"
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
echo "bist: top ${database[top]}, north ${database[north]}, east ${database[east]}, work folder $work"

# typical libraries of both thresholds and the macros
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
libraries=$PLATFORM_DIR/lib/NLDM
cell_liberty=$(ls "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib.gz \
                  "$libraries"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib \
                  "$libraries"/fakeram_256x64.lib "$libraries"/fakeregfile_128x64.lib | tr '\n' ' ')
declare -A liberty=([top]="$cell_liberty $(realpath "$north_liberty") $(realpath "$east_liberty")"
                    [north]=$cell_liberty [east]=$cell_liberty)

# write the three netlists from copies of the databases
for level in top north east; do
  mkdir -p "$work/$level"
  cp -L "${database[$level]}" "$work/$level/design.odb"
  POWER_WORK=$work/$level POWER_LIBERTY=${liberty[$level]} \
    openroad -no_init -no_splash -exit -threads 1 tests/power/write_netlist.tcl > "$work/$level/netlist.log" 2>&1 &
done
wait
declare -A module
for level in top north east; do
  rm -f "$work/$level/design.odb"
  grep -q "^power: block " "$work/$level/netlist.log" \
    || { tail -5 "$work/$level/netlist.log"; fail "no $level netlist"; }
  module[$level]=$(sed -n 's/^power: block \([^,]*\),.*/\1/p' "$work/$level/netlist.log")
  echo "bist: $level netlist of ${module[$level]}, $(sed -n 's/^power: block [^,]*, \(.*\)/\1/p' "$work/$level/netlist.log")"
done
[ "${module[top]}" = rlq_top ] || fail "the top database holds ${module[top]}, not rlq_top"
[ "${module[north]}" = rlq_slice_n ] || fail "the north database holds ${module[north]}, not rlq_slice_n"
[ "${module[east]}" = rlq_slice_e ] || fail "the east database holds ${module[east]}, not rlq_slice_e"

# check that the top holds the eight slices and every slice its ten macros
for pair in rlq_slice_n:u_slice_0 rlq_slice_n:u_slice_1 rlq_slice_n:u_slice_2 rlq_slice_n:u_slice_3 \
            rlq_slice_e:u_slice_4 rlq_slice_e:u_slice_5 rlq_slice_e:u_slice_6 rlq_slice_e:u_slice_7; do
  grep -qE "^\s*${pair%:*}\s+${pair#*:}\s*\(" "$work/top/netlist.v" || fail "the top has no ${pair#*:} of ${pair%:*}"
done
for level in north east; do
  macros=$(grep -cE "^\s*(fakeram_256x64|fakeregfile_128x64)\s" "$work/$level/netlist.v" || true)
  [ "$macros" -eq 10 ] || fail "the $level netlist holds $macros macros, not 10"
done
elapsed "netlists"

# model from Liberty every cell that has no model of its own
grep -h "^module " tb/models/*.sv | sed 's/^module \([A-Za-z0-9_]*\).*/\1/' | sort > "$work/own_cells.txt"
cat "$work"/{top,north,east}/cells.txt | grep -vxE "rlq_slice_n|rlq_slice_e" | sort -u \
  | comm -23 - "$work/own_cells.txt" > "$work/liberty_cells.txt"
# shellcheck disable=SC2086
python3 tests/power/liberty_models.py "$work/cells.sv" "$work/liberty_cells.txt" $cell_liberty \
  || fail "cell models not written"
python3 tests/scan/port_declarations.py "$work/top/netlist.v" rlq_top "$work/ports.svh" | sed 's/^ports:/bist:/' \
  || fail "top ports not declared"

# build the bench on the netlists alone
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
  --x-initial unique --x-assign unique --top-module rlq_bist_tb -I"$work" --Mdir "$work/obj" -o bench -j 4 \
  tb/models/rlq_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  "$work/cells.sv" "$work"/{north,east,top}/netlist.v tests/bist/rlq_bist_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "bench not built"; }
elapsed "bench build"

# run clean, then with the planted cell
failed=0
for run in clean fault; do
  arguments=(+expect=clean)
  if [ $run = fault ]; then
    arguments=(+expect=$expect +fault_slice="$fault_slice" +fault_macro="$fault_macro" +fault_bit="$fault_bit"
               +fault_addr="$fault_addr")
    echo "bist: $run run, stuck-at-0 at bit $fault_bit of word $fault_addr in $fault_slice $fault_macro, expecting $expect"
  else
    echo "bist: $run run, expecting clean"
  fi
  status=0
  timeout 1800 "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" > "$work/$run.log" 2>&1 || status=$?
  grep "^bist:" "$work/$run.log" | sed "s/^bist: /bist: $run: /"
  result=$(grep -E "^BIST (PASS|FAIL)" "$work/$run.log" | tail -1 || true)
  [ -n "$result" ] || { tail -5 "$work/$run.log"; fail "$run run gives no result (exit $status)"; }
  echo "bist: $run: $result"
  if [ "$status" -ne 0 ] || [[ $result != "BIST PASS"* ]]; then
    failed=$((failed + 1))
  fi
done
elapsed "simulation"
[ "$failed" -eq 0 ] || { echo "bist: FAIL: $failed of 2 runs"; exit 1; }
echo "bist: PASS: 80 macros clean, and the planted cell found in $fault_slice $fault_macro alone"
