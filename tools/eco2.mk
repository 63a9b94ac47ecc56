# ECO 2 of release 2.2: the patched sources, the metal-only ECO on release 2.1's routed databases of both
# levels, their views and checks
#
# Included by the project's Makefile after tools/flow.mk, tools/unit_backend.mk and tools/salu_top.mk,
# whose stamps, paths and layout commands it uses. Release 2.1's stages stay as they are; every result
# here lands in folders of its own.

# The compare change of the partition stopped at its layout; its patches stand apart in
# ECO2_COMPARE_PATCHES, and ECO2_PATCHES may name them too for a tree of its own.
ECO2_PATCHES ?= eco/eco2_rtl.patch eco/eco2_bench.patch
ECO2_COMPARE_PATCHES := eco/eco2_compare_rtl.patch eco/eco2_compare_bench.patch
ECO2_ROOT := $(BUILD_ROOT)/eco2
ECO2_TREE := $(ECO2_ROOT)/tree
ECO2_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.v))

# Patched copy of the sources
$(eval $(call stamp,$(ECO2_ROOT)/stamps/tree,$(ECO2_PATCHES) $(ECO2_SOURCES),))

$(ECO2_TREE)/patched: $(ECO2_ROOT)/stamps/tree
	@echo "Patching a copy of the sources with $(ECO2_PATCHES)"
	rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)
	cp -r rtl tb models designs $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -s -d $(ECO2_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco2-tree
eco2-tree: $(ECO2_TREE)/patched

# Function checks of the patched sources at both levels
.PHONY: function-eco function-eco-unit function-eco-top
function-eco: function-eco-unit function-eco-top

function-eco-unit: $(ECO2_TREE)/patched
	$(SIGNOFF) run signoff/salu_unit_eco.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/function_salu_unit_eco

function-eco-top: $(ECO2_TREE)/patched
	$(SIGNOFF) run signoff/salu_eco.toml --only $(FUNCTION_CHECKS) -j $(JOBS) --out build/signoff/function_salu_eco

# Function of the compare change on a tree of its own, outside make signoff and CI
# The sub-make takes the tree's root and patch list from its command line, so eco2-tree's rules serve
# both trees. Give ECO2_COMPARE_TREE another list to try the compare bench on other RTL.
ECO2_COMPARE_ROOT := $(BUILD_ROOT)/eco2_compare
ECO2_COMPARE_TREE ?= eco/eco2_rtl.patch eco/eco2_compare_rtl.patch eco/eco2_bench.patch eco/eco2_compare_bench.patch

.PHONY: function-eco-compare
function-eco-compare:
	$(MAKE) --no-print-directory eco2-tree ECO2_ROOT=$(ECO2_COMPARE_ROOT) ECO2_PATCHES="$(ECO2_COMPARE_TREE)"
	COMPARE_ROOT=$(ECO2_COMPARE_ROOT)/tree COMPARE_WORK=$(ECO2_COMPARE_ROOT)/runs tools/eco2_compare.sh

# Picture of the ECO top, with the used spares and the ECO's nets
# Release 2.2 keeps release 2.1's partition, whose picture stands.
ECO2_PICTURES ?= $(ECO2_ROOT)/pictures

.PHONY: eco2-pictures
eco2-pictures:
	@test -r $(ECO2_TOP_DEF) && test -r $(ECO2_TOP_USED) || { echo "eco2-pictures: the ECO top's DEF or used list is missing"; exit 1; }
	$(MAKE) --no-print-directory -f tools/salu_top.mk salu-pictures SALU_CPUS=$(SALU_CPUS) SALU_PICTURE_DEF=$(ECO2_TOP_DEF) \
	  SALU_PICTURE_USED=$(ECO2_TOP_USED) SALU_PICTURES=$(ECO2_PICTURES)

# Synthesis of the patched top, which the proofs and sign-off compare against
# The partition's RTL is release 2.1's in release 2.2, so only the top is synthesized again.
ECO2_TOP := $(BUILD_ROOT)/salu_eco2
ECO2_TOP_RTL := $(addprefix $(ECO2_TREE)/,$(TOP_RTL))
ECO2_TOP_SYNTH_NETLIST := $(ECO2_TOP)/synth/salu.v
ECO2_TOP_NETLIST := $(ECO2_TOP)/netlist/salu.v
$(eval $(call stamp,$(ECO2_TOP)/stamps/synth,$(ECO2_TREE)/patched tools/synth.tcl $(TOP_SDC),$(THREADS)))

$(ECO2_TOP_SYNTH_NETLIST): $(ECO2_TOP)/stamps/synth
	@mkdir -p $(@D)
	@echo "Synthesizing the patched salu"
	$(SYNTH) tools/synth.tcl top salu out $(@D) sdc $(TOP_SDC) \
	  threads $(THREADS) files "$(ECO2_TOP_RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# The top's netlist with the partitions as black boxes, as the top's layout takes it
$(ECO2_TOP_NETLIST): $(ECO2_TOP_SYNTH_NETLIST)
	@mkdir -p $(@D)
	awk '/^module salu_unit[( ]/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' $< > $@

.PHONY: eco2-synth
eco2-synth: $(ECO2_TOP_NETLIST)

# Patch points in release 2.1's final netlists
ECO2_TT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))
ECO2_TOP_BASE := $(BUILD_ROOT)/salu/flow/results/asap7/salu/eco
$(eval $(call stamp,$(ECO2_TOP)/stamps/points,$(BUILD_ROOT)/salu/final/salu.v eco/find_points.py,))

