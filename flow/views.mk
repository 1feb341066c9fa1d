# Hand-off views

# Folders come from BUILD, since the fragment is read before WORK_HOME is set
VIEWS_HOME ?= $(abspath $(BUILD))/views
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_THREADS ?= 4
VIEWS_FREE_GB ?= 14
VIEWS_PROBES ?= bp_valid bp_ready

# Frozen design
VIEWS_RESULTS ?= $(abspath $(BUILD))/results/asap7/ipe/closed
VIEWS_SPEF_DIR ?= build/signoff/ipe/parasitics
VIEWS_LIB_DIR ?= $(VIEWS_PLATFORM)/lib/NLDM

# Kit update ECO, timed with the derived kit's Liberty
VIEWS_ECO_RESULTS ?= $(or $(KIT_ECO_RESULTS),$(abspath $(BUILD))/results/asap7/ipe/eco)
VIEWS_ECO_SPEF_DIR ?= build/signoff/ipe_eco/parasitics
VIEWS_ECO_LIB_DIR ?= $(abspath $(BUILD))/kit_update/lib

# One set of views: the make below is run once for each set
VIEWS_SET ?= base
VIEWS_SOURCE ?= $(VIEWS_RESULTS)
VIEWS_SOURCE_SPEF ?= $(VIEWS_SPEF_DIR)
VIEWS_SOURCE_LIB ?= $(VIEWS_LIB_DIR)
VIEWS_OUT = $(VIEWS_HOME)/$(VIEWS_SET)
VIEWS_STAMPS = $(VIEWS_HOME)/stamps/$(VIEWS_SET)
VIEWS_LOGS = $(VIEWS_HOME)/logs/$(VIEWS_SET)
VIEWS_MODEL_SDC = $(VIEWS_HOME)/ipe_func_model.sdc
VIEWS_ODB = $(VIEWS_SOURCE)/6_final.odb
VIEWS_MACRO_LIBS = $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(VIEWS_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
# Liberty of one corner under the platform's names, which the derived kit keeps
# A glob would read some groups twice, since both kits hold a second SIMPLE_RVT_FF file.
VIEWS_LIB_NAMES = AO_VT_CORNER_nldm_211120.lib.gz INVBUF_VT_CORNER_nldm_220122.lib.gz \
  OA_VT_CORNER_nldm_211120.lib.gz SEQ_VT_CORNER_nldm_220123.lib SIMPLE_VT_CORNER_nldm_211120.lib.gz
views_libs = $(foreach vt,LVT RVT SLVT,$(foreach name,$(VIEWS_LIB_NAMES), \
  $(VIEWS_SOURCE_LIB)/asap7sc7p5t_$(subst VT_CORNER,$(vt)_$(1),$(name)))) $(VIEWS_MACRO_LIBS)
views_spef = $(abspath $(firstword $(wildcard $(VIEWS_SOURCE_SPEF)/$(1).spef) $(VIEWS_SOURCE)/6_final.spef))
VIEWS_FILES = $(addprefix $(VIEWS_OUT)/,ipe.gds ipe.lef ipe.v ipe_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),ipe_$(corner).lib ipe_$(corner).spef) $(foreach mode,$(VIEWS_MODES),ipe_$(mode).sdc))

# Wait for free memory before a session of the whole design
VIEWS_WAIT = while [ $$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(VIEWS_FREE_GB) ]; do \
  echo "views: waiting for $(VIEWS_FREE_GB) GB of free memory"; sleep 300; done
VIEWS_OPENROAD = $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit

.PHONY: views views-base views-eco views-set views-check views-check-selftest
.PRECIOUS: $(addprefix $(VIEWS_STAMPS)/,parasitics_%.hash liberty_%.hash timing_%.hash spef_%.hash sdc_%.hash)
.NOTPARALLEL: views-set

# The frozen design's views must be written; the ECO's only once its database exists
views: views-base views-eco

views-base:
	@echo "views: frozen design from $(VIEWS_RESULTS)"
	@$(MAKE) --no-print-directory views-set VIEWS_SET=base VIEWS_SOURCE=$(VIEWS_RESULTS) \
	  VIEWS_SOURCE_SPEF=$(VIEWS_SPEF_DIR) VIEWS_SOURCE_LIB=$(VIEWS_LIB_DIR)

