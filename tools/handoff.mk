# Hand-off views of both levels
#
# Included by the project's Makefile after tools/flow.mk, whose paths and layout command it uses. Every
# view is written from the final layouts as they stand, and no stage of the flow is run again.

# Inputs and settings
# HANDOFF_SOURCE names the build folder that holds both levels' final layouts, so the views can be
# written from a frozen copy of an earlier layout, with HANDOFF_CONSTRAINTS naming the constraints it
# was built with. The runs that made those layouts go into the manifest.
HANDOFF_SOURCE ?= $(BUILD_ROOT)
HANDOFF_CONSTRAINTS ?= $(CURDIR)/constraints
HANDOFF_OUT ?= $(BUILD_ROOT)/handoff
HANDOFF_UNIT_RUN ?= unnamed
HANDOFF_TOP_RUN ?= unnamed
HANDOFF_CPUS ?= 10-11
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_TOLERANCE ?= 5

handoff_unit_results = $(HANDOFF_SOURCE)/salu_unit/flow/results/asap7/salu_unit/eco
handoff_unit_final = $(HANDOFF_SOURCE)/salu_unit/final
handoff_top_final = $(HANDOFF_SOURCE)/salu/final
handoff_unit = $(HANDOFF_OUT)/salu_unit
handoff_top = $(HANDOFF_OUT)/salu
handoff_logs = $(HANDOFF_OUT)/logs
handoff_rows = $(HANDOFF_OUT)/manifest.rows
handoff_compare = $(HANDOFF_OUT)/compare
handoff_run = taskset -c $(HANDOFF_CPUS) $(LAYOUT) -threads $(HANDOFF_THREADS) -exit

handoff_inputs = $(addprefix $(handoff_unit_results)/,6_final.odb 6_final.spef) \
  $(addprefix $(handoff_unit_final)/,salu_unit.gds salu_unit.v salu_unit.spef) \
  $(addprefix $(handoff_top_final)/,salu.odb salu.spef salu.v salu_top.gds salu.gds) \
  $(foreach mode,func shift,$(HANDOFF_CONSTRAINTS)/salu_unit.$(mode).sdc $(HANDOFF_CONSTRAINTS)/salu.$(mode).sdc)

# Liberty of one corner: the three flavours and both memories
handoff_libs = $(foreach vt,LVT RVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
handoff_corner_libs = case $$corner in slow) libs="$(call handoff_libs,SS)";; \
  typical) libs="$(call handoff_libs,TT)";; fast) libs="$(call handoff_libs,FF)";; esac

# The partition's own scripts run in the stock flow on the final database of its ECO variant, with
# their logs under the hand-off folder.
handoff_unit_flow = taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/salu_unit/config.mk FLOW_VARIANT=eco WORK_HOME=$(HANDOFF_OUT)/work \
  RESULTS_DIR=$(handoff_unit_results) UNIT_SDC=$(HANDOFF_CONSTRAINTS)/salu_unit.func.sdc OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(HANDOFF_THREADS)
handoff_unit_logs = $(HANDOFF_OUT)/work/logs/asap7/salu_unit/eco

# Both levels' flat design, as flat timing reads it
handoff_flat_env = TOP_NETLIST=$(handoff_top_final)/salu.v TOP_SPEF=$(handoff_top_final)/salu.spef \
  UNIT_NETLIST=$(handoff_unit_final)/salu_unit.v UNIT_SPEF=$(handoff_unit_final)/salu_unit.spef \
  FLAT_MODE=func FLAT_SDC=$(HANDOFF_CONSTRAINTS)/salu.func.sdc

# A row of the manifest: file under the hand-off folder, level, view, corner or mode, run, source
handoff_row = echo "$(1)|$(2)|$(3)|$(4)|$(5)|$(6)" >> $(handoff_rows)

.PHONY: handoff handoff-inputs handoff-unit handoff-stage handoff-manifest handoff-compare
handoff: handoff-manifest

