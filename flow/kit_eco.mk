# Kit update ECO

# Targets take the build folder from BUILD, since the fragment is read before WORK_HOME is set.
# KIT_ECO_AFTER is the stage that writes KIT_ECO_START; leave it empty for a copy.
KIT_ECO_HOME := $(abspath $(BUILD))/kit_eco
KIT_ECO_START ?= $(WORK_HOME)/results/asap7/ipe/closed/6_final.odb
KIT_ECO_AFTER ?= close
KIT_ECO_VARIANT = kit_eco
KIT_ECO_RESULTS = $(KIT_ECO_HOME)/results/asap7/ipe/$(KIT_ECO_VARIANT)
KIT_ECO_SPEF = $(KIT_ECO_HOME)/parasitics
# Floorplan of the frozen design, against which the floorplan checks judge the ECO; the closed variant
# that the ECO starts from has no floorplan database of its own
KIT_ECO_FLOORPLAN ?= $(WORK_HOME)/results/asap7/ipe/base/2_floorplan.odb

# Rounds of flow/eco.mk: the edits and the baseline at SS in the first session, then clock-pin slew,
# slew and hold at FF and TT in both modes, and setup by sizing at SS last. Each repair session records
# its corner before the repair, so the baseline needs no session at FF or TT, and the round compares
# setup against the one baseline it keeps.
# The round ends with the Vt swap session of flow/eco.mk at a 10 ps margin, as the routed round does:
# the derived kit takes 11.5 ps of setup from r13c at SS (trial ECO), and routing a round's changed nets
# gave back 26.3 ps of its sizing there. Each cell that the kit bans is banned at every Vt but the
# sequential ones, which the swap leaves, so an SLVT twin is never a banned cell.
# The settings go to the round in the environment, since a variable on make's command line would reach
# every session and source the edits in each. RCX_RULES must be on the command line to reach the final
# report over the platform's own setting.
KIT_ECO_ROUND = ECO_WORK_HOME=$(KIT_ECO_HOME) ECO_VARIANT=$(KIT_ECO_VARIANT) ECO_ODB=$(KIT_ECO_START) \
  ECO_BASELINE=SS:func ECO_REPAIRS="clock port slew hold setup" ECO_SWAP_MARGIN=10 \
  ECO_SDC=$(dir $(KIT_ECO_START))6_final.sdc ECO_SPEF_DIR=$(KIT_ECO_SPEF) ECO_LIB_DIR=$(KIT_UPDATE)/lib \
  ECO_TCL=$(CURDIR)/flow/kit_eco.tcl ECO_AFTER= ECO_BANNED=$(KIT_UPDATE)/banned_cells.txt \
  KIT=$(KIT_UPDATE) KIT_ECO_SDC=$(CURDIR)/constraints/ipe_func.sdc

.PHONY: eco eco-parasitics eco-structures eco-checks eco-checks-selftest

# Extract the start with the derived rules, once for the three corners, which share one rule set
eco-parasitics: kit-update
	$(if $(KIT_ECO_AFTER),$(MAKE) --no-print-directory $(KIT_ECO_AFTER))
	@$(PYTHON) scripts/stamp.py $(KIT_ECO_HOME)/parasitics.hash $(KIT_ECO_START) flow/kit_eco.tcl \
	  $(KIT_UPDATE)/setRC.tcl $(KIT_UPDATE)/rcx_patterns.rules
	@if [ -f $(KIT_ECO_SPEF)/FF.spef ] && [ $(KIT_ECO_SPEF)/FF.spef -nt $(KIT_ECO_HOME)/parasitics.hash ]; then \
	  echo "eco-parasitics: $(KIT_ECO_SPEF) is up to date"; \
	else \
	  mkdir -p $(KIT_ECO_SPEF) && rm -f $(KIT_ECO_SPEF)/*.spef && \
	  KIT=$(KIT_UPDATE) KIT_ECO_STEP=extract KIT_ECO_INPUT=$(KIT_ECO_START) KIT_ECO_SPEF=$(KIT_ECO_SPEF)/SS.spef \
	    $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit flow/kit_eco.tcl && \
	  ln -f $(KIT_ECO_SPEF)/SS.spef $(KIT_ECO_SPEF)/TT.spef && ln -f $(KIT_ECO_SPEF)/SS.spef $(KIT_ECO_SPEF)/FF.spef; \
	fi

# Decompositions of the four-input cells against their Liberty functions
eco-structures: kit-update
	KIT=$(KIT_UPDATE) KIT_ECO_STEP=structures $(OPENROAD) -no_init -exit flow/kit_eco.tcl

# Replacements, repair rounds, routing and the final views
eco: eco-structures eco-parasitics
	$(KIT_ECO_ROUND) $(MAKE) --no-print-directory eco-close RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules

# Measured results against the start, then the clock and floorplan checks on the ECO's database
KIT_ECO_REPORTS = $(KIT_ECO_HOME)/reports/asap7/ipe/$(KIT_ECO_VARIANT)
KIT_ECO_FINAL = $(KIT_ECO_RESULTS)/6_final.odb
eco-checks: eco
	@mkdir -p $(KIT_ECO_REPORTS)
	status=0; \
	START=$(KIT_ECO_START) ECO=$(KIT_ECO_FINAL) KIT=$(KIT_UPDATE) REPORT=$(KIT_ECO_REPORTS)/eco_check.txt \
	  $(OPENROAD) -no_init -exit scripts/eco_check.tcl || status=1; \
	for corner in SS TT FF; do \
	  $(ORFS_ENV) ODB=$(KIT_ECO_FINAL) SPEF=$(KIT_ECO_RESULTS)/6_final.spef SDC=constraints/ipe_func.sdc CORNER=$$corner \
	    $(OPENROAD) -no_init -threads $(ECO_THREADS) -exit scripts/check_clocks.tcl \
	    | tee $(KIT_ECO_REPORTS)/check_clocks_$$corner.txt || status=1; \
	done; \
	$(ORFS_ENV) ODB=$(KIT_ECO_FLOORPLAN) PLACED=$(KIT_ECO_FINAL) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | tee $(KIT_ECO_REPORTS)/check_floorplan.txt || status=1; \
	exit $$status

eco-checks-selftest: kit-update
	$(if $(KIT_ECO_AFTER),$(MAKE) --no-print-directory $(KIT_ECO_AFTER))
	KIT=$(KIT_UPDATE) KIT_ECO_STEP=structures SELFTEST=1 $(OPENROAD) -no_init -exit flow/kit_eco.tcl
	SELFTEST=1 START=$(KIT_ECO_START) KIT=$(KIT_UPDATE) $(OPENROAD) -no_init -exit scripts/eco_check.tcl
