ROOT   := $(abspath ../..)
BUILD  := $(ROOT)/build/tb_pipe
PYTHON ?= python3

PIPE_RTL   := $(ROOT)/rtl/csid_pkg.sv $(ROOT)/rtl/common/bus_stage.sv $(sort $(wildcard $(ROOT)/rtl/pipe/*.sv $(ROOT)/rtl/walker/*.sv \
              $(ROOT)/rtl/match/*.sv $(ROOT)/rtl/shifter/*.sv))
ENGINE_RTL ?= $(ROOT)/rtl/engine/csid_engine.sv $(ROOT)/rtl/engine/header_patch.sv

VERILATOR_FLAGS := --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique
LINT_FLAGS      := --lint-only -Wall -Wno-BLKSEQ -Wno-PROCASSINIT -Wno-INITIALDLY -Wno-SYNCASYNCNET --timing

# Flops without a reset start from random values of the seed.
RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+1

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
# its TX FIFO holds more than 128 words. Each port is then granted about every 69 cycles, slower
# than it commits, so frames queue and their header slots are read at a grant. The random gaps
# of header_reads spread these grants over the cycles between two commits, and about one in 60
# falls on the header write of the next frame, whose slot is then read once the stream ends and
# the reader is idle. With a stop shorter than about 1,200 cycles the TX FIFOs do not fill far
# enough, and neither path is taken.
# counter_min_spacing took the idle read on both pipes until the port buffer registered its
# RAM output a second time, and now takes only the read at a grant.
DIRECTED_RUNS += \
  "0 header_reads +stop_mask=f0 +stop_cycles=2500 +paths=header_at_grant,header_idle" \
  "1 header_reads +stop_mask=0f +stop_cycles=2500 +paths=header_at_grant,header_idle" \
  "0 counter_min_spacing +stop_mask=f0 +stop_cycles=6000 +paths=header_at_grant" \
  "1 counter_min_spacing +stop_mask=0f +stop_cycles=6000 +paths=header_at_grant"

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

# INTEGRITY RUNS
# Each +inject item is POINT,PORT,FRAME,WORD,INDEX,KIND,BIT as the model reads it, with points
# 1 RX FIFO, 2 buffer, 3 header, 4 walker and 5 TX FIFO, words 0 first, 1 last, 2 next and
# 3 index, and kinds 0 data, 1 valid, 2 desc, 3 sop, 4 eop, 5 empty[0], 6 err, 7 and 8 parity,
# 9 copy, 10 and 11 header bits. A header item ends with the number of frames it loses, or 0
# when its slot is never read. integrity_header carries committed 1,518-byte frames (190 words),
# whose header slots are read only while their egress is stopped.
DIRECTED_RUNS += \
  "0 passthrough_min +inject=4,0,2,1,0,4,0/4,0,6,1,0,4,0" \
  "0 integrity_header +inject=2,0,3,3,3,4,0" \
  "1 integrity_header +inject=4,4,3,3,3,4,0" \
  "0 passthrough_max +inject=2,1,1,3,3,4,0" \
  "1 passthrough_max +inject=4,5,1,3,3,4,0" \
  "1 passthrough_mixed +inject=4,7,2,3,60,1,0" \
  "1 passthrough_min +inject=4,5,3,3,4,2,0" \
  "0 integrity_header +stop_mask=10 +stop_cycles=6000 +inject=3,0,5,0,0,10,5" \
  "1 integrity_header +stop_mask=01 +stop_cycles=6000 +inject=3,4,5,0,0,10,5" \
  "0 integrity_header +inject=3,0,5,0,0,10,5,0" \
  "0 integrity_header +stop_mask=10 +stop_cycles=6000 +inject=3,0,5,0,0,11,5,2" \
  "1 integrity_header +stop_mask=01 +stop_cycles=6000 +inject=3,4,5,0,0,11,5,2" \
  "0 rx_errors +fcs_rx_err" \
  "1 rx_errors +fcs_rx_err" \
  "0 counter_psp_early +fcs_rx_err" \
  "1 counter_psp_early +fcs_rx_err" \
  "0 passthrough_mixed +inject=1,2,1,0,0,3,0" \
  "1 passthrough_min +inject=1,5,2,0,0,3,0" \
  "1 passthrough_mixed +inject=1,7,3,3,180,0,3"

# Buffer, walker and TX FIFO bits on committed, early and PSP frames, some of them counted per SID
DIRECTED_RUNS += \
  "0 passthrough_mixed +inject=2,1,2,3,5,0,17" \
  "1 passthrough_mixed +inject=2,4,1,0,0,3,0" \
  "0 passthrough_mixed +inject=2,3,2,1,0,4,0" \
  "1 passthrough_mixed +inject=2,6,3,1,0,5,0" \
  "0 passthrough_mixed +inject=2,2,1,3,40,6,0" \
  "0 next_psp +inject=2,0,1,3,4,7,0" \
  "1 next_psp +inject=2,5,1,1,0,8,0" \
  "1 counter_psp_early +inject=2,4,1,3,100,0,40" \
  "0 passthrough_mixed +inject=4,3,3,3,100,0,9" \
  "1 next_psp +inject=4,6,0,0,0,3,0" \
  "0 next_psp +inject=4,2,1,1,0,5,0" \
  "1 replace_16 +inject=4,4,1,3,2,6,0" \
  "0 passthrough_max +inject=4,0,0,3,150,7,0" \
  "1 passthrough_mixed +inject=4,5,2,1,0,8,0" \
  "0 passthrough_mixed +inject=4,0,1,3,10,9,3" \
  "1 passthrough_mixed +inject=4,4,0,2,0,9,5" \
  "0 replace_16 +inject=4,0,0,2,0,0,5" \
  "0 counter_psp_early +inject=4,0,2,3,30,0,12" \
  "0 passthrough_mixed +inject=5,1,3,3,10,0,7" \
  "1 next_psp +inject=5,4,1,1,0,4,0" \
  "0 passthrough_min +inject=5,2,3,0,0,9,2"

# The pause ends in the cycle in which the reader meets the writer, so that the underrun finds
# a further word ready. Like the idle header read, it rests on the exact cycle timing of the
# buffer, and +paths fails the run if a change moves it. A transmit port held not ready
# discards a frame that counts under its flavor but not in its SID entry.
DIRECTED_RUNS += \
  "0 passthrough_mixed +pause_port=3 +pause_frame=2 +pause_word=175 +pause_cycles=129 +paths=underrun_write" \
  "1 passthrough_mixed +pause_port=7 +pause_frame=3 +pause_word=175 +pause_cycles=37 +paths=underrun_write" \
  "0 replace_16 +tx_not_ready=1,1" \
  "1 next_psp +tx_not_ready=5,0"

# Options that begin with -- go to the model alone. An injection or a transmit port held not
# ready goes to both, as +inject=A/B and --inject=A --inject=B.
SPLIT_OPTIONS = for option in "$$@"; do \
    case $$option in \
      --*) model="$$model $$option" ;; \
      +inject=*) bench="$$bench $$option"; \
        for item in $$(echo $${option\#+inject=} | tr / ' '); do model="$$model --inject=$$item"; done ;; \
      +tx_not_ready=*) bench="$$bench $$option"; \
        for item in $$(echo $${option\#+tx_not_ready=} | tr / ' '); do model="$$model --tx-not-ready=$$item"; done ;; \
      *) bench="$$bench $$option" ;; \
    esac; \
  done

.PHONY: all run single build expect lint lint-0 lint-1 lint-rx-stage lint-arbiter rx-stage arbiter coverage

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
	    $(RX_STAGE_SIM) $(RUN_FLAGS) > $(RX_STAGE_LOG) 2>&1 && grep -q "rx_stage: PASS" $(RX_STAGE_LOG) \
	      || { echo "$(RX_STAGE_LOG)"; grep -m 12 "cycle\|FAIL\|Error\|error" $(RX_STAGE_LOG); exit 1; } ;; \
	  arbiter) \
	    $(ARBITER_SIM) $(RUN_FLAGS) > $(ARBITER_LOG) 2>&1 && grep -q "tb_pipe_arbiter all: PASS" $(ARBITER_LOG) \
	      || { echo "$(ARBITER_LOG)"; grep -m 12 "trial\|FAIL\|Error\|error" $(ARBITER_LOG); exit 1; } ;; \
	  pipe) \
	    index=$$2; case=$$3; shift 3; \
	    name=$$case$$(printf '%s' "$$*" | tr -c 'a-z0-9=\n' '_' | tr -d '+='); \
	    log=$(BUILD)/pipe$$index/$$name.log; : > $$log; \
	    expect=$(BUILD)/cases/$$case.expect; model=; bench=; \
	    $(SPLIT_OPTIONS); \
	    if [ -n "$$model" ]; then \
	      expect=$(BUILD)/pipe$$index/$$name.expect; \
	      (cd $(ROOT) && $(PYTHON) -m model.run $(BUILD)/cases/$$case.case --expect $$expect $$model) >> $$log 2>&1 \
	        || expect=$(BUILD)/cases/missing.expect; \
	    fi; \
	    $(BUILD)/pipe$$index/obj/Vtb_pipe +case=$(BUILD)/cases/$$case.case +expect=$$expect $$bench $(RUN_FLAGS) >> $$log 2>&1 \
	      && grep -q "pipe $$index: PASS" $$log \
	      || { echo "$$log"; grep -m 12 "cycle\|FAIL\|Error\|error" $$log; exit 1; } ;; \
	  *) echo "no run $$1"; exit 1 ;; \
	esac

# One pipe run with its own build, for a planted fault: RUN="pipe index case options".
single: build expect
	@$(MAKE) --no-print-directory run RUN="$(RUN)"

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
	$(ARBITER_SIM) $(RUN_FLAGS) > $(ARBITER_LOG) 2>&1; status=$$?; tail -4 $(ARBITER_LOG); \
	  test $$status -eq 0 && grep -q "tb_pipe_arbiter all: PASS" $(ARBITER_LOG)

rx-stage: $(RX_STAGE_SIM)
	$(RX_STAGE_SIM) $(RUN_FLAGS) > $(RX_STAGE_LOG) 2>&1; status=$$?; tail -4 $(RX_STAGE_LOG); \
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
	  $(SPLIT_OPTIONS); \
	  if [ -n "$$model" ]; then \
	    expect=$(COV_BUILD)/cases/$$name.expect; \
	    (cd $(ROOT) && $(PYTHON) -m model.run $(COV_BUILD)/cases/$$case.case --expect $$expect $$model) \
	      >> $(COV_BUILD)/log/$$name.log 2>&1 || expect=$(COV_BUILD)/cases/missing.expect; \
	  fi; \
	  if $(COV_BUILD)/pipe$$index/Vtb_pipe +case=$(COV_BUILD)/cases/$$case.case \
	       +expect=$$expect $$bench $(RUN_FLAGS) +verilator+coverage+file+$(COV_BUILD)/dat/$$name.dat \
	       >> $(COV_BUILD)/log/$$name.log 2>&1 && grep -q "pipe $$index: PASS" $(COV_BUILD)/log/$$name.log; then \
	    pass=$$((pass + 1)); \
	  else \
	    fail=$$((fail + 1)); echo "pipe $$index $$case $$*: FAIL ($(COV_BUILD)/log/$$name.log)"; \
	  fi; \
	done; \
	echo "$$pass passed, $$fail failed"
