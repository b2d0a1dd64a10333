# Implementation flow

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
FLOW_PERIOD_NS ?= 7.405
FLOW_RTL ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC ?= constraints/func.sdc
FLOW_MACROS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
FLOW_DIR := flow
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_BUILD FLOW_THREADS FLOW_PERIOD_NS FLOW_RTL FLOW_SDC FLOW_MACROS FLOW_DIR

FLOW_SHARED := $(FLOW_DIR)/views.tcl $(FLOW_SDC)

# Stages in order, each with the files it reads besides the previous database
FLOW_STAGES := scan floorplan macros pdn place stitch resize detail cts groute shift_hold route eco eco_shift antenna \
    eco2 eco_shift2 antenna2 eco3 eco_shift3 antenna3 final
synth_inputs := $(FLOW_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/bondpad_70x70.lib
scan_inputs := $(FLOW_BUILD)/synth.v $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/bondpad_70x70.lef $(FLOW_SHARED)
floorplan_inputs := $(FLOW_BUILD)/scan.odb $(FLOW_DIR)/floorplan.tcl $(FLOW_SHARED)
macros_inputs := $(FLOW_BUILD)/floorplan.odb $(FLOW_DIR)/macros.tcl $(FLOW_SHARED)
pdn_inputs := $(FLOW_BUILD)/macros.odb $(FLOW_DIR)/pdn.tcl $(FLOW_SHARED)
place_inputs := $(FLOW_BUILD)/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_SHARED)
stitch_inputs := $(FLOW_BUILD)/place.odb $(FLOW_DIR)/stitch.tcl $(FLOW_SHARED)
resize_inputs := $(FLOW_BUILD)/stitch.odb $(FLOW_DIR)/resize.tcl $(FLOW_SHARED)
detail_inputs := $(FLOW_BUILD)/resize.odb $(FLOW_DIR)/detail.tcl $(FLOW_SHARED)
cts_inputs := $(FLOW_BUILD)/detail.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/balance.tcl $(FLOW_DIR)/record_clock.tcl $(FLOW_DIR)/record_paths.tcl $(FLOW_SHARED)
groute_inputs := $(FLOW_BUILD)/cts.odb $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/record_paths.tcl $(FLOW_SHARED)
shift_hold_inputs := $(FLOW_BUILD)/groute.odb $(FLOW_DIR)/shift_hold.tcl $(FLOW_SHARED) constraints/shift.sdc
route_inputs := $(FLOW_BUILD)/shift_hold.odb $(FLOW_DIR)/route.tcl $(FLOW_SHARED)
# The ECO repairs the routed database on sign-off's own parasitics of it, which a partial sign-off run extracts
ECO_SIGNOFF ?= build/signoff/eco_parasitics
ECO_PARASITICS := $(ECO_SIGNOFF)/parasitics
export ECO_PARASITICS
eco_inputs := $(FLOW_BUILD)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/skew.tcl $(FLOW_DIR)/limits.tcl $(FLOW_SHARED) $(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef
SHIFT_ECO_SIGNOFF ?= build/signoff/eco_shift_parasitics
SHIFT_ECO_PARASITICS := $(SHIFT_ECO_SIGNOFF)/parasitics
export SHIFT_ECO_PARASITICS
eco_shift_inputs := $(FLOW_BUILD)/eco.odb $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/limits.tcl $(FLOW_SHARED) constraints/shift.sdc \
    $(SHIFT_ECO_PARASITICS)/slow_1p08V_125C.spef $(SHIFT_ECO_PARASITICS)/fast_1p32V_m40C.spef
antenna_inputs := $(FLOW_BUILD)/eco_shift.odb $(FLOW_DIR)/antenna.tcl $(FLOW_SHARED)
# A second round of the three stages, each on sign-off's parasitics of the database before it
ECO2_SIGNOFF ?= build/signoff/eco2_parasitics
ECO2_PARASITICS := $(ECO2_SIGNOFF)/parasitics
export ECO2_PARASITICS
eco2_inputs := $(FLOW_BUILD)/antenna.odb $(FLOW_DIR)/eco2.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/skew.tcl $(FLOW_DIR)/limits.tcl $(FLOW_SHARED) \
    $(ECO2_PARASITICS)/slow_1p08V_125C.spef $(ECO2_PARASITICS)/fast_1p32V_m40C.spef
SHIFT_ECO2_SIGNOFF ?= build/signoff/eco_shift2_parasitics
SHIFT_ECO2_PARASITICS := $(SHIFT_ECO2_SIGNOFF)/parasitics
export SHIFT_ECO2_PARASITICS
eco_shift2_inputs := $(FLOW_BUILD)/eco2.odb $(FLOW_DIR)/eco_shift2.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/limits.tcl $(FLOW_SHARED) \
    constraints/shift.sdc $(SHIFT_ECO2_PARASITICS)/slow_1p08V_125C.spef $(SHIFT_ECO2_PARASITICS)/fast_1p32V_m40C.spef
antenna2_inputs := $(FLOW_BUILD)/eco_shift2.odb $(FLOW_DIR)/antenna2.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_SHARED)
# A third round, for the misses that the second round's reroute leaves
ECO3_SIGNOFF ?= build/signoff/eco3_parasitics
ECO3_PARASITICS := $(ECO3_SIGNOFF)/parasitics
export ECO3_PARASITICS
eco3_inputs := $(FLOW_BUILD)/antenna2.odb $(FLOW_DIR)/eco3.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/skew.tcl $(FLOW_DIR)/limits.tcl $(FLOW_SHARED) \
    $(ECO3_PARASITICS)/slow_1p08V_125C.spef $(ECO3_PARASITICS)/fast_1p32V_m40C.spef
