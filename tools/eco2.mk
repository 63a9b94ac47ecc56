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
	cp -r rtl tb models $(ECO2_TREE)/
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

# Pictures of the ECO layouts, with the used spares and the ECO's nets
# Each level is drawn from the DEF and the used list that the ECO wrote, into ECO2_PICTURES.
ECO2_PICTURES ?= $(ECO2_ROOT)/pictures
eco2_picture_inputs = ECO2_UNIT_DEF ECO2_UNIT_USED ECO2_TOP_DEF ECO2_TOP_USED

.PHONY: eco2-pictures
eco2-pictures:
	@$(foreach name,$(eco2_picture_inputs),test -r "$($(name))" \
	  || { echo "eco2-pictures: $(name) names no readable file ('$($(name))')"; exit 1; };)
	$(MAKE) --no-print-directory unit-picture UNIT_PICTURE_DEF=$(abspath $(ECO2_UNIT_DEF)) \
	  UNIT_PICTURE_USED=$(ECO2_UNIT_USED) UNIT_PICTURES=$(ECO2_PICTURES)
	$(MAKE) --no-print-directory salu-pictures SALU_PICTURE_DEF=$(abspath $(ECO2_TOP_DEF)) \
	  SALU_PICTURE_USED=$(ECO2_TOP_USED) SALU_PICTURES=$(ECO2_PICTURES)

# Synthesis of the patched partition and top, which the proofs and sign-off compare against
ECO2_UNIT := $(BUILD_ROOT)/salu_unit_eco2
ECO2_TOP := $(BUILD_ROOT)/salu_eco2
ECO2_UNIT_RTL := $(addprefix $(ECO2_TREE)/,$(UNIT_RTL))
ECO2_TOP_RTL := $(addprefix $(ECO2_TREE)/,$(TOP_RTL))
ECO2_UNIT_NETLIST := $(ECO2_UNIT)/synth/salu_unit.v
ECO2_TOP_SYNTH_NETLIST := $(ECO2_TOP)/synth/salu.v
ECO2_TOP_NETLIST := $(ECO2_TOP)/netlist/salu.v
$(eval $(call stamp,$(ECO2_UNIT)/stamps/synth,$(ECO2_TREE)/patched tools/synth.tcl $(UNIT_CONSTRAINTS),$(THREADS)))
$(eval $(call stamp,$(ECO2_TOP)/stamps/synth,$(ECO2_TREE)/patched tools/synth.tcl $(TOP_SDC),$(THREADS)))

$(ECO2_UNIT_NETLIST): $(ECO2_UNIT)/stamps/synth
	@mkdir -p $(@D)
	@echo "Synthesizing the patched salu_unit"
	$(SYNTH) tools/synth.tcl top salu_unit out $(@D) sdc constraints/salu_unit.func.sdc \
	  threads $(THREADS) files "$(ECO2_UNIT_RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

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
eco2-synth: $(ECO2_UNIT_NETLIST) $(ECO2_TOP_NETLIST)

# Patch points in release 2.1's final netlists
ECO2_TT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))
ECO2_TOP_BASE := $(BUILD_ROOT)/salu/flow/results/asap7/salu/eco
$(eval $(call stamp,$(ECO2_UNIT)/stamps/points,$(UNIT_FINAL_NETLIST) eco/find_points.py,))
$(eval $(call stamp,$(ECO2_TOP)/stamps/points,$(BUILD_ROOT)/salu/final/salu.v eco/find_points.py,))

$(ECO2_UNIT)/points.tcl: $(ECO2_UNIT)/stamps/points
	python3 eco/find_points.py --level unit --netlist $(UNIT_FINAL_NETLIST) --liberty $(ECO2_TT_LIBS) \
	  --out $@.new > $(ECO2_UNIT)/points.log 2>&1; status=$$?; cat $(ECO2_UNIT)/points.log; \
	  test $$status -eq 0 && mv $@.new $@

$(ECO2_TOP)/points.tcl: $(ECO2_TOP)/stamps/points
	python3 eco/find_points.py --level top --netlist $(BUILD_ROOT)/salu/final/salu.v --liberty $(ECO2_TT_LIBS) \
	  --out $@.new > $(ECO2_TOP)/points.log 2>&1; status=$$?; cat $(ECO2_TOP)/points.log; \
	  test $$status -eq 0 && mv $@.new $@

