# TAP CELLS
# Rows are cut around every macro and its halo, and pieces shorter than
# FRL_TAP_ROW_MIN go. Those pieces lie in the blocked pin channels, where their
# end caps could not be legal.
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(FRL_TAP_ROW_MIN)

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
