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
and the top's new grid. On it the stages read sign-off's slack mostly too
low: the routed stages by up to 0.14 ns, global routing by 0.13 to 0.21 ns
in the partition and by up to 0.43 ns at the top. We rebuilt that layout from
96097bc (``make final-cavity final-anhinga`` at 8 threads, the "before"
runs below) and it gave sign-off's figures of 2a35bff exactly, then
rebuilt it with the changes below ("after"). Sign-off's figures come from
``signoff run signoff/NAME.toml --only timing`` on the routed layout of the
same run.

Cause
~~~~~

The routed stages did not extract as sign-off does. The flow ran the kit's
rules with sign-off's via resistances and scale, but in the router's own
extractor, whose engine is not OpenROAD's. On the partition's ``8_route``
DEF it read 210,591 fF of wire against 203,285 fF from OpenROAD's
extraction of the same DEF, which equals sign-off's SPEF net for net:

=============== ============== ==============
Net size        partition      top
=============== ============== ==============
under 5 fF      +11.1%         +10.8%
5 to 20 fF      +4.3%          +3.6%
20 to 80 fF     +1.0%          +0.7%
over 80 fF      +0.4%          +0.4%
all nets        +3.6%          +2.0%
=============== ============== ==============

That is about 0.2 fF on every net (median 0.18 fF under 5 fF), and
resistance agrees within 0.5%. None of ``-cc_model`` (5, 10, 20),
``-context_depth`` (5, 10), ``-coupling_threshold`` (0, 1 fF) or
``-lef_res`` changes the capacitance, and ``-context_depth 1`` only brings
it to +2.2%. With OpenROAD's extraction the partition's ``8_route`` reads
every setup endpoint of sign-off's list but the output port within 1 ps of
sign-off (``u_tuning.u_setpoint_angle.y[16]`` +1.006 ns against +0.900 ns
before).

The output ports read low for two further reasons. The constraints count a
port budget from the register whose clock arrives nearest the mean, and they
pick it from the timing at hand when they are read. Every stage read them
before any wire was known. On the partition's ``8_route`` that picked
``u_calibration.sum_real[20]``, whose routed clock comes 0.05 ns earlier
than at sign-off's ``u_nco.phase[12]``. The router's timer also counts an
output budget from the early clock arrival at that register, with credit
for the common clock path, where sign-off counts from the late one. On
``rb_rdata[14]`` the router required the data at 3.697 ns and sign-off at
3.831 ns.

Before routing, the global-route estimate read the capacitance of signal
nets 9.4%, 6.2%, 2.4% and 5.0% above sign-off in the partition (under 5,
5 to 20, 20 to 80 and over 80 fF) and 9.4%, 6.9%, 9.5% and 10.3% above at
the top, with the same netlist timed on both. The two levels err for
different reasons:

* In the partition the layer values themselves read nets under 20 fF 6%
  to 7% heavy on their routed wires (the layout is not the one that they
  were fitted on), and the estimate draws the routed length (1,333 mm
  against 1,342 mm).
* At the top the layer values read the routed wires within 3%, but the
  estimate draws 2,656 mm of wire where the router lays 2,474 mm and the
  global routes' guides hold 2,463 mm, most of the difference on Metal5
  (1,095 mm against 910 mm).
* Clock nets read 20% to 35% heavy at both levels. The tree's wires
  extract at 0.12 to 0.13 fF/um on every layer.

The estimate's resistance reads nets under 5 fF 23% high and nets over
80 fF 15% to 20% low, from the vias and layers that it assumes. The routed
wires themselves give the rules' 0.44 ohm/um and sign-off's 20 ohm vias
exactly, so this was left.

Fix
~~~

* ``flow/lib/extract.tcl`` extracts ``8_route`` and ``9_eco`` in OpenROAD
  from their DEF, with the same rules, via resistances and scale. The stage
  reports and the repair after routing read its SPEF files. At both levels
  the SPEF files of ``9_eco`` equal sign-off's line for line, apart from
  the date. The timing views still take the router's extraction, because
  sign-off's extractor once read one net of the top's DEF partly open and
  ``make check-spef-nets`` needs an extraction that joins every pin.
