Area and power recovery for release 1.1
========================================

Release 1.0 signed off at about twice the planned size: 116,160 cells after
synthesis and 140,500 as placed, against about 70,000. The area table
(``runs/area.rst``) showed where the cells went. At the top the program
setpoint path held 181,000 of 360,000 um2, nine multipliers that each run
once a frame. In each partition the image canceller, the calibration and the
tuning loop held 181,000 of 320,000 um2, again mostly multipliers that run a
few times a frame. In the layouts, hold buffers took 1,636 cells in each
partition and 1,468 at the top, almost all of them on the SRAM inputs. We
took each of these at its cause and judged every change at placement, with
the flow's own wire model and the slow corner, before it was routed.

Candidates
----------

Each candidate is a build of both levels to GDS from the commit named. The
placement columns are the placed DEF (``5_place``) without fill and the
worst setup slack of ``5_place_report.log`` (slow corner, ideal clocks); the
final columns are the final layout. Areas are standard cells without macros.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Commit
     - Change
     - Partition placed: cells / um2 / WNS (ns)
     - Top placed: cells / um2 / WNS (ns)
     - Partition final: cells / um2 / hold buffers
     - Top final: cells / um2 / hold buffers
   * - 1.0
     - 990a46d
     - release 1.0, as ``make signoff`` built it
     - 24,945 / 375,227 / +0.371
     - 29,081 / 428,059 / -0.218
     - 27,140 / 398,489 / 1,636
     - 31,930 / 455,458 / 1,468
   * - A
     - 4d18418
     - the flow's changes below, on the RTL of 1.0
     - 25,225 / 377,974 / +0.527
     - 29,781 / 435,828 / +0.298
     - 25,726 / 386,650 / 53
     - 31,905 / 459,597 / 291
   * - B
     - 8e2985d
     - shared multipliers in the partition and the first read stage, with the flow of 1.0
     - 21,413 / 333,069 / +0.475
     - 29,067 / 432,284 / -0.788
     - 23,934 / 359,177 / 1,894
     - 32,765 / 467,335 / 2,210
   * - C
     - 4e2f136
     - B and the top's shared multiplier, with the flow of 1.0
     - 21,413 / 333,069 / +0.475
     - 17,961 / 301,276 / -0.632
     - 23,934 / 359,177 / 1,894
     - 21,232 / 332,639 / 1,880
   * - 1.1
     - dc0246a
     - all of them, with the partition's read selects decoded from its pins
     - 21,581 / 334,539 / +0.356
     - 18,572 / 307,855 / +0.409
     - 22,151 / 342,960 / 57
     - 20,572 / 327,205 / 340

Shared arithmetic
~~~~~~~~~~~~~~~~~

The frame of eight cycles leaves most multipliers idle most of the time, so
we gave the frame's products to fewer of them (Anhinga-LLRF specification,
Image canceller, Calibration, Tuning loop, and Program setpoint and
quadrature term). Every output register keeps its edge and its value, so
the loop latency stays at 33 cycles.

* The image canceller and the calibration do their 15 products a frame on
  one pair of 20 x 17 multipliers, in place of two pairs. The calibration row
  falls from 43,460 to 10,525 um2 after synthesis and the canceller row grows
  from 56,971 to 60,486, since the pair lives there.
* The tuning loop takes its two gain products on one 16 x 16 multiplier:
  80,369 to 68,776 um2.
* The program setpoint path runs all its products on one 18 x 17
  multiplier, with the drive-gain product cut from four products to three:
  181,423 to 71,050 um2. The program sequencer forms its step sums in the
  step cycle and the setpoint registers take the counterphasing sums
  directly, which drops 176 register bits.
* One CORDIC engine for both of the tuning loop's angles was judged on paper
  and not built: both angles must finish between T_k + 7 and T_k + R + 5, so
  one engine would need four iterations a cycle, the same hardware as two
  engines at two a cycle.
* Sharing the sum loop's two PI multipliers with the setpoint path was not
  built either. It fits only with two shared multipliers, and it would put a
  shared multiplexer on the loop path.

After synthesis the partition fell from 22,620 cells and 319,331 um2 of
standard cells to 19,232 and 280,581, and the top from 25,680 and 359,726 to
15,282 and 244,706 (candidate C against 1.0 in the area table). At
placement, candidate C took 3,532 cells and 42,000 um2 out of each partition
and 11,120 cells and 127,000 um2 out of the top.

Hold buffers at their cause
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs need up to 0.91 ns of hold on their data and address pins at the
slow corner, and their inputs come straight from the wrapper registers. With
a balanced tree every such pin took a chain of about eight buffers: 1,305 of
the partition's 1,636 hold buffers were on 159 data pins and 270 on 32
address pins. The clock stage now builds the SRAM clock pins 1.1 ns ahead of
the registers (``doc/floorplan.rst``, Clock tree). On the RTL of 1.0 the
partition's clock stage placed 1,472 hold buffers with a balanced tree, 460
with the pins 0.7 ns ahead and 18 with them 1.1 ns ahead. The registers then
lie 0.40 ns later in the tree (1.31 to 1.71 ns on average), which the port
budgets follow, since they count from the tree's mean arrival.

