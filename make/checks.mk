# ======================================================================
# checks.mk
# Project checks outside the sign-off command
# ======================================================================

CHECK_STAGE     ?= 5_gpl
CHECK_THREADS   ?= 4
CHECK_OPENROAD  ?= openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_PYTHON    ?= python3

.PHONY: four-state four-state-rtl four-state-netlist four-state-bad tap-static tap-static-bad scan-shift \
        flat-timing-bad check-floorplan check-floorplan-bad flat-timing ir-combined ir-spread ir-spread-bad \
        view-compare view-compare-bad



# ---- four-state simulation -------------------------------------------
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	BUILD_ROOT=$(BUILD_ROOT) scripts/four_state_sim.sh rtl

four-state-netlist:
	BUILD_ROOT=$(BUILD_ROOT) scripts/four_state_sim.sh netlist

four-state-bad:
	BUILD_ROOT=$(BUILD_ROOT) tests/four_state_bad.sh

# ---- SCAN test mode static on the RTL ----------------------------------
# Backs the static crossing entry of u_tap.scan_held in signoff/spc_top.toml
tap-static:
	BUILD_ROOT=$(BUILD_ROOT) TAP_STATIC_WORK=$(CHECK_WORK)/tap_static scripts/tap_static_sim.sh

tap-static-bad:
	BUILD_ROOT=$(BUILD_ROOT) TAP_STATIC_BAD_WORK=$(CHECK_WORK)/tap_static_bad tests/tap_static_bad.sh

# ---- scan shift ------------------------------------------------------
scan-shift:
	$(CHECK_PYTHON) scripts/scan_shift_sim.py spc_parser --stage $(CHECK_STAGE)
	$(CHECK_PYTHON) scripts/scan_shift_sim.py spc_top --stage $(CHECK_STAGE)

# ---- floorplan and scan targets --------------------------------------
check-floorplan:
	LEVEL=spc_parser CHECK_STAGE=$(CHECK_STAGE) $(CHECK_OPENROAD) scripts/check_floorplan.tcl
	LEVEL=spc_top CHECK_STAGE=$(CHECK_STAGE) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-floorplan-bad:
	tests/check_floorplan_bad.sh

# ---- flat timing across the hierarchy ---------------------------------
# One sta session for each mode and corner, with both routed netlists and
# the partition's parasitics under each of its four instances
FLAT_MODES   := func shift capture bist tap
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,slow fast, \
                  $(BUILD_ROOT)/flat/flat_$(mode)_$(corner).txt))

$(BUILD_ROOT)/flat/flat_%.txt: $(BUILD_ROOT)/spc_top/final.spef $(BUILD_ROOT)/spc_parser/final.spef \
    scripts/flat_timing.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) BUILD_ROOT=$(BUILD_ROOT) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { tail -n 20 $(@D)/flat_$*.log; exit 1; }
	@tail -n 1 $@

flat-timing: $(FLAT_REPORTS)
	@scripts/flat_verdict.sh $(FLAT_REPORTS)

flat-timing-bad:
	tests/flat_verdict_bad.sh

# ---- partition views against the routed partition ---------------------
VIEW_CORNERS := slow typical fast

view-compare:
	@mkdir -p $(BUILD_ROOT)/checks
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  log=$(BUILD_ROOT)/checks/view_compare_$$corner.log; \
	  CORNER=$$corner BUILD_ROOT=$(BUILD_ROOT) sta -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	    scripts/view_compare.tcl > $$log 2>&1 || status=1; \
	  grep -q "^VIEW COMPARE PASS" $$log || status=1; \
	  grep -h "^VIEW COMPARE" $$log || echo "VIEW COMPARE FAIL: $$corner no verdict, see $$log"; \
	done; \
	exit $$status

view-compare-bad:
	BUILD_ROOT=$(BUILD_ROOT) CHECK_THREADS=$(CHECK_THREADS) tests/view_compare_bad.sh

# ---- the top's static drop with the partitions' current spread ----------
# Stands in for sign-off's ir item of the top (signoff/pending, a 'tool:'
# row): it takes the inputs that sign-off's analysis of each net wrote into
# its script, and spreads each partition's current over the partition's
# straps. The limit is the top's share in its limits file.
IR_SPREAD_DIR    := $(BUILD_ROOT)/checks/ir_spread
IR_SIGNOFF_DIR   ?= $(BUILD_ROOT)/signoff/spc_top/ir
IR_TOP_LIMIT     := $(shell awk '/^ir_drop_pct/ { print $$3 }' signoff/spc_top.limits.toml)

# $(1) NET, $(2) SPREAD (1 the check, 0 sign-off's single node), $(3) folder
ir_spread_run = ODB=$(BUILD_ROOT)/spc_top/final.odb SIGNOFF_TCL=$(IR_SIGNOFF_DIR)/$(1).tcl NET=$(1) \
	  PARTITION=spc_parser LIMIT=$(IR_TOP_LIMIT) SPREAD=$(2) OUT=$(3) \
	  $(CHECK_OPENROAD) scripts/ir_spread.tcl > $(3)/$(1).log 2>&1