SHIFT_ECO3_SIGNOFF ?= build/signoff/eco_shift3_parasitics
SHIFT_ECO3_PARASITICS := $(SHIFT_ECO3_SIGNOFF)/parasitics
export SHIFT_ECO3_PARASITICS
eco_shift3_inputs := $(FLOW_BUILD)/eco3.odb $(FLOW_DIR)/eco_shift3.tcl $(FLOW_DIR)/eco_shift.tcl $(FLOW_DIR)/limits.tcl $(FLOW_SHARED) \
    constraints/shift.sdc $(SHIFT_ECO3_PARASITICS)/slow_1p08V_125C.spef \
    $(SHIFT_ECO3_PARASITICS)/fast_1p32V_m40C.spef
antenna3_inputs := $(FLOW_BUILD)/eco_shift3.odb $(FLOW_DIR)/antenna3.tcl $(FLOW_DIR)/antenna.tcl $(FLOW_SHARED)
final_inputs := $(FLOW_BUILD)/antenna3.odb $(FLOW_DIR)/final.tcl $(FLOW_SHARED)

.PHONY: synth $(FLOW_STAGES) flow-placed ci-flow handoff check-final check-final-bad check-floorplan-bad flow-image flow-image-routed flow-detours flow-module-map flow-clean FORCE
FORCE:

$(FLOW_BUILD):
	mkdir -p $@

