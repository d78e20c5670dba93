# Well taps

# Cut the rows back from every macro by its halo, then tap every row
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