* Every stage that times with a clock tree reads its constraints again once
  its wires are estimated or extracted (``load_timed_stage``, and the clock
  tree, global-route and ECO stages), so the port budgets count from the
  register that sign-off would pick on those wires.
* The layer values are fitted again, this time to what the estimator itself
  draws. We estimated each level's ``7_global_route`` once per layer with
  1 fF/um on that layer alone, which gives each net's estimated length per
  layer, and fitted sign-off's capacitance of each signal net of
  ``8_route`` (same netlist) to those lengths, weighted by one over the
  square root of the net's capacitance, so that the many short nets count
  without being swamped by the few long ones. Fitted alone, the two levels
  gave nearly the same values (partition 0.144, 0.159, 0.133, 0.140 fF/um
  on Metal2 to Metal5, top 0.142, 0.157, 0.143, 0.141), so both share one
  fit. Placement's two directions and the clock nets' own values at
  placement are fitted in the same way to the placement estimate.

=============== ============== ==============
Value (fF/um)   before         after
=============== ============== ==============
Metal2          0.140          0.143
Metal3          0.190          0.158
Metal4          0.125          0.137
Metal5          0.170          0.142
TopMetal1       0.100          0.100
placement x     0.180          0.180
placement y     0.130          0.143
clock x, y      0.180, 0.130   0.135, 0.122
=============== ============== ==============

On the layout that they were fitted on, the fit gives 1.00, 0.97, 0.99 and
0.99 times sign-off's capacitance by net size in the partition and 1.01,
0.99, 0.98 and 0.95 at the top. On the new layouts of the after runs the
global-route estimate reads all nets at 0.99, 0.99, 1.00 and 0.97 times
sign-off (partition) and 1.02, 1.01, 0.98 and 0.94 (top).

Results
~~~~~~~

Columns 5 to 9 are ``5_place`` to ``9_eco``, each timed as its report times
it. ``make stage-slack-LEVEL SIGNOFF_OUT=FOLDER`` makes the after tables
(``scripts/stage_slack.py`` and ``scripts/stage_slack.tcl``). The before
tables are the same timing with the flow as it was. The change moves the
placement, so the two runs have different worst endpoints.

Partition before:

===== ================================================= ======== ======== ======== ======== ======== ========
Check Endpoint                                          5        6        7        8        9        sign-off
===== ================================================= ======== ======== ======== ======== ======== ========
setup ``u_tuning.u_setpoint_angle.y[16]$_DFFE_PN0P_/D``   +0.799   +0.952   +0.814   +0.900   +0.900   +1.006
setup ``rb_rdata[14]``                                    +0.692   +1.030   +0.826   +0.876   +0.876   +1.011
setup ``u_tuning.u_setpoint_angle.z[15]$_DFFE_PN0P_/D``   +0.878   +0.972   +0.887   +0.935   +0.935   +1.035
setup ``u_nco.phase[31]$_DFF_PN0_/D``                     +1.215   +0.962   +0.831   +0.922   +0.922   +1.036
setup ``u_canceller.g_cancel.estimate[19]$_DFF_PN0_/D``   +0.762   +1.007   +0.908   +0.952   +0.952   +1.041
setup ``u_tuning.u_ki_product.upper[21]$_DFF_PN0_/D``     +0.778   +0.984   +0.883   +0.961   +0.961   +1.042
setup ``u_tuning.u_ki_product.upper[22]$_DFF_PN0_/D``     +0.801   +0.970   +0.886   +0.986   +0.986   +1.060
setup ``u_tuning.u_setpoint_angle.y[17]$_DFFE_PN0P_/D``   +0.859   +1.000   +0.863   +0.954   +0.954   +1.064
setup ``u_tuning.u_setpoint_angle.x[17]$_DFFE_PN0P_/D``   +1.082   +0.969   +0.851   +0.961   +0.961   +1.064
setup ``u_calibration.u_product_b.low[26]$_DFF_PN0_/D``   +0.865   +1.001   +0.895   +0.981   +0.981   +1.067
hold  ``sp_i[12]$_DFF_PN0_/D``                            +0.087   +0.024   +0.038   +0.053   +0.053   +0.064
hold  ``sp_q[12]$_DFF_PN0_/D``                            +0.095   +0.032   +0.040   +0.054   +0.054   +0.065
hold  ``sp_i[8]$_DFF_PN0_/D``                             +0.090   +0.027   +0.039   +0.056   +0.056   +0.066
hold  ``sp_i[9]$_DFF_PN0_/D``                             +0.090   +0.027   +0.040   +0.055   +0.055   +0.066
hold  ``frame_q$_DFF_PN0_/D``                             +0.095   +0.028   +0.040   +0.055   +0.055   +0.066
===== ================================================= ======== ======== ======== ======== ======== ========

