# royston_ser implementation flow

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow
ECO ?= build/eco
ECO12 ?= build/eco12
# The 2.0 build (see Release 2.0 below)
R20 ?= build/r20
R20_PATCHES ?= eco/r26.patch eco/f1.patch power/clock_gating.patch
R20_SETTINGS ?= flow/royston_ser/setup_2.0.tcl
R20_STAMPS := $(R20)/stamps
r20_make = $(MAKE) BUILD=$(R20)/flow DESIGN_JSON=$(R20)/design.json FLOW_SETTINGS="$(R20_SETTINGS)"
# The 2.1 build (see Release 2.1 below)
R21 ?= build/r21
R21_PATCHES ?= $(R20_PATCHES) fixes/2.1.patch
R21_SETTINGS ?= $(R20_SETTINGS) flow/royston_ser/setup_2.1.tcl
R21_STAMPS := $(R21)/stamps
r21_make = $(MAKE) BUILD=$(R21)/flow DESIGN_JSON=$(R21)/design.json FLOW_SETTINGS="$(R21_SETTINGS)"
# The 2.2 build (see Release 2.2 below), the current release
R22 ?= build/r22
R22_PATCHES ?= $(R21_PATCHES) fixes/2.2.patch
R22_SETTINGS ?= $(R21_SETTINGS) flow/royston_ser/setup_2.2.tcl
R22_STAMPS := $(R22)/stamps
r22_make = $(MAKE) BUILD=$(R22)/flow DESIGN_JSON=$(R22)/design.json FLOW_SETTINGS="$(R22_SETTINGS)"
FLOW_BUILD = $(BUILD)
STAMPS := $(BUILD)/stamps
OPENROAD := openroad -no_init -no_splash -exit
# FLOW_SETTINGS names settings files read over setup.tcl (release 2.0)
FLOW_SETTINGS ?=
export FLOW_HOME THREADS FLOW_BUILD FLOW_SETTINGS

setup := flow/royston_ser/setup.tcl
common := flow/scripts/common.tcl $(setup) $(FLOW_SETTINGS)
sdc := constraints/royston_ser_func.sdc
rtl = $(shell python3 flow/scripts/rtl_files.py $(DESIGN_JSON))

