# RELEASE CHECKS

RELEASE := $(BUILD)/release

FULL_TARGETS += coverage netlist-smoke fourstate full-cdc

.PHONY: coverage netlist-smoke fourstate fourstate-bad cdc-check cdc-check-bad

# The top-level testbench's variables are read in recipes only, because its make file is
# included after this one. Its sources are listed here by directory for the same reason.
RELEASE_TB_FILES := $(wildcard tb/top/* tb/models/* model/*.cpp model/*.h sim/ecp5/*) tb/mgmt/spi_flash_model.sv

# Packages go first, as for the top-level testbench.
$(RELEASE)/rtl.f: $(FLOW)/rtl.f $(FLOW)/primitives.f $(FLOW)/primitives.ys
	@mkdir -p $(@D)
	@(grep '_pkg\.sv$$' $(FLOW)/rtl.f; grep -v '_pkg\.sv$$' $(FLOW)/rtl.f) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# LINE COVERAGE
# Same sources and flags as the top-level testbench, every test that the bench names.
COVERAGE       := $(RELEASE)/coverage
COVERAGE_SIM   := $(COVERAGE)/sim/Vtb_top
# Cases in files of their own are named by the top-level testbench's make file.
COVERAGE_TESTS ?= basic $(shell grep -o 'test == "[A-Za-z0-9_-]*"' tb/top/bench.cpp | cut -d'"' -f2 | sort -u) \
                  $(TOPTB_COVERAGE_CASES)

$(COVERAGE)/hook/coverage_hook.sv: tools/coverage.py
	python3 tools/coverage.py --hook $(@D)

$(COVERAGE_SIM): $(RELEASE)/rtl.f $(shell ls rtl/*/*.sv) $(RELEASE_TB_FILES) $(COVERAGE)/hook/coverage_hook.sv
	verilator $(TOPTB_FLAGS) --coverage-line -Mdir $(COVERAGE)/sim -o Vtb_top -f $(RELEASE)/rtl.f $(TOPTB_SV) \
	  $(COVERAGE)/hook/coverage_hook.sv $(abspath $(TOPTB_CPP) $(COVERAGE)/hook/coverage_hook.cpp) \
	  > $(COVERAGE)/verilate.log 2>&1 || (tail -40 $(COVERAGE)/verilate.log; exit 1)

