# 1.166 GHz stepping by timing ECO rounds on the routed base

STEP = $(OUT)/step
STEP_BASE ?= $(OUT)/11_final
STEP_PERIOD = 857.6
STEP_SCRIPTS = $(SDC) flow/platform.tcl eco/common.tcl
STEP_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
STEP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

.PHONY: step_round1 step_gds step_signoff step_checks step_touch step_macros step_own_checks
step_round1: $(STEP)/round1.odb
step_gds: $(STEP)/round1.gds

# Extract the base
# STEP_BASE names the base database without its extension. Pointing it at a
# copy outside OUT keeps make from rebuilding the base's own stages.
$(STEP_BASE)_extract.hash: $(STEP_BASE).odb FORCE
	$(call hash,$< flow/platform.tcl flow/extract_db.tcl)

$(STEP_BASE).spef: $(STEP_BASE)_extract.hash
	IME_OUT=$(dir $(STEP_BASE)) IME_STAGE=$(notdir $(STEP_BASE)) $(OPENROAD) -threads $(THREADS) \
	  -log $(LOGS)/step_base_extract.log flow/extract_db.tcl

# Round 1: SLVT swaps, with no new placement or routing
$(STEP)/round1.hash: $(STEP_BASE).odb $(STEP_BASE).spef FORCE
	$(call hash,$< $(STEP_BASE).spef eco/round1.tcl $(STEP_SCRIPTS),$(STEP_PERIOD))

$(STEP)/round1.odb: $(STEP)/round1.hash
	IME_CLK_PERIOD=$(STEP_PERIOD) IME_ECO_IN=$(STEP_BASE).odb IME_ECO_SPEF=$(STEP_BASE).spef \
	  IME_ECO_OUT=$@ $(OPENROAD) -threads $(THREADS) -log $(LOGS)/step_round1.log eco/round1.tcl

# Stream the GDS of the last round
# The SLVT cells need their own layouts and LEF besides the base's.
STEP_GDS_CELLS = $(GDS_CELLS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
STEP_LEFS = $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# $(1) folder, $(2) DEF, $(3) GDS written, $(4) log name
define stream_slvt_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(STEP_LEFS) --reference-dir $(1)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ime -rd in_def=$(2) \
	  -rd in_files="$(STEP_GDS_CELLS)" -rd seal_file="" -rd out_file=$(3) \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$(4).log 2>&1 || { tail -20 $(LOGS)/$(4).log; rm -f $(3); exit 1; }
	@grep -c ERROR $(LOGS)/$(4).log | grep -qx 0 || { grep ERROR $(LOGS)/$(4).log | head; rm -f $(3); exit 1; }
endef

$(STEP)/round1.gds: $(STEP)/round1.odb
	$(call stream_slvt_gds,$(STEP),$(STEP)/round1.def,$@,step_gds)

# Own checks of the stepping
# Touched cells and SRAM places are compared with the base. The base's own
# checks then run on the last round, the SLVT share among them.
step_checks: step_touch step_macros step_own_checks

step_touch: $(STEP)/round1.odb
	IME_BASE_DB=$(STEP_BASE).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/step_touch.log scripts/eco_touch.tcl

step_macros: $(STEP)/round1.odb
	IME_BASE_DB=$(STEP_BASE).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/step_macros.log scripts/eco_macros.tcl

step_own_checks: $(STEP)/round1.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k own_checks FINAL_ODB=$< CHECK_OUT=$(STEP)/checks \
	  CHECK_LOGS=$(STEP)/checks/logs CHECK_PERIOD=$(STEP_PERIOD) SIGNOFF_OUT=$(STEP)/signoff

# Sign-off of the stepping
step_signoff: $(STEP)/round1.gds
	status=0; signoff run signoff/ime_step.toml -D out=$(OUT) -D base=$(STEP_BASE).odb -j $(STEP_SIGNOFF_JOBS) --out $(STEP)/signoff $(STEP_SIGNOFF_ARGS) \
	  > $(LOGS)/step_signoff.log 2>&1 || status=1; \
	  tail -60 $(LOGS)/step_signoff.log; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k step_checks || status=1; exit $$status
