# Make rules of release 1.1's ECO
#
# Release 1.1 adds INSERT_PEAK by a functional ECO on the routed top of
# release 1.0.1. Release 1.2 took the register into the sources, so these
# rules no longer run. They stood in the Makefile at commit 4fd6d41, where
# 'make signoff' builds and signs off the ECO. They are kept here as they
# stood there, with the patches, scripts and configuration beside them,
# outside the build and CI. At that commit the files stood at eco/,
# designs/ and signoff/, and the gate-level derivation was
# eco/derive_patch.py as it stood there.

# Release 1.1: INSERT_PEAK as a functional ECO on the routed top of release 1.0.1
# The RTL and bench change is a patch, applied to a copy, so that the
# frozen sources still rebuild and sign off release 1.0.1.
ECO_NAME := borax_cluster_eco
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_JSON := designs/$(ECO_NAME).json
.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/done
$(ECO_SRC)/inputs.sha: FORCE
	$(call stage_hash,patched sources,$(ECO_PATCHES) $(shell find rtl tb -type f | sort))

$(ECO_SRC)/done: $(ECO_SRC)/inputs.sha
	@echo "make: patched copy of the sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch --quiet --fuzz=0 -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

# Synthesis of the patched RTL, with the top's own script and settings
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth LEVEL=$(TOP_LEVEL) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_JSON)

# Gate-level patch: the patched synthesis against the routed top's netlist
# The sinks of the units that the RTL patch touches are proved by SAT, the
# rest are compared in simulation, and the ECO's own equivalence check
# proves the whole.
ECO_START := build/$(TOP_LEVEL)/final
ECO_UNITS := u_ahb u_ahb_core u_status
ECO_NEW_REGISTERS := u_status.insert_peak_q*
ECO_LIBS := $(foreach flavour,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
	SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))
ECO_ENV := FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(ECO_BUILD) FLOW_HOOKS=$(PNR_HOOKS)
.PHONY: eco-top eco-patch eco-layout eco-final eco-gds eco-guard

# The ECO is built with LEVEL set to the top, whose settings it takes. Its
# target is not named eco, which is each level's hold ECO stage.
eco-top:
	@$(MAKE) --no-print-directory eco-gds LEVEL=$(TOP_LEVEL)

eco-guard:
	@[ "$(LEVEL)" = "$(TOP_LEVEL)" ] || { echo "make: build the ECO with LEVEL=$(TOP_LEVEL) (make eco-top)"; exit 1; }

eco-patch: eco-guard $(ECO_BUILD)/patch/done
$(ECO_BUILD)/patch/inputs.sha: FORCE
	@$(MAKE) --no-print-directory eco-synth
	@$(MAKE) --no-print-directory final LEVEL=$(TOP_LEVEL)
	$(call stage_hash,ECO patch,$(ECO_BUILD)/synth/$(TOP).v $(ECO_START)/$(TOP).v $(ECO_START)/$(TOP).def eco/derive_patch.py)

$(ECO_BUILD)/patch/done: $(ECO_BUILD)/patch/inputs.sha
	@echo "make: gate-level patch of the ECO"
	python3 eco/derive_patch.py --reference $(ECO_BUILD)/synth/$(TOP).v --layout $(ECO_START)/$(TOP).v \
		--placement $(ECO_START)/$(TOP).def $(addprefix --lib ,$(ECO_LIBS)) $(addprefix --prove ,$(ECO_UNITS)) \
		--constant scan_en=0 --skip-port 'scan_out*' $(addprefix --new-register ,$(ECO_NEW_REGISTERS)) \
		--out $(@D)/patch.tcl --report $(@D)/report.txt > $(@D)/derive.log 2>&1 || { cat $(@D)/derive.log; exit 1; }
	@cat $(@D)/derive.log
	@touch $@

# The ECO on the routed database, then the final stage's views and reports
# These rules stand aside where make runs on the ECO's build folder itself,
# as for its hand-off, whose own stage rules then name the same files.
ifneq ($(BUILD),$(ECO_BUILD))
eco-layout: eco-patch $(ECO_BUILD)/eco/done
$(ECO_BUILD)/eco/inputs.sha: $(ECO_BUILD)/patch/done FORCE
	$(call stage_hash,ECO layout,$(ECO_BUILD)/patch/patch.tcl $(ECO_START)/$(TOP).odb eco/run_eco.tcl $(STAGE_FILES_route) $(FLOW_COMMON) $(LEVEL_SETTINGS) $(CONSTRAINTS) $(PARTITION_VIEWS))

