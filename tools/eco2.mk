# ECO 2 of release 2.2: the patched sources, the metal-only ECO on release 2.1's routed databases of both
# levels, their views and checks
#
# Included by the project's Makefile after tools/flow.mk, tools/unit_backend.mk and tools/salu_top.mk,
# whose stamps, paths and layout commands it uses. Release 2.1's stages stay as they are; every result
# here lands in folders of its own.

ECO2_PATCHES := eco/eco2_rtl.patch $(wildcard eco/eco2_bench.patch)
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
