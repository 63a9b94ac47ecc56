# Surat-SALU build

SIGNOFF ?= signoff
JOBS ?= 4

.DEFAULT_GOAL := help

# Create the build folder before the includes resolve its real path
$(shell mkdir -p build)

include tools/flow.mk
include tools/unit_backend.mk
include tools/salu_top.mk
include tools/handoff.mk
include tools/compare.mk
include tools/eco2.mk
include tools/eco3.mk

.PHONY: help
help:
	@echo "make test        what CI runs: function checks, pin monitors, the partition through placement, early sign-off"
	@echo "make function    sign-off lock, design, bench, coverage and mutants at both levels"
	@echo "make unit-ci     partition: synthesis, floorplan, placement, checks, equivalence"
	@echo "make unit-final  partition: clock tree, routing, ECO, GDS (unit-views, unit-signoff after it)"
	@echo "make early       early sign-off of both levels' constraints"
	@echo "make model       protocol models (outside CI)"
	@echo "make xprop       four-state start simulation"
	@echo "make monitors    testbench runs with the pin monitors bound into the RTL"
	@echo "make commit-sweep  APB write commits swept through the pclk cycle around a core reset"
	@echo "make signoff     every level to GDS, the sign-off command and the own checks (outside CI)"
	@echo "make release-1.2 release 1.2 rebuilt and signed off from its own commit in build/release-1.2 (outside CI)"
	@echo "make handoff     hand-off views of both levels from the final layouts (handoff-compare after it)"
	@echo "make compare-extraction  the flow's parasitics against sign-off's on the worst paths of both levels"
	@echo "make footprint-1.2  the partition abstract and the stage's pins against release 1.2's (after release-1.2)"
	@echo "make release-2.0 release 2.0 rebuilt from its own commit in build/release-2.0 (outside CI)"
	@echo "make footprint-2.0  both levels' pins against release 2.0's, with every moved pin (after release-2.0)"
	@echo "make function-eco   lock, design, bench, coverage and mutants of release 2.2's patched sources at both levels"
	@echo "make eco2-top    ECO 2 on release 2.1's routed top (make signoff runs it with its checks and sign-off)"
	@echo "make eco2-handoff   hand-off views of release 2.2 (after make signoff and eco2-masks)"
	@echo "make function-eco3-top  lock, design, bench, coverage and mutants of release 2.3's patched top"
	@echo "make apb-reset-sweep  accesses near an APB reset, on release 2.3's patched sources"
	@echo "make eco3-top    ECO 3 on release 2.2's routed top (make signoff runs it with its checks and sign-off)"
	@echo "make eco3-handoff   hand-off views of release 2.3 (after make signoff and eco3-masks)"

# Function checks of both levels
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function function-unit function-top
function: function-unit function-top

function-unit:
	$(SIGNOFF) run signoff/salu_unit.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/function_salu_unit

function-top:
	$(SIGNOFF) run signoff/salu.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/function_salu

# Early sign-off: the placed partition and the synthesized top
.PHONY: early early-unit early-top
early: early-unit early-top

early-unit: $(UNIT_PLACED_DEF)
	$(SIGNOFF) run signoff/salu_unit.toml --early $(UNIT_PLACED_DEF) -j $(JOBS)

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/salu.toml --early $(TOP_NETLIST) -j $(JOBS)

# Protocol models, outside CI
.PHONY: model
model:
	$(MAKE) -C model

# Four-state start simulation
.PHONY: xprop
xprop:
	tools/xprop.sh

# Testbench runs with the pin monitors
.PHONY: monitors
monitors:
	tools/monitors.sh

# Commit sweep of the top level
.PHONY: commit-sweep
commit-sweep:
	tools/commit_sweep.sh

# What CI runs
# An own check that fails lets the run go on only while signoff/pending lists it by its target's name.
# The patched sources of releases 2.2 and 2.3 get the lock, design and bench checks; their coverage and
# mutants, which also run the extra benches, run in make signoff, so CI runs release 2.3's APB reset
# sweep on its own.
.PHONY: test
test: function unit-ci early pin-plan-tables-check
	$(MAKE) --no-print-directory -j2 function-eco-unit function-eco-top FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory function-eco3-top FUNCTION_CHECKS=lock,design,bench
	$(MAKE) --no-print-directory apb-reset-sweep
	@$(MAKE) --no-print-directory monitors || { grep -q '^monitors[[:space:]]' signoff/pending \
	  && echo "monitors: FAIL, listed in signoff/pending"; }

