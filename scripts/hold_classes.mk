# Hold buffer classes of a routed layout

OPENROAD ?= openroad
LEVEL ?= bank
HOLD_DEF ?= $(if $(filter top,$(LEVEL)),build/bpu/8_final.def,build/bpu_bank/6_final.def)
HOLD_PARASITICS ?= $(if $(filter top,$(LEVEL)),build/signoff-top/parasitics,build/signoff-bank/parasitics)
HOLD_SIGNOFF ?= $(HOLD_PARASITICS)/../timing
HOLD_BANK_VIEWS ?= build/bpu_bank/views
HOLD_OUT ?= build/hold-classes/$(LEVEL)
HOLD_RUNS := func_SS func_FF shift_SS shift_FF
HOLD_SEQUENTIAL := $(foreach flavor,LVT RVT SLVT,$(foreach corner,SS FF,\
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_$(corner)_nldm_220123.lib))

.PHONY: hold-classes

# Run each mode and corner in a session of its own, then tabulate the four
hold-classes:
	@case "$(LEVEL)" in bank|top) ;; *) echo "hold-classes: LEVEL must be bank or top, not '$(LEVEL)'"; exit 1;; esac
	@for file in $(HOLD_DEF) $(HOLD_PARASITICS)/SS.spef $(HOLD_PARASITICS)/FF.spef \
			$(if $(filter top,$(LEVEL)),$(HOLD_BANK_VIEWS)/bpu_bank.lef); do \
		test -f $$file || { echo "hold-classes: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(HOLD_OUT)
	python3 scripts/check_timing.py liberty --out $(HOLD_OUT)/liberty $(HOLD_SEQUENTIAL)
	@for run in $(HOLD_RUNS); do \
		echo "hold-classes: $(LEVEL) $$run"; \
		rm -f $(HOLD_OUT)/$$run.tsv; \
		LEVEL=$(LEVEL) MODE=$${run%_*} CORNER=$${run#*_} DEF=$(HOLD_DEF) SPEF=$(HOLD_PARASITICS)/$${run#*_}.spef \
			MENDED=$(HOLD_OUT)/liberty BANK_VIEWS=$(HOLD_BANK_VIEWS) TABLE=$(HOLD_OUT)/$$run.tsv \
			$(OPENROAD) -no_init -exit scripts/hold_buffer_classes.tcl > $(HOLD_OUT)/$$run.log 2>&1 \
			|| { tail -5 $(HOLD_OUT)/$$run.log; exit 1; }; \
		grep -E '^hold classes: (port registers|worst|wrote)' $(HOLD_OUT)/$$run.log; \
	done
	python3 scripts/hold_buffer_classes.py $(HOLD_OUT) --level $(LEVEL) --signoff $(HOLD_SIGNOFF) --layout $(HOLD_DEF)