# Metal-only ECO on a level's final database
# The level's script joins the spares in a flow session and writes the patched DEF; the preparation
# decides which changed nets are routed again and which keep their wires on the held layers, pruned or
# extended; a scratch session routes the changed nets with every other wire held; their wires are
# spliced into the patched DEF; and a flow session writes it as the fill stage of the eco2 variant,
# whose final report and GDS follow as in release 2.1.
# Arguments: level's route folder, flow command, script, start database, its SDC, its parasitics, points,
# LEFs of the scratch session, routing layers
ECO2_HELD := M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8 V9 Pad
ECO2_LAYERS := M2-M3
define eco2_layout
	rm -rf $(1) && mkdir -p $(1)
	ECO2_START=$(4) ECO2_SDC=$(5) ECO2_SPEF=$(6) ECO2_POINTS=$(7) ECO2_FLOW=$(CURDIR)/flow/salu_unit \
	  ECO2_DEF=$(1)/patched.def ECO2_USED=$(1)/spares_used.csv ECO2_CHANGES=$(1)/changes.txt \
	  $(2) run RUN_SCRIPT=$(CURDIR)/$(3) RUN_LOG_NAME_STEM=6_eco2_edit > $(1)/edit.log 2>&1 \
	  || { tail -20 $(1)/edit.log; exit 1; }
	@grep '^ECO' $(1)/edit.log | grep -v ' moved '
	python3 eco/prepare_routes.py --def $(1)/patched.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  --changes $(1)/changes.txt --held "$(ECO2_HELD)" --out $(1)/prepared.def --route $(1)/route.txt \
	  --extend $(1)/extend.txt > $(1)/prepare.log 2>&1 || { tail -5 $(1)/prepare.log; exit 1; }
	@grep -E 'Prune|PASS' $(1)/prepare.log
	cd $(1) && ECO2_LEFS="$(8)" ECO2_DEF=prepared.def ECO2_NETS=route.txt ECO2_EXTEND=extend.txt \
	  ECO2_LAYERS=$(9) ECO2_THREADS=$(10) ECO2_DRC=route_drc.rpt ECO2_ROUTED=routed.def \
	  $(11) $(LAYOUT) -exit $(CURDIR)/eco/route_changed.tcl > route.log 2>&1 || { tail -20 route.log; exit 1; }
	@grep -E '^ECO route|Number of violations' $(1)/route.log | tail -3
	@test "$$$$(grep 'Number of violations' $(1)/route.log | tail -1 | awk '{print $$$$NF}')" = "0." \
	  || { echo "ECO route: FAIL, the router left violations"; exit 1; }
	python3 eco/splice_routes.py $(1)/prepared.def $(1)/routed.def $(1)/route.txt $(1)/extend.txt $(1)/eco.def
	ECO2_ROUTED_DEF=$(1)/eco.def ECO2_SDC=$(5) $(2) run RUN_SCRIPT=$(CURDIR)/eco/load_def.tcl \
	  RUN_LOG_NAME_STEM=6_eco2_load > $(1)/load.log 2>&1 || { tail -20 $(1)/load.log; exit 1; }
	$(2) do-6_report do-gds > $(1)/final.log 2>&1 || { tail -20 $(1)/final.log; exit 1; }
endef

# ECO 2 on the partition
ECO2_UNIT_FLOW = $(UNIT_FLOW) FLOW_VARIANT=eco2
ECO2_UNIT_RESULTS := $(UNIT_BUILD)/flow/results/asap7/salu_unit/eco2
ECO2_UNIT_LOGS := $(UNIT_BUILD)/flow/logs/asap7/salu_unit/eco2
ECO2_UNIT_REPORTS := $(UNIT_BUILD)/flow/reports/asap7/salu_unit/eco2
ECO2_UNIT_LAYERS ?= $(ECO2_LAYERS)
ECO2_UNIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
ECO2_SCRIPTS := eco/eco2_edit.tcl eco/prepare_routes.py eco/route_changed.tcl eco/splice_routes.py eco/load_def.tcl
$(eval $(call stamp,$(ECO2_UNIT)/stamps/layout,$(UNIT_ECO_RESULTS)/6_final.odb $(UNIT_ECO_RESULTS)/6_final.spef \
  $(ECO2_UNIT)/points.tcl eco/salu_unit_eco2.tcl $(ECO2_SCRIPTS) $(UNIT_CONSTRAINTS) flow/salu_unit/constraints.tcl,$(THREADS) $(ECO2_UNIT_LAYERS)))