Partition after:

===== ================================================= ======== ======== ======== ======== ======== ========
Check Endpoint                                          5        6        7        8        9        sign-off
===== ================================================= ======== ======== ======== ======== ======== ========
setup ``u_registers.rb_rdata[17]$_DFF_PN0_/D``            +0.996   +1.959   +1.280   +0.867   +0.867   +0.869
setup ``rb_rdata[9]``                                     +0.679   +1.058   +0.906   +0.900   +0.900   +0.966
setup ``u_nco.u_table.en_q$_SDFF_PP0_/D``                 +1.464   +1.217   +0.938   +0.987   +0.987   +0.986
setup ``u_tuning.u_ki_product.upper[21]$_DFF_PN0_/D``     +0.801   +1.032   +0.942   +1.018   +1.018   +1.019
setup ``u_tuning.u_kp_product.lower[23]$_DFF_PN0_/D``     +0.844   +0.920   +0.959   +1.029   +1.029   +1.029
setup ``rb_rdata[13]``                                    +0.672   +1.055   +1.096   +0.979   +0.977   +1.044
setup ``rb_rdata[15]``                                    +0.626   +1.030   +0.969   +0.983   +0.982   +1.049
setup ``u_tuning.u_ki_product.upper[22]$_DFF_PN0_/D``     +0.822   +1.067   +0.994   +1.060   +1.060   +1.061
setup ``u_canceller.g_cancel.estimate[19]$_DFF_PN0_/D``   +0.762   +1.014   +1.004   +1.066   +1.066   +1.067
setup ``u_upconverter.u_product_q.low[23]$_DFF_PN0_/D``   +1.127   +1.212   +0.986   +1.072   +1.072   +1.072
hold  ``sp_q[7]$_DFF_PN0_/D``                             +0.122   +0.052   +0.077   +0.071   +0.071   +0.071
hold  ``sp_i[7]$_DFF_PN0_/D``                             +0.092   +0.045   +0.076   +0.072   +0.072   +0.072
hold  ``sp_i[9]$_DFF_PN0_/D``                             +0.092   +0.044   +0.075   +0.073   +0.073   +0.073
hold  ``sp_i[11]$_DFF_PN0_/D``                            +0.094   +0.046   +0.077   +0.073   +0.073   +0.073
hold  ``sp_q[9]$_DFF_PN0_/D``                             +0.125   +0.055   +0.081   +0.074   +0.074   +0.074
===== ================================================= ======== ======== ======== ======== ======== ========

Top before:

