Design review
=============

The plan was reviewed before any design work by engineers who had no part in
it and got only the requirements and the plan. They worked concrete cases
through it and reported the faults below, each with its failing case. A
second reading of the plan and the requirements found the cases R8 to R11.
The image canceller that fixed R8 changed the architecture, so it was
reviewed again on its own, with the requirements, the specification and the
RTL, by a reviewer who had no part in it. That review found R12 to R15. The
table keeps each fault, its severity, the fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A split by products with the tangent of the counterphasing angle is
       unbounded at low amplitude. With Amin = 2,048 the tangent is 128 at
       A = 64 and infinite at A = 0 and after reset, so any fixed format
       saturates and the cavities drop below Amin.
     - high
     - Setpoints D/4 + Q and D/4 - Q with Q = K j u sqrt(Amin^2 - h^2) from
       the program, off the loop path. The split on the loop path is one
       addition.
     - Testbench run ``counterphase``: amplitude ramped from above 4 Amin
       through the threshold to 0 and held, every cavity at Amin, the sum
       equal to D, no saturation.
   * - R2
     - With a toggle handshake, a core reset after an odd number of transfers
       replays the last access, and a reg reset makes the core serve a
       phantom one.
     - high
     - Four-phase level handshake, levels 0 in reset, held data without
       reset, the reg side ignores the acknowledge while the synchronized
       core reset is asserted and keeps the request pending.
     - Testbench runs ``reset_core`` and ``reset_reg``: each reset alone in
       mid-traffic after odd and even transfer counts, and an access in the
       first cycle after each reset.
   * - R3
     - An asynchronously asserted core reset can move SRAM address and enable
       pins inside their setup or hold window during a table write and
       corrupt another word.
     - medium
     - Wrapper registers without asynchronous reset, enables cleared on clock
       edges, tables kept across a core reset. See also R11.
     - Testbench run ``table_reset``: core reset during table writes, then a
       read-back of every table.
   * - R4
     - A bin from the top byte of the frequency word reaches only bins 0 to
       127, and a 2 to 10 MHz sweep uses 19 of 256 entries.
     - medium
     - bin = (freq_word - BIN_BASE) >> BIN_SHIFT, saturated to 0 and 255.
     - Testbench run ``freq_sweep`` across and beyond the programmed range,
       with the bin used and both saturation ends checked.
   * - R5
     - R does not size the design as planned, because the latency rows fix
       the loop multipliers, and choosing R after the RTL would change the
       specification and model after the RTL.
     - medium
     - Two multipliers each for calibration and PI, specification and model
       for any R from 4 to 8, CIC scaled by a shift, R chosen from counts at
       R = 8 and R = 4.
     - Synthesis runs at R = 8 and R = 4 in ``runs/``; the testbench at the
       chosen R and at R = 4.
   * - R6
     - An outline sized from the unscanned netlist at 53% starts at about 57%
       once the flops are swapped for scan flops.
     - high
     - Outline sized from the scan-inserted netlist.
     - Floorplan check in CI on the placed, scan-inserted partition.
   * - R7
     - A partition pitch of 845 + 25 um is a fractional number of tracks, so
       alternate copies sit half a track off.
     - medium
     - Widths and origins on the 0.48 um grid, channel 24.96 um, pitch
       869.76 um.
     - Floorplan check in CI: partition origins on the track grid, channels
       at most 25 um.
   * - R8
     - Real demodulation leaves an image at twice the NCO frequency. The CIC
       nulls sit at multiples of 14.375 MHz while the NCO sweeps, so at
       2 MHz the 4 MHz image passes with a gain of 0.68 and a constant gap
       voltage reaches calibration with 68% ripple.
     - high
     - Fixed. An image canceller behind the CIC subtracts the image that the
       CIC's gain and middle-tap phase predict from the previous corrected
       value, with the gain taken from a table by the frequency word. It
       adds no cycle to the loop latency.
     - Own check ``make check-image``: a constant gap voltage at nine points
       from 2 to 10 MHz, ripple of the calibrated voltage against the
       specification's 1%. It failed at 71.4% (2 MHz) before the fix and
       gives 0.38% at worst after it. The quadrature run checks the
       canceller against the model.
   * - R9
     - The counterphasing term is in voltage units but is added to the drive.
       With a drive-to-voltage gain of 0.5 the loop settles at twice the
       drive, and every cavity runs 34% below Amin although the sum is right.
     - high
     - Q is scaled by the programmable complex drive-per-voltage factor K
       (DRIVE_GAIN), off the loop path.
     - Testbench run ``counterphase`` with a cavity gain of 0.5 and a phase
       shift, checking each gap voltage.
   * - R10
     - After a reg-side reset, the core side can still be finishing an old
       access and raise its acknowledge after a new request has risen, so a
       write is acknowledged but never performed.
     - high
     - The core side sends a busy level. After a reg-side reset the front end
       starts nothing until the synchronized busy level is low.
     - Testbench run ``reset_reg``: table read in progress, reg reset for one
       cycle, a write at once, then a read-back.
   * - R11
     - An asynchronously asserted core reset clears the logic in front of an
       SRAM wrapper with skew, so the wrapper can capture a cleared address
       with the write enable still set and overwrite another word.
     - high
     - Core reset assertion is clocked: the synchronizer asserts and releases
       on clock edges, and the logic in front of the wrappers clears within
       the cycle that static timing checks.
     - Testbench run ``table_reset``, and the flat timing check, which times
       the path from the core reset register to each of the 18 SRAM enable
       registers as an ordinary path (+2.76 ns at the slow corner).
   * - R12
     - The canceller's phasor E is the product of two NCO table words, which
       software loads, so E scales with the square of the table magnitude a
       while the wanted value and its image scale with a. The image is left
       at about rho (1 - a^2): 1.2% ripple at 2 MHz for a = 0.99 and 34% for
       a table scaled to 0.707. No document limited the table words.
     - high
     - Fixed by a stated tolerance. The interface and the specification
       require every table word to have a magnitude between 0.998 and 1,
       and the image check shows the limit across it.
     - ``make check-image``: the sweep with the table at 0.998 passes
       (0.52% at 2 MHz, the worst point). Its self-test runs the table at
       0.99 and must see it fail (1.41%).
   * - R13
     - The specification allows R = 4 to 8, but the canceller is built for
       R = 8 only. At 2 MHz the CIC passes the image with rho = 0.91 (R = 4)
       to 0.75 (R = 7), so any other ratio misses the 1% ripple limit by
       far.
     - medium
     - Stated. The specification and the loop-ratio record say that the
       limit is met at R = 8 only and that the other ratios are counted in
       synthesis, not built.
     - ``make check-image`` on a copy of the RTL at R = 4 fails at every
       point, 93% at 2 MHz and 6.2% at 10 MHz (loop-ratio record).
   * - R14
     - A DC offset on the sample leaves the mixer at -f, and the one-frame
       recursion passes it 1.43 times larger than the CIC alone at 2 MHz.
       8 LSB of offset on a gap amplitude of 819 LSB gives 2.5% ripple. A
       second harmonic gets a mirror term. No document stated the offset or
       harmonic content that the design tolerates.
     - medium
     - Fixed. An offset removal ahead of the mixer (a first-order tracker
       with a time constant of 4,096 cycles, one cycle of the latency
       reserve) takes out any constant offset. The specification states
       that the limit holds for a second harmonic of up to 0.5%.
     - ``make check-image``: 40 LSB of offset on a gap amplitude of 4,096
       gives 0.38% at 2 MHz and 0.07% at 5 MHz, and 2.79% and 1.14% with
       the removal held in the self-test. A second harmonic of 0.5% with
       the table at 0.998 gives 0.98% at 2 MHz. The testbench's cavity
       stand-ins carry a constant offset each, so every run exercises the
       removal against the model.

   * - R15
     - The canceller is a recursion of gain rho inside the sum loop. Its
       mirror term returns to the carrier through the real drive. Whether
       the closed loop stays stable and settles with it was not worked out,
       and the bit-accurate comparison of design and model cannot show it,
       since both share the behaviour.
     - medium
     - Shown. The specification bounds the settling time and overshoot of
       a setpoint step with the canceller on to 1.5 times those of the same
       loop without any image, from a cycle model of the loop.
     - Testbench run ``step``: an amplitude step at 2, 5 and 10 MHz with the
       loop closed through the cavity stand-ins, whose phases lie close
       together so that the four images add in the sum. In ``make signoff``
       at 2a35bff it settles to 1% in 100, 38 and 40 frames with 36%, 15%
       and 15.1% overshoot, against 119, 59 and 60 frames and 41%, 23% and
       23%.
       With three times the proportional gain, written by register, the run
       fails.

