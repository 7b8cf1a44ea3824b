ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_counter

# COUNTER_RTL can name a copy of the unit, for planted faults.
COUNTER_RTL ?= $(ROOT)/rtl/pipe/counter_unit.sv
RTL := $(ROOT)/rtl/csid_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(COUNTER_RTL)
SIM := $(BUILD)/obj/Vtb_counter_unit

TESTS := spacing clear_offsets clear_all_traffic reset_mid_sweep wrap after_reset broadcast card_reset

# Verilator inlines the testbench tasks at every call, and the C++ takes about 4 minutes to
# build at the default -Os. At -O0 it builds in about 20 s, and the runs stay short.
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"
LINT_FLAGS := --lint-only -Wall --timing --timescale 1ns/1ps -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY \
              -Wno-SYNCASYNCNET -Wno-UNUSEDPARAM

# The counter RAM starts from random contents, so the first sweep is seen to clear it.
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: all build lint coverage $(addprefix run-,$(TESTS))

all: build
	@pass=0; fail=0; \
	for test in $(TESTS); do \
	  if $(MAKE) --no-print-directory run-$$test; then pass=$$((pass + 1)); else fail=$$((fail + 1)); fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# A failed build leaves no simulator, so every test fails.
build:
	mkdir -p $(BUILD)
	rm -f $(SIM)
	-test -f $(COUNTER_RTL) && \
	  verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj --top-module tb_counter_unit $(RTL) tb_counter_unit.sv \
	    > $(BUILD)/build.log 2>&1 || tail -30 $(BUILD)/build.log

$(addprefix run-,$(TESTS)): run-%:
	@test -x $(SIM) || { echo "$*: FAIL (no simulator, build failed)"; exit 1; }; \
	  $(SIM) +test=$* $(RUN_FLAGS) > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  if test $$status -eq 0 && grep -q "^$*: PASS" $(BUILD)/$*.log; then echo "$*: PASS"; \
	  else echo "$*: FAIL ($(BUILD)/$*.log)"; exit 1; fi

lint:
	verilator $(LINT_FLAGS) --top-module tb_counter_unit $(RTL) tb_counter_unit.sv

# LINE COVERAGE
# Every test on a coverage build. A test that fails still writes its data and is reported.
COV_BUILD := $(ROOT)/build/cov_counter
COV_JOBS  ?= 2

coverage:
	rm -rf $(COV_BUILD)
	mkdir -p $(COV_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/obj \
	  --top-module tb_counter_unit $(RTL) tb_counter_unit.sv > $(COV_BUILD)/build.log 2>&1 \
	  || (tail -30 $(COV_BUILD)/build.log; exit 1)
	@pass=0; fail=0; \
	for test in $(TESTS); do \
	  echo $(COV_BUILD)/$$test.dat >> $(COV_BUILD)/runs.txt; \
	  if $(COV_BUILD)/obj/Vtb_counter_unit +test=$$test $(RUN_FLAGS) +verilator+coverage+file+$(COV_BUILD)/$$test.dat \
	       > $(COV_BUILD)/$$test.log 2>&1 && grep -q "^$$test: PASS" $(COV_BUILD)/$$test.log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "$$test: FAIL ($(COV_BUILD)/$$test.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"