# Record the content of a stage's inputs; the file changes only when a hash does
# The variables that steer the flow count as inputs too. A missing input stops the stage.
$(FLOW_BUILD)/%.inputs: FORCE | $(FLOW_BUILD)
	@{ sha256sum $($*_inputs) && echo "rtl $(FLOW_RTL) sdc $(FLOW_SDC) period $(FLOW_PERIOD_NS) macros $(FLOW_MACROS)"; } > $@.new \
	    || { rm -f $@.new; echo "flow: $* is missing an input"; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

# Stage prerequisites: the previous result is built first, then hashed
$(FLOW_BUILD)/synth.inputs: $(synth_inputs)
$(FLOW_BUILD)/scan.inputs: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/floorplan.inputs: $(FLOW_BUILD)/scan.odb
$(FLOW_BUILD)/macros.inputs: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/pdn.inputs: $(FLOW_BUILD)/macros.odb
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/stitch.inputs: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/resize.inputs: $(FLOW_BUILD)/stitch.odb
$(FLOW_BUILD)/detail.inputs: $(FLOW_BUILD)/resize.odb
$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/detail.odb
$(FLOW_BUILD)/groute.inputs: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/shift_hold.inputs: $(FLOW_BUILD)/groute.odb
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/shift_hold.odb
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/route.odb $(ECO_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/eco_shift.inputs: $(FLOW_BUILD)/eco.odb $(SHIFT_ECO_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/antenna.inputs: $(FLOW_BUILD)/eco_shift.odb
$(FLOW_BUILD)/eco2.inputs: $(FLOW_BUILD)/antenna.odb $(ECO2_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/eco_shift2.inputs: $(FLOW_BUILD)/eco2.odb $(SHIFT_ECO2_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/antenna2.inputs: $(FLOW_BUILD)/eco_shift2.odb
$(FLOW_BUILD)/eco3.inputs: $(FLOW_BUILD)/antenna2.odb $(ECO3_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/eco_shift3.inputs: $(FLOW_BUILD)/eco3.odb $(SHIFT_ECO3_PARASITICS)/slow_1p08V_125C.spef
$(FLOW_BUILD)/antenna3.inputs: $(FLOW_BUILD)/eco_shift3.odb
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/antenna3.odb

# Extract a database's parasitics as sign-off does, for the ECO stage after it
# $(1): the database's stage, $(2): sign-off's output folder, $(3): the log's name, $(4): what the database is
define signoff_parasitics
	@echo "flow: sign-off parasitics of $(4)"
	@signoff run signoff/mashamo_met.toml -D layout=$(FLOW_BUILD)/$(1).odb -j $(FLOW_THREADS) --only parasitics \
	    --out $(2) > $(FLOW_BUILD)/$(3).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(3).log; exit 1; }
	@tail -1 $(FLOW_BUILD)/$(3).log
endef

$(ECO_PARASITICS)/slow_1p08V_125C.spef $(ECO_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/route.odb
	$(call signoff_parasitics,route,$(ECO_SIGNOFF),eco_parasitics,the routed database)

$(SHIFT_ECO_PARASITICS)/slow_1p08V_125C.spef $(SHIFT_ECO_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/eco.odb
	$(call signoff_parasitics,eco,$(SHIFT_ECO_SIGNOFF),eco_shift_parasitics,the functional ECO's database)

$(ECO2_PARASITICS)/slow_1p08V_125C.spef $(ECO2_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/antenna.odb
	$(call signoff_parasitics,antenna,$(ECO2_SIGNOFF),eco2_parasitics,the first round's antenna-repaired database)

$(SHIFT_ECO2_PARASITICS)/slow_1p08V_125C.spef $(SHIFT_ECO2_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/eco2.odb
	$(call signoff_parasitics,eco2,$(SHIFT_ECO2_SIGNOFF),eco_shift2_parasitics,the second functional ECO's database)

$(ECO3_PARASITICS)/slow_1p08V_125C.spef $(ECO3_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/antenna2.odb
	$(call signoff_parasitics,antenna2,$(ECO3_SIGNOFF),eco3_parasitics,the second round's antenna-repaired database)

$(SHIFT_ECO3_PARASITICS)/slow_1p08V_125C.spef $(SHIFT_ECO3_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/eco3.odb
	$(call signoff_parasitics,eco3,$(SHIFT_ECO3_SIGNOFF),eco_shift3_parasitics,the third functional ECO's database)

# The hand-off views take sign-off's parasitics of the final database, one file for each corner
HANDOFF_SIGNOFF ?= build/signoff/handoff_parasitics
HANDOFF_PARASITICS := $(HANDOFF_SIGNOFF)/parasitics
export HANDOFF_PARASITICS
$(HANDOFF_PARASITICS)/slow_1p08V_125C.spef $(HANDOFF_PARASITICS)/fast_1p32V_m40C.spef &: $(FLOW_BUILD)/final.odb
	$(call signoff_parasitics,final,$(HANDOFF_SIGNOFF),handoff_parasitics,the final database)

# Synthesis
$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	@echo "flow: synth"
	@/usr/bin/time -f "flow: synth took %e s, %M kB" $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }

# OpenROAD stages
$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/%.inputs
	@echo "flow: $*"
	@/usr/bin/time -f "flow: $* took %e s, %M kB" $(OPENROAD) -no_init -exit $(FLOW_DIR)/$*.tcl > $(FLOW_BUILD)/$*.log 2>&1 \
	    || { tail -30 $(FLOW_BUILD)/$*.log; rm -f $@; exit 1; }
	@grep -h "^$(patsubst %3,%,$(patsubst %2,%,$*)):" $(FLOW_BUILD)/$*.log || true

synth: $(FLOW_BUILD)/synth.v
$(FLOW_STAGES): %: $(FLOW_BUILD)/%.odb
flow-placed: detail

# Continuous integration: synthesis through global placement and scan stitching, then the checks
# Each mode's constraints are read in a session of their own.
ci-flow: $(FLOW_BUILD)/stitch.odb
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
	    mode=$$(basename $$sdc .sdc); \
	    echo "flow: ci checks in $$mode"; \
	    FLOW_SDC=$$sdc $(OPENROAD) -no_init -exit $(FLOW_DIR)/ci.tcl > $(FLOW_BUILD)/ci_$$mode.log 2>&1; \
	    status=$$?; \
	    grep "^ci:" $(FLOW_BUILD)/ci_$$mode.log; \
	    if [ $$status -ne 0 ]; then tail -5 $(FLOW_BUILD)/ci_$$mode.log; exit 1; fi; \
	done
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan_report_stitch.json $(FLOW_DIR)

# The same checks on the final database
check-final: $(FLOW_BUILD)/final.odb
	FLOW_CHECK_STAGE=final FLOW_SDC=constraints/func.sdc $(OPENROAD) -no_init -exit $(FLOW_DIR)/ci.tcl > $(FLOW_BUILD)/ci_final.log 2>&1 \
	    || { grep "^ci:" $(FLOW_BUILD)/ci_final.log; exit 1; }
	@grep "^ci:" $(FLOW_BUILD)/ci_final.log
	python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan_report_final.json $(FLOW_DIR)

# Show that the layer check of check-final fails on a bad database made from the final one
LAYERS_BAD := $(FLOW_BUILD)/layers_bad
check-final-bad: $(FLOW_BUILD)/final.odb
	LAYERS_BAD_SOURCE=$< LAYERS_BAD_OUT=$(LAYERS_BAD)/final.odb $(OPENROAD) -no_init -exit tests/cases/layers_bad/make_bad_database.tcl \
	    > $(FLOW_BUILD)/layers_bad.log 2>&1 || { tail -20 $(FLOW_BUILD)/layers_bad.log; exit 1; }
	@grep "^layers_bad:" $(FLOW_BUILD)/layers_bad.log
	@if FLOW_BUILD=$(LAYERS_BAD) FLOW_CHECK_STAGE=final FLOW_SDC=constraints/func.sdc $(OPENROAD) -no_init -exit $(FLOW_DIR)/ci.tcl \
	        > $(LAYERS_BAD)/ci_final.log 2>&1; then \
	    echo "flow: check-final passed a bad database"; exit 1; \
	fi
	@grep "^ci: FAIL" $(LAYERS_BAD)/ci_final.log
	@for fault in "TopMetal1" "special wire on TopMetal2" "port rst_n has a pin on TopMetal2"; do \
	    grep -q "^ci: FAIL.*$$fault" $(LAYERS_BAD)/ci_final.log || { echo "flow: check-final missed the fault '$$fault'"; exit 1; }; \
	done
	@echo "flow: check-final rejected the bad database on each of its three faults, as it must"

# Show that the floorplan check fails on a bad report made from the placed one
check-floorplan-bad: $(FLOW_BUILD)/floorplan_report_stitch.json
	python3 tests/cases/floorplan_bad/make_bad_report.py $< $(FLOW_BUILD)/floorplan_bad
	@if python3 scripts/check_floorplan.py $(FLOW_BUILD)/floorplan_bad/floorplan_report.json $(FLOW_DIR) > $(FLOW_BUILD)/floorplan_bad/check.log; then \
	    echo "flow: the floorplan check passed a bad report"; exit 1; \
	fi
	@grep -q "FAIL.*fill" $(FLOW_BUILD)/floorplan_bad/check.log || { echo "flow: the floorplan check missed the overfilled core"; exit 1; }
	@echo "flow: the floorplan check rejected the bad report, the overfilled core among its faults, as it must"

# Hand-off views: the sealed, filled GDS, netlist, SDC for each mode, abstract LEF, and SPEF and Liberty for each corner
# Each corner is written in a session of its own, so that no other corner's delays reach its views.
handoff: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds $(HANDOFF_PARASITICS)/slow_1p08V_125C.spef $(HANDOFF_PARASITICS)/fast_1p32V_m40C.spef
	@for corner in slow fast; do \
	    echo "flow: handoff $$corner"; \
	    HANDOFF_CORNER=$$corner $(OPENROAD) -no_init -exit $(FLOW_DIR)/handoff.tcl > $(FLOW_BUILD)/handoff_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/handoff/mashamo_met.gds
	cp constraints/func.sdc $(FLOW_BUILD)/handoff/mashamo_met_func.sdc
	cp constraints/shift.sdc $(FLOW_BUILD)/handoff/mashamo_met_shift.sdc
	@ls -l $(FLOW_BUILD)/handoff

# Layout picture
# The picture is drawn without a display, on Qt's offscreen platform.
flow-image: $(FLOW_BUILD)/detail.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/image.tcl > $(FLOW_BUILD)/image.log 2>&1 \
	    || { tail -10 $(FLOW_BUILD)/image.log; exit 1; }
	@grep "^image:" $(FLOW_BUILD)/image.log

flow-image-routed: $(FLOW_BUILD)/final.odb
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/image.tcl > $(FLOW_BUILD)/image_routed.log 2>&1 \
	    || { tail -10 $(FLOW_BUILD)/image_routed.log; exit 1; }
	@grep "^image:" $(FLOW_BUILD)/image_routed.log

# Global-route detours, and how many of them cross an SRAM
flow-detours: $(FLOW_BUILD)/groute.odb
	$(OPENROAD) -no_init -exit $(FLOW_DIR)/detours.tcl > $(FLOW_BUILD)/detours.log 2>&1 \
	    || { tail -10 $(FLOW_BUILD)/detours.log; exit 1; }
	@grep "^detours:" $(FLOW_BUILD)/detours.log

# Module map of the global-routed database
flow-module-map: $(FLOW_BUILD)/groute.odb
	$(OPENROAD) -no_init -exit $(FLOW_DIR)/instances.tcl > $(FLOW_BUILD)/instances.log 2>&1 \
	    || { tail -10 $(FLOW_BUILD)/instances.log; exit 1; }
	python3 scripts/module_map.py $(FLOW_BUILD)/instances.txt $(FLOW_BUILD)/module_map.png

flow-clean:
	rm -rf $(FLOW_BUILD)
