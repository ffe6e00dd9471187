SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 3
export PYTHONDONTWRITEBYTECODE := 1

ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/halo_offset
RTL := $(ROOT)/rtl/lamp_pkg.sv $(sort $(wildcard $(ROOT)/rtl/halo_*.sv)) $(ROOT)/rtl/select_copy.sv
SIM := $(BUILD)/sim/Vtb_halo_offset
STIM := $(BUILD)/stim

# offset and line blanking of each run; -1 and 512 lie outside the range on purpose
RUNS := 0_140 17_140 511_140 0_16 511_16 -1_140 512_140

.PHONY: run clean

run: $(addprefix $(BUILD)/run_,$(addsuffix .txt,$(RUNS)))
	$(PYTHON) check.py $(STIM) $^

$(STIM)/expect.txt: make_frame.py $(wildcard $(ROOT)/model/lampmodel/*.py)
	$(PYTHON) make_frame.py $(STIM)

$(SIM): $(RTL) tb_halo_offset.sv
	@mkdir -p $(BUILD)/sim
	verilator --binary --timing --top-module tb_halo_offset -Wno-fatal -Wno-lint -Wno-style \
	  -j $(JOBS) --build-jobs $(JOBS) -CFLAGS -O1 -Mdir $(BUILD)/sim -o Vtb_halo_offset \
	  $(RTL) tb_halo_offset.sv > $(BUILD)/sim/build.log 2>&1 || { tail -40 $(BUILD)/sim/build.log; exit 1; }

$(BUILD)/run_%.txt: $(SIM) $(STIM)/expect.txt
	offset=$$(echo $* | cut -d_ -f1); blank=$$(echo $* | cut -d_ -f2); \
	  $(SIM) +stim=$(STIM) $$(cat $(STIM)/plusargs.txt) +out=$@.part +offset=$$offset +blank=$$blank > $(BUILD)/run_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/run_$*.log; exit 1; }
	mv $@.part $@

clean:
	rm -rf $(BUILD)
