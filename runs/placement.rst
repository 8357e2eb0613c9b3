Placement of both levels
========================

The first placements of both levels came from the first complete synthesized
netlists, with the slow-corner constraints (5% derates, 0.26 ns setup
uncertainty), scan flops swapped in and chains stitched, ideal clocks and
placement parasitics. The aim was placed setup slack within 5% of the period,
no worse than -0.43 ns, at both levels.

=========== ================ ============ ========= ==========================================
Level       RTL              Setup WNS    Setup TNS Worst path
=========== ================ ============ ========= ==========================================
cavity      before b0f100a   +0.711       0         ``u_tuning.tacc`` to ``u_tuning.tune``
anhinga     before b0f100a   +0.595       0         ``u_program_setpoint.u_square_root``
anhinga     b0f100a          -0.210       -0.909    ``frame_phase`` through the shared PI
                                                    multiplier's operand select to
                                                    ``u_sum_loop.u_multiplier_q`` stage 1
cavity      77d4cc3          +0.459       0         (placement stage of the routed build)
anhinga     77d4cc3          +0.831       0         (with the routed partition's views)
=========== ================ ============ ========= ==========================================

The first two rows came from the first complete netlists, before the RTL was
committed. At b0f100a the worst top path starts at the frame phase counter,
selects the operand of a shared PI multiplier and runs through its first
stage, with a 0.53 ns wire buffer on the way from the strip's middle. It
stayed inside the 5% target. With the top's clock gating and the partition's
routed views (RTL of 77d4cc3) the top's placed setup slack at the slow corner
is +0.831 ns, and +0.990 ns after its clock tree, so no RTL change was made
for it.

Hold is not repaired at placement. Every hold miss at both levels before the
clock tree is into an SRAM input (-0.70 ns in the partition, -0.71 ns at the
top), and the clock stage repairs them in the channels in front of the
macros.

The starting utilization of the partition, measured by the floorplan check
on the scan-swapped floorplan, is 52.93%.
