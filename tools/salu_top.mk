# Top-level flow rules
#
# Included by the project's Makefile, or run alone: make -f tools/salu_top.mk salu-place

SALU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SALU_BUILD ?= $(realpath $(SALU_ROOT)/build)/salu
SALU_CPUS ?= 3-5
SALU_THREADS ?= 3
SALU_PIN = taskset -c $(SALU_CPUS)
# Python with the klayout module, for the stream merge and the pictures
PYTHON_EXE ?= python3

# Repairs of the layout tool
# Its design repair also buffers every net that runs into or over a partition against crosstalk
# (RSZ-9970, RSZ-9972), which no limit of this design asks for: 11,864 buffers after global routing in run
# 012 and about 6,500 cells at placement. The noise cures are switched off at the floorplan, so
# only slew, capacitance, fanout, setup and hold add buffers. The partition's runs show none of them.
export PRE_FLOORPLAN_TCL = $(SALU_ROOT)/tools/top_settings.tcl

salu_config = $(SALU_ROOT)/flow/salu/config.mk
salu_results = $(SALU_BUILD)/flow/results/asap7/salu/base
salu_reports = $(SALU_BUILD)/flow/reports/asap7/salu/base
salu_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(SALU_ROOT)/designs/salu.json'))['files']))")
salu_orfs = cd $(SALU_ROOT) && $(SALU_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(salu_config) WORK_HOME=$(SALU_BUILD)/flow NUM_CORES=$(SALU_THREADS) \
	OPENROAD_EXE=$(shell command -v laypnr)

# Early partition abstract, from the partition's floorplanned or placed DEF
SALU_UNIT_DEF ?= $(firstword $(wildcard $(SALU_ROOT)/build/salu_unit/final/salu_unit.def \
                                        $(SALU_ROOT)/build/salu_unit/placed/salu_unit.def))
salu_platform = $(FLOW_HOME)/platforms/asap7

.PHONY: salu-estimate
salu-estimate:
	@test -n "$(SALU_UNIT_DEF)" || { echo "salu-estimate: name the partition's DEF with SALU_UNIT_DEF"; exit 1; }
	@mkdir -p $(SALU_BUILD)/abstract
	@echo "Estimating the salu_unit abstract from $(SALU_UNIT_DEF)"
	UNIT_DEF=$(SALU_UNIT_DEF) UNIT_ESTIMATE_LEF=$(SALU_BUILD)/abstract/salu_unit_estimate.lef \
	TECH_LEF=$(salu_platform)/lef/asap7_tech_1x_201209.lef \
	SC_LEF="$(foreach vt,L R SL,$(salu_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	ADDITIONAL_LEFS=$(salu_platform)/lef/fakeregfile_128x64.lef \
	$(SALU_PIN) laypnr -exit $(SALU_ROOT)/flow/salu/estimate_abstract.tcl > $(SALU_BUILD)/abstract/estimate.log 2>&1 \
	  || { tail -20 $(SALU_BUILD)/abstract/estimate.log; exit 1; }
	@grep '^estimate_abstract:' $(SALU_BUILD)/abstract/estimate.log

# Netlist of the top with the partitions as black boxes
# The top's synthesis in tools/flow.mk keeps the partition as a module of its own. The layout takes each
# copy from the partition's abstract and Liberty, so that module is cut out. The netlist is rewritten
# only when its content changes, so the layout flow does not start over for nothing.
.PHONY: salu-netlist
salu-netlist:
	cd $(SALU_ROOT) && $(SALU_PIN) $(MAKE) --no-print-directory -f tools/flow.mk top-synth THREADS=$(SALU_THREADS)
	@mkdir -p $(SALU_BUILD)/netlist
	awk '/^module salu_unit[( ]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
	  $(SALU_BUILD)/synth/salu.v > $(SALU_BUILD)/netlist/salu.v.new
	@if cmp -s $(SALU_BUILD)/netlist/salu.v.new $(SALU_BUILD)/netlist/salu.v; then \
	  rm $(SALU_BUILD)/netlist/salu.v.new; else mv $(SALU_BUILD)/netlist/salu.v.new $(SALU_BUILD)/netlist/salu.v; fi
	@echo "salu.v: $$(grep -c '^module' $(SALU_BUILD)/netlist/salu.v) module, $$(grep -c '^  salu_unit ' $(SALU_BUILD)/netlist/salu.v) partition copies"

# Floorplan and placement with the partitions as black boxes
.PHONY: salu-floorplan salu-place
salu-floorplan: salu-netlist
	$(salu_orfs) floorplan

salu-place: salu-netlist
	$(salu_orfs) place

# Placed timing at SS, congestion and pictures with and without the supply grid
.PHONY: salu-place-report
salu-place-report:
	$(salu_orfs) run RUN_SCRIPT=$(SALU_ROOT)/flow/salu/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	unit_lef=$$($(salu_orfs) print-UNIT_LEF | sed -n 's/^UNIT_LEF: //p'); \
	for view in place place_cells; do \
		PICTURE_DEF=$(salu_results)/3_$$view.def PICTURE_PNG=$(salu_reports)/3_$$view.png UNIT_LEF=$$unit_lef \
		QT_QPA_PLATFORM=offscreen $(SALU_PIN) openroad -no_splash -exit $(SALU_ROOT)/flow/salu/picture.tcl \
			|| exit 1; \
	done

# Static IR estimate of the routed top
# It reads the powers of the top's sign-off run and adds the macros' assumed power and each partition's
# own run, so both runs must exist. Each input can be named on the command line. The powers are kept
# with the estimate, so that it can run again in a copy of the build whose sign-off run folder holds
# only its report.
IR_ESTIMATE_DB ?= $(SALU_BUILD)/final/salu.odb
IR_ESTIMATE_POWERS ?= $(SALU_ROOT)/build/signoff/salu/power/instances.tsv
IR_ESTIMATE_UNIT_REPORT ?= $(SALU_ROOT)/build/signoff/salu_unit/report.json
IR_ESTIMATE_LIMIT ?= $(shell python3 -c "import tomllib; print(tomllib.load(open('$(SALU_ROOT)/signoff/salu.limits.toml','rb'))['limits']['ir_drop_pct'])")
salu_ir = $(SALU_BUILD)/ir

.PHONY: salu-ir-estimate
salu-ir-estimate:
	@mkdir -p $(salu_ir)
	cmp -s $(IR_ESTIMATE_POWERS) $(salu_ir)/powers.tsv || cp $(IR_ESTIMATE_POWERS) $(salu_ir)/powers.tsv
	python3 $(SALU_ROOT)/flow/salu/bump_feeds.py --csv $(salu_ir)/feeds.csv
	@macros=$$(python3 -c "import json, tomllib; \
	  limits = tomllib.load(open('$(SALU_ROOT)/signoff/salu.limits.toml', 'rb'))['power']['macro_mw']; \
	  unit = json.load(open('$(IR_ESTIMATE_UNIT_REPORT)'))['figures']['power_mw']; \
	  print(' '.join(f'{name} {value}' for name, value in {**limits, 'salu_unit': unit}.items()))") || exit 1; \
	cd $(salu_ir) && IR_DB=$(IR_ESTIMATE_DB) IR_POWERS=$(salu_ir)/powers.tsv IR_FEEDS=$(salu_ir)/feeds.csv \
	  IR_MACRO_MW="$$macros" IR_LIMIT_PCT=$(IR_ESTIMATE_LIMIT) IR_VOLTS=0.7 \
	  $(SALU_PIN) laypnr -threads $(SALU_THREADS) -exit $(SALU_ROOT)/flow/salu/ir_estimate.tcl > $(salu_ir)/estimate.log 2>&1; \
	  status=$$?; grep '^IR estimate' $(salu_ir)/estimate.log || tail -5 $(salu_ir)/estimate.log; exit $$status

# Early sign-off on the placed top: constraints, exceptions and taps in both modes
.PHONY: salu-early-signoff
salu-early-signoff:
	cd $(SALU_ROOT) && $(SALU_PIN) signoff run signoff/salu.toml --early $(salu_results)/3_place.def \
	  --out $(SALU_BUILD)/signoff_early

# Back end from the scan swap to sign-off
include $(SALU_ROOT)/tools/top_backend.mk
