`verilator_config

// BEHAVIOURAL MODELS AND PLACEHOLDERS
lint_off -file "*sim/ecp5/*"
lint_off -rule ZERODLY -file "*sim/ecp5/*"
lint_off -file "*/stubs/*"

// PACKAGES
// Not every unit uses every constant of a package.
lint_off -rule UNUSEDPARAM -file "*_pkg.sv"

// UNUSED OUTPUTS
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/cmx_clocks.sv"
lint_off -rule PINCONNECTEMPTY -file "*" -match "*'wr_used'*"
lint_off -rule PINCONNECTEMPTY -file "*" -match "*'rd_used'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/cmx_link_rx.sv" -match "*'CFLAG'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/cmx_top.sv" -match "*'cal_*'*"

// POWER-ON VALUES
// These start from their configuration values, which is the power-on reset.
lint_off -rule PROCASSINIT -file "*rtl/top/cmx_resets.sv" -match "*power_on_count*"
lint_off -rule PROCASSINIT -file "*rtl/common/cmx_reset_sync.sv" -match "*chain*"

// BYTE OFFSETS
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgmt/cmx_flash_spi.sv" -match "*_index*"

// EVENT COUNTER
// Only one of the two count inputs is used in each configuration.
lint_off -rule UNUSEDSIGNAL -file "*rtl/mgmt/cmx_event_counter.sv" -match "*src_*"

// ALL RESETS
// Crossing pointers and reset synchronizers clear asynchronously on the all reset, and
// every other register clears synchronously.
lint_off -rule SYNCASYNCNET -file "*" -match "*rst_*_all*"

// SIMULATION VIEWS
// The rate profile reads the record buffers' encoded state, which the RTL itself does not use.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/cmx_core_sched.sv" -match "*'wr_state'*"
