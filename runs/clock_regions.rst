.. ============================================================================
.. clock_regions.rst : clock buffers in their regions, shorter gated branches
.. ============================================================================

Clock buffers in their regions
==============================

The run "Fixes, 20% limit margin" was rebuilt from a clean checkout with the
same scripts and gave the same figures to the last digit. Its core clock
missed the 2.7 ns insertion target in capture (2.877 ns) and shift
(2.720 ns), and the adc domain missed it in shift (2.794 ns). Its adc clock
pins had already failed sign-off's slew limit at the typical corner.

1 Causes
--------

The slowest adc clock pins hang on leaves that stood east of the adc region.
A leaf of six raw FIFO registers at x = 158 to 200 um was placed at
x = 902 um and drove 0.165 pF with a slew of 0.273 ns::

  6    0.165    0.273    0.308   21.333 ^ clkbuf_leaf_32_clock_branch_adc_0_1_net/X (sg13g2_buf_4)

The region is exclusive and only 22% full. The tree builder and every repair
add their buffers to no group, so legalization pushes each new buffer that
stands in the region out of it, to the nearest free site past its east edge
at x = 845 um. The same happened to 980 repair buffers at placement.

The latest core sinks hang on the FFT and detector gate, whose branches
take more stages than the others. The clock path to the latest sink in func
is given below (slow corner, early delays)::

  clock_trunk_core_clk_core_2/X (sg13g2_buf_16)                   10.457
  u_occ_core.u_mode_mux.u_cell/X (sg13g2_mux2_2)                  10.642
  clock_root_core_1/X (sg13g2_buf_16)                             10.831
  u_fft_gate.u_cell/GCLK (sg13g2_slgcp_1)                         11.066
  clock_root_core_gated_1/X (sg13g2_buf_16)                       11.272
  clock_branch_core_gated_2_1/X (sg13g2_buf_16)                   11.423
  clock_branch_core_gated_2_2/X (sg13g2_buf_16)                   11.523
  ...
  u_fft.u_stage_4.g_sram.sram_addr[0]$_DFF_P_/CLK                 12.307

The gate stood behind the core root buffer, and each gated band had two
trunk stages because the farthest band of the gate was 1,278 um away, just
over one 1,250 um step. The band of the latest sink lies only 330 um from
the gate. The ungated branches were 0.6 to 1.0 ns early and were padded by
the balance step.

2 Fixes
-------

* Before each legalization every ungrouped cell that stands in a region
  joins that region's group, in every stage from placement to the ECO.
* After the tree builder, each tree buffer whose loads lie in a region
  moves to their centroid, leaves first, and so joins that region (248
  buffers).
* The FFT and detector gate takes its clock from the core controller's
  output, ahead of the root buffer.
* Each band's trunk has as many stages as its own distance needs, and the
  balance step brings the nearer bands up to the latest.

3 Results
---------

The figures before and after are listed below, at the slow corner with the
flow's extraction unless stated otherwise. Sign-off's figures come from
``signoff run --only slack,electrical,clocks`` on each layout.

=====================================  ========================  ========================
Figure                                 Fixes, 20% limit margin   Regions, gated root
=====================================  ========================  ========================
Core insertion, func                   2.550 ns                  2.260 ns
Core insertion, shift                  2.720 ns                  2.466 ns
Core insertion, capture                2.877 ns                  2.578 ns
adc insertion, func / shift            1.516 / 2.794 ns          1.299 / 2.465 ns
Skew core / adc / cfg                  0.383 / 0.288 / 0.103     0.259 / 0.237 / 0.108
Setup WNS, func, after the ECO         +0.781 ns                 +0.515 ns
Hold WNS after the ECO, every mode     +0.113 ns                 +0.111 ns
Global route overflow                  241 tracks                383 tracks
Detailed route violations              0                         0
Sign-off slack                         pass                      pass (setup +0.309 ns,
                                                                 hold +0.093 ns)
Sign-off electrical                    fail, 2 pins (first       pass
                                       layout of that scripts)
Sign-off clocks                        fail, slew 221 ps         pass (slew and port skew)
Utilization                            50.9%                     50.4%
=====================================  ========================  ========================

Setup is 0.27 ns tighter, because the gated FFT and detector registers are
now clocked earlier against the ungated logic that feeds them. The worst
paths still meet the period with 0.3 ns to spare in sign-off.

4 Outline
---------

The routed design holds 990,570 um2 of standard cells and 824,987 um2 of
SRAM. At 52% utilization and 4:1 with the same core margins, these give a
die of 3,779.6 by 944.9 um (3,571,328 um2). A trial at 3,780 by 945 um
stopped in the grid stage::

  [ERROR PSM-0069] Check connectivity failed on VSS.
  [WARNING PSM-0038] Unconnected shape on net VSS at (4.800um, 597.020um) - (844.800um, 597.460um), layer: Metal1.

The rail below the delay buffer macro runs from the core's west edge to the
halo of the next column, and its via stacks under the macro's pin edge are
cleared so that the router reaches the pins. Its only other stack would be
at the TopMetal1 strap in the channel at x = 818.6 um, which is VDD. With
249 rows, as at 960 um, that rail is VDD; with 246 it is VSS. The outline
was therefore taken at 245 rows, 3,764.64 by 941.22 um, which keeps 4:1.

===============================  ==============================  ==============================
Figure                           Regions, gated root             Outline 3,765 by 941 um
===============================  ==============================  ==============================
Die                              3,840 by 960 um                 3,764.64 by 941.22 um
Utilization                      50.4%                           52.1%
Global route overflow            383 tracks                      146 tracks
Detailed route violations        0                               0
Setup WNS, func, after the ECO   +0.515 ns                       +0.521 ns
Hold WNS after the ECO           +0.111 ns                       +0.093 ns
Core insertion, func / capture   2.260 / 2.578 ns                2.132 / 2.456 ns
adc insertion, shift             2.465 ns                        2.296 ns
Skew core / adc / cfg            0.259 / 0.237 / 0.108 ns        0.271 / 0.204 / 0.081 ns
===============================  ==============================  ==============================

The smaller core carries less overflow, because the macro row's channels
are shorter and the logic band is denser next to them. Its cells and SRAMs
give an outline of 3,767.8 by 942.0 um (3,549,109 um2) at 52% and 4:1.
