# Flow and sign-off parasitics compared
#
# Included by the project's Makefile after tools/flow.mk, whose PLATFORM_DIR it uses.

# Inputs and settings
# COMPARE_BUILD names the build folder that holds both levels' final views and sign-off runs, and
# COMPARE_CONSTRAINTS the constraints they were signed off with, so the comparison can run on a frozen
# copy of an earlier layout. COMPARE_TIMER can be sta, which times as the sign-off command does.
COMPARE_BUILD ?= $(CURDIR)/build
COMPARE_CONSTRAINTS ?= $(CURDIR)/constraints
COMPARE_OUT ?= $(COMPARE_BUILD)/compare
COMPARE_PATHS ?= 100
COMPARE_MODE ?= func
COMPARE_TIMER ?= laypnr
COMPARE_CPUS ?= 7-8
COMPARE_THREADS ?= 2
COMPARE_UNITS ?= u_unit0 u_unit1 u_unit2 u_unit3

# Liberty of one corner: each flavour's oldest release, as sign-off reads them, and both memories
compare_libs = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_*.lib*))))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

compare_timer_laypnr = laypnr -threads $(COMPARE_THREADS) -exit
compare_timer_sta = sta -no_splash -threads $(COMPARE_THREADS) -exit

# One session a level and corner
# Arguments: design, corner, extra settings
define compare_session
	@echo "Comparing parasitics of $(1) at $(2) with $(COMPARE_TIMER)"
	@COMPARE_DESIGN=$(1) COMPARE_CORNER=$(2) COMPARE_MODE=$(COMPARE_MODE) COMPARE_PATHS=$(COMPARE_PATHS) \
	  COMPARE_LIBS="$(call compare_libs,$(2))" COMPARE_SDC=$(COMPARE_CONSTRAINTS)/$(1).$(COMPARE_MODE).sdc \
	  COMPARE_NETLIST=$(COMPARE_BUILD)/$(1)/final/$(1).v COMPARE_FLOW_SPEF=$(COMPARE_BUILD)/$(1)/final/$(1).spef \
	  COMPARE_SIGNOFF_SPEF=$(COMPARE_BUILD)/signoff/$(1)/parasitics/$(2).spef \
	  COMPARE_REPORT=$(COMPARE_BUILD)/signoff/$(1)/report.json \
	  COMPARE_TABLE=$(COMPARE_OUT)/$(1)_$(2)_$(COMPARE_TIMER).tsv $(3) \
	  taskset -c $(COMPARE_CPUS) $(compare_timer_$(COMPARE_TIMER)) $(CURDIR)/flow/compare_extraction.tcl \
	  > $(COMPARE_OUT)/$(1)_$(2)_$(COMPARE_TIMER).log 2>&1; status=$$?; \
	  grep '^Compare:' $(COMPARE_OUT)/$(1)_$(2)_$(COMPARE_TIMER).log \
	  || tail -5 $(COMPARE_OUT)/$(1)_$(2)_$(COMPARE_TIMER).log; \
	  grep -q '^Compare: PASS' $(COMPARE_OUT)/$(1)_$(2)_$(COMPARE_TIMER).log && exit $$status || exit 1
endef

# The top keeps its partitions' flow parasitics in both timings
compare_top = COMPARE_UNIT_NETLIST=$(COMPARE_BUILD)/salu_unit/final/salu_unit.v \
  COMPARE_UNIT_SPEF=$(COMPARE_BUILD)/salu_unit/final/salu_unit.spef COMPARE_UNITS="$(COMPARE_UNITS)"

.PHONY: compare-extraction compare-extraction-unit compare-extraction-top
compare-extraction: compare-extraction-unit compare-extraction-top

compare-extraction-unit:
	@mkdir -p $(COMPARE_OUT)
	$(call compare_session,salu_unit,SS,)
	$(call compare_session,salu_unit,FF,)

compare-extraction-top:
	@mkdir -p $(COMPARE_OUT)
	$(call compare_session,salu,SS,$(compare_top))
	$(call compare_session,salu,FF,$(compare_top))
