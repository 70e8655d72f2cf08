# FAILING ENDPOINTS
# Every setup endpoint of a routed seed that misses its clock, from the SDF of the routed
# design loaded back into nextpnr. SEED_DIR names the routing, by default the committed seed
# of this tree's own flow, and ENDPOINTS_DIR takes the SDF and the listing. A design routed out of
# context needs ENDPOINTS_PNR with --out-of-context and a --period for each clock in
# ENDPOINTS_CLOCKS. The target fails when the listing cannot be made or the worst path of a
# clock differs from nextpnr's log, not because endpoints fail.
SEED_DIR          ?= $(FLOW)/seed-$(SEED)
ENDPOINTS_DIR     ?= $(SEED_DIR)
ENDPOINTS_PNR     ?= $(PNR)
ENDPOINTS_CLOCKS  ?= --lpf constraints/cmx.lpf
ENDPOINTS_OPTIONS ?=
ENDPOINTS_SDF      = $(ENDPOINTS_DIR)/routed.sdf
ENDPOINTS_RUN      = python3 flow/endpoints.py --routed $(SEED_DIR)/routed.json

.PHONY: timing-endpoints endpoints-bad endpoints-sdf

# The routed design is not a prerequisite, so that a changed netlist never starts a
# place and route of hours from here. The SDF is written again when it is older.
endpoints-sdf:
	@test -f $(SEED_DIR)/routed.json || { echo "timing-endpoints: no routed design in $(SEED_DIR)"; exit 1; }
	@mkdir -p $(ENDPOINTS_DIR)
	@test $(ENDPOINTS_SDF) -nt $(SEED_DIR)/routed.json || { \
	  echo "timing-endpoints: writing $(ENDPOINTS_SDF)"; \
	  $(ENDPOINTS_PNR) --json $(SEED_DIR)/routed.json --no-pack --no-place --no-route --sdf $(ENDPOINTS_SDF).part \
	    -l $(ENDPOINTS_DIR)/sdf.log > /dev/null 2>&1 || { tail -20 $(ENDPOINTS_DIR)/sdf.log; rm -f $(ENDPOINTS_SDF).part; exit 1; }; \
	  grep -q INTERCONNECT $(ENDPOINTS_SDF).part || { echo "timing-endpoints: no routed delays in the SDF"; exit 1; }; \
	  mv $(ENDPOINTS_SDF).part $(ENDPOINTS_SDF); }

timing-endpoints: endpoints-sdf
	$(ENDPOINTS_RUN) --sdf $(ENDPOINTS_SDF) --log $(SEED_DIR)/pnr.log $(ENDPOINTS_CLOCKS) $(ENDPOINTS_OPTIONS) \
	  > $(ENDPOINTS_DIR)/endpoints.txt; status=$$?; \
	awk '/^====/ { exit } { print }' $(ENDPOINTS_DIR)/endpoints.txt; \
	echo "timing-endpoints: listing in $(ENDPOINTS_DIR)/endpoints.txt"; exit $$status

# BAD INPUTS
# Each damaged input must stop the listing with its own message: an SDF line cut short, a
# missing SDF, no clock periods, and the first flip-flop's data checks moved to a clock
# pin that has no net. It needs a routed design, so it stays out of CI.
ENDPOINTS_BAD := $(ENDPOINTS_DIR)/bad

endpoints-bad: endpoints-sdf
	@mkdir -p $(ENDPOINTS_BAD)
	sed -E '0,/\(INTERCONNECT/ { /\(INTERCONNECT/ s/.{6}$$// }' $(ENDPOINTS_SDF) > $(ENDPOINTS_BAD)/cut.sdf
	! cmp -s $(ENDPOINTS_SDF) $(ENDPOINTS_BAD)/cut.sdf
	! $(ENDPOINTS_RUN) --sdf $(ENDPOINTS_BAD)/cut.sdf $(ENDPOINTS_CLOCKS) > /dev/null 2> $(ENDPOINTS_BAD)/cut.txt
	grep "unparsed SDF line" $(ENDPOINTS_BAD)/cut.txt
	! $(ENDPOINTS_RUN) --sdf $(ENDPOINTS_BAD)/missing.sdf $(ENDPOINTS_CLOCKS) > /dev/null 2> $(ENDPOINTS_BAD)/missing.txt
	grep "missing.sdf: no such file" $(ENDPOINTS_BAD)/missing.txt
	! $(ENDPOINTS_RUN) --sdf $(ENDPOINTS_SDF) > /dev/null 2> $(ENDPOINTS_BAD)/period.txt
	grep "has no period" $(ENDPOINTS_BAD)/period.txt
	awk '!done && /SETUPHOLD \((pos|neg)edge DI\) \(posedge CLK\)/ { sub(/posedge CLK\)/, "posedge CLKX)"); \
	  if (++count == 2) done = 1 } { print }' $(ENDPOINTS_SDF) > $(ENDPOINTS_BAD)/clock.sdf
	! cmp -s $(ENDPOINTS_SDF) $(ENDPOINTS_BAD)/clock.sdf
	! $(ENDPOINTS_RUN) --sdf $(ENDPOINTS_BAD)/clock.sdf $(ENDPOINTS_CLOCKS) > /dev/null 2> $(ENDPOINTS_BAD)/clock.txt
	grep "has no clock net on CLKX" $(ENDPOINTS_BAD)/clock.txt
	rm -f $(ENDPOINTS_BAD)/cut.sdf $(ENDPOINTS_BAD)/clock.sdf
