# CROSSING FIFO TESTBENCH
FIFO_BUILD := $(BUILD)/fifo
FIFO_RTL   := rtl/common/cmx_sync_level.sv rtl/common/cmx_async_fifo.sv
FIFO_TB    := tb/common/cmx_async_fifo_previous.sv tb/common/tb_fifo.sv

.PHONY: test-fifo test-fifo-planted

$(FIFO_BUILD)/tb.vvp: $(FIFO_RTL) $(FIFO_TB) mk/common.mk
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s tb_fifo $(FIFO_RTL) $(FIFO_TB)

test-fifo: $(FIFO_BUILD)/tb.vvp
	timeout 300 vvp -n $< | tee $(FIFO_BUILD)/test.log | grep -E "^tb_fifo|FAIL"
	grep -q "^tb_fifo: PASS" $(FIFO_BUILD)/test.log

TEST_TARGETS += test-fifo test-fifo-planted

# PLANTED FAULTS
# Each copy of the FIFO must fail the testbench, and the named check must be among those
# that fire. The FIFO alone is edited, so the previous version stays the reference.
FIFO_FAULTS := room-early room-late room-idle capacity-short fetch-stale hold-ignored head-reload used-offset \
  ready-in-reset
FIFO_FAULT_EDIT_room-early    := s/to_gray(wr_bin + (DEPTH_LOG2 + 1)'(2));/to_gray(wr_bin + (DEPTH_LOG2 + 1)'(3));/
FIFO_FAULT_CHECK_room-early   := overflow
FIFO_FAULT_EDIT_room-late     := s/room <= wr_gray_inc != rd_gray_full;/room <= wr_gray != rd_gray_full;/
FIFO_FAULT_CHECK_room-late    := overflow
FIFO_FAULT_EDIT_room-idle     := s/room <= wr_gray != rd_gray_full;/room <= wr_gray_inc != rd_gray_full;/
FIFO_FAULT_CHECK_room-idle    := reference
FIFO_FAULT_EDIT_capacity-short := s/room <= wr_gray_inc != rd_gray_full;/room <= 1'b0;/; s/room <= wr_gray != rd_gray_full;/room <= wr_gray_inc != rd_gray_full;/
FIFO_FAULT_CHECK_capacity-short := cover
FIFO_FAULT_EDIT_fetch-stale   := s/fetch_gray <= to_gray(fetch_bin + 1'b1);/fetch_gray <= to_gray(fetch_bin);/
FIFO_FAULT_CHECK_fetch-stale  := order
FIFO_FAULT_EDIT_hold-ignored  := s/assign wr_ready = !hold_w \&\& room;/assign wr_ready = room;/
FIFO_FAULT_CHECK_hold-ignored := hold
FIFO_FAULT_EDIT_head-reload   := s/ \&\& (!rd_valid || rd_ready);/;/
FIFO_FAULT_CHECK_head-reload  := stable
FIFO_FAULT_EDIT_used-offset   := s/assign wr_used  = wr_bin - rd_bin_w;/assign wr_used  = wr_bin - rd_bin_w - 1'b1;/
FIFO_FAULT_CHECK_used-offset  := wr_used
# The hold's synchronizer clears to not held, as before, so wr_ready shows room in the reset.
FIFO_FAULT_EDIT_ready-in-reset  := s/\.RESET_VALUE({(DEPTH_LOG2 + 1)'(0), 1'b1})/.RESET_VALUE('0)/
FIFO_FAULT_CHECK_ready-in-reset := reset

# A bench that times out or stops without its error tally has caught nothing.
fifo-fault-%: $(FIFO_RTL) $(FIFO_TB) mk/common.mk
	rm -rf $(FIFO_BUILD)/fault-$* && mkdir -p $(FIFO_BUILD)/fault-$*
	sed -e "$(FIFO_FAULT_EDIT_$*)" rtl/common/cmx_async_fifo.sv > $(FIFO_BUILD)/fault-$*/cmx_async_fifo.sv
	! cmp -s rtl/common/cmx_async_fifo.sv $(FIFO_BUILD)/fault-$*/cmx_async_fifo.sv
	iverilog -g2012 -o $(FIFO_BUILD)/fault-$*/tb.vvp -s tb_fifo rtl/common/cmx_sync_level.sv \
	  $(FIFO_BUILD)/fault-$*/cmx_async_fifo.sv $(FIFO_TB)
	timeout 300 vvp -n $(FIFO_BUILD)/fault-$*/tb.vvp > $(FIFO_BUILD)/fault-$*/run.log 2>&1 || true
	grep -m 2 FAIL $(FIFO_BUILD)/fault-$*/run.log
	grep -q "^tb_fifo: FAIL, [0-9]* errors" $(FIFO_BUILD)/fault-$*/run.log
	grep -E " errors: .*$(FIFO_FAULT_CHECK_$*) [1-9]" $(FIFO_BUILD)/fault-$*/run.log

test-fifo-planted: $(addprefix fifo-fault-,$(FIFO_FAULTS))

# SNAPSHOT TESTBENCH
# A copy whose source side clears only at its own clock edges must be caught handing over
# a value from before an all reset that stopped the source clock.
SNAPSHOT_RTL := rtl/common/cmx_sync_level.sv rtl/common/cmx_snapshot.sv

.PHONY: test-snapshot test-snapshot-planted

test-snapshot: $(SNAPSHOT_RTL) tb/common/tb_snapshot.sv
	@mkdir -p $(FIFO_BUILD)
	iverilog -g2012 -o $(FIFO_BUILD)/snapshot.vvp -s tb_snapshot $(SNAPSHOT_RTL) tb/common/tb_snapshot.sv
	timeout 300 vvp -n $(FIFO_BUILD)/snapshot.vvp | tee $(FIFO_BUILD)/snapshot.log | grep -E "^tb_snapshot|FAIL"
	grep -q "^tb_snapshot: PASS" $(FIFO_BUILD)/snapshot.log

test-snapshot-planted: $(SNAPSHOT_RTL) tb/common/tb_snapshot.sv
	@mkdir -p $(FIFO_BUILD)/snapshot-planted
	sed -e 's/always_ff @(posedge src_clk or posedge src_rst)/always_ff @(posedge src_clk)/; s/cmx_sync_level #(.ASYNC_RESET(1.b1)) sync_request/cmx_sync_level sync_request/' \
	  rtl/common/cmx_snapshot.sv > $(FIFO_BUILD)/snapshot-planted/cmx_snapshot.sv
	! cmp -s rtl/common/cmx_snapshot.sv $(FIFO_BUILD)/snapshot-planted/cmx_snapshot.sv
	iverilog -g2012 -o $(FIFO_BUILD)/snapshot-planted/tb.vvp -s tb_snapshot rtl/common/cmx_sync_level.sv \
	  $(FIFO_BUILD)/snapshot-planted/cmx_snapshot.sv tb/common/tb_snapshot.sv
	timeout 300 vvp -n $(FIFO_BUILD)/snapshot-planted/tb.vvp > $(FIFO_BUILD)/snapshot-planted/run.log 2>&1 || true
	grep -m 2 FAIL $(FIFO_BUILD)/snapshot-planted/run.log
	grep -E "^tb_snapshot errors: stale [1-9]" $(FIFO_BUILD)/snapshot-planted/run.log

TEST_TARGETS += test-snapshot test-snapshot-planted