Review of the shared arithmetic and the read-back stage
--------------------------------------------------------

Release 1.1 recovers area without changing what the block does. Before its
RTL was changed, the new frame schedules were written into the
specification: the image canceller and the calibration on one pair of
shared multipliers, the tuning loop's two gain products on one, the program
setpoint path on a single multiplier with the drive-gain product cut from
four products to three, and a register stage ahead of each read-back
multiplexer. A reviewer who had no part in them got the requirements, the
specification, the RTL, the reference model and the testbench of release
1.0. The reviewer worked cases across frame boundaries, a core reset and a
register access in mid-frame and in the cycle of the added stage, table
access, scan capture and the counterphasing switch, and checked the widths
and rounding of every shared operand against the specification's formulas,
the three-product form in 212,005 cases. No fault was shown. Two points of
wording were corrected: Sp and Q also load 0 at edge 2 after a core reset,
and the release 1.0 column of the read-back edges gave only the top
register's answer.

Four amendments came after that reading: the partition's read stage became
one registered select per register, the calibration sums share their
registers with the next frame's W, the program sequencer forms its step sums
in the step cycle, and the setpoint output registers take the counterphasing
sums directly. A second reading by another reviewer with no part in them ran
release 1.0 and the new RTL side by side in the simulator, with the same
stimulus at the pins: 575,000 core cycles in each of ten runs at R = 4 to 8
and in test mode, with random core resets, about 2,000 register accesses a
run at every frame phase, and the program amplitude crossing 4 AMIN both
ways. The drive and tuning pins never differed. It showed no fault, and the
one difference it found at the register port, which it judged allowed, is
row R16, which the testbench then showed to be a fault.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The partition's first read stage decoded a register read from its
       input registers and answered one edge later than release 1.0. A core
       reset that takes effect in that added cycle finds the access not yet
       acknowledged, so the port performs it again after the reset: a read
       of CONTROL answers 0 where release 1.0 answered 2, the value before
       the reset. STATUS, BIN and TUNE were also read one core edge later.
       The reading found the difference and judged it allowed by the
       interface; the testbench's reset_core run failed on it in the
       gate-level runs of sign-off (seed 3, ``make signoff`` at c81d3fa).
     - medium
     - Fixed. The partition decodes its read selects from its pins, one
       cycle ahead of its input registers, so every register answers on the
       edge and with the value of release 1.0.
     - Sign-off's gate-level runs of reset_core at every seed, and
       ``make check-readback``, which checks every register's answer and its
       edge.

