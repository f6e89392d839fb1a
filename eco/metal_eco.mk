# Make rules of release 1.3's metal change
#
# Release 1.3 is a metal-only change on the routed top of release 1.2, built
# from release 1.2's sources and the patches in this folder. The sources now
# hold that change, so these rules no longer run. They stood in the Makefile
# at commit 01d16e2, where 'make signoff' builds and signs off the change.
# They are kept here unchanged, outside the build and CI.

# Release 1.3: the INSERT_PEAK clear and the ID revision as a metal-only
# ECO on the routed top of release 1.2
# The RTL and bench change is a patch, applied to a copy, so that the
# sources still rebuild and sign off the release 1.2 base.
METAL_ECO := borax_cluster_metal_eco
METAL_BUILD := build/$(METAL_ECO)
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
METAL_JSON := designs/$(METAL_ECO).json
.PHONY: metal-eco-src metal-eco-synth

metal-eco-src: $(METAL_SRC)/done
$(METAL_SRC)/inputs.sha: FORCE
	$(call stage_hash,patched sources,$(METAL_PATCHES) $(shell find rtl tb -type f | sort))

$(METAL_SRC)/done: $(METAL_SRC)/inputs.sha
	@echo "make: patched copy of the sources in $(METAL_SRC)"
	@rm -rf $(METAL_SRC)/rtl $(METAL_SRC)/tb
	@cp -r rtl tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do patch --quiet --fuzz=0 -p1 -d $(METAL_SRC) < $$patch || exit 1; done
	@touch $@

# Synthesis of the patched RTL, with the top's own script and settings
metal-eco-synth: metal-eco-src
	@$(MAKE) --no-print-directory synth LEVEL=$(TOP_LEVEL) BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_JSON)

# Gate-level patch: the patched synthesis against the routed top's netlist,
# as a few rectified nets whose logic maps onto the spare kinds
METAL_START := build/$(TOP_LEVEL)/final
METAL_UNITS := u_ahb u_ahb_core u_status
METAL_LIBS := $(foreach flavour,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
	SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))
SPARE_KINDS := INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x2 XNOR2x2 AOI21x1 OAI21x1 AO21x1 OA21x2 AOI22x1 OAI22x1
SPARE_REACH := 50
# Layers that a metal change may alter: M1 to M7 and the vias V1 to V7,
# since V0 is drawn inside the cells
METAL_LAYERS := M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6,V7
METAL_ENV := FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(METAL_BUILD) FLOW_HOOKS=$(PNR_HOOKS)
.PHONY: metal-eco metal-eco-patch metal-eco-layout metal-eco-final metal-eco-gds metal-eco-guard

# The change is built with LEVEL set to the top, whose settings it takes
metal-eco:
	@$(MAKE) --no-print-directory metal-eco-gds LEVEL=$(TOP_LEVEL)

metal-eco-guard:
	@[ "$(LEVEL)" = "$(TOP_LEVEL)" ] || { echo "make: build the metal change with LEVEL=$(TOP_LEVEL) (make metal-eco)"; exit 1; }

metal-eco-patch: metal-eco-guard $(METAL_BUILD)/patch/done
$(METAL_BUILD)/patch/inputs.sha: FORCE
	@$(MAKE) --no-print-directory metal-eco-synth
	@$(MAKE) --no-print-directory gds LEVEL=$(TOP_LEVEL)
	$(call stage_hash,metal patch,$(METAL_BUILD)/synth/$(TOP).v $(METAL_START)/$(TOP).v $(METAL_START)/$(TOP).def \
		eco/derive_patch.py eco/assign_spares.py scripts/check_spares.py tools/map_spares.sh)

$(METAL_BUILD)/patch/done: $(METAL_BUILD)/patch/inputs.sha
	@echo "make: gate-level patch of the metal change"
	python3 eco/derive_patch.py --reference $(METAL_BUILD)/synth/$(TOP).v --layout $(METAL_START)/$(TOP).v \
		--placement $(METAL_START)/$(TOP).def $(addprefix --lib ,$(METAL_LIBS)) $(addprefix --prove ,$(METAL_UNITS)) \
		--constant scan_en=0 --skip-port 'scan_out*' --spares 'spare_*' --metal $(@D)/logic.v \
		--out $(@D)/points.tcl --report $(@D)/report.txt > $(@D)/derive.log 2>&1 || { cat $(@D)/derive.log; exit 1; }
	@cat $(@D)/derive.log
	$(SPARE_MAP) $(@D)/logic.v $(@D)/mapped.v $(SPARE_KINDS)
	python3 eco/assign_spares.py --mapped $(@D)/mapped.v --logic $(@D)/logic.v --points $(@D)/points.tcl \
		--mapper "$(SPARE_MAP)" --kinds $(SPARE_KINDS) \
		--def $(METAL_START)/$(TOP).def $(addprefix --lef ,$(GDS_LEFS)) --reach $(SPARE_REACH) \
		--out $(@D)/patch.tcl --report $(@D)/spares.rpt
	@touch $@

