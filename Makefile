# Top-level make. Each area adds its own rules in mk/*.mk and appends to
# LINT_TARGETS, TEST_TARGETS, SYNTH_TARGETS and FULL_TARGETS.

BUILD ?= build
SHELL := /bin/bash
export TMPDIR ?= /tmp

LINT_TARGETS :=
TEST_TARGETS :=
SYNTH_TARGETS :=
FULL_TARGETS :=
MODEL_TARGETS :=

.PHONY: all lint test synth ci full model clean test-prerequisites
all: test

# The model library comes first, because other areas name it as a prerequisite.
include mk/model_cpp.mk
include $(filter-out mk/model_cpp.mk,$(sort $(wildcard mk/*.mk)))

lint: $(LINT_TARGETS)
test:
	TEST_PREREQUISITES=test-prerequisites python3 tools/run_tests.py $(TEST_TARGETS)
synth: $(SYNTH_TARGETS)
# Synthesis runs beside the lint and test targets, each in its own make.
ci:
	$(MAKE) --no-print-directory flow-filelist
	TEST_PREREQUISITES=test-prerequisites python3 tools/run_tests.py $(SYNTH_TARGETS) -- $(LINT_TARGETS) $(TEST_TARGETS)
# The release runs go side by side in one make of FULL_JOBS jobs. Place and route and the
# netlist smoke test are the two longest, so they are started first.
FULL_JOBS  ?= 8
FULL_FIRST := pnr-seeds netlist-smoke

full:
	/usr/bin/time -f "full: %e s elapsed" $(MAKE) --no-print-directory -k -j$(FULL_JOBS) \
	  $(FULL_FIRST) $(filter-out $(FULL_FIRST),$(FULL_TARGETS))

# The test targets run side by side, so the binaries that several of them share are
# built first, once.
test-prerequisites: $(MODEL_LIB) $(TOPTB_SIM) $(TOPTB_SMALL_SIM) $(CORE_TB) $(CORE_TB_ENGINES) \
                    $(COMPRESS_SIM) $(DECOMPRESS_SIM)
model: $(MODEL_TARGETS)

clean:
	rm -rf $(BUILD)/*
