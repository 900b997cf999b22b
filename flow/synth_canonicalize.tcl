# Keep every state register in its RTL encoding
#
# Synthesis would otherwise extract state machines and re-encode them,
# and the registers of the netlist would then no longer match those of
# the RTL one to one, which the register match of the RTL check needs.
# Marking every wire with fsm_encoding "none" keeps them out of FSM
# extraction; the logic stays as written.
setattr -set fsm_encoding {"none"} w:*
