# Formal checks of the two crossings with Yosys and SymbiYosys: each buffer's
# two sides with the reset synchronizers and neighbour reset flags of
# clock_control in function mode, both clocks free, every register from 0 and
# every input free. The lane buffer's check passes only if no block can end
# with its own index still unfinished and the read side out of flush in the
# next cycle, no block is read before the write count has passed its end, no
# entry is withdrawn once read, and the Gray-coded write count changes at most
# one bit per frl_rx_clk cycle outside a clear. The interleave buffer's passes
# only if the DP side's copy of the write count never runs more than the
# buffer's 64 entries ahead of its read count outside a flush. Each is split
# in two tasks run in turn. The first proves facts of the flush order alone
# (the lane buffer's control task, the interleave buffer's facts task), and
# the second assumes them while it proves the counts' invariants and the
# property. The lane buffer's second task runs once for each of its data
# invariants, and its cover task must reach a withdrawn block followed by a
# new one, so that the harness's rules for frl_rx leave the withdrawal
# reachable. The handshake model holds the two flush modules alone, with both
# clocks free to stop and both resets free. Gated clocks pass through a
# harness model of the kit's clock gate cell, with test_enable held low.
# FLUSH_PHASE wires the harnesses to the phase levels of the flush handshake,
# and another RTL folder without them needs FORMAL_DEFINES empty.
FORMAL_RTL ?= rtl
FORMAL_DEFINES ?= -DFLUSH_PHASE
FORMAL_DIR ?= $(BUILD)/formal
FORMAL_HARNESS := $(wildcard tests/formal/*.sv)
FORMAL_LANE_RTL := sync_bits reset_bypass reset_sync clock_control_reset_flag flush_leader flush_follower \
    lane_buffer_write lane_buffer_read lane_buffer clock_gate
FORMAL_HANDSHAKE_RTL := sync_bits reset_bypass reset_sync clock_control_reset_flag flush_leader flush_follower
FORMAL_INTERLEAVE_RTL := sync_bits reset_bypass reset_sync clock_control_reset_flag flush_leader flush_follower \
    dp_tx_write dp_tx_read

.PHONY: formal-lane-buffer formal-lane-buffer-control formal-lane-buffer-cover formal-lane-buffer-selftest \
    formal-interleave-buffer formal-handshake \
    formal-handshake-late $(addprefix formal-handshake-,data answer live cover late_data late_answer late_live) \
    formal-handshake-start formal-handshake-start-selftest \
    $(addprefix formal-handshake-start-,data answer known live cover late_data late_answer late_live)

# $(call formal_run,NAME[,TASK,INVARIANT]): the check's job with the selected RTL, run in its own folder
formal_job = $(1)$(if $(2),_$(2))$(if $(3),_$(3))
define formal_run
	@mkdir -p $(FORMAL_DIR)
	@sed -e 's|^rtl/|$(FORMAL_RTL)/|' -e 's|^read_slang |read_slang $(FORMAL_DEFINES) |' \
	    -e 's|data_TARGET|data_$(3)|g' tests/formal/$(1).sby > $(FORMAL_DIR)/$(call formal_job,$(1),$(2),$(3)).sby
	@sby -f -d $(FORMAL_DIR)/$(call formal_job,$(1),$(2),$(3)) $(FORMAL_DIR)/$(call formal_job,$(1),$(2),$(3)).sby $(2) \
	    > $(FORMAL_DIR)/$(call formal_job,$(1),$(2),$(3)).log 2>&1; \
	status=$$?; grep -E $(if $(3),'summary: (counterexample|  failed)|DONE','summary: (engine|counterexample|  failed|Elapsed clock)|DONE') \
	    $(FORMAL_DIR)/$(call formal_job,$(1),$(2),$(3)).log; \
	test $$status -eq 0 || sed -n 's/.*summary:   failed \(assertion .*\)/FAIL $(call formal_job,$(1),$(2),$(3)): \1/p' \
	    $(FORMAL_DIR)/$(call formal_job,$(1),$(2),$(3)).log; \
	exit $$status
endef

# every data invariant of the lane buffer's harness is a job of its own
LANE_DATA_INVARIANTS := $(shell sed -n 's/.*\<data_\([a-z0-9_]*\): assert.*/\1/p' tests/formal/lane_buffer_formal.sv)
LANE_FORMAL_INPUTS := tests/formal/lane_buffer.sby $(FORMAL_HARNESS) \
    $(addprefix $(FORMAL_RTL)/,$(addsuffix .sv,$(FORMAL_LANE_RTL)))

formal-lane-buffer: formal-lane-buffer-control formal-lane-buffer-cover \
    $(addprefix formal-lane-buffer-data-,$(LANE_DATA_INVARIANTS))
	@test -n "$(LANE_DATA_INVARIANTS)" || { echo "lane buffer: no data invariants found"; exit 1; }
	@echo "lane buffer: control task and $(words $(LANE_DATA_INVARIANTS)) data invariants proved, withdrawal covered"

formal-lane-buffer-control: $(LANE_FORMAL_INPUTS)
	$(call formal_run,lane_buffer,control)

formal-lane-buffer-cover: $(LANE_FORMAL_INPUTS)
	$(call formal_run,lane_buffer,cover)

formal-lane-buffer-data-%: $(LANE_FORMAL_INPUTS)
	$(call formal_run,lane_buffer,data,$*)

# A read side that takes a block as complete once 31 of its entries have
# arrived must fail both properties of the withdrawal, each in one step from a
# state that meets every other invariant.
LANE_EARLY_RTL := $(SELFTEST_DIR)/lane_buffer_early_rtl

$(LANE_EARLY_RTL)/lane_buffer_read.sv: $(addprefix rtl/,$(addsuffix .sv,$(FORMAL_LANE_RTL)))
	@mkdir -p $(@D)
	@cp $^ $(@D)/
	@sed -i "s/ready_current <= (arrivals\[10:5\] != block);/ready_current <= (6'((arrivals + 11'd1) >> 5) != block);/" $@
	@grep -q "arrivals + 11'd1" $@ || { echo "lane buffer selftest: read side not changed"; exit 1; }

formal-lane-buffer-selftest: $(LANE_EARLY_RTL)/lane_buffer_read.sv
	$(call expect_failure,formal_lane_buffer_read_early,$(MAKE) --no-print-directory \
	    formal-lane-buffer-data-read_block_complete FORMAL_RTL=$(LANE_EARLY_RTL) \
	    FORMAL_DIR=$(SELFTEST_DIR)/formal_lane_buffer_read_early,\
	    FAIL lane_buffer_data_read_block_complete: assertion lane_buffer_formal.data_read_block_complete)
	$(call expect_failure,formal_lane_buffer_withdraw_early,$(MAKE) --no-print-directory \
	    formal-lane-buffer-data-withdraw_unread FORMAL_RTL=$(LANE_EARLY_RTL) \
	    FORMAL_DIR=$(SELFTEST_DIR)/formal_lane_buffer_read_early,\
	    FAIL lane_buffer_data_withdraw_unread: assertion lane_buffer_formal.data_withdraw_unread)
	@echo "PASS formal-lane-buffer-selftest: a read side one entry early reads a block that can still be withdrawn"

formal-interleave-buffer: tests/formal/interleave_buffer.sby $(FORMAL_HARNESS) \
    $(addprefix $(FORMAL_RTL)/,$(addsuffix .sv,$(FORMAL_INTERLEAVE_RTL)))
	$(call formal_run,interleave_buffer,facts)
	$(call formal_run,interleave_buffer,counts)

FORMAL_HANDSHAKE_TASKS := data answer live cover

formal-handshake: $(addprefix formal-handshake-,$(FORMAL_HANDSHAKE_TASKS))

$(addprefix formal-handshake-,$(FORMAL_HANDSHAKE_TASKS)): formal-handshake-%: tests/formal/flush_handshake.sby \
    $(FORMAL_HARNESS) $(addprefix $(FORMAL_RTL)/,$(addsuffix .sv,$(FORMAL_HANDSHAKE_RTL)))
	$(call formal_run,flush_handshake,$*)

# The same model with synchronizer bits and reset releases that may resolve
# a cycle late; make -k runs all three tasks to their end.
FORMAL_LATE_TASKS := late_data late_answer late_live

formal-handshake-late: $(addprefix formal-handshake-,$(FORMAL_LATE_TASKS))

$(addprefix formal-handshake-,$(FORMAL_LATE_TASKS)): formal-handshake-%: tests/formal/flush_handshake_late.sby \
    $(FORMAL_HARNESS) $(addprefix $(FORMAL_RTL)/,$(addsuffix .sv,$(filter-out sync_bits reset_sync,$(FORMAL_HANDSHAKE_RTL))))
	$(call formal_run,flush_handshake_late,$*)

# The same model from a start at which the far reset is released before the
# far clock has run (design review, F13), with the far reset held over ten
# clk_core edges, with ideal and with late bits. The known task holds a second
# pair from a power-up state of its own, on the same clocks and resets, and
# passes only if both pairs show the same phases and flush levels from the
# far release on.
FORMAL_START_TASKS := data answer known live cover late_data late_answer late_live

formal-handshake-start: $(addprefix formal-handshake-start-,$(FORMAL_START_TASKS))

$(addprefix formal-handshake-start-,$(FORMAL_START_TASKS)): formal-handshake-start-%: tests/formal/flush_handshake_start.sby \
    $(FORMAL_HARNESS) $(addprefix $(FORMAL_RTL)/,$(addsuffix .sv,$(FORMAL_HANDSHAKE_RTL)))
	$(call formal_run,flush_handshake_start,$*)

# Release 2.1's follower raises resetting only at an edge of its own clock, so
# at this start the power-up state decides the phase. The known task must fail
# there on the phase.
formal-handshake-start-selftest: $(BUILD)/release_2_1_rtl/rtl/files.f
	$(call expect_failure,formal_handshake_start_known,$(MAKE) --no-print-directory formal-handshake-start-known \
	    FORMAL_RTL=$(RELEASE_2_1_RTL)/rtl FORMAL_DIR=$(SELFTEST_DIR)/formal_handshake_start,\
	    FAIL flush_handshake_start_known: assertion flush_handshake_formal.known_req_phase)
	@echo "PASS formal-handshake-start-selftest: the start leaves the phase to the power-up state on release 2.1's RTL"
