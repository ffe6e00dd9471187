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
# them, beside the order check's three tests (ORDER_JOBS)
CORES ?= $(shell nproc)
PARTS ?= 3
JOBS ?= $(shell echo $$(( $(CORES) > $(PARTS) ? $(CORES) - $(PARTS) + 1 : 1 )))
ORDER_JOBS ?= $(shell echo $$(( $(JOBS) < 3 ? $(JOBS) : 3 )))
FAULT_JOBS ?= $(shell echo $$(( $(CORES) > $(ORDER_JOBS) ? $(CORES) - $(ORDER_JOBS) : 1 )))

.PHONY: all test ci lint model-test pins-test unit-test sim faults order-check order-build synth reset-check pack-only pnr pack full tb-full full-seeds full-test full-release full-coverage full-classify full-model ooc model seeds clean

all: test

# checks run by CI; the planted faults come last because their baseline is
# the testbench result of sim and their pack uses the netlist of synth. The
# order check runs beside them on a build that evaluates in another order.
test:
	$(MAKE) -k -j$(PARTS) --output-sync=target sim pack-only reset-check lint model-test pins-test unit-test \
	  order-build; status=$$?; \
	  $(MAKE) -k -j2 --output-sync=target faults order-check || status=1; exit $$status

order-check:
	$(MAKE) -C tests/tb order-check JOBS=$(ORDER_JOBS)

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
	$(MAKE) -C tests/unit/truncation_count JOBS=1
	$(PYTHON) -m pytest -q tests/unit/reset_domains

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

# reset-domain crossings on the synthesized netlist
reset-check: synth
	@mkdir -p build/reset
	$(PYTHON) flow/reset_domains.py build/synth/$(TOP).json --report build/reset/reset_domains.txt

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

# Each router keeps one core while the seeds run. Beside them the release
# suite starts both full-size frames first, and the netlist smoke test, the
# four-state run and the CI checks take the other cores. Coverage, the
# classification and the lifecycle model check wait for the CI checks and then
# take the cores that those give back, because the routers run far longer than
# the simulations. A part that others wait for records its exit status and
# succeeds, so the waiting parts run when it fails.
at_least_one = $(shell echo $$(( $(1) > 1 ? $(1) : 1 )))
FULL_RELEASE_JOBS ?= 4
FULL_TB_JOBS ?= 2
FULL_TEST_JOBS ?= $(call at_least_one,$(CORES) - $(words $(SEEDS)) - $(FULL_RELEASE_JOBS) - $(FULL_TB_JOBS) - 1)
FULL_COVERAGE_JOBS ?= $(call at_least_one,$(CORES) - $(words $(SEEDS)) - $(FULL_RELEASE_JOBS) - 1)
FULL_PARTS := full-seeds full-test full-release full-coverage full-classify full-model

tb-full:
	$(MAKE) -C tests/tb full JOBS=$(FULL_TB_JOBS) RELEASE_JOBS=$(FULL_RELEASE_JOBS)

full:
	$(MAKE) synth
	$(MAKE) -C tests/tb sim cov-sim JOBS=$(CORES)
	$(MAKE) -C tests/tb -j$(CORES) cases
	@mkdir -p build/full
	rm -f build/full/seeds.status build/full/test.status
	$(MAKE) -k -j$(words $(FULL_PARTS)) --output-sync=target $(FULL_PARTS); status=$$?; \
	  for part in seeds test; do \
	    test "$$(cat build/full/$$part.status 2> /dev/null)" = 0 || { echo "full: $$part failed"; status=1; }; \
	  done; \
	  $(PYTHON) flow/timing_summary.py --bounds flow/cdc_bounds.txt --resets $(addprefix build/pnr/seed,$(SEEDS)) \
	    || status=1; exit $$status

full-seeds:
	$(MAKE) seeds; echo $$? > build/full/seeds.status

# the seeds set the length of the first part, so the simulations beside them
# yield to them
full-test:
	nice -n 10 $(MAKE) test PARTS=1 CORES=$(FULL_TEST_JOBS) ORDER_JOBS=1; echo $$? > build/full/test.status

full-release:
	nice -n 10 $(MAKE) -C tests/tb full FULL_PARTS="full-frame netlist-smoke xprop" FULL_PARALLEL=4 \
	  JOBS=$(FULL_TB_JOBS) RELEASE_JOBS=$(FULL_RELEASE_JOBS)

full-coverage: full-test
	nice -n 10 $(MAKE) -C tests/tb full FULL_PARTS=coverage JOBS=$(FULL_COVERAGE_JOBS)

full-classify: full-test
	nice -n 10 $(PYTHON) tests/model/classify_run.py

full-model: full-test
	$(MAKE) model

# label lifecycle model check, outside CI
model:
	formal/run.sh

ooc:
	flow/ooc.sh

clean:
	rm -rf build/*
