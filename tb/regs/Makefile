ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_regs

STATS_TESTS := counters clear clear_scan bus_and_reset carry decode clear_flavor clear_read
UNIT_TESTS  := registers cut_transfer bridge watchdog kicks reload reload_busy reload_stuck flash mdio phy_reset \
               source delay hold_off
STEPPER_TESTS := reset_climb lower calibration flag_check load round_robin write_busy load_busy reset
BRIDGE_TESTS := window release card_reset
PIPE_REGS_TESTS := integrity corrected inject
RUNS := $(addprefix statistics.,$(STATS_TESTS)) $(addprefix reg_unit.,$(UNIT_TESTS)) \
        $(foreach lag,lag1 lag0,$(addsuffix .$(lag),$(addprefix delay_stepper.,$(STEPPER_TESTS)))) \
        delay_stepper.flag_check.short $(addprefix reg_bridge.,$(BRIDGE_TESTS)) \
        $(addprefix pipe_regs.,$(PIPE_REGS_TESTS))

# Every stepper test runs with and without the one-pulse lag of the DELAYF direction latch.
# The short run gives the cells a shortest MOVE pulse above the stepper's 80 ns.
RUN_ARGS.lag1  := +delayf_lag=1
RUN_ARGS.lag0  := +delayf_lag=0
RUN_ARGS.short := +delayf_min_move_ns=100

