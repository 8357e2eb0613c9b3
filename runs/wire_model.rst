Wire estimates before routing, and hold on the cavity sample pins
=================================================================

Before routing, the flow times placement (``5_place``), the clock tree
(``6_clock``) and global routing (``7_global_route``) on estimated wires,
and every repair there works from those estimates. From ``8_route`` on the
wires are extracted with the kit's OpenRCX rules, sign-off's via
resistances and its capacitance scale (1.12 at slow, 0.88 at fast). We
wanted the estimated stages to give each of sign-off's worst endpoints its
sign-off slack within about 0.1 ns. All runs here start from af1ecfb, and
every sign-off figure is from ``signoff run ... --only timing`` on the
routed layout of the same run.

Cause
-----

Three things stood between the estimated stages and sign-off.

The flow read the kit's cell Liberty (revision 0.1.4), and sign-off reads
the flow platform's (revision 0.1.3). Eleven cells differ between the two,
among them ``a21oi``, ``a22oi``, ``o21ai`` and the scan flops. On the
partition's worst register path (``fw[27]`` to
``u_canceller.g_cancel.u_product_b.high[25]``) the routed layout with
sign-off's own parasitics read +0.862 ns with the kit's Liberty and
+1.137 ns with the platform's, against sign-off's +1.138 ns. So even the
routed stages read up to 0.4 ns below sign-off on setup.

The estimates took the platform's ``setRC.tcl``. Its values are fitted to
another extraction, and they are far from what sign-off extracts on this
layout:

=========== =============================== ===============================
Layer       setRC.tcl (ohm/um, fF/um)       sign-off's extraction, nominal
=========== =============================== ===============================
Metal2      2.54, 0.169                     0.44, 0.13 to 0.15
Metal3      1.54, 0.183                     0.44, 0.19 to 0.20
Metal4      0.63, 0.166                     0.44, 0.11 to 0.13
Metal5      0.68, 0.086                     0.44, 0.16 to 0.18
TopMetal1   0, 0                            0.011, about 0.10
Via1 to 4   2 ohm                           20 ohm
=========== =============================== ===============================

Vias carry about 87% of the wire resistance in the partition (190,853
vias against 1.3 m of wire), and the estimate put a tenth of their
resistance on them. TopMetal1, which the top routes on, cost nothing, and
no corner had its capacitance scale. Summed over nets, the global-route
estimate read the capacitance of nets above 80 fF 16% below sign-off at
the slow corner, and the resistance of nets under 20 fF at a third to a
half of sign-off's.

The router's own extraction reads 3.6% more capacitance than sign-off's
OpenRCX on the same wires (resistance agrees to 0.5%). That costs up to
0.1 ns on the output paths, so ``8_route`` reads slightly below sign-off
there.

Fix
---

* The flow reads the platform's cell Liberty, as sign-off does
  (``flow/lib/kit.tcl``). The SRAM views were already equal.
* ``set_wire_model`` in ``flow/lib/common.tcl`` replaces ``setRC.tcl``.
  Each layer gets the rules' resistance of a minimum-width wire and the
  mean capacitance per um that sign-off's extraction gave the routed wires
  of both levels (a least-squares fit of each net's capacitance to its
  routed length per layer, from the routed DEF). TopMetal1 carries under
  1% of the top's wire, too little for a fit, so it has the rules' value
  for a wire over Metal5 with no neighbour within 5 um. Vias get sign-off's
  resistances. Placement gets one value per direction, weighted by the
  routed length on each layer.
* Every corner gets the slow scale of 1.12. ``set_layer_rc -corner``
  is accepted, but once two corners carry different values the estimator
  builds other trees for short nets, whose capacitance then read about
  twice sign-off's at both corners. The fast corner therefore reads its
  wires 27% heavy, which the hold figures below show to matter little.

With the new values the global-route estimate of the partition's nets
(layout of af1ecfb),
summed by size, reads 1.09 (under 5 fF), 1.08, 1.05 and 1.03 (over 80 fF)
times sign-off's capacitance at the slow corner, and 0.90 to 1.23 times its
resistance. The placement estimate reads within 8% up to 80 fF and 22% low
above it, where routes detour.