.PHONY: ir-spread ir-spread-bad
ir-spread:
	@mkdir -p $(IR_SPREAD_DIR)
	@status=0; \
	for net in VDD VSS; do \
	  $(call ir_spread_run,$$net,1,$(IR_SPREAD_DIR)) || status=1; \
	  grep -q "^IR SPREAD $$net PASS" $(IR_SPREAD_DIR)/$$net.log || status=1; \
	  grep -h "^IR SPREAD" $(IR_SPREAD_DIR)/$$net.log || echo "IR SPREAD $$net FAIL no verdict, see $(IR_SPREAD_DIR)/$$net.log"; \
	done; \
	exit $$status

# With sign-off's single node for each partition, the same run must fail
ir-spread-bad:
	@mkdir -p $(IR_SPREAD_DIR)/bad
	@$(call ir_spread_run,VDD,0,$(IR_SPREAD_DIR)/bad); \
	grep -h "^IR SPREAD" $(IR_SPREAD_DIR)/bad/VDD.log; \
	if grep -q "^IR SPREAD VDD FAIL" $(IR_SPREAD_DIR)/bad/VDD.log; then \
	  echo "ir-spread-bad PASS: the single-node run fails"; \
	else \
	  echo "ir-spread-bad FAIL: the single-node run did not fail"; exit 1; \
	fi

# ---- combined static IR drop -------------------------------------------
# The top's figure is the stand-in's (ir-spread) while sign-off's ir item of
# the top is a 'tool:' row
ir-combined:
	$(CHECK_PYTHON) scripts/ir_combined.py $(BUILD_ROOT)/signoff/spc_parser/report.json \
	  $(BUILD_ROOT)/signoff/spc_top/report.json \
	  --top-figures $(IR_SPREAD_DIR)/VDD.txt $(IR_SPREAD_DIR)/VSS.txt

# ---- logic power at the dialog table's full rate ----------------------
.PHONY: table-rate-power

table-rate-power:
	BUILD_ROOT=$(BUILD_ROOT) scripts/table_rate_power.sh

# ---- partition throughput on fixed message mixes ----------------------
# Built at LANES 6 and 10 with a bench of its own, outside sign-off
.PHONY: throughput-mix throughput-mix-bad

throughput-mix:
	BUILD_ROOT=$(BUILD_ROOT) THROUGHPUT_MIX_WORK=$(CHECK_WORK)/throughput_mix scripts/throughput_mix.sh

throughput-mix-bad:
	BUILD_ROOT=$(BUILD_ROOT) THROUGHPUT_MIX_BAD_WORK=$(CHECK_WORK)/throughput_mix_bad tests/throughput_mix_bad.sh

# ---- long dialog-table tests ------------------------------------------
# The top bench's long age and table rate tests, outside sign-off's bench
# list because each runs millions of cycles
.PHONY: table-tests table-tests-bad

table-tests:
	BUILD_ROOT=$(BUILD_ROOT) TABLE_TESTS_WORK=$(CHECK_WORK)/table_tests scripts/table_tests.sh

table-tests-bad:
	BUILD_ROOT=$(BUILD_ROOT) TABLE_TESTS_BAD_WORK=$(CHECK_WORK)/table_tests_bad tests/table_tests_bad.sh

# ---- top bench against former survivors -------------------------------
# reset_reg and evict_age must fail on the mutants that CI's top mutant
# run left alive before they were extended
.PHONY: top-mutants-bad

top-mutants-bad:
	BUILD_ROOT=$(BUILD_ROOT) TOP_MUTANTS_BAD_WORK=$(CHECK_WORK)/top_mutants_bad tests/top_mutants_bad.sh

# ---- release checks on the final netlists -----------------------------
.PHONY: bist-netlist bist-netlist-bad chain-description chain-description-bad

CHECK_WORK        ?= $(BUILD_ROOT)/checks
CHAIN_DESCRIPTION ?= $(BUILD_ROOT)/handoff/spc_top_chains.txt

bist-netlist:
	BUILD_ROOT=$(BUILD_ROOT) BIST_NETLIST_WORK=$(CHECK_WORK)/bist_netlist scripts/bist_netlist_sim.sh

bist-netlist-bad:
	BUILD_ROOT=$(BUILD_ROOT) BIST_BAD_WORK=$(CHECK_WORK)/bist_netlist_bad tests/bist_netlist_bad.sh

chain-description:
	$(CHECK_PYTHON) scripts/chain_description.py --build-root $(BUILD_ROOT) --out $(CHAIN_DESCRIPTION)

chain-description-bad:
	BUILD_ROOT=$(BUILD_ROOT) CHAIN_BAD_WORK=$(CHECK_WORK)/chain_description_bad tests/chain_description_bad.sh

# ---- hand-off SDC writer on bad inputs --------------------------------
.PHONY: handoff-sdc-bad

handoff-sdc-bad:
	BUILD_ROOT=$(BUILD_ROOT) HANDOFF_BAD_WORK=$(CHECK_WORK)/handoff_sdc_bad tests/handoff_sdc_bad.sh

# ---- drop map of the top ---------------------------------------------
# Tiles of the top's standard-cell nodes coloured by static drop, from the
# node voltages of its sign-off run
.PHONY: drop-picture

drop-picture: $(BUILD_ROOT)/spc_top/reports/plan.txt
	$(KLAYOUT) -zz -r flow/drop_image.py -rd ir_dir=$(BUILD_ROOT)/signoff/spc_top/ir \
	  -rd plan_file=$< -rd image=$(BUILD_ROOT)/spc_top/reports/drop.png -rd width=700 -rd supply=0.7
