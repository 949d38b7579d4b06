# ECO margins of mazurka_ofd

# The ECO reads the same extraction as sign-off, so hold keeps only 2 ps for the wires that
# its own incremental routing changes, and slew 15% under each limit, as at global routing.
set slew_margin 15
set hold_margin 2