# Check the final layouts and the extraction rules
# The flow extracts with model 0 of the rules, and sign-off with the same model at every corner, so
# each level has one SPEF. Rules with more models need a SPEF of each. Each run clears the level
# folders of the output, so an output folder that holds layouts is refused.
handoff-inputs:
	@for folder in salu/flow salu_unit/flow work/results; do test ! -e $(HANDOFF_OUT)/$$folder \
	  || { echo "handoff: $(HANDOFF_OUT) holds layouts ($$folder), name another HANDOFF_OUT"; exit 1; }; done
	@missing=""; for file in $(handoff_inputs); do test -s $$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "handoff: missing inputs:$$missing"; exit 1; }
	@models=$$(grep -c '^DensityModel [0-9]' $(HANDOFF_RULES)); test "$$models" = 1 \
	  || { echo "handoff: $(HANDOFF_RULES) holds $$models extraction models, and the hand-off writes one"; exit 1; }
	@rm -rf $(HANDOFF_OUT)/salu_unit $(HANDOFF_OUT)/salu $(HANDOFF_OUT)/work $(handoff_logs) $(handoff_rows) $(HANDOFF_OUT)/MANIFEST
	@mkdir -p $(handoff_unit) $(handoff_top) $(handoff_logs)
	@echo "Writing the hand-off views of $(HANDOFF_SOURCE) to $(HANDOFF_OUT)"

# Partition: layout files, abstract, timing views, constraints and clock report
handoff-unit: handoff-inputs
	cp $(handoff_unit_final)/salu_unit.gds $(handoff_unit_final)/salu_unit.v $(handoff_unit_final)/salu_unit.spef $(handoff_unit)/
	cp $(HANDOFF_CONSTRAINTS)/salu_unit.func.sdc $(HANDOFF_CONSTRAINTS)/salu_unit.shift.sdc $(handoff_unit)/
	@$(call handoff_row,salu_unit/salu_unit.gds,salu_unit,GDS,-,$(HANDOFF_UNIT_RUN),$(handoff_unit_final)/salu_unit.gds)
	@$(call handoff_row,salu_unit/salu_unit.v,salu_unit,netlist,-,$(HANDOFF_UNIT_RUN),$(handoff_unit_final)/salu_unit.v)
	@$(call handoff_row,salu_unit/salu_unit.spef,salu_unit,SPEF,extraction model 0 (SS TT FF),$(HANDOFF_UNIT_RUN),$(handoff_unit_final)/salu_unit.spef)
	@$(call handoff_row,salu_unit/salu_unit.func.sdc,salu_unit,SDC,func,-,$(HANDOFF_CONSTRAINTS)/salu_unit.func.sdc)
	@$(call handoff_row,salu_unit/salu_unit.shift.sdc,salu_unit,SDC,shift,-,$(HANDOFF_CONSTRAINTS)/salu_unit.shift.sdc)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "Writing the $$corner view of salu_unit"; \
	  VIEW_CORNER=$$corner VIEW_DIR=$(handoff_unit) SDC_NO_DRIVERS=1 $(handoff_unit_flow) run \
	    RUN_SCRIPT=$(CURDIR)/flow/salu_unit/views.tcl RUN_LOG_NAME_STEM=view_$$corner > /dev/null \
	    || { tail -5 $(handoff_unit_logs)/view_$$corner.log; exit 1; }; \
	  grep '^View:' $(handoff_unit_logs)/view_$$corner.log; \
	  $(call handoff_row,salu_unit/salu_unit_$$corner.lib,salu_unit,Liberty,$$corner func,$(HANDOFF_UNIT_RUN),$(handoff_unit_results)/6_final.odb); \
	done
	@$(call handoff_row,salu_unit/salu_unit.lef,salu_unit,LEF abstract,-,$(HANDOFF_UNIT_RUN),$(handoff_unit_results)/6_final.odb)
	@for corner in slow fast; do \
	  REPORT_CORNER=$$corner $(handoff_unit_flow) run RUN_SCRIPT=$(CURDIR)/flow/salu_unit/clock_report.tcl \
	    RUN_LOG_NAME_STEM=clocks_$$corner > /dev/null; status=$$?; \
	  sed -n '/^Clock report at/,$$p' $(handoff_unit_logs)/clocks_$$corner.log > $(handoff_unit)/clocks_$$corner.rpt; \
	  grep -E '^(Insertion|Skew)' $(handoff_unit)/clocks_$$corner.rpt | sed "s/^/salu_unit at $$corner: /"; \
	  test $$status -eq 0 -a -s $(handoff_unit)/clocks_$$corner.rpt || { tail -5 $(handoff_unit_logs)/clocks_$$corner.log; exit 1; }; \
	  $(call handoff_row,salu_unit/clocks_$$corner.rpt,salu_unit,clock report,$$corner func,$(HANDOFF_UNIT_RUN),$(handoff_unit_results)/6_final.odb); \
	done

