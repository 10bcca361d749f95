# ptw build

# Levels
# ptw is the block of release 1.1, with two refinement iterations, and ptw3 its derivative with three.
# Each target builds the level that LEVEL names, from that level's design file.
LEVELS := ptw ptw3
LEVEL ?= ptw
DESIGN_FILE := $(if $(filter ptw,$(LEVEL)),design.json,designs/$(LEVEL).json)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
design_field = $(shell python3 scripts/design_field.py $(DESIGN_FILE) $(1))
RTL_DEFINES := $(call design_field,defines)
BENCH_DEFINES := $(call design_field,bench defines)
export DESIGN_FILE
export LEVEL_SETTINGS := $(call design_field,flow config)

BUILD := build/$(LEVEL)
LOGS := $(BUILD)/logs
SIGNOFF_JOBS := 4

include tools/tools.mk

# Layout scripts read and write the stages here
export RESULTS_DIR := $(abspath $(BUILD))

RTL_LIST := rtl/files.f
RTL := $(filter %.sv %.v,$(shell cat $(RTL_LIST) 2>/dev/null))
FUNC_SDC := constraints/ptw_func.sdc
FLOW_COMMON := $(wildcard flow/common.tcl flow/settings.tcl flow/paths.tcl) $(LEVEL_SETTINGS) $(LAYOUT_HOOKS)

.PHONY: synth floorplan pdn place cts route eco final ci-flow layout-check equivalence early bench gating frame-rows clock-report floorplan-check retimed-check repair-count views views-commit picture unit-map targets test test-bench test-layout signoff signoff-level signoff-run signoff-own clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_eco.odb
final: $(BUILD)/6_final.gds

# Stamp each stage's inputs by content
# A stamp is rewritten only when a hash differs, so a stage reruns on a real change and never on a touched file.
# A stage that reads a setting from the environment names it in STAMP_SETTINGS, and its stamp follows the value.
stamp = mkdir -p $(@D) $(LOGS) && { sha256sum $(1)$(if $(STAMP_SETTINGS),; echo '$(STAMP_SETTINGS)'); } > $@.new && \
        { cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@; }

