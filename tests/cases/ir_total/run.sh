#!/usr/bin/env bash
# IR total of made-up reports: within the limit, over it, and unparsed
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/ir_total
mkdir -p build/cases

scripts/ir_total.py $cases/good/top $cases/good/slice-n $cases/good/slice-e || { echo "case: FAIL good reports"; exit 1; }

scripts/ir_total.py $cases/over/top $cases/good/slice-n $cases/good/slice-e | tee build/cases/ir_total_over.log
status=${PIPESTATUS[0]}
if [ "$status" -eq 1 ] && tail -1 build/cases/ir_total_over.log | grep -q "^ir-total: FAIL over 3.0%: VSS 3.062%"; then
  echo "case: PASS the total fails at 3.062% on VSS"
else
  echo "case: FAIL the total gave exit $status on a VSS drop over the limit"
  exit 1
fi

scripts/ir_total.py $cases/good/top $cases/unparsed/slice-n $cases/good/slice-e | tee build/cases/ir_total_unparsed.log
status=${PIPESTATUS[0]}
if [ "$status" -eq 2 ] && tail -1 build/cases/ir_total_unparsed.log | grep -q "unparsed item drop/VDD"; then
  echo "case: PASS the total fails on an unparsed drop"
else
  echo "case: FAIL the total gave exit $status on an unparsed drop"
  exit 1
fi
