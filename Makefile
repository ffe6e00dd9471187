SHELL := /bin/bash
PYTHON ?= python3
STAGE := $(PYTHON) flow/stage.py
export TMPDIR ?= /tmp

# compiler cache for the testbench builds, which the planted-fault copies share.
# The locale is kept out of the cache key, because Python sets LC_CTYPE for the
# fault runner's builds and would otherwise make every one of them miss, and
# the precompiled headers that Verilator includes need the two pch settings.
export OBJCACHE ?= $(if $(shell command -v ccache),ccache)
export CCACHE_DIR ?= $(CURDIR)/build/ccache
export CCACHE_SLOPPINESS ?= locale,pch_defines,time_macros

RTL := rtl/lamp_pkg.sv $(filter-out rtl/lamp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP := fritillary_top
LPF := constraints/fritillary.lpf
DEVICE := --85k --package CABGA554 --speed 7
SEED ?= 1
SEEDS ?= 1 2 3 4

# processes of make test: the testbench runs JOBS simulations beside the other
# checks (PARTS - 1 at a time), and the planted faults (FAULT_JOBS) run after
# them, beside the order check's three tests
CORES ?= $(shell nproc)
PARTS ?= 3
JOBS ?= $(shell echo $$(( $(CORES) > $(PARTS) ? $(CORES) - $(PARTS) + 1 : 1 )))
FAULT_JOBS ?= $(CORES)

.PHONY: all test ci lint model-test pins-test unit-test sim faults order-check order-build synth pack-only pnr pack full tb-full test-nice tb-full-nice ooc model seeds clean

all: test

# checks run by CI; the planted faults come last because their baseline is
# the testbench result of sim and their pack uses the netlist of synth. The
# order check runs beside them on a build that evaluates in another order.
test:
	$(MAKE) -k -j$(PARTS) --output-sync=target sim pack-only lint model-test pins-test unit-test order-build; status=$$?; \
	  $(MAKE) -k -j2 --output-sync=target faults order-check || status=1; exit $$status

order-check:
	$(MAKE) -C tests/tb order-check JOBS=$(JOBS)

# the order check's simulator is built beside the CI tests, on few cores
ORDER_BUILD_JOBS ?= 4
order-build:
	$(MAKE) -C tests/tb cov-sim JOBS=$(ORDER_BUILD_JOBS)

faults:
	$(PYTHON) tests/mutation/faults.py run --baseline build/tb/ci_results.txt --folder build/faults \
	  --jobs $(FAULT_JOBS)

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

unit-test:
	$(MAKE) -C tests/unit/halo_offset JOBS=1

sim:
	@mkdir -p build/tb
	set -o pipefail; $(MAKE) -C tests/tb run JOBS=$(JOBS) | tee build/tb/ci_results.txt

# implementation
synth:
	@mkdir -p build/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.tcl flow/read_design.tcl flow/global_resets.py \
	  --outputs build/synth/$(TOP).json \
	  --run "yosys -c flow/synth.tcl -l build/synth/yosys.log > /dev/null && \
	    $(PYTHON) flow/global_resets.py build/synth/$(TOP).json > build/synth/global_resets.txt"

# pins, standards and fit, without placement
pack-only: synth
	$(STAGE) pack_only --inputs build/synth/$(TOP).json $(LPF) flow/pack.sh flow/pack_summary.py \
	  scripts/check_pins.py --outputs build/pack/summary.txt --run "flow/pack.sh"

pnr: synth
	@mkdir -p build/pnr/seed$(SEED)
	$(STAGE) pnr_seed$(SEED) --inputs build/synth/$(TOP).json $(LPF) flow/pnr.sh flow/ebr_floorplan.py flow/cdc_bounds.txt \
	  flow/timing_summary.py flow/placement_png.py flow/floorplan_report.py \
	  --outputs build/pnr/seed$(SEED)/$(TOP).config \
	  --run "flow/pnr.sh $(SEED)"

pack: pnr
	$(STAGE) pack_seed$(SEED) --inputs build/pnr/seed$(SEED)/$(TOP).config \
	  --outputs build/pnr/seed$(SEED)/$(TOP).bit \
	  --run "ecppack --compress build/pnr/seed$(SEED)/$(TOP).config build/pnr/seed$(SEED)/$(TOP).bit"

# full-size runs, outside CI; full repeats the CI checks, so that it rebuilds
# every result from the committed files, and runs them beside the seeds and
# the release simulations. The simulator and the case folders that the CI
# checks and the release simulations share are built first, because two
# builds into one folder at once leave invalid precompiled headers or missing
# cases.
seeds: synth
	$(MAKE) -j4 $(addprefix seed-,$(SEEDS))

seed-%:
	$(MAKE) pack SEED=$*

# Each router keeps one core and the simulations share the others. The release
# suite, coverage with its build, the netlist build and the race check have
# their own counts, and tests/tb runs four of its release targets at once.
FULL_TEST_JOBS ?= 2
FULL_TB_JOBS ?= 2
FULL_RELEASE_JOBS ?= 4
FULL_RACE_JOBS ?= 1
FULL_TB_PARALLEL ?= 4

tb-full:
	$(MAKE) -C tests/tb full JOBS=$(FULL_TB_JOBS) RELEASE_JOBS=$(FULL_RELEASE_JOBS) \
	  RACE_JOBS=$(FULL_RACE_JOBS) FULL_PARALLEL=$(FULL_TB_PARALLEL)

full:
	$(MAKE) synth
	$(MAKE) -C tests/tb sim cov-sim JOBS=$(CORES)
	$(MAKE) -C tests/tb -j$(CORES) cases
	$(MAKE) -k -j3 --output-sync=target test-nice seeds tb-full-nice; status=$$?; \
	  $(PYTHON) flow/timing_summary.py --bounds flow/cdc_bounds.txt $(addprefix build/pnr/seed,$(SEEDS)) \
	    || status=1; \
	  $(PYTHON) tests/model/classify_run.py || status=1; exit $$status

# the seeds set the length of a full run, so the simulations yield to them
test-nice:
	nice -n 10 $(MAKE) test PARTS=1 JOBS=$(FULL_TEST_JOBS) FAULT_JOBS=$(FULL_TEST_JOBS)

tb-full-nice:
	nice -n 10 $(MAKE) tb-full

# label lifecycle model check, outside CI
model:
	formal/run.sh

ooc:
	flow/ooc.sh

clean:
	rm -rf build/*
