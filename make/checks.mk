# ======================================================================
# checks.mk
# Project checks outside the sign-off command
# ======================================================================

CHECK_STAGE     ?= 5_gpl
CHECK_THREADS   ?= 4
CHECK_OPENROAD  ?= openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_PYTHON    ?= python3

.PHONY: four-state four-state-rtl four-state-netlist scan-shift \
        check-floorplan check-floorplan-bad



# ---- four-state simulation -------------------------------------------
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	scripts/four_state_sim.sh rtl

four-state-netlist:
	scripts/four_state_sim.sh netlist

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
