# namibe-rlq build

SHELL := /bin/bash
SIGNOFF := signoff run
SIGNOFF_CORES ?= 8
VARIANTS := n e

.PHONY: help model sim bench mutants proofs coverage early ci signoff checks check-reset check-scan check-slvt cases \
        check-flat check-outline check-power check-final-scan check-final-reset check-final-slvt ir-maps check-ir-total virus-activity \
        check-final-bist handoff handoff-n handoff-e handoff-top \
        slice-n slice-e top $(foreach v,$(VARIANTS),slice-$(v)-synth slice-$(v)-floorplan slice-$(v)-place slice-$(v)-views slice-$(v)-check slice-$(v)-cts slice-$(v)-route slice-$(v)-gds) \
        top-synth top-floorplan top-pdn top-place top-cts top-route top-gds

help:
	@echo "targets: model sim bench mutants proofs coverage early ci signoff checks check-reset check-scan check-slvt cases"
	@echo "         check-flat check-outline check-power check-final-scan check-final-reset check-final-slvt ir-maps check-ir-total virus-activity"
	@echo "         slice-{n,e}-{synth,floorplan,place,views,check,cts,route,gds} slice-{n,e}"
	@echo "         top-{synth,floorplan,pdn,place,cts,route,gds} top"
	@echo "         check-final-bist handoff handoff-{n,e,top}"

# protocol models (outside CI)
model:
	$(MAKE) -C model

# bench runs in Verilator, straight from design.json
sim:
	scripts/sim.sh

# slice stages, one variant at a time
$(foreach v,$(VARIANTS),slice-$(v)-synth): slice-%-synth:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* synth

$(foreach v,$(VARIANTS),slice-$(v)-floorplan): slice-%-floorplan:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* floorplan

$(foreach v,$(VARIANTS),slice-$(v)-place): slice-%-place:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* place report

$(foreach v,$(VARIANTS),slice-$(v)-views): slice-%-views:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* views

$(foreach v,$(VARIANTS),slice-$(v)-check): slice-%-check:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* check

$(foreach v,$(VARIANTS),slice-$(v)-cts): slice-%-cts:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* cts

$(foreach v,$(VARIANTS),slice-$(v)-route): slice-%-route:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* route

# GDS and the hand-off views, written from the final database
$(foreach v,$(VARIANTS),slice-$(v)-gds): slice-%-gds:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* handoff

slice-n: slice-n-check
slice-e: slice-e-check

# top stages
top-synth:
	$(MAKE) -f flow/top/Makefile synth

top-floorplan:
	$(MAKE) -f flow/top/Makefile floorplan

top-pdn:
	$(MAKE) -f flow/top/Makefile pdn

top-place:
	$(MAKE) -f flow/top/Makefile place

top-cts:
	$(MAKE) -f flow/top/Makefile cts

top-route:
	$(MAKE) -f flow/top/Makefile route

top-gds:
	$(MAKE) -f flow/top/Makefile gds

top: top-place

# sign-off of the sources at every level
bench:
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=n --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-slice-n
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=e --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-slice-e
	$(SIGNOFF) signoff/rlq_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench-top

mutants:
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=n --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants-slice-n
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=e --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants-slice-e
	$(SIGNOFF) signoff/rlq_top.toml --only mutants -j $(SIGNOFF_CORES) --out build/signoff/mutants-top

# equivalence proofs of the mutants that no bench run can catch, each with a
# mutant of the same logic that must fail
proofs:
	tests/proofs/run.sh

# line and branch coverage of all bench runs together
coverage:
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=n --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage-slice-n
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=e --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage-slice-e
	$(SIGNOFF) signoff/rlq_top.toml --only coverage -j $(SIGNOFF_CORES) --out build/signoff/coverage-top

# constraints and taps before routing, on what each level has reached
early: slice-n-place slice-e-synth top-synth
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=n --early build/rlq_slice-n/placed.odb -j $(SIGNOFF_CORES) --out build/signoff/early-slice-n
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=e --early build/rlq_slice-e/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/early-slice-e
	$(SIGNOFF) signoff/rlq_top.toml --early build/rlq_top/1_synth.v -j $(SIGNOFF_CORES) --out build/signoff/early-top

# the project's own checks
check-reset:
	scripts/check_reset.sh
	scripts/check_reset.sh --netlist build/rlq_slice-n/placed.odb --work build/reset/slice-n

check-scan: slice-n-place slice-e-place top-place
	scripts/check_scan.sh --work build/scan/slice-n build/rlq_slice-n/placed.odb build/rlq_slice-n/scan_chains.rpt
	scripts/check_scan.sh --work build/scan/slice-e build/rlq_slice-e/placed.odb build/rlq_slice-e/scan_chains.rpt
	scripts/check_scan.sh --work build/scan/top build/rlq_top/4_place.odb build/rlq_top/scan_chains.rpt

check-slvt: slice-n-place slice-e-place top-place
	scripts/check_slvt.py build/rlq_top/4_place.odb build/rlq_slice-n/placed.odb:4 build/rlq_slice-e/placed.odb:4

