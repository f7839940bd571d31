# ======================================================================
# backend.mk
# Clock tree, routing, GDS and final views
# ======================================================================

BACKEND_STAGES := cts route finish gds final-timing
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KLAYOUT        ?= klayout

KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Macros of a level, from the 'set macros' line of its configuration
cfg_macros = $(shell awk '/^set macros/ { gsub(/[{}]/, ""); for (i = 3; i <= NF; i++) print $$i }' flow/$(1).cfg)
macro_lef  = $(if $(filter fakeram%,$(1)),$(PLATFORM_DIR)/lef/$(1).lef,views/$(1).lef)
macro_gds  = $(if $(filter fakeram%,$(1)),,$(BUILD_ROOT)/$(1)/final.gds)

# $(1) level
define backend_rules

$(1)_MACROS     := $$(call cfg_macros,$(1))
$(1)_MACRO_LEFS := $$(foreach name,$$($(1)_MACROS),$$(call macro_lef,$$(name)))
$(1)_MACRO_GDS  := $$(foreach name,$$($(1)_MACROS),$$(call macro_gds,$$(name)))
$(1)_FINAL      := $$($(1)_DIR)/final.odb $$($(1)_DIR)/final.def $$($(1)_DIR)/final.v $$($(1)_DIR)/final.spef
# The routed stages run at one thread, and their detailed router at the
# level's count (flow/threads.tcl)
$(1)_ROUTED_ENV := $$($(1)_ENV) THREADS=1 ROUTER_THREADS=$$($(1)_THREADS)

# ---- 7 clock tree ----------------------------------------------------
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/6_place.odb FORCE
	$$(call stamp,$$< $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl flow/cts.tcl \
	  flow/clock_report.tcl flow/scan_reorder.tcl flow/scan_common.tcl,$(1),synthesis floorplan placement clock)

$$($(1)_DIR)/7_cts.odb: $$($(1)_DIR)/stamps/cts
	$$(call run,$(1),7_cts,env $$($(1)_ENV) $(OPENROAD) flow/cts.tcl)

# ---- 8 routing -------------------------------------------------------
$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/7_cts.odb FORCE
	$$(call stamp,$$< $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl flow/route.tcl \
	  flow/route_mend.tcl flow/route_spef.tcl flow/threads.tcl,$(1),synthesis floorplan placement)

# A database left with router violations is mended in a session of its own
$$($(1)_DIR)/8_route.odb: $$($(1)_DIR)/stamps/route
	$$(call run,$(1),8_route,env $$($(1)_ROUTED_ENV) $(OPENROAD) flow/route.tcl)
	$$(call run,$(1),8_route_mend,env $$($(1)_ROUTED_ENV) $(OPENROAD) flow/route_mend.tcl)

# ---- hold fix-up after the ECO's extraction ---------------------------
$$($(1)_DIR)/stamps/eco_post: $$($(1)_DIR)/9_eco.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/9_eco.spef $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl \
	  flow/eco_post.tcl flow/threads.tcl,$(1),synthesis floorplan placement ECO fix-up)

$$($(1)_DIR)/9_eco_post.odb: $$($(1)_DIR)/stamps/eco_post
	$$(call run,$(1),9_eco_post,env $$($(1)_ROUTED_ENV) $(OPENROAD) flow/eco_post.tcl)

# ---- block clock pins delayed on the routed database ------------------
# Only where the level's finish input is 9_eco_clock (the top)
$$($(1)_DIR)/stamps/eco_clock: $$($(1)_DIR)/9_eco_post.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/9_eco_post.spef $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl \
	  flow/eco_clock.tcl flow/threads.tcl,$(1),synthesis floorplan placement block)

$$($(1)_DIR)/9_eco_clock.odb: $$($(1)_DIR)/stamps/eco_clock
	$$(call run,$(1),9_eco_clock,env $$($(1)_ROUTED_ENV) $(OPENROAD) flow/eco_clock.tcl)

# ---- setup by Vt swaps on the routed database -------------------------
# Only where the level's finish input is 9_eco_vt (the top)
$$($(1)_DIR)/stamps/eco_vt: $$($(1)_DIR)/9_eco_clock.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/9_eco_clock.spef $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl \
	  flow/eco_vt.tcl flow/threads.tcl,$(1),synthesis floorplan placement fix-up Vt)

$$($(1)_DIR)/9_eco_vt.odb: $$($(1)_DIR)/stamps/eco_vt
	$$(call run,$(1),9_eco_vt,env $$($(1)_ROUTED_ENV) $(OPENROAD) flow/eco_vt.tcl)

