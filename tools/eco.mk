# synthesis, mapping and layout commands of the metal-only ECOs in mk/eco.mk

# the patched copy through the frozen synthesis script and settings
$(BUILD)/eco/%/synth/$(TOP).v: $(BUILD)/eco/%/src/rtl/files.f tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(@D)
	MACROS="$(MACROS)" SYNTH_DIR=$(@D) RTL_FILES=$< SYNTH_SDC=$(SYNTH_SDC) \
	    $(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area) ' $(@D)/synth.log

# the cones on the spare kinds alone; an ECO of straps alone has no cone to map
$(BUILD)/eco/%/mapped.v: $(BUILD)/eco/%/cone.v $(BUILD)/eco/%/kinds.txt tools/eco_map.tcl
	if grep -q 'output wire' $<; then \
	    ECO_CONE=$< ECO_SPARE_KINDS=$(BUILD)/eco/$*/kinds.txt ECO_MAPPED=$@ \
	        $(GATESYN) tools/eco_map.tcl > $(BUILD)/eco/$*/mapped.log 2>&1 \
	        || { tail -20 $(BUILD)/eco/$*/mapped.log; exit 1; }; \
	else cp $< $@; fi

$(BUILD)/eco/%/layout/6_final.odb: $(BUILD)/eco/%/patch.txt $(ECO_START_ODB) flow/spare_eco.tcl $(BACKEND_COMMON)
	mkdir -p $(@D)
	LAYOUT_DIR=$(@D) ECO_START_DB=$(ECO_START_ODB) ECO_PATCH=$< \
	    $(LAYPNR_RUN) -log $(@D)/eco.log flow/spare_eco.tcl > /dev/null || { grep -E '^eco|Error' $(@D)/eco.log; exit 1; }
	grep '^eco' $(@D)/eco.log

# the ECO's routed netlist
$(BUILD)/eco/%/layout/6_final.v: $(BUILD)/eco/%/layout/6_final.odb
	echo 'read_db $<; write_verilog $@' > $(@D)/write_netlist.tcl
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }

# release 2.1's routed netlist, on which the flush start check must fail
$(RELEASE_2_1_NETLIST): $(RELEASE_2_1_STAMP)
	mkdir -p $(@D)
	echo 'read_db $(RELEASE_2_1_DIR)/build/layout/6_final.odb; write_verilog $@' > $(@D)/write_netlist.tcl
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(@D)/write_netlist.log $(@D)/write_netlist.tcl > /dev/null \
	    || { tail -20 $(@D)/write_netlist.log; exit 1; }