views-eco:
	@if [ -f $(VIEWS_ECO_RESULTS)/6_final.odb ]; then \
	  echo "views: kit update ECO from $(VIEWS_ECO_RESULTS)"; \
	  $(MAKE) --no-print-directory views-set VIEWS_SET=eco VIEWS_SOURCE=$(VIEWS_ECO_RESULTS) \
	    VIEWS_SOURCE_SPEF=$(VIEWS_ECO_SPEF_DIR) VIEWS_SOURCE_LIB=$(VIEWS_ECO_LIB_DIR); \
	else \
	  echo "views: SKIPPED the kit update ECO, no database at $(VIEWS_ECO_RESULTS)/6_final.odb"; \
	fi

views-set: $(VIEWS_FILES)
	@$(PYTHON) scripts/views_check.py $(VIEWS_OUT) --probe-input $(word 1,$(VIEWS_PROBES)) \
	  --probe-output $(word 2,$(VIEWS_PROBES))

# Source stamps
$(VIEWS_STAMPS)/database.hash: FORCE
	@test -f $(VIEWS_ODB) || { echo "views: FAIL, no database at $(VIEWS_ODB)"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(VIEWS_ODB)
$(VIEWS_STAMPS)/parasitics_%.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(call views_spef,$*)
$(VIEWS_STAMPS)/liberty_%.hash: FORCE
	@test -z "$(filter-out $(wildcard $(call views_libs,$*)),$(call views_libs,$*))" || \
	  { echo "views: FAIL, missing $(filter-out $(wildcard $(call views_libs,$*)),$(call views_libs,$*))"; exit 1; }
	@$(PYTHON) scripts/stamp.py $@ $(call views_libs,$*)
$(VIEWS_HOME)/stamps/model_sdc.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ constraints/ipe_func.sdc scripts/views_sdc.py

# Functional constraints without a driver on the clock port
$(VIEWS_MODEL_SDC): $(VIEWS_HOME)/stamps/model_sdc.hash
	@$(PYTHON) scripts/views_sdc.py constraints/ipe_func.sdc $@

# GDS
$(VIEWS_STAMPS)/gds.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(VIEWS_SOURCE)/6_final.gds
$(VIEWS_OUT)/ipe.gds: $(VIEWS_STAMPS)/gds.hash
	@mkdir -p $(@D)
	@start=$$SECONDS; cp $(VIEWS_SOURCE)/6_final.gds $@.tmp && mv $@.tmp $@ && \
	echo "views: $(VIEWS_SET) gds, $$((SECONDS - start)) s"

# Abstract and netlists
$(VIEWS_STAMPS)/physical.hash: $(VIEWS_STAMPS)/database.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $< scripts/views_physical.tcl
$(VIEWS_OUT)/ipe.lef $(VIEWS_OUT)/ipe.v $(VIEWS_OUT)/ipe_physical.v &: $(VIEWS_STAMPS)/physical.hash
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@rm -f $(VIEWS_OUT)/ipe.lef $(VIEWS_OUT)/ipe.v $(VIEWS_OUT)/ipe_physical.v
	@$(VIEWS_WAIT)
	@echo "views: $(VIEWS_SET) abstract and netlists of $(VIEWS_ODB)"
	@start=$$SECONDS; \
	ODB=$(VIEWS_ODB) LEF=$(VIEWS_OUT)/ipe.lef.tmp NETLIST=$(VIEWS_OUT)/ipe.v.tmp \
	  NETLIST_PHYSICAL=$(VIEWS_OUT)/ipe_physical.v.tmp \
	  $(VIEWS_OPENROAD) scripts/views_physical.tcl > $(VIEWS_LOGS)/physical.log 2>&1 || \
	  { tail -20 $(VIEWS_LOGS)/physical.log; exit 1; }; \
	grep '^views_' $(VIEWS_LOGS)/physical.log; \
	for name in ipe.lef ipe.v ipe_physical.v; do mv $(VIEWS_OUT)/$$name.tmp $(VIEWS_OUT)/$$name; done; \
	echo "views: $(VIEWS_SET) abstract and netlists, $$((SECONDS - start)) s"

# Timing model at one corner, with only that corner's Liberty and parasitics loaded
# Every session clears the flow's IPE_SCAN_EN_FREE, so that functional mode holds scan_en at 0 as sign-off does.
$(VIEWS_STAMPS)/timing_%.hash: $(VIEWS_STAMPS)/database.hash $(VIEWS_STAMPS)/parasitics_%.hash \
  $(VIEWS_STAMPS)/liberty_%.hash $(VIEWS_MODEL_SDC) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) scripts/views_timing.tcl
