# Top-level back end: scan, clock tree, routing, ECO, GDS, assembly, flat timing and sign-off
#
# Included by tools/salu_top.mk, whose paths, pinning and flow command it uses. Each stage removes its own
# results and those after it, then runs the stock flow's steps for it.

salu_logs = $(SALU_BUILD)/flow/logs/asap7/salu/base
salu_eco_results = $(SALU_BUILD)/flow/results/asap7/salu/eco
salu_eco_reports = $(SALU_BUILD)/flow/reports/asap7/salu/eco
salu_eco_logs = $(SALU_BUILD)/flow/logs/asap7/salu/eco
salu_final = $(SALU_BUILD)/final
unit_final = $(SALU_ROOT)/build/salu_unit/final
unit_views = $(SALU_ROOT)/build/salu_unit/views

# Whole back end, from the floorplan to the assembled stream
# Each stage is a target of its own below, for work on one stage.
.PHONY: salu-backend
salu-backend:
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-scan-place
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-cts
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-grt
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-route
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-finish
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-eco
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-final
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-assemble

# Floorplan and placement again, with the scan swap and stitch
# The flow starts from the top's current netlist, so a new synthesis always reaches the layout.
.PHONY: salu-scan-place
salu-scan-place: salu-netlist
	rm -rf $(salu_results)/[1-6]_* $(salu_results)/route.guide $(salu_eco_results)
	@mkdir -p $(salu_results)
	cp $(SALU_BUILD)/netlist/salu.v $(salu_results)/1_2_yosys.v
	cp $(SALU_ROOT)/constraints/salu.func.sdc $(salu_results)/1_2_yosys.sdc
	$(salu_orfs) do-1_synth do-floorplan do-place
	@grep -hE '^(Scan|\[WARNING FLW-094)' $(salu_logs)/2_1_floorplan.log $(salu_logs)/3_3_place_gp.log | sed -n '1,3p;/Scan chain/p;/Scan enable/p;/FLW-094/p;/Scan stitch/p' | sort -u

# Clock tree, action-RAM and partition taps, and the repair after it
.PHONY: salu-cts
salu-cts:
	rm -rf $(salu_results)/[4-6]_* $(salu_results)/route.guide $(salu_eco_results)
	$(salu_orfs) do-cts
	@grep -hE '^(Clock trunk|Clock gate|Clock tap|Clock report|Hold buffers|worst slack)' $(salu_logs)/4_1_cts.log

# Global route and its repair
.PHONY: salu-grt
salu-grt:
	rm -rf $(salu_results)/5_* $(salu_results)/6_* $(salu_results)/route.guide $(salu_eco_results)
	$(salu_orfs) do-5_1_grt

