#!/usr/bin/env bash
# Scan shift check of a placed block
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/check_scan.sh [--work DIR] [--seed N] [--captures N] DESIGN REPORT"
  echo "  DESIGN is a placed database (.odb, read from a copy) or its gate netlist (.v), REPORT its scan"
  echo "  chain report. Traces every chain of the report and every flip-flop's clock through the"
  echo "  netlist, then shifts a random pattern through all chains at once in Icarus with scan_en high"
  echo "  and checks that each scan_out stays unknown until its chain is full and then repeats scan_in"
  echo "  with the chain's polarity. Where chains are on several clocks, each clock then shifts alone"
  echo "  and the chains of the others must hold. Last, N capture edges (default 4) with scan_en low,"
  echo "  each from a new random state, after which the shifted-out state must equal each flip-flop's"
  echo "  D pin from before the edge, or its old state where its clock was gated. Other inputs take"
  echo "  fixed random values, new ones for each capture."
  echo "  Works on rlq_slice_n, rlq_slice_e and rlq_top (its own chains, the slices as empty blocks)."
  exit 2
}

work=
seed=1
captures=4
while [ $# -gt 2 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --captures) captures=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ $# -eq 2 ] || usage
design=$1
report=$2
start=$(date +%s)

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

elapsed() {
  echo "scan: $1 done after $(( $(date +%s) - start )) s"
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$design" ] || fail "no design $design"
[ -s "$report" ] || fail "no scan chain report $report"
[[ $seed =~ ^[0-9]+$ ]] || fail "seed '$seed'"
[[ $captures =~ ^[1-9][0-9]*$ ]] || fail "captures '$captures'"
work=${work:-build/scan/$(basename "$(dirname "$(realpath "$design")")")}
rm -rf "$work"
mkdir -p "$work"
echo "scan: $design with $report, work folder $work"

export PLATFORM_DIR=/opt/orfs/flow/platforms/asap7
libraries=$PLATFORM_DIR/lib/NLDM
POWER_LIBERTY=$(ls "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_TT_nldm_2*.lib.gz \
                   "$libraries"/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_TT_nldm_220123.lib \
                   "$libraries"/fakeram_256x64.lib "$libraries"/fakeregfile_128x64.lib | tr '\n' ' ')

# write the netlist of a database, without its physical-only cells
case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    cp -L "$design" "$work/design.odb"
    # The top holds the slices as blocks, which need their Liberty views.
    blocks=$(ls build/rlq_slice-n/rlq_slice_n_typical.lib build/rlq_slice-e/rlq_slice_e_typical.lib 2> /dev/null | tr '\n' ' ' || true)
    POWER_WORK=$(realpath "$work") POWER_LIBERTY="$POWER_LIBERTY $blocks" \
      openroad -no_init -no_splash -exit -threads 4 tests/power/write_netlist.tcl > "$work/netlist.log" 2>&1 \
      || { tail -5 "$work/netlist.log"; fail "netlist of $design not written"; }
    rm -f "$work/design.odb"
    elapsed "netlist"
    ;;
  *.v)
    cp -L "$design" "$work/netlist.v"
    ;;
  *)
    fail "design $design is neither .odb nor .v"
    ;;
esac

# list the cells that the netlist instantiates
python3 - "$work/netlist.v" "$work/cells.txt" <<'EOF' || fail "cells of the netlist not listed"
import re, sys
text = open(sys.argv[1]).read()
defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))
used -= defined | {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
if not used:
    sys.exit("scan: no cell instances found")
open(sys.argv[2], "w").write("\n".join(sorted(used)) + "\n")
EOF
module=$(sed -n 's/^\s*module \([A-Za-z0-9_]*\).*/\1/p' "$work/netlist.v" | head -1)
case $module in
  rlq_slice_n | rlq_slice_e | rlq_top) ;;
  *) fail "netlist module '$module' is not a slice or the top" ;;
