Interface
=========

This document gives what is seen at the ports and registers of Anhinga-LLRF:
the pins of both levels, the register port, the register map, and the outcome
wherever two requests meet on one address or resource. The arithmetic and the
cycle timing of the datapath are in :doc:`specification`.

Top ports
---------

South edge, from west to east in the converter partition's order. All are
timed against core_clk with 3.1 ns of input and output delay.

======================== ========= ===== ==============================================
Port                     Direction Width Function
======================== ========= ===== ==============================================
``cav0_sample``          in        14    gap-voltage sample of cavity 0, signed
``cav0_drive``           out       16    drive sample of cavity 0, signed
``cav0_tune``            out       16    tuning bias setpoint of cavity 0, signed
``cav0_tune_valid``      out       1     high for one cycle when cav0_tune is new
``cav1_*``               ...             the same for cavity 1
``core_clk``             in        1     core clock, between the cavity 1 and 2 groups
``cav2_*``, ``cav3_*``   ...             the same for cavities 2 and 3
======================== ========= ===== ==============================================

North edge. The register port is timed against reg_clk with 9 ns of input
and output delay. The event inputs, the resets and the test controls are
asynchronous or static.

================ ========= ===== ===============================================
Port             Direction Width Function
================ ========= ===== ===============================================
``reg_clk``      in        1     register port clock, 50 MHz
``reg_rst_n``    in        1     reset of the reg_clk domain, active low
``core_rst_n``   in        1     reset of the core_clk domain, active low
``reg_req``      in        1     access request, held until reg_ack
``reg_we``       in        1     1 for a write
``reg_addr``     in        16    word address
``reg_wdata``    in        32    write data
``reg_ack``      out       1     high for one reg_clk cycle per access
``reg_rdata``    out       32    read data, valid while reg_ack is high
``evt_code``     in        8     timing event code, held while evt_strobe is high
``evt_strobe``   in        1     timing event strobe
``scan_en``      in        1     scan shift enable
``test_mode``    in        1     test mode: reset bypass
``scan_in``      in        11    scan chain inputs
``scan_out``     out       11    scan chain outputs
================ ========= ===== ===============================================

Scan chains: bits 2c and 2c + 1 of ``scan_in`` and ``scan_out`` are the two
chains of partition c (c = 0 to 3), bits 8 and 9 the top's core_clk chains
and bit 10 the top's reg_clk chain.

Partition ports
---------------

All partition outputs come from registers, and all inputs go into registers,
except the clock, the reset and the test controls.

==================== ========= ===== ===================================================
Port                 Direction Width Function
==================== ========= ===== ===================================================
``sample``           in        14    south: gap-voltage sample
``drive``            out       16    south: drive sample
``tune``             out       16    south: tuning bias setpoint
``tune_valid``       out       1     south: tune is new
``core_clk``         in        1     north: core clock
``core_rst_n``       in        1     north: synchronized core reset from the top
``frame``            in        1     north: frame strobe
``freq_word``        in        32    north: program frequency word
``setpoint_i``       in        16    north: drive setpoint, real part
``setpoint_q``       in        16    north: drive setpoint, imaginary part
``volt_i``           out       16    north: calibrated voltage, real part
``volt_q``           out       16    north: calibrated voltage, imaginary part
``volt_valid``       out       1     north: volt is new
``rb_req``           in        1     north: register bus request, one cycle
``rb_we``            in        1     north: register bus write
``rb_addr``          in        12    north: register bus word address
``rb_wdata``         in        32    north: register bus write data
``rb_ack``           out       1     north: register bus acknowledge, one cycle
``rb_rdata``         out       32    north: register bus read data
``capture_trigger``  in        1     north: capture trigger strobe from the event decode
``scan_en``          in        1     north: scan shift enable
``test_mode``        in        1     north: test mode
``scan_in``          in        2     north: scan chain inputs
``scan_out``         out       2     north: scan chain outputs
==================== ========= ===== ===================================================

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four until the reg_clk cycle in which
``reg_ack`` is high. The port raises ``reg_ack`` for exactly one cycle per
access, with ``reg_rdata`` valid in that cycle for a read (and 0 for a
write). The master drops ``reg_req`` after that cycle, or keeps it high with
the next access's address and data. An access begins at the first rising
edge of reg_clk at which ``reg_req`` is high and the port is idle, and the
port is idle again at the third reg_clk edge after the one at which
``reg_ack`` is sampled high. The master must not change an access before its
acknowledge. At release 1.0 an access to a top register is acknowledged
about 6 reg_clk cycles after the reg_clk edge at which the access begins, a
partition register 7 to 14 and a table up to about 16. Where `Read latency`_ adds a core cycle, the
acknowledge can come one reg_clk cycle later.