$(VIEWS_OUT)/ipe_%.lib: $(VIEWS_STAMPS)/timing_%.hash
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@rm -f $@
	@$(VIEWS_WAIT)
	@echo "views: $(VIEWS_SET) $* timing model, $(words $(call views_libs,$*)) Liberty files from $(VIEWS_SOURCE_LIB)"
	@start=$$SECONDS; \
	env -u IPE_SCAN_EN_FREE ODB=$(VIEWS_ODB) LIBS="$(call views_libs,$*)" CORNER=$* SPEF=$(call views_spef,$*) \
	  SDC=$(VIEWS_MODEL_SDC) LIBERTY=$@.tmp \
	  $(VIEWS_OPENROAD) scripts/views_timing.tcl > $(VIEWS_LOGS)/timing_$*.log 2>&1 || \
	  { grep -v STA-1212 $(VIEWS_LOGS)/timing_$*.log | tail -20; exit 1; }; \
	grep '^views_' $(VIEWS_LOGS)/timing_$*.log; \
	mv $@.tmp $@; \
	echo "views: $(VIEWS_SET) $* timing model, $$((SECONDS - start)) s"

# Parasitics of one corner
# The copy has a stamp of its own, since make remade an output whose stamp another stage had updated first.
$(VIEWS_STAMPS)/spef_%.hash: $(VIEWS_STAMPS)/parasitics_%.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $<
$(VIEWS_OUT)/ipe_%.spef: $(VIEWS_STAMPS)/spef_%.hash
	@mkdir -p $(@D)
	@start=$$SECONDS; cp $(call views_spef,$*) $@.tmp && mv $@.tmp $@ && \
	echo "views: $(VIEWS_SET) $* parasitics from $(call views_spef,$*), $$((SECONDS - start)) s"

# Constraints of one mode as read on the database, with the slow corner's parasitics
$(VIEWS_STAMPS)/sdc_%.hash: $(VIEWS_STAMPS)/database.hash $(VIEWS_STAMPS)/parasitics_SS.hash \
  $(VIEWS_STAMPS)/liberty_SS.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) constraints/ipe_$*.sdc /opt/signoff/sdc.tcl \
	  scripts/views_sdc.tcl
$(VIEWS_OUT)/ipe_%.sdc: $(VIEWS_STAMPS)/sdc_%.hash
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@rm -f $@
	@$(VIEWS_WAIT)
	@echo "views: $(VIEWS_SET) $* constraints"
	@start=$$SECONDS; \
	env -u IPE_SCAN_EN_FREE ODB=$(VIEWS_ODB) LIBS="$(call views_libs,SS)" SPEF=$(call views_spef,SS) \
	  SDC=constraints/ipe_$*.sdc MODE=$* OUTPUT=$@.tmp \
	  $(VIEWS_OPENROAD) scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || \
	  { grep -v STA-1212 $(VIEWS_LOGS)/sdc_$*.log | tail -20; exit 1; }; \
	mv $@.tmp $@; \
	echo "views: $(VIEWS_SET) $* constraints, $$((SECONDS - start)) s"

# Check every written set; the self-test spoils copies of the frozen design's views
views-check:
	status=0; \
	for folder in $(VIEWS_HOME)/base $(wildcard $(VIEWS_HOME)/eco); do \
	  $(PYTHON) scripts/views_check.py $$folder --probe-input $(word 1,$(VIEWS_PROBES)) \
	    --probe-output $(word 2,$(VIEWS_PROBES)) || status=1; \
	done; \
	exit $$status

views-check-selftest:
	$(PYTHON) scripts/views_check.py $(VIEWS_HOME)/base --selftest --probe-input $(word 1,$(VIEWS_PROBES)) \
	  --probe-output $(word 2,$(VIEWS_PROBES))
