# floorplan picture: the SRAMs, the cells coloured by unit and the top power straps

FLOORPLAN_DEF ?= $(LAYOUT_DIR)/6_final.def

.PHONY: floorplan-image

# the DEF is no prerequisite, so that a picture of another build's layout starts no layout run
floorplan-image: scripts/floorplan_image.py scripts/spare_image.py
	mkdir -p doc/images
	python3 scripts/floorplan_image.py $(FLOORPLAN_DEF) \
	    $(foreach lef,$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS)),--lef $(lef)) -o doc/images/floorplan.png
