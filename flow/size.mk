# Unit sizes for the size check

# Synthesis with the flow's settings that keeps the planned units apart
SIZE_HOME ?= $(abspath $(dir $(abspath $(BUILD)))unit_size)
SIZE_NETLIST := $(SIZE_HOME)/results/asap7/ipe/base/1_2_yosys.v
SIZE_INPUTS := $(wildcard rtl/*.sv) constraints/ipe_func.sdc flow/config.mk flow/dont_use.mk \
  scripts/unit_size.tcl scripts/unit_size.csv

.PHONY: unit-size
unit-size: $(SIZE_NETLIST)

# Rerun when the inputs' content changes; remove the old netlist first, so that a failed run leaves
# nothing to check
$(SIZE_HOME)/unit_size.hash: FORCE
	@mkdir -p $(SIZE_HOME)
	@$(PYTHON) scripts/stamp.py $@ $(SIZE_INPUTS)

$(SIZE_NETLIST): $(SIZE_HOME)/unit_size.hash
	@echo "unit-size: synthesis in $(SIZE_HOME)"
	rm -f $@
	$(ORFS) WORK_HOME=$(SIZE_HOME) NUM_CORES=1 SYNTH_CANONICALIZE_TCL=$(abspath scripts/unit_size.tcl) \
	  do-yosys-canonicalize do-yosys