# Detailed route, fill and the final report with the top's GDS
.PHONY: salu-route salu-finish
salu-route:
	rm -rf $(salu_results)/5_2_* $(salu_results)/5_3_* $(salu_results)/5_route.* $(salu_results)/6_* $(salu_eco_results)
	$(salu_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

salu-finish:
	rm -rf $(salu_results)/6_* $(salu_eco_results)
	$(salu_orfs) do-finish do-gds

# ECO round on the routed top, then the final report and the top's GDS of its result
.PHONY: salu-eco
salu-eco:
	rm -rf $(salu_eco_results) $(salu_eco_reports) $(salu_eco_logs)
	@mkdir -p $(salu_eco_results)
	$(salu_orfs) FLOW_VARIANT=eco SALU_ECO_START=$(salu_results)/6_final.odb run \
	  RUN_SCRIPT=$(SALU_ROOT)/flow/salu/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(salu_orfs) FLOW_VARIANT=eco do-6_report do-gds
	cp $(salu_eco_results)/6_1_fill.sdc $(salu_eco_results)/6_final.sdc
	@grep -h '^ECO' $(salu_eco_logs)/6_eco.log

# Final views of the top from the ECO round, and the assembled stream with the partition's layout in its
# four copies
.PHONY: salu-final salu-assemble
salu-final:
	@mkdir -p $(salu_final)
	cp $(salu_eco_results)/6_final.def $(salu_final)/salu.def
	cp $(salu_eco_results)/6_final.gds $(salu_final)/salu_top.gds
	cp $(salu_eco_results)/6_final.v $(salu_final)/salu.v
	cp $(salu_eco_results)/6_final.spef $(salu_final)/salu.spef
	cp $(salu_eco_results)/6_final.sdc $(salu_final)/salu.sdc
	cp $(salu_eco_results)/6_final.odb $(salu_final)/salu.odb

salu-assemble:
	TOP_GDS=$(salu_final)/salu_top.gds UNIT_GDS=$(unit_final)/salu_unit.gds ASSEMBLED_GDS=$(salu_final)/salu.gds \
	  $(SALU_PIN) $(PYTHON_EXE) $(SALU_ROOT)/flow/salu/assemble.py

# Picture of the routed top
# Only the wires of M1 to M7 are drawn, which leaves out the M8 and M9 mesh, the bump pads and every via.
# SALU_PICTURE_DEF and SALU_PICTURE_UNIT_LEF name another layout to draw, SALU_PICTURES another folder.
# SALU_PICTURE_USED names an ECO's list of the top's used spares, whose cells and nets the picture then
# marks too.
SALU_PICTURE_DEF ?= $(salu_final)/salu.def
SALU_PICTURE_UNIT_LEF ?= $(firstword $(wildcard $(unit_views)/salu_unit.lef) $(SALU_BUILD)/abstract/salu_unit_estimate.lef)
SALU_PICTURES ?= $(SALU_BUILD)/pictures
SALU_PICTURE_USED ?=
salu_picture_env = PICTURE_DEF=$(SALU_PICTURE_DEF) PICTURE_MARKS=$(SALU_PICTURES)/salu_top.marks \
  PICTURE_USED_SPARES=$(abspath $(SALU_PICTURE_USED)) \
  PICTURE_LEFS="$(salu_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(salu_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(salu_platform)/lef/fakeram_256x64.lef $(SALU_PICTURE_UNIT_LEF)"

.PHONY: salu-pictures
salu-pictures:
	@mkdir -p $(SALU_PICTURES)
	$(salu_picture_env) $(SALU_PIN) openroad -no_init -no_splash -exit $(SALU_ROOT)/flow/salu/picture_marks.tcl \
	  > $(SALU_PICTURES)/salu_top.log 2>&1 || { tail -20 $(SALU_PICTURES)/salu_top.log; exit 1; }
	$(salu_picture_env) PICTURE_LAYERS="M1 M2 M3 M4 M5 M6 M7" PICTURE_PNG=$(SALU_PICTURES)/salu_top.png \
	  $(SALU_PIN) $(PYTHON_EXE) $(SALU_ROOT)/flow/layout_picture.py >> $(SALU_PICTURES)/salu_top.log 2>&1 \
	  || { tail -20 $(SALU_PICTURES)/salu_top.log; exit 1; }
	@grep '^Picture' $(SALU_PICTURES)/salu_top.log

# Flat timing and the clock report over both levels
# Each mode and corner is read in a session of its own, from both levels' final netlists and parasitics.
# Each input can be named on the command line, which also serves to show a failing run.
salu_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(salu_platform)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
  $(salu_platform)/lib/NLDM/fakeram_256x64.lib $(salu_platform)/lib/NLDM/fakeregfile_128x64.lib
FLAT_TOP_NETLIST ?= $(salu_final)/salu.v
FLAT_TOP_SPEF ?= $(salu_final)/salu.spef
FLAT_UNIT_NETLIST ?= $(unit_final)/salu_unit.v
FLAT_UNIT_SPEF ?= $(unit_final)/salu_unit.spef
FLAT_MODES ?= func shift
FLAT_CONSTRAINTS ?= $(SALU_ROOT)/constraints
CLOCK_INSERTION_LIMIT ?= 600
CLOCK_SKEW_LIMIT ?= 100
salu_flat = $(SALU_BUILD)/flat
salu_flat_env = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
  UNIT_NETLIST=$(FLAT_UNIT_NETLIST) UNIT_SPEF=$(FLAT_UNIT_SPEF)

.PHONY: salu-flat-timing salu-clock-report
salu-flat-timing:
	@mkdir -p $(salu_flat)
	@status=0; for mode in $(FLAT_MODES); do for corner in slow fast; do \
	  case $$corner in slow) libs="$(call salu_libs,SS)";; fast) libs="$(call salu_libs,FF)";; esac; \
	  echo "Flat timing of $$mode at $$corner"; \
	  $(salu_flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_SDC=$(FLAT_CONSTRAINTS)/salu.$$mode.sdc \
	    $(SALU_PIN) laypnr -threads $(SALU_THREADS) -exit $(SALU_ROOT)/flow/salu/flat_timing.tcl \
	    > $(salu_flat)/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^Flat( timing)?: .*(worst|PASS|FAIL)' $(salu_flat)/timing_$${mode}_$$corner.log \
	    || { tail -5 $(salu_flat)/timing_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

salu-clock-report:
	@mkdir -p $(salu_flat)
	@status=0; for corner in slow fast; do \
	  case $$corner in slow) libs="$(call salu_libs,SS)";; fast) libs="$(call salu_libs,FF)";; esac; \
	  $(salu_flat_env) FLAT_MODE=func FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    FLAT_SDC=$(FLAT_CONSTRAINTS)/salu.func.sdc \
	    CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	    $(SALU_PIN) laypnr -threads $(SALU_THREADS) -exit $(SALU_ROOT)/flow/salu/flat_clocks.tcl \
	    > $(salu_flat)/clocks_$$corner.log 2>&1 || status=1; \
	  sed -n '/^Clock report: mode/,$$p' $(salu_flat)/clocks_$$corner.log | grep -v '^\[' \
	    || { tail -5 $(salu_flat)/clocks_$$corner.log; status=1; }; \
	done; exit $$status

