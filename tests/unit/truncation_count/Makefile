SHELL := /bin/bash
JOBS ?= 3

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/truncation_count
STORE ?= $(ROOT)/rtl/object_store.sv
RTL := $(ROOT)/rtl/lamp_pkg.sv $(ROOT)/rtl/classifier.sv $(STORE)
SIM := $(BUILD)/sim/Vtb_truncation_count

.PHONY: run clean

run: $(SIM)
	$(SIM) > $(BUILD)/run.log 2>&1 || { tail -20 $(BUILD)/run.log; exit 1; }
	grep "truncation_count:" $(BUILD)/run.log

$(SIM): $(RTL) tb_truncation_count.sv
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing --top-module tb_truncation_count -Wno-fatal -Wno-lint -Wno-style \
	  -j $(JOBS) --build-jobs $(JOBS) -CFLAGS -O1 -Mdir $(BUILD)/sim -o Vtb_truncation_count \
	  $(RTL) tb_truncation_count.sv > $(BUILD)/sim/build.log 2>&1 || { tail -40 $(BUILD)/sim/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
