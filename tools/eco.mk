# ECO 1, saturating updates: the patched sources, the partition's ECO on release 1.1's routed database,
# its views and checks, and the top assembled again with the new partition
#
# Included by the project's Makefile after tools/flow.mk, tools/unit_backend.mk and tools/salu_top.mk,
# whose stamps, paths and layout commands it uses. Release 1.1's stages stay as they are; every result
# here lands in folders of its own.

ECO_PATCH := eco/saturate.patch
ECO_ROOT := $(BUILD_ROOT)/eco
ECO_TREE := $(ECO_ROOT)/tree
ECO_UNIT_BUILD := $(BUILD_ROOT)/salu_unit_eco
ECO_UNIT_RTL := $(addprefix $(ECO_TREE)/,$(UNIT_RTL))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv models/*.v))

# Patched copy of the sources
$(eval $(call stamp,$(ECO_ROOT)/stamps/tree,$(ECO_PATCH) $(ECO_SOURCES),))

$(ECO_TREE)/patched: $(ECO_ROOT)/stamps/tree
	@echo "Patching a copy of the sources with $(ECO_PATCH)"
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r rtl tb models $(ECO_TREE)/
	patch -s -d $(ECO_TREE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

.PHONY: eco-tree
eco-tree: $(ECO_TREE)/patched

# Synthesis of the patched partition, which the proofs and sign-off compare against
ECO_SYNTH := $(ECO_UNIT_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/salu_unit.v
$(eval $(call stamp,$(ECO_UNIT_BUILD)/stamps/synth,$(ECO_TREE)/patched tools/synth.tcl $(UNIT_CONSTRAINTS),$(THREADS)))

$(ECO_NETLIST): $(ECO_UNIT_BUILD)/stamps/synth
	@mkdir -p $(ECO_SYNTH)
	@echo "Synthesizing the patched salu_unit"
	$(SYNTH) tools/synth.tcl top salu_unit out $(ECO_SYNTH) sdc constraints/salu_unit.func.sdc \
	  threads $(THREADS) files "$(ECO_UNIT_RTL)" > $(ECO_SYNTH)/synth.log 2>&1 \
	  || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/results.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# Patch points in release 1.1's routed netlist
ECO_POINTS := $(ECO_UNIT_BUILD)/points.tcl
TT_CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))
$(eval $(call stamp,$(ECO_UNIT_BUILD)/stamps/points,$(UNIT_FINAL_NETLIST) eco/find_points.py,))

$(ECO_POINTS): $(ECO_UNIT_BUILD)/stamps/points
	@echo "Finding the patch points in $(UNIT_FINAL_NETLIST)"
	python3 eco/find_points.py --netlist $(UNIT_FINAL_NETLIST) --liberty $(TT_CELL_LIBS) --out $@.new \
	  > $(ECO_UNIT_BUILD)/points.log 2>&1; status=$$?; grep -v '^Points: [a-z_0-9]*:' $(ECO_UNIT_BUILD)/points.log; \
	  test $$status -eq 0 && mv $@.new $@

# The same search on a netlist named by ECO_POINTS_NETLIST, with nothing rebuilt
ECO_POINTS_NETLIST ?= $(UNIT_FINAL_NETLIST)

.PHONY: eco-points
eco-points:
	@mkdir -p $(ECO_UNIT_BUILD)/check
	python3 eco/find_points.py --netlist $(ECO_POINTS_NETLIST) --liberty $(TT_CELL_LIBS) \
	  --out $(ECO_UNIT_BUILD)/check/points.tcl > $(ECO_UNIT_BUILD)/check/points.log 2>&1; status=$$?; \
	  grep -v '^Points: [a-z_0-9]*:' $(ECO_UNIT_BUILD)/check/points.log; exit $$status

# ECO on the routed partition
# The patch round places and routes the new logic with every old cell locked. The repair round is
# release 1.1's own ECO script, which repairs setup and hold with the specification's margins and
# routes its changes. The final report and the GDS follow, as in release 1.1.
ECO_UNIT_RESULTS := $(UNIT_BUILD)/flow/results/asap7/salu_unit/saturate
ECO_UNIT_LOGS := $(UNIT_BUILD)/flow/logs/asap7/salu_unit/saturate
ECO_UNIT_FLOW = $(UNIT_FLOW) FLOW_VARIANT=saturate
$(eval $(call stamp,$(ECO_UNIT_BUILD)/stamps/layout,$(UNIT_ECO_RESULTS)/6_final.gds $(ECO_POINTS) $(UNIT_CONSTRAINTS) eco/saturate_unit.tcl flow/salu_unit/eco.tcl,$(THREADS)))

$(ECO_UNIT_RESULTS)/6_final.gds: $(ECO_UNIT_BUILD)/stamps/layout
	@echo "Running ECO 1 on the routed salu_unit"
	rm -rf $(ECO_UNIT_RESULTS) $(ECO_UNIT_LOGS) $(UNIT_BUILD)/flow/reports/asap7/salu_unit/saturate
	@mkdir -p $(ECO_UNIT_RESULTS)
	ECO_START=$(UNIT_ECO_RESULTS)/6_final.odb ECO_POINTS=$(ECO_POINTS) $(ECO_UNIT_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/eco/saturate_unit.tcl RUN_LOG_NAME_STEM=6_saturate
	UNIT_ECO_START=$(ECO_UNIT_RESULTS)/6_0_saturate.odb $(ECO_UNIT_FLOW) run \
	  RUN_SCRIPT=$(CURDIR)/flow/salu_unit/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(ECO_UNIT_FLOW) do-6_report do-gds
	@grep -h '^ECO' $(ECO_UNIT_LOGS)/6_saturate.log $(ECO_UNIT_LOGS)/6_eco.log

# Final DEF, GDS, netlist and parasitics of the ECO
ECO_UNIT_FINAL := $(ECO_UNIT_BUILD)/final
ECO_UNIT_DEF := $(ECO_UNIT_FINAL)/salu_unit.def
ECO_UNIT_GDS := $(ECO_UNIT_FINAL)/salu_unit.gds
ECO_UNIT_NETLIST := $(ECO_UNIT_FINAL)/salu_unit.v
ECO_UNIT_SPEF := $(ECO_UNIT_FINAL)/salu_unit.spef

$(ECO_UNIT_DEF) $(ECO_UNIT_GDS) $(ECO_UNIT_NETLIST) $(ECO_UNIT_SPEF) &: $(ECO_UNIT_RESULTS)/6_final.gds
	@mkdir -p $(ECO_UNIT_FINAL)
	cp $(ECO_UNIT_RESULTS)/6_final.def $(ECO_UNIT_DEF)
	cp $(ECO_UNIT_RESULTS)/6_final.gds $(ECO_UNIT_GDS)
	cp $(ECO_UNIT_RESULTS)/6_final.v $(ECO_UNIT_NETLIST)
	cp $(ECO_UNIT_RESULTS)/6_final.spef $(ECO_UNIT_SPEF)

.PHONY: eco-unit
eco-unit: $(ECO_UNIT_DEF) $(ECO_UNIT_GDS) $(ECO_UNIT_NETLIST) $(ECO_UNIT_SPEF)

# Abstract and Liberty views of the ECO, one corner a session, and the abstract held to release 1.1's
ECO_UNIT_VIEWS := $(ECO_UNIT_BUILD)/views
ECO_UNIT_LEF := $(ECO_UNIT_VIEWS)/salu_unit.lef
ECO_UNIT_LIBS := $(foreach corner,$(UNIT_CORNERS),$(ECO_UNIT_VIEWS)/salu_unit_$(corner).lib)

$(ECO_UNIT_LEF) $(ECO_UNIT_LIBS) &: $(ECO_UNIT_RESULTS)/6_final.gds constraints/salu_unit.func.sdc flow/salu_unit/views.tcl
	@mkdir -p $(ECO_UNIT_VIEWS)
	@for corner in $(UNIT_CORNERS); do \
	  echo "Writing the $$corner view of the ECO salu_unit"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(ECO_UNIT_VIEWS) SDC_NO_DRIVERS=1 $(ECO_UNIT_FLOW) run \
	    RUN_SCRIPT=$(CURDIR)/flow/salu_unit/views.tcl RUN_LOG_NAME_STEM=7_view_$$corner > /dev/null || exit 1; \
	  grep '^View:' $(ECO_UNIT_LOGS)/7_view_$$corner.log; \
	done

.PHONY: eco-views eco-lef-compare
eco-views: $(ECO_UNIT_LEF) $(ECO_UNIT_LIBS)

eco-lef-compare:
	@test -f $(UNIT_LEF) && test -f $(ECO_UNIT_LEF) || { echo "ECO abstract: FAIL, a view is missing"; exit 1; }
	@if cmp -s $(UNIT_LEF) $(ECO_UNIT_LEF); then echo "ECO abstract: PASS, identical to release 1.1's"; \
	  else diff $(UNIT_LEF) $(ECO_UNIT_LEF) | head -20; echo "ECO abstract: FAIL, differs from release 1.1's"; exit 1; fi

# Equivalence of the ECO netlist with the patched RTL
ECO_EQUIVALENCE := $(BUILD_ROOT)/eq_unit_eco
ECO_REFERENCE := $(ECO_EQUIVALENCE)/reference.v
$(eval $(call stamp,$(ECO_UNIT_BUILD)/stamps/equivalence,$(ECO_UNIT_NETLIST) $(ECO_NETLIST) tools/eqcheck_unit.yaml,$(EQUIVALENCE_BUDGET)))

$(ECO_REFERENCE): $(ECO_UNIT_BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH) ref --top salu_unit $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  -o $@ $(ECO_UNIT_RTL) > $(ECO_EQUIVALENCE)/reference.log 2>&1 \
	  || { tail -20 $(ECO_EQUIVALENCE)/reference.log; exit 1; }

$(ECO_EQUIVALENCE)/eco/pass: $(ECO_UNIT_BUILD)/stamps/equivalence $(ECO_REFERENCE)
	@echo "Proving the ECO salu_unit equal to the patched RTL"
	rm -rf $(ECO_EQUIVALENCE)/eco && mkdir -p $(ECO_EQUIVALENCE)/eco/in
	cp $(ECO_REFERENCE) $(ECO_REFERENCE).boxes $(ECO_EQUIVALENCE)/eco/in/
	perl -0pe 's{^(module salu_unit\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}sme; s{^(\s*)output(.*) scan_out;}{$$1wire$$2 scan_out;}m' \
	  $(ECO_UNIT_NETLIST) > $(ECO_EQUIVALENCE)/eco/in/netlist.v
	cp -r $(ECO_SYNTH)/stages $(ECO_EQUIVALENCE)/eco/in/stages
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET)|' \
	  tools/eqcheck_unit.yaml > $(ECO_EQUIVALENCE)/eco/job.yaml
	cd $(ECO_EQUIVALENCE)/eco && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -1 check.log; exit $$status
	touch $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQUIVALENCE)/eco/pass

# Own checks of the ECO partition: final layout, clock report at SS and FF, scan shift through every
# chain in the order of the ECO layout, and the whole sign-off
# The checks read the built files as they stand and rebuild nothing, so that a damaged copy can be
# checked; make signoff builds them first.
.PHONY: eco-unit-final-check eco-unit-clock-report eco-unit-scan-shift eco-unit-signoff
eco-unit-final-check:
	$(MAKE) --no-print-directory unit-final-check UNIT_CHECK_DEF=$(ECO_UNIT_DEF)

eco-unit-clock-report:
	@for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(ECO_UNIT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/salu_unit/clock_report.tcl \
	    RUN_LOG_NAME_STEM=7_clock_$$corner > /dev/null; status=$$?; \
	  sed -n '/^Clock report/,$$p' $(ECO_UNIT_LOGS)/7_clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

eco-unit-scan-shift:
	$(MAKE) --no-print-directory unit-scan-shift UNIT_CHECKS=$(ECO_UNIT_BUILD)/checks \
	  UNIT_SCAN_DEF=$(ECO_UNIT_DEF) SCAN_NETLIST=$(ECO_UNIT_NETLIST)

eco-unit-signoff: eco-unit eco-views eco-tree $(ECO_NETLIST)
	signoff run signoff/salu_unit_eco.toml -j $(THREADS) --out build/signoff/salu_unit_eco

# Function checks of the patched sources: four-state start and pin monitors
.PHONY: eco-xprop eco-monitors
eco-xprop: $(ECO_TREE)/patched
	XPROP_WORK=$(ECO_ROOT)/xprop tools/xprop.sh $(ECO_TREE)

eco-monitors: $(ECO_TREE)/patched
	MONITORS_ROOT=$(ECO_TREE) MONITORS_WORK=$(ECO_ROOT)/monitors tools/monitors.sh

# The top, unchanged, assembled again with the ECO partition
# Its database, netlist and parasitics are release 1.1's. Each check of the top runs on the ECO
# partition's netlist, parasitics, layout and views, with its results in a folder of its own.
ECO_TOP_BUILD := $(BUILD_ROOT)/salu_eco
ECO_TOP_GDS := $(ECO_TOP_BUILD)/salu.gds
eco_top = $(MAKE) --no-print-directory -f tools/salu_top.mk SALU_THREADS=$(SALU_THREADS) SALU_CPUS=$(SALU_CPUS)

$(ECO_TOP_GDS): $(ECO_UNIT_GDS) $(TOP_BUILD)/final/salu_top.gds flow/salu/assemble.py
	@mkdir -p $(ECO_TOP_BUILD)
	TOP_GDS=$(TOP_BUILD)/final/salu_top.gds UNIT_GDS=$(ECO_UNIT_GDS) ASSEMBLED_GDS=$@ \
	  $(PYTHON_EXE) flow/salu/assemble.py

# The top's layout of release 1.2 is a copy of release 1.1's, which its sign-off holds to the original
$(ECO_TOP_BUILD)/salu.def: $(TOP_BUILD)/final/salu.def
	@mkdir -p $(ECO_TOP_BUILD)
	cp $< $@

.PHONY: eco-assemble eco-top-final-check eco-flat-timing eco-clock-report eco-top-scan-shift eco-top-signoff eco-ir-estimate
eco-assemble: $(ECO_TOP_GDS) $(ECO_TOP_BUILD)/salu.def

eco-top-final-check:
	$(eco_top) salu-final-check SALU_CHECK_UNIT_LEF=$(ECO_UNIT_LEF)

eco-flat-timing:
	$(eco_top) salu-flat-timing FLAT_UNIT_NETLIST=$(ECO_UNIT_NETLIST) FLAT_UNIT_SPEF=$(ECO_UNIT_SPEF) \
	  salu_flat=$(ECO_TOP_BUILD)/flat

eco-clock-report:
	$(eco_top) salu-clock-report FLAT_UNIT_NETLIST=$(ECO_UNIT_NETLIST) FLAT_UNIT_SPEF=$(ECO_UNIT_SPEF) \
	  salu_flat=$(ECO_TOP_BUILD)/flat

eco-top-scan-shift:
	$(eco_top) salu-scan-shift SALU_SCAN_UNIT_NETLIST=$(ECO_UNIT_NETLIST) SALU_SCAN_UNIT_DEF=$(ECO_UNIT_DEF) \
	  SALU_SCAN_UNIT_LEF=$(ECO_UNIT_LEF) salu_scan=$(ECO_TOP_BUILD)/scan

eco-top-signoff: $(ECO_TOP_GDS) $(ECO_TOP_BUILD)/salu.def eco-views eco-tree
	test -f build/signoff/salu_unit_eco/report.json
	$(SALU_PIN) signoff run signoff/salu_eco.toml -j $(SALU_THREADS) --out build/signoff/salu_eco

eco-ir-estimate:
	$(eco_top) salu-ir-estimate IR_ESTIMATE_POWERS=$(BUILD_ROOT)/signoff/salu_eco/power/instances.tsv \
	  IR_ESTIMATE_UNIT_REPORT=$(BUILD_ROOT)/signoff/salu_unit_eco/report.json salu_ir=$(ECO_TOP_BUILD)/ir

# Hand-off views of release 1.2
# The hand-off reads a build folder laid out as release 1.1's, so this one links the ECO partition's
# layouts and views and the top's unchanged layout, with the assembled stream of the ECO, into that
# shape, and then writes the views of both levels from it.
ECO_HANDOFF_SOURCE := $(ECO_ROOT)/release
ECO_HANDOFF_OUT ?= $(BUILD_ROOT)/handoff_eco

.PHONY: eco-handoff
eco-handoff:
	rm -rf $(ECO_HANDOFF_SOURCE)
	@mkdir -p $(ECO_HANDOFF_SOURCE)/salu_unit/flow/results/asap7/salu_unit $(ECO_HANDOFF_SOURCE)/salu/final
	ln -s $(ECO_UNIT_RESULTS) $(ECO_HANDOFF_SOURCE)/salu_unit/flow/results/asap7/salu_unit/eco
	ln -s $(ECO_UNIT_FINAL) $(ECO_HANDOFF_SOURCE)/salu_unit/final
	for file in salu_top.gds salu.odb salu.spef salu.v; do ln -s $(TOP_BUILD)/final/$$file $(ECO_HANDOFF_SOURCE)/salu/final/$$file; done
	ln -s $(ECO_TOP_GDS) $(ECO_HANDOFF_SOURCE)/salu/final/salu.gds
	$(MAKE) --no-print-directory handoff HANDOFF_SOURCE=$(ECO_HANDOFF_SOURCE) HANDOFF_OUT=$(ECO_HANDOFF_OUT) \
	  HANDOFF_UNIT_RUN="$(HANDOFF_UNIT_RUN)" HANDOFF_TOP_RUN="$(HANDOFF_TOP_RUN)"

# Picture of the ECO partition, with the cells that the ECO added
ECO_PICTURES := $(ECO_UNIT_BUILD)/pictures
eco_picture_env = PICTURE_DEF=$(ECO_UNIT_DEF) PICTURE_MARKS=$(ECO_PICTURES)/salu_unit_eco.marks \
  PICTURE_NEW_CELLS=$(ECO_PICTURES)/cells.txt \
  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef"

.PHONY: eco-picture
eco-picture:
	@mkdir -p $(ECO_PICTURES)
	python3 eco/compare_cells.py $(UNIT_FINAL_DEF) $(ECO_UNIT_DEF) > $(ECO_PICTURES)/cells.txt
	@head -1 $(ECO_PICTURES)/cells.txt
	$(eco_picture_env) openroad -no_init -no_splash -exit eco/picture_marks.tcl \
	  > $(ECO_PICTURES)/salu_unit_eco.log 2>&1 || { tail -20 $(ECO_PICTURES)/salu_unit_eco.log; exit 1; }
	$(eco_picture_env) PICTURE_LAYERS="M1 M2 M3 M4 M5" PICTURE_PNG=$(ECO_PICTURES)/salu_unit_eco.png \
	  $(PYTHON_EXE) flow/layout_picture.py >> $(ECO_PICTURES)/salu_unit_eco.log 2>&1 \
	  || { tail -20 $(ECO_PICTURES)/salu_unit_eco.log; exit 1; }
	@grep '^Picture' $(ECO_PICTURES)/salu_unit_eco.log