$(ECO2_UNIT_RESULTS)/6_final.gds: $(ECO2_UNIT)/stamps/layout
	@echo "Running ECO 2 on release 2.1's routed salu_unit"
	rm -rf $(ECO2_UNIT_RESULTS) $(ECO2_UNIT_LOGS) $(ECO2_UNIT_REPORTS)
	@mkdir -p $(ECO2_UNIT_RESULTS)
	$(call eco2_layout,$(ECO2_UNIT)/route,$(ECO2_UNIT_FLOW),eco/salu_unit_eco2.tcl,$(UNIT_ECO_RESULTS)/6_final.odb,$(UNIT_ECO_RESULTS)/6_1_fill.sdc,$(UNIT_ECO_RESULTS)/6_final.spef,$(ECO2_UNIT)/points.tcl,$(ECO2_UNIT_LEFS),$(ECO2_UNIT_LAYERS),$(THREADS),)

# Final DEF, GDS, netlist, parasitics and list of used spares of the ECO partition
ECO2_UNIT_FINAL := $(ECO2_UNIT)/final
ECO2_UNIT_DEF := $(ECO2_UNIT_FINAL)/salu_unit.def
ECO2_UNIT_GDS := $(ECO2_UNIT_FINAL)/salu_unit.gds
ECO2_UNIT_FINAL_NETLIST := $(ECO2_UNIT_FINAL)/salu_unit.v
ECO2_UNIT_SPEF := $(ECO2_UNIT_FINAL)/salu_unit.spef
ECO2_UNIT_USED := $(ECO2_UNIT_FINAL)/spares_used.csv

$(ECO2_UNIT_DEF) $(ECO2_UNIT_GDS) $(ECO2_UNIT_FINAL_NETLIST) $(ECO2_UNIT_SPEF) $(ECO2_UNIT_USED) &: $(ECO2_UNIT_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_UNIT_FINAL)
	cp $(ECO2_UNIT_RESULTS)/6_final.def $(ECO2_UNIT_DEF)
	cp $(ECO2_UNIT_RESULTS)/6_final.gds $(ECO2_UNIT_GDS)
	cp $(ECO2_UNIT_RESULTS)/6_final.v $(ECO2_UNIT_FINAL_NETLIST)
	cp $(ECO2_UNIT_RESULTS)/6_final.spef $(ECO2_UNIT_SPEF)
	cp $(ECO2_UNIT)/route/spares_used.csv $(ECO2_UNIT_USED)

.PHONY: eco2-unit
eco2-unit: $(ECO2_UNIT_DEF) $(ECO2_UNIT_GDS) $(ECO2_UNIT_FINAL_NETLIST) $(ECO2_UNIT_SPEF) $(ECO2_UNIT_USED)

# Abstract and Liberty views of the ECO partition, one corner a session
# The abstract must be release 2.1's, byte for byte.
ECO2_UNIT_VIEWS := $(ECO2_UNIT)/views
ECO2_UNIT_LEF := $(ECO2_UNIT_VIEWS)/salu_unit.lef
ECO2_UNIT_LIBS := $(foreach corner,$(UNIT_CORNERS),$(ECO2_UNIT_VIEWS)/salu_unit_$(corner).lib)

$(ECO2_UNIT_LEF) $(ECO2_UNIT_LIBS) &: $(ECO2_UNIT_RESULTS)/6_final.gds constraints/salu_unit.func.sdc flow/salu_unit/views.tcl
	@mkdir -p $(ECO2_UNIT_VIEWS)
	@for corner in $(UNIT_CORNERS); do \
	  echo "Writing the $$corner view of the ECO salu_unit"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ECO2_UNIT_VIEWS) SDC_NO_DRIVERS=1 $(ECO2_UNIT_FLOW) run \
	    RUN_SCRIPT=$(CURDIR)/flow/salu_unit/views.tcl RUN_LOG_NAME_STEM=7_view_$$corner > /dev/null || exit 1; \
	  grep '^View:' $(ECO2_UNIT_LOGS)/7_view_$$corner.log; \
	done

.PHONY: eco2-unit-views eco2-lef-compare
eco2-unit-views: $(ECO2_UNIT_LEF) $(ECO2_UNIT_LIBS)