Inside, the reg_clk front end crosses to core_clk with a four-phase level
handshake. The front end raises a request level and holds it until it sees
the core side's acknowledge level; the core side raises the acknowledge after
the access and drops it when the request falls. The core side also sends a
busy level (request seen or acknowledge high), and the front end starts a new
access only when the synchronized busy level is low. The held address, write
data, write flag and read data have no reset.

Register bus
~~~~~~~~~~~~

The top reaches each partition over its own register bus on core_clk.
``rb_req`` is high for one cycle with ``rb_we``, ``rb_addr`` and
``rb_wdata`` valid in that cycle. The partition answers with ``rb_ack`` high
for one cycle and ``rb_rdata`` valid in that cycle, within 16 cycles. Only one
access is outstanding at a time.

Read latency
~~~~~~~~~~~~

We count the core side of an access from the core edge at which the port
issues it (``acc_req`` rises) to the edge at which the answer comes back to
the port (``acc_ack`` rises). The port then needs its own crossing cycles
on both sides. The figure depends on the target alone, and for a table on
whether the access meets the unit's datapath slot, which gives the larger
figure. A write takes as long as a read, except a post-mortem write, which
is answered like a top register.

================================================ =========== ===========
Target                                           Release 1.0 Release 1.1
================================================ =========== ===========
Top register, or an unmapped top address         2           2
Partition register, or an unmapped cavity offset 5           5
NCO table                                        8           8
Calibration table, bias table                    9 or 10     9 or 10
Capture buffer                                   9 or 10     10 or 11
Program table                                    7 to 9      8 to 10
Post-mortem buffer read                          7 or 8      8 or 9
================================================ =========== ===========

From release 1.1 the capture buffer, the program table and the post-mortem
buffer register their read data one core cycle before they answer
(Specification, Register read-back). The partition decodes a register read
from its pins into one select per register, which loads with its input
registers, and the top decodes its own registers in the cycle that it
already spends on the target, so every register answers on the edge and
with the value of release 1.0. The NCO, calibration and bias tables answer
from the read register beside their SRAM, as before. At the partition's own ports every figure is 4 cycles
less, counted from the edge that samples ``rb_req`` to the edge that raises
``rb_ack``.

Address map
-----------

Addresses are 32-bit word addresses. An address that is not mapped reads 0
and ignores writes, and is acknowledged like any other. A read-only register
ignores writes. Bits not listed read 0.

=============== =========================================================
Address         Contents
=============== =========================================================
0x0000-0x00FF   top registers
0x0400-0x07FF   program table, entry i at 0x0400 + 2i (bits 31:0) and 0x0401 + 2i (bits 63:32)
0x0800-0x0BFF   post-mortem buffer, entry i at 0x0800 + 2i and 0x0801 + 2i, read only
0x1000-0x1FFF   cavity 0 (partition address = bits 11:0)
0x2000-0x2FFF   cavity 1
0x3000-0x3FFF   cavity 2
0x4000-0x4FFF   cavity 3
=============== =========================================================

Top registers
~~~~~~~~~~~~~

======= ================== ====== =========== =================================================
Address Name               Access Reset       Fields
======= ================== ====== =========== =================================================
0x0000  ID                 R      0x414E0100  block identifier
0x0001  CONTROL            RW     0           bit 0 loop_en, bit 1 seq_wait
0x0002  STATUS             R/W1C  0           bit 0 seq running, bit 1 seq waiting,
                                              bit 2 post-mortem frozen, bit 3 loop_sat
                                              (write 1 to clear), bits 12:4 entry j,
                                              bits 24:16 post-mortem pointer
0x0003  LOOP_KP            RW     0           bits 15:0, signed
0x0004  LOOP_KI            RW     0           bits 15:0, signed
0x0005  AMIN               RW     0           bits 15:0, unsigned
0x0006  DRIVE_GAIN         RW     0x00004000  bits 15:0 K_i, bits 31:16 K_q, signed
0x0007  SEQ_LAST           RW     0           bits 8:0, last program entry
0x0008  SEQ_SHIFT          RW     0           bits 3:0, 2^SEQ_SHIFT frames per segment
0x0009  SEQ_COMMAND        W      \-          bit 0 start, bit 1 stop, bit 2 advance
0x000A  EVT_CODES          RW     0x04030201  bits 7:0 start, 15:8 stop, 23:16 advance,
                                              31:24 post-mortem freeze
