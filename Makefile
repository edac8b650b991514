# royston_ser implementation flow

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/flow
FLOW_BUILD = $(BUILD)
STAMPS := $(BUILD)/stamps
OPENROAD := openroad -no_init -no_splash -exit
export FLOW_HOME THREADS FLOW_BUILD

setup := flow/royston_ser/setup.tcl
common := flow/scripts/common.tcl $(setup)
sdc := constraints/royston_ser_func.sdc
rtl = $(shell python3 flow/scripts/rtl_files.py $(DESIGN_JSON))

.PHONY: all synth floorplan scan place timing ci-flow check-modes check-floorplan early clean-flow FORCE
all: timing

synth: $(BUILD)/1_synth.odb
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
place: $(BUILD)/5_dpl.odb
timing: $(BUILD)/reports/timing_summary.txt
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
	$(call stamp,$(rtl) $(wildcard flow/cells/*.v) flow/scripts/synth.tcl flow/scripts/rtl_files.py $(setup))
$(STAMPS)/link: $(BUILD)/synth.v FORCE
	$(call stamp,$(BUILD)/synth.v $(sdc) flow/scripts/link.tcl $(common))
$(STAMPS)/floorplan: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$(BUILD)/1_synth.odb $(sdc) flow/scripts/floorplan.tcl flow/royston_ser/floorplan.tcl $(common))
$(STAMPS)/scan: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(sdc) flow/scripts/scan.tcl $(common))
$(STAMPS)/gpl: $(BUILD)/3_scan.odb FORCE
	$(call stamp,$(BUILD)/3_scan.odb $(sdc) flow/scripts/global_place.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/dpl: $(BUILD)/4_gpl.odb FORCE
	$(call stamp,$(BUILD)/4_gpl.odb $(sdc) flow/scripts/detail_place.tcl flow/royston_ser/clock.tcl $(common))
$(STAMPS)/timing: $(BUILD)/5_dpl.odb FORCE
	$(call stamp,$(BUILD)/5_dpl.odb $(sdc) flow/scripts/timing.tcl $(common))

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

$(BUILD)/5_dpl.odb: $(STAMPS)/dpl
	$(OPENROAD) -log $(BUILD)/logs/5_dpl.log flow/scripts/detail_place.tcl

$(BUILD)/reports/timing_summary.txt: $(STAMPS)/timing
	$(OPENROAD) -log $(BUILD)/logs/6_timing.log flow/scripts/timing.tcl

# Checks
check-modes: $(BUILD)/4_gpl.odb
	DATABASE=$< MODE=func $(OPENROAD) -log $(BUILD)/logs/check_func.log flow/scripts/check_mode.tcl
	DATABASE=$< MODE=shift $(OPENROAD) -log $(BUILD)/logs/check_shift.log flow/scripts/check_mode.tcl

check-floorplan: $(BUILD)/2_floorplan.odb $(BUILD)/5_dpl.odb
	openroad -python -no_splash scripts/check_floorplan.py $(setup) flow/royston_ser/floorplan.tcl $^

early: $(BUILD)/4_gpl.odb
	signoff run signoff/royston_ser.toml --early $< --out build/signoff/early

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/synth.v $(BUILD)/synth_files.txt $(BUILD)/abc.constr

# Verification
.PHONY: model-check cases rs-unit xcheck bench selftest ci picture
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

build/rs/unit/rs_encoder_tb: tests/unit/rs_encoder_tb.sv rtl/rs_encoder_pair.sv rtl/rs_encoder.sv
	verilator --binary --timing -j $(THREADS) --top-module rs_encoder_tb -Mdir build/rs/unit \
	  -o rs_encoder_tb tests/unit/rs_encoder_tb.sv rtl/rs_encoder_pair.sv rtl/rs_encoder.sv > build/rs/unit.log

rs-unit: build/rs/unit/rs_encoder_tb
	build/rs/unit/rs_encoder_tb +cases=tests/cases/rs_pairs.hex

xcheck:
	scripts/xcheck.sh

# The bench, its coverage and mutants, by the sign-off command
bench:
	signoff run signoff/royston_ser.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

selftest: rs-unit ci-flow
	scripts/flow_selftest.sh

# CI: the bench side and the flow side run side by side
ci:
	mkdir -p build/rs build/signoff
	$(MAKE) model-check
	$(MAKE) rs-unit
	$(MAKE) xcheck
	$(MAKE) bench THREADS=6 > build/ci_bench.log 2>&1 & bench=$$!; \
	$(MAKE) ci-flow early THREADS=8; flow=$$?; \
	wait $$bench; bench_status=$$?; cat build/ci_bench.log; \
	test $$flow -eq 0 && test $$bench_status -eq 0
	scripts/flow_selftest.sh

# Layout picture of the placed design (doc/figures, committed with this generator)
picture: $(BUILD)/5_dpl.odb
	DATABASE=$< DEF=$(BUILD)/5_dpl.def $(OPENROAD) flow/scripts/write_def.tcl
	klayout -zz -rd def_file=$(BUILD)/5_dpl.def -rd png=doc/figures/royston_ser_placed.png -r scripts/layout_picture.py
