# Murphi models, run by make model outside CI. Each model must finish clean
# within five minutes, and each broken rule must be caught.

LINK_BREAKS := BREAK_FLUSH_AT_RETRAIN BREAK_NO_DRAIN BREAK_NO_STARTED_FLAG BREAK_EARLY_POP BREAK_UNDRAWN_START
# The two-sector runs are split in halves by the sector of the first command,
# and their broken rules run on the first half.
PIPELINE_BREAKS := BREAK_TRIM_UNORDERED BREAK_OLD_ENTRY_EARLY BREAK_READ_NO_WAIT BREAK_SHORT_SETTLE \
  BREAK_POP_AT_INTAKE BREAK_EARLY_INTAKE
# Broken rules that only a chain of three commands shows
PIPELINE_CHAIN_BREAKS := BREAK_NO_COPIES
# Broken rules of the map fills, the READ pick and the priority of released
# waiters, shown by READs of stored sectors
PIPELINE_READ_BREAKS := BREAK_NO_LIST_CHECK BREAK_RESUME_NO_DECODER BREAK_LOWEST_READ_PICK BREAK_NO_PRIORITY
# Broken rules that only a full fill list shows
PIPELINE_ONE_FILL_BREAKS := BREAK_NO_SLOT_GATE
# Broken rules of a storage reset with a map read out
PIPELINE_RESET_BREAKS := BREAK_RESET_KEEPS_LIST

.PHONY: model-check
model-check:
	BUILD=$(abspath $(BUILD)) models/run.sh link
	@for s in $(LINK_BREAKS); do BUILD=$(abspath $(BUILD)) models/run.sh link $$s || exit 1; done
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline FIRST_ON_SECTOR_ONE
	@for s in $(PIPELINE_BREAKS); do BUILD=$(abspath $(BUILD)) models/run.sh pipeline $$s || exit 1; done
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline CHAIN_OF_THREE
	@for s in $(PIPELINE_CHAIN_BREAKS); do BUILD=$(abspath $(BUILD)) models/run.sh pipeline CHAIN_OF_THREE $$s || exit 1; done
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline READ_PICK
	@for s in $(PIPELINE_READ_BREAKS); do BUILD=$(abspath $(BUILD)) models/run.sh pipeline READ_PICK $$s || exit 1; done
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline STORAGE_RESET
	@for s in $(PIPELINE_RESET_BREAKS); do BUILD=$(abspath $(BUILD)) models/run.sh pipeline STORAGE_RESET $$s || exit 1; done
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline ONE_FILL
	BUILD=$(abspath $(BUILD)) models/run.sh pipeline ONE_FILL FIRST_ON_SECTOR_ONE
	@for s in $(PIPELINE_ONE_FILL_BREAKS); do BUILD=$(abspath $(BUILD)) models/run.sh pipeline ONE_FILL $$s || exit 1; done

MODEL_TARGETS += model-check
