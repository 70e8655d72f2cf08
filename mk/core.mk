CORE_BUILD := $(BUILD)/core
CORE_COMMON := rtl/common/cmx_pkg.sv rtl/common/cmx_sync_level.sv rtl/common/cmx_gray_sync.sv \
  rtl/common/cmx_async_fifo.sv rtl/common/cmx_dpram.sv rtl/common/cmx_dpram_reg.sv rtl/common/cmx_reg_slice.sv
CORE_RTL := $(CORE_COMMON) rtl/core/cmx_core_skid.sv rtl/core/cmx_core_map_cache.sv \
  rtl/core/cmx_core_mem.sv rtl/core/cmx_core_store.sv rtl/core/cmx_core_sched.sv rtl/core/cmx_core.sv
CORE_STANDINS := tb/core/cmx_compress_engine.sv tb/core/cmx_decompress_engine.sv
CORE_TB := $(CORE_BUILD)/obj/Vtb_core_top
CORE_WAIVERS := -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-UNOPTFLAT -Wno-SYNCASYNCNET

.PHONY: lint-core test-core test-core-engines test-core-fault synth-core core-ooc

lint-core:
	verilator --lint-only -Wall $(CORE_WAIVERS) --top-module cmx_core $(CORE_RTL) $(CORE_STANDINS) -Wno-BLKSEQ
	@mkdir -p $(CORE_BUILD)
	iverilog -g2012 -o $(CORE_BUILD)/core.vvp -s cmx_core $(CORE_RTL) tb/core/ooc_engines.sv
	yosys -q -p "read_slang $(CORE_RTL) tb/core/ooc_engines.sv --top cmx_core; hierarchy -check -top cmx_core"

LINT_TARGETS += lint-core

$(CORE_TB): $(CORE_RTL) $(CORE_STANDINS) tb/core/tb_core_top.sv tb/core/tb_core.cpp $(MODEL_LIB)
	@mkdir -p $(CORE_BUILD)
	verilator --cc --exe --build -j 4 $(CORE_WAIVERS) -Wno-BLKSEQ -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
	  --top-module tb_core_top -Mdir $(CORE_BUILD)/obj \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  $(CORE_RTL) $(CORE_STANDINS) tb/core/tb_core_top.sv tb/core/tb_core.cpp $(abspath $(MODEL_LIB))

test-core: $(CORE_TB)
	$(CORE_TB)

TEST_TARGETS += test-core

# OUT-OF-CONTEXT TIMING, engines replaced by register stubs
CORE_OOC := $(CORE_BUILD)/ooc
CORE_SEED ?= 1

$(CORE_OOC)/core.json: $(CORE_RTL) tb/core/ooc_engines.sv
	@mkdir -p $(CORE_OOC)
	yosys -q -l $(CORE_OOC)/synth.log -p "read_slang $(CORE_RTL) tb/core/ooc_engines.sv --top cmx_core; \
	  synth_ecp5 -nowidelut -abc9 -top cmx_core -json $@; tee -o $(CORE_OOC)/utilisation.txt stat"

synth-core: $(CORE_OOC)/core.json

# Each domain is asked for about a third over its clock.
$(CORE_OOC)/clocks.py:
	@mkdir -p $(CORE_OOC)
	printf 'ctx.addClock("clk", 120)\nctx.addClock("clk_mem", 178)\nctx.addClock("clk_rx", 200)\nctx.addClock("clk_tx", 200)\n' > $@