Results
-------

Slack in ns of sign-off's 10 worst setup endpoints (functional mode, slow
corner) and 5 worst hold endpoints (fast corner) at each stage, each stage
timed with its own parasitics as ``flow/lib/report.tcl`` times it. Columns
5 to 9 are ``5_place`` to ``9_eco``; 8 and 9 are extracted. The shift and
capture modes have the same 5 worst hold endpoints with the same slacks at
both levels, and setup slack above 22 ns.

Partition before (af1ecfb):

===== =================================================== ======== ======== ======== ======== ======== ========
Check Endpoint                                            5        6        7        8        9        sign-off
===== =================================================== ======== ======== ======== ======== ======== ========
setup ``scan_out[0]``                                     +0.524   +0.862   +1.008   +0.884   +0.884   +0.957
setup ``scan_out[1]``                                     +0.466   +1.195   +1.079   +0.974   +0.974   +0.961
setup ``u_registers.rb_rdata[4]$_DFF_PN0_/D``             +2.387   +2.203   +1.734   +0.948   +0.926   +1.010
setup ``u_registers.rb_rdata[25]$_DFF_PN0_/D``            +1.927   +2.012   +1.756   +0.977   +0.976   +1.085
setup ``u_tuning.u_volt_angle.z[11]$_DFFE_PN0P_/RESET_B`` +1.075   +0.963   +0.997   +1.019   +1.019   +1.135
setup ``volt_q[1]``                                       +1.087   +0.939   +1.078   +1.076   +1.076   +1.135
setup ``u_tuning.u_volt_angle.z[9]$_DFFE_PN0P_/RESET_B``  +1.075   +0.963   +0.997   +1.019   +1.019   +1.135
setup ``u_tuning.u_volt_angle.z[10]$_DFFE_PN0P_/RESET_B`` +1.075   +0.963   +0.998   +1.020   +1.019   +1.136
setup ``u_tuning.u_volt_angle.z[8]$_DFFE_PN0P_/RESET_B``  +1.076   +0.965   +0.997   +1.019   +1.019   +1.136
setup ``u_tuning.u_volt_angle.z[7]$_DFFE_PN0P_/RESET_B``  +1.076   +0.964   +0.997   +1.020   +1.020   +1.136
hold  ``fw[13]$_DFF_PN0_/D``                              +0.163   +0.056   +0.151   +0.078   +0.078   +0.066
hold  ``fw[12]$_DFF_PN0_/D``                              +0.175   +0.069   +0.159   +0.079   +0.079   +0.066
hold  ``fw[28]$_DFF_PN0_/D``                              +0.178   +0.068   +0.171   +0.079   +0.080   +0.067
hold  ``sp_i[4]$_DFF_PN0_/D``                             +0.151   +0.059   +0.171   +0.080   +0.080   +0.068
hold  ``fw[11]$_DFF_PN0_/D``                              +0.173   +0.066   +0.165   +0.083   +0.083   +0.069
===== =================================================== ======== ======== ======== ======== ======== ========

Partition after:

