# Top-level back end: scan, clock tree, routing, GDS, assembly, flat timing and sign-off
#
# Included by tools/salu_top.mk, whose paths, pinning and flow command it uses. Each stage removes its own
# results and those after it, then runs the stock flow's steps for it.

salu_logs = $(SALU_BUILD)/flow/logs/asap7/salu/base
salu_final = $(SALU_BUILD)/final
salu_pictures = $(SALU_BUILD)/pictures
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
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-final
	$(MAKE) --no-print-directory -f $(SALU_ROOT)/tools/salu_top.mk salu-assemble

# Floorplan and placement again, with the scan swap and stitch
# The flow starts from the top's current netlist, so a new synthesis always reaches the layout.
.PHONY: salu-scan-place
salu-scan-place: salu-netlist
	rm -f $(salu_results)/[1-6]_* $(salu_results)/route.guide
	@mkdir -p $(salu_results)
	cp $(SALU_BUILD)/netlist/salu.v $(salu_results)/1_2_yosys.v
	cp $(SALU_ROOT)/constraints/salu.func.sdc $(salu_results)/1_2_yosys.sdc
	$(salu_orfs) do-1_synth do-floorplan do-place
	@grep -hE '^(Scan|\[WARNING FLW-094)' $(salu_logs)/2_1_floorplan.log $(salu_logs)/3_3_place_gp.log | sed -n '1,3p;/Scan chain/p;/Scan enable/p;/FLW-094/p;/Scan stitch/p' | sort -u

# Clock tree, action-RAM and partition taps, and the repair after it
.PHONY: salu-cts
salu-cts:
	rm -f $(salu_results)/[4-6]_* $(salu_results)/route.guide
	$(salu_orfs) do-cts
	@grep -hE '^(Clock trunk|Clock tap|Clock report|Hold buffers|worst slack)' $(salu_logs)/4_1_cts.log

# Global route and its repair
.PHONY: salu-grt
salu-grt:
	rm -f $(salu_results)/5_* $(salu_results)/6_* $(salu_results)/route.guide
	$(salu_orfs) do-5_1_grt

# Detailed route, fill and the final report with the top's GDS
.PHONY: salu-route salu-finish
salu-route:
	rm -f $(salu_results)/5_2_* $(salu_results)/5_3_* $(salu_results)/5_route.* $(salu_results)/6_*
	$(salu_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

salu-finish:
	rm -f $(salu_results)/6_*
	$(salu_orfs) do-finish do-gds

# Final views of the top, and the assembled stream with the partition's layout in its four copies
.PHONY: salu-final salu-assemble
salu-final:
	@mkdir -p $(salu_final)
	cp $(salu_results)/6_final.def $(salu_final)/salu.def
	cp $(salu_results)/6_final.gds $(salu_final)/salu_top.gds
	cp $(salu_results)/6_final.v $(salu_final)/salu.v
	cp $(salu_results)/6_final.spef $(salu_final)/salu.spef
	cp $(salu_results)/6_final.sdc $(salu_final)/salu.sdc

salu-assemble:
	TOP_GDS=$(salu_final)/salu_top.gds UNIT_GDS=$(unit_final)/salu_unit.gds ASSEMBLED_GDS=$(salu_final)/salu.gds \
	  $(SALU_PIN) $(PYTHON_EXE) $(SALU_ROOT)/flow/salu/assemble.py

# Pictures of the routed top and of the assembled layout
.PHONY: salu-pictures
salu-pictures:
	@mkdir -p $(salu_pictures)
	PICTURE_DEF=$(salu_final)/salu.def PICTURE_PNG=$(salu_pictures)/routed.png PICTURE_NO_SUPPLY=1 \
	  UNIT_LEF=$(firstword $(wildcard $(unit_views)/salu_unit.lef) $(SALU_BUILD)/abstract/salu_unit_estimate.lef) \
	  QT_QPA_PLATFORM=offscreen $(SALU_PIN) openroad -no_splash -exit $(SALU_ROOT)/flow/salu/picture.tcl \
	  > $(salu_pictures)/routed.log 2>&1 || { tail -20 $(salu_pictures)/routed.log; exit 1; }
	PICTURE_GDS=$(salu_final)/salu.gds PICTURE_PNG=$(salu_pictures)/assembled.png QT_QPA_PLATFORM=offscreen \
	  $(SALU_PIN) $(PYTHON_EXE) $(SALU_ROOT)/flow/salu/layout_picture.py
	@echo "Pictures: $(salu_pictures)/routed.png $(salu_pictures)/assembled.png"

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

# Whole sign-off of the top, once the partition's own run exists
.PHONY: salu-signoff
salu-signoff:
	test -f $(SALU_ROOT)/build/signoff/salu_unit/report.json
	cd $(SALU_ROOT) && $(SALU_PIN) signoff run signoff/salu.toml -j $(SALU_THREADS) --out build/signoff/salu
