# Firebrickle-IPE implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/ipe
NUM_CORES ?= 8
PYTHON ?= python3
OPENROAD ?= openroad

include flow/dont_use.mk
include flow/backend.mk
include flow/kit_update.mk
include flow/size.mk
include flow/views.mk
include flow/eco.mk
include flow/kit_eco.mk

WORK_HOME := $(abspath $(BUILD))
RESULTS := $(WORK_HOME)/results/asap7/ipe/base
LOGS := $(WORK_HOME)/logs/asap7/ipe/base
REPORTS := $(WORK_HOME)/reports/asap7/ipe/base
STAMPS := $(WORK_HOME)/stamps
CORE_AREA_FILE := $(WORK_HOME)/core_area.mk

# Synthesis reads the RTL in this order, the package first
VERILOG_FILES ?= $(abspath rtl/ipe_pkg.sv $(filter-out rtl/ipe_pkg.sv,$(sort $(wildcard rtl/*.sv))))

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" VERILOG_FILES="$(VERILOG_FILES)" \
  CORE_UTILIZATION= $(if $(wildcard $(CORE_AREA_FILE)),$(shell sed -n 's/^export \([A-Z_]*\) = \(.*\)/\1="\2"/p' $(CORE_AREA_FILE)))

ORFS_ENV = FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
  RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) PROJECT_DIR=$(CURDIR)

SYNTH_INPUTS = $(VERILOG_FILES) constraints/ipe_func.sdc flow/config.mk flow/dont_use.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth.hash scripts/core_area.tcl signoff/ipe.limits.toml flow/config.mk flow/dont_use.mk \
  flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl flow/route_layers.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.hash flow/pins.tcl flow/connect_supplies.tcl flow/config.mk flow/dont_use.mk
CTS_INPUTS = $(STAMPS)/place.hash flow/backend.mk flow/cts_pre.tcl flow/cts_post.tcl flow/sram_clock.tcl flow/scan_stitch.tcl constraints/ipe_func.sdc \
  flow/clock_timing.tcl flow/cts_stock_balance.tcl $(if $(filter 1,$(CTS_TRUNK)),flow/cts_trunk.tcl flow/cts_trunk_balance.tcl scripts/clock_tree.tcl)
ROUTE_INPUTS = $(STAMPS)/cts.hash flow/backend.mk flow/global_route.tcl
FINISH_INPUTS = $(STAMPS)/route.hash flow/final_report.tcl

.PHONY: all synth floorplan place cts route finish ci-flow check-floorplan check-selftest clean FORCE feed-points
.DEFAULT_GOAL := all
all: close

# Stage stamps hold a hash of their inputs and change only with them
$(STAMPS)/synth.hash: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_INPUTS)
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOORPLAN_INPUTS)
$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(PLACE_INPUTS)
$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(CTS_INPUTS)
$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ROUTE_INPUTS)
$(STAMPS)/finish.hash: $(STAMPS)/route.hash FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FINISH_INPUTS)

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	@echo "synth: yosys"
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Core outline from the synthesized area, at most the locked die area of signoff/ipe.limits.toml
DIE_AREA_MAX := $(shell awk '/figure = "die_area_um2"/ {found = 1} found && $$1 == "max" {print $$3; exit}' signoff/ipe.limits.toml)

# Floorplan, macros, taps, power grid and scan swap; the flow is called again to read the new outline
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	@echo "floorplan: core outline"
	$(ORFS_ENV) CORE_UTILIZATION=53 DIE_AREA_MAX=$(DIE_AREA_MAX) PLACE_SITE=asap7sc7p5t CORE_AREA_FILE=$(CORE_AREA_FILE) \
	  $(OPENROAD) -no_init -exit scripts/core_area.tcl
	@echo "floorplan: $$(cat $(CORE_AREA_FILE) | tr '\n' ' ')"
	$(MAKE) --no-print-directory floorplan-flow
	touch $@

.PHONY: floorplan-flow
floorplan-flow:
	$(ORFS) do-floorplan

# Global placement, pins and detailed placement
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

# Scan stitching, clock tree and post-tree repair
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# Steps after the tree again, from the tree saved by the last clock tree run
.PHONY: cts-resume
cts-resume:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_resume.tcl RUN_LOG_NAME_STEM=4_1_cts_resume
	$(ORFS) do-4_cts
	@$(PYTHON) scripts/stamp.py $(STAMPS)/cts.hash $(CTS_INPUTS)
	touch $(STAMPS)/cts.done

# Global routing, judged before detailed routing starts
.PHONY: global-route
global-route: $(STAMPS)/global_route.done
$(STAMPS)/global_route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing and filler cells, on a pinned thread count, with nothing large beside it. The router
# holds each batch of its workers until the batch ends, and under glibc's allocator what the batches
# freed stayed with the process: on a host of 47.2 GiB the route was killed without swap, and held
# 46.7 GiB resident with swap taking the rest. Under jemalloc (Debian's libjemalloc2), which returns
# freed memory to the system, the same route wrote the same wires at a peak of 41.8 GiB, and a round's
# route session at 43.3 GiB (runs/r14_route_memory.rst). Every session that routes in detail runs under
# ROUTE_ENV, and each stops at once where the allocator is missing, or where memory and swap together
# hold less than ROUTE_MEMORY_GB (GiB, as /proc/meminfo counts them): the 43.3 GiB peak and about
# 1.5 GiB for the system beside it.
ROUTE_THREADS ?= 14
ROUTE_MEMORY_GB ?= 45
ROUTE_ALLOCATOR ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(ROUTE_ALLOCATOR) MALLOC_CONF=background_thread:true
ROUTE_CHECK = if [ ! -f $(ROUTE_ALLOCATOR) ]; then \
	  echo "route: $(ROUTE_ALLOCATOR) is missing; install Debian's libjemalloc2 (apt-get install libjemalloc2)"; exit 1; fi; \
	total=$$(awk '/^(MemTotal|SwapTotal):/ {kb += $$2} END {print int(kb / 1048576)}' /proc/meminfo); \
	if [ "$$total" -lt $(ROUTE_MEMORY_GB) ]; then \
	  echo "route: memory and swap hold $$total GiB, under the $(ROUTE_MEMORY_GB) GiB that detailed routing needs"; exit 1; fi
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/global_route.done
	@$(ROUTE_CHECK)
	$(ROUTE_ENV) $(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final database, DEF, netlist and GDS
finish: $(STAMPS)/finish.done
$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/route.done
	$(ORFS) do-finish do-gds
	touch $@

# Clock-pin slew, port skew, slew, hold and setup repair of the routed database, as an ECO round
# (flow/eco.mk) into the flow variant 'closed', ending with a Vt swap for setup on the routed result.
# The flow's extraction serves every corner, since the kit has one set of RC rules and its SPEF equals
# the sign-off's.
CLOSED := $(WORK_HOME)/results/asap7/ipe/closed
CLOSE_SPEF_DIR := $(WORK_HOME)/parasitics
# Threads of the round's sessions, pinned so that the round repeats exactly
CLOSE_THREADS ?= 14
# Setup margin of the round's last session, a Vt swap on the routed design (flow/eco.mk), in ps
CLOSE_SWAP_MARGIN ?= 10
.PHONY: close
close: $(STAMPS)/finish.done
	mkdir -p $(CLOSE_SPEF_DIR)
	for corner in SS TT FF; do cmp -s $(RESULTS)/6_final.spef $(CLOSE_SPEF_DIR)/$$corner.spef || \
	  ln -f $(RESULTS)/6_final.spef $(CLOSE_SPEF_DIR)/$$corner.spef; done
	$(MAKE) --no-print-directory eco-close ECO_VARIANT=closed ECO_WORK_HOME=$(WORK_HOME) ECO_AFTER= ECO_THREADS=$(CLOSE_THREADS) \
	  ECO_ODB=$(RESULTS)/6_final.odb ECO_SDC=$(RESULTS)/6_final.sdc ECO_SPEF_DIR=$(CLOSE_SPEF_DIR) ECO_LIB_DIR= ECO_TCL= \
	  ECO_BASELINE=SS:func ECO_PASSES="FF:shift FF:func TT:shift TT:func SS:func" ECO_REPAIRS="clock port slew hold setup" \
	  ECO_SWAP_MARGIN=$(CLOSE_SWAP_MARGIN)

# Global placement without the timing loop, for CI; make place runs every placement step again
$(STAMPS)/global_place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) GPL_TIMING_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Through global placement, with the flow checks; the supply check legalizes a copy in memory first
GLOBAL_PLACED := $(RESULTS)/3_3_place_gp.odb
ci-flow: $(STAMPS)/global_place.done
	@echo "ci-flow: shift constraints"
	$(ORFS_ENV) ODB=$(GLOBAL_PLACED) SDC=constraints/ipe_shift.sdc \
	  $(OPENROAD) -no_init -exit scripts/read_sdc.tcl | tee $(LOGS)/ci_shift_sdc.log
	@echo "ci-flow: flow checks"
	$(ORFS_ENV) ODB=$(GLOBAL_PLACED) SDC=$(RESULTS)/2_floorplan.sdc LEGALIZE=1 \
	  $(OPENROAD) -no_init -threads 4 -exit scripts/check_flow.tcl | tee $(LOGS)/ci_check_flow.log
	$(PYTHON) scripts/check_logs.py $(LOGS)

# Continuous integration: sign-off of the sources beside the flow through global placement, then the
# flow checks, the early sign-off and the floorplan checks of the placed design side by side. Every part
# runs, each writes its own log, and any miss fails the target.
.PHONY: ci
ci:
	mkdir -p build/signoff
	status=0; start=$$SECONDS; \
	signoff run signoff/ipe.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci \
	  > build/signoff/ci.log 2>&1 & sources=$$!; \
	echo "ci: flow through global placement"; \
	$(MAKE) $(STAMPS)/global_place.done || status=1; \
	echo "ci: global placement done at $$((SECONDS - start)) s"; \
	echo "ci: flow checks, early sign-off and floorplan checks of the placed design"; \
	$(MAKE) ci-flow > build/signoff/ci_flow.log 2>&1 & flow=$$!; \
	signoff run signoff/ipe.toml --early $(GLOBAL_PLACED) --out build/signoff/early \
	  > build/signoff/early.log 2>&1 & early=$$!; \
	$(MAKE) check-floorplan PLACED_ODB=$(GLOBAL_PLACED) > build/signoff/ci_floorplan.log 2>&1 || status=1; \
	wait $$flow || status=1; \
	wait $$early || status=1; \
	for log in ci_flow early ci_floorplan; do echo "== build/signoff/$$log.log"; cat build/signoff/$$log.log; done; \
	echo "ci: placed design done at $$((SECONDS - start)) s"; \
	wait $$sources || status=1; \
	echo "== build/signoff/ci.log (sign-off of the sources)"; \
	cat build/signoff/ci.log; \
	echo "ci: done at $$((SECONDS - start)) s, status $$status"; \
	exit $$status

# Floorplan and scan targets on the placed design
PLACED_ODB ?= $(RESULTS)/3_place.odb
check-floorplan:
	$(ORFS_ENV) ODB=$(RESULTS)/2_floorplan.odb PLACED=$(PLACED_ODB) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# Slack per clock at the slow corner on the placed design
.PHONY: placed-timing
placed-timing: $(STAMPS)/place.done
	$(ORFS_ENV) ODB=$(RESULTS)/3_place.odb SDC=constraints/ipe_func.sdc \
	  $(OPENROAD) -no_init -exit scripts/placed_timing.tcl | tee $(REPORTS)/placed_timing.txt

# Each check fails on its bad inputs
check-selftest:
	$(PYTHON) scripts/check_logs.py --selftest
	$(PYTHON) scripts/check_size.py --selftest
	$(PYTHON) scripts/gate_scan_shift.py --selftest
	$(PYTHON) scripts/kit_update.py --selftest
	$(PYTHON) scripts/eco_report.py --selftest
	$(PYTHON) scripts/path_excerpts.py --selftest
	$(ORFS_ENV) SELFTEST=1 ODB=$(RESULTS)/3_3_place_gp.odb SDC=$(RESULTS)/2_floorplan.sdc \
	  $(OPENROAD) -no_init -exit scripts/check_flow.tcl
	$(ORFS_ENV) SELFTEST=1 ODB=$(RESULTS)/2_floorplan.odb PLACED=$(RESULTS)/3_place.odb \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(WORK_HOME)

# Supply feed points for the static drop, from the floorplan's M9 straps
feed-points: $(STAMPS)/floorplan.done
	ODB=$(RESULTS)/2_floorplan.odb FEED_POINTS=$(WORK_HOME)/feed_points.toml \
	  $(OPENROAD) -no_init -exit scripts/feed_points.tcl

# Picture of the routed design, with the supply straps above M4 hidden (runs/route.png is a copy)
PYTHON_EXE ?= python3
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_png.py $(CLOSED)/6_final.def $(REPORTS)/route.png 900

# Flow's slack of the routed database, one corner a session, with sign-off's parasitics where they exist
TIMING_ODB ?= $(CLOSED)/6_final.odb
TIMING_SPEF_DIR ?= build/signoff/ipe/parasitics
.PHONY: corner-timing
corner-timing:
	status=0; \
	for corner in SS TT FF; do \
	  spef=$(TIMING_SPEF_DIR)/$$corner.spef; [ -f $$spef ] || spef=$(SPEF); \
	  for mode in func shift; do \
	    $(ORFS_ENV) ODB=$(TIMING_ODB) SPEF=$$spef SDC=constraints/ipe_$$mode.sdc CORNER=$$corner MODE=$$mode \
	      REPORT=$(REPORTS)/corner_timing_$${mode}_$$corner.txt \
	      $(OPENROAD) -no_init -threads 4 -exit scripts/corner_timing.tcl > $(LOGS)/corner_timing_$${mode}_$$corner.log || status=1; \
	    cat $(REPORTS)/corner_timing_$${mode}_$$corner.txt || status=1; \
	  done; \
	done; \
	exit $$status

# Own checks on the final design
SPEF := $(CLOSED)/6_final.spef
.PHONY: signoff own-checks check-clocks check-size check-scan check-reset
check-clocks:
	status=0; \
	for corner in SS TT FF; do \
	  $(ORFS_ENV) ODB=$(CLOSED)/6_final.odb SPEF=$(SPEF) SDC=constraints/ipe_func.sdc CORNER=$$corner \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/check_clocks.tcl | tee $(REPORTS)/check_clocks_$$corner.txt || status=1; \
	done; \
	exit $$status

# Clock trunk study on the placed design, without repair, judged at each corner with placement parasitics
TRUNK_HOME = $(WORK_HOME)/trunk
.PHONY: trunk-study
trunk-study:
	@test -f $(RESULTS)/3_place.odb || { echo "trunk-study: FAIL, no placed design at $(RESULTS)/3_place.odb"; exit 1; }
	mkdir -p $(TRUNK_HOME)
	$(ORFS_ENV) RESULTS_DIR=$(TRUNK_HOME) PLACE_ODB=$(RESULTS)/3_place.odb PLACE_SDC=$(RESULTS)/3_place.sdc \
	  IPE_SDC=$(abspath constraints/ipe_func.sdc) IPE_SCAN_EN_FREE=1 DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  OUT_ODB=$(TRUNK_HOME)/4_1_trunk.odb $(OPENROAD) -no_init -threads 4 -exit scripts/trunk_study.tcl \
	  | tee $(TRUNK_HOME)/trunk_study.log
	status=0; \
	for corner in SS TT FF; do \
	  $(ORFS_ENV) ODB=$(TRUNK_HOME)/4_1_trunk.odb SDC=constraints/ipe_func.sdc CORNER=$$corner \
	    $(OPENROAD) -no_init -threads 4 -exit scripts/check_clocks.tcl | tee $(TRUNK_HOME)/check_clocks_$$corner.txt || status=1; \
	done; \
	exit $$status

check-size: $(SIZE_NETLIST)
	$(PYTHON) scripts/check_size.py $(RESULTS)/1_2_yosys.v $(SIZE_NETLIST)

check-scan:
	$(PYTHON) scripts/gate_scan_shift.py $(CLOSED)/6_final.v $(RESULTS)/scan_chains.json

check-reset:
	$(PYTHON) scripts/gate_reset_x.py $(CLOSED)/6_final.v

# The floorplan checks judge the final database here, and the placed one in CI
.PHONY: check-floorplan-final
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan PLACED_ODB=$(CLOSED)/6_final.odb

own-checks: check-floorplan-final check-clocks check-size check-scan check-reset trial-eco

# Worst paths by clock, mode and corner of the last sign-off run, for the run record
RUN ?= latest
.PHONY: excerpts
excerpts:
	$(PYTHON) scripts/path_excerpts.py build/signoff/ipe/timing --run $(RUN) --out runs/$(RUN)_worst_paths.txt

# Cores of each sign-off run
SIGNOFF_JOBS ?= 8

# Sign-off of the frozen design alone, as one chain from the sources: the flow through the routed round
# (make close), then the frozen design's sign-off with the own checks beside it. Any miss fails the
# target, and RECORD=1 writes the run's figures to runs/signoff.csv.
.PHONY: signoff-frozen
signoff-frozen: close
	mkdir -p build/signoff
	status=0; start=$$SECONDS; \
	signoff run signoff/ipe.toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out build/signoff/ipe \
	  > build/signoff/ipe.log 2>&1 & ipe=$$!; \
	$(MAKE) -k own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	wait $$ipe || status=1; \
	for log in ipe own_checks; do echo "== build/signoff/$$log.log"; tail -60 build/signoff/$$log.log; done; \
	echo "signoff-frozen: sign-off and own checks $$((SECONDS - start)) s, status $$status"; \
	exit $$status

# Sign-off of both levels as one chain: the frozen design's sign-off with the own checks beside it, the
# kit-update ECO built beside them and checked, the ECO's sign-off, and the hand-off views of both. Every
# part runs, and any miss fails the target. The ECO's route session routes the whole block in detail
# under ROUTE_ENV (43.3 GiB peak in the routed round of r14, runs/r14_route_memory.rst) and waits for
# SIGNOFF_ECO_FREE_GB GiB of free memory, which it finds only once the frozen design's sign-off has ended.
# RECORD=1 writes both runs' figures to runs/signoff.csv.
SIGNOFF_ECO_THREADS ?= 14
SIGNOFF_ECO_FREE_GB ?= 44
signoff: close
	mkdir -p build/signoff
	status=0; start=$$SECONDS; \
	signoff run signoff/ipe.toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out build/signoff/ipe \
	  > build/signoff/ipe.log 2>&1 & ipe=$$!; \
	$(MAKE) --no-print-directory eco-checks ECO_THREADS=$(SIGNOFF_ECO_THREADS) ECO_ROUTE_FREE_GB=$(SIGNOFF_ECO_FREE_GB) \
	  > build/signoff/eco.log 2>&1 & eco=$$!; \
	$(MAKE) -k own-checks > build/signoff/own_checks.log 2>&1 || status=1; \
	wait $$ipe || status=1; \
	echo "signoff: ipe and own checks done at $$((SECONDS - start)) s"; \
	wait $$eco || status=1; \
	echo "signoff: kit-update ECO and its checks done at $$((SECONDS - start)) s"; \
	signoff run signoff/ipe_eco.toml -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) --out build/signoff/ipe_eco \
	  > build/signoff/ipe_eco.log 2>&1 & ipe_eco=$$!; \
	$(MAKE) --no-print-directory views-base > build/signoff/views.log 2>&1 || status=1; \
	wait $$ipe_eco || status=1; \
	echo "signoff: ipe_eco done at $$((SECONDS - start)) s"; \
	$(MAKE) --no-print-directory views-eco >> build/signoff/views.log 2>&1 || status=1; \
	for log in ipe own_checks eco ipe_eco views; do echo "== build/signoff/$$log.log"; tail -60 build/signoff/$$log.log; done; \
	echo "signoff: chain $$((SECONDS - start)) s, status $$status"; \
	exit $$status