$(ECO_BUILD)/eco/done: $(ECO_BUILD)/eco/inputs.sha
	@echo "make: ECO of $(LEVEL)"
	$(ECO_ENV) ECO_START=$(ECO_START)/$(TOP).odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl \
		$(PNR) $(PNR_LOG) $(@D)/run.log eco/run_eco.tcl > /dev/null 2>&1 || { tail -n 40 $(@D)/run.log; exit 1; }
	@grep -E '^(flow|eco|scan):' $(@D)/run.log || true
	@touch $@

eco-final: eco-layout $(ECO_BUILD)/final/done
$(ECO_BUILD)/final/inputs.sha: $(ECO_BUILD)/eco/done FORCE
	$(call stage_hash,ECO final,$(ECO_BUILD)/eco/$(TOP).odb flow/lib/run_final.tcl $(FLOW_COMMON) $(LEVEL_SETTINGS) $(CONSTRAINTS) $(PARTITION_VIEWS))

$(ECO_BUILD)/final/done: $(ECO_BUILD)/final/inputs.sha
	@echo "make: final stage of the ECO"
	$(ECO_ENV) $(PNR) $(PNR_LOG) $(@D)/run.log flow/lib/run_final.tcl > /dev/null 2>&1 || { tail -n 40 $(@D)/run.log; exit 1; }
	@grep -E '^flow:' $(@D)/run.log || true
	@touch $@

eco-gds: eco-final $(ECO_BUILD)/final/$(TOP).gds
$(ECO_BUILD)/final/$(TOP).gds: $(ECO_BUILD)/final/done scripts/merge_gds.py $(foreach level,$(GDS_PARTITIONS),build/$(level)/final/$(level).gds)
	@echo "make: GDS of the ECO"
	$(PYTHON_EXE) scripts/merge_gds.py --top $(TOP) --def $(ECO_BUILD)/final/$(TOP).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_LIBRARIES)) \
		--allow-empty '$(GDS_BLACK_BOXES)' --out $@.new > $(ECO_BUILD)/final/gds.log 2>&1 || { cat $(ECO_BUILD)/final/gds.log; exit 1; }
	@mv $@.new $@
	@grep '^merge_gds' $(ECO_BUILD)/final/gds.log
endif

# The project's checks on the ECO'd top, which sign-off does not make
ECO_CHECK_ENV := CHECKS_BUILD=build/checks_eco LEVEL_BUILD=$(ECO_BUILD)
.PHONY: eco-scan-shift eco-four-state eco-vt-share eco-utilization eco-check-floorplan eco-flat-timing eco-handoff eco-ir-budget
eco-scan-shift:
	$(ECO_CHECK_ENV) SCAN_CHAIN_REPORT=$(ECO_BUILD)/eco/scan_chains.rpt SIM=$(SIM) scripts/scan_shift.sh $(TOP_LEVEL)

eco-four-state:
	$(ECO_CHECK_ENV) DESIGN_JSON=$(ECO_JSON) SIM=$(SIM) scripts/four_state.sh $(TOP_LEVEL) both

eco-vt-share:
	$(ECO_CHECK_ENV) scripts/vt_share.py $(TOP_LEVEL)

eco-utilization:
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(ECO_BUILD) UTILIZATION_STAGE=final $(PNR) scripts/utilization.tcl

eco-check-floorplan:
	FLOW_LEVEL=$(TOP_LEVEL) FLOW_BUILD=$(ECO_BUILD) CHECK_STAGE=final CHECK_TARGETS=eco/targets.tcl $(PNR) scripts/check_floorplan.tcl

eco-flat-timing:
	LEVEL_BUILD=$(ECO_BUILD) PNR="$(PNR)" FLOW_HOOKS=$(PNR_HOOKS) FLAT_TIMING_BUILD=$(ECO_BUILD)/handoff/flat_timing scripts/flat_timing.sh

# Drop of the partition and the ECO'd top added, at 1.25 times the load
eco-ir-budget:
	scripts/ir_budget.py $(foreach level,$(PARTITIONS),build/signoff/$(level)_full/report.json) build/signoff/$(ECO_NAME)_full/report.json \
		--scale $(IR_SCALE) --limit 3 --out build/signoff/ir_budget_eco.txt

# Hand-off views of the ECO'd top, by the level's own rules on the ECO's
# build folder, whose final stage the ECO made
eco-handoff:
	@$(MAKE) --no-print-directory eco-top
	@LEVEL_BUILD=$(ECO_BUILD) $(MAKE) --no-print-directory handoff LEVEL=$(TOP_LEVEL) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_JSON) \
		-o $(ECO_BUILD)/final/done -o $(ECO_BUILD)/final/$(TOP).gds
	@cp $(ECO_BUILD)/eco/scan_chains.rpt $(ECO_BUILD)/handoff/scan_chains.rpt
	@cd $(ECO_BUILD)/handoff && { grep -v ' scan_chains.rpt$$' manifest.sha; sha256sum scan_chains.rpt; } > manifest.new && mv manifest.new manifest.sha
