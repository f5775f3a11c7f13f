# Sourced by the flow after it reads the RTL, ahead of synthesis (SYNTH_CANONICALIZE_TCL).
#
# The frame-number decoder loads t3 = 10 x T3' + 1, an odd value, at every load (3GPP TS 45.002, Multiplexing and
# multiple access on the radio path, section 3.3.2), and t3 has no reset, so synthesis would take bit 0 for the
# constant 1 and drop its flip-flop. The RTL register still starts from any state, so its difference and partial sum
# then have no partner in the netlist for the register-by-register comparison with the RTL. An initial value of 0 on
# that bit alone tells synthesis that the flip-flop is not constant; the kit's flip-flops take no initial value, so
# nothing else changes. The bit costs one flip-flop and keeps the netlist equal to the RTL from every start state.
setattr -set init 7'bxxxxxx0 sch_decoder*/w:t3
