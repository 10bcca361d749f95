# Tool command lines

empty :=
space := $(empty) $(empty)
comma := ,

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
NLDM := $(PLATFORM)/lib/NLDM
SLOW_LIBS := $(sort $(wildcard $(NLDM)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
             $(sort $(wildcard $(NLDM)/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*)) \
             $(NLDM)/fakeram_256x64.lib $(NLDM)/fakeram7_256x256.lib $(NLDM)/fakeregfile_128x64.lib

# Synthesis: $(call synthesize,FILE_LIST,BUILD,LOG[,DEFINES])
SYNTH_SCRIPT := tools/synth.tcl
synthesize = gatesyn $(SYNTH_SCRIPT) $(1) $(2) '$(4)' > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Fail on a constraint that synthesis could not apply, or a port or register left untimed
check_synth_log = ! grep -E '\[SDC-00[1236]\]' $(1)

# Print cells, registers, area and the slack estimated for the layout
report_synth = grep -E '^(cells|registers|area)' $(1)/reports/synth_results.txt; grep -oE 'the clock of .*ps' $(1)/logs/1_synth.log

# Place and route: $(call layout,SCRIPT,LOG)
# The flow's scripts take the tool's own options from the hooks file.
LAYOUT_THREADS ?= 8
LAYOUT_HOOKS := tools/layout_hooks.tcl
layout = LAYOUT_HOOKS=$(LAYOUT_HOOKS) laypnr -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# Fail on a constraint that the timer found no object for
check_layout_log = ! grep -E 'STA-0?3[0-9][0-9].*not found' $(1)

# GDS merge: $(call merge_gds,DEF,GDS,WORK_FOLDER,LOG)
# The fakeram and fakeregfile macros ship no GDS and stay empty cells.
merge_gds = klayout -zz -rd design_def=$(1) -rd output_gds=$(2) -rd work_dir=$(3) \
            -rd technology=$(PLATFORM)/KLayout/asap7.lyt -rd technology_lef=$(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            -rd cell_lefs='$(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef' \
            -rd cell_gds='$(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds' -rd allow_empty='fake.*' \
            -r flow/merge_gds.py > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# Equivalence: reference from the RTL, the placed netlist without scan outputs, and the job
# $(call reference,SOURCES,FOLDER,LOG[,DEFINES])
reference = gatesyn ref --top ptw $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out $(addprefix -D ,$(4)) \
            --findings $(2)/ref.findings -o $(2)/ref.v $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
export_netlist = DATABASE=$(1) NETLIST=$(2) laypnr -exit -no_init -no_splash -log $(3) tools/eqcheck_netlist.tcl > /dev/null
drop_scan_out = perl -0pe 's{(module\s+ptw\s*\(.*?\);)}{$$1 =~ s/\s*,\s*scan_out\b//r =~ s/\bscan_out\s*,\s*//r}se; s/\boutput\s+(\[\d+:0\]\s*)?scan_out\s*;/wire $$1scan_out;/' $(1) > $(2)

# Register copies are proved through the synthesized netlist without them, in two jobs that must both end in a proof:
#   rtl    the reference against that netlist
#   alike  the placed netlist against it, with each copy starting like its source
# A job from the resets alone cannot hold, because registers without a reset that load only now and then
# (u_eval.depth_step, say) keep their power-up values through the reset, and their copies may differ.
uncopied_netlist = $(1)/synth_hints/copies/single.v
EQUIVALENCE_JOBS := rtl alike

# Timing repair in the layout may place SLVT cells, so the jobs read that library as well
EQUIVALENCE_LIBS := $(SLOW_LIBS) $(sort $(wildcard $(NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))

# $(call equivalence_job,FOLDER,JOB) and $(call equivalence,FOLDER,JOB)
equivalence_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIVALENCE_LIBS)))|' tools/eqcheck_$(2).yaml.in > $(1)/$(2).yaml
equivalence = cd $(1) && { eqcheck --config $(2).yaml > $(2).out 2>&1; status=$$?; tail -3 $(2).out; exit $$status; }

# Mutant proofs: the RTL of each patched copy against the design's, from the reset, in both directions
# A patch that is proved changes no output. Set MUTANT_BAD=1 to add the patches that must fail.
MUTANT_PATCHES ?= $(sort $(wildcard tests/cases/mutants/*.patch))
MUTANT_LIST = $(MUTANT_PATCHES) $(if $(MUTANT_BAD),$(sort $(wildcard tests/cases/mutants/bad/*.patch)))
MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANT_THREADS ?= 4
MUTANT_BUDGET ?= 600

# $(call mutant_reference,SOURCES,FILE.v,LOG,DEFINES)
mutant_reference = gatesyn ref --top ptw $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out $(addprefix -D ,$(4)) \
                   --threads $(MUTANT_THREADS) --findings $(2:.v=.findings) -o $(2) $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# The checker refuses word-level cells and x in a candidate, so each side's reference is lowered to Yosys's
# gate cells with every x tied to 0. Proving both directions leaves no x of either reference unchecked.
# techmap leaves zero-width wires, which the checker also refuses.
MUTANT_BOX_LIBS := $(filter %_SEQ_RVT_SS_nldm_220123.lib $(NLDM)/fake%.lib,$(SLOW_LIBS))
lower_reference = yosys -q -l $(3) -p "read_liberty -lib $(MUTANT_BOX_LIBS); read_verilog -icells $(1); hierarchy -top ptw; \
                  techmap; setundef -zero; write_verilog -noexpr -noattr $(2)" > /dev/null 2>&1 || { tail -20 $(3); exit 1; }; \
                  sed -i '/^  wire \[-1:0\] [^ ]*;$$/d' $(2)

# $(call mutant_job,FOLDER,GOLDEN,CANDIDATE,JOB)
mutant_job = sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(SLOW_LIBS)))|' -e "s|@GOLDEN@|$(2)|g" \
                 -e "s|@CANDIDATE@|$(3)|g" -e "s|@JOB@|$(4)|g" -e 's|@THREADS@|$(MUTANT_THREADS)|' \
                 -e 's|@BUDGET@|$(MUTANT_BUDGET)|' tools/eqcheck_mutant.yaml.in > $(1)/$(4).yaml

.PHONY: mutant-proofs

mutant-proofs:
	@test -n "$(strip $(MUTANT_LIST))" || { echo "mutant proofs: no patch listed"; exit 1; }
	@rm -rf $(MUTANT_PROOFS) && mkdir -p $(MUTANT_PROOFS)/design
	@echo "mutant proofs: $(LEVEL), reference of the design$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	@$(call mutant_reference,$(RTL),$(MUTANT_PROOFS)/design/design.v,$(MUTANT_PROOFS)/design/reference.log,$(RTL_DEFINES))
	@$(call lower_reference,$(MUTANT_PROOFS)/design/design.v,$(MUTANT_PROOFS)/design/design_gates.v,$(MUTANT_PROOFS)/design/lower.log)
	@failed=; \
	for patch in $(MUTANT_LIST); do \
	    name=$$(basename $$patch .patch); \
	    dir=$(MUTANT_PROOFS)/$$name; \
	    echo "mutant proofs: $$name, reference of the patched copy"; \
	    mkdir -p $$dir/in && cp -r rtl $$dir/ && cp $(MUTANT_PROOFS)/design/design* $$dir/in/; \
	    if ! patch --no-backup-if-mismatch -s -F0 -p1 -d $$dir -i $$(realpath $$patch); then \
	        echo "mutant proofs: $$name: the patch does not apply"; failed="$$failed $$name"; continue; \
	    fi; \
	    ( $(call mutant_reference,$(addprefix $$dir/,$(RTL)),$$dir/in/mutant.v,$$dir/reference.log,$(RTL_DEFINES)) ) && \
	    ( $(call lower_reference,$$dir/in/mutant.v,$$dir/in/mutant_gates.v,$$dir/lower.log) ) || \
	        { echo "mutant proofs: $$name: no reference"; failed="$$failed $$name"; continue; }; \
	    summary=; missed=; \
	    for direction in forward backward; do \
	        if [ $$direction = forward ]; then golden=design; candidate=mutant; else golden=mutant; candidate=design; fi; \
	        $(call mutant_job,$$dir,$${golden},$${candidate},$${direction}); \
	        echo "mutant proofs: $$name, proving $$direction"; \
	        start=$$(date +%s); \
	        ( cd -P $$dir && eqcheck --config $$direction.yaml > $$direction.out 2>&1 ); status=$$?; \
	        verdict=$$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $$dir/$$direction.out | tail -1 | sed 's/^Verdict: //'); \
	        [ -n "$$verdict" ] || verdict="no verdict (exit $$status)"; \
	        summary="$$summary, $$direction $$verdict in $$(( $$(date +%s) - start )) s"; \
	        [ $$status -eq 0 ] && [ "$$verdict" = "EQUIVALENT (exit 0)" ] || missed=1; \
	    done; \
	    echo "mutant proofs: $$name$$summary"; \
	    [ -z "$$missed" ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: $(LEVEL) failed:$$failed"; exit 1; fi; \
	echo "mutant proofs: $(LEVEL) passed, $(words $(MUTANT_LIST)) of $(words $(MUTANT_LIST)) proved"

# Simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# RTL runs with the kit's models for the gate cells
# The level's bench defines give the RTL and the bench the same number of refinement iterations.
rtl_simulate = poppy sim -nospecify --timescale 1ns/1ps --seed 1 $(addprefix -D ,$(BENCH_DEFINES)) $(addprefix -v ,$(GATE_CELL_MODELS))

# The bench that checks the unit clock gates, and a unit bench: $(call unit_simulate,FILES,TOP)
rtl_commands = RTL_SIMULATE='$(rtl_simulate)'
unit_simulate = $(rtl_simulate) $(1) --top $(2)

# Gate-level checks: scan shift, control outputs after reset, idle-to-full power
# GATE_NETLIST names the netlist, and the power check reads the layout and extracted routes of the same name (.def, .spef).
# The simulator runs in four states from an unknown start, without cell delays, and gives activity
# from a start time in picoseconds.
GATE_NETLIST ?= $(BUILD)/6_final.v
GATE_THREADS ?= 4
POWER_CORNERS ?= TT SS
GATE_CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) $(PLATFORM)/verilog/stdcell/empty.v
gate_commands = FLOW_HOME=$(FLOW_HOME) POWER_CORNERS='$(POWER_CORNERS)' GATE_WORK=$(BUILD)/gate \
    GATE_SIMULATE='poppy sim -nospecify --threads $(GATE_THREADS) --seed 1 $(addprefix -D ,$(BENCH_DEFINES)) $(addprefix -v ,$(GATE_CELL_MODELS))' \
    GATE_ACTIVITY='--activity' GATE_ACTIVITY_SCOPE='--activity-scope' GATE_ACTIVITY_FROM='--activity-from' \
    GATE_TIMER='openroad -exit -no_init -no_splash -threads $(GATE_THREADS)'

.PHONY: gate-checks gate-scan gate-unknown gate-power gate-bad power-split load-fraction

gate-checks:
	@failed=; \
	for check in scan unknown power; do \
	    $(MAKE) --no-print-directory gate-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "gate: failed:$$failed"; exit 1; fi; \
	echo "gate: passed"

gate-scan:
	@$(gate_commands) scripts/gate_scan.sh $(GATE_NETLIST)

gate-unknown:
	@$(gate_commands) scripts/gate_unknown.sh $(GATE_NETLIST)

gate-power:
	@$(gate_commands) scripts/gate_power.sh $(GATE_NETLIST)

# Power split by kind of cell and by register, from the last gate-power run of the same netlist
power-split:
	@$(gate_commands) scripts/power_split.sh $(GATE_NETLIST)

# Share of workload cycles in which each register loads, on a netlist with a gate on every enable
LOAD_BUILD := build/load
load-fraction:
	@mkdir -p $(LOAD_BUILD)/logs
	@echo "load fraction: synthesis with a gate on every enable"
	@SYNTH_GATE_EVERY_ENABLE=1 $(call synthesize,$(RTL_LIST),$(LOAD_BUILD),$(LOAD_BUILD)/logs/1_synth.log)
	@$(gate_commands) scripts/load_fraction.sh $(LOAD_BUILD)/1_synth.v

# Each check must fail on a faulty copy of the netlist
gate-bad:
	@$(gate_commands) scripts/gate_bad_inputs.sh $(GATE_NETLIST)

# Leave the default goal to the Makefile, which includes this file before its first rule
.DEFAULT_GOAL :=
