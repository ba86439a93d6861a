# Speed grade at 1.200 GHz: a timing revision of the framing revision

# This file is not part of the build: the Makefile does not include it, and
# neither `make signoff` nor CI runs it. Its stages run with the files of
# commit 033d48b, on that commit's framing revision; the committed clock list
# names leaves of that layout.

# The revision keeps the framing revision's function, netlist logic, pins,
# outline, SRAM places and clock tree buffers, and is timed with clk at
# 833.3 ps. Its stages, each judged on its own extraction at every corner
# and mode:
#   measure  failing endpoints by class on the start (eco/fast/measure.tcl)
#            and both port-register figures (scripts/clock_skew.tcl)
#   clock    delay cells ahead of the committed leaves (eco/fast/clock.tcl,
#            eco/fast/clock_list.txt)
#   swap     LVT to SLVT swaps and upsizing on the failing paths
#            (eco/fast/swap.tcl)
#   closed   closing rounds with hold at SS, TT and FF to 5 ps (flow/close.sh,
#            flow/mend.tcl), run with the SLVT views read
#   recover  SLVT cells swapped back to LVT where their paths keep 15 ps
#            (eco/fast/recover.tcl)
#   final    fill as the framing revision's last stage puts it back
#            (eco/framing/finish.tcl)
# FAST_START names the start database without its extension; pointing it at
# a copy outside OUT keeps make from rebuilding the framing revision.
FAST = $(OUT)/fast
FAST_START ?= $(FRAMING)/final
FAST_PERIOD = 833.3
FAST_LIST = eco/fast/clock_list.txt
FAST_SCRIPTS = $(SDC) flow/platform.tcl flow/round.tcl eco/common.tcl eco/changes.tcl eco/fast/leakage.tcl
FAST_ENV = IME_OUT=$(FAST) IME_CLK_PERIOD=$(FAST_PERIOD) IME_THREADS=$(ECO_THREADS)

.PHONY: fast fast_measure fast_leaves fast_clock fast_swap fast_closed fast_final fast_gds
fast: $(FAST)/final.gds
fast_measure: $(FAST)/measure_SS.txt $(FAST)/measure_FF.txt
fast_clock: $(FAST)/clock.verdict
fast_swap: $(FAST)/swap.verdict
fast_closed: $(FAST)/closed.odb
fast_final: $(FAST)/final.odb
fast_gds: $(FAST)/final.gds

# Extraction of the start
$(FAST_START)_extract.hash: $(FAST_START).odb FORCE
	$(call hash,$< flow/platform.tcl flow/extract_db.tcl)

$(FAST_START).spef: $(FAST_START)_extract.hash
	IME_OUT=$(dir $(FAST_START)) IME_STAGE=$(notdir $(FAST_START)) $(OPENROAD) -threads $(THREADS) \
	  -log $(LOGS)/fast_start_extract.log flow/extract_db.tcl

# Measure the start at 833.3 ps: failing endpoints by class at SS, hold at
# FF, and the own clock check's figures at SS and FF (its failure on the
# port registers is the reason for the first clock change, so it does not
# stop the build here)
$(FAST)/measure_%.txt: $(FAST_START).spef eco/fast/measure.tcl
	@mkdir -p $(FAST)/logs
	IME_CHECK_DB=$(FAST_START).odb IME_CHECK_SPEF=$(FAST_START).spef IME_CORNER=$* IME_OUT=$(FAST) \
	  IME_CLK_PERIOD=$(FAST_PERIOD) IME_MEASURE=$@ $(OPENROAD) -threads $(THREADS) \
	  -log $(LOGS)/fast_measure_$*.log eco/fast/measure.tcl
	-IME_CHECK_DB=$(FAST_START).odb IME_CORNER=$* IME_OUT=$(FAST)/measure IME_CLK_PERIOD=$(FAST_PERIOD) \
	  $(OPENROAD) -threads $(THREADS) -log $(FAST)/logs/start_clock_skew_$*.log scripts/clock_skew.tcl
	grep -E "port registers within|insertion delay" $(FAST)/logs/start_clock_skew_$*.log