$(ECO2_TOP)/points.tcl: $(ECO2_TOP)/stamps/points
	@mkdir -p $(@D)
	python3 eco/find_points.py --level top --netlist $(BUILD_ROOT)/salu/final/salu.v --liberty $(ECO2_TT_LIBS) \
	  --out $@.new > $(ECO2_TOP)/points.log 2>&1; status=$$?; cat $(ECO2_TOP)/points.log; \
	  test $$status -eq 0 && mv $@.new $@

# Metal-only ECO on a level's final database
# The level's script joins the spares in a flow session and writes the patched DEF; the preparation
# decides which changed nets are routed again and which keep their wires on the held layers, pruned or
# extended; a scratch session routes the changed nets with every other wire held; their wires are
# spliced into the patched DEF; and a flow session writes it as the fill stage of the eco2 variant,
# whose final report and GDS follow as in release 2.1. The wires of M4 and above stay as they are.
# Arguments: the level's route folder, flow command, script, start database, its SDC, its parasitics,
# points, LEFs of the scratch session, routing layers, threads, CPU pinning, further options of the
# preparation
ECO2_HELD := M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8 V9 Pad
ECO2_LAYERS := M2-M3
ECO2_SCRIPTS := eco/eco2_edit.tcl eco/prepare_routes.py eco/route_changed.tcl eco/splice_routes.py eco/load_def.tcl
define eco2_layout
	rm -rf $(1) && mkdir -p $(1)
	ECO2_START=$(4) ECO2_SDC=$(5) ECO2_SPEF=$(6) ECO2_POINTS=$(7) ECO2_FLOW=$(CURDIR)/flow/salu_unit \
	  ECO2_DEF=$(1)/patched.def ECO2_USED=$(1)/spares_used.csv ECO2_CHANGES=$(1)/changes.txt \
	  $(2) run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=6_eco2_edit > $(1)/edit.log 2>&1 \
	  || { tail -20 $(1)/edit.log; exit 1; }
	@grep '^ECO' $(1)/edit.log | grep -v ' moved '
	python3 eco/prepare_routes.py --def $(1)/patched.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --changes $(1)/changes.txt --held "$(ECO2_HELD)" --out $(1)/prepared.def --route $(1)/route.txt \
	  --extend $(1)/extend.txt $(12) > $(1)/prepare.log 2>&1 || { tail -5 $(1)/prepare.log; exit 1; }
	@grep -E 'Prune|PASS' $(1)/prepare.log
	cd $(1) && ECO2_LEFS="$(8)" ECO2_DEF=prepared.def ECO2_NETS=route.txt ECO2_EXTEND=extend.txt \
	  ECO2_LAYERS=$(9) ECO2_THREADS=$(10) ECO2_DRC=route_drc.rpt ECO2_ROUTED=routed.def ECO2_MOVING=moving.txt \
	  $(11) $(LAYOUT) -exit $(CURDIR)/eco/route_changed.tcl > route.log 2>&1 \
	  || { grep -E 'ERROR|FAIL' route.log | cut -c1-400; tail -3 route.log; exit 1; }
	@grep -E '^ECO route|Number of violations' $(1)/route.log | tail -3
	@test "$$(grep 'Number of violations' $(1)/route.log | tail -1 | awk '{print $$NF}')" = "0." \
	  || { echo "ECO route: FAIL, the router left violations"; exit 1; }
	python3 eco/splice_routes.py $(1)/prepared.def $(1)/routed.def $(1)/route.txt $(1)/extend.txt $(1)/eco.def
	ECO2_ROUTED_DEF=$(1)/eco.def ECO2_SDC=$(5) $(2) run RUN_SCRIPT=$(CURDIR)/eco/load_def.tcl \
	  RUN_LOG_NAME_STEM=6_eco2_load > $(1)/load.log 2>&1 || { tail -20 $(1)/load.log; exit 1; }
	$(2) do-6_report do-gds > $(1)/final.log 2>&1 || { tail -20 $(1)/final.log; exit 1; }
