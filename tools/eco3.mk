# ECO 3 of release 2.3: the core-in-reset synchronizer leaves presetn, in metal only on release 2.2's
# routed top
#
# Included by the project's Makefile after tools/eco2.mk, whose layout macro, checks and hand-off rules
# it uses. Release 2.1's stages and ECO 2's stay as they are; every result here lands in folders of its
# own. The partition is release 2.1's, as in release 2.2.

# Patched copy of the sources and constraints
# ECO 3 goes on top of ECO 2, so the tree takes both patch sets.
ECO3_PATCHES ?= eco/eco2_rtl.patch eco/eco2_bench.patch eco/eco3_rtl.patch eco/eco3_constraints.patch
ECO3_ROOT := $(BUILD_ROOT)/eco3
ECO3_TREE := $(ECO3_ROOT)/tree
ECO3_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.v constraints/*.sdc designs/*.json))
$(eval $(call stamp,$(ECO3_ROOT)/stamps/tree,$(ECO3_PATCHES) $(ECO3_SOURCES),))

$(ECO3_TREE)/patched: $(ECO3_ROOT)/stamps/tree
	@echo "Patching a copy of the sources with $(ECO3_PATCHES)"
	rm -rf $(ECO3_TREE) && mkdir -p $(ECO3_TREE)
	cp -r rtl tb models designs constraints $(ECO3_TREE)/
	for patch in $(ECO3_PATCHES); do \
	  patch -s -d $(ECO3_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco3-tree
eco3-tree: $(ECO3_TREE)/patched

# Function checks of the patched sources at the top
# The partition's sources are release 2.1's, checked by function-eco-unit.
.PHONY: function-eco3-top
function-eco3-top: $(ECO3_TREE)/patched
	$(SIGNOFF) run signoff/salu_eco3.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/function_salu_eco3

# Four-state start, pin monitors and the APB reset sweep of the patched sources
# APB_RESET_TREE names another tree for the sweep, such as release 2.2's (build/eco2/tree).
APB_RESET_TREE ?= $(ECO3_TREE)

.PHONY: eco3-xprop eco3-monitors apb-reset-sweep
eco3-xprop: $(ECO3_TREE)/patched
	XPROP_WORK=$(ECO3_ROOT)/xprop tools/xprop.sh $(ECO3_TREE)

eco3-monitors: $(ECO3_TREE)/patched
	MONITORS_ROOT=$(ECO3_TREE) MONITORS_WORK=$(ECO3_ROOT)/monitors tools/monitors.sh

apb-reset-sweep: $(ECO3_TREE)/patched $(ECO2_TREE)/patched
	APB_RESET_ROOT=$(abspath $(APB_RESET_TREE)) APB_RESET_WORK=$(abspath $(APB_RESET_TREE))/../apb_reset_sweep \
	  tools/apb_reset_sweep.sh

# Synthesis of the patched top, which the proofs and sign-off compare against
ECO3_TOP := $(BUILD_ROOT)/salu_eco3
ECO3_SDC := $(ECO3_TREE)/constraints/salu.func.sdc
ECO3_TOP_RTL := $(addprefix $(ECO3_TREE)/,$(TOP_RTL))
ECO3_TOP_SYNTH_NETLIST := $(ECO3_TOP)/synth/salu.v
ECO3_TOP_NETLIST := $(ECO3_TOP)/netlist/salu.v
$(ECO3_SDC) $(ECO3_TOP_RTL): $(ECO3_TREE)/patched ;
$(eval $(call stamp,$(ECO3_TOP)/stamps/synth,$(ECO3_TOP_RTL) $(ECO3_SDC) tools/synth.tcl,$(THREADS)))

$(ECO3_TOP_SYNTH_NETLIST): $(ECO3_TOP)/stamps/synth
	@mkdir -p $(@D)
	@echo "Synthesizing the patched salu of release 2.3"
	$(SYNTH) tools/synth.tcl top salu out $(@D) sdc $(ECO3_SDC) \
	  threads $(THREADS) files "$(ECO3_TOP_RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

$(ECO3_TOP_NETLIST): $(ECO3_TOP_SYNTH_NETLIST)
	@mkdir -p $(@D)
	awk '/^module salu_unit[( ]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' $< > $@

.PHONY: eco3-synth
eco3-synth: $(ECO3_TOP_NETLIST)

# ECO 3 on release 2.2's routed top
# The flow variant reads the patched constraints, so its final report and SDC are release 2.3's. The
# edit needs no patch points and no timing, so it gets neither.
ECO3_TOP_FLOW = taskset -c $(SALU_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/salu/config.mk WORK_HOME=$(BUILD_ROOT)/salu/flow NUM_CORES=$(SALU_THREADS) \
  OPENROAD_EXE=$(LAYOUT) FLOW_VARIANT=eco3 PRE_FLOORPLAN_TCL=$(CURDIR)/tools/top_settings.tcl SDC_FILE=$(ECO3_SDC)
$(ECO2_TOP_FINAL)/salu.odb $(ECO2_TOP_FINAL)/salu.spef: $(ECO2_TOP_DEF) ;
ECO3_TOP_RESULTS := $(BUILD_ROOT)/salu/flow/results/asap7/salu/eco3
ECO3_TOP_LOGS := $(BUILD_ROOT)/salu/flow/logs/asap7/salu/eco3
ECO3_TOP_REPORTS := $(BUILD_ROOT)/salu/flow/reports/asap7/salu/eco3
$(eval $(call stamp,$(ECO3_TOP)/stamps/layout,$(ECO2_TOP_FINAL)/salu.odb $(ECO2_TOP_USED) $(ECO3_SDC) \
  eco/salu_eco3.tcl $(ECO2_SCRIPTS),$(SALU_THREADS) $(ECO2_LAYERS)))

$(ECO3_TOP_RESULTS)/6_final.gds: $(ECO3_TOP)/stamps/layout
	@echo "Running ECO 3 on release 2.2's routed salu"
	rm -rf $(ECO3_TOP_RESULTS) $(ECO3_TOP_LOGS) $(ECO3_TOP_REPORTS)
	@mkdir -p $(ECO3_TOP_RESULTS)
	$(call eco2_layout,$(ECO3_TOP)/route,$(ECO3_TOP_FLOW),eco/salu_eco3.tcl,$(ECO2_TOP_FINAL)/salu.odb,$(ECO3_SDC),$(ECO2_TOP_FINAL)/salu.spef,none,$(ECO2_TOP_LEFS),$(ECO2_LAYERS),$(SALU_THREADS),taskset -c $(SALU_CPUS),--loops)
	cp $(ECO3_TOP_RESULTS)/6_1_fill.sdc $(ECO3_TOP_RESULTS)/6_final.sdc

# Final views of the ECO top, and the stream assembled with release 2.1's partition in its four copies
# The list of used spares carries ECO 2's rows with ECO 3's after them.
ECO3_TOP_FINAL := $(ECO3_TOP)/final
ECO3_TOP_DEF := $(ECO3_TOP_FINAL)/salu.def
ECO3_TOP_USED := $(ECO3_TOP_FINAL)/spares_used.csv

$(ECO3_TOP_DEF) $(ECO3_TOP_USED) &: $(ECO3_TOP_RESULTS)/6_final.gds
	@mkdir -p $(ECO3_TOP_FINAL)
	cp $(ECO3_TOP_RESULTS)/6_final.def $(ECO3_TOP_DEF)
	cp $(ECO3_TOP_RESULTS)/6_final.gds $(ECO3_TOP_FINAL)/salu_top.gds
	cp $(ECO3_TOP_RESULTS)/6_final.v $(ECO3_TOP_FINAL)/salu.v
	cp $(ECO3_TOP_RESULTS)/6_final.spef $(ECO3_TOP_FINAL)/salu.spef
	cp $(ECO3_TOP_RESULTS)/6_final.sdc $(ECO3_TOP_FINAL)/salu.sdc
	cp $(ECO3_TOP_RESULTS)/6_final.odb $(ECO3_TOP_FINAL)/salu.odb
	{ echo "# spares used by ECO 2 and ECO 3, joined from the ECO scripts' lists"; \
	  grep -v '^#' $(ECO2_TOP_USED); grep -v '^#' $(ECO3_TOP)/route/spares_used.csv | tail -n +2; } > $(ECO3_TOP_USED)

$(ECO3_TOP_FINAL)/salu.gds: $(ECO3_TOP_DEF) $(UNIT_FINAL_GDS) flow/salu/assemble.py
	TOP_GDS=$(ECO3_TOP_FINAL)/salu_top.gds UNIT_GDS=$(UNIT_FINAL_GDS) ASSEMBLED_GDS=$@ \
	  taskset -c $(SALU_CPUS) $(PYTHON_EXE) flow/salu/assemble.py

.PHONY: eco3-top
eco3-top: $(ECO3_TOP_FINAL)/salu.gds $(ECO3_TOP_USED)

# Own checks of the ECO top, on its built files as they stand, with release 2.1's partition and the
# patched constraints
eco3_top = $(MAKE) --no-print-directory -f tools/salu_top.mk SALU_THREADS=$(SALU_THREADS) SALU_CPUS=$(SALU_CPUS)
eco3_top_inputs = salu_final=$(ECO3_TOP_FINAL) FLAT_CONSTRAINTS=$(ECO3_TREE)/constraints

.PHONY: eco3-top-final-check eco3-top-spare-report eco3-flat-timing eco3-clock-report eco3-clock-slew \
  eco3-top-scan-shift eco3-top-signoff eco3-ir-estimate
eco3-top-final-check:
	$(eco3_top) salu-final-check $(eco3_top_inputs)

eco3-top-spare-report:
	$(eco3_top) salu-spare-report $(eco3_top_inputs) SALU_SPARE_USED=$(ECO3_TOP_USED) \
	  SALU_SPARE_REPORT=$(ECO3_TOP)/spares/salu.rpt

eco3-flat-timing: $(ECO3_TREE)/patched
	$(eco3_top) salu-flat-timing $(eco3_top_inputs) salu_flat=$(ECO3_TOP)/flat

eco3-clock-report: $(ECO3_TREE)/patched
	$(eco3_top) salu-clock-report $(eco3_top_inputs) salu_flat=$(ECO3_TOP)/flat

eco3-clock-slew: $(ECO3_TREE)/patched
	$(eco3_top) salu-clock-slew $(eco3_top_inputs) salu_slew=$(ECO3_TOP)/clock_slew

eco3-top-scan-shift:
	$(eco3_top) salu-scan-shift $(eco3_top_inputs) salu_scan=$(ECO3_TOP)/scan

# Sign-off of the top of release 2.3
# The partition's is release 2.2's (eco2-unit-signoff), which the top's run reads.
eco3-top-signoff: eco3-top $(ECO3_TREE)/patched $(ECO3_TOP_NETLIST)
	test -f build/signoff/salu_unit_eco/report.json
	taskset -c $(SALU_CPUS) signoff run signoff/salu_eco3.toml -j $(SALU_THREADS) --out build/signoff/salu_eco3 $(SIGNOFF_FLAGS)

ECO3_IR_POWERS ?= $(BUILD_ROOT)/signoff/salu_eco3/power/instances.tsv

eco3-ir-estimate:
	$(eco3_top) salu-ir-estimate IR_ESTIMATE_DB=$(ECO3_TOP_FINAL)/salu.odb IR_ESTIMATE_POWERS=$(ECO3_IR_POWERS) \
	  IR_ESTIMATE_UNIT_REPORT=$(BUILD_ROOT)/signoff/salu_unit_eco/report.json salu_ir=$(ECO3_TOP)/ir

# Mask layers whose shapes changed, from release 2.2 and from release 2.1 to release 2.3
ECO3_MASKS := $(ECO3_TOP)/masks

.PHONY: eco3-masks
eco3-masks:
	@mkdir -p $(ECO3_MASKS)
	taskset -c $(SALU_CPUS) $(PYTHON_EXE) eco/compare_masks.py $(ECO2_TOP_FINAL)/salu.gds $(ECO3_TOP_FINAL)/salu.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO3_MASKS)/salu_from_2.2.csv
	taskset -c $(SALU_CPUS) $(PYTHON_EXE) eco/compare_masks.py $(BUILD_ROOT)/salu/final/salu.gds $(ECO3_TOP_FINAL)/salu.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO3_MASKS)/salu_from_2.1.csv

# Picture of the ECO top, with the used spares and the nets of both ECOs
ECO3_PICTURES ?= $(ECO3_ROOT)/pictures

.PHONY: eco3-pictures
eco3-pictures:
	@test -r $(ECO3_TOP_DEF) && test -r $(ECO3_TOP_USED) || { echo "eco3-pictures: the ECO top's DEF or used list is missing"; exit 1; }
	$(MAKE) --no-print-directory -f tools/salu_top.mk salu-pictures SALU_CPUS=$(SALU_CPUS) SALU_PICTURE_DEF=$(ECO3_TOP_DEF) \
	  SALU_PICTURE_USED=$(ECO3_TOP_USED) SALU_PICTURES=$(ECO3_PICTURES)

# Hand-off views of release 2.3
# As for release 2.2: release 2.1's partition and the ECO top's final files are linked into the shape of
# a build folder, and the views of both levels are written from it with the patched constraints.
ECO3_HANDOFF_SOURCE := $(ECO3_ROOT)/release
ECO3_HANDOFF_OUT ?= $(BUILD_ROOT)/handoff_eco3

.PHONY: eco3-handoff eco3-handoff-compare
eco3-handoff:
	rm -rf $(ECO3_HANDOFF_SOURCE)
	@mkdir -p $(ECO3_HANDOFF_SOURCE)/salu/final
	ln -s $(UNIT_BUILD) $(ECO3_HANDOFF_SOURCE)/salu_unit
	for file in salu.odb salu.spef salu.v salu.sdc salu.def salu_top.gds salu.gds; do \
	  ln -s $(ECO3_TOP_FINAL)/$$file $(ECO3_HANDOFF_SOURCE)/salu/final/$$file || exit 1; done
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO3_HANDOFF_SOURCE) HANDOFF_OUT=$(ECO3_HANDOFF_OUT) \
	  HANDOFF_CONSTRAINTS=$(ECO3_TREE)/constraints HANDOFF_UNIT_RUN="$(HANDOFF_UNIT_RUN)" HANDOFF_TOP_RUN="$(HANDOFF_TOP_RUN)"
	cp $(ECO3_MASKS)/salu_from_2.2.csv $(ECO3_MASKS)/salu_from_2.1.csv $(ECO3_HANDOFF_OUT)/

eco3-handoff-compare:
	@status=0; for view in salu_unit/salu_unit.lef salu/salu.lef; do \
	  python3 eco/compare_lef.py $(BUILD_ROOT)/handoff/$$view $(ECO3_HANDOFF_OUT)/$$view || status=1; \
	done; \
	for corner in slow typical fast; do \
	  python3 eco/compare_liberty.py $(BUILD_ROOT)/handoff/salu/salu_$$corner.lib $(ECO3_HANDOFF_OUT)/salu/salu_$$corner.lib \
	    > $(ECO3_HANDOFF_OUT)/liberty_$$corner.txt || status=1; tail -4 $(ECO3_HANDOFF_OUT)/liberty_$$corner.txt; \
	done; exit $$status

# Every ECO 3 step of make signoff, after release 2.1's and ECO 2's
ECO3_SIGNOFF_STEPS ?= eco3-xprop eco3-monitors apb-reset-sweep eco3-top eco3-top-final-check eco3-top-spare-report \
  eco3-masks eco3-flat-timing eco3-clock-report eco3-clock-slew eco3-top-scan-shift eco3-top-signoff eco3-ir-estimate
