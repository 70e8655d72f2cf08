# FULL-LENGTH RATE RUNS
# The top-level testbench at the shipping sizes: full map, full stacks, real engines and
# both SDRAM part models. Initialization alone is about 8 ms of simulated time, so the
# cases fork from one initialized model.

RATES       := $(BUILD)/rates
RATES_SIM   := $(RATES)/sim/Vtb_top
RATES_CPP   := $(sort $(wildcard tb/top/*.cpp)) tb/models/sdram_model.cpp model/cmx_model.cpp model/cmx_allocator.cpp
RATES_SV    := $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)) tb/mgmt/spi_flash_model.sv tb/top/tb_top.sv
RATES_DEPS  := $(RATES)/rtl.f $(shell ls rtl/*/*.sv) $(RATES_SV) $(RATES_CPP) $(wildcard tb/top/*.h) \
               tb/models/sdram_model.h model/cmx_model.h
RATES_SEED  ?= 1
RATES_CASES ?= random,corpus,spread
RATES_VERILATE = verilator --cc --exe --build --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_top \
  --timescale 1ps/1ps -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model -I$(CURDIR)/tb/models -I$(CURDIR)/tb/top $(1)" \
  -Mdir $(2)/sim -o Vtb_top $(3) -f $(RATES)/rtl.f $(RATES_SV) $(abspath $(RATES_CPP)) \
  > $(2)/verilate.log 2>&1 || (tail -40 $(2)/verilate.log; exit 1)

FULL_TARGETS += rates

.PHONY: rates rates-tb rates-profile

$(RATES)/rtl.f: flow-filelist
	@mkdir -p $(@D)
	@(grep '_pkg\.sv$$' $(FLOW)/rtl.f; grep -v '_pkg\.sv$$' $(FLOW)/rtl.f) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(RATES_SIM): $(RATES_DEPS)
	$(call RATES_VERILATE,,$(RATES),)

rates-tb: $(RATES_SIM)

# Each case must show 320 MB/s both ways over 10 ms after a 0.2 ms warm-up. The figures
# of every case are printed before the result, so that a failing run still shows them.
rates: $(RATES_SIM)
	rm -f $(RATES)/rate-*.log
	set -o pipefail; status=0; $(RATES_SIM) --test rates --seed $(RATES_SEED) --limit-us 25000 \
	  --set cases=$(RATES_CASES) --set logs=$(abspath $(RATES)) | tee $(RATES)/rates.log || status=1; \
	for case in $$(echo $(RATES_CASES) | tr , " "); do \
	  grep -E '^(rate|initialization|FAIL)' $(RATES)/rate-$$case.log || status=1; done; \
	exit $$status

# PROFILE
# The same cases over a 2 ms window, with the scheduler's state registers made public
# so that the bench can weigh each state by the time spent in it. The state names are
# read from the enumerations of the scheduler and the storage unit, so that they follow
# their changes.
RATES_PROFILE     := $(BUILD)/rates-profile
RATES_PROFILE_SIM := $(RATES_PROFILE)/sim/Vtb_top

RATES_STATE_RTL := rtl/core/cmx_core_store.sv rtl/core/cmx_core_sched.sv

$(RATES_PROFILE)/rate_states.h: $(RATES_STATE_RTL) tools/rate_state_names.py
	@mkdir -p $(@D)
	python3 tools/rate_state_names.py $(RATES_STATE_RTL) > $@.new
	mv $@.new $@

$(RATES_PROFILE)/public.vlt:
	@mkdir -p $(@D)
	printf '`verilator_config\n' > $@
	for name in su inflight miss_valid; do \
	  printf 'public_flat_rw -module "cmx_core_store" -var "%s"\n' $$name >> $@; done
	for name in wr_state cq_count order_count; do \
	  printf 'public_flat_rw -module "cmx_core_sched" -var "%s"\n' $$name >> $@; done

$(RATES_PROFILE_SIM): $(RATES_DEPS) $(RATES_PROFILE)/public.vlt $(RATES_PROFILE)/rate_states.h
	$(call RATES_VERILATE,-DRATE_PROFILE -I$(abspath $(RATES_PROFILE)),$(RATES_PROFILE),$(RATES_PROFILE)/public.vlt)

rates-profile: $(RATES_PROFILE_SIM)
	rm -f $(RATES_PROFILE)/rate-*.log
	set -o pipefail; status=0; $(RATES_PROFILE_SIM) --test rates --seed $(RATES_SEED) --limit-us 25000 \
	  --set window_us=2000 --set cases=$(RATES_CASES) --set logs=$(abspath $(RATES_PROFILE)) \
	  | tee $(RATES_PROFILE)/rates.log || status=1; \
	for case in $$(echo $(RATES_CASES) | tr , " "); do \
	  grep -E '^(rate|profile|FAIL)' $(RATES_PROFILE)/rate-$$case.log || status=1; done; \
	exit $$status
