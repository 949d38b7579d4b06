# ECO margins of mazurka_ofd

# Sign-off's extraction reads somewhat slower edges and earlier hold than ours on the same
# wires. In run 006 it put 18 scan SI ends 1.9 ps short of the hold slack that we read, and in
# run 008, repaired to 2 ps, three ring inputs 0.35 ps short, so the ECO keeps hold 5 ps clear
# and slew 15% under each limit, as at global routing.
set slew_margin 15
set hold_margin 5