eco2-lef-compare:
	@test -f $(UNIT_LEF) && test -f $(ECO2_UNIT_LEF) || { echo "ECO abstract: FAIL, a view is missing"; exit 1; }
	@if cmp -s $(UNIT_LEF) $(ECO2_UNIT_LEF); then echo "ECO abstract: PASS, identical to release 2.1's"; \
	  else diff $(UNIT_LEF) $(ECO2_UNIT_LEF) | head -20; echo "ECO abstract: FAIL, differs from release 2.1's"; exit 1; fi

# Own checks of the ECO partition, on the built files as they stand
.PHONY: eco2-unit-final-check eco2-unit-floorplan-check eco2-unit-spare-report eco2-unit-clock-report \
  eco2-unit-clock-slew eco2-unit-scan-shift eco2-unit-signoff
eco2-unit-final-check:
	$(MAKE) --no-print-directory unit-final-check UNIT_CHECK_DEF=$(ECO2_UNIT_DEF)

eco2-unit-floorplan-check:
	$(MAKE) --no-print-directory unit-check-floorplan-routed UNIT_CHECK_ROUTED_DEF=$(ECO2_UNIT_DEF) UNIT_SPARE_USED=$(ECO2_UNIT_USED)

eco2-unit-spare-report:
	$(MAKE) --no-print-directory unit-spare-report UNIT_SPARE_DEF=$(ECO2_UNIT_DEF) UNIT_SPARE_USED=$(ECO2_UNIT_USED) \
	  UNIT_SPARE_REPORT=$(ECO2_UNIT)/checks/spares/salu_unit.rpt

