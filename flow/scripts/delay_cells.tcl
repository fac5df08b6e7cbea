# The platform bars its weak cells by the pattern *xp*, which takes the delay
# cells with them. Hold repair gets them back, so that one delay cell stands
# for the two or three buffers that an input or scan path would need. The RVT
# twin gives about 6 ps more at the fast corner (34 against 28 ps unloaded),
# which takes most input ports' misses of 20 to 27 ps past the repair margin
# with one cell instead of two.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