===== ========================================================= ======== ======== ======== ======== ======== ========
Check Endpoint                                                  5        6        7        8        9        sign-off
===== ========================================================= ======== ======== ======== ======== ======== ========
setup ``u_tuning.u_setpoint_angle.base[0]$_DFFE_PN0P_/RESET_B`` +1.663   +1.295   +0.901   +0.933   +0.933   +0.935
setup ``u_upconverter.drive[9]$_DFF_PN0_/RESET_B``              +1.313   +1.246   +0.921   +0.942   +0.942   +0.945
setup ``u_upconverter.drive[12]$_DFF_PN0_/RESET_B``             +1.313   +1.246   +0.922   +0.942   +0.942   +0.946
setup ``sample_q[9]$_DFF_PN0_/RESET_B``                         +1.313   +1.246   +0.922   +0.942   +0.942   +0.946
setup ``u_upconverter.drive[1]$_DFF_PN0_/RESET_B``              +1.313   +1.246   +0.923   +0.943   +0.943   +0.947
setup ``u_upconverter.drive[10]$_DFF_PN0_/RESET_B``             +1.313   +1.246   +0.924   +0.945   +0.945   +0.948
setup ``u_upconverter.drive[8]$_DFF_PN0_/RESET_B``              +1.313   +1.246   +0.925   +0.946   +0.946   +0.949
setup ``u_upconverter.drive[0]$_DFF_PN0_/RESET_B``              +1.313   +1.246   +0.924   +0.946   +0.946   +0.949
setup ``u_upconverter.drive[11]$_DFF_PN0_/RESET_B``             +1.313   +1.246   +0.925   +0.946   +0.946   +0.949
setup ``u_tuning.u_setpoint_angle.x[4]$_DFFE_PN0P_/RESET_B``    +1.664   +1.291   +0.907   +0.972   +0.972   +0.973
hold  ``fw[25]$_DFF_PN0_/D``                                    +0.161   +0.084   +0.086   +0.072   +0.072   +0.076
hold  ``fw[26]$_DFF_PN0_/D``                                    +0.151   +0.074   +0.092   +0.071   +0.071   +0.077
hold  ``fw[24]$_DFF_PN0_/D``                                    +0.165   +0.088   +0.087   +0.073   +0.073   +0.077
hold  ``rb_wdata_q[17]$_DFF_PN0_/D``                            +0.125   +0.050   +0.064   +0.072   +0.072   +0.078
hold  ``sp_q[7]$_DFF_PN0_/D``                                   +0.140   +0.063   +0.077   +0.073   +0.073   +0.078
===== ========================================================= ======== ======== ======== ======== ======== ========

Top before (af1ecfb):

===== ============================================================ ======== ======== ======== ======== ======== ========
Check Endpoint                                                     5        6        7        8        9        sign-off
===== ============================================================ ======== ======== ======== ======== ======== ========
setup ``u_top_registers.acc_rdata[27]$_DFF_PP0_/D``                +1.636   +2.082   +2.573   +0.790   +0.789   +0.862
setup ``u_top_registers.acc_rdata[4]$_DFF_PP0_/D``                 +3.141   +2.114   +2.557   +0.748   +0.748   +0.865
setup ``u_top_registers.acc_rdata[9]$_DFF_PP0_/D``                 +2.566   +1.903   +2.262   +0.793   +0.793   +0.907
setup ``u_top_registers.acc_rdata[19]$_DFF_PP0_/D``                +2.040   +2.011   +1.985   +0.717   +0.717   +0.922
setup ``u_top_registers.acc_rdata[28]$_DFF_PP0_/D``                +1.634   +1.989   +2.184   +0.817   +0.817   +0.975
setup ``u_sum_loop.sum_i[17]$_DFF_PP0_/D``                         +0.473   +1.486   +1.722   +0.795   +0.795   +1.027
setup ``u_program_sequencer.u_table.rdata[14]$_DFF_P_/D``          +1.071   +1.074   +1.160   +1.030   +1.030   +1.035
setup ``u_sum_loop.sum_i[16]$_DFF_PP0_/D``                         +0.545   +1.542   +1.800   +0.832   +0.832   +1.060
setup ``u_top_registers.acc_rdata[6]$_DFF_PP0_/D``                 +3.144   +2.197   +2.492   +0.957   +0.956   +1.073
setup ``u_post_mortem.u_buffer.rdata[5]$_DFF_P_/D``                +1.228   +1.109   +1.165   +1.055   +1.056   +1.076
hold  ``u_event_decode.evt_count[6]$_DFF_PP0_/SCD``                +0.178   +0.093   +0.097   +0.101   +0.101   +0.117
hold  ``u_register_port.held_we$_DFFE_PP_/D``                      +0.160   +0.107   +0.108   +0.103   +0.103   +0.119
hold  ``u_program_sequencer.g_fetch_held.ahead[25]$_DFF_PP0_/SCD`` +0.177   +0.112   +0.087   +0.096   +0.096   +0.122
hold  ``u_program_sequencer.step_a[11]$_DFF_PP0_/SCD``             +0.190   +0.105   +0.104   +0.100   +0.100   +0.123
hold  ``u_sum_loop.integral_i[3]$_DFF_PP0_/SCD``                   +0.192   +0.123   +0.110   +0.110   +0.110   +0.123
===== ============================================================ ======== ======== ======== ======== ======== ========