# Every level from the RTL to GDS, then the sign-off command and the project's own checks
# The partition comes first: the top is built on its views and its sign-off reads the partition's run.
# Every step runs even when an earlier check fails, and the failing steps are listed at the end. The
# layouts repeat exactly at a fixed thread count, so the partition is built on 4 threads and the top on 8.
SIGNOFF_STEPS ?= unit-signoff unit-final-check unit-spare-report unit-clock-report unit-clock-slew unit-scan-shift \
  xprop monitors commit-sweep salu-backend salu-final-check salu-spare-report salu-flat-timing salu-clock-report \
  salu-clock-slew salu-scan-shift salu-signoff salu-ir-estimate $(ECO2_SIGNOFF_STEPS) $(ECO3_SIGNOFF_STEPS)
SIGNOFF_TOP_CPUS ?= 0-7

.PHONY: signoff
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step THREADS=4 SALU_THREADS=8 SALU_CPUS=$(SIGNOFF_TOP_CPUS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Release 1.2, rebuilt from its own commit
# The commit is checked out into the build folder and its own make signoff runs there, against the
# limits that the commit holds. It takes about an hour and a half, outside CI.
RELEASE_1_2_COMMIT := c30aab3
RELEASE_1_2_TREE := build/release-1.2

.PHONY: release-1.2
release-1.2:
	rm -rf $(RELEASE_1_2_TREE)
	git worktree prune
	git worktree add --detach $(RELEASE_1_2_TREE) $(RELEASE_1_2_COMMIT)
	cd $(RELEASE_1_2_TREE) && git log -1 --format='release 1.2: commit %h, %s'
	$(MAKE) -C $(RELEASE_1_2_TREE) signoff > $(RELEASE_1_2_TREE).log 2>&1; status=$$?; \
	  tail -5 $(RELEASE_1_2_TREE).log; exit $$status

# Footprint against release 1.2
# The partition's abstract and the stage's pins of the current build are compared with those of the
# release 1.2 build that make release-1.2 leaves in its tree.
FOOTPRINT_OUT ?= build/footprint

.PHONY: footprint-1.2
footprint-1.2:
	mkdir -p $(FOOTPRINT_OUT)
	python3 flow/handoff/compare_footprint.py $(RELEASE_1_2_TREE)/build/salu_unit_eco/views/salu_unit.lef \
	  $(UNIT_LEF) --table $(FOOTPRINT_OUT)/salu_unit_lef.txt
	python3 flow/handoff/compare_footprint.py $(RELEASE_1_2_TREE)/build/salu_eco/salu.def \
	  build/salu/final/salu.def --table $(FOOTPRINT_OUT)/salu_pins.txt

# Release 2.0, rebuilt from its own commit, and the pins against it
# RELEASE_2_0_TREE may name another clean build of that commit. The moved pins of both levels are
# written as CSV tables for the integration notes.
RELEASE_2_0_COMMIT := a534001
RELEASE_2_0_TREE ?= build/release-2.0

.PHONY: release-2.0
release-2.0:
	rm -rf build/release-2.0
	git worktree prune
	git worktree add --detach build/release-2.0 $(RELEASE_2_0_COMMIT)
	cd build/release-2.0 && git log -1 --format='release 2.0: commit %h, %s'
	$(MAKE) -C build/release-2.0 signoff > build/release-2.0.log 2>&1; status=$$?; \
	  tail -5 build/release-2.0.log; exit $$status

.PHONY: footprint-2.0
footprint-2.0:
	mkdir -p $(FOOTPRINT_OUT)
	python3 flow/handoff/compare_footprint.py $(RELEASE_2_0_TREE)/build/salu_unit/views/salu_unit.lef \
	  $(UNIT_LEF) --table $(FOOTPRINT_OUT)/salu_unit_lef_2.0.txt --moves $(FOOTPRINT_OUT)/salu_unit_moves_2.0.csv
	python3 flow/handoff/compare_footprint.py $(RELEASE_2_0_TREE)/build/salu/final/salu.def \
	  build/salu/final/salu.def --table $(FOOTPRINT_OUT)/salu_pins_2.0.txt --moves $(FOOTPRINT_OUT)/salu_moves_2.0.csv

# Pin-plan tables of the specification
# The flow's plans open with a '#' header line, which the document's CSV tables can't take, so the
# tables read copies with a plain header. The check fails when a copy differs from its plan.
PIN_PLAN_TABLES := flow/salu_unit/pin_plan.csv doc/pins/salu_unit_pin_plan.csv \
  flow/salu/pin_plan.csv doc/pins/salu_pin_plan.csv

.PHONY: pin-plan-tables pin-plan-tables-check
pin-plan-tables:
	python3 doc/pins/pin_plan_table.py $(PIN_PLAN_TABLES)

pin-plan-tables-check:
	python3 doc/pins/pin_plan_table.py --check $(PIN_PLAN_TABLES)
