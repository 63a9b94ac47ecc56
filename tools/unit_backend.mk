# Partition back end: clock tree to GDS, ECO, hand-off views and own checks
#
# Included by the project's Makefile after tools/flow.mk, whose stamps, paths and layout command it uses.

SIMULATOR ?= poppy
UNIT_ECO_RESULTS := $(UNIT_BUILD)/flow/results/asap7/salu_unit/eco
UNIT_ECO_REPORTS := $(UNIT_BUILD)/flow/reports/asap7/salu_unit/eco
UNIT_ECO_LOGS := $(UNIT_BUILD)/flow/logs/asap7/salu_unit/eco
UNIT_ECO_FLOW = $(UNIT_FLOW) FLOW_VARIANT=eco
UNIT_FINAL := $(UNIT_BUILD)/final
UNIT_VIEWS := $(UNIT_BUILD)/views
UNIT_CHECKS := $(UNIT_BUILD)/checks
UNIT_CORNERS := slow fast typical

# Clock tree, register-array taps and the repair after it
# Each stage removes only its own results. A later stage is redone when the content of its input
# changes, and removing its results here would leave make holding a stale view of them.
$(eval $(call stamp,$(UNIT_BUILD)/stamps/cts,$(UNIT_RESULTS)/3_place.odb $(UNIT_CONSTRAINTS) $(addprefix flow/salu_unit/,config.mk cts.tcl post_cts.tcl constraints.tcl),$(THREADS)))

$(UNIT_RESULTS)/4_cts.odb: $(UNIT_BUILD)/stamps/cts
	@echo "Building the clock tree of salu_unit"
	rm -f $(UNIT_RESULTS)/4_*
	$(UNIT_FLOW) do-cts
	@grep -E '^(Register-array (tap|lead)|Clock trunks|worst slack)' $(UNIT_BUILD)/flow/logs/asap7/salu_unit/base/4_1_cts.log

# Global route and its repair
$(eval $(call stamp,$(UNIT_BUILD)/stamps/grt,$(UNIT_RESULTS)/4_cts.odb flow/salu_unit/config.mk flow/salu_unit/global_route.tcl,$(THREADS)))

$(UNIT_RESULTS)/5_1_grt.odb: $(UNIT_BUILD)/stamps/grt
	@echo "Routing salu_unit globally"
	rm -f $(UNIT_RESULTS)/5_1_* $(UNIT_RESULTS)/route.guide
	$(UNIT_FLOW) do-5_1_grt

# Detailed route, antenna check and fill
$(eval $(call stamp,$(UNIT_BUILD)/stamps/route,$(UNIT_RESULTS)/5_1_grt.odb flow/salu_unit/config.mk,$(THREADS)))

