# ======================================================================
# Makefile
# Merrickhill-SPC build targets
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# ======================================================================
# Settings
# ======================================================================

LEVELS      := spc_parser spc_top
LEVEL       ?=
# One thread count for each level. The routed stages start at one thread
# and give the detailed router this count (make/backend.mk,
# flow/threads.tcl): at 7 threads throughout, four routes of the partition
# from one clock tree database gave four databases (record c16, section 4)
THREADS     := 7
TOP_THREADS := 7
BUILD_ROOT  ?= build

PYTHON      ?= python3
YOSYS       ?= yosys
OPENROAD    ?= openroad -no_init -no_splash -exit
export FLOW_HOME ?= /opt/orfs/flow

PICTURE_WIDTH ?= 700

spc_parser_THREADS := $(THREADS)
spc_top_THREADS    := $(TOP_THREADS)
# The top's final database comes after the block clock ECO, its Vt swaps and
# the skew ECO
spc_top_FINISH_INPUT := 9_eco_skew

.PHONY: help
help:
	@echo "make synth|floorplan|pdn|scan|gpl|place [LEVEL=spc_parser|spc_top]"
	@echo "    without LEVEL, both levels in order (the top reads the partition's views)"
	@echo "make views        routed partition abstract LEF and Liberty views"
	@echo "make signoff      both levels to GDS, then signoff and the own checks"
	@echo "make timing       slack of every sign-off mode at both corners"
	@echo "make picture      PNG of the placed layout"
	@echo "make clean-LEVEL  remove build/LEVEL"
	@echo "LEVEL_RTL=\"FILES\"  replaces the RTL list of designs/LEVEL.json"

# ======================================================================
# Physical design
# ======================================================================

STAGES  := synth floorplan pdn scan gpl place
CORNERS := slow fast

# Content hashes decide reruns: a stamp is rewritten only when the hash
# of its inputs changes, so fresh checkouts with new dates rebuild nothing.
TOOL_VERSIONS := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# $(1) files, $(2) level, $(3) cfg sections. The stamp lists each input's
# hash, so a diff against the last one shows what changed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "tools $$(echo '$(TOOL_VERSIONS)' | sha256sum)"; \
	   awk -v sections="$(3)" '/^# ---- /{ section = $$3 } index(" " sections " ", " " section " ")' flow/$(2).cfg \
	   | sed 's/^/cfg /'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; \
	 else diff $@ $@.new 2>/dev/null | awk '/^> /{ print "changed: $(2)", $$NF }' | head -5 || true; \
	   mv $@.new $@; fi
endef

# $(1) level, $(2) stage name, $(3) command
define run
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	 if ! $(3) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1; then \
	   tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(2).log; echo "$(1): $(2) failed"; exit 1; fi; \
	 echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"
endef

