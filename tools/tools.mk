# Tool commands of the flow

# Threads and cores of one run: eight cores at the top of a large machine,
# else every core there is
PROCESSORS := $(shell nproc)
THREADS ?= $(shell n=$(PROCESSORS); echo $$((n < 8 ? n : 8)))
CORES ?= $(shell n=$(PROCESSORS); if [ $$n -ge 15 ]; then echo 7-14; else echo 0-$$((n - 1)); fi)
PIN := taskset -c $(CORES)

# Synthesis: $(call synthesize,LOG)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(PIN) gatesyn $(SYNTH_SCRIPT) > $(1) 2>&1

# Cell count that synthesis logs: $(call synth_cell_count,LOG)
synth_cell_count = grep -o 'FLOW-040\] [0-9]* cells' $(1)

# Reference netlist for equivalence: $(call reference,TOP,OUT,LOG,FILES,REMOVED_PORTS)
reference = $(PIN) gatesyn ref --top $(1) -o $(2) --findings $(2).found \
	$(foreach port,$(5),--remove-port $(port)) $(foreach lib,$(LIB_FILES) $(ADDITIONAL_LIBS),--lib $(lib)) \
	$(foreach box,$(SYNTH_BLACKBOXES),--blackbox $(box)) $(4) > $(3) 2>&1

# Layout: $(call layout,SCRIPT,LOG)
layout = $(PIN) laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null

# Equivalence job of a level: $(call equivalence_job,TOP,FOLDER,SYNTH_STAGES,JOB)
EQUIVALENCE_JOB_SCRIPT := tools/eqcheck_job.sh
equivalence_job = sh $(EQUIVALENCE_JOB_SCRIPT) $(1) $(2) $(3) > $(4)

# Equivalence: $(call equivalence,JOB,LOG)
equivalence = log=$$(readlink -f $(2)) && cd "$$(readlink -f $(dir $(1)))" && $(PIN) eqcheck --config $(notdir $(1)) > $$log 2>&1

# Simulation: $(call simulate,FILELIST,TOP,LOG)
simulate = $(PIN) poppy sim -f $(1) --top $(2) > $(3) 2>&1

# Commands of the four flow tools, for the checks that look for them
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
.PHONY: tool-commands
tool-commands:
	@echo $(TOOL_COMMANDS)

# Versions for the record
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

# Four-state simulation of the scan shift and reset checks, with the cell
# models' timing off. The scripts run it as
# sh -c "$(simulate_four_state)" simulator FILELIST TOP
simulate_four_state = $(PIN) poppy sim --threads 2 -nospecify -f $$1 --top $$2

# Gate-level simulation that writes the nets' activity from a time on, with flops
# drawn at random and memories at 0:
# $(call simulate_activity,FILELIST,TOP,PLUSARGS,SAIF,SCOPE,FROM_PS,LOG)
simulate_activity = $(PIN) poppy sim -f $(1) --top $(2) $(3) -nospecify -initreg random:1 --x-initial 0 \
	--threads $(THREADS) --build-threads $(THREADS) --cache $(dir $(4))cache \
	--activity $(4) --activity-scope $(5) --activity-from $(6) > $(7) 2>&1
