SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 15
export PYTHONDONTWRITEBYTECODE := 1

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb
CASES := $(BUILD)/cases
RTL := $(ROOT)/rtl/lamp_pkg.sv $(filter-out %/lamp_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
MODEL := $(wildcard $(ROOT)/model/lampmodel/*.py)
TB := ecp5_pll.sv ecp5_cells.sv cam_model.sv spi_host.sv phy_model.sv tb_monitors.sv tb_top.sv
TB_DEPS := $(TB) tb_tests.svh tb_tests_labels.svh tb_tests_link.svh

CI_CASES := pairs bloom u_merge distant traffic_regs crowd r6_band overflow r1_halo r2_bloom_u \
            r11_edges r12_lanes multi geometry \
            rc_capacity rc_right_edge rc_boundary rc_overflow rc_reuse rc_few_live rc_dense \
            rc_starved rc_combs rc_rake rc_tournament rc_bricks rc_bank_flood \
            rc_comb_rows rc_staircases rc_bursts rc_stranded \
            amber_kinds amber_window a2_halos a2_zero a3_sets signals sodium \
            objects_first short_lines shortest_lines short_lattice lattice_widest lattice_narrow lattice_112 \
            fishbone held_bands \
            valid_rise valid_geometry flag5 raw_rearm

VERILATOR := verilator --binary --timing --timescale 1ps/1ps --top-module tb_top \
             -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-ZERODLY -Wno-MULTIDRIVEN \
             -j $(JOBS) --build-jobs $(JOBS) -CFLAGS -O2

.PHONY: run full cases sim cov-sim coverage order-check full-frame netlist-smoke xprop clean

# ci: short frames, one build, tests in parallel
run: $(BUILD)/sim/Vtb_top cases
	cd $(BUILD) && $(PYTHON) $(CURDIR)/run_tests.py --suite ci --sim $(BUILD)/sim/Vtb_top \
	  --cases $(CASES) --out $(BUILD)/run --jobs $(JOBS)

cases: $(addprefix $(CASES)/,$(addsuffix /case.json,$(CI_CASES)))

sim: $(BUILD)/sim/Vtb_top

cov-sim: $(BUILD)/cov/Vtb_top

$(BUILD)/sim/Vtb_top: $(RTL) $(TB_DEPS)
	@mkdir -p $(BUILD)/sim
	$(VERILATOR) -Mdir $(BUILD)/sim -o Vtb_top $(RTL) $(TB) > $(BUILD)/sim/build.log 2>&1 \
	  || { tail -40 $(BUILD)/sim/build.log; exit 1; }

# case folders: frames and registers from tb_cases.py, expectations from the model
$(CASES)/%/case.json: tb_cases.py $(ROOT)/tests/cases/scenes.py $(ROOT)/tests/cases/spectra.py $(ROOT)/tests/cases/recycling.py $(MODEL)
	rm -rf $(CASES)/$*
	$(PYTHON) tb_cases.py $* $(CASES)/$*/src
	PYTHONPATH=$(ROOT)/model $(PYTHON) -m lampmodel.tbcase --out $(CASES)/$* \
	  --regs $(CASES)/$*/src/regs.json \
	  $$(test -f $(CASES)/$*/src/coloff.npy && echo --coloff $(CASES)/$*/src/coloff.npy) \
	  $$(ls $(CASES)/$*/src/frame*.npy | sort -V)

# release runs, outside ci; every run goes ahead when another fails. The
# top-level make full runs coverage apart from the others (FULL_PARTS)
RELEASE_JOBS ?= $(JOBS)
RACE_JOBS ?= $(JOBS)
FULL_PARALLEL ?= 4
FULL_PARTS ?= full-frame coverage netlist-smoke xprop

full:
	@mkdir -p $(BUILD)/full
	$(MAKE) -k -j$(FULL_PARALLEL) $(FULL_PARTS); status=$$?; \
	  tail -q -n 3 $(addprefix $(BUILD)/full/,$(addsuffix .txt,$(subst -,_,$(FULL_PARTS)))) \
	  2> /dev/null; exit $$status

full-frame: $(BUILD)/sim/Vtb_top $(CASES)/full/case.json $(CASES)/full_capacity/case.json
	@mkdir -p $(BUILD)/full
	cd $(BUILD) && $(PYTHON) $(CURDIR)/run_tests.py --suite release --sim $(BUILD)/sim/Vtb_top \
	  --cases $(CASES) --out $(BUILD)/release --jobs $(RELEASE_JOBS) | tee $(BUILD)/full/full_frame.txt; \
	  exit $${PIPESTATUS[0]}

# line coverage of the RTL over the ci tests, whose own results are kept in
# coverage_tests.txt; line_coverage.py refuses the figure when one of them fails
coverage: $(BUILD)/cov/Vtb_top cases
	@mkdir -p $(BUILD)/full
	rm -f $(BUILD)/cov_run/*/coverage.dat
	cd $(BUILD) && $(PYTHON) $(CURDIR)/run_tests.py --suite ci --sim $(BUILD)/cov/Vtb_top \
	  --cases $(CASES) --out $(BUILD)/cov_run --jobs $(JOBS) --coverage > $(BUILD)/full/coverage_tests.txt; true
	grep -v "^PASS" $(BUILD)/full/coverage_tests.txt || true
	verilator_coverage --write-info $(BUILD)/cov/merged.info $(BUILD)/cov_run/*/coverage.dat
	$(PYTHON) line_coverage.py $(BUILD)/cov/merged.info $(ROOT)/rtl 90 $(BUILD)/full/coverage_tests.txt \
	  | tee $(BUILD)/full/coverage.txt; exit $${PIPESTATUS[0]}

$(BUILD)/cov/Vtb_top: $(RTL) $(TB_DEPS)
	@mkdir -p $(BUILD)/cov
	$(VERILATOR) --coverage-line -Mdir $(BUILD)/cov -o Vtb_top $(RTL) $(TB) > $(BUILD)/cov/build.log 2>&1 \
	  || { tail -40 $(BUILD)/cov/build.log; exit 1; }

# The coverage build evaluates processes in another order than the ci build,
# so a test that passes in one and fails in the other shows a race. These
# tests pass through the datagram RAM, the raw window RAM and the RGMII cells.
ORDER_TESTS := heartbeat raw_window arp_skew_1000

order-check: $(BUILD)/cov/Vtb_top cases
	cd $(BUILD) && $(PYTHON) $(CURDIR)/run_tests.py --suite ci --sim $(BUILD)/cov/Vtb_top \
	  --cases $(CASES) --out $(BUILD)/order_run --jobs $(RACE_JOBS) --only $(ORDER_TESTS)

# smoke test of the synthesized netlist with the ECP5 cell models
NETLIST_JSON := $(ROOT)/build/synth/fritillary_top.json
CELL_LIBRARY := $(addprefix $(shell yosys-config --datdir)/ecp5/,common_sim.vh ccu2c_sim.vh)

$(BUILD)/netlist/netlist.v: $(NETLIST_JSON)
	@mkdir -p $(BUILD)/netlist
	yosys -q -p "read_json $(NETLIST_JSON); techmap -map +/simcells.v t:\$$_TBUF_; write_verilog -noattr $@"

$(BUILD)/netlist/Vtb_top: $(BUILD)/netlist/netlist.v $(TB_DEPS) ecp5_cells.sv
	$(VERILATOR) -DNETLIST -Wno-SPECIFYIGN -I$(dir $(firstword $(CELL_LIBRARY))) \
	  --output-split 4000 --output-split-cfuncs 4000 -CFLAGS -O1 -Mdir $(BUILD)/netlist -o Vtb_top \
	  $(CELL_LIBRARY) ecp5_cells.sv ecp5_pll.sv \
	  $(BUILD)/netlist/netlist.v cam_model.sv spi_host.sv phy_model.sv tb_top.sv \
	  > $(BUILD)/netlist/build.log 2>&1 || { tail -40 $(BUILD)/netlist/build.log; exit 1; }

netlist-smoke: $(BUILD)/netlist/Vtb_top $(CASES)/multi/case.json
	@mkdir -p $(BUILD)/full
	cd $(BUILD) && $(PYTHON) $(CURDIR)/run_tests.py --suite smoke --sim $(BUILD)/netlist/Vtb_top \
	  --cases $(CASES) --out $(BUILD)/netlist_run | tee $(BUILD)/full/netlist_smoke.txt; exit $${PIPESTATUS[0]}

# four-state run in Icarus on the RTL converted to plain Verilog by Yosys; the
# PLL and the cells that the RTL marks as black boxes come from the models here
# the device cells stay blackboxes, as in synthesis, and Icarus takes their
# simulation models from ecp5_cells.sv and ecp5_pll.sv
$(BUILD)/xprop/rtl.v: $(RTL) $(ROOT)/flow/read_design.tcl
	@mkdir -p $(BUILD)/xprop
	cd $(ROOT) && yosys -q -p "tcl flow/read_design.tcl; proc; simplemap t:\$$bwmux; opt_clean; \
	  write_verilog -noattr $@"

xprop: $(BUILD)/xprop/rtl.v tb_xprop.sv ecp5_cells.sv ecp5_pll.sv
	@mkdir -p $(BUILD)/full
	iverilog -g2012 -o $(BUILD)/xprop/tb_xprop -s tb_xprop tb_xprop.sv ecp5_cells.sv ecp5_pll.sv \
	  $(BUILD)/xprop/rtl.v
	cd $(BUILD)/xprop && timeout 3600 vvp -n tb_xprop | tee $(BUILD)/full/xprop.txt
	grep -q "^xprop: 0 unknown" $(BUILD)/full/xprop.txt

clean:
	rm -rf $(BUILD)
