# Four-state reset check and scan flush, with their deliberate faults.
# Run from the repository root: make -f tests/cases/checks.mk TARGET

PYTHON ?= python3
LEVEL ?= smc_expander
NETLIST ?=
CHECKS = build/checks

.PHONY: four-state four-state-fault scan-flush scan-flush-cut scan-flush-bypass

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