STATS_RTL := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv $(ROOT)/rtl/stats/statistics.sv
UNIT_RTL  := $(ROOT)/rtl/csid_pkg.sv $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
             $(ROOT)/rtl/regs/reg_unit.sv $(filter-out %/reg_unit.sv,$(sort $(wildcard $(ROOT)/rtl/regs/*.sv)))
STEPPER_RTL := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/sync_bits.sv $(ROOT)/rtl/regs/delay_stepper.sv \
               $(ROOT)/tb/models/DELAYF.v
BRIDGE_RTL := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/regs/reg_bridge.sv
PIPE_REGS_RTL := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv $(ROOT)/rtl/pipe/pipe_regs.sv

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique
LINT_FLAGS := --lint-only -Wall --timing --timescale 1ns/1ps -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY \
              -Wno-SYNCASYNCNET

# Flops without a reset start from random values of the seed.
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

.PHONY: all long build lint coverage $(addprefix run-,$(RUNS) statistics.wide)

RUN_JOBS ?= 4

all: build
	@printf '%s\n' $(filter $(addsuffix .%,$(BENCHES)),$(RUNS)) \
	  | $(ROOT)/flow/run_parallel.sh $(RUN_JOBS) $(BUILD)/runs $(MAKE) --no-print-directory run-{}

# Byte counters through 2^32 at the highest legal rate, about 40 minutes.
long: build
	$(MAKE) --no-print-directory run-statistics.wide

# A failed build leaves no simulator, so its tests count as failed. BENCHES names the
# benches that are built and run (BENCHES=statistics runs the statistics bench alone, for
# planted faults).
BENCHES ?= statistics reg_unit delay_stepper reg_bridge pipe_regs

BENCH_RTL.statistics    := $(STATS_RTL)
BENCH_RTL.reg_unit      := $(UNIT_RTL)
BENCH_RTL.delay_stepper := $(STEPPER_RTL)
BENCH_RTL.reg_bridge    := $(BRIDGE_RTL)
BENCH_RTL.pipe_regs     := $(PIPE_REGS_RTL)

.PHONY: $(addprefix build-,$(BENCHES))

build: $(addprefix build-,$(BENCHES))

$(addprefix build-,$(BENCHES)): build-%:
	mkdir -p $(BUILD)
	-test -f $(filter %/$*.sv,$(BENCH_RTL.$*)) && \
	  verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/$* --top-module tb_$* $(BENCH_RTL.$*) \
	    tb_$*.sv > $(BUILD)/$*.log 2>&1 || tail -30 $(BUILD)/$*.log

$(addprefix run-,$(RUNS) statistics.wide): run-%:
	@bench=$(word 1,$(subst ., ,$*)); test=$(word 2,$(subst ., ,$*)); \
	  test -x $(BUILD)/$$bench/Vtb_$$bench || { echo "$$bench: no simulator, build failed"; exit 1; }; \
	  $(BUILD)/$$bench/Vtb_$$bench +test=$$test $(RUN_ARGS.$(word 3,$(subst ., ,$*))) $(RUN_FLAGS) > $(BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E "ERROR|^$$test:" $(BUILD)/$*.log | head -12; \
	  test $$status -eq 0 && grep -q "^$$test: PASS" $(BUILD)/$*.log

lint:
	verilator $(LINT_FLAGS) --top-module tb_statistics lint.vlt $(STATS_RTL) tb_statistics.sv
	verilator $(LINT_FLAGS) --top-module tb_reg_unit lint.vlt $(UNIT_RTL) tb_reg_unit.sv
	verilator $(LINT_FLAGS) --top-module tb_delay_stepper lint.vlt $(STEPPER_RTL) tb_delay_stepper.sv
	verilator $(LINT_FLAGS) --top-module tb_reg_bridge lint.vlt $(BRIDGE_RTL) tb_reg_bridge.sv
	verilator $(LINT_FLAGS) --top-module tb_pipe_regs lint.vlt $(PIPE_REGS_RTL) tb_pipe_regs.sv

# LINE COVERAGE
# The runs of all without the long one. Every bench ends with $finish on a failure too,
# so every run writes its data.
COV_BUILD := $(ROOT)/build/cov_regs
COV_JOBS  ?= 2

coverage:
	rm -rf $(COV_BUILD)
	mkdir -p $(COV_BUILD)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/statistics \
	  --top-module tb_statistics $(STATS_RTL) tb_statistics.sv > $(COV_BUILD)/statistics.log 2>&1 \
	  || (tail -30 $(COV_BUILD)/statistics.log; exit 1)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/reg_unit \
	  --top-module tb_reg_unit $(UNIT_RTL) tb_reg_unit.sv > $(COV_BUILD)/reg_unit.log 2>&1 \
	  || (tail -30 $(COV_BUILD)/reg_unit.log; exit 1)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/delay_stepper \
	  --top-module tb_delay_stepper $(STEPPER_RTL) tb_delay_stepper.sv > $(COV_BUILD)/delay_stepper.log 2>&1 \
	  || (tail -30 $(COV_BUILD)/delay_stepper.log; exit 1)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/reg_bridge \
	  --top-module tb_reg_bridge $(BRIDGE_RTL) tb_reg_bridge.sv > $(COV_BUILD)/reg_bridge.log 2>&1 \
	  || (tail -30 $(COV_BUILD)/reg_bridge.log; exit 1)
	verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -Mdir $(COV_BUILD)/pipe_regs \
	  --top-module tb_pipe_regs $(PIPE_REGS_RTL) tb_pipe_regs.sv > $(COV_BUILD)/pipe_regs.log 2>&1 \
	  || (tail -30 $(COV_BUILD)/pipe_regs.log; exit 1)
	@pass=0; fail=0; \
	for run in $(RUNS); do \
	  bench=$${run%%.*}; test=$${run#*.}; \
	  echo $(COV_BUILD)/$$run.dat >> $(COV_BUILD)/runs.txt; \
	  test=$${test%%.*}; variant=$${run##*.}; args=; \
	  case $$variant in lag1) args=+delayf_lag=1;; lag0) args=+delayf_lag=0;; short) args=+delayf_min_move_ns=100;; esac; \
	  if $(COV_BUILD)/$$bench/Vtb_$$bench +test=$$test $$args $(RUN_FLAGS) +verilator+coverage+file+$(COV_BUILD)/$$run.dat \
	       > $(COV_BUILD)/$$run.log 2>&1 && grep -q "^$$test: PASS" $(COV_BUILD)/$$run.log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "$$run: FAIL ($(COV_BUILD)/$$run.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"