The router's hold repair also padded ends that met the hold margin. On the
top's global routes it found 73 ends under the margin of 0.03 ns, the worst
at -0.051 ns, and placed 1,179 buffers, which left the worst end at +0.085
ns. It now pads only the ends that miss (the hook of ``tools/``), and the
same stage placed 10.

Without these two changes the shared arithmetic alone would have raised the
hold buffers, to 1,894 in the partition and 1,880 at the top (candidates B
and C), because the repair padded more ends of the new logic.

Transition limits and the read-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints of both levels now limit transitions to 0.87 ns on data
and 0.35 ns on clocks. On the RTL of 1.0 the partition ended with 25,951
cells under a limit of 0.87 ns and 26,014 under one of 1.2 ns, so the
tighter limit costs nothing that the runs can tell apart. The
scan enable is constant in every mode, so the timer gave its nets no edges,
and sign-off found 1.10 ns in the partition and 1.45 ns at the top on the
scan enables of clock gates and flops. Its nets are now repaired once more
with the case analysis lifted, at placement and on the routed database.

The read-back multiplexers, the worst setup paths of both levels at 1.0,
now start from registers (Anhinga-LLRF specification, Register
read-back). The first form of the partition's stage answered one edge
later than 1.0, and the testbench's reset_core run failed on it in the
gate-level runs of sign-off (design review, row R16), so the partition now
decodes its read selects from its pins and answers as at 1.0.

Setup repair now gives slack beyond its target back for area and power. On
the RTL of 1.0 it took 4,050 um2 out of the partition (390,974 to 386,923
um2 final).

Tried and not kept
~~~~~~~~~~~~~~~~~~

* Tie cells: electrical repair gives every tied pin a tie cell of its own,
  594 in each partition, 360 of them on the reset pins of the SRAM wrappers'
  registers (the approved list has no flop without reset) and most of the
  rest on the macros' tied BIST pins. A script after placement gave each tie
  cell up to eight neighbours within 20 um and removed 386 of them, but the
  repair of the next stage split them again, so it was taken out.
* Keeping every register by name costs 631 cells in the partition (21,993
  cells without it, 22,624 with it at 1.0). Sign-off's RTL check cannot
  follow registers that synthesis drops or joins, so it stays.
* The partition diodes at the top (about 990) guard every partition pin.
  Without them ``make check-antenna`` found 478 markers on 116 nets of the
  1.0 layout, so most of them guard nets that need none, but no layer
  assignment was tried.

Result
------

The release takes the whole design (four partitions and the top) from
140,490 to 109,176 standard cells as placed (-22.3%) and from 2,049,416 to
1,699,044 um2 of them (-17.1%), past the aim of 15% on both, and from
116,160 to 92,022 cells after synthesis (``make signoff`` at dc0246a,
``runs/area.rst``). Every limit is still met (``runs/closure.rst``, Fifth
run). Against 1.0:

* Setup slack falls in the partition from +0.869 to +0.413 ns, on the read
  selects decoded from its pins, the capture buffer's SRAM enable and the
  tuning CORDIC, which setup repair now leaves nearer its target. At the
  top it falls from +0.890 to +0.846 ns. Hold slack falls in the partition
  from +0.071 to +0.042 ns, since hold repair pads only the ends that miss.
* Power at the typical corner falls at the top, which counts its four
  partitions, from 65.07 to 62.87 mW, and rises in the partition from 12.88
  to 13.00 mW, which misses the aim of no more power at either level.

The partition's power was the subject of three builds, each measured by
sign-off's power check on the same workload:

======================================================== ========== ===========
Build of the partition                                   Power (mW) Clock tree
                                                                    cells (mW)
======================================================== ========== ===========
release 1.0                                              12.88      3.79
dc0246a, the release                                     13.00      3.83
the capture buffer's read stage behind an enable, which  13.40      4.32
synthesis turned into six clock gates
that read stage holding 0 outside its answer             13.31      4.14
======================================================== ========== ===========

Against 1.0 the release spends 0.16 mW more in the capture buffer and 0.05
mW more in the register slave, whose read stage (32 flops) and read
selects (12 flops) are clocked in every cycle, and saves 0.11 mW in the
tuning loop; the canceller and the calibration together use the same 1.27
mW. Gating the read stage saved its 0.16 mW, but the six gates that
synthesis put in front of its flops changed the partition's clock tree,
which took 0.49 mW more, and holding the stage at 0 saved nothing, since
its power is its clock pins'. The partition's clock tree, a third of its
power, came out 3.83 to 4.32 mW in builds that differ only in these few
flops, so a saving smaller than that spread cannot be shown by one build
each. The two later builds were not kept, and the miss stands at 0.12 mW
(0.9%).