# The change on the routed database, then the final stage's views and reports
metal-eco-layout: metal-eco-patch $(METAL_BUILD)/eco/done
$(METAL_BUILD)/eco/inputs.sha: $(METAL_BUILD)/patch/done FORCE
	$(call stage_hash,metal layout,$(METAL_BUILD)/patch/patch.tcl $(METAL_START)/$(TOP).odb eco/metal_eco.tcl flow/lib/metal_change.tcl $(STAGE_FILES_route) $(FLOW_COMMON) $(LEVEL_SETTINGS) $(CONSTRAINTS) $(PARTITION_VIEWS))

$(METAL_BUILD)/eco/done: $(METAL_BUILD)/eco/inputs.sha
	@echo "make: metal change of $(LEVEL)"
	$(METAL_ENV) METAL_START=$(METAL_START)/$(TOP).odb METAL_PATCH=$(METAL_BUILD)/patch/patch.tcl \
		$(PNR) $(PNR_LOG) $(@D)/run.log eco/metal_eco.tcl > /dev/null 2>&1 || { tail -n 40 $(@D)/run.log; exit 1; }
	@grep -E '^metal:' $(@D)/run.log || true
	@touch $@

metal-eco-final: metal-eco-layout $(METAL_BUILD)/final/done
$(METAL_BUILD)/final/inputs.sha: $(METAL_BUILD)/eco/done FORCE
	$(call stage_hash,metal final,$(METAL_BUILD)/eco/$(TOP).odb flow/lib/run_final.tcl $(FLOW_COMMON) $(LEVEL_SETTINGS) $(CONSTRAINTS) $(PARTITION_VIEWS))

$(METAL_BUILD)/final/done: $(METAL_BUILD)/final/inputs.sha
	@echo "make: final stage of the metal change"
	$(METAL_ENV) $(PNR) $(PNR_LOG) $(@D)/run.log flow/lib/run_final.tcl > /dev/null 2>&1 || { tail -n 40 $(@D)/run.log; exit 1; }
	@grep -E '^flow:' $(@D)/run.log || true
	@touch $@

metal-eco-gds: metal-eco-final $(METAL_BUILD)/final/$(TOP).gds
$(METAL_BUILD)/final/$(TOP).gds: $(METAL_BUILD)/final/done scripts/merge_gds.py $(foreach level,$(GDS_PARTITIONS),build/$(level)/final/$(level).gds)
	@echo "make: GDS of the metal change"
	$(PYTHON_EXE) scripts/merge_gds.py --top $(TOP) --def $(METAL_BUILD)/final/$(TOP).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
		--allow-empty '$(GDS_BLACK_BOXES)' --out $@.new > $(METAL_BUILD)/final/gds.log 2>&1 || { cat $(METAL_BUILD)/final/gds.log; exit 1; }
	@mv $@.new $@
	@grep '^merge_gds' $(METAL_BUILD)/final/gds.log

# The project's checks on the metal change, which sign-off does not make
METAL_CHECK_ENV := CHECKS_BUILD=build/checks_metal LEVEL_BUILD=$(METAL_BUILD)
.PHONY: metal-eco-picture metal-eco-timing metal-eco-scan-shift metal-eco-four-state metal-eco-slvt-share metal-eco-utilization metal-eco-floorplan \
	metal-eco-spares metal-eco-flat-timing metal-eco-handoff metal-eco-masks metal-eco-ir-budget
metal-eco-scan-shift:
	$(METAL_CHECK_ENV) SCAN_CHAIN_REPORT=build/$(TOP_LEVEL)/global_place/scan_chains.rpt SIM=$(SIM) scripts/scan_shift.sh $(TOP_LEVEL)

