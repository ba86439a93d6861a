# Framing revision of the 1.166 GHz stepping

# The revision's design description and bench name paths under
# build/ime/framing, so build it with the default OUT.
FRAMING = $(OUT)/framing
FRAMING_SRC = $(FRAMING)/src
FRAMING_PATCHES = eco/framing/rtl.patch eco/framing/tb.patch eco/framing/model.patch
FRAMING_RTL = $(sort $(addprefix $(FRAMING_SRC)/,$(RTL)) $(FRAMING_SRC)/rtl/ime_framing.v)
FRAMING_PERIOD = 857.6

.PHONY: framing framing_src framing_cases framing_synth
framing: framing_src framing_cases
framing_src: $(FRAMING_SRC)/patched
framing_cases: $(FRAMING)/cases/framing/faults.hex
framing_synth: $(FRAMING)/1_synth.v

# Copy the released sources and apply the patches
$(FRAMING)/src.hash: FORCE
	$(call hash,$(RTL) $(wildcard tb/*.v tb/*.sv model/*.py model/*.rst) $(FRAMING_PATCHES))

$(FRAMING_SRC)/patched: $(FRAMING)/src.hash
	rm -rf $(FRAMING_SRC)
	mkdir -p $(FRAMING_SRC)/model
	cp -r rtl tb $(FRAMING_SRC)/
	cp model/*.py model/*.rst $(FRAMING_SRC)/model/
	for patch in $(FRAMING_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --quiet --fuzz=0 --no-backup-if-mismatch -d $(FRAMING_SRC) < $$patch || exit 1; \
	done
	touch $@

# Check the patched model, then write the faults that the bench plays
$(FRAMING)/cases/framing/faults.hex: $(FRAMING_SRC)/patched
	python3 $(FRAMING_SRC)/model/selftest.py
	python3 $(FRAMING_SRC)/model/gen_cases.py --only framing $(FRAMING)/cases

# Synthesize the patched RTL with the released script at the stepping's period
$(FRAMING)/1_synth.hash: $(FRAMING_SRC)/patched FORCE
	$(call hash,$(FRAMING_RTL) flow/platform.tcl flow/synth.tcl flow/abc_speed.script,$(FRAMING_RTL) $(FRAMING_PERIOD))

$(FRAMING)/1_synth.v: $(FRAMING)/1_synth.hash
	IME_RTL="$(FRAMING_RTL)" IME_ABC_PERIOD=$(FRAMING_PERIOD) IME_UNIT_STAT=$(UNIT_STAT) IME_OUT=$(FRAMING) \
	  yosys -q -l $(LOGS)/framing_synth.log -c flow/synth.tcl
	@grep -A3 "Chip area" $(FRAMING)/reports/synth_stat.txt

# ECO of the revision on the stepping's final database
# The cones of the changed registers are read from the patched netlist
# (eco/framing/cones.py) and copied into the stepping (eco/framing/edit.tcl),
# whose changed nets are routed. Repair rounds follow as on the base: one
# at SS, TT and FF together and one for the pix_tlast port path at FF alone
# (eco/framing/repair.tcl), then the base's closing rounds until the
# judgement passes (flow/close.sh). Fill and the final views come last
# (eco/framing/finish.tcl).
FRAMING_START ?= $(STEP)/round1
FRAMING_REGISTERS = u_fill.beat_last_q_reg framing_reg u_regs.status_hold[18]_reg u_regs.status_q[18]_reg \
  ahb_hrdata[3]_reg
FRAMING_SCRIPTS = $(SDC) flow/platform.tcl flow/round.tcl eco/common.tcl eco/changes.tcl
# The start cells written by the edit keep their places in every later round
# (legalize in flow/round.tcl).
FRAMING_ENV = IME_OUT=$(FRAMING) IME_CLK_PERIOD=$(FRAMING_PERIOD) IME_THREADS=$(ECO_THREADS) \
  IME_FROZEN_CELLS=$(FRAMING)/eco1_cells.txt

.PHONY: framing_eco framing_closed framing_final framing_gds
framing_eco: $(FRAMING)/eco1.verdict
framing_closed: $(FRAMING)/closed.odb
framing_final: $(FRAMING)/final.odb
framing_gds: $(FRAMING)/final.gds

# The flow's judging and closing scripts, run with the SLVT views read
# The stepping holds SLVT cells, which the flow's own settings do not read.
# The scripts are copied unchanged beside a settings file that sources the
# flow's and adds SLVT to the flavours, since each sources the settings
# from its own folder.
FRAMING_FLOW = $(FRAMING)/flow
FRAMING_FLOW_SCRIPTS = flow/close.sh flow/mend.tcl flow/round.tcl flow/judge.sh flow/judge.tcl flow/extract_db.tcl

$(FRAMING_FLOW)/platform.tcl: flow/platform.tcl $(FRAMING_FLOW_SCRIPTS)
	@mkdir -p $(@D)
	cp $(FRAMING_FLOW_SCRIPTS) $(@D)/
	printf '# Written by eco/framing.mk: the flow settings with the SLVT views read too\nsource %s\nset flavours {L R SL}\n' \
	  $(CURDIR)/flow/platform.tcl > $@

# Cones of the changed registers
$(FRAMING)/cones.hash: $(FRAMING)/1_synth.v FORCE
	$(call hash,$< eco/framing/cones.py,$(FRAMING_REGISTERS))

$(FRAMING)/cones.txt: $(FRAMING)/cones.hash
	python3 eco/framing/cones.py $(FRAMING)/1_synth.v $@ $(foreach r,$(FRAMING_REGISTERS),'$(r)')

# Edit and route
$(FRAMING)/eco1.hash: $(FRAMING_START).odb $(FRAMING)/cones.txt FORCE
	$(call hash,$< $(FRAMING)/cones.txt eco/framing/edit.tcl $(FRAMING_SCRIPTS),$(ECO_THREADS))

$(FRAMING)/eco1.odb: $(FRAMING)/eco1.hash
	$(FRAMING_ENV) IME_FRAMING_START=$(FRAMING_START).odb IME_FRAMING_CONES=$(FRAMING)/cones.txt IME_RESULT=eco1 \
	  $(OPENROAD) -threads $(ECO_THREADS) -log $(LOGS)/framing_eco1.log eco/framing/edit.tcl

# Extraction and judgement of a routed database of the revision
define framing_judged
$(FRAMING)/$(1)_extract.hash: $(FRAMING)/$(1).odb $(FRAMING_FLOW)/platform.tcl FORCE
	$$(call hash,$$< $(FRAMING_FLOW)/platform.tcl flow/platform.tcl flow/extract_db.tcl)

$(FRAMING)/$(1).spef: $(FRAMING)/$(1)_extract.hash
	$$(FRAMING_ENV) IME_STAGE=$(1) $$(OPENROAD) -threads $$(THREADS) -log $$(LOGS)/framing_$(1)_extract.log \
	  $(FRAMING_FLOW)/extract_db.tcl

$(FRAMING)/$(1)_judge.hash: $(FRAMING)/$(1).spef FORCE
	$$(call hash,$$< $(FRAMING_FLOW)/platform.tcl $$(JUDGE_SCRIPTS),$(FRAMING_PERIOD))

$(FRAMING)/$(1).verdict: $(FRAMING)/$(1)_judge.hash
	$$(FRAMING_ENV) bash $(FRAMING_FLOW)/judge.sh $(FRAMING)/$(1) $$@.new; test $$$$? -ne 2
	mv $$@.new $$@
endef

# $(1) round kind, $(2) database read, $(3) database written
define framing_round
$(FRAMING)/$(3).hash: $(FRAMING)/$(2).odb $(FRAMING)/$(2).spef FORCE | $(FRAMING)/$(2).verdict
	$$(call hash,$$< $(FRAMING)/$(2).spef eco/framing/repair.tcl $$(FRAMING_SCRIPTS),$(FRAMING_PERIOD) $$(ECO_THREADS) $(1))

$(FRAMING)/$(3).odb: $(FRAMING)/$(3).hash
	$$(FRAMING_ENV) IME_FRAMING_ROUND=$(1) IME_IN=$(2) IME_RESULT=$(3) \
	  $$(OPENROAD) -threads $$(ECO_THREADS) -log $$(LOGS)/framing_$(3).log eco/framing/repair.tcl
endef
$(eval $(call framing_judged,eco1))
$(eval $(call framing_round,repair,eco1,eco2))
$(eval $(call framing_judged,eco2))
$(eval $(call framing_round,port,eco2,eco3))
$(eval $(call framing_judged,eco3))

# Closing rounds, as on the base
$(FRAMING)/closed.hash: $(FRAMING)/eco3.odb $(FRAMING)/eco3.verdict $(FRAMING)/eco2.verdict FORCE
	$(call hash,$< $(FRAMING)/eco3.verdict $(FRAMING)/eco2.verdict $(FRAMING_FLOW)/platform.tcl $(FRAMING_SCRIPTS) flow/mend.tcl flow/close.sh flow/extract_db.tcl $(JUDGE_SCRIPTS),$(FRAMING_PERIOD) $(ECO_THREADS) $(CLOSE_ROUNDS))

$(FRAMING)/closed.odb: $(FRAMING)/closed.hash
	$(FRAMING_ENV) CLOSE_ROUNDS=$(CLOSE_ROUNDS) bash $(FRAMING_FLOW)/close.sh eco3 closed $(FRAMING)/eco2.verdict

# Fill and write the final database, DEF and netlist
$(FRAMING)/final.hash: $(FRAMING)/closed.odb FORCE
	$(call hash,$< $(FRAMING)/eco1_fill.txt $(FRAMING)/eco1_cells.txt eco/framing/finish.tcl eco/common.tcl flow/platform.tcl)

$(FRAMING)/final.odb: $(FRAMING)/final.hash
	$(FRAMING_ENV) IME_IN=closed IME_FRAMING_EDIT=eco1 $(OPENROAD) -threads $(THREADS) -log $(LOGS)/framing_final.log \
	  eco/framing/finish.tcl

$(FRAMING)/final.gds: $(FRAMING)/final.odb
	$(call stream_slvt_gds,$(FRAMING),$(FRAMING)/final.def,$@,framing_gds)

# Own checks of the revision
# Touched cells (this change and the stepping's round together) and SRAM
# places are compared with the base; the base's own checks run on the final
# database at the stepping's period, with the patched RTL for the outputs
# after reset.
.PHONY: framing_checks framing_touch framing_macros framing_own_checks framing_signoff handoff_framing
framing_checks: framing_touch framing_macros framing_own_checks

# The running total is judged against the base; the change alone is
# counted against the stepping too.
framing_touch: $(FRAMING)/final.odb
	IME_BASE_DB=$(STEP_BASE).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/framing_touch.log scripts/eco_touch.tcl
	IME_BASE_DB=$(FRAMING_START).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/framing_touch_change.log scripts/eco_touch.tcl

framing_macros: $(FRAMING)/final.odb
	IME_BASE_DB=$(STEP_BASE).odb IME_CHECK_DB=$< $(OPENROAD) -log $(LOGS)/framing_macros.log scripts/eco_macros.tcl

framing_own_checks: $(FRAMING)/final.odb $(FRAMING_SRC)/patched
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k own_checks FINAL_ODB=$< CHECK_OUT=$(FRAMING)/checks \
	  CHECK_LOGS=$(FRAMING)/checks/logs CHECK_PERIOD=$(FRAMING_PERIOD) SIGNOFF_OUT=$(FRAMING)/signoff FOUR_STATE_RTL="$(FRAMING_RTL)" \
	  CHAIN_LENGTHS=$(FRAMING)/eco1_chains.txt

# Sign-off of the revision
framing_signoff: $(FRAMING)/final.gds $(FRAMING)/cases/framing/faults.hex
	status=0; signoff run signoff/ime_framing.toml -D out=$(FRAMING) -D start=$(FRAMING_START).odb -j $(SIGNOFF_JOBS) \
	  --out $(FRAMING)/signoff $(SIGNOFF_ARGS) > $(LOGS)/framing_signoff.log 2>&1 || status=1; \
	  tail -60 $(LOGS)/framing_signoff.log; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k framing_checks || status=1; exit $$status

# Hand-off views of the revision, at the stepping's period
handoff_framing: $(FRAMING)/final.gds
	$(call handoff_views,$(FRAMING)/final,$(FRAMING)/handoff,IME_CLK_PERIOD=$(FRAMING_PERIOD),framing_handoff)
