# SYNTHESIS, PLACE AND ROUTE

FLOW       := $(BUILD)/flow
SEED       ?= 4
SEEDS      ?= $(SEED) $(filter-out $(SEED),1 2 3 4)
CLOCKS     := clk_ref,clk_mgmt,clk_core,clk_mem,clk_rx,clk_tx
PNR        := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/cmx.lpf

SYNTH_TARGETS += synth
FULL_TARGETS  += pnr-seeds
LINT_TARGETS  += lint-rtl
TEST_TARGETS  += pin-check pin-check-bad filelist-bad seed-rule-check

.PHONY: synth floorplan pnr pnr-seeds seed-rule-check lint-rtl pin-check pin-check-bad flow-filelist filelist-bad FORCE

# FILE LISTS
# Written on every run but moved into place only when their content changes, so that
# synthesis follows the lists' content and not their age. Each make writes its own
# temporary copy, since several may run at once.
$(FLOW)/rtl.f: FORCE
	@mkdir -p $(@D)
	@python3 flow/filelist.py > $@.$$$$ || { rm -f $@.$$$$; exit 1; }; \
	cmp -s $@.$$$$ $@ || mv $@.$$$$ $@; rm -f $@.$$$$

$(FLOW)/primitives.f $(FLOW)/primitives.ys &: FORCE
	@mkdir -p $(FLOW)
	@python3 flow/filelist.py --primitives $(FLOW)/primitives.ys.$$$$ > $(FLOW)/primitives.f.$$$$ && \
	for list in primitives.f primitives.ys; do \
	  cmp -s $(FLOW)/$$list.$$$$ $(FLOW)/$$list || mv $(FLOW)/$$list.$$$$ $(FLOW)/$$list; \
	  rm -f $(FLOW)/$$list.$$$$; done

flow-filelist: $(FLOW)/rtl.f $(FLOW)/primitives.f $(FLOW)/primitives.ys

FORCE:

# A copy of the RTL tree without the SDRAM controller must stop the file list, and so
# must a copy of the list script that cannot read the library's parameter ranges.
filelist-bad:
	rm -rf $(FLOW)/filelist-bad
	mkdir -p $(FLOW)/filelist-bad
	cp -r rtl $(FLOW)/filelist-bad/
	rm $(FLOW)/filelist-bad/rtl/sdram/cmx_sdram_ctrl.sv
	cd $(FLOW)/filelist-bad && ! python3 $(CURDIR)/flow/filelist.py > rtl.f 2> error.txt
	cat $(FLOW)/filelist-bad/error.txt
	grep -q "no module for cmx_sdram_ctrl" $(FLOW)/filelist-bad/error.txt
	sed 's/^LIBRARY_RANGE = .*/LIBRARY_RANGE = ""/' flow/filelist.py > $(FLOW)/filelist-bad/filelist_no_range.py
	! cmp -s flow/filelist.py $(FLOW)/filelist-bad/filelist_no_range.py
	! python3 $(FLOW)/filelist-bad/filelist_no_range.py --primitives $(FLOW)/filelist-bad/primitives.ys \
	  > /dev/null 2> $(FLOW)/filelist-bad/range.txt
	cat $(FLOW)/filelist-bad/range.txt
	grep -q "INIT0 of CCU2C not understood" $(FLOW)/filelist-bad/range.txt