===== =========================================================================== ======== ======== ======== ======== ======== ========
Check Endpoint                                                                    5        6        7        8        9        sign-off
===== =========================================================================== ======== ======== ======== ======== ======== ========
setup ``u_post_mortem.u_buffer.rdata[3]$_DFF_P_/D``                                 +0.620   +1.084   +0.813   +0.860   +0.860   +0.833
setup ``u_program_setpoint.u_cordic.x[15]$_DFF_PP0_/D``                             +0.891   +1.206   +0.621   +0.798   +0.798   +0.853
setup ``u_program_setpoint.u_setpoint_q.u_stage1.high_partial[22]$_DFFE_PP0P_/D``   +0.884   +1.283   +0.777   +0.796   +0.796   +0.880
setup ``u_program_setpoint.u_setpoint_q.u_stage1.high_partial[23]$_DFFE_PP0P_/D``   +0.700   +1.121   +0.695   +0.782   +0.782   +0.886
setup ``u_program_setpoint.u_gain_iq.high_partial[23]$_DFFE_PP0P_/D``               +0.787   +1.353   +0.663   +0.825   +0.825   +0.902
setup ``u_program_setpoint.u_setpoint_q.product[17]$_DFFE_PP0P_/D``                 +1.473   +1.271   +0.473   +0.796   +0.796   +0.903
setup ``u_program_setpoint.u_gain_iq.low_partial[25]$_DFFE_PP0P_/D``                +0.116   +1.373   +0.691   +0.848   +0.848   +0.909
setup ``u_program_setpoint.u_gain_iq.low_partial[24]$_DFFE_PP0P_/D``                +0.145   +1.404   +0.718   +0.883   +0.883   +0.942
setup ``u_program_setpoint.u_gain_iq.low_partial[23]$_DFFE_PP0P_/D``                +0.180   +1.411   +0.728   +0.895   +0.895   +0.953
setup ``u_program_setpoint.u_cordic.y[17]$_DFF_PP0_/D``                             +0.575   +1.096   +0.561   +0.871   +0.871   +0.968
hold  ``u_program_setpoint.root_low[6]$_DFF_PP0_/SCD``                              +0.199   +0.136   +0.104   +0.100   +0.100   +0.102
hold  ``u_sum_loop.integral_q[27]$_DFF_PP0_/SCD``                                   +0.199   +0.130   +0.133   +0.107   +0.107   +0.104
hold  ``u_sum_loop.sum_i[15]$_DFF_PP0_/SCD``                                        +0.189   +0.147   +0.113   +0.104   +0.104   +0.105
hold  ``u_sum_loop.sum_i[5]$_DFF_PP0_/SCD``                                         +0.200   +0.156   +0.122   +0.103   +0.103   +0.105
hold  ``u_sum_loop.sum_i[14]$_DFF_PP0_/SCD``                                        +0.188   +0.145   +0.108   +0.105   +0.104   +0.106
===== =========================================================================== ======== ======== ======== ======== ======== ========

Top after:

===== ========================================================================== ======== ======== ======== ======== ======== ========
Check Endpoint                                                                   5        6        7        8        9        sign-off
===== ========================================================================== ======== ======== ======== ======== ======== ========
setup ``u_top_registers.acc_rdata[21]$_DFF_PP0_/D``                                +0.786   +1.823   +1.524   +0.890   +0.890   +0.890
setup ``u_top_registers.acc_rdata[4]$_DFF_PP0_/D``                                 +1.675   +1.905   +1.536   +1.009   +1.009   +1.009
setup ``u_program_setpoint.u_cordic.y[17]$_DFF_PP0_/D``                            +0.542   +1.219   +0.980   +1.098   +1.098   +1.098
setup ``u_program_setpoint.u_cordic.x[17]$_DFF_PP0_/D``                            +0.862   +1.431   +0.980   +1.102   +1.102   +1.103
setup ``u_program_setpoint.u_cordic.y[10]$_DFF_PP0_/D``                            +0.907   +1.144   +0.952   +1.121   +1.121   +1.121
setup ``u_top_registers.acc_rdata[9]$_DFF_PP0_/D``                                 +0.214   +1.655   +1.598   +1.125   +1.125   +1.125
setup ``u_program_setpoint.u_cordic.x[12]$_DFF_PP0_/D``                            +0.895   +1.575   +1.036   +1.139   +1.139   +1.140
setup ``u_program_setpoint.u_setpoint_q.u_stage1.low_partial[23]$_DFFE_PP0P_/D``   +0.252   +1.408   +0.999   +1.152   +1.152   +1.152
setup ``u_top_registers.acc_rdata[31]$_DFF_PP0_/D``                                +1.014   +2.000   +1.782   +1.153   +1.153   +1.153
setup ``u_top_registers.acc_rdata[23]$_DFF_PP0_/D``                                +0.925   +1.896   +1.596   +1.160   +1.160   +1.159
hold  ``u_sum_loop.drive_i[3]$_DFF_PP0_/SCD``                                      +0.198   +0.135   +0.100   +0.109   +0.109   +0.109
hold  ``u_sum_loop.drive_i[14]$_DFF_PP0_/SCD``                                     +0.207   +0.143   +0.107   +0.113   +0.113   +0.113
hold  ``u_register_port.held_wdata[9]$_DFFE_PP_/D``                                +0.153   +0.118   +0.118   +0.115   +0.115   +0.115
hold  ``u_program_setpoint.amplitude_second[12]$_DFF_PP0_/SCD``                    +0.180   +0.121   +0.081   +0.116   +0.116   +0.116
hold  ``u_post_mortem.held_sum_i[12]$_DFF_PP0_/SCD``                               +0.191   +0.137   +0.103   +0.116   +0.116   +0.116
===== ========================================================================== ======== ======== ======== ======== ======== ========

