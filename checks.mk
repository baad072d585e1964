PYTHON ?= python3
NETLIST ?=
CHECKS = build/checks
CI_OUT = build/ci
SIGNOFF_JOBS ?= 5
# A planted-fault target prints its check's lines behind this prefix, so that they are not read as
# failures of the run.
PLANTED = sed 's/^/planted fault | /'

.PHONY: model ci ci-function ci-flow ci-early ci-checks floorplan-check floorplan-check-fault floorplan-check-spare-fault
.PHONY: ir-early four-state four-state-fault scan-flush scan-flush-cut scan-flush-bypass scan-flush-spare
.PHONY: vt-share vt-share-fault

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
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/$$level || exit 1; \
	done

ci-flow:
	$(MAKE) place LEVEL=smc_engine
	$(MAKE) synth LEVEL=smc_expander
	$(MAKE) synth LEVEL=smc_top

ci-early:
	signoff run signoff/smc_engine.toml --early build/flow/smc_engine/5_place.odb --out $(CI_OUT)/early_smc_engine
	signoff run signoff/smc_expander.toml --early build/flow/smc_expander/1_synth.v --out $(CI_OUT)/early_smc_expander
	signoff run signoff/smc_top.toml --early build/flow/smc_top/1_synth.v --out $(CI_OUT)/early_smc_top

ci-checks: floorplan-check floorplan-check-fault floorplan-check-spare-fault four-state four-state-fault vt-share-fault

# FLOORPLAN CHECK
floorplan-check:
	openroad -python -no_splash -exit scripts/check_floorplan.py smc_engine --odb build/flow/smc_engine/5_place.odb

# Passes only when the check refuses an engine pin on the west edge.
floorplan-check-fault:
	@mkdir -p $(CHECKS)
	@openroad -python -no_splash -exit scripts/check_floorplan.py smc_engine --def tests/cases/floorplan/floorplan_engine_pin_west.def --only pins > $(CHECKS)/floorplan_fault.log 2>&1; \
	status=$$?; $(PLANTED) $(CHECKS)/floorplan_fault.log; \
	test $$status -ne 0 && grep -q '^FAIL  *pins .*job_valid on west' $(CHECKS)/floorplan_fault.log && \
	echo "$@: the check refused the planted fault"

# Passes only when the check refuses a cell 182 um from the one spare cluster.
floorplan-check-spare-fault:
	@mkdir -p $(CHECKS)
	@openroad -python -no_splash -exit scripts/check_floorplan.py smc_engine --def tests/cases/floorplan/floorplan_engine_spare_far.def --only spares > $(CHECKS)/floorplan_spare_fault.log 2>&1; \
	status=$$?; $(PLANTED) $(CHECKS)/floorplan_spare_fault.log; \
	test $$status -ne 0 && grep -q '^FAIL  *spares *reach: farthest logic cell logic_far' $(CHECKS)/floorplan_spare_fault.log && \
	echo "$@: the check refused the planted fault"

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
	status=$$?; $(PLANTED) $(CHECKS)/four_state_fault.log; \
	test $$status -ne 0 && grep -q '^irq  *x  unknown samples [1-9]' $(CHECKS)/four_state_fault.log && \
	echo "$@: the check refused the planted fault"

# Each scan flush fault breaks a copy of the stitched netlist as its recipe in tests/cases/scan_flush says.
define scan_flush_fault
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/scan_flush.py --level $(LEVEL) --test tests/cases/scan_flush/$(1).recipe > $(CHECKS)/scan_flush_$(1).log 2>&1; \
	status=$$?; $(PLANTED) $(CHECKS)/scan_flush_$(1).log; \
	test $$status -ne 0 && grep -q '$(2)' $(CHECKS)/scan_flush_$(1).log && \
	echo "$@: the check refused the planted fault"
endef

scan-flush-cut:
	$(call scan_flush_fault,cut_chain,^problem: chain 1 scan_out differs)

scan-flush-bypass:
	$(call scan_flush_fault,bypass_flop,^problem: chain 2 scan_out differs)

scan-flush-spare:
	$(call scan_flush_fault,clocked_spare,^problem: spare flop spare_[0-9_]* has CLK off its tie cell)

# SLVT SHARE
# The specification's limit on each level's final netlist. Synthesis holds its own netlist to the same limit.
VT_SHARE_OUT = $(CHECKS)/vt_share
vt-share:
	@mkdir -p $(VT_SHARE_OUT)
	@status=0; \
	for level in $(LEVELS); do \
	  $(PYTHON) flow/scripts/vt_share.py --level $$level $(FLOW_OUT)/$$level/final.v > $(VT_SHARE_OUT)/$$level.txt 2>&1 || status=1; \
	  tail -n 1 $(VT_SHARE_OUT)/$$level.txt; \
	done; \
	exit $$status

