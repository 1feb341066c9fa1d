# Kit update and its trial ECO

# Every name is expanded at use, so the fragment can be included before WORK_HOME is set
KIT_PLATFORM = $(FLOW_HOME)/platforms/asap7
KIT_UPDATE = $(WORK_HOME)/kit_update
KIT_STAMP = $(WORK_HOME)/stamps/kit_update.hash
KIT_INPUTS = scripts/kit_update.py $(KIT_PLATFORM)/config.mk $(KIT_PLATFORM)/setRC.tcl \
  $(KIT_PLATFORM)/rcx_patterns.rules $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*)

# Routed database and parasitics of the trial ECO
TRIAL_ODB ?= $(WORK_HOME)/results/asap7/ipe/closed/6_final.odb
PARASITICS ?= extraction
TRIAL_ENV = FLOW_HOME=$(FLOW_HOME) ODB=$(TRIAL_ODB) SDC=constraints/ipe_func.sdc KIT=$(KIT_UPDATE) \
  SPEF_DIR=$(KIT_UPDATE)/trial PARASITICS=$(PARASITICS)

.PHONY: kit-update kit-update-selftest trial-eco trial-eco-selftest

# Derive the kit again only when the script or the installed kit changes
kit-update:
	@$(PYTHON) scripts/stamp.py $(KIT_STAMP) $(KIT_INPUTS)
	@if [ ! -f $(KIT_UPDATE)/manifest.json ] || [ $(KIT_STAMP) -nt $(KIT_UPDATE)/manifest.json ]; then \
	  echo "$(PYTHON) scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_UPDATE)"; \
	  $(PYTHON) scripts/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT_UPDATE); \
	else \
	  echo "kit-update: $(KIT_UPDATE) is up to date"; \
	fi

kit-update-selftest:
	$(PYTHON) scripts/kit_update.py --selftest

# Slack cost of the kit update on the routed design, which is never written back
trial-eco: kit-update
	$(TRIAL_ENV) REPORT=$(WORK_HOME)/reports/asap7/ipe/base/trial_eco.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/trial_eco.tcl

trial-eco-selftest: kit-update
	$(TRIAL_ENV) SELFTEST=1 REPORT=$(WORK_HOME)/reports/asap7/ipe/base/trial_eco_selftest.txt \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/trial_eco.tcl