0x000B  EVT_CODE_CAPTURE   RW     0x05        bits 7:0 capture trigger
0x000C  EVT_COUNT          R      0           bits 15:0, decoded events, wrapping
0x000D  PM_POST            RW     0           bits 8:0, records after a freeze
0x000E  PM_COMMAND         W      \-          bit 0 freeze, bit 1 rearm
0x000F  PROGRAM_FREQ       R      0           program F of the current frame
0x0010  PROGRAM_AMP_PHASE  R      0           bits 15:0 A, bits 31:16 P
0x0013  REVISION           R      0x00010300  bits 23:16 major, 15:8 minor, 7:0 metal revision
======= ================== ====== =========== =================================================

``ID`` names the register map and ``REVISION`` the release; the values in
the reset column are those of release 1.3 with metal revision 0
(Specification, Identification and revision). Release 1.2 read 0x00010200
and release 1.2.1 0x00010201 at both levels. ``REVISION`` is new at
release 1.2, at an address that map 1.0 leaves unmapped, so 1.0 and 1.1 read
0 there. Its metal field is set by the wiring of the level's revision cells
and changes with each metal-only change of that level.

Bit 3 of the top's ``STATUS``, ``loop_sat``, is the only bit of that
register that a write changes. The other bits ignore writes, so software
clears the flag with a write of 0x8 and leaves the sequencer and the
post-mortem buffer alone. The flags of both levels are new at release
1.2.1 at bits that earlier releases read as 0, so ``ID`` keeps its value
(Specification, Saturation flags).

Reading a write-only register returns 0. A SEQ_COMMAND write with several
bits set takes them in the order start, stop, advance, as a single pending
command of the first. A PM_COMMAND write with both bits set rearms.

Cavity registers
~~~~~~~~~~~~~~~~

Offsets within a cavity's 4,096 words.

======= ================== ====== =========== =================================================
Offset  Name               Access Reset       Fields
======= ================== ====== =========== =================================================
0x000   ID                 R      0x43410100  partition identifier
0x001   CONTROL            RW     0           bit 0 run, bit 1 tune_en
0x002   STATUS             R/W1C  0           bit 0 table_busy (write 1 to clear),
                                              bit 1 capture frozen, bit 2 drive_sat (write 1
                                              to clear), bits 15:8 capture pointer
0x003   PHASE_OFFSET       RW     0           bits 15:0, 16-bit angle
0x004   BIN_BASE           RW     0           bits 31:0
0x005   BIN_SHIFT          RW     0           bits 4:0
0x006   TUNE_KP            RW     0           bits 15:0, signed
0x007   TUNE_KI            RW     0           bits 15:0, signed
0x008   CAPTURE_POST       RW     0           bits 7:0, records after a trigger
0x009   CAPTURE_COMMAND    W      \-          bit 0 trigger, bit 1 rearm
0x00A   BIN                R      0           bits 7:0, bin of the latest frame
0x00B   TUNE               R      0           bits 15:0, latest bias, the tune output register
0x00D   REVISION           R      0x00010300  bits 23:16 major, 15:8 minor, 7:0 metal revision
0x100   NCO table          RW                 words 0 to 255
0x200   calibration table  RW                 words 0 to 255
0x300   bias table         RW                 words 0 to 255
0x400   capture buffer     R                  entry i at 0x400 + 2i (bits 31:0), 0x401 + 2i (63:32)
======= ================== ====== =========== =================================================

A CAPTURE_COMMAND write with both bits set rearms, as PM_COMMAND does.

The partition's ``REVISION`` at offset 0x00D reads the same in all four
cavities, since they are one layout.

NCO table word j holds the sine (bits 31:16) and cosine (bits 15:0) of the
angle pi/2 (j + 0.5)/256, both signed. The magnitude of every word,
sqrt(cosine^2 + sine^2) / 32768, must lie between 0.998 and 1. The image
canceller assumes words of unit magnitude, and the demodulation ripple
limit of the specification holds only for tables within this tolerance.
round(32767 sin) and the matching cosine give 0.99995 to 0.99999.

Where requests meet
-------------------

Register access against the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM serves the datapath in fixed slots, and a register access waits for
a free cycle, at most one frame. The outcome on each of the 18 SRAMs:

================================ ==================================================================
SRAM (count)                     Register access while the datapath uses it
================================ ==================================================================
NCO table (4, one per cavity)    Refused while the cavity's run bit is set: a write is dropped, a
                                 read returns 0, both are acknowledged and set STATUS.table_busy.
                                 With run clear, reads and writes complete normally.
