# TOP-LEVEL TESTBENCH

TOPTB       := $(BUILD)/tb_top
TOPTB_SIM   := $(TOPTB)/sim/Vtb_top
TOPTB_CPP   := $(sort $(wildcard tb/top/*.cpp)) tb/models/sdram_model.cpp \
               model/cmx_model.cpp model/cmx_allocator.cpp
TOPTB_SV    := $(TOPTB_DEBUG) $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)) tb/mgmt/spi_flash_model.sv tb/top/tb_top.sv
TOPTB_JOBS  ?= 4
TOPTB_SIZE  ?= -GMAP_SECTORS=8192 -GSTACK_RECORDS=2048
TOPTB_FLAGS := $(TOPTB_SIZE) --x-initial-edge --cc --exe --build --timing -j $(TOPTB_JOBS) -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
               --timescale 1ps/1ps -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top"

TEST_TARGETS += test-top test-top-errors test-top-resets test-top-reset-kept test-top-reset-all test-top-units

# Every case names its initial state, and the bench checks a sample of it before the first edge.
# Random values are the default; TOPTB_INITIAL=zero runs the same cases from zero.
TOPTB_INITIAL ?= random
TOPTB_RUN      = $(TOPTB_SIM) --set initial=$(TOPTB_INITIAL)

.PHONY: test-top test-top-errors test-top-resets test-top-reset-kept test-top-reset-all test-top-units top-tb

# Packages go first, because Verilator resolves them in file order. Each make writes its
# own temporary copy, since several test targets run at once.
$(TOPTB)/rtl.f: flow-filelist
	@mkdir -p $(@D)
	@(grep '_pkg\.sv$$' $(FLOW)/rtl.f; grep -v '_pkg\.sv$$' $(FLOW)/rtl.f) > $@.$$$$; \
	cmp -s $@.$$$$ $@ || mv $@.$$$$ $@; rm -f $@.$$$$

$(TOPTB_SIM): $(TOPTB)/rtl.f $(shell ls rtl/*/*.sv) $(TOPTB_SV) $(TOPTB_CPP) $(wildcard tb/top/*.h) \
              tb/models/sdram_model.h model/cmx_model.h
	verilator $(TOPTB_FLAGS) -Mdir $(TOPTB)/sim -o Vtb_top -f $(TOPTB)/rtl.f $(TOPTB_SV) \
	  $(abspath $(TOPTB_CPP)) > $(TOPTB)/verilate.log 2>&1 || (tail -40 $(TOPTB)/verilate.log; exit 1)

top-tb: $(TOPTB_SIM)

test-top: $(TOPTB_SIM)
	$(TOPTB_RUN) --test basic --seed 1 --sectors 4

test-top-errors: $(TOPTB_SIM)
	$(TOPTB_RUN) --test errors --seed 2 --sectors 4

test-top-resets: $(TOPTB_SIM)
	$(TOPTB_RUN) --test resets --seed 3 --sectors 4

# RESET CASES
# One case a row of the specification's reset table, each run on its own seed. Every case
# runs, and the target fails at the end if any did.
TOPTB_KEPT_CASES := reset_rx:11 reset_tx:12 reset_mgmt:13 reset_storage:14
TOPTB_ALL_CASES  := reset_all:15 reset_pll_a:16 reset_pll_b:17 reset_pll_c:18 reset_all_clock_stopped:19

define toptb_cases
	@set -o pipefail; status=0; for case in $(1); do \
	  command="$(TOPTB_RUN) --test $${case%%:*} --seed $${case##*:} --limit-us 3000"; \
	  echo "$$command"; $$command | tail -n 12 || status=1; \
	done; exit $$status
endef

test-top-reset-kept: $(TOPTB_SIM)
	$(call toptb_cases,$(TOPTB_KEPT_CASES))

test-top-reset-all: $(TOPTB_SIM)
	$(call toptb_cases,$(TOPTB_ALL_CASES))

# UNIT CASES
TOPTB_UNIT_CASES := flash:21 corrupt_record:22 idle_read_worst:23 map_init:24

test-top-units: $(TOPTB_SIM)
	$(call toptb_cases,$(TOPTB_UNIT_CASES))

# MAP INITIALIZATION AT FULL SIZE
# The bench at the shipping sizes, outside CI because writing the map takes about 8 ms of
# simulated time. The case times the map writes at the SDRAM pins.
TOPTB_FULL     := $(BUILD)/tb_top_full
TOPTB_FULL_SIM := $(TOPTB_FULL)/sim/Vtb_top

.PHONY: top-init-time top-init-time-bad

$(TOPTB_FULL_SIM): $(TOPTB)/rtl.f $(shell ls rtl/*/*.sv) $(TOPTB_SV) $(TOPTB_CPP) $(wildcard tb/top/*.h) \
                   tb/models/sdram_model.h model/cmx_model.h
	@mkdir -p $(TOPTB_FULL)
	verilator $(filter-out -G%,$(TOPTB_FLAGS)) -Mdir $(TOPTB_FULL)/sim -o Vtb_top -f $(TOPTB)/rtl.f $(TOPTB_SV) \
	  $(abspath $(TOPTB_CPP)) > $(TOPTB_FULL)/verilate.log 2>&1 || (tail -40 $(TOPTB_FULL)/verilate.log; exit 1)

top-init-time: $(TOPTB_FULL_SIM)
	set -o pipefail; $(TOPTB_FULL_SIM) --set initial=zero --test map_init --seed 24 --limit-us 12000 \
	  | tee $(TOPTB_FULL)/map_init.log | tail -n 20

# A case that expects five words a sector on each channel must fail on the word count.
top-init-time-bad: $(TOPTB_SIM)
	! $(TOPTB_RUN) --set words_per_sector=5 --test map_init --seed 24 --limit-us 3000 > $(TOPTB)/map_init_bad.log
	grep -m 2 "not the map's" $(TOPTB)/map_init_bad.log

# INITIAL STATE
# A bench that leaves the model at zero when asked for random values must fail its initial-state check.
.PHONY: test-top-initial-bad
test-top-initial-bad: $(TOPTB)/rtl.f
	@mkdir -p $(TOPTB)/initial-bad/top
	cp tb/top/*.cpp tb/top/*.h $(TOPTB)/initial-bad/top/
	sed -i 's/randReset(random_initial_ ? 2 : 0)/randReset(0)/' $(TOPTB)/initial-bad/top/bench.h
	! cmp -s tb/top/bench.h $(TOPTB)/initial-bad/top/bench.h
	verilator $(subst $(CURDIR)/tb/top,$(abspath $(TOPTB))/initial-bad/top,$(TOPTB_FLAGS)) \
	  -Mdir $(TOPTB)/initial-bad/sim -o Vtb_top -f $(TOPTB)/rtl.f $(TOPTB_SV) \
	  $(abspath $(patsubst tb/top/%,$(TOPTB)/initial-bad/top/%,$(TOPTB_CPP))) \
	  > $(TOPTB)/initial-bad/verilate.log 2>&1 || (tail -40 $(TOPTB)/initial-bad/verilate.log; exit 1)
	! $(TOPTB)/initial-bad/sim/Vtb_top --set initial=random --test basic --seed 1 --sectors 4 --limit-us 20 \
	  > $(TOPTB)/initial-bad/run.log
	grep -q "initial state is not random" $(TOPTB)/initial-bad/run.log
	grep "initial state" $(TOPTB)/initial-bad/run.log

# The line coverage run takes the cases that are expected to pass.
TOPTB_COVERAGE_CASES = $(foreach case,$(TOPTB_KEPT_CASES) $(TOPTB_UNIT_CASES),$(firstword $(subst :, ,$(case))))

# PLANTED FAULTS
# Each row of the committed table is planted in a copy of the tree, and its area's check must fail.
TEST_TARGETS += planted-faults
.PHONY: planted-faults
planted-faults:
	python3 tools/mutate.py run --work $(abspath $(BUILD))/planted

# A copy of the management unit that takes register requests during its own reset must
# fail the mgmt reset case on the port check.
.PHONY: test-top-ports-bad
test-top-ports-bad: $(TOPTB)/rtl.f
	@mkdir -p $(TOPTB)/bad
	sed 's/request_valid && rx_live && response_ready && !settle && !rst;/request_valid \&\& rx_live \&\& response_ready \&\& !settle;/' \
	  rtl/mgmt/cmx_mgmt.sv > $(TOPTB)/bad/cmx_mgmt.sv
	! cmp -s rtl/mgmt/cmx_mgmt.sv $(TOPTB)/bad/cmx_mgmt.sv
	grep -v cmx_mgmt.sv $(TOPTB)/rtl.f > $(TOPTB)/bad/rtl.f
	echo $(TOPTB)/bad/cmx_mgmt.sv >> $(TOPTB)/bad/rtl.f
	verilator $(TOPTB_FLAGS) -Mdir $(TOPTB)/bad/sim -o Vtb_top -f $(TOPTB)/bad/rtl.f $(TOPTB_SV) \
	  $(abspath $(TOPTB_CPP)) > $(TOPTB)/bad/verilate.log 2>&1 || (tail -40 $(TOPTB)/bad/verilate.log; exit 1)
	! $(TOPTB)/bad/sim/Vtb_top --test reset_mgmt --seed 13 --limit-us 3000 > $(TOPTB)/bad/run.log
	grep "FAIL" $(TOPTB)/bad/run.log | head -4
	grep -q "mgmt took a register request while in reset" $(TOPTB)/bad/run.log

# A core whose command queue ignores the hold toward rx, as before the hold existed, must
# fail the storage reset flood on the port check, with a command taken in the core reset.
.PHONY: test-top-queue-open-bad
test-top-queue-open-bad: $(TOPTB)/rtl.f
	@mkdir -p $(TOPTB)/queue-open
	sed -e 's/assign cmd_ready = queue_ready \&\& !queue_hold_rx;/assign cmd_ready = queue_ready;/' \
	  -e 's/.wr_valid(cmd_valid \&\& !queue_hold_rx)/.wr_valid(cmd_valid)/' rtl/core/cmx_core.sv > $(TOPTB)/queue-open/cmx_core.sv
	! cmp -s rtl/core/cmx_core.sv $(TOPTB)/queue-open/cmx_core.sv
	grep -v cmx_core.sv $(TOPTB)/rtl.f > $(TOPTB)/queue-open/rtl.f
	echo $(TOPTB)/queue-open/cmx_core.sv >> $(TOPTB)/queue-open/rtl.f
	verilator $(TOPTB_FLAGS) -Mdir $(TOPTB)/queue-open/sim -o Vtb_top -f $(TOPTB)/queue-open/rtl.f $(TOPTB_SV) \
	  $(abspath $(TOPTB_CPP)) > $(TOPTB)/queue-open/verilate.log 2>&1 || (tail -40 $(TOPTB)/queue-open/verilate.log; exit 1)
	! $(TOPTB)/queue-open/sim/Vtb_top --test meet_reset_flood --seed 37 --limit-us 6000 > $(TOPTB)/queue-open/run.log
	grep "FAIL" $(TOPTB)/queue-open/run.log | head -4
	grep -q "rx took a command while the core was in reset" $(TOPTB)/queue-open/run.log
