# Colusa-BPD synthesis hook (SYNTH_CANONICALIZE_TCL), sourced by Yosys after the design is read
#
# Without it, opt_merge folds the equal control registers of lanes 1 to 7 into lane 0's, and memory_share
# widens small register arrays into one word, so 7,259 of 13,285 RTL registers had no partner in the
# netlist and the rtl comparison of the first whole sign-off run failed (runs/first_signoff.rst).

# Register arrays as flops, before memory_share can widen them into one word
memory_collect
memory_map

# Equal registers of different lanes stay apart, so the netlist keeps every RTL register
setattr -set keep 1 {t:$dff} {t:$dffe} {t:$sdff} {t:$sdffe} {t:$sdffce} {t:$adff} {t:$adffe} {t:$aldff}