# Stage: layout files, hierarchical netlist, abstract, timing views, constraints and clock report
# The stage's views take the partition's views written above.
handoff-stage: handoff-unit
	cp $(handoff_top_final)/salu_top.gds $(handoff_top_final)/salu.gds $(handoff_top_final)/salu.spef $(handoff_top)/
	cat $(handoff_unit_final)/salu_unit.v $(handoff_top_final)/salu.v > $(handoff_top)/salu.v
	@modules=$$(grep -c '^module ' $(handoff_top)/salu.v); copies=$$(grep -c '^ *salu_unit u_unit' $(handoff_top)/salu.v); \
	  echo "salu.v: $$modules modules, $$copies partition copies"; \
	  test "$$modules" = 2 -a "$$copies" = 4 || { echo "handoff: the stage netlist needs the top and the partition module"; exit 1; }
	cp $(HANDOFF_CONSTRAINTS)/salu.func.sdc $(HANDOFF_CONSTRAINTS)/salu.shift.sdc $(handoff_top)/
	@$(call handoff_row,salu/salu_top.gds,salu,GDS of the top,-,$(HANDOFF_TOP_RUN),$(handoff_top_final)/salu_top.gds)
	@$(call handoff_row,salu/salu.gds,salu,GDS assembled,-,$(HANDOFF_TOP_RUN) and $(HANDOFF_UNIT_RUN),$(handoff_top_final)/salu.gds)
	@$(call handoff_row,salu/salu.v,salu,netlist with salu_unit,-,$(HANDOFF_TOP_RUN) and $(HANDOFF_UNIT_RUN),$(handoff_top_final)/salu.v $(handoff_unit_final)/salu_unit.v)
	@$(call handoff_row,salu/salu.spef,salu,SPEF of the top,extraction model 0 (SS TT FF),$(HANDOFF_TOP_RUN),$(handoff_top_final)/salu.spef)
	@$(call handoff_row,salu/salu.func.sdc,salu,SDC,func,-,$(HANDOFF_CONSTRAINTS)/salu.func.sdc)
	@$(call handoff_row,salu/salu.shift.sdc,salu,SDC,shift,-,$(HANDOFF_CONSTRAINTS)/salu.shift.sdc)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "Writing the $$corner view of salu"; \
	  $(handoff_corner_libs); \
	  VIEW_CORNER=$$corner VIEW_DIR=$(handoff_top) VIEW_LIBS="$$libs $(handoff_unit)/salu_unit_$$corner.lib" \
	    VIEW_DB=$(handoff_top_final)/salu.odb VIEW_SPEF=$(handoff_top_final)/salu.spef \
	    VIEW_SDC=$(HANDOFF_CONSTRAINTS)/salu.func.sdc SDC_NO_DRIVERS=1 \
	    $(handoff_run) flow/handoff/stage_view.tcl > $(handoff_logs)/salu_view_$$corner.log 2>&1 \
	    || { tail -5 $(handoff_logs)/salu_view_$$corner.log; exit 1; }; \
	  grep '^View:' $(handoff_logs)/salu_view_$$corner.log; \
	  $(call handoff_row,salu/salu_$$corner.lib,salu,Liberty,$$corner func,$(HANDOFF_TOP_RUN) and $(HANDOFF_UNIT_RUN),$(handoff_top_final)/salu.odb); \
	done
	@$(call handoff_row,salu/salu.lef,salu,LEF abstract,-,$(HANDOFF_TOP_RUN),$(handoff_top_final)/salu.odb)
	@for corner in slow fast; do \
	  $(handoff_corner_libs); \
	  $(handoff_flat_env) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" \
	    $(handoff_run) flow/handoff/stage_clocks.tcl > $(handoff_logs)/salu_clocks_$$corner.log 2>&1; status=$$?; \
	  sed -n '/^Clock report of the stage/,$$p' $(handoff_logs)/salu_clocks_$$corner.log > $(handoff_top)/clocks_$$corner.rpt; \
	  grep '^Clock report: ' $(handoff_top)/clocks_$$corner.rpt | sed "s/^Clock report: /salu at $$corner: /"; \
	  test $$status -eq 0 -a -s $(handoff_top)/clocks_$$corner.rpt || { tail -5 $(handoff_logs)/salu_clocks_$$corner.log; exit 1; }; \
	  $(call handoff_row,salu/clocks_$$corner.rpt,salu,clock report,$$corner func,$(HANDOFF_TOP_RUN) and $(HANDOFF_UNIT_RUN),$(handoff_top_final)/salu.v $(handoff_unit_final)/salu_unit.v); \
	done