.PHONY: all synth floorplan scan stitch place timing cts grt route eco final gds signoff ci-flow check-modes check-floorplan early clean-flow FORCE
all: timing

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
stitch: $(BUILD)/4_1_stitch.odb
place: $(BUILD)/5_dpl.odb
timing: $(BUILD)/reports/timing_summary.txt
cts: $(BUILD)/6_3_shift.odb
grt: $(BUILD)/7_2_hold.odb
route: $(BUILD)/8_route.odb
eco: $(BUILD)/8_eco_2.odb
final: $(BUILD)/9_final.odb
gds: $(BUILD)/9_final.gds
ci-flow: $(BUILD)/4_gpl.odb check-modes check-floorplan

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs and is
# rewritten only when the hash changes, so a rebuilt but identical input
# does not rerun the stages after it.
define stamp
	@mkdir -p $(STAMPS) $(BUILD)/logs $(BUILD)/reports
	@sha256sum $(1) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth: FORCE
	$(call stamp,$(rtl) $(wildcard flow/cells/*.v) flow/scripts/synth.tcl flow/scripts/rtl_files.py $(setup) $(FLOW_SETTINGS))
$(STAMPS)/link: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(sdc) flow/scripts/link.tcl $(common))
$(STAMPS)/floorplan: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(BUILD)/1_synth.odb $(sdc) flow/scripts/floorplan.tcl flow/royston_ser/floorplan.tcl $(common))
$(STAMPS)/scan: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(sdc) flow/scripts/scan.tcl $(common))
$(STAMPS)/gpl: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb $(sdc) flow/scripts/global_place.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/stitch: $(BUILD)/4_gpl.odb FORCE
	$(call stamp,$(BUILD)/4_gpl.odb $(sdc) flow/scripts/scan_stitch.tcl $(common))
$(STAMPS)/dpl: $(BUILD)/4_1_stitch.odb FORCE
	$(call stamp,$(BUILD)/4_1_stitch.odb $(sdc) flow/scripts/detail_place.tcl flow/scripts/spare_field.tcl eco/spares.tcl eco/place.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/timing: $(BUILD)/5_dpl.odb FORCE
	$(call stamp,$(BUILD)/5_dpl.odb $(sdc) flow/scripts/timing.tcl $(common))
$(STAMPS)/cts: $(BUILD)/5_dpl.odb FORCE
	$(call stamp,$(BUILD)/5_dpl.odb $(sdc) flow/scripts/clock_tree.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/hold: $(BUILD)/6_1_cts.odb FORCE
	$(call stamp,$(BUILD)/6_1_cts.odb $(sdc) flow/scripts/hold_repair.tcl flow/scripts/corner_report.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/shift: $(BUILD)/6_2_hold.odb FORCE
	$(call stamp,$(BUILD)/6_2_hold.odb $(sdc) constraints/royston_ser_shift.sdc flow/scripts/hold_repair.tcl flow/scripts/corner_report.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/grt: $(BUILD)/6_3_shift.odb FORCE
	$(call stamp,$(BUILD)/6_3_shift.odb $(sdc) flow/scripts/global_route.tcl flow/royston_ser/clock.tcl $(common))
grt_hold_inputs = flow/scripts/grt_hold.tcl flow/royston_ser/clock.tcl constraints/royston_ser_shift.sdc $(sdc) $(common)
$(STAMPS)/grt_hold_func: $(BUILD)/7_grt.odb FORCE
	$(call stamp,$(BUILD)/7_grt.odb $(grt_hold_inputs))
$(STAMPS)/grt_hold_shift: $(BUILD)/7_1_hold.odb FORCE
	$(call stamp,$(BUILD)/7_1_hold.odb $(grt_hold_inputs))
$(STAMPS)/route: $(BUILD)/7_2_hold.odb FORCE
	$(call stamp,$(BUILD)/7_2_hold.odb flow/scripts/detail_route.tcl $(common))
eco_inputs = flow/scripts/eco.tcl flow/scripts/extract.tcl flow/royston_ser/eco.tcl flow/royston_ser/clock.tcl constraints/royston_ser_shift.sdc $(sdc) $(common)
$(STAMPS)/eco_0: $(BUILD)/8_route.odb FORCE
	$(call stamp,$(BUILD)/8_route.odb $(eco_inputs))
$(STAMPS)/eco_1: $(BUILD)/8_eco_0.odb FORCE
	$(call stamp,$(BUILD)/8_eco_0.odb $(eco_inputs))
$(STAMPS)/eco_2: $(BUILD)/8_eco_1.odb FORCE
	$(call stamp,$(BUILD)/8_eco_1.odb $(eco_inputs))
$(STAMPS)/final: $(BUILD)/8_eco_2.odb FORCE
	$(call stamp,$(BUILD)/8_eco_2.odb $(sdc) flow/scripts/final.tcl flow/scripts/corner_report.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/gds: $(BUILD)/9_final.odb FORCE
	$(call stamp,$(BUILD)/9_final.odb flow/scripts/write_def.tcl)

# Stages
$(BUILD)/synth.v: $(STAMPS)/synth
	printf '%s\n' $(rtl) > $(BUILD)/synth_files.txt
	yosys -c flow/scripts/synth.tcl -q -l $(BUILD)/logs/1_synth.log

$(BUILD)/1_synth.odb: $(STAMPS)/link
	$(OPENROAD) -log $(BUILD)/logs/1_link.log flow/scripts/link.tcl

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) -log $(BUILD)/logs/2_floorplan.log flow/scripts/floorplan.tcl

$(BUILD)/3_scan.odb: $(STAMPS)/scan
	$(OPENROAD) -log $(BUILD)/logs/3_scan.log flow/scripts/scan.tcl

$(BUILD)/4_gpl.odb: $(STAMPS)/gpl
	$(OPENROAD) -log $(BUILD)/logs/4_gpl.log flow/scripts/global_place.tcl

$(BUILD)/4_1_stitch.odb: $(STAMPS)/stitch
	$(OPENROAD) -log $(BUILD)/logs/4_1_stitch.log flow/scripts/scan_stitch.tcl

$(BUILD)/5_dpl.odb: $(STAMPS)/dpl
	$(OPENROAD) -log $(BUILD)/logs/5_dpl.log flow/scripts/detail_place.tcl

$(BUILD)/reports/timing_summary.txt: $(STAMPS)/timing
	$(OPENROAD) -log $(BUILD)/logs/6_timing.log flow/scripts/timing.tcl

$(BUILD)/6_1_cts.odb: $(STAMPS)/cts
	$(OPENROAD) -log $(BUILD)/logs/6_1_cts.log flow/scripts/clock_tree.tcl

$(BUILD)/6_2_hold.odb: $(STAMPS)/hold
	MODE=func $(OPENROAD) -log $(BUILD)/logs/6_2_hold.log flow/scripts/hold_repair.tcl

$(BUILD)/6_3_shift.odb: $(STAMPS)/shift
	MODE=shift $(OPENROAD) -log $(BUILD)/logs/6_3_shift.log flow/scripts/hold_repair.tcl
	for run in func:SS func:FF shift:FF; do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  DATABASE=$@ MODE=$$mode CORNER=$$corner REPORT=$(BUILD)/reports/cts_timing_$${mode}_$$corner.txt \
	    $(OPENROAD) -log $(BUILD)/logs/6_4_report_$${mode}_$$corner.log flow/scripts/corner_report.tcl || exit 1; \
	done

$(BUILD)/7_grt.odb: $(STAMPS)/grt
	$(OPENROAD) -log $(BUILD)/logs/7_grt.log flow/scripts/global_route.tcl

$(BUILD)/7_1_hold.odb: $(STAMPS)/grt_hold_func
	MODE=func $(OPENROAD) -log $(BUILD)/logs/7_1_hold.log flow/scripts/grt_hold.tcl

$(BUILD)/7_2_hold.odb: $(STAMPS)/grt_hold_shift
	MODE=shift $(OPENROAD) -log $(BUILD)/logs/7_2_hold.log flow/scripts/grt_hold.tcl

$(BUILD)/8_route.odb: $(STAMPS)/route
	$(OPENROAD) -log $(BUILD)/logs/8_route.log flow/scripts/detail_route.tcl

$(BUILD)/8_eco_%.odb: $(STAMPS)/eco_%
	ECO_ROUND=$* $(OPENROAD) -log $(BUILD)/logs/8_eco_$*.log flow/scripts/eco.tcl

$(BUILD)/9_final.odb: $(STAMPS)/final
	$(OPENROAD) -log $(BUILD)/logs/9_final.log flow/scripts/final.tcl
	DATABASE=$@ CORNER=FF EXTRACT=1 REPORT=$(BUILD)/reports/final_timing_FF.txt \
	  $(OPENROAD) -log $(BUILD)/logs/9_report_FF.log flow/scripts/corner_report.tcl

# GDS
# The KLayout technology is written beside the DEF, because it finds its LEFs
# relative to the DEF's folder and a GDS streamed with wrong paths loses its
# vias with only a warning. The SRAMs have no layout in the kit.
kit = $(FLOW_HOME)/platforms/asap7
flavours = R L SL
lefs = $(kit)/lef/asap7_tech_1x_201209.lef $(foreach flavour,$(flavours),$(kit)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(kit)/lef/fakeregfile_64x64.lef
cell_gds = $(foreach flavour,$(flavours),$(kit)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
define gds_stream
	DATABASE=$(1)/9_final.odb DEF=$(1)/9_final.def $(OPENROAD) -log $(1)/logs/9_def.log flow/scripts/write_def.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(lefs)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=royston_ser -rd in_def=$(1)/9_final.def \
	  -rd in_files="$(cell_gds)" \
	  -rd seal_file= -rd out_file=$(1)/9_final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/9_gds.log 2>&1 || (tail -20 $(1)/logs/9_gds.log; rm -f $(1)/9_final.gds; exit 1)
	grep -E 'WARNING|ERROR|INFO.*(orphan|matching)' $(1)/logs/9_gds.log | head -20
endef

$(BUILD)/9_final.gds: $(STAMPS)/gds
	$(call gds_stream,$(BUILD))

# Hand-off views
# VIEWS_FROM is the folder of the final database, the flow's build folder
# unless another run's database is named. Everything is made from that
# database alone: the GDS is streamed from its own DEF, and the SPEF and the
# resolved constraints come from its own extraction.
VIEWS ?= build/views
VIEWS_FROM ?= $(BUILD)
view_files := royston_ser.gds royston_ser.lef royston_ser.v royston_ser_SS.spef royston_ser_FF.spef \
  royston_ser_SS.lib royston_ser_FF.lib royston_ser_func.sdc royston_ser_shift.sdc
.PHONY: views
views: $(VIEWS_FROM)/9_final.odb
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS)/work
	DATABASE=$< DEF=$(VIEWS)/work/royston_ser.def $(OPENROAD) -log $(VIEWS)/logs/def.log flow/scripts/write_def.tcl
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(kit)/KLayout/asap7.lyt \
	  --output $(VIEWS)/work/klayout.lyt --reference-dir $(VIEWS)/work --lef-files $(lefs)
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=royston_ser -rd in_def=$(VIEWS)/work/royston_ser.def \
	  -rd in_files="$(cell_gds)" -rd seal_file= -rd out_file=$(VIEWS)/royston_ser.gds \
	  -rd tech_file=$(VIEWS)/work/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(VIEWS)/logs/gds.log 2>&1 || { tail -20 $(VIEWS)/logs/gds.log; exit 1; }
	grep -q 'No orphan cells' $(VIEWS)/logs/gds.log || { echo "views: cells without layout in the GDS"; exit 1; }
	DATABASE=$< VIEWS=$(VIEWS) $(OPENROAD) -log $(VIEWS)/logs/abstract.log flow/scripts/views_abstract.tcl
	for corner in SS FF; do \
	  DATABASE=$< CORNER=$$corner VIEWS=$(VIEWS) \
	    $(OPENROAD) -log $(VIEWS)/logs/timing_$$corner.log flow/scripts/views_timing.tcl || exit 1; \
	done
	for mode in func shift; do \
	  DATABASE=$< MODE=$$mode VIEWS=$(VIEWS) \
	    $(OPENROAD) -log $(VIEWS)/logs/sdc_$$mode.log flow/scripts/views_sdc.tcl || exit 1; \
	done
	for view in $(view_files); do \
	  test -s $(VIEWS)/$$view || { echo "views: $(VIEWS)/$$view is missing or empty"; exit 1; }; \
	done
	for corner in SS FF; do \
	  for mode in func shift; do \
	    VIEWS=$(VIEWS) CORNER=$$corner MODE=$$mode PLATFORM=$(kit) sta -no_init -no_splash -exit \
	      flow/scripts/views_check.tcl > $(VIEWS)/logs/check_$${mode}_$$corner.log 2>&1 || \
	      { tail -20 $(VIEWS)/logs/check_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	  VIEWS=$(VIEWS) CORNER=$$corner sta -no_init -no_splash -exit flow/scripts/views_model_check.tcl \
	    > $(VIEWS)/logs/model_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/model_$$corner.log; exit 1; }; \
	  tail -12 $(VIEWS)/logs/model_$$corner.log; \
	done

# Interface timing
# Port budgets, slacks and path delays per interface at SS and FF in
# functional mode, as rst tables for the integration notes, on the final
# database and the flow's extraction of it.
INTERFACE ?= build/interface
SPEF_SS ?= $(VIEWS_FROM)/9_final.spef
SPEF_FF ?= $(VIEWS_FROM)/reports/final_timing_FF.spef
.PHONY: interface-timing
interface-timing: $(VIEWS_FROM)/9_final.odb
	mkdir -p $(INTERFACE)
	for corner in SS FF; do \
	  spef=$(SPEF_SS); test $$corner = FF && spef=$(SPEF_FF); \
	  DATABASE=$< CORNER=$$corner SPEF=$$spef REPORT=$(INTERFACE)/interface_$$corner.rst \
	    $(OPENROAD) -log $(INTERFACE)/interface_$$corner.log scripts/interface_timing.tcl || exit 1; \
	done

# Checks
check-modes: $(BUILD)/4_1_stitch.odb
	DATABASE=$< MODE=func $(OPENROAD) -log $(BUILD)/logs/check_func.log flow/scripts/check_mode.tcl
	DATABASE=$< MODE=shift $(OPENROAD) -log $(BUILD)/logs/check_shift.log flow/scripts/check_mode.tcl

check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/5_dpl.odb
	openroad -python -no_splash scripts/check_floorplan.py $(setup) flow/royston_ser/floorplan.tcl $^

EARLY_TOML ?= signoff/royston_ser.toml
early: $(BUILD)/4_gpl.odb
	signoff run $(EARLY_TOML) --early $< --out build/signoff/early

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/klayout.lyt \
	  $(BUILD)/synth.v $(BUILD)/synth_files.txt $(BUILD)/abc.constr

# Sign-off
# make signoff-1.2 signs off release 1.2: the 1.0 database is rebuilt by the
# stages above from the frozen RTL and scripts and held to run 12's figures,
# changed by the 1.1 ECO, held to the released 1.1 layout, and changed by the
# 1.2 ECO below. make signoff-1.1 and signoff-1.0 sign off the earlier
# databases alone, and make signoff signs off release 2.0. RECORD=1 also writes the run's figures to
# runs/signoff.csv. After the sign-off command come the project's own checks
# on the same database; each one runs even if an earlier one fails, and the
# target fails if any of them did.
define signoff_run
	status=0; \
	signoff run $(1) -j $(THREADS) $(if $(RECORD),--record) --out $(3) || status=1; \
	for corner in SS FF; do \
	  DATABASE=$(2)/9_final.odb CORNER=$$corner SPEF=$(3)/parasitics/$$corner.spef \
	    $(OPENROAD) -log $(2)/logs/clock_report_$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	SOURCE=$(4) DATABASE=$(2)/9_final.odb OUT=$(2)/reports/clock_edges scripts/check_clock_edges.sh || status=1; \
	SOURCE=$(4) DATABASE=$(2)/9_final.odb OUT=$(2)/idle_power SPEF_SS=$(3)/parasitics/SS.spef \
	  SPEF_FF=$(3)/parasitics/FF.spef $(IDLE_POWER) || status=1; \
	$(MAKE) interface-timing VIEWS_FROM=$(2) INTERFACE=$(2)/interface SPEF_SS=$(3)/parasitics/SS.spef \
	  SPEF_FF=$(3)/parasitics/FF.spef || status=1; \
	python3 scripts/path_excerpts.py $(3) $(2)/reports/worst_paths.txt \
	  "the run at $$(git rev-parse --short HEAD)" || status=1; \
	openroad -python -no_splash scripts/check_slvt.py $(2)/9_final.odb || status=1; \
	scripts/scan_shift_sim.sh $(2)/9_final.odb $(BUILD)/reports/scan_chains.txt || status=1; \
	SOURCE=$(4) scripts/xcheck.sh || status=1; \
	$(if $(5),$(5) || status=1;) \
	exit $$status
endef

.PHONY: signoff signoff-2.2 signoff-2.2-checks signoff-2.1 signoff-2.1-checks signoff-2.0 signoff-2.0-checks signoff-1.2 signoff-1.1 signoff-1.0
IDLE_POWER ?= scripts/idle_power.sh
spare_report = DATABASE=$(1)/flow/9_final.odb REPORT=$(1)/flow/reports/spares.rst \
	  $(OPENROAD) -log $(1)/flow/logs/spare_report.log eco/spare_report.tcl

# make signoff signs off release 2.2, make signoff-2.1 release 2.1 and make
# signoff-2.0 release 2.0. Their checks run inside the release's own make, so
# that BUILD is its flow folder, and add the footprint against 1.2's pins, the
# power targets and the spare field to the common ones. Releases 2.1 and 2.2
# also run their bench at 21 channels, and 2.2 its power-up check.
signoff: signoff-2.2
signoff-2.2: $(R22)/design.json
	$(r22_make) gds
	$(r22_make) signoff-2.2-checks IDLE_POWER=scripts/power/idle_power.sh R22=$(R22)

signoff-2.1: $(R21)/design.json
	$(r21_make) gds
	$(r21_make) signoff-2.1-checks IDLE_POWER=scripts/power/idle_power.sh R21=$(R21)

signoff-2.0: $(R20)/design.json
	$(r20_make) gds
	$(r20_make) signoff-2.0-checks IDLE_POWER=scripts/power/idle_power.sh R20=$(R20)

release_checks = \
	mkdir -p $(BUILD)/abstract; \
	{ DATABASE=$(BUILD)/9_final.odb VIEWS=$(BUILD)/abstract $(OPENROAD) -log $(BUILD)/logs/abstract.log \
	    flow/scripts/views_abstract.tcl && \
	  python3 scripts/check_footprint.py $(BUILD)/abstract/royston_ser.lef tests/cases/footprint_1.2.txt; } || status=1; \
	python3 scripts/power/power_report.py $(BUILD)/idle_power/summary_SS.txt $(1)/report.json || status=1; \
	DATABASE=$(BUILD)/9_final.odb REPORT=$(BUILD)/reports/spares.rst \
	  $(OPENROAD) -log $(BUILD)/logs/spare_report.log eco/spare_report.tcl
r21_checks = $(call release_checks,build/signoff/r21) || status=1; \
	SOURCE=$(R21)/src scripts/bench_channels.sh 21
signoff-2.1-checks:
	$(call signoff_run,signoff/royston_ser_21.toml,$(BUILD),build/signoff/r21,$(R21)/src,$(r21_checks))
r22_checks = $(call release_checks,build/signoff/r22) || status=1; \
	SOURCE=$(R22)/src scripts/bench_channels.sh 21 || status=1; \
	SOURCE=$(R22)/src scripts/power_up.sh
signoff-2.2-checks:
	$(call signoff_run,signoff/royston_ser_22.toml,$(BUILD),build/signoff/r22,$(R22)/src,$(r22_checks))
signoff-2.0-checks:
	$(call signoff_run,signoff/royston_ser_20.toml,$(BUILD),build/signoff/r20,$(R20)/src,$(call release_checks,build/signoff/r20))

signoff-1.2: $(ECO12)/flow/9_final.gds $(ECO12)/flow/reports/held_wires.txt $(ECO12)/flow/reports/fingerprints.txt
	$(call signoff_run,signoff/royston_ser_eco12.toml,$(ECO12)/flow,build/signoff/eco12,$(ECO12)/src,$(call spare_report,$(ECO12)))

signoff-1.1: $(ECO)/flow/9_final.gds $(ECO)/flow/reports/held_wires.txt
	$(call signoff_run,signoff/royston_ser_eco.toml,$(ECO)/flow,build/signoff/eco,$(ECO)/src,$(call spare_report,$(ECO)))

signoff-1.0: $(BUILD)/9_final.gds
	$(call signoff_run,signoff/royston_ser.toml,$(BUILD),build/signoff/full,.)

# ECO stamps
# As for the stages above, each ECO stage depends on a stamp of its inputs'
# content, rewritten only when that content changes.
define eco_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# Release 1.1: functional ECO on the 1.0 database
# The RTL, unit test, bench and model changes are one patch, applied to a
# copy (the frozen sources stay as they are, so the stages above rebuild
# 1.0). The patched design is resynthesised for the equivalence reference,
# the base database is held to run 12's figures, and the ECO stages change
# the 1.0 database: the netlist change and the spare field in free sites,
# their nets routed with every other wire held, then the routed repair,
# fillers and GDS stages of the flow on the ECO's own build folder.
eco_patch := eco/r26.patch
eco_sources := design.json $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv model/*.py tests/unit/*.sv)
eco_stage_inputs := eco/edit.tcl eco/r26.tcl eco/place.tcl eco/spares.tcl $(common)
eco_route_inputs := eco/route.tcl $(common)
ECO_STAMPS := $(ECO)/stamps

# Sources of a release: the frozen sources with the given patches, in order
define release_source
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp -r design.json rtl tb model tests $(1)/src/
	for patch in $(2); do patch -s -d $(1)/src -p1 < $$patch || exit 1; done
	python3 -c "import json, sys; d = json.load(open(sys.argv[1] + '/design.json')); \
	  d['files'] = [sys.argv[1] + '/' + f for f in d['files']]; \
	  d['bench']['files'] = [sys.argv[1] + '/' + f for f in d['bench']['files']]; \
	  d['model'] = sys.argv[1] + '/' + d['model']; \
	  json.dump(d, open(sys.argv[2], 'w'), indent=2)" $(1)/src $(1)/design.json
endef

.PHONY: eco-source eco-base-check eco-edit eco-route eco-held-wires eco-final
eco-source: $(ECO)/design.json

$(ECO_STAMPS)/source: FORCE
	$(call eco_stamp,$(eco_patch) $(eco_sources))
$(ECO)/design.json: $(ECO_STAMPS)/source
	$(call release_source,$(ECO),$(eco_patch))

$(ECO_STAMPS)/synth: FORCE
	$(call eco_stamp,$(eco_patch) $(eco_sources) flow/scripts/synth.tcl flow/scripts/rtl_files.py $(setup) $(wildcard flow/cells/*.v))
$(ECO)/synth/synth.v: $(ECO_STAMPS)/synth | $(ECO)/design.json
	mkdir -p $(ECO)/synth/logs $(ECO)/synth/reports
	python3 flow/scripts/rtl_files.py $(ECO)/design.json > $(ECO)/synth/synth_files.txt
	FLOW_BUILD=$(ECO)/synth yosys -c flow/scripts/synth.tcl -q -l $(ECO)/synth/logs/1_synth.log

# Base figures against run 12, before anything is changed
eco-base-check: $(ECO)/base_check.txt
$(ECO_STAMPS)/base_check: $(BUILD)/9_final.gds FORCE
	$(call eco_stamp,$(BUILD)/9_final.odb eco/check_base.py)
$(ECO)/base_check.txt: $(ECO_STAMPS)/base_check
	mkdir -p $(ECO)/base
	signoff run signoff/royston_ser.toml --only size,placement,slack -j $(THREADS) --out build/signoff/base > $(ECO)/base/signoff.log 2>&1; \
	  tail -5 $(ECO)/base/signoff.log
	DATABASE=$(BUILD)/9_final.odb CORNER=SS SPEF=build/signoff/base/parasitics/SS.spef \
	  $(OPENROAD) -log $(ECO)/base/clock_report_SS.log scripts/clock_report.tcl
	DATABASE=$(BUILD)/9_final.odb OUT=$(ECO)/base/idle_power CORNERS=SS SPEF_SS=build/signoff/base/parasitics/SS.spef \
	  scripts/idle_power.sh
	python3 eco/check_base.py build/signoff/base/report.json $(ECO)/base/clock_report_SS.log \
	  $(ECO)/base/idle_power/summary_SS.txt > $@.new
	mv $@.new $@
	cat $@

# Netlist change and spare field
eco-edit: $(ECO)/flow/10_edit.odb
$(ECO_STAMPS)/edit: $(ECO)/base_check.txt $(ECO)/synth/synth.v FORCE
	$(call eco_stamp,$(ECO)/base_check.txt $(ECO)/synth/synth.v $(BUILD)/9_final.odb $(eco_stage_inputs))
$(ECO)/flow/10_edit.odb: $(ECO_STAMPS)/edit
	mkdir -p $(ECO)/flow/logs $(ECO)/flow/reports
	BASE=$(BUILD)/9_final.odb FLOW_BUILD=$(ECO)/flow $(OPENROAD) -log $(ECO)/flow/logs/10_edit.log eco/edit.tcl

# Routing with every other wire held, into the flow's routed-database name
eco-route: $(ECO)/flow/8_route.odb
$(ECO_STAMPS)/route: $(ECO)/flow/10_edit.odb FORCE
	$(call eco_stamp,$(ECO)/flow/10_edit.odb $(eco_route_inputs))
$(ECO)/flow/8_route.odb: $(ECO_STAMPS)/route
	FLOW_BUILD=$(ECO)/flow $(OPENROAD) -log $(ECO)/flow/logs/10_route.log eco/route.tcl

# Every wire outside the ECO against the edited database: segments, vias and
# patches, from both databases' DEFs. A changed check reruns only itself; the
# ECO rounds wait for it on a new build, and the sign-off target needs it.
define held_wires
	DATABASE=$(1)/10_edit.odb DEF=$(1)/10_edit.def $(OPENROAD) -log $(1)/logs/10_edit_def.log \
	  flow/scripts/write_def.tcl
	DATABASE=$(1)/8_route.odb DEF=$(1)/8_route.def $(OPENROAD) -log $(1)/logs/10_route_def.log \
	  flow/scripts/write_def.tcl
	python3 eco/held_wires.py $(1)/10_edit.def $(1)/8_route.def $(1)/route_nets.txt \
	  $(2) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@
endef

eco-held-wires: $(ECO)/flow/reports/held_wires.txt
$(ECO_STAMPS)/held_wires: $(ECO)/flow/8_route.odb FORCE
	$(call eco_stamp,$(ECO)/flow/8_route.odb eco/held_wires.py eco/patched_nets.txt flow/scripts/write_def.tcl)
$(ECO)/flow/reports/held_wires.txt: $(ECO_STAMPS)/held_wires
	$(call held_wires,$(ECO)/flow,eco/patched_nets.txt)

# Routed repair, fillers and GDS on the ECO's folder
eco-final: $(ECO)/flow/9_final.gds
$(ECO_STAMPS)/eco_0: $(ECO)/flow/8_route.odb FORCE | $(ECO)/flow/reports/held_wires.txt
	$(call eco_stamp,$(ECO)/flow/8_route.odb $(eco_inputs))
$(ECO_STAMPS)/eco_1: $(ECO)/flow/8_eco_0.odb FORCE
	$(call eco_stamp,$(ECO)/flow/8_eco_0.odb $(eco_inputs))
$(ECO_STAMPS)/eco_2: $(ECO)/flow/8_eco_1.odb FORCE
	$(call eco_stamp,$(ECO)/flow/8_eco_1.odb $(eco_inputs))
$(ECO)/flow/8_eco_%.odb: $(ECO_STAMPS)/eco_%
	ECO_ROUND=$* FLOW_BUILD=$(ECO)/flow $(OPENROAD) -log $(ECO)/flow/logs/8_eco_$*.log flow/scripts/eco.tcl
$(ECO_STAMPS)/final: $(ECO)/flow/8_eco_2.odb FORCE
	$(call eco_stamp,$(ECO)/flow/8_eco_2.odb flow/scripts/final.tcl flow/scripts/corner_report.tcl)
$(ECO)/flow/9_final.odb: $(ECO_STAMPS)/final
	FLOW_BUILD=$(ECO)/flow $(OPENROAD) -log $(ECO)/flow/logs/9_final.log flow/scripts/final.tcl
	DATABASE=$@ CORNER=FF EXTRACT=1 REPORT=$(ECO)/flow/reports/final_timing_FF.txt FLOW_BUILD=$(ECO)/flow \
	  $(OPENROAD) -log $(ECO)/flow/logs/9_report_FF.log flow/scripts/corner_report.tcl
$(ECO_STAMPS)/gds: $(ECO)/flow/9_final.odb FORCE
	$(call eco_stamp,$(ECO)/flow/9_final.odb flow/scripts/write_def.tcl)
$(ECO)/flow/9_final.gds: $(ECO_STAMPS)/gds
	$(call gds_stream,$(ECO)/flow)

# Release 1.2: metal-only ECO on the 1.1 database
# The second patch applies after the first, to a copy of its own. The 1.1
# database is held to the fingerprints of the released one before anything
# is changed, the change connects spare gates already in the layout, and
# the routed repair of 1.1 runs only to report: it must find nothing to
# swap, because a swapped cell is a base-layer change.
ECO12_STAMPS := $(ECO12)/stamps
eco12_patches := eco/r26.patch eco/f1.patch
eco12_stage_inputs := eco/edit_f1.tcl eco/f1.tcl $(common)

.PHONY: eco12-source eco12-base-check eco12-edit eco12-route eco12-held-wires eco12-final eco12-fingerprints
eco12-source: $(ECO12)/design.json

$(ECO12_STAMPS)/source: FORCE
	$(call eco_stamp,$(eco12_patches) $(eco_sources))
$(ECO12)/design.json: $(ECO12_STAMPS)/source
	$(call release_source,$(ECO12),$(eco12_patches))

$(ECO12_STAMPS)/synth: FORCE
	$(call eco_stamp,$(eco12_patches) $(eco_sources) flow/scripts/synth.tcl flow/scripts/rtl_files.py $(setup) $(wildcard flow/cells/*.v))
$(ECO12)/synth/synth.v: $(ECO12_STAMPS)/synth | $(ECO12)/design.json
	mkdir -p $(ECO12)/synth/logs $(ECO12)/synth/reports
	python3 flow/scripts/rtl_files.py $(ECO12)/design.json > $(ECO12)/synth/synth_files.txt
	FLOW_BUILD=$(ECO12)/synth yosys -c flow/scripts/synth.tcl -q -l $(ECO12)/synth/logs/1_synth.log

# The rebuilt 1.1 database against the released one, layer by layer
eco12-base-check: $(ECO12)/base_check.txt
$(ECO12_STAMPS)/base_check: $(ECO)/flow/9_final.gds FORCE
	$(call eco_stamp,$(ECO)/flow/9_final.def $(ECO)/flow/9_final.gds eco/fingerprint.py runs/14-fingerprints-1.1.txt)
$(ECO12)/base_check.txt: $(ECO12_STAMPS)/base_check
	mkdir -p $(ECO12)
	$(PYTHON_EXE) eco/fingerprint.py $(ECO)/flow/9_final.def $(ECO)/flow/9_final.gds \
	  --against runs/14-fingerprints-1.1.txt > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# Netlist change by metal
eco12-edit: $(ECO12)/flow/10_edit.odb
$(ECO12_STAMPS)/edit: $(ECO12)/base_check.txt $(ECO12)/synth/synth.v FORCE
	$(call eco_stamp,$(ECO12)/base_check.txt $(ECO12)/synth/synth.v $(ECO)/flow/9_final.odb $(eco12_stage_inputs))
$(ECO12)/flow/10_edit.odb: $(ECO12_STAMPS)/edit
	mkdir -p $(ECO12)/flow/logs $(ECO12)/flow/reports
	BASE=$(ECO)/flow/9_final.odb FLOW_BUILD=$(ECO12)/flow $(OPENROAD) -log $(ECO12)/flow/logs/10_edit.log eco/edit_f1.tcl

eco12-route: $(ECO12)/flow/8_route.odb
$(ECO12_STAMPS)/route: $(ECO12)/flow/10_edit.odb FORCE
	$(call eco_stamp,$(ECO12)/flow/10_edit.odb $(eco_route_inputs))
$(ECO12)/flow/8_route.odb: $(ECO12_STAMPS)/route
	FLOW_BUILD=$(ECO12)/flow $(OPENROAD) -log $(ECO12)/flow/logs/10_route.log eco/route.tcl

eco12-held-wires: $(ECO12)/flow/reports/held_wires.txt
$(ECO12_STAMPS)/held_wires: $(ECO12)/flow/8_route.odb FORCE
	$(call eco_stamp,$(ECO12)/flow/8_route.odb eco/held_wires.py eco/patched_nets_f1.txt flow/scripts/write_def.tcl)
$(ECO12)/flow/reports/held_wires.txt: $(ECO12_STAMPS)/held_wires
	$(call held_wires,$(ECO12)/flow,eco/patched_nets_f1.txt)

# Routed repair as a report: each round must swap nothing
eco12-final: $(ECO12)/flow/9_final.gds
$(ECO12_STAMPS)/eco_0: $(ECO12)/flow/8_route.odb FORCE | $(ECO12)/flow/reports/held_wires.txt
	$(call eco_stamp,$(ECO12)/flow/8_route.odb $(eco_inputs))
$(ECO12_STAMPS)/eco_1: $(ECO12)/flow/8_eco_0.odb FORCE
	$(call eco_stamp,$(ECO12)/flow/8_eco_0.odb $(eco_inputs))
$(ECO12_STAMPS)/eco_2: $(ECO12)/flow/8_eco_1.odb FORCE
	$(call eco_stamp,$(ECO12)/flow/8_eco_1.odb $(eco_inputs))
$(ECO12)/flow/8_eco_%.odb: $(ECO12_STAMPS)/eco_%
	ECO_ROUND=$* FLOW_BUILD=$(ECO12)/flow $(OPENROAD) -log $(ECO12)/flow/logs/8_eco_$*.log flow/scripts/eco.tcl
	grep -q '^eco: 0 threshold swaps' $(ECO12)/flow/logs/8_eco_$*.log || \
	  { grep '^eco: .* threshold swaps' $(ECO12)/flow/logs/8_eco_$*.log; echo "eco12: round $* swapped cells"; rm -f $@; exit 1; }
$(ECO12_STAMPS)/final: $(ECO12)/flow/8_eco_2.odb FORCE
	$(call eco_stamp,$(ECO12)/flow/8_eco_2.odb flow/scripts/final.tcl flow/scripts/corner_report.tcl)
$(ECO12)/flow/9_final.odb: $(ECO12_STAMPS)/final
	FLOW_BUILD=$(ECO12)/flow $(OPENROAD) -log $(ECO12)/flow/logs/9_final.log flow/scripts/final.tcl
	DATABASE=$@ CORNER=FF EXTRACT=1 REPORT=$(ECO12)/flow/reports/final_timing_FF.txt FLOW_BUILD=$(ECO12)/flow \
	  $(OPENROAD) -log $(ECO12)/flow/logs/9_report_FF.log flow/scripts/corner_report.tcl
$(ECO12_STAMPS)/gds: $(ECO12)/flow/9_final.odb FORCE
	$(call eco_stamp,$(ECO12)/flow/9_final.odb flow/scripts/write_def.tcl)
$(ECO12)/flow/9_final.gds: $(ECO12_STAMPS)/gds
	$(call gds_stream,$(ECO12)/flow)

# Fingerprints of 1.2 and the masks that differ from 1.1
eco12-fingerprints: $(ECO12)/flow/reports/fingerprints.txt
$(ECO12)/flow/reports/fingerprints.txt: $(ECO12)/flow/9_final.gds eco/fingerprint.py
	$(PYTHON_EXE) eco/fingerprint.py $(ECO12)/flow/9_final.def $(ECO12)/flow/9_final.gds > $@.new
	$(PYTHON_EXE) eco/fingerprint.py $(ECO12)/flow/9_final.def $(ECO12)/flow/9_final.gds \
	  --masks runs/14-fingerprints-1.1.txt > $(ECO12)/flow/reports/masks.txt
	mv $@.new $@
	cat $(ECO12)/flow/reports/masks.txt

# Release 2.0: power recovery
# The 1.2 function implemented again in the 1.2 footprint: the frozen
# sources with both 1.x patches and the power patch, built from synthesis by
# the stages above in a folder of their own, with the 2.0 settings read over
# setup.tcl. R20, R20_PATCHES and R20_SETTINGS name another build, such as
# the baseline (the 1.2 sources with no setting, make r20-cts R20=build/base20
# R20_PATCHES="eco/r26.patch eco/f1.patch" R20_SETTINGS=), to judge a lever against.
# (R20 and its settings are defined at the top, since the sign-off targets
# name the 2.0 build among their prerequisites.)

$(R20_STAMPS)/source: FORCE
	$(call eco_stamp,$(R20_PATCHES) $(eco_sources))
$(R20)/design.json: $(R20_STAMPS)/source
	$(call release_source,$(R20),$(R20_PATCHES))

# Any stage target of the flow on the 2.0 build, such as r20-place or r20-cts
r20-%: $(R20)/design.json FORCE
	$(r20_make) $*

# Release 2.1: defect repairs
# The 2.0 sources with the repairs of the first release, the encoder branch's
# slot position and the divided domains' reset (RTL, bench, model and the
# four-state check), built from synthesis with the 2.0 settings and the 2.1
# clock slew settings.
$(R21_STAMPS)/source: FORCE
	$(call eco_stamp,$(R21_PATCHES) $(eco_sources))
$(R21)/design.json: $(R21_STAMPS)/source
	$(call release_source,$(R21),$(R21_PATCHES))

r21-%: $(R21)/design.json FORCE
	$(r21_make) $*

# Release 2.2: defect repairs
# The 2.1 sources with the STATUS lane mode under presetn and rst_n, and the
# FIFO macro enables in reset, built from synthesis with the 2.1 settings
# and the 2.2 clock pin setting.
$(R22_STAMPS)/source: FORCE
	$(call eco_stamp,$(R22_PATCHES) $(eco_sources))
$(R22)/design.json: $(R22_STAMPS)/source
	$(call release_source,$(R22),$(R22_PATCHES))

r22-%: $(R22)/design.json FORCE
	$(r22_make) $*

# Power at a stage, with the 2.0 measuring scripts and the breakdown
R20_STAGE ?= 5_dpl
.PHONY: r20-power
r20-power: $(R20)/design.json
	BREAKDOWN=1 SOURCE=$(R20)/src DATABASE=$(R20)/flow/$(R20_STAGE).odb OUT=$(R20)/power_$(R20_STAGE) \
	  CORNERS="SS TT" scripts/power/idle_power.sh

# Verification
# Each target checks the current release, 2.2, on its copy of the sources;
# bench-2.1, bench-2.0, bench-1.2 and bench-1.0 check the earlier copies and
# the frozen sources. bench-21 runs every bench run at 21 channels, and
# power-up the random power-up states at 21 and 24 channels.
.PHONY: model-check cases rs-unit xcheck power-up bench bench-21 bench-2.1 bench-2.0 bench-1.2 bench-1.0 selftest ci picture picture-2.0 picture-2.1 picture-2.2
model-check: $(R22)/design.json
	python3 $(R22)/src/model/check_model.py

cases:
	python3 model/gen_cases.py

unit_sources = $(R22)/src/tests/unit/rs_encoder_tb.sv $(R22)/src/rtl/rs_encoder_pair.sv $(R22)/src/rtl/rs_encoder.sv
build/rs/unit/rs_encoder_tb: $(R22)/design.json
	mkdir -p build/rs
	verilator --binary --timing -j $(THREADS) --top-module rs_encoder_tb -Mdir build/rs/unit \
	  -o rs_encoder_tb $(unit_sources) > build/rs/unit.log

rs-unit: build/rs/unit/rs_encoder_tb
	build/rs/unit/rs_encoder_tb +cases=tests/cases/rs_pairs.hex

xcheck: $(R22)/design.json
	SOURCE=$(R22)/src scripts/xcheck.sh

power-up: $(R22)/design.json
	SOURCE=$(R22)/src scripts/power_up.sh

# The bench, its coverage and mutants, by the sign-off command
bench: $(R22)/design.json
	signoff run signoff/royston_ser_22.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

bench-21: $(R22)/design.json
	SOURCE=$(R22)/src scripts/bench_channels.sh 21

bench-2.1: $(R21)/design.json
	signoff run signoff/royston_ser_21.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench_2.1

bench-2.0: $(R20)/design.json
	signoff run signoff/royston_ser_20.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench_2.0

bench-1.2: $(ECO12)/design.json
	signoff run signoff/royston_ser_eco12.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench_1.2

bench-1.0:
	signoff run signoff/royston_ser.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench_1.0

selftest: rs-unit
	$(r22_make) ci-flow
	SELFTEST_BUILD=$(R22)/flow SELFTEST_SOURCE=$(R22)/src SELFTEST_IDLE=scripts/power/idle_power.sh \
	  scripts/flow_selftest.sh

# CI: the bench side and the flow side run side by side, both on release 2.2
ci:
	mkdir -p build/rs build/signoff
	$(MAKE) $(R22)/design.json
	$(MAKE) model-check
	$(MAKE) rs-unit
	$(MAKE) xcheck
	$(MAKE) power-up
	$(MAKE) bench-21 THREADS=8
	$(MAKE) bench THREADS=6 > build/ci_bench.log 2>&1 & bench=$$!; \
	$(r22_make) ci-flow early EARLY_TOML=signoff/royston_ser_22.toml THREADS=8; flow=$$?; \
	wait $$bench; bench_status=$$?; cat build/ci_bench.log; \
	test $$flow -eq 0 && test $$bench_status -eq 0
	SELFTEST_BUILD=$(R22)/flow SELFTEST_SOURCE=$(R22)/src SELFTEST_IDLE=scripts/power/idle_power.sh \
	  scripts/flow_selftest.sh

# Layout picture of the placed design (doc/figures, committed with this generator)
picture: $(BUILD)/5_dpl.odb
	DATABASE=$< DEF=$(BUILD)/5_dpl.def $(OPENROAD) flow/scripts/write_def.tcl
	klayout -zz -rd def_file=$(BUILD)/5_dpl.def -rd png=doc/figures/royston_ser_placed.png -r scripts/layout_picture.py

# Layout pictures of the routed 2.2, 2.1 and 2.0 designs, from the DEF that each GDS was streamed from
picture-2.2: $(R22)/flow/9_final.gds
	klayout -zz -rd def_file=$(R22)/flow/9_final.def -rd png=doc/figures/royston_ser_2.2_routed.png -r scripts/layout_picture.py

picture-2.1: $(R21)/flow/9_final.gds
	klayout -zz -rd def_file=$(R21)/flow/9_final.def -rd png=doc/figures/royston_ser_2.1_routed.png -r scripts/layout_picture.py

picture-2.0: $(R20)/flow/9_final.gds
	klayout -zz -rd def_file=$(R20)/flow/9_final.def -rd png=doc/figures/royston_ser_2.0_routed.png -r scripts/layout_picture.py
