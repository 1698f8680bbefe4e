# Sourced by the flow's synthesis right after the RTL is read (SYNTH_CANONICALIZE_TCL).
# Arrays of registers become single registers here, before any optimisation: memory_map then names
# each word after its array and index as the RTL has them (distance[2] ... distance[8]). Left to the
# later passes, a shift array such as distance was widened into one word 'distance[0]' of 63 bits,
# and the sign-off's comparison with the RTL found no partner for about 2,400 registers.
yosys proc -norom
memory_collect
memory_map
