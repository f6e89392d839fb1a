# Borax-FC implementation

LEVEL ?= borax_shard
PARTITIONS := borax_shard
TOP_LEVEL := borax_cluster

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
MACROS := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("macros", [])))' $(DESIGN_JSON))
GDS_PARTITIONS := $(filter $(PARTITIONS),$(MACROS))

# Inputs of each stage
LEVEL_SETTINGS := flow/lib/asap7.tcl flow/$(LEVEL)/setup.tcl
CONSTRAINTS := $(sort $(wildcard constraints/$(LEVEL)_*.sdc))
FLOW_COMMON := flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/lib/spares.tcl scripts/utilization.tcl $(wildcard flow/$(LEVEL)/hooks.tcl $(PNR_HOOKS)/*.tcl $(PNR_HOOKS)/$(LEVEL)/*.tcl)
# The partitions' views, which every stage of the level above reads
PARTITION_VIEWS := $(foreach level,$(GDS_PARTITIONS),build/$(level)/views/$(level).lef \
	$(foreach corner,SS TT FF,build/$(level)/views/$(level)_$(corner).lib build/$(level)/views/$(level)_$(corner).latency))
STAGE_FILES_floorplan := $(wildcard flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pdn.tcl flow/$(LEVEL)/pins.tcl)
STAGE_FILES_clock := $(wildcard flow/$(LEVEL)/clock.tcl)
STAGE_FILES_route := $(wildcard flow/$(LEVEL)/route.tcl) flow/lib/detail_route.tcl
STAGE_FILES_eco := $(STAGE_FILES_route)
SYNTH_INPUTS := $(BUILD)/design.tcl $(RTL_FILES) tools/synth.tcl $(LEVEL_SETTINGS) $(CONSTRAINTS)
PNR_ENV := FLOW_LEVEL=$(LEVEL) FLOW_BUILD=$(BUILD) FLOW_HOOKS=$(PNR_HOOKS)

.PHONY: model all synth floorplan global_place place clock views early equiv utilization check-floorplan \
	ci ci-place ci-equiv ci-early ci-floorplan clean-level FORCE \
	route eco final gds picture handoff signoff signoff-level integration-tables ir-budget

# Partitions first, since the top reads their views
all:
	@for level in $(PARTITIONS); do $(MAKE) --no-print-directory handoff LEVEL=$$level || exit 1; done
	@$(MAKE) --no-print-directory handoff LEVEL=$(TOP_LEVEL)

synth: $(BUILD)/synth/done
floorplan: $(BUILD)/floorplan/done
global_place: $(BUILD)/global_place/done
place: $(BUILD)/place/done
clock: $(BUILD)/clock/done
route: $(BUILD)/route/done
eco: $(BUILD)/eco/done
final: $(BUILD)/final/done

# Hash a stage's inputs into its stamp
# The stamp is rewritten only when the content or the tools change, so a
# file's date, or the folder that the checkout or the build stands in, never
# redoes a stage. Only the content goes in, in the order of the list.
define stage_hash
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS)'; for file in $(2); do sha256sum < $$file || exit 1; done; } > $@.list
	@sha256sum < $@.list > $@.new && rm $@.list
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(1) changed"; fi
endef

# Design file list for the tools
$(BUILD)/design.tcl: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
		print("set top %s" % d["top"]); \
		print("set rtl_files {%s}" % " ".join(d["files"])); \
		print("set include_dirs {%s}" % " ".join(d.get("inc", [])))' $(DESIGN_JSON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(BUILD)/synth/inputs.sha: $(BUILD)/design.tcl FORCE
	$(call stage_hash,synth,$(SYNTH_INPUTS))

$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha
	@echo "make: synthesis of $(LEVEL)"
	$(SYNTH) flow/$(LEVEL) $(BUILD)/design.tcl $(BUILD)/synth $(THREADS) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	@tail -n 8 $(BUILD)/synth/synth.log
	@cat $(BUILD)/synth/vt_share.rpt
	@touch $@

# Layout stages
# $(call layout_stage,STAGE,PREVIOUS)
define layout_stage
$(BUILD)/$(1)/inputs.sha: $(BUILD)/$(2)/done FORCE
	$$(call stage_hash,$(1),$(BUILD)/$(2)/$(if $(filter synth,$(2)),$(TOP).v,$(TOP).odb) flow/lib/run_$(1).tcl $(STAGE_FILES_$(1)) $(FLOW_COMMON) $(LEVEL_SETTINGS) $(CONSTRAINTS) $(PARTITION_VIEWS))

$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha
	@echo "make: $(1) of $(LEVEL)"
	$(PNR_ENV) $(PNR) $(PNR_LOG) $(BUILD)/$(1)/run.log flow/lib/run_$(1).tcl > /dev/null 2>&1 || { tail -n 40 $(BUILD)/$(1)/run.log; exit 1; }
	@grep -E '^(flow|scan|floorplan):' $(BUILD)/$(1)/run.log || true
	@touch $$@
endef
$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,global_place,floorplan))
$(eval $(call layout_stage,place,global_place))
$(eval $(call layout_stage,clock,place))
$(eval $(call layout_stage,route,clock))
$(eval $(call layout_stage,eco,route))
$(eval $(call layout_stage,final,eco))

# Views for the level above, from the latest stage that this flow reaches
VIEW_SOURCE := final
VIEW_CORNERS := SS TT FF
views: $(BUILD)/views/done
$(BUILD)/views/inputs.sha: $(BUILD)/$(VIEW_SOURCE)/done FORCE
	$(call stage_hash,views,$(BUILD)/$(VIEW_SOURCE)/$(TOP).odb flow/lib/run_views.tcl $(FLOW_COMMON) $(LEVEL_SETTINGS) $(CONSTRAINTS))

$(BUILD)/views/done: $(BUILD)/views/inputs.sha
	@for corner in $(VIEW_CORNERS); do \
		echo "make: $$corner view of $(LEVEL)"; \
		$(PNR_ENV) VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(PNR) $(PNR_LOG) $(@D)/run_$$corner.log flow/lib/run_views.tcl > /dev/null 2>&1 \
			|| { tail -n 30 $(@D)/run_$$corner.log; exit 1; }; \
	done
	@touch $@

# Hand-off views of a routed level, for the level above, with the
# constraints of each mode and timing reports in every mode and corner
HANDOFF_FILES := $(BUILD)/views/$(TOP).lef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib $(BUILD)/views/$(TOP)_$(corner).spef $(BUILD)/views/$(TOP)_$(corner).latency) \
	$(BUILD)/final/$(TOP).v $(BUILD)/final/$(TOP).sdc $(BUILD)/final/$(TOP).gds $(CONSTRAINTS)
TIMING_REPORTS := $(BUILD)/handoff/timing/summary.txt
FLAT_REPORTS := $(if $(filter $(TOP_LEVEL),$(LEVEL)),$(BUILD)/handoff/flat_timing/report.txt)
handoff: $(BUILD)/handoff/done
$(BUILD)/handoff/done: $(BUILD)/views/done $(BUILD)/final/$(TOP).gds $(TIMING_REPORTS) $(FLAT_REPORTS)
	@mkdir -p $(@D)
	cp $(HANDOFF_FILES) $(@D)
	@cd $(@D) && sha256sum $(notdir $(HANDOFF_FILES)) timing/*.txt timing/*.rpt $(if $(FLAT_REPORTS),flat_timing/*.txt flat_timing/*/*.rpt) > manifest.sha
	@touch $@
	@echo "make: hand-off views of $(LEVEL) in $(@D)"