# Only where the level's finish input is 9_eco_skew (the top)
$$($(1)_DIR)/stamps/eco_skew: $$($(1)_DIR)/9_eco_vt.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/9_eco_vt.spef $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl \
	  flow/eco_skew.tcl flow/threads.tcl,$(1),synthesis floorplan placement fix-up skew)

$$($(1)_DIR)/9_eco_skew.odb: $$($(1)_DIR)/stamps/eco_skew
	$$(call run,$(1),9_eco_skew,env $$($(1)_ROUTED_ENV) $(OPENROAD) flow/eco_skew.tcl)

# ---- final database and parasitics -----------------------------------
# The final database is the routed one after its ECO round, its fix-up and,
# at the top, the block clock ECO
$(1)_FINISH_INPUT ?= 9_eco_post
$$($(1)_DIR)/stamps/finish: $$($(1)_DIR)/$$($(1)_FINISH_INPUT).odb FORCE
	$$(call stamp,$$< $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl flow/clock_report.tcl \
	  flow/finish.tcl,$(1),synthesis floorplan placement)

$$($(1)_FINAL) &: $$($(1)_DIR)/stamps/finish
	$$(call run,$(1),finish,env $$($(1)_ENV) FINISH_INPUT=$$($(1)_FINISH_INPUT) $(OPENROAD) flow/finish.tcl)