# A failing test still has its coverage merged and reported, and then fails the target.
coverage: $(COVERAGE_SIM)
	rm -f $(COVERAGE)/*.dat
	status=0; \
	for test in $(sort $(COVERAGE_TESTS)); do \
	  COVERAGE_FILE=$(COVERAGE)/$$test.dat timeout 7200 $(COVERAGE_SIM) --test $$test --seed 1 \
	    > $(COVERAGE)/$$test.log 2>&1 || { echo "coverage: test $$test failed"; status=1; }; \
	  tail -4 $(COVERAGE)/$$test.log; \
	  test -s $(COVERAGE)/$$test.dat || { echo "coverage: test $$test wrote no coverage"; status=1; }; \
	done; \
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/*.dat > /dev/null || exit 1; \
	python3 tools/coverage.py --report $(COVERAGE)/report.txt $(COVERAGE)/merged.dat || status=1; \
	exit $$status

# NETLIST SMOKE TEST
# The netlist is synthesized with the flow's own commands, at the shipping size unless
# NETLIST_SIZE names other map and stack sizes (NETLIST_SIZE="$(TOPTB_SIZE)" for those of the
# top-level testbench). The full map takes 8 ms of simulated time to initialize.
NETLIST      := $(RELEASE)/netlist
NETLIST_SIZE ?=
NETLIST_LIB   = $(shell yosys-config --datdir)/ecp5
# The carry cells of the netlist take the library's own model, not the one the RTL runs on.
NETLIST_SV   := $(filter-out sim/ecp5/CCU2C.sv,$(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv))) \
                $(sort $(wildcard tb/netlist/*.v)) tb/mgmt/spi_flash_model.sv

.PHONY: netlist-smoke-bad netlist-size

# Rewritten only when the size changes, so that the netlist is synthesized again.
netlist-size:
	@mkdir -p $(NETLIST)
	@echo '$(NETLIST_SIZE)' > $(NETLIST)/size.new
	@cmp -s $(NETLIST)/size.new $(NETLIST)/size || mv $(NETLIST)/size.new $(NETLIST)/size
	@rm -f $(NETLIST)/size.new

$(NETLIST)/size: netlist-size

$(NETLIST)/cmx_netlist.v: $(RELEASE)/rtl.f $(NETLIST)/size $(shell ls rtl/*/*.sv) $(wildcard sim/ecp5/*)
	yosys -q -l $(NETLIST)/synth.log -p "read_slang -f $(FLOW)/rtl.f -f $(FLOW)/primitives.f --top cmx_top \
	  $(patsubst -G%,-G %,$(NETLIST_SIZE)); script $(FLOW)/primitives.ys; hierarchy -check -top cmx_top; \
	  synth_ecp5 -nowidelut -top cmx_top; write_verilog -noattr $@.part"
	mv $@.part $@

$(NETLIST)/tb_top.sv: tb/top/tb_top.sv tb/netlist/flat_refs.py $(NETLIST)/cmx_netlist.v
	python3 tb/netlist/flat_refs.py $< $(NETLIST)/cmx_netlist.v > $@ || { rm -f $@; exit 1; }

# The bench's own size parameters are dropped, because the netlist instance takes none. The
# C++ of the netlist took 50 minutes on four jobs (runs/netlist-smoke.md), so it gets more.
NETLIST_JOBS    ?= 8
NETLIST_VERILATE = verilator $(subst -j $(TOPTB_JOBS),-j $(NETLIST_JOBS),$(filter-out -G%,$(TOPTB_FLAGS))) -DFLAT_NETLIST -Wno-MODDUP -Wno-SPECIFYIGN \
                   -DNO_INCLUDES -I$(NETLIST_LIB)

$(NETLIST)/sim/Vtb_top: $(NETLIST)/cmx_netlist.v $(NETLIST)/tb_top.sv $(NETLIST_SV) $(RELEASE_TB_FILES)
	test -f $(NETLIST_LIB)/cells_sim.v && test -f $(NETLIST_LIB)/cells_bb.v
	$(NETLIST_VERILATE) -Mdir $(NETLIST)/sim -o Vtb_top $(NETLIST_SV) $(NETLIST)/tb_top.sv $(NETLIST)/cmx_netlist.v \
	  $(NETLIST_LIB)/cells_sim.v $(NETLIST_LIB)/cells_bb.v $(abspath $(TOPTB_CPP)) \
	  > $(NETLIST)/verilate.log 2>&1 || (tail -40 $(NETLIST)/verilate.log; exit 1)

# The run took 3,129 to 3,750 s in the runs of runs/netlist-smoke.md, most of it the full map's
# initialization. The time-out is four hours, so a machine half as fast still finishes.
NETLIST_TIMEOUT ?= 14400

netlist-smoke: $(NETLIST)/sim/Vtb_top
	set -o pipefail; /usr/bin/time -f "netlist-smoke: %e s elapsed" timeout $(NETLIST_TIMEOUT) $< --test basic --seed 1 --sectors 4 \
	  2>&1 | tee $(NETLIST)/smoke.log | tail -7
	grep -q "^basic: passed" $(NETLIST)/smoke.log

# A copy of the netlist with one flip-flop output inverted, a bit of engine 0's record CRC,
# must fail the smoke test on the record comparison.
NETLIST_BAD     := $(NETLIST)/bad
NETLIST_BAD_BIT := core.sched.compress[0].engine.merge.crc[5]

$(NETLIST_BAD)/cmx_netlist.v: $(NETLIST)/cmx_netlist.v tb/netlist/invert_output.py
	@mkdir -p $(@D)
	python3 tb/netlist/invert_output.py $< '$(NETLIST_BAD_BIT)' > $@ || { rm -f $@; exit 1; }

$(NETLIST_BAD)/tb_top.sv: tb/top/tb_top.sv tb/netlist/flat_refs.py $(NETLIST_BAD)/cmx_netlist.v
	python3 tb/netlist/flat_refs.py $< $(NETLIST_BAD)/cmx_netlist.v > $@ || { rm -f $@; exit 1; }

$(NETLIST_BAD)/sim/Vtb_top: $(NETLIST_BAD)/cmx_netlist.v $(NETLIST_BAD)/tb_top.sv $(NETLIST_SV) $(RELEASE_TB_FILES)
	$(NETLIST_VERILATE) -Mdir $(NETLIST_BAD)/sim -o Vtb_top $(NETLIST_SV) $(NETLIST_BAD)/tb_top.sv \
	  $(NETLIST_BAD)/cmx_netlist.v $(NETLIST_LIB)/cells_sim.v $(NETLIST_LIB)/cells_bb.v $(abspath $(TOPTB_CPP)) \
	  > $(NETLIST_BAD)/verilate.log 2>&1 || (tail -40 $(NETLIST_BAD)/verilate.log; exit 1)

netlist-smoke-bad: $(NETLIST_BAD)/sim/Vtb_top
	! /usr/bin/time -f "netlist-smoke-bad: %e s elapsed" timeout $(NETLIST_TIMEOUT) $< --test basic --seed 1 --sectors 4 \
	  > $(NETLIST_BAD)/smoke.log 2>&1
	grep -E "FAIL|elapsed" $(NETLIST_BAD)/smoke.log | head -6
	grep -q "record differs from the model" $(NETLIST_BAD)/smoke.log

# FOUR-STATE RUN
FOURSTATE     := $(RELEASE)/fourstate
FOURSTATE_US  ?= 300
FOURSTATE_SV  := $(sort $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)) tb/fourstate/tb_fourstate.sv

$(FOURSTATE)/tb.vvp: $(RELEASE)/rtl.f $(shell ls rtl/*/*.sv) $(FOURSTATE_SV)
	@mkdir -p $(@D)
	iverilog -g2012 -DRUN_US=$(FOURSTATE_US) -o $@ -s tb_fourstate $$(cat $(RELEASE)/rtl.f) $(FOURSTATE_SV) \
	  2> $(FOURSTATE)/iverilog.log || { grep -v "sorry: constant selects" $(FOURSTATE)/iverilog.log | tail -20; exit 1; }