$(FLOW)/cmx.json: $(FLOW)/rtl.f $(FLOW)/primitives.f $(FLOW)/primitives.ys flow/synth.tcl $(shell ls rtl/*/*.sv)
	FLOW=$(FLOW) yosys -q -l $(FLOW)/synth.log -c flow/synth.tcl || { rm -f $@; exit 1; }
	python3 flow/units.py $(FLOW)/cmx.json > $(FLOW)/units.txt
	cat $(FLOW)/units.txt

# The same synthesis with the synchronous resets of groups under SPLIT_MINIMUM flip-flops
# moved into logic, for placement trials (runs/pnr-image.md). The shipping flow does not use it.
SPLIT_MINIMUM ?= 16
SPLIT         := $(FLOW)/reset-split-$(SPLIT_MINIMUM)

.PHONY: synth-reset-split
synth-reset-split: $(FLOW)/rtl.f $(FLOW)/primitives.f $(FLOW)/primitives.ys
	@mkdir -p $(SPLIT)
	FLOW=$(FLOW) SPLIT=$(SPLIT) SPLIT_MINIMUM=$(SPLIT_MINIMUM) yosys -q -l $(SPLIT)/synth.log -c flow/synth_reset_split.tcl
	python3 flow/units.py $(SPLIT)/cmx.json

# Packing for the device checks pins, IO types and primitive legality without placement.
$(FLOW)/packed.json: $(FLOW)/cmx.json constraints/cmx.lpf
	$(PNR) --json $< --pack-only --write $@ -l $(FLOW)/pack.log > /dev/null 2>&1 || { tail -20 $(FLOW)/pack.log; exit 1; }
	@grep -q "Info: Packing" $(FLOW)/pack.log

synth: $(FLOW)/packed.json

# FLOORPLAN
# FLOORPLAN=1 places each unit in a region of its own (flow/floorplan.py, flow/preplace.py)
# with the HeAP placer, which keeps the solved and spread position of a cell inside its
# region. The static placer honours regions only in its legaliser and annealing. At 86% of
# the logic cells HeAP did not legalise the regions in the time of a run (runs/pnr-routed.md),
# so the default stays with the static placer and no regions. The default ties only the
# record buffers of each SDRAM channel to block RAM sites above its DQ pads (flow/anchor.py).
FLOORPLAN ?= 0
FLOORPLAN_MINIMUM ?= 1.12

ifeq ($(FLOORPLAN),1)
PLAN   := $(FLOW)/floorplan.json
PLACER := --placer heap --threads 2 --pre-place flow/preplace.py
else
PLAN   :=
PLACER := --placer static --pre-place flow/anchor.py
endif

$(FLOW)/floorplan.json $(FLOW)/floorplan.png &: $(FLOW)/packed.json flow/floorplan.py flow/units.py
	python3 flow/floorplan.py --minimum $(FLOORPLAN_MINIMUM) $< $(FLOW)/floorplan.json $(FLOW)/floorplan.png > $(FLOW)/floorplan.txt; \
	status=$$?; cat $(FLOW)/floorplan.txt; exit $$status

floorplan: $(FLOW)/floorplan.json

# Rewritten only when the placer settings change, so that a change places every seed again.
$(FLOW)/placer: FORCE
	@mkdir -p $(@D)
	@echo '$(PLACER)' > $@.$$$$; cmp -s $@.$$$$ $@ || mv $@.$$$$ $@; rm -f $@.$$$$

# PLACE AND ROUTE
# A run that misses timing still gets its summary and picture, and then fails. A run that has
# not routed within PNR_TIMEOUT seconds is stopped, and its seed counts as not routed; the
# seeds that route take 85 to 110 minutes (runs/pnr-routed.md).
PNR_TIMEOUT ?= 9000

$(FLOW)/seed-%/routed.json: $(FLOW)/cmx.json constraints/cmx.lpf $(FLOW)/placer $(PLAN) $(if $(PLAN),flow/preplace.py,flow/anchor.py)
	@mkdir -p $(@D)
	CMX_FLOORPLAN=$(PLAN) timeout $(PNR_TIMEOUT) $(PNR) $(PLACER) --json $< --seed $* --report $(@D)/report.json \
	  --textcfg $(@D)/cmx.config --write $(@D)/routed.part -l $(@D)/pnr.log > $(@D)/pnr.out 2>&1; \
	  echo $$? > $(@D)/status
	python3 flow/summary.py --expect $(CLOCKS) $(@D) > $(@D)/summary.txt
	python3 flow/placement.py $(@D)/routed.part $(@D)/placement.png $(if $(PLAN),--plan $(PLAN)) >> $(@D)/summary.txt
	$(if $(PLAN),python3 flow/floorplan.py --check $(@D)/routed.part $(PLAN) >> $(@D)/summary.txt)
	mv $(@D)/routed.part $@
	@test "$$(cat $(@D)/status)" = 0 || { echo "pnr seed $*: nextpnr-ecp5 failed, see $(@D)/pnr.log"; exit 1; }

pnr: $(FLOW)/cmx.json $(PLAN)
	$(MAKE) $(FLOW)/seed-$(SEED)/routed.json; status=$$?; cat $(FLOW)/seed-$(SEED)/summary.txt; exit $$status

# Four seeds side by side, each placed and routed on one core. Every seed is tabled, and the
# committed seed's routing is packed into a bitstream, whether or not a clock missed. A seed
# that misses a clock does not fail the target by itself; the release rule decides.
pnr-seeds: $(FLOW)/cmx.json $(PLAN)
	$(MAKE) -k -j4 $(foreach s,$(SEEDS),$(FLOW)/seed-$(s)/routed.json); status=0; \
	python3 flow/summary.py --expect $(CLOCKS) --table $(foreach s,$(SEEDS),$(FLOW)/seed-$(s)) \
	  > $(FLOW)/seeds.txt || status=1; cat $(FLOW)/seeds.txt; \
	python3 flow/seed_rule.py --committed $(FLOW)/seed-$(SEED) $(foreach s,$(filter-out $(SEED),$(SEEDS)),$(FLOW)/seed-$(s)) \
	  | tee -a $(FLOW)/seeds.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	ecppack --compress $(FLOW)/seed-$(SEED)/cmx.config $(FLOW)/cmx.bit || status=1; \
	exit $$status

# The release rule on fixed run folders: it must pass with the committed seed and one other
# met, and fail on a committed seed that misses a clock or hold, and on a seed not routed.
SEED_RULE_CASES := tests/cases/seed_rule

seed-rule-check:
	python3 flow/seed_rule.py --committed $(SEED_RULE_CASES)/met $(SEED_RULE_CASES)/missed $(SEED_RULE_CASES)/other_met
	! python3 flow/seed_rule.py --committed $(SEED_RULE_CASES)/missed $(SEED_RULE_CASES)/met $(SEED_RULE_CASES)/other_met
	! python3 flow/seed_rule.py --committed $(SEED_RULE_CASES)/hold $(SEED_RULE_CASES)/met
	! python3 flow/seed_rule.py --committed $(SEED_RULE_CASES)/met $(SEED_RULE_CASES)/missed $(SEED_RULE_CASES)/hold
	! python3 flow/seed_rule.py --committed $(SEED_RULE_CASES)/met $(SEED_RULE_CASES)/other_met $(SEED_RULE_CASES)/unrouted
	! python3 flow/seed_rule.py --committed $(SEED_RULE_CASES)/met $(SEED_RULE_CASES)/met

# LINT
lint-rtl: $(FLOW)/rtl.f
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module cmx_top flow/lint_waivers.vlt \
	  -f $(FLOW)/rtl.f $(wildcard sim/ecp5/*.v sim/ecp5/*.sv)

# PINS
pin-check: $(FLOW)/rtl.f
	python3 tools/pinplan.py --lpf $(FLOW)/check.lpf --rst $(FLOW)/check.rst
	diff -u constraints/cmx.lpf $(FLOW)/check.lpf
	diff -u doc/pins.rst $(FLOW)/check.rst
	python3 tools/pinplan.py --check --lpf constraints/cmx.lpf

# A known-bad copy of the LPF, with one pin used twice, a missing IO_TYPE and a pair
# moved to a B pad, must fail the check.
pin-check-bad:
	@mkdir -p $(FLOW)
	sed -e 's/SITE "N3"/SITE "K6"/' -e '/IOBUF PORT "flash_miso"/d' -e 's/SITE "H6"/SITE "H5"/' \
	  constraints/cmx.lpf > $(FLOW)/bad.lpf
	! python3 tools/pinplan.py --check --lpf $(FLOW)/bad.lpf

# TARGET LISTS FOR CI
.PHONY: list-lint list-test list-synth
list-lint:
	@echo $(LINT_TARGETS)
list-test:
	@echo $(TEST_TARGETS)
list-synth:
	@echo $(SYNTH_TARGETS)