# Manifest of every view, with the commit of the scripts and constraints that wrote them
handoff-manifest: handoff-stage
	@changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	  { echo "Surat-SALU hand-off views"; \
	    echo "Layouts: $(HANDOFF_SOURCE)"; \
	    echo "Constraints: $(HANDOFF_CONSTRAINTS)"; \
	    echo "Commit: $$(git rev-parse HEAD), $$(test $$changed -eq 0 && echo clean || echo "dirty, $$changed tracked files changed")"; \
	    echo "Written: $$(date -u '+%Y-%m-%d %H:%M UTC')"; \
	    echo; \
	    { echo "View|Level|Kind|Corner or mode|Run|Source"; cat $(handoff_rows); } | column -t -s '|'; \
	  } > $(HANDOFF_OUT)/MANIFEST
	@missing=""; for file in $$(cut -d '|' -f 1 $(handoff_rows)); do test -s $(HANDOFF_OUT)/$$file || missing="$$missing $$file"; done; \
	  test -z "$$missing" || { echo "handoff: views missing:$$missing"; exit 1; }
	@echo "Hand-off: $$(wc -l < $(handoff_rows)) views, listed in $(HANDOFF_OUT)/MANIFEST"
	@rm -f $(handoff_rows)

# Stage Liberty against flat timing at SS and FF
# Each corner is measured twice, on the assembled design and on its timing view, and the figures of
# every port are compared. Both sides read the constraints without port drivers, as the views are written.
handoff-compare:
	@for corner in slow fast; do test -s $(handoff_top)/salu_$$corner.lib \
	  || { echo "handoff-compare: no $(handoff_top)/salu_$$corner.lib, make handoff first"; exit 1; }; done
	@rm -rf $(handoff_compare) && mkdir -p $(handoff_compare)
	@for corner in slow fast; do for side in flat model; do \
	  $(handoff_corner_libs); \
	  $(handoff_flat_env) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" SDC_NO_DRIVERS=1 FIGURE_SIDE=$$side \
	    FIGURE_FILE=$(handoff_compare)/figures_$${side}_$$corner.tsv STAGE_LIB=$(handoff_top)/salu_$$corner.lib \
	    $(handoff_run) flow/handoff/stage_figures.tcl > $(handoff_compare)/figures_$${side}_$$corner.log 2>&1; status=$$?; \
	  grep '^Stage figures: ' $(handoff_compare)/figures_$${side}_$$corner.log \
	    || tail -5 $(handoff_compare)/figures_$${side}_$$corner.log; \
	  test $$status -eq 0 || exit 1; \
	done; done
	python3 flow/handoff/compare_stage.py $(handoff_compare) --tolerance $(HANDOFF_TOLERANCE) --table $(handoff_compare)/table.txt