$(UNIT_RESULTS)/5_route.odb: $(UNIT_BUILD)/stamps/route
	@echo "Routing salu_unit in detail"
	rm -f $(UNIT_RESULTS)/5_2_* $(UNIT_RESULTS)/5_3_* $(UNIT_RESULTS)/5_route.*
	$(UNIT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final report of the routed database, before the ECO
$(eval $(call stamp,$(UNIT_BUILD)/stamps/finish,$(UNIT_RESULTS)/5_route.odb,))

$(UNIT_RESULTS)/6_final.odb: $(UNIT_BUILD)/stamps/finish
	@echo "Reporting the routed salu_unit"
	rm -f $(UNIT_RESULTS)/6_*
	$(UNIT_FLOW) do-finish

# ECO on the routed database, then the final report and the GDS of its result
$(eval $(call stamp,$(UNIT_BUILD)/stamps/eco,$(UNIT_RESULTS)/6_final.odb $(UNIT_CONSTRAINTS) flow/salu_unit/eco.tcl flow/salu_unit/constraints.tcl,$(THREADS)))

$(UNIT_ECO_RESULTS)/6_final.gds: $(UNIT_BUILD)/stamps/eco
	@echo "Running the ECO on the routed salu_unit"
	rm -rf $(UNIT_ECO_RESULTS) $(UNIT_ECO_REPORTS) $(UNIT_ECO_LOGS)
	@mkdir -p $(UNIT_ECO_RESULTS)
	UNIT_ECO_START=$(UNIT_RESULTS)/6_final.odb $(UNIT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/salu_unit/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(UNIT_ECO_FLOW) do-6_report do-gds

# Hand the final database on as DEF, GDS, netlist and parasitics
UNIT_FINAL_DEF := $(UNIT_FINAL)/salu_unit.def
UNIT_FINAL_GDS := $(UNIT_FINAL)/salu_unit.gds
UNIT_FINAL_NETLIST := $(UNIT_FINAL)/salu_unit.v
UNIT_FINAL_SPEF := $(UNIT_FINAL)/salu_unit.spef

$(UNIT_FINAL_DEF) $(UNIT_FINAL_GDS) $(UNIT_FINAL_NETLIST) $(UNIT_FINAL_SPEF) &: $(UNIT_ECO_RESULTS)/6_final.gds
	@mkdir -p $(UNIT_FINAL)
	cp $(UNIT_ECO_RESULTS)/6_final.def $(UNIT_FINAL_DEF)
	cp $(UNIT_ECO_RESULTS)/6_final.gds $(UNIT_FINAL_GDS)
	cp $(UNIT_ECO_RESULTS)/6_final.v $(UNIT_FINAL_NETLIST)
	cp $(UNIT_ECO_RESULTS)/6_final.spef $(UNIT_FINAL_SPEF)

.PHONY: unit-cts unit-grt unit-route unit-finish unit-eco unit-final
unit-cts: $(UNIT_RESULTS)/4_cts.odb
unit-grt: $(UNIT_RESULTS)/5_1_grt.odb
unit-route: $(UNIT_RESULTS)/5_route.odb
unit-finish: $(UNIT_RESULTS)/6_final.odb
unit-eco: $(UNIT_ECO_RESULTS)/6_final.gds
unit-final: $(UNIT_FINAL_DEF) $(UNIT_FINAL_GDS) $(UNIT_FINAL_NETLIST)

# Hand-off views: the abstract, and one Liberty view for each corner
# Each view is written in a session of its own with one corner loaded, from the constraints without
# their port drivers.
UNIT_LEF := $(UNIT_VIEWS)/salu_unit.lef
UNIT_LIBS := $(foreach corner,$(UNIT_CORNERS),$(UNIT_VIEWS)/salu_unit_$(corner).lib)

$(UNIT_LEF) $(UNIT_LIBS) &: $(UNIT_ECO_RESULTS)/6_final.gds constraints/salu_unit.func.sdc flow/salu_unit/views.tcl
	@mkdir -p $(UNIT_VIEWS)
	@for corner in $(UNIT_CORNERS); do \
	  echo "Writing the $$corner view of salu_unit"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(UNIT_VIEWS) SDC_NO_DRIVERS=1 $(UNIT_ECO_FLOW) run \
	    RUN_SCRIPT=$(CURDIR)/flow/salu_unit/views.tcl RUN_LOG_NAME_STEM=7_view_$$corner > /dev/null || exit 1; \
	  grep '^View:' $(UNIT_ECO_LOGS)/7_view_$$corner.log; \
	done

.PHONY: unit-views
unit-views: $(UNIT_LEF) $(UNIT_LIBS)

# Clock report at SS and FF, one session a corner
unit_clock_report = for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(UNIT_ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/salu_unit/clock_report.tcl \
	    RUN_LOG_NAME_STEM=7_clock_$$corner > /dev/null; status=$$?; \
	  sed -n '/^Clock report/,$$p' $(UNIT_ECO_LOGS)/7_clock_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done

.PHONY: unit-clock-report unit-clock-report-only
unit-clock-report: $(UNIT_FINAL_DEF)
	@$(unit_clock_report)

# The same report on the final database as it stands, with no stage redone
unit-clock-report-only:
	@$(unit_clock_report)

# Clock slew at every pin of the final tree, in both modes at SS and FF
# One session a mode and corner writes the slews from the final netlist and parasitics, and the judge
# reads the four reports. The check runs on the final files as they stand, with no stage redone, and
# UNIT_SLEW_NETLIST and UNIT_SLEW_SPEF name other files to check.
CLOCK_SLEW_LIMIT ?= 80
UNIT_SLEW_NETLIST ?= $(UNIT_FINAL_NETLIST)
UNIT_SLEW_SPEF ?= $(UNIT_FINAL_SPEF)
UNIT_SLEW := $(UNIT_CHECKS)/clock_slew
unit_slew_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

.PHONY: unit-clock-slew
unit-clock-slew:
	@mkdir -p $(UNIT_SLEW)
	@rm -f $(UNIT_SLEW)/*.rpt
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs="$(call unit_slew_libs,SS)";; fast) libs="$(call unit_slew_libs,FF)";; esac; \
	  echo "Clock slew of salu_unit in $$mode at $$corner"; \
	  SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_LIBS="$$libs" SLEW_NETLISTS=$(UNIT_SLEW_NETLIST) \
	    SLEW_DESIGN=salu_unit SLEW_SPEF=$(UNIT_SLEW_SPEF) SLEW_SDC=$(CURDIR)/constraints/salu_unit.$$mode.sdc \
	    SLEW_REPORT=$(UNIT_SLEW)/$${mode}_$$corner.rpt \
	    $(LAYOUT) -threads $(THREADS) -exit $(CURDIR)/flow/clock_slew.tcl > $(UNIT_SLEW)/$${mode}_$$corner.log 2>&1 \
	    || { status=1; tail -5 $(UNIT_SLEW)/$${mode}_$$corner.log; }; \
	done; done; \
	python3 flow/clock_slew.py --limit $(CLOCK_SLEW_LIMIT) --level salu_unit \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(UNIT_SLEW)/$(mode)_$(corner).rpt)) || status=1; \
	exit $$status

# Scan shift simulation of the routed netlist
# The chain order comes from the placed DEF, where the chains were stitched, and the routed netlist
# must shift a pattern through each chain in that order. Cells are modelled from their Liberty, which
# leaves out the clock gate, so that has a model of its own. SCAN_NETLIST names another netlist to test,
# and UNIT_SCAN_DEF another placed DEF to take the order from.
SCAN_NETLIST ?= $(UNIT_FINAL_NETLIST)
UNIT_SCAN_DEF ?= $(UNIT_PLACED_DEF)
UNIT_SCAN := $(UNIT_CHECKS)/scan
TT_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))

$(UNIT_SCAN)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(TT_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(UNIT_SCAN)/cells.log 2>&1 || { tail -20 $(UNIT_SCAN)/cells.log; exit 1; }

$(UNIT_SCAN)/chains.svh: $(UNIT_SCAN_DEF) flow/salu_unit/scan_order.tcl
	@mkdir -p $(@D)
	SCAN_DEF=$(UNIT_SCAN_DEF) SCAN_ORDER=$@ FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_init -no_splash flow/salu_unit/scan_order.tcl > $(UNIT_SCAN)/order.log 2>&1 \
	  || { tail -20 $(UNIT_SCAN)/order.log; exit 1; }
	@grep '^Scan order' $(UNIT_SCAN)/order.log

.PHONY: unit-scan-shift
unit-scan-shift: $(UNIT_SCAN)/chains.svh $(UNIT_SCAN)/cells.v $(SCAN_NETLIST)
	@echo "Shifting through the chains of $(SCAN_NETLIST)"
	cd $(UNIT_SCAN) && $(SIMULATOR) sim --top salu_unit_scan_tb -timescale 1ps/1ps -I $(UNIT_SCAN) \
	  $(CURDIR)/flow/salu_unit/scan_shift_tb.sv $(abspath $(SCAN_NETLIST)) $(UNIT_SCAN)/cells.v \
	  $(CURDIR)/flow/salu_unit/icg_model.v $(CURDIR)/models/fakeregfile_128x64.v \
	  > $(UNIT_SCAN)/shift.log 2>&1; status=$$?; grep -E '^(Scan|SCAN)' $(UNIT_SCAN)/shift.log; \
	  grep -q '^SCAN PASS' $(UNIT_SCAN)/shift.log && exit $$status || { tail -5 $(UNIT_SCAN)/shift.log; exit 1; }

# Picture of the routed partition
# UNIT_PICTURE_DEF names another layout to draw, and UNIT_PICTURES another folder. UNIT_PICTURE_USED names
# an ECO's list of used spares, whose cells and nets the picture then marks too.
UNIT_PICTURE_DEF ?= $(UNIT_FINAL_DEF)
UNIT_PICTURES ?= $(UNIT_BUILD)/pictures
UNIT_PICTURE_USED ?=
unit_picture_env = PICTURE_DEF=$(UNIT_PICTURE_DEF) PICTURE_MARKS=$(UNIT_PICTURES)/salu_unit.marks \
  PICTURE_USED_SPARES=$(abspath $(UNIT_PICTURE_USED)) \
  PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef"

.PHONY: unit-picture
unit-picture: $(UNIT_PICTURE_DEF)
	@mkdir -p $(UNIT_PICTURES)
	$(unit_picture_env) openroad -no_init -no_splash -exit flow/salu_unit/picture_marks.tcl \
	  > $(UNIT_PICTURES)/salu_unit.log 2>&1 || { tail -20 $(UNIT_PICTURES)/salu_unit.log; exit 1; }
	$(unit_picture_env) PICTURE_LAYERS="M1 M2 M3 M4 M5" PICTURE_PNG=$(UNIT_PICTURES)/salu_unit.png \
	  $(PYTHON_EXE) flow/layout_picture.py >> $(UNIT_PICTURES)/salu_unit.log 2>&1 \
	  || { tail -20 $(UNIT_PICTURES)/salu_unit.log; exit 1; }
	@grep '^Picture' $(UNIT_PICTURES)/salu_unit.log

# Whole sign-off of the partition
.PHONY: unit-signoff
unit-signoff: unit-final unit-views
	signoff run signoff/salu_unit.toml -j $(THREADS) --out build/signoff/salu_unit $(SIGNOFF_FLAGS)

# Final checks of the routed partition: hold buffers, SLVT share and pins against the frozen plan
# UNIT_CHECK_DEF names another DEF to check.
UNIT_HOLD_LIMIT ?= 10
UNIT_SLVT_LIMIT ?= 28
UNIT_CHECK_DEF ?= $(UNIT_FINAL_DEF)

.PHONY: unit-final-check
unit-final-check: $(UNIT_CHECK_DEF)
	CHECK_DEF=$(UNIT_CHECK_DEF) CHECK_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	  CHECK_HOLD_LIMIT=$(UNIT_HOLD_LIMIT) CHECK_SLVT_LIMIT=$(UNIT_SLVT_LIMIT) CHECK_PIN_PLAN=$(UNIT_CHECK_PIN_PLAN) \
	  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init flow/check_final.tcl

# Spare-cell report and check of the partition
# The final layout is checked by default, and UNIT_SPARE_DEF names another DEF, UNIT_SPARE_REPORT another
# table and UNIT_SPARE_USED an ECO's list of used spare cells. CI checks the placed layout with
# unit-spare-placed. Both write their tables into build/salu_unit/checks/spares by default.
SPARE_REACH ?= 15
SPARE_DOMAIN_REACH ?= 15
UNIT_SPARE_DEF ?= $(UNIT_FINAL_DEF)
UNIT_SPARES := $(UNIT_CHECKS)/spares
UNIT_SPARE_REPORT ?= $(UNIT_SPARES)/salu_unit.rpt
unit_spare_report = mkdir -p $(dir $(2)) && SPARE_DEF=$(1) SPARE_REPORT=$(2) SPARE_USED=$(3) SPARE_CLOCKS=clk \
  SPARE_REACH=$(SPARE_REACH) SPARE_DOMAIN_REACH=$(SPARE_DOMAIN_REACH) SPARE_LEFS=$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -no_splash flow/spare_report.tcl

.PHONY: unit-spare-report unit-spare-placed
unit-spare-report: $(UNIT_SPARE_DEF)
	$(call unit_spare_report,$(UNIT_SPARE_DEF),$(UNIT_SPARE_REPORT),$(UNIT_SPARE_USED))

unit-spare-placed: $(UNIT_PLACED_DEF)
	$(call unit_spare_report,$(UNIT_PLACED_DEF),$(UNIT_SPARES)/salu_unit_placed.rpt,)

# Floorplan check of a routed partition, for the ECO layouts
# UNIT_CHECK_ROUTED_DEF names the DEF, and UNIT_SPARE_USED the ECO's list of used spare cells.
UNIT_CHECK_ROUTED_DEF ?= $(UNIT_FINAL_DEF)

.PHONY: unit-check-floorplan-routed
unit-check-floorplan-routed: $(UNIT_CHECK_ROUTED_DEF)
	$(call unit_check_floorplan,$(UNIT_CHECK_ROUTED_DEF),routed,$(UNIT_SPARE_USED))