endef

# ECO 2 on the top
ECO2_TOP_FLOW = taskset -c $(SALU_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/salu/config.mk WORK_HOME=$(BUILD_ROOT)/salu/flow NUM_CORES=$(SALU_THREADS) \
  OPENROAD_EXE=$(LAYOUT) FLOW_VARIANT=eco2 PRE_FLOORPLAN_TCL=$(CURDIR)/tools/top_settings.tcl
ECO2_TOP_RESULTS := $(BUILD_ROOT)/salu/flow/results/asap7/salu/eco2
ECO2_TOP_LOGS := $(BUILD_ROOT)/salu/flow/logs/asap7/salu/eco2
ECO2_TOP_REPORTS := $(BUILD_ROOT)/salu/flow/reports/asap7/salu/eco2
ECO2_TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(UNIT_LEF)
$(eval $(call stamp,$(ECO2_TOP)/stamps/layout,$(ECO2_TOP_BASE)/6_final.odb $(ECO2_TOP_BASE)/6_final.spef \
  $(ECO2_TOP)/points.tcl eco/salu_eco2.tcl $(ECO2_SCRIPTS) constraints/salu.func.sdc,$(SALU_THREADS) $(ECO2_LAYERS)))

$(ECO2_TOP_RESULTS)/6_final.gds: $(ECO2_TOP)/stamps/layout
	@echo "Running ECO 2 on release 2.1's routed salu"
	rm -rf $(ECO2_TOP_RESULTS) $(ECO2_TOP_LOGS) $(ECO2_TOP_REPORTS)
	@mkdir -p $(ECO2_TOP_RESULTS)
	$(call eco2_layout,$(ECO2_TOP)/route,$(ECO2_TOP_FLOW),eco/salu_eco2.tcl,$(ECO2_TOP_BASE)/6_final.odb,$(ECO2_TOP_BASE)/6_final.sdc,$(ECO2_TOP_BASE)/6_final.spef,$(ECO2_TOP)/points.tcl,$(ECO2_TOP_LEFS),$(ECO2_LAYERS),$(SALU_THREADS),taskset -c $(SALU_CPUS))
	cp $(ECO2_TOP_RESULTS)/6_1_fill.sdc $(ECO2_TOP_RESULTS)/6_final.sdc

# Final views of the ECO top, and the stream assembled with release 2.1's partition in its four copies
ECO2_TOP_FINAL := $(ECO2_TOP)/final
ECO2_TOP_DEF := $(ECO2_TOP_FINAL)/salu.def
ECO2_TOP_USED := $(ECO2_TOP_FINAL)/spares_used.csv

$(ECO2_TOP_DEF) $(ECO2_TOP_USED) &: $(ECO2_TOP_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_TOP_FINAL)
	cp $(ECO2_TOP_RESULTS)/6_final.def $(ECO2_TOP_DEF)
	cp $(ECO2_TOP_RESULTS)/6_final.gds $(ECO2_TOP_FINAL)/salu_top.gds
	cp $(ECO2_TOP_RESULTS)/6_final.v $(ECO2_TOP_FINAL)/salu.v
	cp $(ECO2_TOP_RESULTS)/6_final.spef $(ECO2_TOP_FINAL)/salu.spef
	cp $(ECO2_TOP_RESULTS)/6_final.sdc $(ECO2_TOP_FINAL)/salu.sdc
	cp $(ECO2_TOP_RESULTS)/6_final.odb $(ECO2_TOP_FINAL)/salu.odb
	cp $(ECO2_TOP)/route/spares_used.csv $(ECO2_TOP_USED)

$(ECO2_TOP_FINAL)/salu.gds: $(ECO2_TOP_DEF) $(UNIT_FINAL_GDS) flow/salu/assemble.py
	TOP_GDS=$(ECO2_TOP_FINAL)/salu_top.gds UNIT_GDS=$(UNIT_FINAL_GDS) ASSEMBLED_GDS=$@ \
	  taskset -c $(SALU_CPUS) $(PYTHON_EXE) flow/salu/assemble.py

.PHONY: eco2-top
eco2-top: $(ECO2_TOP_FINAL)/salu.gds $(ECO2_TOP_USED)

# Own checks of the ECO top, on its built files as they stand, with release 2.1's partition
eco2_top = $(MAKE) --no-print-directory -f tools/salu_top.mk SALU_THREADS=$(SALU_THREADS) SALU_CPUS=$(SALU_CPUS)
eco2_top_inputs = salu_final=$(ECO2_TOP_FINAL)

.PHONY: eco2-top-final-check eco2-top-spare-report eco2-flat-timing eco2-clock-report eco2-clock-slew \
  eco2-top-scan-shift eco2-top-signoff eco2-ir-estimate eco2-unit-signoff
eco2-top-final-check:
	$(eco2_top) salu-final-check $(eco2_top_inputs)

eco2-top-spare-report:
	$(eco2_top) salu-spare-report $(eco2_top_inputs) SALU_SPARE_USED=$(ECO2_TOP_USED) \
	  SALU_SPARE_REPORT=$(ECO2_TOP)/spares/salu.rpt

eco2-flat-timing:
	$(eco2_top) salu-flat-timing $(eco2_top_inputs) salu_flat=$(ECO2_TOP)/flat

eco2-clock-report:
	$(eco2_top) salu-clock-report $(eco2_top_inputs) salu_flat=$(ECO2_TOP)/flat

eco2-clock-slew:
	$(eco2_top) salu-clock-slew $(eco2_top_inputs) salu_slew=$(ECO2_TOP)/clock_slew

eco2-top-scan-shift:
	$(eco2_top) salu-scan-shift $(eco2_top_inputs) salu_scan=$(ECO2_TOP)/scan

# Sign-off of both levels of release 2.2
# The partition's configuration reads release 2.1's layout, which release 2.2 keeps, with the patched
# sources' bench; the top's reads the ECO layout.
eco2-unit-signoff: $(ECO2_TREE)/patched unit-final unit-views
	signoff run signoff/salu_unit_eco.toml -j $(THREADS) --out build/signoff/salu_unit_eco $(SIGNOFF_FLAGS)

eco2-top-signoff: eco2-top $(ECO2_TREE)/patched $(ECO2_TOP_NETLIST)
	test -f build/signoff/salu_unit_eco/report.json
	taskset -c $(SALU_CPUS) signoff run signoff/salu_eco.toml -j $(SALU_THREADS) --out build/signoff/salu_eco $(SIGNOFF_FLAGS)

ECO2_IR_POWERS ?= $(BUILD_ROOT)/signoff/salu_eco/power/instances.tsv

eco2-ir-estimate:
	$(eco2_top) salu-ir-estimate IR_ESTIMATE_DB=$(ECO2_TOP_FINAL)/salu.odb IR_ESTIMATE_POWERS=$(ECO2_IR_POWERS) \
	  IR_ESTIMATE_UNIT_REPORT=$(BUILD_ROOT)/signoff/salu_unit_eco/report.json salu_ir=$(ECO2_TOP)/ir

# Function checks of the patched sources: four-state start and pin monitors
.PHONY: eco2-xprop eco2-monitors
eco2-xprop: $(ECO2_TREE)/patched
	XPROP_WORK=$(ECO2_ROOT)/xprop tools/xprop.sh $(ECO2_TREE)

eco2-monitors: $(ECO2_TREE)/patched
	MONITORS_ROOT=$(ECO2_TREE) MONITORS_WORK=$(ECO2_ROOT)/monitors tools/monitors.sh

# Every ECO 2 step of make signoff, after release 2.1's
ECO2_SIGNOFF_STEPS ?= eco2-xprop eco2-monitors eco2-unit-signoff eco2-top eco2-top-final-check eco2-top-spare-report \
  eco2-masks eco2-flat-timing eco2-clock-report eco2-clock-slew eco2-top-scan-shift eco2-top-signoff eco2-ir-estimate

# The partition's compare change, as far as it went
# Its script joins 43 spares and prepares the routes, and the router then finds no access point for some
# of the pins that it needs, with M4 and above held. The target runs it on release 2.1's partition and
# keeps the router's report; it is outside make signoff.
ECO2_UNIT := $(BUILD_ROOT)/salu_unit_eco2
ECO2_UNIT_FLOW = $(UNIT_FLOW) FLOW_VARIANT=eco2
ECO2_UNIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

$(ECO2_UNIT)/points.tcl: $(UNIT_FINAL_NETLIST) eco/find_points.py
	@mkdir -p $(@D)
	python3 eco/find_points.py --level unit --netlist $(UNIT_FINAL_NETLIST) --liberty $(ECO2_TT_LIBS) \
	  --out $@.new > $(ECO2_UNIT)/points.log 2>&1; status=$$?; cat $(ECO2_UNIT)/points.log; \
	  test $$status -eq 0 && mv $@.new $@

.PHONY: eco2-unit-attempt
eco2-unit-attempt: $(ECO2_UNIT)/points.tcl
	rm -rf $(UNIT_BUILD)/flow/results/asap7/salu_unit/eco2 $(UNIT_BUILD)/flow/logs/asap7/salu_unit/eco2
	@mkdir -p $(UNIT_BUILD)/flow/results/asap7/salu_unit/eco2
	$(call eco2_layout,$(ECO2_UNIT)/route,$(ECO2_UNIT_FLOW),eco/salu_unit_eco2.tcl,$(UNIT_ECO_RESULTS)/6_final.odb,$(UNIT_ECO_RESULTS)/6_1_fill.sdc,$(UNIT_ECO_RESULTS)/6_final.spef,$(ECO2_UNIT)/points.tcl,$(ECO2_UNIT_LEFS),$(ECO2_LAYERS),$(THREADS),)

# Mask layers whose shapes changed from release 2.1 to release 2.2, at each level
# The partition's stream is release 2.1's own in release 2.2; the top's streams are compared as
# assembled, with the partition in its four copies.
ECO2_MASKS := $(ECO2_TOP)/masks

.PHONY: eco2-masks
eco2-masks:
	@mkdir -p $(ECO2_MASKS)
	$(PYTHON_EXE) eco/compare_masks.py $(UNIT_FINAL_GDS) $(UNIT_FINAL_GDS) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  --out $(ECO2_MASKS)/salu_unit.csv
	taskset -c $(SALU_CPUS) $(PYTHON_EXE) eco/compare_masks.py $(BUILD_ROOT)/salu/final/salu.gds $(ECO2_TOP_FINAL)/salu.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(ECO2_MASKS)/salu.csv

# Hand-off views of release 2.2
# The hand-off reads a build folder laid out as release 2.1's, so this one links release 2.1's partition
# and the ECO top's final files into that shape and writes the views of both levels from it. The
# abstracts are then held to release 2.1's, pin for pin: the stage's lists its supply pins in another
# order, since the ECO's database was read back from DEF.
ECO2_HANDOFF_SOURCE := $(ECO2_ROOT)/release
ECO2_HANDOFF_OUT ?= $(BUILD_ROOT)/handoff_eco2

.PHONY: eco2-handoff eco2-handoff-compare
eco2-handoff:
	rm -rf $(ECO2_HANDOFF_SOURCE)
	@mkdir -p $(ECO2_HANDOFF_SOURCE)/salu/final
	ln -s $(UNIT_BUILD) $(ECO2_HANDOFF_SOURCE)/salu_unit
	for file in salu.odb salu.spef salu.v salu.sdc salu.def salu_top.gds salu.gds; do \
	  ln -s $(ECO2_TOP_FINAL)/$$file $(ECO2_HANDOFF_SOURCE)/salu/final/$$file || exit 1; done
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO2_HANDOFF_SOURCE) HANDOFF_OUT=$(ECO2_HANDOFF_OUT) \
	  HANDOFF_UNIT_RUN="$(HANDOFF_UNIT_RUN)" HANDOFF_TOP_RUN="$(HANDOFF_TOP_RUN)"
	cp $(ECO2_MASKS)/salu_unit.csv $(ECO2_MASKS)/salu.csv $(ECO2_HANDOFF_OUT)/

eco2-handoff-compare:
	@status=0; for view in salu_unit/salu_unit.lef salu/salu.lef; do \
	  python3 eco/compare_lef.py $(BUILD_ROOT)/handoff/$$view $(ECO2_HANDOFF_OUT)/$$view || status=1; \
	done; \
	for corner in slow typical fast; do \
	  python3 eco/compare_liberty.py $(BUILD_ROOT)/handoff/salu/salu_$$corner.lib $(ECO2_HANDOFF_OUT)/salu/salu_$$corner.lib \
	    > $(ECO2_HANDOFF_OUT)/liberty_$$corner.txt || status=1; tail -4 $(ECO2_HANDOFF_OUT)/liberty_$$corner.txt; \
	done; exit $$status
