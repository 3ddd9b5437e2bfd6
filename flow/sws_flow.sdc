source flow/sws_func.sdc

# repair target
# The kit allows 2.5 ns transitions, which left single-drive gates carrying 100 to 120 fF of wire
# at 1.2 to 2.0 ns on route-10's worst paths. The flow holds every pin to 1.0 ns, about a seventh
# of the period, so that repair buffers such nets. Sign-off keeps the kit's limit.
set ::flow_max_transition 1.0
set_max_transition $::flow_max_transition [current_design]