The routed stages now read every listed endpoint within 1 ps of sign-off
at both levels, setup and hold, input ports included. The partition's
output ports still read 0.066 ns low (``rb_rdata[9]``, ``[13]`` and
``[15]``), the router's timer taking the early clock arrival at the
budget's register. Its choice of register also differs
(``u_canceller.g_cancel.phasor_i[7]`` against sign-off's
``u_calibration.factor_b[4]``).

At ``7_global_route``, 9 of the partition's 10 setup endpoints read within
-0.09 and +0.05 ns of sign-off, and the five program setpoint endpoints at
the top read 0.10 to 0.17 ns low. Before, every endpoint read low, by 0.13
to 0.21 ns in the partition and by 0.02 to 0.43 ns at the top. Hold at
``7_global_route`` reads within -0.035 and +0.007 ns at both levels.

The aim of 0.1 ns is not met on the register read paths. The partition's
``u_registers.rb_rdata[17]`` reads 0.41 ns high and the top's
``u_top_registers.acc_rdata`` endpoints 0.44 to 0.63 ns high, and both
run long nets, driven by small cells, through dense wiring. On the path to
``acc_rdata[21]`` the net of ``load_slew43912`` has 756 um in the global
routes and 756 um routed, mostly on Metal5, and reads 133 fF in the
estimate against 172 fF at sign-off (0.157 against 0.203 fF/um nominal).
Five more nets on the path read 11% to 24% light and two read 7% and 28%
heavy, and the data arrives 0.45 ns early. In the partition two nets of 126 and 159 fF read 11% and 7%
light behind 1.4 ns stages. No single value per layer follows the density
around a net: on nets over 80 fF the estimate spreads from 0.85 to 1.13
times sign-off in the partition and from 0.80 to 1.09 at the top (10th to
90th percentile), about its mean of 0.97 and 0.94. Before, the heavier
values hid that spread behind a pessimism of 0.1 to 0.2 ns on every path.

``6_clock`` reads 7 of the partition's endpoints and one of the top's
within 0.11 ns of sign-off, and the others 0.12 to 1.09 ns high. Before, it
read every partition endpoint within 0.10 ns and the top's 0.13 to 0.46 ns
high. The placement estimate cannot see detours, and reads nets over 80 fF
at a median of 0.84 (partition) and 0.91 (top) times sign-off.
``5_place`` has ideal clocks and is no predictor.

