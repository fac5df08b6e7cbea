# The platform bars its weak cells by the pattern *xp*, which takes the delay
# cells with them. Hold repair gets them back, so that one delay cell stands
# for the two or three buffers that an input or scan path would need.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