Top after:

===== ================================================================ ======== ======== ======== ======== ======== ========
Check Endpoint                                                         5        6        7        8        9        sign-off
===== ================================================================ ======== ======== ======== ======== ======== ========
setup ``u_program_sequencer.u_table.rdata[34]$_DFF_P_/D``              +1.113   +0.975   +0.916   +0.977   +0.977   +0.987
setup ``u_program_sequencer.u_table.rdata[43]$_DFF_P_/D``              +1.132   +0.996   +0.932   +1.000   +1.000   +1.010
setup ``u_program_sequencer.u_table.rdata[62]$_DFF_P_/D``              +0.961   +1.069   +1.042   +1.030   +1.030   +1.031
setup ``u_post_mortem.u_buffer.rdata[22]$_DFF_P_/D``                   +1.232   +1.083   +1.065   +1.058   +1.059   +1.060
setup ``u_program_sequencer.u_table.rdata[63]$_DFF_P_/D``              +0.915   +1.099   +1.079   +1.070   +1.070   +1.071
setup ``u_program_sequencer.u_table.rdata[35]$_DFF_P_/D``              +1.148   +1.067   +1.061   +1.074   +1.074   +1.078
setup ``u_post_mortem.u_buffer.rdata[5]$_DFF_P_/D``                    +1.127   +1.099   +1.087   +1.088   +1.088   +1.088
setup ``u_post_mortem.u_buffer.rdata[9]$_DFF_P_/D``                    +1.243   +1.094   +1.080   +1.088   +1.088   +1.089
setup ``u_post_mortem.u_buffer.rdata[23]$_DFF_P_/D``                   +1.226   +1.070   +1.053   +1.090   +1.090   +1.092
setup ``u_post_mortem.u_buffer.rdata[24]$_DFF_P_/D``                   +1.234   +1.083   +1.069   +1.092   +1.092   +1.094
hold  ``u_sum_loop.integral_q[9]$_DFF_PP0_/SCD``                       +0.185   +0.110   +0.096   +0.097   +0.098   +0.100
hold  ``u_post_mortem.held_sum_i[12]$_DFF_PP0_/SCD``                   +0.173   +0.102   +0.090   +0.101   +0.101   +0.101
hold  ``u_program_sequencer.request_wdata[13]$_DFF_PP0_/SCD``          +0.212   +0.094   +0.101   +0.102   +0.102   +0.101
hold  ``u_program_sequencer.request_wdata[11]$_DFF_PP0_/SCD``          +0.207   +0.109   +0.113   +0.104   +0.104   +0.103
hold  ``u_program_setpoint.u_gain_qq.high_partial[7]$_DFFE_PP0P_/SCD`` +0.206   +0.127   +0.100   +0.100   +0.100   +0.103
===== ================================================================ ======== ======== ======== ======== ======== ========

On these endpoints, ``7_global_route`` now reads sign-off's slack within
-0.08 to +0.02 ns at both levels (before, -0.14 to +1.71 ns), and the
routed stages within 0.01 ns. On the old list's endpoints the new
``8_route`` reads ``scan_out``, ``volt_q[1]`` and ``sp_i[4]`` 0.05 to
0.10 ns low, the router's heavier extraction. At the top ``6_clock`` is
within -0.02 to +0.04 ns. In the partition ``6_clock`` still reads the
reset recovery paths 0.30 to 0.36 ns high. Most of that is the work of the
global-route stage on the reset nets: its own netlist, timed with the
placement estimate, reads +1.013 ns on ``u_upconverter.drive[9]``, against
+0.921 ns on its global routes and +0.945 ns at sign-off. ``5_place`` has
ideal clocks and no hold repair yet, so it is no predictor of either.

Whole-level figures (router's, and sign-off's timing checks):

========================== ========== ========== ========== ==========
Figure                     cavity     cavity     anhinga    anhinga
                           before     after      before     after
