ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/tb_mac
TESTS := frames errors line_rate clock_loss_3us clock_loss_20us rx_reset rx_pipe_reset \
         tx_reset tx_pipe_reset token underrun pad back_to_back fill \
         test_source test_interleave test_tx_mode test_vectors test_idle test_drop test_rx_mode test_rx_loss test_length_sfd \
         rx_parity tx_inject

VECTORS := $(ROOT)/tests/cases

# The port outage case, on a front and a host port, and the receive error case on the ports
# of its bad runts, with the counts taken from the model.
OUTAGE_CASE := $(ROOT)/tests/cases/port_outages.case
ERROR_CASE  := $(ROOT)/tests/cases/rx_errors.case
CASE_RUNS   := case-1 case-5
ERROR_RUNS  := errors-case-0 errors-case-2

RTL := $(ROOT)/rtl/csid_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
       $(ROOT)/rtl/mac/rx_port.sv $(ROOT)/rtl/mac/tx_port.sv \
       $(filter-out %/rx_port.sv %/tx_port.sv,$(sort $(wildcard $(ROOT)/rtl/mac/*.sv)))

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1fs -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique

# Without the run option the unique initial values are all zero.
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1
LINT_FLAGS := --lint-only -Wall --timescale 1ns/1fs -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-SYNCASYNCNET --timing

.PHONY: all build lint coverage $(addprefix run-,$(TESTS) $(CASE_RUNS) $(ERROR_RUNS))

RUN_JOBS ?= 4

all: build
	@printf '%s\n' $(TESTS) $(CASE_RUNS) $(ERROR_RUNS) \
	  | $(ROOT)/flow/run_parallel.sh $(RUN_JOBS) $(BUILD)/runs $(MAKE) --no-print-directory run-{}

# A missing port file fails the build, so every test counts as failed.
build:
	mkdir -p $(BUILD)
	test -f $(ROOT)/rtl/mac/rx_port.sv && test -f $(ROOT)/rtl/mac/tx_port.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj --top-module tb_mac $(RTL) tb_mac.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

$(addprefix run-,$(TESTS)): run-%:
	@test -x $(BUILD)/obj/Vtb_mac || { echo "no simulator, build failed"; exit 1; }
	@$(BUILD)/obj/Vtb_mac $(RUN_FLAGS) +test=$* +vectors=$(VECTORS) > $(BUILD)/$*.log 2>&1; status=$$?; \
	  grep -E "ERROR|^$*:" $(BUILD)/$*.log | head -12; \
	  test $$status -eq 0 && grep -q "^$*: PASS" $(BUILD)/$*.log

$(addprefix run-,$(CASE_RUNS)): run-case-%:
	@test -x $(BUILD)/obj/Vtb_mac || { echo "no simulator, build failed"; exit 1; }
	@$(BUILD)/obj/Vtb_mac $(RUN_FLAGS) +test=case +case=$(OUTAGE_CASE) +port=$* > $(BUILD)/case_$*.log 2>&1; status=$$?; \
	  grep -E "ERROR|^case:" $(BUILD)/case_$*.log | head -12; \
	  test $$status -eq 0 && grep -q "^case: PASS" $(BUILD)/case_$*.log

$(addprefix run-,$(ERROR_RUNS)): run-errors-case-%:
	@test -x $(BUILD)/obj/Vtb_mac || { echo "no simulator, build failed"; exit 1; }
	@$(BUILD)/obj/Vtb_mac $(RUN_FLAGS) +test=case +case=$(ERROR_CASE) +port=$* > $(BUILD)/errors_case_$*.log 2>&1; status=$$?; \
	  grep -E "ERROR|^case:" $(BUILD)/errors_case_$*.log | head -12; \
	  test $$status -eq 0 && grep -q "^case: PASS" $(BUILD)/errors_case_$*.log

lint:
	verilator $(LINT_FLAGS) --top-module tb_mac lint.vlt $(RTL) tb_mac.sv

# LINE COVERAGE
COV_BUILD := $(ROOT)/build/cov_mac
COV_JOBS  ?= 2

coverage:
	rm -rf $(COV_BUILD)
	mkdir -p $(COV_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/obj \
	  --top-module tb_mac $(RTL) tb_mac.sv > $(COV_BUILD)/build.log 2>&1 || (tail -30 $(COV_BUILD)/build.log; exit 1)
	@pass=0; fail=0; \
	for test in $(TESTS); do \
	  echo $(COV_BUILD)/$$test.dat >> $(COV_BUILD)/runs.txt; \
	  if $(COV_BUILD)/obj/Vtb_mac $(RUN_FLAGS) +test=$$test +vectors=$(VECTORS) +verilator+coverage+file+$(COV_BUILD)/$$test.dat \
	       > $(COV_BUILD)/$$test.log 2>&1 && grep -q "^$$test: PASS" $(COV_BUILD)/$$test.log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "$$test: FAIL ($(COV_BUILD)/$$test.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"
