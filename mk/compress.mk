# COMPRESSION ENGINE

COMPRESS_BUILD := $(BUILD)/compress
COMPRESS_RTL   := rtl/common/cmx_pkg.sv $(sort $(wildcard rtl/compress/*.sv))
COMPRESS_CELLS := sim/ecp5/CCU2C.sv
COMPRESS_MODEL := model/cmx_model.cpp model/cmx_allocator.cpp
COMPRESS_CASES := tests/cases/compress/directed.bin $(wildcard tests/cases/corpus/*.bin)
COMPRESS_SIM   := $(COMPRESS_BUILD)/sim/Vcmx_compress_engine

TEST_TARGETS += test-compress test-compress-fault test-compress-carry
FULL_TARGETS += compress-ooc

.PHONY: test-compress test-compress-fault test-compress-carry compress-ooc compress-region

# TESTBENCH
$(COMPRESS_SIM): $(COMPRESS_RTL) $(COMPRESS_CELLS) tb/compress/tb_compress.cpp $(COMPRESS_MODEL) model/cmx_model.h
	@mkdir -p $(COMPRESS_BUILD)
	verilator --cc --exe --build -j 4 -Wno-fatal --top-module cmx_compress_engine \
	  -Mdir $(COMPRESS_BUILD)/sim -o Vcmx_compress_engine \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" \
	  $(COMPRESS_RTL) $(COMPRESS_CELLS) $(abspath tb/compress/tb_compress.cpp $(COMPRESS_MODEL)) > $(COMPRESS_BUILD)/verilate.log

# The committed directed sectors must be exactly what their generator writes,
# and Icarus must accept the engine as well as Verilator.
test-compress: $(COMPRESS_SIM)
	iverilog -g2012 -s cmx_compress_engine -o $(COMPRESS_BUILD)/engine.vvp $(COMPRESS_RTL) $(COMPRESS_CELLS) 2> $(COMPRESS_BUILD)/iverilog.log
	python3 tests/cases/compress/gen_directed.py --out $(COMPRESS_BUILD)/directed.bin
	cmp tests/cases/compress/directed.bin $(COMPRESS_BUILD)/directed.bin
	$(COMPRESS_SIM) --random 300 --seed 1 --stall 30 $(COMPRESS_CASES)

# PLANTED FAULT
# A copy of the engine with the long-match boundary moved from 18 to 19 must fail the comparison.
COMPRESS_FAULT := $(COMPRESS_BUILD)/fault
COMPRESS_FAULT_SIM := $(COMPRESS_FAULT)/sim/Vcmx_compress_engine

$(COMPRESS_FAULT_SIM): $(COMPRESS_RTL) $(COMPRESS_CELLS) tb/compress/tb_compress.cpp $(COMPRESS_MODEL) model/cmx_model.h
	@mkdir -p $(COMPRESS_FAULT)/rtl
	cp $(COMPRESS_RTL) $(COMPRESS_FAULT)/rtl/
	sed -i 's/event_length >= 9.d18;/event_length >= 9'"'"'d19;/' $(COMPRESS_FAULT)/rtl/cmx_compress_stream.sv
	! cmp -s rtl/compress/cmx_compress_stream.sv $(COMPRESS_FAULT)/rtl/cmx_compress_stream.sv
	verilator --cc --exe --build -j 4 -Wno-fatal --top-module cmx_compress_engine \
	  -Mdir $(COMPRESS_FAULT)/sim -o Vcmx_compress_engine \
	  -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/model" \
	  $(addprefix $(COMPRESS_FAULT)/rtl/,$(notdir $(COMPRESS_RTL))) $(COMPRESS_CELLS) \
	  $(abspath tb/compress/tb_compress.cpp $(COMPRESS_MODEL)) > $(COMPRESS_FAULT)/verilate.log

test-compress-fault: $(COMPRESS_FAULT_SIM)
	! $(COMPRESS_FAULT_SIM) --random 20 --seed 1 $(COMPRESS_CASES)

# CARRY CELL MODEL
# The simulations run the engine's carry chains on the CCU2C model of sim/ecp5, so that
# model must give the outputs of the Yosys library cell for every parameter set that the
# elaborated engine uses. A copy whose generate term reads C and D must fail.
COMPRESS_CARRY := $(COMPRESS_BUILD)/carry

$(COMPRESS_CARRY)/engine.json: $(COMPRESS_RTL) $(COMPRESS_CELLS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/elaborate.log -p "read_slang $(COMPRESS_RTL) $(COMPRESS_CELLS) --blackboxed-module CCU2C \
	  --top cmx_compress_engine; write_json $@"

test-compress-carry: $(COMPRESS_CARRY)/engine.json tb/compress/carry_check.py
	python3 tb/compress/carry_check.py $< --work $(COMPRESS_CARRY)
	sed 's/lut(INIT0, A0, B0, 1.b0, 1.b0)/lut(INIT0, A0, B0, C0, D0)/' $(COMPRESS_CELLS) > $(COMPRESS_CARRY)/CCU2C_bad.sv
	! cmp -s $(COMPRESS_CELLS) $(COMPRESS_CARRY)/CCU2C_bad.sv
	! python3 tb/compress/carry_check.py $< --model $(COMPRESS_CARRY)/CCU2C_bad.sv --work $(COMPRESS_CARRY)/bad
	grep -q "model found: FAIL" $(COMPRESS_CARRY)/bad/carry_check.log

# OUT-OF-CONTEXT TIMING
# The engine alone at 120 MHz, a third above the core clock, on four seeds
# with the static placer of the image. HeAP left the engine with its carry
# chains unrouted after 55 minutes (runs/compress-area.md), so it is not run.
# nextpnr exits with an error when a run misses, so its log is kept and the
# summary judges. Every run must be routed and report the clock, and three
# must reach 120 MHz.
COMPRESS_OOC   := $(COMPRESS_BUILD)/ooc
COMPRESS_RUNS  := static-1 static-2 static-3 static-4
COMPRESS_PNR   := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 120

$(COMPRESS_OOC)/engine.json: $(COMPRESS_RTL) $(COMPRESS_CELLS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/synth.log -p "read_slang $(COMPRESS_RTL) $(COMPRESS_CELLS) --blackboxed-module CCU2C \
	  --top cmx_compress_engine; \
	  synth_ecp5 -nowidelut -top cmx_compress_engine -json $@; tee -q -o $(@D)/stat.txt stat"

$(COMPRESS_OOC)/%/pnr.log: $(COMPRESS_OOC)/engine.json
	@mkdir -p $(@D)
	-$(COMPRESS_PNR) --json $< --seed $(lastword $(subst -, ,$*)) \
	  $(if $(findstring static,$*),--placer static) \
	  --report $(@D)/report.json -l $(@D)/pnr.log.part > /dev/null 2>&1
	mv $(@D)/pnr.log.part $@

compress-ooc: $(COMPRESS_OOC)/engine.json
	$(MAKE) --no-print-directory -j4 $(foreach run,$(COMPRESS_RUNS),$(COMPRESS_OOC)/$(run)/pnr.log)
	grep -E "LUT4|TRELLIS_FF|DP16KD" $(COMPRESS_OOC)/stat.txt
	python3 tb/compress/ooc_summary.py --target 120 --need 3 $(foreach run,$(COMPRESS_RUNS),$(COMPRESS_OOC)/$(run))

# PLACEMENT IN THE PLANNED REGION
# The engine alone, with every cell held to the rectangle of one compression engine in
# the floorplan, placed by HeAP without routing. The target fails if the region has fewer
# sites than cells or if the placer cannot legalise (runs/engine-legalisation.md).
COMPRESS_REGION ?= 2,40,63,93

compress-region: $(COMPRESS_OOC)/engine.json
	@mkdir -p $(COMPRESS_BUILD)/region
	CMX_REGION=$(COMPRESS_REGION) nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
	  --freq 120 --placer heap --threads 2 --seed 1 --no-route --pre-place flow/engine_region.py \
	  --json $< -l $(COMPRESS_BUILD)/region/pnr.log > $(COMPRESS_BUILD)/region/pnr.out 2>&1 || \
	  { grep -E "ERROR|engine_region" $(COMPRESS_BUILD)/region/pnr.out | tail -5; exit 1; }
	grep -E "engine_region|HeAP Placer Time" $(COMPRESS_BUILD)/region/pnr.out

# READ-DURING-WRITE CHECK
# The engine RAM has no bypass, so its simulation check must report a read of the word
# being written, and only that.
test-compress-ram-check: rtl/compress/cmx_compress_ram.sv tb/compress/tb_ram_check.sv
	@mkdir -p $(COMPRESS_BUILD)/ram-check
	iverilog -g2012 -o $(COMPRESS_BUILD)/ram-check/tb.vvp -s tb_ram_check $^
	vvp -n $(COMPRESS_BUILD)/ram-check/tb.vvp > $(COMPRESS_BUILD)/ram-check/run.log 2>&1
	cat $(COMPRESS_BUILD)/ram-check/run.log
	! grep -q FAIL $(COMPRESS_BUILD)/ram-check/run.log
	test "$$(grep -c 'read in the cycle it is written' $(COMPRESS_BUILD)/ram-check/run.log)" = 1
	sed -n '/collision next/,$$p' $(COMPRESS_BUILD)/ram-check/run.log | grep -q "word 7 read"

TEST_TARGETS += test-compress-ram-check