core-ooc: $(CORE_OOC)/core.json $(CORE_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $(CORE_SEED) \
	  --json $(CORE_OOC)/core.json --pre-pack $(CORE_OOC)/clocks.py \
	  --report $(CORE_OOC)/report-$(CORE_SEED).json --write $(CORE_OOC)/routed-$(CORE_SEED).json \
	  -l $(CORE_OOC)/pnr-$(CORE_SEED).log

SYNTH_TARGETS += synth-core
FULL_TARGETS += core-ooc

# The same testbench around the real engines. It runs on four threads, because on one it took
# longer than the test time-out of a CI run.
CORE_ENGINES := $(sort $(wildcard rtl/compress/*.sv)) $(sort $(wildcard rtl/decompress/*.sv)) sim/ecp5/CCU2C.sv
CORE_TB_ENGINES := $(CORE_BUILD)/engines/Vtb_core_top

$(CORE_TB_ENGINES): $(CORE_RTL) $(CORE_ENGINES) tb/core/tb_core_top.sv tb/core/tb_core.cpp $(MODEL_LIB)
	@mkdir -p $(CORE_BUILD)
	verilator --cc --exe --build -j 4 $(CORE_WAIVERS) -Wno-fatal \
	  --top-module tb_core_top -Mdir $(CORE_BUILD)/engines --threads 4 \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  $(CORE_RTL) $(CORE_ENGINES) tb/core/tb_core_top.sv tb/core/tb_core.cpp $(abspath $(MODEL_LIB))

test-core-engines: $(CORE_TB_ENGINES)
	$(CORE_TB_ENGINES)

TEST_TARGETS += test-core-engines

# PLANTED FAULTS: each copy of the scheduler, the storage unit or the file named for it must
# make the testbench fail.
CORE_FAULTS := granule-reuse hazard-skip read-early update-order short-settle pop-at-intake \
  intake-cleared shared-status room-at-14 finish-before-fetch drain-unbounded \
  queue-open early-intake fill-unchecked resume-unlanded resume-busy reset-keeps-list read-lowest \
  commit-lowest no-priority no-slot-gate no-alternation

# Copies that pass every case and are kept listed with the reason. Since the queue is held
# toward rx before a storage reset, no command arrives in the cycle by which drain-count-late
# moves the drain count, so that copy gives the same statuses as the RTL.
CORE_FAULTS_PASSING := drain-count-late

CORE_FAULT_FILE = $(or $(CORE_FAULT_FILE_$(1)),rtl/core/cmx_core_sched.sv)
CORE_FAULT_FILE_granule-reuse := rtl/core/cmx_core_store.sv
CORE_FAULT_FILE_short-settle  := rtl/core/cmx_core_store.sv
CORE_FAULT_FILE_room-at-14    := rtl/core/cmx_core_store.sv
CORE_FAULT_FILE_fill-unchecked  := rtl/core/cmx_core_store.sv
CORE_FAULT_FILE_resume-unlanded := rtl/core/cmx_core_store.sv
CORE_FAULT_FILE_resume-busy     := rtl/core/cmx_core_store.sv
CORE_FAULT_FILE_reset-keeps-list := rtl/core/cmx_core_store.sv
CORE_FAULT_EDIT_granule-reuse := s/stk_high\[s\] + 19'd4/stk_high[s] + 19'd0/
CORE_FAULT_EDIT_hazard-skip   := s/C_READY \&\& !ct_wait\[i\] \&\& (!ct_ahead_valid\[i\] || ahead_commit\[i\]);/C_READY \&\& !ct_wait[i];/
CORE_FAULT_EDIT_read-early    := s/C_RWAIT \&\& !ct_wait\[i\] \&\& (!ct_ahead_valid\[i\] || ahead_read\[i\]);/C_RWAIT \&\& !ct_wait[i];/
CORE_FAULT_EDIT_update-order  := s/push_first_q   <= lowest_hot(push_ready_vec);/push_first_q   <= lowest_hot(done_vec);/
CORE_FAULT_EDIT_short-settle  := s/settle <= 2'd3;/settle <= 2'd1;/
CORE_FAULT_EDIT_pop-at-intake := s/ \&\& !pop_decide \&\& !pop_pending \&\& !rst;/ \&\& !rst;/
CORE_FAULT_EDIT_intake-cleared := s/end else if (queue_ready) begin/end else if (rst) begin cmd_valid <= 1'b0; end else if (queue_ready) begin/
CORE_FAULT_EDIT_shared-status := s/\& ev_status\[f\]);/\& (({4{ev_finish[0] != 0}} \& ev_status[0]) | ({4{ev_finish[1] != 0}} \& ev_status[1]) | ({4{ev_finish[2] != 0}} \& ev_status[2]) | ({4{ev_finish[3] != 0}} \& ev_status[3])));/
CORE_FAULT_EDIT_room-at-14 := s/inflight\[c\] < 5'd15;/inflight[c] < 5'd14;/
CORE_FAULT_EDIT_finish-before-fetch := s/ \&\& (all_arrived || rd_fetched_sent\[d\]);/;/
CORE_FAULT_EDIT_drain-unbounded := s/ \&\& !drain_stop;/;/; s/ \&\& drain_left == '0) phase <= P_INIT;/ \&\& !queue_valid) phase <= P_INIT;/
CORE_FAULT_EDIT_fill-unchecked  := s/miss_match\[s\] <= miss_valid\[s\] \&\& miss_sector\[s\] == op_sector;/miss_match[s] <= 1'b0;/
CORE_FAULT_EDIT_resume-unlanded := s/if (miss_valid\[s\] \&\& miss_landed\[s\] \&\& /if (miss_valid[s] \&\& /
CORE_FAULT_EDIT_resume-busy     := s/(miss_commit\[s\] || (oslot_available \&\& decoder_free))/1'b1/
CORE_FAULT_EDIT_reset-keeps-list := s/      miss_valid  <= '0;/      miss_valid  <= miss_valid;/
CORE_FAULT_EDIT_read-lowest     := s/read_above   <= ~(op_hot | (op_hot - 1'b1));/read_above   <= '0;/
CORE_FAULT_EDIT_commit-lowest   := s/commit_above <= ~(op_hot | (op_hot - 1'b1));/commit_above <= '0;/
CORE_FAULT_EDIT_no-priority     := s/ev_priority <= {ENTRIES{miss_release}} \& miss_waiters_hot;/ev_priority <= '0;/
CORE_FAULT_FILE_no-slot-gate    := rtl/core/cmx_core_store.sv
CORE_FAULT_EDIT_no-slot-gate    := s/assign commit_can       = commit_pick\[5\] \&\& miss_free;/assign commit_can       = commit_pick[5];/
CORE_FAULT_FILE_no-alternation  := rtl/core/cmx_core_store.sv
CORE_FAULT_EDIT_no-alternation  := s/prefer_commit <= 1'b1;/prefer_commit <= 1'b0;/
# The drain count and the intake see the reset one cycle longer than the queue's write side.
CORE_FAULT_EDIT_drain-count-late := s/  logic       drain_stop;/  logic       drain_stop, rst_late; always_ff @(posedge clk) rst_late <= rst;/; \
  /DRAIN COUNT/,/assign queue_ready/ s/if (rst) begin/if (rst || rst_late) begin/; \
  s/assign queue_ready = !cmd_valid \&\& !rst \&\& !drain_stop;/assign queue_ready = !cmd_valid \&\& !rst \&\& !rst_late \&\& !drain_stop;/

# The command register takes the next command in the cycle in which its own enters the table,
# so the next command's sector is compared before that entry is written. The chain register
# still skips the cycle after an entry, so that its free entry is not stale.
CORE_FAULT_EDIT_early-intake := s/assign queue_ready = !cmd_valid \&\& !rst \&\& !drain_stop;/assign queue_ready = (!cmd_valid || cmd_ready) \&\& !rst \&\& !drain_stop;/; \
  s/  logic       drain_stop;/  logic       drain_stop, entered; always_ff @(posedge clk) entered <= new_en;/; \
  s/assign i2_load = cmd_valid \&\& !i2_valid \&\& free_any/assign i2_load = cmd_valid \&\& !i2_valid \&\& !entered \&\& free_any/

# The queue's write side ignores the hold toward rx, as before the hold existed, and is
# closed only by the FIFO's own synchronized hold, two rx edges into the reset.
CORE_FAULT_FILE_queue-open := rtl/core/cmx_core.sv
CORE_FAULT_EDIT_queue-open := s/assign cmd_ready = queue_ready \&\& !queue_hold_rx;/assign cmd_ready = queue_ready;/; \
  s/.wr_valid(cmd_valid \&\& !queue_hold_rx)/.wr_valid(cmd_valid)/

$(CORE_BUILD)/fault-%/Vtb_core_top: $(CORE_RTL) $(CORE_STANDINS) tb/core/tb_core_top.sv tb/core/tb_core.cpp $(MODEL_LIB)
	@mkdir -p $(CORE_BUILD)/fault-$*
	sed -e "$(CORE_FAULT_EDIT_$*)" $(call CORE_FAULT_FILE,$*) > $(CORE_BUILD)/fault-$*/$(notdir $(call CORE_FAULT_FILE,$*))
	! cmp -s $(call CORE_FAULT_FILE,$*) $(CORE_BUILD)/fault-$*/$(notdir $(call CORE_FAULT_FILE,$*))
	verilator --cc --exe --build -j 4 $(CORE_WAIVERS) -Wno-fatal --top-module tb_core_top -Mdir $(CORE_BUILD)/fault-$* \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
	  $(filter-out $(call CORE_FAULT_FILE,$*),$(CORE_RTL)) $(CORE_BUILD)/fault-$*/$(notdir $(call CORE_FAULT_FILE,$*)) \
	  $(CORE_STANDINS) tb/core/tb_core_top.sv tb/core/tb_core.cpp $(abspath $(MODEL_LIB))

core-fault-%: $(CORE_BUILD)/fault-%/Vtb_core_top
	! $< > $(CORE_BUILD)/fault-$*/run.log 2>&1
	grep -m1 ERROR $(CORE_BUILD)/fault-$*/run.log

# The copies are built and run side by side, because one after another they took longer than
# the test time-out of a CI run.
CORE_FAULT_JOBS ?= 4

test-core-fault:
	$(MAKE) --no-print-directory -k -j$(CORE_FAULT_JOBS) $(addprefix core-fault-,$(CORE_FAULTS))

TEST_TARGETS += test-core-fault
