# The RTL of the image elaborated and flattened, without FSM recoding or technology mapping,
# for the check that every synchronizer takes its input straight from a flip-flop
# (tools/sync_sources.py). Enables and synchronous resets are folded into the flip-flops,
# so that the data input of each register is the signal that the RTL gives it.
set flow $::env(FLOW)
set out  $::env(SYNC_JSON)

yosys read_slang -f $::env(SYNC_FILES) -f $flow/primitives.f --top cmx_top
yosys script $flow/primitives.ys
yosys hierarchy -check -top cmx_top
yosys proc
yosys flatten
yosys opt_clean
yosys opt_dff
yosys opt_clean
yosys write_json $out
