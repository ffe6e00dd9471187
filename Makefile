SHELL := /bin/bash
PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py
export TMPDIR ?= /tmp

RTL := rtl/lamp_pkg.sv $(filter-out rtl/lamp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP := fritillary_top
LPF := constraints/fritillary.lpf
DEVICE := --85k --package CABGA554 --speed 7
SEED ?= 1
SEEDS ?= 1 2 3 4

.PHONY: all test ci lint model-test pins-test sim faults synth pnr pack pack-ci full ooc seeds clean

all: test

# checks run by CI; the CI pack lets timing fail so that a timing miss is
# reported, never hidden, and the release targets below are strict
test: lint model-test pins-test
	$(MAKE) -j3 sim pack-ci faults

faults:
	$(PYTHON) tests/mutation/faults.py run

ci: test

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET -Wno-DECLFILENAME --timescale 1ps/1ps \
	  --top-module $(TOP) $(RTL) tests/tb/lint_stubs.vlt tests/tb/ecp5_cells.sv
	yosys -q -c flow/read_design.tcl

model-test:
	$(PYTHON) -m pytest -q tests/model

pins-test:
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --sv rtl/fritillary_top.sv --top $(TOP)
	$(PYTHON) -m pytest -q tests/pins

sim:
	$(MAKE) -C tests/tb run

# implementation
synth:
	@mkdir -p build/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl flow/read_design.tcl --outputs build/synth/$(TOP).json \
	  --run "yosys -c flow/synth.tcl -l build/synth/yosys.log > /dev/null"

pnr: synth
	@mkdir -p build/pnr/seed$(SEED)
	$(STAGE) pnr_seed$(SEED) --inputs build/synth/$(TOP).json $(LPF) flow/pnr.sh flow/cdc_bounds.txt \
	  --outputs build/pnr/seed$(SEED)/$(TOP).config \
	  --run "flow/pnr.sh $(SEED)"

pack: pnr
	$(STAGE) pack_seed$(SEED) --inputs build/pnr/seed$(SEED)/$(TOP).config \
	  --outputs build/pnr/seed$(SEED)/$(TOP).bit \
	  --run "ecppack --compress build/pnr/seed$(SEED)/$(TOP).config build/pnr/seed$(SEED)/$(TOP).bit"

pack-ci: synth
	@mkdir -p build/pnr/ci
	$(STAGE) pnr_ci --inputs build/synth/$(TOP).json $(LPF) flow/pnr.sh flow/cdc_bounds.txt \
	  --outputs build/pnr/ci/$(TOP).config --run "ALLOW_TIMING_FAIL=1 flow/pnr.sh ci"
	ecppack --compress build/pnr/ci/$(TOP).config build/pnr/ci/$(TOP).bit

# full-size runs, outside CI
seeds: synth
	$(MAKE) -j4 $(addprefix seed-,$(SEEDS))

seed-%:
	$(MAKE) pack SEED=$*

full: seeds
	$(PYTHON) flow/timing_summary.py --bounds flow/cdc_bounds.txt $(addprefix build/pnr/seed,$(SEEDS))
	$(MAKE) -C tests/tb full
	$(PYTHON) tests/model/classify_run.py

ooc:
	flow/ooc.sh

clean:
	rm -rf build/*