# Write the list of clock changes again (not part of the build)
# The list is committed; this shows how it was chosen.
fast_leaves: $(FAST_START).spef
	IME_CHECK_DB=$(FAST_START).odb IME_CHECK_SPEF=$(FAST_START).spef IME_CLK_PERIOD=$(FAST_PERIOD) \
	  IME_OUT=$(FAST) IME_LIST=$(FAST)/clock_list.txt $(OPENROAD) -threads $(THREADS) \
	  -log $(LOGS)/fast_leaves.log eco/fast/leaves.tcl

# Clock changes
$(FAST)/clock.hash: $(FAST_START).odb $(FAST_LIST) FORCE
	$(call hash,$< $(FAST_LIST) eco/fast/clock.tcl $(FAST_SCRIPTS),$(ECO_THREADS))

$(FAST)/clock.odb: $(FAST)/clock.hash
	$(FAST_ENV) IME_FAST_START=$(FAST_START).odb IME_FAST_LIST=$(FAST_LIST) IME_RESULT=clock \
	  $(OPENROAD) -threads $(ECO_THREADS) -log $(LOGS)/fast_clock.log eco/fast/clock.tcl

# Extraction and judgement of a routed database of the speed grade
# The framing revision's copies of the flow scripts read the SLVT views.
define fast_judged
$(FAST)/$(1)_extract.hash: $(FAST)/$(1).odb $(FRAMING_FLOW)/platform.tcl FORCE
	$$(call hash,$$< $(FRAMING_FLOW)/platform.tcl flow/platform.tcl flow/extract_db.tcl)

$(FAST)/$(1).spef: $(FAST)/$(1)_extract.hash
	$$(FAST_ENV) IME_STAGE=$(1) $$(OPENROAD) -threads $$(THREADS) -log $$(LOGS)/fast_$(1)_extract.log \
	  $(FRAMING_FLOW)/extract_db.tcl

$(FAST)/$(1)_judge.hash: $(FAST)/$(1).spef FORCE
	$$(call hash,$$< $(FRAMING_FLOW)/platform.tcl $$(JUDGE_SCRIPTS),$(FAST_PERIOD))

$(FAST)/$(1).verdict: $(FAST)/$(1)_judge.hash
	$$(FAST_ENV) bash $(FRAMING_FLOW)/judge.sh $(FAST)/$(1) $$@.new; test $$$$? -ne 2
	mv $$@.new $$@
endef
$(eval $(call fast_judged,clock))
$(eval $(call fast_judged,swap))
$(eval $(call fast_judged,recover))
$(eval $(call fast_judged,closed))

# Swaps and upsizing on the paths that still fail
$(FAST)/swap.hash: $(FAST)/clock.odb $(FAST)/clock.spef FORCE | $(FAST)/clock.verdict
	$(call hash,$< $(FAST)/clock.spef eco/fast/swap.tcl $(FAST_SCRIPTS),$(FAST_PERIOD) $(ECO_THREADS))

$(FAST)/swap.odb: $(FAST)/swap.hash
	$(FAST_ENV) IME_IN=clock IME_RESULT=swap $(OPENROAD) -threads $(ECO_THREADS) \
	  -log $(LOGS)/fast_swap.log eco/fast/swap.tcl

# Hold at every corner and closing rounds, as on the base
$(FAST)/closed.hash: $(FAST)/swap.odb $(FAST)/swap.verdict FORCE
	$(call hash,$< $(FAST)/swap.verdict $(FRAMING_FLOW)/platform.tcl $(FAST_SCRIPTS) flow/mend.tcl flow/close.sh flow/extract_db.tcl $(JUDGE_SCRIPTS),$(FAST_PERIOD) $(ECO_THREADS) $(CLOSE_ROUNDS))

$(FAST)/closed.odb: $(FAST)/closed.hash
	$(FAST_ENV) CLOSE_ROUNDS=$(CLOSE_ROUNDS) bash $(FRAMING_FLOW)/close.sh swap closed $(FAST)/swap.verdict