========================== ========== ========== ========== ==========
Setup, 7_global_route      +0.958     +0.901     +0.794     +0.660
Setup, 8_route             +0.750     +0.933     +0.717     +0.977
Setup, sign-off            +0.957     +0.935     +0.862     +0.987
Hold fast, 8_route         +0.078     +0.057     +0.072     +0.053
Hold fast, 9_eco           +0.078     +0.071     +0.081     +0.098
Hold fast, sign-off        +0.066     +0.076     +0.117     +0.100
Hold buffers, 9_eco        2,074      1,646      2,407      1,685
                           (4.56%)    (3.79%)    (4.31%)    (3.18%)
========================== ========== ========== ========== ==========

Sign-off's timing groups (8 checks) pass at both levels after the change.

The repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ======================= =======================
``9_eco``                           before                  after
=================================== ======================= =======================
cavity, capacitance and slew        nothing                 nothing
cavity, setup                       nothing (+0.750)        nothing (+0.933)
cavity, hold                        3 resized, 58 buffers   3 resized, 53 buffers
cavity, hold fast 8 to 9            +0.078 to +0.078        +0.057 to +0.071
top, capacitance and slew           1 resized, 5 buffers    6 buffers on 3 nets
                                    on 4 nets
top, setup                          nothing (+0.717)        nothing (+0.977)
top, hold                           5 resized, 74 buffers   4 resized, 174 buffers
top, hold fast 8 to 9               +0.072 to +0.081        +0.053 to +0.098
top, hold shift fast 8 to 9         -0.073 to +0.081        +0.017 to +0.098
=================================== ======================= =======================

At the top most of the hold buffers after the change go on the cavity
sample inputs, for the margin of the next section.

Hold of the cavity sample pins in the flat view
-----------------------------------------------

``make check-flat-timing`` read hold +0.025 ns at the fast corner in all
three modes, and the five worst paths were all cavity sample pins into the
partitions' sample registers (``cav3_sample[6]`` to
``u_cavity3/sample_q[6]``, then ``cav0_sample[7]``, ``cav3_sample[5]``,
``cav1_sample[5]``, ``cav3_sample[3]`` at +0.032 to +0.034 ns). The same
path read +0.081 ns at the top's own ``9_eco``, so no repair saw it as thin.

The partition's view does not give the difference away. At the fast corner
the top reads the path as follows:

============================ ================== ==================
Item (ns)                    top, with the view flat
============================ ================== ==================
Port budget counts from      0.971 (top mean)   0.914 (chip mean)
Arrival at the partition pin 1.016              0.959
Arrival at ``sample_q/D``    \-                 1.038
Clock at the partition pin   0.471              0.456 to 0.535
Hold requirement             0.935 (view arc    1.013 (clock 1.065,
                             0.414 + 0.050)     +0.050, -0.101)
Slack                        +0.081             +0.025
============================ ================== ==================

Referred to the partition's clock pin, the flat requirement is
1.013 - 0.079 - 0.050 - 0.471 = 0.413 ns against the view's arc of
0.414 ns. The whole 0.056 ns comes from the port budget: the flat view
counts it from the mean clock arrival over every register, the partitions'
included, which came 0.057 ns earlier at the fast corner than the top's own
mean (the earlier record had 0.037 ns).