# ---- GDS -------------------------------------------------------------
# The .lyt names its LEFs relative to the DEF's folder; streamed with
# paths from elsewhere, the GDS loses its vias with only a warning
$$($(1)_DIR)/objects/klayout.lyt: $$($(1)_DIR)/final.def
	@mkdir -p $$(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $$@ \
	  --lef-files $(KIT_LEFS) $$($(1)_MACRO_LEFS) --reference-dir $$($(1)_DIR)

# fakerams have no layout in the kit and stay empty black boxes
$$($(1)_DIR)/final.gds: $$($(1)_DIR)/final.def $$($(1)_DIR)/objects/klayout.lyt $$($(1)_MACRO_GDS)
	$$(call run,$(1),gds,env GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
	  -rd design_name=$(1) -rd in_def=$$($(1)_DIR)/final.def \
	  -rd in_files="$(KIT_GDS) $$($(1)_MACRO_GDS)" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$$($(1)_DIR)/objects/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# ---- final timing by mode and corner ---------------------------------
$(1)_FINAL_TIMING := $$(foreach mode,$$($(1)_MODES),$$(foreach corner,$(CORNERS), \
                       $$($(1)_DIR)/reports/timing/final_$$(mode)_$$(corner).txt))

$$($(1)_DIR)/reports/timing/final_%.txt: $$($(1)_DIR)/final.spef flow/finish.tcl
	@mkdir -p $$(@D)
	$$(call run,$(1),final_timing_$$*,env $$($(1)_ENV) \
	  MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  MODE_SDC=constraints/$(1).$$(word 1,$$(subst _, ,$$*)).sdc $(OPENROAD) flow/finish.tcl)

$$($(1)_DIR)/reports/timing_final.txt: $$($(1)_FINAL_TIMING)
	@awk 'FNR > 1 || NR == 1' $$^ > $$@
	@cat $$@

# ---- ECO on the routed database --------------------------------------
# Setup at the slow corner, then hold at the fast corner and routing. Both
# steps rerun when the content of their inputs changes, the level's
# configuration included (run b1 found them keyed on file dates only).
$$($(1)_DIR)/stamps/eco_setup: $$($(1)_DIR)/8_route.odb FORCE
	$$(call stamp,$$< $$($(1)_DIR)/8_route.spef $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl \
	  flow/eco.tcl flow/threads.tcl,$(1),synthesis floorplan placement ECO)

$$($(1)_DIR)/9_eco_setup.odb: $$($(1)_DIR)/stamps/eco_setup
	$$(call run,$(1),9_eco_setup,env $$($(1)_ROUTED_ENV) ECO_STEP=setup $(OPENROAD) flow/eco.tcl)

$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/9_eco_setup.odb FORCE
	$$(call stamp,$$< $$($(1)_TCL) $$($(1)_SDC_FILES) flow/reports.tcl flow/eco.tcl \
	  flow/threads.tcl,$(1),synthesis floorplan placement ECO)

$$($(1)_DIR)/9_eco.odb: $$($(1)_DIR)/stamps/eco
	$$(call run,$(1),9_eco,env $$($(1)_ROUTED_ENV) ECO_STEP=hold $(OPENROAD) flow/eco.tcl)

# ---- layout picture of the final database ----------------------------
$$($(1)_DIR)/reports/final.png: $$($(1)_DIR)/final.gds flow/gds_image.py
	$(KLAYOUT) -zz -r flow/gds_image.py -rd gds_file=$$< -rd image=$$@ -rd width=$(PICTURE_WIDTH)

# ---- floorplan picture by unit ---------------------------------------
$$($(1)_DIR)/reports/plan.txt: $$($(1)_DIR)/final.odb flow/plan_dump.tcl
	$$(call run,$(1),plan_dump,env BUILD_DIR=$$($(1)_DIR) $(OPENROAD) flow/plan_dump.tcl)

$$($(1)_DIR)/reports/plan.png: $$($(1)_DIR)/reports/plan.txt flow/plan_image.py
	$(KLAYOUT) -zz -r flow/plan_image.py -rd plan_file=$$< -rd image=$$@ -rd width=$(PICTURE_WIDTH)

# ---- stage targets ---------------------------------------------------
.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1) final-timing-$(1) eco-$(1) picture-final-$(1) \
        plan-picture-$(1)
picture-final-$(1): $$($(1)_DIR)/reports/final.png
plan-picture-$(1): $$($(1)_DIR)/reports/plan.png
cts-$(1):          $$($(1)_DIR)/7_cts.odb
route-$(1):        $$($(1)_DIR)/8_route.odb
finish-$(1):       $$($(1)_FINAL)
gds-$(1):          $$($(1)_DIR)/final.gds
final-timing-$(1): $$($(1)_DIR)/reports/timing_final.txt
eco-$(1):          $$($(1)_DIR)/9_eco.odb

endef

$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# ======================================================================
# Routed partition views
# ======================================================================
# The routed partition's views replace the placed ones, so that the top is
# floorplanned and routed against the abstract that matches the GDS. The
# top's flow reads the _slow and _fast files, sign-off the _ss, _tt and _ff.
FINAL_VIEWS := $(foreach code,ss tt ff,$(PARTITION_VIEWS)/spc_parser_$(code).lib)
PARTITION_FINAL := $(BUILD_ROOT)/spc_parser/final.odb $(BUILD_ROOT)/spc_parser/final.spef

$(BUILD_ROOT)/spc_parser/stamps/final_views: $(BUILD_ROOT)/spc_parser/final.odb FORCE
	$(call stamp,$< $(BUILD_ROOT)/spc_parser/final.spef flow/views_final.tcl flow/setup.tcl \
	  flow/libs.tcl $(spc_parser_SDC_FILES),spc_parser,synthesis views)

$(PARTITION_VIEWS)/spc_parser.lef $(PARTITION_VIEWS)/spc_parser_ss.lib &: $(BUILD_ROOT)/spc_parser/stamps/final_views
	$(call run,spc_parser,final_views_slow,env $(spc_parser_ENV) CORNER=slow $(OPENROAD) flow/views_final.tcl)

$(PARTITION_VIEWS)/spc_parser_tt.lib: $(BUILD_ROOT)/spc_parser/stamps/final_views
	$(call run,spc_parser,final_views_typical,env $(spc_parser_ENV) CORNER=typical $(OPENROAD) flow/views_final.tcl)

$(PARTITION_VIEWS)/spc_parser_ff.lib: $(BUILD_ROOT)/spc_parser/stamps/final_views
	$(call run,spc_parser,final_views_fast,env $(spc_parser_ENV) CORNER=fast $(OPENROAD) flow/views_final.tcl)

$(PARTITION_VIEWS)/spc_parser_slow.lib: $(PARTITION_VIEWS)/spc_parser_ss.lib
	cp $< $@

$(PARTITION_VIEWS)/spc_parser_fast.lib: $(PARTITION_VIEWS)/spc_parser_ff.lib
	cp $< $@

.PHONY: final-views
final-views: $(PARTITION_VIEWS)/spc_parser.lef $(FINAL_VIEWS) $(VIEWS_FOR_spc_top)

# ======================================================================
# Level targets
# ======================================================================
.PHONY: $(BACKEND_STAGES) eco backend
ifeq ($(LEVEL),)
$(BACKEND_STAGES) eco: %: $(foreach level,$(LEVELS),%-$(level))
backend: gds final-timing
else
$(BACKEND_STAGES) eco: %: %-$(LEVEL)
backend: gds-$(LEVEL) final-timing-$(LEVEL)
endif

# ======================================================================
# Bump feed points of the top
# ======================================================================
# Writes the [power] sources of signoff/spc_top.toml from the top's grid;
# the result is committed with the configuration
.PHONY: bump-sources
bump-sources: $(BUILD_ROOT)/spc_top/3_pdn.odb
	env $(spc_top_ENV) $(OPENROAD) flow/bump_sources.tcl

# ======================================================================
# Hand-off views
# ======================================================================
# Both levels' final layouts, the partition's abstract and Liberty, and one
# standalone SDC for each sign-off mode, collected in build/handoff
HANDOFF_DIR := $(BUILD_ROOT)/handoff

# $(1) level
define handoff_rules

$(1)_HANDOFF_NETLIST ?= $$($(1)_DIR)/final.v
$(1)_HANDOFF_SPEF    ?= $$($(1)_DIR)/final.spef
$(1)_HANDOFF_ENV     := $$($(1)_ENV) NETLIST=$$($(1)_HANDOFF_NETLIST) SPEF=$$($(1)_HANDOFF_SPEF)
$(1)_HANDOFF_SDC     := $$(foreach mode,$$($(1)_MODES),$$($(1)_DIR)/sdc/$(1).$$(mode).sdc)

# ---- standalone SDC by mode ------------------------------------------
# The written file is read again in a fresh session and must give the mode
# SDC's slack, or make deletes it
$$($(1)_DIR)/sdc/$(1).%.sdc: $$($(1)_HANDOFF_NETLIST) $$($(1)_HANDOFF_SPEF) $$(VIEWS_FOR_$(1)) \
    constraints/$(1).%.sdc $$(wildcard constraints/$(1).common.tcl /opt/signoff/sdc.tcl) \
    flow/setup.tcl flow/libs.tcl scripts/write_handoff_sdc.tcl
	$$(call run,$(1),handoff_sdc_$$*,env $$($(1)_HANDOFF_ENV) MODE_SDC=constraints/$(1).$$*.sdc \
	  HANDOFF_SDC=$$@ $(OPENROAD) scripts/write_handoff_sdc.tcl)
	$$(call run,$(1),handoff_sdc_$$*_reread,env $$($(1)_HANDOFF_ENV) SDC_STEP=reread \
	  HANDOFF_SDC=$$@ $(OPENROAD) scripts/write_handoff_sdc.tcl)

$(HANDOFF_DIR)/$(1).%.sdc: $$($(1)_DIR)/sdc/$(1).%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

.PHONY: handoff-sdc-$(1)
handoff-sdc-$(1): $$($(1)_HANDOFF_SDC)

endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# ---- layouts, netlists and parasitics --------------------------------
$(HANDOFF_DIR)/%.gds: $(BUILD_ROOT)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.v: $(BUILD_ROOT)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.spef: $(BUILD_ROOT)/%/final.spef
	@mkdir -p $(@D)
	cp $< $@

# ---- partition views -------------------------------------------------
$(HANDOFF_DIR)/spc_parser.lef: $(PARTITION_VIEWS)/spc_parser.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/spc_parser_%.lib: $(PARTITION_VIEWS)/spc_parser_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ---- manifest --------------------------------------------------------
HANDOFF_VIEWS := $(HANDOFF_DIR)/spc_parser.lef $(foreach code,ss tt ff,$(HANDOFF_DIR)/spc_parser_$(code).lib) \
                 $(foreach level,$(LEVELS),$(patsubst $($(level)_DIR)/sdc/%,$(HANDOFF_DIR)/%,$($(level)_HANDOFF_SDC)))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(foreach type,gds v spef,$(HANDOFF_DIR)/$(level).$(type))) \
                 $(HANDOFF_VIEWS)

