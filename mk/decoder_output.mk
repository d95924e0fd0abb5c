# The decoder's output stage runs alone here, because the full-chip bench never
# stalls dec_ready and so never loads the second buffer entry.
DECODER_OUTPUT_DIR := $(BUILD)/decoder_output
DECODER_OUTPUT_RTL := rtl/clock_gate.sv rtl/rs_decoder_output.sv

.PHONY: bench-decoder-output bench-decoder-output-selftest

# The cell models are named by path, since mk/sim.mk, which names them
# KIT_CELLS, is read after this file.
bench-decoder-output: tests/decoder_output_tb.sv $(DECODER_OUTPUT_RTL) $(BUILD)/sim/kit_cells.v
	$(call run_bench,decoder_output,decoder_output_tb,tests/decoder_output_tb.sv $(DECODER_OUTPUT_RTL) \
	    $(KIT_CELLS),$(DECODER_OUTPUT_DIR))

# The same bench on a copy with the enable of entry 1 tied low. It must fail,
# and name entry 1.
DECODER_OUTPUT_SELFTEST := $(DECODER_OUTPUT_DIR)/selftest

bench-decoder-output-selftest: rtl/rs_decoder_output.sv $(BUILD)/sim/kit_cells.v
	@mkdir -p $(DECODER_OUTPUT_SELFTEST)
	sed -E "s/^(\s*assign buffer_enable\[1\] =).*/\1 1'b0;/" $< > $(DECODER_OUTPUT_SELFTEST)/rs_decoder_output.sv
	grep -q "assign buffer_enable\[1\] = 1'b0;" $(DECODER_OUTPUT_SELFTEST)/rs_decoder_output.sv
	@if $(MAKE) --no-print-directory bench-decoder-output DECODER_OUTPUT_DIR=$(DECODER_OUTPUT_SELFTEST) \
	    DECODER_OUTPUT_RTL="rtl/clock_gate.sv $(DECODER_OUTPUT_SELFTEST)/rs_decoder_output.sv" \
	    > $(DECODER_OUTPUT_SELFTEST)/make.log 2>&1; then \
	    echo "FAIL bench-decoder-output-selftest: the bench passed with entry 1 never loading"; exit 1; fi
	@grep -q '^FAIL decoder_output: .*entry 1' $(DECODER_OUTPUT_SELFTEST)/make.log \
	    || { echo "FAIL bench-decoder-output-selftest: the bench failed without naming entry 1"; \
	         tail -5 $(DECODER_OUTPUT_SELFTEST)/make.log; exit 1; }
	@grep '^FAIL decoder_output' $(DECODER_OUTPUT_SELFTEST)/make.log
	@echo "PASS bench-decoder-output-selftest: the bench rejected entry 1 tied off"