eco2-unit-clock-report:
	@for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(ECO2_UNIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/salu_unit/clock_report.tcl \
	    RUN_LOG_NAME_STEM=7_clock_$$corner > /dev/null; status=$$?; \
	  sed -n '/^Clock report/,$$p' $(ECO2_UNIT_LOGS)/7_clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

eco2-unit-clock-slew:
	$(MAKE) --no-print-directory unit-clock-slew UNIT_SLEW_NETLIST=$(ECO2_UNIT_FINAL_NETLIST) UNIT_SLEW_SPEF=$(ECO2_UNIT_SPEF) \
	  UNIT_CHECKS=$(ECO2_UNIT)/checks

eco2-unit-scan-shift:
	$(MAKE) --no-print-directory unit-scan-shift UNIT_CHECKS=$(ECO2_UNIT)/checks SCAN_NETLIST=$(ECO2_UNIT_FINAL_NETLIST)

eco2-unit-signoff: eco2-unit eco2-unit-views $(ECO2_TREE)/patched $(ECO2_UNIT_NETLIST)
	signoff run signoff/salu_unit_eco.toml -j $(THREADS) --out build/signoff/salu_unit_eco $(SIGNOFF_FLAGS)

# ECO 2 on the top
# The top's flow runs through its own make file, with the partition's views unchanged.
eco2_top = $(MAKE) --no-print-directory -f tools/salu_top.mk SALU_THREADS=$(SALU_THREADS) SALU_CPUS=$(SALU_CPUS)
ECO2_TOP_FLOW = cd $(CURDIR) && taskset -c $(SALU_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/salu/config.mk WORK_HOME=$(BUILD_ROOT)/salu/flow NUM_CORES=$(SALU_THREADS) \
  OPENROAD_EXE=$(LAYOUT) FLOW_VARIANT=eco2 PRE_FLOORPLAN_TCL=$(CURDIR)/tools/top_settings.tcl
ECO2_TOP_RESULTS := $(BUILD_ROOT)/salu/flow/results/asap7/salu/eco2
ECO2_TOP_LOGS := $(BUILD_ROOT)/salu/flow/logs/asap7/salu/eco2
ECO2_TOP_REPORTS := $(BUILD_ROOT)/salu/flow/reports/asap7/salu/eco2
ECO2_TOP_LAYERS ?= $(ECO2_LAYERS)
ECO2_TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(UNIT_LEF)
$(eval $(call stamp,$(ECO2_TOP)/stamps/layout,$(ECO2_TOP_BASE)/6_final.odb $(ECO2_TOP_BASE)/6_final.spef \
  $(ECO2_TOP)/points.tcl eco/salu_eco2.tcl $(ECO2_SCRIPTS) constraints/salu.func.sdc,$(SALU_THREADS) $(ECO2_TOP_LAYERS)))

$(ECO2_TOP_RESULTS)/6_final.gds: $(ECO2_TOP)/stamps/layout
	@echo "Running ECO 2 on release 2.1's routed salu"
	rm -rf $(ECO2_TOP_RESULTS) $(ECO2_TOP_LOGS) $(ECO2_TOP_REPORTS)
	@mkdir -p $(ECO2_TOP_RESULTS)
	$(call eco2_layout,$(ECO2_TOP)/route,$(ECO2_TOP_FLOW),eco/salu_eco2.tcl,$(ECO2_TOP_BASE)/6_final.odb,$(ECO2_TOP_BASE)/6_final.sdc,$(ECO2_TOP_BASE)/6_final.spef,$(ECO2_TOP)/points.tcl,$(ECO2_TOP_LEFS),$(ECO2_TOP_LAYERS),$(SALU_THREADS),taskset -c $(SALU_CPUS))
	cp $(ECO2_TOP_RESULTS)/6_1_fill.sdc $(ECO2_TOP_RESULTS)/6_final.sdc

# Final views of the ECO top, and the stream assembled with the ECO partition in its four copies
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

$(ECO2_TOP_FINAL)/salu.gds: $(ECO2_TOP_DEF) $(ECO2_UNIT_GDS) flow/salu/assemble.py
	TOP_GDS=$(ECO2_TOP_FINAL)/salu_top.gds UNIT_GDS=$(ECO2_UNIT_GDS) ASSEMBLED_GDS=$@ \
	  taskset -c $(SALU_CPUS) $(PYTHON_EXE) flow/salu/assemble.py

.PHONY: eco2-top
eco2-top: $(ECO2_TOP_FINAL)/salu.gds $(ECO2_TOP_USED)

# Own checks of the ECO top, on the built files of both ECO levels as they stand
eco2_top_inputs = salu_final=$(ECO2_TOP_FINAL) unit_final=$(ECO2_UNIT_FINAL) unit_views=$(ECO2_UNIT_VIEWS)

.PHONY: eco2-top-final-check eco2-top-spare-report eco2-flat-timing eco2-clock-report eco2-clock-slew \
  eco2-top-scan-shift eco2-top-signoff eco2-ir-estimate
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

eco2-top-signoff: eco2-top eco2-unit-views $(ECO2_TREE)/patched $(ECO2_TOP_NETLIST)
	test -f build/signoff/salu_unit_eco/report.json
	taskset -c $(SALU_CPUS) signoff run signoff/salu_eco.toml -j $(SALU_THREADS) --out build/signoff/salu_eco $(SIGNOFF_FLAGS)

eco2-ir-estimate:
	$(eco2_top) salu-ir-estimate IR_ESTIMATE_DB=$(ECO2_TOP_FINAL)/salu.odb \
	  IR_ESTIMATE_POWERS=$(BUILD_ROOT)/signoff/salu_eco/power/instances.tsv \
	  IR_ESTIMATE_UNIT_REPORT=$(BUILD_ROOT)/signoff/salu_unit_eco/report.json salu_ir=$(ECO2_TOP)/ir

# Function checks of the patched sources: four-state start and pin monitors
.PHONY: eco2-xprop eco2-monitors
eco2-xprop: $(ECO2_TREE)/patched
	XPROP_WORK=$(ECO2_ROOT)/xprop tools/xprop.sh $(ECO2_TREE)

eco2-monitors: $(ECO2_TREE)/patched
	MONITORS_ROOT=$(ECO2_TREE) MONITORS_WORK=$(ECO2_ROOT)/monitors tools/monitors.sh

# Every ECO 2 step of make signoff, after release 2.1's
ECO2_SIGNOFF_STEPS ?= eco2-unit-signoff eco2-lef-compare eco2-unit-final-check eco2-unit-floorplan-check \
  eco2-unit-spare-report eco2-unit-clock-report eco2-unit-clock-slew eco2-unit-scan-shift eco2-xprop eco2-monitors \
  eco2-top eco2-top-final-check eco2-top-spare-report eco2-flat-timing eco2-clock-report eco2-clock-slew \
  eco2-top-scan-shift eco2-top-signoff eco2-ir-estimate
