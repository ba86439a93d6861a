# ime build

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OUT ?= build/ime
RTL ?= $(sort $(wildcard rtl/*.v))
CLK_PERIOD ?= 892.8
ABC_PERIOD ?= 857.6
UNIT_STAT ?= 1
THREADS ?= 4
PLACE_THREADS ?= 8

export IME_OUT := $(OUT)
export IME_CLK_PERIOD := $(CLK_PERIOD)

OPENROAD = openroad -no_init -no_splash -exit
LOGS = $(OUT)/logs
SDC = flow/ime.sdc

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan pdn scan place report congestion ir picture check check_floorplan clean FORCE

all: place report check check_floorplan

ci:
	bash scripts/ci.sh

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
scan: $(OUT)/4_scan.odb
place: $(OUT)/6_dpl.odb

# Rewrite a stage's hash only when the content of its inputs changes
# A new checkout gives every file a new date, so stages follow content.
# Each make writes its own scratch file, so that two makes in one build
# folder can check the same stage side by side.
define hash
	@mkdir -p $(@D) $(LOGS)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; \
	  else mv $@.new.$$$$ $@; echo "$(notdir $@): inputs changed"; fi
endef

# Synthesis
$(OUT)/1_synth.hash: FORCE
	$(call hash,$(RTL) flow/platform.tcl flow/synth.tcl flow/abc_speed.script,$(RTL) $(ABC_PERIOD))

$(OUT)/1_synth.v: $(OUT)/1_synth.hash
	IME_RTL="$(RTL)" IME_ABC_PERIOD=$(ABC_PERIOD) IME_UNIT_STAT=$(UNIT_STAT) \
	  yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(OUT)/reports/synth_stat.txt

# Floorplan, grid and scan flops
$(OUT)/2_floorplan.hash: $(OUT)/1_synth.v FORCE
	$(call hash,$< flow/platform.tcl flow/floorplan.tcl)

$(OUT)/2_floorplan.odb: $(OUT)/2_floorplan.hash
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(OUT)/3_pdn.hash: $(OUT)/2_floorplan.odb FORCE
	$(call hash,$< flow/platform.tcl flow/pdn.tcl)

$(OUT)/3_pdn.odb: $(OUT)/3_pdn.hash
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(OUT)/4_scan.hash: $(OUT)/3_pdn.odb FORCE
	$(call hash,$< flow/platform.tcl flow/scan.tcl)

$(OUT)/4_scan.odb: $(OUT)/4_scan.hash
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/4_scan.log flow/scan.tcl

# Placement
$(OUT)/5_gpl.hash: $(OUT)/4_scan.odb FORCE
	$(call hash,$< flow/platform.tcl flow/global_place.tcl)

$(OUT)/5_gpl.odb: $(OUT)/5_gpl.hash
	$(OPENROAD) -threads $(PLACE_THREADS) -log $(LOGS)/5_gpl.log flow/global_place.tcl

$(OUT)/6_dpl.hash: $(OUT)/5_gpl.odb FORCE
	$(call hash,$< $(SDC) flow/platform.tcl flow/detail_place.tcl,$(CLK_PERIOD))

$(OUT)/6_dpl.odb: $(OUT)/6_dpl.hash
	$(OPENROAD) -threads $(PLACE_THREADS) -log $(LOGS)/6_dpl.log flow/detail_place.tcl

# Placed timing and utilization
report: $(OUT)/6_dpl.odb
	IME_MODE=func IME_CORNER=SS $(OPENROAD) -threads $(THREADS) -log $(LOGS)/report_func_SS.log flow/report_place.tcl
	IME_MODE=shift IME_CORNER=SS $(OPENROAD) -threads $(THREADS) -log $(LOGS)/report_shift_SS.log flow/report_place.tcl
	IME_MODE=func IME_CORNER=FF $(OPENROAD) -threads $(THREADS) -log $(LOGS)/report_func_FF.log flow/report_place.tcl

congestion: $(OUT)/6_dpl.odb
	$(OPENROAD) -threads $(PLACE_THREADS) -log $(LOGS)/congestion.log flow/congestion.tcl

ir: $(OUT)/6_dpl.odb
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/report_ir.log flow/report_ir.tcl

# Layout picture of the placed design
picture: $(OUT)/6_dpl.odb
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/dump_boxes.log flow/dump_boxes.tcl
	python3 scripts/layout_picture.py $(OUT)/boxes.txt $(OUT)/layout.png

# Constraint, macro and supply checks on the placed database
check: $(OUT)/6_dpl.odb
	IME_MODE=func $(OPENROAD) -threads $(THREADS) -log $(LOGS)/check_func.log flow/check.tcl
	IME_MODE=shift $(OPENROAD) -threads $(THREADS) -log $(LOGS)/check_shift.log flow/check.tcl

# Floorplan and scan targets on the placed database
check_floorplan: $(OUT)/6_dpl.odb
	IME_CHECK_DB=$(OUT)/6_dpl.odb $(OPENROAD) -threads $(THREADS) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

clean:
	rm -rf $(OUT)

# Scan chains and clock tree
.PHONY: stitch cts report_cts
CTS_THREADS ?= 6
stitch: $(OUT)/7_stitch.odb
cts: $(OUT)/8_cts.odb

$(OUT)/7_stitch.hash: $(OUT)/6_dpl.odb FORCE
	$(call hash,$< $(SDC) flow/platform.tcl flow/stitch.tcl,$(CLK_PERIOD))

$(OUT)/7_stitch.odb: $(OUT)/7_stitch.hash
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/7_stitch.log flow/stitch.tcl

$(OUT)/8_cts.hash: $(OUT)/7_stitch.odb FORCE
	$(call hash,$< $(SDC) flow/platform.tcl flow/cts.tcl flow/clock_plan.tcl flow/clock_util.tcl flow/strips.tcl flow/scan_enable.tcl flow/clock_leaves.tcl flow/balance_ports.tcl,$(CLK_PERIOD))

$(OUT)/8_cts.odb: $(OUT)/8_cts.hash
	$(OPENROAD) -threads $(CTS_THREADS) -log $(LOGS)/8_cts.log flow/cts.tcl

# Timing after the tree by mode
report_cts: $(OUT)/8_cts.odb
	IME_MODE=func $(OPENROAD) -threads $(THREADS) -log $(LOGS)/report_cts_func.log flow/report_cts.tcl
	IME_MODE=shift $(OPENROAD) -threads $(THREADS) -log $(LOGS)/report_cts_shift.log flow/report_cts.tcl

# Clock tree picture of the built tree
.PHONY: picture_clock
picture_clock: $(OUT)/8_cts.odb
	IME_STAGE=8_cts $(OPENROAD) -threads $(THREADS) -log $(LOGS)/dump_clock.log flow/dump_clock.tcl
	python3 scripts/clock_picture.py $(OUT)/clock_tree.txt doc/images/ime_clock_tree.png

# Routing, filler and GDS
.PHONY: grt drt final gds signoff own_checks
ROUTE_THREADS ?= 8
DRT_THREADS ?= 14
grt: $(OUT)/9_grt.odb
drt: $(OUT)/10_drt.odb
final: $(OUT)/11_final.odb
gds: $(OUT)/11_final.gds

$(OUT)/9_grt.hash: $(OUT)/8_cts.odb FORCE
	$(call hash,$< $(SDC) flow/platform.tcl flow/global_route.tcl,$(CLK_PERIOD))

$(OUT)/9_grt.odb: $(OUT)/9_grt.hash
	$(OPENROAD) -threads $(ROUTE_THREADS) -log $(LOGS)/9_grt.log flow/global_route.tcl

$(OUT)/10_drt.hash: $(OUT)/9_grt.odb FORCE
	$(call hash,$< flow/platform.tcl flow/detail_route.tcl,$(DRT_THREADS))

$(OUT)/10_drt.odb: $(OUT)/10_drt.hash
	IME_THREADS=$(DRT_THREADS) $(OPENROAD) -threads $(DRT_THREADS) -log $(LOGS)/10_drt.log flow/detail_route.tcl

# Repair rounds on the routed database
# Each round reads the extraction of the database before it and ends with
# the judgement of its own result at every corner and mode
# (flow/judge.sh). Rounds 1 and 2 repair slew, hold and setup
# (flow/repair_round.tcl), round 3 hold on the input port paths at FF alone
# (flow/repair_ports.tcl). The closing rounds then mend until the judgement
# passes, or stop the build with the failing endpoints (flow/close.sh).
.PHONY: eco eco2 eco3 closed
ECO_THREADS ?= 14
eco: $(OUT)/10_eco.verdict
eco2: $(OUT)/10_eco2.verdict
eco3: $(OUT)/10_eco3.verdict
closed: $(OUT)/10_closed.odb
ROUND_SCRIPTS = $(SDC) flow/platform.tcl flow/round.tcl
JUDGE_SCRIPTS = $(SDC) flow/platform.tcl flow/judge.tcl flow/judge.sh

# Extraction and judgement of a routed database
define judged
$(OUT)/$(1)_extract.hash: $(OUT)/$(1).odb FORCE
	$$(call hash,$$< flow/platform.tcl flow/extract_db.tcl)

$(OUT)/$(1).spef: $(OUT)/$(1)_extract.hash
	IME_STAGE=$(1) $$(OPENROAD) -threads $$(THREADS) -log $$(LOGS)/$(1)_extract.log flow/extract_db.tcl

$(OUT)/$(1)_judge.hash: $(OUT)/$(1).spef FORCE
	$$(call hash,$$< $$(JUDGE_SCRIPTS),$$(CLK_PERIOD))

$(OUT)/$(1).verdict: $(OUT)/$(1)_judge.hash
	bash flow/judge.sh $(OUT)/$(1) $$@.new; test $$$$? -ne 2
	mv $$@.new $$@
endef

# $(1) round, $(2) database read, $(3) database written, $(4) scripts,
# $(5) the verdict on the database read
define repair_round
$(OUT)/$(3).hash: $(OUT)/$(2).odb $(OUT)/$(2).spef FORCE | $(5)
	$$(call hash,$$< $(OUT)/$(2).spef $$(ROUND_SCRIPTS) $(4),$$(CLK_PERIOD) $$(ECO_THREADS) $(1))

$(OUT)/$(3).odb: $(OUT)/$(3).hash
	IME_ROUND=$(1) IME_IN=$(2) IME_RESULT=$(3) IME_THREADS=$$(ECO_THREADS) $$(OPENROAD) -threads $$(ECO_THREADS) \
	  -log $$(LOGS)/$(3).log $(firstword $(4))
endef
$(eval $(call judged,10_drt))
$(eval $(call repair_round,1,10_drt,10_eco,flow/repair_round.tcl flow/eco_clock.tcl flow/clock_util.tcl flow/port_paths.tcl,))
$(eval $(call judged,10_eco))
$(eval $(call repair_round,2,10_eco,10_eco2,flow/repair_round.tcl,$(OUT)/10_eco.verdict))
$(eval $(call judged,10_eco2))
$(eval $(call repair_round,3,10_eco2,10_eco3,flow/repair_ports.tcl,$(OUT)/10_eco2.verdict))
$(eval $(call judged,10_eco3))

# Closing rounds
$(OUT)/10_closed.hash: $(OUT)/10_eco3.odb $(OUT)/10_eco3.verdict $(OUT)/10_eco2.verdict FORCE
	$(call hash,$< $(OUT)/10_eco3.verdict $(OUT)/10_eco2.verdict $(ROUND_SCRIPTS) flow/mend.tcl flow/close.sh flow/extract_db.tcl $(JUDGE_SCRIPTS),$(CLK_PERIOD) $(ECO_THREADS) $(CLOSE_ROUNDS))

CLOSE_ROUNDS ?= 3
$(OUT)/10_closed.odb: $(OUT)/10_closed.hash
	CLOSE_ROUNDS=$(CLOSE_ROUNDS) IME_THREADS=$(ECO_THREADS) bash flow/close.sh 10_eco3 10_closed $(OUT)/10_eco2.verdict

$(OUT)/11_final.hash: $(OUT)/10_closed.odb FORCE
	$(call hash,$< flow/platform.tcl flow/finish.tcl)

$(OUT)/11_final.odb: $(OUT)/11_final.hash
	$(OPENROAD) -threads $(THREADS) -log $(LOGS)/11_final.log flow/finish.tcl

# Stream the GDS
# The technology file's LEF paths count from the DEF's folder. The fakeram
# views ship no layout, so those cells stay empty, as in any ASAP7 block.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef

$(OUT)/11_final.gds: $(OUT)/11_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(OUT)/klayout.lyt --lef-files $(LEFS) --reference-dir $(OUT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ime -rd in_def=$(OUT)/11_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/11_gds.log 2>&1 || { tail -20 $(LOGS)/11_gds.log; rm -f $@; exit 1; }
	@grep -c ERROR $(LOGS)/11_gds.log | grep -qx 0 || { grep ERROR $(LOGS)/11_gds.log | head; rm -f $@; exit 1; }

# Layout picture of the final GDS
# KLayout's Python module draws the signal metals with the platform's
# layer properties.
PYTHON_EXE ?= python3
.PHONY: picture_final
picture_final: $(OUT)/11_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp doc/images/ime_final.png 900

# Worst setup and hold paths of a routed database
# One corner a session, on the database's extraction (scripts/path_excerpts.tcl).
# The excerpts are written to runs/excerpts/ and committed with the run's
# record; EXCERPT_DB and RUN name another database and run. A stepping
# round that only swaps cells keeps every wire, so its excerpts may read
# the base's extraction (EXCERPT_SPEF). EXCERPT_PERIOD sets the period of
# clk without touching the stages' CLK_PERIOD.
EXCERPT_DB ?= $(OUT)/11_final
EXCERPT_SPEF ?= $(EXCERPT_DB).spef
EXCERPT_PERIOD ?= $(CLK_PERIOD)
RUN ?= route-7
.PHONY: excerpts
excerpts: $(EXCERPT_SPEF)
	@mkdir -p runs/excerpts
	for corner in SS TT FF; do \
	  IME_CHECK_DB=$(EXCERPT_DB).odb IME_CHECK_SPEF=$(EXCERPT_SPEF) IME_CORNER=$$corner IME_RUN=$(RUN) \
	    IME_CLK_PERIOD=$(EXCERPT_PERIOD) \
	    IME_EXCERPT=runs/excerpts/$(RUN)_$$corner.txt $(OPENROAD) -threads $(THREADS) \
	    -log $(LOGS)/excerpt_$(RUN)_$$corner.log scripts/path_excerpts.tcl || exit 1; \
	done

# Hand-off views of the base, the stepping and the revision
# The abstract, parasitics, constraints of both modes and a timing model for
# each corner, beside the GDS and the netlist. The stepping's views carry its
# 857.6 ps clock.
define handoff_views
	for view in physical SS TT FF; do \
	  IME_VIEW=$$view IME_HANDOFF_DB=$(1).odb IME_HANDOFF_DIR=$(2) $(3) $(OPENROAD) -threads $(THREADS) \
	    -log $(LOGS)/$(4)_$$view.log flow/handoff.tcl || exit 1; \
	done
	cp $(1).gds $(2)/ime.gds
	cp $(1).v $(2)/ime.v
	@ls -l $(2)
endef

.PHONY: handoff handoff_base handoff_step
handoff: handoff_base handoff_step handoff_framing
handoff_base: $(OUT)/11_final.gds
	$(call handoff_views,$(OUT)/11_final,$(OUT)/handoff,,handoff)
handoff_step: $(OUT)/step/round1.gds
	$(call handoff_views,$(OUT)/step/round1,$(OUT)/step/handoff,IME_CLK_PERIOD=$(STEP_PERIOD),step_handoff)

# Sign-off of the base, the stepping and the framing revision
# Every result is rebuilt from the checkout first, one stage at a time, so
# that no two detailed routes share the memory. Then the sign-off command
# and the project's own checks run on the base's final database, on the
# stepping's ECO round and on the revision, side by side with SIGNOFF_JOBS
# jobs each. A build that stops leaves the sign-off of what was built.
# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 5
.PHONY: base_signoff
signoff:
	-$(MAKE) -k $(OUT)/11_final.gds $(OUT)/step/round1.gds $(OUT)/framing/final.gds
	$(MAKE) -k -j3 -Otarget base_signoff step_signoff framing_signoff

base_signoff: $(OUT)/11_final.gds
	status=0; signoff run signoff/ime.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	  tail -60 $(LOGS)/signoff.log; $(MAKE) -k own_checks || status=1; exit $$status

-include scripts/checks.mk
-include eco/eco.mk
-include eco/framing.mk
-include scripts/picture.mk

# Note the processor and thread counts of each make in the build folder
$(shell mkdir -p $(LOGS) && echo "$$(date -u +%FT%TZ) make $(MAKECMDGOALS): $$(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2 | sed 's/^ //'), $$(nproc) cores, threads $(THREADS) place $(PLACE_THREADS) route $(ROUTE_THREADS) detail $(DRT_THREADS) eco $(ECO_THREADS)" >> $(LOGS)/machine.log)
