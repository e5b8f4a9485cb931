#!/usr/bin/env bash
# Virus-to-sustained power ratio of the whole block
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/power_ratio_block.sh --top DATABASE --north DATABASE --east DATABASE"
  echo "         [--top-spef FILE] [--north-spef FILE] [--east-spef FILE] [--north-liberty FILE] [--east-liberty FILE]"
  echo "         [--top-sdc FILE] [--slice-sdc FILE] [--north-instances 'u_slice_0 ...'] [--east-instances 'u_slice_4 ...']"
  echo "         [--cycles N] [--sessions N] [--vcd-only] [--work DIR]"
  echo "  Simulates the gate netlists of all three databases together, the top's with the north netlist"
  echo "  in u_slice_0 to u_slice_3 and the east one in u_slice_4 to u_slice_7, runs +test=sustained and"
  echo "  +test=virus, dumps the whole block over N cycles of measured traffic (default 800) and reports"
  echo "  the standard-cell power of the top's own cells, of each slice instance and of the block at the"
  echo "  typical corner. A level with a SPEF has its clocks propagated; one without has estimated"
  echo "  parasitics and ideal clocks. The top reads the slices' typical Liberty views for their pins."
  echo "  With --vcd-only it stops after writing the virus activity of the block. Exits 1 when the"
  echo "  block's ratio is under 1.3 and 2 on any missing input or result."
  exit 2
}

limit=1.3
cycles=800
sessions=4
work=build/power/block
top=
north=
east=
top_spef=
north_spef=
east_spef=
north_liberty=build/rlq_slice-n/rlq_slice_n_typical.lib
east_liberty=build/rlq_slice-e/rlq_slice_e_typical.lib
top_sdc=flow/constraints/rlq_top_func.sdc
slice_sdc=flow/constraints/rlq_slice_func.sdc
north_instances="u_slice_0 u_slice_1 u_slice_2 u_slice_3"
east_instances="u_slice_4 u_slice_5 u_slice_6 u_slice_7"
vcd_only=0
while [ $# -gt 0 ]; do
  if [ "$1" = --vcd-only ]; then
    vcd_only=1
    shift
    continue
  fi
  [ $# -ge 2 ] || usage
  case $1 in
    --top) top=$2 ;;
    --north) north=$2 ;;
    --east) east=$2 ;;
    --top-spef) top_spef=$2 ;;
    --north-spef) north_spef=$2 ;;
    --east-spef) east_spef=$2 ;;
    --north-liberty) north_liberty=$2 ;;
    --east-liberty) east_liberty=$2 ;;
    --top-sdc) top_sdc=$2 ;;
    --slice-sdc) slice_sdc=$2 ;;
    --north-instances) north_instances=$2 ;;
    --east-instances) east_instances=$2 ;;
    --cycles) cycles=$2 ;;
    --sessions) sessions=$2 ;;
    --work) work=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$top" ] && [ -n "$north" ] && [ -n "$east" ] || usage
start=$(date +%s)

fail() {
  echo "power: FAIL: $*"
  exit 2
}

elapsed() {
  echo "power: $1 done after $(( $(date +%s) - start )) s"
}

# check the inputs
for file in "$top" "$north" "$east" "$north_liberty" "$east_liberty" "$top_sdc" "$slice_sdc"; do
  [ -s "$file" ] || fail "no file $file"
done
for file in "$top_spef" "$north_spef" "$east_spef"; do
  [ -z "$file" ] || [ -s "$file" ] || fail "no parasitics $file"
done
[[ $cycles =~ ^[0-9]+$ ]] && [ "$cycles" -gt 0 ] || fail "window of '$cycles' cycles"
[[ $sessions =~ ^[1-9][0-9]*$ ]] || fail "sessions '$sessions'"
[ -n "$north_instances" ] && [ -n "$east_instances" ] || fail "no slice instances named"
command -v openroad > /dev/null || fail "openroad not found"
command -v verilator > /dev/null || fail "verilator not found"