The top's repair after routing now holds every partition input to a hold
uncertainty of 0.15 ns (0.10 ns over the clock's own) at the partition's
clock pin, named by the cavity sample ports in
``input_hold_uncertainty`` (``flow/anhinga/eco.tcl``). ``tighten_input_hold``
now finds a hardened partition's clock input, where it used to skip the
partition, and the repair takes several pairs of uncertainty and ports.
Because all inputs of a partition share its clock pin, the scan inputs
into the partitions get the same margin.

================================ ============== ==============
Flat view, fast corner (ns)      before         after
================================ ============== ==============
Hold, worst, every mode          +0.025         +0.098
Hold, ``cav*_sample`` paths      +0.025         +0.206
Hold, ``scan_in`` paths          not read       +0.250
Hold, slow corner, every mode    +0.264         +0.323
Setup, functional, slow          +0.717         +0.946
================================ ============== ==============

The flat hold margin at the fast corner is now set in every mode by paths
inside the top (``u_post_mortem.u_buffer.we_q`` to
``u_sum_loop.integral_q[9]``, +0.098 ns), which the top's own repair sees
with the same slack. The three sample pins listed at the top read +0.173
to +0.198 ns at ``9_eco``, against +0.075 to +0.128 ns at ``8_route``.

A port buffer that repair took out
----------------------------------

With the new Liberty and wires, setup repair after the clock tree took out
the buffers that global placement had put on seven ``evt_code`` pins at the
top, and sign-off's ``electrical`` failed on ``port_buffers``.
``buffer_ports`` had left those ports alone because they were already
buffered. ``flow/lib/place.tcl`` now keeps such buffers from repair
(``set_dont_touch``), and ``electrical`` passes. With the buffers of
``buffer_ports`` kept as well, global routing at the top failed over the
partitions (201 nets for 189 tracks), so those stay free.

What was not checked
--------------------

* Only sign-off's timing groups ran, not a whole sign-off. The scan,
  reset, hold-share, cell and equivalence checks were not run on the new
  layouts.
* The fast corner's wires are estimated 27% heavy (the slow scale), which
  leaves hold before routing slightly optimistic. On the endpoints above
  that stayed within 0.04 ns at ``6_clock`` and ``7_global_route``.
* The router's extraction is still 3.6% heavier than sign-off's. It was
  not changed.
* Two runs of the partition with the same placement and clock-tree figures
  gave ``7_global_route`` setup of +0.676 and +0.901 ns, so single figures
  of the global-route repair move by about 0.2 ns from run to run.
* The layer values were fitted on this layout only. A layout with other
  congestion will have other mean capacitances, mostly on Metal2 and
  Metal3, where neighbours at minimum spacing dominate.

On the closing build
--------------------

The closing build (``make signoff`` at 2a35bff) also holds the offset
removal, the fixed outlines, the placement without the placer's own repair
and the top's new grid. There the same comparison reads the stages
pessimistic. Router's slack at the slow corner in the functional mode,
against sign-off's on the same endpoint (ns):

============================================== ======== ============== ======= ========
Endpoint                                       6_clock  7_global_route 9_eco   Sign-off
============================================== ======== ============== ======= ========
cavity ``u_tuning.u_setpoint_angle.y[16]``              +0.814         +0.900  +1.006
cavity ``rb_rdata[14]`` (port)                          +0.826         +0.876  +1.011
cavity ``u_nco.phase[31]``                              +0.831         +0.922  +1.036
cavity ``u_calibration.sum_real[33]``          +0.932                          +1.134
cavity ``u_tuning.u_kp_product.upper[22]``     +0.943                          +1.106
top ``u_setpoint_q.product[17]``                        +0.473         +0.796  +0.903
top ``u_cordic.y[17]``                         +1.096   +0.561                 +0.968
top ``u_setpoint_q.u_stage1.high_partial[23]``                         +0.782  +0.886
top ``u_square_root.remainder[17]``            +1.048                          +1.273
============================================== ======== ============== ======= ========

After routing the router reads 0.10 to 0.14 ns below sign-off on every
endpoint listed, where on af1ecfb it read within 0.01 ns. Before routing the
partition reads 0.16 to 0.30 ns low and the top up to 0.43 ns low at global
route, against the 0.1 ns that we aimed at. The offset of the routed stage
is the same on register and port paths. On the partition's path to
``u_tuning.u_setpoint_angle.y[16]`` (45 cells) both clock arrivals agree
within 2 ps, and the data arrives 0.105 ns later in the router
(8.544 ns against 8.439 ns): each net's load reads 3 to 4% above sign-off's
(35 fF against 33.8 fF at the output of ``_20901_``), which is the router's
heavier extraction noted below, and the small delays add up over the long
path. Before routing the estimate carries the same offset and more; at the
top the global route also has 11 gcell edges over their free tracks near the
lane between partitions 2 and 3, where routes detour, which was not traced
further. The aim of about 0.1 ns before routing is therefore not met on the
closing build; every stage errs on the safe side.