# GDS of the routed level: the cell layouts and the partitions' GDS merged under the final DEF
# The kit ships no layout of its SRAMs, so those stay empty cells, which
# sign-off takes as black boxes with their LEF pins.
PYTHON_EXE ?= python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,$(filter-out $(PARTITIONS),$(MACROS)),$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(foreach level,$(GDS_PARTITIONS),$(abspath build/$(level)/views/$(level).lef))
GDS_LIBRARIES := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	$(foreach level,$(GDS_PARTITIONS),build/$(level)/final/$(level).gds)
GDS_BLACK_BOXES := fake(ram|regfile)_.*

gds: $(BUILD)/final/$(TOP).gds
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/done scripts/merge_gds.py $(foreach level,$(GDS_PARTITIONS),build/$(level)/final/$(level).gds)
	@echo "make: GDS of $(LEVEL)"
	$(PYTHON_EXE) scripts/merge_gds.py --top $(TOP) --def $(BUILD)/final/$(TOP).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
		--allow-empty '$(GDS_BLACK_BOXES)' --out $@.new > $(BUILD)/final/gds.log 2>&1 || { cat $(BUILD)/final/gds.log; exit 1; }
	@mv $@.new $@
	@grep '^merge_gds' $(BUILD)/final/gds.log

# Timing reports of the routed level in every mode and corner, over the
# partitions' own views
TIMING_SCRIPTS := scripts/lib/read_constraints.tcl scripts/router_settings.sh
$(TIMING_REPORTS): $(BUILD)/final/done $(foreach level,$(GDS_PARTITIONS),build/$(level)/views/done) \
		scripts/timing_reports.sh scripts/timing_reports.tcl $(TIMING_SCRIPTS) $(LEVEL_SETTINGS) $(CONSTRAINTS) \
		$(wildcard $(PNR_HOOKS)/*.tcl) tools/tools.mk
	scripts/timing_reports.sh $(LEVEL) $(@D)

# Flat timing of the top with the partitions' netlists and SPEFs
$(BUILD)/handoff/flat_timing/report.txt: $(BUILD)/final/done $(foreach level,$(GDS_PARTITIONS),build/$(level)/final/done) \
		scripts/flat_timing.sh scripts/flat_timing.tcl $(TIMING_SCRIPTS) $(CONSTRAINTS) tools/tools.mk
	PNR="$(PNR)" FLOW_HOOKS=$(PNR_HOOKS) FLAT_TIMING_BUILD=$(@D) scripts/flat_timing.sh

# Picture of a stage's layout, drawn by OpenROAD from the DEF,
PICTURE_STAGE ?= final
PICTURE ?= runs/$(LEVEL)_$(PICTURE_STAGE).png
# with the spare groups outlined in magenta
picture: $(BUILD)/$(PICTURE_STAGE)/done
	$(PNR_ENV) PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_FILE=$(BUILD)/$(PICTURE_STAGE)/picture.ppm QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit scripts/layout_picture.tcl > $(BUILD)/$(PICTURE_STAGE)/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(PICTURE_STAGE)/picture.log; exit 1; }
	@set -- $$(cat $(BUILD)/$(PICTURE_STAGE)/picture.ppm.scale); \
	python3 scripts/mark_spares.py $(BUILD)/$(PICTURE_STAGE)/picture.ppm $(BUILD)/$(PICTURE_STAGE)/$(TOP).def \
		$(addprefix --lef ,$(GDS_LEFS)) --resolution $$1 --height $$2 --out $(PICTURE)
	@echo "make: picture of $(LEVEL) in $(PICTURE)"

# Sign-off of every level, built from the sources, with the project's own checks
signoff:
	PARTITIONS="$(PARTITIONS)" TOP_LEVEL="$(TOP_LEVEL)" scripts/signoff_levels.sh $(PARTITIONS) $(TOP_LEVEL)

# One routed level's sign-off run alone
signoff-level: $(BUILD)/final/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(LEVEL)_full -j $(THREADS)

# Checks on a placed level
CHECK_STAGE ?= place
early: $(BUILD)/place/done
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early

equiv: $(BUILD)/place/done
	SYNTH_STAGES=$(BUILD)/synth/stages $(EQUIV) $(LEVEL) $(BUILD)/design.tcl $(BUILD)/place/$(TOP).v $(BUILD)/equiv

utilization: $(BUILD)/$(CHECK_STAGE)/done
	$(PNR_ENV) UTILIZATION_STAGE=$(CHECK_STAGE) $(if $(UTILIZATION_SETTINGS),UTILIZATION_SETTINGS=$(UTILIZATION_SETTINGS)) \
		$(PNR) scripts/utilization.tcl

check-floorplan: $(BUILD)/$(CHECK_STAGE)/done
	$(PNR_ENV) CHECK_STAGE=$(CHECK_STAGE) $(if $(CHECK_TARGETS),CHECK_TARGETS=$(CHECK_TARGETS)) \
		$(PNR) scripts/check_floorplan.tcl

# Spare cells of a placed level: mix, ties, share and reach
SPARE_STAGE ?= final
check-spares: $(BUILD)/$(SPARE_STAGE)/done
	python3 scripts/check_spares.py $(BUILD)/$(SPARE_STAGE)/$(TOP).def $(addprefix --lef ,$(GDS_LEFS)) --reach 30 --share 0.015 0.03

# Trial metal-only change with the spares of the routed top, and the
# checks that it can affect (tests/spare_trial)
TRIAL_BUILD := build/$(TOP_LEVEL)_trial
.PHONY: spare-trial
spare-trial:
	@$(MAKE) --no-print-directory gds LEVEL=$(TOP_LEVEL)
	@$(MAKE) --no-print-directory -s $(TRIAL_BUILD)/design.tcl LEVEL=$(TOP_LEVEL) BUILD=$(TRIAL_BUILD)
	@mkdir -p $(TRIAL_BUILD)/final
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(TRIAL_BUILD) FLOW_HOOKS=$(PNR_HOOKS) \
		$(PNR) $(PNR_LOG) $(TRIAL_BUILD)/final/run.log tests/spare_trial/trial.tcl > /dev/null 2>&1 \
		|| { tail -n 30 $(TRIAL_BUILD)/final/run.log; exit 1; }
	@grep '^trial:' $(TRIAL_BUILD)/final/run.log
	signoff run tests/spare_trial/$(TOP_LEVEL)_trial.toml --only frozen,placement,routing,parasitics,slack,clocks,electrical,equiv,structure \
		-j $(THREADS) --out build/signoff/trial > build/signoff/trial.log 2>&1; tail -n 3 build/signoff/trial.log
	@grep -q '^SIGNOFF PARTIAL' build/signoff/trial.log && ! grep -q '^FAIL' build/signoff/trial.log

# Checks that sign-off does not make, on the final netlist or else the placed one
.PHONY: scan-shift four-state vt-share flat-timing ir-maps check-spares
scan-shift:
	SIM=$(SIM) scripts/scan_shift.sh $(LEVEL)

FOUR_STATE_VIEWS ?= both
four-state:
	SIM=$(SIM) scripts/four_state.sh $(LEVEL) $(FOUR_STATE_VIEWS)

vt-share:
	scripts/vt_share.py $(LEVEL)

# IR maps of both rails at 1.25 times the heavy run's load, from the
# voltages of the level's sign-off run (or another run's folder, as IR_RUN)
IR_RUN ?= build/signoff/$(LEVEL)_full
IR_SCALE := 1.25
ir-maps:
	@units=$$(awk '/^UNITS DISTANCE MICRONS/ {print $$4; exit}' $(BUILD)/final/$(TOP).def); \
	size=$$(awk -v units=$$units '/^DIEAREA/ {print $$7 / units, $$8 / units; exit}' $(BUILD)/final/$(TOP).def); \
	[ -n "$$size" ] || { echo "ir-maps: no DIEAREA in $(BUILD)/final/$(TOP).def"; exit 1; }; \
	set -- $$size; \
	python3 scripts/ir_map.py $(IR_RUN)/ir/VDD.voltage.csv --supply 0.7 --scale $(IR_SCALE) --width $$1 --height $$2 --out runs/$(LEVEL)_ir_vdd.png && \
	python3 scripts/ir_map.py $(IR_RUN)/ir/VSS.voltage.csv --supply 0 --scale $(IR_SCALE) --width $$1 --height $$2 --out runs/$(LEVEL)_ir_vss.png

# Flat timing of the routed top with the partitions' netlists and SPEFs
flat-timing:
	PNR="$(PNR)" FLOW_HOOKS=$(PNR_HOOKS) scripts/flat_timing.sh

# Protocol models, run outside CI
model:
	models/run_models.sh

# Continuous integration
ci:
	scripts/ci.sh

ci-place: place
ci-equiv: equiv
ci-floorplan: check-floorplan

# A level that CI does not place is judged on its synthesized netlist
ci-early:
	@if [ -n "$(filter $(LEVEL),$(PARTITIONS))" ]; then $(MAKE) --no-print-directory early LEVEL=$(LEVEL); \
	else $(MAKE) --no-print-directory synth LEVEL=$(LEVEL) && \
		signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(BUILD)/synth/$(TOP).v --out $(BUILD)/signoff/early; fi

clean-level:
	rm -rf $(BUILD)

# Tables of the integration notes, from the routed levels
integration-tables:
	scripts/integration_tables.py

# Static drop of every level added, at 1.25 times the load, from each
# level's sign-off run
IR_BUDGET_RUNS ?= $(foreach level,$(PARTITIONS) $(TOP_LEVEL),build/signoff/$(level)_full)
ir-budget:
	scripts/ir_budget.py $(addsuffix /report.json,$(IR_BUDGET_RUNS)) --scale $(IR_SCALE) --limit 3 --out build/signoff/ir_budget.txt