fourstate: $(FOURSTATE)/tb.vvp
	timeout 7200 vvp -n $< | tee $(FOURSTATE)/run.log | grep "^tb_fourstate"
	grep -q "^tb_fourstate: PASS" $(FOURSTATE)/run.log

# A copy of the top level with flash CS# left unconnected must be caught.
fourstate-bad: $(RELEASE)/rtl.f
	@mkdir -p $(FOURSTATE)/bad
	sed 's/\.flash_cs_n(flash_cs_n)/.flash_cs_n()/' rtl/top/cmx_top.sv > $(FOURSTATE)/bad/cmx_top.sv
	! cmp -s rtl/top/cmx_top.sv $(FOURSTATE)/bad/cmx_top.sv
	iverilog -g2012 -DRUN_US=20 -o $(FOURSTATE)/bad/tb.vvp -s tb_fourstate \
	  $$(grep -v cmx_top.sv $(RELEASE)/rtl.f) $(FOURSTATE)/bad/cmx_top.sv $(FOURSTATE_SV) \
	  2> $(FOURSTATE)/bad/iverilog.log || { grep -v "sorry: constant selects" $(FOURSTATE)/bad/iverilog.log | tail -20; exit 1; }
	timeout 3600 vvp -n $(FOURSTATE)/bad/tb.vvp > $(FOURSTATE)/bad/run.log
	grep "^tb_fourstate" $(FOURSTATE)/bad/run.log | head -8
	grep -q "^tb_fourstate: FAIL" $(FOURSTATE)/bad/run.log
	grep -q "flash_cs_n is [xz]" $(FOURSTATE)/bad/run.log

# CROSSING CHECK
# The routed design is loaded back into nextpnr only to have its delays written as SDF.
# CDC_SEED names the routing to check, by default the committed seed of this tree's own flow.
CDC        := $(RELEASE)/cdc
CDC_SEED   ?= $(FLOW)/seed-$(SEED)
CDC_TABLES := --spec doc/specification.rst --link-note doc/link.rst

TEST_TARGETS += cdc-tables cdc-tables-bad
.PHONY: cdc-tables cdc-tables-bad

$(CDC)/routed.sdf: $(CDC_SEED)/routed.json
	@mkdir -p $(@D)
	$(PNR) --json $< --no-pack --no-place --no-route --sdf $@ -l $(CDC)/sdf.log > /dev/null 2>&1 \
	  || { tail -20 $(CDC)/sdf.log; rm -f $@; exit 1; }
	@grep -q INTERCONNECT $@ || { echo "cdc-check: no routed delays in $@"; rm -f $@; exit 1; }

# In make full the crossing check runs after pnr-seeds, in a make of its own, so that the
# committed seed is never placed by both at once.
.PHONY: full-cdc
full-cdc: pnr-seeds
	$(MAKE) --no-print-directory cdc-check

cdc-check: $(CDC)/routed.sdf
	set -o pipefail; python3 tools/cdc_check.py --routed $(CDC_SEED)/routed.json --sdf $< --log $(CDC_SEED)/pnr.log \
	  $(CDC_TABLES) --paths $(CDC)/paths.txt | tee $(CDC)/summary.txt