$(BUILD)/1_synth.stamp: private STAMP_SETTINGS = DEFINES=$(RTL_DEFINES)
$(BUILD)/1_synth.stamp: FORCE
	@$(call stamp,$(RTL_LIST) $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	@echo "synthesis: $(LEVEL), $(words $(RTL)) sources $(RTL_DEFINES)"
	@$(call synthesize,$(RTL_LIST),$(BUILD),$(LOGS)/1_synth.log,$(RTL_DEFINES))
	@$(call check_synth_log,$(LOGS)/1_synth.log)
	@$(call report_synth,$(BUILD))

# Layout stages
# $(call layout_stage,NAME,SCRIPT,PREVIOUS[,MORE_SCRIPTS])
define layout_stage
$(BUILD)/$(1).stamp: $(3) FORCE
	@$$(call stamp,$(3) $(2) $(FUNC_SDC) $(FLOW_COMMON) $(wildcard flow/scan.tcl) $(4))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	@echo "layout: $(LEVEL) $(1)"
	@$$(call layout,$(2),$(LOGS)/$(1).log)
	@$$(call check_layout_log,$(LOGS)/$(1).log)
	@test -f $(BUILD)/$(1).def
endef

$(eval $(call layout_stage,2_floorplan,flow/floorplan.tcl,$(BUILD)/1_synth.v))
$(eval $(call layout_stage,3_pdn,flow/pdn.tcl,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_place,flow/place.tcl,$(BUILD)/3_pdn.odb))
$(eval $(call layout_stage,5_cts,flow/cts.tcl,$(BUILD)/4_place.odb,flow/corners.tcl))
$(eval $(call layout_stage,6_route,flow/route.tcl,$(BUILD)/5_cts.odb,flow/corners.tcl))
$(eval $(call layout_stage,6_eco,flow/eco.tcl,$(BUILD)/6_route.odb,flow/corners.tcl))
$(eval $(call layout_stage,6_final,flow/final.tcl,$(BUILD)/6_eco.odb,flow/corners.tcl))

# The ECO stage takes a raised hold margin from the environment for a test run
$(BUILD)/6_eco.stamp: private STAMP_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# Merge the cells' GDS into the final layout
# It follows the database, because make keeps the DEF's old date when the final stage rewrites it,
# and its stamp, so that a checkout laid anew with newer dates merges nothing again.
$(BUILD)/6_final_gds.stamp: $(BUILD)/6_final.odb FORCE
	@$(call stamp,$(BUILD)/6_final.odb flow/merge_gds.py)

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.stamp
	@echo "layout: 6_final.gds"
	@$(call merge_gds,$(BUILD)/6_final.def,$@,$(BUILD)/gds,$(LOGS)/6_final_gds.log)

# Placed design against the sign-off rules
ci-flow: place early layout-check

layout-check: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --only macros,grid -D layout=$(BUILD)/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff-layout-$(LEVEL)

early: $(BUILD)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.def -j $(SIGNOFF_JOBS) --out build/signoff-early-$(LEVEL)

# Equivalence of the placed netlist with the RTL
# The check refuses inputs in its own folder and paths through links, so it runs in the real folder with inputs one level down.
# Register copies are proved through the synthesized netlist without them, and every job must end in a proof.
EQUIVALENCE := $(BUILD)/equivalence

equivalence: $(BUILD)/4_place.odb
	@mkdir -p $(EQUIVALENCE)/in
	@echo "equivalence: reference from the RTL"
	@$(call reference,$(RTL),$(EQUIVALENCE)/in,$(EQUIVALENCE)/reference.log,$(RTL_DEFINES))
	@echo "equivalence: placed netlist and synthesized netlist without copies"
	@$(call export_netlist,$(BUILD)/4_place.odb,$(EQUIVALENCE)/placed.v,$(EQUIVALENCE)/export.log)
	@$(call drop_scan_out,$(EQUIVALENCE)/placed.v,$(EQUIVALENCE)/in/netlist.v)
	@$(call drop_scan_out,$(call uncopied_netlist,$(BUILD)),$(EQUIVALENCE)/in/single.v)
	@rm -rf $(EQUIVALENCE)/in/synth_hints && cp -r $(BUILD)/synth_hints $(EQUIVALENCE)/in/
	@set -e; for job in $(EQUIVALENCE_JOBS); do \
	    echo "equivalence: proving $$job"; \
	    $(call equivalence_job,$(EQUIVALENCE),$$job); \
	    ( $(call equivalence,$(realpath $(dir $(EQUIVALENCE)))/$(notdir $(EQUIVALENCE)),$$job) ); \
	done

# Tests
# The bench passes, so its mutants run at every landing too, and coverage from RTL freeze on.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff-bench-$(LEVEL)

# Unit clock gates, edge by edge, from a bench that reaches inside the RTL
gating:
	@$(rtl_commands) GATING_WORK=$(BUILD)/gating scripts/gating.sh

# Rows and columns past 8,191 in the frame unit alone, about a million cycles, too long for the top-level bench
FRAME_ROWS_FILES := rtl/ptw_pkg.sv rtl/ptw_clock_gate.sv rtl/ptw_frame.sv tests/cases/frame_rows_tb.sv

frame-rows:
	@mkdir -p $(LOGS)
	@echo "frame rows: unit bench of the frame unit"
	@$(call unit_simulate,$(FRAME_ROWS_FILES),frame_rows_tb) > $(LOGS)/frame_rows.log 2>&1; status=$$?; \
	grep '^frame_rows:' $(LOGS)/frame_rows.log; \
	[ $$status -eq 0 ] && grep -q '^frame_rows: PASS' $(LOGS)/frame_rows.log || { tail -5 $(LOGS)/frame_rows.log; exit 1; }

# Clock tree insertion delay, skew at the port registers and the difference between the trees
clock-report: $(BUILD)/5_cts.odb
	@$(call layout,scripts/clock_report.tcl,$(LOGS)/clock_report.log)
	@sed -n '/^clock /,$$p' $(LOGS)/clock_report.log

# Hand-off views: GDS, abstract LEF, Liberty at SS and FF, netlist, SPEF and the SDC of each mode
# Each timing model is written in a session of its own, with one corner loaded, and each mode's
# constraints in another, because a session holds the budgets of one mode only.
VIEW_MODES := func shift
SMALL_VIEWS := ptw.lef ptw_ss.lib ptw_ff.lib $(foreach mode,$(VIEW_MODES),ptw_$(mode).sdc)

# Head each small view with the last commit that changed an input of the layout
# The header takes the place of the writer's own comment lines at the top (its name and version, the
# libraries read), so a later commit that leaves these sources alone writes the same file and the
# committed copy still compares equal. tools/README.rst lists the versions. Uncommitted changes to
# the sources are named in the header, and views-commit refuses such views.
LAYOUT_SOURCES := rtl constraints $(filter-out $(wildcard flow/*_settings.tcl),$(wildcard flow/*)) $(LEVEL_SETTINGS) \
                  $(SYNTH_SCRIPT) $(LAYOUT_HOOKS) $(DESIGN_FILE)

views: $(BUILD)/6_final.gds
	@rm -rf $(BUILD)/views
	@for corner in ss ff; do \
	    echo "views: $$corner"; \
	    VIEW_CORNER=$$corner NUM_CORES=$(LAYOUT_THREADS) $(call layout,flow/views.tcl,$(LOGS)/views_$$corner.log); \
	done
	@for mode in $(VIEW_MODES); do \
	    echo "views: $$mode"; \
	    SDC_FILE=constraints/ptw_$$mode.sdc NUM_CORES=$(LAYOUT_THREADS) $(call layout,flow/view_constraints.tcl,$(LOGS)/views_$$mode.log); \
	done
	@commit=$$(git log -1 --format=%H -- $(LAYOUT_SOURCES)) && test -n "$$commit" || { echo "views: no commit found for the layout's sources"; exit 1; }; \
	source="commit $$commit"; \
	test -z "$$(git status --porcelain -- $(LAYOUT_SOURCES))" || source="$$source with local changes"; \
	header="Generated by make views for level $(LEVEL) from the layout sources of $$source"; \
	echo "views: headers name $$source"; \
	for view in $(SMALL_VIEWS); do \
	    file=$(BUILD)/views/$$view; \
	    case $$view in \
	        *.lib) line="/* $$header */";; \
	        *) line="# $$header";; \
	    esac; \
	    { echo "$$line"; awk 'body || !/^(#|\/\*)/ { body = 1; print }' $$file; } > $$file.new && mv -f $$file.new $$file || exit 1; \
	done
	@ls $(BUILD)/views

# Copy the small views into views/LEVEL, where sign-off compares them with those just built
# The copies are generated files. The GDS, netlist and parasitics stay in the build folder.
views-commit:
	@for view in $(SMALL_VIEWS); do \
	    test -f $(BUILD)/views/$$view || { echo "views-commit: $(BUILD)/views/$$view is missing, run make views"; exit 1; }; \
	done
	@! grep -l 'with local changes' $(addprefix $(BUILD)/views/,$(SMALL_VIEWS)) || { echo "views-commit: views of uncommitted sources are not copied"; exit 1; }
	@mkdir -p views/$(LEVEL)
	@cp $(addprefix $(BUILD)/views/,$(SMALL_VIEWS)) views/$(LEVEL)/
	@echo "views-commit: $(SMALL_VIEWS) into views/$(LEVEL)"

# Picture of the finished layout for the README, reduced to 640 pixels and 64 colours
picture: $(BUILD)/6_final.odb
	@QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@convert $(BUILD)/reports/6_final.png -resize 640x -colors 64 doc/images/$(LEVEL)_layout.png
	@echo "picture: doc/images/$(LEVEL)_layout.png"

# Map of the units' registers in the final layout, each named at its registers' centre
unit-map: $(BUILD)/6_final.odb
	@python3 scripts/unit_map.py $(BUILD)/6_final.def $(BUILD)/reports/units.ppm $(BUILD)/reports/units.txt
	@labels=$$(awk '{printf "-annotate +%d+%d %s ", $$1 - 30, $$2, $$3}' $(BUILD)/reports/units.txt); \
	convert $(BUILD)/reports/units.ppm -font DejaVu-Sans -pointsize 16 -fill black -stroke white -strokewidth 3 $$labels -stroke none $$labels \
	    -resize 640x doc/images/$(LEVEL)_units.png
	@echo "unit map: doc/images/$(LEVEL)_units.png"

# Repair buffers of the layout by stage and by cause, from the DEF of each stage
repair-count: $(BUILD)/6_eco.odb
	@python3 scripts/repair_count.py $(BUILD) $(BUILD)/reports/repair_count.rpt

# Every register that synthesis copied must stand in the sign-off list of retimed registers
retimed-check: $(BUILD)/1_synth.v
	@tclsh scripts/check_retimed.tcl $(BUILD)/1_synth.v $(SIGNOFF_CONFIG)

floorplan-check: $(BUILD)/4_place.odb
	@$(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@tail -n 1 $(LOGS)/check_floorplan.log

# Run every step, then fail if any step failed: $(call run_steps,NAME,STEPS[,FIRST_COMMAND])
define run_steps
	@failed=; \
	$(if $(3),$(3) || failed=" $(firstword $(3))";) \
	for step in $(2); do \
	    echo "$(1): $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1): failed:$$failed"; exit 1; fi; \
	echo "$(1): passed"
endef

# The bench and the layout of each level need nothing of each other, so all four run side by side.
# The benches' mutant runs take longest, so they get most of the 15 cores: five each, and three for
# each layout.
TEST_BENCH_JOBS := 5
TEST_LAYOUT_THREADS := 3

test:
	@$(MAKE) --no-print-directory -k -j 4 $(addprefix test-bench-,$(LEVELS)) $(addprefix test-layout-,$(LEVELS)) \
	    && echo "test: passed" || { echo "test: failed"; exit 1; }

test-bench-%:
	@$(MAKE) --no-print-directory LEVEL=$* SIGNOFF_JOBS=$(TEST_BENCH_JOBS) test-bench

test-layout-%:
	@$(MAKE) --no-print-directory LEVEL=$* LAYOUT_THREADS=$(TEST_LAYOUT_THREADS) SIGNOFF_JOBS=2 test-layout

test-bench:
	$(call run_steps,test-bench $(LEVEL),bench gating frame-rows)

test-layout:
	$(call run_steps,test-layout $(LEVEL),ci-flow equivalence floorplan-check retimed-check)

# Targets that sign-off does not measure, on the final layout
targets: $(BUILD)/6_final.odb
	@failed=; \
	for check in check_fanout check_stage_use check_vt_share; do \
	    echo "targets: $$check"; \
	    ( CHECK_DESIGN=$(BUILD)/6_final.odb $(call layout,scripts/$$check.tcl,$(LOGS)/$$check.log) ) || failed="$$failed $$check"; \
	    grep -E '^(stage use|fan-out|SLVT share):' $(LOGS)/$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "targets: failed:$$failed"; exit 1; fi

# Whole sign-off of every level, one after the other, each beside the project's own checks
# Every step runs, and any failure fails the target.
signoff:
	$(call run_steps,signoff,$(addprefix signoff-,$(LEVELS)))

signoff-%:
	@$(MAKE) --no-print-directory LEVEL=$* signoff-level

# The views are built first, because sign-off compares them with their committed copies.
signoff-level: final
	@$(MAKE) --no-print-directory views
	@$(MAKE) --no-print-directory -k -j 2 signoff-run signoff-own && echo "signoff $(LEVEL): passed" || { echo "signoff $(LEVEL): failed"; exit 1; }

# SIGNOFF_FLAGS passes more options, such as --record to renew the level's rows of the run record.
# The command ends without an error on SIGNOFF OPEN too, so the step passes on SIGNOFF PASS alone.
signoff-run:
	@mkdir -p $(LOGS)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(LOGS)/signoff.log
	@grep -q '^SIGNOFF PASS' $(LOGS)/signoff.log || { echo "signoff $(LEVEL): $$(tail -1 $(LOGS)/signoff.log)"; exit 1; }

signoff-own:
	$(call run_steps,signoff-own $(LEVEL),retimed-check floorplan-check targets clock-report gating gate-checks mutant-proofs)

clean:
	rm -rf $(BUILD) build/signoff-early-$(LEVEL) build/signoff-layout-$(LEVEL) build/signoff-bench-$(LEVEL)

FORCE:
