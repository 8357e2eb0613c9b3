Top from placement to GDS
=========================

The top was taken from placement through its clock tree, global and detailed
routing to GDS with the partition's routed views (commit 80b7f88), and then
rebuilt at 6535e7b after the scan fix below. The partition is a macro here,
described by its LEF and its three Liberty views.

Three problems decided the flow. The first TopMetal2 VSS strap straddled the
partitions' south edge and overlapped the top's TopMetal1 stripes by only
0.48 um, so 68 crossings had no via. Moving the strap offset from 25.20 to
8.82 um left every strap wholly on the partition pins, wholly on the top's
stripes or off both, and no crossing without its via. The partition's GDS
brought its own copies of the kit's cells, which the merge now folds back
onto the kit's where they are equal. And two top scan chains ended on flops
without reset (an SRAM read register and a held write-data bit), because the
tail check looked only at a reset pin's direct driver and repair had
buffered the tie nets, so ``scan_out[9]`` and ``scan_out[10]`` stayed
unknown after reset in the four-state check. Following the buffers to the
tie fixed it; that also changed the partition's chain tails and layout.

======================= ============ ============ ============== ============
Figure (router)         5_place      6_clock      7_global_route 8_route
======================= ============ ============ ============== ============
Cells                   29,668       31,678       33,276         33,278
Setup WNS slow / fast   +0.831 /     +0.990 /     +0.667 /       +0.954 /
                        +2.881       +2.836       +2.996         +2.964
Hold WNS slow / fast    -0.707 /     +0.327 /     +0.268 /       +0.303 /
                        -0.294       +0.056       +0.067         +0.093
Hold buffers (share)    0            1,413        1,863          1,863
                                     (2.79%)      (3.46%)        (3.46%)
======================= ============ ============ ============== ============

These are the figures of 80b7f88. Global routing left 28 gcell edges over
the reserve by 38 tracks, all with free tracks. Detailed routing ended with
no violation and no antenna violation; the stricter antenna deck of the kit
notes found no marker in the merged GDS.

At 6535e7b, ``signoff run signoff/anhinga.toml --only
slack,electrical,clocks`` passed all three checks:

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        72 of 72 items passed
         note: timed by the project's Liberty views as given, not flat: cavity
   PASS  clocks       24 of 24 items passed
   figures: period_ns=8.695 setup_slack_ns=1.0001 hold_slack_ns=0.012678

The worst hold is in shift mode at the fast corner. The flow repairs hold in
functional mode only, so 12.7 ps is thin for the scan paths.

A whole run of the top was started at 80b7f88 and stopped during the DRC
deck's extra rules, after about 1 h 40 min, with no report. The checks that
had finished by then had passed, apart from ``lvs`` on the partition
(``inside/cavity``), which needed a whole partition run on the current GDS;
the partition's ``--only drc,lvs`` then passed on that GDS, and the top's
``--only lvs`` against it passed too. No whole run of the top has finished.

At 6535e7b the partition's whole run (``signoff run signoff/cavity.toml
--record``) passed 27 checks and failed ``electrical`` on one pin
(``rebuffer702/X``, 323.8 fF against 300 fF at the slow corner), with setup
slack +0.038 ns and hold slack +0.079 ns. The scan fix moved the partition's
chain tails, and the rebuilt layout lost most of the setup margin that the
earlier build had (+0.849 ns). The top's ``--only`` run of every check but
the bench, mutants, coverage, gate simulation, DRC and the timing above
passed 19 checks and failed ``lvs`` only on ``inside/cavity``, because the
partition's whole run is not a pass. Its IR drop is 0.15%.

The own checks at 6535e7b: scan shift through all chains, the four-state run
and the hold-buffer share (5.29% and 3.01%) pass at both levels. Flat timing
passes in functional mode (setup +0.509 ns, hold +0.037 ns) and misses hold
in shift and capture mode by 0.109 ns (slow) and 0.073 ns (fast) on one path,
from ``scan_in[9]`` to the first flop of its chain, where the input delay
counts from a partition register's clock in the flat view.

The flat-timing miss was read again on the same layout (commit 340f9e4,
``build/checks/flat/shift_slow.rpt``): the failing path starts at
``core_rst_n`` and ends at the first stage of the core reset synchronizer
(``u_core_reset_sync.meta``), not at ``scan_in[9]`` as written above. Its
cause and fix are in ``routed_repair.rst``.