# Rewritten on every call, so that it always names the commit in the tree
$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_FILES) FORCE
	@{ echo "Hand-off of spc_parser and spc_top"; \
	   echo; \
	   echo "commit      $$(git rev-parse HEAD)"; \
	   if [ -n "$$(git status --porcelain)" ]; then \
	     echo "work tree   dirty, these paths differ from the commit:"; \
	     git status --porcelain | sed 's/^ *\(.*\)/            \1/'; \
	   else \
	     echo "work tree   clean"; \
	   fi; \
	   echo "parasitics  one SPEF for each level serves the slow and fast corners, because"; \
	   echo "            ASAP7 has one set of extraction rules (flow/finish.tcl)"; \
	   echo "SDC         standalone, written by scripts/write_handoff_sdc.tcl from constraints/"; \
	   echo; \
	   printf '%-28s %12s  %s\n' file bytes sha256; \
	   cd $(HANDOFF_DIR); \
	   for file in $(notdir $(HANDOFF_FILES)); do \
	     printf '%-28s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	   done; } > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: handoff handoff-sdc views-commit
handoff: $(HANDOFF_DIR)/MANIFEST.txt
handoff-sdc: $(foreach level,$(LEVELS),handoff-sdc-$(level))

# ---- committed views -------------------------------------------------
# The partition's views and every SDC are copied to views/ and committed
# with the release. signoff/*.toml compare them with build/handoff.
VIEWS_DIR ?= views

views-commit: $(HANDOFF_DIR)/MANIFEST.txt
	@mkdir -p $(VIEWS_DIR)
	$(MAKE) chain-description
	cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/spc_top_chains.txt $(VIEWS_DIR)/
	@ls -l $(VIEWS_DIR)
