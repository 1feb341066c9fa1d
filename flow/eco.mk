# ECO round on the routed design

# Every name is expanded at use, so the fragment can be included before WORK_HOME is set
ECO_ODB ?= $(RESULTS)/6_final.odb
ECO_SDC ?= $(RESULTS)/6_final.sdc
ECO_SPEF_DIR ?= build/signoff/ipe/parasitics
ECO_LIB_DIR ?=
ECO_TCL ?=
ECO_VARIANT ?= eco
ECO_WORK_HOME ?= $(WORK_HOME)
ECO_BASELINE ?= SS:func
ECO_PASSES ?= FF:shift FF:func TT:shift TT:func SS:func
ECO_REPAIRS ?= clock slew hold
ECO_AFTER ?= $(STAMPS)/finish.done
ECO_BANNED ?= $(KIT_UPDATE)/banned_cells.txt
ECO_THREADS ?= 4

# Free memory to wait for ahead of each session, in GiB. A route session routes the whole block in
# detail, under ROUTE_ENV and ROUTE_CHECK of the Makefile: it peaked at 43.3 GiB on 14 threads, both in
# the routed round and in the kit-update ECO of r14 (runs/r14_route_memory.rst).
ECO_FREE_GB ?= 14
ECO_ROUTE_FREE_GB ?= 40

# Hold margin at every corner, in ps. Over a routed block, rerouting the touched nets and their
# neighbours moved slack by up to 7 ps, and new nets carry no wire until then.
ECO_HOLD_MARGIN ?= 10

# Clock-pin slew targets, in ps, by corner. The limit is 60 ps at TT. Leaf nets are wire bound and read
# only 6% less at FF (58.3 ps against 61.7 ps in r07), and routing may add a few ps. A pin moves to a
# leaf buffer within ECO_CLOCK_REACH um only, since a longer move adds more wire than it saves.
ECO_CLOCK_SLEW ?= FF:55 TT:57
ECO_CLOCK_REACH ?= 20

# Port-register skew targets, in ps, by corner, when ECO_REPAIRS names port. The limit is 50 ps (5% of
# the period) from the mean at every corner, and r08c read 50.9 ps at FF. Moves are made only where hold
# is repaired after them in the same session. A register moves to a leaf buffer of its own clock gate
# within ECO_PORT_REACH um: on r08, the register 54.4 ps late at FF had none within 20 um.
ECO_PORT_SKEW ?= FF:44 TT:44
ECO_PORT_REACH ?= 40

# Setup slack at the baseline's corner, in ps, under which a net is kept out of hold repair at the
# other corners. A hold buffer that FF repair put on bp_data[39] cost 42 ps at SS and took setup
# there from -54.6 to -67.6 ps.
ECO_SETUP_GUARD ?= 50

# Cell that pads the hold endpoints that repair leaves, and the setup it costs at SS, in ps: 25 to 34 ps
# under 3 fF in Liberty, with the 5% late derate on top. It gives 13 to 16 ps of hold at FF.
ECO_DELAY_CELL ?= BUFx3_ASAP7_75t_R
ECO_DELAY_COST ?= 35

# Liberty's slew limit of every cell pin, in ps, and the margin under it, in percent, from which the
# slew repair splits a routed net's late loads. r10c's round, split at the limit itself, left 59 pins at
# FF between 304 and 319.3 ps.
ECO_SLEW_LIMIT ?= 320
ECO_REPAIR_SLEW_MARGIN ?= 5

# Buffer that splits the nets over the slew limit, and the margin under the limit, in percent, from
# which loads go with the late ones
ECO_SLEW_BUFFER ?= BUFx12f_ASAP7_75t_L
ECO_SLEW_MARGIN ?= 20

# Nets that the repairs add are timed with the placement estimate until they are routed. Over r09c's
# routed design at FF, the routed slew of nets with 8 to 15 loads was at most 1.88 times the estimate,
# of nets with 16 to 31 loads 2.43 times, and of nets with 64 loads or more 3.6 times
# (runs/r10_slew_estimate.rst). An added net keeps at most ECO_ADDED_LOADS loads and an estimate
# ECO_ESTIMATE_MARGIN percent under the limit, which 1.88 times leaves under it.
ECO_ADDED_LOADS ?= 15
ECO_ESTIMATE_MARGIN ?= 50

