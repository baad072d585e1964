PYTHON ?= python3
NETLIST ?=
CHECKS = build/checks
CI_OUT = build/ci
SIGNOFF_JOBS ?= 5

.PHONY: model ci ci-function ci-flow ci-early ci-checks floorplan-check floorplan-check-fault
.PHONY: ir-early four-state four-state-fault scan-flush scan-flush-cut scan-flush-bypass

# MODEL
# The slot-map proof, the engine schedule and the generator's own rule checks.
model:
	PYTHONPATH=model $(PYTHON) -m smc.slotmap
	PYTHONPATH=model $(PYTHON) -m smc.engine
	PYTHONPATH=model $(PYTHON) tb/unit/expander/v_error.py

# CI
# The function groups run beside the flow, which the early checks then read.
# The engine goes through detailed placement, where its keep-outs can be judged.
ci: model
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-early ci-checks

ci-function:
	@mkdir -p $(CI_OUT)
	for level in smc_top smc_engine smc_expander; do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level || exit 1; \
	done

ci-flow:
	$(MAKE) place LEVEL=smc_engine
	$(MAKE) synth LEVEL=smc_expander
	$(MAKE) synth LEVEL=smc_top

ci-early:
	signoff run signoff/smc_engine.toml --early build/flow/smc_engine/5_place.odb --out $(CI_OUT)/early_smc_engine
	signoff run signoff/smc_expander.toml --early build/flow/smc_expander/1_synth.v --out $(CI_OUT)/early_smc_expander
	signoff run signoff/smc_top.toml --early build/flow/smc_top/1_synth.v --out $(CI_OUT)/early_smc_top

ci-checks: floorplan-check floorplan-check-fault four-state four-state-fault

# FLOORPLAN CHECK
floorplan-check:
	openroad -python -no_splash -exit scripts/check_floorplan.py smc_engine --odb build/flow/smc_engine/5_place.odb

# Passes only when the check refuses an engine pin on the west edge.
floorplan-check-fault:
	@mkdir -p $(CHECKS)
	@openroad -python -no_splash -exit scripts/check_floorplan.py smc_engine --def tests/cases/floorplan/floorplan_engine_pin_west.def --only pins > $(CHECKS)/floorplan_fault.log 2>&1; \
	status=$$?; cat $(CHECKS)/floorplan_fault.log; \
	test $$status -ne 0 && grep -q '^FAIL  *pins .*job_valid on west' $(CHECKS)/floorplan_fault.log

# FOUR-STATE AND SCAN

four-state:
	$(PYTHON) scripts/four_state.py $(if $(NETLIST),--netlist $(NETLIST))

scan-flush:
	$(PYTHON) scripts/scan_flush.py --level $(LEVEL)

# FAULTS
# Each target passes only when its check fails for the planted reason.
four-state-fault:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/four_state.py --wrapper tests/cases/four_state/smc_top_irq_open.sv $(if $(NETLIST),--netlist $(NETLIST)) > $(CHECKS)/four_state_fault.log 2>&1; \
	status=$$?; cat $(CHECKS)/four_state_fault.log; \
	test $$status -ne 0 && grep -q '^irq  *x  unknown samples [1-9]' $(CHECKS)/four_state_fault.log

scan-flush-cut:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/scan_flush.py --level $(LEVEL) --test tests/cases/scan_flush/cut_chain.recipe > $(CHECKS)/scan_flush_cut.log 2>&1; \
	status=$$?; cat $(CHECKS)/scan_flush_cut.log; \
	test $$status -ne 0 && grep -q '^problem: chain 1 scan_out differs' $(CHECKS)/scan_flush_cut.log

scan-flush-bypass:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/scan_flush.py --level $(LEVEL) --test tests/cases/scan_flush/bypass_flop.recipe > $(CHECKS)/scan_flush_bypass.log 2>&1; \
	status=$$?; cat $(CHECKS)/scan_flush_bypass.log; \
	test $$status -ne 0 && grep -q '^problem: chain 2 scan_out differs' $(CHECKS)/scan_flush_bypass.log

# EARLY IR DROP
# Static drop of a placed grid at the planned macro loads; run with LEVEL=smc_top.
IR_EARLY_INPUTS = $(B)/5_place.odb $(SDC_FUNC) $(SCRIPTS)/open.tcl $(SCRIPTS)/ir_early.tcl
ir-early: $(B)/reports/ir_early.rpt
$(B)/reports/ir_early.rpt: $(IR_EARLY_INPUTS)
	$(OPENROAD) -log $(B)/logs/ir_early.log $(SCRIPTS)/ir_early.tcl
