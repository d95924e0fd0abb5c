# place-and-route command of the functional ECO of release 1.1 in mk/functional_eco.mk

ECO_RUN = LAYOUT_DIR=$(ECO_LAYOUT) ECO_START_DB=$(RELEASE_LAYOUT)/6_final.odb \
    ECO_START_SPEF=$(RELEASE_LAYOUT)/6_final.spef ECO_PATCH=$(ECO_CONES) $(LAYPNR_RUN)

# the frozen flow owns 6_final.odb wherever LAYOUT_DIR points
ifneq ($(origin LAYOUT_DIR),command line)
$(ECO_LAYOUT)/6_final.odb: $(RELEASE_STAMP) $(ECO_CONES) flow/functional_eco.tcl $(BACKEND_COMMON)
	$(ECO_RUN) -log $(ECO_LAYOUT)/6_final.log flow/functional_eco.tcl > /dev/null \
	    || { tail -20 $(ECO_LAYOUT)/6_final.log; exit 1; }
	grep '^eco:' $(ECO_LAYOUT)/6_final.log
endif