RTL_FALLBACK_spc_parser := rtl/common/*.sv rtl/parser/*.sv
RTL_FALLBACK_spc_top    := rtl/common/*.sv rtl/parser/*.sv rtl/top/*.sv
json_list = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2))

# $(1) level
define level_rules

$(1)_DIR   := $(BUILD_ROOT)/$(1)
$(1)_JSON  := $$(wildcard designs/$(1).json)
$(1)_RTL   ?= $$(if $$($(1)_JSON),$$(call json_list,$$($(1)_JSON),files),$$(wildcard $$(RTL_FALLBACK_$(1))))
$(1)_INC   ?= $$(if $$($(1)_JSON),$$(call json_list,$$($(1)_JSON),inc))
$(1)_DEFINES ?= $$(if $$($(1)_JSON),$$(call json_list,$$($(1)_JSON),defines))
$(1)_SDC   ?= constraints/$(1).flow.sdc
$(1)_SDC_FILES := $$($(1)_SDC) $$(wildcard constraints/$(1).common.tcl /opt/signoff/sdc.tcl)
$(1)_MODES := $$(filter-out flow,$$(patsubst constraints/$(1).%.sdc,%,$$(wildcard constraints/$(1).*.sdc)))
$(1)_TCL   := flow/setup.tcl flow/libs.tcl flow/checks.tcl
$(1)_ENV   := LEVEL=$(1) BUILD_DIR=$$($(1)_DIR) BUILD_ROOT=$(BUILD_ROOT) \
              THREADS=$$($(1)_THREADS) FLOW_SDC=$$($(1)_SDC)

# ---- 1 synthesis -----------------------------------------------------
$$($(1)_DIR)/stamps/synth: FORCE
	$$(call stamp,$$($(1)_RTL) $$($(1)_JSON) flow/synth.tcl flow/libs.tcl,$(1),synthesis)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth
	$$(call run,$(1),1_synth,env $$($(1)_ENV) RTL_FILES="$$($(1)_RTL)" RTL_INCS="$$($(1)_INC)" \
	  RTL_DEFINES="$$($(1)_DEFINES)" $(YOSYS) -c flow/synth.tcl)

# ---- 2 floorplan -----------------------------------------------------
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/1_synth.v $$(VIEWS_FOR_$(1)) FORCE
	$$(call stamp,$$< $$(VIEWS_FOR_$(1)) $$($(1)_TCL) $$($(1)_SDC_FILES) flow/floorplan.tcl \
	  flow/floorplan_$(1).tcl,$(1),synthesis floorplan)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$$(call run,$(1),2_floorplan,env $$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl)

# ---- 3 power grid ----------------------------------------------------
$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call stamp,$$< $$($(1)_TCL) $$($(1)_SDC_FILES) flow/pdn.tcl,$(1),synthesis power)

$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn
	$$(call run,$(1),3_pdn,env $$($(1)_ENV) $(OPENROAD) flow/pdn.tcl)

# ---- 4 scan flop swap ------------------------------------------------
$$($(1)_DIR)/stamps/scan: $$($(1)_DIR)/3_pdn.odb FORCE
	$$(call stamp,$$< $$($(1)_TCL) $$($(1)_SDC_FILES) flow/scan_swap.tcl,$(1),synthesis scan)

$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/stamps/scan
	$$(call run,$(1),4_scan,env $$($(1)_ENV) $(OPENROAD) flow/scan_swap.tcl)

# ---- 5 global placement and stitching --------------------------------
$$($(1)_DIR)/stamps/gpl: $$($(1)_DIR)/4_scan.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/1_synth.sync.txt $$($(1)_TCL) $$($(1)_SDC_FILES) \
	  flow/global_place.tcl flow/port_fence.tcl flow/scan_stitch.tcl \
	  flow/scan_common.tcl,$(1),synthesis floorplan scan placement)

$$($(1)_DIR)/5_gpl.odb: $$($(1)_DIR)/stamps/gpl
	$$(call run,$(1),5_gpl,env $$($(1)_ENV) $(OPENROAD) flow/global_place.tcl)

# ---- 6 detailed placement and repair ---------------------------------
$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/5_gpl.odb $$(VIEWS_FOR_$(1)) FORCE
	$$(call stamp,$$< $$(VIEWS_FOR_$(1)) $$($(1)_TCL) $$($(1)_SDC_FILES) flow/place.tcl \
	  flow/reports.tcl,$(1),synthesis floorplan placement)

$$($(1)_DIR)/6_place.odb: $$($(1)_DIR)/stamps/place
	$$(call run,$(1),6_place,env $$($(1)_ENV) $(OPENROAD) flow/place.tcl)

# ---- timing by mode and corner ---------------------------------------
$(1)_TIMING := $$(foreach mode,$$($(1)_MODES),$$(foreach corner,$(CORNERS), \
                 $$($(1)_DIR)/reports/timing/6_place_$$(mode)_$$(corner).txt))

$$($(1)_DIR)/stamps/timing: $$($(1)_DIR)/6_place.odb $$(VIEWS_FOR_$(1)) FORCE
	$$(call stamp,$$< $$(VIEWS_FOR_$(1)) $$($(1)_TCL) flow/report_timing.tcl flow/reports.tcl \
	  $$(wildcard constraints/$(1).*),$(1),synthesis)

$$($(1)_DIR)/reports/timing/6_place_%.txt: $$($(1)_DIR)/stamps/timing
	@mkdir -p $$(@D)
	$$(call run,$(1),timing_$$*,env $$($(1)_ENV) STAGE=6_place \
	  MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  MODE_SDC=constraints/$(1).$$(word 1,$$(subst _, ,$$*)).sdc $(OPENROAD) flow/report_timing.tcl)

$$($(1)_DIR)/reports/timing_6_place.txt: $$($(1)_TIMING)
	@awk 'FNR > 1 || NR == 1' $$^ > $$@
	@cat $$@

# ---- layout picture --------------------------------------------------
$$($(1)_DIR)/reports/6_place.png: $$($(1)_DIR)/6_place.odb flow/write_def.tcl flow/layout_image.py
	$$(call run,$(1),picture,env BUILD_DIR=$$($(1)_DIR) STAGE=6_place $(OPENROAD) flow/write_def.tcl)
	klayout -zz -r flow/layout_image.py -rd def_file=$$($(1)_DIR)/6_place.def -rd image=$$@ \
	  -rd width=$(PICTURE_WIDTH) -rd extra_lefs="$$(filter %.lef,$$(VIEWS_FOR_$(1)))"

# ---- stage targets ---------------------------------------------------
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) gpl-$(1) place-$(1) timing-$(1) picture-$(1) clean-$(1)
synth-$(1):     $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
pdn-$(1):       $$($(1)_DIR)/3_pdn.odb
scan-$(1):      $$($(1)_DIR)/4_scan.odb
gpl-$(1):       $$($(1)_DIR)/5_gpl.odb
place-$(1):     $$($(1)_DIR)/6_place.odb $$($(1)_DIR)/reports/timing_6_place.txt
timing-$(1):    $$($(1)_DIR)/reports/timing_6_place.txt
picture-$(1):   $$($(1)_DIR)/reports/6_place.png
clean-$(1):
	rm -rf $$($(1)_DIR)

endef

# ---- partition views for the top -------------------------------------
# The routed partition's views are written to the build folder one corner a
# session (make/backend.mk) and committed in views/. The top is built
# against the committed ones, so both levels build side by side at one
# commit; the partition's [[rebuilt]] entries check that a rebuild gives the
# same files.
PARTITION_VIEWS := $(BUILD_ROOT)/spc_parser/views
VIEWS_FOR_spc_top := views/spc_parser.lef views/spc_parser_ss.lib views/spc_parser_ff.lib

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: views $(STAGES) timing picture
views: $(VIEWS_FOR_spc_top)

ifeq ($(LEVEL),)
$(STAGES) timing picture: %: $(foreach level,$(LEVELS),%-$(level))
else
$(STAGES) timing picture: %: %-$(LEVEL)
endif

.PHONY: FORCE
FORCE:

# ======================================================================
# Back end, own checks and CI
# ======================================================================

include make/backend.mk
include make/checks.mk

# The README's test command; CI runs it through .ci/run
.PHONY: ci
ci:
	scripts/ci.sh

# Both levels to GDS, then the sign-off command and the project's own checks.
# It takes hours and runs outside CI.
.PHONY: signoff
# The hand-off and the chain description come first, since the sign-off
# configurations compare them with the committed views.
signoff: gds final-timing final-views
	$(MAKE) handoff chain-description
	signoff run signoff/spc_parser.toml --out $(BUILD_ROOT)/signoff/spc_parser
	signoff run signoff/spc_top.toml --out $(BUILD_ROOT)/signoff/spc_top
	$(MAKE) four-state scan-shift check-floorplan flat-timing ir-spread ir-spread-bad ir-combined bist-netlist \
	  bist-netlist-bad tap-static tap-static-bad throughput-mix throughput-mix-bad table-tests table-tests-bad \
	  CHECK_STAGE=final
