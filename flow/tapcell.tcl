# ============================================================================
# tapcell.tcl
# Well taps and end caps
# ============================================================================

source flow/load.tcl
source flow/settings.tcl

read_stage 2_2_scan ss

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo \
  -row_min_width  $min_row_width

write_stage 2_3_tapcell