# Setup repair at the baseline's corner and mode, by sizing and Vt swap only, when ECO_REPAIRS names
# setup. No buffer is added, since a new net has no wire until the route session and would read faster
# than it is, and pin swaps crash the resizer on a database read from disk. SLVT may reach
# ECO_SLVT_SHARE percent of the standard cells (doc/implementation.rst).
ECO_SETUP_SEQUENCE ?= sizeup,vt_swap
ECO_SLVT_SHARE ?= 28

# Setup margin of that repair, in ps. Routing the changed nets took 6.4 ps back from r08's round, and
# 27.6 ps from the kit-update ECO, whose sizing had stopped at 0.0 ps.
ECO_SETUP_MARGIN ?= 20

# The route session stops after global routing with 0, which leaves 6_1_fill.odb without detailed
# wires, and the round then writes no final views
ECO_DETAIL_ROUTE ?= 1

# Attempts of the route session. Detailed routing of a routed block can stop with DRT-1231 on a pin
# that lost its access point beside the new cells; the next attempt drops that pin's net too.
ECO_ROUTE_ATTEMPTS ?= 3

# Setup margin, in ps, of a last session that repairs by Vt swap alone on the routed design at the
# baseline's corner and mode, timed with the final report's extraction; empty leaves it out. Routing
# the changed nets took 26.3 ps from r13c's round, whose sizing had stopped at +20.0 ps, and the Vt swap
# changes no wire. ECO_SWAP_LIMIT bounds its swaps.
ECO_SWAP_MARGIN ?=
ECO_SWAP_LIMIT ?= 200

