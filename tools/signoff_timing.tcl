# Delay calculation as sign-off's timer does it, sourced by scripts/worst_paths.tcl

# laypnr times the inputs of a gate that share one net as switching together, and adds to the arc's table delay
# for it. Sign-off's timer takes each input alone, so we turn that off to read sign-off's delays.
set_joint_inputs 0
