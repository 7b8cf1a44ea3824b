ROOT   := $(abspath ../..)
BUILD  ?= $(ROOT)/build/unit
UNITS  := deletion_shifter header_walker locator_match csid_engine
PYTHON ?= python3

RTL_deletion_shifter := rtl/shifter
RTL_header_walker    := rtl/walker
RTL_locator_match    := rtl/match
RTL_csid_engine      := rtl/engine

VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
                   -I$(ROOT)/rtl

# Flops without a reset start from random values of the seed.
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: all lint coverage $(addprefix run-,$(UNITS)) $(addprefix vectors-,$(UNITS)) \
        $(addprefix lint-,$(UNITS))

RUN_JOBS ?= 4

all:
	@printf '%s\n' $(UNITS) | $(ROOT)/flow/run_parallel.sh $(RUN_JOBS) $(BUILD)/runs $(MAKE) --no-print-directory run-{}

$(addprefix vectors-,$(UNITS)): vectors-%:
	mkdir -p $(BUILD)/$*
	cd $(ROOT) && $(PYTHON) -m model.vectors $* $(BUILD)/$*

$(addprefix run-,$(UNITS)): run-%: vectors-%
	test -f $(ROOT)/$(RTL_$*)/$*.sv
	rm -rf $(BUILD)/$*/obj
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/$*/obj --top-module tb_$* \
	  $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv $(wildcard $(ROOT)/$(RTL_$*)/*.sv) tb_$*.sv \
	  > $(BUILD)/$*/build.log 2>&1 || (tail -30 $(BUILD)/$*/build.log; exit 1)
	$(BUILD)/$*/obj/Vtb_$* +dir=$(BUILD)/$* $(RUN_FLAGS) > $(BUILD)/$*/run.log 2>&1; \
	  status=$$?; tail -12 $(BUILD)/$*/run.log; \
	  test $$status -eq 0 && grep -q "^$*: PASS" $(BUILD)/$*/run.log

lint: $(addprefix lint-,$(UNITS))

$(addprefix lint-,$(UNITS)): lint-%:
	verilator --lint-only -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-SYNCASYNCNET --timing --top-module tb_$* $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv \
	  $(wildcard $(ROOT)/$(RTL_$*)/*.sv) tb_$*.sv

# LINE COVERAGE
# Every unit on a coverage build with vectors of its own. A failing testbench ends in $fatal
# and writes no data, so flow/coverage.py reports it as a missing input.
COV_BUILD := $(ROOT)/build/cov_unit
COV_JOBS  ?= 2

coverage:
	rm -rf $(COV_BUILD)
	mkdir -p $(COV_BUILD)
	@pass=0; fail=0; \
	for unit in $(UNITS); do \
	  echo $(COV_BUILD)/$$unit.dat >> $(COV_BUILD)/runs.txt; \
	  mkdir -p $(COV_BUILD)/$$unit; \
	  case $$unit in \
	    deletion_shifter) rtl=$(RTL_deletion_shifter);; header_walker) rtl=$(RTL_header_walker);; \
	    locator_match) rtl=$(RTL_locator_match);; csid_engine) rtl=$(RTL_csid_engine);; \
	  esac; \
	  if (cd $(ROOT) && $(PYTHON) -m model.vectors $$unit $(COV_BUILD)/$$unit) > $(COV_BUILD)/$$unit/vectors.log 2>&1 \
	     && test -f $(ROOT)/$$rtl/$$unit.sv \
	     && verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) \
	          -Mdir $(COV_BUILD)/$$unit/obj --top-module tb_$$unit $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv $(ROOT)/$$rtl/*.sv \
	          tb_$$unit.sv > $(COV_BUILD)/$$unit/build.log 2>&1 \
	     && $(COV_BUILD)/$$unit/obj/Vtb_$$unit +dir=$(COV_BUILD)/$$unit $(RUN_FLAGS) \
	          +verilator+coverage+file+$(COV_BUILD)/$$unit.dat > $(COV_BUILD)/$$unit/run.log 2>&1 \
	     && grep -q "^$$unit: PASS" $(COV_BUILD)/$$unit/run.log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "$$unit: FAIL (see $(COV_BUILD)/$$unit/)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"