# Leakage recovery
$(FAST)/recover.hash: $(FAST)/closed.odb $(FAST)/closed.spef FORCE
	$(call hash,$< $(FAST)/closed.spef eco/fast/recover.tcl $(FAST_SCRIPTS),$(FAST_PERIOD))

$(FAST)/recover.odb: $(FAST)/recover.hash
	$(FAST_ENV) IME_IN=closed IME_RESULT=recover $(OPENROAD) -threads $(THREADS) \
	  -log $(LOGS)/fast_recover.log eco/fast/recover.tcl

# Fill and write the final database, DEF and netlist
# The recovered database must pass its judgement first.
$(FAST)/final.hash: $(FAST)/recover.odb $(FAST)/recover.verdict FORCE
	$(call hash,$< $(FAST)/recover.verdict $(FAST)/clock_fill.txt $(FAST)/clock_cells.txt eco/framing/finish.tcl eco/common.tcl flow/platform.tcl)

$(FAST)/final.odb: $(FAST)/final.hash
	awk '$$4 == "worst" && $$9 > 0 { failed = 1 } END { exit failed }' $(FAST)/recover.verdict || \
	  { echo "Error: the recovered database fails its judgement:"; grep ' fail ' $(FAST)/recover.verdict | head -40; exit 1; }
	$(FAST_ENV) IME_IN=recover IME_FRAMING_EDIT=clock $(OPENROAD) -threads $(THREADS) -log $(LOGS)/fast_final.log \
	  eco/framing/finish.tcl

$(FAST)/final.gds: $(FAST)/final.odb
	$(call stream_slvt_gds,$(FAST),$(FAST)/final.def,$@,fast_gds)

# Own checks of the speed grade
# Touched cells over the stepping's round, the framing change and this
# revision are judged against the base; this revision alone is counted
# against the framing revision too. The base's own checks run on the final
# database at 833.3 ps, with the framing revision's RTL and chain lengths.
.PHONY: fast_checks fast_touch fast_macros fast_own_checks fast_signoff handoff_fast
fast_checks: fast_touch fast_macros fast_own_checks

fast_touch: $(FAST)/final.odb
	IME_BASE_DB=$(STEP_BASE).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/fast_touch.log scripts/eco_touch.tcl
	IME_BASE_DB=$(FAST_START).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/fast_touch_change.log scripts/eco_touch.tcl

fast_macros: $(FAST)/final.odb
	IME_BASE_DB=$(STEP_BASE).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/fast_macros.log scripts/eco_macros.tcl

fast_own_checks: $(FAST)/final.odb $(FRAMING_SRC)/patched
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k own_checks FINAL_ODB=$< CHECK_OUT=$(FAST)/checks \
	  CHECK_LOGS=$(FAST)/checks/logs CHECK_PERIOD=$(FAST_PERIOD) SIGNOFF_OUT=$(FAST)/signoff FOUR_STATE_RTL="$(FRAMING_RTL)" \
	  CHAIN_LENGTHS=$(FRAMING)/eco1_chains.txt

# Sign-off of the speed grade
fast_signoff: $(FAST)/final.gds $(FRAMING)/cases/framing/faults.hex
	status=0; signoff run signoff/ime_fast.toml -D out=$(FAST) -D framing=$(FRAMING) -D start=$(FAST_START).odb \
	  -j $(SIGNOFF_JOBS) --out $(FAST)/signoff $(SIGNOFF_ARGS) > $(LOGS)/fast_signoff.log 2>&1 || status=1; \
	  tail -60 $(LOGS)/fast_signoff.log; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k fast_checks || status=1; exit $$status

# Hand-off views of the speed grade, at 833.3 ps
handoff_fast: $(FAST)/final.gds
	$(call handoff_views,$(FAST)/final,$(FAST)/handoff,IME_CLK_PERIOD=$(FAST_PERIOD),fast_handoff)