# Passes only when the check refuses a netlist in which 4 of 10 cells are SLVT.
vt-share-fault:
	@mkdir -p $(CHECKS)
	@$(PYTHON) flow/scripts/vt_share.py --level planted tests/cases/vt_share/slvt_over_limit.v > $(CHECKS)/vt_share_fault.log 2>&1; \
	status=$$?; $(PLANTED) $(CHECKS)/vt_share_fault.log; \
	test $$status -ne 0 && grep -q '^FAIL slvt share planted: 40.00% of 10 cells' $(CHECKS)/vt_share_fault.log && \
	echo "$@: the check refused the planted fault"

# EARLY IR DROP
# Static drop of a placed grid at the planned macro loads; run with LEVEL=smc_top.
IR_EARLY_INPUTS = $(B)/5_place.odb $(SDC_FUNC) $(SCRIPTS)/open.tcl $(SCRIPTS)/ir_early.tcl
ir-early: $(B)/reports/ir_early.rpt
$(B)/reports/ir_early.rpt: $(IR_EARLY_INPUTS)
	$(OPENROAD) -log $(B)/logs/ir_early.log $(SCRIPTS)/ir_early.tcl

# FLAT TIMING, INSERTION DELAY AND SKEW
# Both levels linked from their routed netlists, each with its own parasitics, one mode and corner a session.
# Insertion delay and skew are judged at the slow corner in functional mode, against the specification's limits,
# and reported at TT and FF too.
# Port budgets count from the mean clock arrival over the top's own registers, as in the top's sign-off.
FLAT_OUT ?= $(CHECKS)/flat
FLAT_FAULT_OUT ?= $(CHECKS)/flat_fault
FLAT_INSERTION_LIMIT_PS = 595
FLAT_SKEW_LIMIT_PS = 100
# The Makefile exports every variable; the limits reach only the session that they bind.
unexport FLAT_INSERTION_LIMIT_PS FLAT_SKEW_LIMIT_PS
flat_session = FLAT_FLOW_OUT=$(FLOW_OUT) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_OUT) FLAT_SDC=constraints/smc_top.$(1).sdc \
  $(if $(filter func_ss,$(1)_$(2)),FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS)) $(3) \
  sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat flat-fault-spef flat-fault-slack flat-fault-reference
flat:
	@mkdir -p $(FLAT_OUT)
	status=0; \
	$(call flat_session,func,ss) > $(FLAT_OUT)/func_ss.log 2>&1 || status=1; tail -n 14 $(FLAT_OUT)/func_ss.log; \
	$(call flat_session,func,ff) > $(FLAT_OUT)/func_ff.log 2>&1 || status=1; tail -n 14 $(FLAT_OUT)/func_ff.log; \
	$(call flat_session,func,tt) > $(FLAT_OUT)/func_tt.log 2>&1 || status=1; tail -n 14 $(FLAT_OUT)/func_tt.log; \
	$(call flat_session,shift,ss) > $(FLAT_OUT)/shift_ss.log 2>&1 || status=1; tail -n 14 $(FLAT_OUT)/shift_ss.log; \
	$(call flat_session,shift,ff) > $(FLAT_OUT)/shift_ff.log 2>&1 || status=1; tail -n 14 $(FLAT_OUT)/shift_ff.log; \
	exit $$status

# Passes only when the check refuses an engine instance without parasitics.
flat-fault-spef:
	@mkdir -p $(FLAT_FAULT_OUT)/spef
	@$(call flat_session,func,ff,FLAT_SKIP_SPEF=u_engine2 FLAT_OUT=$(FLAT_FAULT_OUT)/spef) > $(FLAT_FAULT_OUT)/spef.log 2>&1; \
	status=$$?; tail -n 5 $(FLAT_FAULT_OUT)/spef.log | $(PLANTED); \
	test $$status -ne 0 && grep -q '^FAIL [1-9][0-9]* nets without parasitics' $(FLAT_FAULT_OUT)/spef.log && \
	echo "$@: the check refused the planted fault"

