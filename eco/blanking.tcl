# ============================================================================
# blanking.tcl : spare connections of the release 1.4 blanking change
# ============================================================================

# Existing nets that the change joins, each with its driver and, where the
# net is known by its load, that load
set start_nets {
  _04394_                                  _39432_/Y                                      {u_sync_ctrl.band\[0\]$_DFFE_PN0P_/D}
  net1736                                  {u_sync_ctrl.band\[0\]$_DFFE_PN0P_/Q}          -
  _04396_                                  _39434_/Y                                      {u_sync_ctrl.band\[1\]$_DFFE_PN0P_/D}
  net1739                                  {u_sync_ctrl.band\[1\]$_DFFE_PN0P_/Q}          -
  net1742                                  {u_sync_ctrl.band\[2\]$_DFFE_PN0P_/Q}          -
  _04398_                                  _39436_/Y                                      {u_sync_ctrl.band\[2\]$_DFFE_PN0P_/D}
  u_sync_ctrl.waited[6]                    {u_sync_ctrl.waited\[6\]$_DFFE_PN0P_/Q}        -
  u_sync_ctrl.waited[4]                    {u_sync_ctrl.waited\[4\]$_DFFE_PN0P_/Q}        -
  net12696                                 hold12766/X                                    _36655_/A1
  _01693_                                  _36732_/Y                                      hold12620/A
  u_sync_ctrl.since[7]                     {u_sync_ctrl.since\[7\]$_DFF_PN0_/Q}           {u_sync_ctrl.since\[8\]$_DFF_PN0_/SCD}
  clknet_leaf_8_clock_branch_core_6_2_net  clkbuf_leaf_8_clock_branch_core_6_2_net/X      {u_sync_ctrl.band\[0\]$_DFFE_PN0P_/CLK}
  reset_tree_u_core_rst_6_0_6_net          reset_tree_u_core_rst_6_0_6/X                  {u_sync_ctrl.since\[7\]$_DFF_PN0_/RESET_B}
  test_tree_scan_en_9_1_2_net              test_tree_scan_en_9_1_2/X                      test_tree_scan_en_9_0_5/A
}

# Spare pins and the nets that they take
set spare_pins {
  spare_17_2_xnor2      A        _04394_
  spare_17_2_xnor2      B        net1736
  spare_17_2_xnor2      Y        band_same_0
  spare_17_3_xnor2      A        _04396_
  spare_17_3_xnor2      B        net1739
  spare_17_3_xnor2      Y        band_same_1
  spare_17_2_inv        A        net1742
  spare_17_2_inv        Y        band_q_n_2
  spare_17_2_mux2_a     S        _04398_
  spare_17_2_mux2_a     A0       net1742
  spare_17_2_mux2_a     A1       band_q_n_2
  spare_17_2_mux2_a     X        band_differs_2
  spare_17_2_nand2      A        band_same_0
  spare_17_2_nand2      B        band_same_1
  spare_17_2_nand2      Y        band_differs_01
  spare_17_2_a21o       A1       band_differs_2
  spare_17_2_a21o       A2       band_differs_2
  spare_17_2_a21o       B1       band_differs_01
  spare_17_2_a21o       X        band_change
  spare_17_3_a21o       A1       u_sync_ctrl.waited[6]
  spare_17_3_a21o       A2       u_sync_ctrl.waited[4]
  spare_17_3_a21o       B1       blank_done
  spare_17_3_a21o       X        blank_hold
  spare_17_2_nor2b      A        band_change
  spare_17_2_nor2b      B_N      blank_hold
  spare_17_2_nor2b      Y        blank_next
  spare_17_2_flop_core  D        blank_next
  spare_17_2_flop_core  CLK      clknet_leaf_8_clock_branch_core_6_2_net
  spare_17_2_flop_core  RESET_B  reset_tree_u_core_rst_6_0_6_net
  spare_17_2_flop_core  SCE      test_tree_scan_en_9_1_2_net
  spare_17_2_flop_core  SCD      u_sync_ctrl.since[7]
  spare_17_2_flop_core  Q        blank_done
  spare_17_3_and2       A        net12696
  spare_17_3_and2       B        blank_done
  spare_17_3_and2       X        hit_open
  spare_17_3_inv        A        _01693_
  spare_17_3_inv        Y        compare_n
  spare_17_3_nand2      A        compare_n
  spare_17_3_nand2      B        blank_done
  spare_17_3_nand2      Y        compare_open
}

# Loads that leave their net for a new one
set moved_loads {
  _36655_                                A1   net12696              hit_open
  hold12620                              A    _01693_               compare_open
  {u_sync_ctrl.since\[8\]$_DFF_PN0_}     SCD  u_sync_ctrl.since[7]  blank_done
}
