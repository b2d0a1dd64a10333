# Sealed, filled GDS

GDS_THREADS ?= 2
PYTHON_EXE ?= python3

export GDS_THREADS

gds_inputs := $(FLOW_BUILD)/final.odb $(FLOW_DIR)/gds.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/bondpad_70x70.lef
gds_work := $(FLOW_BUILD)/gds

.PHONY: gds gds-density gds-density-bad gds-pad-exit-cases

$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/final.odb

# Write the DEF, merge the cell layouts, then draw the seal ring and fill
# Sign-off's drc judges the density of the result; gds-density runs the kit's density rules alone.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.inputs
	@echo "flow: gds"
	@rm -f $@
	@mkdir -p $(gds_work)
	@/usr/bin/time -f "flow: gds DEF took %e s, %M kB" $(OPENROAD) -no_init -exit $(FLOW_DIR)/gds.tcl \
	    > $(FLOW_BUILD)/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/gds.log; exit 1; }
	@grep -h "^gds:\|^flow: gds" $(FLOW_BUILD)/gds.log
	@set -o pipefail; /usr/bin/time -f "flow: gds stream-out, seal ring and fill took %e s, %M kB" \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py stream --def $(FLOW_BUILD)/final.def --work $(gds_work) \
	    --output $(gds_work)/final.gds 2>&1 | tee -a $(FLOW_BUILD)/gds.log
	@mv $(gds_work)/final.gds $@
	@echo "flow: wrote $@"

gds: $(FLOW_BUILD)/final.gds

# Run the kit's density rules on the GDS
gds-density: $(FLOW_BUILD)/final.gds
	@set -o pipefail; /usr/bin/time -f "flow: gds density check took %e s, %M kB" \
	    $(PYTHON_EXE) $(FLOW_DIR)/gds.py density --gds $< --work $(gds_work) 2>&1 | tee $(FLOW_BUILD)/gds_density.log

# Show that the density check fails on a bad input, the bond pad's layout alone, which a run of gds leaves
gds-density-bad: $(gds_work)/bondpad_70x70.gds
	@if $(PYTHON_EXE) $(FLOW_DIR)/gds.py density --gds $< --work $(gds_work)/density_bad; then \
	    echo "flow: the density check passed a bad input"; exit 1; \
	else \
	    echo "flow: the density check rejected the bond pad alone, as it must"; \
	fi

# Show that the pad metal exits are drawn on a small ring, and refused beside foreign metal
gds-pad-exit-cases:
	$(PYTHON_EXE) tests/cases/pad_exit/check_pad_exit.py $(FLOW_DIR)
