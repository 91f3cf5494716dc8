# REGISTER ARRAYS
# Unpacked register arrays are mapped to flip-flops here, before synth's
# memory pass can merge their ports and widen them (r_syndrome would become
# three 28-bit words). Each flop then keeps its RTL index, which the rtl
# check pairs by name.
memory_collect
memory_map
opt_clean