checks: check-reset check-scan check-slvt

# everything that CI runs
ci: bench mutants proofs coverage slice-n-check early
	scripts/check_reset.sh

# the project's own checks on the final layouts
FINAL_N = build/rlq_slice-n/results/asap7/rlq_slice-n/base
FINAL_E = build/rlq_slice-e/results/asap7/rlq_slice-e/base

check-flat:
	scripts/flat_timing.sh --work build/flat

check-outline:
	scripts/check_outline.sh --work build/outline

FINAL_BLOCK = --top build/rlq_top/6_final.odb --top-spef build/rlq_top/6_final.spef \
              --north $(FINAL_N)/6_final.odb --north-spef $(FINAL_N)/6_final.spef \
              --east $(FINAL_E)/6_final.odb --east-spef $(FINAL_E)/6_final.spef

# virus and sustained power of the top and eight slices together
check-power:
	scripts/power_ratio_block.sh $(FINAL_BLOCK) --work build/power/block

# the virus activity of the whole block, written to build/power/virus/virus.window.vcd
virus-activity:
	scripts/power_ratio_block.sh $(FINAL_BLOCK) --vcd-only --work build/power/virus

check-final-scan:
	scripts/check_scan.sh --work build/scan/final-n build/rlq_slice-n/6_final.odb build/rlq_slice-n/scan_chains.rpt
	scripts/check_scan.sh --work build/scan/final-e build/rlq_slice-e/6_final.odb build/rlq_slice-e/scan_chains.rpt
	scripts/check_scan.sh --work build/scan/final-top build/rlq_top/6_final.odb build/rlq_top/scan_chains.rpt

# memory BIST of all 80 macros with the nine final netlists in place
check-final-bist:
	scripts/check_bist.sh --work build/bist/final build/rlq_top/6_final.odb build/rlq_slice-n/6_final.odb \
	  build/rlq_slice-e/6_final.odb

# every level runs, and the target fails at the end if any failed
check-final-reset:
	@failed=""; \
	scripts/check_reset.sh --netlist build/rlq_slice-n/6_final.odb --work build/reset/final-n || failed="$$failed north"; \
	scripts/check_reset.sh --netlist build/rlq_slice-e/6_final.odb --work build/reset/final-e || failed="$$failed east"; \
	scripts/check_reset.sh --netlist build/rlq_top/6_final.odb --slice build/rlq_slice-n/6_final.odb \
	  --slice build/rlq_slice-e/6_final.odb --work build/reset/final-top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "check-final-reset: FAIL$$failed"; exit 1; fi; \
	echo "check-final-reset: PASS north, east and top"

check-final-slvt:
	scripts/check_slvt.py build/rlq_top/6_final.odb build/rlq_slice-n/6_final.odb:4 build/rlq_slice-e/6_final.odb:4

ir-maps:
	$${PYTHON_EXE:-python3} scripts/ir_maps.py build/signoff/rlq_slice-n
	$${PYTHON_EXE:-python3} scripts/ir_maps.py build/signoff/rlq_slice-e
	$${PYTHON_EXE:-python3} scripts/ir_maps.py build/signoff/rlq_top

# top drop plus the worst slice's drop per rail, at 1.25 times the virus power
check-ir-total:
	scripts/ir_total.py build/signoff/rlq_top build/signoff/rlq_slice-n build/signoff/rlq_slice-e

# hand-off views of every level from its final database, under build/handoff
handoff: handoff-n handoff-e handoff-top

handoff-n handoff-e: handoff-%:
	$(MAKE) -f flow/slice/Makefile VARIANT=$* handoff-only

handoff-top: handoff-n handoff-e
	$(MAKE) -f flow/top/Makefile handoff-only

# each own check seen failing on its kept bad input
cases:
	tests/cases/ir_total/run.sh
	tests/cases/flat_timing/run.sh
	tests/cases/check_outline/run.sh
	tests/cases/ir_maps/run.sh
	tests/cases/power_ratio/run.sh
	tests/cases/reset_top/run.sh

FINAL_CHECKS = check-final-scan check-final-bist check-final-reset check-final-slvt check-power check-outline check-flat ir-maps check-ir-total

# Rebuild every level to GDS, then run the full sign-off of each and the
# project's own checks. The slices come first, since the top reads their
# views and their runs. Every part runs, and the target fails at the end if
# any part failed.
signoff:
	@failed=""; \
	for step in slice-n-gds slice-e-gds top-gds; do \
	  $(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=n -j $(SIGNOFF_CORES) --out build/signoff/rlq_slice-n || failed="$$failed signoff-n"; \
	$(SIGNOFF) signoff/rlq_slice.toml -D variant=e -j $(SIGNOFF_CORES) --out build/signoff/rlq_slice-e || failed="$$failed signoff-e"; \
	$(SIGNOFF) signoff/rlq_top.toml -j $(SIGNOFF_CORES) --out build/signoff/rlq_top || failed="$$failed signoff-top"; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL$$failed"; exit 1; fi; \
	echo "signoff: PASS every level and every own check"