ECO_RESULTS = $(ECO_WORK_HOME)/results/asap7/ipe/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK_HOME)/reports/asap7/ipe/$(ECO_VARIANT)
ECO_STAMPS = $(ECO_WORK_HOME)/stamps
ECO_INPUTS = $(ECO_ODB) $(ECO_SDC) $(addprefix $(ECO_SPEF_DIR)/,SS.spef TT.spef FF.spef) $(ECO_TCL) \
  $(if $(ECO_LIB_DIR),$(wildcard $(ECO_LIB_DIR)/*)) flow/eco.mk flow/eco_round.tcl scripts/eco_route.tcl \
  scripts/eco_report.py constraints/ipe_func.sdc constraints/ipe_shift.sdc flow/config.mk flow/backend.mk \
  flow/dont_use.mk flow/route_layers.tcl flow/global_route.tcl flow/final_report.tcl
ECO_SETTINGS = $(ECO_VARIANT) $(ECO_LIB_DIR) $(ECO_BASELINE) $(ECO_PASSES) $(ECO_REPAIRS) $(ECO_HOLD_MARGIN) \
  $(ECO_CLOCK_SLEW) $(ECO_CLOCK_REACH) $(ECO_SETUP_GUARD) $(ECO_SLEW_BUFFER) $(ECO_SLEW_MARGIN) $(ECO_ESTIMATE_MARGIN) $(ECO_ADDED_LOADS) $(ECO_DELAY_CELL) $(ECO_DELAY_COST) \
  $(ECO_SETUP_SEQUENCE) $(ECO_SLVT_SHARE) $(ECO_SETUP_MARGIN) $(ECO_PORT_SKEW) $(ECO_PORT_REACH) $(ECO_DETAIL_ROUTE) $(ECO_SLEW_LIMIT) $(ECO_REPAIR_SLEW_MARGIN) $(ECO_SWAP_MARGIN) $(ECO_SWAP_LIMIT)
ECO_ORFS = $(ORFS) WORK_HOME=$(abspath $(ECO_WORK_HOME)) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
ECO_ENV = ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_LIB_DIR=$(if $(ECO_LIB_DIR),$(abspath $(ECO_LIB_DIR))) \
  ECO_REPAIRS="$(ECO_REPAIRS)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_CLOCK_SLEW="$(ECO_CLOCK_SLEW)" \
  ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) ECO_GUARD=$(abspath $(ECO_RESULTS))/6_eco_guard.txt \
  ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_ESTIMATE_MARGIN=$(ECO_ESTIMATE_MARGIN) ECO_ADDED_LOADS=$(ECO_ADDED_LOADS) ECO_DELAY_CELL=$(ECO_DELAY_CELL) ECO_DELAY_COST=$(ECO_DELAY_COST) ECO_ORIGINAL=$(abspath $(ECO_ODB)) \
  ECO_NETS=$(abspath $(ECO_RESULTS))/6_eco_nets.txt ECO_SETUP_SEQUENCE=$(ECO_SETUP_SEQUENCE) ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_PORT_SKEW="$(ECO_PORT_SKEW)" ECO_PORT_REACH=$(ECO_PORT_REACH) ECO_DETAIL_ROUTE=$(ECO_DETAIL_ROUTE) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_REPAIR_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) \
  ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) ECO_SWAP_LIMIT=$(ECO_SWAP_LIMIT)

.PHONY: eco-close eco-round eco-session eco-finish eco-swap eco-selftest

# The round repairs ECO_ODB, the routed database, and writes it as the flow variant ECO_VARIANT under
# ECO_WORK_HOME, from 6_1_fill.odb to 6_final.gds. flow/eco_round.tcl runs one session a step, on these:
#   ECO_STEP      CORNER:MODE (the timing-only ECO_BASELINE first, then ECO_PASSES) or route
#   ECO_INPUT, ECO_OUTPUT, ECO_REPORT   database read, database written, figures of the session
#   ECO_ORIGINAL  the routed database, against which routing finds the changed cells and nets
#   ECO_SPEF_DIR  SS.spef, TT.spef and FF.spef of ECO_ODB, as the sign-off extracts them
#   ECO_LIB_DIR   cell views of the corners under their platform names (empty: the platform's NLDM files)
#   ECO_TCL       Tcl sourced right after the first session reads the database, such as a kit update's swaps
#   ECO_REPAIRS   any of clock, port, slew, hold and setup (with hold); the settings above give their targets and cells
#   ECO_GUARD     nets that the baseline finds short of setup slack, which hold repair leaves alone
# ECO_AFTER is the stage that writes ECO_ODB; leave it empty for a copy.
eco-close:
	$(if $(ECO_AFTER),$(MAKE) --no-print-directory $(ECO_AFTER))
	@mkdir -p $(ECO_STAMPS)
	@echo "$(ECO_SETTINGS)" > $(ECO_STAMPS)/eco_settings.txt
	@$(PYTHON) scripts/stamp.py $(ECO_STAMPS)/eco.hash $(ECO_INPUTS) $(ECO_STAMPS)/eco_settings.txt
	@if [ -f $(ECO_STAMPS)/eco.done ] && [ $(ECO_STAMPS)/eco.done -nt $(ECO_STAMPS)/eco.hash ]; then \
	  echo "eco-close: $(ECO_RESULTS) is up to date"; \
	else \
	  rm -f $(ECO_STAMPS)/eco.done && $(MAKE) --no-print-directory eco-round && touch $(ECO_STAMPS)/eco.done; \
	fi

eco-round:
	@if [ "$(abspath $(ECO_RESULTS))/" = "$(abspath $(dir $(ECO_ODB)))/" ]; then \
	  echo "eco-close: ECO_VARIANT must name another folder than the one of ECO_ODB"; exit 1; \
	fi
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_eco_* $(ECO_REPORTS)/6_eco_* $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.*
	@input=$(abspath $(ECO_ODB)); edits="$(if $(ECO_TCL),$(abspath $(ECO_TCL)))"; index=0; \
	for step in $(addsuffix :base,$(ECO_BASELINE)) $(ECO_PASSES) route; do \
	  name=6_eco_$$(printf %02d $$index)_$$(echo $$step | tr : _ | sed 's/_base$$//'); \
	  output=$(abspath $(ECO_RESULTS))/$$name.odb; \
	  if [ $$step = route ]; then output=$(abspath $(ECO_RESULTS))/6_1_fill.odb; fi; \
	  $(MAKE) --no-print-directory eco-session ECO_SESSION="$$step $$name $$input $$output $$edits" || exit 1; \
	  input=$$output; edits=; index=$$((index + 1)); \
	done
	$(MAKE) --no-print-directory eco-finish
	$(if $(ECO_SWAP_MARGIN),$(MAKE) --no-print-directory eco-swap)

# The Vt swap session on the final database with its extraction, then the final report again
eco-swap:
	mkdir -p $(ECO_RESULTS)/swap_spef
	for corner in SS TT FF; do ln -sfn ../6_final.spef $(ECO_RESULTS)/swap_spef/$$corner.spef; done
	$(MAKE) --no-print-directory eco-session ECO_SPEF_DIR=$(ECO_RESULTS)/swap_spef \
	  ECO_SESSION="$(ECO_BASELINE):swap 6_eco_swap $(abspath $(ECO_RESULTS))/6_final.odb $(abspath $(ECO_RESULTS))/6_1_fill.odb"
	$(MAKE) --no-print-directory eco-finish

# The round's last steps after its route session: final report, GDS and the round's figures. After a
# failed route session that was run again alone (eco-session), this ends the round.
eco-finish:
ifeq ($(ECO_DETAIL_ROUTE),1)
	cp $(ECO_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_SDC) $(ECO_RESULTS)/6_final.sdc
	$(if $(wildcard $(dir $(ECO_ODB))1_2_yosys.v),cp $(dir $(ECO_ODB))1_2_yosys.v $(ECO_RESULTS)/)
	$(ECO_ORFS) do-6_report do-gds
else
	@echo "eco-close: ECO_DETAIL_ROUTE=$(ECO_DETAIL_ROUTE), so $(ECO_RESULTS)/6_1_fill.odb is routed globally only"
endif
	$(PYTHON) scripts/eco_report.py --clock-slew "$(ECO_CLOCK_SLEW)" $(if $(wildcard $(ECO_BANNED)),--banned $(ECO_BANNED)) \
	  $(ECO_REPORTS)/6_eco_*.tsv | tee $(ECO_REPORTS)/6_eco_round.txt

# Run one session of the round from the words STEP NAME INPUT OUTPUT and EDITS in ECO_SESSION. The
# round passes them one session at a time, and a failed session can be run again alone with its words.
eco-session:
	@set -- $(ECO_SESSION); step=$$1; name=$$2; \
	memory=$(ECO_FREE_GB); route_env=; if [ $$step = route ] && [ "$(ECO_DETAIL_ROUTE)" = 1 ]; then \
	  memory=$(ECO_ROUTE_FREE_GB); route_env="$(ROUTE_ENV)"; $(ROUTE_CHECK); fi; \
	while [ $$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $$memory ]; do \
	  echo "eco-close: waiting for $$memory GiB of free memory"; sleep 300; \
	done; \
	echo "eco-close: $$name"; mkdir -p $(ECO_RESULTS) $(ECO_REPORTS); \
	drop=$(abspath $(ECO_RESULTS))/6_eco_drop_nets.txt; attempt=$$([ -s $$drop ] && wc -l < $$drop || echo 0); attempt=$$((attempt + 1)); \
	until env $$route_env $(ECO_ENV) ECO_STEP=$$step ECO_INPUT=$$3 ECO_OUTPUT=$$4 ECO_TCL=$$5 ECO_REPORT=$(abspath $(ECO_REPORTS))/$$name.tsv \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=$$name; do \
	  if [ $$step != route ] || [ ! -s $$drop ] || [ $$attempt -ge $(ECO_ROUTE_ATTEMPTS) ] || \
	     [ $$(wc -l < $$drop) -lt $$attempt ]; then exit 1; fi; \
	  attempt=$$((attempt + 1)); echo "eco-close: $$name again, attempt $$attempt, with the nets of $$drop"; \
	done

eco-selftest:
	$(PYTHON) scripts/eco_report.py --selftest
