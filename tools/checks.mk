# simulator and place-and-route commands of the project checks in mk/checks.mk

POPPY ?= poppy

# $(call simulate,TOP,FILES,INCLUDE_DIR,LOG): compiled and run at once, four states from X
simulate = $(POPPY) sim --threads $(CHECK_THREADS) --seed 1 -I $(3) --top $(1) $(2) > $(4) 2>&1

# a clock tree of the placement, for the skew and insertion checks until the flow builds its own
$(SCRATCH_TREE_DEF): $(LAYOUT_DIR)/2_3_placed.def scripts/scratch_clock_tree.tcl
	@mkdir -p $(@D)
	PLACED_DEF=$< CLOCK_TREE_DEF=$@ $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit \
	    -log $(CHECKS_DIR)/scratch_cts.log scripts/scratch_clock_tree.tcl > /dev/null \
	    || { tail -20 $(CHECKS_DIR)/scratch_cts.log; exit 1; }

# the routed netlist, for the scan shift and four-state runs
$(FINAL_NETLIST): $(LAYOUT_DIR)/6_final.odb
	@mkdir -p $(@D)
	echo 'read_db $<; write_verilog $@' > $(CHECKS_DIR)/write_final_netlist.tcl
	$(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit -log $(CHECKS_DIR)/write_final_netlist.log \
	    $(CHECKS_DIR)/write_final_netlist.tcl > /dev/null \
	    || { tail -20 $(CHECKS_DIR)/write_final_netlist.log; exit 1; }
