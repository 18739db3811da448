# ============================================================================
# fft_restart.tcl : spare connections of the release 1.5 FFT restart
# ============================================================================

# Existing nets that the change joins, each with its driver and, where the
# net is known by its load, that load. Synthesis inverted the restart once,
# in _36370_, ahead of the repair buffers that carry it to the FFT and the
# detector; the scan path keeps the register's own output.
set start_nets {
  u_sync_ctrl.fft_restart          {u_sync_ctrl.fft_restart$_DFF_PN0_/Q}  _36370_/A
  reset_tree_core_link_3_0_2_net   reset_tree_core_link_3_0_2/X           -
}

# Spare pins and the nets that they take
set spare_pins {
  spare_16_3_inv    A  u_sync_ctrl.fft_restart
  spare_16_3_inv    Y  fft_restart_n
  spare_16_3_nand2  A  reset_tree_core_link_3_0_2_net
  spare_16_3_nand2  B  fft_restart_n
  spare_16_3_nand2  Y  fft_hold
}

# Loads that leave their net for a new one
set moved_loads {
  _36370_  A  u_sync_ctrl.fft_restart  fft_hold
}
