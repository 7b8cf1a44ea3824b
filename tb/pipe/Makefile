ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/tb_pipe
PYTHON ?= python3

PIPE_RTL   := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv $(sort $(wildcard $(ROOT)/rtl/pipe/*.sv $(ROOT)/rtl/walker/*.sv \
              $(ROOT)/rtl/match/*.sv $(ROOT)/rtl/shifter/*.sv))
ENGINE_RTL ?= $(ROOT)/rtl/engine/csid_engine.sv $(ROOT)/rtl/engine/header_patch.sv

VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique
LINT_FLAGS      := --lint-only -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-SYNCASYNCNET --timing

CASES := $(basename $(notdir $(sort $(wildcard $(ROOT)/tests/cases/*.case))))

RX_STAGE_RTL := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/pipe/rx_stage.sv
RX_STAGE_SIM := $(BUILD)/rx_stage/obj/Vtb_rx_stage
RX_STAGE_LOG := $(BUILD)/rx_stage/run.log

ARBITER_RTL := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/pipe/pipe_arbiter.sv
ARBITER_SIM := $(BUILD)/arbiter/obj/Vtb_pipe_arbiter
ARBITER_LOG := $(BUILD)/arbiter/run.log

# RUNS
# Each run is "pipe case options". The directed runs cut an ingress port in
# mid-frame (rewound and closed in place), stop an egress until its TX FIFO
# is full, run a frame past its largest length, reset the pipe while a port
# has no RXC, and take the port buffer paths that close a granted frame, drop
# for a full buffer or cut an overlong run.
CASE_RUNS := $(foreach case,$(CASES),"0 $(case)" "1 $(case)")
DIRECTED_RUNS := \
  "0 passthrough_mixed +cut_port=1 +cut_frame=1 +cut_word=3 +cut_mode=lost" \
  "0 passthrough_max +cut_port=0 +cut_frame=0 +cut_word=170 +cut_mode=ready" \
  "0 passthrough_max +stop_port=4 +stop_cycles=6000" \
  "1 passthrough_mixed +cut_port=6 +cut_frame=2 +cut_word=3 +cut_mode=ready" \
  "1 passthrough_max +cut_port=4 +cut_frame=0 +cut_word=170 +cut_mode=lost" \
  "1 passthrough_max +stop_port=1 +stop_cycles=6000" \
  "0 passthrough_mixed +break_port=2 +break_frame=1 +break_word=5 +break_mode=sop" \
  "0 passthrough_mixed +break_port=3 +break_frame=0 +break_mode=long +store_and_forward" \
  "1 passthrough_mixed +break_port=6 +break_frame=1 +break_word=3 +break_mode=sop" \
  "1 passthrough_mixed +break_port=5 +break_frame=2 +break_mode=long +store_and_forward" \
  "0 passthrough_mixed +break_port=2 +break_frame=1 +break_mode=long +break_words=300 +store_and_forward" \
  "1 passthrough_mixed +break_port=7 +break_frame=0 +break_mode=long +break_words=300 +store_and_forward" \
  "0 rx_errors +overlong_rx_err" \
  "1 rx_errors +overlong_rx_err" \
  "0 passthrough_mixed +dead_port=1 +dead_resets=3" \
  "1 passthrough_mixed +dead_port=6 +dead_resets=2" \
  "0 granted_cuts +paths=cut_close,underrun" \
  "1 granted_cuts +paths=cut_close,underrun"

# With every egress of the pipe stopped, a grant waits for the eop of the frame before it once
# its TX FIFO holds more than 128 words, so the grants of minimum frames fall behind the commits.
# One of them meets the header write of the next frame, whose header is then read while the
# reader is idle. The meeting rests on the exact cycle timing, so +paths fails the run if a change
# of the buffer or arbiter moves it.
DIRECTED_RUNS += \
  "0 counter_min_spacing +stop_mask=f0 +stop_cycles=6000 +paths=header_at_grant,header_idle" \
  "1 counter_min_spacing +stop_mask=0f +stop_cycles=6000 +paths=header_at_grant,header_idle"

# Options that begin with -- go to the model, which writes the run's own expect file from
# the case. The stall ends at byte 26,000 of buffer_limits (LIMITS_STALL of its generator),
# after both bursts, and the MACs of the burst ports and the ports of the 2,000-byte
# frames pass overlong frames whole.
UNCUT := --uncut=1 --uncut=2 --uncut=5 --uncut=6 +uncut_mask=66
STALL := --stall=5:26000 --stall=2:26000 +stall_mask=24 +stall_bytes=26000
DIRECTED_RUNS += \
  "0 buffer_limits $(UNCUT) +paths=long_close" \
  "1 buffer_limits $(UNCUT) +paths=long_close" \
  "0 buffer_limits $(STALL) $(UNCUT) +paths=full_drop,drop_long" \
  "1 buffer_limits $(STALL) $(UNCUT) +paths=full_drop,drop_long"

.PHONY: all run build expect lint lint-0 lint-1 lint-rx-stage lint-arbiter rx-stage arbiter coverage

RUN_JOBS ?= 4

all: build expect
	@{ echo rx_stage; echo arbiter; printf 'pipe %s\n' $(CASE_RUNS) $(DIRECTED_RUNS); } \
	  | $(ROOT)/flow/run_parallel.sh $(RUN_JOBS) $(BUILD)/runs $(MAKE) --no-print-directory run RUN={}

# One run of all, named by RUN: rx_stage, arbiter or "pipe index case options". A run with
# options for the model writes its own expect file in the folder of its pipe.
run:
	@set -- $(RUN); \
	case $$1 in \
	  rx_stage) \
	    $(RX_STAGE_SIM) > $(RX_STAGE_LOG) 2>&1 && grep -q "rx_stage: PASS" $(RX_STAGE_LOG) \
	      || { echo "$(RX_STAGE_LOG)"; grep -m 12 "cycle\|FAIL\|Error\|error" $(RX_STAGE_LOG); exit 1; } ;; \
	  arbiter) \
	    $(ARBITER_SIM) > $(ARBITER_LOG) 2>&1 && grep -q "tb_pipe_arbiter all: PASS" $(ARBITER_LOG) \
	      || { echo "$(ARBITER_LOG)"; grep -m 12 "trial\|FAIL\|Error\|error" $(ARBITER_LOG); exit 1; } ;; \
	  pipe) \
	    index=$$2; case=$$3; shift 3; \
	    name=$$case$$(printf '%s' "$$*" | tr -c 'a-z0-9=\n' '_' | tr -d '+='); \
	    log=$(BUILD)/pipe$$index/$$name.log; : > $$log; \
	    expect=$(BUILD)/cases/$$case.expect; model=; bench=; \
	    for option in "$$@"; do \
	      case $$option in --*) model="$$model $$option" ;; *) bench="$$bench $$option" ;; esac; \
	    done; \
	    if [ -n "$$model" ]; then \
	      expect=$(BUILD)/pipe$$index/$$name.expect; \
	      (cd $(ROOT) && $(PYTHON) -m model.run $(BUILD)/cases/$$case.case --expect $$expect $$model) >> $$log 2>&1 \
	        || expect=$(BUILD)/cases/missing.expect; \
	    fi; \
	    $(BUILD)/pipe$$index/obj/Vtb_pipe +case=$(BUILD)/cases/$$case.case +expect=$$expect $$bench >> $$log 2>&1 \
	      && grep -q "pipe $$index: PASS" $$log \
	      || { echo "$$log"; grep -m 12 "cycle\|FAIL\|Error\|error" $$log; exit 1; } ;; \
	  *) echo "no run $$1"; exit 1 ;; \
	esac

build: $(BUILD)/pipe0/obj/Vtb_pipe $(BUILD)/pipe1/obj/Vtb_pipe $(RX_STAGE_SIM) $(ARBITER_SIM)

$(BUILD)/pipe%/obj/Vtb_pipe: tb_pipe.sv $(PIPE_RTL) $(ENGINE_RTL)
	mkdir -p $(BUILD)/pipe$*
	verilator $(VERILATOR_FLAGS) -GINDEX=$* -Mdir $(BUILD)/pipe$*/obj --top-module tb_pipe \
	  $(PIPE_RTL) $(ENGINE_RTL) tb_pipe.sv > $(BUILD)/pipe$*/build.log 2>&1 \
	  || { tail -30 $(BUILD)/pipe$*/build.log; exit 1; }

$(RX_STAGE_SIM): tb_rx_stage.sv $(RX_STAGE_RTL)
	mkdir -p $(BUILD)/rx_stage
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/rx_stage/obj --top-module tb_rx_stage \
	  $(RX_STAGE_RTL) tb_rx_stage.sv > $(BUILD)/rx_stage/build.log 2>&1 \
	  || { tail -30 $(BUILD)/rx_stage/build.log; exit 1; }

$(ARBITER_SIM): tb_pipe_arbiter.sv $(ARBITER_RTL)
	mkdir -p $(BUILD)/arbiter
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/arbiter/obj --top-module tb_pipe_arbiter \
	  $(ARBITER_RTL) tb_pipe_arbiter.sv > $(BUILD)/arbiter/build.log 2>&1 \
	  || { tail -30 $(BUILD)/arbiter/build.log; exit 1; }

arbiter: $(ARBITER_SIM)
	$(ARBITER_SIM) > $(ARBITER_LOG) 2>&1; status=$$?; tail -4 $(ARBITER_LOG); \
	  test $$status -eq 0 && grep -q "tb_pipe_arbiter all: PASS" $(ARBITER_LOG)

rx-stage: $(RX_STAGE_SIM)
	$(RX_STAGE_SIM) > $(RX_STAGE_LOG) 2>&1; status=$$?; tail -4 $(RX_STAGE_LOG); \
	  test $$status -eq 0 && grep -q "rx_stage: PASS" $(RX_STAGE_LOG)

# The model writes NAME.expect beside NAME.case, so it works on copies.
expect:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	cp $(ROOT)/tests/cases/*.case $(BUILD)/cases/
	cd $(ROOT) && $(PYTHON) -m model.run $(BUILD)/cases/*.case

lint: lint-0 lint-1 lint-rx-stage lint-arbiter

lint-0 lint-1: lint-%:
	verilator $(LINT_FLAGS) -GINDEX=$* --top-module tb_pipe lint.vlt $(PIPE_RTL) $(ENGINE_RTL) tb_pipe.sv

lint-rx-stage:
	verilator $(LINT_FLAGS) --top-module tb_rx_stage lint.vlt $(RX_STAGE_RTL) tb_rx_stage.sv

lint-arbiter:
	verilator $(LINT_FLAGS) --top-module tb_pipe_arbiter lint.vlt $(ARBITER_RTL) tb_pipe_arbiter.sv

# LINE COVERAGE
# The runs of all, on a coverage build of each pipe. A failing run ends in $fatal and writes
# no data, so flow/coverage.py reports it as a missing input.
COV_BUILD := $(ROOT)/build/cov_pipe
COV_JOBS  ?= 2

coverage:
	rm -rf $(COV_BUILD)/cases $(COV_BUILD)/dat $(COV_BUILD)/log
	mkdir -p $(COV_BUILD)/cases $(COV_BUILD)/dat $(COV_BUILD)/log
	cp $(ROOT)/tests/cases/*.case $(COV_BUILD)/cases/
	cd $(ROOT) && $(PYTHON) -m model.run $(COV_BUILD)/cases/*.case
	for index in 0 1; do \
	  verilator $(VERILATOR_FLAGS) --coverage-line -j $(COV_JOBS) --build-jobs $(COV_JOBS) -GINDEX=$$index \
	    -Mdir $(COV_BUILD)/pipe$$index --top-module tb_pipe $(PIPE_RTL) $(ENGINE_RTL) tb_pipe.sv \
	    > $(COV_BUILD)/build$$index.log 2>&1 || { tail -30 $(COV_BUILD)/build$$index.log; exit 1; }; \
	done
	@: > $(COV_BUILD)/runs.txt; pass=0; fail=0; \
	for run in $(CASE_RUNS) $(DIRECTED_RUNS); do \
	  set -- $$run; index=$$1; case=$$2; shift 2; \
	  name=pipe$$index.$$case$$(printf '%s' "$$*" | tr -c 'a-z0-9=\n' '_' | tr -d '+='); \
	  echo $(COV_BUILD)/dat/$$name.dat >> $(COV_BUILD)/runs.txt; : > $(COV_BUILD)/log/$$name.log; \
	  expect=$(COV_BUILD)/cases/$$case.expect; model=; bench=; \
	  for option in "$$@"; do \
	    case $$option in --*) model="$$model $$option" ;; *) bench="$$bench $$option" ;; esac; \
	  done; \
	  if [ -n "$$model" ]; then \
	    expect=$(COV_BUILD)/cases/$$name.expect; \
	    (cd $(ROOT) && $(PYTHON) -m model.run $(COV_BUILD)/cases/$$case.case --expect $$expect $$model) \
	      >> $(COV_BUILD)/log/$$name.log 2>&1 || expect=$(COV_BUILD)/cases/missing.expect; \
	  fi; \
	  if $(COV_BUILD)/pipe$$index/Vtb_pipe +case=$(COV_BUILD)/cases/$$case.case \
	       +expect=$$expect $$bench +verilator+coverage+file+$(COV_BUILD)/dat/$$name.dat \
	       >> $(COV_BUILD)/log/$$name.log 2>&1 && grep -q "pipe $$index: PASS" $(COV_BUILD)/log/$$name.log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "pipe $$index $$case $$*: FAIL ($(COV_BUILD)/log/$$name.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"