# Passes only when the check reports setup misses under a 400 ps uncertainty.
flat-fault-slack:
	@mkdir -p $(FLAT_FAULT_OUT)/slack
	@$(call flat_session,func,ss,FLAT_EXTRA_SDC=tests/cases/flat/uncertainty_400ps.sdc FLAT_OUT=$(FLAT_FAULT_OUT)/slack) > $(FLAT_FAULT_OUT)/slack.log 2>&1; \
	status=$$?; tail -n 14 $(FLAT_FAULT_OUT)/slack.log | $(PLANTED); \
	test $$status -ne 0 && grep -q '^setup_inside_partition_ps -' $(FLAT_FAULT_OUT)/slack.log && \
	echo "$@: the check refused the planted fault"

# Passes only when the check refuses a port budget that counts from a register inside a partition.
flat-fault-reference:
	@mkdir -p $(FLAT_FAULT_OUT)/reference
	@$(call flat_session,func,ff,FLAT_EXTRA_SDC=tests/cases/flat/reference_in_engine.sdc FLAT_OUT=$(FLAT_FAULT_OUT)/reference) > $(FLAT_FAULT_OUT)/reference.log 2>&1; \
	status=$$?; tail -n 5 $(FLAT_FAULT_OUT)/reference.log | $(PLANTED); \
	test $$status -ne 0 && grep -q '^FAIL port budgets count from u_engine0/' $(FLAT_FAULT_OUT)/reference.log && \
	echo "$@: the check refused the planted fault"

# PORT SLACK
# Worst slack at each port group of the routed top, one mode and corner a session, for the integration notes.
PORT_SLACK_OUT = $(CHECKS)/port_slack
.PHONY: port-slack
port-slack:
	@mkdir -p $(PORT_SLACK_OUT)
	for mode in func shift; do \
	  for corner in ss ff; do \
	    $(SUBMAKE) run LEVEL=smc_top REPORT_MODE=$$mode REPORT_CORNER=$$corner PORT_SLACK_OUT=$(abspath $(PORT_SLACK_OUT)) \
	      COMMAND="openroad -no_init -no_splash -threads 4 -exit -log $(abspath $(PORT_SLACK_OUT))/$${mode}_$$corner.log scripts/port_slack.tcl" || exit 1; \
	  done; \
	done

# FULL SIGN-OFF
# Every level from the committed sources to GDS, then the command at every level and the project's own
# checks on the routed databases. Hours long, so it stays out of CI. It goes on past a failing check and
# fails at the end. The partitions are built side by side, their sign-off runs beside the top's flow and
# the own checks beside the top's sign-off. Thread counts stay those of the stages, so results repeat.
SIGNOFF_OUT = build/signoff
TOP_SIGNOFF_JOBS ?= 10
.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	$(SUBMAKE) platform
	status=0; \
	flows=; \
	for level in $(PARTITIONS); do \
	  $(SUBMAKE) route gds views image-routed LEVEL=$$level > $(SIGNOFF_OUT)/flow_$$level.log 2>&1 & flows="$$flows $$!"; \
	done; \
	for pid in $$flows; do wait $$pid || status=1; done; \
	tail -n 3 $(SIGNOFF_OUT)/flow_*.log; \
	test $$status -eq 0 || exit 1; \
	$(SUBMAKE) route gds image-routed LEVEL=smc_top > $(SIGNOFF_OUT)/flow_smc_top.log 2>&1 & top=$$!; \
	runs=; \
	for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$$level > $(SIGNOFF_OUT)/$$level.log 2>&1 & runs="$$runs $$!"; \
	done; \
	wait $$top || status=1; \
	tail -n 3 $(SIGNOFF_OUT)/flow_smc_top.log; \
	if [ $$status -ne 0 ]; then for pid in $$runs; do wait $$pid; done; exit 1; fi; \
	signoff run signoff/smc_top.toml -j $(TOP_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/smc_top > $(SIGNOFF_OUT)/smc_top.log 2>&1 & runs="$$runs $$!"; \
	failed=; \
	for level in $(LEVELS); do \
	  openroad -python -no_splash -exit scripts/check_floorplan.py $$level --odb build/flow/$$level/final.odb || failed="$$failed floorplan-$$level"; \
	done; \
	for check in flat flat-fault-spef flat-fault-slack flat-fault-reference netlist-bench vt-share; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(SUBMAKE) scan-flush LEVEL=smc_top || failed="$$failed scan-flush"; \
	$(MAKE) four-state NETLIST="build/flow/smc_top/final.v build/flow/smc_engine/final.v build/flow/smc_expander/final.v" || failed="$$failed four-state"; \
	for pid in $$runs; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -n 1 $(SIGNOFF_OUT)/$$level.log; done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; status=1; else echo "OWN CHECKS PASS"; fi; \
	exit $$status