# Clock slew at every pin of the tree over both levels, in both modes at SS and FF
# One session a mode and corner writes the slews from both levels' final netlists and parasitics, and
# the judge reads the four reports. The inputs are those of flat timing, and can be named alike.
salu_slew = $(SALU_BUILD)/clock_slew
CLOCK_SLEW_LIMIT ?= 80

.PHONY: salu-clock-slew
salu-clock-slew:
	@mkdir -p $(salu_slew)
	@rm -f $(salu_slew)/*.rpt
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  case $$corner in slow) libs="$(call salu_libs,SS)";; fast) libs="$(call salu_libs,FF)";; esac; \
	  echo "Clock slew of salu in $$mode at $$corner"; \
	  SLEW_MODE=$$mode SLEW_CORNER=$$corner SLEW_LIBS="$$libs" SLEW_NETLISTS="$(FLAT_UNIT_NETLIST) $(FLAT_TOP_NETLIST)" \
	    SLEW_DESIGN=salu SLEW_SPEF=$(FLAT_TOP_SPEF) SLEW_PARTITIONS="u_unit0 u_unit1 u_unit2 u_unit3" \
	    SLEW_PARTITION_SPEF=$(FLAT_UNIT_SPEF) SLEW_SDC=$(FLAT_CONSTRAINTS)/salu.$$mode.sdc \
	    SLEW_REPORT=$(salu_slew)/$${mode}_$$corner.rpt \
	    $(SALU_PIN) laypnr -threads $(SALU_THREADS) -exit $(SALU_ROOT)/flow/clock_slew.tcl \
	    > $(salu_slew)/$${mode}_$$corner.log 2>&1 || { status=1; tail -5 $(salu_slew)/$${mode}_$$corner.log; }; \
	done; done; \
	python3 $(SALU_ROOT)/flow/clock_slew.py --limit $(CLOCK_SLEW_LIMIT) --level salu \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(salu_slew)/$(mode)_$(corner).rpt)) || status=1; \
	exit $$status

# Whole sign-off of the top, once the partition's own run exists
.PHONY: salu-signoff
salu-signoff:
	test -f $(SALU_ROOT)/build/signoff/salu_unit/report.json
	cd $(SALU_ROOT) && $(SALU_PIN) signoff run signoff/salu.toml -j $(SALU_THREADS) --out build/signoff/salu $(SIGNOFF_FLAGS)

# Scan shift simulation of the routed top
# Every chain of the assembled design is shifted at once, each on its own clock: the partitions' chains
# through their four copies and the top's own. The order comes from the routed DEFs of both levels and
# is checked against the netlists' scan buses and the layout settings. Cells are modelled from their
# Liberty, which leaves out the clock gate, so that has a model of its own. Each input can be named on
# the command line.
SIMULATOR ?= poppy
SALU_SCAN_NETLIST ?= $(salu_final)/salu.v
SALU_SCAN_DEF ?= $(salu_final)/salu.def
SALU_SCAN_UNIT_NETLIST ?= $(unit_final)/salu_unit.v
SALU_SCAN_UNIT_DEF ?= $(unit_final)/salu_unit.def
SALU_SCAN_UNIT_LEF ?= $(unit_views)/salu_unit.lef
SALU_SCAN_CONFIG ?= $(salu_config)
salu_scan = $(SALU_BUILD)/scan
salu_scan_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(salu_platform)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))

$(salu_scan)/cells.v:
	@mkdir -p $(@D)
	$(SALU_PIN) yosys -q -p "$(foreach lib,$(salu_scan_libs),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" \
	  > $(salu_scan)/cells.log 2>&1 || { tail -20 $(salu_scan)/cells.log; exit 1; }

# Chain order of both levels
# The order is written anew on every run, because its inputs can be named on the command line and an
# input that changes name keeps an older date.
.PHONY: salu-scan-order
salu-scan-order:
	@mkdir -p $(salu_scan)
	rm -f $(salu_scan)/chains.svh
	SCAN_DEF=$(SALU_SCAN_DEF) SCAN_UNIT_DEF=$(SALU_SCAN_UNIT_DEF) SCAN_UNIT_LEF=$(SALU_SCAN_UNIT_LEF) \
	  SCAN_NETLIST=$(SALU_SCAN_NETLIST) SCAN_UNIT_NETLIST=$(SALU_SCAN_UNIT_NETLIST) SCAN_CONFIG=$(SALU_SCAN_CONFIG) \
	  SCAN_ORDER=$(salu_scan)/chains.svh FLOW_HOME=$(FLOW_HOME) $(SALU_PIN) openroad -exit -no_init -no_splash \
	  $(SALU_ROOT)/flow/salu/scan_order.tcl > $(salu_scan)/order.log 2>&1; status=$$?; \
	  grep '^Scan order' $(salu_scan)/order.log; \
	  test $$status -eq 0 && test -s $(salu_scan)/chains.svh \
	  || { rm -f $(salu_scan)/chains.svh; grep -v '^Scan order' $(salu_scan)/order.log | tail -5; exit 1; }

# Simulate one netlist of the top against the chain order
# Arguments: top netlist, log
salu_scan_shift = cd $(salu_scan) && $(SALU_PIN) $(SIMULATOR) sim --top salu_scan_tb -timescale 1ps/1ps \
  --threads 1 --build-threads $(SALU_THREADS) -I $(salu_scan) $(SALU_ROOT)/flow/salu/scan_shift_tb.sv \
  $(abspath $(1)) $(abspath $(SALU_SCAN_UNIT_NETLIST)) $(salu_scan)/cells.v \
  $(SALU_ROOT)/flow/salu_unit/icg_model.v $(SALU_ROOT)/models/fakeram_256x64.v \
  $(SALU_ROOT)/models/fakeregfile_128x64.v > $(2) 2>&1

.PHONY: salu-scan-shift
salu-scan-shift: salu-scan-order $(salu_scan)/cells.v
	@echo "Shifting through the chains of $(SALU_SCAN_NETLIST)"
	$(call salu_scan_shift,$(SALU_SCAN_NETLIST),$(salu_scan)/shift.log); status=$$?; \
	  grep -E '^(Scan|SCAN)' $(salu_scan)/shift.log; \
	  grep -q '^SCAN PASS' $(salu_scan)/shift.log && exit $$status || { tail -5 $(salu_scan)/shift.log; exit 1; }

# The same test on a copy of the top netlist with one scan link cut
# The scan input of the SALU_SCAN_CUT_FLOP-th scan flop in the netlist, spare flops not counted, is tied
# low. The target passes only when the test ends on its count of mismatches.
SALU_SCAN_CUT_FLOP ?= 1000
salu_scan_cut = $(salu_scan)/cut

.PHONY: salu-scan-shift-cut
salu-scan-shift-cut: salu-scan-order $(salu_scan)/cells.v
	@mkdir -p $(salu_scan_cut)
	awk -v target=$(SALU_SCAN_CUT_FLOP) '/^ SDFH/ && $$2 !~ /^spare_c[0-9][0-9]_flop_/ {flop++; name = $$2} \
	  !done && flop == target && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") {print "Cut: scan input of " name " tied low"; done = 1} \
	  {print > "$(salu_scan_cut)/salu.v"}' $(SALU_SCAN_NETLIST)
	@! cmp -s $(SALU_SCAN_NETLIST) $(salu_scan_cut)/salu.v || { echo "No scan link cut"; exit 1; }
	@echo "Shifting through the chains of $(salu_scan_cut)/salu.v"
	-$(call salu_scan_shift,$(salu_scan_cut)/salu.v,$(salu_scan_cut)/shift.log)
	@grep -E '^(Scan|SCAN)' $(salu_scan_cut)/shift.log; \
	  grep -q '^SCAN FAIL: [0-9]* mismatches' $(salu_scan_cut)/shift.log \
	  || { echo "The cut was not caught"; tail -5 $(salu_scan_cut)/shift.log; exit 1; }

# Final checks of the routed top: hold buffers and SLVT share of its own cells, channels between partitions,
# pins against the frozen plan
# Each input can be named on the command line.
SALU_HOLD_LIMIT ?= 10
SALU_SLVT_LIMIT ?= 28
SALU_CHANNEL_LIMIT ?= 10
SALU_CHECK_DEF ?= $(salu_final)/salu.def
SALU_CHECK_UNIT_LEF ?= $(unit_views)/salu_unit.lef
SALU_CHECK_PIN_PLAN ?= $(SALU_ROOT)/flow/salu/pin_plan.csv

.PHONY: salu-final-check
salu-final-check:
	CHECK_DEF=$(SALU_CHECK_DEF) CHECK_LEFS="$(salu_platform)/lef/fakeram_256x64.lef $(SALU_CHECK_UNIT_LEF)" \
	  CHECK_PARTITION=salu_unit CHECK_HOLD_LIMIT=$(SALU_HOLD_LIMIT) CHECK_SLVT_LIMIT=$(SALU_SLVT_LIMIT) \
	  CHECK_CHANNEL_LIMIT=$(SALU_CHANNEL_LIMIT) CHECK_PIN_PLAN=$(SALU_CHECK_PIN_PLAN) FLOW_HOME=$(FLOW_HOME) \
	  $(SALU_PIN) openroad -exit -no_init -no_splash $(SALU_ROOT)/flow/check_final.tcl

# Spare-cell report and check of the top
# Clusters near the APB side carry pclk flops, the others clk flops. Each input can be named on the
# command line, with SALU_SPARE_USED for an ECO's list of used spare cells and SALU_SPARE_REPORT for
# the table.
SPARE_REACH ?= 15
SPARE_DOMAIN_REACH ?= 15
SALU_SPARE_DEF ?= $(salu_final)/salu.def
SALU_SPARE_UNIT_LEF ?= $(unit_views)/salu_unit.lef
SALU_SPARE_USED ?=
salu_spares = $(SALU_BUILD)/spares
SALU_SPARE_REPORT ?= $(salu_spares)/salu.rpt

.PHONY: salu-spare-report
salu-spare-report:
	@mkdir -p $(dir $(SALU_SPARE_REPORT))
	SPARE_DEF=$(SALU_SPARE_DEF) SPARE_REPORT=$(SALU_SPARE_REPORT) SPARE_USED=$(SALU_SPARE_USED) SPARE_CLOCKS="clk pclk" \
	  SPARE_REACH=$(SPARE_REACH) SPARE_DOMAIN_REACH=$(SPARE_DOMAIN_REACH) \
	  SPARE_LEFS="$(salu_platform)/lef/fakeram_256x64.lef $(SALU_SPARE_UNIT_LEF)" FLOW_HOME=$(FLOW_HOME) \
	  $(SALU_PIN) openroad -exit -no_init -no_splash $(SALU_ROOT)/flow/spare_report.tcl