Calibration table (4)            Completes. The datapath reads one word per frame. A write to the
                                 word of the current bin is used from the frame whose read follows
                                 the write; which of two adjacent frames that is, is free.
Bias table (4)                   As the calibration table.
Capture buffer (4)               Reads complete and return the word as stored when read; a read of
                                 the word being recorded in the same frame returns the old or the
                                 new record (order free). Writes are ignored.
Program table (1)                Completes. The sequencer fetches entry j + 1 before segment j
                                 starts and entry j + 2 once in every frame of segment j. A write
                                 to an entry that the sequencer has already fetched for the
                                 running segment takes effect when the entry is fetched again;
                                 which fetch that is, is free.
Post-mortem buffer (1)           As the capture buffer.
================================ ==================================================================

Resets
~~~~~~

======================================= =============================================================
Case                                    Outcome
======================================= =============================================================
First reset after power-up              Both resets are asserted, and reg_rst_n goes low at least
                                        three reg_clk cycles (60 ns) before core_rst_n is released.
                                        After that first reset the two may be asserted and released
                                        in any order, and each may be applied alone.
Tables after power-up                   The tables hold no defined value after power-up, so tune
                                        carries the bias table's word of the current bin, with
                                        tune_valid, until software loads that word.
core_rst_n alone (at least 8 cycles)    All core registers return to reset, tables keep their
                                        contents. The datapath outputs are 0 from the third
                                        cycle after core_rst_n is sampled low. A register access
                                        pending or in progress is held by the front end and is
                                        performed once after the core leaves reset, then
                                        acknowledged; an access that the core had completed before
                                        the reset may also be acknowledged before it. It is
                                        acknowledged exactly once. A write to a register that
                                        the reset clears and that completed before the reset is
                                        lost with the rest of the register state.
reg_rst_n alone                         The front end returns to idle, reg_ack is low, and an
                                        access in progress is abandoned: the core side finishes
                                        it, and its acknowledge is not passed on. After the reset
                                        the front end starts no access until the core side's busy
                                        level has been seen low, so a new access is never
                                        acknowledged by an old one. An access that begins at the
                                        edge at which the reset takes effect may or may not be
                                        performed.
First access after a reset              An access whose reg_req is high at the first reg_clk edge
                                        after reg_rst_n is released waits for the busy level, then
                                        completes normally. One issued in the first core cycle
                                        after the core leaves reset completes normally.
Events during core reset                Dropped. A strobe that is still high when the core leaves
                                        reset is not an event.
Samples during core reset               Ignored. drive, tune, tune_valid, volt and volt_valid are 0.
======================================= =============================================================

Events
~~~~~~

Events back to back are taken one by one if each strobe keeps the timing of
:doc:`specification` (three cycles high, three low). A START and a register
SEQ_COMMAND start in the same frame give one start. A STOP and a START taken
at the same step edge give the START. A capture trigger while a capture
buffer is frozen or counting is ignored by that buffer, and likewise for the
post-mortem freeze. A rearm at the edge at which a trigger is taken wins, and
the trigger is dropped.

Register read-back stage
~~~~~~~~~~~~~~~~~~~~~~~~

Each unit that release 1.1 stages answers one core edge after its stage
edge, and the cycle between the two is the stage cycle. The capture buffer,
the program table and the post-mortem buffer load their read stage at the
edge after their SRAM read register holds the word. Registers have no stage
cycle.

=================================== ==========================================================
Case in the stage cycle             Outcome
=================================== ==========================================================
core reset                          The stage, the unit's acknowledge and the core side of the
                                    port return to reset, and the access is not acknowledged
                                    yet. The front end still holds the request, so the core
                                    performs the access once more after the reset and it is
                                    acknowledged once (see `Resets`_). A table write has landed
                                    by the stage edge and is therefore performed twice with the
                                    same data. Release 1.0 behaved the same for a reset between
                                    a write and its acknowledge, a window that is now one cycle
                                    longer for these three units.
register write                      Cannot happen. Only one access is outstanding, and the port
                                    issues the next one after the acknowledge. The write of the
                                    access itself lands on the same edge as at release 1.0, and
                                    its answer carries 0.
datapath update of a read value     A table read returns the word as its SRAM read it, and a
                                    record written after that read is not seen, as at release
                                    1.0.
=================================== ==========================================================

Register bus against the sequencer and buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write reaches its register on a core edge that depends on the
phase of the two clocks, 5 to 12 core cycles after the reg_clk edge at which
the access begins. A write that changes the datapath therefore takes effect
in one of two adjacent frames, and software changes the loop settings while
the quantities they act on are idle or accepts either frame.