metal-eco-four-state:
	$(METAL_CHECK_ENV) DESIGN_JSON=$(METAL_JSON) SIM=$(SIM) scripts/four_state.sh $(TOP_LEVEL) both

metal-eco-slvt-share:
	$(METAL_CHECK_ENV) scripts/vt_share.py $(TOP_LEVEL)

metal-eco-utilization:
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(METAL_BUILD) UTILIZATION_STAGE=final $(PNR) scripts/utilization.tcl

metal-eco-floorplan:
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(METAL_BUILD) CHECK_STAGE=final CHECK_TARGETS=eco/metal_targets.tcl $(PNR) scripts/check_floorplan.tcl

metal-eco-spares: metal-eco-guard
	python3 scripts/check_spares.py $(METAL_BUILD)/final/$(TOP).def $(addprefix --lef ,$(GDS_LEFS)) --reach 30 --share 0.015 0.03 \
		--used $(METAL_BUILD)/patch/patch.tcl

metal-eco-flat-timing:
	LEVEL_BUILD=$(METAL_BUILD) PNR="$(PNR)" FLOW_HOOKS=$(PNR_HOOKS) FLAT_TIMING_BUILD=$(METAL_BUILD)/handoff/flat_timing scripts/flat_timing.sh

# Layers that differ between the base's GDS and the change's
metal-eco-masks: metal-eco-guard
	$(PYTHON_EXE) scripts/compare_masks.py build/$(TOP_LEVEL)/final/$(TOP).gds $(METAL_BUILD)/final/$(TOP).gds \
		$(METAL_BUILD)/final/masks.rpt --expect-only $(METAL_LAYERS)

# Drop of the partition and the changed top added, at 1.25 times the load
metal-eco-ir-budget:
	scripts/ir_budget.py $(foreach level,$(PARTITIONS),build/signoff/$(level)_full/report.json) build/signoff/$(METAL_ECO)_full/report.json \
		--scale $(IR_SCALE) --limit 3 --out build/signoff/ir_budget_metal.txt

# Hand-off views of the changed top, by the level's own rules on its build
# folder, whose final stage the change made
metal-eco-handoff:
	@$(MAKE) --no-print-directory metal-eco
	@LEVEL_BUILD=$(METAL_BUILD) $(MAKE) --no-print-directory handoff LEVEL=$(TOP_LEVEL) BUILD=$(METAL_BUILD) DESIGN_JSON=$(METAL_JSON) \
		-o $(METAL_BUILD)/final/done -o $(METAL_BUILD)/final/$(TOP).gds

# Slack into the changed registers and the new nets' slews, on the base and
# on the change, from their extracted wires
metal-eco-timing: $(METAL_BUILD)/final/done
	@mkdir -p $(METAL_BUILD)/timing
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=build/$(TOP_LEVEL) FLOW_HOOKS=$(PNR_HOOKS) METAL_REPORT=$(METAL_BUILD)/patch/report.txt \
		METAL_TIMING_OUT=$(METAL_BUILD)/timing/base.rpt $(PNR) $(PNR_LOG) $(METAL_BUILD)/timing/base.log eco/metal_timing.tcl > /dev/null 2>&1 \
		|| { tail -n 20 $(METAL_BUILD)/timing/base.log; exit 1; }
	$(METAL_ENV) METAL_REPORT=$(METAL_BUILD)/patch/report.txt \
		METAL_TIMING_OUT=$(METAL_BUILD)/timing/change.rpt $(PNR) $(PNR_LOG) $(METAL_BUILD)/timing/change.log eco/metal_timing.tcl > /dev/null 2>&1 \
		|| { tail -n 20 $(METAL_BUILD)/timing/change.log; exit 1; }
	@paste -d' ' $(METAL_BUILD)/timing/base.rpt $(METAL_BUILD)/timing/change.rpt | head -n 1
	@cat $(METAL_BUILD)/timing/change.rpt

# Picture of the wires that the metal change added (full colour) and removed
# (light), around the spares it took (grey)
metal-eco-picture: $(METAL_BUILD)/final/$(TOP).gds
	$(PYTHON_EXE) scripts/change_picture.py build/$(TOP_LEVEL)/final/$(TOP).gds $(METAL_BUILD)/final/$(TOP).gds \
		--def $(METAL_BUILD)/final/$(TOP).def --used $(METAL_BUILD)/patch/patch.tcl --area 272 150 300 190 --pixel 0.035 \
		--out runs/$(METAL_ECO)_change.png
