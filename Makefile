FLOW_HOME ?= /opt/orfs/flow
LEVEL ?= smc_engine
PARTITIONS = smc_engine smc_expander
LEVELS = $(PARTITIONS) smc_top

FLOW_DIR = $(CURDIR)/flow
FLOW_OUT ?= build/flow
B = $(FLOW_OUT)/$(LEVEL)
LIB_CACHE ?= build/flow/platform

include flow/config.mk
include flow/$(LEVEL).cfg

RTL_FILES = rtl/smc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard $(addsuffix /*.sv,$(RTL_DIRS))))
SS_LIBS := $(patsubst $(LIB_DIR)/%.gz,$(LIB_CACHE)/%,$(patsubst $(LIB_DIR)/%.lib,$(LIB_CACHE)/%.lib,$(SS_LIBS)))
TT_LIBS := $(patsubst $(LIB_DIR)/%.gz,$(LIB_CACHE)/%,$(patsubst $(LIB_DIR)/%.lib,$(LIB_CACHE)/%.lib,$(TT_LIBS)))
FF_LIBS := $(patsubst $(LIB_DIR)/%.gz,$(LIB_CACHE)/%,$(patsubst $(LIB_DIR)/%.lib,$(LIB_CACHE)/%.lib,$(FF_LIBS)))
SS_FLOP_LIB := $(patsubst $(LIB_DIR)/%,$(LIB_CACHE)/%,$(SS_FLOP_LIB))
STAGE_DIR = $(CURDIR)/$(B)

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON = openroad -python -no_splash -exit
STAMP = python3 flow/scripts/stamp.py

# Every level starts from a clean environment, since all settings are exported.
# Command-line settings still reach it through MAKEFLAGS.
SUBMAKE = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME="$(FLOW_HOME)" MAKEFLAGS="$$MAKEFLAGS" $(MAKE) --no-print-directory
SCRIPTS = flow/scripts

.EXPORT_ALL_VARIABLES:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: all synth floorplan pdn gplace ci-place place cts route gds views image image-routed run clean-level FORCE

all:
	$(SUBMAKE) place views image LEVEL=smc_engine FLOW_OUT=$(FLOW_OUT)
	$(SUBMAKE) place views image LEVEL=smc_expander FLOW_OUT=$(FLOW_OUT)
	$(SUBMAKE) place image LEVEL=smc_top FLOW_OUT=$(FLOW_OUT)

# LEVEL SHORTHANDS
# make smc_engine-place is make place LEVEL=smc_engine.
define level_shorthand
$(1)-%:
	$$(SUBMAKE) $$* LEVEL=$(1) FLOW_OUT=$$(FLOW_OUT)
endef
$(foreach level,$(LEVELS),$(eval $(call level_shorthand,$(level))))

# MODEL AND CHECKS
include checks.mk
include netlist.mk
include handoff.mk

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
pdn: $(B)/3_pdn.odb
gplace ci-place: $(B)/4_gplace.odb
place: $(B)/5_place.odb $(B)/reports/5_place_shift.rpt
cts: $(B)/6_cts.odb $(B)/reports/6_cts_func_ss.metrics
route: $(B)/final.odb $(B)/final.spef $(B)/reports/7_route_func_ss.metrics
gds: $(B)/final.gds
image: $(B)/$(LEVEL).png
image-routed: $(B)/$(LEVEL)_routed.png

$(B) $(B)/logs $(LIB_CACHE):
	mkdir -p $@

# PLATFORM COPIES
# Liberty files are unpacked once, since ABC reads no compressed files.
$(LIB_CACHE)/%.lib: | $(LIB_CACHE)
	@if [ -f $(LIB_DIR)/$*.lib.gz ]; then gzip -dc $(LIB_DIR)/$*.lib.gz > $@.tmp; else cp $(LIB_DIR)/$*.lib $@.tmp; fi
	@mv $@.tmp $@

.PHONY: platform
platform: $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(SS_FLOP_LIB)

# PARTITION VIEWS
# The top reads each partition's abstract and timing models, rebuilt first.
ifeq ($(LEVEL),smc_top)
PARTITION_VIEWS = $(foreach part,$(PARTITIONS),$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(FLOW_OUT)/$(part)/views/$(part)$(view)))
partition-views: FORCE
	$(foreach part,$(PARTITIONS),$(SUBMAKE) views LEVEL=$(part) FLOW_OUT=$(FLOW_OUT) &&) true
$(PARTITION_VIEWS): partition-views
endif

# SYNTH
$(B)/1_synth.stamp: FORCE $(RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script flow/config.mk | $(B)/logs
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section SYNTH --files $(RTL_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/abc.script flow/config.mk

$(B)/1_synth.v: $(B)/1_synth.stamp $(SS_LIBS) $(SS_FLOP_LIB)
	yosys -q -l $(B)/logs/1_synth.log -c $(SCRIPTS)/synth.tcl
	python3 $(SCRIPTS)/vt_share.py --level $(LEVEL) $(B)/1_synth.v.tmp > $(B)/synth_vt.txt; status=$$?; tail -n 1 $(B)/synth_vt.txt; exit $$status
	mv $(B)/1_synth.v.tmp $@
	ln -sf 1_synth.v $(B)/synth.v

# FLOORPLAN
FLOORPLAN_INPUTS = $(B)/1_synth.v $(SCRIPTS)/open.tcl $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/floorplan.py $(SCRIPTS)/scan.py $(SCRIPTS)/taps.tcl flow/config.mk $(PARTITION_VIEWS)
$(B)/2_floorplan.stamp: FORCE $(FLOORPLAN_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section FLOORPLAN --section SYNTH --files $(FLOORPLAN_INPUTS)

$(B)/2_floorplan.odb: $(B)/2_floorplan.stamp
	$(OPENROAD) -log $(B)/logs/2_1_outline.log $(SCRIPTS)/floorplan.tcl
	$(OPENROAD_PYTHON) $(SCRIPTS)/floorplan.py $(B)/2_1_outline.odb $(B)/2_2_macros.odb > $(B)/logs/2_2_macros.log 2>&1 || (cat $(B)/logs/2_2_macros.log; false)
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan.py swap $(B)/2_2_macros.odb $(B)/2_3_scan.odb > $(B)/logs/2_3_scan.log 2>&1 || (cat $(B)/logs/2_3_scan.log; false)
	$(OPENROAD) -log $(B)/logs/2_4_taps.log $(SCRIPTS)/taps.tcl

# PDN
PDN_INPUTS = $(B)/2_floorplan.odb $(SCRIPTS)/open.tcl $(SCRIPTS)/$(PDN_SCRIPT)
$(B)/3_pdn.stamp: FORCE $(PDN_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section PDN --files $(PDN_INPUTS)

$(B)/3_pdn.odb: $(B)/3_pdn.stamp
	$(OPENROAD) -log $(B)/logs/3_pdn.log $(SCRIPTS)/$(PDN_SCRIPT)

# GLOBAL PLACEMENT
# The stage ends with the checks that CI holds every landing to.
# A level whose scan inputs are unloaded until the chains are stitched buffers its scan ports after stitching.
GPLACE_INPUTS = $(B)/3_pdn.odb $(SDC_FUNC) $(SCRIPTS)/open.tcl $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan.py $(SCRIPTS)/spares.py $(SCRIPTS)/checks.tcl flow/config.mk $(PARTITION_VIEWS) \
  $(if $(filter 1,$(SCAN_PORT_BUFFERS)),$(SCRIPTS)/scan_ports.py)
$(B)/4_gplace.stamp: FORCE $(GPLACE_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section PLACE --section SCAN --files $(GPLACE_INPUTS)

$(B)/4_gplace.odb: $(B)/4_gplace.stamp
	$(OPENROAD) -log $(B)/logs/4_1_gplace.log $(SCRIPTS)/global_place.tcl
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan.py stitch $(B)/4_1_gplace.odb $(B)/4_2_stitched.odb > $(B)/logs/4_2_stitch.log 2>&1 || (cat $(B)/logs/4_2_stitch.log; false)
	$(if $(filter 1,$(SCAN_PORT_BUFFERS)),$(OPENROAD_PYTHON) $(SCRIPTS)/scan_ports.py $(B)/4_2_stitched.odb > $(B)/logs/4_2_scan_ports.log 2>&1 || (cat $(B)/logs/4_2_scan_ports.log; false))
	$(OPENROAD_PYTHON) $(SCRIPTS)/spares.py $(B)/4_2_stitched.odb > $(B)/logs/4_2_spares.log 2>&1 || (cat $(B)/logs/4_2_spares.log; false)
	$(OPENROAD) -log $(B)/logs/4_3_checks.log $(SCRIPTS)/checks.tcl

# DETAILED PLACEMENT AND REPAIR
PLACE_INPUTS = $(B)/4_gplace.odb $(SDC_FUNC) $(SCRIPTS)/open.tcl $(SCRIPTS)/detail_place.tcl $(PARTITION_VIEWS)
$(B)/5_place.stamp: FORCE $(PLACE_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section PLACE --files $(PLACE_INPUTS)

$(B)/5_place.odb: $(B)/5_place.stamp
	$(OPENROAD) -log $(B)/logs/5_place.log $(SCRIPTS)/detail_place.tcl

# SHIFT MODE REPORT
SHIFT_INPUTS = $(B)/5_place.odb $(SDC_SHIFT) $(SCRIPTS)/open.tcl $(SCRIPTS)/shift_report.tcl $(PARTITION_VIEWS)
$(B)/5_shift.stamp: FORCE $(SHIFT_INPUTS)
	@$(STAMP) $@ --files $(SHIFT_INPUTS)

$(B)/reports/5_place_shift.rpt: $(B)/5_shift.stamp
	$(OPENROAD) -log $(B)/logs/5_shift.log $(SCRIPTS)/shift_report.tcl

# TIMING REPORTS
# Each mode at each corner in a session of its own: the stage's report name, its database, other settings.
timing_reports = $(foreach mode,func shift,$(foreach corner,ss ff,REPORT_NAME=$(1) REPORT_ODB=$(2) REPORT_MODE=$(mode) REPORT_CORNER=$(corner) $(3) $(OPENROAD) -log $(B)/logs/$(1)_$(mode)_$(corner).log $(SCRIPTS)/timing_report.tcl &&)) true
REPORT_INPUTS = $(SDC_FUNC) $(SDC_SHIFT) $(SCRIPTS)/open.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/timing_report.tcl $(FF_LIBS)

# CLOCK TREE AND REPAIR
# The tree, the scan chains reordered by clock leaf, then setup at the slow corner and hold at the fast one
# in functional mode, then shift hold.
CTS_INPUTS = $(B)/5_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(SCRIPTS)/open.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/cts.tcl $(if $(PARTITION_MASTERS),$(SCRIPTS)/cts_trunk.tcl $(SCRIPTS)/clock_paths.tcl) $(SCRIPTS)/scan.py $(SCRIPTS)/scan_order.py $(SCRIPTS)/cts_repair.tcl $(PARTITION_VIEWS)
$(B)/6_cts.stamp: FORCE $(CTS_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section CTS --files $(CTS_INPUTS)

$(B)/6_cts.odb: $(B)/6_cts.stamp $(FF_LIBS)
	$(OPENROAD) -log $(B)/logs/6_1_tree.log $(SCRIPTS)/cts.tcl
	$(OPENROAD_PYTHON) $(SCRIPTS)/scan_order.py $(B)/6_1_tree.odb $(B)/6_1_ordered.odb > $(B)/logs/6_1_order.log 2>&1 || (cat $(B)/logs/6_1_order.log; false)
	REPAIR_MODE=func $(OPENROAD) -log $(B)/logs/6_2_func.log $(SCRIPTS)/cts_repair.tcl
	REPAIR_MODE=shift $(OPENROAD) -log $(B)/logs/6_3_shift.log $(SCRIPTS)/cts_repair.tcl

$(B)/reports/6_cts_func_ss.metrics: $(B)/6_cts.odb $(REPORT_INPUTS)
	$(call timing_reports,6_cts,6_cts.odb)

# ROUTING
# Global routing stops the stage on any overflow. Extraction works on a copy of the database.
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
ROUTE_INPUTS = $(B)/6_cts.odb $(SDC_FUNC) $(SCRIPTS)/open.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/route.tcl $(PARTITION_VIEWS)
$(B)/7_route.stamp: FORCE $(ROUTE_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section ROUTE --files $(ROUTE_INPUTS)

# A level may route its clock nets on a narrower layer range than its earlier stages use.
ifdef ROUTE_MIN_CLOCK_LAYER
$(B)/7_1_groute.odb: private MIN_CLOCK_LAYER = $(ROUTE_MIN_CLOCK_LAYER)
endif
$(B)/7_1_groute.odb: $(B)/7_route.stamp
	$(OPENROAD) -log $(B)/logs/7_1_route.log $(SCRIPTS)/route.tcl

# The detailed router's result depends on its thread count, which each level pins.
ifndef DROUTE_THREADS
DROUTE_THREADS := $(THREADS)
endif
DROUTE_INPUTS = $(B)/7_1_groute.odb $(SCRIPTS)/open.tcl $(SCRIPTS)/droute.tcl
$(B)/7_2_droute.stamp: FORCE $(DROUTE_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section "DETAILED ROUTE" --files $(DROUTE_INPUTS)

$(B)/7_2_droute.odb: private THREADS = $(DROUTE_THREADS)
$(B)/7_2_droute.odb: $(B)/7_2_droute.stamp
	$(OPENROAD) -log $(B)/logs/7_2_droute.log $(SCRIPTS)/droute.tcl

$(B)/7_2_droute.spef: $(B)/7_2_droute.odb $(SCRIPTS)/extract.tcl $(RCX_RULES)
	EXTRACT_ODB=7_2_droute.odb EXTRACT_SPEF=7_2_droute.spef $(OPENROAD) -log $(B)/logs/7_2_extract.log $(SCRIPTS)/extract.tcl

# TIMING ECO
# Setup and hold repair on the routed block with its extracted parasitics, one mode a session, then
# routing of the nets that it touched. A block that meets timing passes through unchanged.
# A level without the ECO copies the routed block, so its scripts are no input there.
ECO_INPUTS = $(B)/7_2_droute.odb $(B)/7_2_droute.spef \
  $(if $(filter 1,$(ROUTE_ECO)),$(SDC_FUNC) $(SDC_SHIFT) $(SCRIPTS)/open.tcl $(SCRIPTS)/corners.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl \
    $(SCRIPTS)/slew_buffers.tcl $(SCRIPTS)/clock_paths.tcl $(if $(ECO_ROUTED_SLEW_MARGIN),$(SCRIPTS)/extract.tcl $(SCRIPTS)/eco_slew.tcl $(RCX_RULES)))
$(B)/7_3_eco.stamp: FORCE $(ECO_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section PLACE --section CTS --section ECO --files $(ECO_INPUTS)

# The ECO's detailed routing sweeps the whole block, so it takes a thread count of its own.
ifndef ECO_THREADS
ECO_THREADS := $(DROUTE_THREADS)
endif
ifeq ($(ROUTE_ECO),1)
$(B)/7_3_eco.odb: private THREADS = $(ECO_THREADS)
$(B)/7_3_eco.odb: $(B)/7_3_eco.stamp $(FF_LIBS)
	rm -f $(B)/7_3_1_func.odb $(B)/7_3_2_shift.odb $(B)/7_3_3_route.odb $(B)/7_3_5_slew.odb $(B)/logs/7_3_6_slew_route.log
	ECO_MODE=func $(OPENROAD) -log $(B)/logs/7_3_1_eco_func.log $(SCRIPTS)/eco.tcl
	ECO_MODE=shift $(OPENROAD) -log $(B)/logs/7_3_2_eco_shift.log $(SCRIPTS)/eco.tcl
ifdef ECO_ROUTED_SLEW_MARGIN
	ECO_ROUTE_INPUT=7_3_2_shift.odb ECO_ROUTE_OUTPUT=7_3_3_route.odb $(OPENROAD) -log $(B)/logs/7_3_3_eco_route.log $(SCRIPTS)/eco_route.tcl
	EXTRACT_ODB=7_3_3_route.odb EXTRACT_SPEF=7_3_3_route.spef $(OPENROAD) -log $(B)/logs/7_3_4_extract.log $(SCRIPTS)/extract.tcl
	$(OPENROAD) -log $(B)/logs/7_3_5_slew.log $(SCRIPTS)/eco_slew.tcl
	ECO_ROUTE_INPUT=7_3_5_slew.odb ECO_ROUTE_OUTPUT=7_3_eco.odb ECO_ROUTE_ALL=0 $(OPENROAD) -log $(B)/logs/7_3_6_slew_route.log $(SCRIPTS)/eco_route.tcl
else
	ECO_ROUTE_INPUT=7_3_2_shift.odb ECO_ROUTE_OUTPUT=7_3_eco.odb $(OPENROAD) -log $(B)/logs/7_3_3_eco_route.log $(SCRIPTS)/eco_route.tcl
endif
else
$(B)/7_3_eco.odb: $(B)/7_3_eco.stamp
	cp $(B)/7_2_droute.odb $@
endif

$(B)/final.odb: $(B)/7_3_eco.odb $(SCRIPTS)/fill.tcl $(if $(ECO_VT_HOLD_PS),$(SCRIPTS)/eco_vt.tcl)
	$(OPENROAD) -log $(B)/logs/7_4_fill.log $(SCRIPTS)/fill.tcl
ifdef ECO_VT_HOLD_PS
	EXTRACT_ODB=final.odb EXTRACT_SPEF=7_4_fill.spef $(OPENROAD) -log $(B)/logs/7_4_1_extract.log $(SCRIPTS)/extract.tcl
	rm -f $(B)/7_4_2_vt_func.odb
	ECO_MODE=func $(OPENROAD) -log $(B)/logs/7_4_2_vt_func.log $(SCRIPTS)/eco_vt.tcl
	ECO_MODE=shift $(OPENROAD) -log $(B)/logs/7_4_3_vt_shift.log $(SCRIPTS)/eco_vt.tcl
endif

$(B)/final.def $(B)/final.v $(B)/final.spef &: $(B)/final.odb $(SCRIPTS)/route_outputs.tcl $(RCX_RULES)
	$(OPENROAD) -log $(B)/logs/7_5_outputs.log $(SCRIPTS)/route_outputs.tcl

$(B)/reports/7_route_func_ss.metrics: $(B)/final.spef $(REPORT_INPUTS)
	$(call timing_reports,7_route,final.odb,REPORT_SPEF=final.spef)

# GDS
# KLayout reads relative LEF paths in the technology file from the DEF's folder, and a DEF that
# misses its LEFs loses its vias with a warning only. The paths are written out in full.
KLAYOUT_TEMPLATE = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ifeq ($(LEVEL),smc_top)
PARTITION_GDS = $(foreach part,$(PARTITIONS),$(FLOW_OUT)/$(part)/final.gds)
endif
$(B)/klayout.lyt: $(KLAYOUT_TEMPLATE) $(PARTITION_VIEWS)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(B)/final.gds: $(B)/final.def $(B)/klayout.lyt $(CELL_GDS) $(PARTITION_GDS)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(B)/final.def -rd in_files="$(CELL_GDS) $(PARTITION_GDS)" \
	  -rd seal_file="" -rd out_file=$(B)/final.tmp.gds -rd tech_file=$(B)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B)/logs/8_gds.log 2>&1 || (tail -20 $(B)/logs/8_gds.log; false)
	mv $(B)/final.tmp.gds $@

# VIEWS
# Abstract, timing models, netlist and parasitics of a routed partition, one corner per session.
VIEWS_INPUTS = $(B)/final.odb $(B)/final.spef $(SDC_FUNC) $(SCRIPTS)/open.tcl $(SCRIPTS)/views.tcl
$(B)/views.stamp: FORCE $(VIEWS_INPUTS)
	@$(STAMP) $@ --cfg flow/$(LEVEL).cfg --section VIEWS --files $(VIEWS_INPUTS)

VIEW_FILES = $(foreach view,.lef _slow.lib _typical.lib _fast.lib .v .spef,$(B)/views/$(LEVEL)$(view))
views: $(VIEW_FILES)
$(VIEW_FILES) &: $(B)/views.stamp $(TT_LIBS) $(FF_LIBS)
	mkdir -p $(B)/views
	VIEW_CORNER=slow $(OPENROAD) -log $(B)/logs/views_slow.log $(SCRIPTS)/views.tcl
	VIEW_CORNER=typical $(OPENROAD) -log $(B)/logs/views_typical.log $(SCRIPTS)/views.tcl
	VIEW_CORNER=fast $(OPENROAD) -log $(B)/logs/views_fast.log $(SCRIPTS)/views.tcl
	touch $(VIEW_FILES)

# PICTURE
# The GUI has no display here, so the picture is drawn from the database directly.
$(B)/$(LEVEL).png: $(B)/5_place.odb $(SCRIPTS)/image.py
	$(OPENROAD_PYTHON) $(SCRIPTS)/image.py $< $@ 600 > $(B)/logs/image.log 2>&1

$(B)/$(LEVEL)_routed.png: $(B)/final.odb $(SCRIPTS)/image.py
	$(OPENROAD_PYTHON) $(SCRIPTS)/image.py $< $@ 600 > $(B)/logs/image_routed.log 2>&1

# One command in the flow's environment, for debugging a step
run:
	$(COMMAND)

clean-level:
	rm -rf $(B)

FORCE:
