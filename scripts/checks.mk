# Own checks of the targets that sign-off does not measure

FINAL_ODB ?= $(OUT)/11_final.odb
PLACED_ODB ?= $(OUT)/6_dpl.odb
CHECK_OUT ?= $(OUT)
CHECK_LOGS ?= $(LOGS)
CHECK_PERIOD ?= $(CLK_PERIOD)

.PHONY: own_checks scan_shift four_state utilization slvt clock_skew check_floorplan_final port_hold

own_checks: four_state scan_shift utilization slvt clock_skew check_floorplan_final port_hold

# Shift through every chain of the final netlist
# CHAIN_LENGTHS names the lengths that an ECO which adds scan flops states.
CHAIN_LENGTHS ?=
scan_shift: $(FINAL_ODB)
	THREADS=$(THREADS) bash scripts/scan_shift.sh $(FINAL_ODB) $(CHECK_OUT)/scan_shift $(CHAIN_LENGTHS)

# Unknown outputs of the RTL after reset
# FOUR_STATE_RTL names a revision's patched RTL. It must not be passed as
# RTL, which would resynthesize the base under the placed database.
FOUR_STATE_RTL ?= $(RTL)
four_state:
	RTL="$(FOUR_STATE_RTL)" bash scripts/four_state.sh $(CHECK_OUT)/four_state

# Utilization over the L, placed and final
utilization: $(PLACED_ODB) $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	IME_CHECK_DB=$(PLACED_ODB) $(OPENROAD) -log $(CHECK_LOGS)/utilization_placed.log scripts/utilization.tcl
	IME_CHECK_DB=$(FINAL_ODB) $(OPENROAD) -log $(CHECK_LOGS)/utilization_final.log scripts/utilization.tcl

# SLVT share of the final cells
slvt: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	IME_CHECK_DB=$(FINAL_ODB) $(OPENROAD) -log $(CHECK_LOGS)/slvt.log scripts/slvt.tcl

# Insertion delay and port register skew at both corners
# The port register budget follows the clock period that is checked.
clock_skew: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	status=0; \
	for corner in SS FF; do \
	  IME_CHECK_DB=$(FINAL_ODB) IME_CORNER=$$corner IME_OUT=$(CHECK_OUT) IME_CLK_PERIOD=$(CHECK_PERIOD) $(OPENROAD) -threads $(THREADS) \
	    -log $(CHECK_LOGS)/clock_skew_$$corner.log scripts/clock_skew.tcl || status=1; \
	done; \
	exit $$status

# Floorplan, chains and layers on the final database
check_floorplan_final: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	IME_CHECK_DB=$(FINAL_ODB) IME_CHECK_STAGE=final $(OPENROAD) -threads $(THREADS) \
	  -log $(CHECK_LOGS)/check_floorplan_final.log scripts/check_floorplan.tcl

# Hold of each port path at FF on sign-off's extraction
# SIGNOFF_OUT names the folder of the sign-off run of FINAL_ODB.
SIGNOFF_OUT ?= build/signoff/ime
port_hold: $(FINAL_ODB)
	@mkdir -p $(CHECK_LOGS)
	IME_CHECK_DB=$(FINAL_ODB) IME_CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef IME_CLK_PERIOD=$(CHECK_PERIOD) \
	  IME_OUT=$(CHECK_OUT) IME_PORT_HOLD=$(CHECK_OUT)/port_hold_FF.txt $(OPENROAD) -threads $(THREADS) \
	  -log $(CHECK_LOGS)/port_hold.log scripts/port_hold.tcl