Not covered by either reading: the timing of the new multiplexers, which the
sign-off runs cover, the four-state run on the new stages without reset,
which ``make check-reset`` covers on the netlists, a frame strobe that comes
early, and the scan chains' contents.

Release 1.2
-----------

Before the RTL and the flow of release 1.2 changed, its plan (the
specification's Identification and revision, the two ``REVISION`` rows of
the interface and the floorplan's Spare cells and metal-only changes) was
read once by a reviewer who had no part in it, with the requirements, the
RTL, the flow, the own checks and the locked testbench. The reading hunted
faults across scan chains and shift, reset, the clock tree and its power,
equivalence and the RTL check, structure, LVS and antennas on the tie nets,
the testbench's register-map runs and hold on a flop that a change joins to
the tree. It ran the timing tools on a small netlist with a spare flop and
measured distances, nets and latencies on the layout of release 1.1. It
reported fourteen findings. The rows below are the serious ones, and the
plan was corrected for each before the RTL and the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The plan tied the spare flops' clock pins low. Timing then reports an
       unclocked register pin for each (``spare_c00_dfrbpq_0/CLK`` in a
       small netlist), which the reading took sign-off's constrained check
       to refuse, so that CI's early sign-off of the placed partition would
       fail on 40 of them.
     - high
     - Not a fault of sign-off. Its constrained and clocks checks, run on the
       partition built with 40 spare flops whose clock pins are tied, pass:
       no register clock pin without a clock and no register clocked in no
       mode. The clocks stay tied, with no clock power, and the spare clock
       gate that the reading proposed was not built. The project's own CI
       constraint check passes on the same placement.
     - That run (``--only constrained,clocks,slack,structure``), sign-off
       on the layouts of release 1.2, and CI's early sign-off.
   * - R18
     - The plan said that only the grid and straps lie on Metal5. In the
       layout of release 1.1, 1,545 of 22,440 partition nets and 3,053 of
       20,244 top nets have Metal5 wires, so rerouting a touched net of that
       kind changes Metal5, which a metal-only change was to keep.
     - high
     - A patch may touch only nets with no wiring above Metal4, and the
       stage refuses one that names such a net.
     - The trial's sign-off with ``[frozen]`` allowing Metal1 to Metal4 and
       Via1 to Via3 alone.
   * - R19
     - The scan shift check counts every flop of a level and fails unless
       all are on chains, so the spare flops fail it.
     - high
     - The scan checks leave out flops named as spares and still fail on
       any other flop off a chain.
     - ``make check-scan`` on the layouts of release 1.2 and its self-test.
   * - R20
     - With clusters only in the partition's west half and north part, 37
       registers of the SRAM channels lie over 250 um from any cluster (404
       um for ``u_nco.u_table.wdata_q[31]``), and a 10 x 2 grid at the top
       leaves 268.5 um.
     - medium
     - The partition's clusters stand on a grid over the whole core, which
       puts some in the channels, the top's rows are staggered, and the
       bound is 300 um at both levels.
     - ``make check-spares-LEVEL`` on each layout.
   * - R21
     - Joining a spare flop needs more than a free leaf: the clock domain,
       the gating, a latency that suits hold within a spread of 1.05 to
       1.76 ns, and the synchronized reset. A cluster had no tie-high for a
       constant 1.
     - medium
     - The patch rules give each, and every cluster has a tie-high cell.
     - The rules of the floorplan. The trial joins no spare flop, which its
       record lists.
   * - R22
     - The metal revision's build setting must reach synthesis, equivalence
       and sign-off alike. With the release's design description, sign-off
       reads the RTL with metal revision 0 against a netlist with 1. A
       change in the partition also needs the top built and signed off
       again on the new partition.
     - medium
     - The variant's own design description sets the build settings, and
       the plan says how the top follows a partition change.
     - The trial's sign-off at both levels, the top's levels check on the
       partition's variant included.
   * - R23
     - Nothing tested ``REVISION``: the locked testbench never reads 0x0013
       or offset 0x00D, and the model returned 0 there.
     - medium
     - A test outside the testbench reads ``REVISION`` and ``ID`` at both
       levels, on the RTL and on the netlists, and the model answers
       ``REVISION``.
     - ``make check-revision`` and its self-test in CI, and the same test
       on the final netlists in ``make signoff``.
   * - R24
     - A metal-only change leaves the cells of the old cone without a load,
       which the cell check fails, and an opened input would float.
     - medium
     - A patch lists those cells, and ties their inputs.
     - The rule of the floorplan. The trial retires no cell, which its
       record lists.
   * - R25
     - Spare flops without scan cannot be tested by scan once used, where
       the specification asks for full scan.
     - medium
     - The spare flops are the scan twin (``sg13g2_sdfrbpq_1``), which a
       metal change can splice into a chain, and the specification states
       that spares hold no state of the design.
     - The specification's Clocks and modes, and ``make check-spares-LEVEL``
       for the cell kinds.
   * - R26
     - CI's equivalence of the placed partition had never met extra
       registers.
     - medium
     - None needed if it passes.
     - ``make ci`` on the flow of release 1.2.
   * - R27
     - The floorplan check's band had no self-test below it, its old bound
       over 53.5% could no longer trigger, and the figure that it holds
       could move with the synthesis tool.
     - low
     - A self-test below the band beside the one over an outline drawn for
       40%, and a rule for recording a new figure. The old bound stays in
       the check, where the band now decides.
     - ``make check-floorplan-selftest``.
   * - R28
     - The revision cells' name pattern may not match the flat names, a bit's
       net could feed other logic, and later placement could move the pair
       apart.
     - low
     - The placement stage fails unless it finds exactly 48 revision cells,
       and locks them. Each bit's net has only its read register as a load.
     - ``make check-spares-LEVEL``.

Not covered by the reading or its rows: the mapping of a synthesized cone
onto the spare mix, which only a real change will exercise, and a spare
flop joined to the tree, which the trial does not do.

The runs that cover the rows, from ``make signoff`` at 817b8b4
(``runs/closure.rst``, Sixth run) unless named: sign-off's constrained,
clocks and slack checks pass at both levels with every spare flop's clock
pin tied, and CI's early sign-off passes on the placed partition (R17,
R26 with CI's equivalence of the placed netlist). The trial's sign-off
passes at both levels, its frozen check with Via4, Metal5 and above
unchanged, 10 and 4 nets rerouted and no cell added, removed, moved or
resized, and the top's levels check on the partition's trial (R18, R22).
``make check-scan`` passes with 40 spare flops a level off the chains
(R19). ``make check-spares-LEVEL`` finds the farthest register 226.7 um
from a cluster in the partition and 231.9 um at the top, every spare of
the planned kind, and exactly 24 revision cells a level (R20, R25, R28).
``make check-revision`` and its self-test pass in CI, and the final
netlists read 0x00010200 at both levels (R23). ``make
check-floorplan-selftest`` refuses a start without the image canceller's
registers (47.89%) and one over an outline drawn for 40% (R27). R21 and
R24 rest on the written rules, which no run has exercised.

Release 1.2.1
-------------

The plan of release 1.2.1 (the specification's Saturation flags, the
``STATUS`` rows of the interface and the floorplan's Release 1.2.1: the
saturation flags) was read once by a reviewer who had no part in it, with
the requirements, the RTL and model changes, the patches, the derivation
script, the stage and the locked testbench. The reading hunted faults
across the clock and reset of the spare flops, hold at the fast corner,
scan shift, the clear against the set, reads during a clearing write, the
W1C bit beside bits that ignore writes, equivalence, the locked
testbench's register runs and antennas on the new branches. It read the
first build of the change and ran the timing tools on it. It reported
eight findings, five of them serious, which are the rows below. The plan,
the RTL and the derivation were corrected for each before the first build
of the release (026a106), except R32, which stays open, and R29, which took
the top's flag out of that build until the top's flag below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R29
     - The top's first change missed setup by 4.85 ns at the slow corner:
       the integrator's and the drive's overflow are the last bits of 33-
       and 23-bit sums, and the flag's gates, spread over five clusters 100
       to 500 um from them, took the path to 14.8 ns. The extra load on the
       sums also broke release paths by up to 0.54 ns.
     - high
     - Closed for the top by the rows of the top's flag below: the flag
       is built from the clamps' own overflow nets, cut under the care
       set. Before that, for the first build (026a106): The partition's clamp is registered beside its
       saturation stage, so its flag's logic sits by the register slave.
       At the top, five further forms (the overflow registered per update,
       per datapath, per sum, and through a second register, with the
       gates placed by their inputs and spare buffers on long hops) all
       left pins over the 0.87 ns transition limit, because each of the
       sums' last bits is driven by a drive-1 cell 150 to 300 um from the
       nearest cluster and must be read twice. ``loop_sat`` moves to the
       next all-layer release, and release 1.2.1 keeps the top's function
       as it was. The stage fails on a negative slack through a touched
       net.
     - The stage's limit check on each form (the metal-only change's
       record, The top's flag).
   * - R30
     - New branches on weak drivers broke the 0.87 ns slew limit at both
       levels (14 pins at 1.84 ns in the partition, 110 pins at the top);
       release 1.2 has none.
     - high
     - The derivation reads each tapped net's load from the release's
       extraction and the driver's transition table, gives up a cut net
       whose drivers cannot carry a branch and reaches past it, and puts a
       spare buffer on a net that several gates tap. The stage fails on any
       pin over its slew, capacitance or fanout limit.
     - The stage's limit check, which refused the first builds, and
       sign-off's electrical check.
   * - R31
     - The flag flops were joined to clock nets that drive clock gates and
       leaf buffers, not registers, so they were clocked 0.29 ns (partition)
       and 0.46 ns (top) ahead of the median register.
     - high
     - A flag's clock joins a net that drives registers of its own clock
       and gating, or the lowest net above them within 150 um of the flop,
       with room under the fanout limit.
     - The stage's clock-sink report and hold through every touched net.
   * - R32
     - The model clears a flag when the testbench sees the write
       acknowledged, about seven core edges after the write lands. A
       saturation in between is kept by the RTL and lost by the model, and
       a later read would fail.
     - medium
     - Open. The locked testbench gives the model no landing edge. No run
       of the locked testbench clears a flag while it can be set (only
       ``register_map`` writes the bits, and nothing saturates there). The
       exact edges are held by the flag test outside ``tb/``.
     - ``make check-saturation`` on the RTL and the netlists.
   * - R33
     - The flag registers stay off the scan chains, where the
       specification said every register is on one, and the scan check
       exempted every flop named as a spare.
     - medium
     - The specification states the exception. The scan check exempts only
       spare flops whose clock pin is tied, and accepts a used spare off the
       chains only where the change's patch names it.
     - ``make check-scan`` on the change, and the fault count of the change's
       cells in ``make check-spares-LEVEL``.

The runs that cover rows R29 to R33, from ``make signoff`` at 026a106
unless named (``runs/closure.rst``, Seventh run): the stage's limit check
refused the first build of the partition's change (seven pins at up to
1.00 ns) and every form of the top's flag, and passes the released change,
whose touched nets all have at least 4.7 ns of setup slack and 0.36 ns of
hold slack (R29, R30; the metal-only change's record). Sign-off's
electrical, slack and clocks checks pass at both levels. The clock-sink
report puts the flag register on ``clknet_leaf_148_core_clk``, a net of
the register slave's registers, and the clamp register on
``clknet_6_0__f_core_clk``, one buffer above the upconverter's registers,
each at 8 sinks (R31). ``make check-saturation`` holds the flag's edges on
the RTL and both netlists (R32). ``make check-scan`` names the two flag
registers off the partition's chains and fails without the patch that
allows them, and ``make check-spares-cavity`` counts 110 stuck-at faults
on the change's 18 cells, 0.070% of the partition's 156,528 (R33).

The top's flag
~~~~~~~~~~~~~~

The top's part of the change (the specification's Saturation flags, the
``STATUS`` rows of the interface, the floorplan's Release 1.2.1: the
saturation flags, the patch and the derivation's cuts under the care set)
was read once more, apart from its making, with the requirements, the
stage's reports and release 1.2's netlist. The reading
traced the five flops' clocks and resets in the change's netlist to
``core_clk`` without a clock gate and to the synchronized core reset, and
proved the next state of the five new registers and of ``acc_rdata[3]``
in the change's netlist equal to those of the changed RTL's netlist with
Yosys, with the registers free. It did not run the locked testbench,
sign-off, the timer or DRC. It reported eight findings, three of them
serious, which are the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - The first build of 1.2.1 (026a106) already set the top's metal
       revision to 1 without ``loop_sat``, so two top layouts read
       ``REVISION`` 0x00010201, and software cannot tell them apart.
     - high
     - The change request sets 0x00010201 at both levels, so release
       1.2.1 is this build, and the first build is withdrawn: its top
       must not go to masks (``doc/release.rst``). Its partition is this
       build's, byte for byte.
     - ``make check-revision-final``, and the layout checksums of both
       builds in ``doc/release.rst``.
   * - R35
     - The derivation's joint proof of the terms picked by place read the
       terms of the last mapping it tried, which could be a rejected wider
       cone, and skipped the proof where that mapping had none.
     - high
     - The picked terms travel with their mapping, and the proof runs on
       the mapping that is built.
     - ``make check-eco-patch``, which derives the committed patch again
       with every care-set cone proved together, and sign-off's
       ``equiv`` and ``rtl`` on the change.
   * - R36
     - No sign-off had run on the change when it was read. The router's
       session had 16 markers at the joints of tapped nets, which the
       stage leaves out of its own count.
     - high
     - Sign-off whole on both levels of the change, and ``make signoff``
       from a clean checkout.
     - Sign-off's ``drc``, ``lvs``, ``routing`` and ``antenna`` on the
       change (``runs/closure.rst``).

The five minor findings stand as they are, each with its figure. Three
flops sit on clock nets one or two buffers above their datapath's leaves,
so they are clocked up to 0.7 ns early, and the least setup slack through
a touched net is 0.347 ns. Three hops are driven straight from drive-1
flop outputs (68 to 109 fF, about 0.69 ns from the Liberty table, under
the 0.87 ns limit and over the derivation's own 0.65 ns target).
``--nearest-pin`` is optimistic where the router finds no way into the
nearest pin: it fell back to farther anchors 11 times, and ``net28869``'s
branch runs 354 um. The flag test could not tell the I integrator's
saturation from the Q integrator's, and now drives each alone (entries 4
and 5), and fails when either register is held at 0. The model applies a
clearing write when the testbench sees it acknowledged, which is R32 for
the top's flag too.

Release 1.3
-----------

The timing plan of release 1.3 (the floorplan's Timing at 125 MHz, with
``runs/timing_125.rst``) was read once for faults, apart from its making,
with the requirements, the constraints, the RTL, the flow's changes, the
locked testbench and the build of the plan. The reading hunted faults
across latency and update timing, the timing exceptions and their reasons,
register accesses across the changed clock ratio, scan and clock gating,
hold at the fast corner, the top's strip and spare grid, and the documents'
figures. It ran the locked testbench at core periods around 8 ns, the image
bench with the second harmonic in several phases, the step model at 125
MHz and the path-group report on the build and on the spare grid's control.
It reported ten findings, two of them high. Two more rows come from runs:
R37 from sign-off's gate-level simulation of the first build, and R32 is
closed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - (Release 1.2.1.) The model cleared a flag when the testbench saw the
       clearing write acknowledged, about seven core edges after it landed.
     - medium
     - Closed. The model keeps its last 1,024 core edges and, when a
       clearing write is acknowledged, replays the register port on them
       to find the edge at which the write landed, clears the flag there
       and sets it again from the saturations stored after it.
     - ``make check-flag-edges``: the RTL and the model side by side, 0 of
       31,634 edges differ at 8.000 ns and 0 of 31,403 at 8.695 ns, with
       167 clearing writes; release 1.2.1's model fails on 8,589.
   * - R37
     - Sign-off's gate-level simulation failed ``reset_core`` on seed 3 at
       8.000 ns, on the RTL too (seeds 3, 5 and 9 of 10): a write performed
       just before a four-cycle core reset was acknowledged in the last
       two cycles of the reset. The RTL lost it with the reset, and the
       model kept it.
     - high
     - The model drops a register write that is acknowledged while the
       core is still in reset, as the RTL does. Table writes are kept,
       since the tables keep their contents.
     - The locked testbench at 8.000 ns (gate-level, seeds 1 to 3) and
       ``reset_core`` at 8.000 and 8.695 ns on seeds 1 to 10.
   * - R38
     - The locked testbench's ``table_reset`` fails at core periods near
       8 ns other than exactly 8.000 and 8.695 ns (8.01, 7.96, 8.67 ns): a
       two-cycle core reset during a write clears the port's core side
       while its front end still holds the request, the write is performed
       again after the reset, and the replay's acknowledge answers the
       next access, which is never performed. At 8.000 ns the clocks meet
       in two phases only, which miss the window. The resets are shorter
       than the eight cycles that the specification requires.
     - high
     - The RTL is kept, and the specification states what a reset below
       the minimum may do and the shortest length that loses no access at
       either clock. The project's own register benches also run at a
       period off the 5:2 ratio.
     - ``make check-reset-length``: resets of 2 to 10 cycles at every
       edge of three accesses, at six periods around 8.000 and 8.695 ns,
       lose no access from five cycles on and up to 363 at two cycles.
   * - R39
     - With a second harmonic of 0.5%, which the specification gave as
       safe from eight phases, the image ripple at 2 MHz reaches 1.088% at
       125 MHz and 1.077% at 115 MHz in some phases.
     - high
     - The specification gives 0.40% as the harmonic that holds the limit
       in every phase, and the check sweeps 32 phases at both ends of the
       table's tolerance. The 0.5% case stays in as a listed miss.
     - ``make check-image`` (0.977% at 2 MHz, 0.40%, 125 MHz) and ``make
       check-image-harmonic-0.5``, which fails.
   * - R40
     - The locked testbench computes its step tones as fractions of 115
       MHz, so at 8.000 ns it steps at 2.17, 5.43 and 10.87 MHz and never
       at the worst point, 2 MHz.
     - medium
     - A run of the same test on a copy of the bench with the tone
       fraction at the core clock, made at run time.
     - ``make step-125``: 114, 40 and 42 frames, 39.6, 16.7 and 16.6%
       (limits 119, 59, 60 frames and 41, 23, 23%).
   * - R41
     - The spare grid's rule reads the worst path alone, which lies in
       the program setpoint. The sum loop's clusters cost its own groups
       0.41 ns (within the loop) and 0.15 ns (``frame_phase`` into the Q
       multiplier), which the rule cannot see.
     - medium
     - The rule stands, because both groups keep +1.167 and +0.764 ns
       against the worst path's +0.623 ns, and the record gives the cost
       by group.
     - ``make spare-control-anhinga`` and ``path_groups.tcl`` on both
       databases (``runs/timing_125.rst``).
   * - R42
     - The documents gave 115 MHz figures as the design's: the clock and
       mode tables, the shortest core reset in ns, the scan ports' budget
       and the event and reset budgets of the integration document, the
       offset removal's corner and time constant, the canceller's gains,
       and a claim that 1.3 meets 8.695 ns that no run had made yet.
     - medium
     - Each figure is given at 125 MHz, with the 115 MHz figure beside it
       where software or the chip uses both.
     - ``make timing-115`` and a search of the documents for 8.695, 115
       MHz and 70 ns.
   * - R43
     - The canceller's low cut-off, f_clk / 64, moves to 1.953 MHz, 47
       kHz below the sweep's 2 MHz, where it was 203 kHz below at 115 MHz.
     - low
     - The specification gives the cut-off at the new clock.
     - ``make check-image`` at 2 MHz.
   * - R44
     - The transition limit's written reason, a tenth of the core period,
       gives 0.80 ns at 8.000 ns, below the 0.87 ns limit, and the
       partition's worst transition at sign-off is 0.801 ns.
     - low
     - The reason names the 115 MHz period at which the limit was set.
       The limit is unchanged.
     - Sign-off's ``electrical``.
   * - R45
     - The plan said the top repairs hold only after routing, where the
       clock stage still repairs it, and mixed the 285 buffers of release
       1.2's global routing with the 269 on partition outputs.
     - low
     - The floorplan and the record give the stages and counts apart.
     - ``runs/timing_125.rst``, Hold buffers at the top.
   * - R46
     - The project's own register benches run at exactly 115 MHz or 8.000
       ns, so at 125 MHz they see two clock phases only.
     - low
     - Each runs also at a period off the 5:2 ratio.
     - ``make check-flag-edges`` (also at 8.014 ns), ``check-saturation``
       and ``check-revision`` (also at 8.000 and 8.081 ns). The flag
       bench fails between 7.950 and 7.976 ns, where the model fits one
       clearing write of the top's flag to two landing edges and leaves
       the flag unknown for two to six edges (``make
       check-flag-edges-7.972``, a listed miss).

The reading found no fault in the loop's latency (33 cycles, one sample a
cycle, an update every eight cycles at 8.000 ns), the timing exceptions
(every maximum delay and hold false path scales with its clock's period,
and there is no multicycle path), scan and clock gating (no new stage, and
the flag registers are on the chains) or hold (the top at +0.101 ns in the
functional mode and +0.076 ns in the scan modes at the fast corner, flat
timing at +0.076 ns). Minimum core reset: at 125 MHz a reset of five cycles
is the shortest that loses no access, against four at 115 MHz, and the
specification's eight cycles stand. Not read: the other sections of the
floorplan document, the design review's earlier rows and the records of
earlier releases.