# typical libraries of both thresholds and the macros
export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
libraries=$PLATFORM_DIR/lib/NLDM
cell_liberty=$(ls "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib.gz \
                  "$libraries"/asap7sc7p5t_SEQ_{LVT,SLVT}_TT_nldm_220123.lib \
                  "$libraries"/fakeram_256x64.lib "$libraries"/fakeregfile_128x64.lib | tr '\n' ' ')

# Copy each database, since the flow may rewrite it. The constraints are
# sourced where they stand, because the committed files source their
# neighbours by relative path.
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
declare -A database=([top]=$top [north]=$north [east]=$east)
declare -A spef=([top]=$top_spef [north]=$north_spef [east]=$east_spef)
declare -A constraints=([top]=$top_sdc [north]=$slice_sdc [east]=$slice_sdc)
declare -A liberty=([top]="$cell_liberty $(realpath "$north_liberty") $(realpath "$east_liberty")"
                    [north]=$cell_liberty [east]=$cell_liberty)
for level in top north east; do
  mkdir -p "$work/$level"
  cp -L "${database[$level]}" "$work/$level/design.odb"
  [ -z "${spef[$level]}" ] || spef[$level]=$(realpath "${spef[$level]}")
  if [ -n "${spef[$level]}" ]; then
    printf '%s\n' "set ::clock_tree_built 1" "source $(realpath "${constraints[$level]}")" \
      "set_propagated_clock [all_clocks]" > "$work/$level/design.sdc"
    echo "power: $level ${database[$level]}, ${constraints[$level]} with propagated clocks, parasitics ${spef[$level]}"
  else
    echo "source $(realpath "${constraints[$level]}")" > "$work/$level/design.sdc"
    echo "power: $level ${database[$level]}, ${constraints[$level]} with ideal clocks, parasitics estimated"
  fi
done

# write the three netlists
for level in top north east; do
  POWER_WORK=$work/$level POWER_LIBERTY=${liberty[$level]} \
    openroad -no_init -no_splash -exit -threads 2 tests/power/write_netlist.tcl > "$work/$level/netlist.log" 2>&1 &
done
wait
declare -A module
for level in top north east; do
  grep -q "^power: block " "$work/$level/netlist.log" \
    || { tail -5 "$work/$level/netlist.log"; fail "no $level netlist"; }
  grep "^power:" "$work/$level/netlist.log" | sed "s/^power: /power: $level: /"
  module[$level]=$(sed -n 's/^power: block \([^,]*\),.*/\1/p' "$work/$level/netlist.log")
done
[ "${module[top]}" = rlq_top ] || fail "the top database holds ${module[top]}, not rlq_top"

# check that the named instances are exactly the slices of the top
declare -A instance_level
for name in $north_instances; do instance_level[$name]=north; done
for name in $east_instances; do instance_level[$name]=east; done
placed=$(grep -cE "^\s*(${module[north]}|${module[east]})\s+\S+\s*\(" "$work/top/netlist.v" || true)
[ "$placed" -eq "${#instance_level[@]}" ] \
  || fail "the top holds $placed slice instances, and ${#instance_level[@]} are named"
for name in "${!instance_level[@]}"; do
  level=${instance_level[$name]}
  grep -qE "^\s*${module[$level]}\s+$name\s*\(" "$work/top/netlist.v" \
    || fail "the top has no instance $name of ${module[$level]} from the $level database"
done
elapsed "netlists"

# model from Liberty every cell that has no model of its own
grep -h "^module " tb/models/*.sv | sed 's/^module \([A-Za-z0-9_]*\).*/\1/' | sort > "$work/own_cells.txt"
cat "$work"/{top,north,east}/cells.txt | grep -vxE "${module[north]}|${module[east]}" | sort -u \
  | comm -23 - "$work/own_cells.txt" > "$work/liberty_cells.txt"
# shellcheck disable=SC2086
python3 tests/power/liberty_models.py "$work/cells.sv" "$work/liberty_cells.txt" $cell_liberty \
  || fail "cell models not written"

# trace the whole block
printf '%s\n' '`verilator_config' 'tracing_off -scope "*"' 'tracing_on -scope "rlq_power_harness.u_tb.dut*"' \
  > "$work/trace.vlt"

# build the bench on the three netlists alone
# The trace configuration must come last, because Verilator reads every file
# after it in configuration syntax.
mapfile -t bench_files < <(python3 -c '
import json
for name in json.load(open("design.json"))["bench"]["files"]:
    print(name)')
verilator --binary --timing --trace-vcd --trace-underscore --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --x-initial unique --x-assign unique \
  --top-module rlq_power_harness --Mdir "$work/obj" -o bench -j 4 \
  rtl/common/rlq_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv "${bench_files[@]}" "$work/cells.sv" \
  "$work"/{north,east,top}/netlist.v tests/power/rlq_power_harness.sv "$work/trace.vlt" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "bench not built"; }
elapsed "bench build"

# run both workloads and cut each dump to its window
workloads="sustained virus"
[ "$vcd_only" -eq 0 ] || workloads=virus
for workload in $workloads; do
  "$work/obj/bench" +verilator+seed+1 +test=$workload +period_ns=0.943 +power_cycles="$cycles" \
    +power_vcd="$work/$workload.vcd" > "$work/$workload.log" 2>&1 || true
  last=$(grep -v "^- " "$work/$workload.log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$work/$workload.log"; then
    fail "$workload run fails on the netlists ($last)"
  fi
  { grep "^FIGURE" "$work/$workload.log" || true; } | sed "s/^/power: $workload: /"
  window_start=$(sed -n 's/^POWER window_start_ps \([0-9]*\).*/\1/p' "$work/$workload.log")
  window_end=$(sed -n 's/^POWER window_end_ps \([0-9]*\).*/\1/p' "$work/$workload.log")
  if [ -z "$window_start" ] || [ -z "$window_end" ]; then
    grep "^POWER" "$work/$workload.log" | sed 's/^/power:   /'
    fail "$workload run gives no full window"
  fi
  python3 tests/power/trim_vcd.py "$work/$workload.vcd" "$work/$workload.window.vcd" \
    "$window_start" "$window_end" "$work/$workload.toggles.tsv" || fail "$workload activity unusable"
  rm -f "$work/$workload.vcd"
  echo "power: $workload passes on the netlists, window $window_start to $window_end ps ($cycles cycles)"
done
elapsed "simulation"
if [ "$vcd_only" -eq 1 ]; then
  echo "power: virus activity of the block in $work/virus.window.vcd, scope rlq_power_harness/u_tb/dut"
  exit 0
fi

# power of each level and workload, at most the given number of sessions at once
dut=rlq_power_harness/u_tb/dut
declare -A scopes=([top]="top $dut" [north]="" [east]="")
for name in $north_instances; do scopes[north]+=" $name $dut/$name"; done
for name in $east_instances; do scopes[east]+=" $name $dut/$name"; done
running=0
for level in top north east; do
  for workload in sustained virus; do
    if [ "$running" -ge "$sessions" ]; then
      wait -n || true
      running=$((running - 1))
    fi
    POWER_WORK=$work/$level POWER_WORKLOAD=$workload POWER_LIBERTY=${liberty[$level]} \
      POWER_SPEF=${spef[$level]} POWER_SCOPES=${scopes[$level]} \
      openroad -no_init -no_splash -exit -threads 2 tests/power/block_power.tcl \
      > "$work/$level/$workload.power.log" 2>&1 &
    running=$((running + 1))
  done
done
wait
levels=()
for level in top north east; do
  for workload in sustained virus; do
    log=$work/$level/$workload.power.log
    if grep -qE "\.spef line [0-9]+," "$log"; then
      grep -m 3 -E "\.spef line [0-9]+," "$log" | sed 's/^/power:   /'
      fail "the parasitics ${spef[$level]} do not fit the $level database"
    fi
    set -- ${scopes[$level]}
    while [ $# -gt 0 ]; do
      grep -q "^power: $workload $1 reported" "$log" || { tail -5 "$log"; fail "no $workload power of $1"; }
      shift 2
    done
  done
  set -- ${scopes[$level]}
  while [ $# -gt 0 ]; do
    levels+=("$level:$1")
    shift 2
  done
done
elapsed "power"

# compare the standard-cell power of both
status=0
python3 -B tests/power/block_summary.py "$work" "$limit" "${levels[@]}" | tee "$work/summary.txt" || status=$?
ratio=$(sed -n 's/^power: virus \/ sustained standard-cell power of the block = \([0-9.]*\),.*/\1/p' "$work/summary.txt")
case $status in
  0) echo "power: PASS: virus / sustained $ratio on the block, limit $limit" ;;
  1) echo "power: FAIL: virus / sustained $ratio on the block is under $limit"; exit 1 ;;
  *) fail "no ratio (exit $status)" ;;
esac
