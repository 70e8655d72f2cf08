set flow $::env(FLOW)
set out  $::env(SYNC_JSON)

yosys read_slang -f $::env(SYNC_FILES) -f $flow/primitives.f --top cmx_top
yosys script $flow/primitives.ys
yosys hierarchy -check -top cmx_top
yosys proc
yosys flatten
yosys opt_clean
# Enables and synchronous resets go into the flip-flops, so that each D input is the RTL's.
yosys opt_dff
yosys opt_clean
yosys write_json $out
