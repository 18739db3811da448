.. ============================================================================
.. occ_gate.rst : clock controllers of the final netlist with delays
.. ============================================================================

Clock Controllers with Delays
=============================

Both clock controllers and the cfg mux of the final netlist of commit
ce9751d were simulated with the layout's delays at the slow and the fast
corner (``make occ-gate``). Each controller gave exactly its programmed one
or two pulses at every phase of the ``scan_en`` fall, no pulse was short at
either level of the trees, and the cfg capture pulse followed the at-speed
pulses by about 40 ns. Both corners pass.

1 Set-up
--------

The SDF of each corner is written in a layout session of its own from
sign-off's extraction of that corner (slow_1p08V_125C at maximum RC,
fast_1p32V_m40C at minimum RC), with the drivers and loads of the capture
mode and its case analysis taken off. The whole netlist runs with the kit's
cell models and their specify blocks, from power-up through reset in func
mode, ten shift pulses and 320 captures. The captures sweep the fall of
``scan_en`` over one adc period in steps of 0.25 ns for each of the four
settings of ``occ_core_double`` and ``occ_adc_double``, with ``scan_en`` low
for its minimum of 160 ns.

The clocks are observed at each controller's output, at the cfg mux output
and at the clock pin of one register per domain after its tree. Each of
these is the latest ungated sink of its domain in capture at the slow
corner, as listed below.

======  ======================================  ================
Domain  Register                                Arrival (ns)
======  ======================================  ================
core    ``u_sync_ctrl.retune``                  2.640
adc     ``u_delay.filled``                      1.627
cfg     ``u_regs.band_hi[41]``                  2.332
======  ======================================  ================

The FFT domain is left out, because its gate follows a functional enable
that holds no loaded value in this run.

The trees pass rising and falling edges with slightly different delays, so
the functional clocks themselves reach the core register with a low time of
4.843 ns at the slow corner. Widths are therefore judged against the half
period less 0.25 ns. A pulse cut by the scan mux would be shortened by an
arbitrary part of its width, and the 0.25 ns steps of the sweep would show
such cuts well below that limit.

The first stage of each ``scan_en`` synchronizer samples an asynchronous
pin and fails its setup check at some phases. Notifiers are kept at rest,
so that the stage settles to one side instead of going unknown, and every
violation is listed. A width violation at any register, or any violation
at a controller cell other than those first stages, fails the run.

2 Results
---------

The narrowest high and low times in capture are listed below for each
point, in ns, with the shift times for the cfg domain, whose capture pulse
follows a long low time.

===========  ================  ================  ======
Point        Slow              Fast              Limit
===========  ================  ================  ======
core output  5.068 / 4.932     5.032 / 4.968     4.75
core leaf    5.168 / 4.832     5.069 / 4.931     4.75
adc output   10.063 / 9.937    10.028 / 9.972    9.75
adc leaf     10.072 / 9.928    10.035 / 9.965    9.75
cfg output   20.136 / 19.864   20.050 / 19.950   19.75
cfg leaf     20.129 / 19.871   20.049 / 19.951   19.75
===========  ================  ================  ======

The run figures of each corner are listed below.

=====================================  ================  ================
Figure                                 Slow              Fast
=====================================  ================  ================
Simulation time (4 threads)            21 to 29 s        18 to 28 s
SDF session                            3 to 4 s          3 to 4 s
Cells annotated                        54,521 of 54,521  54,521 of 54,521
Paths (IOPATH) applied                 212,074           212,074
Wires applied                          142,839 of        142,839 of
                                       142,925           142,925
Timing checks applied                  150,998           150,998
Cfg pulse after the last fast pulse    39.80 ns          39.98 ns
Violations, synchronizer first stages  32                0
Violations, other                      20                0
=====================================  ================  ================

The 86 wires left are those to the block's output ports, which no clock
passes. The 20 other violations at the slow corner lie at the first stages
of the two handshake acknowledges during reset and at 18 FFT registers when
``scan_en`` rises in func mode, ahead of the switch to test mode. The SDF
of a corner is the same to the byte when it is written again.

The run with ``scan_en`` low for 100 ns (``make occ-gate-bad``) fails at
both corners for the order of the pulses alone. The cfg capture pulse then
rises 70 ns after the fall, while the second adc pulse can end about 90 ns
after it::

  occ: cfg capture pulse at the leaves rises -0.20 ns after the last at-speed pulse, below 10.0 ns (scan_en fall at 2992.50 ns)
  OCC FAIL (488 errors)

3 Unchecked
-----------

The timer writes no delay for the set and reset arcs of the flops (8,480
rows) or for arcs from tied pins, so these run with zero delay. The reset
pins are held high in test mode, so no clock path uses them. A first stage
that resolves late is not modelled, although the sweep moves the fall of
``scan_en`` across each sampling edge, which gives the same pulse latency
one edge later. The SDF of each corner holds equal early and late values,
because sign-off's derates are not written into it.
