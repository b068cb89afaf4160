# Cell model checks

CELL_MODELS := build/cell-models
CELL_MODELS_BENCH := tests/cells/flop_loop_tb.sv
CELL_MODELS_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build the loop bench on a set of models and run it (folder, models)
define cell_models_run
	@rm -rf $(1) && mkdir -p $(1)
	@test -f "$(firstword $(2))" || { echo "cell-models: FAIL no models at $(firstword $(2))"; exit 1; }
	@echo "cell-models: building $(CELL_MODELS_BENCH) on $(2)"
	@verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module flop_loop_tb -j 4 \
		--Mdir $(1)/obj $(2) $(CELL_MODELS_BENCH) > $(1)/build.log 2>&1 \
		|| { tail -20 $(1)/build.log; echo "cell-models: FAIL build of $(1)"; exit 1; }
	@$(1)/obj/Vflop_loop_tb > $(1)/run.log 2>&1; status=$$?; grep -v '^- ' $(1)/run.log; \
		if test $$status -eq 0 && grep -qx 'CELL MODELS PASS' $(1)/run.log \
			&& ! grep -qE '^(MISMATCH|ERROR) ' $(1)/run.log \
			&& test "$$(grep -c '^cell .* 0 mismatches$$' $(1)/run.log)" = 4; then \
			echo "cell-models: PASS $(1)"; \
		else echo "cell-models: FAIL $(1), see $(1)/run.log"; exit 1; fi
endef

.PHONY: cell-models-check cell-models-case cell-models-kit

# The models that the gate-level runs use
cell-models-check:
	@$(MAKE) --no-print-directory $(SRAM_CLOCK)/cells/cells_R.v
	$(call cell_models_run,$(CELL_MODELS)/check,$(SRAM_CLOCK)/cells/cells_R.v)

# The kit's own models
cell-models-kit:
	$(call cell_models_run,$(CELL_MODELS)/case,$(CELL_MODELS_KIT))

# The bench on the kit's models, where it must fail on a flop mismatch and on nothing else
cell-models-case:
	@mkdir -p $(CELL_MODELS)
	@if $(MAKE) --no-print-directory cell-models-kit > $(CELL_MODELS)/case.log 2>&1; then \
		echo "cell-models-case: FAIL the kit's models passed the loop bench"; exit 1; fi
	@grep -q '^MISMATCH ' $(CELL_MODELS)/case/run.log \
		|| { tail $(CELL_MODELS)/case.log; echo "cell-models-case: FAIL the bench stopped without a mismatch"; exit 1; }
	@echo "cell-models-case: PASS the kit's models fail with $$(grep -c '^MISMATCH ' $(CELL_MODELS)/case/run.log) mismatches"

