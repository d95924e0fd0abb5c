# cells of the layout against the synthesized netlist, with the added cells by kind

CELL_KINDS_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CELL_KINDS_DEF ?= $(LAYOUT_DIR)/6_final.def

.PHONY: cell-kinds

cell-kinds:
	python3 scripts/cell_kinds.py $(CELL_KINDS_NETLIST) $(CELL_KINDS_DEF) $(foreach lef,$(FLOW_LEFS),--lef $(lef))