# Every routed delay into the register-credit synchronizer raised to 9 ns, over the tx period.
cdc-check-bad: $(CDC)/routed.sdf
	sed -E '/INTERCONNECT .*credit_crossing.sync.meta/ s/\(([0-9]+):([0-9]+):([0-9]+)\) \(([0-9]+):([0-9]+):([0-9]+)\)\)$$/(9000:9000:9000) (9000:9000:9000))/' \
	  $< > $(CDC)/bad.sdf
	! cmp -s $< $(CDC)/bad.sdf
	python3 tools/cdc_check.py --routed $(CDC_SEED)/routed.json --sdf $(CDC)/bad.sdf --log $(CDC_SEED)/pnr.log \
	  $(CDC_TABLES) > $(CDC)/bad.txt; status=$$?; grep -E "credit|OVER|FAILED" $(CDC)/bad.txt; test $$status -ne 0
	grep -q "register credits.*OVER" $(CDC)/bad.txt

# SYNCHRONIZER SOURCES
# Every synchronizer takes its input straight from a register of the source domain (or a
# PLL's LOCK), checked on the RTL elaborated without FSM recoding, so that a decode written in
# front of a crossing is caught even where synthesis would recode it into a single register.
SYNC_CHECK := $(BUILD)/sync

TEST_TARGETS += sync-sources sync-sources-bad
.PHONY: sync-sources sync-sources-bad

$(SYNC_CHECK)/rtl.json: $(FLOW)/rtl.f $(FLOW)/primitives.f $(FLOW)/primitives.ys flow/sync_sources.tcl $(shell ls rtl/*/*.sv)
	@mkdir -p $(@D)
	FLOW=$(FLOW) SYNC_FILES=$(FLOW)/rtl.f SYNC_JSON=$@ yosys -q -l $(SYNC_CHECK)/yosys.log -c flow/sync_sources.tcl \
	  || { rm -f $@; exit 1; }

sync-sources: $(SYNC_CHECK)/rtl.json
	python3 tools/sync_sources.py $<

# link_up taken from the training state's decode, as a wire out of the receiver, must fail.
sync-sources-bad: $(FLOW)/rtl.f $(FLOW)/primitives.f $(FLOW)/primitives.ys
	@mkdir -p $(SYNC_CHECK)/bad
	sed -e 's/^    else     link_up <= up;$$/    else     link_up_q <= up;/' \
	    -e 's/^    if (rst) link_up <= 1.b0;$$/    if (rst) link_up_q <= 1'"'"'b0;/' \
	    -e 's/^  assign lnk_restart = restart;$$/  assign lnk_restart = restart;\n  logic link_up_q;\n  assign link_up = up;/' \
	    rtl/link/cmx_link_rx_core.sv > $(SYNC_CHECK)/bad/cmx_link_rx_core.sv
	test "$$(diff rtl/link/cmx_link_rx_core.sv $(SYNC_CHECK)/bad/cmx_link_rx_core.sv | grep -c '^>')" = 4
	sed 's|^rtl/link/cmx_link_rx_core.sv$$|$(SYNC_CHECK)/bad/cmx_link_rx_core.sv|' $(FLOW)/rtl.f > $(SYNC_CHECK)/bad/rtl.f
	FLOW=$(FLOW) SYNC_FILES=$(SYNC_CHECK)/bad/rtl.f SYNC_JSON=$(SYNC_CHECK)/bad/rtl.json \
	  yosys -q -l $(SYNC_CHECK)/bad/yosys.log -c flow/sync_sources.tcl
	! python3 tools/sync_sources.py $(SYNC_CHECK)/bad/rtl.json > $(SYNC_CHECK)/bad/result.txt
	grep -E "errors|FAILED|link_up" $(SYNC_CHECK)/bad/result.txt
	grep -q "^  mgmt.level_sync.meta\[0\] (mgmt): input .* comes from logic (\$$eq" $(SYNC_CHECK)/bad/result.txt

# The check must know every row of the specification's and the Link note's crossing
# tables. It needs no routed design, so it runs with the tests.
cdc-tables:
	python3 tools/cdc_check.py $(CDC_TABLES) --tables-only

# A renamed row of the specification's table must be caught.
cdc-tables-bad:
	@mkdir -p $(CDC)
	sed 's/^     - flash read data$$/     - flash read words/' doc/specification.rst > $(CDC)/bad_spec.rst
	! cmp -s doc/specification.rst $(CDC)/bad_spec.rst
	! python3 tools/cdc_check.py --spec $(CDC)/bad_spec.rst --link-note doc/link.rst --tables-only