The repairs before routing act on these readings even where every endpoint
meets, because the router's setup repair also resizes cells on paths that
meet. In the after runs the clock-tree stage removed 576 buffers, resized
2,274 cells and added 443 buffers in the partition (before, it resized
1,236 cells), and at the top it started from -0.354 ns and removed 1,188
buffers, resized 3,715 cells and added 749 (before, it started from
-0.100 ns and resized 1,590). The global-route stage resized 464 cells in
the partition (105 before), starting from ``u_registers.rb_rdata[17]`` at
+0.871 ns, and none at the top. Sign-off's setup slack of the partition
fell from +1.006 ns to +0.869 ns on that new worst path (``rb_addr_q[9]``
to ``u_registers.rb_rdata[17]``), and the top's rose from +0.833 ns to
+0.890 ns. Both layouts moved with the values, from global placement on,
so the two runs differ by more than their wires.

Whole-level figures (router's, and sign-off's timing checks):

========================== ========== ========== ========== ==========
Figure                     cavity     cavity     anhinga    anhinga
                           before     after      before     after
========================== ========== ========== ========== ==========
Setup, 7_global_route      +0.814     +0.906     +0.473     +0.839
Setup, 8_route             +0.876     +0.867     +0.782     +0.890
Setup, sign-off            +1.006     +0.869     +0.833     +0.890
Hold fast, 8_route         +0.051     +0.070     +0.016     +0.076
Hold fast, 9_eco           +0.053     +0.071     +0.100     +0.109
Hold, sign-off             +0.064     +0.071     +0.074     +0.073
Hold buffers, 9_eco        2,011      1,636      1,616      1,468
                           (4.43%)    (3.54%)    (2.94%)    (2.71%)
========================== ========== ========== ========== ==========

Sign-off's timing groups pass at both levels after the change (8 checks
each). At the top its parasitics check, which failed before on the net
that the pending row names, passes on the new layout.

=================================== ======================= =======================
``9_eco``                           before                  after
=================================== ======================= =======================
cavity, capacitance and slew        nothing                 nothing
cavity, setup                       nothing (+0.876)        nothing (+0.867)
cavity, hold                        3 resized, 35 buffers   6 resized, 56 buffers
cavity, hold fast 8 to 9            +0.051 to +0.053        +0.070 to +0.071
top, capacitance and slew           1 resized, 2 buffers    2 resized, 4 buffers
                                    on 1 net                on 2 nets
top, setup                          nothing (+0.782)        nothing (+0.890)
top, hold                           9 resized, 122 buffers  157 buffers
top, hold fast 8 to 9               +0.016 to +0.100        +0.076 to +0.109
top, hold shift fast 8 to 9         -0.025 to +0.100        +0.015 to +0.109
=================================== ======================= =======================

The router left no violation on ``8_route`` or ``9_eco`` at either level
in either run.

Congestion at the top
~~~~~~~~~~~~~~~~~~~~~

The partitions' north edge lies at y = 1372.1 um, and the lane between
partitions 2 and 3 spans x = 2614.6 to 2639.5 um. The gcells over their
free tracks sit at the north end of that lane and in the strip just north
of it (y = 1303 to 1454 um), and the nets in them are the program
setpoint's multipliers (``u_program_setpoint.u_setpoint_q`` and ``_i``,
first stage), cavity 3's setpoint (``g_setpoint[3].held_q``) and clock
nets. The detailed router clears them in both runs.

============================================ ============== ==============
Global route of the top                      before         after
============================================ ============== ==============
Edges over adjusted capacity, first route    376 (926       247 (846
                                             tracks)        tracks)
Edges over free tracks, after repair         11             36
Boxes in the congestion report after repair  287 (93)       178 (65)
(of them at x = 2500 to 2800, y = 1300 to
1450 um)
============================================ ============== ==============

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Only sign-off's timing groups ran. The flat timing check, the scan,
  reset and hold-share checks and a whole sign-off were not run on the new
  layouts.
* The values were fitted on the before layouts and checked on the after
  ones, one run of each level. Their spread on long nets was not reduced.
* The fast corner's estimates still take the slow scale on capacitance.
* The router's timer still reads output budgets from the early clock
  arrival, 0.066 ns low on the partition's outputs. We did not look for a
  setting that changes it.
* The estimate's resistance was not fitted.
* The congestion near lane 2 to 3 was located, not relieved.
