# Synthesis, layout and equivalence rules

export FLOW_HOME ?= /opt/orfs/flow
# Python with the klayout module, for the stream merge and the pictures
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
SYNTH ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
EQUIVALENCE ?= eqcheck
EQUIVALENCE_BUDGET ?= 1200

# eqcheck refuses a path through a link, so every build folder is named by its real path.
BUILD_ROOT := $(realpath build)
UNIT_BUILD ?= $(BUILD_ROOT)/salu_unit
TOP_BUILD ?= $(BUILD_ROOT)/salu
UNIT_EQUIVALENCE ?= $(BUILD_ROOT)/eq_unit

UNIT_RTL := rtl/salu_pkg.sv $(sort $(wildcard rtl/salu_unit*.sv)) rtl/salu_regfile.sv rtl/salu_clock_gate.sv
TOP_RTL := rtl/salu_pkg.sv $(filter-out rtl/salu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_CONSTRAINTS := constraints/salu_unit.func.sdc constraints/salu_unit.shift.sdc
TOP_SDC := constraints/salu.func.sdc
UNIT_FLOORPLAN_HOOKS := $(addprefix flow/salu_unit/,config.mk floorplan.tcl pdn.tcl scan_swap.tcl)
UNIT_PLACE_HOOKS := $(addprefix flow/salu_unit/,config.mk pins.tcl pin_plan.csv post_global_place.tcl scan_stitch.tcl \
  macro_ties.tcl) flow/spare_cells.tcl

SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: FORCE
FORCE:

# Stamp the content of a stage's inputs
# A stage depends on a file of its inputs' hashes, which is rewritten only when a hash differs, so the
# stage is redone on a change of content and never on a change of date alone.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$$(notdir $$@): inputs changed"; fi
endef

# Synthesis of the partition
UNIT_SYNTH := $(UNIT_BUILD)/synth
UNIT_NETLIST := $(UNIT_SYNTH)/salu_unit.v
$(eval $(call stamp,$(UNIT_BUILD)/stamps/synth,$(UNIT_RTL) tools/synth.tcl $(UNIT_CONSTRAINTS),$(THREADS)))

$(UNIT_NETLIST): $(UNIT_BUILD)/stamps/synth
	@mkdir -p $(UNIT_SYNTH)
	@echo "Synthesizing salu_unit"
	$(SYNTH) tools/synth.tcl top salu_unit out $(UNIT_SYNTH) sdc constraints/salu_unit.func.sdc \
	  threads $(THREADS) files "$(UNIT_RTL)" > $(UNIT_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(UNIT_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(UNIT_SYNTH)/results.txt

.PHONY: unit-synth
unit-synth: $(UNIT_NETLIST)

# Synthesis of the top, with the partition kept whole
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_NETLIST := $(TOP_SYNTH)/salu.v
$(eval $(call stamp,$(TOP_BUILD)/stamps/synth,$(TOP_RTL) tools/synth.tcl $(TOP_SDC),$(THREADS)))

$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_SYNTH)
	@echo "Synthesizing salu"
	$(SYNTH) tools/synth.tcl top salu out $(TOP_SYNTH) sdc $(TOP_SDC) \
	  threads $(THREADS) files "$(TOP_RTL)" > $(TOP_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(TOP_SYNTH)/results.txt

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# Layout of the partition
# The stock flow runs on the layout tool with the synthesized netlist. Its own synthesis outputs are
# marked old with -o, so it never runs synthesis, and each stage below calls its steps directly.
UNIT_RESULTS := $(UNIT_BUILD)/flow/results/asap7/salu_unit/base
UNIT_REPORTS := $(UNIT_BUILD)/flow/reports/asap7/salu_unit/base
UNIT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/salu_unit/config.mk WORK_HOME=$(UNIT_BUILD)/flow \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) SYNTH_NETLIST_FILES=$(UNIT_NETLIST) \
  -o $(UNIT_RESULTS)/1_2_yosys.v -o $(UNIT_RESULTS)/1_2_yosys.sdc

$(eval $(call stamp,$(UNIT_BUILD)/stamps/floorplan,$(UNIT_NETLIST) $(UNIT_CONSTRAINTS) $(UNIT_FLOORPLAN_HOOKS),$(THREADS)))

$(UNIT_RESULTS)/2_floorplan.odb: $(UNIT_BUILD)/stamps/floorplan
	@echo "Floorplanning salu_unit"
	rm -f $(UNIT_RESULTS)/[1-6]_*
	@mkdir -p $(UNIT_RESULTS)
	cp $(UNIT_NETLIST) $(UNIT_RESULTS)/1_2_yosys.v
	cp constraints/salu_unit.func.sdc $(UNIT_RESULTS)/1_2_yosys.sdc
	$(UNIT_FLOW) do-1_synth do-floorplan

$(eval $(call stamp,$(UNIT_BUILD)/stamps/place,$(UNIT_RESULTS)/2_floorplan.odb $(UNIT_CONSTRAINTS) $(UNIT_PLACE_HOOKS),$(THREADS)))

$(UNIT_RESULTS)/3_place.odb: $(UNIT_BUILD)/stamps/place
	@echo "Placing salu_unit"
	rm -f $(UNIT_RESULTS)/[3-6]_*
	$(UNIT_FLOW) do-place

# Hand the placed design on as DEF and netlist, which other tools than the layout tool can read
UNIT_PLACED_DEF := $(UNIT_BUILD)/placed/salu_unit.def
UNIT_PLACED_NETLIST := $(UNIT_BUILD)/placed/salu_unit.v
$(eval $(call stamp,$(UNIT_BUILD)/stamps/placed,$(UNIT_RESULTS)/3_place.odb,))

$(UNIT_PLACED_DEF) $(UNIT_PLACED_NETLIST) &: $(UNIT_BUILD)/stamps/placed
	@mkdir -p $(@D)
	$(UNIT_FLOW) 3_place.odb.def 3_place.odb.v
	cp $(UNIT_RESULTS)/3_place.odb.def $(UNIT_PLACED_DEF)
	cp $(UNIT_RESULTS)/3_place.odb.v $(UNIT_PLACED_NETLIST)

# Check the placed partition: constraints that match nothing, unconstrained endpoints, macros and
# supplies; then report its timing
$(eval $(call stamp,$(UNIT_BUILD)/stamps/checks,$(UNIT_RESULTS)/3_place.odb constraints/salu_unit.func.sdc flow/salu_unit/place_checks.tcl,))

unit_place_checks = $(UNIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/salu_unit/place_checks.tcl RUN_LOG_NAME_STEM=3_checks

$(UNIT_BUILD)/placed/checks.pass: $(UNIT_BUILD)/stamps/checks
	@echo "Checking the placed salu_unit"
	@mkdir -p $(@D)
	rm -f $@
	$(unit_place_checks)
	touch $@

# The same checks on the placed database as it stands, with no stage redone
.PHONY: unit-place-checks
unit-place-checks:
	@echo "Checking the placed salu_unit"
	$(unit_place_checks)

.PHONY: unit-floorplan unit-place
unit-floorplan: $(UNIT_RESULTS)/2_floorplan.odb
unit-place: $(UNIT_PLACED_DEF) $(UNIT_BUILD)/placed/checks.pass

# Equivalence of the partition's netlists with its RTL
# The scan outputs are taken off both sides and scan_en is held at 0, so the proof covers the
# functional mode. Each job runs in a real build folder, with its inputs one folder below.
space := $(subst ,, )
comma := ,
UNIT_REFERENCE := $(UNIT_EQUIVALENCE)/reference.v

$(UNIT_REFERENCE): $(UNIT_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH) ref --top salu_unit $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $@ $(UNIT_RTL) > $(UNIT_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $(UNIT_EQUIVALENCE)/reference.log; exit 1; }

# $(call prove,NAME,NETLIST): NAME/pass once NETLIST is proved equal to the RTL
define prove
$(UNIT_EQUIVALENCE)/$(1)/pass: $(UNIT_BUILD)/stamps/equivalence-$(1)
	@echo "Proving the $(1) salu_unit equal to its RTL"
	rm -rf $(UNIT_EQUIVALENCE)/$(1) && mkdir -p $(UNIT_EQUIVALENCE)/$(1)/in
	cp $(UNIT_REFERENCE) $(UNIT_REFERENCE).boxes $(UNIT_EQUIVALENCE)/$(1)/in/
	perl -0pe 's{^(module salu_unit\s*\()(.*?)(\);)}{$$$$1 . join(",", grep { !/^\s*scan_out\s*$$$$/ } split(/,/, $$$$2)) . $$$$3}sme; s{^(\s*)output(.*) scan_out;}{$$$$1wire$$$$2 scan_out;}m' \
	  $(2) > $(UNIT_EQUIVALENCE)/$(1)/in/netlist.v
	cp -r $(UNIT_SYNTH)/stages $(UNIT_EQUIVALENCE)/$(1)/in/stages
	sed -e 's|@LIBS@|$$(subst $$(space),$$(comma) ,$$(strip $(SLOW_LIBS) $(MACRO_LIBS)))|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  tools/eqcheck_unit.yaml > $(UNIT_EQUIVALENCE)/$(1)/job.yaml
	cd $(UNIT_EQUIVALENCE)/$(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$$$?; tail -1 check.log; exit $$$$status
	touch $$@
endef
$(eval $(call stamp,$(UNIT_BUILD)/stamps/equivalence-synthesized,$(UNIT_NETLIST) $(UNIT_REFERENCE) tools/eqcheck_unit.yaml,$(EQUIVALENCE_BUDGET)))
$(eval $(call stamp,$(UNIT_BUILD)/stamps/equivalence-placed,$(UNIT_PLACED_NETLIST) $(UNIT_REFERENCE) tools/eqcheck_unit.yaml,$(EQUIVALENCE_BUDGET)))
$(eval $(call prove,synthesized,$(UNIT_NETLIST)))
$(eval $(call prove,placed,$(UNIT_PLACED_NETLIST)))

.PHONY: unit-synth-equivalence unit-equivalence
unit-synth-equivalence: $(UNIT_EQUIVALENCE)/synthesized/pass
unit-equivalence: $(UNIT_EQUIVALENCE)/placed/pass

# Floorplan, pin and scan targets on the placed partition
# UNIT_CHECK_PLACED_DEF names another DEF to check, and UNIT_CHECK_PIN_PLAN another plan. The check of a
# routed DEF, with an ECO's list of used spare cells (UNIT_SPARE_USED), is unit-check-floorplan-routed.
UNIT_CHECK_PLACED_DEF ?= $(UNIT_PLACED_DEF)
UNIT_CHECK_PIN_PLAN ?= flow/salu_unit/pin_plan.csv
UNIT_SPARE_USED ?=
unit_check_floorplan = CHECK_DEF=$(1) CHECK_STAGE=$(2) SPARE_USED=$(3) CHECK_CONFIG=flow/salu_unit/config.mk \
  CHECK_PIN_PLAN=$(UNIT_CHECK_PIN_PLAN) FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/check_floorplan.tcl

.PHONY: unit-check-floorplan
unit-check-floorplan: $(UNIT_CHECK_PLACED_DEF)
	$(call unit_check_floorplan,$(UNIT_CHECK_PLACED_DEF),placed,)

# Early sign-off on the placed partition
.PHONY: unit-early-signoff
unit-early-signoff: $(UNIT_PLACED_DEF)
	test -f signoff/salu_unit.toml
	signoff run signoff/salu_unit.toml --early $(UNIT_PLACED_DEF)

# Everything that CI runs on the partition
.PHONY: unit-ci
unit-ci: unit-place unit-check-floorplan unit-spare-placed unit-equivalence
