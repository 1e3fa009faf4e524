# rxeq_top, implementation constraints of the clock-tree and route stages. Units: ps, fF.
# The functional SDC with two margins for what the estimate of those stages misses against the
# extraction of the routed top. On the top of commit 6751a87 the second global route read
# -5.8 ps of setup at SS and OpenRCX on the routed database -65.7 ps, on the same worst paths
# (runs/clean_signoff.rst); and 135 pins were over the library's 320 ps slew at SS (a flop's QN
# into 42.7 fF of wire, a BUFx10 into 72 scan-enable pins), which the repair at global route had
# not seen. The ECO stage and sign-off time the routed top with rxeq_top.func.sdc alone.
source $::rxeq_root/constraints/rxeq_top.func.sdc
# 26 ps of the functional SDC and 40 ps of margin
set_clock_uncertainty -setup 66 [get_clocks clk]
# 250 ps, against the library's 320 ps
set_max_transition 250 [current_design]