esac
width=$(sed -n 's/^\s*output \[\([0-9]*\):0\] scan_out;.*/\1/p' "$work/netlist.v" | head -1)
[ -n "$width" ] || fail "no scan_out port in the netlist"
width=$((width + 1))
echo "scan: module $module, $width scan ports, $(wc -l < "$work/cells.txt") cell types"

# trace the chains and list them for the simulation
# A chain that differs from the report is still shifted, to show how it fails.
traced=yes
python3 tests/scan/scan_chains.py "$report" "$work/netlist.v" "$work/chains.txt" "$work/capture.svh" || traced=no
[ -s "$work/capture.svh" ] || fail "no capture tasks from the chain trace"
[ -s "$work/chains.txt" ] || fail "no chains from $report"
elapsed "chain trace"

# Model standard cells from Liberty, the slices inside the top as empty
# blocks. The clock gate comes from the bench's model, whose SE opens the gate
# as in the cell, because the Liberty reader cannot take the ICG cell.
other_gates=$(grep '^ICG' "$work/cells.txt" | grep -vx ICGx1_ASAP7_75t_L || true)
[ -z "$other_gates" ] || fail "no model for the clock gates $other_gates"
grep -vx -e ICGx1_ASAP7_75t_L -e fakeram_256x64 -e fakeregfile_128x64 -e rlq_slice_n -e rlq_slice_e \
  "$work/cells.txt" > "$work/liberty_cells.txt"
# shellcheck disable=SC2086
python3 tests/power/liberty_models.py "$work/cells.sv" "$work/liberty_cells.txt" $POWER_LIBERTY \
  || fail "cell models not written"
sources=(tb/models/rlq_fault_pkg.sv tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv
         tb/models/ICGx1_ASAP7_75t_L.sv "$work/cells.sv")
for block in rlq_slice_n rlq_slice_e; do
  grep -qx $block "$work/cells.txt" || continue
  python3 - "rtl/slice/$block.sv" "$work/$block.sv" <<'EOF' || fail "no empty block for $block"
import re, sys
header = re.search(r"^module\s+\w+\s*\(.*?\);", open(sys.argv[1]).read(), re.S | re.M)
if not header:
    sys.exit(f"scan: no module header in {sys.argv[1]}")
open(sys.argv[2], "w").write(header.group(0) + "\nendmodule\n")
EOF
  sources+=("$work/$block.sv")
done
python3 tests/scan/port_declarations.py "$work/netlist.v" "$module" "$work/ports.svh" "$seed" \
  clk,reg_clk,rst_n,reg_rst_n,scan_en,test_mode,scan_in | sed 's/^ports:/scan:/' \
  || fail "ports of $module not declared"
defines=(-DDUT="$module" -DSCAN_WIDTH="$width")
[ "$module" != rlq_top ] || defines+=(-DTOP)

# compile
status=0
iverilog -g2012 -o "$work/scan.vvp" -s rlq_scan_tb -I"$work" "${defines[@]}" "${sources[@]}" "$work/netlist.v" \
  tests/scan/rlq_scan_tb.sv > "$work/compile.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || [ -s "$work/compile.log" ]; then
  sort "$work/compile.log" | uniq -c | head -20 | sed 's/^/scan:   /'
  fail "compile (exit $status)"
fi
elapsed "compile"

# shift and capture
status=0
timeout 3600 vvp -n "$work/scan.vvp" +chains="$work/chains.txt" +seed="$seed" +captures="$captures" > "$work/sim.log" 2>&1 || status=$?
grep "^scan:" "$work/sim.log" || true
[ "$status" -eq 0 ] || fail "vvp exit $status"
result=$(grep -E "^SCAN (PASS|FAIL)" "$work/sim.log" | tail -1)
[ -n "$result" ] || { tail -5 "$work/sim.log"; fail "no result from the simulation"; }
echo "scan: $result"
elapsed "shift and capture simulation"
[ "$traced" = yes ] || fail "chains of the netlist differ from $report"
[[ $result == "SCAN PASS"* ]] || fail "shift or capture"
echo "scan: PASS"
